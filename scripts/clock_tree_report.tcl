#!/bin/sh
# openroad passes a script no arguments, so the shell hands them on in the environment \
exec env OWN_ARGS="$*" FLOW_DIR="${FLOW_DIR:-build/flow}" FLOW_THREADS=2 openroad -exit -no_init -no_splash -threads 2 "$0"

set odb build/flow/final.odb
set mode func
set sdc ""
set estimate 0
array set spef {}
set words [expr {[info exists ::env(OWN_ARGS)] ? $::env(OWN_ARGS) : ""}]
while {[llength $words]} {
  set words [lassign $words option]
  switch -- $option {
    --odb {
      set words [lassign $words odb]
    }
    --mode {
      set words [lassign $words mode]
    }
    --sdc {
      set words [lassign $words sdc]
    }
    --spef {
      set words [lassign $words pair]
      if {![regexp {^(SS|FF)=(.+)$} $pair -> corner file]} {
        puts "FAIL --spef takes SS=FILE or FF=FILE, not '$pair'"
        exit 1
      }
      set spef($corner) $file
    }
    --estimate {
      set estimate 1
    }
    default {
      puts "FAIL unknown option '$option' (--odb FILE, --mode func|shift, --sdc FILE, --spef SS=FILE, --spef FF=FILE, --estimate)"
      exit 1
    }
  }
}
if {$sdc eq ""} {
  set sdc constraints/$mode.sdc
}
foreach file [list $odb $sdc] {
  if {![file readable $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}

# design
source flow/setup.tcl
read_db $odb
source flow/design_setup.tcl
set block [ord::get_db_block]
set roots {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}

# a tree is built when no root net drives register clock pins itself
set failures {}
foreach root $roots {
  set bterm [$block findBTerm $root]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL no clock port $root in $odb"
    exit 1
  }
  set direct 0
  foreach pin [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]]] {
    if {[get_property $pin is_register_clock]} {
      incr direct
    }
  }
  if {$direct > 1} {
    lappend failures "no clock tree is built in $odb: $root drives $direct register clock pins directly"
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}

read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
set corners {SS slow FF fast}
if {$estimate} {
  estimate_parasitics -placement
  set source "estimated from placement, so every figure below is an estimate"
} else {
  set source "read from SPEF"
  foreach {corner scene} $corners {
    if {![info exists spef($corner)]} {
      set spef($corner) build/signoff/guava_ulc/parasitics/$corner.spef
    }
    if {![file readable $spef($corner)]} {
      puts "FAIL no parasitics for corner $corner ($spef($corner))"
      exit 1
    }

    # a flat layout may name a slash in its nets, and the extraction then changes the divider
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef($corner)] 1]
    sta::set_path_divider $divider
    utl::redirectStringBegin
    set status [catch {read_spef -corner $scene $spef($corner)} message]
    set messages [utl::redirectStringEnd]
    sta::set_path_divider /
    if {$status} {
      puts "FAIL cannot read $spef($corner): $message"
      exit 1
    }
    set lost [regexp -all -inline -line {^\[WARNING STA-\d+\].* not found\.$} $messages]
    if {[llength $lost]} {
      puts "FAIL $spef($corner) does not fit $odb: [llength $lost] or more names not found, the first: [lindex $lost 0]"
      exit 1
    }
    append source ", $corner from $spef($corner)"
  }
}

# clock nets without parasitics at either corner
foreach scene [expr {$estimate ? {{}} : {slow fast}}] {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated {*}[expr {$scene eq "" ? "" : "-name $scene"}]
  foreach line [split [utl::redirectStringEnd] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    # the outputs of the tree builder's dummy loads drive nothing, so they carry no parasitics
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    set message "the clock net driven by $name has no parasitics"
    if {($name in $roots || ([llength $pin] == 1 && [sta::is_clock $pin])) && $message ni $failures} {
      lappend failures $message
    }
  }
}
puts "\nClock trees in mode $mode, parasitics $source"

# insertion delay and skew at the slow corner
# The latencies come from the helper that the constraints source, so that the mean is the one that
# the port budgets use (midway between early and late arrival, clock gates left out).
set insertion_limit 350.0
set skew_limit 80.0
if {$mode eq "func"} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set latencies [::clock_arrival::latencies]
  puts "insertion delay (mean arrival) at most $insertion_limit ps, register skew at most $skew_limit ps, SS, in ps\n"
  puts [format "%-9s %9s %9s %9s %9s %9s   %6s %9s %9s  %s" clock registers insertion earliest latest skew macros earliest latest result]
  foreach root $roots {
    if {![dict exists $latencies $root]} {
      lappend failures "$root reaches no register clock pin"
      continue
    }
    set registers {}
    set macros {}
    dict for {pin times} [dict get $latencies $root] {
      if {![dict exists $times slow]} {
        lappend failures "$root: no slow-corner arrival at [get_full_name $pin]"
        continue
      }
      set time [expr {1e12 * [dict get $times slow]}]
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macros $time
      } else {
        lappend registers $time
      }
    }
    if {![llength $registers]} {
      lappend failures "$root: no register arrival"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set earliest [tcl::mathfunc::min {*}$registers]
    set latest [tcl::mathfunc::max {*}$registers]
    set skew [expr {$latest - $earliest}]
    set macro_range [list - -]
    if {[llength $macros]} {
      set macro_range [list [format %.1f [tcl::mathfunc::min {*}$macros]] [format %.1f [tcl::mathfunc::max {*}$macros]]]
    }
    set result pass
    if {$mean > $insertion_limit} {
      lappend failures "$root: insertion delay [format %.1f $mean] ps over $insertion_limit ps"
      set result FAIL
    }
    if {$skew > $skew_limit} {
      lappend failures "$root: skew [format %.1f $skew] ps over $skew_limit ps"
      set result FAIL
    }
    puts [format "%-9s %9d %9.1f %9.1f %9.1f %9.1f   %6d %9s %9s  %s" $root [llength $registers] $mean $earliest $latest $skew \
            [llength $macros] {*}$macro_range $result]
  }
} else {
  puts "insertion delay and skew are judged in mode func only"
}

# clock-tree slew, only where the constraints limit it
set limits {}
set text [read [open $sdc]]
foreach line [split $text \n] {
  if {[regexp {^\s*set_max_transition\s} $line] && [regexp -- {-clock_path} $line]} {
    if {![regexp {\s(\d+(?:\.\d+)?)(\s|$)} $line -> value]} {
      lappend failures "cannot read the limit in '$line'"
      continue
    }
    set clocks $roots
    if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
      set clocks [lmap clock [get_clocks $names] {get_name $clock}]
    }
    foreach clock $clocks {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }
}
puts ""
if {![dict size $limits]} {
  puts "$sdc sets no set_max_transition -clock_path, so clock-tree slew is not judged"
} else {
  puts "clock-tree slew, every pin from the root to the clock pins, in ps\n"
  puts [format "%-9s %-6s %7s %7s %9s  %-60s %s" clock corner limit pins worst pin result]
  dict for {root limit} $limits {
    set pins {}
    set seen {}
    set nets [get_nets [[[$block findBTerm $root] getNet] getName]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend pins $pin
        if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
          lappend pins $output
          lappend nets {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
    foreach {corner scene} $corners {
      set worst 0.0
      set worst_pin -
      set over 0
      foreach pin $pins {
        set vertex [lindex [$pin vertices] end]
        set slew [tcl::mathfunc::max [$vertex slew_scenes_string rise [sta::find_scene $scene] max 0 3] \
                    [$vertex slew_scenes_string fall [sta::find_scene $scene] max 0 3]]
        if {$slew > $limit} {
          incr over
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      set result pass
      if {$over} {
        lappend failures "$root at $corner in mode $mode: $over of [llength $pins] clock-tree pins over $limit ps, worst $worst ps at $worst_pin"
        set result FAIL
      }
      puts [format "%-9s %-6s %7s %7d %9.1f  %-60s %s" $root $corner $limit [llength $pins] $worst $worst_pin $result]
    }
  }
}

puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS clock trees in mode $mode"
