source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

# Last repair on the routed database, with no new route: setup repair by threshold-voltage swaps
# only. An ASAP7 cell and its other-VT twin have the same size, pins and pin shapes, so every
# routed wire stays as it is and the extracted parasitics still hold. Sizing, buffering, cloning
# and pin swaps would each change pins or footprints and need a new route, so none is allowed.
# The stage checks that every changed cell kept its footprint and pins, that hold still holds at
# FF on every clock, and that the worst setup slack of each clock at SS did not get worse, before it
# writes eco_vt.odb (the last two in flow/eco_vt_apply.tcl).
# ECO_VT_BAD=size plants one size-up after the repair and ECO_VT_BAD=pins one exchange of two input
# nets, and the check must stop each (make eco_vt_bad).

read_db $out/eco.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the routed wires of eco.odb, extracted by flow/eco_route.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco.spef
}

report_setup $out/eco_vt_setup_before.txt slow
report_hold $out/eco_vt_hold_before.txt fast
puts [exec head -9 $out/eco_vt_setup_before.txt]
puts [exec head -9 $out/eco_vt_hold_before.txt]

# every cell's master and the net on each of its pins before the repair
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set master_before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set master_before [$inst getName] [[$inst getMaster] getName]
  dict set nets_before [$inst getName] [pin_nets $inst]
}

# the stem of an ASAP7 standard cell name without its VT suffix: INVx2_ASAP7_75t_SL -> INVx2_ASAP7_75t
proc vt_stem {name} {
  regsub {_(L|SL|R)$} $name {} stem
  return $stem
}
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The global router's database callback marks the nets of every swapped cell, and crashes with
# signal 11 while the router holds no routes (first trial of this stage). The incremental session
# is opened for it from the database's guides and never closed: no net is routed again.
global_route -start_incremental

# The scan flops are kept from synthesis by the dont-use list (flow/design_setup.tcl), which also
# kept them from their SLVT twins; a swap of a placed scan flop to its twin is allowed here.
unset_dont_use [get_lib_cells SDFH*_ASAP7_75t_SL]
# The resizer's last phase takes other moves after the sequence (a size-up and three pin swaps in
# the second trial of this stage), so each of them is turned off here as well.
repair_timing -setup -sequence vt_swap -setup_margin 2 -repair_tns 100 -verbose \
  -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down

# Pins over their slew limit: the driver of each such net goes to its twin of the next faster VT,
# whose stronger output brings the transition down on the same wires. Repair by buffers would need
# a new route.
proc slew_violators {} {
  set pins {}
  foreach line [split [capture {report_check_types -max_slew -violators}] \n] {
    if {[regexp {^(\S+)\s+\d+\.\d+\s+\d+\.\d+\s+-\d+\.\d+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc faster_twin {name} {
  foreach {from to} {_L _SL _R _L} {
    if {[string match *_ASAP7_75t$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}
set slew_swaps 0
foreach round {1 2} {
  foreach pin [slew_violators] {
    # reports print bus brackets bare; the query takes them as a pattern unless they are escaped
    set pin_object [get_pins -quiet $pin]
    if {$pin_object eq ""} {
      set pin_object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    }
    if {$pin_object eq ""} {
      error "eco_vt: slew report pin $pin not found"
    }
    set net [get_nets -quiet -of_objects $pin_object]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set twin [faster_twin [[$inst getMaster] getName]]
      set master [expr {$twin eq "" ? "NULL" : [[ord::get_db] findMaster $twin]}]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr slew_swaps
      }
    }
  }
}
puts "eco_vt: $slew_swaps drivers of nets over their slew limit swapped to a faster VT, [llength [slew_violators]] pins still over"

set planted [expr {[info exists ::env(ECO_VT_BAD)] ? $::env(ECO_VT_BAD) : ""}]
if {$planted eq "size"} {
  # a planted fault for the check below: one inverter one size up
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "INVx2_ASAP7_75t_L"} {
      $inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
      puts "eco_vt: planted a size-up on [$inst getName]"
      break
    }
  }
} elseif {$planted eq "pins"} {
  # a planted fault for the check below: the nets on the two inputs of one NAND2 exchanged
  foreach inst [$block getInsts] {
    if {[string match NAND2x1_ASAP7_75t_* [[$inst getMaster] getName]]} {
      set a [$inst findITerm A]
      set b [$inst findITerm B]
      set net_a [$a getNet]
      set net_b [$b getNet]
      $a disconnect
      $b disconnect
      $a connect $net_b
      $b connect $net_a
      puts "eco_vt: planted a pin swap on [$inst getName]"
      break
    }
  }
} elseif {$planted ne ""} {
  error "eco_vt: ECO_VT_BAD is size or pins, not $planted"
}

# every change must be a swap between VT twins of one footprint with the same pin shapes, on the
# same nets
set db [ord::get_db]
set swapped {}
set bad {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $master_before $name]} {
    lappend bad "$name is new"
    continue
  }
  if {[pin_nets $inst] ne [dict get $nets_before $name]} {
    lappend bad "$name has other nets on its pins"
    continue
  }
  set old [dict get $master_before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  set old_master [$db findMaster $old]
  set new_master [$db findMaster $new]
  if {[vt_stem $old] ne [vt_stem $new]
      || [$old_master getWidth] != [$new_master getWidth]
      || [$old_master getHeight] != [$new_master getHeight]
      || [pin_shapes $old_master] ne [pin_shapes $new_master]} {
    lappend bad "$name $old -> $new"
    continue
  }
  lappend swapped "$name $old -> $new"
}
if {[llength [$block getInsts]] != [dict size $master_before]} {
  lappend bad "cell count [dict size $master_before] -> [llength [$block getInsts]]"
}
if {[llength $bad]} {
  error "eco_vt: [llength $bad] changes are not VT swaps of one footprint, first [lrange $bad 0 4]"
}
write_text $out/eco_vt_swaps.txt "[join $swapped \n]\n"
puts "eco_vt: [llength $swapped] cells swapped to another VT, every one of the same footprint and pin shapes"

# The swaps are applied to a fresh copy of the routed database by flow/eco_vt_apply.tcl. In this
# session, with the global router's incremental mode open, the 551 nets of the swapped cells lost
# their wires (third trial of this stage), where a swap in a session with nothing else loaded kept
# them; so this session's database is not written.
report_setup $out/eco_vt_setup_repair.txt slow
puts [exec head -9 $out/eco_vt_setup_repair.txt]
