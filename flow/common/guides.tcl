# instances held to regions for one placement only, so that the next placement starts from
# this arrangement but is free to leave it; the placer has no soft region of its own
proc guides_place {guides} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach {pattern box} $guides {
    set name guide[llength $groups]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "guides: no instance matches $pattern"
    }
    puts "guides: $members instances of $pattern held to $box"
    lappend groups $group $region
  }

  global_placement -skip_io -density [place_density_with_lb_addon]

  foreach {group region} $groups {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}
