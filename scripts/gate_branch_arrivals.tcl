#!/bin/sh
# openroad passes a script no arguments, so the shell hands them on in the environment \
exec env ARRIVAL_ODB="${1:-build/flow/cts.odb}" FLOW_DIR="${FLOW_DIR:-build/flow}" FLOW_THREADS=2 openroad -exit -no_init -no_splash -threads 2 "$0"

# Late clock arrival at SS, on placement parasitics, of the core_clk registers behind each clock
# gate and of those behind none, sorted by the mean of each branch.
source flow/setup.tcl
source flow/checks.tcl
source flow/useful_skew.tcl
if {![file readable $::env(ARRIVAL_ODB)]} {
  puts "FAIL no database $::env(ARRIVAL_ODB)"
  exit 1
}
read_db $::env(ARRIVAL_ODB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc arrival {register} {
  set pin [get_pins -quiet $register/CLK]
  if {![llength $pin]} {
    return ""
  }
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || [string match *INF* $time]} {
    return ""
  }
  return $time
}

proc summary {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%7.1f %7.1f %7.1f" [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# registers behind each gate
set rows {}
set gated [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
    continue
  }
  set times {}
  foreach register [branch_registers [$gclk getNet]] {
    dict set gated $register 1
    set time [arrival $register]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    continue
  }
  set gate_time [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lappend rows [list [$inst getName] [llength $times] $gate_time [summary $times] [lindex [summary $times] 1]]
}
if {![llength $rows]} {
  puts "FAIL no clock gate with registers in $::env(ARRIVAL_ODB)"
  exit 1
}

# every core_clk register, and those behind no gate
set all {}
set free {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [get_name [lindex $clocks 0]] ne "core_clk" || ![get_property $pin is_register_clock]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || [string match *INF* $time]} {
    continue
  }
  lappend all $time
  if {![dict exists $gated [$inst getName]]} {
    lappend free $time
  }
}

puts [format "%-60s %9s %7s %7s %7s %7s" gate registers "gate" min mean max]
foreach row [lsort -real -index 4 $rows] {
  set row [lrange $row 0 3]
  puts [format "%-60s %9d %7.1f %s" {*}$row]
}
puts [format "%-60s %9d %7s %s" "core_clk, every register" [llength $all] "" [summary $all]]
puts [format "%-60s %9d %7s %s" "core_clk, behind no gate" [llength $free] "" [summary $free]]
