set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl
source flow/checks.tcl

# One corner per session. With both corners loaded, write_timing_model took the latest output
# arrival over every corner, so the FF view carried the SS clock-to-output delays.
set corner $::env(HANDOFF_CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach vt {L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

read_db $out/final.odb
set block [ord::get_db_block]
set top [$block getName]
set views $out/handoff

# the library list above follows flow/setup.tcl, so a cell that it misses stops the view
set unmodelled {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {![string match {DECAP*} $master] && ![string match {FILLER*} $master] && ![string match {TAPCELL*} $master]
      && ![llength [get_lib_cells -quiet */$master]]} {
    lappend unmodelled $master
  }
}
if {[llength $unmodelled]} {
  error "handoff: no $process timing for [join $unmodelled {, }]"
}

# The functional constraints without their port drivers. write_timing_model adds the
# set_driving_cell delay of a clock port to every arc of that clock, and the hub top times the
# real drivers of these ports itself. Port delays, loads and derates are set aside by the command.
set file [open constraints/func.sdc]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set file [open $out/handoff_func_$corner.sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_constraints $out/handoff_func_$corner.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/handoff_$corner.sdc
if {![catch {exec grep -q set_driving_cell $out/handoff_$corner.sdc}]} {
  error "handoff: $corner view constraints still hold a driving cell"
}

read_spef $views/$top.spef
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# The model keeps only the latest arrival at each output, also at FF, where the hub top checks
# hold. The widest gap to the earliest arrival is logged with it.
set gap 0.0
set widest ""
foreach port [get_ports -filter "direction == output"] {
  set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  set late [sta::vertex_worst_arrival_path $vertex max]
  set early [sta::vertex_worst_arrival_path $vertex min]
  if {$late eq "NULL" || $early eq "NULL"} {
    continue
  }
  set difference [sta::time_sta_ui [expr {[$late arrival] - [$early arrival]}]]
  if {$difference > $gap} {
    set gap $difference
    set widest [get_full_name $port]
  }
}
puts [format "handoff: earliest output arrival at most %.1f ps before the latest (%s), %s corner" $gap $widest $corner]

write_timing_model -library_name ${top}_$process -cell_name $top $views/${top}_$process.lib
puts "handoff: $corner view in $views/${top}_$process.lib"
