// Control units of the copy engine: the offset scan with the tag store, the
// line table with the AXI4 read master, and the reorder buffer that issues
// descriptors to the data path in stream order.
module fhc_control
  import fhc_pkg::*;
#(
  parameter int ROB_DEPTH = 96
) (
  input  logic         clk,
  input  logic         rst_n,

  // sequences
  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [71:0]  seq_data,
  input  logic         seq_last,

  // writer commit position
  input  logic [31:0]  wr_commit_pos,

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

  // configuration, flush and restart
  input  logic [39:15] base,
  input  logic [4:0]   window_log2,
  input  logic         flush_request,
  input  logic         restart_request,
  output logic         load_config,
  output logic         load_position,
  output logic         flushing,
  input  logic [31:5]  start_pos,

  // issue and release
  output logic         issue_valid,
  input  logic         issue_ready,
  output cmd_t         issue,
  input  logic         release_valid,
  input  release_t     release_pieces,
  input  logic         copy_idle,
  input  logic         copy_far_busy,

  // line fill
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [1:0]   fill_way,
  output logic [4:0]   fill_set,
  output logic [511:0] fill_data,
  input  logic         fill_done,

  // events and status
  output logic         event_sequence,
  output logic         event_lookup,
  output logic         event_fetch,
  output logic         event_commit_wait,
  output logic         error_offset,
  output logic         error_read,
  output logic         busy
);

  // scan and tags
  logic        lookup_read;
  logic [4:0]  lookup_set;
  logic        compare_valid;
  logic [20:0] compare_tag;
  logic        tag_hit;
  logic [1:0]  tag_hit_way;
  logic        tags_clear;

  // scan and line table
  logic        tag_port_busy;
  logic        scan_wants_port;
  logic        table_room;
  logic        queue_room;
  logic        table_idle;
  logic        search_valid;
  logic [25:0] search_line;
  logic        found;
  logic [6:0]  found_entry;
  logic        found_hold;
  logic [1:0]  found_way;
  logic        found_freed;
  logic [6:0]  pick_entry;
  logic        update_valid;
  logic [6:0]  update_entry;
  logic        update_allocate;
  logic        update_hold;
  logic [1:0]  update_way;
  logic [25:0] update_line;
  logic        update_completes;

  // line table and tags
  logic        tag_fill_read;
  logic [4:0]  tag_fill_read_set;
  logic        tag_fill_modify;
  logic        tag_fill_write;
  logic [4:0]  tag_fill_write_set;
  logic [1:0]  tag_fill_write_way;
  logic [20:0] tag_fill_write_tag;
  logic [3:0]  tag_fill_set_valid;

  // scan and ROB
  logic        descriptor_valid;
  cmd_t        descriptor;
  logic        descriptor_ready;
  logic        rob_room;
  logic        rob_empty;

  // ROB head and line table
  logic        head_far;
  logic [6:0]  head_entry0;
  logic [6:0]  head_entry1;
  logic        head_two_lines;
  logic        head_hold0;
  logic        head_hold1;
  logic [1:0]  head_way0;
  logic [1:0]  head_way1;
  logic [4:0]  head_set0;

  logic [31:5] commit_row;
  logic        commit_stale;

  fhc_scan u_scan (
    .clk             (clk),
    .rst_n           (rst_n),
    .seq_valid       (seq_valid),
    .seq_ready       (seq_ready),
    .seq_data        (seq_data),
    .seq_last        (seq_last),
    .window_log2     (window_log2),
    .start_pos       (start_pos),
    .flush_request   (flush_request),
    .restart_request (restart_request),
    .load_config     (load_config),
    .load_position   (load_position),
    .flushing        (flushing),
    .copy_idle       (copy_idle),
    .commit_row      (commit_row),
    .commit_stale    (commit_stale),
    .lookup_read     (lookup_read),
    .lookup_set      (lookup_set),
    .compare_valid   (compare_valid),
    .compare_tag     (compare_tag),
    .tag_hit         (tag_hit),
    .tag_hit_way     (tag_hit_way),
    .tags_clear      (tags_clear),
    .tag_port_busy   (tag_port_busy),
    .scan_wants_port (scan_wants_port),
    .table_room      (table_room),
    .queue_room      (queue_room),
    .table_idle      (table_idle),
    .search_valid    (search_valid),
    .search_line     (search_line),
    .found           (found),
    .found_entry     (found_entry),
    .found_hold      (found_hold),
    .found_way       (found_way),
    .found_freed     (found_freed),
    .pick_entry      (pick_entry),
    .update_valid    (update_valid),
    .update_entry    (update_entry),
    .update_allocate (update_allocate),
    .update_hold     (update_hold),
    .update_way      (update_way),
    .update_line     (update_line),
    .update_completes(update_completes),
    .descriptor_valid(descriptor_valid),
    .descriptor      (descriptor),
    .descriptor_ready(descriptor_ready),
    .rob_room        (rob_room),
    .rob_empty       (rob_empty),
    .event_sequence  (event_sequence),
    .event_lookup    (event_lookup),
    .error_offset    (error_offset),
    .busy            (busy)
  );

  fhc_tags u_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_read   (lookup_read),
    .lookup_set    (lookup_set),
    .compare_valid (compare_valid),
    .compare_tag   (compare_tag),
    .hit           (tag_hit),
    .hit_way       (tag_hit_way),
    .fill_read     (tag_fill_read),
    .fill_read_set (tag_fill_read_set),
    .fill_modify   (tag_fill_modify),
    .fill_write    (tag_fill_write),
    .fill_write_set(tag_fill_write_set),
    .fill_write_way(tag_fill_write_way),
    .fill_write_tag(tag_fill_write_tag),
    .fill_set_valid(tag_fill_set_valid),
    .clear         (tags_clear)
  );

  fhc_fetch u_fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .base              (base),
    .window_log2       (window_log2),
    .wr_commit_pos     (wr_commit_pos),
    .restart_load      (load_position),
    .start_pos         (start_pos),
    .commit_row        (commit_row),
    .commit_stale      (commit_stale),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arid        (m_axi_arid),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .scan_hit          (tag_hit),
    .scan_hit_way      (tag_hit_way),
    .search_valid      (search_valid),
    .search_line       (search_line),
    .found             (found),
    .found_entry       (found_entry),
    .found_hold        (found_hold),
    .found_way         (found_way),
    .found_freed       (found_freed),
    .pick_entry        (pick_entry),
    .update_valid      (update_valid),
    .update_entry      (update_entry),
    .update_allocate   (update_allocate),
    .update_hold       (update_hold),
    .update_way        (update_way),
    .update_line       (update_line),
    .update_completes  (update_completes),
    .table_room        (table_room),
    .queue_room        (queue_room),
    .table_idle        (table_idle),
    .tag_port_busy     (tag_port_busy),
    .scan_wants_port   (scan_wants_port),
    .head_far          (head_far),
    .head_entry0       (head_entry0),
    .head_entry1       (head_entry1),
    .head_two_lines    (head_two_lines),
    .head_hold0        (head_hold0),
    .head_hold1        (head_hold1),
    .head_way0         (head_way0),
    .head_way1         (head_way1),
    .head_set0         (head_set0),
    .release_valid     (release_valid),
    .release_pieces    (release_pieces),
    .copy_far_busy     (copy_far_busy),
    .tag_fill_read     (tag_fill_read),
    .tag_fill_read_set (tag_fill_read_set),
    .tag_fill_modify   (tag_fill_modify),
    .tag_fill_write    (tag_fill_write),
    .tag_fill_write_set(tag_fill_write_set),
    .tag_fill_write_way(tag_fill_write_way),
    .tag_fill_write_tag(tag_fill_write_tag),
    .tag_fill_set_valid(tag_fill_set_valid),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_way          (fill_way),
    .fill_set          (fill_set),
    .fill_data         (fill_data),
    .fill_done         (fill_done),
    .event_fetch       (event_fetch),
    .event_commit_wait (event_commit_wait),
    .error_read        (error_read)
  );

  fhc_rob #(
    .ROB_DEPTH(ROB_DEPTH)
  ) u_rob (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_valid      (descriptor_valid),
    .write_cmd        (descriptor),
    .write_lines_ready(descriptor_ready),
    .has_room         (rob_room),
    .empty            (rob_empty),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue            (issue),
    .head_far         (head_far),
    .head_entry0      (head_entry0),
    .head_entry1      (head_entry1),
    .head_two_lines   (head_two_lines),
    .head_hold0       (head_hold0),
    .head_hold1       (head_hold1),
    .head_way0        (head_way0),
    .head_way1        (head_way1),
    .head_set0        (head_set0)
  );

endmodule
