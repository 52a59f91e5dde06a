module booth_multiplier (
  input  logic [2:0][4:0] digits,
  input  logic [11:0] gain,
  input  logic [13:0] gain_triple,
  output logic [20:0] product
);

  // a negative digit gives the inverted multiple and a negation bit; the top bit of every row is
  // inverted, so the rows are unsigned and each carries an offset of 2^14
  logic [2:0][14:0] rows;
  logic [2:0] negations;

  always_comb begin
    for (int digit = 0; digit < 3; digit++) begin
      logic [13:0] magnitude;

      magnitude = ({14{digits[digit][0]}} & 14'(gain)) | ({14{digits[digit][1]}} & 14'({gain, 1'b0})) | ({14{digits[digit][2]}} & gain_triple) | ({14{digits[digit][3]}} & {gain, 2'b00});
      negations[digit] = digits[digit][4];
      rows[digit] = {~negations[digit], magnitude ^ {14{negations[digit]}}};
    end
  end

  // four rows: the negation bits sit in free low bits, and -(2^14 + 2^17 + 2^20) modulo 2^21
  // removes the row offsets
  localparam logic [20:0] ROW_OFFSET = 21'h0DC000;

  logic [3:0][20:0] aligned;
  logic [20:0] first_sum;
  logic [20:0] first_carry;
  logic [20:0] second_sum;
  logic [20:0] second_carry;

  assign aligned[0] = 21'(rows[0]);
  assign aligned[1] = (21'(rows[1]) << 3) | 21'(negations[0]);
  assign aligned[2] = (21'(rows[2]) << 6) | (21'(negations[1]) << 3);
  assign aligned[3] = ROW_OFFSET | (21'(negations[2]) << 6);

  // carry-save, four rows to two
  assign first_sum = aligned[0] ^ aligned[1] ^ aligned[2];
  assign first_carry = ((aligned[0] & aligned[1]) | (aligned[0] & aligned[2]) | (aligned[1] & aligned[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ aligned[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & aligned[3]) | (first_carry & aligned[3])) << 1;

  assign product = second_sum + second_carry;

endmodule
