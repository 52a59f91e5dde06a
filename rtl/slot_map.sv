module slot_map
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic set_valid,
  input  logic set_free,
  input  logic [7:0] set_slot,
  input  logic read_valid,
  input  logic [7:0] read_slot,

  input  logic clear_valid,
  input  logic [7:0] clear_first,
  input  logic [7:0] clear_limit,

  input  logic [7:0] lookup_slot,
  output logic lookup_occupied,
  output logic [8:0] free_slots
);

  localparam int GROUPS = SLOTS / 16;

  // slots from first up to but not including limit, modulo 256, built from 16-slot groups
  function automatic logic [SLOTS-1:0] slot_range(logic [7:0] first, logic [7:0] limit);
    logic [15:0] from_first;
    logic [15:0] below_limit;
    logic [15:0] between;
    logic [GROUPS-1:0] whole;
    logic [GROUPS-1:0] use_from;
    logic [GROUPS-1:0] use_below;
    logic [GROUPS-1:0] use_between;
    logic same_group;
    logic wrapped;
    logic [SLOTS-1:0] mask;

    for (int b = 0; b < 16; b++) begin
      from_first[b] = 4'(b) >= first[3:0];
      below_limit[b] = 4'(b) < limit[3:0];
      between[b] = from_first[b] & below_limit[b];
    end

    same_group = first[7:4] == limit[7:4];
    wrapped = first[3:0] > limit[3:0];
    for (int g = 0; g < GROUPS; g++) begin
      logic at_first;
      logic at_limit;
      logic after_first;
      logic before_limit;

      at_first = 4'(g) == first[7:4];
      at_limit = 4'(g) == limit[7:4];
      after_first = 4'(g) > first[7:4];
      before_limit = 4'(g) < limit[7:4];
      if (same_group) begin
        whole[g] = wrapped & !at_first;
        use_from[g] = wrapped & at_first;
        use_below[g] = wrapped & at_first;
        use_between[g] = !wrapped & at_first;
      end else begin
        whole[g] = (first[7:4] < limit[7:4]) ? (after_first & before_limit) : (after_first | before_limit);
        use_from[g] = at_first;
        use_below[g] = at_limit;
        use_between[g] = 1'b0;
      end
    end

    for (int slot = 0; slot < SLOTS; slot++)
      mask[slot] = whole[slot/16] | (use_from[slot/16] & from_first[slot%16]) | (use_below[slot/16] & below_limit[slot%16]) | (use_between[slot/16] & between[slot%16]);
    return mask;
  endfunction

  function automatic logic [SLOTS-1:0] slot_decode(logic [7:0] slot);
    logic [15:0] group_hit;
    logic [15:0] bit_hit;
    logic [SLOTS-1:0] hit;
    for (int k = 0; k < 16; k++) begin
      group_hit[k] = 4'(k) == slot[7:4];
      bit_hit[k] = 4'(k) == slot[3:0];
    end
    for (int i = 0; i < SLOTS; i++)
      hit[i] = group_hit[i/16] & bit_hit[i%16];
    return hit;
  endfunction

  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0] range_clear;
  logic [SLOTS-1:0] read_clear;
  logic [SLOTS-1:0] slot_set;
  logic [7:0] clear_count;

  assign range_clear = clear_valid ? slot_range(clear_first, clear_limit) : '0;
  assign read_clear = read_valid ? slot_decode(read_slot) : '0;
  assign slot_set = set_valid ? slot_decode(set_slot) : '0;
  assign clear_count = clear_valid ? clear_limit - clear_first : '0;

  // a set wins over a clear of the same slot in the same cycle, and is counted only for a slot that was free
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
      free_slots <= 9'(SLOTS);
    end else begin
      occupied <= (occupied & ~(range_clear | read_clear)) | slot_set;
      free_slots <= free_slots + 9'(clear_count) + 9'(read_valid) - 9'(set_valid & set_free);
    end
  end

  assign lookup_occupied = occupied[lookup_slot];

endmodule
