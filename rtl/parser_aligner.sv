module parser_aligner (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic clear,
  input  logic append,
  input  logic skip,
  input  logic [63:0] word,
  input  logic take_step,
  input  logic take_prb,
  output logic [4:0] fill,
  output logic [223:0] head
);

  // every field boundary of a message is even, so the buffer holds 16-bit units. With 17 of
  // them a PRB of 14 can always complete once the parser stops taking words above a fill of 13.
  localparam int UNITS = 17;
  localparam int STEP_UNITS = 3;
  localparam int PRB_UNITS = 14;

  logic [16*UNITS-1:0] units;
  logic [16*UNITS-1:0] shifted;
  logic [16*UNITS-1:0] units_next;
  logic [4:0] base;
  logic [1:0] rotation;
  logic [127:0] doubled;
  logic [63:0] rotated;
  logic units_clk;

  // removal from the head
  always_comb begin
    base = fill;
    shifted = units;
    if (take_prb) begin
      base = fill - 5'(PRB_UNITS);
      shifted = units >> (16 * PRB_UNITS);
    end else if (take_step) begin
      base = fill - 5'(STEP_UNITS);
      shifted = units >> (16 * STEP_UNITS);
    end
  end

  // a skipped word brings only units 2 and 3
  assign rotation = {skip, 1'b0} - base[1:0];
  assign doubled = {word, word};
  assign rotated = doubled[16*rotation +: 64];

  // units at and above the fill take the rotated word, the rest of them is never read
  always_comb begin
    for (int i = 0; i < UNITS; i++) begin
      if (5'(i) >= base)
        units_next[16*i +: 16] = rotated[16*(i%4) +: 16];
      else
        units_next[16*i +: 16] = shifted[16*i +: 16];
    end
  end

  clock_gate u_units_gate (
    .clk(clk),
    .enable(append | take_step | take_prb | rst),
    .test_enable(test_enable),
    .gated_clk(units_clk)
  );

  always_ff @(posedge units_clk) begin
    units <= units_next;
  end

  always_ff @(posedge clk) begin
    if (rst | clear)
      fill <= '0;
    else if (append)
      fill <= base + (skip ? 5'd2 : 5'd4);
    else
      fill <= base;
  end

  assign head = units[223:0];

endmodule
