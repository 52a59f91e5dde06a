set out $::env(FLOW_DIR)
set faults {}
set notes {}

proc fault {text} {
  global faults
  lappend faults $text
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc overlaps {box area} {
  lassign $area x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# starting utilization, on the netlist that enters placement
set start [odb::dbDatabase_create]
odb::read_db $start $out/floorplan.odb
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization at the floorplan %.2f%%" $utilization]
if {abs($utilization - 52.0) > 1.0} {
  fault [format "utilization %.2f%%, planned 52%% within 1 point" $utilization]
}

# the placed design
read_db $out/place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
puts [format "die %.3f x %.3f um, height over width %.4f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio]
if {abs($ratio - 1.4) > 0.001} {
  fault [format "height over width %.4f, planned 1.4" $ratio]
}

# keep-out: blockages present, and no cell, row, pin or wire inside
set size [expr {30 * $dbu}]
set keepout [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fault "keep-out has no placement blockage"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    fault "keep-out has no routing blockage on [$layer getName]"
  }
}
set inside 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} {
    fault "instance [plain_name $inst] lies in the keep-out"
    incr inside
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout]} {
    fault "row [$row getName] enters the keep-out"
    incr inside
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $keepout]} {
        fault "pin [$bterm getName] lies in the keep-out"
        incr inside
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $keepout]} {
        fault "a [$net getName] shape lies in the keep-out"
        incr inside
      }
    }
  }
  # a routed net is judged by its bounding box, which can only be stricter than its shapes
  set wire [$net getWire]
  if {$wire ne "NULL" && [overlaps [$wire getBBox] $keepout]} {
    fault "net [plain_name $net] is routed into the keep-out"
    incr inside
  }
}
puts "keep-out: $inside objects inside, [llength $blocked_layers] layers blocked"

# pins on their planned edges, lane groups south to north with each rx clock in its middle
set core [$block getCoreArea]
set group_height [expr {[$core dy] / 4.0}]
set sides {lane* west rx_clk* west m_axis_* east core_clk north st_time* south *_rst_n south scan_* south test_mode south}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$x == [$die xMin] || [$box xMin] == [$die xMin] ? "west" :
    [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  set planned ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  if {$planned eq ""} {
    fault "pin $name has no planned edge"
    continue
  }
  if {$edge ne $planned} {
    fault "pin $name is on the $edge edge, planned $planned"
    continue
  }
  if {[regexp {^lane(\d)_|^rx_clk(\d)$} $name -> lane clock_lane]} {
    set lane [expr {$lane ne "" ? $lane : $clock_lane}]
    set low [expr {[$core yMin] + $lane * $group_height}]
    if {$y < $low || $y > $low + $group_height} {
      fault "pin $name lies outside the group of lane $lane"
    }
    if {$clock_lane ne "" && abs($y - ($low + $group_height / 2)) > 2 * $dbu} {
      fault "pin $name is more than 2 um from the middle of its group"
    }
  }
  incr placed
}
puts "pins: $placed on their planned edges"

# macro orientations
set orientations {lo,0 R180 hi,0 MX lo,1 R180 hi,1 MX lo,2 MY hi,2 R0 lo,3 MY hi,3 R0}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^g_lane\[(\d)\]\.u_rob\.u_ram_(lo|hi)\.u_macro$} [plain_name $inst] -> lane half]} {
    fault "macro [plain_name $inst] is not a reorder buffer array"
    continue
  }
  set planned [dict get $orientations $half,$lane]
  if {[$inst getOrient] ne $planned} {
    fault "macro [plain_name $inst] is [$inst getOrient], planned $planned"
  }
  incr macros
}
if {$macros != 8} {
  fault "$macros macros, 8 planned"
}
puts "macros: $macros checked"

# signal routing layers
set layers {}
foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  lappend layers [[[ord::get_db_tech] findRoutingLayer $level] getName]
}
puts "signal routing layers: [join $layers -]"
if {[$block getMinRoutingLayer] < 1 || [lindex $layers 1] ne "M7"} {
  fault "signal routing layers [join $layers -], planned within M1-M7 up to M7"
}

# scan chains: each scan_in reaches its scan_out through flops of one clock domain
proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc trace_chain {net} {
  set length 0
  while {1} {
    set next {}
    foreach iterm [driven_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next [[$inst findITerm QN] getNet]
        incr length
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {[llength $next] != 1 || [lindex $next 0] eq "NULL"} {
      return [list $length $net]
    }
    set net [lindex $next 0]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set traces {}
set chained 0
for {set chain 0} {$chain < 12} {incr chain} {
  set trace [trace_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  dict set traces $chain $trace
  incr chained [lindex $trace 0]
}
if {$chained == 0} {
  lappend notes "scan chains not stitched yet: no scan_in reaches any of the $scan_flops scan flops"
} else {
  dict for {chain trace} $traces {
    lassign $trace length net
    set reached 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set reached 1
      }
    }
    if {!$reached} {
      fault "chain $chain does not reach scan_out\[$chain\] (stops after $length flops)"
    }
    puts "chain $chain: $length flops"
  }
  if {$chained != $scan_flops} {
    fault "$chained flops in chains, $scan_flops scan flops placed"
  }
}

foreach note $notes {
  puts "note: $note"
}
if {[llength $faults]} {
  puts "FAIL check_floorplan"
  foreach text $faults {
    puts "  $text"
  }
  exit 1
}
puts "PASS check_floorplan"
