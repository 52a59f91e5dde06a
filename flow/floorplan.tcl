source flow/setup.tcl
source flow/checks.tcl

read_db $out/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard-cell area of the instances whose names match
proc area_of {patterns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  return $area
}

proc snap {value pitch {offset 0}} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# die from the netlist entering placement
# steps of 25 sites by 7 rows keep the height at exactly 1.4 times the width on the placement grid
set utilization 0.52
set margin 1.08
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set cell_area [expr {[area_of *] + $macro_area}]
set best {}
for {set steps 20} {$steps < 1000} {incr steps} {
  set width [expr {1.35 * $steps}]
  set height [expr {1.89 * $steps}]
  set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  set miss [expr {abs($cell_area / $core_area - $utilization)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $width $height $core_area]
  }
}
lassign $best miss die_width die_height core_area

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core_x1 $margin
set core_y1 $margin
set core_x2 [expr {$die_width - $margin}]
set core_y2 [expr {$die_height - $margin}]
set core_height [expr {$core_y2 - $core_y1}]

# strip and channel widths from the logic they hold
set density 0.6
# the elastic buffer fences are filled loosely, since repair buffers must fit beside their members
set buffer_density 0.4
set site_width 0.054
set group_height [expr {$core_height / 4}]
set strip_width 0.0
set buffer_width 0.0
foreach lane {0 1 2 3} {
  set lane_area [area_of [list g_lane?$lane?.u_lane_rx.* g_lane?$lane?.u_eb.* g_lane?$lane?.u_rx_rst_sync.* g_lane?$lane?.u_rx_core_rst_sync.*]]
  set strip_width [expr {max($strip_width, $lane_area / $density / $group_height)}]
  set buffer_width [expr {max($buffer_width, [area_of g_lane?$lane?.u_eb.*] / $buffer_density / $group_height)}]
}
set buffer_width [snap_up $buffer_width $site_width]
set strip_width [snap_up [expr {max($strip_width, $buffer_width + 2.0)}] $site_width]
set parser_width [snap_up [expr {max([area_of g_lane?0?.u_parser.*], [area_of g_lane?3?.u_parser.*]) / $density / ($core_height / 2)}] $site_width]

set macro_master [[ord::get_db] findMaster fakeram_256x128]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set channel 10.0
foreach lane {0 1 2 3} {
  set channel [expr {max($channel, [area_of g_lane?$lane?.u_rob.*] / $density / $macro_height)}]
}
set channel [snap_up $channel $site_width]
set pair_width [expr {2 * $macro_width + $channel}]

# the east strip is at least as wide as the keep-out and its row halo
set keepout_size 30.0
set halo 2.0
set east_width [snap_up [expr {max($keepout_size + $halo, [area_of {u_egress.* u_control.*}] / $density / ($core_height - $keepout_size))}] $site_width]

set west_pair_x [expr {$core_x1 + $strip_width + $parser_width}]
set east_pair_x [expr {$core_x2 - $east_width - $pair_width}]
set middle_gap [expr {$east_pair_x - $west_pair_x - $pair_width}]
if {$middle_gap < 10.0} {
  error [format "floorplan: %.1f um between the macro pairs, at least 10 needed" $middle_gap]
}
set south_y $core_y1
# place_macro puts the pins on M4 tracks and may round up by a track, so the north row starts one track lower
set north_y [expr {$core_y2 - $macro_height - 0.048}]
set corridor_y1 [expr {$south_y + $macro_height}]
set corridor_y2 $north_y

# macro pairs face each other across their channel; the south row is flipped so read data faces the corridor
set pairs {0 {west south} 1 {east south} 2 {east north} 3 {west north}}
set orientations {west,south,lo R180 west,south,hi MX west,north,lo MY west,north,hi R0}
set planned {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $macro_master} {
    continue
  }
  if {![regexp {^g_lane\[(\d)\]\.u_rob\.u_ram_(lo|hi)\.u_macro$} [plain_name $inst] -> lane half]} {
    error "floorplan: macro [plain_name $inst] belongs to no reorder buffer"
  }
  lassign [dict get $pairs $lane] side row
  set x [expr {$side eq "west" ? $west_pair_x : $east_pair_x}]
  if {$half eq "hi"} {
    set x [expr {$x + $macro_width + $channel}]
  }
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  set orientation [dict get $orientations west,$row,$half]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  dict set planned [plain_name $inst] $orientation
}
if {[dict size $planned] != 8} {
  error "floorplan: [dict size $planned] macros found, 8 planned"
}

# pll keep-out: placement and routing blockage on every layer, rows cut back
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]
set keepout [list [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} {
    continue
  }
  set sites [expr {([lindex $keepout 0] - [$box xMin]) / [$row getSpacing]}]
  set origin [$row getOrigin]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins
proc place_edge_pins {names layer edge center pitch offset} {
  global die_width die_height
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [snap [expr {$first + $index * $pitch}] 0.048 $offset]
    switch $edge {
      west {set location [list 0 $along]; set size {0.5 0.024}}
      east {set location [list $die_width $along]; set size {0.5 0.024}}
      south {set location [list $along 0]; set size {0.024 0.5}}
      north {set location [list $along $die_height]; set size {0.024 0.5}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# lane groups south to north, bytes with their control bit, rx clock in the middle
foreach lane {0 1 2 3} {
  set names {}
  for {set byte 0} {$byte < 8} {incr byte} {
    if {$byte == 4} {
      lappend names rx_clk$lane
    }
    lappend names {*}[lrange [bus lane${lane}_rxd 64] [expr {8 * $byte}] [expr {8 * $byte + 7}]] "lane${lane}_rxc\[$byte\]"
  }
  set pitch [expr {0.048 * max(2, min(20, floor(0.8 * $group_height / [llength $names] / 0.048)))}]
  place_edge_pins $names M4 west [expr {$core_y1 + ($lane + 0.5) * $group_height}] $pitch 0.012
}

# axi4-stream centered on the corridor
set names [concat [bus m_axis_tdata 128] [bus m_axis_tkeep 16] m_axis_tlast m_axis_tvalid m_axis_tready]
set pitch [expr {0.048 * max(2, min(10, floor(0.9 * ($corridor_y2 - $corridor_y1) / [llength $names] / 0.048)))}]
place_edge_pins $names M4 east [expr {($corridor_y1 + $corridor_y2) / 2}] $pitch 0.012

# core clock just west of the keep-out
place_edge_pins core_clk M5 north [expr {$keepout_x - $halo}] 0.048 0.012

# symbol time, resets and scan below the gap between the south pairs
set names [concat rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n core_rst_n [bus st_time 24] scan_en test_mode [bus scan_in 12] [bus scan_out 12]]
place_edge_pins $names M5 south [expr {$west_pair_x + $pair_width + $middle_gap / 2}] 0.48 0.012

# elastic buffers at the east side of their lane groups
foreach lane {0 1 2 3} {
  set x1 [expr {round(($core_x1 + $strip_width - $buffer_width) * $dbu)}]
  set x2 [expr {round(($core_x1 + $strip_width) * $dbu)}]
  set y1 [expr {round([snap [expr {$core_y1 + $lane * $group_height}] 0.27 $core_y1] * $dbu)}]
  set y2 [expr {round([snap [expr {$core_y1 + ($lane + 1) * $group_height}] 0.27 $core_y1] * $dbu)}]
  set region [odb::dbRegion_create $block eb_lane$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region eb_lane$lane]
  foreach inst [$block getInsts] {
    if {[string match g_lane?$lane?.u_eb.* [plain_name $inst]]} {
      $group addInst $inst
    }
  }
}

# checks and report
check_macros $keepout
foreach inst [$block getInsts] {
  if {[dict exists $planned [plain_name $inst]] && [$inst getOrient] ne [dict get $planned [plain_name $inst]]} {
    error "floorplan: [plain_name $inst] is [$inst getOrient], planned [dict get $planned [plain_name $inst]]"
  }
}
set report [open $out/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [expr {$core_x2 - $core_x1}] $core_height]
puts $report [format "cell and macro area %.1f um2, utilization %.2f%%" $cell_area [expr {100 * $cell_area / $core_area}]]
puts $report [format "west strip %.2f um, elastic buffers %.2f um, parsers %.2f um, pair channel %.2f um, middle gap %.2f um, east strip %.2f um" \
  $strip_width $buffer_width $parser_width $channel $middle_gap $east_width]
close $report
puts [exec cat $out/floorplan.txt]

write_db $out/floorplan.odb
