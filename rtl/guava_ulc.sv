module guava_ulc
  import ulc_pkg::*;
(
  input  logic core_clk,
  input  logic rx_clk0,
  input  logic rx_clk1,
  input  logic rx_clk2,
  input  logic rx_clk3,

  input  logic [63:0] lane0_rxd,
  input  logic [7:0] lane0_rxc,
  input  logic [63:0] lane1_rxd,
  input  logic [7:0] lane1_rxc,
  input  logic [63:0] lane2_rxd,
  input  logic [7:0] lane2_rxc,
  input  logic [63:0] lane3_rxd,
  input  logic [7:0] lane3_rxc,

  output logic [127:0] m_axis_tdata,
  output logic [15:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  input  logic [23:0] st_time,

  input  logic core_rst_n,
  input  logic rx0_rst_n,
  input  logic rx1_rst_n,
  input  logic rx2_rst_n,
  input  logic rx3_rst_n,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic test_enable;
  logic core_rst;
  logic [7:0] st_frame;

  logic [LANES-1:0] rx_clk;
  logic [LANES-1:0] rx_rst_n;
  logic [LANES-1:0][63:0] lane_rxd;
  logic [LANES-1:0][7:0] lane_rxc;

  assign test_enable = scan_en | test_mode;

  // chains are stitched after placement
  assign scan_out = '0;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};
  assign lane_rxd = {lane3_rxd, lane2_rxd, lane1_rxd, lane0_rxd};
  assign lane_rxc = {lane3_rxc, lane2_rxc, lane1_rxc, lane0_rxc};

  reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_out(core_rst)
  );

  // symbol time port register
  always_ff @(posedge core_clk) begin
    st_frame <= st_time[23:16];
  end

  // configuration and status
  logic [LANES-1:0] lane_enable;
  logic [11:0] window;
  logic [47:0] out_dst_mac;
  logic [47:0] out_src_mac;
  logic [GAIN_ENTRIES-1:0] gain_valid;
  logic [GAIN_ENTRIES-1:0][15:0] gain_eaxc;
  logic [GAIN_ENTRIES-1:0][LANES-1:0] gain_mask;
  logic [GAIN_ENTRIES-1:0][LANES-1:0][11:0] gain;

  // per lane
  logic [LANES-1:0] lane_rst_core;
  logic [LANES-1:0] msg_valid;
  cfg_message_t [LANES-1:0] msg;
  logic [LANES-1:0] msg_done;
  logic [LANES-1:0] frame_ok_event;
  logic [LANES-1:0] fcs_error_event;
  logic [LANES-1:0] format_drop_event;
  logic [LANES-1:0] config_drop_event;
  logic [LANES-1:0] other_frame_event;
  logic [LANES-1:0] eaxc_miss_event;
  logic [LANES-1:0] rob_late_event;
  logic [LANES-1:0] rob_overflow_event;
  logic [LANES-1:0][3:0] eb_fill;
  logic [LANES-1:0] eb_overflow_event;

  logic [LANES-1:0] head_valid;
  tag_t [LANES-1:0] head_tag;
  logic [LANES-1:0] head_expired;
  logic [LANES-1:0][8:0] free_slots;
  logic [LANES-1:0][4:0] free_tags;
  logic [LANES-1:0] progress_valid;
  key_t [LANES-1:0] progress_key;
  logic [LANES-1:0] pop_valid;
  logic [LANES-1:0][7:0] pop_slot;
  logic [LANES-1:0] pop_drop;
  logic last_key_valid;
  key_t last_key;

  logic [LANES-1:0] read_valid;
  logic [LANES-1:0][7:0] read_slot;
  logic [LANES-1:0][PRB_BITS-1:0] read_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic rx_rst;
    logic rx_core_rst;
    logic rx_lane_rst;
    logic word_valid;
    lane_word_t word;
    logic eb_valid;
    lane_word_t eb_word;
    logic eb_ready;

    logic wr_frame_start;
    logic wr_section_start;
    logic wr_valid;
    logic [PRB_BITS-1:0] wr_prb;
    logic wr_ready;
    logic wr_section_end;
    logic [7:0] section_first_slot;
    logic section_overflow;
    logic frame_abort;
    logic commit_valid;
    tag_t commit_tag;
    logic commit_ready;

    reset_sync u_rx_rst_sync (
      .clk(rx_clk[lane]),
      .rst_n_in(rx_rst_n[lane]),
      .test_mode(test_mode),
      .rst_out(rx_lane_rst)
    );

    reset_sync u_rx_core_rst_sync (
      .clk(rx_clk[lane]),
      .rst_n_in(core_rst_n),
      .test_mode(test_mode),
      .rst_out(rx_core_rst)
    );

    assign rx_rst = rx_lane_rst | rx_core_rst;

    // lane reset seen by the running core, both edges synchronous
    logic lane_rst_n_core;

    bit_sync u_lane_rst_core (
      .clk(core_clk),
      .d(rx_rst_n[lane]),
      .q(lane_rst_n_core)
    );

    assign lane_rst_core[lane] = !lane_rst_n_core | core_rst;

    lane_rx u_lane_rx (
      .clk(rx_clk[lane]),
      .rst(rx_rst),
      .test_enable(test_enable),
      .rxd(lane_rxd[lane]),
      .rxc(lane_rxc[lane]),
      .word_valid(word_valid),
      .word(word)
    );

    elastic_buffer u_eb (
      .wr_clk(rx_clk[lane]),
      .wr_rst(rx_core_rst),
      .test_enable(test_enable),
      .wr_valid(word_valid),
      .wr_word(word),
      .rd_clk(core_clk),
      .rd_rst(core_rst),
      .rd_flush(lane_rst_core[lane]),
      .rd_valid(eb_valid),
      .rd_word(eb_word),
      .rd_ready(eb_ready),
      .rd_fill(eb_fill[lane]),
      .overflow_event(eb_overflow_event[lane])
    );

    parser u_parser (
      .clk(core_clk),
      .rst(core_rst),
      .lane_rst(lane_rst_core[lane]),
      .test_enable(test_enable),
      .eb_valid(eb_valid),
      .eb_word(eb_word),
      .eb_ready(eb_ready),
      .st_frame(st_frame),
      .gain_valid(gain_valid),
      .gain_eaxc(gain_eaxc),
      .wr_frame_start(wr_frame_start),
      .wr_section_start(wr_section_start),
      .wr_valid(wr_valid),
      .wr_prb(wr_prb),
      .wr_ready(wr_ready),
      .wr_section_end(wr_section_end),
      .section_first_slot(section_first_slot),
      .section_overflow(section_overflow),
      .frame_abort(frame_abort),
      .commit_valid(commit_valid),
      .commit_tag(commit_tag),
      .commit_ready(commit_ready),
      .msg_valid(msg_valid[lane]),
      .msg(msg[lane]),
      .msg_done(msg_done[lane]),
      .frame_ok_event(frame_ok_event[lane]),
      .fcs_error_event(fcs_error_event[lane]),
      .format_drop_event(format_drop_event[lane]),
      .config_drop_event(config_drop_event[lane]),
      .other_frame_event(other_frame_event[lane]),
      .eaxc_miss_event(eaxc_miss_event[lane])
    );

    reorder_buffer u_rob (
      .clk(core_clk),
      .rst(core_rst),
      .test_enable(test_enable),
      .st_frame(st_frame),
      .window(window),
      .wr_frame_start(wr_frame_start),
      .wr_section_start(wr_section_start),
      .wr_valid(wr_valid),
      .wr_prb(wr_prb),
      .wr_ready(wr_ready),
      .wr_section_end(wr_section_end),
      .section_first_slot(section_first_slot),
      .section_overflow(section_overflow),
      .frame_abort(frame_abort),
      .commit_valid(commit_valid),
      .commit_tag(commit_tag),
      .commit_ready(commit_ready),
      .last_key_valid(last_key_valid),
      .last_key(last_key),
      .head_valid(head_valid[lane]),
      .head_tag(head_tag[lane]),
      .head_expired(head_expired[lane]),
      .free_slots(free_slots[lane]),
      .free_tags(free_tags[lane]),
      .progress_valid(progress_valid[lane]),
      .progress_key(progress_key[lane]),
      .pop_valid(pop_valid[lane]),
      .pop_slot(pop_slot[lane]),
      .pop_drop(pop_drop[lane]),
      .read_valid(read_valid[lane]),
      .read_slot(read_slot[lane]),
      .read_data(read_data[lane]),
      .late_event(rob_late_event[lane]),
      .overflow_event(rob_overflow_event[lane])
    );
  end

  // merge and read
  logic desc_valid;
  logic desc_ready;
  tag_t desc_tag;
  logic [LANES-1:0] desc_lanes;
  logic [LANES-1:0][7:0] desc_first_slot;
  logic [LANES-1:0] merge_late_event;
  logic [LANES-1:0] mismatch_event;
  logic expiry_event;
  logic cut_event;

  merge u_merge (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(test_enable),
    .st_frame(st_frame),
    .lane_enable(lane_enable),
    .lane_reset(lane_rst_core),
    .gain_mask(gain_mask),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_expired(head_expired),
    .free_slots(free_slots),
    .free_tags(free_tags),
    .progress_valid(progress_valid),
    .progress_key(progress_key),
    .pop_valid(pop_valid),
    .pop_slot(pop_slot),
    .pop_drop(pop_drop),
    .last_key_valid(last_key_valid),
    .last_key(last_key),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_tag(desc_tag),
    .desc_lanes(desc_lanes),
    .desc_first_slot(desc_first_slot),
    .late_event(merge_late_event),
    .mismatch_event(mismatch_event),
    .expiry_event(expiry_event),
    .cut_event(cut_event)
  );

  logic prb_valid;
  logic [LANES-1:0] prb_lanes;
  logic [3:0] prb_entry;
  logic prb_first;
  logic prb_last;
  logic hdr_valid;
  logic hdr_ready;
  tag_t hdr_tag;
  logic credit_return;

  reader u_reader (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(test_enable),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_tag(desc_tag),
    .desc_lanes(desc_lanes),
    .desc_first_slot(desc_first_slot),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .prb_valid(prb_valid),
    .prb_lanes(prb_lanes),
    .prb_entry(prb_entry),
    .prb_first(prb_first),
    .prb_last(prb_last),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_tag(hdr_tag),
    .credit_return(credit_return)
  );

  // combine and output
  logic combined_valid;
  logic [PRB_BITS-1:0] combined_prb;
  logic combined_last;

  combine u_combine (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(test_enable),
    .in_valid(prb_valid),
    .in_lanes(prb_lanes),
    .in_entry(prb_entry),
    .in_first(prb_first),
    .in_last(prb_last),
    .in_data(read_data),
    .gain(gain),
    .out_valid(combined_valid),
    .out_prb(combined_prb),
    .out_last(combined_last)
  );

  logic ans_valid;
  logic ans_ready;
  cfg_answer_t ans;
  logic section_event;
  logic prb_event;

  egress u_egress (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(test_enable),
    .out_dst_mac(out_dst_mac),
    .out_src_mac(out_src_mac),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_tag(hdr_tag),
    .prb_valid(combined_valid),
    .prb_data(combined_prb),
    .prb_last(combined_last),
    .credit_return(credit_return),
    .ans_valid(ans_valid),
    .ans_ready(ans_ready),
    .ans(ans),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .section_event(section_event),
    .prb_event(prb_event)
  );

  control u_control (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(test_enable),
    .msg_valid(msg_valid),
    .msg(msg),
    .msg_done(msg_done),
    .ans_valid(ans_valid),
    .ans_ready(ans_ready),
    .ans(ans),
    .lane_enable(lane_enable),
    .window(window),
    .out_dst_mac(out_dst_mac),
    .out_src_mac(out_src_mac),
    .gain_valid(gain_valid),
    .gain_eaxc(gain_eaxc),
    .gain_mask(gain_mask),
    .gain(gain),
    .frame_ok_event(frame_ok_event),
    .fcs_error_event(fcs_error_event),
    .format_drop_event(format_drop_event),
    .config_drop_event(config_drop_event),
    .other_frame_event(other_frame_event),
    .eaxc_miss_event(eaxc_miss_event),
    .rob_late_event(rob_late_event),
    .rob_overflow_event(rob_overflow_event),
    .merge_late_event(merge_late_event),
    .mismatch_event(mismatch_event),
    .expiry_event(expiry_event),
    .cut_event(cut_event),
    .section_event(section_event),
    .prb_event(prb_event),
    .eb_fill(eb_fill),
    .eb_overflow_event(eb_overflow_event)
  );

endmodule
