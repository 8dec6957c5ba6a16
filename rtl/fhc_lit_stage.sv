// Literal staging ring. Each accepted literal beat is registered and written
// into one 32-byte row of the ring in the next cycle, and the copy unit reads
// the rows back in order, one a cycle. A frame's last beat also marks its row,
// so that the copy unit can check the literal count of each frame.
module fhc_lit_stage (
  input  logic         clk,
  input  logic         rst_n,

  // literal stream
  input  logic         lit_tvalid,
  output logic         lit_tready,
  input  logic [255:0] lit_tdata,
  input  logic [31:0]  lit_tkeep,
  input  logic         lit_tlast,

  // row reads, in order
  input  logic         read,
  output logic         available,
  output logic [255:0] read_data,
  output logic         read_last,
  output logic         read_short,

  output logic         error_keep,
  output logic         holding
);

  localparam int ROWS = 128;

  // input register
  logic         in_valid;
  logic [255:0] in_data;
  logic [31:0]  in_keep;
  logic         in_last;
  logic         accept;

  assign accept = lit_tvalid && lit_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= lit_tdata;
      in_keep <= lit_tkeep;
      in_last <= lit_tlast;
    end
  end

  // keep rule and byte count of the last beat
  logic       keep_full;
  logic       keep_contiguous;
  logic [4:0] keep_count;

  assign keep_full = &in_keep;
  assign keep_contiguous = in_keep[0] && (&(~in_keep[31:1] | in_keep[30:0]));

  always_comb begin
    keep_count = '0;
    for (int i = 0; i < 32; i++) begin
      if (in_keep[i]) begin
        keep_count = 5'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_keep <= 1'b0;
    end else begin
      error_keep <= in_valid && (in_last ? !keep_contiguous : !keep_full);
    end
  end

  // ring pointers, with one wrap bit
  logic [7:0] write_count;
  logic [7:0] read_count;
  logic [7:0] read_count_plus;
  logic [7:0] reserved;
  logic       ring_write;
  logic       short_row;

  assign ring_write = in_valid;
  assign short_row = in_last && !in_keep[31];
  assign reserved = write_count - read_count + {7'b0, in_valid};
  assign available = write_count != read_count;
  assign holding = in_valid || available;

  // The copy unit's read comes late in the cycle, so the incremented count
  // is ready before it and the read only selects it.
  assign read_count_plus = read_count + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      read_count <= '0;
      lit_tready <= 1'b0;
    end else begin
      write_count <= write_count + {7'b0, ring_write};
      if (read) begin
        read_count <= read_count_plus;
      end
      if (accept && !read) begin
        lit_tready <= reserved < 8'(ROWS - 1);
      end else if (read && !accept) begin
        lit_tready <= 1'b1;
      end else begin
        lit_tready <= reserved < 8'(ROWS);
      end
    end
  end

  // A short last beat carries its byte count in byte 31, which no frame
  // reads, so that only two flag bits a row are needed for the check.
  logic [255:0] write_data;

  assign write_data = short_row ? {3'b000, keep_count, in_data[247:0]} : in_data;

  // row flags
  logic [ROWS-1:0] row_last;
  logic [ROWS-1:0] row_short;

  always_ff @(posedge clk) begin
    if (ring_write) begin
      row_last[write_count[6:0]] <= in_last;
      row_short[write_count[6:0]] <= short_row;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_last <= row_last[read_count[6:0]];
      read_short <= row_short[read_count[6:0]];
    end
  end

  // ring macros, 64 bits each
  for (genvar i = 0; i < 4; i++) begin : g_ring
    fhc_sram_2p #(
      .DEPTH(128),
      .WIDTH(64)
    ) u_ring (
      .clk          (clk),
      .write        (ring_write),
      .write_address(write_count[6:0]),
      .write_data   (write_data[64*i +: 64]),
      .read         (read),
      .read_address (read_count[6:0]),
      .read_data    (read_data[64*i +: 64])
    );
  end

endmodule
