module lane_rx
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [63:0] rxd,
  input  logic [7:0] rxc,
  output logic word_valid,
  output lane_word_t word
);

  localparam logic [7:0] CHAR_START = 8'hFB;
  localparam logic [7:0] CHAR_TERMINATE = 8'hFD;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;
  localparam logic [7:0] MAX_WORDS = 8'(MAX_FRAME_BYTES / 8);
  localparam logic [7:0] MIN_WORDS = 8'(64 / 8);

  // residue seen after the zero bytes that fill the terminate word
  function automatic logic [8*32-1:0] fill_residues();
    logic [8*32-1:0] table_out;
    logic [31:0] state;
    for (int count = 0; count < 8; count++) begin
      state = RESIDUE;
      for (int position = 0; position < 8 * (8 - count); position++) begin
        if (state[0])
          state = (state >> 1) ^ POLYNOMIAL;
        else
          state = state >> 1;
      end
      table_out[32*count +: 32] = state;
    end
    return table_out;
  endfunction

  localparam logic [8*32-1:0] FILL_RESIDUE = fill_residues();

  logic [63:0] port_data;
  logic [7:0] port_control;
  logic in_frame;
  logic first_word;
  logic [31:0] crc;
  logic [7:0] word_count;

  // port registers
  always_ff @(posedge clk) begin
    port_data <= rxd;
    port_control <= rxc;
  end

  // delineation
  logic [7:0] frame_byte;
  logic [7:0] terminate;
  logic [3:0] byte_count;
  logic start_word;
  logic has_control;
  logic ends_terminate;
  logic too_long;
  logic last;

  for (genvar i = 0; i < 8; i++) begin : g_byte
    assign frame_byte[i] = ~|port_control[i:0];
    assign terminate[i] = port_control[i] & (port_data[8*i +: 8] == CHAR_TERMINATE);
  end

  always_comb begin
    byte_count = '0;
    for (int i = 0; i < 8; i++)
      byte_count = byte_count + 4'(frame_byte[i]);
  end

  assign start_word = port_control[0] & (port_data[7:0] == CHAR_START);
  assign has_control = |port_control;
  assign ends_terminate = |(terminate & {frame_byte[6:0], 1'b1});
  assign too_long = (word_count == MAX_WORDS) & frame_byte[0];
  assign last = has_control | too_long;

  // crc over the frame bytes, zeros after the terminate
  logic [63:0] crc_data;
  logic [31:0] crc_next;
  logic crc_good;

  always_comb begin
    for (int i = 0; i < 8; i++)
      crc_data[8*i +: 8] = port_data[8*i +: 8] & {8{frame_byte[i]}};
  end

  crc32_update u_crc (
    .crc_in(crc),
    .data(crc_data),
    .crc_out(crc_next)
  );

  assign crc_good = crc_next == FILL_RESIDUE[32*byte_count[2:0] +: 32];

  // frame state
  logic frame_clock;

  clock_gate u_frame_gate (
    .clk(clk),
    .enable(start_word | in_frame),
    .test_enable(test_enable),
    .gated_clk(frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    if (start_word) begin
      crc <= '1;
      word_count <= '0;
    end else begin
      crc <= crc_next;
      word_count <= word_count + 8'd1;
    end
  end

  // a start word is taken even in the last reset cycle, so that a frame whose
  // start arrives as the synchronized reset releases is received whole
  always_ff @(posedge clk) begin
    first_word <= start_word;
    if (rst)
      in_frame <= start_word;
    else
      in_frame <= start_word | (in_frame & !last);
  end

  // elastic buffer word
  assign word_valid = in_frame & !rst;

  always_comb begin
    word.data = port_data;
    word.start = first_word;
    word.last = last;
    word.bytes = byte_count;
    word.error = 1'b0;
    if (too_long | (has_control & !ends_terminate)) begin
      word.bytes = '0;
      word.error = 1'b1;
    end else if (has_control) begin
      word.error = (word_count < MIN_WORDS) | !crc_good;
    end
  end

endmodule
