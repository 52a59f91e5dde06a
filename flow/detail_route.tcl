source flow/setup.tcl
source flow/checks.tcl

# the global route after the clock-leaf split and its repair (the stage grt_repair)
read_db $out/grt_repair.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]

# signals on M2 to M7 as set_routing_layers gives, with the guides of global routing
detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"

write_db $out/route.odb
if {$violations > 0} {
  error "detailed_route: $violations violations left, see $out/route_drc.rpt"
}
