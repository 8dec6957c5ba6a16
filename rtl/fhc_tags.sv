// Tag store of the line cache: two 32x46 macros, ways 0 and 1 in one and
// ways 2 and 3 in the other, a 23-bit field a way with the tag in its low 21
// bits, and the valid bits in flops. A lookup reads both macros in scan stage
// S1 and compares the four tags in S2 into the registered hit and way, with
// nothing else on that path. A fill rewrites one way by reading its word and
// writing it back in the next cycle, because the macro has no write mask.
module fhc_tags (
  input  logic        clk,
  input  logic        rst_n,

  // lookup: read in S1, compare in S2, hit in S3
  input  logic        lookup_read,
  input  logic [4:0]  lookup_set,
  input  logic        compare_valid,
  input  logic [20:0] compare_tag,
  output logic        hit,
  output logic [1:0]  hit_way,

  // fill read-modify-write: read in one cycle, modify and write in the next
  input  logic        fill_read,
  input  logic [4:0]  fill_read_set,
  input  logic        fill_modify,
  input  logic        fill_write,
  input  logic [4:0]  fill_write_set,
  input  logic [1:0]  fill_write_way,
  input  logic [20:0] fill_write_tag,
  output logic [3:0]  fill_set_valid,

  // drain
  input  logic        clear
);

  logic [127:0] valid_q;
  logic [3:0]  compare_valid_bits_q;
  logic [3:0]  fill_valid_bits_q;

  logic [4:0]  address;
  logic        enable_low;
  logic        enable_high;
  logic        write_low;
  logic        write_high;
  logic [45:0] read_low;
  logic [45:0] read_high;
  logic [45:0] write_word;
  logic [22:0] write_field;
  logic [20:0] way_tag [4];
  logic [3:0]  way_match;

  // macro port: fill first, the scan never asks in those cycles
  always_comb begin
    if (fill_read) begin
      address = fill_read_set;
    end else if (fill_modify) begin
      address = fill_write_set;
    end else begin
      address = lookup_set;
    end
  end

  assign write_low = fill_write && !fill_write_way[1];
  assign write_high = fill_write && fill_write_way[1];
  assign enable_low = fill_read || lookup_read || write_low;
  assign enable_high = fill_read || lookup_read || write_high;

  // the word read in the previous cycle, with one way replaced
  assign write_field = {2'b00, fill_write_tag};

  always_comb begin
    write_word = fill_write_way[1] ? read_high : read_low;
    if (fill_write_way[0]) begin
      write_word[45:23] = write_field;
    end else begin
      write_word[22:0] = write_field;
    end
  end

  fhc_sram_sp #(
    .DEPTH(32),
    .WIDTH(46)
  ) u_tags_low (
    .clk       (clk),
    .enable    (enable_low),
    .write     (write_low),
    .address   (address),
    .write_data(write_word),
    .read_data (read_low)
  );

  fhc_sram_sp #(
    .DEPTH(32),
    .WIDTH(46)
  ) u_tags_high (
    .clk       (clk),
    .enable    (enable_high),
    .write     (write_high),
    .address   (address),
    .write_data(write_word),
    .read_data (read_high)
  );

  // Valid bits, four a set. The fill's way is chosen late in the cycle, so
  // the set and the way are decoded apart.
  logic [31:0] write_set_select;
  logic [3:0]  write_way_select;

  assign write_set_select = 32'd1 << fill_write_set;
  assign write_way_select = fill_write ? 4'd1 << fill_write_way : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_q <= '0;
    end else begin
      for (int slot = 0; slot < 128; slot++) begin
        if (write_set_select[slot / 4] && write_way_select[slot % 4]) begin
          valid_q[slot] <= 1'b1;
        end
      end
    end
  end

  // The set's valid bits are read with its tag word. Only the fill itself
  // writes them, in the next cycle, so they are still current when it
  // chooses its way.
  always_ff @(posedge clk) begin
    if (fill_read) begin
      fill_valid_bits_q <= valid_q[4*fill_read_set +: 4];
    end
  end

  assign fill_set_valid = fill_valid_bits_q;

  always_ff @(posedge clk) begin
    compare_valid_bits_q <= valid_q[4*lookup_set +: 4];
  end

  // four-way compare to the registered hit
  assign way_tag[0] = read_low[20:0];
  assign way_tag[1] = read_low[43:23];
  assign way_tag[2] = read_high[20:0];
  assign way_tag[3] = read_high[43:23];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_match[way] = compare_valid_bits_q[way] && way_tag[way] == compare_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
      hit_way <= '0;
    end else begin
      hit <= compare_valid && way_match != '0;
      if (!compare_valid) begin
        hit_way <= '0;
      end else if (way_match[0]) begin
        hit_way <= 2'd0;
      end else if (way_match[1]) begin
        hit_way <= 2'd1;
      end else if (way_match[2]) begin
        hit_way <= 2'd2;
      end else begin
        hit_way <= 2'd3;
      end
    end
  end

  // invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(lookup_read && (fill_read || fill_modify)));
      assert (!fill_write || fill_modify);
      assert (!compare_valid || (way_match & (way_match - 1'b1)) == '0);
    end
  end

endmodule
