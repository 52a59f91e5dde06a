module booth_encoder (
  input  logic [8:0] mantissa,
  output logic [2:0][4:0] digits
);

  logic [9:0] padded;

  assign padded = {mantissa, 1'b0};

  // radix-8 digits of the signed mantissa: bit 4 is the sign, bits 3:0 a one-hot magnitude of 1 to
  // 4, and a zero digit has neither
  always_comb begin
    for (int digit = 0; digit < 3; digit++) begin
      logic negative;
      logic [2:0] folded;

      negative = padded[3*digit+3];
      folded = padded[3*digit +: 3] ^ {3{negative}};
      digits[digit][0] = ~folded[2] & (folded[1] ^ folded[0]);
      digits[digit][1] = (~folded[2] & folded[1] & folded[0]) | (folded[2] & ~folded[1] & ~folded[0]);
      digits[digit][2] = folded[2] & (folded[1] ^ folded[0]);
      digits[digit][3] = folded[2] & folded[1] & folded[0];
      digits[digit][4] = negative & (folded != 3'b000);
    end
  end

endmodule
