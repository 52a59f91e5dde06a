module counter_bank #(
  parameter int COUNTERS = 37,
  parameter int EVENT_BITS = 3,
  localparam int INDEX_BITS = $clog2(COUNTERS)
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [COUNTERS-1:0][EVENT_BITS-1:0] events,
  input  logic [COUNTERS-1:0] clear,
  input  logic read,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [31:0] read_value
);

  // each counter keeps its own low part and carry flag, and one shared
  // incrementer visits the counters in turn, except in read cycles, to add the
  // carry to the high part. at up to 4 events a cycle a low part wraps at most
  // once in 128 cycles, so reads may take up to two cycles in three.
  localparam int LOW_BITS = 9;
  localparam int HIGH_BITS = 32 - LOW_BITS;

  logic [COUNTERS-1:0][LOW_BITS-1:0] low;
  logic [COUNTERS-1:0][HIGH_BITS-1:0] high;
  logic [COUNTERS-1:0] carry;
  logic [COUNTERS-1:0] cleared;
  logic [INDEX_BITS-1:0] service_index;
  logic [INDEX_BITS-1:0] selected;
  logic [HIGH_BITS-1:0] selected_high;
  logic selected_carry;
  logic update_valid;
  logic [INDEX_BITS-1:0] update_index;
  logic [HIGH_BITS-1:0] update_high;
  logic update_carry;
  logic [HIGH_BITS-1:0] update_sum;
  logic [COUNTERS-1:0] lost;

  // carry service
  always_ff @(posedge clk) begin
    if (rst | (!read & (service_index == INDEX_BITS'(COUNTERS - 1))))
      service_index <= '0;
    else if (!read)
      service_index <= service_index + 1'b1;
  end

  assign selected = read ? read_index : service_index;
  assign selected_high = cleared[selected] ? '0 : high[selected];
  assign selected_carry = carry[selected];

  // the visited high part is registered and written back a cycle later, so that the
  // selection and the incrementer take a cycle each
  always_ff @(posedge clk) begin
    if (rst)
      update_valid <= 1'b0;
    else
      update_valid <= !read & (selected_carry | cleared[selected]);
  end

  always_ff @(posedge clk) begin
    update_index <= service_index;
    update_high <= selected_high;
    update_carry <= selected_carry;
  end

  assign update_sum = update_high + HIGH_BITS'(update_carry);

  // counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic low_clock;
    logic high_clock;
    logic service;
    logic [LOW_BITS:0] low_sum;
    logic [LOW_BITS-1:0] low_count;
    logic [HIGH_BITS-1:0] high_count;

    assign service = !read & (service_index == INDEX_BITS'(i));
    assign low_sum = {1'b0, low[i]} + (LOW_BITS + 1)'(events[i]);

    clock_gate u_low_gate (
      .clk(clk),
      .enable((|events[i]) | clear[i] | rst),
      .test_enable(test_enable),
      .gated_clk(low_clock)
    );

    // a write takes the events of its own cycle
    always_ff @(posedge low_clock) begin
      if (rst)
        low_count <= '0;
      else if (clear[i])
        low_count <= LOW_BITS'(events[i]);
      else
        low_count <= low_sum[LOW_BITS-1:0];
    end

    assign low[i] = low_count;

    // the high part has no reset and reads as zero until its next visit
    clock_gate u_high_gate (
      .clk(clk),
      .enable(update_valid & (update_index == INDEX_BITS'(i))),
      .test_enable(test_enable),
      .gated_clk(high_clock)
    );

    always_ff @(posedge high_clock) begin
      high_count <= update_sum;
    end

    assign high[i] = high_count;

    always_ff @(posedge clk) begin
      if (rst | clear[i]) begin
        carry[i] <= 1'b0;
        cleared[i] <= 1'b1;
      end else begin
        carry[i] <= (carry[i] & !service) | low_sum[LOW_BITS];
        cleared[i] <= cleared[i] & !service;
      end
    end

    assign lost[i] = carry[i] & !service & !clear[i] & low_sum[LOW_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (lost == '0);
  end

  // read port, value in the next cycle; a read right after the visit of its counter takes the
  // high part that is being written back, unless a clear came in the cycle of the visit
  logic [HIGH_BITS-1:0] read_high;
  logic read_carry;
  logic [LOW_BITS-1:0] read_low;

  always_ff @(posedge clk) begin
    if (update_valid & (update_index == read_index) & !cleared[read_index])
      read_high <= update_sum;
    else
      read_high <= selected_high;
    read_carry <= selected_carry;
    read_low <= low[read_index];
  end

  assign read_value = {read_high + HIGH_BITS'(read_carry), read_low};

endmodule
