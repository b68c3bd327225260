read_db $::env(IMAGE_ODB)

set block [ord::get_db_block]
set groups [expr {[info exists ::env(IMAGE_GROUPS)] ? $::env(IMAGE_GROUPS) : {}}]
set out [open $::env(IMAGE_BOXES) w]

proc box_line {kind box} {
  global out
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

box_line die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } else {
    set kind cell
    set index 0
    foreach pattern $groups {
      if {[string match $pattern [$inst getName]]} {
        set kind group$index
        break
      }
      incr index
    }
  }
  box_line $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  box_line blockage [$blockage getBBox]
}
foreach obstruction [$block getObstructions] {
  box_line obstruction [$obstruction getBBox]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      box_line pin $box
    }
  }
}
close $out
