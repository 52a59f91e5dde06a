module egress
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [47:0] out_dst_mac,
  input  logic [47:0] out_src_mac,

  input  logic hdr_valid,
  output logic hdr_ready,
  input  tag_t hdr_tag,
  input  logic prb_valid,
  input  logic [PRB_BITS-1:0] prb_data,
  input  logic prb_last,
  output logic credit_return,

  input  logic ans_valid,
  output logic ans_ready,
  input  cfg_answer_t ans,

  output logic [127:0] m_axis_tdata,
  output logic [15:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  output logic section_event,
  output logic prb_event
);

  localparam int PRB_WORDS = 7;
  localparam int PRB_BYTE_BITS = 32 * PRB_WORDS;
  localparam int BUFFER_DEPTH = READER_CREDITS;
  localparam int HEADER_DEPTH = 2;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
  } beat_t;

  typedef struct packed {
    key_t key;
    logic [7:0] prb_count;
    logic [11:0] section_id;
    logic [3:0] filter_index;
    logic rb;
    logic sym_inc;
    logic [3:0] entry;
  } header_t;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    ANSWER
  } mode_t;

  // combined PRB in wire order: udCompParam, then the mantissas msb first
  function automatic logic [PRB_BYTE_BITS-1:0] prb_bytes(logic [PRB_BITS-1:0] prb);
    logic [PRB_BYTE_BITS-1:0] bytes;
    int position;

    bytes = '0;
    bytes[3:0] = prb[3:0];
    for (int mantissa = 0; mantissa < 24; mantissa++) begin
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        position = 9 * mantissa + 8 - bit_index;
        bytes[8 * (1 + position / 8) + 7 - position % 8] = prb[4 + 9 * mantissa + bit_index];
      end
    end
    return bytes;
  endfunction

  // header queue
  header_t [HEADER_DEPTH-1:0] header_entry;
  logic [1:0] header_count;
  logic header_write;
  logic header_read;
  logic header_pop;
  header_t head;

  assign hdr_ready = (header_count != 2'd2) & ~rst;

  for (genvar index = 0; index < HEADER_DEPTH; index++) begin : g_header
    logic entry_enable;
    logic entry_clk;
    header_t stored;

    assign entry_enable = (hdr_valid & hdr_ready & (header_write == 1'(index))) | rst;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored.key <= hdr_tag.key;
      stored.prb_count <= hdr_tag.prb_count;
      stored.section_id <= hdr_tag.section_id;
      stored.filter_index <= hdr_tag.filter_index;
      stored.rb <= hdr_tag.rb;
      stored.sym_inc <= hdr_tag.sym_inc;
      stored.entry <= hdr_tag.entry;
    end

    assign header_entry[index] = stored;
  end

  assign head = header_entry[header_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      header_count <= '0;
      header_write <= '0;
      header_read <= '0;
    end else begin
      header_count <= header_count + 2'(hdr_valid & hdr_ready) - 2'(header_pop);
      if (hdr_valid & hdr_ready)
        header_write <= ~header_write;
      if (header_pop)
        header_read <= ~header_read;
    end
  end

  // combined PRB buffer, one entry per reader credit
  logic [BUFFER_DEPTH-1:0][PRB_BYTE_BITS-1:0] prb_entry;
  logic [BUFFER_DEPTH-1:0] prb_entry_last;
  logic [2:0] prb_count;
  logic [1:0] prb_write;
  logic [1:0] prb_read;
  logic [2*PRB_WORDS-1:0][1:0] window_read;
  logic prb_pop;

  for (genvar index = 0; index < BUFFER_DEPTH; index++) begin : g_buffer
    logic entry_enable;
    logic entry_clk;
    logic [PRB_BYTE_BITS-1:0] stored;
    logic stored_last;

    assign entry_enable = (prb_valid & (prb_write == 2'(index))) | rst;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= prb_bytes(prb_data);
      stored_last <= prb_last;
    end

    assign prb_entry[index] = stored;
    assign prb_entry_last[index] = stored_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prb_count <= '0;
      prb_write <= '0;
      prb_read <= '0;
      window_read <= '0;
    end else begin
      prb_count <= prb_count + 3'(prb_valid) - 3'(prb_pop);
      if (prb_valid)
        prb_write <= prb_write + 2'd1;
      if (prb_pop) begin
        prb_read <= prb_read + 2'd1;
        for (int half = 0; half < 2 * PRB_WORDS; half++)
          window_read[half] <= window_read[half] + 2'd1;
      end
    end
  end

  // sequence number of every gain-table entry
  logic sequence_enable;
  logic sequence_clk;
  logic [GAIN_ENTRIES-1:0][7:0] sequence_number;

  assign sequence_enable = header_pop | rst;

  clock_gate u_sequence_gate (
    .clk(clk),
    .enable(sequence_enable),
    .test_enable(test_enable),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    for (int entry = 0; entry < GAIN_ENTRIES; entry++) begin
      if (rst)
        sequence_number[entry] <= '0;
      else if (head.entry == 4'(entry))
        sequence_number[entry] <= sequence_number[entry] + 8'd1;
    end
  end

  // data packet header, two beats
  logic [255:0] header_bytes;
  logic [15:0] payload_size;

  assign payload_size = 16'd14 + 16'(head.prb_count) * 16'd28;

  always_comb begin
    header_bytes = '0;
    for (int index = 0; index < 6; index++) begin
      header_bytes[8*index +: 8] = out_dst_mac[8*(5-index) +: 8];
      header_bytes[8*(6+index) +: 8] = out_src_mac[8*(5-index) +: 8];
    end
    header_bytes[8*12 +: 8] = ETHERTYPE_ECPRI[15:8];
    header_bytes[8*13 +: 8] = ETHERTYPE_ECPRI[7:0];
    header_bytes[8*14 +: 8] = 8'h10;
    header_bytes[8*15 +: 8] = ECPRI_IQ_DATA;
    header_bytes[8*16 +: 8] = payload_size[15:8];
    header_bytes[8*17 +: 8] = payload_size[7:0];
    header_bytes[8*18 +: 8] = head.key.eaxc[15:8];
    header_bytes[8*19 +: 8] = head.key.eaxc[7:0];
    header_bytes[8*20 +: 8] = sequence_number[head.entry];
    header_bytes[8*21 +: 8] = 8'h80;
    header_bytes[8*22 +: 8] = {4'h1, head.filter_index};
    header_bytes[8*23 +: 8] = head.key.frame;
    header_bytes[8*24 +: 8] = {head.key.subframe, head.key.slot[5:2]};
    header_bytes[8*25 +: 8] = {head.key.slot[1:0], head.key.symbol};
    header_bytes[8*26 +: 8] = head.section_id[11:4];
    header_bytes[8*27 +: 8] = {head.section_id[3:0], head.rb, head.sym_inc, head.key.start_prb[9:8]};
    header_bytes[8*28 +: 8] = head.key.start_prb[7:0];
    header_bytes[8*29 +: 8] = head.prb_count;
    header_bytes[8*30 +: 8] = UD_COMP_HDR_BFP9;
    header_bytes[8*31 +: 8] = 8'h00;
  end

  // configuration answer, up to four beats
  logic [511:0] answer_bytes;
  logic [1:0] answer_last;
  logic [15:0] answer_keep;

  always_comb begin
    answer_bytes = '0;
    for (int index = 0; index < 6; index++) begin
      answer_bytes[8*index +: 8] = ans.dst_mac[8*(5-index) +: 8];
      answer_bytes[8*(6+index) +: 8] = ans.src_mac[8*(5-index) +: 8];
    end
    answer_bytes[8*12 +: 8] = ETHERTYPE_ECPRI[15:8];
    answer_bytes[8*13 +: 8] = ETHERTYPE_ECPRI[7:0];
    answer_bytes[8*14 +: 8] = 8'h10;
    answer_bytes[8*15 +: 8] = ECPRI_CONFIG;
    answer_bytes[8*16 +: 8] = ans.payload_size[15:8];
    answer_bytes[8*17 +: 8] = ans.payload_size[7:0];
    answer_bytes[8*18 +: 8] = ans.transaction[15:8];
    answer_bytes[8*19 +: 8] = ans.transaction[7:0];
    answer_bytes[8*20 +: 8] = 8'(ans.count);
    answer_bytes[8*21 +: 8] = 8'(ans.lane);
    for (int command = 0; command < CFG_COMMANDS; command++) begin
      answer_bytes[8*(22+8*command) +: 8] = ans.commands[command].op;
      answer_bytes[8*(24+8*command) +: 8] = ans.commands[command].address[15:8];
      answer_bytes[8*(25+8*command) +: 8] = ans.commands[command].address[7:0];
      answer_bytes[8*(26+8*command) +: 8] = ans.commands[command].data[31:24];
      answer_bytes[8*(27+8*command) +: 8] = ans.commands[command].data[23:16];
      answer_bytes[8*(28+8*command) +: 8] = ans.commands[command].data[15:8];
      answer_bytes[8*(29+8*command) +: 8] = ans.commands[command].data[7:0];
    end
  end

  // 22 + 8 x count bytes
  always_comb begin
    case (ans.count)
      3'd0: begin
        answer_last = 2'd1;
        answer_keep = 16'h003F;
      end
      3'd1: begin
        answer_last = 2'd1;
        answer_keep = 16'h3FFF;
      end
      3'd2: begin
        answer_last = 2'd2;
        answer_keep = 16'h003F;
      end
      3'd3: begin
        answer_last = 2'd2;
        answer_keep = 16'h3FFF;
      end
      default: begin
        answer_last = 2'd3;
        answer_keep = 16'h003F;
      end
    endcase
  end

  // payload beat: words of the oldest PRB from the offset on, then the first words of the next
  logic [PRB_BYTE_BITS+95:0] window;
  logic [127:0] payload_data;
  logic current_last;
  logic payload_ready;
  logic payload_final;
  logic [15:0] payload_keep;

  // the read pointer and the word offset are copied per 16 bits of the payload to keep each select's
  // load local, and every copy steps from its own value so that synthesis cannot merge them
  for (genvar half = 0; half < 2 * PRB_WORDS; half++) begin : g_window
    assign window[16*half +: 16] = prb_entry[window_read[half]][16*half +: 16];
    if (half < 6) begin : g_next
      assign window[PRB_BYTE_BITS + 16*half +: 16] = prb_entry[window_read[half] + 2'd1][16*half +: 16];
    end
  end

  assign current_last = prb_entry_last[prb_read];

  // beat generator
  mode_t mode;
  logic [2:0] word_offset;
  logic [7:0][2:0] shift_offset;
  logic [1:0] answer_index;
  logic generate_ready;
  logic push;
  beat_t beat;
  mode_t next_mode;
  logic [1:0] next_answer_index;
  logic section_done;

  function automatic logic [2:0] offset_after(mode_t current, logic [2:0] offset);
    case (current)
      HEADER: return '0;
      PAYLOAD: return (offset >= 3'd3) ? offset - 3'd3 : offset + 3'd4;
      default: return offset;
    endcase
  endfunction

  for (genvar half = 0; half < 8; half++) begin : g_payload
    assign payload_data[16*half +: 16] = 16'(window[PRB_BYTE_BITS+95:16*half] >> (32 * shift_offset[half]));
  end

  assign payload_ready = (prb_count != 3'd0) & (current_last | (word_offset <= 3'd3) | (prb_count >= 3'd2));
  assign payload_final = current_last & (word_offset >= 3'd3);

  always_comb begin
    case (word_offset)
      3'd4: payload_keep = 16'h0FFF;
      3'd5: payload_keep = 16'h00FF;
      3'd6: payload_keep = 16'h000F;
      default: payload_keep = 16'hFFFF;
    endcase
  end

  always_comb begin
    push = 1'b0;
    beat.data = payload_data;
    beat.keep = 16'hFFFF;
    beat.last = 1'b0;
    next_mode = mode;
    next_answer_index = answer_index;
    header_pop = 1'b0;
    prb_pop = 1'b0;
    section_done = 1'b0;
    ans_ready = 1'b0;
    case (mode)
      IDLE: begin
        if (ans_valid) begin
          push = generate_ready;
          beat.data = answer_bytes[127:0];
          next_mode = ANSWER;
          next_answer_index = 2'd1;
        end else if (header_count != 2'd0) begin
          push = generate_ready;
          beat.data = header_bytes[127:0];
          next_mode = HEADER;
        end
      end
      HEADER: begin
        push = generate_ready;
        beat.data = header_bytes[255:128];
        header_pop = push;
        next_mode = PAYLOAD;
      end
      PAYLOAD: begin
        push = generate_ready & payload_ready;
        prb_pop = push & (word_offset >= 3'd3);
        if (payload_final) begin
          beat.keep = payload_keep;
          beat.last = 1'b1;
          section_done = push;
          next_mode = IDLE;
        end
      end
      default: begin
        push = generate_ready;
        beat.data = answer_bytes[128*answer_index +: 128];
        next_answer_index = answer_index + 2'd1;
        if (answer_index == answer_last) begin
          beat.keep = answer_keep;
          beat.last = 1'b1;
          ans_ready = push & ~rst;
          next_mode = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= IDLE;
      word_offset <= '0;
      shift_offset <= '0;
      answer_index <= '0;
    end else if (push) begin
      mode <= next_mode;
      word_offset <= offset_after(mode, word_offset);
      for (int half = 0; half < 8; half++)
        shift_offset[half] <= offset_after(mode, shift_offset[half]);
      answer_index <= next_answer_index;
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      prb_event <= 1'b0;
      section_event <= 1'b0;
    end else begin
      credit_return <= prb_pop;
      prb_event <= prb_pop;
      section_event <= section_done;
    end
  end

  // output register and skid entry; m_axis_tready only reaches the load enables
  logic skid_valid;
  logic skid_enable;
  logic skid_clk;
  beat_t skid_beat;
  logic output_enable;
  logic output_clk;
  beat_t output_beat;

  assign generate_ready = ~skid_valid;

  assign skid_enable = push | rst;

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= beat;
  end

  assign output_enable = ((skid_valid | push) & (m_axis_tready | ~m_axis_tvalid)) | rst;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid)
      output_beat <= skid_beat;
    else
      output_beat <= beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      m_axis_tvalid <= skid_valid | push | (m_axis_tvalid & ~m_axis_tready);
      skid_valid <= (skid_valid | push) & m_axis_tvalid & ~m_axis_tready;
    end
  end

  assign m_axis_tdata = output_beat.data;
  assign m_axis_tkeep = output_beat.keep;
  assign m_axis_tlast = output_beat.last;

endmodule
