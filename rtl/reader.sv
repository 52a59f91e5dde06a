module reader
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic desc_valid,
  output logic desc_ready,
  input  tag_t desc_tag,
  input  logic [LANES-1:0] desc_lanes,
  input  logic [LANES-1:0][7:0] desc_first_slot,

  output logic [LANES-1:0] read_valid,
  output logic [LANES-1:0][7:0] read_slot,

  output logic prb_valid,
  output logic [LANES-1:0] prb_lanes,
  output logic [3:0] prb_entry,
  output logic prb_first,
  output logic prb_last,

  output logic hdr_valid,
  input  logic hdr_ready,
  output tag_t hdr_tag,
  input  logic credit_return
);

  localparam int READ_SPACING = 8;

  // section being read
  logic active;
  logic [LANES-1:0] section_lanes;
  logic [LANES-1:0][7:0] section_slot;
  logic [7:0] section_remaining;
  logic section_first;
  logic [3:0] section_entry;
  logic [2:0] spacing;
  logic [2:0] credits;

  // a descriptor is taken and its first PRB read in the same cycle
  logic take;
  logic have;
  logic issue;
  logic [LANES-1:0] current_lanes;
  logic [LANES-1:0][7:0] current_slot;
  logic [7:0] current_remaining;
  logic current_first;
  logic current_last;
  logic [3:0] current_entry;
  logic next_active;
  logic next_hdr_valid;

  assign take = desc_valid & desc_ready;
  assign have = take | active;
  assign current_lanes = take ? desc_lanes : section_lanes;
  assign current_slot = take ? desc_first_slot : section_slot;
  assign current_remaining = take ? desc_tag.prb_count : section_remaining;
  assign current_first = take | section_first;
  assign current_entry = take ? desc_tag.entry : section_entry;
  assign current_last = current_remaining == 8'd1;
  assign issue = have & (credits != '0) & (spacing == '0);
  assign next_active = have & !(issue & current_last);
  assign next_hdr_valid = take | (hdr_valid & !hdr_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      spacing <= '0;
      credits <= 3'(READER_CREDITS);
      hdr_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      active <= next_active;
      if (issue)
        spacing <= 3'(READ_SPACING - 1);
      else if (spacing != '0)
        spacing <= spacing - 3'd1;
      credits <= credits - 3'(issue) + 3'(credit_return);
      hdr_valid <= next_hdr_valid;
      desc_ready <= !next_active & !next_hdr_valid;
    end
  end

  logic section_clk;

  clock_gate u_section_gate (
    .clk(clk),
    .enable(take | issue | rst),
    .test_enable(test_enable),
    .gated_clk(section_clk)
  );

  always_ff @(posedge section_clk) begin
    section_lanes <= current_lanes;
    section_entry <= current_entry;
    section_first <= current_first & !issue;
    section_remaining <= current_remaining - 8'(issue);
    for (int lane = 0; lane < LANES; lane++)
      section_slot[lane] <= current_slot[lane] + 8'(issue);
  end

  // header to the egress
  logic header_clk;

  clock_gate u_header_gate (
    .clk(clk),
    .enable(take | rst),
    .test_enable(test_enable),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    hdr_tag <= desc_tag;
  end

  // reads, with the PRB flags delayed to meet the read data
  logic [READ_LATENCY:0] stage_valid;
  logic [READ_LATENCY:0][LANES-1:0] stage_lanes;
  logic [READ_LATENCY:0][3:0] stage_entry;
  logic [READ_LATENCY:0] stage_first;
  logic [READ_LATENCY:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      stage_valid <= '0;
    end else begin
      read_valid <= issue ? current_lanes : '0;
      stage_valid <= {stage_valid[READ_LATENCY-1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      read_slot <= current_slot;
    stage_lanes <= {stage_lanes[READ_LATENCY-1:0], current_lanes};
    stage_entry <= {stage_entry[READ_LATENCY-1:0], current_entry};
    stage_first <= {stage_first[READ_LATENCY-1:0], current_first};
    stage_last <= {stage_last[READ_LATENCY-1:0], current_last};
  end

  assign prb_valid = stage_valid[READ_LATENCY];
  assign prb_lanes = stage_lanes[READ_LATENCY];
  assign prb_entry = stage_entry[READ_LATENCY];
  assign prb_first = stage_first[READ_LATENCY];
  assign prb_last = stage_last[READ_LATENCY];

endmodule
