source flow/setup.tcl

read_verilog $out/synth.v
link_design guava_ulc
set block [ord::get_db_block]

# synchronizer instances listed by synthesis
set file [open $out/synchronizers.txt r]
set synchronizers [split [string trim [read $file]] "\n"]
close $file
if {![llength $synchronizers]} {
  error "no synchronizers listed in $out/synchronizers.txt"
}
proc in_synchronizer {name synchronizers} {
  foreach prefix $synchronizers {
    if {[string first "$prefix." $name] == 0} {
      return 1
    }
  }
  return 0
}

# swap plain flops for scan flops
# until the chains are stitched each SI takes its own QN, which keeps crossings off the SI pins
set plain [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $plain} {
    continue
  }
  set name [$inst getName]
  if {[in_synchronizer [string map {\\ ""} $name] $synchronizers]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  foreach pin {CLK D QN} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$inst findITerm SI] connect [dict get $nets QN]
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# report
set report [open $out/scan.txt w]
puts $report "scan flops $swapped"
puts $report "synchronizer flops kept plain [llength $kept]"
foreach name $kept {
  puts $report "  [string map {\\ ""} $name]"
}
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set slvt 0
set cells 0
dict for {master count} $masters {
  if {[[[ord::get_db] findMaster $master] getType] eq "BLOCK"} {
    continue
  }
  incr cells $count
  if {[string match *_SL $master]} {
    incr slvt $count
  }
}
puts $report [format "instances %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $report

write_db $out/scan.odb
