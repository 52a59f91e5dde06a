# Clock-pin slew repair on the routed database. The tree builder's sink clusters left some leaf nets
# with registers far from their buffer (run 16: a BUFx16f driving 14 port registers of lane 3's
# receiver, 9 of them about 67 um away), and their clock pins read up to 249 ps of slew at TT against
# the sign-off limit of 60 ps. The resizer's slew repair leaves clock nets alone, so each leaf net
# with a register clock pin over the threshold is split into compact groups of loads (see
# repair_clock_slew), each driven by the driver or by a copy of it at the group's centre, whose
# inputs join the driver's own input nets, so that the moved registers stay at the same depth of the
# tree. A new stage in front of the far loads, as in run 17, left its worst routed setup and hold
# paths between registers clocked 69 to 83 ps apart, and the repair that followed saw none of it, since the split nets lose their
# extracted parasitics until they are routed again.
# Slew is read at SS on the current parasitics, where it ran about 10% above TT in run 16's
# sign-off timing. Sourced by flow/eco.tcl.

proc pin_center {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "clock slew: [get_full_name $pin] is not an instance pin"
  }
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_slew {pin} {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || [string match *INF* $slew]} {
    error "clock slew: no slew at [get_full_name $pin]"
  }
  return $slew
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Splits a list of {pin x y} loads by halves along the longer side of their bounding box, at most
# depth times, while a group spans more than max_span um (width plus height) or holds more than
# max_loads pins.
proc split_loads {loads max_span max_loads {depth 1}} {
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$depth < 1 || [llength $loads] < 2 || ($width + $height <= $max_span && [llength $loads] <= $max_loads)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  incr depth -1
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max_span $max_loads $depth] \
    [split_loads [lrange $sorted $half end] $max_span $max_loads $depth]]
}

proc group_centre {group} {
  set sx 0.0
  set sy 0.0
  foreach load $group {
    set sx [expr {$sx + [lindex $load 1]}]
    set sy [expr {$sy + [lindex $load 2]}]
  }
  return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}

# Returns one line for each net with a slow clock pin. threshold is in ps, as the SDC's time unit;
# the copies are named prefix_N. Run 18's split (loads nearer the slow pins' centre than the
# driver) gave copies whose loads spread over up to 118 um, and read up to 82 ps on the global
# route's estimate. Each such net's loads are now cut in two halves along the longer side of their
# bounding box, unless they span at most 40 um of width plus height and 16 pins (run 18: 30 pins
# within 7 x 14 um read 55 ps); the driver keeps the half nearest to it and moves to its centre,
# and the other half gets a copy at its centre. Cutting further, into groups of 40 um and 16 pins
# (run 19's first pass), hung up to 20 copies on one net of lane 0's tree, whose inputs then read up
# to 733 ps of slew at SS on a global route; a net still slow after one cut is cut again by the
# next pass, one copy at a time.
proc repair_clock_slew {threshold {prefix clock_slew}} {
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin]
    if {$slew > $threshold} {
      set net [get_nets -of_objects $pin]
      if {![llength $net]} {
        error "clock slew: [get_full_name $pin] has no net"
      }
      dict lappend slow [get_full_name $net] $slew
    }
  }
  set lines {}
  set index 0
  dict for {name slews} $slow {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "clock slew: [llength $drivers] drivers on $name"
    }
    set driver_at [pin_center [lindex $drivers 0]]
    set driver [sta::sta_to_db_inst [get_cells -of_objects [lindex $drivers 0]]]
    set worst [tcl::mathfunc::max {*}$slews]
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads [list $load {*}[pin_center $load]]
    }
    set groups [split_loads $loads 40.0 16]
    # the driver keeps the group whose centre is nearest to it
    set kept 0
    set nearest ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set distance [manhattan [group_centre [lindex $groups $i]] $driver_at]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set kept $i
      }
    }
    set places {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      set place [group_centre $group]
      if {$i == $kept} {
        continue
      }
      clone_driver $driver ${prefix}_${index} [lmap load $group {lindex $load 0}] $place
      incr index
      lappend places [format "%.1f,%.1f" {*}$place]
    }
    set place [group_centre [lindex $groups $kept]]
    move_inst_to $driver $place
    lappend lines [format "%-60s %4d %4d %4d %7.1f %6.1f  %s kept %d at %.1f,%.1f, copies at %s" $name [llength $loads] \
      [llength $slews] [llength $groups] $worst $nearest [[$driver getMaster] getName] \
      [llength [lindex $groups $kept]] {*}$place [join $places " "]]
  }
  return $lines
}

# a cell's centre to (x, y) in microns, as a legal placement still to be made
proc move_inst_to {inst place} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set x [expr {round([lindex $place 0] * $dbu - [$master getWidth] / 2.0)}]
  set y [expr {round([lindex $place 1] * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a copy of a clock driver at (x, y) for the given load pins, its inputs on the driver's input nets
proc clone_driver {driver name loads place} {
  set block [ord::get_db_block]
  set master [$driver getMaster]
  set copy [odb::dbInst_create $block $master $name]
  if {$copy eq "NULL"} {
    error "clock slew: could not create $name"
  }
  set out_net [odb::dbNet_create $block ${name}_net]
  set output ""
  foreach iterm [$driver getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set twin [$copy findITerm [$mterm getName]]
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        error "clock slew: [$driver getName]/[$mterm getName] is not connected"
      }
      $twin connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      if {$output ne ""} {
        error "clock slew: [$driver getName] has more than one output"
      }
      set output [$iterm getNet]
      $twin connect $out_net
    }
  }
  if {$output eq ""} {
    error "clock slew: [$driver getName] drives nothing"
  }
  $out_net setSigType [$output getSigType]
  foreach load $loads {
    set iterm [sta::sta_to_db_pin $load]
    if {[$iterm getNet] ne $output} {
      error "clock slew: [get_full_name $load] is not on [$output getName]"
    }
    $iterm disconnect
    $iterm connect $out_net
  }
  move_inst_to $copy $place
}
