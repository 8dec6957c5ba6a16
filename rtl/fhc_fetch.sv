// Line table, fetch queue, AXI4 read master and line fill. Every line that a
// descriptor still needs has one table entry, whose index is the ARID of its
// read. Missing lines wait in the fetch queue until the writer has committed
// them, and a returning line gets a way in its set when its tag word is
// rewritten, or is dropped and read again later when its set is pinned full.
module fhc_fetch
  import fhc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // configuration and writer commit position
  input  logic [39:15] base,
  input  logic [4:0]   window_log2,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  wr_commit_pos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         restart_load,
  input  logic [31:5]  start_pos,
  output logic [31:5]  commit_row,
  output logic         commit_stale,

  // AXI4 read master
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [6:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [6:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // table search in scan stage S2, result in S3
  input  logic         search_valid,
  input  logic [25:0]  search_line,
  output logic         found,
  output logic [6:0]   found_entry,
  output logic         found_hold,
  output logic [1:0]   found_way,
  output logic         found_freed,
  output logic [6:0]   pick_entry,

  // table update from scan stage S3
  input  logic         scan_hit,
  input  logic [1:0]   scan_hit_way,
  input  logic         update_valid,
  input  logic [6:0]   update_entry,
  input  logic         update_allocate,
  input  logic         update_hold,
  input  logic [1:0]   update_way,
  input  logic [25:0]  update_line,
  input  logic         update_completes,

  // scan credits and status
  output logic         table_room,
  output logic         queue_room,
  output logic         table_idle,
  output logic         tag_port_busy,
  input  logic         scan_wants_port,

  // ROB head lines
  input  logic         head_far,
  input  logic [6:0]   head_entry0,
  input  logic [6:0]   head_entry1,
  input  logic         head_two_lines,
  output logic         head_hold0,
  output logic         head_hold1,
  output logic [1:0]   head_way0,
  output logic [1:0]   head_way1,
  output logic [4:0]   head_set0,

  // release from the copy unit
  input  logic         release_valid,
  input  release_t     release_pieces,
  input  logic         copy_far_busy,

  // tag read-modify-write
  output logic         tag_fill_read,
  output logic [4:0]   tag_fill_read_set,
  output logic         tag_fill_modify,
  output logic         tag_fill_write,
  output logic [4:0]   tag_fill_write_set,
  output logic [1:0]   tag_fill_write_way,
  output logic [20:0]  tag_fill_write_tag,
  input  logic [3:0]   tag_fill_set_valid,

  // line fill into the data path
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [1:0]   fill_way,
  output logic [4:0]   fill_set,
  output logic [511:0] fill_data,
  input  logic         fill_done,

  // events
  output logic         event_fetch,
  output logic         event_commit_wait,
  output logic         error_read
);

  localparam int ENTRIES = 128;
  localparam int NUMBER_BITS = 8;
  localparam int QUEUE_DEPTH = 32;
  localparam int DONE_DEPTH = 4;

  typedef enum logic [2:0] {
    ENTRY_FREE   = 3'd0,
    ENTRY_WAIT   = 3'd1,
    ENTRY_FLIGHT = 3'd2,
    ENTRY_FILL   = 3'd3,
    ENTRY_HOLD   = 3'd4,
    ENTRY_LOST   = 3'd5
  } entry_state_t;

  typedef enum logic [2:0] {
    SLOT_EMPTY = 3'd0,
    SLOT_FRESH = 3'd1,
    SLOT_NEW   = 3'd2,
    SLOT_BUSY  = 3'd3,
    SLOT_READY = 3'd4
  } slot_state_t;

  // lowest set bit of a 128-bit vector, searched in groups of eight
  function automatic logic [6:0] lowest(logic [ENTRIES-1:0] vector);
    logic [15:0] group_any;
    logic [3:0]  group;
    logic [7:0]  members;
    logic [2:0]  member;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = vector[8*g +: 8] != '0;
    end
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    members = vector[8*group +: 8];
    member = '0;
    for (int m = 7; m >= 0; m--) begin
      if (members[m]) begin
        member = 3'(m);
      end
    end
    return {group, member};
  endfunction

  // one-hot select of an entry, predecoded in groups of eight
  function automatic logic [ENTRIES-1:0] decode(logic [6:0] index);
    logic [15:0]        group;
    logic [7:0]         member;
    logic [ENTRIES-1:0] select;
    group = 16'd1 << index[6:3];
    member = 8'd1 << index[2:0];
    for (int e = 0; e < ENTRIES; e++) begin
      select[e] = group[e / 8] && member[e % 8];
    end
    return select;
  endfunction

  // index of a one-hot 128-bit vector
  function automatic logic [6:0] encode(logic [ENTRIES-1:0] vector);
    logic [6:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (vector[e]) begin
        index = index | 7'(e);
      end
    end
    return index;
  endfunction

  // first set bit at or after a starting way, wrapping
  function automatic logic [1:0] rotate_pick(logic [3:0] ways, logic [1:0] start);
    logic [1:0] pick;
    logic [1:0] way;
    pick = start;
    for (int step = 3; step >= 0; step--) begin
      way = start + 2'(step);
      if (ways[way]) begin
        pick = way;
      end
    end
    return pick;
  endfunction

  // table
  entry_state_t [ENTRIES-1:0]          state_q;
  entry_state_t [ENTRIES-1:0]          state_next;
  logic [ENTRIES-1:0][20:0]            tag_q;
  logic [ENTRIES-1:0][4:0]             set_q;
  logic [ENTRIES-1:0][1:0]             way_q;
  logic [ENTRIES-1:0][NUMBER_BITS-1:0] youngest_q;
  logic [NUMBER_BITS-1:0]  reference_number_q;
  logic [NUMBER_BITS-1:0]  release_number_q;
  logic [ENTRIES-1:0]      allocate_select;
  logic [7:0]              free_count_q;
  logic [7:0]              free_count_next;

  logic [ENTRIES-1:0]      free_vector;
  logic [ENTRIES-1:0]      hold_vector;
  logic [ENTRIES-1:0]      lost_vector;
  logic [ENTRIES-1:0]      flight_vector;
  logic [ENTRIES-1:0]      youngest_released;
  logic [ENTRIES-1:0]      match_vector;
  logic [ENTRIES-1:0]      update_select;
  logic [ENTRIES-1:0]      release_select;
  logic [ENTRIES-1:0]      send_select;
  logic [ENTRIES-1:0]      fill_select;
  logic [ENTRIES-1:0]      done_select;
  logic [ENTRIES-1:0]      victim_select;
  logic [ENTRIES-1:0]      freed;
  logic [ENTRIES-1:0]      pick_mask;
  logic [ENTRIES-1:0]      wait_vector;
  logic [1:0]              match_way;

  // one-hot read selects and the table fields by bit, so that each read is
  // an AND-OR tree behind one shared decoder
  logic [ENTRIES-1:0]      way_plane [2];
  logic [ENTRIES-1:0]      set_plane [5];
  logic [ENTRIES-1:0]      tag_plane [21];
  logic [ENTRIES-1:0]      head0_select;
  logic [ENTRIES-1:0]      head1_select;
  logic [ENTRIES-1:0]      release0_select;
  logic [ENTRIES-1:0]      release1_select;
  logic [ENTRIES-1:0]      candidate_select;
  logic [ENTRIES-1:0]      line_read_select;
  logic [ENTRIES-1:0]      fresh_select;
  logic [ENTRIES-1:0]      start_select;
  logic                    head_lost0;
  logic                    head_lost1;
  logic                    candidate_lost_now;
  logic [1:0]              freed_number;
  logic                    release_frees0;
  logic                    release_frees1;
  logic                    table_allocate;
  logic                    free_at_least1;
  logic                    free_at_least2;
  logic                    free_at_least3;
  logic                    free_at_least4;
  logic                    table_room_next;

  // port registers
  logic                    arvalid_q;
  logic [39:0]             araddr_q;
  logic [6:0]              arid_q;
  logic                    rready_q;
  logic                    read_error_q;
  logic                    stray_error_q;
  logic                    fetch_event_q;

  // fetch queue and read candidate
  logic [6:0]              queue_q [QUEUE_DEPTH];
  logic [6:0]              queue_first_q;
  logic [4:0]              queue_write_q;
  logic [4:0]              queue_read_q;
  logic [5:0]              queue_count_q;
  logic [5:0]              queue_count_next;
  logic                    queue_push;
  logic                    queue_pop;

  logic                    lost_want_q;
  logic [6:0]              lost_entry_q;
  logic                    candidate_valid_q;
  logic [6:0]              candidate_entry_q;
  logic [25:0]             candidate_line_q;
  logic                    candidate_lost_q;
  logic                    want_valid;
  logic [6:0]              want_entry;
  logic                    want_lost;
  logic                    background_q;
  logic [6:0]              background_entry_q;
  logic                    candidate_load;
  logic                    candidate_send;
  logic [25:0]             line_distance;
  logic                    committed;
  logic [31:5]             commit_q;
  logic                    commit_stale_q;
  logic                    commit_stale_next;
  logic                    commit_moving;
  logic [31:6]             commit_line_q;
  logic [31:0]             candidate_position;
  logic [39:0]             candidate_address;

  // table read port, shared by the fill and the read candidate
  logic [6:0]              line_read_index;
  logic [25:0]             line_read;

  // response slots
  slot_state_t [1:0]       slot_state_q;
  logic [1:0][511:0]       slot_data_q;
  logic [1:0][6:0]         slot_id_q;
  logic [1:0][1:0]         slot_way_q;
  logic [1:0][4:0]         slot_set_q;
  logic [1:0]              slot_stray_q;
  logic                    fresh_outstanding;
  logic                    older_q;
  logic [1:0]              occupied;
  logic [1:0]              occupied_after;
  logic                    capture;
  logic                    capture_slot;
  logic [1:0]              slot_free;

  // way choice for the slot being filled
  logic                    choose_phase_q;
  logic                    yield_q;
  logic                    choose_slot_q;
  logic [6:0]              choose_entry_q;
  logic [25:0]             choose_line_q;
  logic                    choose_flight_q;
  logic                    retry_wait_q;
  logic [1:0]              pointer_q;
  logic                    start_read;
  logic                    start_slot;
  logic [1:0]              new_slots;
  logic [1:0]              fresh_slots;
  logic                    fresh_slot;
  logic [4:0]              start_set;
  logic [ENTRIES-1:0]      set_match;
  logic [ENTRIES-1:0]      held_match_q;
  logic [3:0]              pinned;
  logic [3:0]              held;
  logic [3:0]              pinned_q;
  logic [3:0]              held_q;
  logic [3:0]              start_scan_pins;
  logic [3:0]              stealable;
  logic [3:0]              unpinned;
  logic [3:0]              invalid;
  logic [3:0]              scan_pins;
  logic                    head_needs;
  logic                    choose_write;
  logic                    choose_drop;
  logic                    choose_steal;
  logic                    choose_retry;
  logic                    steal_q;
  logic [1:0]              stolen_way_q;
  logic                    choose_stray;
  logic [1:0]              chosen_way;

  // fill hand-off and completion
  logic [1:0]              ready_slots;
  logic                    send_slot;
  logic                    fill_taken;
  logic [6:0]              done_q [DONE_DEPTH];
  logic [1:0]              done_write_q;
  logic [1:0]              done_read_q;
  logic [2:0]              done_count_q;
  logic [6:0]              done_entry;

  // entry vectors
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < 2; b++) begin
        way_plane[b][e] = way_q[e][b];
      end
      for (int b = 0; b < 5; b++) begin
        set_plane[b][e] = set_q[e][b];
      end
      for (int b = 0; b < 21; b++) begin
        tag_plane[b][e] = tag_q[e][b];
      end
      free_vector[e] = state_q[e] == ENTRY_FREE;
      hold_vector[e] = state_q[e] == ENTRY_HOLD;
      lost_vector[e] = state_q[e] == ENTRY_LOST;
      flight_vector[e] = state_q[e] == ENTRY_FLIGHT;
      youngest_released[e] = youngest_q[e] == release_number_q;
    end
  end

  assign release0_select = decode(release_pieces.entry0);
  assign release1_select = decode(release_pieces.entry1);
  assign candidate_select = decode(candidate_entry_q);

  always_comb begin
    update_select = update_valid ? decode(update_entry) : '0;
    release_select = '0;
    if (release_valid) begin
      release_select = release0_select;
      if (release_pieces.two_lines) begin
        release_select = release_select | release1_select;
      end
    end
    send_select = candidate_send ? candidate_select : '0;
    fill_select = choose_phase_q ? decode(choose_entry_q) : '0;
    done_select = fill_done ? decode(done_entry) : '0;
    for (int e = 0; e < ENTRIES; e++) begin
      match_vector[e] = !free_vector[e] && {tag_q[e], set_q[e]} == search_line;
      freed[e] = release_select[e] && !update_select[e] && youngest_released[e];
    end
  end

  // At most two entries are freed in a cycle, one for each line of the
  // release. S3's entry arrives late, so it is compared with the released
  // entries rather than taken through the freed vector.
  assign release_frees0 = release_valid && (youngest_released & release0_select) != '0 && !(update_valid && update_entry == release_pieces.entry0);
  assign release_frees1 = release_valid && release_pieces.two_lines && (youngest_released & release1_select) != '0 && !(update_valid && update_entry == release_pieces.entry1);
  assign freed_number = 2'(release_frees0) + 2'(release_frees1);
  assign table_allocate = update_valid && update_allocate;
  assign free_count_next = free_count_q + 8'(freed_number) - 8'(table_allocate);

  // search in S2, registered for S3
  always_comb begin
    match_way = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (match_vector[e]) begin
        match_way = match_way | way_q[e];
      end
    end
  end

  assign pick_mask = free_vector & ~decode(pick_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      found_entry <= '0;
      found_hold <= 1'b0;
      found_way <= '0;
      found_freed <= 1'b0;
      pick_entry <= '0;
    end else begin
      found <= search_valid && match_vector != '0;
      found_entry <= encode(match_vector);
      found_hold <= (match_vector & hold_vector) != '0;
      found_way <= match_way;
      found_freed <= (match_vector & freed) != '0;
      pick_entry <= lowest(pick_mask);
    end
  end

  // table state
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      allocate_select[e] = update_select[e] && update_allocate;
      state_next[e] = state_q[e];
      if (allocate_select[e]) begin
        state_next[e] = update_hold ? ENTRY_HOLD : ENTRY_WAIT;
      end else if (freed[e]) begin
        state_next[e] = ENTRY_FREE;
      end else if (send_select[e]) begin
        state_next[e] = ENTRY_FLIGHT;
      end else if (fill_select[e] && choose_write) begin
        state_next[e] = ENTRY_FILL;
      end else if ((fill_select[e] && choose_drop) || victim_select[e]) begin
        state_next[e] = ENTRY_LOST;
      end else if (done_select[e] && state_q[e] == ENTRY_FILL) begin
        state_next[e] = ENTRY_HOLD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
      free_count_q <= 8'(ENTRIES);
      reference_number_q <= '0;
      release_number_q <= '0;
    end else begin
      state_q <= state_next;
      free_count_q <= free_count_next;
      reference_number_q <= reference_number_q + NUMBER_BITS'(update_valid && update_completes);
      release_number_q <= release_number_q + NUMBER_BITS'(release_valid);
    end
  end

  // Releases come in descriptor order, so an entry is free once the youngest
  // descriptor that references it has been released.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (update_select[e]) begin
        youngest_q[e] <= reference_number_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate_select[e]) begin
        tag_q[e] <= update_line[25:5];
        set_q[e] <= update_line[4:0];
        way_q[e] <= update_way;
      end else if (fill_select[e] && choose_write) begin
        way_q[e] <= chosen_way;
      end
    end
  end

  // room for three lookups, decided from thresholds of the registered count
  assign free_at_least1 = free_count_q >= 8'd1;
  assign free_at_least2 = free_count_q >= 8'd2;
  assign free_at_least3 = free_count_q >= 8'd3;
  assign free_at_least4 = free_count_q >= 8'd4;

  always_comb begin
    case ({table_allocate, freed_number})
      3'b000: table_room_next = free_at_least3;
      3'b001: table_room_next = free_at_least2;
      3'b010: table_room_next = free_at_least1;
      3'b100: table_room_next = free_at_least4;
      3'b101: table_room_next = free_at_least3;
      3'b110: table_room_next = free_at_least2;
      default: table_room_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_room <= 1'b0;
    end else begin
      table_room <= table_room_next;
    end
  end

  assign table_idle = free_count_q == 8'(ENTRIES) && occupied == '0;

  // ROB head lines
  assign head0_select = decode(head_entry0);
  assign head1_select = decode(head_entry1);
  assign head_hold0 = (hold_vector & head0_select) != '0;
  assign head_hold1 = (hold_vector & head1_select) != '0;
  assign head_lost0 = (lost_vector & head0_select) != '0;
  assign head_lost1 = (lost_vector & head1_select) != '0;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      head_way0[b] = (way_plane[b] & head0_select) != '0;
      head_way1[b] = (way_plane[b] & head1_select) != '0;
    end
    for (int b = 0; b < 5; b++) begin
      head_set0[b] = (set_plane[b] & head0_select) != '0;
    end
  end

  // fetch queue
  assign queue_push = update_valid && update_allocate && !update_hold;
  assign queue_pop = candidate_send && !candidate_lost_q;
  assign queue_count_next = queue_count_q + 6'(queue_push) - 6'(queue_pop);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_q[queue_write_q] <= update_entry;
    end
  end

  // The oldest entry is kept in a register of its own, so that the read
  // candidate does not wait for the queue's read multiplexer.
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_first_q <= queue_count_q == 6'd1 ? update_entry : queue_q[queue_read_q + 5'd1];
    end else if (queue_count_q == '0) begin
      queue_first_q <= update_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
      queue_room <= 1'b0;
    end else begin
      queue_write_q <= queue_write_q + 5'(queue_push);
      queue_read_q <= queue_read_q + 5'(queue_pop);
      queue_count_q <= queue_count_next;
      queue_room <= 32'(queue_count_next) + 3 <= QUEUE_DEPTH;
    end
  end

  // A lost line that the head needs is read ahead of the queue. The choice
  // is registered, so the send rechecks that the entry is still lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_want_q <= 1'b0;
      lost_entry_q <= '0;
    end else begin
      lost_want_q <= head_far && (head_lost0 || (head_two_lines && head_lost1));
      lost_entry_q <= head_lost0 ? head_entry0 : head_entry1;
    end
  end

  // Other lost lines are read again while the queue is empty, so that a
  // dropped line seldom costs the head a whole read latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      background_q <= 1'b0;
      background_entry_q <= '0;
    end else begin
      background_q <= lost_vector != '0;
      background_entry_q <= lowest(lost_vector);
    end
  end

  assign want_valid = lost_want_q || queue_count_q != '0 || background_q;
  assign want_lost = lost_want_q || (queue_count_q == '0 && background_q);

  always_comb begin
    if (lost_want_q) begin
      want_entry = lost_entry_q;
    end else if (queue_count_q != '0) begin
      want_entry = queue_first_q;
    end else begin
      want_entry = background_entry_q;
    end
  end

  // Read candidate, loaded through the table's read port in one cycle and
  // sent in a later one. Every line ends on a multiple of 64, so the commit
  // position is compared by lines.
  assign line_distance = commit_line_q - candidate_line_q;
  assign committed = !line_distance[25] && line_distance != '0;
  assign candidate_lost_now = (lost_vector & candidate_select) != '0;
  assign candidate_send = candidate_valid_q && (candidate_lost_q ? candidate_lost_now : committed) && (!arvalid_q || m_axi_arready);
  assign candidate_load = !start_read && !candidate_send && want_valid && !(candidate_valid_q && candidate_entry_q == want_entry && candidate_lost_q == want_lost);

  assign line_read_index = start_read ? slot_id_q[start_slot] : want_entry;
  assign line_read_select = decode(line_read_index);

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      line_read[b] = (set_plane[b] & line_read_select) != '0;
    end
    for (int b = 0; b < 21; b++) begin
      line_read[5 + b] = (tag_plane[b] & line_read_select) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_entry_q <= '0;
      candidate_line_q <= '0;
      candidate_lost_q <= 1'b0;
    end else if (candidate_load) begin
      candidate_valid_q <= 1'b1;
      candidate_entry_q <= want_entry;
      candidate_line_q <= line_read;
      candidate_lost_q <= want_lost;
    end else if (candidate_send || (candidate_valid_q && candidate_lost_q && !candidate_lost_now)) begin
      candidate_valid_q <= 1'b0;
    end
  end

  // line address: history base above the window, line position below it
  assign candidate_position = {candidate_line_q, 6'b0};

  always_comb begin
    candidate_address = '0;
    for (int bit_index = 6; bit_index < 40; bit_index++) begin
      if (bit_index < 15) begin
        candidate_address[bit_index] = candidate_position[bit_index];
      end else if (bit_index < 32 && 5'(bit_index) < window_log2) begin
        candidate_address[bit_index] = candidate_position[bit_index];
      end else begin
        candidate_address[bit_index] = base[bit_index];
      end
    end
  end

  // When a restart ends, wr_commit_pos may still hold an old stream's value,
  // which could pass for a position in the new range. Unless it already
  // equals START_POS it is stale until it changes, which it does only when
  // the writer moves it to START_POS. The old stream has been written by
  // then, so a stale commit position counts as START_POS, and lines before
  // the new stream's start can be read while the writer waits for its first
  // beat.
  assign commit_moving = wr_commit_pos[31:5] != commit_q;
  assign commit_stale_next = restart_load ? wr_commit_pos[31:5] != start_pos
                                          : commit_stale_q && !commit_moving;
  assign commit_row = commit_q;
  assign commit_stale = commit_stale_q;

  // AR channel and commit position registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      araddr_q <= '0;
      arid_q <= '0;
      commit_q <= '0;
      commit_stale_q <= 1'b0;
      commit_line_q <= '0;
      fetch_event_q <= 1'b0;
    end else begin
      if (candidate_send) begin
        arvalid_q <= 1'b1;
        araddr_q <= candidate_address;
        arid_q <= candidate_entry_q;
      end else if (m_axi_arready) begin
        arvalid_q <= 1'b0;
      end
      commit_q <= wr_commit_pos[31:5];
      commit_stale_q <= commit_stale_next;
      if (!commit_stale_next) begin
        commit_line_q <= wr_commit_pos[31:6];
      end else if (restart_load) begin
        commit_line_q <= start_pos[31:6];
      end
      fetch_event_q <= arvalid_q && m_axi_arready;
    end
  end

  assign m_axi_arvalid = arvalid_q;
  assign m_axi_araddr = araddr_q;
  assign m_axi_arid = arid_q;
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'd1;
  assign event_fetch = fetch_event_q;
  assign event_commit_wait = candidate_valid_q && !candidate_lost_q && !committed;

  // R channel: two response slots, written straight from the port
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      occupied[slot] = slot_state_q[slot] != SLOT_EMPTY;
      fresh_slots[slot] = slot_state_q[slot] == SLOT_FRESH;
      new_slots[slot] = slot_state_q[slot] == SLOT_NEW;
      ready_slots[slot] = slot_state_q[slot] == SLOT_READY;
    end
  end

  assign capture = m_axi_rvalid && rready_q;
  assign capture_slot = occupied[0];
  assign occupied_after = (occupied & ~slot_free) | (capture ? (capture_slot ? 2'b10 : 2'b01) : 2'b00);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (capture && capture_slot == 1'(slot)) begin
        slot_data_q[slot] <= m_axi_rdata;
        slot_id_q[slot] <= m_axi_rid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      read_error_q <= 1'b0;
    end else begin
      rready_q <= occupied_after != 2'b11;
      read_error_q <= capture && (m_axi_rresp != 2'b00 || !m_axi_rlast);
    end
  end

  // the older of two waiting slots goes first
  assign start_slot = new_slots[0] && new_slots[1] ? older_q : new_slots[1];
  assign send_slot = ready_slots[0] && ready_slots[1] ? older_q : ready_slots[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= 1'b0;
    end else if (occupied_after == 2'b01) begin
      older_q <= 1'b0;
    end else if (occupied_after == 2'b10) begin
      older_q <= 1'b1;
    end else if (capture) begin
      older_q <= !capture_slot;
    end
  end

  // Tag read of a new slot, its line taken from the table's read port. After
  // each fill the scan gets the tag port for one cycle if it has a lookup
  // waiting, so that a run of returning lines cannot starve it.
  assign start_read = !choose_phase_q && !steal_q && !retry_wait_q && new_slots != '0 && !(yield_q && scan_wants_port);
  assign tag_port_busy = start_read || choose_phase_q;
  assign tag_fill_read = start_read;
  assign tag_fill_read_set = start_set;
  assign tag_fill_modify = choose_phase_q;
  assign tag_fill_write_set = choose_line_q[4:0];
  assign tag_fill_write_tag = choose_line_q[25:5];
  assign tag_fill_write_way = chosen_way;
  assign tag_fill_write = choose_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choose_phase_q <= 1'b0;
      yield_q <= 1'b0;
      choose_slot_q <= 1'b0;
      choose_entry_q <= '0;
      choose_line_q <= '0;
      choose_flight_q <= 1'b0;
    end else begin
      choose_phase_q <= start_read;
      yield_q <= choose_phase_q;
      if (start_read) begin
        choose_slot_q <= start_slot;
        choose_entry_q <= slot_id_q[start_slot];
        choose_line_q <= line_read;
        choose_flight_q <= (flight_vector & start_select) != '0 && !slot_stray_q[start_slot];
      end
    end
  end

  // The slot's set is looked up in the cycle after the response is taken,
  // so that the search of the set's pinned ways can start from a flop.
  assign fresh_slot = fresh_slots[1];
  assign fresh_select = decode(slot_id_q[fresh_slot]);
  assign start_select = decode(slot_id_q[start_slot]);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 5; b++) begin
      if (fresh_slots != '0) begin
        slot_set_q[fresh_slot][b] <= (set_plane[b] & fresh_select) != '0;
      end
    end
  end

  // A read is outstanding once its AR handshake is done. An entry goes to
  // FLIGHT when its AR is loaded, so a response whose ID is still waiting in
  // the AR register, at the edge that takes it or in the next cycle, is
  // stray even though the entry shows FLIGHT.
  assign fresh_outstanding = (flight_vector & fresh_select) != '0 && !(arvalid_q && arid_q == slot_id_q[fresh_slot]);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (capture && capture_slot == 1'(slot)) begin
        slot_stray_q[slot] <= arvalid_q && arid_q == m_axi_rid;
      end else if (fresh_slots[slot] && !fresh_outstanding) begin
        slot_stray_q[slot] <= 1'b1;
      end
    end
  end

  // Ways of the set pinned by the table, searched in the tag read cycle and
  // used in the next. A way that an entry leaves in the meantime only looks
  // pinned for longer. The slot of a tag hit in S3 counts as pinned in both
  // cycles, whether or not S3 takes a new entry for it, which keeps S3's
  // entry choice off this path.
  assign start_set = slot_set_q[start_slot];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      set_match[e] = set_q[e] == start_set;
    end
    for (int way = 0; way < 4; way++) begin
      pinned[way] = 1'b0;
      held[way] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        pinned[way] = pinned[way] || (set_match[e] && (state_q[e] == ENTRY_HOLD || state_q[e] == ENTRY_FILL) && way_q[e] == 2'(way));
        held[way] = held[way] || (set_match[e] && hold_vector[e] && way_q[e] == 2'(way));
      end
    end
    start_scan_pins = '0;
    if (update_valid && scan_hit && update_line[4:0] == start_set) begin
      start_scan_pins[scan_hit_way] = 1'b1;
    end
    scan_pins = '0;
    if (update_valid && scan_hit && update_line[4:0] == choose_line_q[4:0]) begin
      scan_pins[scan_hit_way] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      held_match_q <= set_match & hold_vector;
      pinned_q <= pinned | start_scan_pins;
      held_q <= held;
    end
  end

  assign head_needs = head_far && (choose_entry_q == head_entry0 || (head_two_lines && choose_entry_q == head_entry1));
  assign invalid = ~tag_fill_set_valid;
  assign unpinned = tag_fill_set_valid & ~pinned_q & ~scan_pins;

  // A way pinned for a younger descriptor is taken only while the copy unit
  // holds no far piece and releases none, so no issued read can see the line
  // change and no release can unpin the way just taken. The head's other line
  // is in the next or the previous set, never in this one.
  always_comb begin
    stealable = held_q & ~scan_pins;
    choose_stray = choose_phase_q && !choose_flight_q;
    choose_write = 1'b0;
    choose_drop = 1'b0;
    choose_steal = 1'b0;
    choose_retry = 1'b0;
    chosen_way = '0;
    if (choose_phase_q && choose_flight_q) begin
      if (invalid != '0) begin
        choose_write = 1'b1;
        chosen_way = rotate_pick(invalid, 2'd0);
      end else if (unpinned != '0) begin
        choose_write = 1'b1;
        chosen_way = rotate_pick(unpinned, pointer_q);
      end else if (!head_needs) begin
        choose_drop = 1'b1;
      end else if (!copy_far_busy && !release_valid && stealable != '0) begin
        choose_write = 1'b1;
        choose_steal = 1'b1;
        chosen_way = rotate_pick(stealable, pointer_q);
      end else begin
        choose_retry = 1'b1;
      end
    end
  end

  // The victim goes to LOST one cycle after the choice, to keep the choice
  // off the table's state inputs. In that cycle S2 and S3 are empty, the head
  // cannot issue since it waits for this line, and no fill starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steal_q <= 1'b0;
      stolen_way_q <= '0;
    end else begin
      steal_q <= choose_steal;
      stolen_way_q <= chosen_way;
    end
  end

  // A freed entry keeps its old set, so the victim is looked for among the
  // entries that held a way of this set at the tag read. An entry that S3
  // allocates meanwhile may show the old set and the stolen way.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      victim_select[e] = steal_q && held_match_q[e] && hold_vector[e] && way_q[e] == stolen_way_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
      retry_wait_q <= 1'b0;
      stray_error_q <= 1'b0;
    end else begin
      if (choose_write && invalid == '0) begin
        pointer_q <= chosen_way + 2'd1;
      end
      if (choose_retry && (copy_far_busy || release_valid)) begin
        retry_wait_q <= 1'b1;
      end else if (!copy_far_busy) begin
        retry_wait_q <= 1'b0;
      end
      stray_error_q <= choose_stray;
    end
  end

  // slot states
  assign fill_taken = fill_valid && fill_ready;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_free[slot] = (fill_taken && send_slot == 1'(slot)) || (choose_phase_q && choose_slot_q == 1'(slot) && (choose_drop || choose_stray));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state_q[0] <= SLOT_EMPTY;
      slot_state_q[1] <= SLOT_EMPTY;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_free[slot]) begin
          slot_state_q[slot] <= SLOT_EMPTY;
        end else if (capture && capture_slot == 1'(slot)) begin
          slot_state_q[slot] <= SLOT_FRESH;
        end else if (fresh_slots[slot]) begin
          slot_state_q[slot] <= SLOT_NEW;
        end else if (start_read && start_slot == 1'(slot)) begin
          slot_state_q[slot] <= SLOT_BUSY;
        end else if (choose_phase_q && choose_slot_q == 1'(slot) && choose_write) begin
          slot_state_q[slot] <= SLOT_READY;
        end else if (choose_phase_q && choose_slot_q == 1'(slot) && choose_retry) begin
          slot_state_q[slot] <= SLOT_NEW;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose_write) begin
      slot_way_q[choose_slot_q] <= chosen_way;
    end
  end

  // hand-off to the line cache, and the fills waiting for fill_done
  assign fill_valid = ready_slots != '0 && done_count_q != 3'(DONE_DEPTH);
  assign fill_way = slot_way_q[send_slot];
  assign fill_set = slot_set_q[send_slot];
  assign fill_data = slot_data_q[send_slot];
  assign done_entry = done_q[done_read_q];

  always_ff @(posedge clk) begin
    if (fill_taken) begin
      done_q[done_write_q] <= slot_id_q[send_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_write_q <= '0;
      done_read_q <= '0;
      done_count_q <= '0;
    end else begin
      done_write_q <= done_write_q + 2'(fill_taken);
      done_read_q <= done_read_q + 2'(fill_done);
      done_count_q <= done_count_q + 3'(fill_taken) - 3'(fill_done);
    end
  end

  assign m_axi_rready = rready_q;
  assign error_read = read_error_q || stray_error_q;

  // invariants
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      wait_vector[e] = state_q[e] == ENTRY_WAIT;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!search_valid || (match_vector & (match_vector - 1'b1)) == '0);
      assert (!(update_valid && update_allocate) || free_vector[update_entry]);
      assert (!(update_valid && !update_allocate) || !free_vector[update_entry]);
      assert (!release_valid || hold_vector[release_pieces.entry0]);
      assert (!(release_valid && release_pieces.two_lines) || hold_vector[release_pieces.entry1]);
      assert (!(release_valid && release_pieces.two_lines) || release_pieces.entry0 != release_pieces.entry1);
      assert (!candidate_send || (candidate_lost_q ? lost_vector[candidate_entry_q] : wait_vector[candidate_entry_q]));
      assert (!queue_push || queue_count_q != 6'(QUEUE_DEPTH));
      assert (queue_count_q == '0 || queue_first_q == queue_q[queue_read_q]);
      assert (!fill_done || done_count_q != '0);
      assert (!(choose_write && arvalid_q && arid_q == choose_entry_q));
      assert ((victim_select & (victim_select - 1'b1)) == '0);
      assert (!capture || occupied != 2'b11);
      assert (fresh_slots != 2'b11);
      assert (free_count_q <= 8'(ENTRIES));
    end
  end

endmodule
