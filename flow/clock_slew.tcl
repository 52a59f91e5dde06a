# Clock-pin slew repair on the routed database. The tree builder's sink clusters left some leaf nets
# with registers far from their buffer (run 16: a BUFx16f driving 15 port registers of lane 3's
# receiver up to about 107 um away on M2 and M3), and their clock pins read up to 249 ps of slew at
# TT against the sign-off limit of 60 ps. The resizer's slew repair leaves clock nets alone, so each
# leaf net with a register clock pin over the threshold gets a buffer of its own for its far loads:
# the loads nearer to the centre of the slow pins than to the net's driver move to a new buffer
# placed at their centre. Slew is read at SS on the current parasitics, where it runs about 10%
# above TT in run 16's sign-off timing. Sourced by flow/eco.tcl.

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

# Returns one line for each buffer inserted. threshold is in ps, as the SDC's time unit.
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
    set place [list [format %.3f [expr {$gx / [llength $group]}]] [format %.3f [expr {$gy / [llength $group]}]]]
    set cell [expr {[llength $group] > 12 ? "BUFx12_ASAP7_75t_SL" : "BUFx8_ASAP7_75t_SL"}]
    set buffer_name clock_slew_${index}
    insert_buffer -buffer_cell [lindex [get_lib_cells $cell] 0] -net $net -load_pins $group \
      -location $place -buffer_name $buffer_name -net_name ${buffer_name}_net
    lappend lines [format "%-60s %4d %4d %4d %7.1f %6.1f  %s at %s" $name $all [llength $entries] \
      [llength $group] $worst [manhattan $driver_at $centre] $cell $place]
    incr index
  }
  return $lines
}
