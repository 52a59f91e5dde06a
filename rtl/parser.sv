module parser
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic lane_rst,
  input  logic test_enable,

  input  logic eb_valid,
  input  lane_word_t eb_word,
  output logic eb_ready,

  input  logic [7:0] st_frame,
  input  logic [GAIN_ENTRIES-1:0] gain_valid,
  input  logic [GAIN_ENTRIES-1:0][15:0] gain_eaxc,

  output logic wr_frame_start,
  output logic wr_section_start,
  output logic wr_valid,
  output logic [PRB_BITS-1:0] wr_prb,
  input  logic wr_ready,
  output logic wr_section_end,
  input  logic [7:0] section_first_slot,
  input  logic section_overflow,
  output logic frame_abort,
  output logic commit_valid,
  output tag_t commit_tag,
  input  logic commit_ready,

  output logic msg_valid,
  output cfg_message_t msg,
  input  logic msg_done,

  output logic frame_ok_event,
  output logic fcs_error_event,
  output logic format_drop_event,
  output logic config_drop_event,
  output logic other_frame_event,
  output logic eaxc_miss_event
);

  localparam int STEP_UNITS = 3;
  localparam int PRB_UNITS = 14;
  localparam int INTAKE_LIMIT = 13;
  localparam int CONFIG_STEPS = 6;

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    CLASSIFY,
    ORAN,
    SECTION,
    PRB,
    CONFIG,
    DONE,
    COMMIT
  } state_t;

  typedef struct packed {
    logic [11:0] section_id;
    logic rb;
    logic sym_inc;
    logic [9:0] start_prb;
    logic [7:0] prb_count;
    logic [3:0] entry;
  } section_t;

  // big-endian pair of bytes starting at byte index of a lane word
  function automatic logic [15:0] pair_at(logic [63:0] data, int index);
    return {data[8*index +: 8], data[8*index+8 +: 8]};
  endfunction

  state_t state;
  logic [1:0] word_index;
  logic ended;
  logic fcs_bad;
  logic frame_started;
  logic kind_data;
  logic kind_config;
  logic message_bad;
  logic config_free;
  logic prb_write;
  logic [2:0] section_index;
  logic [2:0] config_step;
  logic [2:0] config_last;
  logic [2:0] pending_count;
  logic [7:0] format_pending;
  logic [7:0] eaxc_pending;
  logic [8:0] format_owed;
  logic [8:0] eaxc_owed;

  // word intake
  logic in_parse;
  logic accept;
  logic start_accept;
  logic frame_word;
  logic append;
  logic append_skip;
  logic aligner_clear;
  logic take_step;
  logic take_prb;
  logic [4:0] fill;
  logic [223:0] head;

  // a word is taken only while the registered fill leaves room for four units, so that a
  // PRB removed in the same cycle does not reach eb_ready.
  assign in_parse = (state != IDLE) & (state != COMMIT);
  assign eb_ready = !rst & !lane_rst & ((state == IDLE) | (in_parse & !ended & ((state == DONE) | (fill <= 5'(INTAKE_LIMIT)))));
  assign accept = eb_valid & eb_ready;
  assign start_accept = accept & eb_word.start;
  assign frame_word = accept & !eb_word.start & in_parse;

  // the aligner starts at payload byte 2, which is in word 2 without a VLAN tag and in word 3 with one
  logic vlan;

  assign append_skip = word_index == 2'd2;
  assign append = frame_word & (state != DONE) & ((word_index == 2'd3) | (append_skip & !vlan));
  assign aligner_clear = start_accept | !in_parse | (state == DONE);

  parser_aligner u_aligner (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .clear(aligner_clear),
    .append(append),
    .skip(append_skip),
    .word(eb_word.data),
    .take_step(take_step),
    .take_prb(take_prb),
    .fill(fill),
    .head(head)
  );

  // Ethernet and eCPRI headers, taken from the words at fixed positions
  logic ethertype_ecpri;
  logic inner_ecpri;
  logic revision_ok;
  logic [7:0] ecpri_type;
  logic [15:0] payload_size;
  logic [15:0] pc_id;
  logic [12:0] frame_bytes;
  logic [16:0] message_need;
  logic type_ok;

  always_ff @(posedge clk) begin
    if (start_accept)
      frame_bytes <= 13'(eb_word.bytes);
    else if (frame_word)
      frame_bytes <= frame_bytes + 13'(eb_word.bytes);

    if (frame_word & (word_index == 2'd1)) begin
      vlan <= pair_at(eb_word.data, 4) == ETHERTYPE_VLAN;
      ethertype_ecpri <= pair_at(eb_word.data, 4) == ETHERTYPE_ECPRI;
      revision_ok <= (eb_word.data[55:52] == 4'd1) & !eb_word.data[48];
      ecpri_type <= eb_word.data[63:56];
    end

    if (frame_word & (word_index == 2'd2)) begin
      if (vlan) begin
        inner_ecpri <= pair_at(eb_word.data, 0) == ETHERTYPE_ECPRI;
        revision_ok <= (eb_word.data[23:20] == 4'd1) & !eb_word.data[16];
        ecpri_type <= eb_word.data[31:24];
        payload_size <= pair_at(eb_word.data, 4);
        pc_id <= pair_at(eb_word.data, 6);
      end else begin
        payload_size <= pair_at(eb_word.data, 0);
        pc_id <= pair_at(eb_word.data, 2);
      end
    end

    if (state == CLASSIFY)
      message_need <= {1'b0, payload_size} + (vlan ? 17'd26 : 17'd22);
  end

  assign type_ok = ethertype_ecpri | (vlan & inner_ecpri);

  // gain table lookup, lowest matching entry
  logic [GAIN_ENTRIES-1:0] match;
  logic lookup_hit;
  logic [3:0] lookup_entry;

  always_ff @(posedge clk) begin
    for (int e = 0; e < GAIN_ENTRIES; e++)
      match[e] <= gain_valid[e] & (gain_eaxc[e] == pc_id);
    lookup_hit <= |match;
    for (int e = GAIN_ENTRIES - 1; e >= 0; e--)
      if (match[e])
        lookup_entry <= 4'(e);
  end

  // O-RAN common header
  logic [7:0] frame_id;
  logic [3:0] subframe;
  logic [5:0] slot;
  logic [5:0] symbol;
  logic [3:0] filter_index;
  logic header_ok;
  logic range_ok;
  logic [7:0] frame_offset;

  assign frame_offset = head[31:24] - st_frame + 8'(FRAME_BEHIND);

  // sections
  logic [16:0] payload_left;
  logic [7:0] prb_left;
  logic payload_negative;
  logic payload_empty;
  logic step_ready;
  logic prb_ready;
  logic section_go;
  logic [31:0] section_word;
  section_t section_new;
  logic format_fail;
  logic eaxc_fail;
  logic keep;
  logic [16:0] section_bytes;

  assign payload_negative = payload_left[16];
  assign payload_empty = payload_left == '0;
  assign step_ready = fill >= 5'(STEP_UNITS);
  assign prb_ready = fill >= 5'(PRB_UNITS);

  // a new header waits while the previous section's end is sampled
  assign section_go = (state == SECTION) & !payload_negative & !payload_empty & !wr_section_end & step_ready;

  assign section_word = {head[7:0], head[15:8], head[23:16], head[31:24]};
  assign section_new.section_id = section_word[31:20];
  assign section_new.rb = section_word[19];
  assign section_new.sym_inc = section_word[18];
  assign section_new.start_prb = section_word[17:8];
  assign section_new.prb_count = section_word[7:0];
  assign section_new.entry = lookup_entry;
  assign section_bytes = 17'(section_new.prb_count) * 17'd28 + 17'd6;

  assign format_fail = section_index[2] | (head[39:32] != UD_COMP_HDR_BFP9) | (section_new.prb_count == 8'd0) | !header_ok | !range_ok;
  assign keep = !format_fail & lookup_hit;
  assign eaxc_fail = !format_fail & !lookup_hit;

  assign take_step = (((state == ORAN) | (state == CONFIG)) & step_ready) | section_go;
  assign wr_valid = (state == PRB) & prb_write & !payload_negative & prb_ready & !wr_section_start;
  assign take_prb = prb_write ? (wr_valid & wr_ready) : ((state == PRB) & !payload_negative & prb_ready);

  always_ff @(posedge clk) begin
    if ((state == ORAN) & step_ready) begin
      header_ok <= !head[23] & (head[22:20] == 3'd1);
      filter_index <= head[19:16];
      frame_id <= head[31:24];
      {subframe, slot, symbol} <= {head[39:32], head[47:40]};
      range_ok <= frame_offset < 8'(FRAME_BEHIND + FRAME_AHEAD + 1);
      payload_left <= {1'b0, payload_size} - 17'd8;
    end else if (section_go) begin
      payload_left <= payload_left - section_bytes;
    end

    if (section_go)
      prb_left <= section_new.prb_count;
    else if (take_prb)
      prb_left <= prb_left - 8'd1;
  end

  // exponent and the 24 mantissas after the udCompParam byte, MSB first
  logic [215:0] mantissas;

  always_comb begin
    for (int j = 1; j < 28; j++)
      mantissas[8*(27-j) +: 8] = head[8*j +: 8];
    wr_prb[3:0] = head[3:0];
    for (int k = 0; k < 24; k++)
      wr_prb[4 + 9*k +: 9] = mantissas[207 - 9*k +: 9];
  end

  // held configuration message
  logic [47:0] held_dst_mac;
  logic [15:0] held_src_high;
  logic [31:0] held_src_low;
  logic [15:0] held_payload_size;
  logic [15:0] held_transaction;
  logic [48*CONFIG_STEPS-1:0] step_bytes;
  logic mac_first_clk;
  logic mac_second_clk;
  logic size_clk;

  clock_gate u_mac_first_gate (
    .clk(clk),
    .enable((start_accept & !msg_valid) | rst),
    .test_enable(test_enable),
    .gated_clk(mac_first_clk)
  );

  always_ff @(posedge mac_first_clk) begin
    held_dst_mac <= {pair_at(eb_word.data, 0), pair_at(eb_word.data, 2), pair_at(eb_word.data, 4)};
    held_src_high <= pair_at(eb_word.data, 6);
  end

  clock_gate u_mac_second_gate (
    .clk(clk),
    .enable((frame_word & (word_index == 2'd1) & config_free) | rst),
    .test_enable(test_enable),
    .gated_clk(mac_second_clk)
  );

  always_ff @(posedge mac_second_clk) begin
    held_src_low <= {pair_at(eb_word.data, 0), pair_at(eb_word.data, 2)};
  end

  clock_gate u_size_gate (
    .clk(clk),
    .enable((frame_word & (word_index == 2'd2) & config_free) | rst),
    .test_enable(test_enable),
    .gated_clk(size_clk)
  );

  always_ff @(posedge size_clk) begin
    held_payload_size <= vlan ? pair_at(eb_word.data, 4) : pair_at(eb_word.data, 0);
    held_transaction <= vlan ? pair_at(eb_word.data, 6) : pair_at(eb_word.data, 2);
  end

  for (genvar s = 0; s < CONFIG_STEPS; s++) begin : g_step
    logic step_clk;
    logic [47:0] step_data;

    clock_gate u_gate (
      .clk(clk),
      .enable(((state == CONFIG) & step_ready & config_free & (config_step == 3'(s))) | rst),
      .test_enable(test_enable),
      .gated_clk(step_clk)
    );

    always_ff @(posedge step_clk) begin
      step_data <= head[47:0];
    end

    assign step_bytes[48*s +: 48] = step_data;
  end

  // step bytes run on from payload byte 2, so command k starts at byte 2 + 8k of them
  assign msg.dst_mac = held_dst_mac;
  assign msg.src_mac = {held_src_high, held_src_low};
  assign msg.payload_size = held_payload_size;
  assign msg.transaction = held_transaction;
  assign msg.count = step_bytes[2:0];

  logic [56*CFG_COMMANDS-1:0] commands;

  for (genvar k = 0; k < CFG_COMMANDS; k++) begin : g_command
    localparam int BASE = 8 * (2 + 8*k);

    assign commands[56*k +: 56] = {step_bytes[BASE +: 8], step_bytes[BASE+16 +: 8], step_bytes[BASE+24 +: 8], step_bytes[BASE+32 +: 8], step_bytes[BASE+40 +: 8], step_bytes[BASE+48 +: 8], step_bytes[BASE+56 +: 8]};
  end

  assign msg.commands = commands;

  // the step that holds the last byte of the last command, none for a count out of range
  logic [2:0] last_step;

  always_comb begin
    case (head[7:0])
      8'd1: last_step = 3'd1;
      8'd2: last_step = 3'd2;
      8'd3: last_step = 3'd4;
      8'd4: last_step = 3'd5;
      default: last_step = 3'd0;
    endcase
  end

  logic count_ok;
  logic size_ok;
  logic operations_ok;

  assign count_ok = (step_bytes[7:0] != 8'd0) & (step_bytes[7:0] <= 8'(CFG_COMMANDS));
  assign size_ok = held_payload_size == {10'd0, step_bytes[2:0], 3'd0} + 16'd4;

  always_comb begin
    operations_ok = 1'b1;
    for (int k = 0; k < CFG_COMMANDS; k++)
      if ((3'(k) < step_bytes[2:0]) & (step_bytes[8*(2+8*k) +: 8] != CFG_READ) & (step_bytes[8*(2+8*k) +: 8] != CFG_WRITE))
        operations_ok = 1'b0;
  end

  // end of frame
  logic message_short;
  logic starved;
  logic finish;
  logic data_good;
  logic config_good;
  logic cut;
  logic lane_drop;
  logic abort;
  logic advance;

  // a step that lacks bytes after the last word can never complete
  always_comb begin
    case (state)
      HEADER: starved = 1'b1;
      ORAN: starved = !step_ready;
      CONFIG: starved = !step_ready;
      SECTION: starved = !payload_negative & !payload_empty & !step_ready;
      PRB: starved = !payload_negative & !prb_ready;
      default: starved = 1'b0;
    endcase
  end

  assign message_short = (kind_data | kind_config) & ({4'd0, frame_bytes} < message_need);
  assign finish = in_parse & ended & !lane_rst & (fcs_bad | message_short | starved | ((state == DONE) & !wr_section_end));
  assign data_good = kind_data & !message_bad & !message_short & !starved;
  assign config_good = kind_config & config_free & !message_bad & !message_short & !starved & count_ok & size_ok & operations_ok;
  assign cut = start_accept & in_parse;
  assign lane_drop = lane_rst & in_parse;
  assign abort = frame_started & (cut | lane_drop | (finish & (fcs_bad | !data_good)));
  assign advance = !start_accept & !lane_rst & !finish;

  // commit of the pending tags
  logic commit_shift;

  assign commit_valid = state == COMMIT;
  assign commit_shift = commit_valid & commit_ready;

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      word_index <= '0;
      ended <= 1'b0;
      fcs_bad <= 1'b0;
      frame_started <= 1'b0;
      kind_data <= 1'b0;
      kind_config <= 1'b0;
      message_bad <= 1'b0;
      config_free <= 1'b0;
      prb_write <= 1'b0;
      section_index <= '0;
      config_step <= '0;
      config_last <= '0;
      pending_count <= '0;
      format_pending <= '0;
      eaxc_pending <= '0;
    end else if (start_accept) begin
      state <= HEADER;
      word_index <= 2'd1;
      ended <= eb_word.last;
      fcs_bad <= eb_word.last & eb_word.error;
      frame_started <= 1'b0;
      kind_data <= 1'b0;
      kind_config <= 1'b0;
      message_bad <= 1'b0;
      config_free <= !msg_valid;
      pending_count <= '0;
      format_pending <= '0;
      eaxc_pending <= '0;
    end else if (lane_drop | finish) begin
      if (finish & !fcs_bad & data_good & (pending_count != 3'd0))
        state <= COMMIT;
      else
        state <= IDLE;
      frame_started <= 1'b0;
    end else begin
      if (frame_word) begin
        word_index <= word_index + 2'(word_index != 2'd3);
        if (eb_word.last) begin
          ended <= 1'b1;
          fcs_bad <= eb_word.error;
        end
      end

      if (wr_section_end & !section_overflow & !pending_count[2])
        pending_count <= pending_count + 3'd1;
      else if (commit_shift)
        pending_count <= pending_count - 3'd1;

      case (state)
        HEADER: begin
          if (frame_word & (word_index == 2'd2))
            state <= CLASSIFY;
        end
        CLASSIFY: begin
          config_step <= '0;
          if (!type_ok | ((ecpri_type != ECPRI_IQ_DATA) & (ecpri_type != ECPRI_CONFIG))) begin
            state <= DONE;
          end else begin
            kind_data <= ecpri_type == ECPRI_IQ_DATA;
            kind_config <= ecpri_type == ECPRI_CONFIG;
            message_bad <= !revision_ok;
            if (!revision_ok)
              state <= DONE;
            else if (ecpri_type == ECPRI_IQ_DATA)
              state <= ORAN;
            else
              state <= CONFIG;
          end
        end
        ORAN: begin
          if (step_ready) begin
            state <= SECTION;
            frame_started <= 1'b1;
            section_index <= '0;
          end
        end
        SECTION: begin
          if (payload_negative) begin
            message_bad <= 1'b1;
            state <= DONE;
          end else if (payload_empty) begin
            state <= DONE;
          end else if (section_go) begin
            section_index <= section_index + 3'(!section_index[2]);
            format_pending <= format_pending + 8'(format_fail);
            eaxc_pending <= eaxc_pending + 8'(eaxc_fail);
            prb_write <= keep;
            if (section_new.prb_count != 8'd0)
              state <= PRB;
          end
        end
        PRB: begin
          if (payload_negative) begin
            message_bad <= 1'b1;
            state <= DONE;
          end else if (take_prb & (prb_left == 8'd1)) begin
            state <= SECTION;
          end
        end
        CONFIG: begin
          if (step_ready) begin
            config_step <= config_step + 3'd1;
            if (config_step == 3'd0)
              config_last <= last_step;
            if ((config_step == 3'd0) ? (last_step == 3'd0) : (config_step == config_last))
              state <= DONE;
          end
        end
        COMMIT: begin
          if (commit_shift & (pending_count == 3'd1))
            state <= IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  // pending tags, entry 0 is offered to the reorder buffer
  section_t [MSG_SECTIONS-1:0] pending_fields;
  logic [MSG_SECTIONS-1:0][7:0] pending_slot;

  for (genvar k = 0; k < MSG_SECTIONS; k++) begin : g_pending
    logic fields_clk;
    logic slot_clk;
    section_t fields;
    logic [7:0] first_slot;
    section_t next_fields;
    logic [7:0] next_slot;

    if (k < MSG_SECTIONS - 1) begin : g_shift
      assign next_fields = pending_fields[k+1];
      assign next_slot = pending_slot[k+1];
    end else begin : g_end
      assign next_fields = section_new;
      assign next_slot = section_first_slot;
    end

    clock_gate u_fields_gate (
      .clk(clk),
      .enable((section_go & (pending_count == 3'(k))) | commit_shift | rst),
      .test_enable(test_enable),
      .gated_clk(fields_clk)
    );

    clock_gate u_slot_gate (
      .clk(clk),
      .enable((wr_section_end & (pending_count == 3'(k))) | commit_shift | rst),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields <= commit_shift ? next_fields : section_new;
    end

    always_ff @(posedge slot_clk) begin
      first_slot <= commit_shift ? next_slot : section_first_slot;
    end

    assign pending_fields[k] = fields;
    assign pending_slot[k] = first_slot;
  end

  always_comb begin
    commit_tag.key.frame = frame_id;
    commit_tag.key.subframe = subframe;
    commit_tag.key.slot = slot;
    commit_tag.key.symbol = symbol;
    commit_tag.key.eaxc = pc_id;
    commit_tag.key.start_prb = pending_fields[0].start_prb;
    commit_tag.prb_count = pending_fields[0].prb_count;
    commit_tag.section_id = pending_fields[0].section_id;
    commit_tag.filter_index = filter_index;
    commit_tag.rb = pending_fields[0].rb;
    commit_tag.sym_inc = pending_fields[0].sym_inc;
    commit_tag.ud_comp_hdr = UD_COMP_HDR_BFP9;
    commit_tag.entry = pending_fields[0].entry;
    commit_tag.first_slot = pending_slot[0];
  end

  // section drops are counted only once the frame has passed its FCS, one pulse a cycle
  logic [8:0] format_add;
  logic [8:0] eaxc_add;

  always_comb begin
    format_add = '0;
    eaxc_add = '0;
    if (finish & !fcs_bad & kind_data) begin
      if (data_good) begin
        format_add = 9'(format_pending);
        eaxc_add = 9'(eaxc_pending);
      end else begin
        format_add = 9'd1;
      end
    end
  end

  // pulses to the reorder buffer and events
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_frame_start <= 1'b0;
      wr_section_start <= 1'b0;
      wr_section_end <= 1'b0;
      frame_abort <= 1'b0;
      msg_valid <= 1'b0;
      frame_ok_event <= 1'b0;
      fcs_error_event <= 1'b0;
      other_frame_event <= 1'b0;
      config_drop_event <= 1'b0;
      format_drop_event <= 1'b0;
      eaxc_miss_event <= 1'b0;
      format_owed <= '0;
      eaxc_owed <= '0;
    end else begin
      wr_frame_start <= advance & (state == ORAN) & step_ready;
      wr_section_start <= advance & section_go & keep;
      wr_section_end <= advance & take_prb & prb_write & (prb_left == 8'd1);
      frame_abort <= abort;

      if (finish & !fcs_bad & config_good)
        msg_valid <= 1'b1;
      else if (msg_done)
        msg_valid <= 1'b0;

      frame_ok_event <= finish & !fcs_bad;
      fcs_error_event <= (finish & fcs_bad) | cut;
      other_frame_event <= finish & !fcs_bad & !kind_data & !kind_config;
      config_drop_event <= finish & !fcs_bad & kind_config & !config_good;

      format_drop_event <= format_owed != '0;
      eaxc_miss_event <= eaxc_owed != '0;
      format_owed <= format_owed - 9'(format_owed != '0) + format_add;
      eaxc_owed <= eaxc_owed - 9'(eaxc_owed != '0) + eaxc_add;
    end
  end

endmodule
