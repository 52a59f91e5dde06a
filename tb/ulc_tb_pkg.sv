package ulc_tb_pkg;

  typedef byte unsigned octets_t[$];
  typedef logic [71:0] pcs_words_t[$];

  // one prb as sent on a lane or the output, byte 0 in bits 223:216
  typedef logic [223:0] prb_t;

  typedef logic [47:0] mac_t;

  localparam logic [71:0] IDLE_WORD = {8'hFF, 64'h0707_0707_0707_0707};

  localparam byte unsigned CHAR_IDLE = 8'h07;
  localparam byte unsigned CHAR_START = 8'hFB;
  localparam byte unsigned CHAR_TERMINATE = 8'hFD;
  localparam byte unsigned CHAR_ERROR = 8'hFE;

  localparam logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam byte unsigned MESSAGE_IQ = 8'h00;
  localparam byte unsigned MESSAGE_CONFIG = 8'h20;
  localparam byte unsigned COMP_HEADER = 8'h91;

  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 1536;

  // register map
  localparam int unsigned REG_ID = 'h0000;
  localparam int unsigned REG_LANE_ENABLE = 'h0004;
  localparam int unsigned REG_LATE_WINDOW = 'h0008;
  localparam int unsigned REG_OUT_DST_MAC_HI = 'h0010;
  localparam int unsigned REG_OUT_DST_MAC_LO = 'h0014;
  localparam int unsigned REG_OUT_SRC_MAC_HI = 'h0018;
  localparam int unsigned REG_OUT_SRC_MAC_LO = 'h001C;
  localparam int unsigned REG_GAIN_BASE = 'h0100;
  localparam int unsigned REG_LANE_BASE = 'h0200;
  localparam int unsigned REG_SECTIONS_OUT = 'h0300;
  localparam int unsigned REG_PRBS_OUT = 'h0304;
  localparam int unsigned REG_WINDOW_EXPIRIES = 'h0308;
  localparam int unsigned REG_WINDOW_CUTS = 'h030C;
  localparam int unsigned REG_EAXC_MISSES = 'h0310;
  localparam int unsigned REG_OTHER_FRAMES = 'h0314;

  localparam int unsigned LANE_FRAMES = 'h00;
  localparam int unsigned LANE_FCS_ERRORS = 'h04;
  localparam int unsigned LANE_LATE_DROPS = 'h08;
  localparam int unsigned LANE_OVERFLOW_DROPS = 'h0C;
  localparam int unsigned LANE_MISMATCH_DROPS = 'h10;
  localparam int unsigned LANE_FORMAT_DROPS = 'h14;
  localparam int unsigned LANE_CONFIG_DROPS = 'h18;
  localparam int unsigned LANE_EB_STATUS = 'h1C;

  localparam int unsigned ID_VALUE = 32'h554C_4301;
  localparam int unsigned LATE_WINDOW_RESET = 2125;
  localparam int GAIN_ENTRIES = 16;
  localparam int LANES = 4;

  localparam byte unsigned OP_READ = 8'h01;
  localparam byte unsigned OP_WRITE = 8'h02;

  function automatic int unsigned gain_key_address(int entry);
    return REG_GAIN_BASE + 16 * entry;
  endfunction

  function automatic int unsigned lane_register(int lane, int unsigned offset);
    return REG_LANE_BASE + 32 * lane + offset;
  endfunction

  // writable bits, 0 for read-only and unknown addresses
  function automatic int unsigned register_mask(int unsigned address);
    if (address == REG_LANE_ENABLE)
      return 32'h0000_000F;
    if (address == REG_LATE_WINDOW)
      return 32'h0000_0FFF;
    if (address == REG_OUT_DST_MAC_HI || address == REG_OUT_SRC_MAC_HI)
      return 32'h0000_FFFF;
    if (address == REG_OUT_DST_MAC_LO || address == REG_OUT_SRC_MAC_LO)
      return 32'hFFFF_FFFF;
    if (address >= REG_GAIN_BASE && address < REG_GAIN_BASE + 16 * GAIN_ENTRIES) begin
      case (address % 16)
        0: return 32'h800F_FFFF;
        4, 8: return 32'h0FFF_0FFF;
        default: return 0;
      endcase
    end
    return 0;
  endfunction

  function automatic bit is_counter(int unsigned address);
    if (address >= REG_LANE_BASE && address < REG_LANE_BASE + 32 * LANES)
      return 1;
    if (address >= REG_SECTIONS_OUT && address <= REG_OTHER_FRAMES + 12 && address % 4 == 0)
      return 1;
    return 0;
  endfunction

  function automatic int unsigned register_reset_value(int unsigned address);
    if (address == REG_ID)
      return ID_VALUE;
    if (address == REG_LANE_ENABLE)
      return 32'hF;
    if (address == REG_LATE_WINDOW)
      return LATE_WINDOW_RESET;
    if (address >= REG_GAIN_BASE && address < REG_GAIN_BASE + 16 * GAIN_ENTRIES) begin
      case (address % 16)
        0: return 32'h000F_0000;
        4, 8: return 32'h0800_0800;
        default: return 0;
      endcase
    end
    return 0;
  endfunction

  // every address of the map
  function automatic void all_registers(ref int unsigned addresses[$]);
    addresses.delete();
    addresses.push_back(REG_ID);
    addresses.push_back(REG_LANE_ENABLE);
    addresses.push_back(REG_LATE_WINDOW);
    addresses.push_back(REG_OUT_DST_MAC_HI);
    addresses.push_back(REG_OUT_DST_MAC_LO);
    addresses.push_back(REG_OUT_SRC_MAC_HI);
    addresses.push_back(REG_OUT_SRC_MAC_LO);
    for (int entry = 0; entry < GAIN_ENTRIES; entry++) begin
      addresses.push_back(gain_key_address(entry));
      addresses.push_back(gain_key_address(entry) + 4);
      addresses.push_back(gain_key_address(entry) + 8);
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int unsigned offset = 0; offset < 32; offset += 4)
        addresses.push_back(lane_register(lane, offset));
    for (int unsigned address = REG_SECTIONS_OUT; address <= REG_OTHER_FRAMES + 12; address += 4)
      addresses.push_back(address);
  endfunction

  // section key, compared with a signed frameId difference
  typedef struct packed {
    logic [7:0] frame_id;
    logic [3:0] subframe_id;
    logic [5:0] slot_id;
    logic [5:0] symbol_id;
    logic [15:0] eaxc;
    logic [9:0] start_prb;
  } section_key_t;

  function automatic bit key_less(section_key_t a, section_key_t b);
    byte signed frame_difference;
    frame_difference = byte'(a.frame_id - b.frame_id);
    if (frame_difference != 0)
      return frame_difference < 0;
    return a[41:0] < b[41:0];
  endfunction

  function automatic string key_text(section_key_t key);
    return $sformatf("(%0d.%0d.%0d.%0d eaxc %04h prb %0d)", key.frame_id, key.subframe_id, key.slot_id,
                     key.symbol_id, key.eaxc, key.start_prb);
  endfunction

  // ethernet crc-32, reflected
  function automatic logic [31:0] crc32(const ref octets_t data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc ^ 32'(data[i]);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic void append_fcs(ref octets_t frame);
    logic [31:0] crc;
    crc = crc32(frame);
    for (int index = 0; index < 4; index++)
      frame.push_back(crc[8 * index +: 8]);
  endfunction

  function automatic void push16(ref octets_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void push32(ref octets_t data, input logic [31:0] value);
    data.push_back(value[31:24]);
    data.push_back(value[23:16]);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void push_mac(ref octets_t data, input mac_t mac);
    for (int index = 5; index >= 0; index--)
      data.push_back(mac[8 * index +: 8]);
  endfunction

  function automatic int unsigned get16(const ref octets_t data, input int offset);
    return {data[offset], data[offset + 1]};
  endfunction

  function automatic int unsigned get32(const ref octets_t data, input int offset);
    return {data[offset], data[offset + 1], data[offset + 2], data[offset + 3]};
  endfunction

  function automatic mac_t get_mac(const ref octets_t data, input int offset);
    return {data[offset], data[offset + 1], data[offset + 2], data[offset + 3], data[offset + 4], data[offset + 5]};
  endfunction

  // xorshift64*, also used to fill prbs from a seed
  function automatic longint unsigned mix64(longint unsigned value);
    value = value ^ (value >> 30);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    value = value ^ (value >> 27);
    value = value * 64'h94D0_49BB_1331_11EB;
    value = value ^ (value >> 31);
    return value;
  endfunction

  function automatic int prb_exponent(prb_t prb);
    return int'(prb[219:216]);
  endfunction

  function automatic int prb_mantissa(prb_t prb, int index);
    logic [8:0] field;
    field = prb[215 - 9 * index -: 9];
    return int'($signed(field));
  endfunction

  function automatic prb_t make_prb(int exponent, int mantissas[24]);
    prb_t prb;
    prb = '0;
    prb[219:216] = 4'(exponent);
    for (int index = 0; index < 24; index++)
      prb[215 - 9 * index -: 9] = 9'(mantissas[index]);
    return prb;
  endfunction

  // lane prb data that differs for every lane, key and prb index
  function automatic prb_t pattern_prb(int lane, section_key_t key, int index, int max_exponent, longint unsigned seed);
    longint unsigned state;
    int mantissas[24];
    int exponent;
    state = mix64(seed ^ {14'(index), 50'(key)} ^ (64'(lane + 1) << 58));
    exponent = int'(state % 64'(max_exponent + 1));
    for (int value = 0; value < 24; value++) begin
      state = mix64(state + 64'h9E37_79B9_7F4A_7C15);
      mantissas[value] = int'(state % 512) - 256;
    end
    return make_prb(exponent, mantissas);
  endfunction

  // gain-weighted sum of the partner prbs, recompressed
  function automatic prb_t combine_prb(prb_t lane_prb[4], int gain[4], logic [3:0] partners);
    longint sum[24];
    int mantissas[24];
    int exponent;
    int shift;
    bit fits;
    longint quotient;
    longint half;
    longint rounded;
    for (int value = 0; value < 24; value++) begin
      sum[value] = 0;
      for (int lane = 0; lane < 4; lane++)
        if (partners[lane])
          sum[value] += (longint'(prb_mantissa(lane_prb[lane], value)) * longint'(gain[lane])) <<< prb_exponent(lane_prb[lane]);
    end
    exponent = 15;
    for (int candidate = 0; candidate < 15; candidate++) begin
      fits = 1;
      for (int value = 0; value < 24; value++) begin
        quotient = sum[value] >>> (11 + candidate);
        if (quotient < -256 || quotient > 255)
          fits = 0;
      end
      if (fits) begin
        exponent = candidate;
        break;
      end
    end
    shift = 11 + exponent;
    half = longint'(1) <<< (shift - 1);
    for (int value = 0; value < 24; value++) begin
      if (sum[value] >= 0)
        rounded = (sum[value] + half) >>> shift;
      else
        rounded = -((-sum[value] + half) >>> shift);
      if (rounded > 255)
        rounded = 255;
      if (rounded < -256)
        rounded = -256;
      mantissas[value] = int'(rounded);
    end
    return make_prb(exponent, mantissas);
  endfunction

  function automatic void push_prb(ref octets_t data, input prb_t prb);
    for (int index = 0; index < 28; index++)
      data.push_back(prb[223 - 8 * index -: 8]);
  endfunction

  function automatic prb_t get_prb(const ref octets_t data, input int offset);
    prb_t prb;
    for (int index = 0; index < 28; index++)
      prb[223 - 8 * index -: 8] = data[offset + index];
    return prb;
  endfunction

  // one section of a u-plane message, as built or as seen on a lane
  class section_info;
    section_key_t key;
    int lane;
    logic [11:0] section_id;
    bit rb;
    bit sym_inc;
    int num_prb;
    logic [3:0] filter_index;
    byte unsigned comp_header;
    prb_t prbs[$];
    int entry;
    int gain;
    longint term_cycle;
    realtime term_time;
    bit uncertain;
    bit consumed;
    bit disabled;

    function new();
      key = '0;
      lane = 0;
      section_id = 0;
      rb = 0;
      sym_inc = 0;
      num_prb = 0;
      filter_index = 0;
      comp_header = COMP_HEADER;
      entry = -1;
      gain = 0;
      term_cycle = 0;
      term_time = 0;
      uncertain = 0;
      consumed = 0;
      disabled = 0;
    endfunction
  endclass

  class key_bucket;
    section_info sections[$];
  endclass

  typedef enum int {FRAME_UPLANE, FRAME_CONFIG, FRAME_OTHER, FRAME_BAD, FRAME_LOST} frame_kind_t;

  // one lane frame as the lane port saw it
  class frame_record;
    int lane;
    frame_kind_t kind;
    bit uncertain;
    realtime start_time;
    realtime term_time;
    int format_drops;
    int eaxc_misses;
    bit config_drop;
    section_info sections[$];

    function new();
      lane = 0;
      kind = FRAME_BAD;
      uncertain = 0;
      start_time = 0;
      term_time = 0;
      format_drops = 0;
      eaxc_misses = 0;
      config_drop = 0;
    endfunction
  endclass

  // one output packet with the cycle of every accepted beat
  class packet_info;
    octets_t bytes;
    logic [144:0] beats[$];
    longint cycles[$];
  endclass

  class scheduled_frame;
    realtime start;
    pcs_words_t words;
  endclass

  // a u-plane message: sections share eaxc, filterIndex and symbol time
  function automatic octets_t uplane_frame(mac_t destination, mac_t source, bit vlan, logic [15:0] sequence_id,
                                           section_info sections[$]);
    octets_t frame;
    int payload_size;
    section_key_t key;
    key = sections[0].key;
    push_mac(frame, destination);
    push_mac(frame, source);
    if (vlan) begin
      push16(frame, ETHERTYPE_VLAN);
      push16(frame, 16'h0005);
    end
    push16(frame, ETHERTYPE_ECPRI);
    payload_size = 8;
    foreach (sections[index])
      payload_size += 6 + 28 * sections[index].num_prb;
    frame.push_back(8'h10);
    frame.push_back(MESSAGE_IQ);
    push16(frame, 16'(payload_size));
    push16(frame, key.eaxc);
    push16(frame, sequence_id);
    frame.push_back({4'h1, sections[0].filter_index});
    frame.push_back(key.frame_id);
    push16(frame, {key.subframe_id, key.slot_id, key.symbol_id});
    foreach (sections[index]) begin
      push32(frame, {sections[index].section_id, sections[index].rb, sections[index].sym_inc,
                     sections[index].key.start_prb, 8'(sections[index].num_prb)});
      frame.push_back(sections[index].comp_header);
      frame.push_back(8'h00);
      foreach (sections[index].prbs[prb])
        push_prb(frame, sections[index].prbs[prb]);
    end
    while (frame.size() < MIN_FRAME_BYTES - 4)
      frame.push_back(8'h00);
    append_fcs(frame);
    return frame;
  endfunction

  function automatic octets_t config_frame(mac_t destination, mac_t source, logic [15:0] transaction,
                                           byte unsigned operations[$], int unsigned addresses[$],
                                           int unsigned data[$]);
    octets_t frame;
    push_mac(frame, destination);
    push_mac(frame, source);
    push16(frame, ETHERTYPE_ECPRI);
    frame.push_back(8'h10);
    frame.push_back(MESSAGE_CONFIG);
    push16(frame, 16'(4 + 8 * operations.size()));
    push16(frame, transaction);
    frame.push_back(8'(operations.size()));
    frame.push_back(8'h00);
    foreach (operations[index]) begin
      frame.push_back(operations[index]);
      frame.push_back(8'h00);
      push16(frame, 16'(addresses[index]));
      push32(frame, data[index]);
    end
    while (frame.size() < MIN_FRAME_BYTES - 4)
      frame.push_back(8'h00);
    append_fcs(frame);
    return frame;
  endfunction

  // start word, data, terminate, then idle up to the gap
  function automatic pcs_words_t pcs_encode(const ref octets_t frame, input int gap_bytes);
    pcs_words_t words;
    logic [63:0] data;
    logic [7:0] control;
    int position;
    int idle_bytes;
    words.push_back({8'h01, 64'hD555_5555_5555_55FB});
    position = 0;
    data = '0;
    control = '0;
    foreach (frame[index]) begin
      data[8 * position +: 8] = frame[index];
      position++;
      if (position == 8) begin
        words.push_back({control, data});
        position = 0;
        data = '0;
      end
    end
    data[8 * position +: 8] = CHAR_TERMINATE;
    control[position] = 1'b1;
    for (int lane_byte = position + 1; lane_byte < 8; lane_byte++) begin
      data[8 * lane_byte +: 8] = CHAR_IDLE;
      control[lane_byte] = 1'b1;
    end
    words.push_back({control, data});
    idle_bytes = 7 - position;
    while (idle_bytes < gap_bytes) begin
      words.push_back(IDLE_WORD);
      idle_bytes += 8;
    end
    return words;
  endfunction

endpackage
