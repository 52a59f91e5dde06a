# Useful skew for gated branches of core_clk: a clock gate whose registers miss setup, while the
# paths that they launch have slack to spare, gets a BUFx12 to drive its branch and a delay cell
# ahead of that, stepped from BUFx2 up to HB4xp67 as far as the launched paths allow (the miss plus
# a margin, and no more than their slack less the margin; where that is less than the miss, the
# branch is clocked later by that much and the repair that follows works on the rest; where it is
# under the smallest step of about 30 ps, the branch is left alone). Clock arrival is read at SS
# on the current parasitics; hold repair must follow. Sourced by flow/eco.tcl and
# scripts/useful_skew_trial.tcl.

# the registers behind a clock net, through the tree's buffers and inverters
proc branch_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend registers {*}[branch_registers [$out getNet]]
      }
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
      lappend registers [$inst getName]
    }
  }
  return $registers
}

# the instance that drives the net of a load pin
proc driver_of {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "useful skew: [llength $drivers] drivers on the net of [get_full_name $pin]"
  }
  return [get_cells -of_objects $drivers]
}

proc pin_slack {pin side} {
  set pins [get_pins -quiet $pin]
  if {![llength $pins]} {
    return ""
  }
  set slack [get_property $pins slack_$side]
  if {$slack eq "" || [string match *INF* $slack]} {
    return ""
  }
  return $slack
}

# the latest clock arrival at SS of any register of a clock
proc latest_register_arrival {clock} {
  set latest 0.0
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  if {![llength $pins]} {
    error "useful skew: no register clock pins on $clock"
  }
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && ![string match *INF* $time]} {
      set latest [expr {max($latest, $time)}]
    }
  }
  return $latest
}

# Returns one line for each branch delayed. With a ceiling (ps), no register of a delayed branch
# is clocked later than it, and a branch whose allowance is under the smallest step (a BUFx12 and
# a BUFx2, taken as 30 ps) is left alone; a ceiling at the latest register arrival of the clock
# keeps the clock's register spread as it was.
# The new cells are named PREFIX_N_drive and PREFIX_N_delay.
proc delay_gated_branches {margin {ceiling ""} {prefix skew}} {
  set block [ord::get_db_block]
  set steps {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set lines {}
  set index 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
      continue
    }
    set registers [branch_registers [$gclk getNet]]
    if {![llength $registers]} {
      continue
    }
    set setup 1e9
    set launch 1e9
    set hold 1e9
    foreach register $registers {
      foreach data {D SI} {
        set slack [pin_slack $register/$data max]
        if {$slack ne ""} { set setup [expr {min($setup, $slack)}] }
      }
      set slack [pin_slack $register/D min]
      if {$slack ne ""} { set hold [expr {min($hold, $slack)}] }
      foreach q {QN Q} {
        set slack [pin_slack $register/$q max]
        if {$slack ne ""} { set launch [expr {min($launch, $slack)}] }
      }
    }
    if {$setup >= 0} {
      continue
    }
    # a branch whose launched paths have less slack than its miss is clocked later by as much as
    # they allow, and the repair that follows works on the rest
    set allowed [expr {min(-$setup + $margin, $launch - $margin)}]
    if {$allowed < 30.0} {
      puts [format "useful skew: %s left alone, setup %.1f ps and launch slack %.1f ps" [$inst getName] $setup $launch]
      continue
    }
    if {$ceiling ne ""} {
      set branch_latest 0.0
      foreach register $registers {
        set time [get_property [get_pins $register/CLK] arrival_max_rise]
        if {$time ne "" && ![string match *INF* $time]} {
          set branch_latest [expr {max($branch_latest, $time)}]
        }
      }
      set allowed [expr {min($allowed, $ceiling - $branch_latest)}]
      if {$allowed < 30.0} {
        puts [format "useful skew: %s left alone, setup %.1f ps, launch slack %.1f ps, %.1f ps below the ceiling" \
          [$inst getName] $setup $launch [expr {$ceiling - $branch_latest}]]
        continue
      }
    }
    set net [$gclk getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set first [lindex $registers 0]
    set before [get_property [get_pins $first/CLK] arrival_max_rise]
    set driver_name ${prefix}_${index}_drive
    set delay_name ${prefix}_${index}_delay
    insert_buffer -buffer_cell [lindex [get_lib_cells BUFx12_ASAP7_75t_L] 0] -net [get_nets [$net getName]] \
      -load_pins $loads -buffer_name $driver_name -net_name ${driver_name}_net
    set driver [driver_of [lindex $loads 0]]
    insert_buffer -buffer_cell [lindex [get_lib_cells [lindex $steps 0]] 0] -net [get_nets [$net getName]] \
      -load_pins [get_pins [get_full_name $driver]/A] -buffer_name $delay_name -net_name ${delay_name}_net
    set delay [driver_of [get_pins [get_full_name $driver]/A]]
    set added [expr {[get_property [get_pins $first/CLK] arrival_max_rise] - $before}]
    set chosen [lindex $steps 0]
    foreach cell [lrange $steps 1 end] {
      replace_cell $delay [lindex [get_lib_cells $cell] 0]
      set longer [expr {[get_property [get_pins $first/CLK] arrival_max_rise] - $before}]
      if {$longer > $allowed} {
        replace_cell $delay [lindex [get_lib_cells $chosen] 0]
        break
      }
      set chosen $cell
      set added $longer
    }
    incr index
    lappend lines [format "%-55s %9d %6.1f %7.1f %6.1f  %s+BUFx12_ASAP7_75t_L, %.1f ps" [$inst getName] \
      [llength $registers] $setup $launch $hold $chosen $added]
  }
  return $lines
}
