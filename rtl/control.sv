module control
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic [LANES-1:0] msg_valid,
  input  cfg_message_t [LANES-1:0] msg,
  output logic [LANES-1:0] msg_done,
  output logic ans_valid,
  input  logic ans_ready,
  output cfg_answer_t ans,

  output logic [LANES-1:0] lane_enable,
  output logic [11:0] window,
  output logic [47:0] out_dst_mac,
  output logic [47:0] out_src_mac,
  output logic [GAIN_ENTRIES-1:0] gain_valid,
  output logic [GAIN_ENTRIES-1:0][15:0] gain_eaxc,
  output logic [GAIN_ENTRIES-1:0][LANES-1:0] gain_mask,
  output logic [GAIN_ENTRIES-1:0][LANES-1:0][11:0] gain,

  input  logic [LANES-1:0] frame_ok_event,
  input  logic [LANES-1:0] fcs_error_event,
  input  logic [LANES-1:0] format_drop_event,
  input  logic [LANES-1:0] config_drop_event,
  input  logic [LANES-1:0] other_frame_event,
  input  logic [LANES-1:0] eaxc_miss_event,
  input  logic [LANES-1:0] rob_late_event,
  input  logic [LANES-1:0] rob_overflow_event,
  input  logic [LANES-1:0] merge_late_event,
  input  logic [LANES-1:0] mismatch_event,
  input  logic expiry_event,
  input  logic cut_event,
  input  logic section_event,
  input  logic prb_event,
  input  logic [LANES-1:0][3:0] eb_fill,
  input  logic [LANES-1:0] eb_overflow_event
);

  localparam logic [31:0] ID_VALUE = 32'h554C4301;

  // counter numbers, seven for each lane in register order, then 0x0300 onwards
  localparam int LANE_COUNTERS = 7;
  localparam int GLOBAL_BASE = LANES * LANE_COUNTERS;
  localparam int GLOBAL_COUNTERS = 5 + LANES;
  localparam int COUNTERS = GLOBAL_BASE + GLOBAL_COUNTERS;
  localparam int COUNTER_BITS = $clog2(COUNTERS);
  localparam int EB_STATUS_SLOT = 7;

  // event inputs
  logic [LANES-1:0] frame_ok;
  logic [LANES-1:0] fcs_error;
  logic [LANES-1:0] format_drop;
  logic [LANES-1:0] config_drop;
  logic [LANES-1:0] other_frame;
  logic [LANES-1:0] eaxc_miss;
  logic [LANES-1:0] rob_late;
  logic [LANES-1:0] rob_overflow;
  logic [LANES-1:0] merge_late;
  logic [LANES-1:0] mismatch;
  logic expiry;
  logic cut;
  logic section;
  logic prb;
  logic [LANES-1:0][3:0] fill;
  logic [LANES-1:0] eb_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_ok <= '0;
      fcs_error <= '0;
      format_drop <= '0;
      config_drop <= '0;
      other_frame <= '0;
      eaxc_miss <= '0;
      rob_late <= '0;
      rob_overflow <= '0;
      merge_late <= '0;
      mismatch <= '0;
      expiry <= 1'b0;
      cut <= 1'b0;
      section <= 1'b0;
      prb <= 1'b0;
      fill <= '0;
      eb_overflow <= '0;
    end else begin
      frame_ok <= frame_ok_event;
      fcs_error <= fcs_error_event;
      format_drop <= format_drop_event;
      config_drop <= config_drop_event;
      other_frame <= other_frame_event;
      eaxc_miss <= eaxc_miss_event;
      rob_late <= rob_late_event;
      rob_overflow <= rob_overflow_event;
      merge_late <= merge_late_event;
      mismatch <= mismatch_event;
      expiry <= expiry_event;
      cut <= cut_event;
      section <= section_event;
      prb <= prb_event;
      fill <= eb_fill;
      eb_overflow <= eb_overflow_event;
    end
  end

  logic [COUNTERS-1:0][2:0] counter_events;
  logic [2:0] eaxc_misses;

  always_comb begin
    eaxc_misses = '0;
    for (int lane = 0; lane < LANES; lane++)
      eaxc_misses = eaxc_misses + 3'(eaxc_miss[lane]);
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      counter_events[LANE_COUNTERS*lane + 0] = 3'(frame_ok[lane]);
      counter_events[LANE_COUNTERS*lane + 1] = 3'(fcs_error[lane]);
      counter_events[LANE_COUNTERS*lane + 2] = 3'(rob_late[lane]) + 3'(merge_late[lane]);
      counter_events[LANE_COUNTERS*lane + 3] = 3'(rob_overflow[lane]);
      counter_events[LANE_COUNTERS*lane + 4] = 3'(mismatch[lane]);
      counter_events[LANE_COUNTERS*lane + 5] = 3'(format_drop[lane]);
      counter_events[LANE_COUNTERS*lane + 6] = 3'(config_drop[lane]);
      counter_events[GLOBAL_BASE + 5 + lane] = 3'(other_frame[lane]);
    end
    counter_events[GLOBAL_BASE + 0] = 3'(section);
    counter_events[GLOBAL_BASE + 1] = 3'(prb);
    counter_events[GLOBAL_BASE + 2] = 3'(expiry);
    counter_events[GLOBAL_BASE + 3] = 3'(cut);
    counter_events[GLOBAL_BASE + 4] = eaxc_misses;
  end

  // message service
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    EXECUTE,
    ANSWER,
    DONE,
    SETTLE
  } state_t;

  state_t state;
  logic [1:0] lane;
  logic [1:0] last_lane;
  logic [1:0] step;
  logic pick_valid;
  logic [1:0] pick_lane;
  logic [1:0] candidate;
  logic execute_last;
  logic read_done;
  logic [47:0] answer_dst_mac;
  logic [47:0] answer_src_mac;
  logic [15:0] answer_payload_size;
  logic [15:0] answer_transaction;
  logic [2:0] answer_count;
  logic [1:0] answer_lane;
  logic [CFG_COMMANDS-1:0][$bits(cfg_command_t)-1:0] answer_commands;

  // lanes in turn, starting after the lane served last
  always_comb begin
    pick_valid = 1'b0;
    pick_lane = last_lane;
    for (int offset = LANES; offset >= 1; offset--) begin
      candidate = last_lane + 2'(offset);
      if (msg_valid[candidate]) begin
        pick_valid = 1'b1;
        pick_lane = candidate;
      end
    end
  end

  assign execute_last = (step == 2'(answer_count - 3'd1)) | (step == 2'(CFG_COMMANDS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      lane <= '0;
      last_lane <= 2'(LANES - 1);
      step <= '0;
      ans_valid <= 1'b0;
      msg_done <= '0;
    end else begin
      msg_done <= '0;
      case (state)
        IDLE: begin
          if (pick_valid) begin
            lane <= pick_lane;
            last_lane <= pick_lane;
            state <= LOAD;
          end
        end
        LOAD: begin
          step <= '0;
          state <= EXECUTE;
        end
        EXECUTE: begin
          step <= step + 2'd1;
          if (answer_count == '0)
            ans_valid <= 1'b1;
          if (execute_last | (answer_count == '0))
            state <= ANSWER;
        end
        ANSWER: begin
          if (read_done)
            ans_valid <= 1'b1;
          if (ans_valid & ans_ready) begin
            ans_valid <= 1'b0;
            msg_done[lane] <= 1'b1;
            state <= DONE;
          end
        end
        // a lane drops msg_valid within two cycles of its msg_done
        DONE: begin
          state <= SETTLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // command pipeline
  logic command_valid;
  logic command_last;
  logic [1:0] command_slot;
  cfg_command_t command;

  always_ff @(posedge clk) begin
    if (rst)
      command_valid <= 1'b0;
    else
      command_valid <= (state == EXECUTE) & (answer_count != '0);
  end

  always_ff @(posedge clk) begin
    command_last <= execute_last;
    command_slot <= step;
    command <= answer_commands[step];
  end

  // address decode
  logic write;
  logic aligned;
  logic base_hit;
  logic gain_hit;
  logic lane_hit;
  logic global_hit;
  logic eb_hit;
  logic counter_hit;
  logic [COUNTER_BITS-1:0] counter_index;
  logic [2:0] base_index;
  logic [3:0] entry_index;
  logic [1:0] entry_word;
  logic [1:0] lane_index;
  logic [2:0] lane_slot;
  logic [3:0] global_index;

  assign write = command_valid & (command.op == CFG_WRITE);
  assign aligned = command.address[1:0] == 2'b00;
  assign base_index = command.address[4:2];
  assign entry_index = command.address[7:4];
  assign entry_word = command.address[3:2];
  assign lane_index = command.address[6:5];
  assign lane_slot = command.address[4:2];
  assign global_index = command.address[5:2];

  assign base_hit = aligned & (command.address[15:5] == '0);
  assign gain_hit = aligned & (command.address[15:8] == 8'h01);
  assign lane_hit = aligned & (command.address[15:8] == 8'h02) & !command.address[7];
  assign global_hit = aligned & (command.address[15:8] == 8'h03) & (command.address[7:2] < 6'(GLOBAL_COUNTERS));
  assign eb_hit = lane_hit & (lane_slot == 3'(EB_STATUS_SLOT));
  assign counter_hit = (lane_hit & !eb_hit) | global_hit;

  always_comb begin
    if (global_hit)
      counter_index = COUNTER_BITS'(GLOBAL_BASE) + COUNTER_BITS'(global_index);
    else
      counter_index = COUNTER_BITS'(lane_index) * COUNTER_BITS'(LANE_COUNTERS) + COUNTER_BITS'(lane_slot);
  end

  // configuration registers
  logic [3:0] enable_register;
  logic [11:0] window_register;
  logic [15:0] dst_mac_high;
  logic [31:0] dst_mac_low;
  logic [15:0] src_mac_high;
  logic [31:0] src_mac_low;
  logic base_write;

  assign base_write = write & base_hit;

  logic enable_clock;
  logic window_clock;
  logic dst_high_clock;
  logic dst_low_clock;
  logic src_high_clock;
  logic src_low_clock;

  clock_gate u_enable_gate (
    .clk(clk),
    .enable((base_write & (base_index == 3'd1)) | rst),
    .test_enable(test_enable),
    .gated_clk(enable_clock)
  );

  clock_gate u_window_gate (
    .clk(clk),
    .enable((base_write & (base_index == 3'd2)) | rst),
    .test_enable(test_enable),
    .gated_clk(window_clock)
  );

  clock_gate u_dst_high_gate (
    .clk(clk),
    .enable((base_write & (base_index == 3'd4)) | rst),
    .test_enable(test_enable),
    .gated_clk(dst_high_clock)
  );

  clock_gate u_dst_low_gate (
    .clk(clk),
    .enable((base_write & (base_index == 3'd5)) | rst),
    .test_enable(test_enable),
    .gated_clk(dst_low_clock)
  );

  clock_gate u_src_high_gate (
    .clk(clk),
    .enable((base_write & (base_index == 3'd6)) | rst),
    .test_enable(test_enable),
    .gated_clk(src_high_clock)
  );

  clock_gate u_src_low_gate (
    .clk(clk),
    .enable((base_write & (base_index == 3'd7)) | rst),
    .test_enable(test_enable),
    .gated_clk(src_low_clock)
  );

  always_ff @(posedge enable_clock) begin
    enable_register <= rst ? 4'hF : command.data[3:0];
  end

  always_ff @(posedge window_clock) begin
    window_register <= rst ? WINDOW_RESET : command.data[11:0];
  end

  always_ff @(posedge dst_high_clock) begin
    dst_mac_high <= rst ? '0 : command.data[15:0];
  end

  always_ff @(posedge dst_low_clock) begin
    dst_mac_low <= rst ? '0 : command.data;
  end

  always_ff @(posedge src_high_clock) begin
    src_mac_high <= rst ? '0 : command.data[15:0];
  end

  always_ff @(posedge src_low_clock) begin
    src_mac_low <= rst ? '0 : command.data;
  end

  assign lane_enable = enable_register;
  assign window = window_register;
  assign out_dst_mac = {dst_mac_high, dst_mac_low};
  assign out_src_mac = {src_mac_high, src_mac_low};

  // gain table, one clock gate for each register
  logic [GAIN_ENTRIES-1:0][31:0] key_words;
  logic [GAIN_ENTRIES-1:0][31:0] gain_01_words;
  logic [GAIN_ENTRIES-1:0][31:0] gain_23_words;
  logic key_valid_data;
  logic [LANES-1:0] key_mask_data;
  logic [15:0] key_eaxc_data;
  logic [11:0] gain_low_data;
  logic [11:0] gain_high_data;

  assign key_valid_data = rst ? 1'b0 : command.data[31];
  assign key_mask_data = rst ? '1 : command.data[19:16];
  assign key_eaxc_data = rst ? '0 : command.data[15:0];
  assign gain_low_data = rst ? GAIN_UNITY : command.data[11:0];
  assign gain_high_data = rst ? GAIN_UNITY : command.data[27:16];

  for (genvar entry = 0; entry < GAIN_ENTRIES; entry++) begin : g_entry
    logic key_clock;
    logic gain_01_clock;
    logic gain_23_clock;
    logic entry_write;

    assign entry_write = write & gain_hit & (entry_index == 4'(entry));

    clock_gate u_key_gate (
      .clk(clk),
      .enable((entry_write & (entry_word == 2'd0)) | rst),
      .test_enable(test_enable),
      .gated_clk(key_clock)
    );

    clock_gate u_gain_01_gate (
      .clk(clk),
      .enable((entry_write & (entry_word == 2'd1)) | rst),
      .test_enable(test_enable),
      .gated_clk(gain_01_clock)
    );

    clock_gate u_gain_23_gate (
      .clk(clk),
      .enable((entry_write & (entry_word == 2'd2)) | rst),
      .test_enable(test_enable),
      .gated_clk(gain_23_clock)
    );

    logic key_valid;
    logic [LANES-1:0] key_mask;
    logic [15:0] key_eaxc;
    logic [11:0] gain_0;
    logic [11:0] gain_1;
    logic [11:0] gain_2;
    logic [11:0] gain_3;

    always_ff @(posedge key_clock) begin
      key_valid <= key_valid_data;
      key_mask <= key_mask_data;
      key_eaxc <= key_eaxc_data;
    end

    always_ff @(posedge gain_01_clock) begin
      gain_0 <= gain_low_data;
      gain_1 <= gain_high_data;
    end

    always_ff @(posedge gain_23_clock) begin
      gain_2 <= gain_low_data;
      gain_3 <= gain_high_data;
    end

    assign gain_valid[entry] = key_valid;
    assign gain_mask[entry] = key_mask;
    assign gain_eaxc[entry] = key_eaxc;
    assign gain[entry] = {gain_3, gain_2, gain_1, gain_0};
    assign key_words[entry] = {key_valid, 11'd0, key_mask, key_eaxc};
    assign gain_01_words[entry] = {4'd0, gain_1, 4'd0, gain_0};
    assign gain_23_words[entry] = {4'd0, gain_3, 4'd0, gain_2};
  end

  // counters
  logic [COUNTERS-1:0] counter_clear;
  logic read_valid;
  logic read_counter;
  logic [COUNTER_BITS-1:0] read_counter_index;
  logic [31:0] counter_value;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++)
      counter_clear[index] = write & counter_hit & (counter_index == COUNTER_BITS'(index));
  end

  counter_bank #(
    .COUNTERS(COUNTERS),
    .EVENT_BITS(3)
  ) u_counters (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .events(counter_events),
    .clear(counter_clear),
    .read(read_valid & read_counter),
    .read_index(read_counter_index),
    .read_value(counter_value)
  );

  // elastic buffer status
  logic [LANES-1:0][15:0] eb_overflows;
  logic [LANES-1:0][3:0] eb_peak;

  for (genvar index = 0; index < LANES; index++) begin : g_eb_status
    logic status_clock;
    logic status_clear;

    assign status_clear = write & eb_hit & (lane_index == 2'(index));

    clock_gate u_gate (
      .clk(clk),
      .enable(rst | status_clear | eb_overflow[index] | (fill[index] > eb_peak[index])),
      .test_enable(test_enable),
      .gated_clk(status_clock)
    );

    logic [15:0] overflows;
    logic [3:0] peak;

    always_ff @(posedge status_clock) begin
      if (rst) begin
        overflows <= '0;
        peak <= '0;
      end else if (status_clear) begin
        overflows <= 16'(eb_overflow[index]);
        peak <= fill[index];
      end else begin
        if (eb_overflow[index] & (overflows != '1))
          overflows <= overflows + 16'd1;
        if (fill[index] > peak)
          peak <= fill[index];
      end
    end

    assign eb_overflows[index] = overflows;
    assign eb_peak[index] = peak;
  end

  // read back one cycle after the write, so that the answer holds the value after the command
  logic read_last;
  logic [1:0] read_slot;
  logic read_base;
  logic read_gain;
  logic read_eb;
  logic [2:0] read_base_index;
  logic [3:0] read_entry;
  logic [1:0] read_word;
  logic [1:0] read_lane;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= command_valid;
  end

  always_ff @(posedge clk) begin
    read_last <= command_last;
    read_slot <= command_slot;
    read_base <= base_hit;
    read_gain <= gain_hit;
    read_eb <= eb_hit;
    read_counter <= counter_hit;
    read_counter_index <= counter_index;
    read_base_index <= base_index;
    read_entry <= entry_index;
    read_word <= entry_word;
    read_lane <= lane_index;
  end

  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (read_base) begin
      case (read_base_index)
        3'd0: register_value = ID_VALUE;
        3'd1: register_value = 32'(enable_register);
        3'd2: register_value = 32'(window_register);
        3'd4: register_value = 32'(dst_mac_high);
        3'd5: register_value = dst_mac_low;
        3'd6: register_value = 32'(src_mac_high);
        3'd7: register_value = src_mac_low;
        default: register_value = '0;
      endcase
    end
    if (read_gain) begin
      case (read_word)
        2'd0: register_value = key_words[read_entry];
        2'd1: register_value = gain_01_words[read_entry];
        2'd2: register_value = gain_23_words[read_entry];
        default: register_value = '0;
      endcase
    end
    if (read_eb)
      register_value = {eb_overflows[read_lane], 12'd0, eb_peak[read_lane]};
  end

  logic answer_valid;
  logic answer_last;
  logic [1:0] answer_slot;
  logic answer_counter;
  logic [31:0] answer_register;

  always_ff @(posedge clk) begin
    if (rst)
      answer_valid <= 1'b0;
    else
      answer_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    answer_last <= read_last;
    answer_slot <= read_slot;
    answer_counter <= read_counter;
    answer_register <= register_value;
  end

  assign read_done = answer_valid & answer_last;

  // answer register, the data fields take the read values
  logic load;
  logic header_clock;
  cfg_message_t message;

  assign load = state == LOAD;
  assign message = msg[lane];

  clock_gate u_header_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    answer_dst_mac <= message.src_mac;
    answer_src_mac <= message.dst_mac;
    answer_payload_size <= message.payload_size;
    answer_transaction <= message.transaction;
    answer_count <= message.count;
    answer_lane <= lane;
  end

  for (genvar slot = 0; slot < CFG_COMMANDS; slot++) begin : g_answer_command
    logic data_clock;
    logic data_write;
    logic [7:0] op;
    logic [15:0] address;
    logic [31:0] data;

    assign data_write = answer_valid & (answer_slot == 2'(slot));

    always_ff @(posedge header_clock) begin
      op <= message.commands[slot].op;
      address <= message.commands[slot].address;
    end

    clock_gate u_data_gate (
      .clk(clk),
      .enable(load | data_write),
      .test_enable(test_enable),
      .gated_clk(data_clock)
    );

    always_ff @(posedge data_clock) begin
      if (load)
        data <= message.commands[slot].data;
      else
        data <= answer_counter ? counter_value : answer_register;
    end

    assign answer_commands[slot] = {op, address, data};
  end

  assign ans = {answer_dst_mac, answer_src_mac, answer_payload_size, answer_transaction, answer_count, answer_lane,
                answer_commands};

endmodule
