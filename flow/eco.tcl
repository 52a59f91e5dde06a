source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

# Repair on the routed database: slew and capacitance, setup, then hold at both corners, on
# parasitics extracted from the routed wires. Only new and changed cells are legalized, and only
# nets whose pins changed or moved lose their wires and get new guides. The detailed route of those
# nets is a stage of its own (flow/eco_route.tcl), which starts without this session's timing data:
# the router alone, here, went past the machine's memory (run 11).

read_db $out/route.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extract_both_corners {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  file delete guava_ulc.totCap
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

extract_both_corners $out/eco_before.spef
report_setup $out/eco_setup_before.txt slow
report_hold $out/eco_hold_before.txt fast
puts [exec head -9 $out/eco_setup_before.txt]
puts [exec head -9 $out/eco_hold_before.txt]

source flow/eco_procs.tcl
snapshot

global_route -start_incremental

# gated branches whose registers miss setup, and launch with slack to spare, are clocked later
# only where ECO_USEFUL_SKEW is 1: run 11's ECO delayed branches by about 80 ps, which took the
# register skew of core_clk past its 80 ps target, so no delayed register is now clocked later than
# the latest core_clk register was before
set skewed {}
set legalized_once 0
if {[info exists ::env(ECO_USEFUL_SKEW)] && $::env(ECO_USEFUL_SKEW)} {
  source flow/useful_skew.tcl
  # the legalizer stops with a floating-point exception on a one-load insertion until it has placed
  # once in the session (seen in the useful-skew trial of run 16); the database is legal
  detailed_placement
  set legalized_once 1
  set skewed [delay_gated_branches 20.0 [latest_register_arrival core_clk]]
}
write_text $out/eco_skew.txt "clock gate                                              registers  setup  launch   hold  chain\n[join $skewed \n]\n"
puts "eco: [llength $skewed] gated branches delayed"

# clock pins over 52 ps of slew at SS get a buffer for their net's far loads: sign-off's limit is
# 60 ps at TT, which ran about 10% below SS in run 16, and the rest is left for the new wires
source flow/clock_slew.tcl
if {!$legalized_once} {
  detailed_placement
}
set slew_buffers [repair_clock_slew 52.0]
write_text $out/eco_clock_slew.txt "net                                                          loads slow groups worst  dist  driver\n[join $slew_buffers \n]\n"
puts "eco: [llength $slew_buffers] clock nets split for slew"

# electrical repair next; scan_en and test_mode are released while it runs, since the resizer
# skips nets held by case analysis. Slew and capacitance are repaired to 15% below their limits:
# run 17's second route took three nets that were clean on run 16's wires to 0.35 ns at SS, 10%
# over the 0.32 ns limit.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -repair_tns 100 -max_utilization 70
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_utilization 70
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_utilization 70
set_case_analysis 0 [get_ports scan_en]

legalize_changed
puts "eco: [unroute_changed_nets] nets to be routed again"
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
global_connect
check_supplies

write_db $out/eco_placed.odb
