source flow/setup.tcl
source flow/checks.tcl

read_db $out/final.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set top [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set views $out/handoff
file mkdir $views

# layout and parasitics
file copy -force $out/final.gds $views/$top.gds
set parasitics [expr {[info exists ::env(HANDOFF_PARASITICS)] ? $::env(HANDOFF_PARASITICS) : "extracted"}]
if {$parasitics eq "extracted"} {
  file copy -force $out/final.spef $views/$top.spef
} elseif {$parasitics eq "placement"} {
  # Trial runs on a placed database only. Its wires are estimated from placement, so these views
  # are never handed off. The estimate writes one file for each corner, with the same wires.
  puts "handoff: parasitics estimated from placement, views for a trial only"
  estimate_parasitics -placement -spef_file $views/$top.spef
  file rename -force $views/${top}_slow.spef $views/$top.spef
  file delete $views/${top}_fast.spef
} else {
  error "handoff: HANDOFF_PARASITICS must be extracted or placement, not $parasitics"
}

# netlist, constraints and abstract
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $views/$top.v
write_sdc -no_timestamp -digits 3 $views/$top.sdc
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# The hub places its pll in the keep-out, so the abstract's obstructions leave it open. That holds
# only while the keep-out keeps its routing obstruction on every layer and no cell or grid shape.
proc overlaps {box area} {
  lassign $area x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}
set keepout [keepout_box]
lassign $keepout x1 y1 x2 y2
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    error "handoff: the keep-out has no obstruction on [$layer getName]"
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} {
    error "handoff: [plain_name $inst] lies in the keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $keepout]} {
        error "handoff: a [$net getName] shape lies in the keep-out"
      }
    }
  }
}
lassign [lmap value $keepout {format %.3f [expr {$value / $dbu}]}] west south east north
set file [open $views/$top.lef]
set text [read $file]
close $file
set lines {}
set obstructions 0
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstructions 1
  } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
    set obstructions 0
  }
  if {$obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x_low y_low x_high y_high]} {
    if {$x_low <= $west && $y_low <= $south && $x_high >= $east && $y_high >= $north} {
      lappend lines "${indent}RECT  $x_low $y_low $x_high $south ;" "${indent}RECT  $x_low $south $west $y_high ;"
      continue
    }
    if {$x_low < $east && $x_high > $west && $y_low < $north && $y_high > $south} {
      error "handoff: abstract obstruction $x_low $y_low $x_high $y_high covers part of the keep-out"
    }
  }
  lappend lines $line
}
set file [open $views/$top.lef w]
puts -nonewline $file [join $lines \n]
close $file

# pin order, north and south edges from west to east, east and west edges from south to north
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain_name $bterm]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    error "handoff: port $name has no pin"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    north [expr {[$die yMax] - $y}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}]]
  set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  set along [expr {$side in {north south} ? $x : $y}]
  set rank [lsearch {north east south west} $side]
  lappend rows [list $rank $along $side $name [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
set file [open $views/$top.pins w]
puts $file [format "# %-5s %-24s %-9s %-5s %10s %10s" side port direction layer x_um y_um]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row rank along side name direction layer x y
  puts $file [format "%-7s %-24s %-9s %-5s %10.3f %10.3f" $side $name $direction $layer $x $y]
}
close $file
puts "handoff: [llength $rows] ports in $views/$top.pins"
