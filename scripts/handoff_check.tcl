source flow/checks.tcl

set out $::env(FLOW_DIR)
set views [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$out/handoff"}]
read_db $out/final.odb
set block [ord::get_db_block]
set top [$block getName]
set faults {}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc absent {names found} {
  set absent {}
  foreach name $names {
    if {![dict exists $found $name]} {
      lappend absent $name
    }
  }
  return $absent
}

# signal and supply ports of the database
set ports [dict create]
set supplies [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies [plain_name $bterm] 1
  } else {
    dict set ports [plain_name $bterm] [string tolower [$bterm getIoType]]
  }
}
puts "handoff check: $top has [dict size $ports] signal ports and [dict size $supplies] supply ports"

# every view present and not empty
foreach suffix {.gds .lef _SS.lib _FF.lib .v .spef .sdc .pins} {
  set file $views/$top$suffix
  if {![file exists $file] || [file size $file] == 0} {
    lappend faults "$file is missing or empty"
  }
}
if {[llength $faults]} {
  error "handoff check:\n[join $faults \n]"
}

# abstract: the macro and a pin for every port
set text [read_text $views/$top.lef]
if {![regexp -line "^MACRO $top\$" $text] || ![regexp -line "^END $top\$" $text]} {
  lappend faults "$top.lef has no MACRO $top"
}
set lef_pins [dict create]
foreach {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $text] {
  dict set lef_pins [string map {\\ ""} $name] 1
}
set missing [absent [concat [dict keys $ports] [dict keys $supplies]] $lef_pins]
if {[llength $missing]} {
  lappend faults "$top.lef lacks [llength $missing] port pins, first [lrange $missing 0 4]"
}

# no obstruction over the pll keep-out
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value [keepout_box] {expr {double($value) / $dbu}}] west south east north
set obstructions [string range $text [string first "\n  OBS" $text] end]
foreach {line x_low y_low x_high y_high} [regexp -all -inline -line {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $obstructions] {
  if {$x_low < $east - 0.0005 && $x_high > $west + 0.0005 && $y_low < $north - 0.0005 && $y_high > $south + 0.0005} {
    lappend faults "$top.lef has an obstruction over the keep-out: [string trim $line]"
    break
  }
}

# netlist and parasitics name the block
if {![regexp -line "^module $top\\M" [read_text $views/$top.v]]} {
  lappend faults "$top.v has no module $top"
}
set channel [open $views/$top.spef]
set header [read $channel 4096]
close $channel
if {![regexp -line "^\\*DESIGN \"?$top\"?\\s*\$" $header]} {
  lappend faults "$top.spef does not name $top"
}
if {![regexp -line {^create_clock } [read_text $views/$top.sdc]]} {
  lappend faults "$top.sdc has no clock"
}

# timing models read back by OpenSTA: the cell, a pin for every port and timing arcs
foreach process {SS FF} {
  set library ${top}_$process
  read_liberty $views/$library.lib
  set cell [get_lib_cells -quiet $library/$top]
  if {![llength $cell]} {
    lappend faults "$library.lib has no cell $top"
    continue
  }
  set lib_pins [dict create]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port has_members]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set lib_pins [string map {\\ ""} [$member name]] [get_property $member direction]
      }
      $members finish
    } else {
      dict set lib_pins [string map {\\ ""} [$port name]] [get_property $port direction]
    }
  }
  $iterator finish
  set missing {}
  dict for {port direction} $ports {
    if {![dict exists $lib_pins $port] || [dict get $lib_pins $port] ne $direction} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    lappend faults "$library.lib lacks [llength $missing] port pins or has them in another direction, first [lrange $missing 0 4]"
  }
  set arcs [llength [$cell timing_arc_sets]]
  if {$arcs == 0} {
    lappend faults "$library.lib has no timing arcs"
  }
  puts "handoff check: $library.lib has [dict size $lib_pins] pins and $arcs timing arc sets"
}

# Delays of the two views, first table entry of each clock-to-output and insertion arc. The FF
# view must be the faster on every one of them.
proc clock_delays {file} {
  set delays [dict create]
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line [split [read_text $file] \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin [string map {\\ ""} $name]
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> name]} {
      set table $name
    } elseif {[regexp {values\("\s*([-0-9.eE+]+)} $line -> value] && $table ne ""} {
      if {$type in {rising_edge falling_edge min_clock_tree_path max_clock_tree_path}} {
        dict set delays [list $pin $related $type $table] $value
      }
      set table ""
    }
  }
  return $delays
}
set slow [clock_delays $views/${top}_SS.lib]
set fast [clock_delays $views/${top}_FF.lib]
set compared 0
set slower {}
set ratio 0.0
dict for {key value} $fast {
  if {![dict exists $slow $key]} {
    continue
  }
  incr compared
  set reference [dict get $slow $key]
  if {$value >= $reference} {
    lappend slower "[join $key /] FF $value ps, SS $reference ps"
  } elseif {$reference > 0} {
    set ratio [expr {max($ratio, $value / $reference)}]
  }
}
if {$compared == 0} {
  lappend faults "no clock-to-output or insertion delay in both timing models"
} elseif {[llength $slower]} {
  lappend faults "[llength $slower] of $compared delays are not faster at FF, first [lrange $slower 0 2]"
}
puts [format "handoff check: %d delays compared, FF at most %.2f of SS" $compared $ratio]

# pin order: every port exactly once, with its direction
set listed [dict create]
set number 0
foreach line [split [read_text $views/$top.pins] \n] {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 6 || [lindex $line 0] ni {north east south west}} {
    lappend faults "$top.pins line $number is not side, port, direction, layer, x, y"
    continue
  }
  lassign $line side port direction
  dict incr listed $port
  if {[dict exists $ports $port] && [dict get $ports $port] ne $direction} {
    lappend faults "$top.pins gives $port as $direction"
  }
}
set missing [absent [dict keys $ports] $listed]
set twice [dict keys [dict filter $listed script {port count} {expr {$count > 1}}]]
set unknown [absent [dict keys $listed] $ports]
foreach {list words} [list $missing "not listed" $twice "listed more than once" $unknown "not ports of $top"] {
  if {[llength $list]} {
    lappend faults "$top.pins: [llength $list] ports $words, first [lrange $list 0 4]"
  }
}

if {[llength $faults]} {
  error "handoff check:\n[join $faults \n]"
}
set file [open ${views}_check.txt w]
foreach suffix {.gds .lef _SS.lib _FF.lib .v .spef .sdc .pins} {
  puts $file [format "%-16s %12d bytes" $top$suffix [file size $views/$top$suffix]]
}
puts $file "[dict size $ports] ports in the abstract, both timing models and the pin order, $compared delays faster at FF"
close $file
puts "handoff check: passed"
