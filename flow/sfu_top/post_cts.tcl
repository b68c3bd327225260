foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clktop_group[0-9]+$} [$inst getName]]} { $inst setPlacementStatus PLACED }
  if {[string match clone_*_clktop_group* [$inst getName]]} { error "post_cts: the tree builder cloned [$inst getName]" }
}

# hooks run inside a procedure, and the tuning's procedures share its settings, so it runs at global level
uplevel #0 [list source $::env(FLOW_BLOCK)/clock_groups.tcl]
source $::env(FLOW_COMMON)/post_cts.tcl
