// Data path: literal staging, copy unit, near history with the output queue,
// and line-cache data.
module fhc_datapath
  import fhc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // literals
  input  logic         lit_tvalid,
  output logic         lit_tready,
  input  logic [255:0] lit_tdata,
  input  logic [31:0]  lit_tkeep,
  input  logic         lit_tlast,

  // output stream
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic         out_tlast,

  // stream position
  input  logic         load_position,
  input  logic [31:5]  start_pos,
  output logic [31:0]  position,

  // issue and release
  input  logic         issue_valid,
  output logic         issue_ready,
  input  cmd_t         issue,
  output logic         release_valid,
  output release_t     release_pieces,
  output logic         copy_idle,
  output logic         copy_far_busy,

  // line fill
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [1:0]   fill_way,
  input  logic [4:0]   fill_set,
  input  logic [511:0] fill_data,
  output logic         fill_done,

  // events and status
  output logic         event_beat,
  output logic         error_literal,
  output logic         busy
);

  // literal ring
  logic         lit_read;
  logic         lit_available;
  logic [255:0] lit_data;
  logic         lit_last;
  logic         lit_short;
  logic         error_keep;
  logic         lit_holding;

  // near history
  logic         near_read_even;
  logic [9:0]   near_even_row;
  logic         near_read_odd;
  logic [9:0]   near_odd_row;
  logic [255:0] near_even_data;
  logic [255:0] near_odd_data;
  logic [7:0]   slot_free;
  logic         near_drained;
  logic         near_holding;
  logic         row_valid;
  logic [9:0]   row_number;
  logic [255:0] row_data;
  logic [5:0]   row_count;
  logic         row_last;
  logic         row_hold;
  logic         held_done;
  logic         held_last;

  // line cache
  logic [3:0]    cache_read;
  logic [23:0]   cache_address;
  logic [1023:0] cache_data;
  logic          cache_hold;

  logic error_count;
  logic copy_busy;

  fhc_lit_stage u_lit_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .lit_tvalid (lit_tvalid),
    .lit_tready (lit_tready),
    .lit_tdata  (lit_tdata),
    .lit_tkeep  (lit_tkeep),
    .lit_tlast  (lit_tlast),
    .read       (lit_read),
    .available  (lit_available),
    .read_data  (lit_data),
    .read_last  (lit_last),
    .read_short (lit_short),
    .error_keep (error_keep),
    .holding    (lit_holding)
  );

  fhc_copy u_copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue_valid   (issue_valid),
    .issue_ready   (issue_ready),
    .issue         (issue),
    .release_valid (release_valid),
    .release_pieces(release_pieces),
    .copy_idle     (copy_idle),
    .copy_far_busy (copy_far_busy),
    .load_position (load_position),
    .start_pos     (start_pos),
    .position      (position),
    .lit_available (lit_available),
    .lit_read      (lit_read),
    .lit_data      (lit_data),
    .lit_last      (lit_last),
    .lit_short     (lit_short),
    .error_literal (error_count),
    .near_read_even(near_read_even),
    .near_even_row (near_even_row),
    .near_read_odd (near_read_odd),
    .near_odd_row  (near_odd_row),
    .near_even_data(near_even_data),
    .near_odd_data (near_odd_data),
    .slot_free     (slot_free),
    .near_drained  (near_drained),
    .row_valid     (row_valid),
    .row_number    (row_number),
    .row_data      (row_data),
    .row_count     (row_count),
    .row_last      (row_last),
    .row_hold      (row_hold),
    .held_done     (held_done),
    .held_last     (held_last),
    .cache_read    (cache_read),
    .cache_address (cache_address),
    .cache_data    (cache_data),
    .cache_hold    (cache_hold),
    .busy          (copy_busy)
  );

  fhc_near_hist u_near_hist (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_position(load_position),
    .start_row    (start_pos[14:5]),
    .read_even    (near_read_even),
    .even_row     (near_even_row),
    .read_odd     (near_read_odd),
    .odd_row      (near_odd_row),
    .even_data    (near_even_data),
    .odd_data     (near_odd_data),
    .row_valid    (row_valid),
    .row_number   (row_number),
    .row_data     (row_data),
    .row_count    (row_count),
    .row_last     (row_last),
    .row_hold     (row_hold),
    .held_done    (held_done),
    .held_last    (held_last),
    .slot_free    (slot_free),
    .drained      (near_drained),
    .holding      (near_holding),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .out_tdata    (out_tdata),
    .out_tkeep    (out_tkeep),
    .out_tlast    (out_tlast),
    .event_beat   (event_beat)
  );

  fhc_line_cache u_line_cache (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (cache_read),
    .read_address(cache_address),
    .read_data   (cache_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_way    (fill_way),
    .fill_set    (fill_set),
    .fill_data   (fill_data),
    .fill_done   (fill_done),
    .fill_urgent (cache_hold)
  );

  assign error_literal = error_keep || error_count;
  assign busy = lit_holding || copy_busy || near_holding;

endmodule
