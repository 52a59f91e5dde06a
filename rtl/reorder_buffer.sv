module reorder_buffer
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [7:0] st_frame,
  input  logic [11:0] window,

  input  logic wr_frame_start,
  input  logic wr_section_start,
  input  logic wr_valid,
  input  logic [PRB_BITS-1:0] wr_prb,
  output logic wr_ready,
  input  logic wr_section_end,
  output logic [7:0] section_first_slot,
  output logic section_overflow,
  input  logic frame_abort,
  input  logic commit_valid,
  input  tag_t commit_tag,
  output logic commit_ready,

  input  logic last_key_valid,
  input  key_t last_key,
  output logic head_valid,
  output tag_t head_tag,
  output logic head_expired,
  output logic [8:0] free_slots,
  output logic [4:0] free_tags,
  output logic progress_valid,
  output key_t progress_key,
  input  logic pop_valid,
  input  logic [7:0] pop_slot,
  input  logic pop_drop,

  input  logic read_valid,
  input  logic [7:0] read_slot,
  output logic [PRB_BITS-1:0] read_data,

  output logic late_event,
  output logic overflow_event
);

  function automatic logic frame_stale(logic [7:0] now, logic [7:0] frame);
    logic [7:0] behind;
    behind = now - frame;
    return behind[7] ? behind[6:0] < 7'd125 : behind[6:0] > 7'd5;
  endfunction

  // write pointer, section and frame starts
  logic [7:0] write_pointer;
  logic [7:0] section_first;
  logic [7:0] frame_first;
  logic section_overflowed;
  logic rewind;
  logic [7:0] rewind_first;
  logic rewind_nonempty;
  logic [7:0] base_pointer;
  logic [7:0] next_pointer;
  logic accept;
  logic slot_busy;
  logic discard;
  logic push;
  logic section_overflow_event;
  logic write_pointer_occupied;

  // returned slots from the write pointer up to return_limit, not yet cleared in the map
  logic return_valid;
  logic [7:0] return_limit;
  logic return_grant;
  logic [7:0] next_return_limit;
  logic next_return_exists;

  // an abort covers the section in progress, so it takes precedence over a section end
  assign rewind = frame_abort | (wr_section_end & section_overflowed);
  assign rewind_first = frame_abort ? frame_first : section_first;
  assign rewind_nonempty = rewind & (rewind_first != write_pointer);
  assign base_pointer = rewind ? rewind_first : write_pointer;
  assign section_overflow_event = wr_section_end & section_overflowed;

  // the writer may take returned slots again, from the bottom of the range
  assign accept = wr_valid & wr_ready;
  assign slot_busy = write_pointer_occupied & !return_valid & !rewind_nonempty;
  assign discard = (section_overflowed & !wr_section_start & !wr_section_end & !frame_abort) | slot_busy;
  assign push = accept & !discard;
  assign next_pointer = base_pointer + 8'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      section_first <= '0;
      frame_first <= '0;
      section_overflowed <= 1'b0;
    end else begin
      write_pointer <= next_pointer;
      if (wr_frame_start)
        frame_first <= base_pointer;
      if (wr_section_start | frame_abort)
        section_first <= base_pointer;
      if (wr_section_start | wr_section_end | frame_abort)
        section_overflowed <= accept & discard;
      else if (accept & discard)
        section_overflowed <= 1'b1;
    end
  end

  assign section_first_slot = section_first;
  assign section_overflow = section_overflowed;

  // a rewind joins the range still waiting, which starts at the write pointer
  assign next_return_limit = (return_valid & !return_grant) ? return_limit : write_pointer;
  assign next_return_exists = rewind_nonempty | (return_valid & !return_grant);

  always_ff @(posedge clk) begin
    if (rst)
      return_valid <= 1'b0;
    else if (rewind)
      return_valid <= next_return_exists & (next_pointer != next_return_limit);
    else
      return_valid <= return_valid & !return_grant & (next_pointer != return_limit);
  end

  always_ff @(posedge clk) begin
    if (rewind)
      return_limit <= next_return_limit;
  end

  // write buffer, entry 0 drives the macro write data
  logic [1:0] buffer_count;
  logic head_issued;
  logic [1:0] remaining_count;
  logic [1:0] next_count;
  logic [7:0] entry0_slot;
  logic [7:0] entry1_slot;
  logic [PRB_BITS-1:0] entry0_data;
  logic [PRB_BITS-1:0] entry1_data;
  logic entry0_load;
  logic entry1_load;
  logic [7:0] next_head_slot;

  assign wr_ready = buffer_count != 2'd2;
  assign remaining_count = buffer_count - 2'(head_issued);
  assign next_count = remaining_count + 2'(push);
  assign entry0_load = (push & (remaining_count == 2'd0)) | (head_issued & (buffer_count == 2'd2));
  assign entry1_load = push & (remaining_count == 2'd1);

  always_comb begin
    if (head_issued)
      next_head_slot = (buffer_count == 2'd2) ? entry1_slot : base_pointer;
    else
      next_head_slot = (buffer_count == 2'd0) ? base_pointer : entry0_slot;
  end

  always_ff @(posedge clk) begin
    if (rst)
      buffer_count <= '0;
    else
      buffer_count <= next_count;
  end

  always_ff @(posedge clk) begin
    if (entry0_load)
      entry0_slot <= (buffer_count == 2'd2) ? entry1_slot : base_pointer;
    if (entry1_load)
      entry1_slot <= base_pointer;
  end

  logic entry0_clk;
  logic entry1_clk;

  clock_gate u_entry0_gate (
    .clk(clk),
    .enable(entry0_load | rst),
    .test_enable(test_enable),
    .gated_clk(entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk(clk),
    .enable(entry1_load | rst),
    .test_enable(test_enable),
    .gated_clk(entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_data <= (buffer_count == 2'd2) ? entry1_data : wr_prb;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_data <= wr_prb;
  end

  // macro port, a read goes first
  logic memory_enable;
  logic memory_write;
  logic [7:0] memory_address;
  logic memory_read;
  logic read_returning;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      head_issued <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      memory_enable <= read_valid | (next_count != 2'd0);
      memory_write <= !read_valid & (next_count != 2'd0);
      head_issued <= !read_valid & (next_count != 2'd0);
      read_returning <= memory_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      memory_address <= read_slot;
    else if (next_count != 2'd0)
      memory_address <= next_head_slot;
  end

  assign memory_read = memory_enable & !memory_write;

  logic [127:0] read_low;
  logic [127:0] read_high;

  sram_256x128 u_ram_lo (
    .clk(clk),
    .ce(memory_enable),
    .we(memory_write),
    .addr(memory_address),
    .wdata(entry0_data[127:0]),
    .rdata(read_low)
  );

  sram_256x128 u_ram_hi (
    .clk(clk),
    .ce(memory_enable),
    .we(memory_write),
    .addr(memory_address),
    .wdata({{(WORD_BITS - PRB_BITS){1'b0}}, entry0_data[PRB_BITS-1:128]}),
    .rdata(read_high)
  );

  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_returning | rst),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= {read_high[PRB_BITS-129:0], read_low};
  end

  // commit of a tag, checked against the last emitted key
  logic pop_found;
  logic [7:0] pop_count;
  logic commit;
  logic commit_late;
  logic queue_full;
  logic queue_no_room;
  logic insert;
  logic commit_drop;

  logic commit_clear_valid;

  // a tag must not be inserted while its PRBs still wait for the macro
  assign commit_ready = (buffer_count == 2'd0) & !commit_clear_valid;
  assign commit = commit_valid & commit_ready;
  assign commit_late = last_key_valid & !key_less(last_key, commit_tag.key);

  // an entry popped in the same cycle makes room
  assign queue_no_room = queue_full & !pop_found;
  assign insert = commit & !commit_late & !queue_no_room;
  assign commit_drop = commit & (commit_late | queue_no_room);

  tag_queue u_tag_queue (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .window(window),
    .insert_request(commit),
    .insert_valid(insert),
    .insert_tag(commit_tag),
    .pop_valid(pop_valid),
    .pop_slot(pop_slot),
    .pop_found(pop_found),
    .pop_count(pop_count),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_expired(head_expired),
    .full(queue_full),
    .free_tags(free_tags)
  );

  // progress key, raised by every commit
  logic progress_current;

  assign progress_current = progress_valid & !frame_stale(st_frame, progress_key.frame);

  always_ff @(posedge clk) begin
    if (rst)
      progress_valid <= 1'b0;
    else
      progress_valid <= commit | progress_current;
  end

  always_ff @(posedge clk) begin
    if (commit & (!progress_current | key_less(progress_key, commit_tag.key)))
      progress_key <= commit_tag.key;
  end

  // returned ranges share one clear port, a dropped pop first, then the write side, then a dropped commit
  logic [7:0] commit_clear_first;
  logic [7:0] commit_clear_limit;
  logic pop_clear_valid;
  logic [7:0] pop_clear_first;
  logic [7:0] pop_clear_limit;
  logic pop_clear_load;
  logic commit_clear_grant;
  logic clear_valid;
  logic [7:0] clear_first;
  logic [7:0] clear_limit;

  assign pop_clear_load = pop_valid & pop_drop & pop_found;
  assign return_grant = return_valid & !pop_clear_valid;
  assign commit_clear_grant = commit_clear_valid & !pop_clear_valid & !return_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_clear_valid <= 1'b0;
      pop_clear_valid <= 1'b0;
    end else begin
      commit_clear_valid <= commit_drop | (commit_clear_valid & !commit_clear_grant);
      pop_clear_valid <= pop_clear_load;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_drop) begin
      commit_clear_first <= commit_tag.first_slot;
      commit_clear_limit <= commit_tag.first_slot + commit_tag.prb_count;
    end
    if (pop_clear_load) begin
      pop_clear_first <= pop_slot;
      pop_clear_limit <= pop_slot + pop_count;
    end
  end

  always_comb begin
    clear_valid = 1'b1;
    if (pop_clear_valid) begin
      clear_first = pop_clear_first;
      clear_limit = pop_clear_limit;
    end else if (return_valid) begin
      clear_first = write_pointer;
      clear_limit = return_limit;
    end else begin
      clear_valid = commit_clear_valid;
      clear_first = commit_clear_first;
      clear_limit = commit_clear_limit;
    end
  end

  // occupancy map
  slot_map u_slot_map (
    .clk(clk),
    .rst(rst),
    .set_valid(push),
    .set_free(!((return_valid & !return_grant) | rewind_nonempty)),
    .set_slot(base_pointer),
    .read_valid(memory_read),
    .read_slot(memory_address),
    .clear_valid(clear_valid),
    .clear_first(clear_first),
    .clear_limit(clear_limit),
    .lookup_slot(write_pointer),
    .lookup_occupied(write_pointer_occupied),
    .free_slots(free_slots)
  );

  // events, a section overflow and a full queue can meet in one cycle
  logic commit_overflow_event;
  logic [2:0] overflow_pending;
  logic [2:0] overflow_total;

  assign commit_overflow_event = commit & !commit_late & queue_no_room;
  assign overflow_total = overflow_pending + 3'(section_overflow_event) + 3'(commit_overflow_event);

  always_ff @(posedge clk) begin
    if (rst) begin
      late_event <= 1'b0;
      overflow_event <= 1'b0;
      overflow_pending <= '0;
    end else begin
      late_event <= commit & commit_late;
      overflow_event <= overflow_total != 3'd0;
      overflow_pending <= (overflow_total != 3'd0) ? overflow_total - 3'd1 : 3'd0;
    end
  end

endmodule
