// Offset scan. Sequences wait in a two-entry input buffer and leave it as
// steps: one step for a sequence without a far match, and one for each line of
// each far piece, a piece being up to 64 source bytes. A far step looks up its
// line in three stages (S1 source line and tag read, S2 tag compare and table
// search, S3 table update), and the step that completes a descriptor hands it
// to the ROB in S3. The scan keeps the stream position and runs the drain that
// empties the line cache on a flush, a restart or a 2 GiB crossing.
module fhc_scan
  import fhc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // sequences
  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [71:0]  seq_data,
  input  logic         seq_last,

  // configuration, flush and restart
  input  logic [4:0]   window_log2,
  input  logic [31:5]  start_pos,
  input  logic         flush_request,
  input  logic         restart_request,
  output logic         load_config,
  output logic         load_position,
  output logic         flushing,
  input  logic         copy_idle,

  // writer commit position, by rows, and whether it is still the old stream's
  input  logic [31:5]  commit_row,
  input  logic         commit_stale,

  // tags
  output logic         lookup_read,
  output logic [4:0]   lookup_set,
  output logic         compare_valid,
  output logic [20:0]  compare_tag,
  input  logic         tag_hit,
  input  logic [1:0]   tag_hit_way,
  output logic         tags_clear,

  // line table
  input  logic         tag_port_busy,
  output logic         scan_wants_port,
  input  logic         table_room,
  input  logic         queue_room,
  input  logic         table_idle,
  output logic         search_valid,
  output logic [25:0]  search_line,
  input  logic         found,
  input  logic [6:0]   found_entry,
  input  logic         found_hold,
  input  logic [1:0]   found_way,
  input  logic         found_freed,
  input  logic [6:0]   pick_entry,
  output logic         update_valid,
  output logic [6:0]   update_entry,
  output logic         update_allocate,
  output logic         update_hold,
  output logic [1:0]   update_way,
  output logic [25:0]  update_line,
  output logic         update_completes,

  // descriptors to the ROB
  output logic         descriptor_valid,
  output cmd_t         descriptor,
  output logic         descriptor_ready,
  input  logic         rob_room,
  input  logic         rob_empty,

  // events
  output logic         event_sequence,
  output logic         event_lookup,
  output logic         error_offset,
  output logic         busy
);

  typedef struct packed {
    logic        last;
    logic [31:0] offset;
    logic [19:0] match_len;
    logic [19:0] lit_len;
  } sequence_t;

  typedef struct packed {
    logic        lookup;
    logic        line1;
    logic        completes;
    logic [25:0] line;
    cmd_t        cmd;
  } step_t;

  // input buffer
  sequence_t   buffer_q [2];
  logic        buffer_write_q;
  logic        buffer_read_q;
  logic [1:0]  buffer_count_q;
  logic [1:0]  buffer_count_next;
  logic        push;
  logic        pop;
  sequence_t   head;
  logic        head_valid;

  // S1 state of the sequence at the head of the buffer
  logic [31:0] position_q;
  logic        epoch_q;
  logic        started_q;
  logic        second_line_q;
  logic        later_piece_q;
  logic [25:0] line_q;
  logic [5:0]  line_offset_q;
  logic [19:0] remaining_q;
  logic        offset_invalid_q;

  logic [31:0] window_size;
  logic [31:0] source;
  logic [31:0] end_position;
  logic        round_pending_q;
  logic        no_match;
  logic        zero_offset;
  logic        near;
  logic        far;
  logic        above_window;
  logic        crossing;
  logic        crossing_possible;
  logic        crossing_wait;
  logic        check_done_q;
  logic        crossing_q;
  logic [25:0] step_line;
  logic [5:0]  step_line_offset;
  logic [19:0] step_remaining;
  logic [6:0]  piece_len;
  logic        two_lines;
  logic        line1;
  logic        completes;
  logic        sequence_done;
  step_t       step;
  logic        emit;

  // S2 and S3
  logic        s2_valid_q;
  step_t       s2_q;
  logic        s3_valid_q;
  step_t       s3_q;
  logic        same_line_q;
  logic        s3_lookup;
  logic [6:0]  entry;
  logic        entry_ready;
  logic [1:0]  entry_way;
  logic        allocate;
  logic [6:0]  previous_entry_q;
  logic        previous_ready_q;
  logic [1:0]  previous_way_q;
  logic [6:0]  pending_entry0_q;
  logic        pending_ready0_q;
  logic [1:0]  pending_way0_q;
  logic [4:0]  pending_set0_q;

  // frames, drain and events
  logic        flush_pending_q;
  logic        restart_pending_q;
  logic        flush_pending_next;
  logic        quiet;
  logic        quiet_q;
  logic        crossing_clear;
  logic        flush_clear;
  logic        drain_done;
  logic        writer_done_q;
  logic        writer_at_end;
  logic        position_moves;
  logic        clear;
  logic        sequence_event_q;
  logic        offset_error_q;

  // input buffer, written straight from the port
  assign push = seq_valid && seq_ready;
  assign head = buffer_q[buffer_read_q];
  assign head_valid = buffer_count_q != '0;
  assign buffer_count_next = buffer_count_q + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_q[buffer_write_q] <= {seq_last, seq_data[71:40], seq_data[39:20], seq_data[19:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_q <= 1'b0;
      buffer_read_q <= 1'b0;
      buffer_count_q <= '0;
      seq_ready <= 1'b0;
      sequence_event_q <= 1'b0;
    end else begin
      buffer_write_q <= buffer_write_q ^ push;
      buffer_read_q <= buffer_read_q ^ pop;
      buffer_count_q <= buffer_count_next;
      seq_ready <= buffer_count_next != 2'd2 && !flush_pending_next;
      sequence_event_q <= push;
    end
  end

  // S1: source line of the first step, position after the sequence. After
  // a frame's last sequence the position is rounded up to a row in the next
  // cycle, in which S1 starts no new sequence.
  assign window_size = 32'd1 << window_log2;
  assign source = position_q + 32'(head.lit_len) - head.offset;
  assign end_position = position_q + 32'(head.lit_len) + 32'(head.match_len);

  assign no_match = head.match_len == '0;
  assign zero_offset = head.offset == '0 || offset_invalid_q;
  assign near = head.offset <= 32'(NEAR_LIMIT);
  assign far = !no_match && !zero_offset && !near;

  // A sequence adds less than 2 MiB, so it can cross a multiple of 2 GiB only
  // from the last 2 MiB below one. There the check takes one registered cycle
  // before the first step, which keeps the 32-bit add off the emit decision.
  assign crossing_possible = position_q[30:21] == '1 || position_q[31] != epoch_q;
  assign crossing = check_done_q && crossing_q;
  assign crossing_wait = crossing_possible && !started_q && !(check_done_q && !crossing_q);

  // An offset beyond the window is a corrupt input. Its match becomes zeros
  // like one with offset 0, so it reads no line and waits for no commit. The
  // 32-bit compare gets a cycle of its own, which the sequence spends in S1.
  assign above_window = head_valid && far && !started_q && !offset_invalid_q && head.offset > window_size;

  // S1: line, piece and descriptor fields of the next step
  always_comb begin
    if (started_q) begin
      step_line = line_q;
      step_line_offset = line_offset_q;
      step_remaining = remaining_q;
    end else begin
      step_line = source[31:6];
      step_line_offset = source[5:0];
      step_remaining = head.match_len;
    end
    piece_len = step_remaining > 20'd64 ? 7'd64 : step_remaining[6:0];
    two_lines = 7'(step_line_offset) + piece_len > 7'd64;
    line1 = second_line_q;
    completes = line1 || !two_lines;
    sequence_done = !far || (completes && step_remaining <= 20'd64);

    step = '0;
    step.lookup = far;
    step.line1 = line1;
    step.completes = !far || completes;
    step.line = step_line;
    step.cmd.lit_len = later_piece_q ? '0 : head.lit_len;
    step.cmd.last = head.last && sequence_done;
    if (far) begin
      step.cmd.kind = KIND_FAR;
      step.cmd.match_len = 20'(piece_len);
      step.cmd.line_offset = step_line_offset;
      step.cmd.two_lines = two_lines;
    end else if (no_match) begin
      step.cmd.kind = KIND_NONE;
    end else if (zero_offset) begin
      step.cmd.kind = KIND_ZERO;
      step.cmd.match_len = head.match_len;
    end else begin
      step.cmd.kind = KIND_NEAR;
      step.cmd.match_len = head.match_len;
      step.cmd.offset = head.offset[14:0];
    end
  end

  assign emit = head_valid && rob_room && !(round_pending_q && !started_q) && !crossing_wait && !above_window && (!far || (!tag_port_busy && table_room && queue_room));
  assign pop = emit && sequence_done;

  // The tag read does not wait for the emit decision, which keeps the 32-bit
  // adds off the macro enable. A read that no step uses is harmless.
  assign lookup_read = head_valid && far && !tag_port_busy;
  assign lookup_set = step_line[4:0];

  // registered, so that it reaches the fill's tag port choice from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_wants_port <= 1'b0;
    end else begin
      scan_wants_port <= head_valid && far && rob_room && table_room && queue_room;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= '0;
      epoch_q <= 1'b0;
      started_q <= 1'b0;
      second_line_q <= 1'b0;
      later_piece_q <= 1'b0;
      offset_invalid_q <= 1'b0;
      check_done_q <= 1'b0;
      crossing_q <= 1'b0;
      round_pending_q <= 1'b0;
    end else begin
      round_pending_q <= emit && !started_q && head.last;
      if (pop || clear) begin
        check_done_q <= 1'b0;
      end else if (head_valid && !started_q && crossing_possible) begin
        check_done_q <= 1'b1;
        crossing_q <= end_position[31] != epoch_q;
      end

      if (flush_clear && restart_pending_q) begin
        position_q <= {start_pos, 5'd0};
        epoch_q <= start_pos[31];
      end else if (crossing_clear) begin
        epoch_q <= !epoch_q;
      end else if (round_pending_q) begin
        position_q <= position_q[4:0] == '0 ? position_q : {position_q[31:5] + 27'd1, 5'd0};
      end else if (emit && !started_q) begin
        position_q <= end_position;
      end

      if (above_window) begin
        offset_invalid_q <= 1'b1;
      end else if (pop) begin
        offset_invalid_q <= 1'b0;
      end

      if (pop) begin
        started_q <= 1'b0;
        second_line_q <= 1'b0;
        later_piece_q <= 1'b0;
      end else if (emit) begin
        started_q <= 1'b1;
        second_line_q <= two_lines && !line1;
        later_piece_q <= later_piece_q || line1 || !two_lines;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit && !pop) begin
      line_offset_q <= step_line_offset;
      if (two_lines && !line1) begin
        line_q <= step_line + 26'd1;
        remaining_q <= step_remaining;
      end else if (line1) begin
        remaining_q <= step_remaining - 20'(piece_len);
      end else begin
        line_q <= step_line + 26'd1;
        remaining_q <= step_remaining - 20'(piece_len);
      end
    end
  end

  // S2: tag compare and table search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      same_line_q <= 1'b0;
    end else begin
      s2_valid_q <= emit;
      s3_valid_q <= s2_valid_q;
      same_line_q <= s2_valid_q && s2_q.lookup && s3_lookup && s2_q.line == s3_q.line;
    end
  end

  always_ff @(posedge clk) begin
    s2_q <= step;
    s3_q <= s2_q;
  end

  assign compare_valid = s2_valid_q && s2_q.lookup;
  assign compare_tag = s2_q.line[25:5];
  assign search_valid = compare_valid;
  assign search_line = s2_q.line;

  // S3: entry of the line. The step just ahead gives its entry to the same
  // line. An entry found in S2 but freed in that cycle still has its line
  // resident and unpinned, so the tag compare hit and a new entry is taken.
  assign s3_lookup = s3_valid_q && s3_q.lookup;

  always_comb begin
    allocate = 1'b0;
    entry = found_entry;
    entry_ready = found_hold;
    entry_way = found_way;
    if (same_line_q) begin
      entry = previous_entry_q;
      entry_ready = previous_ready_q;
      entry_way = previous_way_q;
    end else if (!found || found_freed) begin
      allocate = 1'b1;
      entry = pick_entry;
      entry_ready = tag_hit;
      entry_way = tag_hit_way;
    end
  end

  assign update_valid = s3_lookup;
  assign update_entry = entry;
  assign update_allocate = allocate;
  assign update_hold = tag_hit;
  assign update_way = entry_way;
  assign update_line = s3_q.line;
  assign update_completes = s3_q.completes;
  assign event_lookup = s3_lookup;

  always_ff @(posedge clk) begin
    if (s3_lookup) begin
      previous_entry_q <= entry;
      previous_ready_q <= entry_ready;
      previous_way_q <= entry_way;
    end
    if (s3_lookup && !s3_q.completes) begin
      pending_entry0_q <= entry;
      pending_way0_q <= entry_way;
      pending_set0_q <= s3_q.line[4:0];
    end
  end

  // The first line's readiness holds for one cycle only: a second step that
  // waits longer could otherwise issue from S3 on a way that a steal took
  // meanwhile, so it goes to the ROB, which reads the table at issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_ready0_q <= 1'b0;
    end else begin
      pending_ready0_q <= s3_lookup && !s3_q.completes && entry_ready;
    end
  end

  // S3: descriptor to the ROB
  always_comb begin
    descriptor = s3_q.cmd;
    descriptor_ready = 1'b1;
    if (s3_q.lookup && s3_q.line1) begin
      descriptor.entry0 = pending_entry0_q;
      descriptor.way0 = pending_way0_q;
      descriptor.set0 = pending_set0_q;
      descriptor.entry1 = entry;
      descriptor.way1 = entry_way;
      descriptor_ready = pending_ready0_q && entry_ready;
    end else if (s3_q.lookup) begin
      descriptor.entry0 = entry;
      descriptor.way0 = entry_way;
      descriptor.set0 = s3_q.line[4:0];
      descriptor.entry1 = entry;
      descriptor.way1 = entry_way;
      descriptor_ready = entry_ready;
    end
  end

  assign descriptor_valid = s3_valid_q && s3_q.completes;

  // Drain. The cache is cleared once nothing is left in the scan, the ROB,
  // the copy unit or the line table for two cycles in a row; the second cycle
  // covers a copy unit that reports a command one cycle after taking it.
  assign quiet = !s2_valid_q && !s3_valid_q && !started_q && rob_empty && copy_idle && table_idle;
  assign crossing_clear = head_valid && crossing && quiet && quiet_q;
  assign drain_done = flush_pending_q && !head_valid && quiet && quiet_q;

  // A restart also waits until the writer has shown the position after the
  // last beat (writer_done_q). The flag is kept until the position moves, so
  // a restart with no beat since the last one ends at once, whatever the
  // writer shows. A stale commit position is never taken for the end.
  assign writer_at_end = !commit_stale && commit_row == position_q[31:5];
  assign flush_clear = drain_done && (!restart_pending_q || writer_done_q);
  assign position_moves = !(flush_clear && restart_pending_q) && !crossing_clear
                          && ((round_pending_q && position_q[4:0] != '0)
                              || (emit && !started_q && (head.lit_len != '0 || head.match_len != '0)));
  assign clear = crossing_clear || flush_clear;
  assign flush_pending_next = (flush_pending_q && !flush_clear) || flush_request || restart_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= 1'b0;
      writer_done_q <= 1'b0;
      flush_pending_q <= 1'b0;
      restart_pending_q <= 1'b0;
      offset_error_q <= 1'b0;
    end else begin
      quiet_q <= quiet;
      writer_done_q <= !position_moves && (writer_done_q || writer_at_end);
      flush_pending_q <= flush_pending_next;
      restart_pending_q <= (restart_pending_q && !flush_clear) || restart_request;
      offset_error_q <= emit && !started_q && !no_match && zero_offset;
    end
  end

  // a crossing clears the cache and leaves the configuration alone
  assign tags_clear = clear;
  assign load_config = flush_clear;
  assign load_position = flush_clear && restart_pending_q;
  assign flushing = flush_pending_q;
  assign event_sequence = sequence_event_q;
  assign error_offset = offset_error_q;
  assign busy = head_valid || s2_valid_q || s3_valid_q || !rob_empty || !table_idle;

  // invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(s3_lookup && !same_line_q && found_freed) || tag_hit);
      assert (!push || buffer_count_q != 2'd2);
      assert (!load_position || copy_idle);
    end
  end

endmodule
