`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CORE_HALF = 0.4705;
  localparam realtime RX_HALF = 1.27985;
  localparam realtime RESET_LENGTH = 60.0;
  localparam realtime IDLE_LENGTH = 2000.0;

  logic core_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic core_rst_n = 1'b1;
  logic [3:0] rx_rst_n = '1;
  logic m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic [11:0] scan_out;
  logic checking = 1'b0;
  int errors = 0;

  // 25GBASE-R idle on every lane
  localparam logic [63:0] IDLE_DATA = {8{8'h07}};
  localparam logic [7:0] IDLE_CONTROL = 8'hff;

  guava_ulc dut (
    .core_clk(core_clk),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .lane0_rxd(IDLE_DATA),
    .lane0_rxc(IDLE_CONTROL),
    .lane1_rxd(IDLE_DATA),
    .lane1_rxc(IDLE_CONTROL),
    .lane2_rxd(IDLE_DATA),
    .lane2_rxc(IDLE_CONTROL),
    .lane3_rxd(IDLE_DATA),
    .lane3_rxc(IDLE_CONTROL),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .st_time(24'h010203),
    .core_rst_n(core_rst_n),
    .rx0_rst_n(rx_rst_n[0]),
    .rx1_rst_n(rx_rst_n[1]),
    .rx2_rst_n(rx_rst_n[2]),
    .rx3_rst_n(rx_rst_n[3]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(12'h000),
    .scan_out(scan_out)
  );

  // clocks, the lanes at distinct phases
  always #(CORE_HALF) core_clk = !core_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(0.3 * (lane + 1));
      forever #(RX_HALF) rx_clk[lane] = !rx_clk[lane];
    end
  end

  // tready toggles from a fixed seed once the reset is released
  // it is held at 0 before, so that the output handshake cannot clear a register that lacks its reset
  int seed = 7;

  always @(posedge core_clk) begin
    m_axis_tready <= checking ? $random(seed) : 1'b0;
  end

  // control outputs must be known after the reset
  task automatic check(string name, logic [31:0] value, bit unknown);
    if (checking && unknown) begin
      errors++;
      if (errors <= 10)
        $display("XPROP %0.0f ps: %s is %b", $realtime * 1000, name, value);
    end
  endtask

  // cell model inputs, checked from the generated module xprop_cell_inputs
  // the models hide an unknown enable, so it is caught at the pin
  int cell_errors = 0;
  int cells_watched = 0;

  task automatic watch();
    cells_watched++;
  endtask

  task automatic check_cell(string name, string pin, bit unknown);
    if (checking && unknown) begin
      cell_errors++;
      if (cell_errors <= 10)
        $display("XPROP %0.0f ps: %s %s is unknown", $realtime * 1000, name, pin);
    end
  endtask

  // a macro must power up with an unknown output
  task automatic check_macro_start(string name, logic [127:0] value);
    if (value !== 'x) begin
      cell_errors++;
      $display("XPROP %s rd_out starts at %h, so the model hides unknown state", name, value);
    end
  endtask

  // with every lane idle, nothing is sent either
  always @(m_axis_tvalid or m_axis_tlast or m_axis_tkeep or scan_out or checking or negedge core_clk) begin
    check("m_axis_tvalid", 32'(m_axis_tvalid), m_axis_tvalid !== 1'b0);
    check("m_axis_tlast", 32'(m_axis_tlast), $isunknown(m_axis_tlast));
    check("m_axis_tkeep", 32'(m_axis_tkeep), $isunknown(m_axis_tkeep));
    check("scan_out", 32'(scan_out), $isunknown(scan_out));
  end

  // every reset asserted with every clock running, then released together
  initial begin
    #1.0;
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    checking = 1'b1;
    #(IDLE_LENGTH);
    if (cells_watched == 0)
      $display("XPROP FAIL no cell model inputs watched");
    else if (errors == 0 && cell_errors == 0)
      $display("XPROP PASS no control output unknown, no beat sent and no cell input unknown in %0.0f ns after the reset, %0d cells watched", IDLE_LENGTH, cells_watched);
    else
      $display("XPROP FAIL %0d samples of control outputs unknown or of m_axis_tvalid high, %0d samples of cell model pins failing, after the reset", errors, cell_errors);
    $finish;
  end

endmodule
