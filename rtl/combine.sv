module combine
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic in_valid,
  input  logic [LANES-1:0] in_lanes,
  input  logic [3:0] in_entry,
  input  logic in_first,
  input  logic in_last,
  input  logic [LANES-1:0][PRB_BITS-1:0] in_data,
  input  logic [GAIN_ENTRIES-1:0][LANES-1:0][11:0] gain,

  output logic out_valid,
  output logic [PRB_BITS-1:0] out_prb,
  output logic out_last
);

  localparam int MANTISSAS = 24;
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = MANTISSAS / GROUPS;
  localparam int GROUP_BITS = GROUP_SIZE * 9;
  localparam int PRODUCT_BITS = 22;
  localparam int SUM_BITS = 38;
  localparam int DIFF_BITS = 18;
  localparam int KEPT_BITS = 25;

  // a sum as the rounding stage needs it: sign, e = 15 overflow, bits 34:10, sticky of bits 9:0
  typedef struct packed {
    logic sign;
    logic overflow;
    logic [KEPT_BITS-1:0] value;
    logic sticky;
  } kept_sum_t;

  // stage flags
  logic [7:1] stage_valid;
  logic [7:1] stage_last;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[6:1], in_valid};
  end

  always_ff @(posedge clk) begin
    stage_last <= {stage_last[6:1], in_last};
  end

  // in_data is read in the in_valid cycle and the three after it, so in_valid must not return sooner
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(in_valid & (|stage_valid[3:1])));
  end

  // section gains and their triples, taken with the first PRB
  logic [LANES-1:0][11:0] entry_gain;
  logic [LANES-1:0][13:0] entry_triple;
  logic [LANES-1:0][11:0] section_gain;
  logic [LANES-1:0][13:0] section_triple;

  always_comb begin
    entry_gain = '0;
    for (int entry = 0; entry < GAIN_ENTRIES; entry++)
      entry_gain = entry_gain | ({(LANES*12){in_entry == 4'(entry)}} & gain[entry]);
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      entry_triple[lane] = 14'(entry_gain[lane]) + {1'b0, entry_gain[lane], 1'b0};
  end

  // partner lanes for the later groups
  logic [LANES-1:0] partners;

  always_ff @(posedge clk) begin
    if (in_valid)
      partners <= in_lanes;
  end

  // lane exponents in both polarities: bit 0 shifts the products and is taken with in_data, bits
  // 3:1 shift them again a stage later and are taken a cycle after in_valid, so that a PRB that
  // follows 4 cycles later cannot replace them early
  logic [LANES-1:0] fine_shift;
  logic [LANES-1:0] fine_keep;
  logic [LANES-1:0][3:1] coarse_shift;
  logic [LANES-1:0][3:1] coarse_keep;

  // one group of six mantissas of every lane a cycle, taken straight from the read data; lanes
  // outside the partner set give zero
  logic [LANES-1:0][GROUPS-1:0] group_select;
  logic [LANES-1:0][GROUP_BITS-1:0] operands;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_select[lane] = {stage_valid[3:1] & {3{partners[lane]}}, in_valid & in_lanes[lane]};
      operands[lane] = '0;
      for (int group = 0; group < GROUPS; group++)
        operands[lane] = operands[lane] | ({GROUP_BITS{group_select[lane][group]}} & in_data[lane][4 + group*GROUP_BITS +: GROUP_BITS]);
    end
  end

  // booth digits
  logic [LANES-1:0][GROUP_SIZE-1:0][2:0][4:0] next_digits;
  logic digit_clk;
  logic [LANES-1:0][GROUP_SIZE-1:0][2:0][4:0] digits;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_encoder_lane
    for (genvar index = 0; index < GROUP_SIZE; index++) begin : g_encoder
      booth_encoder u_encoder (
        .mantissa(operands[lane][9*index +: 9]),
        .digits(next_digits[lane][index])
      );
    end
  end

  clock_gate u_digit_gate (
    .clk(clk),
    .enable(in_valid | (|stage_valid[3:1]) | rst),
    .test_enable(test_enable),
    .gated_clk(digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    digits <= next_digits;
  end

  // products, shifted by lane exponent bit 0
  logic [LANES-1:0][GROUP_SIZE-1:0][20:0] raw_products;
  logic [LANES-1:0][GROUP_SIZE-1:0][PRODUCT_BITS-1:0] next_products;
  logic product_clk;
  logic [LANES-1:0][GROUP_SIZE-1:0][PRODUCT_BITS-1:0] products;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_multiplier_lane
    for (genvar index = 0; index < GROUP_SIZE; index++) begin : g_multiplier
      booth_multiplier u_multiplier (
        .digits(digits[lane][index]),
        .gain(section_gain[lane]),
        .gain_triple(section_triple[lane]),
        .product(raw_products[lane][index])
      );
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < GROUP_SIZE; index++)
        next_products[lane][index] = ({PRODUCT_BITS{fine_shift[lane]}} & {raw_products[lane][index], 1'b0}) | ({PRODUCT_BITS{fine_keep[lane]}} & PRODUCT_BITS'(signed'(raw_products[lane][index])));
    end
  end

  // The gains and the exponent bit 0 are held on the product clock, with load enables, and not on
  // gates of their own. Their small branches were clocked up to 30 ps after the products that they
  // launch into. The extra product loads in in_valid cycles repeat the value that a PRB in stage 4
  // loads at the same edge, or go unread.
  clock_gate u_product_gate (
    .clk(clk),
    .enable(in_valid | (|stage_valid[4:1]) | rst),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    if ((in_valid & in_first) | rst) begin
      section_gain <= entry_gain;
      section_triple <= entry_triple;
    end
    if (in_valid | rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fine_shift[lane] <= in_data[lane][0];
        fine_keep[lane] <= ~in_data[lane][0];
      end
    end
    products <= next_products;
  end

  // products shifted by lane exponent bits 3:1 and summed over the lanes
  function automatic logic [2*SUM_BITS-1:0] compress(logic [SUM_BITS-1:0] a, logic [SUM_BITS-1:0] b, logic [SUM_BITS-1:0] c);
    logic [SUM_BITS-1:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  logic [GROUP_SIZE-1:0][SUM_BITS-1:0] sums;

  always_comb begin
    for (int index = 0; index < GROUP_SIZE; index++) begin
      logic [LANES-1:0][SUM_BITS-1:0] row;
      logic [1:0][SUM_BITS-1:0] first;
      logic [1:0][SUM_BITS-1:0] second;

      for (int lane = 0; lane < LANES; lane++) begin
        row[lane] = SUM_BITS'(signed'(products[lane][index]));
        for (int k = 1; k < 4; k++)
          row[lane] = ({SUM_BITS{coarse_shift[lane][k]}} & (row[lane] << (1 << k))) | ({SUM_BITS{coarse_keep[lane][k]}} & row[lane]);
      end
      {first[1], first[0]} = compress(row[0], row[1], row[2]);
      {second[1], second[0]} = compress(first[0], first[1], row[3]);
      sums[index] = second[0] + second[1];
    end
  end

  // sign-bit differences; bit j - 19 of a difference is set when sum bits j and j + 1 differ, and
  // the output exponent is the highest such j above 18, less 18, at most 15
  logic [GROUP_SIZE-1:0][DIFF_BITS-1:0] differences;
  kept_sum_t [GROUP_SIZE-1:0] kept;
  logic [DIFF_BITS-1:0] group_differences;

  always_comb begin
    group_differences = '0;
    for (int index = 0; index < GROUP_SIZE; index++) begin
      differences[index] = sums[index][SUM_BITS-1:20] ^ sums[index][SUM_BITS-2:19];
      kept[index].sign = sums[index][SUM_BITS-1];
      kept[index].overflow = |differences[index][DIFF_BITS-1:DIFF_BITS-3];
      kept[index].value = sums[index][34:10];
      kept[index].sticky = |sums[index][9:0];
      group_differences = group_differences | differences[index];
    end
  end

  // sign-bit differences of all 24 sums; the latest group is registered alone and ORed into the
  // others a cycle later, which keeps that OR out of the sum stage
  logic difference_clk;
  logic [DIFF_BITS-1:0] latest_differences;
  logic [DIFF_BITS-1:0] seen_differences;

  // Exponent bits 3:1 are held on the difference clock, with a load enable, so that the sum stage
  // starts and ends on one branch. The extra difference loads in stage 1 cycles repeat the value
  // that a PRB in stage 5 loads at the same edge, or are replaced before they are read.
  clock_gate u_difference_gate (
    .clk(clk),
    .enable((|stage_valid[5:1]) | rst),
    .test_enable(test_enable),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    if (stage_valid[1] | rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        coarse_shift[lane] <= in_data[lane][3:1];
        coarse_keep[lane] <= ~in_data[lane][3:1];
      end
    end
    latest_differences <= group_differences;
    if (stage_valid[3])
      seen_differences <= latest_differences;
    else
      seen_differences <= latest_differences | seen_differences;
  end

  // sums kept by group until the exponent is known
  kept_sum_t [GROUPS-1:0][GROUP_SIZE-1:0] bank;

  for (genvar group = 0; group < GROUPS; group++) begin : g_bank
    logic bank_clk;
    kept_sum_t [GROUP_SIZE-1:0] stored;

    clock_gate u_bank_gate (
      .clk(clk),
      .enable(stage_valid[2+group] | rst),
      .test_enable(test_enable),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      stored <= kept;
    end

    assign bank[group] = stored;
  end

  // shift, round half away from zero, saturate; the shifted value keeps one bit below the result,
  // and a half rounds up except on a negative sum with nothing below that bit
  function automatic logic [8:0] round_sum(kept_sum_t sum, logic [3:0] amount, logic [3:0] stay, logic [15:1] below);
    logic [KEPT_BITS-1:0] level;
    logic sticky;
    logic carry;
    logic [8:0] rounded;

    level = sum.value;
    for (int k = 3; k >= 0; k--)
      level = ({KEPT_BITS{amount[k]}} & (level >> (1 << k))) | ({KEPT_BITS{stay[k]}} & level);
    sticky = sum.sticky;
    for (int k = 1; k < 16; k++)
      sticky = sticky | (sum.value[k-1] & below[k]);
    carry = level[0] & (sticky | ~sum.sign);
    rounded = level[9:1] + 9'(carry);
    if (sum.overflow)
      return sum.sign ? 9'h100 : 9'h0FF;
    if (rounded[8] & ~level[9])
      return 9'h0FF;
    return rounded;
  endfunction

  // exponent as a thermometer (bit k set when e >= k) and in binary
  logic [15:1] thermometer;
  logic [16:0] bounded;
  logic [3:0] exponent;
  logic output_clk;
  logic [PRB_BITS-1:0] next_prb;

  always_comb begin
    for (int k = 1; k < 16; k++)
      thermometer[k] = |((seen_differences | latest_differences) >> (k - 1));
  end

  assign bounded = {1'b0, thermometer, 1'b1};

  always_comb begin
    exponent = '0;
    for (int k = 0; k < 16; k++)
      exponent = exponent | ({4{bounded[k] & ~bounded[k+1]}} & 4'(k));
  end

  always_comb begin
    next_prb[3:0] = exponent;
    for (int group = 0; group < GROUPS; group++) begin
      for (int index = 0; index < GROUP_SIZE; index++)
        next_prb[4 + 9*(GROUP_SIZE*group + index) +: 9] = round_sum(bank[group][index], exponent, ~exponent, thermometer);
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(stage_valid[6] | rst),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_prb <= next_prb;
  end

  assign out_valid = stage_valid[7];
  assign out_last = stage_last[7];

endmodule
