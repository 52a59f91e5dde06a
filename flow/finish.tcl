source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

read_db $out/$::env(FINISH_FROM).odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# decap first, then fillers in what is left, both without metal above the rails
# each threshold voltage has its own set, since the implant must match the neighbours
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# every net routed
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [plain_name $net]
  }
}
if {[llength $open_nets]} {
  error "finish: [llength $open_nets] nets without wires, first [lrange $open_nets 0 9]"
}
check_antennas

# the database, DEF and netlist before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $out/final.v

# timing on extracted parasitics, one set of rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
file delete guava_ulc.totCap
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}
report_setup $out/final_setup.txt slow
report_hold $out/final_hold.txt fast
utl::redirectFileBegin $out/final_clocks.txt
report_clock_skew -setup
report_clock_skew -hold
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  puts "$clock mean arrival at the registers, slow corner: [format %.1f [mean_clock_arrival $clock slow]] ps"
}
puts [report_size]
utl::redirectFileEnd
puts [exec head -9 $out/final_setup.txt]
puts [exec head -9 $out/final_hold.txt]
