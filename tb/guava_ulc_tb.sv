module guava_ulc_tb;
  import ulc_tb_pkg::*;

  localparam mac_t BLOCK_MAC = 48'h0275_6C63_0001;
  localparam mac_t MANAGER_MAC = 48'h0274_6200_0000;
  localparam real LANE_PERIOD_NS = 2.56;
  localparam real RECENT_NS = 30.0;
  localparam int LATENCY_BUDGET = 24;
  localparam int HISTORY = 65536;

  // run options
  string test_name = "";
  int seed = 1;
  real period_ns = 0.941;
  real watchdog_ns = 60000.0;
  longint unsigned random_state = 64'h0;

  // ports
  logic core_clk = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [23:0] st_time = 24'h0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n [4] = '{default: 1'b0};
  logic [11:0] scan_out;
  logic test_mode = 1'b0;

  guava_ulc dut (
    .core_clk(core_clk),
    .rx_clk0(g_lane[0].clock),
    .rx_clk1(g_lane[1].clock),
    .rx_clk2(g_lane[2].clock),
    .rx_clk3(g_lane[3].clock),
    .lane0_rxd(g_lane[0].port_word[63:0]),
    .lane0_rxc(g_lane[0].port_word[71:64]),
    .lane1_rxd(g_lane[1].port_word[63:0]),
    .lane1_rxc(g_lane[1].port_word[71:64]),
    .lane2_rxd(g_lane[2].port_word[63:0]),
    .lane2_rxc(g_lane[2].port_word[71:64]),
    .lane3_rxd(g_lane[3].port_word[63:0]),
    .lane3_rxc(g_lane[3].port_word[71:64]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .st_time(st_time),
    .core_rst_n(core_rst_n),
    .rx0_rst_n(rx_rst_n[0]),
    .rx1_rst_n(rx_rst_n[1]),
    .rx2_rst_n(rx_rst_n[2]),
    .rx3_rst_n(rx_rst_n[3]),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(12'h000),
    .scan_out(scan_out)
  );

  // errors and the verdict
  int error_count = 0;
  longint valid_gaps = 0;
  string first_error = "";

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("ERROR at %s: %s", now_text(), message);
    if (error_count >= 12) begin
      $display("cycles with m_axis_tvalid low inside a packet: %0d", valid_gaps);
      $display("BENCH FAIL %s (stopped after %0d errors)", first_error, error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  task automatic finish_bench();
    $display("cycles with m_axis_tvalid low inside a packet: %0d", valid_gaps);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  // own random numbers, so a run repeats exactly
  function automatic int unsigned random_word();
    random_state = mix64(random_state + 64'h9E37_79B9_7F4A_7C15);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * (real'(random_word() % 1000000) / 1000000.0);
  endfunction

  function automatic longint to_ps(real time_ns);
    return longint'(time_ns * 1000.0 + 0.5);
  endfunction

  // clocks: index 0 is core_clk, 1 to 4 the lanes
  real clock_period [5] = '{default: 1.0};
  real clock_first_rise [5] = '{default: 0.0};
  bit clocks_started = 0;
  longint core_cycle = 0;
  longint core_rise_ps = -1;
  longint core_next_rise_ps = -1;
  longint rx_count [4] = '{default: 0};

  initial begin : core_clock_generator
    real edge_time;
    wait (clocks_started);
    edge_time = clock_first_rise[0];
    core_next_rise_ps = to_ps(edge_time);
    forever begin
      #(edge_time - $realtime);
      core_cycle++;
      core_rise_ps = to_ps(edge_time);
      core_next_rise_ps = to_ps(edge_time + clock_period[0]);
      core_clk = 1'b1;
      #(edge_time + clock_period[0] / 2.0 - $realtime);
      core_clk = 1'b0;
      edge_time += clock_period[0];
    end
  end

  // index of the first core_clk edge strictly after now
  function automatic longint next_core_edge();
    longint now_ps;
    now_ps = to_ps($realtime);
    if (core_rise_ps != now_ps && core_next_rise_ps == now_ps)
      return core_cycle + 2;
    return core_cycle + 1;
  endfunction

  function automatic bit time_is_safe(real time_ns);
    real phase;
    real fraction;
    for (int clock = 0; clock < 5; clock++) begin
      phase = (time_ns - clock_first_rise[clock]) / clock_period[clock];
      fraction = phase - $floor(phase);
      if (fraction * clock_period[clock] < 0.03 || (1.0 - fraction) * clock_period[clock] < 0.03)
        return 0;
    end
    return 1;
  endfunction

  // reset edges are kept off every clock edge, so each side sees one clean order
  task automatic wait_safe();
    while (!time_is_safe($realtime))
      #0.017;
  endtask

  task automatic start_clocks(real ppm [4], real phase [4]);
    clock_period[0] = period_ns;
    clock_first_rise[0] = period_ns / 2.0;
    for (int lane = 0; lane < 4; lane++) begin
      clock_period[lane + 1] = LANE_PERIOD_NS / (1.0 + ppm[lane] * 1.0e-6);
      clock_first_rise[lane + 1] = phase[lane];
    end
    clocks_started = 1;
  endtask

  // tready pattern
  int tready_mode = 0;
  int tready_low_percent = 0;
  int tready_burst = 0;
  bit tready_history [HISTORY] = '{default: 1'b1};

  always @(posedge core_clk) begin
    case (tready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= 1'b0;
      2: m_axis_tready <= int'(random_word() % 100) >= tready_low_percent;
      4: m_axis_tready <= (core_cycle % 200) >= 100;
      default: begin
        if (tready_burst > 0) begin
          tready_burst--;
          m_axis_tready <= 1'b0;
        end
        else if (int'(random_word() % 100) < tready_low_percent) begin
          tready_burst = random_range(0, 40);
          m_axis_tready <= 1'b0;
        end
        else
          m_axis_tready <= 1'b1;
      end
    endcase
  end

  // lanes: word queues, timed frames, drivers
  logic [71:0] lane_queue [4][$];
  longint lane_hold [4] = '{default: 0};
  scheduled_frame lane_schedule [4][$];

  function automatic void queue_words(int lane, pcs_words_t words);
    foreach (words[index])
      lane_queue[lane].push_back(words[index]);
  endfunction

  function automatic void schedule_words(int lane, realtime start, pcs_words_t words);
    scheduled_frame item;
    item = new;
    item.start = start;
    item.words = words;
    lane_schedule[lane].push_back(item);
  endfunction

  function automatic void stop_lane(int lane);
    lane_schedule[lane].delete();
    lane_queue[lane].delete();
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic clock = 1'b0;
    logic [71:0] port_word = IDLE_WORD;

    initial begin : rx_clock_generator
      real edge_time;
      wait (clocks_started);
      edge_time = clock_first_rise[lane + 1];
      forever begin
        #(edge_time - $realtime);
        rx_count[lane]++;
        clock = 1'b1;
        #(edge_time + clock_period[lane + 1] / 2.0 - $realtime);
        clock = 1'b0;
        edge_time += clock_period[lane + 1];
      end
    end

    always @(posedge clock) begin : driver
      logic [71:0] word;
      while (lane_schedule[lane].size() != 0 && lane_schedule[lane][0].start <= $realtime) begin
        queue_words(lane, lane_schedule[lane][0].words);
        void'(lane_schedule[lane].pop_front());
      end
      word = IDLE_WORD;
      if (lane_queue[lane].size() != 0 && rx_count[lane] >= lane_hold[lane])
        word = lane_queue[lane].pop_front();
      port_word <= word;
    end

    always @(posedge clock) begin : observer
      observe(lane, port_word, rx_rst_n[lane] && core_rst_n);
    end
  end

  // register image, kept from the configuration messages seen on the lanes
  int unsigned image_gain_key [16];
  int unsigned image_gain01 [16];
  int unsigned image_gain23 [16];
  int unsigned image_lane_enable;
  int unsigned image_window;
  mac_t image_dst_mac;
  mac_t image_src_mac;
  bit counter_written = 0;

  // set while a test sends messages that the block may drop, which then update the image themselves
  bit image_hold = 0;

  // time from which each lane is known to be disabled, taken from the answer to the write, or -1. an enabling
  // write clears it as soon as it is seen on the lane, before the block applies it.
  realtime lane_off_since [4] = '{default: -1.0};

  function automatic void image_reset();
    for (int entry = 0; entry < 16; entry++) begin
      image_gain_key[entry] = register_reset_value(gain_key_address(entry));
      image_gain01[entry] = 32'h0800_0800;
      image_gain23[entry] = 32'h0800_0800;
    end
    image_lane_enable = 4'hF;
    for (int lane = 0; lane < 4; lane++)
      lane_off_since[lane] = -1.0;
    image_window = LATE_WINDOW_RESET;
    image_dst_mac = '0;
    image_src_mac = '0;
  endfunction

  function automatic void image_write(int unsigned address, int unsigned value);
    int unsigned masked;
    masked = value & register_mask(address);
    if (is_counter(address))
      counter_written = 1;
    if (address == REG_LANE_ENABLE) begin
      image_lane_enable = masked;
      for (int lane = 0; lane < 4; lane++)
        if (masked[lane])
          lane_off_since[lane] = -1.0;
    end
    else if (address == REG_LATE_WINDOW)
      image_window = masked;
    else if (address == REG_OUT_DST_MAC_HI)
      image_dst_mac[47:32] = masked[15:0];
    else if (address == REG_OUT_DST_MAC_LO)
      image_dst_mac[31:0] = masked;
    else if (address == REG_OUT_SRC_MAC_HI)
      image_src_mac[47:32] = masked[15:0];
    else if (address == REG_OUT_SRC_MAC_LO)
      image_src_mac[31:0] = masked;
    else if (address >= REG_GAIN_BASE && address < REG_GAIN_BASE + 256) begin
      case (address % 16)
        0: image_gain_key[(address - REG_GAIN_BASE) / 16] = masked;
        4: image_gain01[(address - REG_GAIN_BASE) / 16] = masked;
        8: image_gain23[(address - REG_GAIN_BASE) / 16] = masked;
        default: ;
      endcase
    end
  endfunction

  function automatic int lookup_entry(logic [15:0] eaxc);
    for (int entry = 0; entry < 16; entry++)
      if (image_gain_key[entry][31] && image_gain_key[entry][15:0] == eaxc)
        return entry;
    return -1;
  endfunction

  function automatic int lane_gain(int entry, int lane);
    case (lane)
      0: return int'(image_gain01[entry][11:0]);
      1: return int'(image_gain01[entry][27:16]);
      2: return int'(image_gain23[entry][11:0]);
      default: return int'(image_gain23[entry][27:16]);
    endcase
  endfunction

  // sections seen on the lanes, by key, for the current core reset epoch
  key_bucket store [logic [49:0]];
  frame_record records [4][$];
  section_info progress_log [4][$];

  // lane observers: the receive rules of the interface, without its timing
  bit observe_in_frame [4] = '{default: 1'b0};
  bit observe_in_reset [4] = '{default: 1'b1};
  bit observe_uncertain [4] = '{default: 1'b0};
  int observe_guard [4] = '{default: 0};
  realtime observe_start [4] = '{default: 0.0};
  byte unsigned observe_bytes [4][$];
  longint frames_seen [4] = '{default: 0};

  function automatic void mark_recent_uncertain(int lane);
    for (int index = records[lane].size() - 1; index >= 0; index--) begin
      if (records[lane][index].term_time < $realtime - RECENT_NS)
        break;
      records[lane][index].uncertain = 1;
      foreach (records[lane][index].sections[section])
        records[lane][index].sections[section].uncertain = 1;
    end
  endfunction

  function automatic void observe(int lane, logic [71:0] word, bit running);
    logic [7:0] control;
    logic [63:0] data;
    bit guarded;
    control = word[71:64];
    data = word[63:0];
    if (!running) begin
      if (observe_in_frame[lane])
        end_frame(lane, 1, 1);
      if (!observe_in_reset[lane])
        mark_recent_uncertain(lane);
      observe_in_reset[lane] = 1;
      observe_guard[lane] = 2;
      return;
    end
    observe_in_reset[lane] = 0;
    guarded = observe_guard[lane] > 0;
    if (guarded)
      observe_guard[lane]--;
    if (control[0] && data[7:0] == CHAR_START) begin
      if (observe_in_frame[lane])
        end_frame(lane, 1, 0);
      observe_in_frame[lane] = 1;
      observe_uncertain[lane] = guarded;
      observe_start[lane] = $realtime;
      observe_bytes[lane].delete();
      return;
    end
    if (!observe_in_frame[lane])
      return;
    for (int position = 0; position < 8; position++) begin
      if (control[position]) begin
        end_frame(lane, data[8 * position +: 8] != CHAR_TERMINATE, 0);
        return;
      end
      observe_bytes[lane].push_back(data[8 * position +: 8]);
      if (observe_bytes[lane].size() > MAX_FRAME_BYTES) begin
        end_frame(lane, 1, 0);
        return;
      end
    end
  endfunction

  function automatic void end_frame(int lane, bit bad, bit lost);
    frame_record record;
    octets_t frame;
    logic [31:0] crc;
    int size;
    observe_in_frame[lane] = 0;
    record = new;
    record.lane = lane;
    record.start_time = observe_start[lane];
    record.term_time = $realtime;
    record.uncertain = observe_uncertain[lane];
    frame = observe_bytes[lane];
    size = frame.size();
    if (lost)
      record.kind = FRAME_LOST;
    else if (bad || size < MIN_FRAME_BYTES || size > MAX_FRAME_BYTES)
      record.kind = FRAME_BAD;
    else begin
      crc = {frame[size - 1], frame[size - 2], frame[size - 3], frame[size - 4]};
      for (int index = 0; index < 4; index++)
        void'(frame.pop_back());
      if (crc32(frame) != crc)
        record.kind = FRAME_BAD;
      else
        parse_frame(record, frame);
    end
    records[lane].push_back(record);
    frames_seen[lane]++;
  endfunction

  function automatic void parse_frame(frame_record record, const ref octets_t frame);
    int header;
    int unsigned ethertype;
    int unsigned payload_size;
    byte unsigned message_type;
    header = 12;
    ethertype = get16(frame, 12);
    if (ethertype == ETHERTYPE_VLAN) begin
      header = 16;
      ethertype = get16(frame, 16);
    end
    header += 2;
    message_type = frame[header + 1];
    if (ethertype != ETHERTYPE_ECPRI || (message_type != MESSAGE_IQ && message_type != MESSAGE_CONFIG)) begin
      record.kind = FRAME_OTHER;
      return;
    end
    payload_size = get16(frame, header + 2);
    if (message_type == MESSAGE_CONFIG) begin
      record.kind = FRAME_CONFIG;
      parse_config(record, frame, header, payload_size);
    end
    else begin
      record.kind = FRAME_UPLANE;
      parse_uplane(record, frame, header, payload_size);
    end
  endfunction

  function automatic void parse_config(frame_record record, const ref octets_t frame, input int header, input int unsigned payload_size);
    int count;
    int command;
    if (frame[header] != 8'h10 || header + 4 + payload_size > frame.size() || payload_size < 4) begin
      record.config_drop = 1;
      return;
    end
    count = frame[header + 6];
    if (count < 1 || count > 4 || payload_size != 4 + 8 * count) begin
      record.config_drop = 1;
      return;
    end
    for (int index = 0; index < count; index++) begin
      command = header + 8 + 8 * index;
      if (frame[command] != OP_READ && frame[command] != OP_WRITE) begin
        record.config_drop = 1;
        return;
      end
    end
    if (image_hold)
      return;
    for (int index = 0; index < count; index++) begin
      command = header + 8 + 8 * index;
      if (frame[command] == OP_WRITE)
        image_write(get16(frame, command + 2), get32(frame, command + 4));
    end
  endfunction

  function automatic void parse_uplane(frame_record record, const ref octets_t frame, input int header, input int unsigned payload_size);
    int body;
    int finish;
    int position;
    int starts[$];
    int num_prb;
    int entry;
    byte signed frame_difference;
    byte unsigned direction;
    section_key_t key;
    section_info section;
    int unsigned word;
    body = header + 4;
    finish = body + int'(payload_size);
    if (frame[header] != 8'h10 || payload_size < 8 || finish > frame.size()) begin
      record.format_drops++;
      return;
    end
    position = body + 8;
    while (position < finish) begin
      if (position + 6 > finish)
        break;
      starts.push_back(position);
      position += 6 + 28 * int'(frame[position + 3]);
    end
    if (position != finish) begin
      record.format_drops++;
      return;
    end
    direction = frame[body + 4];
    key.eaxc = 16'(get16(frame, body));
    key.frame_id = frame[body + 5];
    {key.subframe_id, key.slot_id, key.symbol_id} = 16'(get16(frame, body + 6));
    frame_difference = byte'(key.frame_id - st_time[23:16]);
    foreach (starts[index]) begin
      word = get32(frame, starts[index]);
      num_prb = int'(word[7:0]);
      key.start_prb = word[17:8];
      if (index >= 4 || direction[7] || direction[6:4] != 3'd1 || frame_difference < -4 || frame_difference > 3
          || frame[starts[index] + 4] != COMP_HEADER || num_prb == 0) begin
        record.format_drops++;
        continue;
      end
      entry = lookup_entry(key.eaxc);
      if (entry < 0) begin
        record.eaxc_misses++;
        continue;
      end
      section = new;
      section.key = key;
      section.lane = record.lane;
      section.section_id = word[31:20];
      section.rb = word[19];
      section.sym_inc = word[18];
      section.num_prb = num_prb;
      section.filter_index = direction[3:0];
      section.comp_header = frame[starts[index] + 4];
      section.entry = entry;
      section.gain = lane_gain(entry, record.lane);
      section.term_time = $realtime;
      section.term_cycle = next_core_edge();
      section.uncertain = record.uncertain;
      section.disabled = lane_off_since[record.lane] >= 0.0;
      for (int prb = 0; prb < num_prb; prb++)
        section.prbs.push_back(get_prb(frame, starts[index] + 6 + 28 * prb));
      record.sections.push_back(section);
      if (!store.exists(key))
        store[key] = new;
      store[key].sections.push_back(section);
      progress_log[record.lane].push_back(section);
    end
  endfunction

  // output monitor and scoreboard
  bit monitor_armed = 0;
  bit reset_previous = 0;
  int release_edges = 0;
  bit stalled_previous = 0;
  logic [144:0] stalled_beat = '0;
  bit in_packet = 0;
  packet_info current_packet;
  longint previous_packet_end = -1;
  packet_info own_answers [4][$];

  // expected streams of a test case
  bit case_mode = 0;
  bit strict_rules = 1;
  logic [144:0] expected_beats [$];
  logic [144:0] answer_beats [$];
  logic [144:0] answer_masks [$];
  logic [144:0] no_masks [$];
  int expected_packets = 0;
  int expected_answers = 0;

  // what came out in this epoch
  int record_base [4] = '{default: 0};
  int packets_base = 0;
  longint prbs_base = 0;
  int data_packets = 0;
  int case_answers = 0;
  longint prbs_out = 0;
  int unidentified = 0;
  bit have_previous_key = 0;
  section_key_t previous_key = '0;
  int sequence_count [16] = '{default: 0};
  section_key_t emitted_keys [$];
  logic [3:0] emitted_partners [$];
  realtime emitted_times [$];
  longint emitted_delays [$];

  // figures
  int latency_max = -1;
  int latency_count = 0;
  int latency_in_reset = 0;
  longint turnaround_count = 0;
  bit latency_enforced = 0;
  longint gap_sum = 0;
  longint gap_count = 0;
  longint previous_prb_cycle = -1;
  longint lane_reset_from [4] = '{default: -1};
  longint lane_reset_until [4] = '{default: -1};
  realtime skip_from [$];
  realtime skip_until [$];

  function automatic void begin_epoch();
    store.delete();
    for (int lane = 0; lane < 4; lane++) begin
      records[lane].delete();
      progress_log[lane].delete();
      record_base[lane] = 0;
    end
    packets_base = 0;
    prbs_base = 0;
    image_reset();
    counter_written = 0;
    data_packets = 0;
    prbs_out = 0;
    have_previous_key = 0;
    previous_prb_cycle = -1;
    for (int entry = 0; entry < 16; entry++)
      sequence_count[entry] = 0;
  endfunction

  always @(negedge core_rst_n) begin
    if (clocks_started)
      begin_epoch();
  end

  always @(posedge core_clk) begin : monitor
    logic [144:0] beat;
    tready_history[core_cycle % HISTORY] = m_axis_tready;
    beat = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (!core_rst_n) begin
      if (reset_previous && m_axis_tvalid)
        fail("m_axis_tvalid high while core_rst_n is low");
      reset_previous = 1;
      monitor_armed = 1;
      release_edges = 0;
      in_packet = 0;
      stalled_previous = 0;
      previous_prb_cycle = -1;
    end
    else if (monitor_armed && release_edges < 2) begin
      if (m_axis_tvalid)
        fail("m_axis_tvalid high in the core reset synchronizer's release");
      release_edges++;
      reset_previous = 0;
    end
    else if (monitor_armed) begin
      reset_previous = 0;
      if (stalled_previous) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid dropped while m_axis_tready was low");
        else if (beat != stalled_beat)
          fail("stream beat changed while stalled");
      end
      if (in_packet && !m_axis_tvalid)
        valid_gaps++;
      if (m_axis_tvalid && m_axis_tready)
        accept_beat(beat);
      stalled_previous = m_axis_tvalid && !m_axis_tready;
      stalled_beat = beat;
    end
  end

  function automatic void accept_beat(logic [144:0] beat);
    logic [15:0] keep;
    keep = beat[143:128];
    if (!in_packet) begin
      current_packet = new;
      in_packet = 1;
    end
    current_packet.beats.push_back(beat);
    current_packet.cycles.push_back(core_cycle);
    if (!beat[144] && keep != 16'hFFFF)
      fail($sformatf("tkeep %04h on a beat that is not the last", keep));
    if (beat[144] && (keep == 0 || ((keep + 16'd1) & keep) != 0))
      fail($sformatf("tkeep %04h on the last beat is not contiguous from byte 0", keep));
    for (int position = 0; position < 16; position++)
      if (keep[position])
        current_packet.bytes.push_back(beat[8 * position +: 8]);
    if (beat[144]) begin
      in_packet = 0;
      handle_packet(current_packet);
      previous_packet_end = core_cycle;
    end
  endfunction

  function automatic void handle_packet(packet_info packet);
    if (packet.bytes.size() < 16) begin
      fail($sformatf("runt packet of %0d bytes", packet.bytes.size()));
      return;
    end
    if (packet.bytes[15] == MESSAGE_CONFIG)
      handle_answer(packet);
    else if (packet.bytes[15] == MESSAGE_IQ)
      handle_data(packet);
    else
      fail($sformatf("packet with message type %02h", packet.bytes[15]));
  endfunction

  function automatic string beat_text(logic [144:0] beat);
    return $sformatf("last %0d keep %04h data %032h", beat[144], beat[143:128], beat[127:0]);
  endfunction

  // compares one packet with the next one of a stream, bytes under tkeep only
  function automatic bit compare_packet(packet_info packet, ref logic [144:0] stream[$], ref logic [144:0] masks[$],
                                        input string what);
    logic [144:0] expected [$];
    logic [144:0] compared [$];
    logic [127:0] mask;
    bit same;
    while (stream.size() != 0) begin
      expected.push_back(stream.pop_front());
      compared.push_back(masks.size() != 0 ? masks.pop_front() : {145{1'b1}});
      if (expected[expected.size() - 1][144])
        break;
    end
    if (expected.size() == 0) begin
      fail($sformatf("%s packet beyond the expected ones", what));
      return 0;
    end
    same = expected.size() == packet.beats.size();
    for (int index = 0; same && index < expected.size(); index++) begin
      for (int position = 0; position < 16; position++)
        mask[8 * position +: 8] = {8{expected[index][128 + position]}};
      mask = mask & compared[index][127:0];
      if (compared[index][127:0] != {128{1'b1}})
        $display("%s beat %0d, compared under %032h: %032h", what, index, compared[index][127:0],
                 packet.beats[index][127:0]);
      if (expected[index][144:128] != packet.beats[index][144:128]
          || (expected[index][127:0] & mask) != (packet.beats[index][127:0] & mask)) begin
        fail($sformatf("%s beat %0d differs: got %s", what, index, beat_text(packet.beats[index])));
        $display("  expected %s", beat_text(expected[index]));
        return 0;
      end
    end
    if (!same) begin
      fail($sformatf("%s packet has %0d beats, expected %0d", what, packet.beats.size(), expected.size()));
      return 0;
    end
    return 1;
  endfunction

  function automatic void handle_answer(packet_info packet);
    mac_t destination;
    destination = get_mac(packet.bytes, 0);
    if (destination[47:8] == MANAGER_MAC[47:8] && destination[7:0] < 4) begin
      own_answers[destination[7:0]].push_back(packet);
      previous_prb_cycle = -1;
      return;
    end
    previous_prb_cycle = -1;
    case_answers++;
    if (!case_mode) begin
      fail("configuration answer that no request of the testbench asked for");
      return;
    end
    void'(compare_packet(packet, answer_beats, answer_masks, $sformatf("answer %0d", case_answers)));
  endfunction

  function automatic void handle_data(packet_info packet);
    data_packets++;
    if (case_mode)
      void'(compare_packet(packet, expected_beats, no_masks, $sformatf("data packet %0d", data_packets)));
    match_data(packet);
  endfunction

  function automatic void unmatched(string message);
    unidentified++;
    if (strict_rules)
      fail(message);
    else if (unidentified <= 5)
      note({"not matched to lane sections: ", message});
  endfunction

  // the block forgets its last emitted key this far from st_time, and the order starts afresh
  function automatic bit key_stale(section_key_t key);
    byte signed behind;
    behind = byte'(st_time[23:16] - key.frame_id);
    return behind > 5 || behind < -3;
  endfunction

  function automatic bit lane_in_reset_at(int lane, longint cycle);
    return lane_reset_from[lane] >= 0 && cycle >= lane_reset_from[lane] + 4
           && (lane_reset_until[lane] < 0 || cycle <= lane_reset_until[lane]);
  endfunction

  // a lane was not waited for when it had shown this key or a later one
  function automatic bit lane_showed(int lane, section_key_t key, longint cycle);
    int checked;
    checked = 0;
    for (int index = progress_log[lane].size() - 1; index >= 0 && checked < 64; index--) begin
      if (progress_log[lane][index].term_cycle <= cycle - 12 && !key_less(progress_log[lane][index].key, key))
        return 1;
      checked++;
    end
    return 0;
  endfunction

  function automatic bit tready_high_between(longint first, longint last);
    if (last - first > HISTORY / 2)
      return 0;
    for (longint cycle = first; cycle <= last; cycle++)
      if (!tready_history[cycle % HISTORY])
        return 0;
    return 1;
  endfunction

  function automatic void match_data(packet_info packet);
    section_key_t key;
    int num_prb;
    int unsigned word;
    int entry;
    logic [3:0] available;
    logic [3:0] partners;
    logic [3:0] mask;
    section_info candidate [4];
    section_info reference;
    prb_t lane_prb [4];
    int gain [4];
    bit found;
    bit same;
    longint last_term;
    realtime last_term_time;
    int last_lane;
    longint accept;
    int latency;
    int reference_lane;
    int size;

    size = packet.bytes.size();
    if (size < 32) begin
      fail($sformatf("data packet of %0d bytes", size));
      return;
    end
    word = get32(packet.bytes, 26);
    num_prb = int'(word[7:0]);
    key.frame_id = packet.bytes[23];
    {key.subframe_id, key.slot_id, key.symbol_id} = 16'(get16(packet.bytes, 24));
    key.eaxc = 16'(get16(packet.bytes, 18));
    key.start_prb = word[17:8];

    if (strict_rules) begin
      if (get_mac(packet.bytes, 0) != image_dst_mac || get_mac(packet.bytes, 6) != image_src_mac)
        fail($sformatf("packet %s has MAC addresses %012h %012h", key_text(key), get_mac(packet.bytes, 0),
                       get_mac(packet.bytes, 6)));
      if (get16(packet.bytes, 12) != ETHERTYPE_ECPRI || packet.bytes[14] != 8'h10 || packet.bytes[21] != 8'h80
          || packet.bytes[22][7:4] != 4'h1 || packet.bytes[30] != COMP_HEADER || packet.bytes[31] != 8'h00)
        fail($sformatf("packet %s has a wrong constant header field", key_text(key)));
      if (get16(packet.bytes, 16) != 14 + 28 * num_prb || size != 32 + 28 * num_prb)
        fail($sformatf("packet %s of %0d bytes has payload size %0d and %0d PRBs", key_text(key), size,
                       get16(packet.bytes, 16), num_prb));
      if (have_previous_key && !key_stale(previous_key) && !key_less(previous_key, key))
        fail($sformatf("packet %s follows %s: not in ascending key order", key_text(key), key_text(previous_key)));
    end
    have_previous_key = 1;
    previous_key = key;
    if (size != 32 + 28 * num_prb) begin
      unmatched($sformatf("packet %s has the wrong length", key_text(key)));
      previous_prb_cycle = -1;
      return;
    end

    available = '0;
    if (store.exists(key)) begin
      foreach (store[key].sections[index]) begin
        if (!store[key].sections[index].consumed && !available[store[key].sections[index].lane]) begin
          available[store[key].sections[index].lane] = 1;
          candidate[store[key].sections[index].lane] = store[key].sections[index];
        end
      end
    end
    if (available == 0) begin
      unmatched($sformatf("packet %s: no lane sent a section with this key that is still open", key_text(key)));
      previous_prb_cycle = -1;
      return;
    end

    found = 0;
    partners = '0;
    for (int subset = 15; subset >= 1 && !found; subset--) begin
      mask = 4'(subset);
      if ((mask & available) != mask)
        continue;
      reference_lane = 0;
      while (!mask[reference_lane])
        reference_lane++;
      reference = candidate[reference_lane];
      if (reference.section_id != word[31:20] || reference.rb != word[19] || reference.sym_inc != word[18]
          || reference.num_prb != num_prb || reference.filter_index != packet.bytes[22][3:0])
        continue;
      same = 1;
      for (int lane = 0; lane < 4; lane++) begin
        gain[lane] = 0;
        lane_prb[lane] = '0;
        if (mask[lane]) begin
          gain[lane] = candidate[lane].gain;
          if (candidate[lane].num_prb != reference.num_prb || candidate[lane].section_id != reference.section_id
              || candidate[lane].filter_index != reference.filter_index)
            same = 0;
        end
      end
      for (int prb = 0; prb < num_prb && same; prb++) begin
        for (int lane = 0; lane < 4; lane++)
          if (mask[lane])
            lane_prb[lane] = candidate[lane].prbs[prb];
        if (combine_prb(lane_prb, gain, mask) != get_prb(packet.bytes, 32 + 28 * prb))
          same = 0;
      end
      if (same) begin
        found = 1;
        partners = mask;
      end
    end
    if (!found) begin
      unmatched($sformatf("packet %s matches no combination of the lanes that sent it (lanes %04b)", key_text(key),
                          available));
      previous_prb_cycle = -1;
      return;
    end

    entry = candidate[reference_lane].entry;
    if (strict_rules && packet.bytes[20] != 8'(sequence_count[entry]))
      fail($sformatf("packet %s has sequence number %0d, expected %0d for entry %0d", key_text(key), packet.bytes[20],
                     sequence_count[entry] % 256, entry));
    sequence_count[entry]++;
    prbs_out += num_prb;
    last_term = 0;
    last_term_time = 0.0;
    last_lane = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (partners[lane]) begin
        if (lane_off_since[lane] >= 0.0 && lane_off_since[lane] <= candidate[lane].term_time)
          fail($sformatf("packet %s combined lane %0d, which was disabled from before its section arrived until now",
                         key_text(key), lane));
        candidate[lane].consumed = 1;
        if (candidate[lane].term_cycle > last_term) begin
          last_term = candidate[lane].term_cycle;
          last_term_time = candidate[lane].term_time;
          last_lane = lane;
        end
      end
    end
    emitted_keys.push_back(key);
    emitted_partners.push_back(partners);
    emitted_times.push_back($realtime);
    emitted_delays.push_back(packet.cycles[2] - last_term);

    // latency of a section that met an idle output and waited for nobody
    accept = packet.cycles[2];
    if (previous_packet_end < last_term && tready_high_between(last_term, accept)) begin
      same = 1;
      for (int lane = 0; lane < 4; lane++)
        if (!partners[lane] && image_gain_key[entry][16 + lane] && image_lane_enable[lane]
            && !lane_in_reset_at(lane, last_term) && !lane_showed(lane, key, last_term))
          same = 0;
      foreach (skip_from[index])
        if (last_term_time >= skip_from[index] && last_term_time <= skip_until[index])
          same = 0;
      if (same) begin
        latency = int'(accept - last_term);
        latency_count++;
        for (int lane = 0; lane < 4; lane++)
          if (lane_in_reset_at(lane, last_term))
            latency_in_reset++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency_enforced && latency > LATENCY_BUDGET) begin
          fail($sformatf("section %s left %0d core cycles after its last partner's terminate word", key_text(key),
                         latency));
          $display("  lanes %04b, last lane %0d at %0.3f ns (cycle %0d), accepted in cycle %0d", partners, last_lane,
                   last_term_time, last_term, accept);
          for (int lane = 0; lane < 4; lane++)
            $display("  lane %0d reset from cycle %0d until %0d", lane, lane_reset_from[lane], lane_reset_until[lane]);
        end
      end
    end

    // gaps between combined prbs while the next one was ready
    for (int prb = 0; prb < num_prb; prb++) begin
      accept = packet.cycles[(32 + 28 * prb) / 16];
      if (previous_prb_cycle >= 0 && (prb > 0 || last_term + 12 <= previous_prb_cycle)
          && tready_high_between(previous_prb_cycle + 1, accept)) begin
        gap_sum += accept - previous_prb_cycle;
        gap_count++;
        if (prb == 0)
          turnaround_count++;
      end
      previous_prb_cycle = accept;
    end
  endfunction

  // configuration access through a lane
  logic [15:0] next_transaction = 16'h0100;
  int answer_timeout = 30000;

  task automatic config_access(int lane, byte unsigned operations[$], int unsigned addresses[$],
                               int unsigned data[$], output int unsigned results[$], input longint hold_edge = -1);
    octets_t frame;
    pcs_words_t words;
    packet_info answer;
    longint deadline;
    logic [15:0] transaction;
    int count;
    int command;
    int unsigned value;
    results.delete();
    transaction = next_transaction;
    next_transaction++;
    count = operations.size();
    frame = config_frame(BLOCK_MAC, MANAGER_MAC | 48'(lane), transaction, operations, addresses, data);
    words = pcs_encode(frame, 12);
    if (hold_edge >= 0)
      lane_hold[lane] = hold_edge;
    queue_words(lane, words);
    deadline = core_cycle + answer_timeout;
    while (own_answers[lane].size() == 0) begin
      if (core_cycle > deadline) begin
        fail($sformatf("no answer to configuration message %04h on lane %0d", transaction, lane));
        for (int index = 0; index < count; index++)
          results.push_back(32'hDEAD_BEEF);
        return;
      end
      @(posedge core_clk);
    end
    answer = own_answers[lane].pop_front();
    if (answer.bytes.size() != 22 + 8 * count || get_mac(answer.bytes, 6) != BLOCK_MAC
        || get16(answer.bytes, 12) != ETHERTYPE_ECPRI || answer.bytes[14] != 8'h10
        || get16(answer.bytes, 16) != 4 + 8 * count || get16(answer.bytes, 18) != transaction
        || answer.bytes[20] != count || answer.bytes[21] != lane) begin
      fail($sformatf("answer to message %04h on lane %0d has a wrong header or length (%0d bytes)", transaction, lane,
                     answer.bytes.size()));
      for (int index = 0; index < count; index++)
        results.push_back(32'hDEAD_BEEF);
      return;
    end
    for (int index = 0; index < count; index++) begin
      command = 22 + 8 * index;
      if (answer.bytes[command] != operations[index] || get16(answer.bytes, command + 2) != addresses[index])
        fail($sformatf("answer command %0d of message %04h echoes %02h %04h", index, transaction,
                       answer.bytes[command], get16(answer.bytes, command + 2)));
      value = get32(answer.bytes, command + 4);
      results.push_back(value);
      if (operations[index] == OP_WRITE && !is_counter(addresses[index]) && addresses[index] != REG_ID
          && value != (data[index] & register_mask(addresses[index])))
        fail($sformatf("write of %08h to %04h answered %08h", data[index], addresses[index], value));
      if (addresses[index] == REG_ID && value != ID_VALUE)
        fail($sformatf("ID answered %08h", value));
      if (operations[index] == OP_WRITE && addresses[index] == REG_LANE_ENABLE)
        for (int other = 0; other < 4; other++)
          if (!value[other] && lane_off_since[other] < 0.0)
            lane_off_since[other] = $realtime;
    end
  endtask

  task automatic write_registers(int lane, int unsigned addresses[$], int unsigned values[$]);
    byte unsigned operations[$];
    int unsigned chunk_addresses[$];
    int unsigned chunk_values[$];
    int unsigned results[$];
    for (int first = 0; first < addresses.size(); first += 4) begin
      operations.delete();
      chunk_addresses.delete();
      chunk_values.delete();
      for (int index = first; index < first + 4 && index < addresses.size(); index++) begin
        operations.push_back(OP_WRITE);
        chunk_addresses.push_back(addresses[index]);
        chunk_values.push_back(values[index]);
      end
      config_access(lane, operations, chunk_addresses, chunk_values, results);
    end
  endtask

  task automatic read_registers(int lane, int unsigned addresses[$], output int unsigned values[$]);
    byte unsigned operations[$];
    int unsigned chunk_addresses[$];
    int unsigned zeros[$];
    int unsigned results[$];
    values.delete();
    for (int first = 0; first < addresses.size(); first += 4) begin
      operations.delete();
      chunk_addresses.delete();
      zeros.delete();
      for (int index = first; index < first + 4 && index < addresses.size(); index++) begin
        operations.push_back(OP_READ);
        chunk_addresses.push_back(addresses[index]);
        zeros.push_back(0);
      end
      config_access(lane, operations, chunk_addresses, zeros, results);
      foreach (results[index])
        values.push_back(results[index]);
    end
  endtask

  task automatic write_register(int lane, int unsigned address, int unsigned value);
    int unsigned addresses[$];
    int unsigned values[$];
    addresses.push_back(address);
    values.push_back(value);
    write_registers(lane, addresses, values);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  // sections and frames of the testbench's own traffic
  longint unsigned data_seed = 64'h5EED;
  int max_exponent = 4;
  logic [15:0] sequence_id [4] = '{default: 16'h0};

  // keys of a run start at a random place, so that every bit of the time fields is used
  int key_offset = 0;

  function automatic section_key_t make_key(int frame, int index, logic [15:0] eaxc, int start_prb);
    section_key_t key;
    int position;
    position = index + key_offset;
    key.frame_id = 8'(frame);
    key.subframe_id = 4'(position / 4096);
    key.slot_id = 6'(position / 64);
    key.symbol_id = 6'(position);
    key.eaxc = eaxc;
    key.start_prb = 10'(start_prb);
    return key;
  endfunction

  function automatic section_info new_section(int lane, section_key_t key, int num_prb, logic [11:0] section_id);
    section_info section;
    section = new;
    section.key = key;
    section.lane = lane;
    section.num_prb = num_prb;
    section.section_id = section_id;
    for (int prb = 0; prb < num_prb; prb++)
      section.prbs.push_back(pattern_prb(lane, key, prb, max_exponent, data_seed));
    return section;
  endfunction

  function automatic pcs_words_t message_words(int lane, section_info sections[$], bit corrupt = 0, int gap = 12,
                                                bit vlan = 0);
    octets_t frame;
    frame = uplane_frame(BLOCK_MAC, MANAGER_MAC | 48'h10 | 48'(lane), vlan, sequence_id[lane], sections);
    sequence_id[lane]++;
    if (corrupt)
      frame[frame.size() - 1] = frame[frame.size() - 1] ^ 8'h01;
    return pcs_encode(frame, gap);
  endfunction

  function automatic pcs_words_t section_words(int lane, section_key_t key, int num_prb, bit corrupt = 0);
    section_info sections[$];
    sections.push_back(new_section(lane, key, num_prb, 12'(key.start_prb + 1)));
    return message_words(lane, sections, corrupt);
  endfunction

  function automatic void send_section(int lane, section_key_t key, int num_prb, realtime start, bit corrupt = 0);
    pcs_words_t words;
    words = section_words(lane, key, num_prb, corrupt);
    schedule_words(lane, start, words);
  endfunction

  // resets
  realtime reset_asserted_at = 0.0;



  task automatic assert_resets(bit core, logic [3:0] lanes);
    wait_safe();
    reset_asserted_at = $realtime;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        rx_rst_n[lane] = 1'b0;
        lane_reset_from[lane] = core_cycle;
        lane_reset_until[lane] = -1;
      end
    end
    if (core)
      core_rst_n = 1'b0;
  endtask

  task automatic release_resets(bit core, logic [3:0] lanes);
    wait_safe();
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        rx_rst_n[lane] = 1'b1;
        lane_reset_until[lane] = core_cycle + 3;
      end
    end
    if (core)
      core_rst_n = 1'b1;
  endtask

  task automatic power_on(real hold_ns);
    #(hold_ns);
    release_resets(1, 4'hF);
  endtask

  // counters against what the lanes carried
  int lane_frames_good [4];
  int lane_frames_good_uncertain [4];
  int lane_frames_bad [4];
  int lane_frames_bad_uncertain [4];
  int lane_frames_lost [4];
  int lane_frames_other [4];
  int lane_config_drops [4];
  int lane_format_drops [4];
  int lane_tagged [4];
  int lane_tagged_uncertain [4];
  int lane_consumed [4];
  int lane_consumed_uncertain [4];
  int eaxc_misses;
  int eaxc_misses_uncertain;

  function automatic void count_records();
    eaxc_misses = 0;
    eaxc_misses_uncertain = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_frames_good[lane] = 0;
      lane_frames_good_uncertain[lane] = 0;
      lane_frames_bad[lane] = 0;
      lane_frames_bad_uncertain[lane] = 0;
      lane_frames_lost[lane] = 0;
      lane_frames_other[lane] = 0;
      lane_config_drops[lane] = 0;
      lane_format_drops[lane] = 0;
      lane_tagged[lane] = 0;
      lane_tagged_uncertain[lane] = 0;
      lane_consumed[lane] = 0;
      lane_consumed_uncertain[lane] = 0;
      for (int index = record_base[lane]; index < records[lane].size(); index++) begin
        frame_record record;
        record = records[lane][index];
        case (record.kind)
          FRAME_LOST: lane_frames_lost[lane]++;
          FRAME_BAD: begin
            if (record.uncertain)
              lane_frames_bad_uncertain[lane]++;
            else
              lane_frames_bad[lane]++;
          end
          default: begin
            if (record.uncertain)
              lane_frames_good_uncertain[lane]++;
            else
              lane_frames_good[lane]++;
            if (record.kind == FRAME_OTHER && !record.uncertain)
              lane_frames_other[lane]++;
            if (record.config_drop && !record.uncertain)
              lane_config_drops[lane]++;
            if (!record.uncertain) begin
              lane_format_drops[lane] += record.format_drops;
              eaxc_misses += record.eaxc_misses;
            end
            else
              eaxc_misses_uncertain += record.eaxc_misses;
            // a disabled lane's section is dropped uncounted, so it may be missing from the drop counters
            foreach (record.sections[section]) begin
              if (record.uncertain || record.sections[section].disabled)
                lane_tagged_uncertain[lane]++;
              else
                lane_tagged[lane]++;
              if (record.sections[section].consumed) begin
                if (record.uncertain || record.sections[section].disabled)
                  lane_consumed_uncertain[lane]++;
                else
                  lane_consumed[lane]++;
              end
            end
          end
        endcase
      end
    end
  endfunction

  function automatic void check_range(string name, int unsigned value, int low, int high);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  endfunction

  int unsigned read_late [4];
  int unsigned read_overflow [4];
  int unsigned read_mismatch [4];
  int unsigned read_eb_status [4];
  int unsigned read_expiries;
  int unsigned read_cuts;

  // reads every counter through a lane and checks it against the lane traffic seen at that moment
  task automatic check_counters(int access_lane, bit exact_drops);
    int unsigned addresses[$];
    int unsigned values[$];
    int unsigned more[$];
    int drops;
    int unaccounted;
    for (int lane = 0; lane < 4; lane++) begin
      addresses = '{lane_register(lane, LANE_FRAMES), lane_register(lane, LANE_FCS_ERRORS),
                    lane_register(lane, LANE_LATE_DROPS), lane_register(lane, LANE_OVERFLOW_DROPS)};
      read_registers(access_lane, addresses, values);
      count_records();
      if (!counter_written) begin
        check_range($sformatf("FRAMES_%0d", lane), values[0], lane_frames_good[lane],
                    lane_frames_good[lane] + lane_frames_good_uncertain[lane]);
        check_range($sformatf("FCS_ERRORS_%0d", lane), values[1], lane_frames_bad[lane],
                    lane_frames_bad[lane] + lane_frames_bad_uncertain[lane] + lane_frames_lost[lane]);
      end
      addresses = '{lane_register(lane, LANE_MISMATCH_DROPS), lane_register(lane, LANE_FORMAT_DROPS),
                    lane_register(lane, LANE_CONFIG_DROPS), lane_register(lane, LANE_EB_STATUS)};
      read_registers(access_lane, addresses, more);
      foreach (more[index])
        values.push_back(more[index]);
      read_late[lane] = values[2];
      read_overflow[lane] = values[3];
      read_mismatch[lane] = values[4];
      read_eb_status[lane] = values[7];
      if (exact_drops) begin
        check_range($sformatf("FORMAT_DROPS_%0d", lane), values[5], lane_format_drops[lane],
                    lane_format_drops[lane] + lane_frames_good_uncertain[lane] * 4);
        check_range($sformatf("CONFIG_DROPS_%0d", lane), values[6], lane_config_drops[lane],
                    lane_config_drops[lane] + lane_frames_good_uncertain[lane]);
        drops = int'(values[2] + values[3] + values[4]);
        unaccounted = lane_tagged[lane] - lane_consumed[lane];
        if (drops < unaccounted || drops > unaccounted + lane_tagged_uncertain[lane] - lane_consumed_uncertain[lane])
          fail($sformatf("lane %0d: %0d sections tagged and %0d more uncertain, %0d emitted, but late %0d overflow %0d mismatch %0d",
                         lane, lane_tagged[lane], lane_tagged_uncertain[lane],
                         lane_consumed[lane] + lane_consumed_uncertain[lane], values[2], values[3], values[4]));
      end
      if (values[7][31:16] != 0)
        fail($sformatf("EB_STATUS_%0d reads %08h: elastic buffer overflow", lane, values[7]));
      if (values[7][3:0] > 8)
        fail($sformatf("EB_STATUS_%0d peak fill %0d is above the 8 words of the buffer", lane, values[7][3:0]));
    end
    addresses.delete();
    for (int unsigned address = REG_SECTIONS_OUT; address <= REG_OTHER_FRAMES + 12; address += 4)
      addresses.push_back(address);
    read_registers(access_lane, addresses, values);
    count_records();
    read_expiries = values[2];
    read_cuts = values[3];
    if (counter_written)
      note("a counter was written by the traffic, so the counters are not compared with it");
    else begin
      if (int'(values[0]) != data_packets - packets_base)
        fail($sformatf("SECTIONS_OUT reads %0d, %0d data packets were sent", values[0], data_packets - packets_base));
      if (longint'(values[1]) != prbs_out - prbs_base && unidentified == 0)
        fail($sformatf("PRBS_OUT reads %0d, %0d PRBs were sent", values[1], prbs_out - prbs_base));
      if (exact_drops)
        check_range("EAXC_MISSES", values[4], eaxc_misses, eaxc_misses + eaxc_misses_uncertain);
      for (int lane = 0; lane < 4; lane++)
        check_range($sformatf("OTHER_FRAMES_%0d", lane), values[5 + lane], lane_frames_other[lane],
                    lane_frames_other[lane] + lane_frames_good_uncertain[lane]);
    end
    $display("counters: late %0d %0d %0d %0d, overflow %0d %0d %0d %0d, mismatch %0d %0d %0d %0d, expiries %0d, cuts %0d",
             read_late[0], read_late[1], read_late[2], read_late[3], read_overflow[0], read_overflow[1],
             read_overflow[2], read_overflow[3], read_mismatch[0], read_mismatch[1], read_mismatch[2],
             read_mismatch[3], read_expiries, read_cuts);
  endtask

  // waits until the output has been quiet for a while
  task automatic wait_quiet(int quiet_cycles, int limit_cycles);
    longint start;
    start = core_cycle;
    while (core_cycle - start < limit_cycles) begin
      wait_cycles(64);
      if (!in_packet && !m_axis_tvalid && core_cycle - previous_packet_end > quiet_cycles
          && lanes_idle())
        return;
    end
    fail("output did not go quiet");
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < 4; lane++)
      if (lane_queue[lane].size() != 0 || lane_schedule[lane].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic int emitted_index(section_key_t key);
    for (int index = emitted_keys.size() - 1; index >= 0; index--)
      if (emitted_keys[index] == key)
        return index;
    return -1;
  endfunction

  task automatic wait_emitted(section_key_t key, int limit_cycles);
    longint start;
    start = core_cycle;
    while (emitted_index(key) < 0) begin
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("section %s was not emitted", key_text(key)));
        return;
      end
      wait_cycles(8);
    end
  endtask

  function automatic void expect_partners(section_key_t key, logic [3:0] partners);
    int index;
    index = emitted_index(key);
    if (index < 0)
      fail($sformatf("section %s was not emitted", key_text(key)));
    else if (emitted_partners[index] != partners)
      fail($sformatf("section %s combined lanes %04b, expected %04b", key_text(key), emitted_partners[index], partners));
  endfunction

  // standard set-up of the own tests: random eAxCs in random gain-table entries
  logic [15:0] eaxc_all = 16'h1000;
  logic [15:0] eaxc_alias = 16'h1010;
  logic [15:0] eaxc_low = 16'h2001;
  logic [15:0] eaxc_high = 16'h2002;
  logic [15:0] eaxc_race [4] = '{16'h3000, 16'h3001, 16'h3002, 16'h3003};
  int entry_of [9] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
  int stream_frame = 0;
  int stream_prb = 0;
  bit first_entry = 0;

  function automatic logic [15:0] fresh_eaxc(logic [15:0] taken [$]);
    logic [15:0] value;
    bit clash;
    for (int attempt = 0; attempt < 100; attempt++) begin
      value = 16'(random_word());
      clash = 0;
      foreach (taken[index])
        if (taken[index] == value)
          clash = 1;
      if (!clash)
        break;
    end
    return value;
  endfunction

  task automatic own_start(real hold_ns);
    real ppm [4];
    real phase [4];
    logic [15:0] taken [$];
    int entries [$];
    int pick;
    for (int lane = 0; lane < 4; lane++) begin
      ppm[lane] = random_real(-100.0, 100.0);
      phase[lane] = random_real(0.0, LANE_PERIOD_NS);
    end
    $display("lane ppm %0.1f %0.1f %0.1f %0.1f", ppm[0], ppm[1], ppm[2], ppm[3]);
    key_offset = random_range(0, 60000);
    stream_prb = random_range(0, 1023);
    eaxc_all = 16'(random_word());
    eaxc_alias = eaxc_all ^ (16'h1 << random_range(4, 15));
    taken = '{eaxc_all, eaxc_alias};
    eaxc_low = fresh_eaxc(taken);
    taken.push_back(eaxc_low);
    eaxc_high = fresh_eaxc(taken);
    taken.push_back(eaxc_high);
    for (int lane = 0; lane < 4; lane++) begin
      eaxc_race[lane] = fresh_eaxc(taken);
      taken.push_back(eaxc_race[lane]);
    end

    // the fifth entry shadows the first with other gains
    for (int entry = 0; entry < 16; entry++)
      entries.push_back(entry);
    for (int index = 0; index < 9; index++) begin
      pick = random_range(0, entries.size() - 1);
      entry_of[index] = entries[pick];
      entries.delete(pick);
    end
    if (first_entry) begin
      pick = -1;
      foreach (entry_of[index])
        if (entry_of[index] == 0)
          pick = index;
      if (pick >= 0)
        entry_of[pick] = entry_of[0];
      entry_of[0] = 0;
    end
    if (entry_of[4] < entry_of[0]) begin
      pick = entry_of[4];
      entry_of[4] = entry_of[0];
      entry_of[0] = pick;
    end
    $display("eAxC %04h %04h %04h %04h in entries %0d %0d %0d %0d, shadow in %0d", eaxc_all, eaxc_alias, eaxc_low,
             eaxc_high, entry_of[0], entry_of[1], entry_of[2], entry_of[3], entry_of[4]);
    start_clocks(ppm, phase);
    begin_epoch();
    power_on(hold_ns);
    wait_ns(20.0);
  endtask

  function automatic int unsigned random_gains();
    return {4'h0, 12'(random_range(256, 4095)), 4'h0, 12'(random_range(256, 4095))};
  endfunction

  task automatic own_configure(bit gains);
    int unsigned addresses[$];
    int unsigned values[$];
    logic [15:0] eaxcs [9];
    logic [3:0] masks [9];
    eaxcs = '{eaxc_all, eaxc_alias, eaxc_low, eaxc_high, eaxc_all, eaxc_race[0], eaxc_race[1], eaxc_race[2],
              eaxc_race[3]};
    masks = '{4'hF, 4'hF, 4'h3, 4'hC, 4'hF, 4'h3, 4'h6, 4'hC, 4'h9};
    addresses = '{REG_OUT_DST_MAC_HI, REG_OUT_DST_MAC_LO, REG_OUT_SRC_MAC_HI, REG_OUT_SRC_MAC_LO};
    values = '{random_word() & 32'hFEFF, random_word(), 32'h0200, random_word()};
    for (int index = 0; index < 9; index++) begin
      addresses.push_back(gain_key_address(entry_of[index]));
      values.push_back({1'b1, 11'h0, masks[index], eaxcs[index]});
      addresses.push_back(gain_key_address(entry_of[index]) + 4);
      addresses.push_back(gain_key_address(entry_of[index]) + 8);
      values.push_back(gains && index != 1 ? random_gains() : 32'h0800_0800);
      values.push_back(gains && index != 1 ? random_gains() : 32'h0800_0800);
    end
    write_registers(0, addresses, values);
  endtask

  // model test cases
  function automatic bit read_hex(string path, ref logic [144:0] values[$]);
    int file;
    string line;
    logic [144:0] value;
    values.delete();
    file = $fopen(path, "r");
    if (file == 0)
      return 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1)
        values.push_back(value);
    end
    $fclose(file);
    return 1;
  endfunction

  bit stall_safe = 0;

  // holds the output at the first data section, so that every lane builds a backlog
  task automatic backlog_stall();
    while (store.num() == 0)
      wait_cycles(16);
    tready_mode = 1;
    wait_cycles(1100);
    tready_mode = 0;
  endtask

  task automatic test_case(string name);
    string folder;
    logic [144:0] values[$];
    logic [144:0] params[$];
    real ppm [4];
    real phase [4];
    real start [4];
    realtime released;
    longint start_cycle;
    int last_output;
    pcs_words_t words [4];
    folder = {"tests/cases/", name, "/"};
    if (!read_hex({folder, "params.hex"}, params) || params.size() < 11) begin
      fail({"cannot read ", folder, "params.hex"});
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!read_hex($sformatf("%slane%0d.hex", folder, lane), values)) begin
        fail($sformatf("cannot read %slane%0d.hex", folder, lane));
        return;
      end
      foreach (values[index])
        words[lane].push_back(values[index][71:0]);
      start[lane] = real'(params[1 + lane][31:0]);
      ppm[lane] = real'($signed(params[5 + lane][31:0]));
      phase[lane] = random_real(0.0, LANE_PERIOD_NS);
    end
    if (!read_hex({folder, "expected.hex"}, expected_beats) || !read_hex({folder, "answers.hex"}, answer_beats)
        || !read_hex({folder, "masks.hex"}, answer_masks)) begin
      fail({"cannot read ", folder, "expected.hex, answers.hex or masks.hex"});
      return;
    end
    if (answer_masks.size() != answer_beats.size()) begin
      fail({folder, "masks.hex does not have one line for each line of answers.hex"});
      return;
    end
    expected_packets = int'(params[9][31:0]);
    expected_answers = int'(params[10][31:0]);
    $display("case %s: st_time %06h, %0d data packets, %0d answers, lane words %0d %0d %0d %0d", name,
             params[0][23:0], expected_packets, expected_answers, words[0].size(), words[1].size(),
             words[2].size(), words[3].size());
    case_mode = 1;
    strict_rules = 0;
    stall_safe = name == "order" || name == "errors" || name == "config" || name == "idle_recovery";
    st_time = params[0][23:0];
    start_clocks(ppm, phase);
    begin_epoch();
    tready_mode = 0;
    power_on(60.0);
    released = $realtime;
    for (int lane = 0; lane < 4; lane++)
      schedule_words(lane, released + start[lane], words[lane]);
    if (params.size() >= 13)
      fork
        begin
          wait_ns(released + real'(params[12][31:0]) - $realtime);
          @(posedge core_clk);
          st_time <= params[11][23:0];
        end
      join_none
    if (stall_safe)
      tready_mode = 4;
    if (name == "workload")
      fork
        backlog_stall();
      join_none
    start_cycle = core_cycle;
    last_output = 0;
    while (data_packets < expected_packets || case_answers < expected_answers || !lanes_idle()) begin
      wait_cycles(256);
      if (data_packets + case_answers != last_output) begin
        last_output = data_packets + case_answers;
        start_cycle = core_cycle;
      end
      if (core_cycle - start_cycle > 12000 && lanes_idle()) begin
        fail($sformatf("case %s stalled after %0d of %0d data packets and %0d of %0d answers", name, data_packets,
                       expected_packets, case_answers, expected_answers));
        break;
      end
    end
    wait_quiet(int'(image_window) + 500, 30000);
    tready_mode = 0;
    if (data_packets != expected_packets || expected_beats.size() != 0)
      fail($sformatf("case %s: %0d data packets out, %0d expected", name, data_packets, expected_packets));
    if (case_answers != expected_answers || answer_beats.size() != 0)
      fail($sformatf("case %s: %0d answers out, %0d expected", name, case_answers, expected_answers));
    check_counters(0, 0);
    if (unidentified != 0)
      note($sformatf("%0d data packets were not matched to lane sections", unidentified));
    if (name == "workload") begin
      print_figures();
      print_peak_fill();
    end
  endtask

  task automatic print_figures();
    if (gap_count > 0)
      $display("FIGURE prb_cycles %0.2f", real'(gap_sum) / real'(gap_count));
    else
      fail("no combined PRB gap was measured");
    if (latency_count > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    else
      fail("no section met the conditions of the latency figure");
    $display("latency measured over %0d sections, PRB gaps over %0d, %0d of them from one section to the next",
             latency_count, gap_count, turnaround_count);
    if (turnaround_count == 0)
      fail("no PRB gap from one section to the next was measured under backlog");
  endtask

  task automatic print_peak_fill();
    for (int lane = 0; lane < 4; lane++)
      $display("FIGURE eb_peak_fill_lane%0d %0d", lane, read_eb_status[lane][3:0]);
  endtask

  // six sections of 53 PRBs on every lane need every slot again, so a slot that was never freed shows
  task automatic slot_probe(int frame, int first_index);
    pcs_words_t stream;
    pcs_words_t words;
    section_key_t keys [6];
    realtime start;
    for (int index = 0; index < 6; index++)
      keys[index] = make_key(frame, first_index + index, eaxc_all, stream_prb);
    start = $realtime + 20.0;
    for (int lane = 0; lane < 4; lane++) begin
      stream.delete();
      for (int index = 0; index < 6; index++) begin
        words = section_words(lane, keys[index], 53);
        foreach (words[word])
          stream.push_back(words[word]);
      end
      schedule_words(lane, start + random_real(0.0, 40.0), stream);
    end
    wait_emitted(keys[5], 20000);
    wait_quiet(100, 20000);
    foreach (keys[index])
      expect_partners(keys[index], 4'hF);
    $display("slot probe of 318 PRBs a lane combined every section");
  endtask

  // 520 one-PRB sections on lanes 0, 1 and 3 with lane 2 silent, every one cut or expired and mismatched on
  // lanes 1 and 3, so that the counters read here count well past 512 from a clear
  task automatic carry_probe(int frame, int first_index, int count);
    pcs_words_t stream [4];
    pcs_words_t words;
    section_info sections[$];
    section_key_t key;
    int unsigned addresses[$];
    int unsigned values[$];
    string names[$];
    realtime start;
    clear_counters();
    for (int index = 0; index < count; index++) begin
      key = make_key(frame, first_index + index, eaxc_all, stream_prb);
      foreach (stream[lane]) begin
        if (lane == 2)
          continue;
        sections.delete();
        sections.push_back(new_section(lane, key, 1, lane == 0 ? 12'h100 : 12'(12'h200 + lane)));
        words = message_words(lane, sections);
        foreach (words[word])
          stream[lane].push_back(words[word]);
      end
    end
    start = $realtime + 20.0;
    schedule_words(0, start + 15.0, stream[0]);
    schedule_words(1, start, stream[1]);
    schedule_words(3, start, stream[3]);
    wait_emitted(key, 40000);
    wait_quiet(LATE_WINDOW_RESET + 300, 30000);

    // lane 0 also carries the configuration messages, so its frame count is not compared
    addresses = '{lane_register(1, 'h00), lane_register(3, 'h00), lane_register(1, 'h10), lane_register(3, 'h10),
                  REG_SECTIONS_OUT, REG_PRBS_OUT, REG_WINDOW_CUTS, REG_WINDOW_EXPIRIES};
    names = '{"FRAMES_1", "FRAMES_3", "MISMATCH_DROPS_1", "MISMATCH_DROPS_3", "SECTIONS_OUT", "PRBS_OUT"};
    read_registers(0, addresses, values);
    foreach (names[index])
      if (values[index] != count)
        fail($sformatf("%s reads %0d after the carry probe, expected %0d", names[index], values[index], count));
    if (values[6] + values[7] != count || values[6] < 512)
      fail($sformatf("carry probe: %0d cuts and %0d expiries for %0d sections without lane 2", values[6], values[7],
                     count));
    $display("carry probe: %0d sections, %0d cuts, %0d expiries", count, values[6], values[7]);
  endtask

  // in each round one lane holds two sections of one frame when a section of the next frame commits behind them,
  // then lanes 2 and 3 alone combine a key with symbolId bit 5 set
  task automatic order_probe(int frame, int first_index);
    pcs_words_t stream;
    pcs_words_t words;
    section_key_t keys [3];
    section_key_t pair;
    realtime start;
    int lead;
    int index;
    for (int round = 0; round < 4; round++) begin
      lead = (2 + round) % 4;
      keys[0] = make_key(frame + round, first_index + 3 * round, eaxc_all, stream_prb);
      keys[1] = make_key(frame + round, first_index + 3 * round + 1, eaxc_all, stream_prb);
      keys[2] = make_key(frame + round + 1, first_index + 3 * round + 2, eaxc_all, stream_prb);
      start = $realtime + 20.0;
      for (int lane = 0; lane < 4; lane++) begin
        stream.delete();
        foreach (keys[key]) begin
          words = section_words(lane, keys[key], 3);
          foreach (words[word])
            stream.push_back(words[word]);
        end
        schedule_words(lane, lane == lead ? start : start + random_real(400.0, 500.0), stream);
      end
      wait_emitted(keys[2], 20000);
      wait_quiet(100, 20000);
      foreach (keys[key])
        expect_partners(keys[key], 4'hF);
      $display("order probe combined %s, %s and %s across a frame, lane %0d first", key_text(keys[0]),
               key_text(keys[1]), key_text(keys[2]), lead);
    end

    index = first_index + 12;
    while (((index + key_offset) & 32) == 0)
      index++;
    pair = make_key(frame + 4, index, eaxc_high, stream_prb);
    start = $realtime + 20.0;
    schedule_words(2, start, section_words(2, pair, 2));
    schedule_words(3, start + random_real(100.0, 200.0), section_words(3, pair, 2));
    wait_emitted(pair, 20000);
    wait_quiet(100, 20000);
    expect_partners(pair, 4'hC);
    $display("order probe combined %s on lanes 2 and 3", key_text(pair));
  endtask

  // writes every counter, and counts the lane traffic from here on
  task automatic clear_through(int lane, int unsigned addresses[$]);
    byte unsigned operations[$];
    int unsigned values[$];
    int unsigned results[$];
    int unsigned chunk[$];
    for (int first = 0; first < addresses.size(); first += 4) begin
      operations.delete();
      values.delete();
      chunk.delete();
      for (int index = first; index < first + 4 && index < addresses.size(); index++) begin
        operations.push_back(OP_WRITE);
        chunk.push_back(addresses[index]);
        values.push_back(random_word());
      end
      config_access(lane, operations, chunk, values, results);
      foreach (results[index])
        if (results[index] != 0)
          fail($sformatf("counter %04h answered %08h to a write on an idle block", chunk[index], results[index]));
    end
  endtask

  task automatic clear_counters();
    int unsigned addresses[$];
    for (int lane = 0; lane < 4; lane++) begin
      addresses.delete();
      for (int unsigned offset = 0; offset < 32; offset += 4)
        addresses.push_back(lane_register(lane, offset));

      // a message does not clear the counters of its own lane, which count it
      clear_through(lane == 0 ? 1 : 0, addresses);
      record_base[lane] = records[lane].size();
    end
    addresses.delete();
    for (int unsigned address = REG_SECTIONS_OUT; address <= REG_OTHER_FRAMES + 12; address += 4)
      addresses.push_back(address);
    clear_through(0, addresses);
    packets_base = data_packets;
    prbs_base = prbs_out;
    counter_written = 0;
  endtask

  // reads counters during traffic, which may only count up
  bit polling = 0;
  bit poller_busy = 0;

  task automatic poll_counters(int lane);
    int unsigned counters[$];
    int unsigned addresses[$];
    int unsigned values[$];
    int unsigned seen [int unsigned];
    all_registers(counters);
    poller_busy = 1;
    while (polling) begin
      addresses.delete();
      for (int index = 0; index < 4; index++) begin
        int unsigned address;
        address = counters[random_range(0, counters.size() - 1)];
        while (!is_counter(address))
          address = counters[random_range(0, counters.size() - 1)];
        addresses.push_back(address);
      end
      read_registers(lane, addresses, values);
      foreach (addresses[index]) begin
        if (seen.exists(addresses[index]) && values[index] < seen[addresses[index]])
          fail($sformatf("counter %04h went from %0d down to %0d during traffic", addresses[index],
                         seen[addresses[index]], values[index]));
        seen[addresses[index]] = values[index];
      end
      wait_ns(random_real(150.0, 500.0));
    end
    poller_busy = 0;
  endtask

  task automatic stop_polling();
    polling = 0;
    while (poller_busy)
      wait_ns(20.0);
  endtask

  // commits racing the merge decision, for every pair of neighbouring lanes
  task automatic test_race();
    int window;
    int combined;
    int late;
    int lower_first;
    int lower_late;
    int alone;
    int offset;
    int offset_min;
    int offset_max;
    int offsets;
    int first_prb;
    int lead;
    int partner;
    int left_out [4];
    int long_windows [2];
    section_key_t key;
    section_key_t lower;
    section_key_t keys [$];
    section_key_t lowers [$];
    int windows [$];
    int variant [$];
    int leads [$];
    int trial;
    first_entry = 1;
    own_start(60.0);
    st_time = {8'd0, 16'h0};
    own_configure(1);
    trial = 0;

    // the partner's commit sweeps across the decision, one core cycle for each window step
    for (int step = 0; step < 20; step++) begin
      for (int kind = 0; kind < 2; kind++) begin
        lead = step % 4;
        partner = (lead + 1) % 4;
        window = 24 + step;
        write_register((lead + 2) % 4, REG_LATE_WINDOW, window);
        first_prb = random_range(1, 1023);
        key = make_key(trial < 20 ? 255 : 0, trial, eaxc_race[lead], first_prb);
        lower = key;
        lower.start_prb = 10'(random_range(0, first_prb - 1));
        send_section(lead, key, 2, $realtime);
        send_section(partner, kind == 0 ? key : lower, 2, $realtime + 33.0);
        keys.push_back(key);
        lowers.push_back(lower);
        windows.push_back(window);
        variant.push_back(kind);
        leads.push_back(lead);
        wait_ns(120.0 + window);
        wait_quiet(60, 20000);
        trial++;
      end
    end

    // lone sections under longer windows
    long_windows = '{300, 2125};
    for (int index = 0; index < 2; index++) begin
      lead = 2 + index;
      window = long_windows[index];
      write_register((lead + 2) % 4, REG_LATE_WINDOW, window);
      key = make_key(0, trial, eaxc_race[lead], random_range(0, 1023));
      send_section(lead, key, 3, $realtime);
      keys.push_back(key);
      lowers.push_back(key);
      windows.push_back(window);
      variant.push_back(2);
      leads.push_back(lead);
      wait_ns(200.0 + window * period_ns);
      wait_quiet(60, 20000);
      trial++;
    end
    write_register(0, REG_LATE_WINDOW, LATE_WINDOW_RESET);
    wait_quiet(100, 20000);

    combined = 0;
    late = 0;
    lower_first = 0;
    lower_late = 0;
    alone = 0;
    offsets = 0;
    offset_min = 1000000;
    offset_max = -1000000;
    left_out = '{0, 0, 0, 0};
    foreach (keys[index]) begin
      int position;
      lead = leads[index];
      partner = (lead + 1) % 4;
      position = emitted_index(keys[index]);
      if (position < 0) begin
        fail($sformatf("race section %s was not emitted", key_text(keys[index])));
        continue;
      end
      if (!emitted_partners[position][lead])
        fail($sformatf("race section %s was emitted without lane %0d", key_text(keys[index]), lead));
      if (variant[index] == 0) begin
        if (emitted_partners[position][partner])
          combined++;
        else begin
          late++;
          left_out[partner]++;
        end
      end
      else if (variant[index] == 1) begin
        if (emitted_index(lowers[index]) >= 0)
          lower_first++;
        else begin
          lower_late++;
          left_out[partner]++;
        end
      end

      // a section emitted alone left when its window ran, a fixed time after its terminate word
      if (emitted_partners[position] == 4'(1 << lead)) begin
        alone++;
        if (variant[index] != 1 || emitted_index(lowers[index]) < 0) begin
          offset = int'(emitted_delays[position]) - windows[index];
          offsets++;
          if (offset < offset_min)
            offset_min = offset;
          if (offset > offset_max)
            offset_max = offset;
        end
      end
    end
    $display("race outcomes: partner combined %0d, partner late %0d, lower key first %0d, lower key late %0d", combined,
             late, lower_first, lower_late);
    $display("window expiry: first PRB %0d to %0d core cycles after the window, over %0d sections", offset_min,
             offset_max, offsets);
    if (combined == 0 || late == 0 || lower_first == 0 || lower_late == 0)
      fail("the commit sweep did not cross the merge decision in both directions");
    if (offsets < 10 || offset_min < 0 || offset_max - offset_min > 3)
      fail("sections emitted alone did not leave a fixed time after their window");
    check_counters(0, 1);
    for (int lane = 0; lane < 4; lane++)
      if (int'(read_late[lane]) != left_out[lane])
        fail($sformatf("LATE_DROPS_%0d reads %0d, %0d of its sections were left out", lane, read_late[lane],
                       left_out[lane]));
    if (int'(read_expiries) < alone || int'(read_expiries) > alone + combined)
      fail($sformatf("WINDOW_EXPIRIES reads %0d, %0d sections left alone after their window", read_expiries, alone));
    disable_probe(1, trial + 2, 4'hF);
    slot_probe(1, trial + 10);
    pop_probe(1, trial + 20);
    idle_probe(0);
    mask_probe(160, 10);
  endtask

  // the last emitted section has frameId 10, st_time then moves 150 frames on as after 1.5 s of idle, and the uplink
  // resumes at frameId 160. then a good section 100 frames ahead of st_time must be dropped for its frameId without
  // holding up the sections behind it, and the last one goes with an 802.1Q tag on every lane.
  task automatic idle_probe(int first_index);
    section_key_t earlier;
    section_key_t after [3];
    section_key_t ahead;
    section_info sections[$];
    int measured;
    st_time <= {8'd10, 16'h0};
    wait_cycles(8);
    earlier = make_key(10, first_index, eaxc_all, stream_prb);
    for (int lane = 0; lane < 4; lane++)
      send_section(lane, earlier, 2, $realtime + random_real(0.0, 30.0));
    wait_emitted(earlier, 20000);
    wait_quiet(60, 20000);
    expect_partners(earlier, 4'hF);

    st_time <= {8'd160, 16'h0};
    wait_cycles(8);
    latency_enforced = 1;
    measured = latency_count;
    for (int index = 0; index < 3; index++)
      after[index] = make_key(160, first_index + 1 + index, eaxc_all, stream_prb);
    ahead = make_key(4, first_index + 1, eaxc_all, stream_prb);
    for (int lane = 0; lane < 4; lane++)
      send_section(lane, after[0], 2, $realtime + random_real(0.0, 30.0));
    wait_emitted(after[0], 20000);
    wait_quiet(60, 20000);
    expect_partners(after[0], 4'hF);

    send_section(0, ahead, 2, $realtime);
    for (int lane = 0; lane < 4; lane++)
      send_section(lane, after[1], 2, $realtime + 80.0 + random_real(0.0, 30.0));
    wait_emitted(after[1], 20000);
    wait_quiet(60, 20000);
    expect_partners(after[1], 4'hF);

    for (int lane = 0; lane < 4; lane++) begin
      sections.delete();
      sections.push_back(new_section(lane, after[2], 2, 12'h7));
      schedule_words(lane, $realtime + random_real(0.0, 30.0), message_words(lane, sections, 0, 12, 1));
    end
    wait_emitted(after[2], 20000);
    wait_quiet(LATE_WINDOW_RESET + 300, 30000);
    expect_partners(after[2], 4'hF);
    latency_enforced = 0;
    if (latency_count - measured < 3)
      fail($sformatf("only %0d sections after the idle met the conditions of the latency check", latency_count - measured));
    check_counters(0, 1);
    $display("idle probe: frameId 160 after 10 combined at once, and a section 100 frames ahead was dropped");
  endtask

  // an eAxC whose mask holds lanes 0 and 1 leaves within the latency budget while lanes 2 and 3 are enabled and idle
  task automatic mask_probe(int frame, int first_index);
    section_key_t key;
    int position;
    int first;
    for (int round = 0; round < 4; round++) begin
      key = make_key(frame, first_index + round, eaxc_low, stream_prb);
      first = round % 2;
      send_section(first, key, 3, $realtime);
      send_section(1 - first, key, 3, $realtime + random_real(20.0, 60.0));
      wait_emitted(key, 20000);
      wait_quiet(60, 20000);
      expect_partners(key, 4'b0011);
      position = emitted_index(key);
      if (position >= 0 && emitted_delays[position] > LATENCY_BUDGET)
        fail($sformatf("section %s of lanes 0 and 1 left %0d core cycles after its last partner's terminate word",
                       key_text(key), emitted_delays[position]));
      else if (position >= 0)
        $display("mask probe: %s left %0d core cycles after its last partner", key_text(key), emitted_delays[position]);
    end
  endtask

  // with one lane cleared in LANE_ENABLE, a section of eaxc_all goes on every lane at once, then on the disabled lane
  // about 1,000 core cycles ahead of the others under a window of 400. the disabled lane's copies are dropped
  // uncounted, so both leave combined from the enabled lanes alone, with no expiry and no late drop.
  task automatic disable_probe(int frame, int first_index, logic [3:0] lanes);
    section_key_t together;
    section_key_t ahead;
    logic [3:0] enabled;
    int access;
    int position;
    int later;
    int unsigned addresses[$];
    int unsigned counts_before[$];
    int unsigned counts_after[$];
    string names[$];
    int disabled;
    // lane 2 goes second, so that a fault on a lane other than 0 shows before the bench stops at 12 errors
    int order [4] = '{0, 2, 1, 3};

    write_register(0, REG_LATE_WINDOW, 400);
    foreach (order[step]) begin
      disabled = order[step];
      if (!lanes[disabled])
        continue;
      access = (disabled + 1) % 4;
      enabled = 4'hF & ~(4'h1 << disabled);
      together = make_key(frame, first_index + 2 * step, eaxc_all, stream_prb);
      ahead = make_key(frame, first_index + 2 * step + 1, eaxc_all, stream_prb);
      addresses = '{lane_register(0, LANE_LATE_DROPS), lane_register(1, LANE_LATE_DROPS),
                    lane_register(2, LANE_LATE_DROPS), lane_register(3, LANE_LATE_DROPS),
                    lane_register(disabled, LANE_OVERFLOW_DROPS), lane_register(disabled, LANE_MISMATCH_DROPS),
                    REG_WINDOW_EXPIRIES, REG_WINDOW_CUTS, lane_register(disabled, LANE_FRAMES), REG_SECTIONS_OUT};
      names = '{"LATE_DROPS_0", "LATE_DROPS_1", "LATE_DROPS_2", "LATE_DROPS_3",
                $sformatf("OVERFLOW_DROPS_%0d", disabled), $sformatf("MISMATCH_DROPS_%0d", disabled),
                "WINDOW_EXPIRIES", "WINDOW_CUTS", $sformatf("FRAMES_%0d", disabled), "SECTIONS_OUT"};
      write_register(access, REG_LANE_ENABLE, enabled);
      read_registers(access, addresses, counts_before);

      for (int lane = 0; lane < 4; lane++)
        send_section(lane, together, 4, $realtime);
      wait_emitted(together, 20000);
      wait_quiet(60, 20000);
      expect_partners(together, enabled);

      send_section(disabled, ahead, 4, $realtime);
      for (int lane = 0; lane < 4; lane++)
        if (lane != disabled)
          send_section(lane, ahead, 4, $realtime + 1000 * period_ns);
      wait_emitted(ahead, 20000);
      wait_quiet(60, 20000);
      expect_partners(ahead, enabled);

      read_registers(access, addresses, counts_after);
      foreach (names[index])
        if (counts_after[index] - counts_before[index] != (index >= 8 ? 2 : 0))
          fail($sformatf("%s rose by %0d over two sections with lane %0d disabled, expected %0d", names[index],
                         counts_after[index] - counts_before[index], disabled, index >= 8 ? 2 : 0));
      position = emitted_index(together);
      later = emitted_index(ahead);
      if (position >= 0 && later >= 0)
        $display("disable probe: lane %0d disabled, %s combined lanes %04b and %s lanes %04b", disabled,
                 key_text(together), emitted_partners[position], key_text(ahead), emitted_partners[later]);
    end
    write_register(0, REG_LANE_ENABLE, 4'hF);
    write_register(0, REG_LATE_WINDOW, LATE_WINDOW_RESET);
  endtask

  // a lane's next section commits close to the cycle in which its head is popped, swept one core cycle at a time
  task automatic pop_probe(int frame, int first_index);
    section_key_t first;
    section_key_t next;
    pcs_words_t words;
    pcs_words_t more;
    int lead;
    for (int step = 0; step < 32; step++) begin
      lead = step % 4;
      first = make_key(frame, first_index + 2 * step, eaxc_all, stream_prb);
      next = make_key(frame, first_index + 2 * step + 1, eaxc_all, stream_prb);
      for (int lane = 0; lane < 4; lane++) begin
        words = section_words(lane, first, 1);
        more = section_words(lane, next, 1);
        foreach (more[word])
          words.push_back(more[word]);
        schedule_words(lane, $realtime + (lane == lead ? 0.0 : (8 + step) * period_ns), words);
      end
      wait_emitted(next, 20000);
      wait_quiet(60, 20000);
      expect_partners(first, 4'hF);
      expect_partners(next, 4'hF);
    end
    $display("pop probe: 32 pairs combined with the second commit swept across the pop of the first");
  endtask

  // a stream of sections, the same keys on every lane with each lane's own delay
  bit stream_running = 0;
  int stream_index = 0;
  int stream_count = 0;
  real stream_period = 350.0;
  real stream_delay [4] = '{default: 0.0};
  bit stream_muted [4] = '{default: 1'b0};
  int stream_skip [4] = '{default: -1};
  int stream_min_prb = 1;
  int stream_max_prb = 8;
  int stream_frame_step = 8;
  logic [15:0] stream_eaxc = 16'h1000;
  int stream_prbs [$];

  function automatic int stream_frame_of(int index);
    return stream_frame_step == 0 ? stream_frame : (stream_frame + index / stream_frame_step) % 256;
  endfunction

  function automatic section_key_t stream_key(int index);
    return make_key(stream_frame_of(index), index, stream_eaxc, stream_prb);
  endfunction

  // st_time runs one frame ahead of the stream, which crosses frames as it goes
  task automatic run_stream();
    realtime base;
    stream_running = 1;
    while (stream_index < stream_count) begin
      base = $realtime;
      while (stream_prbs.size() <= stream_index)
        stream_prbs.push_back(random_range(stream_min_prb, stream_max_prb));
      st_time <= {8'(stream_frame_of(stream_index) + 1), 16'h0};
      for (int lane = 0; lane < 4; lane++)
        if (!stream_muted[lane] && stream_skip[lane] != stream_index)
          send_section(lane, stream_key(stream_index), stream_prbs[stream_index], base + stream_delay[lane]);
      stream_index++;
      #(stream_period);
    end
    stream_running = 0;
  endtask

  task automatic wait_rx_edge(int lane);
    case (lane)
      0: @(posedge g_lane[0].clock);
      1: @(posedge g_lane[1].clock);
      2: @(posedge g_lane[2].clock);
      default: @(posedge g_lane[3].clock);
    endcase
  endtask

  // first rx edge after a release: words sampled from the third edge on are received
  task automatic send_after_release(int lane, pcs_words_t words);
    longint first_edge;
    wait_rx_edge(lane);
    first_edge = rx_count[lane];
    lane_hold[lane] = first_edge + 1;
    queue_words(lane, words);
  endtask

  task automatic wait_stream_stopped();
    while (stream_running)
      wait_ns(20.0);
  endtask

  function automatic int terminate_word(const ref pcs_words_t words);
    for (int index = 1; index < words.size(); index++)
      if (words[index][71:64] != 0)
        return index;
    return words.size() - 1;
  endfunction

  // each lane reset alone in mid-traffic
  task automatic test_lane_reset();
    int reset_key;
    pcs_words_t words;
    pcs_words_t more;
    real hold;
    realtime asserted;
    section_key_t recovered [4];
    first_entry = 1;
    own_start(60.0);
    stream_frame = random_range(0, 255);
    stream_eaxc = eaxc_all;
    st_time = {8'(stream_frame + 1), 16'h0};
    own_configure(1);
    latency_enforced = 1;
    stream_count = 1000000;
    stream_period = 400.0;
    stream_max_prb = 6;
    fork
      run_stream();
    join_none
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++)
        stream_delay[other] = other == lane ? 0.0 : random_real(40.0, 90.0);
      wait_ns(3.0 * stream_period);
      while (!observe_in_frame[lane])
        wait_rx_edge(lane);
      wait_ns(random_real(0.0, 15.0));
      assert_resets(0, 4'(1 << lane));
      asserted = reset_asserted_at;
      skip_from.push_back(asserted - 5.0);
      skip_until.push_back(asserted + 10.0);
      hold = random_real(500.0, 900.0);
      wait_ns(hold - 60.0);

      // the next key of the stream goes first on this lane
      reset_key = stream_index;
      while (stream_prbs.size() <= reset_key)
        stream_prbs.push_back(random_range(stream_min_prb, stream_max_prb));
      stream_muted[lane] = 1;
      stream_skip[lane] = reset_key;
      recovered[lane] = stream_key(reset_key);
      words = section_words(lane, recovered[lane], stream_prbs[reset_key]);

      // odd lanes: a long frame starts inside the reset and ends after it, and must be dropped whole
      if (lane % 2 == 1) begin
        stop_lane(lane);
        more = section_words(lane, make_key(stream_frame_of(reset_key), reset_key, eaxc_high, stream_prb), 20);
        foreach (words[index])
          more.push_back(words[index]);
        queue_words(lane, more);
      end
      wait_ns(60.0);
      release_resets(0, 4'(1 << lane));
      skip_from.push_back($realtime - 10.0);
      skip_until.push_back($realtime + 300.0);

      // even lanes: the frame starts in the first cycle after the reset
      if (lane % 2 == 0) begin
        stop_lane(lane);
        lane_hold[lane] = 64'h7FFF_FFFF_FFFF_FFFF;
        send_after_release(lane, words);
      end
      while (stream_index <= reset_key)
        wait_ns(10.0);
      while (lane_queue[lane].size() != 0)
        wait_ns(10.0);
      stream_muted[lane] = 0;
      wait_emitted(recovered[lane], 20000);
      $display("lane %0d reset for %0.1f ns from %0.3f ns, %s after it gave %s", lane, hold, asserted,
               lane % 2 == 0 ? "a start in the first cycle" : "a frame across the release", key_text(recovered[lane]));
    end
    wait_ns(2.0 * stream_period);
    stream_count = stream_index;
    wait_stream_stopped();
    wait_quiet(LATE_WINDOW_RESET + 300, 30000);
    for (int lane = 0; lane < 4; lane++) begin
      int index;
      index = emitted_index(recovered[lane]);
      if (index >= 0 && !emitted_partners[index][lane])
        fail($sformatf("the first frame of lane %0d after its reset was not combined", lane));
    end
    check_counters(0, 1);
    for (int lane = 0; lane < 4; lane++)
      if (read_late[lane] + read_overflow[lane] + read_mismatch[lane] != 0)
        fail($sformatf("lane %0d dropped sections around a lane reset", lane));
    if (latency_count > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    else
      fail("no section met the conditions of the latency figure");
    $display("latency checked over %0d sections, %0d of them while another lane was in reset", latency_count,
             latency_in_reset);
    if (latency_in_reset == 0)
      fail("no section was measured while a lane was in reset");
    latency_enforced = 0;
    slot_probe(stream_frame_of(stream_index), stream_index + 10);
    test_mode_probe();
  endtask

  // test mode bypasses the lane reset synchronizer, so a start that the receiver takes in the last lane cycle of the
  // reset is lost. the core side is out of reset by the next lane edge, so a receiver that took it would be heard.
  // the open clock gates spoil the configuration, so this probe comes last and reads only the low counter bits.
  task automatic test_mode_probe();
    int unsigned addresses[$];
    int unsigned counts_before[$];
    int unsigned counts_after[$];
    pcs_words_t words;
    pcs_words_t second;
    longint first_edge;
    for (int lane = 0; lane < 4; lane++) begin
      addresses.push_back(lane_register(lane, 'h04));
      addresses.push_back(REG_OTHER_FRAMES + 4 * lane);
    end
    read_registers(0, addresses, counts_before);
    for (int lane = 0; lane < 4; lane++) begin
      assert_resets(0, 4'(1 << lane));
      wait_ns(60.0);

      // the start is in the port register two edges before the release and taken one edge before it
      wait_rx_edge(lane);
      first_edge = rx_count[lane];
      lane_hold[lane] = first_edge + 2;
      words = raw_words(lane, 16'h0800, 96);
      second = raw_words(lane, 16'h0800, 96);
      foreach (second[index])
        words.push_back(second[index]);
      queue_words(lane, words);
      while (rx_count[lane] < first_edge + 3)
        wait_rx_edge(lane);
      wait_ns(1.2);
      test_mode = 1'b1;
      while (rx_count[lane] < first_edge + 4)
        wait_rx_edge(lane);
      wait_ns(0.04);
      release_resets(0, 4'(1 << lane));
      wait_ns(0.5);
      test_mode = 1'b0;
      wait_ns(400.0);
    end
    read_registers(0, addresses, counts_after);
    for (int lane = 0; lane < 4; lane++) begin
      if (9'(counts_after[2 * lane] - counts_before[2 * lane]) != 9'd0)
        fail($sformatf("lane %0d counted %0d bad frames after a release in test mode", lane,
                       9'(counts_after[2 * lane] - counts_before[2 * lane])));
      if (9'(counts_after[2 * lane + 1] - counts_before[2 * lane + 1]) != 9'd1)
        fail($sformatf("lane %0d counted %0d frames of another EtherType after a release in test mode, expected 1",
                       lane, 9'(counts_after[2 * lane + 1] - counts_before[2 * lane + 1])));
    end
    $display("test mode probe: a start in the last lane cycle of the reset was dropped on every lane");
  endtask

  // every kind of bad frame on every lane, counted from cleared counters
  function automatic pcs_words_t raw_words(int lane, logic [15:0] ethertype, int size);
    octets_t frame;
    push_mac(frame, BLOCK_MAC);
    push_mac(frame, MANAGER_MAC | 48'h20 | 48'(lane));
    push16(frame, ethertype);
    while (frame.size() < size - 4)
      frame.push_back(8'(random_word()));
    append_fcs(frame);
    return pcs_encode(frame, 12);
  endfunction

  // a one-section message with one byte changed before the FCS is added
  function automatic pcs_words_t changed_words(int lane, section_key_t key, int position, byte unsigned value);
    section_info sections[$];
    octets_t frame;
    sections.push_back(new_section(lane, key, 2, 12'h001));
    frame = uplane_frame(BLOCK_MAC, MANAGER_MAC | 48'h10 | 48'(lane), 0, 16'h0, sections);
    for (int index = 0; index < 4; index++)
      void'(frame.pop_back());
    frame[position] = value;
    append_fcs(frame);
    return pcs_encode(frame, 12);
  endfunction

  task automatic error_probe(int frame, int first_index);
    pcs_words_t words;
    pcs_words_t marked;
    section_key_t key;
    section_key_t last;
    logic [15:0] taken [$];
    logic [15:0] unknown;
    byte unsigned operations[$];
    int unsigned addresses[$];
    int unsigned data[$];
    octets_t bytes;
    clear_counters();
    taken = '{eaxc_all, eaxc_alias, eaxc_low, eaxc_high, eaxc_race[0], eaxc_race[1], eaxc_race[2], eaxc_race[3]};
    unknown = fresh_eaxc(taken);
    for (int lane = 0; lane < 4; lane++) begin
      key = make_key(frame, first_index + lane, eaxc_all, stream_prb);

      // fcs, /E/, 63 and 1,537 bytes
      queue_words(lane, section_words(lane, key, 2, 1));
      marked = section_words(lane, key, 2);
      marked[4][71:64] = 8'h04;
      marked[4][23:16] = CHAR_ERROR;
      queue_words(lane, marked);
      queue_words(lane, raw_words(lane, 16'h0800, 63));
      queue_words(lane, raw_words(lane, 16'h0800, 1537));

      // good frames that are not u-plane data
      queue_words(lane, raw_words(lane, 16'h88F7, 64));
      queue_words(lane, changed_words(lane, key, 15, 8'h05));

      // format drops: compression header, and a payload size beyond the message
      queue_words(lane, changed_words(lane, key, 30, 8'h81));
      queue_words(lane, changed_words(lane, key, 17, 8'(14 + 56 + 36)));

      // eCPRI revision 2, the C bit, and a payload size one PRB short of the section
      queue_words(lane, changed_words(lane, key, 14, 8'h20));
      queue_words(lane, changed_words(lane, key, 14, 8'h11));
      queue_words(lane, changed_words(lane, key, 17, 8'(8 + 6 + 28)));

      // no gain-table entry
      queue_words(lane, section_words(lane, make_key(frame, first_index + lane, unknown, stream_prb), 2));

      // a configuration message of five commands
      operations = '{OP_READ, OP_READ, OP_READ, OP_READ, OP_READ};
      addresses = '{REG_ID, REG_ID, REG_ID, REG_ID, REG_ID};
      data = '{0, 0, 0, 0, 0};
      bytes = config_frame(BLOCK_MAC, MANAGER_MAC | 48'(lane), 16'hBAD0, operations, addresses, data);
      queue_words(lane, pcs_encode(bytes, 12));
    end

    // lane 0 and each other lane send a section that disagrees on its PRB count
    for (int lane = 1; lane < 4; lane++) begin
      key = make_key(frame, first_index + 10 + lane, eaxc_all, stream_prb);
      schedule_words(0, $realtime + 3000.0 + 300.0 * lane, section_words(0, key, 2));
      schedule_words(lane, $realtime + 3030.0 + 300.0 * lane, section_words(lane, key, 3));
    end
    last = make_key(frame, first_index + 20, eaxc_all, stream_prb);
    for (int lane = 0; lane < 4; lane++)
      send_section(lane, last, 2, $realtime + 4300.0);
    wait_emitted(last, 20000);
    wait_quiet(LATE_WINDOW_RESET + 300, 30000);
    check_counters(0, 1);
    count_records();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_frames_bad[lane] < 4 || lane_frames_other[lane] < 2 || lane_format_drops[lane] < 2
          || lane_config_drops[lane] < 1)
        fail($sformatf("error probe on lane %0d did not produce every kind of error", lane));
      if (int'(read_mismatch[lane]) != (lane == 0 ? 0 : 1))
        fail($sformatf("MISMATCH_DROPS_%0d reads %0d after one disagreeing section", lane, read_mismatch[lane]));
      if (read_eb_status[lane][3:0] == 0)
        fail($sformatf("EB_STATUS_%0d shows no fill after traffic", lane));
    end
    $display("error probe: every lane counted FCS errors, other frames, format, configuration and eAxC drops");
  endtask

  int pending_reads = 0;

  // core reset inside an output packet, reads in the first cycle after it on two lanes while the other two run on
  task automatic test_core_reset();
    int unsigned addresses[$];
    int unsigned values[$];
    int unsigned first_reads [2][$];
    int used [int];
    real hold;
    own_start(60.0);
    stream_frame = random_range(0, 255);
    stream_eaxc = eaxc_all;
    st_time = {8'(stream_frame + 1), 16'h0};
    own_configure(1);
    write_register(0, REG_LATE_WINDOW, random_range(300, 4000));
    write_register(0, REG_LANE_ENABLE, 4'hF);
    foreach (entry_of[index])
      used[entry_of[index]] = 1;
    for (int entry = 0; entry < 16; entry++) begin
      if (used.exists(entry))
        continue;
      addresses = '{gain_key_address(entry), gain_key_address(entry) + 4, gain_key_address(entry) + 8};
      values = '{random_word(), random_word(), random_word()};
      write_registers(entry % 4, addresses, values);
    end
    tready_mode = 3;
    tready_low_percent = 5;
    stream_count = 1000000;
    stream_period = 500.0;
    stream_min_prb = 30;
    stream_max_prb = 53;
    for (int lane = 0; lane < 4; lane++)
      stream_delay[lane] = random_real(0.0, 60.0);
    fork
      run_stream();
    join_none
    wait_ns(2500.0);
    while (!(in_packet && current_packet.beats.size() >= 3 && current_packet.bytes[15] == MESSAGE_IQ))
      @(posedge core_clk);
    wait_ns(random_real(0.0, 0.9));
    $display("core reset inside a packet, %0d beats accepted", current_packet.beats.size());
    assert_resets(1, 4'h0);
    hold = random_real(50.0, 150.0);
    wait_ns(hold);
    stream_count = stream_index;
    for (int lane = 0; lane < 4; lane++)
      lane_schedule[lane].delete();
    lane_queue[0].delete();
    lane_queue[1].delete();
    tready_mode = 0;
    release_resets(1, 4'h0);

    // lanes 0 and 1 read in the first cycle after the reset ends
    first_reads[0] = '{REG_ID, REG_LANE_ENABLE, REG_LATE_WINDOW, REG_OUT_DST_MAC_HI};
    first_reads[1] = '{REG_OUT_DST_MAC_LO, REG_OUT_SRC_MAC_HI, REG_OUT_SRC_MAC_LO, gain_key_address(entry_of[0])};
    pending_reads = 2;
    for (int lane = 0; lane < 2; lane++) begin
      automatic int access_lane = lane;
      fork
        begin
          int unsigned reads[$];
          byte unsigned read_operations[$];
          int unsigned read_zeros[$];
          int unsigned read_results[$];
          longint first_edge;
          reads = first_reads[access_lane];
          read_operations = '{OP_READ, OP_READ, OP_READ, OP_READ};
          read_zeros = '{0, 0, 0, 0};
          wait_rx_edge(access_lane);
          first_edge = rx_count[access_lane];
          config_access(access_lane, read_operations, reads, read_zeros, read_results, first_edge + 1);
          foreach (reads[index])
            if (read_results[index] != register_reset_value(reads[index]))
              fail($sformatf("register %04h reads %08h after the core reset, expected %08h", reads[index],
                             read_results[index], register_reset_value(reads[index])));
          pending_reads--;
        end
      join_none
    end
    while (pending_reads != 0)
      wait_ns(10.0);
    $display("core reset of %0.1f ns: reads in the first cycle after it were answered", hold);
    while (lane_queue[2].size() != 0 || lane_queue[3].size() != 0)
      wait_ns(10.0);

    // every register back at its reset value
    all_registers(addresses);
    read_registers(0, addresses, values);
    count_records();
    foreach (addresses[index]) begin
      int unsigned address;
      int lane;
      address = addresses[index];
      lane = (address - REG_LANE_BASE) / 32;
      if (address >= REG_LANE_BASE && address < REG_LANE_BASE + 128 && address % 32 == LANE_FRAMES) begin
        if (values[index] > 32'd64)
          fail($sformatf("FRAMES_%0d reads %0d after the core reset", lane, values[index]));
      end
      else if (address >= REG_LANE_BASE && address < REG_LANE_BASE + 128 && address % 32 == LANE_FCS_ERRORS)
        check_range($sformatf("FCS_ERRORS_%0d after the core reset", lane), values[index], lane_frames_bad[lane],
                    lane_frames_bad[lane] + lane_frames_bad_uncertain[lane] + lane_frames_lost[lane]);
      else if (address >= REG_LANE_BASE && address < REG_LANE_BASE + 128 && address % 32 == LANE_EB_STATUS) begin
        if (values[index][31:16] != 0 || values[index][3:0] > 8)
          fail($sformatf("EB_STATUS_%0d reads %08h after the core reset", lane, values[index]));
      end
      else if (address == REG_EAXC_MISSES)
        check_range("EAXC_MISSES after the core reset", values[index], eaxc_misses, eaxc_misses + eaxc_misses_uncertain);
      else if (values[index] != register_reset_value(address))
        fail($sformatf("register %04h reads %08h after the core reset, expected %08h", address, values[index],
                       register_reset_value(address)));
    end

    // unknown addresses read 0 and ignore writes, ID ignores writes
    addresses = '{32'h0020, 32'h0400, 32'h0398, 32'h0FFC};
    values = '{32'hFFFF_FFFF, 32'h1234_5678, 32'hFFFF_FFFF, 32'hA5A5_A5A5};
    write_registers(2, addresses, values);
    write_register(3, REG_ID, 32'h0);
    read_registers(1, addresses, values);
    foreach (values[index])
      if (values[index] != 0)
        fail($sformatf("unknown address %04h reads %08h", addresses[index], values[index]));

    // normal traffic again
    wait_stream_stopped();
    own_configure(1);
    tready_mode = 3;
    tready_low_percent = 2;
    stream_index = 0;
    stream_prbs.delete();
    stream_frame = random_range(0, 255);
    st_time = {8'(stream_frame + 1), 16'h0};
    stream_count = 12;
    stream_period = 700.0;
    run_stream();
    wait_quiet(LATE_WINDOW_RESET + 300, 30000);
    tready_mode = 0;
    for (int index = 0; index < 12; index++)
      expect_partners(stream_key(index), 4'hF);
    check_counters(1, 1);
    error_probe(stream_frame_of(12) + 1, 0);
    clear_probe(stream_frame_of(12) + 1);
    config_burst_probe(3);
    config_burst_probe(1);
    config_drop_probe(520);
    own_configure(1);
  endtask

  // a message of 250 sections without PRBs gives FORMAT_DROPS_2 one event a cycle, and a configuration message right
  // behind it on the same lane clears the counter inside that run. the first round finds the clear's place in the
  // run, and the later ones start the counter so that its low nine bits wrap a few cycles before the clear.
  function automatic pcs_words_t empty_sections_words(int lane, section_key_t key, int count);
    section_info sections[$];
    for (int index = 0; index < count; index++) begin
      sections.push_back(new_section(lane, key, 0, 12'(index)));
      sections[index].key.start_prb = 10'(index);
    end
    return message_words(lane, sections);
  endfunction

  task automatic clear_probe(int frame);
    int unsigned address;
    int unsigned addresses[$];
    int unsigned values[$];
    int lead [4] = '{0, 3, 6, 10};
    int start_count;
    int clear_at;
    pcs_words_t stream;
    pcs_words_t words;
    octets_t bytes;
    section_key_t key;
    byte unsigned operations[$];
    int unsigned zeros[$];
    address = lane_register(2, LANE_FORMAT_DROPS);
    addresses = '{address};
    operations = '{OP_WRITE};
    zeros = '{0};
    clear_at = 0;
    for (int round = 0; round < 4; round++) begin
      write_register(0, address, 0);
      start_count = round == 0 ? 0 : 512 - clear_at + lead[round];
      key = make_key(frame, round, eaxc_all, stream_prb);
      stream.delete();
      while (start_count > 0) begin
        words = empty_sections_words(2, key, start_count > 250 ? 250 : start_count);
        foreach (words[word])
          stream.push_back(words[word]);
        start_count -= 250;
      end
      words = empty_sections_words(2, key, 250);
      foreach (words[word])
        stream.push_back(words[word]);
      bytes = config_frame(BLOCK_MAC, MANAGER_MAC | 48'h2, next_transaction, operations, addresses, zeros);
      next_transaction++;
      words = pcs_encode(bytes, 12);
      foreach (words[word])
        stream.push_back(words[word]);
      queue_words(2, stream);
      while (own_answers[2].size() == 0)
        wait_ns(20.0);
      void'(own_answers[2].pop_front());
      wait_ns(400.0);
      read_registers(0, addresses, values);
      if (values[0] > 250)
        fail($sformatf("FORMAT_DROPS_2 reads %0d after a clear inside a run of 250 drops (round %0d)", values[0], round));
      if (round == 0) begin
        clear_at = 250 - int'(values[0]);
        if (clear_at < 12 || clear_at > 200)
          fail($sformatf("the clear came %0d drops into the run", clear_at));
      end
    end
    $display("clear probe: the clear came %0d drops into a run, and wraps %0d, %0d and %0d drops before it left no carry",
             clear_at, lead[1], lead[2], lead[3]);
    clear_counters();
  endtask

  function automatic octets_t answer_of(int lane, logic [15:0] transaction, byte unsigned operations[$],
                                        int unsigned addresses[$], int unsigned values[$]);
    octets_t bytes;
    bytes = config_frame(MANAGER_MAC | 48'(lane), BLOCK_MAC, transaction, operations, addresses, values);
    while (bytes.size() > 22 + 8 * operations.size())
      void'(bytes.pop_back());
    bytes[21] = 8'(lane);
    return bytes;
  endfunction

  // sixteen configuration messages of 64 bytes back to back on lane 0, one every 27 ns on average, while
  // m_axis_tready is low. each message writes registers of its own gain-table entry, which show which messages took
  // effect. a lane holds a message from its start until the egress has taken the whole answer into the output register
  // and skid entry, and drops every message that starts meanwhile.
  task automatic config_burst_probe(int commands);
    octets_t bytes;
    octets_t expected;
    pcs_words_t stream;
    pcs_words_t words;
    packet_info answer;
    logic [15:0] transactions [16];
    int unsigned written [16][$];
    int unsigned targets [16][$];
    int unsigned results [16][$];
    byte unsigned operations[$];
    int unsigned addresses[$];
    int unsigned values[$];
    int unsigned drops_before;
    int held [$];
    int answered [$];
    int take;
    int message;
    string text;
    wait_quiet(100, 20000);
    addresses = '{lane_register(0, LANE_CONFIG_DROPS)};
    read_registers(1, addresses, values);
    drops_before = values[0];

    image_hold = 1;
    tready_mode = 1;
    wait_cycles(4);
    stream.delete();
    for (int index = 0; index < 16; index++) begin
      transactions[index] = next_transaction;
      next_transaction++;
      operations.delete();
      targets[index].delete();
      written[index].delete();
      results[index].delete();
      for (int step = 0; step < commands; step++) begin
        operations.push_back(OP_WRITE);
        targets[index].push_back(gain_key_address(index) + 4 * (commands == 3 ? step : 2));
        written[index].push_back(step == 0 && commands == 3 ? random_word() & 32'h7FFF_FFFF : random_word());
        results[index].push_back(written[index][step] & register_mask(targets[index][step]));
      end
      bytes = config_frame(BLOCK_MAC, MANAGER_MAC, transactions[index], operations, targets[index], written[index]);
      if (bytes.size() != MIN_FRAME_BYTES)
        fail($sformatf("configuration frame of %0d bytes", bytes.size()));
      words = pcs_encode(bytes, index % 2 == 0 ? 7 : 12);
      foreach (words[word])
        stream.push_back(words[word]);
    end
    queue_words(0, stream);
    while (lane_queue[0].size() != 0)
      wait_ns(10.0);
    wait_ns(300.0);
    tready_mode = 0;
    wait_quiet(100, 20000);
    image_hold = 0;

    // The bench sees neither the parser nor the egress, so the held messages follow from the output stages. A
    // three-beat answer cannot enter the output register and the skid entry whole while m_axis_tready is low, so
    // only the first message is held. A two-beat answer can, and releases the hold, after which exactly one
    // further message of the burst is held until the output opens.
    operations.delete();
    for (int step = 0; step < commands; step++)
      operations.push_back(OP_WRITE);
    held.push_back(0);
    if (commands == 1)
      held.push_back(-1);

    // exactly the held messages are answered, in order and byte for byte
    while (own_answers[0].size() != 0) begin
      answer = own_answers[0].pop_front();
      message = -1;
      for (int index = 0; index < 16; index++)
        if (answer.bytes.size() >= 20 && get16(answer.bytes, 18) == transactions[index])
          message = index;
      take = answered.size();
      answered.push_back(message);
      if (take < held.size() && held[take] < 0 && message > answered[0])
        held[take] = message;
      if (take >= held.size() || message != held[take]) begin
        fail($sformatf("answer %0d of the burst is to message %0d, not to message %0d", take, message,
                       take < held.size() ? held[take] : -1));
        continue;
      end
      expected = answer_of(0, transactions[message], operations, targets[message], results[message]);
      if (answer.bytes != expected) begin
        text = "";
        foreach (answer.bytes[position])
          text = {text, $sformatf("%02h", answer.bytes[position])};
        fail($sformatf("answer to burst message %0d differs: %s", message, text));
      end
      foreach (targets[message][step])
        image_write(targets[message][step], written[message][step]);
    end

    text = "";
    foreach (answered[index])
      text = {text, $sformatf(" %0d", answered[index])};
    $display("config burst of %0d-command messages: answered%s", commands, text);
    if (answered.size() != held.size())
      fail($sformatf("%0d answers to the burst, %0d messages were held", answered.size(), held.size()));

    read_registers(1, addresses, values);
    if (values[0] - drops_before != 16 - held.size())
      fail($sformatf("CONFIG_DROPS_0 rose by %0d, %0d messages of the burst were dropped", values[0] - drops_before,
                     16 - held.size()));

    // a dropped message wrote nothing
    addresses.delete();
    for (int index = 0; index < 16; index++)
      foreach (targets[index][step])
        addresses.push_back(targets[index][step]);
    read_registers(1, addresses, values);
    foreach (addresses[index])
      if (values[index] != expected_register(addresses[index]))
        fail($sformatf("register %04h reads %08h after the burst, expected %08h", addresses[index], values[index],
                       expected_register(addresses[index])));
  endtask

  // 520 configuration messages without commands on lane 3 carry CONFIG_DROPS_3 past 511 at least once
  task automatic config_drop_probe(int count);
    int unsigned addresses[$];
    int unsigned values[$];
    int unsigned drops_before;
    byte unsigned operations[$];
    int unsigned none[$];
    octets_t bytes;
    pcs_words_t words;
    pcs_words_t stream;
    addresses = '{lane_register(3, LANE_CONFIG_DROPS)};
    read_registers(0, addresses, values);
    drops_before = values[0];
    for (int index = 0; index < count; index++) begin
      bytes = config_frame(BLOCK_MAC, MANAGER_MAC | 48'h3, next_transaction, operations, none, none);
      next_transaction++;
      words = pcs_encode(bytes, index % 2 == 0 ? 7 : 12);
      foreach (words[word])
        stream.push_back(words[word]);
    end
    queue_words(3, stream);
    while (lane_queue[3].size() != 0)
      wait_ns(100.0);
    wait_quiet(100, 20000);
    read_registers(0, addresses, values);
    if (values[0] - drops_before != count)
      fail($sformatf("CONFIG_DROPS_3 rose by %0d over %0d messages without commands", values[0] - drops_before, count));
    $display("config drop probe: CONFIG_DROPS_3 went from %0d to %0d", drops_before, values[0]);
  endtask

  function automatic int unsigned expected_register(int unsigned address);
    int entry;
    entry = (address - REG_GAIN_BASE) / 16;
    case (address % 16)
      0: return image_gain_key[entry];
      4: return image_gain01[entry];
      default: return image_gain23[entry];
    endcase
  endfunction

  // a frame cut by a reset never counts as good
  task automatic check_frame_counters(int access_lane);
    int unsigned addresses[$];
    int unsigned values[$];
    for (int lane = 0; lane < 4; lane++)
      addresses.push_back(lane_register(lane, LANE_FRAMES));
    read_registers(access_lane, addresses, values);
    count_records();
    for (int lane = 0; lane < 4; lane++)
      check_range($sformatf("FRAMES_%0d", lane), values[lane], lane_frames_good[lane],
                  lane_frames_good[lane] + lane_frames_good_uncertain[lane]);
    addresses.delete();
    for (int lane = 0; lane < 4; lane++)
      addresses.push_back(lane_register(lane, LANE_FCS_ERRORS));
    read_registers(access_lane, addresses, values);
    count_records();
    for (int lane = 0; lane < 4; lane++)
      check_range($sformatf("FCS_ERRORS_%0d", lane), values[lane], lane_frames_bad[lane],
                  lane_frames_bad[lane] + lane_frames_bad_uncertain[lane] + lane_frames_lost[lane]);
  endtask

  // resets of 50 ns, alone and together, swept over the cycles around a terminate word's crossing
  task automatic test_min_reset();
    int trial;
    int target;
    int helper;
    int frame;
    int term_word;
    bit core;
    logic [3:0] lanes;
    section_key_t key;
    section_key_t spanning;
    section_key_t next;
    real delay;
    realtime term_time;
    pcs_words_t words;
    pcs_words_t more;
    own_start(50.0);
    frame = random_range(0, 255);
    st_time = {8'(frame + 1), 16'h0};
    own_configure(0);
    tready_mode = 2;
    tready_low_percent = 30;
    trial = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -6; offset < (kind == 0 ? 14 : 10); offset++) begin
        target = (offset + 6 + kind) % 4;
        helper = (target + 1) % 4;
        core = kind != 0;
        lanes = kind == 0 ? 4'(1 << target) : kind == 2 ? 4'hF : 4'h0;
        key = make_key(frame, 3 * trial, eaxc_all, stream_prb);
        spanning = make_key(frame, 3 * trial + 1, eaxc_high, stream_prb);
        next = make_key(frame, 3 * trial + 2, eaxc_all, stream_prb);

        // a random value that a core reset must clear
        if (core)
          write_register(0, REG_LATE_WINDOW, random_range(1, 4095));

        // odd offsets: a long frame follows on the target lane and runs across the whole reset
        words = section_words(target, key, 3);
        term_word = terminate_word(words);
        if (offset % 2 != 0) begin
          more = section_words(target, spanning, 20);
          foreach (more[index])
            words.push_back(more[index]);
        end
        schedule_words(target, $realtime, words);
        for (int lane = 0; lane < 4; lane++)
          if (lane != target)
            send_section(lane, key, 3, $realtime + random_real(5.0, 30.0));
        wait (observe_in_frame[target]);
        term_time = $realtime + term_word * clock_period[target + 1];
        delay = offset * clock_period[0] + random_real(0.0, clock_period[0]);
        wait_ns(term_time + delay - $realtime);
        assert_resets(core, lanes);
        wait_ns(50.0004 - ($realtime - reset_asserted_at));
        release_resets(core, lanes);
        if ($realtime - reset_asserted_at < 49.9995)
          fail("reset shorter than 50 ns");

        if (offset % 2 == 0) begin
          for (int lane = 0; lane < 4; lane++)
            if (core || lanes[lane])
              stop_lane(lane);

          // even offsets: an access in the first cycle after the reset
          if (core) begin
            begin
              int unsigned reads[$];
              byte unsigned read_operations[$];
              int unsigned read_zeros[$];
              int unsigned read_results[$];
              longint first_edge;
              reads = '{REG_LATE_WINDOW, gain_key_address(entry_of[0]), REG_SECTIONS_OUT, REG_LANE_ENABLE};
              read_operations = '{OP_READ, OP_READ, OP_READ, OP_READ};
              read_zeros = '{0, 0, 0, 0};
              wait_rx_edge(target);
              first_edge = rx_count[target];
              config_access(target, read_operations, reads, read_zeros, read_results, first_edge + 1);
              foreach (reads[index])
                if (read_results[index] != register_reset_value(reads[index]))
                  fail($sformatf("register %04h reads %08h after a 50 ns core reset, expected %08h", reads[index],
                                 read_results[index], register_reset_value(reads[index])));
            end
            write_register(target, gain_key_address(entry_of[0]), {1'b1, 11'h0, 4'hF, eaxc_all});
            for (int lane = 0; lane < 4; lane++)
              send_section(lane, next, 3, $realtime + random_real(0.0, 30.0));
          end
          else begin
            words = section_words(target, next, 3);
            send_after_release(target, words);
            for (int lane = 0; lane < 4; lane++)
              if (lane != target)
                send_section(lane, next, 3, $realtime + random_real(40.0, 70.0));
          end
        end
        else begin
          while (lane_queue[target].size() != 0 || lane_schedule[target].size() != 0)
            wait_ns(10.0);
          if (core)
            write_register(helper, gain_key_address(entry_of[0]), {1'b1, 11'h0, 4'hF, eaxc_all});
          for (int lane = 0; lane < 4; lane++)
            send_section(lane, next, 3, $realtime + random_real(0.0, 30.0));
        end
        wait_emitted(next, 20000);
        wait_quiet(40, 20000);
        expect_partners(next, 4'hF);
        check_frame_counters(helper);
        trial++;
      end
    end
    tready_mode = 0;
    wait_quiet(LATE_WINDOW_RESET + 300, 30000);
    check_counters(0, 1);
    $display("%0d resets of 50 ns swept over the terminate word's crossing", trial);
    slot_probe(frame, 3 * trial + 10);
    tail_probe(frame + 1);
    own_configure(0);
    range_probe(frame, 0);
  endtask

  // a core reset cuts a long frame on every lane. the receivers then ignore the tails, so no word reaches the
  // elastic buffers of lanes 1 to 3 and their peak fills stay 0. lane 0 carries the reads, which fill its own.
  task automatic tail_probe(int frame);
    int unsigned addresses[$];
    int unsigned values[$];
    int unsigned more[$];
    wait_quiet(100, 20000);
    for (int lane = 0; lane < 4; lane++)
      send_section(lane, make_key(frame, lane, eaxc_all, stream_prb), 40, $realtime + 5.0 * lane);
    wait_ns(150.0);
    assert_resets(1, 4'h0);
    wait_ns(60.0);
    release_resets(1, 4'h0);
    while (!lanes_idle())
      wait_ns(20.0);
    wait_ns(100.0);
    addresses = '{lane_register(1, LANE_EB_STATUS), lane_register(2, LANE_EB_STATUS), lane_register(3, LANE_EB_STATUS),
                  lane_register(1, LANE_FCS_ERRORS)};
    read_registers(0, addresses, values);
    addresses = '{lane_register(2, LANE_FCS_ERRORS), lane_register(3, LANE_FCS_ERRORS), lane_register(1, LANE_FRAMES),
                  lane_register(2, LANE_FRAMES)};
    read_registers(0, addresses, more);
    if (values[0] != 0 || values[1] != 0 || values[2] != 0)
      fail($sformatf("EB_STATUS of lanes 1 to 3 reads %08h %08h %08h after a core reset cut their frames", values[0],
                     values[1], values[2]));
    if (values[3] != 0 || more[0] != 0 || more[1] != 0 || more[2] != 0 || more[3] != 0)
      fail("a frame tail after a core reset was counted");
    $display("tail probe: frame tails after a core reset left the elastic buffers of lanes 1 to 3 empty");
  endtask

  // from a core reset every write pointer starts at slot 0. a lone section takes slots 0xA0 to 0xA3 on lanes 0, 1 and
  // 3 and waits for lane 2, and a late one-PRB section returns slot 0xA4 behind it, a range clear inside one slot
  // group. late sections then run every write pointer round to 0xA0, which must still hold the waiting section.
  task automatic range_probe(int frame, int first_index);
    section_key_t fill [4];
    section_key_t waiting;
    pcs_words_t stream;
    pcs_words_t words;
    realtime start;
    for (int index = 0; index < 4; index++)
      fill[index] = make_key(frame, first_index + index, eaxc_all, stream_prb);
    waiting = make_key(frame, first_index + 4, eaxc_all, stream_prb);
    start = $realtime + 20.0;
    for (int lane = 0; lane < 4; lane++) begin
      stream.delete();
      for (int index = 0; index < 4; index++) begin
        words = section_words(lane, fill[index], index == 3 ? 1 : 53);
        foreach (words[word])
          stream.push_back(words[word]);
      end
      schedule_words(lane, start + random_real(0.0, 20.0), stream);
    end
    wait_emitted(fill[3], 20000);
    wait_quiet(60, 20000);
    foreach (fill[index])
      expect_partners(fill[index], 4'hF);

    write_register(1, REG_LATE_WINDOW, 4095);
    start = $realtime + 20.0;
    for (int lane = 0; lane < 4; lane++) begin
      stream.delete();
      if (lane != 2) begin
        words = section_words(lane, waiting, 4);
        foreach (words[word])
          stream.push_back(words[word]);
      end
      words = section_words(lane, fill[3], 1);
      foreach (words[word])
        stream.push_back(words[word]);
      for (int index = 0; index < 6; index++) begin
        words = section_words(lane, fill[2], 53);
        foreach (words[word])
          stream.push_back(words[word]);
      end
      schedule_words(lane, start, stream);
    end
    wait_ns(3300.0);
    send_section(2, waiting, 4, $realtime);
    wait_emitted(waiting, 20000);
    wait_quiet(100, 20000);
    expect_partners(waiting, 4'hF);
    write_register(1, REG_LATE_WINDOW, LATE_WINDOW_RESET);
    check_counters(0, 1);
    $display("range probe: the section at slot 0xA0 outlived a return of slot 0xA4 and a full turn of the write pointers");
  endtask

  // a stall longer than 4,096 cycles, random stalls, and overflow with the output blocked
  task automatic test_stalls();
    int frame;
    section_key_t big;
    section_key_t middle;
    section_key_t lonely;
    section_key_t other [$];
    pcs_words_t stream;
    pcs_words_t words;
    realtime start;
    watchdog_ns = 150000.0;
    first_entry = 1;
    own_start(60.0);
    frame = random_range(0, 255);
    st_time = {8'(frame + 1), 16'h0};
    own_configure(1);
    max_exponent = 7;

    // a lone section queued behind two full ones for the whole stall
    tready_mode = 1;
    wait_ns(20.0);
    big = make_key(frame, 0, eaxc_all, stream_prb);
    middle = make_key(frame, 1, eaxc_all, stream_prb);
    lonely = make_key(frame, 2, eaxc_low, stream_prb);
    for (int lane = 0; lane < 4; lane++) begin
      send_section(lane, big, 53, $realtime + 10.0 * lane);
      send_section(lane, middle, 40, $realtime + 10.0 * lane);
    end
    wait_ns(400.0);
    send_section(0, lonely, 5, $realtime);
    for (int index = 0; index < 3; index++) begin
      other.push_back(make_key(frame, 3 + index, eaxc_high, stream_prb));
      send_section(2, other[index], 20, $realtime + 200.0);
      send_section(3, other[index], 20, $realtime + 230.0);
    end
    wait_cycles(4700);
    tready_mode = 0;
    wait_ns(600.0);
    send_section(1, lonely, 5, $realtime);
    wait_quiet(LATE_WINDOW_RESET + 300, 30000);
    expect_partners(big, 4'hF);
    expect_partners(middle, 4'hF);
    expect_partners(lonely, 4'b0001);
    foreach (other[index])
      expect_partners(other[index], 4'b1100);
    check_counters(0, 1);
    if (read_late[1] != 1)
      fail($sformatf("LATE_DROPS_1 reads %0d: lane 1's copy of the section that expired in the stall should be late",
                     read_late[1]));
    if (read_expiries != 1)
      fail($sformatf("WINDOW_EXPIRIES reads %0d, only the lone section expired", read_expiries));

    // random stalls under moderate load, with the counters cleared first and polled meanwhile
    clear_counters();
    tready_mode = 3;
    tready_low_percent = 4;
    stream_frame = frame;
    stream_eaxc = eaxc_all;
    stream_index = 10;
    stream_count = 34;
    stream_period = 350.0;
    stream_min_prb = 1;
    stream_max_prb = 30;
    for (int lane = 0; lane < 4; lane++)
      stream_delay[lane] = random_real(0.0, 80.0);
    polling = 1;
    fork
      poll_counters(2);
    join_none
    run_stream();
    wait_ns(2000.0);
    stop_polling();
    tready_mode = 0;
    wait_quiet(LATE_WINDOW_RESET + 300, 30000);
    for (int index = 10; index < stream_count; index++)
      expect_partners(stream_key(index), 4'hF);
    check_counters(0, 1);

    // six full sections on every lane while the output is blocked: 318 PRBs cannot fit in 256 slots
    frame = stream_frame_of(stream_count) + 1;
    st_time <= {8'(frame + 1), 16'h0};
    tready_mode = 1;
    start = $realtime + 20.0;
    for (int lane = 0; lane < 4; lane++) begin
      stream.delete();
      for (int index = 0; index < 6; index++) begin
        words = section_words(lane, make_key(frame, index, eaxc_all, stream_prb), 53);
        foreach (words[word])
          stream.push_back(words[word]);
      end
      schedule_words(lane, start + 10.0 * lane, stream);
    end
    wait_ns(3400.0);
    tready_mode = 0;
    wait_quiet(LATE_WINDOW_RESET + 300, 30000);
    check_counters(0, 1);
    for (int lane = 0; lane < 4; lane++)
      if (read_overflow[lane] == 0)
        fail($sformatf("lane %0d counted no overflow with 318 PRBs sent into a blocked output", lane));
    slot_probe(frame, 20);
    expiry_probe(frame, 30);
    collision_probe(frame, 50);
  endtask

  // the second and third sections of a lane's queue run out the longest window while the head cannot leave, so
  // each must follow the one before it at the reader's pace, 8 core cycles a PRB. one lane in each round carries all
  // three, so that no partner's window stands in for their own. behind them every lane sends late one-PRB sections
  // until its write pointer meets the unread PRBs.
  task automatic expiry_probe(int frame, int first_index);
    section_key_t full [2];
    section_key_t held [3];
    section_key_t late;
    pcs_words_t stream;
    pcs_words_t words;
    realtime start;
    realtime gap;
    realtime limit;
    int position [3];
    write_register(0, REG_LATE_WINDOW, 4095);
    late = make_key(frame - 1, first_index, eaxc_all, stream_prb);
    limit = 24 * period_ns;
    for (int round = 0; round < 4; round++) begin
      full[0] = make_key(frame, first_index + 5 * round, eaxc_all, stream_prb);
      full[1] = make_key(frame, first_index + 5 * round + 1, eaxc_all, stream_prb);
      for (int index = 0; index < 3; index++)
        held[index] = make_key(frame, first_index + 5 * round + 2 + index, eaxc_all, stream_prb);
      tready_mode = 1;
      start = $realtime + 20.0;
      for (int lane = 0; lane < 4; lane++) begin
        send_section(lane, full[0], 53, start);
        send_section(lane, full[1], 40, start);
        if (lane == round) begin
          send_section(lane, held[0], 2, start);
          send_section(lane, held[1], 2, start);
        end

        // the third held section commits about 500 ns after the second, behind 18 late ones
        stream.delete();
        for (int index = 0; index < 180; index++) begin
          if (lane == round && index == 18)
            words = section_words(lane, held[2], 2);
          else
            words = section_words(lane, late, 1);
          foreach (words[word])
            stream.push_back(words[word]);
        end
        schedule_words(lane, start, stream);
      end

      // every window runs out while the reader holds the two full sections
      wait_ns(1200.0 + 4095 * period_ns + 1000.0);
      tready_mode = 0;
      wait_emitted(held[2], 20000);
      wait_quiet(100, 20000);
      foreach (held[index]) begin
        expect_partners(held[index], 4'(1 << round));
        position[index] = emitted_index(held[index]);
      end
      for (int index = 1; index < 3; index++) begin
        if (position[index - 1] < 0 || position[index] < 0)
          continue;
        gap = emitted_times[position[index]] - emitted_times[position[index - 1]];
        if (gap < 0.0 || gap > limit)
          fail($sformatf("section %s left %0.1f ns after %s, although its window had run in the queue",
                         key_text(held[index]), gap, key_text(held[index - 1])));
      end
      if (position[0] >= 0 && position[2] >= 0)
        $display("expiry probe on lane %0d: the held sections followed each other within %0.1f ns", round,
                 (emitted_times[position[2]] - emitted_times[position[0]]) / 2.0);
    end
    write_register(0, REG_LATE_WINDOW, LATE_WINDOW_RESET);
  endtask

  // five sections on every lane, each followed by a late one-PRB section, take all 256 slots while the output is
  // blocked. they are then read at about one PRB in 60 cycles while late one-PRB sections keep arriving, so the write
  // pointer meets the oldest unread PRB at nearly every slot. none of those PRBs may be overwritten. the second
  // round starts at another slot, so that it meets the slots that the first one read while blocked.
  task automatic collision_probe(int frame, int first_index);
    section_key_t keys [5];
    section_key_t late;
    pcs_words_t stream;
    pcs_words_t words;
    realtime start;
    late = make_key(frame - 1, first_index, eaxc_all, stream_prb);
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 5; index++)
        keys[index] = make_key(frame, first_index + 5 * round + index, eaxc_all, stream_prb);
      tready_mode = 1;
      start = $realtime + 20.0;
      for (int lane = 0; lane < 4; lane++) begin
        stream.delete();
        foreach (keys[index]) begin
          words = section_words(lane, keys[index], index == 4 ? 40 : 53);
          foreach (words[word])
            stream.push_back(words[word]);
          words = section_words(lane, late, 1);
          foreach (words[word])
            stream.push_back(words[word]);
        end
        for (int index = 0; index < 600; index++) begin
          words = section_words(lane, late, 1);
          foreach (words[word])
            stream.push_back(words[word]);
        end
        schedule_words(lane, start, stream);
      end

      wait_ns(3000.0);
      tready_mode = 2;
      tready_low_percent = 97;
      while (!lanes_idle())
        wait_ns(100.0);
      tready_mode = 0;
      wait_emitted(keys[4], 20000);
      wait_quiet(100, 20000);
      foreach (keys[index])
        expect_partners(keys[index], 4'hF);
    end
    $display("collision probe: twice 252 PRBs a lane read slowly under late sections were combined intact");
  endtask

  // full lane rate with a lane lagging by 1.38 us and 1.6 us, and with one lost partner frame and a lane lagging by
  // 1.8 us and by 1.95 us. at 1.38 us the leading lanes hold the candidate at their heads with fewer than 64 but more
  // than 8 slots free and must not cut. from 1.6 us on a fourth section commits on them, at three intervals of 484 ns,
  // and fills their tags.
  task automatic test_skew();
    real skew [4];
    int lagging [4];
    int losing [4];
    int count;
    int first;
    int frame;
    int missing;
    realtime base;
    pcs_words_t words;
    pcs_words_t stream;
    watchdog_ns = 100000.0;
    own_start(60.0);
    frame = random_range(0, 255);
    st_time = {8'(frame + 1), 16'h0};
    own_configure(1);
    skew = '{1380.0, 1600.0, 1800.0, 1950.0};
    lagging = '{1, 1, 3, 2};
    losing = '{-1, -1, 1, 0};
    count = 10;
    first = 0;
    for (int phase = 0; phase < 4; phase++) begin
      if (phase > 0)
        clear_counters();
      base = $realtime + 10.0;
      for (int lane = 0; lane < 4; lane++) begin
        real delay;
        delay = lane == lagging[phase] ? skew[phase] : random_real(0.0, losing[phase] < 0 ? 40.0 : 100.0);
        stream.delete();
        for (int index = first; index < first + count; index++) begin
          words = section_words(lane, make_key(frame, index, eaxc_all, stream_prb), 52,
                                lane == losing[phase] && index == first + count / 2);
          foreach (words[word])
            stream.push_back(words[word]);
        end
        schedule_words(lane, base + delay, stream);
      end
      wait_ns(skew[phase] + 200.0);
      wait_quiet(LATE_WINDOW_RESET + 300, 30000);
      missing = 0;
      for (int index = first; index < first + count; index++) begin
        int position;
        position = emitted_index(make_key(frame, index, eaxc_all, stream_prb));
        if (position < 0)
          fail($sformatf("section %0d of the skew phase %0.0f ns was lost", index, skew[phase]));
        else if (!emitted_partners[position][lagging[phase]])
          missing++;
      end
      check_counters(0, 1);
      for (int lane = 0; lane < 4; lane++)
        if (read_overflow[lane] != 0)
          fail($sformatf("lane %0d dropped %0d sections for overflow with %0.0f ns of lane skew", lane,
                         read_overflow[lane], skew[phase]));

      // the lagging lane is waited for, so a section left without it only by a cut or at the end of its window
      if (int'(read_cuts + read_expiries) < missing || int'(read_cuts + read_expiries) > missing + 1)
        fail($sformatf("%0d sections left without the lagging lane, but cuts %0d and expiries %0d", missing, read_cuts,
                       read_expiries));

      // with no frame lost, every copy of the lagging lane is combined or counted late
      if (losing[phase] < 0 && int'(read_late[lagging[phase]]) != missing)
        fail($sformatf("LATE_DROPS_%0d reads %0d, %0d sections left without lane %0d", lagging[phase],
                       read_late[lagging[phase]], missing, lagging[phase]));
      if (phase == 0 && missing + read_cuts + read_expiries != 0)
        fail($sformatf("%0d sections left without lane %0d at %0.0f ns of skew, inside the slot and tag limits",
                       missing, lagging[phase], skew[phase]));
      $display("skew %0.0f ns on lane %0d: %0d sections without it, late %0d %0d %0d %0d, cuts %0d, expiries %0d",
               skew[phase], lagging[phase], missing, read_late[0], read_late[1], read_late[2], read_late[3], read_cuts,
               read_expiries);
      first += count;
    end
    slot_probe(frame, first + 10);
    carry_probe(frame, first + 20, 520);
    order_probe(frame, first + 600);
  endtask

  initial begin : watchdog
    wait (clocks_started);
    while ($realtime < watchdog_ns)
      #1000.0;
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
    finish_bench();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = mix64(64'(seed) + 64'h1234_5678);
    data_seed = mix64(64'(seed) ^ 64'hDA7A);
    image_reset();
    $display("test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload", "order", "gains", "errors", "config", "idle_recovery": begin
        watchdog_ns = test_name == "workload" ? 80000.0 : 50000.0;
        test_case(test_name);
      end
      "race": test_race();
      "lane_reset": test_lane_reset();
      "core_reset": test_core_reset();
      "min_reset": test_min_reset();
      "stalls": test_stalls();
      "skew": test_skew();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
