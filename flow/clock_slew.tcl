# Clock-pin slew repair on the routed database. The tree builder's sink clusters left some leaf nets
# with registers far from their buffer (run 16: a BUFx16f driving 14 port registers of lane 3's
# receiver, 9 of them about 67 um away), and their clock pins read up to 249 ps of slew at TT against
# the sign-off limit of 60 ps. The resizer's slew repair leaves clock nets alone, so each leaf net
# with a register clock pin over the threshold is split: the loads nearer to the centre of its slow
# pins than to its driver move to a copy of the driver, placed at their centre, whose inputs join the
# driver's own input nets, so that the moved registers stay at the same depth of the tree. Where
# every load is to move, the driver itself moves to their centre. A new stage in front of the far
# loads, as in run 17, left its worst routed setup and hold paths between registers clocked 69 to
# 83 ps apart, and the repair that followed saw none of it, since the split nets lose their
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

# Returns one line for each net split. threshold is in ps, as the SDC's time unit.
proc repair_clock_slew {threshold} {
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin]
    if {$slew > $threshold} {
      set net [get_nets -of_objects $pin]
      if {![llength $net]} {
        error "clock slew: [get_full_name $pin] has no net"
      }
      dict lappend slow [get_full_name $net] [list $pin $slew]
    }
  }
  set lines {}
  set index 0
  dict for {name entries} $slow {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "clock slew: [llength $drivers] drivers on $name"
    }
    set driver_at [pin_center [lindex $drivers 0]]
    # the centre of the slow pins
    set sx 0.0
    set sy 0.0
    set worst 0.0
    foreach entry $entries {
      lassign [pin_center [lindex $entry 0]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set worst [expr {max($worst, [lindex $entry 1])}]
    }
    set centre [list [expr {$sx / [llength $entries]}] [expr {$sy / [llength $entries]}]]
    set slow_names [lmap entry $entries {get_full_name [lindex $entry 0]}]
    set group {}
    set gx 0.0
    set gy 0.0
    set all 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      incr all
      set at [pin_center $load]
      if {[get_full_name $load] in $slow_names || [manhattan $at $centre] < [manhattan $at $driver_at]} {
        lappend group $load
        set gx [expr {$gx + [lindex $at 0]}]
        set gy [expr {$gy + [lindex $at 1]}]
      }
    }
    set place [list [expr {$gx / [llength $group]}] [expr {$gy / [llength $group]}]]
    set driver [sta::sta_to_db_inst [get_cells -of_objects [lindex $drivers 0]]]
    if {$all == [llength $group]} {
      move_inst_to $driver $place
      set action "driver moved"
    } else {
      clone_driver $driver clock_slew_${index} $group $place
      set action "copy of driver"
      incr index
    }
    lappend lines [format "%-60s %4d %4d %4d %7.1f %6.1f  %s %s at %.3f %.3f" $name $all [llength $entries] \
      [llength $group] $worst [manhattan $driver_at $centre] [[$driver getMaster] getName] $action {*}$place]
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
