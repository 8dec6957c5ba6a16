// Reorder buffer. Descriptors from the scan wait here in stream order until
// every line that the head names is held in the line cache. The head has its
// own register and the ring behind it keeps descriptors packed, with the far
// fields folded into bits that a far piece leaves unused. With the buffer
// empty, a ready descriptor from scan stage S3 issues without being written.
module fhc_rob
  import fhc_pkg::*;
#(
  parameter int ROB_DEPTH = 96
) (
  input  logic       clk,
  input  logic       rst_n,

  // descriptor from scan stage S3
  input  logic       write_valid,
  input  cmd_t       write_cmd,
  input  logic       write_lines_ready,
  output logic       has_room,
  output logic       empty,

  // issue to the copy unit
  output logic       issue_valid,
  input  logic       issue_ready,
  output cmd_t       issue,

  // head lines, looked up in the line table
  output logic       head_far,
  output logic [6:0] head_entry0,
  output logic [6:0] head_entry1,
  output logic       head_two_lines,
  input  logic       head_hold0,
  input  logic       head_hold1,
  input  logic [1:0] head_way0,
  input  logic [1:0] head_way1,
  input  logic [4:0] head_set0
);

  localparam int RING_DEPTH = ROB_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(RING_DEPTH);
  localparam int COUNT_BITS = $clog2(ROB_DEPTH + 1);

  // A far piece keeps its entries and line offset in the upper match length
  // and offset bits, which only near copies use.
  typedef struct packed {
    logic        last;
    kind_t       kind;
    logic [19:0] lit_len;
    logic [19:0] match_len;
    logic [14:0] offset;
  } slot_t;

  // the slot and ways of an issued far piece are read from the line table at issue
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic slot_t pack(cmd_t cmd);
    slot_t slot;
    slot.last = cmd.last;
    slot.kind = cmd.kind;
    slot.lit_len = cmd.lit_len;
    if (cmd.kind == KIND_FAR) begin
      slot.match_len = {cmd.line_offset, cmd.entry0, cmd.match_len[6:0]};
      slot.offset = {7'd0, cmd.two_lines, cmd.entry1};
    end else begin
      slot.match_len = cmd.match_len;
      slot.offset = cmd.offset;
    end
    return slot;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic cmd_t unpack(slot_t slot);
    cmd_t cmd;
    cmd = '0;
    cmd.last = slot.last;
    cmd.kind = slot.kind;
    cmd.lit_len = slot.lit_len;
    if (slot.kind == KIND_FAR) begin
      cmd.match_len = {13'd0, slot.match_len[6:0]};
      cmd.entry0 = slot.match_len[13:7];
      cmd.line_offset = slot.match_len[19:14];
      cmd.entry1 = slot.offset[6:0];
      cmd.two_lines = slot.offset[7];
    end else begin
      cmd.match_len = slot.match_len;
      cmd.offset = slot.offset;
    end
    return cmd;
  endfunction

  slot_t                 ring [RING_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0] ring_count_q;
  logic [COUNT_BITS-1:0] occupancy_q;
  logic [COUNT_BITS-1:0] occupancy_next;

  logic                  head_valid_q;
  cmd_t                  head_q;
  logic                  head_literal_done_q;
  logic                  issue_head_q;
  logic                  literal_wait_q;
  logic [1:0]            head_way0_q;
  logic [1:0]            head_way1_q;
  logic [4:0]            head_set0_q;
  slot_t                 ring_out_q;
  logic                  ring_out_valid_q;
  logic                  rob_empty;

  logic                  head_load;
  kind_t                 load_kind;
  logic                  head_ready_next;
  cmd_t                  head_cmd;
  cmd_t                  literal_cmd;
  logic                  bypass;
  logic                  head_pop;
  logic                  literal_taken;
  logic                  store;
  logic                  store_to_head;
  logic                  ring_push;
  logic                  ring_pop;

  // The head's lines are looked up in the table one cycle before the head
  // uses them. A line that the head names stays held until the head issues,
  // so a registered hold is still true when it is used, but a head loaded in
  // the last cycle waits one cycle for its own lookup.
  always_ff @(posedge clk) begin
    head_way0_q <= head_way0;
    head_way1_q <= head_way1;
    head_set0_q <= head_set0;
  end

  // Head readiness for the next cycle, registered together with the issue
  // choice, so that the issue multiplexer is steered from flops.
  assign head_load = ring_pop || store_to_head;
  assign load_kind = ring_pop ? ring_out_q.kind : write_cmd.kind;

  always_comb begin
    if (head_load) begin
      head_ready_next = load_kind != KIND_FAR;
    end else begin
      head_ready_next = head_q.kind != KIND_FAR || (head_hold0 && (head_hold1 || !head_q.two_lines));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_head_q <= 1'b0;
      literal_wait_q <= 1'b0;
    end else begin
      issue_head_q <= (head_load || (head_valid_q && !head_pop)) && head_ready_next;
      literal_wait_q <= !head_load && head_valid_q && !head_pop && !literal_taken && !head_literal_done_q && head_q.lit_len != '0;
    end
  end

  // issue choice
  assign rob_empty = !head_valid_q && ring_count_q == '0;

  always_comb begin
    head_cmd = head_q;
    head_cmd.set0 = head_set0_q;
    head_cmd.way0 = head_way0_q;
    head_cmd.way1 = head_way1_q;
    if (head_literal_done_q) begin
      head_cmd.lit_len = '0;
    end

    literal_cmd = '0;
    literal_cmd.lit_len = head_q.lit_len;
    literal_cmd.kind = KIND_NONE;

    bypass = rob_empty && write_valid && write_lines_ready;

    if (issue_head_q) begin
      issue_valid = 1'b1;
      issue = head_cmd;
    end else if (head_valid_q) begin
      issue_valid = literal_wait_q;
      issue = literal_cmd;
    end else begin
      issue_valid = bypass;
      issue = write_cmd;
    end
  end

  assign head_pop = issue_head_q && issue_ready;
  assign literal_taken = !issue_head_q && literal_wait_q && issue_ready;
  assign store = write_valid && !(bypass && issue_ready);
  assign store_to_head = store && (!head_valid_q || head_pop) && ring_count_q == '0;
  assign ring_push = store && !store_to_head;
  assign ring_pop = ring_out_valid_q && (!head_valid_q || head_pop);

  // Ring storage. Its read is registered, so the head takes a descriptor
  // from the ring at most every second cycle; the read multiplexer does not
  // then share a cycle with the head's issue decision.
  always_ff @(posedge clk) begin
    if (ring_push) begin
      ring[write_pointer_q] <= pack(write_cmd);
    end
    ring_out_q <= ring[read_pointer_q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      ring_count_q <= '0;
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_out_valid_q <= ring_count_q != '0 && !ring_pop;
      if (ring_push) begin
        write_pointer_q <= write_pointer_q == POINTER_BITS'(RING_DEPTH - 1) ? '0 : write_pointer_q + 1'b1;
      end
      if (ring_pop) begin
        read_pointer_q <= read_pointer_q == POINTER_BITS'(RING_DEPTH - 1) ? '0 : read_pointer_q + 1'b1;
      end
      ring_count_q <= ring_count_q + COUNT_BITS'(ring_push) - COUNT_BITS'(ring_pop);
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_literal_done_q <= 1'b0;
    end else begin
      if (ring_pop || store_to_head) begin
        head_valid_q <= 1'b1;
        head_literal_done_q <= 1'b0;
      end else if (head_pop) begin
        head_valid_q <= 1'b0;
      end else if (literal_taken) begin
        head_literal_done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_pop) begin
      head_q <= unpack(ring_out_q);
    end else if (store_to_head) begin
      head_q <= write_cmd;
    end
  end

  // room for the three descriptors that S1, S2 and S3 may hold
  assign occupancy_next = occupancy_q + COUNT_BITS'(store) - COUNT_BITS'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
      has_room <= 1'b0;
    end else begin
      occupancy_q <= occupancy_next;
      has_room <= 32'(occupancy_next) + 3 <= ROB_DEPTH;
    end
  end

  assign empty = rob_empty;
  assign head_far = head_valid_q && head_q.kind == KIND_FAR;
  assign head_entry0 = head_q.entry0;
  assign head_entry1 = head_q.entry1;
  assign head_two_lines = head_q.two_lines;

  // invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!ring_push || 32'(ring_count_q) < RING_DEPTH);
      assert (32'(occupancy_q) <= ROB_DEPTH);
      assert (!(ring_pop && store_to_head));
    end
  end

endmodule
