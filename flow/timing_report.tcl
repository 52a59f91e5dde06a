# worst slack and total negative slack of one path group
proc slack_of {group corner side} {
  utl::redirectStringBegin
  report_checks -path_delay $side -path_group [list $group] -format end -group_path_count 1000000 -corner $corner
  set text [utl::redirectStringEnd]
  set worst ""
  set total 0.0
  set failing 0
  foreach {line slack} [regexp -all -inline -line {(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

proc capture {script} {
  utl::redirectStringBegin
  uplevel 1 $script
  return [utl::redirectStringEnd]
}

proc slack_table {corner side} {
  set text [format "%-12s %10s %12s %9s\n" group "WNS (ps)" "TNS (ps)" failing]
  foreach group {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 {path delay}} {
    lassign [slack_of $group $corner $side] worst total failing
    append text [format "%-12s %10s %12.1f %9d\n" $group $worst $total $failing]
  }
  return $text
}

proc paths_between {title from to corner} {
  set from_cells [get_cells -quiet $from]
  set to_cells [get_cells -quiet $to]
  if {![llength $from_cells] || ![llength $to_cells]} {
    error "no cells match $from or $to"
  }
  return "\n$title\n[capture {report_checks -path_delay max -from $from_cells -to $to_cells -corner $corner -fields {fanout cap slew}}]"
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# setup at one corner: slack per clock, the worst core paths, the merge loop and the latency chain
proc report_setup {file corner} {
  set text "setup at corner $corner\n[slack_table $corner max]"
  append text "\nworst core_clk endpoints\n"
  append text [capture {report_checks -path_delay max -path_group core_clk -group_path_count 10 -corner $corner -format end}]
  append text "\nworst core_clk paths\n"
  append text [capture {report_checks -path_delay max -path_group core_clk -group_path_count 10 -corner $corner -fields {fanout cap slew}}]
  foreach group {rx_clk0 {path delay}} {
    append text "\nworst path, $group\n"
    append text [capture {report_checks -path_delay max -path_group [list $group] -corner $corner -fields {fanout cap slew}}]
  }

  append text [paths_between "merge loop, queue heads to compare registers" g_lane*.u_rob.* u_merge.sample_* $corner]
  append text [paths_between "merge loop, compare registers to decide registers" u_merge.sample_* u_merge.* $corner]
  append text [paths_between "merge loop, pop to queue heads" u_merge.pop_* g_lane*.u_rob.* $corner]

  append text [paths_between "latency, elastic buffer read to parser" g_lane*.u_eb.* g_lane*.u_parser.* $corner]
  append text [paths_between "latency, parser to tag queue" g_lane*.u_parser.* g_lane*.u_rob.* $corner]
  append text [paths_between "latency, descriptor to reader" u_merge.* u_reader.* $corner]
  append text [paths_between "latency, read address to the macros" u_reader.* g_lane*.u_rob.* $corner]
  append text [paths_between "latency, read data to combine" g_lane*.u_rob.* u_combine.* $corner]
  append text [paths_between "latency, combine to egress" u_combine.* u_egress.* $corner]
  append text "\nlatency, egress to the output\n"
  append text [capture {report_checks -path_delay max -to [get_ports m_axis_t*] -corner $corner -fields {fanout cap slew}}]

  append text "\n[capture {report_check_types -max_slew -max_capacitance -max_fanout -violators}]"
  write_text $file $text
}

proc report_hold {file corner} {
  set text "hold at corner $corner\n[slack_table $corner min]"
  append text "\nworst hold paths\n"
  append text [capture {report_checks -path_delay min -group_path_count 5 -corner $corner -fields {fanout cap slew}}]
  write_text $file $text
}

# cells and standard-cell area, macros apart
proc report_size {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set taps 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr taps
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  return [format "cells %d and %d taps, SLVT %.1f%%, standard-cell area %.1f um2, core %.1f um2" \
    $cells $taps [expr {100.0 * $slvt / $cells}] $area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
}
