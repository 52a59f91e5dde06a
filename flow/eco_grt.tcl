source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

# Second repair pass of the routed ECO, on a global route of every net. The first pass
# (flow/eco.tcl) repairs on parasitics extracted from the routed wires, and sees none on the nets
# whose pins it changed, since those have lost their wires: run 18's repair read +0.014 ps of setup
# in that view and -58.0 ps on the global route's estimate (scripts/eco_grt_view.tcl), with register
# clock pins up to 82 ps of slew at SS. That view reads each net's guides; the resizer cannot repair
# on it (RSZ-0074, a net whose route reaches one of its two pins). The global router, as installed,
# routes only nets without wires: in the first pass's own session its estimate took the untouched
# nets as wireless (+10.1 ps of setup, -44.6 ps of hold on 895 endpoints). This stage therefore takes
# every signal wire off, which the detailed route (flow/eco_route.tcl) does in any case, and routes
# every net globally as the global route stage does (flow/global_route.tcl). On that route's
# estimate it splits the clock leaf nets that are still slow (flow/clock_slew.tcl), then repairs
# slew and capacitance, setup and hold, legalizes the changed cells with the others locked, and
# routes the changed nets incrementally. The detailed route routes every net from the guides
# written here. Run 19's first version split after the repair, which left the split's hold misses
# unrepaired (-24.1 ps on rx_clk0).

# The same script is the stage grt_repair (GRT_STAGE=grt_repair), which starts from the global
# route stage's database, before any detailed route. Run 21's global route read leaf nets of the
# clock tree up to 608 ps of slew at SS: the global router keeps a clock net on the clock layers
# (set_routing_layers -clock) only where it drives no register clock pin, so the leaf nets are routed
# on the signal layers like any other net, and the tree was built on placement estimates that put
# the same pins at 128 ps. The split and the repairs that follow it are the ones that this stage
# makes after the routed repair.
set stage [expr {[info exists ::env(GRT_STAGE)] ? $::env(GRT_STAGE) : "eco_grt"}]
switch -- $stage {
  eco_grt { set source eco_placed.odb; set split_prefix clock_slew_grt }
  grt_repair { set source global_route.odb; set split_prefix clock_slew_gr }
  default { error "eco_grt: unknown stage $stage" }
}
read_db $out/$source
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/eco_procs.tcl
source flow/clock_slew.tcl

set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "$stage: wires taken off $stripped nets"

# the layer adjustment of the global route stage
set_global_routing_layer_adjustment M2-M7 0.25
utl::teeStringBegin
global_route -congestion_report_file $out/congestion_$stage.rpt -allow_congestion -verbose
set messages [utl::teeStringEnd]
set totals [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $messages]
if {![llength $totals]} {
  error "eco_grt: no overflow total in the global route's report"
}
set overflow [lindex $totals end]
puts "$stage: global route overflow $overflow"
if {$overflow > 0} {
  error "eco_grt: $overflow overflow, see $out/congestion_$stage.rpt"
}

proc grt_view {title} {
  estimate_parasitics -global_routing
  set setup [slack_of core_clk slow max]
  set hold_slack ""
  set hold_failing 0
  foreach group {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    lassign [slack_of $group fast min] worst total failing
    if {$hold_slack eq "" || $worst < $hold_slack} {
      set hold_slack $worst
    }
    incr hold_failing $failing
  }
  set over 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin]
    if {$slew > 52.0} {
      incr over
    }
    set worst [expr {max($worst, $slew)}]
  }
  puts [format "%s, %s: core_clk setup %s ps on %d endpoints (TNS %.1f ps), hold %s ps on %d endpoints at FF\
    (every clock), %d register clock pins over 52 ps at SS (worst %.1f ps), %d pins over their slew limit" $::stage $title \
    [lindex $setup 0] [lindex $setup 2] [lindex $setup 1] $hold_slack $hold_failing $over $worst \
    [sta::max_slew_violation_count]]
}

# the legalizer stops with a floating-point exception on a one-load insertion until it has placed
# once in the session (seen in the useful-skew trial of run 16); the database is legal
detailed_placement

grt_view "before repair"
report_setup $out/${stage}_setup_before.txt slow
report_hold $out/${stage}_hold_before.txt fast

# clock leaf nets with a register clock pin over 52 ps at SS are split, one cut each a round, in
# up to two rounds, since a net still slow after one cut is cut again on its new route
set slew_lines {}
foreach round {1 2} {
  snapshot
  global_route -start_incremental
  set lines [repair_clock_slew 52.0 ${split_prefix}_r${round}]
  lappend slew_lines {*}$lines
  puts "$stage: [llength $lines] clock nets split for slew in round $round"
  legalize_changed
  global_route -end_incremental
  grt_view "after the clock slew split, round $round"
  if {![llength $lines] || $stage eq "eco_grt"} {
    break
  }
}
write_text $out/${stage}_clock_slew.txt "net                                                          loads slow groups worst  dist  driver\n[join $slew_lines \n]\n"

# Before the detailed route (GRT_STAGE=grt_repair, with ECO_USEFUL_SKEW=1), gated branches whose
# registers miss setup, and launch with slack to spare, are clocked later by flow/useful_skew.tcl,
# with the latest core_clk register arrival as the ceiling, as the routed repair (flow/eco.tcl) does.
# On run 21's global route the worst paths ran into the combine's bank registers, clocked at about
# 351 ps, from registers clocked at 434.5 ps; the routed repair of runs 17 and 19 clocked the four
# bank gates later by 30 to 41 ps for the same cause.
set skewed {}
if {$stage eq "grt_repair" && $::env(ECO_USEFUL_SKEW)} {
  source flow/useful_skew.tcl
  # insert_buffer stops with EST-0104 after the split's edits until an estimate on placement comes
  # between, as the resizer does below
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  snapshot
  global_route -start_incremental
  set skewed [delay_gated_branches 20.0 [latest_register_arrival core_clk] skew_gr]
  legalize_changed
  global_route -end_incremental
  write_text $out/${stage}_skew.txt "clock gate                                              registers  setup  launch   hold  chain\n[join $skewed \n]\n"
  puts "$stage: [llength $skewed] gated branches delayed"
  grt_view "after the later clocks of gated branches"
}

# Slew and capacitance with scan_en and test_mode released, since the resizer skips nets held by
# case analysis; then setup, and hold in both values of scan_en, as in the first pass. The resizer
# refuses to start (EST-0104, inconsistent parasitics state) while nets edited outside it since the
# last global-route estimate are marked, and that estimate does not clear the mark (run 19); an
# estimate on placement is made first to clear it, and the global-route estimate again after it.
estimate_parasitics -placement
estimate_parasitics -global_routing
snapshot
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -max_utilization 70
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_utilization 70
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_utilization 70
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
legalize_changed
global_route -end_incremental
grt_view "after the first repair"

# A second round of setup and hold repair on the routes of the first round's new cells, as in the
# global route stage: on run 19's database it took setup from -31.9 ps on 31 endpoints to -26.7 ps
# on 26, with hold still met on every clock.
snapshot
repair_timing -setup -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_utilization 70
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
legalize_changed
global_route -end_incremental
global_connect
check_supplies

grt_view "after repair"
report_setup $out/${stage}_setup.txt slow
report_hold $out/${stage}_hold.txt fast
set size [report_size]
set file [open $out/${stage}_setup.txt a]
puts $file "\n$size"
close $file
puts "$size\n[exec head -9 $out/${stage}_setup.txt]"
puts [exec head -9 $out/${stage}_hold.txt]

write_db $out/$stage.odb
