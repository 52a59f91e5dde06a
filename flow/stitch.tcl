source flow/setup.tcl
source flow/checks.tcl

read_db $out/place.odb
set block [ord::get_db_block]

# the clock port behind a pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "stitch: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "stitch: clock net [$net getName] is driven by $master"
    }
  }
}

# scan flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
puts "scan flops by domain:"
dict for {clock flops} $domains {
  puts "  $clock [llength $flops]"
}

# chains 0 to 3 take the lanes' domains, and 4 to 11 share core_clk, cut into eight from west to east
# with each gated branch kept whole where it fits
proc location {inst} {
  return [$inst getLocation]
}
proc branch_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}
set chains {}
foreach lane {0 1 2 3} {
  if {![dict exists $domains rx_clk$lane]} {
    error "stitch: no scan flops on rx_clk$lane"
  }
  dict set chains $lane [dict get $domains rx_clk$lane]
}
set branches {}
foreach inst [dict get $domains core_clk] {
  dict lappend branches [branch_of $inst] $inst
}
set by_x {}
dict for {branch flops} $branches {
  set sum 0
  set keyed {}
  foreach inst $flops {
    set x [lindex [location $inst] 0]
    incr sum $x
    lappend keyed [list $x $inst]
  }
  lappend by_x [list [expr {$sum / [llength $flops]}] [lsort -integer -index 0 $keyed]]
}
set core {}
foreach entry [lsort -integer -index 0 $by_x] {
  foreach keyed [lindex $entry 1] {
    lappend core [lindex $keyed 1]
  }
}
set strips 8
set total [llength $core]
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * $total / $strips}]
  set last [expr {($strip + 1) * $total / $strips - 1}]
  dict set chains [expr {4 + $strip}] [lrange $core $first $last]
}
if {[dict size $domains] != 5} {
  error "stitch: scan flops on [dict keys $domains], expected core_clk and rx_clk0 to rx_clk3"
}

# Items run up the west half and back down the east half, row band by row band, turning in x at
# every band. A chain visits its clock branches so, and the flops of each branch in turn, because
# neighbours on one branch see little clock skew, and so the shift paths need few hold buffers.
set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc snake {items band_height} {
  set xs {}
  foreach item $items {
    lappend xs [lindex $item 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach item $items {
    lassign $item x y value
    set band [expr {$y / $band_height}]
    if {$x < $middle} {
      set key [expr {$band % 2 ? -$x : $x}]
      lappend west [list $band $key $value]
    } else {
      set key [expr {$band % 2 ? $x : -$x}]
      lappend east [list $band $key $value]
    }
  }
  set west [lsort -integer -increasing -index 0 [lsort -integer -index 1 $west]]
  set east [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $east]]
  set ordered {}
  foreach entry [concat $west $east] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}
proc order_chain {flops band_height} {
  set branches {}
  foreach inst $flops {
    dict lappend branches [branch_of $inst] $inst
  }
  set groups {}
  dict for {branch members} $branches {
    set items {}
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [location $inst] x y
      incr sum_x $x
      incr sum_y $y
      lappend items [list $x $y $inst]
    }
    set count [llength $members]
    lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [snake $items $band_height]]
  }
  set ordered {}
  foreach group [snake $groups $band_height] {
    lappend ordered {*}$group
  }
  return $ordered
}

# a net on a pin, made if the pin has none
proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Every port needs a buffer of its own, and the port buffers go in before the chains exist, so
# each scan_in gets its buffer here, beside its pin.
proc scan_in_buffer {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_in_buffer_$chain]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $net
  set core [$block getCoreArea]
  $buffer setLocation [[$port getBBox] xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  return $net
}

# the scan_out ports are held low through a buffer until stitched, and that buffer now takes the last flop
set report [open $out/scan_chains.txt w]
set summary {}
set wire_total 0
foreach chain [lsort -integer [dict keys $chains]] {
  set ordered [order_chain [dict get $chains $chain] $band_height]
  set net [scan_in_buffer $block $chain]
  set previous ""
  set position 0
  set wire 0
  set changes 0
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    if {$previous ne ""} {
      lassign [location $previous] x0 y0
      lassign [location $inst] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {[branch_of $previous] ne [branch_of $inst]} {
        incr changes
      }
    }
    puts $report "$chain $position [plain_name $inst]"
    set net [pin_net $block [$inst findITerm QN] "scan_chain_${chain}_$position"]
    set previous $inst
    incr position
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set tie_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  set rest [$tie_net getITerms]
  if {[llength $rest] == 1 && [string match TIE* [[[[lindex $rest 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $rest 0] getInst]
    set rest {}
  }
  if {![llength $rest] && ![llength [$tie_net getBTerms]]} {
    odb::dbNet_destroy $tie_net
  }
  set wire_total [expr {$wire_total + $wire}]
  lappend summary [format "chain %2d  %-9s %5d flops  %7.0f um between flops  %4d branch changes" $chain \
    [expr {$chain < 4 ? "rx_clk$chain" : "core_clk"}] $position [expr {$wire / 1000.0}] $changes]
}
close $report

# buffers and flops keep their places, so legalization only checks
detailed_placement
check_placement -verbose
global_connect
check_supplies

set file [open $out/stitch.txt w]
puts $file [join $summary \n]
puts $file [format "total %.0f um between flops" [expr {$wire_total / 1000.0}]]
close $file
puts [exec cat $out/stitch.txt]

write_verilog $out/stitch.v
write_db $out/stitch.odb
