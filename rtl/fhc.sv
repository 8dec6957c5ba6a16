// Far-history copy engine of one Zstandard decompression engine. The control
// units (scan, tags, line table with the AXI4 read master, reorder buffer)
// turn sequences into descriptors and issue them in order once their lines
// are resident. The data path (literal staging, near history, line cache and
// copy unit) turns issued descriptors into 32-byte output rows.
module fhc #(
  parameter int ROB_DEPTH = 64
) (
  // clocks, resets and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         cfg_clken,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // sequences
  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [71:0]  seq_data,
  input  logic         seq_last,

  // literals
  input  logic         lit_tvalid,
  output logic         lit_tready,
  input  logic [255:0] lit_tdata,
  input  logic [31:0]  lit_tkeep,
  input  logic         lit_tlast,

  // output stream and writer commit position
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic         out_tlast,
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

  // AXI4-Lite registers on cfg_clk
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  import fhc_pkg::*;

  logic cfg_clk;

  // configuration, core copy
  logic [39:15] base;
  logic [4:0]   window_log2;
  logic [31:5]  start_pos;
  logic         flush_request;
  logic         restart_request;
  logic         load_config;
  logic         load_position;
  logic         flushing;

  // events and errors
  logic         event_sequence;
  logic         event_lookup;
  logic         event_fetch;
  logic         event_commit_wait;
  logic         event_beat;
  logic         error_offset;
  logic         error_read;
  logic         error_literal;
  logic         control_busy;
  logic         data_busy;
  logic [31:0]  position;

  // issue and release
  logic         issue_valid;
  logic         issue_ready;
  cmd_t         issue;
  logic         release_valid;
  release_t     release_pieces;
  logic         copy_idle;
  logic         copy_far_busy;

  // line fill
  logic         fill_valid;
  logic         fill_ready;
  logic [1:0]   fill_way;
  logic [4:0]   fill_set;
  logic [511:0] fill_data;
  logic         fill_done;

  fhc_clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (cfg_clken),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk)
  );

  // scan outputs are driven once the chains are stitched
  assign scan_out = '0;

  fhc_control #(
    .ROB_DEPTH(ROB_DEPTH)
  ) u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .seq_valid        (seq_valid),
    .seq_ready        (seq_ready),
    .seq_data         (seq_data),
    .seq_last         (seq_last),
    .wr_commit_pos    (wr_commit_pos),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arid       (m_axi_arid),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .base             (base),
    .window_log2      (window_log2),
    .flush_request    (flush_request),
    .restart_request  (restart_request),
    .load_config      (load_config),
    .load_position    (load_position),
    .flushing         (flushing),
    .start_pos        (start_pos),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue            (issue),
    .release_valid    (release_valid),
    .release_pieces   (release_pieces),
    .copy_idle        (copy_idle),
    .copy_far_busy    (copy_far_busy),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_way         (fill_way),
    .fill_set         (fill_set),
    .fill_data        (fill_data),
    .fill_done        (fill_done),
    .event_sequence   (event_sequence),
    .event_lookup     (event_lookup),
    .event_fetch      (event_fetch),
    .event_commit_wait(event_commit_wait),
    .error_offset     (error_offset),
    .error_read       (error_read),
    .busy             (control_busy)
  );

  fhc_datapath u_datapath (
    .clk           (clk),
    .rst_n         (rst_n),
    .lit_tvalid    (lit_tvalid),
    .lit_tready    (lit_tready),
    .lit_tdata     (lit_tdata),
    .lit_tkeep     (lit_tkeep),
    .lit_tlast     (lit_tlast),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .out_tdata     (out_tdata),
    .out_tkeep     (out_tkeep),
    .out_tlast     (out_tlast),
    .load_position (load_position),
    .start_pos     (start_pos),
    .position      (position),
    .issue_valid   (issue_valid),
    .issue_ready   (issue_ready),
    .issue         (issue),
    .release_valid (release_valid),
    .release_pieces(release_pieces),
    .copy_idle     (copy_idle),
    .copy_far_busy (copy_far_busy),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_way      (fill_way),
    .fill_set      (fill_set),
    .fill_data     (fill_data),
    .fill_done     (fill_done),
    .event_beat    (event_beat),
    .error_literal (error_literal),
    .busy          (data_busy)
  );

  fhc_regs u_regs (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .base             (base),
    .window_log2      (window_log2),
    .start_pos        (start_pos),
    .flush_request    (flush_request),
    .restart_request  (restart_request),
    .load_config      (load_config),
    .busy             (control_busy | data_busy),
    .flushing         (flushing),
    .position         (position),
    .event_sequence   (event_sequence),
    .event_lookup     (event_lookup),
    .event_fetch      (event_fetch),
    .event_commit_wait(event_commit_wait),
    .event_beat       (event_beat),
    .error_offset     (error_offset),
    .error_read       (error_read),
    .error_literal    (error_literal)
  );

endmodule
