proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return NULL
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# odb cannot swap masters whose pin sets differ, so each flop is rebuilt under its own name
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set enable [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops replaced by their scan twins"
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a register, through clock gates, buffers and inverters
proc scan_clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[scan_input_of $inst] getNet]
    } else {
      error "scan: the clock of [$flop getName] passes through [$inst getName] ($master)"
    }
  }
  error "scan: no clock port found for [$flop getName]"
}

# the synchronizer wrappers (instances named *_sync) keep their first stage in sync_stage
proc scan_first_stage {flop} {
  return [string match {*_sync[./]sync_stage*} [$flop getName]]
}

# a serpentine that leaves and returns to the north edge: down the west half of the strip, up the east half
proc scan_order {flops band} {
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    if {$x < $middle} {
      lappend west [list $inst $x $y [expr {-$row}]]
    } else {
      lappend east [list $inst $x $y $row]
    }
  }
  set order {}
  foreach half [list $west $east] {
    set rows {}
    foreach flop $half {
      dict lappend rows [lindex $flop 3] $flop
    }
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
      set sorted [lsort -real -index 1 [dict get $rows $row]]
      if {$turn} {
        set sorted [lreverse $sorted]
      }
      set turn [expr {!$turn}]
      foreach flop $sorted {
        lappend order [lindex $flop 0]
      }
    }
  }
  return $order
}

proc scan_output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# the chain ends on the port; a tie cell left without a load goes too
proc scan_drive_port {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 0} {
      set driver [scan_driver $old]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old
    }
  }
}

# chains: clock port, then the scan port indices of its chains
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {8 * $row_height}]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port $inst]
    if {![dict exists $chains $clock]} {
      error "scan: [$inst getName] is clocked by $clock, which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
  }

  dict for {clock indices} $chains {
    if {![dict exists $domains $clock]} {
      error "scan: no scan flop is clocked by $clock"
    }
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set count [llength $indices]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set order [scan_order [lrange $flops $first $last] $band]

      # a chain must not end on a synchronizer's first stage, so such a flop is moved to the front
      for {set moved 0} {$moved < [llength $order] && [scan_first_stage [lindex $order end]]} {incr moved} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      }

      set index [lindex $indices $chain]
      set previous [scan_port_net "scan_in\[$index\]"]
      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [scan_output_net $flop]
      }
      scan_drive_port "scan_out\[$index\]" $previous
      puts "scan: chain $index on $clock has [llength $order] flops"
    }
  }
}
