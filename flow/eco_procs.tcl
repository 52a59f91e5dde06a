# Procedures that the repairs on a routed database share (flow/eco.tcl, flow/eco_grt.tcl): a
# snapshot of every cell and net, legalization of the cells changed since it with the others
# locked, and the removal of wires from the nets changed since it. They use the global block.

# what each cell and net was before a repair pass
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc snapshot {} {
  global block cell_before pins_before
  set cell_before [dict create]
  foreach inst [$block getInsts] {
    dict set cell_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins_before [$net getName] [pin_list $net]
  }
}
# cells that kept their master, place and orientation since the last snapshot are locked while
# the new and changed ones are legalized
proc cell_changed {inst} {
  global cell_before
  set name [$inst getName]
  if {![dict exists $cell_before $name]} {
    return 1
  }
  lassign [dict get $cell_before $name] master location orient
  return [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
}
proc legalize_changed {} {
  global block
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    if {[cell_changed $inst]} {
      incr changed
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: $changed new or changed cells, [llength $locked] placed cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  check_macros [keepout_box]
}

# nets whose pins changed, or whose cells were added, resized or moved, since the last snapshot
# lose their wires and are routed again
proc unroute_changed_nets {} {
  global block pins_before
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_list $net]}]
    if {!$dirty} {
      foreach iterm [$net getITerms] {
        if {[cell_changed [$iterm getInst]]} {
          set dirty 1
          break
        }
      }
    }
    if {$dirty} {
      incr rerouted
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $rerouted
}

