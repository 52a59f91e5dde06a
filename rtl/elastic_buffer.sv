module elastic_buffer
  import ulc_pkg::*;
(
  input  logic wr_clk,
  input  logic wr_rst,
  input  logic test_enable,
  input  logic wr_valid,
  input  lane_word_t wr_word,

  input  logic rd_clk,
  input  logic rd_rst,
  input  logic rd_flush,
  output logic rd_valid,
  output lane_word_t rd_word,
  input  logic rd_ready,
  output logic [3:0] rd_fill,
  output logic overflow_event
);

  function automatic logic [3:0] to_gray(logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  lane_word_t [7:0] entries;
  logic [3:0] wr_pointer;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_sync;
  logic full;
  logic write;
  logic overflow_toggle;
  logic [3:0] rd_pointer;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_sync;
  logic [3:0] wr_pointer_sync;
  logic empty;
  logic load;
  logic word_clock;

  // write side
  bit_sync u_rd_gray_sync [3:0] (
    .clk(wr_clk),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  assign full = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
  assign write = wr_valid & !full & !wr_rst;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_pointer <= '0;
      wr_gray <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write) begin
        wr_pointer <= wr_pointer + 4'd1;
        wr_gray <= to_gray(wr_pointer + 4'd1);
      end
      if (wr_valid & full)
        overflow_toggle <= !overflow_toggle;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_clock;
    lane_word_t entry;

    clock_gate u_gate (
      .clk(wr_clk),
      .enable(write & (wr_pointer[2:0] == 3'(i))),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= wr_word;
    end

    assign entries[i] = entry;
  end

  // read side
  bit_sync u_wr_gray_sync [3:0] (
    .clk(rd_clk),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

  assign wr_pointer_sync = from_gray(wr_gray_sync);
  assign empty = rd_gray == wr_gray_sync;
  assign load = !empty & (!rd_valid | rd_ready) & !rd_flush & !rd_rst;

  // a lane reset empties the buffer by taking over the write pointer,
  // which keeps running through it
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
      rd_fill <= '0;
    end else begin
      if (rd_flush) begin
        rd_pointer <= wr_pointer_sync;
        rd_gray <= wr_gray_sync;
        rd_valid <= 1'b0;
      end else if (load) begin
        rd_pointer <= rd_pointer + 4'd1;
        rd_gray <= to_gray(rd_pointer + 4'd1);
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
      rd_fill <= wr_pointer_sync - rd_pointer;
    end
  end

  clock_gate u_word_gate (
    .clk(rd_clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    rd_word <= entries[rd_pointer[2:0]];
  end

  // overflow toggle into the read side
  logic overflow_sync;
  logic overflow_seen;

  bit_sync u_overflow_sync (
    .clk(rd_clk),
    .d(overflow_toggle),
    .q(overflow_sync)
  );

  always_ff @(posedge rd_clk) begin
    overflow_seen <= overflow_sync;
    overflow_event <= (overflow_sync ^ overflow_seen) & !rd_rst;
  end

endmodule
