source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

read_db $out/stitch.odb
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set block [ord::get_db_block]

# The tree builder puts macros on a tree of their own, so their clock pins leave the net while it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}

# tree from the clock ports, gated and free branches balanced together by the builder's own delay buffers
# Clusters of 30 sinks and a buffer every 80 um cut the core tree's insertion by about 60 ps and its
# register skew by a third against the builder's defaults. With a 60 um cluster diameter one leaf of the
# combine's digit_clk took two groups of registers 145 um apart, whose clock pins reached 106 ps of slew
# at SS; 40 um keeps every leaf under 65 ps. A BUFx24 root stopped global routing (GRT-0229).
# Clock buffers and clock gates are SLVT. With LVT the core tree of run 15 read 421.9 ps of mean arrival
# and 128.3 ps of spread at its registers on placement parasitics, and with SLVT 361.4 ps and 91.6 ps
# on the same placement (scripts/cts_trial.tcl); they add about 2,100 cells to the SLVT share.
set icg [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $icg
  }
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 -distance_between_buffers 80
# A BUFx24 on a long clock wire stopped global routing (GRT-0229) in two runs, so the largest buffer is barred.
set_dont_use [get_lib_cells BUFx24_ASAP7_75t_*]
repair_clock_nets

# the free clock net above the gate of a register, or its own leaf where it has no gate
proc gate_source {register} {
  set net [[$register findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [[$register findITerm CLK] getNet]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver findITerm CLK] getNet]
    }
    if {![string match BUF* $master]} {
      return [[$register findITerm CLK] getNet]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A macro hangs on the register tree at the gate of the registers that drive its write data, through a
# buffer of its own beside its clock pin, so that it is clocked ahead of them: its inputs need 50 ps of
# hold, while its read data takes over 190 ps to change.
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach inst $macros {
  set pin [sta::find_pin "[plain_name $inst]/wd_in\[0\]"]
  set feeds {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set feed [sta::sta_to_db_inst [$start instance]]
    if {![[$feed getMaster] isBlock] && [$feed findITerm CLK] ne "NULL"} {
      lappend feeds $feed
    }
  }
  if {![llength $feeds]} {
    error "cts: no register drives the write data of [plain_name $inst]"
  }
  set source [gate_source [lindex $feeds 0]]
  set pin_box [[$inst findITerm clk] getBBox]
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  puts "[plain_name $inst] clocked from [$source getName] through [$buffer getName]"
  incr index
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port delays again, now against the mean arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# electrical repair of the nets that the scan chains added, and of the rest with a margin
# Run 11 met the 320 ps slew limit here on placement parasitics and missed it on 2,055 pins once
# extracted (worst 591 ps at SS), so the repair aims 20% below the limit.
# scan_en and test_mode are released while it runs, since the resizer skips nets held by case analysis
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# timing repair at both corners
# A setup margin of 20 ps here strung 41 buffers on the scan input of a register whose output also
# feeds a critical path, and left that scan path at -61.3 ps (run 14 of the runs table).
repair_timing -setup -repair_tns 100
# the hold buffers of the platform's delay cells are freed, since each takes the place of several plain buffers
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10

# The shift paths get their hold repair with the scan enable held high, so that the delay goes on the
# branches to SI alone and the functional paths keep their setup slack.
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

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
