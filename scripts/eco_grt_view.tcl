# Timing of a repaired, not yet detailed-routed database on the global route's estimate of every
# net: the view that the routed repair lacks for the nets whose pins it changed. Reads
# $FLOW_DIR/eco_placed.odb (or the file in ECO_VIEW_DB), writes nothing to it, and prints SS setup,
# FF hold, the register clock pins over 52 ps at SS and the pins over the 0.32 ns slew limit at SS.
# Untouched nets are estimated too, so the figures are a global-route view, not the extracted one.
# Usage: FLOW_HOME=... FLOW_DIR=build/flowF FLOW_THREADS=4 openroad -exit scripts/eco_grt_view.tcl
source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

set db_file [expr {[info exists ::env(ECO_VIEW_DB)] ? $::env(ECO_VIEW_DB) : "$out/eco_placed.odb"}]
read_db $db_file
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -global_routing
puts "eco view of $db_file on global-route parasitics"
puts "setup at SS\n[slack_table slow max]"
puts "hold at FF\n[slack_table fast min]"

set over 0
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || [string match *INF* $slew]} {
    error "eco view: no slew at [get_full_name $pin]"
  }
  if {$slew > 52.0} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "register clock pins over 52 ps at SS: %d, worst %.1f ps at %s" $over $worst $worst_pin]
puts "slew limit at SS"
report_check_types -max_slew -violators -corner slow
