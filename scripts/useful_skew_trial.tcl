# A trial of useful skew on a routed database, in timing only: nothing is legalized, routed or
# written. For each clock gate of core_clk whose registers miss setup while every path that they
# launch has slack to spare, a strong buffer and a delay cell are put between the gate and its
# branch, so that the whole branch is clocked later. The new nets carry no wire, which the
# gates' own placement makes short. The script reports setup at SS and hold at FF before and after,
# and the delay that each branch got. A report, not a check.
#
#   FLOW_THREADS=4 FLOW_DIR=build/flow PROBE_ODB=build/flow/route.odb PROBE_SPEF=build/flow/eco_before.spef \
#   PROBE_OUT=build/skew_trial.txt openroad -exit -no_init scripts/useful_skew_trial.tcl
source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]
# Without PROBE_SPEF the database is routed globally again, with the global-route stage's settings,
# and timed on global-route parasitics. PROBE_CEILING=1 keeps every delayed register at or before
# the latest core_clk register arrival that the database had.
if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(PROBE_SPEF)
  }
} else {
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]
set report [open $::env(PROBE_OUT) w]
puts $report "before\n[slack_table slow max]\n[slack_table fast min]"

source flow/useful_skew.tcl
# The buffers go through the legalizer, which stops with a floating-point exception (in
# dpl::Opendp::pointOffMacro) on a one-load insertion until it has placed once in the session; the
# database is legal, so this moves nothing.
detailed_placement
set ceiling ""
if {[info exists ::env(PROBE_CEILING)] && $::env(PROBE_CEILING)} {
  set ceiling [latest_register_arrival core_clk]
  puts $report "\nlatest core_clk register arrival before: [format %.1f $ceiling] ps"
}
set lines [delay_gated_branches 20.0 $ceiling]
puts $report "\nclock gate                                              registers  setup  launch   hold  chain"
puts $report [join $lines \n]
if {$ceiling ne ""} {
  puts $report "\nlatest core_clk register arrival after: [format %.1f [latest_register_arrival core_clk]] ps"
}
puts $report "\n[llength $lines] branches delayed\n\nafter\n[slack_table slow max]\n[slack_table fast min]"
close $report
puts "useful_skew_trial: [llength $lines] branches delayed, see $::env(PROBE_OUT)"
