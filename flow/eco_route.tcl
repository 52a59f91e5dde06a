source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

read_db $out/eco_grt.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]

# The router's passes over this database with its other wires in place went past the machine's
# memory at a fifth of the first pass, on 8 threads and on 4 (run 11). Every signal wire is taken
# off and the whole design is routed again from its guides, as run 11's full route did within
# 41.8 GB. Since run 19 the second repair pass (flow/eco_grt.tcl) has taken the wires off already
# and written guides for every net from a global route of its own.
set block [ord::get_db_block]
set unguided {}
set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
if {[llength $unguided]} {
  error "eco_route: [llength $unguided] nets without guides, first [lrange $unguided 0 9]"
}
puts "eco_route: wires taken off $stripped nets, every net has guides"

detailed_route -output_drc $out/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco detailed route violations: $violations"
# A database with violations is kept under another name, so that make does not take it for the
# stage's result.
if {$violations > 0} {
  write_db $out/eco_violations.odb
  error "eco_route: $violations routing violations left, see $out/eco_drc.rpt"
}
# The routed database is written before extraction. Written after it, as up to commit 7b56ad7, the
# database had lost part of the router's wiring: run 17's DEF from it was half the size of the one
# from the database written here, and its GDS failed the sign-off command's drc and lvs.
write_db $out/eco.odb

# timing on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
file delete guava_ulc.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco.spef
}
report_setup $out/eco_setup.txt slow
report_hold $out/eco_hold.txt fast
set size [report_size]
set file [open $out/eco_setup.txt a]
puts $file "\n$size"
close $file
puts "$size\n[exec head -9 $out/eco_setup.txt]"
puts [exec head -9 $out/eco_hold.txt]

