package ulc_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int SECTION_TAGS = 4;
  localparam int SLOTS = 256;
  localparam int MSG_SECTIONS = 4;
  localparam int CFG_COMMANDS = 4;
  localparam int GAIN_ENTRIES = 16;
  localparam int MAX_FRAME_BYTES = 1536;

  // window cut thresholds, in free slots
  localparam int CUT_SLOTS = 64;
  localparam int CUT_SLOTS_HEAD = 8;

  // frameId range accepted around st_time, as a signed difference
  localparam int FRAME_AHEAD = 3;
  localparam int FRAME_BEHIND = 4;

  localparam logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [7:0] ECPRI_IQ_DATA = 8'h00;
  localparam logic [7:0] ECPRI_CONFIG = 8'h20;
  localparam logic [7:0] UD_COMP_HDR_BFP9 = 8'h91;

  localparam logic [11:0] WINDOW_RESET = 12'd2125;
  localparam logic [11:0] GAIN_UNITY = 12'h800;

  // elastic buffer word
  typedef struct packed {
    logic [63:0] data;
    logic [3:0] bytes;
    logic start;
    logic last;
    logic error;
  } lane_word_t;

  // sort key
  typedef struct packed {
    logic [7:0] frame;
    logic [3:0] subframe;
    logic [5:0] slot;
    logic [5:0] symbol;
    logic [15:0] eaxc;
    logic [9:0] start_prb;
  } key_t;

  typedef struct packed {
    key_t key;
    logic [7:0] prb_count;
    logic [11:0] section_id;
    logic [3:0] filter_index;
    logic rb;
    logic sym_inc;
    logic [7:0] ud_comp_hdr;
    logic [3:0] entry;
    logic [7:0] first_slot;
  } tag_t;

  // 4-bit exponent then 24 mantissas (I0, Q0, I1, Q1, ...)
  localparam int PRB_BITS = 220;
  localparam int WORD_BITS = 256;

  localparam int READ_LATENCY = 3;
  localparam int READER_CREDITS = 4;

  typedef struct packed {
    logic [7:0] op;
    logic [15:0] address;
    logic [31:0] data;
  } cfg_command_t;

  // held configuration message, checked for format by the parser
  typedef struct packed {
    logic [47:0] src_mac;
    logic [47:0] dst_mac;
    logic [15:0] payload_size;
    logic [15:0] transaction;
    logic [2:0] count;
    cfg_command_t [CFG_COMMANDS-1:0] commands;
  } cfg_message_t;

  // answer for the egress, commands carry the register value after the command
  typedef struct packed {
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    logic [15:0] payload_size;
    logic [15:0] transaction;
    logic [2:0] count;
    logic [1:0] lane;
    cfg_command_t [CFG_COMMANDS-1:0] commands;
  } cfg_answer_t;

  localparam logic [7:0] CFG_READ = 8'h01;
  localparam logic [7:0] CFG_WRITE = 8'h02;

  // signed frame difference first, then the rest unsigned
  function automatic logic key_less(key_t a, key_t b);
    logic [7:0] frame_diff;
    frame_diff = a.frame - b.frame;
    if (frame_diff != 8'd0)
      return frame_diff[7];
    return a[41:0] < b[41:0];
  endfunction

  function automatic logic key_equal(key_t a, key_t b);
    return a == b;
  endfunction

endpackage
