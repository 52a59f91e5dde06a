module tag_queue
  import ulc_pkg::*;
#(
  parameter int DEPTH = SECTION_TAGS
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [11:0] window,

  input  logic insert_request,
  input  logic insert_valid,
  input  tag_t insert_tag,

  input  logic pop_valid,
  input  logic [7:0] pop_slot,
  output logic pop_found,
  output logic [7:0] pop_count,

  output logic head_valid,
  output tag_t head_tag,
  output logic head_expired,
  output logic full,
  output logic [4:0] free_tags
);

  typedef enum logic [1:0] {
    KEEP,
    FROM_ABOVE,
    FROM_BELOW,
    FROM_INSERT
  } source_t;

  tag_t [DEPTH-1:0] tags;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0][11:0] age;
  logic [DEPTH-1:0] expired;

  // entries at or below the new key, and the entry to remove
  logic [DEPTH:0] at_or_below;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] removed_at_or_below;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      at_or_below[j] = valid[j] & !key_less(insert_tag.key, tags[j].key);
      match[j] = pop_valid & valid[j] & (tags[j].first_slot == pop_slot);
    end
    at_or_below[DEPTH] = 1'b0;
  end

  for (genvar j = 0; j < DEPTH; j++) begin : g_removed
    assign removed_at_or_below[j] = |match[j:0];
  end

  assign pop_found = |match;

  always_comb begin
    pop_count = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (match[j])
        pop_count = pop_count | tags[j].prb_count;
    end
  end

  // source of each entry after the removal and the insertion of this cycle
  logic [DEPTH-1:0] removed_below;
  logic [DEPTH-1:0] lower_at_or_below;
  source_t [DEPTH-1:0] source;

  assign removed_below = {removed_at_or_below[DEPTH-2:0], 1'b0};
  assign lower_at_or_below = {at_or_below[DEPTH-2:0], 1'b1};

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      if (!insert_valid)
        source[j] = removed_at_or_below[j] ? FROM_ABOVE : KEEP;
      else if (!removed_at_or_below[j])
        source[j] = at_or_below[j] ? KEEP : (lower_at_or_below[j] ? FROM_INSERT : FROM_BELOW);
      else if (removed_below[j])
        source[j] = at_or_below[j+1] ? FROM_ABOVE : (at_or_below[j] ? FROM_INSERT : KEEP);
      else
        source[j] = at_or_below[j+1] ? FROM_ABOVE : (lower_at_or_below[j] ? FROM_INSERT : FROM_BELOW);
    end
  end

  // ages count every cycle and stop at the window
  logic [DEPTH-1:0][11:0] age_step;
  logic [DEPTH-1:0] expired_step;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      age_step[j] = expired[j] ? age[j] : age[j] + 12'd1;
      expired_step[j] = age_step[j] >= window;
    end
  end

  // entries
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    localparam int ABOVE = (j + 1 < DEPTH) ? j + 1 : j;
    localparam int BELOW = (j > 0) ? j - 1 : 0;

    logic above_valid;
    logic entry_enable;
    logic entry_clk;
    tag_t entry_tag;
    tag_t entry_view;

    assign above_valid = (j + 1 < DEPTH) ? valid[ABOVE] : 1'b0;
    // the gate opens on every request and on a pop at or below the entry, so that no key compare
    // reaches its enable, and a kept entry loads its own tag
    assign entry_enable = insert_request | removed_at_or_below[j] | rst;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      case (source[j])
        KEEP: entry_tag <= entry_tag;
        FROM_ABOVE: entry_tag <= tags[ABOVE];
        FROM_BELOW: entry_tag <= tags[BELOW];
        default: entry_tag <= insert_tag;
      endcase
    end

    // the parser passes only 9-bit block floating point sections, so udCompHdr is not stored
    always_comb begin
      entry_view = entry_tag;
      entry_view.ud_comp_hdr = ulc_pkg::UD_COMP_HDR_BFP9;
    end

    assign tags[j] = entry_view;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[j] <= 1'b0;
        age[j] <= '0;
        expired[j] <= 1'b0;
      end else begin
        case (source[j])
          KEEP: begin
            valid[j] <= valid[j];
            age[j] <= age_step[j];
            expired[j] <= expired_step[j];
          end
          FROM_ABOVE: begin
            valid[j] <= above_valid;
            age[j] <= age_step[ABOVE];
            expired[j] <= expired_step[ABOVE];
          end
          FROM_BELOW: begin
            valid[j] <= valid[BELOW];
            age[j] <= age_step[BELOW];
            expired[j] <= expired_step[BELOW];
          end
          default: begin
            valid[j] <= 1'b1;
            age[j] <= '0;
            expired[j] <= window == '0;
          end
        endcase
      end
    end
  end

  // free entries
  always_ff @(posedge clk) begin
    if (rst)
      free_tags <= 5'(DEPTH);
    else
      free_tags <= free_tags + 5'(pop_found) - 5'(insert_valid);
  end

  assign full = free_tags == '0;
  assign head_valid = valid[0];
  assign head_tag = tags[0];
  assign head_expired = expired[0];

endmodule
