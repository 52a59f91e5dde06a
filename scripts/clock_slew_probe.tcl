# Diagnosis of slow register clock pins on a repaired database, on the global route's estimate:
# for each leaf net with a clock pin over the threshold, its driver, the driver's input slew, the
# loads, the spread of the loads (bounding box, um), the driver's distance to their centre, and the
# worst slew. Reads $FLOW_DIR/eco_placed.odb (or ECO_VIEW_DB) and writes nothing to it.
# Usage: FLOW_HOME=... FLOW_DIR=build/flowF FLOW_THREADS=4 openroad -exit scripts/clock_slew_probe.tcl
source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl
source flow/clock_slew.tcl

set db_file [expr {[info exists ::env(ECO_VIEW_DB)] ? $::env(ECO_VIEW_DB) : "$out/eco_placed.odb"}]
read_db $db_file
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set slow [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [pin_slew $pin]
  if {$slew > 52.0} {
    dict lappend slow [get_full_name [get_nets -of_objects $pin]] $slew
  }
}
puts [format "%-48s %-26s %5s %6s %6s %6s %6s %6s" net driver loads in_sl worst bbox_x bbox_y dist]
dict for {name slews} $slow {
  set net [get_nets $name]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set inst [get_cells -of_objects $driver]
  set in_pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_center $load] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
  set worst [tcl::mathfunc::max {*}$slews]
  puts [format "%-48s %-26s %5d %6.1f %6.1f %6.1f %6.1f %6.1f" $name [get_property $inst ref_name] [llength $loads] \
    [pin_slew $in_pin] $worst [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}] \
    [manhattan [pin_center $driver] [list $cx $cy]]]
}
