source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

# Applies the VT swaps that flow/eco_vt.tcl chose to a fresh copy of the routed database, with
# nothing else loaded, so that every routed wire stays on its net. Then it checks that no net lost
# its wire, that hold at FF is met on every clock and that no clock's worst setup slack at SS got
# worse, on the routed wires' extraction, and writes eco_vt.odb.

read_db $out/eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unwired_before [llength [unwired_nets $block]]

set applied 0
set channel [open $out/eco_vt_swaps.txt]
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\S+) (\S+) -> (\S+)$} $line -> name old new]} {
    error "eco_vt_apply: unread line in eco_vt_swaps.txt: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_vt_apply: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco_vt_apply: $name is [[$inst getMaster] getName], not $old"
  }
  $inst swapMaster [$db findMaster $new]
  incr applied
}
close $channel
if {!$applied} {
  error "eco_vt_apply: no swap in eco_vt_swaps.txt"
}

set unwired [unwired_nets $block]
if {[llength $unwired] != $unwired_before} {
  error "eco_vt_apply: [llength $unwired] nets without wires after the swaps, $unwired_before before, first [lrange $unwired 0 9]"
}
puts "eco_vt_apply: $applied swaps applied, every routed net keeps its wire"

set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco.spef
}

report_setup $out/eco_vt_setup.txt slow
report_hold $out/eco_vt_hold.txt fast
set size [report_size]
set file [open $out/eco_vt_setup.txt a]
puts $file "\n$size"
close $file
puts "$size\n[exec head -9 $out/eco_vt_setup.txt]"
puts [exec head -9 $out/eco_vt_hold.txt]

# hold at FF must still be met on every clock: the swaps make cells faster, and hold repair would
# need buffers and a new route
set hold_failing 0
foreach group {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 {path delay}} {
  lassign [slack_of $group fast min] worst total failing
  incr hold_failing $failing
}
if {$hold_failing} {
  error "eco_vt_apply: $hold_failing endpoints miss hold at FF after the swaps, see $out/eco_vt_hold.txt"
}
# no clock's worst setup slack at SS may be worse than in the routed database's own report
foreach group {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  set after [lindex [slack_of $group slow max] 0]
  if {![regexp -line "^$group +(-?\\d+\\.\\d+)" [exec cat $out/eco_setup.txt] -> before]} {
    error "eco_vt_apply: no $group line in $out/eco_setup.txt"
  }
  if {$after < $before} {
    error "eco_vt_apply: worst setup slack of $group at SS went from $before to $after ps"
  }
}
write_db $out/eco_vt.odb
