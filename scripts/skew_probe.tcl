# Groups the failing core_clk setup endpoints of a routed database by register bus, and gives for
# the worst register of each group the worst setup slack of the paths that it launches and the hold
# slack at its input at FF. A group whose registers launch with slack to spare can take a later
# clock (useful skew); one that launches a failing path cannot. A report, not a check: it passes
# nothing and fails nothing.
#
#   FLOW_DIR=build/flow PROBE_ODB=build/flow/route.odb PROBE_SPEF=build/flow/eco_before.spef \
#   PROBE_OUT=build/skew_groups.txt openroad -exit -no_init scripts/skew_probe.tcl
source flow/setup.tcl
source flow/checks.tcl
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source flow/design_setup.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PROBE_SPEF)
}

set groups [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -corner slow -slack_max 0]
if {![llength $paths]} {
  error "skew_probe: no failing setup path found"
}
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  regsub {\[\d+\]\$.*$} $pin {} bus
  regsub {/\w+$} $bus {} bus
  dict lappend groups $bus [list $pin $slack]
}

set file [open $::env(PROBE_OUT) w]
puts $file [format "%-52s %9s %10s %12s %10s" "register bus" endpoints "WNS (ps)" "launch (ps)" "hold (ps)"]
foreach bus [lsort [dict keys $groups]] {
  set items [lsort -real -index 1 [dict get $groups $bus]]
  lassign [lindex $items 0] pin worst
  set inst [file dirname $pin]
  set launch none
  set clock_pins [get_pins -quiet $inst/CLK]
  if {[llength $clock_pins]} {
    set launched [find_timing_paths -from $clock_pins -path_delay max -corner slow]
    if {[llength $launched]} {
      set launch [format %.1f [get_property [lindex $launched 0] slack]]
    }
  }
  set hold none
  set held [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast]
  if {[llength $held]} {
    set hold [format %.1f [get_property [lindex $held 0] slack]]
  }
  puts $file [format "%-52s %9d %10.1f %12s %10s" $bus [llength $items] $worst $launch $hold]
}
close $file
puts "skew_probe: [llength $paths] failing endpoints in [dict size $groups] groups, see $::env(PROBE_OUT)"
