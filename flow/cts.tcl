source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

read_db $out/place.odb
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set block [ord::get_db_block]

# The tree builder puts macros on a tree of their own, clocked well before the registers that feed them,
# so their clock pins leave the net while it is built and join the leaf of the nearest register on the same net.
set macro_leaf {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach sink [get_pins -of_objects [get_nets [$net getName]]] {
    if {![get_property $sink is_register_clock]} {
      continue
    }
    set register [sta::sta_to_db_inst [$sink instance]]
    if {[[$register getMaster] isBlock]} {
      continue
    }
    set location [$register getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $register]
    }
  }
  if {$nearest eq ""} {
    error "cts: no register shares the clock net [$net getName] of [plain_name $inst]"
  }
  dict set macro_leaf $inst [lindex $nearest 1]
  $pin disconnect
}

# tree from the clock ports, gated and free branches balanced together
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
repair_clock_nets

dict for {inst register} $macro_leaf {
  [$inst findITerm clk] connect [[$register findITerm CLK] getNet]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port delays again, now against the mean arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros [keepout_box]
global_connect
check_supplies

# reports
estimate_parasitics -placement
report_setup $out/cts_setup.txt slow
report_hold $out/cts_hold.txt fast
utl::redirectFileBegin $out/cts_clocks.txt
report_clock_skew -setup
report_clock_skew -hold
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  puts "$clock mean arrival at the registers, slow corner: [format %.1f [mean_clock_arrival $clock slow]] ps"
}
puts [report_size]
utl::redirectFileEnd
puts [exec cat $out/cts_clocks.txt]
puts [exec head -9 $out/cts_setup.txt]
puts [exec head -9 $out/cts_hold.txt]

write_db $out/cts.odb
