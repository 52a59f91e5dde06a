source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

# detailed route of the nets that the ECO left without wires; the other wires stay as they are
read_db $out/eco_placed.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]

detailed_route -output_drc $out/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco detailed route violations: $violations"
# the routed database is kept before extraction, which takes several minutes
write_db $out/eco_routed.odb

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

write_db $out/eco.odb
if {$violations > 0} {
  error "eco_route: $violations routing violations left, see $out/eco_drc.rpt"
}
