source $::env(FLOW_BLOCK)/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# the keep-out's blockage and the partitions on either side of it bound the compute block
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
}
set west 0
set east [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= [$keepout xMin]} {
    set west [expr {max($west, [$box xMax])}]
  } elseif {[$box xMin] >= [$keepout xMax]} {
    set east [expr {min($east, [$box xMin])}]
  }
  set strip_bottom [$box yMax]
}
set halo 4.0
set left [expr {$west / double($dbu) + $halo}]
set right [expr {$east / double($dbu) - $halo}]

# The control port's answer registers (cfg_port.core.prm_rdata_q, 32 bits for each partition, flattened
# as partition * 32 + bit) stand beside their partition's parameter pins, at its east end in the north
# strip. Held with the rest of the control port at the west end, the register of u_part_7 missed setup by
# 102 ps from that partition's pins at global routing (runs/sfu_top_grt_5).
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sfu_part"} { lappend parts [list [[$inst getBBox] xMax] $inst] }
}
set parts [lsort -integer -index 0 $parts]
set answers {}
foreach inst [$block getInsts] {
  if {[regexp {^cfg_port\.core\.prm_rdata_q\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict lappend answers [expr {$bit / 32}] $inst
  }
}

# Each partition's parameter request register (prm_valid_q) joins them. Its pin fans out widely inside
# the partition and leaves the register little of the cycle, while the register's own input has most of
# one: left free, the register of u_part_7 stood beside the control port's end of its net, 560 um from
# the pin, and missed setup by 17.8 ps at the top's repair (runs/sfu_top_eco_6).
foreach inst [$block getInsts] {
  if {[regexp {^prm_valid_q\\?\[([0-9]+)\\?\]} [$inst getName] -> part]} {
    dict lappend answers $part $inst
  }
}
if {[dict size $answers] != [llength $parts]} {
  error "guides: answer registers for [dict size $answers] partitions, [llength $parts] partitions"
}

# the sequencer below the keep-out, next to the stream control pins; the control port at the
# west end of the north strip, next to its pins
set guides {}
dict for {part insts} $answers {
  set east [expr {[lindex $parts $part 0] / double($dbu)}]
  lappend guides [list names $insts [list [expr {$east - 24.0}] [expr {$strip_bottom / double($dbu) + 2.0}] $east \
    [expr {[$core yMax] / double($dbu)}]]]
}
lappend guides [list match {seq.*} [list $left [expr {[$core yMin] / double($dbu)}] $right [expr {[$keepout yMin] / double($dbu) - 1.0}]]]
lappend guides [list match {cfg_port.*} [list [expr {[$core xMin] / double($dbu)}] [expr {$strip_bottom / double($dbu) + 2.0}] 120.0 \
  [expr {[$core yMax] / double($dbu)}]]]

# The top's own form of the guided placement. A pattern guide holds the instances that it matches to its
# region for the skip-io placement, as the common form does; an instance joins the first guide that takes
# it, so that the answer registers leave the control port's guide. A list guide puts its instances on a
# grid in its box and holds them there for the skip-io placement, since eight small regions made the
# placer diverge (GPL-0305, GPL-0307); the next placement starts from there and is free to move them.
proc guides_place {guides} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taken [dict create]
  set groups {}
  set held {}
  foreach guide $guides {
    lassign $guide kind spec box
    if {$kind eq "names"} {
      lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
      set columns [expr {int(ceil(sqrt([llength $spec] * double($x2 - $x1) / max(1, $y2 - $y1))))}]
      set rows [expr {int(ceil([llength $spec] / double($columns)))}]
      set index 0
      foreach inst $spec {
        if {[dict exists $taken [$inst getName]]} { continue }
        set x [expr {$x1 + ($index % $columns + 0.5) * ($x2 - $x1) / $columns}]
        set y [expr {$y1 + ($index / $columns + 0.5) * ($y2 - $y1) / $rows}]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus FIRM
        lappend held $inst
        dict set taken [$inst getName] 1
        incr index
      }
      if {$index == 0} { error "guides: a list guide takes no instance" }
      puts "guides: $index instances put in $box"
      continue
    }
    set name guide[llength $groups]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      if {[dict exists $taken [$inst getName]] || ![string match $spec [$inst getName]]} { continue }
      $group addInst $inst
      dict set taken [$inst getName] 1
      incr members
    }
    if {$members == 0} { error "guides: no instance matches $spec" }
    puts "guides: $members instances of $spec held to $box"
    lappend groups $group $region
  }
  global_placement -skip_io -density [place_density_with_lb_addon]
  foreach {group region} $groups {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  foreach inst $held { $inst setPlacementStatus PLACED }
}
