`timescale 1ns/1fs

module elastic_buffer_tb;

  import ulc_pkg::*;

  localparam int ENTRIES = 8;
  localparam int WORDS = 1 << 16;
  localparam realtime RESET_LENGTH = 50.0;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst = 1'b1;
  logic rd_rst = 1'b1;
  logic rd_flush = 1'b0;
  logic wr_valid = 1'b0;
  lane_word_t wr_word = '0;
  logic rd_valid;
  lane_word_t rd_word;
  logic rd_ready = 1'b0;
  logic [3:0] rd_fill;
  logic overflow_event;

  elastic_buffer dut (
    .wr_clk(wr_clk),
    .wr_rst(wr_rst),
    .test_enable(1'b0),
    .wr_valid(wr_valid),
    .wr_word(wr_word),
    .rd_clk(rd_clk),
    .rd_rst(rd_rst),
    .rd_flush(rd_flush),
    .rd_valid(rd_valid),
    .rd_word(rd_word),
    .rd_ready(rd_ready),
    .rd_fill(rd_fill),
    .overflow_event(overflow_event)
  );

  // clocks, the read clock shifted in phase at each change of rates
  realtime wr_period = 2.56;
  realtime rd_period = 0.941176;
  realtime rd_shift = 0.0;

  always #(wr_period / 2) wr_clk = !wr_clk;

  initial begin
    #(0.1234);
    forever begin
      #(rd_period / 2 + rd_shift);
      rd_shift = 0.0;
      rd_clk = !rd_clk;
    end
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("error at %0.3f ns: %s", $realtime, message);
    if (errors >= 1000) begin
      $display("UNIT elastic_buffer FAIL (%0d errors, stopped)", errors);
      $fatal(1, "elastic_buffer bench failed");
    end
  endtask

  // every word carries its sequence number and a pattern derived from it in all 71 bits
  function automatic lane_word_t word_of(int seq);
    lane_word_t word;
    word.data = {32'(seq) * 32'h9E3779B9, 32'(seq)};
    word.bytes = 4'(seq % 9);
    word.start = seq[0];
    word.last = seq[1] ^ seq[4];
    word.error = seq[2] ^ seq[3];
    return word;
  endfunction

  function automatic logic [3:0] from_gray(logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  function automatic int ones(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // writer, as the lane receiver: a word in every lane cycle it has one, never stalled
  int next_seq = 0;
  int write_left = 0;
  int write_percent = 100;

  always @(negedge wr_clk) begin
    if (write_left > 0 && $urandom_range(1, 100) <= write_percent) begin
      wr_valid = 1'b1;
      wr_word = word_of(next_seq);
      next_seq++;
      write_left--;
    end else begin
      wr_valid = 1'b0;
    end
  end

  // reader, as the parser
  int ready_percent = 100;

  always @(negedge rd_clk)
    rd_ready = $urandom_range(1, 100) <= ready_percent;

  // scoreboard
  bit taken_flag [WORDS];
  int taken_before [WORDS];
  int taken_at [WORDS];
  int taken = 0;
  int last_taken = -1;
  int first_allowed = 0;
  int overflows = 0;
  int taken_one_back = 0;
  int taken_two_back = 0;
  logic wr_reset_edge = 1'b1;
  logic rd_reset_edge = 1'b1;
  logic rd_flush_edge = 1'b0;

  // write attempts, with the reader's progress now and two lane cycles before
  int write_seq;
  int read_seq;

  always @(posedge wr_clk) begin
    wr_reset_edge = wr_rst;
    if (wr_valid && !wr_rst) begin
      write_seq = int'(wr_word.data[31:0]);
      taken_before[write_seq] = taken_two_back;
      taken_at[write_seq] = taken;
    end
    taken_two_back = taken_one_back;
    taken_one_back = taken;
  end

  always @(posedge rd_clk) begin
    rd_reset_edge = rd_rst;
    rd_flush_edge = rd_flush;
    if (overflow_event === 1'b1)
      overflows++;
    else if (overflow_event !== 1'b0 && !rd_rst)
      fail("overflow_event unknown");
    if (rd_rst || rd_flush) begin
      // words written before a reset or flush must never come out after it
      first_allowed = next_seq;
    end else begin
      if (rd_fill > 4'(ENTRIES) || $isunknown(rd_fill))
        fail($sformatf("rd_fill %0d", rd_fill));
      if ($isunknown(rd_valid) || $isunknown(rd_ready))
        fail($sformatf("rd_valid %b, rd_ready %b", rd_valid, rd_ready));
      else if (rd_valid && rd_ready) begin
        read_seq = int'(rd_word.data[31:0]);
        if ($isunknown(rd_word))
          fail("unknown word taken");
        else if (read_seq < 0 || read_seq >= next_seq)
          fail($sformatf("word %0d taken, never written", read_seq));
        else if (rd_word !== word_of(read_seq))
          fail($sformatf("word %0d taken with wrong contents %h", read_seq, rd_word));
        else if (read_seq < first_allowed)
          fail($sformatf("word %0d written before the last reset or flush taken after it", read_seq));
        else if (read_seq <= last_taken)
          fail($sformatf("word %0d taken after word %0d", read_seq, last_taken));
        else begin
          taken_flag[read_seq] = 1'b1;
          last_taken = read_seq;
          taken++;
        end
      end
    end
  end

  // Gray pointers: one bit a step and one step an edge, except at a reset, and at a flush on the read side
  logic [3:0] wr_gray_before = '0;
  logic [3:0] rd_gray_before = '0;
  int gray_steps = 0;

  logic [3:0] wr_gray_now;
  logic [3:0] rd_gray_now;

  always @(negedge wr_clk) begin
    wr_gray_now = dut.wr_gray;
    if (wr_reset_edge) begin
      if (wr_gray_now !== 4'd0)
        fail($sformatf("wr_gray %b after a reset edge", wr_gray_now));
    end else if ($isunknown(wr_gray_now)) begin
      fail("wr_gray unknown");
    end else if (wr_gray_now != wr_gray_before) begin
      gray_steps++;
      if (ones(wr_gray_now ^ wr_gray_before) != 1 || from_gray(wr_gray_now) != from_gray(wr_gray_before) + 4'd1)
        fail($sformatf("wr_gray %b after %b", wr_gray_now, wr_gray_before));
    end
    wr_gray_before = wr_gray_now;
  end

  always @(negedge rd_clk) begin
    rd_gray_now = dut.rd_gray;
    if (rd_reset_edge) begin
      if (rd_gray_now !== 4'd0)
        fail($sformatf("rd_gray %b after a reset edge", rd_gray_now));
    end else if ($isunknown(rd_gray_now)) begin
      fail("rd_gray unknown");
    end else if (rd_gray_now != rd_gray_before && !rd_flush_edge) begin
      gray_steps++;
      if (ones(rd_gray_now ^ rd_gray_before) != 1 || from_gray(rd_gray_now) != from_gray(rd_gray_before) + 4'd1)
        fail($sformatf("rd_gray %b after %b", rd_gray_now, rd_gray_before));
    end
    rd_gray_before = rd_gray_now;
  end

  task automatic write_words(int number, int percent);
    write_percent = percent;
    write_left = number;
    wait (write_left == 0);
    @(posedge wr_clk);
    @(negedge wr_clk);
  endtask

  task automatic settle();
    repeat (4)
      @(posedge wr_clk);
    repeat (8)
      @(posedge rd_clk);
  endtask

  task automatic drain();
    int quiet = 0;
    ready_percent = 100;
    while (quiet < 16) begin
      @(posedge rd_clk);
      quiet = rd_valid ? 0 : quiet + 1;
    end
    settle();
  endtask

  // both sides reset together, as by the core reset, with the lane receiver silent
  int pointer_count = 0;

  task automatic core_reset();
    write_left = 0;
    @(negedge wr_clk);
    wr_rst = 1'b1;
    @(negedge rd_clk);
    rd_rst = 1'b1;
    #(RESET_LENGTH);
    @(negedge rd_clk);
    rd_rst = 1'b0;
    @(negedge wr_clk);
    wr_rst = 1'b0;
    pointer_count = 0;
  endtask

  // words of one stretch that were never taken, with a check of each drop against the reader's progress
  int segment_first = 0;
  int segment_taken = 0;
  int segment_overflows = 0;
  int drops_seen = 0;
  int fills_seen = 0;

  task automatic begin_segment();
    segment_first = next_seq;
    segment_taken = taken;
    segment_overflows = overflows;
  endtask

  task automatic end_segment(string name, bit drops_allowed);
    int accepted = 0;
    int dropped = 0;
    for (int seq = segment_first; seq < next_seq; seq++) begin
      if (taken_flag[seq]) begin
        accepted++;
        // at most the presented word and the 8 entries
        if (accepted - (taken_at[seq] - segment_taken) > ENTRIES + 1)
          fail($sformatf("%s: word %0d accepted with %0d words not yet taken", name, seq, accepted - (taken_at[seq] - segment_taken) - 1));
      end else begin
        dropped++;
        if (!drops_allowed)
          fail($sformatf("%s: word %0d lost", name, seq));
        else if (accepted - (taken_before[seq] - segment_taken) < ENTRIES)
          fail($sformatf("%s: word %0d dropped with %0d words accepted and not taken two lane cycles before", name, seq, accepted - (taken_before[seq] - segment_taken)));
      end
    end
    if (overflows - segment_overflows != dropped)
      fail($sformatf("%s: %0d overflow events for %0d dropped words", name, overflows - segment_overflows, dropped));
    drops_seen += dropped;
    pointer_count += accepted;
  endtask

  // fill to full with the reader stalled and its pointer at the given position
  task automatic fill_round(int position);
    int lead = ((position - 1 - pointer_count) % 16 + 16) % 16;
    int presented;
    int burst;
    int overflows_before;
    int taken_start;
    ready_percent = 100;
    if (lead > 0) begin
      begin_segment();
      write_words(lead, 100);
      drain();
      end_segment("lead", 1'b0);
    end

    // one word presented and held
    ready_percent = 0;
    repeat (3)
      @(posedge rd_clk);
    presented = next_seq;
    write_words(1, 100);
    wait (rd_valid === 1'b1);
    settle();
    taken_start = taken;

    // then a burst in consecutive lane cycles, of which exactly 8 fit
    burst = next_seq;
    overflows_before = overflows;
    write_words(ENTRIES + 3, 100);
    settle();
    fills_seen++;
    if (overflows - overflows_before != 3)
      fail($sformatf("pointer %0d: %0d overflow events for a burst of %0d into %0d free entries", position, overflows - overflows_before, ENTRIES + 3, ENTRIES));
    if (rd_fill !== 4'(ENTRIES))
      fail($sformatf("pointer %0d: rd_fill %0d when full", position, rd_fill));
    if (rd_valid !== 1'b1 || rd_word !== word_of(presented) || taken != taken_start)
      fail($sformatf("pointer %0d: presented word not held while stalled", position));

    // every word of the fill comes out once and in order, and the 3 dropped never
    drain();
    if (!taken_flag[presented])
      fail($sformatf("pointer %0d: presented word %0d lost", position, presented));
    for (int seq = burst; seq < burst + ENTRIES + 3; seq++)
      if (taken_flag[seq] != (seq < burst + ENTRIES))
        fail($sformatf("pointer %0d: burst word %0d %s", position, seq - burst, taken_flag[seq] ? "taken, should have been dropped" : "lost"));
    if (taken - taken_start != ENTRIES + 1)
      fail($sformatf("pointer %0d: %0d words taken after the fill", position, taken - taken_start));
    drops_seen += 3;
    pointer_count += 1 + ENTRIES;
  endtask

  task automatic fill_sweep();
    for (int position = 0; position < 16; position++)
      fill_round(position);
  endtask

  // the reader stalls in stretches while the lane writes
  task automatic stream(int number, int percent);
    begin_segment();
    write_percent = percent;
    write_left = number;
    while (write_left > 0) begin
      case ($urandom_range(0, 5))
        0: ready_percent = 0;
        1: ready_percent = 20;
        2: ready_percent = 50;
        default: ready_percent = 100;
      endcase
      repeat ($urandom_range(4, 40))
        @(posedge wr_clk);
    end
    @(posedge wr_clk);
    drain();
    end_segment("stream", 1'b1);
  endtask

  // a lane reset: the receiver stops, the core side flushes with words held, and the lane
  // writes again from the first lane cycle after the flush
  task automatic lane_flush(int held);
    int flushed_from;
    int overflows_before;
    ready_percent = 0;
    repeat (3)
      @(posedge rd_clk);
    flushed_from = next_seq;
    write_words(held, 100);
    settle();
    overflows_before = overflows;

    repeat (2)
      @(posedge rd_clk);
    @(negedge rd_clk);
    rd_flush = 1'b1;
    ready_percent = 50;
    #(RESET_LENGTH);
    @(negedge rd_clk);
    rd_flush = 1'b0;
    ready_percent = 100;
    // the write pointer runs on through the flush
    pointer_count += held;

    begin_segment();
    write_words(40, 90);
    drain();
    end_segment("after lane flush", 1'b0);
    if (overflows != overflows_before)
      fail("overflow events from a lane flush");
  endtask

  // a core reset with the buffer full and an odd number of overflows behind it
  task automatic reset_when_full();
    int overflows_before;
    ready_percent = 0;
    repeat (3)
      @(posedge rd_clk);
    write_words(1, 100);
    wait (rd_valid === 1'b1);
    settle();
    write_words(ENTRIES + 3, 100);
    settle();
    drops_seen += 3;
    overflows_before = overflows;
    core_reset();
    ready_percent = 100;
    begin_segment();
    write_words(40, 100);
    drain();
    end_segment("after core reset", 1'b0);
    if (overflows != overflows_before)
      fail("overflow events after a core reset");
  endtask

  // lane 390.625 MHz and at +100 ppm against the 1.0625 GHz core, then the two at similar rates
  realtime setup_write [4] = '{2.56, 2.559744, 2.56, 2.559744};
  realtime setup_read [4] = '{0.941176, 0.941176, 2.50, 2.55};

  initial begin
    #(1.0e6);
    fail("time limit reached");
    $fatal(1, "elastic_buffer bench hung");
  end

  initial begin
    for (int setup = 0; setup < 4; setup++) begin
      wr_period = setup_write[setup];
      rd_period = setup_read[setup];
      rd_shift = 0.37 * setup;
      core_reset();

      // the first access in the first cycle after the reset
      begin_segment();
      write_words(20, 100);
      drain();
      end_segment("after reset", 1'b0);

      fill_sweep();
      stream(1500, 100);
      stream(500, 70);
      lane_flush(5);
      fill_sweep();
      reset_when_full();
      fill_sweep();
      stream(500, 100);
      $display("write %0.4f ns, read %0.4f ns: %0d words written, %0d taken, %0d dropped, %0d overflow events, %0d errors so far",
               wr_period, rd_period, next_seq, taken, drops_seen, overflows, errors);
    end

    if (gray_steps == 0 || fills_seen != 4 * 48)
      fail($sformatf("%0d Gray steps and %0d fills seen", gray_steps, fills_seen));
    if (errors == 0)
      $display("UNIT elastic_buffer PASS (%0d fills to full, %0d Gray steps)", fills_seen, gray_steps);
    else
      $display("UNIT elastic_buffer FAIL (%0d errors)", errors);
    if (errors != 0)
      $fatal(1, "elastic_buffer bench failed");
    $finish;
  end

endmodule
