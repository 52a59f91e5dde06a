# lists the die, the macros and every placed cell with its unit, for scripts/layout_picture.py
set odb [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "build/flow/place.odb"}]
set out [expr {[info exists ::env(PICTURE_RECTS)] ? $::env(PICTURE_RECTS) : "build/flow/place_rects.txt"}]

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $out w]

set die [$block getDieArea]
puts $file "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  set kind cell
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  }
  regexp {^(g_lane\[\d\]\.u_[a-z_]+|u_[a-z_]+)} $name unit
  if {![info exists unit]} {
    set unit other
  }
  puts $file "$kind $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  unset unit
}
close $file
