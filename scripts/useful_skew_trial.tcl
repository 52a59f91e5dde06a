# A trial of useful skew on a routed database, in timing only: nothing is legalized, routed or
# written. For each clock gate of core_clk whose registers miss setup while every path that they
# launch has slack to spare, a strong buffer and a delay cell are put between the gate and its
# branch, so that the whole branch is clocked later. The new nets carry no wire, which the
# gates' own placement makes short. The script reports setup at SS and hold at FF before and after,
# and the delay that each branch got. A report, not a check.
#
#   FLOW_DIR=build/flow PROBE_ODB=build/flow/route.odb PROBE_SPEF=build/flow/eco_before.spef \
#   PROBE_OUT=build/skew_trial.txt openroad -exit -no_init scripts/useful_skew_trial.tcl
source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PROBE_SPEF)
}
set block [ord::get_db_block]
set report [open $::env(PROBE_OUT) w]
puts $report "before\n[slack_table slow max]\n[slack_table fast min]"

source flow/useful_skew.tcl
set lines [delay_gated_branches 20.0]
puts $report "\nclock gate                                              registers  setup  launch   hold  chain"
puts $report [join $lines \n]
puts $report "\n[llength $lines] branches delayed\n\nafter\n[slack_table slow max]\n[slack_table fast min]"
close $report
puts "useful_skew_trial: [llength $lines] branches delayed, see $::env(PROBE_OUT)"
