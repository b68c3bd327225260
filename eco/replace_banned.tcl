# Every instance of a master that the kit update bans takes the allowed master of its family (the
# name up to the drive, and the Vt suffix) with the nearest drive, the smaller one on a tie. The list
# is derived from the kit's Liberty by eco/kit_update.py.
set block [ord::get_db_block]
set db [ord::get_db]

set banned_file $::env(KIT_BANNED)
if {![file exists $banned_file]} { error "replace_banned: no list $banned_file" }
set banned [dict create]
set handle [open $banned_file]
foreach name [split [read $handle] \n] {
  if {[string trim $name] ne ""} { dict set banned [string trim $name] 1 }
}
close $handle
if {[dict size $banned] == 0} { error "replace_banned: $banned_file is empty" }

# family, drive and suffix of a name such as BUFx12f_ASAP7_75t_R
proc split_master {name} {
  if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+)(f?)_(ASAP7_.*)$} $name -> family drive fast suffix]} { return {} }
  set value [expr {[string index $drive 0] eq "p" ? double("0.[string range $drive 1 end]") : double($drive)}]
  return [list $family $value $suffix]
}

set allowed {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[dict exists $banned $name]} { continue }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set usable 0 }
    }
    if {$usable} { lappend allowed $master }
  }
}

set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $banned $name]} { continue }
  set parts [split_master $name]
  if {$parts eq {}} { error "replace_banned: cannot read the drive of $name" }
  lassign $parts family drive suffix
  set best NULL
  set best_distance inf
  foreach master $allowed {
    lassign [split_master [$master getName]] other_family other_drive other_suffix
    if {$other_family ne $family || $other_suffix ne $suffix} { continue }
    set distance [expr {abs(log($other_drive / $drive)) + ($other_drive > $drive ? 1e-6 : 0)}]
    if {$distance < $best_distance} {
      set best $master
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "replace_banned: no allowed master for [$inst getName] ($name)" }
  $inst swapMaster $best
  incr replaced
}
puts "replace_banned: $replaced instances of [dict size $banned] banned masters replaced"
