module combine_lockstep_tb
  import ulc_pkg::*;
;
  logic clk = 0;
  logic rst;
  logic test_enable;
  logic in_valid;
  logic [LANES-1:0] in_lanes;
  logic [3:0] in_entry;
  logic in_first;
  logic in_last;
  logic [LANES-1:0][PRB_BITS-1:0] in_data;
  logic [GAIN_ENTRIES-1:0][LANES-1:0][11:0] gain;

  logic frozen_valid, new_valid, frozen_last, new_last;
  logic [PRB_BITS-1:0] frozen_prb, new_prb;

  combine_frozen u_frozen (.clk, .rst, .test_enable, .in_valid, .in_lanes, .in_entry, .in_first, .in_last, .in_data, .gain,
    .out_valid(frozen_valid), .out_prb(frozen_prb), .out_last(frozen_last));
  combine u_new (.clk, .rst, .test_enable, .in_valid, .in_lanes, .in_entry, .in_first, .in_last, .in_data, .gain,
    .out_valid(new_valid), .out_prb(new_prb), .out_last(new_last));

  always #1 clk = ~clk;

  function automatic logic [8:0] mantissa(int mode);
    int pick = $urandom_range(0, 9);
    if (mode == 0)
      return 9'($urandom);
    case (pick)
      0: return 9'h100;
      1: return 9'h0FF;
      2: return 9'h000;
      3: return 9'h1FF;
      4: return 9'($signed($urandom_range(0, 8)) - 4);
      default: return 9'($urandom);
    endcase
  endfunction

  function automatic logic [3:0] exponent(int mode);
    if (mode == 0 || $urandom_range(0, 3) != 0)
      return 4'($urandom);
    return $urandom_range(0, 1) ? 4'd15 : 4'($urandom_range(0, 2));
  endfunction

  function automatic logic [PRB_BITS-1:0] random_prb(int mode);
    logic [PRB_BITS-1:0] prb;
    prb[3:0] = exponent(mode);
    for (int index = 0; index < 24; index++)
      prb[4 + 9*index +: 9] = mantissa(mode);
    return prb;
  endfunction

  longint cycles;
  longint valids;
  longint compared;
  longint mismatches;
  longint prb_skipped;
  longint reset_differences;
  longint resets;
  bit prb_defined;
  longint exponent_seen [16];
  longint saturated;
  int break_hold;
  int seed;
  int since;
  int hold_mode;
  int density;
  int data_mode;
  int gain_mode;
  logic [LANES-1:0] held_lanes;
  logic [LANES-1:0][3:0] held_exponent;
  logic [LANES-1:0][PRB_BITS-1:0] held_data;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("break_hold=%d", break_hold))
      break_hold = 0;
    void'($urandom(seed));
    compared = 0;
    mismatches = 0;
    saturated = 0;
    for (int e = 0; e < 16; e++)
      exponent_seen[e] = 0;
    prb_skipped = 0;
    reset_differences = 0;
    resets = 0;
    prb_defined = 0;
    valids = 0;
    since = 100;
    test_enable = 0;
    rst = 1;
    in_valid = 0;
    in_lanes = '0;
    in_entry = '0;
    in_first = 0;
    in_last = 0;
    in_data = '0;
    gain = '0;
    density = 50;
    hold_mode = 0;
    data_mode = 1;
    gain_mode = 1;

    for (longint cycle = 0; cycle < cycles; cycle++) begin
      // stimulus, changed half a period away from the rising edge
      @(negedge clk);

      // compare outputs settled after the last rising edge
      // out_prb is loaded during reset with whatever the pipeline holds, so it is compared from the
      // first out_valid after a reset on
      if (rst)
        prb_defined = 0;
      else if (frozen_valid)
        prb_defined = 1;
      if (!prb_defined && frozen_prb !== new_prb)
        reset_differences++;
      if (frozen_valid) begin
        exponent_seen[frozen_prb[3:0]]++;
        for (int index = 0; index < 24; index++)
          if (frozen_prb[4 + 9*index +: 9] == 9'h0FF || frozen_prb[4 + 9*index +: 9] == 9'h100)
            saturated++;
      end
      if (cycle > 2) begin
        compared++;
        if (!prb_defined)
          prb_skipped++;
        if (frozen_valid !== new_valid || frozen_last !== new_last || (prb_defined && frozen_prb !== new_prb)) begin
          mismatches++;
          if (mismatches <= 10)
            $display("mismatch at cycle %0d: valid %b/%b last %b/%b prb %h / %h", cycle, frozen_valid, new_valid, frozen_last, new_last, frozen_prb, new_prb);
        end
      end

      if ($urandom_range(0, 20000) == 0) begin
        density = $urandom_range(0, 3) == 0 ? 100 : $urandom_range(5, 100);
        hold_mode = $urandom_range(0, 1);
        data_mode = $urandom_range(0, 1);
        gain_mode = $urandom_range(0, 2);
      end

      if (cycle >= 8 && !rst && $urandom_range(0, 50000) == 0) begin
        resets++;
        rst = 1;
      end else begin
        rst = (cycle < 8) || (rst && $urandom_range(0, 3) != 0);
      end
      in_entry = 4'($urandom);
      in_first = $urandom_range(0, 3) == 0;
      in_last = $urandom_range(0, 3) == 0;
      if (gain_mode == 0 || $urandom_range(0, 500) == 0) begin
        for (int entry = 0; entry < GAIN_ENTRIES; entry++)
          for (int lane = 0; lane < LANES; lane++)
            gain[entry][lane] = gain_mode == 2 && $urandom_range(0, 1) ? ($urandom_range(0, 1) ? 12'hFFF : 12'h000) : 12'($urandom);
      end

      since++;
      in_valid = !rst && since >= 4 && $urandom_range(1, 100) <= density;
      if (rst)
        since = 100;

      if (in_valid) begin
        valids++;
        since = 0;
        in_lanes = $urandom_range(0, 7) == 0 ? 4'($urandom) : 4'($urandom_range(1, 15));
        for (int lane = 0; lane < LANES; lane++)
          held_data[lane] = random_prb(data_mode);
        held_lanes = in_lanes;
        in_data = held_data;
        for (int lane = 0; lane < LANES; lane++)
          held_exponent[lane] = in_data[lane][3:0];
      end else begin
        in_lanes = 4'($urandom);
        // partner lanes hold the whole prb for three more cycles, or only the exponent for one
        if (since <= 3 && hold_mode == 1) begin
          in_data = held_data;
        end else begin
          for (int lane = 0; lane < LANES; lane++)
            in_data[lane] = random_prb(data_mode);
          if (since == 1) begin
            for (int lane = 0; lane < LANES; lane++)
              if (held_lanes[lane] && !(break_hold != 0 && $urandom_range(0, 1) == 0))
                in_data[lane][3:0] = held_exponent[lane];
          end
        end
      end
    end
    $display("cycles %0d, prbs in %0d, cycles compared %0d, resets %0d, out_prb skipped after reset %0d (differing %0d), mismatches %0d", cycles, valids, compared, resets, prb_skipped, reset_differences, mismatches);
    $display("output exponents %p, saturated mantissas %0d", exponent_seen, saturated);
    if (mismatches == 0 && compared > 0)
      $display("EQUIVALENCE PASS");
    else
      $display("EQUIVALENCE FAIL");
    $finish;
  end
endmodule
