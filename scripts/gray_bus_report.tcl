#!/bin/sh
# openroad passes a script no arguments, so the shell hands them on in the environment \
exec env OWN_ARGS="$*" FLOW_DIR="${FLOW_DIR:-build/flow}" FLOW_THREADS=2 openroad -exit -no_init -no_splash -threads 2 "$0"

set odb build/flow/final.odb
set estimate 0
array set spef {}
set words [expr {[info exists ::env(OWN_ARGS)] ? $::env(OWN_ARGS) : ""}]
while {[llength $words]} {
  set words [lassign $words option]
  switch -- $option {
    --odb {
      set words [lassign $words odb]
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
      puts "FAIL unknown option '$option' (--odb FILE, --spef SS=FILE, --spef FF=FILE, --estimate)"
      exit 1
    }
  }
}

# design
if {![file readable $odb]} {
  puts "FAIL no database $odb"
  exit 1
}
source flow/setup.tcl
read_db $odb
source flow/design_setup.tcl

# first synchronizer stage of each bit
set failures {}
foreach lane {0 1 2 3} {
  foreach sync {u_wr_gray_sync u_rd_gray_sync} {
    foreach bit {0 1 2 3} {
      set pins [get_pins -quiet "g_lane?$lane?.u_eb.$sync?$bit?.stage1*/D"]
      if {[llength $pins] != 1} {
        lappend failures "[llength $pins] D pins match g_lane\[$lane\].u_eb.$sync\[$bit\].stage1"
      }
      set first_stage($lane,$sync,$bit) $pins
    }
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "FAIL [expr {32 - [llength $failures]}] of 32 Gray bits found in $odb (4 lanes, 2 directions, 4 bits)"
  exit 1
}
read_sdc constraints/func.sdc

# clocks are propagated once a tree is built, so that the launching registers see their real clock slew
set clocks propagated
foreach root {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  set net [[[ord::get_db_block] findBTerm $root] getNet]
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin is_register_clock]} {
      set clocks "ideal, since no clock tree is built"
    }
  }
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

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

# drivers without parasitics at either corner, judged where they lie on a measured path
set unannotated {}
foreach name [expr {$estimate ? {{}} : {slow fast}}] {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated {*}[expr {$name eq "" ? "" : "-name $name"}]
  foreach line [split [utl::redirectStringEnd] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      dict set unannotated $pin 1
    }
  }
}

# delays of every bus
set delay_limit 700.0
set spread_limit 100.0
set found 0
set rows {}
foreach lane {0 1 2 3} {
  foreach {direction sync launch_clock capture_clock} [list \
      write u_wr_gray_sync rx_clk$lane core_clk \
      read u_rd_gray_sync core_clk rx_clk$lane] {
    foreach {corner scene} $corners {
      set delays {}
      foreach bit {0 1 2 3} {
        set bus "lane $lane $direction bit $bit"
        set pins $first_stage($lane,$sync,$bit)
        set end [lindex [find_timing_paths -to $pins -path_delay max -scenes $scene] 0]
        if {$end eq ""} {
          lappend failures "$bus: no timed path reaches [get_full_name $pins]"
          lappend delays -
          continue
        }

        if {![$end is_path_delay]} {
          lappend failures "$bus: constraints/func.sdc bounds no delay into [get_full_name $pins]"
          lappend delays -
          continue
        }

        # The exception ignores clock latency, so the arrival counts from the launching clock pin. A later
        # query can free the path, so its figures are taken first.
        set delay [expr {1e12 * [$end data_arrival_time]}]
        set launch [get_cells -of_objects [[[$end path] start_path] pin]]
        set path_pins [[$end path] pins]

        foreach pin $path_pins {
          set name [get_full_name $pin]
          set message "$bus: the net driven by $name has no parasitics"
          if {![sta::is_clock $pin] && [dict exists $unannotated $name] && $message ni $failures} {
            lappend failures $message
          }
        }

        set launched_by {}
        foreach pin [get_pins -of_objects $launch] {
          if {[get_property $pin is_register_clock]} {
            set launched_by [lmap clock [get_property $pin clocks] {get_name $clock}]
          }
        }
        set captured_by {}
        foreach pin [get_pins -of_objects [get_cells -of_objects $pins]] {
          if {[get_property $pin is_register_clock]} {
            set captured_by [lmap clock [get_property $pin clocks] {get_name $clock}]
          }
        }
        if {$launched_by ne $launch_clock || $captured_by ne $capture_clock} {
          lappend failures "$bus: launched by [get_full_name $launch] on '$launched_by' and captured on '$captured_by', not $launch_clock to $capture_clock"
        }
        lappend delays $delay
        incr found
      }

      set measured [lsearch -all -inline -not $delays -]
      if {[llength $measured] == 4} {
        set worst [tcl::mathfunc::max {*}$measured]
        set spread [expr {$worst - [tcl::mathfunc::min {*}$measured]}]
        set result pass
        if {$worst > $delay_limit} {
          lappend failures "lane $lane $direction at $corner: delay [format %.1f $worst] ps over $delay_limit ps"
          set result FAIL
        }
        if {$spread > $spread_limit} {
          lappend failures "lane $lane $direction at $corner: spread [format %.1f $spread] ps over $spread_limit ps"
          set result FAIL
        }
      } else {
        set worst -
        set spread -
        set result FAIL
      }
      lappend rows [list $lane $direction $corner {*}$delays $worst $spread $result]
    }
  }
}

# report
puts "\nGray pointer buses of the elastic buffers, parasitics $source, clocks $clocks"
puts "delay from the launching clock pin to the first synchronizer D pin, clock latency ignored, in ps"
puts "limits: delay $delay_limit ps, spread $spread_limit ps\n"
puts [format "%-5s %-9s %-6s %7s %7s %7s %7s %7s %7s  %s" lane direction corner bit0 bit1 bit2 bit3 delay spread result]
foreach row $rows {
  set figures [lmap value [lrange $row 3 8] {expr {$value eq "-" ? $value : [format %.1f $value]}}]
  puts [format "%-5s %-9s %-6s %7s %7s %7s %7s %7s %7s  %s" {*}[lrange $row 0 2] {*}$figures [lindex $row end]]
}
puts ""
if {$found != 64} {
  lappend failures "found $found of 64 bit paths (4 lanes, 2 directions, 4 bits, 2 corners)"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS every Gray bus, both directions, every lane, at SS and FF"
