// Copy unit. The plan stage turns the issued descriptors into one 32-byte
// output row a cycle, taking the end of one segment and the start of the
// next into the same row, and reads the source rows that the row needs. The
// X stage captures the rows read from the literal ring, the near history and
// the line cache, and the M stage rotates them into place and merges them.
module fhc_copy
  import fhc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // issue and release
  input  logic          issue_valid,
  output logic          issue_ready,
  input  cmd_t          issue,
  output logic          release_valid,
  output release_t      release_pieces,
  output logic          copy_idle,
  output logic          copy_far_busy,

  // stream position
  input  logic          load_position,
  input  logic [31:5]   start_pos,
  output logic [31:0]   position,

  // literal ring
  input  logic          lit_available,
  output logic          lit_read,
  input  logic [255:0]  lit_data,
  input  logic          lit_last,
  input  logic          lit_short,
  output logic          error_literal,

  // near history
  output logic          near_read_even,
  output logic [9:0]    near_even_row,
  output logic          near_read_odd,
  output logic [9:0]    near_odd_row,
  input  logic [255:0]  near_even_data,
  input  logic [255:0]  near_odd_data,
  input  logic [7:0]    slot_free,
  input  logic          near_drained,
  output logic          row_valid,
  output logic [9:0]    row_number,
  output logic [255:0]  row_data,
  output logic [5:0]    row_count,
  output logic          row_last,
  output logic          row_hold,
  output logic          held_done,
  output logic          held_last,

  // line cache
  output logic [3:0]    cache_read,
  output logic [23:0]   cache_address,
  input  logic [1023:0] cache_data,
  input  logic          cache_hold,

  output logic          busy
);

  // A queued descriptor carries the first slice of its literal run and of
  // its match, worked out from its stream position when it is pushed, so
  // that the plan stage only selects between precomputed values.
  typedef struct packed {
    logic [19:0] lit_len;
    logic [19:0] match_len;
    kind_t       kind;
    logic        last;
    logic [5:0]  offset;
    logic        short_offset;
    logic        step_offset;
    logic        pattern_offset;
    logic [4:0]  set0;
    logic [4:0]  set1;
    logic [1:0]  way0;
    logic [1:0]  way1;
    logic        two_lines;
    logic [6:0]  entry0;
    logic [6:0]  entry1;
    logic [5:0]  lit_first_take;
    logic        lit_first_fits;
    logic [5:0]  lit_first_end;
    logic        lit_first_new_row;
    logic [5:0]  match_first_take;
    logic        match_first_fits;
    logic [4:0]  match_first_start;
    logic [5:0]  match_first_end;
    logic [9:0]  near_low_row;
    logic [6:0]  window;
    logic        read_low;
    logic        read_high;
    logic        preread;
  } entry_t;

  localparam int QUEUE_DEPTH = 3;

  // 64-byte window to the 32 bytes starting at byte amount
  function automatic logic [255:0] rotate(input logic [511:0] window, input logic [4:0] amount);
    return 256'(window >> {amount, 3'b000});
  endfunction

  // bytes below count
  function automatic logic [31:0] below(input logic [5:0] count);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = 6'(i) < count;
    end
    return mask;
  endfunction

  // descriptor queue: head, second, third
  entry_t     head;
  entry_t     second;
  entry_t     third;
  entry_t     incoming;
  logic [1:0] queue_count;
  logic       head_valid;
  logic       next_valid;
  logic       next_match;
  logic       push;
  logic       pop;

  assign head_valid = queue_count != 2'd0;
  assign next_valid = queue_count >= 2'd2;
  assign next_match = second.match_len != '0;
  assign push = issue_valid && issue_ready;

  always_ff @(posedge clk) begin
    if (rst_n && push && issue.kind == KIND_NEAR) begin
      assert (issue.offset != '0 && 16'(issue.offset) <= 16'(NEAR_LIMIT));
    end
  end

  // Push: stream and literal positions of the incoming descriptor
  logic [14:0] stream_tracker;
  logic [11:0] lit_tracker;
  logic [14:0] match_start;
  logic [14:0] stream_end;
  logic [11:0] lit_end_position;
  logic [4:0]  start_byte;
  logic [5:0]  lit_room;
  logic [5:0]  match_room;
  logic [5:0]  match_cap;
  logic        near_incoming;
  logic        far_incoming;
  logic [9:0]  back_rows;
  logic [5:0]  near_amount;
  logic [6:0]  far_window;
  logic [4:0]  near_first;
  logic [6:0]  near_span;
  logic [6:0]  far_span;

  assign start_byte = stream_tracker[4:0];
  assign match_start = stream_tracker + issue.lit_len[14:0];
  assign stream_end = match_start + issue.match_len[14:0];
  assign lit_end_position = lit_tracker + issue.lit_len[11:0];
  assign lit_room = 6'd32 - {1'b0, start_byte};
  assign match_room = 6'd32 - {1'b0, match_start[4:0]};
  assign near_incoming = issue.kind == KIND_NEAR && issue.offset >= 15'd64;
  assign far_incoming = issue.kind == KIND_FAR;
  assign back_rows = 10'((16'(issue.offset) + 16'd31) >> 5);
  assign near_amount = {match_start[5], 5'b00000} - issue.offset[5:0];
  assign far_window = {1'b0, issue.line_offset} - {2'b00, match_start[4:0]};

  // The first slice's read flags are worked out from the offset or line
  // offset and the match length, which are known early, and compared with
  // the match start only at the end. The rotate amount and the slice end
  // would otherwise come first in the same path.
  assign near_first = 5'd0 - issue.offset[4:0];
  assign near_span = 7'(near_first) + 7'(issue.match_len[5:0]);
  assign far_span = 7'(issue.line_offset[4:0]) + 7'(issue.match_len[5:0]);

  // An offset of 5 to 31 steps through the first row at most offset bytes at
  // a time
  always_comb begin
    if (issue.kind == KIND_NEAR && issue.offset < 15'd32 && issue.offset > 15'd4 && issue.offset[5:0] < match_room) begin
      match_cap = issue.offset[5:0];
    end else begin
      match_cap = match_room;
    end
  end

  always_comb begin
    incoming.lit_len = issue.lit_len;
    incoming.match_len = issue.match_len;
    incoming.kind = issue.kind;
    incoming.last = issue.last;
    incoming.offset = issue.offset[5:0];
    incoming.short_offset = issue.kind == KIND_NEAR && issue.offset < 15'd64 && issue.offset > 15'd4;
    incoming.step_offset = issue.kind == KIND_NEAR && issue.offset < 15'd32;
    incoming.pattern_offset = issue.kind == KIND_NEAR && issue.offset <= 15'd4;
    incoming.set0 = issue.set0;
    incoming.set1 = issue.set0 + 5'd1;
    incoming.way0 = issue.way0;
    incoming.way1 = issue.way1;
    incoming.two_lines = issue.two_lines;
    incoming.entry0 = issue.entry0;
    incoming.entry1 = issue.entry1;
    incoming.lit_first_fits = issue.lit_len <= {14'b0, lit_room};
    incoming.lit_first_take = incoming.lit_first_fits ? issue.lit_len[5:0] : lit_room;
    incoming.lit_first_end = {1'b0, start_byte} + incoming.lit_first_take;
    incoming.lit_first_new_row = lit_tracker[4:0] == 5'd0 || {1'b0, lit_tracker[4:0]} + incoming.lit_first_take > 6'd32;
    incoming.match_first_fits = issue.match_len <= {14'b0, match_cap};
    incoming.match_first_take = incoming.match_first_fits ? issue.match_len[5:0] : match_cap;
    incoming.match_first_start = match_start[4:0];
    incoming.match_first_end = {1'b0, match_start[4:0]} + incoming.match_first_take;
    incoming.near_low_row = match_start[14:5] - back_rows;
    incoming.window = far_incoming ? far_window : {1'b0, near_amount};
    if (far_incoming) begin
      incoming.read_low = issue.line_offset[4:0] >= match_start[4:0];
      if (!incoming.match_first_fits) begin
        incoming.read_high = issue.line_offset[4:0] != match_start[4:0];
      end else if (issue.line_offset[4:0] < match_start[4:0]) begin
        incoming.read_high = far_span != '0;
      end else begin
        incoming.read_high = far_span > 7'd32;
      end
    end else if (near_incoming) begin
      incoming.read_low = 6'(near_first) + 6'(match_start[4:0]) < 6'd32;
      if (!incoming.match_first_fits) begin
        incoming.read_high = near_first != '0;
      end else begin
        incoming.read_high = near_span + 7'(match_start[4:0]) > 7'd32;
      end
    end else begin
      incoming.read_low = 1'b0;
      incoming.read_high = 1'b0;
    end
    incoming.preread = far_incoming && incoming.read_low && incoming.read_high && (!far_window[5] || issue.way0 == issue.way1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_tracker <= '0;
      lit_tracker <= '0;
    end else if (load_position) begin
      stream_tracker <= {start_pos[14:5], 5'b00000};
    end else if (push) begin
      if (issue.last && stream_end[4:0] != 5'd0) begin
        stream_tracker <= {stream_end[14:5] + 10'd1, 5'b00000};
      end else begin
        stream_tracker <= stream_end;
      end
      if (issue.last && lit_end_position[4:0] != 5'd0) begin
        lit_tracker <= {lit_end_position[11:5] + 7'd1, 5'b00000};
      end else begin
        lit_tracker <= lit_end_position;
      end
    end
  end

  // plan state
  logic [9:0]  row;
  logic [26:10] row_high;
  logic        row_carry;
  logic [4:0]  fill;
  logic [11:0] lit_position;
  logic        frame_has_literals;
  logic        lit_started;
  logic        copy_started;
  logic        preread_done;
  logic [9:0]  copy_low_row;
  logic [6:0]  copy_window;
  logic [5:0]  step;
  logic [5:0]  region;

  // The upper row bits follow one cycle after the lower ones wrap
  assign position = {row_high + {16'b0, row_carry}, row, fill};

  // Plan: the head's literal slice, its first from the queue entry
  logic       head_lit;
  logic       head_match;
  logic       lit_long;
  logic [5:0] lit_take_head;
  logic       lit_fits_head;
  logic [5:0] lit_end_head;
  logic       lit_new_row_head;
  logic [5:0] lit_offset_end;

  assign head_lit = head.lit_len != '0;
  assign head_match = head.match_len != '0;
  assign lit_long = head.lit_len > 20'd32;
  assign lit_offset_end = {1'b0, lit_position[4:0]} + head.lit_len[5:0];

  always_comb begin
    if (!lit_started) begin
      lit_take_head = head.lit_first_take;
      lit_fits_head = head.lit_first_fits;
      lit_end_head = head.lit_first_end;
      lit_new_row_head = head.lit_first_new_row;
    end else if (lit_long) begin
      lit_take_head = 6'd32;
      lit_fits_head = 1'b0;
      lit_end_head = 6'd32;
      lit_new_row_head = 1'b1;
    end else begin
      lit_take_head = head.lit_len[5:0];
      lit_fits_head = 1'b1;
      lit_end_head = head.lit_len[5:0];
      lit_new_row_head = lit_position[4:0] == 5'd0 || lit_offset_end > 6'd32;
    end
  end

  // Plan: the head's match slice. An offset of 5 to 63 starts with a step of
  // the offset itself and doubles it as the repeated bytes build up.
  logic       near_copy;
  logic       far_copy;
  logic       zero_copy;
  logic       ring_copy;
  logic       pattern_copy;
  logic [5:0] step_now;
  logic [5:0] region_now;
  logic       step_open;
  logic [5:0] later_room;
  logic [5:0] later_cap;
  logic [5:0] copy_start;
  logic [5:0] copy_take;
  logic       copy_fits;
  logic [5:0] copy_end;
  logic       step_capped;
  logic       copy_end_full;
  logic       copy_leaves_room;

  assign near_copy = head.kind == KIND_NEAR && !head.short_offset && !head.pattern_offset;
  assign pattern_copy = head.pattern_offset;
  assign far_copy = head.kind == KIND_FAR;
  assign zero_copy = head.kind == KIND_ZERO;
  assign ring_copy = near_copy || far_copy;
  assign step_now = copy_started ? step : head.offset;
  assign region_now = copy_started ? region : head.offset;
  assign step_open = head.short_offset && !step_now[5];
  assign later_room = 6'd32 - {1'b0, fill};
  assign step_capped = step_open && step_now < later_room;
  assign later_cap = step_capped ? step_now : later_room;

  always_comb begin
    if (!copy_started) begin
      copy_start = {1'b0, head.match_first_start};
      copy_take = head.match_first_take;
      copy_fits = head.match_first_fits;
      copy_end = head.match_first_end;
    end else begin
      copy_start = {1'b0, fill};
      copy_fits = head.match_len <= {14'b0, later_cap};
      copy_take = copy_fits ? head.match_len[5:0] : later_cap;
      copy_end = copy_start + copy_take;
    end
  end

  // Whether the match slice ends the row, and whether it ends the match with
  // room left in the row, worked out beside the slice end rather than from
  // it. A later slice fills the row unless the step caps it or the match
  // ends short of the row's end.
  always_comb begin
    if (!copy_started) begin
      copy_end_full = head.match_first_end == 6'd32;
      copy_leaves_room = head.match_first_fits && head.match_first_end != 6'd32;
    end else if (step_capped) begin
      copy_end_full = 1'b0;
      copy_leaves_room = head.match_len <= {14'b0, step_now};
    end else begin
      copy_end_full = head.match_len >= {14'b0, later_room};
      copy_leaves_room = head.match_len < {14'b0, later_room};
    end
  end

  // Plan: source window and rows. A later slice of a ring copy starts at
  // byte 0 and holds the row it shares with the slice before, so it reads
  // at most one row.
  logic [9:0] low_row;
  logic [6:0] window;
  logic [5:0] copy_amount;
  logic       later_high;
  logic       read_low;
  logic       read_high;

  assign low_row = copy_started ? copy_low_row : head.near_low_row;
  assign window = copy_started ? copy_window : head.window;
  assign copy_amount = window[5:0];
  assign later_high = copy_amount[4:0] != 5'd0 && (head.match_len > 20'd32 || {1'b0, copy_amount[4:0]} + head.match_len[5:0] > 6'd32);
  assign read_low = copy_started ? copy_amount[4:0] == 5'd0 : head.read_low && !preread_done;
  assign read_high = copy_started ? later_high : head.read_high;

  // Plan: pattern phase. An offset of 1 to 4 copies every row from a pattern
  // window whose byte i is pattern byte i mod O, rotated by the phase
  // (32 r - s) mod O of row r of a match that starts at byte s.
  logic [1:0] start_phase;
  logic [1:0] phase_now;
  logic [1:0] phase_next;
  logic [1:0] phase;

  always_comb begin
    case (head.offset[2:0])
      3'd2: start_phase = {1'b0, head.match_first_start[0]};
      3'd3: start_phase = 2'((6'd33 - {1'b0, head.match_first_start}) % 6'd3);
      3'd4: start_phase = 2'd0 - head.match_first_start[1:0];
      default: start_phase = 2'd0;
    endcase
  end

  assign phase_now = copy_started ? phase : start_phase;

  always_comb begin
    if (head.offset[2:0] == 3'd3) begin
      case (phase_now)
        2'd0: phase_next = 2'd2;
        2'd1: phase_next = 2'd0;
        default: phase_next = 2'd1;
      endcase
    end else begin
      phase_next = phase_now;
    end
  end

  // Plan: far rows 0 and 1 are line 0, rows 2 and 3 line 1
  logic [1:0] low_index;
  logic [1:0] high_index;
  logic [1:0] low_way;
  logic [1:0] high_way;
  logic [5:0] low_address;
  logic [5:0] high_address;

  assign low_index = window[6:5];
  assign high_index = low_index + 2'd1;
  assign low_way = low_index[1] ? head.way1 : head.way0;
  assign high_way = high_index[1] ? head.way1 : head.way0;
  assign low_address = {low_index[1] ? head.set1 : head.set0, low_index[0]};
  assign high_address = {high_index[1] ? head.set1 : head.set0, high_index[0]};

  // Plan: which slices go this cycle
  logic go;
  logic preread_wait;
  logic copy_after_lit;
  logic next_lit_ready;
  logic lit_after_copy;
  logic lit_go;
  logic copy_go;
  logic preread_go;
  logic head_done;
  logic lit_from_next;

  // Slots for this row and the two rows still in the X and M stages,
  // counted as at least one, two or three free, which is shallower than a
  // sum of the flags
  logic x_slice;
  logic x_complete;
  logic m_complete;
  logic free_one;
  logic free_two;
  logic free_three;
  logic slots_ready;

  always_comb begin
    free_one = 1'b0;
    free_two = 1'b0;
    free_three = 1'b0;
    for (int i = 0; i < 8; i++) begin
      free_one = free_one | slot_free[i];
      for (int j = 0; j < 8; j++) begin
        if (j > i) begin
          free_two = free_two | (slot_free[i] & slot_free[j]);
        end
        for (int k = 0; k < 8; k++) begin
          if (j > i && k > j) begin
            free_three = free_three | (slot_free[i] & slot_free[j] & slot_free[k]);
          end
        end
      end
    end
  end

  always_comb begin
    case ({x_complete, m_complete})
      2'b00: slots_ready = free_one;
      2'b11: slots_ready = free_three;
      default: slots_ready = free_two;
    endcase
  end

  // The pattern is taken from the row registers in the X stage, so the
  // first slice of an offset of 1 to 4 waits while the slice before it is
  // still on its way to them.
  logic pattern_wait;
  logic copy_wait;

  // A line-cache row that a fill could not write in the cycle before takes
  // the macro port now: no slice goes and nothing is read.
  assign go = head_valid && slots_ready && !cache_hold;
  assign preread_wait = head.preread && !copy_started && !preread_done;
  assign pattern_wait = head.pattern_offset && !copy_started && (x_slice || x_complete);
  assign copy_wait = preread_wait || pattern_wait;
  assign copy_after_lit = head_match && lit_fits_head && lit_end_head != 6'd32 && !head.step_offset;
  assign next_lit_ready = !second.lit_first_new_row || lit_available;

  // The next descriptor's literals join the row only when a match follows
  // them, so that a row can end at a descriptor's end only in the cycle in
  // which that descriptor is the head.
  assign lit_after_copy = next_valid && !head.last && next_match && second.lit_len != '0 && copy_leaves_room && next_lit_ready;

  always_comb begin
    lit_go = 1'b0;
    copy_go = 1'b0;
    preread_go = 1'b0;
    head_done = 1'b0;
    lit_from_next = 1'b0;
    if (go && head_lit) begin
      lit_go = !lit_new_row_head || lit_available;
      copy_go = lit_go && copy_after_lit && !preread_wait;
      preread_go = lit_go && copy_after_lit && preread_wait;
      head_done = lit_go && lit_fits_head && (!head_match || (copy_go && copy_fits));
    end else if (go && head_match) begin
      copy_go = !copy_wait;
      preread_go = preread_wait;
      lit_go = !copy_wait && lit_after_copy;
      lit_from_next = lit_go;
      head_done = !copy_wait && copy_fits;
    end else if (go) begin
      head_done = 1'b1;
    end
  end

  // Plan: the literal slice, from the head or the next descriptor
  logic [5:0] lit_start;
  logic [5:0] lit_take;
  logic [5:0] lit_end;
  logic       lit_new_row;
  logic [5:0] lit_amount;

  assign lit_start = lit_from_next ? copy_end : {1'b0, fill};
  assign lit_take = lit_from_next ? second.lit_first_take : lit_take_head;
  assign lit_end = lit_from_next ? second.lit_first_end : lit_end_head;
  assign lit_new_row = lit_from_next ? second.lit_first_new_row : lit_new_row_head;
  assign lit_amount = lit_position[5:0] - lit_start;

  // Plan: row fill and frame end
  logic [5:0] slice_end;
  logic       slice_full;
  logic       close;
  logic       complete;

  always_comb begin
    if (lit_go && (lit_from_next || !copy_go)) begin
      slice_end = lit_end;
      slice_full = lit_end == 6'd32;
    end else if (copy_go) begin
      slice_end = copy_end;
      slice_full = copy_end_full;
    end else begin
      slice_end = {1'b0, fill};
      slice_full = 1'b0;
    end
  end

  assign close = head_done && head.last;
  assign complete = (lit_go || copy_go || close) && (slice_full || (close && slice_end != 6'd0));

  // A row that ends exactly where a descriptor ends, with no frame end, is
  // held back from the output until the next descriptor shows whether an
  // empty frame end follows it, which then sets its out_tlast.
  logic row_open;
  logic open_row;
  logic open_done;
  logic open_last;

  assign open_row = complete && head_done && !head.last && !lit_from_next;
  assign open_done = row_open && go && (head_lit || head_match || head.last);
  assign open_last = !head_lit && !head_match && head.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open <= 1'b0;
    end else if (open_row) begin
      row_open <= 1'b1;
    end else if (open_done) begin
      row_open <= 1'b0;
    end
  end
  assign pop = head_done;

  // Plan: literal position; a frame end drops the rest of the literal row
  logic [11:0] lit_after;
  logic [11:0] lit_rounded;

  assign lit_after = lit_go ? lit_position + {6'b0, lit_take} : lit_position;
  assign lit_rounded = lit_after[4:0] == 5'd0 ? lit_after : {lit_after[11:5] + 7'd1, 5'b00000};
  assign lit_read = lit_go && lit_new_row;

  // Plan: source row reads
  logic       load_low;
  logic       load_high;
  logic       even_load;
  logic       odd_load;
  logic [1:0] even_way;
  logic [1:0] odd_way;
  logic       low_odd;

  assign low_odd = copy_amount[5];
  assign load_low = ring_copy && read_low && (copy_go || preread_go);
  assign load_high = ring_copy && read_high && copy_go;
  assign even_load = low_odd ? load_high : load_low;
  assign odd_load = low_odd ? load_low : load_high;
  assign even_way = low_odd ? high_way : low_way;
  assign odd_way = low_odd ? low_way : high_way;

  assign near_read_even = near_copy && even_load;
  assign near_read_odd = near_copy && odd_load;
  assign near_even_row = low_odd ? low_row + 10'd1 : low_row;
  assign near_odd_row = low_odd ? low_row : low_row + 10'd1;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      cache_read[way] = far_copy && ((load_low && low_way == 2'(way)) || (load_high && high_way == 2'(way)));
      cache_address[6*way +: 6] = read_low && low_way == 2'(way) ? low_address : high_address;
    end
  end

  // Queue update
  entry_t     head_next;
  entry_t     second_next;
  entry_t     third_next;
  logic [1:0] queue_count_next;
  logic [1:0] push_index;

  // The literal lengths left after this cycle's slice are subtracted before
  // the plan decides which of them is taken.
  logic [19:0] head_lit_rest;
  logic [19:0] second_lit_rest;

  assign head_lit_rest = head.lit_len - {14'b0, lit_take_head};
  assign second_lit_rest = second.lit_len - {14'b0, second.lit_first_take};
  assign queue_count_next = queue_count - {1'b0, pop} + {1'b0, push};
  assign push_index = queue_count - {1'b0, pop};

  always_comb begin
    head_next = head;
    second_next = second;
    third_next = third;
    if (lit_go && !lit_from_next) begin
      head_next.lit_len = head_lit_rest;
    end
    if (copy_go) begin
      head_next.match_len = head.match_len - {14'b0, copy_take};
    end
    if (pop) begin
      head_next = second;
      second_next = third;
      if (lit_from_next) begin
        head_next.lit_len = second_lit_rest;
      end
    end
    if (push && push_index == 2'd0) begin
      head_next = incoming;
    end
    if (push && push_index == 2'd1) begin
      second_next = incoming;
    end
    if (push && push_index == 2'd2) begin
      third_next = incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      issue_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      issue_ready <= queue_count_next != 2'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
    second <= second_next;
    third <= third_next;
  end

  // Plan state update
  logic [5:0]  region_sum;
  logic [5:0]  region_next;

  assign region_sum = region_now + copy_take;
  assign region_next = region_sum < region_now ? 6'd63 : region_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
      row_high <= '0;
      row_carry <= 1'b0;
      fill <= '0;
      lit_position <= '0;
      frame_has_literals <= 1'b0;
      lit_started <= 1'b0;
      copy_started <= 1'b0;
      preread_done <= 1'b0;
    end else begin
      row_high <= row_high + {16'b0, row_carry};
      row_carry <= complete && row == 10'h3ff;
      if (load_position) begin
        row <= start_pos[14:5];
        row_high <= start_pos[31:15];
        fill <= '0;
      end else if (complete) begin
        row <= row + 10'd1;
        fill <= '0;
      end else if (close) begin
        fill <= '0;
      end else begin
        fill <= slice_end[4:0];
      end
      lit_position <= close ? lit_rounded : lit_after;
      if (close) begin
        frame_has_literals <= 1'b0;
      end else if (lit_go) begin
        frame_has_literals <= 1'b1;
      end
      if (pop) begin
        lit_started <= lit_from_next;
        copy_started <= 1'b0;
        preread_done <= 1'b0;
      end else begin
        if (lit_go) begin
          lit_started <= 1'b1;
        end
        if (copy_go) begin
          copy_started <= 1'b1;
        end
        if (preread_go) begin
          preread_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_go) begin
      copy_low_row <= low_row + 10'd1;
      copy_window <= window + 7'd32;
      region <= region_next;
      phase <= phase_next;
      if (step_open && region_next >= {step_now[4:0], 1'b0}) begin
        step <= {step_now[4:0], 1'b0};
      end else begin
        step <= step_now;
      end
    end
  end

  // The queue entry must agree with the plan state it was worked out for
  always_ff @(posedge clk) begin
    if (rst_n && lit_go && !lit_started && !lit_from_next) begin
      assert (head.lit_first_end - head.lit_first_take == {1'b0, fill});
    end
    if (rst_n && copy_go && !copy_started) begin
      assert (head.match_first_start == (head_lit ? lit_end_head[4:0] : fill));
    end
  end

  // Release of a far piece once its last slice has read its rows
  logic [2:0] far_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      far_count <= '0;
    end else begin
      release_valid <= pop && far_copy;
      far_count <= far_count + {2'b0, push && issue.kind == KIND_FAR} - {2'b0, release_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      release_pieces.entry0 <= head.entry0;
      release_pieces.entry1 <= head.entry1;
      release_pieces.two_lines <= head.two_lines;
    end
  end

  assign copy_far_busy = far_count != '0;

  // X stage control
  logic       x_close;
  logic       x_hold;
  logic       x_open_done;
  logic       x_open_last;
  logic [9:0] x_row;
  logic [4:0] x_fill;
  logic [5:0] x_slice_end;
  logic       x_lit_on;
  logic [5:0] x_lit_start;
  logic [5:0] x_lit_end;
  logic [5:0] x_lit_amount;
  logic       x_copy_on;
  logic [5:0] x_copy_start;
  logic [5:0] x_copy_end;
  logic [5:0] x_copy_amount;
  logic       x_copy_ring;
  logic       x_copy_low_back;
  logic       x_copy_high_current;
  logic       x_even_load;
  logic       x_even_near;
  logic [1:0] x_even_way;
  logic       x_odd_load;
  logic       x_odd_near;
  logic [1:0] x_odd_way;
  logic       x_lit_load;
  logic       x_lit_odd;
  logic       x_pattern_load;
  logic [4:0] x_pattern_start;
  logic [2:0] x_pattern_offset;
  logic       x_frame_check;
  logic [4:0] x_lit_end_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_slice <= 1'b0;
      x_complete <= 1'b0;
      x_close <= 1'b0;
      x_open_done <= 1'b0;
      x_even_load <= 1'b0;
      x_odd_load <= 1'b0;
      x_lit_load <= 1'b0;
      x_pattern_load <= 1'b0;
    end else begin
      x_slice <= lit_go || copy_go;
      x_complete <= complete;
      x_close <= close;
      x_open_done <= open_done;
      x_even_load <= even_load;
      x_odd_load <= odd_load;
      x_lit_load <= lit_read;
      x_pattern_load <= copy_go && pattern_copy && !copy_started;
    end
  end

  always_ff @(posedge clk) begin
    x_row <= row;
    x_hold <= open_row;
    x_open_last <= open_last;
    x_fill <= fill;
    x_slice_end <= slice_end;
    x_lit_on <= lit_go;
    x_lit_start <= lit_start;
    x_lit_end <= lit_end;
    x_lit_amount <= lit_amount;
    x_copy_on <= copy_go && !zero_copy;
    x_copy_start <= copy_start;
    x_copy_end <= copy_end;
    x_copy_ring <= ring_copy || pattern_copy;
    if (ring_copy) begin
      x_copy_amount <= copy_amount;
    end else if (pattern_copy) begin
      x_copy_amount <= {4'b0000, phase_now};
    end else begin
      x_copy_amount <= {1'b0, 5'(6'd0 - step_now)};
    end
    x_copy_low_back <= step_now > 6'd32;
    x_copy_high_current <= !step_now[5];
    x_even_near <= near_copy;
    x_even_way <= even_way;
    x_odd_near <= near_copy;
    x_odd_way <= odd_way;
    x_lit_odd <= lit_position[4:0] == 5'd0 ? lit_position[5] : !lit_position[5];
    x_frame_check <= frame_has_literals || lit_go;
    x_lit_end_byte <= lit_after[4:0];
    x_pattern_start <= copy_start[4:0];
    x_pattern_offset <= head.offset[2:0];
  end

  // X stage: pattern window of an offset of 1 to 4, from the four bytes
  // before the match start in the row registers. The rotate amount is below
  // 4, so only the window's first 35 bytes are ever read.
  logic [255:0] current;
  logic [255:0] previous;
  logic [279:0] tail_window;
  logic [31:0]  pattern_tail;
  logic [279:0] pattern_window;

  assign tail_window = {current[247:0], previous[255:224]};
  assign pattern_tail = 32'(tail_window >> {x_pattern_start, 3'b000});

  always_comb begin
    for (int i = 0; i < 35; i++) begin
      case (x_pattern_offset)
        3'd1: pattern_window[8*i +: 8] = pattern_tail[8*3 +: 8];
        3'd2: pattern_window[8*i +: 8] = pattern_tail[8*(2 + i % 2) +: 8];
        3'd3: pattern_window[8*i +: 8] = pattern_tail[8*(1 + i % 3) +: 8];
        default: pattern_window[8*i +: 8] = pattern_tail[8*(i % 4) +: 8];
      endcase
    end
  end

  // X stage: source rows by parity, literal rows by parity
  logic [255:0] source_even;
  logic [255:0] source_odd;
  logic [255:0] lit_even;
  logic [255:0] lit_odd;

  always_ff @(posedge clk) begin
    if (x_pattern_load) begin
      source_even <= pattern_window[255:0];
      source_odd[23:0] <= pattern_window[279:256];
    end
    if (x_even_load) begin
      source_even <= x_even_near ? near_even_data : cache_data[256*x_even_way +: 256];
    end
    if (x_odd_load) begin
      source_odd <= x_odd_near ? near_odd_data : cache_data[256*x_odd_way +: 256];
    end
    if (x_lit_load && !x_lit_odd) begin
      lit_even <= lit_data;
    end
    if (x_lit_load && x_lit_odd) begin
      lit_odd <= lit_data;
    end
  end

  // X stage: literal count check. A frame's literals must end exactly at the
  // last valid byte of the first marked row that it reads.
  logic       frame_last_seen;
  logic [5:0] frame_last_count;
  logic       last_seen_now;
  logic [5:0] last_count_now;
  logic [5:0] lit_end_count;
  logic       lit_overrun;
  logic       lit_mismatch;

  assign last_seen_now = x_lit_load ? lit_last : frame_last_seen;
  assign last_count_now = !x_lit_load ? frame_last_count : (lit_short ? {1'b0, lit_data[252:248]} : 6'd32);
  assign lit_end_count = x_lit_end_byte == 5'd0 ? 6'd32 : {1'b0, x_lit_end_byte};
  assign lit_overrun = x_lit_load && frame_last_seen;
  assign lit_mismatch = x_close && x_frame_check && (!last_seen_now || last_count_now != lit_end_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_last_seen <= 1'b0;
      frame_last_count <= 6'd32;
      error_literal <= 1'b0;
    end else begin
      error_literal <= lit_overrun || lit_mismatch;
      if (x_close) begin
        frame_last_seen <= 1'b0;
      end else if (x_lit_load) begin
        frame_last_seen <= lit_last;
        frame_last_count <= last_count_now;
      end
    end
  end

  // M stage control
  logic        m_slice;
  logic        m_close;
  logic        m_hold;
  logic        m_open_done;
  logic        m_open_last;
  logic [9:0]  m_row;
  logic [5:0]  m_count;
  logic [31:0] m_keep_mask;
  logic [31:0] m_lit_mask;
  logic [31:0] m_copy_mask;
  logic [5:0]  m_lit_amount;
  logic [4:0]  m_copy_amount;
  logic [3:0]  m_low_select;
  logic [3:0]  m_high_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_slice <= 1'b0;
      m_complete <= 1'b0;
      m_open_done <= 1'b0;
    end else begin
      m_slice <= x_slice;
      m_complete <= x_complete;
      m_open_done <= x_open_done;
    end
  end

  always_ff @(posedge clk) begin
    m_close <= x_close;
    m_hold <= x_hold;
    m_open_last <= x_open_last;
    m_row <= x_row;
    m_count <= x_slice_end;
    m_keep_mask <= below({1'b0, x_fill});
    m_lit_mask <= x_lit_on ? below(x_lit_end) & ~below(x_lit_start) : '0;
    m_copy_mask <= x_copy_on ? below(x_copy_end) & ~below(x_copy_start) : '0;
    m_lit_amount <= x_lit_amount;
    m_copy_amount <= x_copy_amount[4:0];
    m_low_select[0] <= x_copy_ring && !x_copy_amount[5];
    m_low_select[1] <= x_copy_ring && x_copy_amount[5];
    m_low_select[2] <= !x_copy_ring && !x_copy_low_back;
    m_low_select[3] <= !x_copy_ring && x_copy_low_back;
    m_high_select[0] <= x_copy_ring && x_copy_amount[5];
    m_high_select[1] <= x_copy_ring && !x_copy_amount[5];
    m_high_select[2] <= !x_copy_ring && !x_copy_high_current;
    m_high_select[3] <= !x_copy_ring && x_copy_high_current;
  end

  // M stage: the row being built and the two rows finished before it.
  // Offsets of 5 to 63 read them through the rotator in a one-cycle loop.
  logic [255:0] previous_back;
  logic [255:0] lit_low;
  logic [255:0] lit_high;
  logic [255:0] copy_low;
  logic [255:0] copy_high;
  logic [255:0] lit_bytes;
  logic [255:0] copy_bytes;
  logic [255:0] merged;

  // The copy window's two rows are picked by one-hot selects from flops, one
  // gate level ahead of the rotator, because the loop through current is one
  // of the two paths that set the clock.
  always_comb begin
    lit_low = m_lit_amount[5] ? lit_odd : lit_even;
    lit_high = m_lit_amount[5] ? lit_even : lit_odd;
    copy_low = (source_even & {256{m_low_select[0]}}) | (source_odd & {256{m_low_select[1]}}) | (previous & {256{m_low_select[2]}}) | (previous_back & {256{m_low_select[3]}});
    copy_high = (source_even & {256{m_high_select[0]}}) | (source_odd & {256{m_high_select[1]}}) | (previous & {256{m_high_select[2]}}) | (current & {256{m_high_select[3]}});
  end

  assign lit_bytes = rotate({lit_high, lit_low}, m_lit_amount[4:0]);
  assign copy_bytes = rotate({copy_high, copy_low}, m_copy_amount);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (m_keep_mask[i]) begin
        merged[8*i +: 8] = current[8*i +: 8];
      end else if (m_lit_mask[i]) begin
        merged[8*i +: 8] = lit_bytes[8*i +: 8];
      end else if (m_copy_mask[i]) begin
        merged[8*i +: 8] = copy_bytes[8*i +: 8];
      end else begin
        merged[8*i +: 8] = 8'h00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (m_slice) begin
      current <= merged;
    end
    if (m_complete) begin
      previous <= merged;
      previous_back <= previous;
    end
  end

  assign row_valid = m_complete;
  assign row_number = m_row;
  assign row_data = merged;
  assign row_count = m_count;
  assign row_last = m_close;
  assign row_hold = m_hold;
  assign held_done = m_open_done;
  assign held_last = m_open_last;

  // status
  // A row that a frame close finishes alone is in the X and M stages with
  // no slice, so x_complete and m_complete count as well.
  assign copy_idle = !head_valid && !x_slice && !m_slice && !x_complete && !m_complete && !x_open_done && !m_open_done && far_count == '0 && !release_valid && near_drained;
  assign busy = head_valid || x_slice || m_slice || x_complete || m_complete || fill != '0 || far_count != '0;

endmodule
