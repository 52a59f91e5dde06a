proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# the 30 um pll keep-out at the north-east corner of the die, in database units
proc keepout_box {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set size [expr {30 * [$block getDbUnitsPerMicron]}]
  return [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
}

# macros fixed inside the core, apart from each other and from the keep-out
proc check_macros {keepout} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name $inst]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign $keepout kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      lappend faults "$name overlaps the keep-out"
    }
    foreach {other other_box} $boxes {
      lassign $other_box ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list $x1 $y1 $x2 $y2]
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# every supply pin on VDD or VSS, and each grid in one piece
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins unconnected, first [lrange $faults 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin connected, VDD and VSS grids checked"
}

# any warning while the constraints are read stops the flow, so a name that matches nothing is an error
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $messages]
  if {[llength $warnings]} {
    error "$file:\n[join $warnings \n]"
  }
}

# every endpoint constrained
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[regexp {Warning|Error} $messages]} {
    error "check_setup:\n$messages"
  }
  puts "constraints: check_setup clean"
}
