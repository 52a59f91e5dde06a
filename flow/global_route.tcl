source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl

# global route, signals on M2 to M7, since M1 holds the cell pins and the rails
set_global_routing_layer_adjustment M2-M7 0.25
utl::teeStringBegin
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
set messages [utl::teeStringEnd]

# overflow, by layer and in total
set file [open $out/route_overflow.txt w]
foreach line [split $messages \n] {
  if {[regexp {^(Layer|-+|M\d|Total)\s} $line]} {
    puts $file $line
  }
}
close $file
set totals [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $messages]
if {![llength $totals]} {
  error "global_route: no overflow total in its report"
}
set overflow [lindex $totals end]
puts "global route overflow: $overflow"

# timing on global-route parasitics, before repair
estimate_parasitics -global_routing
report_setup $out/route_setup_before.txt slow
report_hold $out/route_hold_before.txt fast
puts [exec head -9 $out/route_setup_before.txt]
puts [exec head -9 $out/route_hold_before.txt]

# repair at both corners on the routed estimate, then the moved and changed nets are routed again
# Repair inside an incremental routing session stopped with GRT-0228 (an edge usage of 65535, an
# underflow), so the session opens only around the legalization, as in the stock flow. The nets that
# the repair adds or changes carry placement estimates until they are routed, and in run 14 a few of
# them came out of the incremental route several times longer (setup -56.9 ps in the repair's view,
# -376.8 ps once routed), so the repair runs a second time on the new routes.
# GRT_REPAIR=0 leaves the repair out.
proc repair_on_routes {pass} {
  global out
  estimate_parasitics -global_routing
  # slew and capacitance first
  unset_case_analysis [get_ports {scan_en test_mode}]
  utl::redirectFileBegin $out/route_electrical_before_$pass.txt
  report_check_types -max_slew -max_capacitance -violators
  utl::redirectFileEnd
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -repair_tns 100 -max_utilization 70
  repair_timing -hold -hold_margin 10 -max_utilization 70
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin 10 -max_utilization 70
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out/congestion_repair_$pass.rpt
  global_connect
  check_supplies
  estimate_parasitics -global_routing
  set setup [slack_of core_clk slow max]
  set hold [slack_of core_clk fast min]
  puts "after repair pass $pass: setup [lindex $setup 0] ps on [lindex $setup 2] endpoints, hold [lindex $hold 0] ps on [lindex $hold 2]"
}

if {$overflow == 0 && $::env(GRT_REPAIR)} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  repair_on_routes 1
  repair_on_routes 2
}

# timing after repair
estimate_parasitics -global_routing
report_setup $out/route_setup.txt slow
report_hold $out/route_hold.txt fast
set size [report_size]
set file [open $out/route_setup.txt a]
puts $file "\n$size"
close $file
puts "$size\n[exec head -9 $out/route_setup.txt]"
puts [exec head -9 $out/route_hold.txt]

# a congested result is kept apart, so that make never takes it for a routed stage
if {$overflow > 0} {
  write_db $out/global_route_overflow.odb
  error "global_route: $overflow overflow, see $out/congestion.rpt"
}
write_db $out/global_route.odb
