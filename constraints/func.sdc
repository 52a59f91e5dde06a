# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# 390.625 MHz plus 100 ppm, one per lane
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 2559.7 [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 60 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 8 [get_clocks rx_clk$lane]
}

# ocv
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macro has a typical view only, so its delays get 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# test inputs
foreach port {scan_en test_mode} {
  # functional timing runs with scan and the reset bypass off
  set_case_analysis 0 [get_ports $port]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  set outside($clock) [at_mean_arrival $clock]
}

# lane inputs from the pcs
foreach lane {0 1 2 3} {
  set ports [get_ports [list lane${lane}_rxd* lane${lane}_rxc*]]
  set_input_delay {*}$outside(rx_clk$lane) -max 1150 $ports
  set_input_delay {*}$outside(rx_clk$lane) -min 100 $ports
}

# axi4-stream to the uplink mac
set ports [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside(core_clk) -max 470 $ports
set_output_delay {*}$outside(core_clk) -min 0 $ports
set_input_delay {*}$outside(core_clk) -max 470 [get_ports m_axis_tready]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports m_axis_tready]

# symbol time
set_input_delay {*}$outside(core_clk) -max 380 [get_ports st_time*]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports st_time*]

# scan, chains 0 to 3 on the rx clocks and 4 to 11 on core_clk
for {set chain 0} {$chain < 12} {incr chain} {
  set clock [expr {$chain < 4 ? "rx_clk$chain" : "core_clk"}]
  set_input_delay {*}$outside($clock) -max 200 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside($clock) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside($clock) -max 200 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside($clock) -min 0 [get_ports "scan_out\[$chain\]"]
}

# elastic buffer crossings
proc sources_of {pin} {
  return [lsort -unique [get_fanin -to $pin -startpoints_only -flat]]
}

foreach lane {0 1 2 3} {
  foreach sync {u_wr_gray_sync u_rd_gray_sync u_overflow_sync} {
    foreach pin [get_pins g_lane?$lane?.u_eb.$sync*.stage1*/D] {
      # a gray pointer bit or a toggle changes alone, so only its delay into the first stage is bounded and hold between unrelated clocks is not checked
      set_max_delay -ignore_clock_latency 700 -from [sources_of $pin] -to $pin
      set_false_path -hold -from [sources_of $pin] -to $pin
    }
  }

  set entries [get_cells g_lane?$lane?.u_eb.g_entry*.entry*]
  # an entry is read in the core only after the gray write pointer shows it, so the word needs only a bounded delay
  set_max_delay -ignore_clock_latency 700 -from $entries -to [get_clocks core_clk]
  set_false_path -hold -from $entries -to [get_clocks core_clk]
}

# lane resets into the core
foreach lane {0 1 2 3} {
  set port [get_ports rx${lane}_rst_n]
  set pin [get_pins g_lane?$lane?.u_lane_rst_core.stage1*/D]
  # the port is asynchronous, and core_clk is named only so that check_setup finds a clocked arrival at the first stage
  set_input_delay {*}$outside(core_clk) 0 $port
  # the lane reset is a level held far longer than the synchronizer takes, so only its delay into the first stage is bounded
  set_max_delay -ignore_clock_latency 700 -from $port -to $pin
  set_false_path -hold -from $port -to $pin
}

# reset inputs
set core_sync [get_cells {u_core_rst_sync.* g_lane?*?.u_rx_core_rst_sync.*}]
# the port is asynchronous, and core_clk is named only so that check_setup finds a clocked arrival at the first stages
set_input_delay {*}$outside(core_clk) 0 [get_ports core_rst_n]
# the core reset is a level held far longer than the synchronizers take, and both of its edges pass two stages in each domain, so only its delay into the first stages is bounded
set_max_delay -ignore_clock_latency 700 -from [get_ports core_rst_n] -to $core_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_sync
foreach lane {0 1 2 3} {
  set lane_sync [get_cells g_lane?$lane?.u_rx_rst_sync.*]
  # both edges of a lane reset pass two stages in its lane clock, so only its delay into the first stage is bounded
  set_max_delay -ignore_clock_latency 700 -from [get_ports rx${lane}_rst_n] -to $lane_sync
  set_false_path -hold -from [get_ports rx${lane}_rst_n] -to $lane_sync
}
