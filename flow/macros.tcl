set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# the macros by master, grouped into tables by dropping the way from the name
set tables [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  regsub -nocase {(way|sram)_?[0-9]+.*$} $name "" table
  dict lappend tables $table $name
}
if {[dict size $tables] != 5} {
  error "expected five tables of two fakeram_256x64 macros, found [dict size $tables]: [dict keys $tables]"
}

# pair order west to east, matched on the table part of the names
set order {}
foreach key $::env(IBP_MACRO_ORDER) {
  set found [lsearch -all -inline -regexp [dict keys $tables] "(?i)(^|\[._\])${key}(\[._\]|$)"]
  if {[llength $found] != 1} {
    error "table key $key matches [llength $found] macro groups in [dict keys $tables]"
  }
  lappend order [lindex $found 0]
}

# one row of five facing pairs, back-to-back macros abutting, ends flush with
# the core. Read data leaves at the top half, so only MX and R180 are used:
# R180 puts the west macro's pins on its east edge, MX the east macro's on its west.
set macro_width 16.72
set channel [expr {($core_right - $core_left - 10 * $macro_width) / 5}]
if {$channel < 9.0} {
  error "macro channels of [format %.3f $channel] um are under 9 um"
}

# in MX and R180 the macro pins sit 41.94 um above the origin less multiples
# of 0.288 um, so the row is raised to put them on M4 tracks
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set tracks [$grid getGridY]
set track_origin [expr {[lindex $tracks 0] / double($dbu)}]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
set wanted [expr {$core_bottom + 78.0}]
set row_y [expr {$track_origin - 41.94 + $track_pitch * ceil(($wanted - $track_origin + 41.94) / $track_pitch)}]

set pair 0
foreach table $order {
  set pair_left [expr {$core_left + $pair * (2 * $macro_width + $channel)}]
  lassign [lsort -dictionary [dict get $tables $table]] west east
  place_macro -macro_name $west -location [list $pair_left $row_y] -orientation R180 -exact
  place_macro -macro_name $east -location [list [expr {$pair_left + $macro_width + $channel}] $row_y] -orientation MX -exact
  incr pair
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus FIRM
  }
}
