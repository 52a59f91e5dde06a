source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

# The ECO gates m_axis_tvalid with core_rst_n (the patch in eco/), on the frozen design's repaired
# global route. It is run from the patched copy, so the constraints read here are the ECO's.
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/eco_procs.tcl

# the legalizer stops with a floating-point exception on a one-load insertion until it has placed
# once in the session; the database is legal
detailed_placement
snapshot

# output valid register, named as the ECO's synthesis names it
set register [$block findInst {u_egress.m_axis_tvalid$_SDFF_PP0_}]
if {$register eq "NULL"} {
  error "reset_eco: no register u_egress.m_axis_tvalid in [$::env(ECO_START)]"
}
$register rename {u_egress.tvalid_q$_SDFF_PP0_}

# port buffers of m_axis_tvalid and core_rst_n
proc port_buffer {port direction} {
  global block
  set net [[$block findBTerm $port] getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    lappend buffers $iterm
  }
  if {[llength $buffers] != 1} {
    error "reset_eco: $port has [llength $buffers] cell pins, not one buffer"
  }
  set inst [[lindex $buffers 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "reset_eco: $port is on [[$inst getMaster] getName] [$inst getName], not a buffer"
  }
  return $inst
}
set output_buffer [port_buffer m_axis_tvalid output]
set valid_net [[$output_buffer findITerm A] getNet]
set input_buffer [port_buffer core_rst_n input]
set reset_net [[$input_buffer findITerm Y] getNet]
puts "reset_eco: valid [$valid_net getName] into [$output_buffer getName], reset [$reset_net getName] from [$input_buffer getName]"

# gate between the valid and the output buffer
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] eco_tvalid_reset_gate]
set gated [odb::dbNet_create $block eco_tvalid_gated]
set buffer_input [$output_buffer findITerm A]
$buffer_input disconnect
$buffer_input connect $gated
[$gate findITerm A] connect $valid_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $gated
$gate setLocation {*}[$output_buffer getLocation]
$gate setPlacementStatus PLACED
global_connect
legalize_changed

# every net routed globally again, with the global route stage's adjustment
set_global_routing_layer_adjustment M2-M7 0.25
utl::teeStringBegin
global_route -congestion_report_file $out/congestion_reset_eco.rpt -allow_congestion -verbose
set messages [utl::teeStringEnd]
set totals [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $messages]
if {![llength $totals]} {
  error "reset_eco: no overflow total in the global route's report"
}
set overflow [lindex $totals end]
puts "reset_eco: global route overflow $overflow"
if {$overflow > 0} {
  error "reset_eco: $overflow overflow, see $out/congestion_reset_eco.rpt"
}

# the reset's new branch crosses the die, so slew and capacitance are repaired as in the routed
# repair; the estimate on placement clears the parasitics state that the edits left (EST-0104)
estimate_parasitics -placement
estimate_parasitics -global_routing
report_setup $out/reset_eco_setup_before.txt slow
snapshot
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]

# the new path is timed from the reset's input delay to the port's output delay in one core_clk period
proc reset_path_slack {} {
  set paths [find_timing_paths -from [get_ports core_rst_n] -to [get_ports m_axis_tvalid] -path_delay max -corner slow]
  if {![llength $paths]} {
    error "reset_eco: no timed path from core_rst_n to m_axis_tvalid"
  }
  return [get_property [lindex $paths 0] slack]
}
set reset_slack [reset_path_slack]
puts "reset_eco: core_rst_n to m_axis_tvalid slack $reset_slack ps at SS after the slew repair"
if {$reset_slack < 10.0} {
  repair_timing -setup -repair_tns 100 -max_utilization 70
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_utilization 70
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_utilization 70
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
legalize_changed
global_route -end_incremental
global_connect
check_supplies

# reports on the new global route's estimate
estimate_parasitics -global_routing
set file [open $out/reset_eco_path.txt w]
puts $file [capture {report_checks -from [get_ports core_rst_n] -to [get_ports m_axis_tvalid] -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1}]
puts $file [capture {report_checks -from [get_ports core_rst_n] -to [get_ports m_axis_tvalid] -path_delay min -corner fast -format full_clock_expanded -digits 1}]
close $file
puts "reset_eco: core_rst_n to m_axis_tvalid slack [reset_path_slack] ps at SS"
report_setup $out/reset_eco_setup.txt slow
report_hold $out/reset_eco_hold.txt fast
set size [report_size]
set file [open $out/reset_eco_setup.txt a]
puts $file "\n$size"
close $file
puts "$size\n[exec head -9 $out/reset_eco_setup.txt]"
puts [exec head -9 $out/reset_eco_hold.txt]

# the detailed route of the ECO starts from this database (flow/eco_route.tcl)
write_db $out/eco_grt.odb
