#!/bin/sh
# openroad passes a script no arguments, so the shell hands them on in the environment \
exec env CTS_VT="${1:-L}" CTS_ICG_VT="${2:-L}" FLOW_DIR="${FLOW_DIR:-build/flow}" FLOW_THREADS=2 openroad -exit -no_init -no_splash -threads 2 "$0"

# The tree of flow/cts.tcl built on the stitched database with clock buffers of one threshold voltage,
# and the late clock arrival at SS of every register on placement parasitics. Nothing is written.
source flow/setup.tcl
source flow/checks.tcl
read_db $out/stitch.odb
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
  }
}

# clock gates of the threshold voltage asked for
set icg [[ord::get_db] findMaster ICGx1_ASAP7_75t_$::env(CTS_ICG_VT)]
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $icg
  }
}

set vt $::env(CTS_VT)
set buffers {}
foreach size {4 8 12 16f} {
  lappend buffers BUFx${size}_ASAP7_75t_$vt
}
unset_dont_use [get_lib_cells $buffers]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_$vt -buf_list $buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 -distance_between_buffers 80
set_dont_use [get_lib_cells BUFx24_ASAP7_75t_L]
repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register arrivals by clock, and those of core_clk by distance from its port
set arrivals [dict create]
set by_distance [dict create]
set root_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [$root_box xMin]
set root_y [$root_box yMin]
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || ![get_property $pin is_register_clock]} {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || [string match *INF* $time]} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  dict lappend arrivals $clock $time
  if {$clock eq "core_clk"} {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set distance [expr {(abs([$box xMin] - $root_x) + abs([$box yMin] - $root_y)) / 50000}]
    dict lappend by_distance $distance $time
  }
}
if {![dict size $arrivals]} {
  puts "FAIL no register arrivals"
  exit 1
}
puts "clock buffers $vt, clock gates $::env(CTS_ICG_VT)"
puts "clock       registers     min    mean     max  spread"
dict for {clock times} $arrivals {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-10s %10d %7.1f %7.1f %7.1f %7.1f" $clock [llength $times] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
puts "core_clk by distance from the port (um)"
foreach distance [lsort -integer [dict keys $by_distance]] {
  set times [dict get $by_distance $distance]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%4d-%-4d %7d %7.1f %7.1f %7.1f" [expr {$distance * 50}] [expr {$distance * 50 + 50}] [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
# registers behind each core_clk clock gate, by the gate's mean
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set times {}
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set time [get_property [get_pins [$load getName]/CLK] arrival_max_rise]
        if {$time ne "" && ![string match *INF* $time]} {
          lappend times $time
        }
      }
    }
  }
  if {![llength $times]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {![llength $clocks] || [get_name [lindex $clocks 0]] ne "core_clk"} {
    continue
  }
  set gate_time [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend gates [list $mean [$inst getName] [llength $times] $gate_time [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set gates [lsort -real -index 0 $gates]
puts "core_clk gates, the 12 earliest and 12 latest: registers, gate, min, mean, max"
foreach row [concat [lrange $gates 0 11] [lrange $gates end-11 end]] {
  lassign $row mean name count gate_time low high
  puts [format "%-60s %5d %7.1f %7.1f %7.1f %7.1f" $name $count $gate_time $low $mean $high]
}
foreach row $gates {
  lassign $row mean name count gate_time low high
  if {[string match u_combine* $name]} {
    puts [format "%-60s %5d %7.1f %7.1f %7.1f %7.1f" $name $count $gate_time $low $mean $high]
  }
}
set count 0
foreach inst [$block getInsts] {
  if {[string match BUF*_ASAP7_75t_* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL" \
      && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
    incr count
  }
}
puts "clock buffers placed: $count"
