module merge
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [7:0] st_frame,
  input  logic [LANES-1:0] lane_enable,
  input  logic [LANES-1:0] lane_reset,
  input  logic [GAIN_ENTRIES-1:0][LANES-1:0] gain_mask,

  input  logic [LANES-1:0] head_valid,
  input  tag_t [LANES-1:0] head_tag,
  input  logic [LANES-1:0] head_expired,
  input  logic [LANES-1:0][8:0] free_slots,
  input  logic [LANES-1:0][4:0] free_tags,
  input  logic [LANES-1:0] progress_valid,
  input  key_t [LANES-1:0] progress_key,
  output logic [LANES-1:0] pop_valid,
  output logic [LANES-1:0][7:0] pop_slot,
  output logic [LANES-1:0] pop_drop,
  output logic last_key_valid,
  output key_t last_key,

  output logic desc_valid,
  input  logic desc_ready,
  output tag_t desc_tag,
  output logic [LANES-1:0] desc_lanes,
  output logic [LANES-1:0][7:0] desc_first_slot,

  output logic [LANES-1:0] late_event,
  output logic [LANES-1:0] mismatch_event,
  output logic expiry_event,
  output logic cut_event
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  function automatic int pair_index(int low, int high);
    int index;
    index = 0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j > i && (i < low || (i == low && j < high)))
          index++;
      end
    end
    return index;
  endfunction

  function automatic logic frame_stale(logic [7:0] now, logic [7:0] frame);
    logic [7:0] behind;
    behind = now - frame;
    return behind[7] ? behind[6:0] < 7'd125 : behind[6:0] > 7'd5;
  endfunction

  // pairwise order, equality and agreement of the heads
  logic [PAIRS-1:0] high_smaller;
  logic [PAIRS-1:0] same_key;
  logic [PAIRS-1:0] same_fields;
  logic [LANES-1:0] live;
  logic [LANES-1:0] head_off;
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] partner;
  logic [LANES-1:0] head_late;
  logic [LANES-1:0][LANES-1:0] head_reached;
  tag_t candidate_tag;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j > i) begin
          high_smaller[pair_index(i, j)] = key_less(head_tag[j].key, head_tag[i].key);
          same_key[pair_index(i, j)] = head_tag[i].key == head_tag[j].key;
          same_fields[pair_index(i, j)] = (head_tag[i].prb_count == head_tag[j].prb_count)
                                          & (head_tag[i].section_id == head_tag[j].section_id)
                                          & (head_tag[i].filter_index == head_tag[j].filter_index);
        end
      end
    end

    // only the heads of enabled lanes take part; a disabled lane's head is dropped
    live = head_valid & lane_enable;
    head_off = head_valid & ~lane_enable;

    // smallest head, the lowest lane among equal keys
    for (int i = 0; i < LANES; i++) begin
      candidate[i] = live[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i)
          candidate[i] = candidate[i] & (!live[j] | high_smaller[pair_index(j, i)]);
        else if (j > i)
          candidate[i] = candidate[i] & (!live[j] | !high_smaller[pair_index(i, j)]);
      end
    end

    for (int i = 0; i < LANES; i++) begin
      partner[i] = candidate[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i)
          partner[i] = partner[i] | (candidate[j] & same_key[pair_index(j, i)]);
        else if (j > i)
          partner[i] = partner[i] | (candidate[j] & same_key[pair_index(i, j)]);
      end
      partner[i] = partner[i] & live[i];
      head_late[i] = live[i] & last_key_valid & !key_less(last_key, head_tag[i].key);
    end

    // progress of each lane against every other head, so that the decide cone needs no key compare
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++)
        head_reached[i][j] = (j != i) & progress_valid[i] & !key_less(progress_key[i], head_tag[j].key);
    end

    candidate_tag = '0;
    for (int i = 0; i < LANES; i++) begin
      if (candidate[i])
        candidate_tag = candidate_tag | head_tag[i];
    end
  end

  // compare registers
  logic sample_valid;
  logic [LANES-1:0] sample_candidate;
  tag_t sample_tag;
  logic [LANES-1:0] sample_partner;
  logic [LANES-1:0] sample_late;
  logic [LANES-1:0] sample_off;
  logic [PAIRS-1:0] sample_same_fields;
  logic [LANES-1:0][7:0] sample_first_slot;
  logic [LANES-1:0] sample_expired;
  logic [LANES-1:0] sample_active;
  logic [LANES-1:0] sample_no_tags;
  logic [LANES-1:0] sample_below_cut;
  logic [LANES-1:0] sample_below_head_cut;
  logic [LANES-1:0][LANES-1:0] sample_reached;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_candidate <= '0;
      sample_partner <= '0;
      sample_late <= '0;
      sample_off <= '0;
      sample_expired <= '0;
      sample_active <= '0;
      sample_no_tags <= '0;
      sample_below_cut <= '0;
      sample_below_head_cut <= '0;
      sample_reached <= '0;
    end else begin
      sample_valid <= |candidate;
      sample_candidate <= candidate;
      sample_partner <= partner;
      sample_late <= head_late;
      sample_off <= head_off;
      sample_expired <= head_expired;
      sample_active <= lane_enable & ~lane_reset;
      for (int i = 0; i < LANES; i++) begin
        sample_no_tags[i] <= free_tags[i] == '0;
        sample_below_cut[i] <= free_slots[i] < 9'(CUT_SLOTS);
        sample_below_head_cut[i] <= free_slots[i] < 9'(CUT_SLOTS_HEAD);
      end
      sample_reached <= head_reached;
    end
  end

  always_ff @(posedge clk) begin
    sample_tag <= candidate_tag;
    sample_same_fields <= same_fields;
    for (int i = 0; i < LANES; i++)
      sample_first_slot[i] <= head_tag[i].first_slot;
  end

  // decide
  logic [1:0] settle;
  logic [LANES-1:0] lane_mask;
  logic [LANES-1:0] progress_reached;
  logic [LANES-1:0] waiting;
  logic [LANES-1:0] mismatch;
  logic [LANES-1:0] cut_lane;
  logic decide;
  logic drop_late;
  logic drop_off;
  logic expired;
  logic cut;
  logic descriptor_free;
  logic emit;

  // a decision that popped leaves stale samples for the next two cycles
  assign decide = sample_valid & (settle == '0);
  assign drop_late = decide & (|sample_late);
  // disabled lanes' heads are dropped uncounted in any cycle whose samples are fresh
  assign drop_off = (settle == '0) & (|sample_off);
  assign lane_mask = gain_mask[sample_tag.entry];
  assign descriptor_free = !desc_valid | desc_ready;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic agrees;

      progress_reached[i] = |(sample_reached[i] & sample_candidate);
      waiting[i] = sample_active[i] & lane_mask[i] & !sample_partner[i] & !progress_reached[i];
      // a partner's slots start to free on emission, so it is held to the lower threshold
      cut_lane[i] = sample_active[i] & (sample_no_tags[i] | (sample_partner[i] ? sample_below_head_cut[i] : sample_below_cut[i]));

      agrees = sample_candidate[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i)
          agrees = agrees | (sample_candidate[j] & sample_same_fields[pair_index(j, i)]);
        else if (j > i)
          agrees = agrees | (sample_candidate[j] & sample_same_fields[pair_index(i, j)]);
      end
      mismatch[i] = sample_partner[i] & !agrees;
    end
  end

  assign expired = |(sample_partner & sample_expired);
  assign cut = |cut_lane;
  assign emit = decide & !(|sample_late) & descriptor_free & (!(|waiting) | expired | cut);

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
      pop_valid <= '0;
      pop_drop <= '0;
      late_event <= '0;
      mismatch_event <= '0;
      expiry_event <= 1'b0;
      cut_event <= 1'b0;
    end else begin
      settle <= {settle[0], drop_late | emit | drop_off};
      pop_valid <= (drop_late ? sample_late : (emit ? sample_partner : '0)) | (drop_off ? sample_off : '0);
      pop_drop <= (drop_late ? sample_late : mismatch) | sample_off;
      late_event <= drop_late ? sample_late : '0;
      mismatch_event <= emit ? mismatch : '0;
      expiry_event <= emit & (|waiting) & expired;
      cut_event <= emit & (|waiting) & !expired & cut;
    end
  end

  always_ff @(posedge clk) begin
    pop_slot <= sample_first_slot;
  end

  // last emitted key, forgotten once st_time has moved more than five frames past it
  logic emit_clk;

  clock_gate u_emit_gate (
    .clk(clk),
    .enable(emit | rst),
    .test_enable(test_enable),
    .gated_clk(emit_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      last_key_valid <= 1'b0;
    else
      last_key_valid <= emit | (last_key_valid & !frame_stale(st_frame, last_key.frame));
  end

  always_ff @(posedge emit_clk) begin
    last_key <= sample_tag.key;
    desc_tag <= sample_tag;
    desc_lanes <= sample_partner & ~mismatch;
    desc_first_slot <= sample_first_slot;
  end

  // descriptor for the reader
  always_ff @(posedge clk) begin
    if (rst)
      desc_valid <= 1'b0;
    else
      desc_valid <= emit | (desc_valid & !desc_ready);
  end

endmodule
