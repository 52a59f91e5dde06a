`timescale 1ns/1fs

module lane_write_tb;

  import ulc_pkg::*;

  localparam realtime RX_PERIOD = 2.56;
  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime FIRST_RX_EDGE = RX_PERIOD / 2;
  localparam realtime RESET_LENGTH = 50.0;
  localparam realtime EDGE_WINDOW = 0.001;
  localparam int TRIALS = 400;
  localparam int OLD_WORDS = 40;
  localparam int NEW_WORDS = 12;
  localparam int MAX_WORDS = 64;
  localparam logic [63:0] IDLE_DATA = {8{8'h07}};
  localparam logic [7:0] IDLE_CONTROL = 8'hff;
  localparam logic [63:0] START_DATA = 64'hD5555555555555FB;
  localparam logic [7:0] START_CONTROL = 8'h01;

  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx0_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic test_enable = 1'b0;
  logic [63:0] rxd = IDLE_DATA;
  logic [7:0] rxc = IDLE_CONTROL;
  logic eb_ready = 1'b0;

  // lane 0 as wired in guava_ulc
  logic core_rst;
  logic rx_rst;
  logic rx_core_rst;
  logic rx_lane_rst;
  logic lane_rst_n_core;
  logic lane_rst_core;
  logic word_valid;
  lane_word_t word;
  logic eb_valid;
  lane_word_t eb_word;
  logic [3:0] eb_fill;
  logic eb_overflow_event;

  reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_out(core_rst)
  );

  reset_sync u_rx_rst_sync (
    .clk(rx_clk),
    .rst_n_in(rx0_rst_n),
    .test_mode(test_mode),
    .rst_out(rx_lane_rst)
  );

  reset_sync u_rx_core_rst_sync (
    .clk(rx_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_out(rx_core_rst)
  );

  assign rx_rst = rx_lane_rst | rx_core_rst;

  bit_sync u_lane_rst_core (
    .clk(core_clk),
    .d(rx0_rst_n),
    .q(lane_rst_n_core)
  );

  assign lane_rst_core = !lane_rst_n_core | core_rst;

  lane_rx u_lane_rx (
    .clk(rx_clk),
    .rst(rx_rst),
    .test_enable(test_enable),
    .rxd(rxd),
    .rxc(rxc),
    .word_valid(word_valid),
    .word(word)
  );

  elastic_buffer u_eb (
    .wr_clk(rx_clk),
    .wr_rst(rx_core_rst),
    .test_enable(test_enable),
    .wr_valid(word_valid),
    .wr_word(word),
    .rd_clk(core_clk),
    .rd_rst(core_rst),
    .rd_flush(lane_rst_core),
    .rd_valid(eb_valid),
    .rd_word(eb_word),
    .rd_ready(eb_ready),
    .rd_fill(eb_fill),
    .overflow_event(eb_overflow_event)
  );

  // clocks
  always #(RX_PERIOD / 2) rx_clk = !rx_clk;

  initial begin
    #(0.1234);
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  int errors = 0;
  int trials_run = 0;
  bit checking = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("error at %0.3f ns, trial %0d: %s", $realtime, trials_run, message);
    if (errors >= 1000) begin
      $display("UNIT lane_write FAIL (%0d errors, stopped)", errors);
      $fatal(1, "lane_write bench failed");
    end
  endtask

  function automatic int ones(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  function automatic logic [3:0] from_gray(logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // write-side enables change only at rx_clk edges
  realtime last_rx_edge = 0.0;
  int enable_changes = 0;

  always @(posedge rx_clk)
    last_rx_edge = $realtime;

  task automatic enable_changed(string name);
    if (!checking)
      return;
    enable_changes++;
    if ($realtime - last_rx_edge > EDGE_WINDOW)
      fail($sformatf("%s changed %0.3f ns after the last rx_clk edge", name, $realtime - last_rx_edge));
  endtask

  always @(rx_rst)
    enable_changed("rx_rst");

  always @(u_eb.wr_valid)
    enable_changed("wr_valid");

  always @(u_eb.write)
    enable_changed("write");

  for (genvar i = 0; i < 8; i++) begin : g_gate_watch
    always @(u_eb.g_entry[i].u_gate.enable)
      enable_changed($sformatf("entry %0d clock gate enable", i));
  end

  // a write enable that falls between edges is captured split at the next edge, as silicon can
  // capture it: wr_pointer takes the write, wr_gray and the entry do not. Zero-delay simulation
  // would otherwise always show the clean capture, which the read-side checks cannot fault.
  bit split_pending = 1'b0;
  int split_captures = 0;
  logic [3:0] split_pointer;

  always @(negedge u_eb.write)
    if (checking && $realtime - last_rx_edge > EDGE_WINDOW)
      split_pending = 1'b1;

  always @(posedge rx_clk) begin
    if (split_pending) begin
      split_pending = 1'b0;
      split_captures++;
      #(EDGE_WINDOW / 10);
      split_pointer = u_eb.wr_pointer + 4'd1;
      force u_eb.wr_pointer = split_pointer;
      release u_eb.wr_pointer;
    end
  end

  // write pointer as the read side's synchronizer sees it
  logic [3:0] gray_seen;
  logic [3:0] gray_before;
  int gray_steps = 0;

  always @(posedge core_clk) begin
    gray_seen = {u_eb.u_wr_gray_sync[3].d, u_eb.u_wr_gray_sync[2].d, u_eb.u_wr_gray_sync[1].d, u_eb.u_wr_gray_sync[0].d};
    if (checking) begin
      if ($isunknown(gray_seen))
        fail("wr_gray unknown at the read side");
      else if (gray_seen != gray_before) begin
        gray_steps++;
        if (ones(gray_seen ^ gray_before) != 1 || from_gray(gray_seen) != from_gray(gray_before) + 4'd1)
          fail($sformatf("wr_gray %b after %b at the read side", gray_seen, gray_before));
      end
    end
    gray_before = gray_seen;
  end

  // frames on the wire and the words that the read side must deliver, 0 the interrupted one and 1 the next
  logic [63:0] wire_data [2][MAX_WORDS];
  logic [7:0] wire_control [2][MAX_WORDS];
  lane_word_t expected [2][MAX_WORDS];
  int expected_count [2];
  logic [7:0] frame_bytes [MAX_WORDS * 8];

  function automatic logic [31:0] crc_step(logic [31:0] state, logic [7:0] value);
    state = state ^ {24'd0, value};
    for (int position = 0; position < 8; position++)
      state = state[0] ? (state >> 1) ^ 32'hEDB88320 : state >> 1;
    return state;
  endfunction

  // a frame of the given number of words, /S/ word and /T/ word included, with /T/ in byte lane terminate_lane
  task automatic build_frame(int which, int words, int terminate_lane);
    int length;
    int index;
    logic [31:0] crc;
    lane_word_t entry;
    length = (words - 2) * 8 + terminate_lane;
    crc = '1;
    for (int position = 0; position < length - 4; position++) begin
      frame_bytes[position] = 8'($urandom);
      crc = crc_step(crc, frame_bytes[position]);
    end
    crc = ~crc;
    for (int position = 0; position < 4; position++)
      frame_bytes[length - 4 + position] = crc[8*position +: 8];

    wire_data[which][0] = START_DATA;
    wire_control[which][0] = START_CONTROL;
    for (int w = 1; w < words; w++) begin
      for (int lane = 0; lane < 8; lane++) begin
        index = (w - 1) * 8 + lane;
        if (index < length) begin
          wire_data[which][w][8*lane +: 8] = frame_bytes[index];
          wire_control[which][w][lane] = 1'b0;
        end else begin
          wire_data[which][w][8*lane +: 8] = index == length ? 8'hFD : 8'h07;
          wire_control[which][w][lane] = 1'b1;
        end
      end
    end

    for (int w = 1; w < words; w++) begin
      entry.data = wire_data[which][w];
      entry.bytes = 4'(w == words - 1 ? terminate_lane : 8);
      entry.start = w == 1;
      entry.last = w == words - 1;
      entry.error = 1'b0;
      expected[which][w-1] = entry;
    end
    expected_count[which] = words - 1;
  endtask

  // read side, as the parser: words before the flush must continue the interrupted frame,
  // none may come during it, and after it exactly the next frame's words
  int phase = 0;
  int old_taken = 0;
  int new_taken = 0;
  int words_checked = 0;
  bit flush_seen = 1'b0;
  bit next_frame_broken = 1'b0;
  int stale;
  int ready_percent = 100;

  always @(negedge core_clk)
    eb_ready = $urandom_range(1, 100) <= ready_percent;

  always @(posedge core_clk) begin
    if (checking) begin
      if (eb_overflow_event !== 1'b0)
        fail($sformatf("overflow_event %b", eb_overflow_event));
      if ($isunknown(eb_valid) || $isunknown(lane_rst_core))
        fail($sformatf("eb_valid %b, lane_rst_core %b", eb_valid, lane_rst_core));

      flush_seen = 1'b0;
      if (phase == 0 && lane_rst_core) begin
        phase = 1;
        flush_seen = 1'b1;
      end else if (phase == 1 && !lane_rst_core) begin
        phase = 2;
      end

      if (eb_valid && eb_ready) begin
        words_checked++;
        if (phase == 0 || flush_seen) begin
          if (old_taken >= expected_count[0])
            fail("word taken beyond the end of the interrupted frame");
          else if (eb_word !== expected[0][old_taken])
            fail($sformatf("interrupted frame word %0d taken as %h, expected %h", old_taken, eb_word, expected[0][old_taken]));
          old_taken++;
        end else if (phase == 1) begin
          fail($sformatf("word %h delivered during the lane flush", eb_word));
        end else if (next_frame_broken) begin
          new_taken++;
        end else if (new_taken >= expected_count[1]) begin
          fail($sformatf("word %h delivered after the next frame's last word", eb_word));
        end else begin
          if (eb_word !== expected[1][new_taken]) begin
            next_frame_broken = 1'b1;
            stale = -1;
            for (int w = 0; w < expected_count[0]; w++)
              if (eb_word === expected[0][w])
                stale = w;
            if (stale >= 0)
              fail($sformatf("word %0d of the interrupted frame delivered as word %0d of the next frame", stale, new_taken));
            else
              fail($sformatf("next frame word %0d taken as %h, expected %h", new_taken, eb_word, expected[1][new_taken]));
          end
          new_taken++;
        end
      end
    end
  end

  // lane reset, asserted fall_delay after the call and held hold_length
  event schedule_reset;
  realtime fall_delay;
  realtime hold_length;

  initial forever begin
    @(schedule_reset);
    #(fall_delay);
    rx0_rst_n = 1'b0;
    #(hold_length);
    rx0_rst_n = 1'b1;
  end

  task automatic send(logic [63:0] data, logic [7:0] control);
    @(posedge rx_clk);
    rxd <= data;
    rxc <= control;
  endtask

  // one trial: the interrupted frame, the lane reset and the next frame
  int cut;
  int gap;
  int tail_mode;
  realtime assert_offset;
  realtime hold;
  realtime fall_time;
  realtime release_time;
  realtime release_phase;
  int first_cycle_starts = 0;
  int tails_running = 0;
  int slow_readers = 0;

  // trial choices from a seed of their own, apart from the byte and ready draws
  int choice_seed = 11;

  function int pick(int low, int high);
    return $dist_uniform(choice_seed, low, high);
  endfunction

  task automatic trial(int cut_word, realtime offset, realtime length, int start_gap, int continue_tail, int old_lane, int new_lane);
    int tail;
    int quiet;
    int waited;
    build_frame(0, OLD_WORDS, old_lane);
    build_frame(1, NEW_WORDS, new_lane);
    phase = 0;
    old_taken = 0;
    new_taken = 0;
    next_frame_broken = 1'b0;
    repeat ($urandom_range(2, 6))
      send(IDLE_DATA, IDLE_CONTROL);

    // the frame up to the word sampled just after the assertion
    for (int w = 0; w < cut_word; w++)
      send(wire_data[0][w], wire_control[0][w]);
    @(posedge rx_clk);
    rxd <= wire_data[0][cut_word];
    rxc <= wire_control[0][cut_word];
    fall_time = $realtime + RX_PERIOD - offset;

    // no release within 1 ps of an edge
    release_time = fall_time + length;
    release_phase = release_time - FIRST_RX_EDGE;
    release_phase = release_phase - RX_PERIOD * $floor(release_phase / RX_PERIOD);
    if (release_phase < 0.001 || release_phase > RX_PERIOD - 0.001)
      length = length + 0.002;
    fall_delay = RX_PERIOD - offset;
    hold_length = length;
    -> schedule_reset;
    release_time = fall_time + length;

    // the wire goes idle or carries on with the frame while the lane is in reset
    tail = cut_word + 1;
    forever begin
      @(posedge rx_clk);
      if ($realtime + RX_PERIOD > release_time)
        break;
      if (continue_tail && tail < OLD_WORDS) begin
        rxd <= wire_data[0][tail];
        rxc <= wire_control[0][tail];
        tail++;
      end else begin
        rxd <= IDLE_DATA;
        rxc <= IDLE_CONTROL;
      end
    end

    // /S/ sampled start_gap cycles after the first edge after the release
    for (int g = 0; g < start_gap; g++) begin
      if (continue_tail && tail < OLD_WORDS) begin
        rxd <= wire_data[0][tail];
        rxc <= wire_control[0][tail];
        tail++;
      end else begin
        rxd <= IDLE_DATA;
        rxc <= IDLE_CONTROL;
      end
      @(posedge rx_clk);
    end
    if (start_gap == 0)
      first_cycle_starts++;
    if (continue_tail)
      tails_running++;
    if (ready_percent < 100)
      slow_readers++;
    rxd <= wire_data[1][0];
    rxc <= wire_control[1][0];
    for (int w = 1; w < NEW_WORDS; w++)
      send(wire_data[1][w], wire_control[1][w]);
    send(IDLE_DATA, IDLE_CONTROL);

    // drain
    quiet = 0;
    waited = 0;
    while (quiet < 20 && waited < 200) begin
      send(IDLE_DATA, IDLE_CONTROL);
      waited++;
      quiet = new_taken >= expected_count[1] && !eb_valid ? quiet + 1 : 0;
    end
    if (phase != 2)
      fail($sformatf("the lane flush was %s", phase == 0 ? "never seen" : "still active at the end"));
    if (new_taken != expected_count[1] && !next_frame_broken)
      fail($sformatf("%0d of the next frame's %0d words delivered", new_taken, expected_count[1]));
    trials_run++;
  endtask

  initial begin
    // both resets from power-up, then released with the lane idle
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    rx0_rst_n = 1'b1;
    repeat (10)
      @(posedge rx_clk);
    checking = 1'b1;

    // assertion 10 ps before an edge, a 50 ns reset and /S/ in the first cycle after it,
    // with the wire idle and with the frame running on
    trial(20, 0.010, RESET_LENGTH, 0, 0, 0, 0);
    trial(20, 0.010, RESET_LENGTH, 0, 1, 0, 0);

    // assertion offsets from 1 ps to one period before the edge, often close to either edge
    for (int count = 2; count < TRIALS; count++) begin
      case (pick(0, 3))
        0: assert_offset = 0.001 * pick(1, 20);
        1: assert_offset = RX_PERIOD - 0.001 * pick(1, 20);
        default: assert_offset = 0.001 * pick(1, 2559);
      endcase
      cut = pick(2, OLD_WORDS - 3);
      hold = RESET_LENGTH + 0.001 * pick(0, 10000);
      gap = pick(0, 1) ? 0 : pick(1, 3);
      tail_mode = pick(0, 1);
      ready_percent = pick(0, 1) ? 100 : pick(70, 99);
      trial(cut, assert_offset, hold, gap, tail_mode, pick(0, 7), pick(0, 7));
    end

    if (enable_changes == 0)
      fail("no change of a write-side enable seen");
    if (gray_steps == 0)
      fail("no write pointer step seen");
    $display("%0d trials with the frame running on through the reset, %0d with ready below 100%%", tails_running, slow_readers);
    if (errors == 0)
      $display("UNIT lane_write PASS (%0d trials, %0d with /S/ in the first cycle after the release, %0d words, %0d enable changes, %0d Gray steps, %0d split captures)",
               trials_run, first_cycle_starts, words_checked, enable_changes, gray_steps, split_captures);
    else
      $display("UNIT lane_write FAIL (%0d errors in %0d trials, %0d split captures)", errors, trials_run, split_captures);
    if (errors != 0)
      $fatal(1, "lane_write bench failed");
    $finish;
  end

endmodule
