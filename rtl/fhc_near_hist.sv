// Near history and output queue. Each finished row takes any free slot of
// eight and waits there until it has been written into the bank of its
// parity and loaded into the output register. Each bank writes its rows in
// order, in any cycle in which the copy unit does not read it, and a read of
// a row that still has a slot is served from the slot.
module fhc_near_hist (
  input  logic         clk,
  input  logic         rst_n,

  // restart
  input  logic         load_position,
  input  logic [9:0]   start_row,

  // source row reads, data in the next cycle
  input  logic         read_even,
  input  logic [9:0]   even_row,
  input  logic         read_odd,
  input  logic [9:0]   odd_row,
  output logic [255:0] even_data,
  output logic [255:0] odd_data,

  // finished rows
  input  logic         row_valid,
  input  logic [9:0]   row_number,
  input  logic [255:0] row_data,
  input  logic [5:0]   row_count,
  input  logic         row_last,
  input  logic         row_hold,
  input  logic         held_done,
  input  logic         held_last,
  output logic [7:0]   slot_free,
  output logic         drained,
  output logic         holding,

  // output stream
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic         out_tlast,
  output logic         event_beat
);

  localparam int SLOTS = 8;

  logic [255:0]     slot_data [SLOTS];
  logic [9:0]       slot_row [SLOTS];
  logic [5:0]       slot_count [SLOTS];
  logic             slot_last [SLOTS];
  logic [SLOTS-1:0] unwritten;
  logic [SLOTS-1:0] unsent;
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] taken;

  logic [9:0] send_row;
  logic [9:0] write_row [2];

  assign taken = unwritten | unsent;
  assign slot_free = ~taken;
  // A held row waits for a later descriptor, so it does not keep the copy
  // unit from being idle.
  assign drained = unwritten == '0 && (unsent & ~held) == '0;
  assign holding = !drained || out_tvalid;

  // A finished row takes the lowest free slot; the copy unit plans a row
  // only when enough slots are free for it and the rows ahead of it.
  logic [2:0] new_slot;

  always_comb begin
    new_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!taken[slot]) begin
        new_slot = 3'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && row_valid) begin
      assert (!taken[new_slot]);
    end
  end

  // slots by row: bank writes, output order and forwarding
  logic [SLOTS-1:0] write_hit [2];
  logic [SLOTS-1:0] send_hit;
  logic [SLOTS-1:0] send_wait;
  logic [SLOTS-1:0] even_hit;
  logic [SLOTS-1:0] odd_hit;
  logic [9:0]       even_row_q;
  logic [9:0]       odd_row_q;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_hit[0][slot] = unwritten[slot] && slot_row[slot] == write_row[0];
      write_hit[1][slot] = unwritten[slot] && slot_row[slot] == write_row[1];
      send_wait[slot] = unsent[slot] && slot_row[slot] == send_row;
      send_hit[slot] = send_wait[slot] && !held[slot];
      even_hit[slot] = taken[slot] && slot_row[slot] == even_row_q;
      odd_hit[slot] = taken[slot] && slot_row[slot] == odd_row_q;
    end
  end

  always_ff @(posedge clk) begin
    even_row_q <= even_row;
    odd_row_q <= odd_row;
  end

  // slot data by one-hot hit
  logic [255:0] write_pick [2];
  logic [255:0] even_pick;
  logic [255:0] odd_pick;
  logic [255:0] send_data;

  always_comb begin
    write_pick[0] = '0;
    write_pick[1] = '0;
    even_pick = '0;
    odd_pick = '0;
    send_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_pick[0] = write_pick[0] | (slot_data[slot] & {256{write_hit[0][slot]}});
      write_pick[1] = write_pick[1] | (slot_data[slot] & {256{write_hit[1][slot]}});
      even_pick = even_pick | (slot_data[slot] & {256{even_hit[slot]}});
      odd_pick = odd_pick | (slot_data[slot] & {256{odd_hit[slot]}});
      send_data = send_data | (slot_data[slot] & {256{send_hit[slot]}});
    end
  end

  // banks: even rows in bank 0, odd rows in bank 1
  logic [1:0]   bank_read;
  logic [1:0]   bank_write;
  logic [255:0] bank_data [2];

  assign bank_read = {read_odd, read_even};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0]   address;
    logic [255:0] write_data;

    assign bank_write[bank] = write_hit[bank] != '0 && !bank_read[bank];
    assign write_data = write_pick[bank];

    if (bank == 0) begin : g_even
      assign address = read_even ? even_row[8:1] : write_row[bank][8:1];
    end else begin : g_odd
      assign address = read_odd ? odd_row[8:1] : write_row[bank][8:1];
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      fhc_sram_sp #(
        .DEPTH(256),
        .WIDTH(128)
      ) u_macro (
        .clk       (clk),
        .enable    (bank_read[bank] || bank_write[bank]),
        .write     (!bank_read[bank]),
        .address   (address),
        .write_data(write_data[128*half +: 128]),
        .read_data (bank_data[bank][128*half +: 128])
      );
    end
  end

  // A row that still has a slot was not in its bank at the read, or it is
  // the same row, so the slot is always the right source.
  assign even_data = even_hit != '0 ? even_pick : bank_data[0];
  assign odd_data = odd_hit != '0 ? odd_pick : bank_data[1];

  // output register, loaded from the oldest unsent row or straight from
  // the row finished in this cycle
  logic         out_load;
  logic         send_pending;
  logic         send_bypass;
  logic         bypass_ready;
  logic         out_take;
  logic [255:0] out_next_data;
  logic [5:0]   out_next_count;
  logic         out_next_last;
  logic [5:0]   send_count;
  logic         send_last;
  logic [5:0]   out_count;

  assign out_load = !out_tvalid || out_tready;
  assign send_pending = send_hit != '0;
  assign bypass_ready = send_wait == '0 && row_valid && !row_hold;
  assign send_bypass = out_load && bypass_ready;

  always_comb begin
    send_count = '0;
    send_last = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      send_count = send_count | (slot_count[slot] & {6{send_hit[slot]}});
      send_last = send_last | (slot_last[slot] && send_hit[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      event_beat <= 1'b0;
    end else begin
      event_beat <= out_tvalid && out_tready;
      if (out_load) begin
        out_tvalid <= send_pending || send_bypass;
      end
    end
  end

  // The next beat is chosen before out_tready is known, which then only
  // enables the load, so that the port's late input does not steer 256
  // data multiplexers.
  assign out_take = out_load && (send_pending || bypass_ready);
  assign out_next_data = send_pending ? send_data : row_data;
  assign out_next_count = send_pending ? send_count : row_count;
  assign out_next_last = send_pending ? send_last : row_last;

  always_ff @(posedge clk) begin
    if (out_take) begin
      out_tdata <= out_next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      out_tlast <= 1'b0;
    end else if (out_take) begin
      out_count <= out_next_count;
      out_tlast <= out_next_last;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      out_tkeep[i] = 6'(i) < out_count;
    end
  end

  // slot state
  logic [SLOTS-1:0] unwritten_next;
  logic [SLOTS-1:0] unsent_next;
  logic [SLOTS-1:0] held_next;

  always_comb begin
    unwritten_next = unwritten;
    unsent_next = unsent;
    held_next = held;
    if (held_done) begin
      held_next = '0;
    end
    if (bank_write[0]) begin
      unwritten_next = unwritten_next & ~write_hit[0];
    end
    if (bank_write[1]) begin
      unwritten_next = unwritten_next & ~write_hit[1];
    end
    if (out_load && send_pending) begin
      unsent_next = unsent_next & ~send_hit;
    end
    if (row_valid) begin
      unwritten_next[new_slot] = 1'b1;
      unsent_next[new_slot] = !send_bypass;
      held_next[new_slot] = row_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unwritten <= '0;
      unsent <= '0;
      held <= '0;
      send_row <= '0;
      write_row[0] <= 10'd0;
      write_row[1] <= 10'd1;
    end else begin
      unwritten <= unwritten_next;
      unsent <= unsent_next;
      held <= held_next;
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_write[bank]) begin
          write_row[bank] <= write_row[bank] + 10'd2;
        end
      end
      if ((out_load && send_pending) || send_bypass) begin
        send_row <= send_row + 10'd1;
      end
      if (load_position) begin
        send_row <= start_row;
        write_row[0] <= start_row[0] ? start_row + 10'd1 : start_row;
        write_row[1] <= start_row[0] ? start_row : start_row + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      slot_data[new_slot] <= row_data;
      slot_row[new_slot] <= row_number;
      slot_count[new_slot] <= row_count;
      slot_last[new_slot] <= row_last;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (held_done && held_last && held[slot]) begin
        slot_last[slot] <= 1'b1;
      end
    end
  end

endmodule
