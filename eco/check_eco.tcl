# The ECO's own targets against its frozen database: instances changed (added, removed, resized and
# moved cells over the frozen count, at most ECO_CHANGE_LIMIT, 5% by default), no instance of a banned
# master, and the SRAMs and outline where they were. Fill, decap and taps are left out of the count,
# since fill is placed again after every round. Exits with 1 on a miss or an unreadable input.

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "check_eco: $name is not set" }
  if {![file exists $::env($name)]} { error "check_eco: no file $::env($name)" }
  return $::env($name)
}

proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match {ENDCAP*} [$master getType]] ||
        [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] ||
        [string match {TAPCELL*} [$master getName]]}
}

# cells, macros and outline of one database
proc read_layout {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} { error "check_eco: $path holds no design" }
  set block [$chip getBlock]
  set cells [dict create]
  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macros [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    if {[physical_only $master]} { continue }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set result [list [$block getName] $cells $macros $outline]
  odb::dbDatabase_destroy $db
  return $result
}

set limit [expr {[info exists ::env(ECO_CHANGE_LIMIT)] ? $::env(ECO_CHANGE_LIMIT) : 0.05}]
lassign [read_layout [required ECO_FROZEN_ODB]] frozen_name frozen frozen_macros frozen_outline
lassign [read_layout [required ECO_RESULT_ODB]] result_name result result_macros result_outline
if {$frozen_name ne $result_name} { error "check_eco: $frozen_name against $result_name" }
if {[dict size $frozen] == 0} { error "check_eco: no cell in the frozen database" }
set failed 0

# instances changed
set added 0
set removed 0
set resized 0
set moved 0
set changed 0
dict for {name cell} $result {
  if {![dict exists $frozen $name]} {
    incr added
    incr changed
    continue
  }
  set before [dict get $frozen $name]
  if {[lindex $cell 0] ne [lindex $before 0]} { incr resized }
  if {[lrange $cell 1 end] ne [lrange $before 1 end]} { incr moved }
  if {$cell ne $before} { incr changed }
}
dict for {name cell} $frozen {
  if {![dict exists $result $name]} {
    incr removed
    incr changed
  }
}
set share [expr {double($changed) / [dict size $frozen]}]
set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
if {$verdict ne "pass"} { set failed 1 }
puts [format "%s  instances changed, %s: %d of %d (%.2f%%, limit %.1f%%): %d added, %d removed, %d resized, %d moved" \
  $verdict $result_name $changed [dict size $frozen] [expr {100.0 * $share}] [expr {100.0 * $limit}] $added $removed $resized $moved]

# banned masters
set handle [open [required KIT_BANNED]]
set banned [lsearch -all -inline -not [lmap line [split [read $handle] \n] {string trim $line}] {}]
close $handle
if {[llength $banned] == 0} { error "check_eco: the banned list is empty" }
set banned_used [dict create]
dict for {name cell} $result {
  if {[lindex $cell 0] in $banned} { dict incr banned_used [lindex $cell 0] }
}
set count [tcl::mathop::+ 0 {*}[dict values $banned_used]]
set verdict [expr {$count == 0 ? "pass" : "FAIL"}]
if {$count} { set failed 1 }
puts "$verdict  banned instances, $result_name: $count of [llength $banned] banned masters' instances [dict keys $banned_used]"

# SRAMs and outline
set misplaced {}
dict for {name place} $frozen_macros {
  if {![dict exists $result_macros $name] || [dict get $result_macros $name] ne $place} { lappend misplaced $name }
}
if {[dict size $result_macros] != [dict size $frozen_macros]} { lappend misplaced "count [dict size $result_macros]" }
set verdict [expr {[llength $misplaced] == 0 && $result_outline eq $frozen_outline ? "pass" : "FAIL"}]
if {$verdict ne "pass"} { set failed 1 }
puts "$verdict  macro placement and outline, $result_name: [dict size $frozen_macros] macros, moved: [llength $misplaced] $misplaced, outline $result_outline"

if {$failed} { exit 1 }
