module crc32_update (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // parallel form from the bit-serial register run on each unit input,
  // byte 0 first and lsb first, row r in bits 96r+95:96r over {data, crc_in}
  function automatic logic [32*96-1:0] parallel_form();
    logic [32*96-1:0] rows;
    logic [95:0] unit;
    logic [31:0] state;
    logic feedback;
    rows = '0;
    for (int column = 0; column < 96; column++) begin
      unit = 96'(1) << column;
      state = unit[31:0];
      for (int position = 0; position < 64; position++) begin
        feedback = state[0] ^ unit[32 + position];
        state = state >> 1;
        if (feedback)
          state = state ^ POLYNOMIAL;
      end
      for (int row = 0; row < 32; row++)
        rows[96*row + column] = state[row];
    end
    return rows;
  endfunction

  localparam logic [32*96-1:0] ROWS = parallel_form();

  for (genvar row = 0; row < 32; row++) begin : g_row
    assign crc_out[row] = ^(ROWS[96*row +: 96] & {data, crc_in});
  end

endmodule
