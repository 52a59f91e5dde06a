source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl

# global route, signals on M2 to M7, since M1 holds the cell pins and the rails
set_global_routing_layer_adjustment M2-M7 0.25
utl::teeStringBegin
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
set messages [utl::teeStringEnd]

# overflow, by layer and in total
set file [open $out/route_overflow.txt w]
foreach line [split $messages \n] {
  if {[regexp {^(Layer|-+|M\d|Total)\s} $line]} {
    puts $file $line
  }
}
close $file
set totals [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $messages]
if {![llength $totals]} {
  error "global_route: no overflow total in its report"
}
set overflow [lindex $totals end]
puts "global route overflow: $overflow"

# timing on global-route parasitics
estimate_parasitics -global_routing
report_setup $out/route_setup.txt slow
report_hold $out/route_hold.txt fast
puts [exec head -9 $out/route_setup.txt]
puts [exec head -9 $out/route_hold.txt]

# a congested result is kept apart, so that make never takes it for a routed stage
if {$overflow > 0} {
  write_db $out/global_route_overflow.odb
  error "global_route: $overflow overflow, see $out/congestion.rpt"
}
write_db $out/global_route.odb
