#!/bin/sh
# openroad passes a script no arguments, so the shell hands them on in the environment \
exec env OWN_ARGS="$*" openroad -exit -no_init -no_splash -threads 2 "$0"

set odb build/flow/final.odb
set words [expr {[info exists ::env(OWN_ARGS)] ? $::env(OWN_ARGS) : ""}]
while {[llength $words]} {
  set words [lassign $words option]
  switch -- $option {
    --odb {
      set words [lassign $words odb]
    }
    default {
      puts "FAIL unknown option '$option' (--odb FILE)"
      exit 1
    }
  }
}
if {![file readable $odb]} {
  puts "FAIL no database $odb"
  exit 1
}
read_db $odb

# instances by threshold flavour
# Fill, tap and decap cells carry no logic, so they are left out of the count, and so are the macros.
set counts [dict create SL 0 L 0 R 0 SRAM 0]
set left_out 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
    dict incr unknown [$master getName]
    continue
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL no standard cell in $odb"
  exit 1
}
set limit 25.0
puts "\nThreshold flavours of the standard cells in $odb, $left_out fill, tap, decap and macro instances left out\n"
puts [format "%-6s %9s %8s" flavour instances share]
dict for {flavour count} $counts {
  puts [format "%-6s %9d %7.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %9d" total $total]
puts ""

set share [expr {100.0 * [dict get $counts SL] / $total}]
set failed 0
dict for {name count} $unknown {
  puts "FAIL $count instances of $name, whose name gives no threshold flavour"
  set failed 1
}
if {$share > $limit} {
  puts [format "FAIL SLVT share %.2f%% over %.0f%%" $share $limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "PASS SLVT share %.2f%%, at most %.0f%%" $share $limit]
