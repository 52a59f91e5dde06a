`timescale 1ns/1ps

module counter_bank_tb;

  localparam int COUNTERS = 37;
  localparam int EVENT_BITS = 3;
  localparam int INDEX_BITS = $clog2(COUNTERS);
  localparam int MAX_EVENTS = 4;
  localparam realtime HALF = 0.4705;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [COUNTERS-1:0][EVENT_BITS-1:0] events = '0;
  logic [COUNTERS-1:0] clear = '0;
  logic read = 1'b0;
  logic [INDEX_BITS-1:0] read_index = '0;
  logic [31:0] read_value;

  counter_bank #(
    .COUNTERS(COUNTERS),
    .EVENT_BITS(EVENT_BITS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .events(events),
    .clear(clear),
    .read(read),
    .read_index(read_index),
    .read_value(read_value)
  );

  always #(HALF) clk = !clk;

  // reference counts, 32 bits that wrap
  logic [31:0] count [COUNTERS];
  logic [31:0] expected_value;
  logic [INDEX_BITS-1:0] expected_index;
  logic read_pending = 1'b0;
  logic [1:0] recent_reads = '0;

  int errors = 0;
  int reads_checked = 0;
  int clears = 0;
  int clears_after_wrap = 0;
  int low_wraps = 0;
  int resets = 0;
  int full_wraps = 0;
  int cycle = 0;

  // event rate of each counter, in events a cycle
  int rate_low [COUNTERS];
  int rate_high [COUNTERS];
  int clear_per_mille = 0;
  int read_percent = 0;

  task automatic check_read();
    if (!read_pending)
      return;
    reads_checked++;
    if (read_value !== expected_value) begin
      errors++;
      if (errors <= 20)
        $display("error in cycle %0d: counter %0d read %h, expected %h", cycle, expected_index, read_value, expected_value);
      if (errors >= 1000) begin
        $display("UNIT counter_bank FAIL (%0d errors, stopped)", errors);
        $fatal(1, "counter_bank bench failed");
      end
    end
  endtask

  // one cycle: check the read of the cycle before, then drive this cycle's inputs and
  // move the reference past the coming rising edge
  task automatic step(logic reset, int event_limit);
    @(negedge clk);
    check_read();
    cycle++;

    rst = reset;
    for (int index = 0; index < COUNTERS; index++) begin
      int amount = $urandom_range(rate_low[index], rate_high[index]);
      if (amount > event_limit)
        amount = event_limit;
      events[index] = EVENT_BITS'(amount);
      clear[index] = !reset && $urandom_range(0, 999) < clear_per_mille;
    end

    // a clear right after a low part wrapped, while its carry waits for the high part
    if (!reset && $urandom_range(0, 99) < 20) begin
      int index = $urandom_range(0, COUNTERS - 1);
      if (count[index][8:0] < 9'(4 * MAX_EVENTS) && count[index] >= 32'd512)
        clear[index] = 1'b1;
    end

    // at most two reads in three cycles
    read = !reset && recent_reads != 2'b11 && $urandom_range(0, 99) < read_percent;
    if (read) begin
      read_index = INDEX_BITS'($urandom_range(0, COUNTERS - 1));
      // reads of counters that have just wrapped their low nine bits or been cleared
      if ($urandom_range(0, 1) == 0) begin
        for (int index = 0; index < COUNTERS; index++)
          if (clear[index] || (count[index][8:0] < 9'(4 * MAX_EVENTS) && count[index] >= 32'd512))
            read_index = INDEX_BITS'(index);
      end
    end
    recent_reads = {recent_reads[0], read};

    read_pending = read;
    expected_index = read_index;
    expected_value = count[read_index];

    for (int index = 0; index < COUNTERS; index++) begin
      if (reset) begin
        count[index] = '0;
      end else if (clear[index]) begin
        clears++;
        if (count[index][8:0] < 9'(4 * MAX_EVENTS) && count[index] >= 32'd512)
          clears_after_wrap++;
        count[index] = 32'(events[index]);
      end else begin
        if ({1'b0, count[index][8:0]} + 10'(events[index]) >= 10'd512)
          low_wraps++;
        if (count[index] + 32'(events[index]) < count[index])
          full_wraps++;
        count[index] = count[index] + 32'(events[index]);
      end
    end
  endtask

  task automatic set_rates(int low, int high);
    for (int index = 0; index < COUNTERS; index++) begin
      rate_low[index] = low;
      rate_high[index] = high;
    end
  endtask

  task automatic cycles(int number);
    repeat (number)
      step(1'b0, MAX_EVENTS);
  endtask

  task automatic reset_cycles(int number);
    resets++;
    repeat (number)
      step(1'b1, MAX_EVENTS);
  endtask

  // every counter read once, with no events
  task automatic read_all();
    set_rates(0, 0);
    clear_per_mille = 0;
    read_percent = 0;
    for (int index = 0; index < COUNTERS; index++) begin
      @(negedge clk);
      check_read();
      cycle++;
      read = 1'b1;
      read_index = INDEX_BITS'(index);
      clear = '0;
      events = '0;
      read_pending = 1'b1;
      expected_index = read_index;
      expected_value = count[index];
      @(negedge clk);
      check_read();
      cycle++;
      read = 1'b0;
      read_pending = 1'b0;
    end
    recent_reads = 2'b10;
  endtask

  initial begin
    set_rates(0, 0);
    reset_cycles(3);

    // counters read as zero after the reset, from the first cycle on
    read_percent = 100;
    cycles(40);
    read_all();

    // mixed rates, clears and reads
    for (int index = 0; index < COUNTERS; index++) begin
      case (index % 4)
        0: begin rate_low[index] = 4; rate_high[index] = 4; end
        1: begin rate_low[index] = 0; rate_high[index] = 4; end
        2: begin rate_low[index] = 0; rate_high[index] = 2; end
        default: begin rate_low[index] = 0; rate_high[index] = 1; end
      endcase
    end
    clear_per_mille = 1;
    read_percent = 70;
    cycles(12000);
    read_all();

    // reset in mid-count, then reads from the first cycle after it
    for (int round = 0; round < 10; round++) begin
      set_rates(0, 4);
      clear_per_mille = 2;
      read_percent = 60;
      cycles($urandom_range(200, 800));
      reset_cycles($urandom_range(1, 3));
      read_percent = 100;
      cycles(3);
    end
    read_all();

    // wrap at 2^32: counting there would take 2^30 cycles, so the high parts of some counters are
    // preset through the hierarchy once every counter has been visited with nothing pending
    set_rates(0, 0);
    clear_per_mille = 0;
    read_percent = 0;
    cycles(200);
    @(negedge clk);
    dut.g_counter[0].high_count = 23'h7FFFFF;
    dut.g_counter[5].high_count = 23'h7FFFFE;
    dut.g_counter[36].high_count = 23'h7FFFFF;
    count[0] = {23'h7FFFFF, count[0][8:0]};
    count[5] = {23'h7FFFFE, count[5][8:0]};
    count[36] = {23'h7FFFFF, count[36][8:0]};
    set_rates(0, 0);
    rate_low[0] = 4; rate_high[0] = 4;
    rate_low[5] = 3; rate_high[5] = 4;
    rate_low[36] = 1; rate_high[36] = 4;
    read_percent = 66;
    cycles(600);
    read_all();

    if (full_wraps < 3) begin
      errors++;
      $display("error: only %0d counters wrapped at 2^32", full_wraps);
    end

    $display("%0d cycles, %0d reads checked, %0d low part wraps, %0d clears (%0d with a carry waiting), %0d resets, %0d wraps at 2^32",
             cycle, reads_checked, low_wraps, clears, clears_after_wrap, resets, full_wraps);
    if (errors == 0 && reads_checked > 0)
      $display("UNIT counter_bank PASS");
    else
      $display("UNIT counter_bank FAIL (%0d errors)", errors);
    if (errors != 0)
      $fatal(1, "counter_bank bench failed");
    $finish;
  end

endmodule
