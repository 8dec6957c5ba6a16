// Line-cache data: one 64x256 macro a way, a 64-byte line in two rows. A fill
// writes its low row in the cycle it is accepted and its high row from the
// fill buffer after that. A copy read wins a way's port, but a row that could
// not be written in one cycle raises fill_urgent in the next, in which the
// copy unit reads nothing, so each row waits at most one cycle.
module fhc_line_cache (
  input  logic          clk,
  input  logic          rst_n,

  // copy reads, data in the next cycle
  input  logic [3:0]    read,
  input  logic [23:0]   read_address,
  output logic [1023:0] read_data,

  // line fills
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [1:0]    fill_way,
  input  logic [4:0]    fill_set,
  input  logic [511:0]  fill_data,
  output logic          fill_done,
  output logic          fill_urgent
);

  // fill buffer
  logic         pending_low;
  logic         pending_high;
  logic [1:0]   buffer_way;
  logic [4:0]   buffer_set;
  logic [511:0] buffer_data;
  logic         accept;

  assign accept = fill_valid && fill_ready;

  // one row write a cycle
  logic         write;
  logic [1:0]   write_way;
  logic [5:0]   write_address;
  logic [255:0] write_data;
  logic         write_accepted_low;
  logic         write_buffer_low;
  logic         write_buffer_high;

  assign write_accepted_low = accept && !read[fill_way];
  assign write_buffer_low = pending_low && !read[buffer_way];
  assign write_buffer_high = !pending_low && pending_high && !read[buffer_way];
  assign write = write_accepted_low || write_buffer_low || write_buffer_high;
  assign write_way = accept ? fill_way : buffer_way;

  always_comb begin
    if (accept) begin
      write_address = {fill_set, 1'b0};
      write_data = fill_data[255:0];
    end else if (pending_low) begin
      write_address = {buffer_set, 1'b0};
      write_data = buffer_data[255:0];
    end else begin
      write_address = {buffer_set, 1'b1};
      write_data = buffer_data[511:256];
    end
  end

  logic pending_low_next;
  logic pending_high_next;

  always_comb begin
    if (accept) begin
      pending_low_next = !write_accepted_low;
      pending_high_next = 1'b1;
    end else begin
      pending_low_next = pending_low && !write_buffer_low;
      pending_high_next = pending_high && !write_buffer_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_low <= 1'b0;
      pending_high <= 1'b0;
      fill_ready <= 1'b0;
      fill_done <= 1'b0;
      fill_urgent <= 1'b0;
    end else begin
      pending_low <= pending_low_next;
      pending_high <= pending_high_next;
      fill_ready <= !pending_low_next && !pending_high_next;
      fill_done <= write_buffer_high;
      fill_urgent <= (accept || pending_low || pending_high) && !write;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_way <= fill_way;
      buffer_set <= fill_set;
      buffer_data <= fill_data;
    end
  end

  // way macros; a copy read wins the port
  for (genvar way = 0; way < 4; way++) begin : g_way
    logic       way_write;
    logic [5:0] way_address;

    assign way_write = write && write_way == 2'(way);
    assign way_address = read[way] ? read_address[6*way +: 6] : write_address;

    fhc_sram_sp #(
      .DEPTH(64),
      .WIDTH(256)
    ) u_data (
      .clk       (clk),
      .enable    (read[way] || way_write),
      .write     (!read[way]),
      .address   (way_address),
      .write_data(write_data),
      .read_data (read_data[256*way +: 256])
    );
  end

endmodule
