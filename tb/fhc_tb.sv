// Self-checking testbench of fhc, written from the interface specification
module fhc_tb;

  import fhc_ref_pkg::*;

  timeunit 1ns;
  timeprecision 100fs;

  // register map
  localparam bit [7:0] REG_CONTROL = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_HIST_BASE_LO = 8'h08;
  localparam bit [7:0] REG_HIST_BASE_HI = 8'h0c;
  localparam bit [7:0] REG_WINDOW_LOG2 = 8'h10;
  localparam bit [7:0] REG_START_POS = 8'h14;
  localparam bit [7:0] REG_POSITION = 8'h18;
  localparam bit [7:0] REG_SEQUENCES = 8'h20;
  localparam bit [7:0] REG_OUT_BEATS = 8'h24;
  localparam bit [7:0] REG_LOOKUPS = 8'h28;
  localparam bit [7:0] REG_FETCHES = 8'h2c;
  localparam bit [7:0] REG_COMMIT_WAITS = 8'h30;

  localparam bit [31:0] CONTROL_FLUSH = 32'h1;
  localparam bit [31:0] CONTROL_RESTART = 32'h2;
  localparam bit [31:0] CONTROL_CLEAR = 32'h4;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_FLUSHING = 1;
  localparam int STATUS_ERR_LITERAL = 10;

  // responses that the read slave can give
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_SLVERR = 1;
  localparam int RESPONSE_DECERR = 2;
  localparam int RESPONSE_EXOKAY = 3;
  localparam int RESPONSE_NO_LAST = 4;

  // design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_clken = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         seq_valid = 1'b0;
  logic         seq_ready;
  logic [71:0]  seq_data = '0;
  logic         seq_last = 1'b0;

  logic         lit_tvalid = 1'b0;
  logic         lit_tready;
  logic [255:0] lit_tdata = '0;
  logic [31:0]  lit_tkeep = '0;
  logic         lit_tlast = 1'b0;

  logic         out_tvalid;
  logic         out_tready = 1'b0;
  logic [255:0] out_tdata;
  logic [31:0]  out_tkeep;
  logic         out_tlast;
  logic [31:0]  wr_commit_pos = '0;

  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [39:0]  m_axi_araddr;
  logic [6:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata = '0;
  logic [6:0]   m_axi_rid = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  // Inputs reach the design 0.2 ns after the clk edge that sets them, so
  // that flops behind clock gates, which see the edge one delta cycle
  // later, still sample the value from before the edge.
  localparam realtime INPUT_DELAY = 0.2;

  wire input_rst_n;
  wire input_cfg_rst_n;
  wire input_cfg_clken;
  wire input_scan_en;
  wire [15:0] input_scan_in;
  wire input_seq_valid;
  wire [71:0] input_seq_data;
  wire input_seq_last;
  wire input_lit_tvalid;
  wire [255:0] input_lit_tdata;
  wire [31:0] input_lit_tkeep;
  wire input_lit_tlast;
  wire input_out_tready;
  wire [31:0] input_wr_commit_pos;
  wire input_m_axi_arready;
  wire input_m_axi_rvalid;
  wire [511:0] input_m_axi_rdata;
  wire [6:0] input_m_axi_rid;
  wire [1:0] input_m_axi_rresp;
  wire input_m_axi_rlast;
  wire input_s_axil_awvalid;
  wire [7:0] input_s_axil_awaddr;
  wire input_s_axil_wvalid;
  wire [31:0] input_s_axil_wdata;
  wire [3:0] input_s_axil_wstrb;
  wire input_s_axil_bready;
  wire input_s_axil_arvalid;
  wire [7:0] input_s_axil_araddr;
  wire input_s_axil_rready;

  assign #(INPUT_DELAY) input_rst_n = rst_n;
  assign #(INPUT_DELAY) input_cfg_rst_n = cfg_rst_n;
  assign #(INPUT_DELAY) input_cfg_clken = cfg_clken;
  assign #(INPUT_DELAY) input_scan_en = scan_en;
  assign #(INPUT_DELAY) input_scan_in = scan_in;
  assign #(INPUT_DELAY) input_seq_valid = seq_valid;
  assign #(INPUT_DELAY) input_seq_data = seq_data;
  assign #(INPUT_DELAY) input_seq_last = seq_last;
  assign #(INPUT_DELAY) input_lit_tvalid = lit_tvalid;
  assign #(INPUT_DELAY) input_lit_tdata = lit_tdata;
  assign #(INPUT_DELAY) input_lit_tkeep = lit_tkeep;
  assign #(INPUT_DELAY) input_lit_tlast = lit_tlast;
  assign #(INPUT_DELAY) input_out_tready = out_tready;
  assign #(INPUT_DELAY) input_wr_commit_pos = wr_commit_pos;
  assign #(INPUT_DELAY) input_m_axi_arready = m_axi_arready;
  assign #(INPUT_DELAY) input_m_axi_rvalid = m_axi_rvalid;
  assign #(INPUT_DELAY) input_m_axi_rdata = m_axi_rdata;
  assign #(INPUT_DELAY) input_m_axi_rid = m_axi_rid;
  assign #(INPUT_DELAY) input_m_axi_rresp = m_axi_rresp;
  assign #(INPUT_DELAY) input_m_axi_rlast = m_axi_rlast;
  assign #(INPUT_DELAY) input_s_axil_awvalid = s_axil_awvalid;
  assign #(INPUT_DELAY) input_s_axil_awaddr = s_axil_awaddr;
  assign #(INPUT_DELAY) input_s_axil_wvalid = s_axil_wvalid;
  assign #(INPUT_DELAY) input_s_axil_wdata = s_axil_wdata;
  assign #(INPUT_DELAY) input_s_axil_wstrb = s_axil_wstrb;
  assign #(INPUT_DELAY) input_s_axil_bready = s_axil_bready;
  assign #(INPUT_DELAY) input_s_axil_arvalid = s_axil_arvalid;
  assign #(INPUT_DELAY) input_s_axil_araddr = s_axil_araddr;
  assign #(INPUT_DELAY) input_s_axil_rready = s_axil_rready;

  fhc dut (
    .clk            (clk),
    .rst_n          (input_rst_n),
    .cfg_rst_n      (input_cfg_rst_n),
    .cfg_clken      (input_cfg_clken),
    .scan_en        (input_scan_en),
    .scan_in        (input_scan_in),
    .scan_out       (scan_out),
    .seq_valid      (input_seq_valid),
    .seq_ready      (seq_ready),
    .seq_data       (input_seq_data),
    .seq_last       (input_seq_last),
    .lit_tvalid     (input_lit_tvalid),
    .lit_tready     (lit_tready),
    .lit_tdata      (input_lit_tdata),
    .lit_tkeep      (input_lit_tkeep),
    .lit_tlast      (input_lit_tlast),
    .out_tvalid     (out_tvalid),
    .out_tready     (input_out_tready),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .wr_commit_pos  (input_wr_commit_pos),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (input_m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (input_m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (input_m_axi_rdata),
    .m_axi_rid      (input_m_axi_rid),
    .m_axi_rresp    (input_m_axi_rresp),
    .m_axi_rlast    (input_m_axi_rlast),
    .s_axil_awvalid (input_s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (input_s_axil_awaddr),
    .s_axil_wvalid  (input_s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (input_s_axil_wdata),
    .s_axil_wstrb   (input_s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (input_s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (input_s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (input_s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (input_s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  string test_name = "workload";
  real   period_ns = 0.9375;

  dram_model   dram;
  stream_model model;

  longint unsigned cycle = 0;
  longint unsigned cycle_limit = 400000;
  bit              started = 1'b0;
  bit              reset_checks = 1'b0;

  // register contents as software has written them
  bit [39:0]   register_base = '0;
  int unsigned register_window = 22;
  bit [31:0]   register_start = '0;

  int failures = 0;
  int keep_going = 0;
  bit show_sequences = 1'b0;

  // The run stops at the first fault, or with +keep_going=N after N of them.
  // Checks later in the same time step would repeat the fault, so once the
  // run is stopping they print nothing.
  function automatic void fail(string message);
    if (failures <= keep_going)
      $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test_name, cycle);
    failures++;
    if (failures > keep_going)
      $finish;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("keep_going=%d", keep_going));
    show_sequences = $test$plusargs("show_sequences");
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // cfg_clk rises at the clk edges that end a cycle with cfg_clken high
  always @(posedge clk) begin
    cycle <= cycle + 1;
    cfg_clken <= !cfg_clken;
    if (cycle >= cycle_limit)
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
  end

  // ---------------------------------------------------------------------
  // Sequence source

  int              sequence_gap_percent = 0;
  bit              sequence_hold = 1'b0;
  longint unsigned accepted_total = 0;
  longint unsigned last_accept_cycle = 0;
  bit              accept_log = 1'b0;
  longint unsigned accept_cycles [$];
  sequence_record_t far_active [$];

  always @(posedge clk) begin
    sequence_record_t record;
    bit presenting;
    if (!rst_n) begin
      seq_valid <= 1'b0;
      far_active.delete();
    end else begin
      presenting = seq_valid;
      if (seq_valid && seq_ready) begin
        if (model.records.size() == 0)
          fail("sequence accepted that the bench did not present");
        record = model.records.pop_front();
        if (record.far)
          far_active.push_back(record);
        if (accept_log)
          accept_cycles.push_back(cycle);
        accepted_total <= accepted_total + 1;
        last_accept_cycle <= cycle;
        presenting = 1'b0;
      end
      if (!presenting) begin
        if (!sequence_hold && model.records.size() > 0 && $urandom_range(99) >= sequence_gap_percent) begin
          record = model.records[0];
          seq_valid <= 1'b1;
          seq_data <= {record.fields.offset, record.fields.match_length, record.fields.literal_length};
          seq_last <= record.fields.last;
        end else begin
          seq_valid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Literal source; with literal_spare set it offers filler beats once the
  // stream runs dry, for the literal error cases

  int              literal_gap_percent = 0;
  bit              literal_spare = 1'b0;
  bit              spare_presented = 1'b0;

  always @(posedge clk) begin
    literal_beat_t beat;
    bit presenting;
    if (!rst_n) begin
      lit_tvalid <= 1'b0;
      spare_presented <= 1'b0;
    end else begin
      presenting = lit_tvalid;
      if (lit_tvalid && lit_tready) begin
        if (!spare_presented) begin
          if (model.literal_beats.size() == 0)
            fail("literal beat accepted that the bench did not present");
          void'(model.literal_beats.pop_front());
        end
        presenting = 1'b0;
      end
      if (!presenting) begin
        if (model.literal_beats.size() > 0 && $urandom_range(99) >= literal_gap_percent) begin
          beat = model.literal_beats[0];
          lit_tvalid <= 1'b1;
          lit_tdata <= beat.data;
          lit_tkeep <= beat.keep;
          lit_tlast <= beat.last;
          spare_presented <= 1'b0;
        end else if (literal_spare && model.literal_beats.size() == 0) begin
          lit_tvalid <= 1'b1;
          lit_tdata <= {8{$urandom}};
          lit_tkeep <= '1;
          lit_tlast <= 1'b1;
          spare_presented <= 1'b1;
        end else begin
          lit_tvalid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Writer: scoreboard, DRAM history and commit position

  typedef struct {
    longint unsigned due;
    bit [31:0]       value;
  } commit_t;

  int              out_ready_percent = 100;
  int              commit_lag = 0;
  int              commit_jitter = 0;
  bit              compare_data = 1'b1;
  commit_t         commit_queue [$];
  longint unsigned out_beats_total = 0;
  longint unsigned out_bytes_total = 0;
  longint unsigned last_beat_cycle = 0;
  bit              beat_log = 1'b0;
  longint unsigned beat_cycles [$];
  int unsigned     quiet_cycles = 0;
  int unsigned     progress_limit = 20000;
  bit              out_waiting = 1'b0;
  bit [26:0]       writer_row = '0;
  logic [255:0]    out_data_held = '0;
  logic [31:0]     out_keep_held = '0;
  logic            out_last_held = 1'b0;

  // At a restart the writer commits the rest of the old stream with its
  // usual lag and shows the old stream's end for at least one cycle. It then
  // moves wr_commit_pos to the new start at once, or with writer_first_beat
  // set it keeps the old end until it commits the new stream's first beat.
  // From the end of the restart until the block can see the move, only
  // lines wholly before the new start may be read.
  bit              writer_first_beat = 1'b0;
  bit              commit_move_pending = 1'b0;
  bit              row_move_pending = 1'b0;
  bit              old_end_reached = 1'b1;
  bit              ended_before_move = 1'b0;
  bit              restart_watch = 1'b0;
  bit [31:0]       old_stream_end = '0;
  bit [31:0]       new_stream_start = '0;
  bit [31:0]       commit_at_end = '0;
  longint unsigned commit_changed_cycle = 0;

  // cycle in which the beat of timed_row is taken, for the latency probes
  bit              timed_armed = 1'b0;
  bit [26:0]       timed_row = '0;
  longint unsigned timed_cycle = 0;

  function automatic void take_beat();
    output_beat_t expected;
    bit [31:0] position;
    int differ;
    int first;
    bit [31:0] row_end;
    commit_t commit;
    if (model.expected.size() == 0) begin
      fail($sformatf("output beat beyond the expected stream (tkeep %08h, tlast %0d)", out_tkeep, out_tlast));
      return;
    end
    expected = model.expected.pop_front();
    position = {expected.row, 5'd0};
    differ = 0;
    first = -1;
    if (compare_data) begin
      for (int i = 0; i < 32; i++) begin
        if (expected.keep[i] && expected.known[i] && out_tdata[8*i +: 8] !== expected.data[8*i +: 8]) begin
          differ++;
          if (first < 0)
            first = i;
        end
      end
    end
    if (differ > 0)
      fail($sformatf("output byte at stream position %08h: %02h, expected %02h (%0d bytes of the beat differ; tkeep %08h, expected %08h; tlast %0d, expected %0d)",
                     position + first, out_tdata[8*first +: 8], expected.data[8*first +: 8], differ,
                     out_tkeep, expected.keep, out_tlast, expected.last));
    if (out_tkeep !== expected.keep || out_tlast !== expected.last)
      fail($sformatf("beat at stream position %08h: tkeep %08h, expected %08h; tlast %0d, expected %0d",
                     position, out_tkeep, expected.keep, out_tlast, expected.last));

    // The writer places beats by its own row count, one row a beat, so a
    // frame's short last beat still takes a whole row of DRAM.
    if (writer_row != expected.row)
      fail($sformatf("writer at row %07h, model at row %07h", writer_row, expected.row));
    position = {writer_row, 5'd0};
    writer_row = writer_row + 27'd1;
    if (row_move_pending && writer_row == old_stream_end[31:5]) begin
      writer_row = new_stream_start[31:5];
      row_move_pending = 1'b0;
    end
    model.dram.write_row(model.address_of(position), out_tdata, out_tkeep);
    commit.due = cycle + commit_lag + ((commit_jitter > 0) ? $urandom_range(commit_jitter) : 0);
    commit.value = position + 32;
    commit_queue.push_back(commit);
    row_end = position + 32;
    while (far_active.size() > 0 && $signed(far_active[0].end_position - row_end) <= 0)
      void'(far_active.pop_front());
    if (beat_log)
      beat_cycles.push_back(cycle);
    if (timed_armed && expected.row == timed_row) begin
      timed_cycle = cycle;
      timed_armed = 1'b0;
    end
  endfunction

  // Called once the RESTART write has been answered. The writer that moves
  // with the first beat needs no move of its own: its row count jumps to the
  // new start, so the first beat commits START_POS + 32. With no beat since
  // the last restart or reset, the end that it showed then still counts.
  function automatic void writer_restart(bit [31:0] old_end, bit [31:0] start);
    new_stream_start = {start[31:5], 5'd0};
    ended_before_move = 1'b0;
    restart_watch = 1'b1;
    if (!writer_first_beat) begin
      old_stream_end = old_end;
      old_end_reached = 1'b0;
      commit_move_pending = 1'b1;
    end else if (old_end != model.history_start) begin
      old_stream_end = old_end;
      old_end_reached = 1'b0;
    end
    row_move_pending = 1'b1;
    if (writer_row == old_end[31:5]) begin
      writer_row = new_stream_start[31:5];
      row_move_pending = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    commit_t commit;
    bit commit_held;
    bit [31:0] commit_next;
    if (!rst_n) begin
      commit_queue.delete();
      wr_commit_pos <= '0;
      commit_changed_cycle = cycle;
      writer_row = '0;
      out_waiting <= 1'b0;
      quiet_cycles = 0;
      commit_move_pending = 1'b0;
      row_move_pending = 1'b0;
      ended_before_move = 1'b0;
      restart_watch = 1'b0;
      old_stream_end = '0;
      old_end_reached = 1'b1;
    end else begin
      // A restart ends at the edge before seq_ready is first seen high
      // again, and that edge must come after a whole cycle of the old end.
      // The value may have stood since before the RESTART write.
      if (restart_watch && seq_ready) begin
        restart_watch = 1'b0;
        if (!old_end_reached && !(wr_commit_pos == old_stream_end && commit_changed_cycle + 2 <= cycle))
          fail($sformatf("restart ended (seq_ready high) with wr_commit_pos at %08h, before it had shown the old stream's end %08h for a cycle",
                         wr_commit_pos, old_stream_end));
      end

      if (started && out_waiting) begin
        if (!out_tvalid)
          fail("out_tvalid fell before its beat was taken");
        if (out_tdata !== out_data_held || out_tkeep !== out_keep_held || out_tlast !== out_last_held)
          fail("out_tdata, out_tkeep or out_tlast changed while out_tready was low");
      end
      if (out_tvalid && out_tready) begin
        take_beat();
        out_beats_total <= out_beats_total + 1;
        out_bytes_total <= out_bytes_total + $countones(out_tkeep);
        last_beat_cycle <= cycle;
        quiet_cycles = 0;
      end else if (model.expected.size() > 0) begin
        quiet_cycles++;
        if (quiet_cycles > progress_limit)
          fail($sformatf("no output beat for %0d cycles with %0d beats expected", progress_limit, model.expected.size()));
      end
      out_waiting <= out_tvalid && !out_tready;
      out_data_held <= out_tdata;
      out_keep_held <= out_tkeep;
      out_last_held <= out_tlast;

      // the block sees the move as a change of wr_commit_pos[31:5]
      if (ended_before_move && wr_commit_pos[31:5] != commit_at_end[31:5])
        ended_before_move = 1'b0;
      if (!old_end_reached && wr_commit_pos == old_stream_end)
        old_end_reached = 1'b1;

      // commit, or move to the new stream; the old end is held for a cycle
      commit_next = wr_commit_pos;
      if (commit_move_pending && old_end_reached) begin
        commit_next = new_stream_start;
        commit_move_pending = 1'b0;
      end else begin
        commit_held = 1'b0;
        while (commit_queue.size() > 0 && commit_queue[0].due <= cycle && !commit_held) begin
          commit = commit_queue.pop_front();
          commit_next = commit.value;
          if (!old_end_reached && commit.value == old_stream_end)
            commit_held = 1'b1;
        end
      end
      if (commit_next != wr_commit_pos)
        commit_changed_cycle = cycle;
      wr_commit_pos <= commit_next;
    end
    out_tready <= ($urandom_range(99) < out_ready_percent);
  end

  // ---------------------------------------------------------------------
  // AXI4 read slave serving the DRAM history

  typedef struct {
    bit [6:0]        id;
    bit [39:0]       address;
    longint unsigned due;
    bit [511:0]      data;
  } read_t;

  read_t           reads [$];
  int              read_latency = 300;
  int              read_jitter = 0;
  bit              read_shuffle = 1'b0;
  int              ar_ready_percent = 100;
  int              response_plan [$];
  bit              hold_all = 1'b0;
  bit              held [bit [39:0]];
  bit              exempt [bit [39:0]];
  bit              unknown_id_request = 1'b0;
  bit              unknown_id_on_ar = 1'b0;
  bit              response_spurious = 1'b0;
  bit [6:0]        response_id = '0;
  bit              duplicate_request = 1'b0;
  bit              duplicate_next = 1'b0;
  bit [6:0]        duplicate_id = '0;
  bit [511:0]      duplicate_data = '0;
  longint unsigned fetches_total = 0;
  int unsigned     address_reads [bit [39:0]];
  bit              ar_waiting = 1'b0;
  logic [39:0]     ar_address_held = '0;
  logic [6:0]      ar_id_held = '0;
  bit [31:0]       ar_commit = '0;
  bit              ar_before_move = 1'b0;
  bit [31:0]       ar_start = '0;
  int unsigned     reads_before_move = 0;
  int unsigned     rready_low_cycles = 0;
  int unsigned     rready_limit = 4;
  int unsigned     response_wait_max = 0;
  int unsigned     rready_low_worst = 0;

  // A response that a run places against the AR channel: its ID, the cycle
  // in which it is presented, and, while ar_hold is set, the one cycle in
  // which m_axi_arready is high.
  bit              stray_armed = 1'b0;
  bit              stray_check = 1'b0;
  bit              stray_watch = 1'b0;
  bit [6:0]        stray_id = '0;
  longint unsigned stray_cycle = 0;
  longint unsigned stray_on_ar = 0;
  bit              ar_hold = 1'b0;
  longint unsigned ar_open_cycle = 0;

  function automatic int find_read(bit [39:0] address);
    foreach (reads[i])
      if (reads[i].address == address)
        return i;
    return -1;
  endfunction

  function automatic int unsigned reads_of(bit [39:0] address);
    if (address_reads.exists(address))
      return address_reads[address];
    return 0;
  endfunction

  // The read must serve a line of an accepted far match, at its window
  // address, and the line must lie below the commit position. Between the
  // end of a restart and the writer's move, the line must instead lie
  // wholly before the new stream's start.
  function automatic void check_line(bit [39:0] address, bit [31:0] commit, bit before_move, bit [31:0] start);
    bit [39:0] mask;
    bit [31:0] target;
    bit [31:0] window_lines;
    bit [31:0] step;
    bit [25:0] line;
    bit [31:0] line_end;
    bit found;
    bit covered;
    mask = model.window_size() - 40'd1;
    if ((address & ~mask) != model.used_base())
      fail($sformatf("read of %010h outside the history window at %010h of 2^%0d bytes",
                     address, model.used_base(), model.window_log2));
    target = 32'((address & mask) >> 6);
    window_lines = 32'd1 << (model.window_log2 - 6);
    found = 1'b0;
    covered = 1'b0;
    foreach (far_active[i]) begin
      step = (target - {6'd0, far_active[i].first_line}) & (window_lines - 1);
      for (bit [31:0] distance = step; distance < far_active[i].line_count; distance += window_lines) begin
        line = far_active[i].first_line + distance[25:0];
        line_end = {line, 6'd0} + 32'd64;
        found = 1'b1;
        if (before_move && $signed(start - line_end) >= 0)
          covered = 1'b1;
        if (!before_move && $signed(commit - line_end) >= 0)
          covered = 1'b1;
      end
    end
    if (!found)
      fail($sformatf("read of line %010h, which no accepted far match needs", address));
    else if (!covered && before_move)
      fail($sformatf("read of line %010h after a restart, at or after START_POS %08h, with wr_commit_pos at %08h before the writer moved it",
                     address, start, commit));
    else if (!covered)
      fail($sformatf("read of line %010h before wr_commit_pos (%08h) covers it", address, commit));
  endfunction

  function automatic void accept_read();
    read_t read;
    if (m_axi_araddr[5:0] != 6'd0)
      fail($sformatf("araddr %010h is not line aligned", m_axi_araddr));
    if (m_axi_arlen != 8'd0 || m_axi_arsize != 3'd6 || m_axi_arburst != 2'd1)
      fail($sformatf("arlen %0d, arsize %0d, arburst %0d; expected 0, 6 and 1", m_axi_arlen, m_axi_arsize, m_axi_arburst));
    if (reads.size() >= 128)
      fail("a 129th read outstanding");
    foreach (reads[i]) begin
      if (reads[i].id == m_axi_arid)
        fail($sformatf("ARID %0d reused while its read is outstanding", m_axi_arid));
      if (reads[i].address == m_axi_araddr)
        fail($sformatf("second read of line %010h while one is outstanding", m_axi_araddr));
    end
    check_line(m_axi_araddr, ar_commit, ar_before_move, ar_start);
    if (ar_before_move)
      reads_before_move++;
    read.id = m_axi_arid;
    read.address = m_axi_araddr;
    read.due = cycle + read_latency - 1 + ((read_jitter > 0) ? $urandom_range(read_jitter) : 0);
    read.data = model.dram.read_line(m_axi_araddr);
    reads.push_back(read);
    address_reads[m_axi_araddr] = reads_of(m_axi_araddr) + 1;
  endfunction

  task automatic present_response();
    int chosen;
    int kind;
    int ready_count;
    bit [6:0] free_id;
    bit used;
    free_id = '0;
    if (duplicate_next) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rid <= duplicate_id;
      m_axi_rdata <= duplicate_data;
      m_axi_rresp <= 2'd0;
      m_axi_rlast <= 1'b1;
      response_spurious = 1'b1;
      response_id = duplicate_id;
      duplicate_next = 1'b0;
      return;
    end
    if (stray_armed && cycle == stray_cycle) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rid <= stray_id;
      m_axi_rdata <= {16{$urandom}};
      m_axi_rresp <= 2'd0;
      m_axi_rlast <= 1'b1;
      response_spurious = 1'b1;
      response_id = stray_id;
      stray_armed = 1'b0;
      return;
    end
    // An ID that no accepted read holds: either the one that AR is offering
    // and has not had accepted yet, or one that is not on AR either. The
    // search for the latter starts from the top, away from the IDs that the
    // design is likely to hand out next.
    if (unknown_id_request && reads.size() > 0 && (!unknown_id_on_ar || (m_axi_arvalid && !m_axi_arready))) begin
      for (int id = 127; id >= 0; id--) begin
        used = (m_axi_arvalid && m_axi_arid == id) != unknown_id_on_ar;
        foreach (reads[i])
          if (reads[i].id == id)
            used = 1'b1;
        if (!used) begin
          free_id = id;
          break;
        end
      end
      m_axi_rvalid <= 1'b1;
      m_axi_rid <= free_id;
      m_axi_rdata <= {16{$urandom}};
      m_axi_rresp <= 2'd0;
      m_axi_rlast <= 1'b1;
      response_spurious = 1'b1;
      response_id = free_id;
      unknown_id_request = 1'b0;
      return;
    end
    chosen = -1;
    ready_count = 0;
    foreach (reads[i]) begin
      if (reads[i].due <= cycle && !held.exists(reads[i].address) &&
          (!hold_all || exempt.exists(reads[i].address))) begin
        ready_count++;
        if (chosen < 0)
          chosen = i;
        else if (read_shuffle && $urandom_range(ready_count - 1) == 0)
          chosen = i;
        else if (!read_shuffle && reads[i].due < reads[chosen].due)
          chosen = i;
      end
    end
    if (chosen < 0) begin
      m_axi_rvalid <= 1'b0;
      return;
    end
    kind = (response_plan.size() > 0) ? response_plan.pop_front() : RESPONSE_OKAY;
    m_axi_rvalid <= 1'b1;
    m_axi_rid <= reads[chosen].id;
    m_axi_rdata <= reads[chosen].data;
    m_axi_rresp <= (kind == RESPONSE_SLVERR) ? 2'd2 : (kind == RESPONSE_DECERR) ? 2'd3 :
                   (kind == RESPONSE_EXOKAY) ? 2'd1 : 2'd0;
    m_axi_rlast <= (kind != RESPONSE_NO_LAST);
    response_spurious = 1'b0;
    response_id = reads[chosen].id;
  endtask

  always @(posedge clk) begin
    int index;
    if (!rst_n) begin
      reads.delete();
      m_axi_rvalid <= 1'b0;
      m_axi_arready <= 1'b0;
      ar_waiting <= 1'b0;
      response_spurious = 1'b0;
      duplicate_next = 1'b0;
      rready_low_cycles = 0;
    end else begin
      // address channel
      if (started && ar_waiting && (!m_axi_arvalid || m_axi_araddr !== ar_address_held || m_axi_arid !== ar_id_held))
        fail("AR request changed or withdrawn before it was accepted");
      if (m_axi_arvalid && !ar_waiting) begin
        ar_commit = wr_commit_pos;
        ar_before_move = ended_before_move;
        ar_start = new_stream_start;
      end
      if (m_axi_arvalid && m_axi_arready) begin
        accept_read();
        fetches_total <= fetches_total + 1;
      end
      ar_waiting <= m_axi_arvalid && !m_axi_arready;
      ar_address_held <= m_axi_araddr;
      ar_id_held <= m_axi_arid;
      if (stray_watch && stray_on_ar == 0 && m_axi_arvalid && m_axi_arid == stray_id)
        stray_on_ar = cycle;

      // the placed response must meet an empty fill buffer
      if (stray_check && !stray_armed && cycle == stray_cycle + 1) begin
        if (!(m_axi_rvalid && m_axi_rready))
          fail("m_axi_rready low with no response taken for many cycles");
        stray_check = 1'b0;
      end

      // data channel
      if (m_axi_rvalid && m_axi_rready) begin
        if (!response_spurious && duplicate_request) begin
          duplicate_next = 1'b1;
          duplicate_id = response_id;
          duplicate_data = m_axi_rdata;
          duplicate_request = 1'b0;
        end
        if (!response_spurious) begin
          index = -1;
          foreach (reads[i])
            if (reads[i].id == response_id)
              index = i;
          if (index >= 0)
            reads.delete(index);
        end
        response_spurious = 1'b0;
      end
      if (m_axi_rvalid && !m_axi_rready) begin
        rready_low_cycles++;
        if (rready_low_cycles > response_wait_max)
          response_wait_max = rready_low_cycles;
        if (rready_low_cycles > rready_low_worst)
          rready_low_worst = rready_low_cycles;
        if (rready_low_cycles > rready_limit)
          fail($sformatf("m_axi_rready low for more than %0d cycles with a response waiting", rready_limit));
      end else begin
        rready_low_cycles = 0;
      end
      if (!m_axi_rvalid || m_axi_rready)
        present_response();

      // AR is held while a response for an unknown ID is out, so that the
      // ID stays unknown
      if (ar_hold)
        m_axi_arready <= (cycle == ar_open_cycle);
      else
        m_axi_arready <= !unknown_id_request && !response_spurious && ($urandom_range(99) < ar_ready_percent);
    end
  end

  // ---------------------------------------------------------------------
  // Port rules: core reset, cfg_clk phase and AXI4-Lite protocol

  bit          core_reset_seen = 1'b0;
  bit          cfg_reset_seen = 1'b0;
  bit          previous_edge_cfg = 1'b0;
  logic [4:0]  axil_flags_held = '0;
  logic [1:0]  axil_bresp_held = '0;
  logic [33:0] axil_read_held = '0;
  bit          axil_address_taken = 1'b0;
  bit          axil_data_taken = 1'b0;
  bit          axil_read_taken = 1'b0;
  bit          axil_b_waiting = 1'b0;
  bit          axil_r_waiting = 1'b0;

  always @(posedge clk) begin
    logic [4:0] flags;
    if (reset_checks && core_reset_seen &&
        (seq_ready || lit_tready || out_tvalid || m_axi_arvalid || m_axi_rready))
      fail($sformatf("in the cycle after an edge that sampled rst_n low: seq_ready %0d lit_tready %0d out_tvalid %0d m_axi_arvalid %0d m_axi_rready %0d",
                     seq_ready, lit_tready, out_tvalid, m_axi_arvalid, m_axi_rready));
    core_reset_seen <= !rst_n;

    // register port outputs move only after cfg_clk edges
    flags = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
    if (started && !previous_edge_cfg) begin
      if (flags !== axil_flags_held ||
          (s_axil_bvalid && s_axil_bresp !== axil_bresp_held) ||
          (s_axil_rvalid && {s_axil_rdata, s_axil_rresp} !== axil_read_held))
        fail("AXI4-Lite outputs changed after a clk edge that is not a cfg_clk edge");
    end
    axil_flags_held <= flags;
    axil_bresp_held <= s_axil_bresp;
    axil_read_held <= {s_axil_rdata, s_axil_rresp};
    previous_edge_cfg <= cfg_clken;

    if (cfg_clken) begin
      if (reset_checks && cfg_reset_seen && flags != 5'd0)
        fail($sformatf("AXI4-Lite ready or valid high after a cfg_clk edge that sampled cfg_rst_n low (awready, wready, arready, bvalid, rvalid = %05b)", flags));
      if (!cfg_rst_n) begin
        if (reset_checks && ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) ||
                             (s_axil_arvalid && s_axil_arready)))
          fail("AXI4-Lite handshake at a cfg_clk edge that samples cfg_rst_n low");
        axil_address_taken = 1'b0;
        axil_data_taken = 1'b0;
        axil_read_taken = 1'b0;
        axil_b_waiting <= 1'b0;
        axil_r_waiting <= 1'b0;
      end else if (started) begin
        if (axil_b_waiting && !s_axil_bvalid)
          fail("s_axil_bvalid fell before the response was taken");
        if (axil_r_waiting && (!s_axil_rvalid || {s_axil_rdata, s_axil_rresp} !== axil_read_held))
          fail("s_axil_rvalid or s_axil_rdata changed before the response was taken");
        if (s_axil_bvalid && !(axil_address_taken && axil_data_taken))
          fail("write response with no write accepted");
        if (s_axil_rvalid && !axil_read_taken)
          fail("read response with no read accepted");
        if (s_axil_bvalid && s_axil_bready) begin
          if (s_axil_bresp != 2'd0)
            fail($sformatf("write response %0d, expected OKAY", s_axil_bresp));
          axil_address_taken = 1'b0;
          axil_data_taken = 1'b0;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          if (s_axil_rresp != 2'd0)
            fail($sformatf("read response %0d, expected OKAY", s_axil_rresp));
          axil_read_taken = 1'b0;
        end
        if (s_axil_awvalid && s_axil_awready) begin
          if (axil_address_taken)
            fail("second write address accepted before the first write was answered");
          axil_address_taken = 1'b1;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          if (axil_data_taken)
            fail("second write data accepted before the first write was answered");
          axil_data_taken = 1'b1;
        end
        if (s_axil_arvalid && s_axil_arready) begin
          if (axil_read_taken)
            fail("second read accepted before the first read was answered");
          axil_read_taken = 1'b1;
        end
        axil_b_waiting <= s_axil_bvalid && !s_axil_bready;
        axil_r_waiting <= s_axil_rvalid && !s_axil_rready;
      end
      cfg_reset_seen <= !cfg_rst_n;
    end
  end

  // stall causes visible at the ports
  longint unsigned stall_sequence_total = 0;
  longint unsigned stall_literal_total = 0;
  longint unsigned idle_output_total = 0;
  longint unsigned read_busy_total = 0;
  longint unsigned reads_in_flight_total = 0;
  longint unsigned response_stall_total = 0;

  always @(posedge clk) begin
    if (rst_n && started) begin
      if (seq_valid && !seq_ready)
        stall_sequence_total <= stall_sequence_total + 1;
      if (lit_tvalid && !lit_tready)
        stall_literal_total <= stall_literal_total + 1;
      if (out_tready && !out_tvalid)
        idle_output_total <= idle_output_total + 1;
      if (reads.size() > 0)
        read_busy_total <= read_busy_total + 1;
      reads_in_flight_total <= reads_in_flight_total + reads.size();
      if (m_axi_rvalid && !m_axi_rready)
        response_stall_total <= response_stall_total + 1;
    end
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite master, driven and sampled at cfg_clk edges only

  int              axil_ready_delay = 0;
  longint unsigned last_write_cycle = 0;
  longint unsigned last_read_cycle = 0;

  // The run's own code samples and drives at the falling edge of clk, while
  // the port models work at the rising edge. Verilator evaluates a resumed
  // wait and the always blocks of one clk edge in separate passes, so code
  // that woke on the rising edge could see values from either side of it.
  typedef struct {
    longint unsigned number;
    bit awvalid;
    bit awready;
    bit wvalid;
    bit wready;
    bit bvalid;
    bit bready;
    bit arvalid;
    bit arready;
    bit rvalid;
    bit rready;
    bit [31:0] rdata;
  } cfg_view_t;

  // returns just after the next cfg_clk edge, with the port as the edge saw it
  task automatic cfg_step(output cfg_view_t view);
    do
      @(negedge clk);
    while (!cfg_clken);
    view.number = cycle;
    view.awvalid = s_axil_awvalid;
    view.awready = s_axil_awready;
    view.wvalid = s_axil_wvalid;
    view.wready = s_axil_wready;
    view.bvalid = s_axil_bvalid;
    view.bready = s_axil_bready;
    view.arvalid = s_axil_arvalid;
    view.arready = s_axil_arready;
    view.rvalid = s_axil_rvalid;
    view.rready = s_axil_rready;
    view.rdata = s_axil_rdata;
    @(negedge clk);
  endtask

  task automatic cfg_edge();
    cfg_view_t view;
    cfg_step(view);
  endtask

  task automatic tick(int count);
    repeat (count)
      @(negedge clk);
  endtask

  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic int unsigned clamp_window(bit [4:0] value);
    if (value < 15)
      return 15;
    if (value > 30)
      return 30;
    return value;
  endfunction

  function automatic void update_registers(bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] mask;
    mask = strobe_mask(strobe);
    case (address & 8'hfc)
      REG_HIST_BASE_LO: begin
        register_base[31:0] = (register_base[31:0] & ~mask) | (data & mask);
        register_base[14:0] = '0;
      end
      REG_HIST_BASE_HI:
        if (strobe[0])
          register_base[39:32] = data[7:0];
      REG_WINDOW_LOG2:
        if (strobe[0])
          register_window = clamp_window(data[4:0]);
      REG_START_POS: begin
        register_start = (register_start & ~mask) | (data & mask);
        register_start[4:0] = '0;
      end
      default: ;
    endcase
  endfunction

  function automatic void reset_registers();
    register_base = '0;
    register_window = 22;
    register_start = '0;
  endfunction

  task automatic reg_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    cfg_view_t view;
    bit address_done;
    bit data_done;
    int guard;
    address_done = 1'b0;
    data_done = 1'b0;
    guard = 0;
    cfg_edge();
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr <= address;
    s_axil_wvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= strobe;
    while (!(address_done && data_done)) begin
      cfg_step(view);
      if (view.awvalid && view.awready) begin
        address_done = 1'b1;
        s_axil_awvalid <= 1'b0;
      end
      if (view.wvalid && view.wready) begin
        data_done = 1'b1;
        s_axil_wvalid <= 1'b0;
      end
      guard++;
      if (guard > 200)
        fail($sformatf("write to register %02h not accepted", address));
    end
    last_write_cycle = view.number;
    update_registers(address, data, strobe);
    if (axil_ready_delay > 0)
      repeat ($urandom_range(axil_ready_delay))
        cfg_edge();
    s_axil_bready <= 1'b1;
    guard = 0;
    do begin
      cfg_step(view);
      guard++;
      if (guard > 200)
        fail($sformatf("no response to the write of register %02h", address));
    end while (!(view.bvalid && view.bready));
    s_axil_bready <= 1'b0;
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    cfg_view_t view;
    int guard;
    guard = 0;
    cfg_edge();
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= address;
    do begin
      cfg_step(view);
      guard++;
      if (guard > 200)
        fail($sformatf("read of register %02h not accepted", address));
    end while (!(view.arvalid && view.arready));
    s_axil_arvalid <= 1'b0;
    last_read_cycle = view.number;
    if (axil_ready_delay > 0)
      repeat ($urandom_range(axil_ready_delay))
        cfg_edge();
    s_axil_rready <= 1'b1;
    guard = 0;
    do begin
      cfg_step(view);
      guard++;
      if (guard > 200)
        fail($sformatf("no response to the read of register %02h", address));
    end while (!(view.rvalid && view.rready));
    data = view.rdata;
    s_axil_rready <= 1'b0;
  endtask

  // waits for the presented accesses to be accepted and withdraws each
  task automatic accept_accesses(bit address, bit data, bit read, string name);
    cfg_view_t view;
    int guard;
    guard = 0;
    while (address || data || read) begin
      cfg_step(view);
      if (address && view.awready) begin
        address = 1'b0;
        s_axil_awvalid <= 1'b0;
      end
      if (data && view.wready) begin
        data = 1'b0;
        s_axil_wvalid <= 1'b0;
      end
      if (read && view.arready) begin
        read = 1'b0;
        s_axil_arvalid <= 1'b0;
      end
      guard++;
      if (guard > 100)
        fail($sformatf("%s not accepted", name));
    end
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, string name);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (register %02h) reads %08h, expected %08h", name, address, data, expected));
  endtask

  task automatic expect_errors(bit [2:0] errors);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[10:8] !== errors)
      fail($sformatf("STATUS error bits %03b, expected %03b", status[10:8], errors));
  endtask

  task automatic write_base(bit [39:0] base);
    reg_write(REG_HIST_BASE_LO, base[31:0]);
    reg_write(REG_HIST_BASE_HI, {24'd0, base[39:32]});
  endtask

  // A timed CONTROL write: presented in the cycle before a cfg_clk edge,
  // withdrawn after it, and its response taken later.
  task automatic control_present(bit [31:0] data);
    if (!cfg_clken)
      fail("timed CONTROL write presented away from a cfg_clk edge");
    if (!(s_axil_awready && s_axil_wready))
      fail("AXI4-Lite not ready for a timed CONTROL write");
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr <= REG_CONTROL;
    s_axil_wvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hf;
    last_write_cycle = cycle;
  endtask

  task automatic control_withdraw();
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
  endtask

  // bready reaches the port before the coming edge, so a response already
  // waiting is taken at the next cfg_clk edge
  task automatic control_response();
    int guard;
    s_axil_bready <= 1'b1;
    guard = 0;
    while (!(cfg_clken && s_axil_bvalid)) begin
      @(negedge clk);
      guard++;
      if (guard > 400)
        fail("no response to a timed CONTROL write");
    end
    @(negedge clk);
    s_axil_bready <= 1'b0;
  endtask

  // Returns the number of the clk edge that takes the write, the first
  // cfg_clk edge from edge target on.
  task automatic control_write_at(longint unsigned target, bit [31:0] data, output longint unsigned effect);
    while (cycle < target || !cfg_clken)
      @(negedge clk);
    control_present(data);
    effect = cycle;
    @(negedge clk);
    control_withdraw();
    control_response();
  endtask

  // ---------------------------------------------------------------------
  // Stimulus

  longint unsigned accepted_at_clear = 0;
  longint unsigned beats_at_clear = 0;
  longint unsigned fetches_at_clear = 0;
  int unsigned     lookups_at_clear = 0;

  function automatic sequence_record_t add_sequence(int unsigned literal_length, int unsigned match_length,
                                                    bit [31:0] offset, bit last);
    bit [7:0] literals [$];
    repeat (literal_length)
      literals.push_back(8'($urandom));
    if (show_sequences)
      $display("sequence %0d at %08h: L %0d, M %0d, O %0d, last %0d",
               model.sequence_count, model.position, literal_length, match_length, offset, last);
    return model.add_sequence(20'(literal_length), 20'(match_length), offset, last, literals);
  endfunction

  typedef struct {
    int unsigned max_literal;
    int unsigned min_match;
    int unsigned max_match;
    int unsigned far_percent;
    int unsigned small_percent;
    int unsigned far_limit;
    int unsigned last_percent;
  } mix_t;

  function automatic mix_t make_mix(int unsigned max_literal, int unsigned min_match, int unsigned max_match,
                                    int unsigned far_percent, int unsigned small_percent,
                                    int unsigned far_limit, int unsigned last_percent);
    mix_t mix;
    mix.max_literal = max_literal;
    mix.min_match = min_match;
    mix.max_match = max_match;
    mix.far_percent = far_percent;
    mix.small_percent = small_percent;
    mix.far_limit = far_limit;
    mix.last_percent = last_percent;
    return mix;
  endfunction

  // a random sequence whose match copies only defined bytes
  function automatic sequence_record_t add_random(mix_t mix, bit last = 1'b0);
    int unsigned literal_length;
    int unsigned match_length;
    bit [31:0] offset;
    int unsigned kind;
    bit found;
    literal_length = $urandom_range(mix.max_literal);
    match_length = $urandom_range(mix.max_match, mix.min_match);
    offset = 32'd1;
    found = 1'b0;
    for (int attempt = 0; attempt < 40 && !found; attempt++) begin
      kind = $urandom_range(99);
      if (kind < mix.far_percent)
        offset = $urandom_range(mix.far_limit, NEAR_LIMIT + 1);
      else if (kind < mix.far_percent + mix.small_percent)
        offset = $urandom_range(63, 1);
      else
        offset = $urandom_range(NEAR_LIMIT, 64);
      found = model.match_known(20'(literal_length), 20'(match_length), offset);
    end
    if (!found)
      match_length = 0;
    return add_sequence(literal_length, match_length, offset,
                        last || ($urandom_range(99) < mix.last_percent));
  endfunction

  // closes the open frame with an empty sequence
  function automatic void end_frame();
    void'(add_sequence(0, 0, 0, 1));
  endfunction

  // ---------------------------------------------------------------------
  // Run control

  function automatic void phase(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  task automatic wait_idle(int limit = 60000);
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    while (quiet < 20) begin
      @(negedge clk);
      guard++;
      if (model.records.size() == 0 && model.literal_beats.size() == 0 && model.expected.size() == 0 &&
          reads.size() == 0 && !out_tvalid && !m_axi_arvalid)
        quiet++;
      else
        quiet = 0;
      if (guard > limit)
        fail($sformatf("not idle after %0d cycles: %0d sequences, %0d literal beats, %0d output beats and %0d reads pending",
                       limit, model.records.size(), model.literal_beats.size(), model.expected.size(), reads.size()));
    end
  endtask

  task automatic wait_not_busy();
    bit [31:0] status;
    int guard;
    guard = 0;
    do begin
      reg_read(REG_STATUS, status);
      guard++;
      if (guard > 200)
        fail("STATUS.BUSY still set with the block idle at its ports");
    end while (status[STATUS_BUSY]);
  endtask

  task automatic wait_bytes(longint unsigned target);
    while (out_bytes_total < target)
      @(negedge clk);
  endtask

  task automatic wait_accepted(int unsigned index);
    while (model.records.size() > 0 && model.records[0].index <= index)
      @(negedge clk);
  endtask

  // The core loads the configuration at the end of a flush; a restart also
  // moves the stream. A restart may end only once wr_commit_pos has shown
  // the old stream's end, which the writer reaches after its usual lag. A
  // flush that does not end fails once and returns with ended clear.
  task automatic wait_flush_end(bit restart, int limit = 4000);
    bit ended;
    wait_flush_end_within(restart, limit, ended);
  endtask

  task automatic wait_flush_end_within(bit restart, int limit, output bit ended);
    bit [31:0] status;
    string name;
    int guard;
    name = "flush";
    if (restart)
      name = "restart";
    ended = 1'b0;
    guard = 0;
    do begin
      reg_read(REG_STATUS, status);
      guard++;
      if (guard > limit && status[STATUS_FLUSHING]) begin
        fail($sformatf("%s did not end in %0d STATUS reads (STATUS %08h, seq_ready %0d, wr_commit_pos %08h, %0d reads outstanding)",
                       name, limit, status, seq_ready, wr_commit_pos, reads.size()));
        return;
      end
    end while (status[STATUS_FLUSHING]);
    ended = 1'b1;
    if (reads.size() != 0)
      fail($sformatf("flush ended with %0d reads outstanding", reads.size()));
    model.set_config(register_base, register_window);
    if (restart) begin
      if (!old_end_reached)
        fail($sformatf("restart ended with wr_commit_pos at %08h, before the old stream's end %08h",
                       wr_commit_pos, old_stream_end));
      model.restart(register_start);
      commit_at_end = wr_commit_pos;
      ended_before_move = wr_commit_pos[31:5] != new_stream_start[31:5];
    end
  endtask

  task automatic flush_and_wait(bit restart, int limit = 4000);
    bit [31:0] old_end;
    old_end = model.position;
    reg_write(REG_CONTROL, restart ? CONTROL_RESTART : CONTROL_FLUSH);
    if (restart)
      writer_restart(old_end, register_start);
    wait_flush_end(restart, limit);
  endtask

  task automatic restart_at(bit [31:0] start, int limit = 4000);
    reg_write(REG_START_POS, start);
    flush_and_wait(1'b1, limit);
  endtask

  // Asserts rst_n and returns after the edge that samples it low, at which
  // the partners drop their state as well.
  task automatic core_reset_assert();
    rst_n <= 1'b0;
    @(negedge clk);
    model.reset();
    model.set_config(register_base, register_window);
    accepted_at_clear = accepted_total;
    beats_at_clear = out_beats_total;
    fetches_at_clear = fetches_total;
    lookups_at_clear = 0;
    compare_data = 1'b1;
    literal_spare = 1'b0;
    response_plan.delete();
    unknown_id_request = 1'b0;
    stray_armed = 1'b0;
    stray_check = 1'b0;
    ar_hold = 1'b0;
    hold_all = 1'b0;
    held.delete();
    exempt.delete();
  endtask

  // Releases rst_n and returns in the cycle after the first edge that
  // samples it high.
  task automatic core_reset_release();
    rst_n <= 1'b1;
    @(negedge clk);
  endtask

  task automatic core_reset(int cycles = 4);
    core_reset_assert();
    tick(cycles);
    core_reset_release();
  endtask

  // LOOKUPS is compared only where every far match is one piece of at most
  // 64 bytes, since the count for longer matches is not specified
  task automatic check_counters(string when, bit check_lookups);
    reg_expect(REG_SEQUENCES, 32'(accepted_total - accepted_at_clear), {"SEQUENCES ", when});
    reg_expect(REG_OUT_BEATS, 32'(out_beats_total - beats_at_clear), {"OUT_BEATS ", when});
    reg_expect(REG_FETCHES, 32'(fetches_total - fetches_at_clear), {"FETCHES ", when});
    if (check_lookups)
      reg_expect(REG_LOOKUPS, model.lookups - lookups_at_clear, {"LOOKUPS ", when});
    reg_expect(REG_POSITION, model.position, {"POSITION ", when});
  endtask

  function automatic void mark_clear();
    accepted_at_clear = accepted_total;
    beats_at_clear = out_beats_total;
    fetches_at_clear = fetches_total;
    lookups_at_clear = model.lookups;
  endfunction

  function automatic void default_ports();
    sequence_gap_percent = 0;
    literal_gap_percent = 0;
    out_ready_percent = 100;
    ar_ready_percent = 100;
    read_latency = 300;
    read_jitter = 0;
    read_shuffle = 1'b0;
    commit_lag = 0;
  endfunction

  // a line-aligned source position some distance back from the stream
  function automatic bit [31:0] line_back(int unsigned distance);
    bit [31:0] source;
    source = model.position - distance;
    return {source[31:6], 6'd0};
  endfunction

  // One-sequence frame of L = 0, timed from the edge that accepts it to the
  // edge that takes the beat with its first match byte. The match may start
  // inside a row that an earlier sequence of the frame left open.
  task automatic probe_latency(int unsigned match_length, bit [31:0] source, output int latency);
    longint unsigned fetches_before;
    bit [31:0] offset;
    int guard;
    wait_idle();
    if (model.position[4:0] == 5'd0)
      wait_not_busy();
    fetches_before = fetches_total;
    offset = model.position - source;
    if (match_length + model.position[4:0] < 32)
      fail($sformatf("latency probe of %0d bytes does not fill its first row", match_length));
    if (!model.match_known(0, 20'(match_length), offset))
      fail($sformatf("latency probe at offset %0d copies bytes the model does not define", offset));
    timed_row = model.position[31:5];
    timed_armed = 1'b1;
    void'(add_sequence(0, match_length, offset, 1));
    guard = 0;
    while (timed_armed) begin
      @(negedge clk);
      guard++;
      if (guard > 2000)
        fail($sformatf("latency probe at offset %0d produced no beat", offset));
    end
    latency = int'(timed_cycle - last_accept_cycle);
    wait_idle();
    if (fetches_total != fetches_before) begin
      if (offset > NEAR_LIMIT)
        fail($sformatf("far hit at source %08h read its line again", source));
      else
        fail($sformatf("near copy at offset %0d issued a line read", offset));
    end
  endtask

  // Near latency over every offset below 64 and some larger ones, each with
  // the match starting at several bytes of its row. Each probe follows a
  // frame of two literal rows, so that small offsets copy fresh bytes. A
  // copy of those rows into the next frame then leaves its last row open at
  // the start byte, and its first row at the port shows that it went through.
  task automatic near_latency_sweep(output int worst, output bit [31:0] worst_offset,
                                    output int unsigned worst_start);
    int unsigned starts [$];
    bit [31:0] offsets [$];
    int latency;
    string line;
    starts = '{0, 1, 13, 31};
    for (int unsigned offset = 1; offset < 64; offset++)
      offsets.push_back(offset);
    offsets = {offsets, 64, 100, 1000, 4096, NEAR_LIMIT};
    worst = -1;
    worst_offset = '0;
    worst_start = 0;
    foreach (offsets[i]) begin
      line = "";
      foreach (starts[j]) begin
        void'(add_sequence(64, 0, 0, 1));
        if (starts[j] != 0)
          void'(add_sequence(0, 32 + starts[j], 64, 0));
        probe_latency(64 - starts[j], model.position - offsets[i], latency);
        line = {line, $sformatf(" %0d", latency)};
        if (latency > worst) begin
          worst = latency;
          worst_offset = offsets[i];
          worst_start = starts[j];
        end
      end
      $display("near offset %0d, match from row bytes 0, 1, 13 and 31:%s cycles", offsets[i], line);
    end
  endtask

  // Makes the lines of the far-hit cases resident: after a flush each line
  // goes into an empty set, so a line and its neighbour share one way.
  task automatic far_hit_latency(output int worst);
    bit [31:0] one_line;
    bit [31:0] two_rows;
    bit [31:0] two_lines;
    int latency;
    flush_and_wait(1'b0);
    one_line = line_back(100000);
    two_rows = one_line - 32'd204800 + 32'd512 + 32'd20;
    two_lines = one_line - 32'd409600 + 32'd1024 + 32'd40;
    void'(add_sequence(0, 64, model.position - {one_line[31:6], 6'd0}, 0));
    void'(add_sequence(0, 64, model.position - {two_rows[31:6], 6'd0}, 0));
    void'(add_sequence(0, 128, model.position - {two_lines[31:6], 6'd0}, 1));
    wait_idle();
    worst = 0;
    probe_latency(32, one_line, latency);
    $display("far hit, one line: %0d cycles", latency);
    worst = (latency > worst) ? latency : worst;
    probe_latency(32, two_rows, latency);
    $display("far hit, line offset 20: %0d cycles", latency);
    worst = (latency > worst) ? latency : worst;
    probe_latency(48, two_lines, latency);
    $display("far hit, line offset 40 across two lines: %0d cycles", latency);
    worst = (latency > worst) ? latency : worst;
  endtask

  task automatic measure_window(string name, longint unsigned first_byte, longint unsigned total, output real rate);
    longint unsigned start_cycle;
    longint unsigned start_bytes;
    longint unsigned start_stall;
    longint unsigned start_literal_stall;
    longint unsigned start_idle;
    longint unsigned start_busy;
    longint unsigned start_in_flight;
    longint unsigned start_response_stall;
    longint unsigned cycles;
    wait_bytes(first_byte + total / 4);
    start_cycle = cycle;
    start_bytes = out_bytes_total;
    start_stall = stall_sequence_total;
    start_literal_stall = stall_literal_total;
    start_idle = idle_output_total;
    start_busy = read_busy_total;
    start_in_flight = reads_in_flight_total;
    start_response_stall = response_stall_total;
    wait_bytes(first_byte + 3 * total / 4);
    cycles = cycle - start_cycle;
    rate = real'(out_bytes_total - start_bytes) / real'(cycles);
    $display("FIGURE %s_bytes_per_cycle %0.2f", name, rate);
    $display("FIGURE %s_window_cycles %0d", name, cycles);
    $display("FIGURE %s_sequence_stall_cycles %0d", name, stall_sequence_total - start_stall);
    $display("FIGURE %s_literal_stall_cycles %0d", name, stall_literal_total - start_literal_stall);
    $display("FIGURE %s_output_idle_cycles %0d", name, idle_output_total - start_idle);
    $display("FIGURE %s_read_busy_cycles %0d", name, read_busy_total - start_busy);
    $display("FIGURE %s_reads_in_flight %0.1f", name, real'(reads_in_flight_total - start_in_flight) / real'(cycles));
    $display("FIGURE %s_response_stall_cycles %0d", name, response_stall_total - start_response_stall);
  endtask

  // ---------------------------------------------------------------------
  // Runs

  // sized workloads of the specification, latencies and the counters
  task automatic test_workload();
    int unsigned literal_length;
    int unsigned match_length;
    int unsigned limit;
    bit [31:0] offset;
    longint unsigned first_byte;
    longint unsigned total;
    real near_rate;
    real far_rate;
    int near_latency;
    bit [31:0] near_offset;
    int unsigned near_start;
    int far_latency;
    bit [31:0] commit_waits;
    string misses;

    write_base(40'h5a_8040_0000);
    restart_at(32'h0020_0000);

    // near: 32 to 64 literals, then 32 to 128 bytes from 32 B to 16 KiB back
    first_byte = out_bytes_total;
    total = 0;
    for (int n = 0; n < 1000; n++) begin
      literal_length = $urandom_range(64, 32);
      match_length = $urandom_range(128, 32);
      limit = model.position - model.near_start + literal_length;
      if (limit > NEAR_LIMIT)
        limit = NEAR_LIMIT;
      do
        offset = $urandom_range(limit, 32);
      while (!model.match_known(20'(literal_length), 20'(match_length), offset));
      void'(add_sequence(literal_length, match_length, offset, n == 999));
      total += literal_length + match_length;
    end
    measure_window("near", first_byte, total, near_rate);
    wait_idle();

    // far: 48-byte matches from 16 KiB + 1 to 1 MiB back, 300-cycle reads
    first_byte = out_bytes_total;
    total = 0;
    for (int n = 0; n < 1200; n++) begin
      do
        offset = $urandom_range(32'h0010_0000, NEAR_LIMIT + 1);
      while (!model.match_known(0, 48, offset));
      void'(add_sequence(0, 48, offset, n == 1199));
      total += 48;
    end
    measure_window("far", first_byte, total, far_rate);
    wait_idle();

    // latencies
    near_latency_sweep(near_latency, near_offset, near_start);
    far_hit_latency(far_latency);
    $display("near copy latency at most %0d cycles, first reached at offset %0d with the match from row byte %0d",
             near_latency, near_offset, near_start);
    $display("FIGURE near_latency_cycles %0d", near_latency);
    $display("FIGURE far_hit_latency_cycles %0d", far_latency);

    // counters and flags after the workload
    wait_not_busy();
    check_counters("after the workload", 1'b1);
    reg_read(REG_COMMIT_WAITS, commit_waits);
    $display("FIGURE commit_waits %0d", commit_waits);
    if (commit_waits != 0)
      fail($sformatf("COMMIT_WAITS %0d with every source committed long before", commit_waits));
    expect_errors(3'b000);

    // every figure against the specification, in one report
    misses = "";
    if (near_rate < 32.0)
      misses = {misses, $sformatf("; near workload at %0.2f bytes a cycle, specified 32", near_rate)};
    if (far_rate < 8.0)
      misses = {misses, $sformatf("; far workload at %0.2f bytes a cycle, specified at least 8", far_rate)};
    if (near_latency > 9)
      misses = {misses, $sformatf("; near copy latency %0d cycles at offset %0d from row byte %0d, specified at most 9",
                                  near_latency, near_offset, near_start)};
    if (far_latency > 9)
      misses = {misses, $sformatf("; far hit latency %0d cycles, specified at most 9", far_latency)};
    if (misses.len() > 0)
      fail(misses.substr(2, misses.len() - 1));
  endtask

  // The far stream of the workload with read latencies spread uniformly from
  // 200 to 400 cycles, returned in the order in which they fall due. Lines
  // that return to a set pinned full are dropped and read again, so the rate
  // is printed but not held to a bound.
  task automatic test_far_spread();
    bit [31:0] offset;
    longint unsigned first_byte;
    longint unsigned total;
    longint unsigned fetches_before;
    int unsigned lines;
    int unsigned repeated;
    real rate;

    write_base(40'h5a_8040_0000);
    restart_at(32'h0020_0000);
    read_latency = 200;
    read_jitter = 200;
    read_shuffle = 1'b0;

    // 48-byte matches from 16 KiB + 1 to 1 MiB back
    first_byte = out_bytes_total;
    fetches_before = fetches_total;
    total = 0;
    for (int n = 0; n < 1200; n++) begin
      do
        offset = $urandom_range(32'h0010_0000, NEAR_LIMIT + 1);
      while (!model.match_known(0, 48, offset));
      void'(add_sequence(0, 48, offset, n == 1199));
      total += 48;
    end
    measure_window("far_spread", first_byte, total, rate);
    wait_idle();

    // reads of lines that had been read before in this stream
    lines = 0;
    repeated = 0;
    foreach (address_reads[address]) begin
      lines++;
      repeated += address_reads[address] - 1;
    end
    $display("FIGURE far_spread_line_reads %0d", fetches_total - fetches_before);
    $display("FIGURE far_spread_lines_read %0d", lines);
    $display("FIGURE far_spread_repeated_reads %0d", repeated);

    wait_not_busy();
    check_counters("after the spread far stream", 1'b1);
    expect_errors(3'b000);
  endtask

  // Near matches with no literals, 32 to 128 bytes from 1 byte to 16 KiB
  // back, after a frame of 16 KiB of literals
  task automatic test_near_only();
    int unsigned match_length;
    longint unsigned first_byte;
    longint unsigned total;
    real rate;
    restart_at(32'h0020_0000);
    void'(add_sequence(NEAR_LIMIT, 0, 0, 1));
    wait_idle();
    first_byte = out_bytes_total;
    total = 0;
    for (int n = 0; n < 2000; n++) begin
      match_length = $urandom_range(128, 32);
      void'(add_sequence(0, match_length, $urandom_range(NEAR_LIMIT, 1), n == 1999));
      total += match_length;
    end
    measure_window("near_only", first_byte, total, rate);
    wait_idle();
    expect_errors(3'b000);
  endtask

  // sequences of 32 to 64 literal bytes and no match, in one frame
  task automatic test_literal_only();
    int unsigned literal_length;
    longint unsigned first_byte;
    longint unsigned total;
    real rate;
    restart_at(32'h0020_0000);
    first_byte = out_bytes_total;
    total = 0;
    for (int n = 0; n < 3000; n++) begin
      literal_length = $urandom_range(64, 32);
      void'(add_sequence(literal_length, 0, 0, n == 2999));
      total += literal_length;
    end
    measure_window("literal_only", first_byte, total, rate);
    wait_idle();
    expect_errors(3'b000);
  endtask

  // A frame of 50 bytes leaves a padded row, and a far copy of it later
  // reads the bytes from the rows where the writer put them.
  task automatic short_frame_history();
    bit [7:0] value;
    bit [7:0] stored;
    bit known;
    phase("far copies of a 50-byte frame");
    if (model.position != 0)
      fail("short-frame case does not start from position 0");
    void'(add_sequence(50, 0, 0, 1));
    wait_idle();
    reg_expect(REG_POSITION, 32'd64, "POSITION after a 50-byte frame");
    for (int i = 0; i < 50; i++) begin
      model.history_byte(i, value, known);
      stored = model.dram.read_byte(model.address_of(i));
      if (!known || stored !== value)
        fail($sformatf("writer stored %02h for stream position %0d, the frame has %02h", stored, i, value));
    end

    void'(add_sequence(20000, 45, 20064 - 5, 0));
    void'(add_sequence(0, 18, model.position - 32, 0));
    void'(add_sequence(3, 50, model.position + 3, 0));
    void'(add_sequence(0, 7, model.position - 43, 1));
    wait_idle();
    expect_errors(3'b000);
  endtask

  // Eight lines of set 14 are read one after another, so that the last four
  // fill the set when a restart clears the cache. The same positions are then
  // written again with new bytes, and after one fill in another set those
  // four lines are looked up together. Each must be read again from DRAM.
  task automatic restart_stale_lines();
    bit [31:0] start;
    phase("positions written again after a restart, old lines still in the slots");
    start = 32'h0060_0000;
    restart_at(start);
    void'(add_sequence(36864, 0, 0, 1));
    wait_idle();
    for (int k = 0; k < 8; k++) begin
      void'(add_sequence(0, 16, model.position - (start + 896 + 2048 * k + 8), 1));
      wait_idle();
    end

    restart_at(start);
    void'(add_sequence(36864, 0, 0, 1));
    void'(add_sequence(0, 16, model.position - (start + 320 + 8), 1));
    wait_idle();
    for (int k = 4; k < 8; k++)
      void'(add_sequence(0, 16, model.position - (start + 896 + 2048 * k + 8), k == 7));
    wait_idle();
  endtask

  // long far copies, repeated and colliding lines, and the near/far boundary
  task automatic test_far_copies();
    bit [31:0] source;
    bit [39:0] address;
    bit [39:0] addresses [$];
    int index;
    int latency;
    longint unsigned due;

    short_frame_history();
    write_base(40'h3c_0000_0000);
    restart_at(32'h0040_0000);

    // 8 KiB and 64 KiB far copies
    void'(add_sequence(16, 8192, 100000, 0));
    void'(add_sequence(0, 65536, 300000, 1));
    wait_idle();

    // three back-to-back matches from one line
    source = line_back(200000);
    void'(add_sequence(0, 20, model.position - source, 0));
    void'(add_sequence(0, 20, model.position - source - 20, 0));
    void'(add_sequence(0, 20, model.position - source - 40, 1));
    wait_idle();
    address = model.address_of(source);
    if (reads_of(address) != 1)
      fail($sformatf("line %010h read %0d times by back-to-back matches", address, reads_of(address)));

    // five lines of one set back to back
    source = line_back(400000);
    addresses.delete();
    for (int n = 0; n < 5; n++) begin
      addresses.push_back(model.address_of(source + n * 2048));
      void'(add_sequence(0, 20, model.position - (source + n * 2048), n == 4));
    end
    wait_idle();
    foreach (addresses[n])
      if (reads_of(addresses[n]) != 1)
        fail($sformatf("line %010h of one set read %0d times", addresses[n], reads_of(addresses[n])));

    // a second sequence for a line arrives around the time the line returns
    for (int step = 0; step < 12; step++) begin
      source = line_back(500000 + step * 4096);
      address = model.address_of(source);
      void'(add_sequence(0, 20, model.position - source, 1));
      index = -1;
      while (index < 0) begin
        @(negedge clk);
        index = find_read(address);
        if (model.expected.size() == 0)
          fail($sformatf("line %010h was not read for its first sequence", address));
      end
      due = reads[index].due;
      while (cycle + 6 < due + step)
        @(negedge clk);
      void'(add_sequence(0, 20, model.position - source - 24, 1));
      wait_idle();
      if (reads_of(address) != 1)
        fail($sformatf("line %010h read %0d times when a second sequence met its return", address, reads_of(address)));
    end

    // near and far limits
    void'(add_sequence(0, 64, NEAR_LIMIT, 0));
    void'(add_sequence(0, 1, NEAR_LIMIT + 1, 0));
    void'(add_sequence(3, 64, NEAR_LIMIT + 1, 0));
    void'(add_sequence(0, 100, NEAR_LIMIT, 0));
    void'(add_sequence(0, 100, NEAR_LIMIT + 1, 0));
    void'(add_sequence(5, 300, NEAR_LIMIT - 1, 1));
    wait_idle();

    restart_stale_lines();

    // two rows of one way for the first beat
    far_hit_latency(latency);
    if (latency > 9)
      fail($sformatf("far hit latency %0d cycles, specified at most 9", latency));

    long_far_responses();
    expect_errors(3'b000);
  endtask

  // Two long far copies, the first over its own output, with every
  // response 10 to 60 cycles after its read address and in any order. The
  // copy unit reads one way in most cycles while lines return to it.
  task automatic long_far_responses();
    phase("two 200,000-byte far copies with reads answered in 10 to 60 cycles");
    read_latency = 10;
    read_jitter = 50;
    read_shuffle = 1'b1;
    response_wait_max = 0;
    void'(add_sequence(0, 200000, NEAR_LIMIT + 1, 1));
    void'(add_sequence(0, 200000, 32'h0010_0000, 1));
    wait_idle(100000);
    phase($sformatf("m_axi_rready low for at most %0d cycles with a response waiting", response_wait_max));
    read_latency = 300;
    read_jitter = 0;
    read_shuffle = 1'b0;
  endtask

  // Far sources that the block has not sent when their sequence arrives,
  // from the empty window after reset: first the sequence's own literals,
  // then the match's own first bytes.
  task automatic own_far_sources();
    longint unsigned start;
    longint unsigned first_done;
    phase("far match over its own literals after reset");
    if (model.position != 0 || wr_commit_pos != 0)
      fail("own-source case does not start from position 0");
    start = cycle;
    void'(add_sequence(20000, 48, 17000, 1));
    wait_idle(8000);
    first_done = cycle - start;
    phase($sformatf("20,000 literals and a 48-byte match at offset 17,000 done in %0d cycles", first_done));
    if (reads_of(model.address_of(32'd2944)) != 1 || reads_of(model.address_of(32'd3008)) != 1)
      fail("lines of positions 2944 to 3071 not read once each");

    phase("far match over its own first bytes");
    start = cycle;
    void'(add_sequence(0, 40000, 17000, 1));
    wait_idle(30000);
    phase($sformatf("40,000-byte match at offset 17,000 done in %0d cycles", cycle - start));
    expect_errors(3'b000);
  endtask

  // The writer commits 300 cycles after each beat. A restart to a position
  // below the old stream's end, or 2^31 or more above it, is followed by a
  // far match over its own literals, whose lines held other bytes before the
  // writer stored them. The block must wait until the writer has moved to
  // the new range and passed them.
  task automatic restart_away(bit [31:0] start);
    sequence_record_t record;
    phase($sformatf("restart from 0x9c40 to %08h with the writer 300 cycles behind", start));
    core_reset();
    commit_lag = 300;
    reg_write(REG_START_POS, start);
    record = add_sequence(40000, 0, 0, 1);
    wait_accepted(record.index);
    flush_and_wait(1'b1);
    phase($sformatf("restart ended, wr_commit_pos at %08h", wr_commit_pos));
    void'(add_sequence(20000, 500, 17000, 1));
    wait_idle(20000);
    commit_lag = 0;
  endtask

  // Waits for every sequence to be accepted and every beat taken. A stream
  // that makes no progress for limit cycles fails once and returns with
  // done clear, so that a run with +keep_going can reset the core and go on
  // to its next case.
  task automatic wait_stream_within(string name, int limit, output bit done);
    bit [31:0] status;
    longint unsigned fetches_before;
    longint unsigned progress;
    int quiet;
    fetches_before = fetches_total;
    progress = accepted_total + out_beats_total + fetches_total;
    done = 1'b0;
    quiet = 0;
    while (model.records.size() > 0 || model.expected.size() > 0 || reads.size() > 0) begin
      @(negedge clk);
      quiet++;
      if (accepted_total + out_beats_total + fetches_total != progress) begin
        progress = accepted_total + out_beats_total + fetches_total;
        quiet = 0;
      end
      if (quiet > limit) begin
        reg_read(REG_STATUS, status);
        fail($sformatf("%s stopped: no sequence, beat or line read for %0d cycles, %0d sequences and %0d beats left, %0d line reads since the wait began (STATUS %08h, seq_ready %0d, wr_commit_pos %08h)",
                       name, limit, model.records.size(), model.expected.size(), fetches_total - fetches_before,
                       status, seq_ready, wr_commit_pos));
        return;
      end
    end
    done = 1'b1;
  endtask

  // waits until the writer has committed every beat taken so far
  task automatic wait_committed(bit [31:0] expected_end);
    int guard;
    guard = 0;
    while (commit_queue.size() > 0 || wr_commit_pos != expected_end) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("wr_commit_pos at %08h, expected %08h once every beat is committed", wr_commit_pos, expected_end));
        return;
      end
    end
  endtask

  // Starts a case of the writer that moves with the first beat, with each
  // beat committed 0 to 40 cycles after it is taken.
  task automatic first_beat_case(string name);
    phase(name);
    core_reset();
    writer_first_beat = 1'b1;
    commit_lag = 0;
    commit_jitter = 40;
    read_latency = 100;
    read_jitter = 0;
  endtask

  // After 20,000 literals and three frames of near and far matches, a
  // RESTART while the stream is being output and, once it has ended, a
  // second RESTART with no beat since (with_empty_frame puts a frame without
  // bytes between them). The writer still shows the old end when the second
  // restart is written, and moves only with the first beat after it, so the
  // second restart must end without waiting for the writer.
  task automatic restart_twice(bit with_empty_frame);
    sequence_record_t record;
    bit [31:0] first_end;
    bit done;
    int failures_before;
    string name;
    failures_before = failures;
    name = with_empty_frame ? "two restarts with an empty frame between them" : "two restarts in a row";
    first_beat_case({name, ", writer moving with the first beat"});
    void'(add_sequence(20000, 0, 0, 1));
    void'(add_sequence(40, 300, 17000, 0));
    void'(add_sequence(20, 100, 64, 1));
    void'(add_sequence(16, 200, 20000, 0));
    void'(add_sequence(0, 150, 33, 1));
    void'(add_sequence(30, 600, 19000, 0));
    void'(add_sequence(10, 400, 1000, 0));
    record = add_sequence(0, 200, 16400, 1);
    first_end = model.position;
    wait_accepted(record.index);
    if (model.expected.size() == 0)
      fail("stream already out when the first RESTART was written");

    // first restart, while the stream is still being output
    reg_write(REG_START_POS, 32'h000d_e140);
    flush_and_wait(1'b1, 300);
    phase($sformatf("stream ended at %08h, first restart ended with wr_commit_pos at %08h", first_end, wr_commit_pos));

    if (with_empty_frame) begin
      record = add_sequence(0, 0, 0, 1);
      wait_accepted(record.index);
      tick(20);
      if (model.expected.size() != 0 || out_tvalid)
        fail("a frame without bytes produced a beat");
    end

    // second restart, no beat since the first
    reg_write(REG_START_POS, 32'h0019_ffc0);
    flush_and_wait(1'b1, 200);
    if (failures > failures_before) begin
      core_reset();
      return;
    end
    reg_expect(REG_POSITION, 32'h0019_ffc0, "POSITION after the second RESTART");

    // near and far matches, the first ones from before the new start
    void'(add_sequence(0, 80, 40000, 0));
    void'(add_sequence(64, 100, 70, 0));
    void'(add_sequence(16, 200, 300000, 0));
    void'(add_sequence(0, 150, 16500, 0));
    void'(add_sequence(2000, 300, 17000, 0));
    void'(add_sequence(20000, 64, 18000, 0));
    void'(add_sequence(5, 48, 100000, 1));
    wait_stream_within({"first frame after ", name}, 3000, done);
    if (!done) begin
      core_reset();
      return;
    end
    wait_committed(model.position);
  endtask

  // A stream that ends at 0x15a360 and is committed completely, then a
  // restart to 0x1f6e80. The new stream's first sequence is a far match
  // from 0x1eeaee, before the start: its three lines are read by the
  // history rule before the writer moves, and the writer moves only with
  // the beat that they make.
  task automatic restart_far_first(bit [39:0] base, int unsigned window);
    bit [31:0] source;
    bit [31:0] line;
    bit done;
    int failures_before;
    failures_before = failures;
    write_base(base);
    reg_write(REG_WINDOW_LOG2, window);
    first_beat_case("far match before the start as the first sequence after a restart");
    restart_at(32'h0015_a000, 100);
    void'(add_sequence(800, 64, 100, 1));
    wait_idle();
    if (model.position != 32'h0015_a360)
      fail($sformatf("old stream ends at %08h, expected 0015a360", model.position));
    wait_committed(32'h0015_a360);

    restart_at(32'h001f_6e80, 20);
    if (failures > failures_before) begin
      core_reset();
      return;
    end
    reads_before_move = 0;
    source = model.position - 32'd33682;
    if (source != 32'h001e_eaee)
      fail($sformatf("source at %08h, expected 001eeaee", source));
    void'(add_sequence(0, 106, 33682, 1));
    wait_stream_within("far match from before the start", 3000, done);
    if (!done) begin
      core_reset();
      return;
    end
    for (line = {source[31:6], 6'd0}; $signed(line - (source + 32'd106)) < 0; line += 64)
      if (reads_of(model.address_of(line)) != 1)
        fail($sformatf("line of stream position %08h (address %010h) read %0d times, expected once",
                       line, model.address_of(line), reads_of(model.address_of(line))));
    if (reads_before_move != 3)
      fail($sformatf("%0d line reads before the writer's move, expected the 3 lines of the match", reads_before_move));
    wait_committed(32'h001f_6f00);

    write_base(40'h0);
    reg_write(REG_WINDOW_LOG2, 22);
    core_reset();
  endtask

  // Mixed traffic with restarts while the stream is being output, in a row,
  // after a frame without bytes, to lower positions and 2^31 or more ahead.
  // After a restart to a lower position, a far match over its own literals
  // reads the new start's line, which until the writer moves still lies
  // below wr_commit_pos.
  task automatic restart_mix();
    mix_t mix;
    sequence_record_t record;
    bit [31:0] start;
    int unsigned count;
    bit done;
    int failures_before;
    failures_before = failures;
    first_beat_case("mixed traffic and restarts, writer moving with the first beat");
    mix = make_mix(40, 4, 120, 30, 10, 32'h0004_0000, 8);
    read_jitter = 60;
    start = 32'h0030_0000;
    restart_at(start, 300);
    reads_before_move = 0;
    for (int round = 0; round < 12 && failures == failures_before; round++) begin
      count = $urandom_range(200, 80);
      if (round == 0)
        void'(add_sequence(2048, 0, 0, 0));
      if (round % 4 == 1)
        void'(add_sequence(16400, 48, NEAR_LIMIT + 1, 0));
      repeat (count)
        void'(add_random(mix));
      record = add_sequence(0, 0, 0, 1);
      wait_accepted(record.index);
      case (round % 4)
        0: start = model.position - $urandom_range(32'h0008_0000, 32'h0000_1000);
        1: start = model.position + 32'h8000_0000 + $urandom_range(32'h0100_0000);
        2: start = model.position + $urandom_range(32'h0001_0000, 32'h40);
        default: start = $urandom;
      endcase
      start[4:0] = '0;
      restart_at(start, 300);
      if (round % 3 == 1) begin
        phase($sformatf("restart in a row to %08h", start + 32'h0002_0000));
        restart_at(start + 32'h0002_0000, 300);
      end else if (round % 3 == 2) begin
        record = add_sequence(0, 0, 0, 1);
        wait_accepted(record.index);
        restart_at(start - 32'h0000_4000, 300);
      end
    end
    if (failures > failures_before) begin
      core_reset();
      return;
    end
    repeat (100)
      void'(add_random(mix));
    end_frame();
    wait_stream_within("mixed traffic after the last restart", 5000, done);
    phase($sformatf("%0d line reads between the end of a restart and the writer's move", reads_before_move));
    expect_errors(3'b000);
  endtask

  // matches that read their own output, with the writer's commit lagging
  task automatic test_commit();
    bit [31:0] commit_waits;
    own_far_sources();
    commit_lag = 500;
    read_latency = 100;
    restart_at(32'h0080_0000);
    void'(add_sequence(20000, 48, 16500, 0));
    void'(add_sequence(0, 40000, 20000, 0));
    void'(add_sequence(16, 0, 0, 1));
    wait_idle(200000);
    commit_lag = 150;
    void'(add_sequence(100, 5000, 16385, 0));
    void'(add_sequence(0, 300, 16400, 1));
    wait_idle(200000);
    reg_read(REG_COMMIT_WAITS, commit_waits);
    $display("FIGURE lagging_commit_waits %0d", commit_waits);
    if (commit_waits == 0)
      fail("COMMIT_WAITS is 0 although fetches had to wait for wr_commit_pos");
    expect_errors(3'b000);

    restart_away(32'hffff_9c40);
    restart_away(32'h9000_9c40);
    expect_errors(3'b000);

    restart_twice(1'b0);
    restart_twice(1'b1);
    restart_far_first(40'h5a_8040_0000, 20);
    restart_mix();
    writer_first_beat = 1'b0;
    commit_jitter = 0;
    read_latency = 300;
    read_jitter = 0;
  endtask

  // Streams across 2^31 and 2^32 with far reads in flight. The history
  // registers are rewritten before the crossing without a flush, so the
  // core must keep its working copy through the crossing.
  task automatic cross_boundary(bit [31:0] boundary, bit [39:0] pending_base, int unsigned pending_window);
    mix_t busy_mix;
    mix_t near_mix;
    bit [31:0] source;
    bit [39:0] address;
    sequence_record_t record;
    int unsigned reads_before;

    busy_mix = make_mix(24, 16, 80, 50, 10, 200000, 5);
    near_mix = make_mix(24, 16, 80, 0, 10, 0, 5);
    restart_at(boundary - 32'h0000_a000);
    write_base(pending_base);
    reg_write(REG_WINDOW_LOG2, pending_window);
    void'(add_sequence(2048, 0, 0, 1));
    while ($signed(model.position - (boundary - 32'h1000)) < 0)
      void'(add_random(busy_mix));

    // a line read just before the crossing must be read again after it
    source = line_back(60000);
    address = model.address_of(source);
    void'(add_sequence(0, 32, model.position - source, 0));
    while ($signed(model.position - (boundary + 32'h800)) < 0)
      void'(add_random(near_mix));
    end_frame();
    record = add_sequence(0, 32, model.position - source, 0);
    while ($signed(model.position - (boundary + 32'h6000)) < 0)
      void'(add_random(busy_mix));
    end_frame();
    wait_accepted(record.index);
    reads_before = reads_of(address);
    wait_idle();
    if (reads_of(address) == reads_before)
      fail($sformatf("line %010h not read again after the crossing of %08h", address, boundary));
  endtask

  task automatic test_crossing();
    cross_boundary(32'h8000_0000, 40'h6b_5a00_0000, 20);
    cross_boundary(32'h0000_0000, 40'h00_0000_0000, 22);
    expect_errors(3'b000);
  endtask

  // each reset alone in mid-traffic, and an access in the first cycle after
  task automatic test_resets();
    mix_t mix;
    bit [31:0] data;
    int guard;
    cfg_view_t view;
    bit write_answered;
    bit read_answered;

    mix = make_mix(40, 0, 120, 40, 10, 32'h0010_0000, 10);
    write_base(40'h12_3450_0000);
    reg_write(REG_WINDOW_LOG2, 20);
    restart_at(32'h0010_0000);
    sequence_gap_percent = 20;
    literal_gap_percent = 20;
    out_ready_percent = 70;

    // core reset with reads, beats and sequences in flight
    void'(add_sequence(4, 40, 0, 0));
    repeat (200)
      void'(add_random(mix));
    end_frame();
    guard = 0;
    while (!(reads.size() > 4 && model.expected.size() > 20 && model.records.size() > 20)) begin
      @(negedge clk);
      guard++;
      if (guard > 20000)
        fail("traffic did not build up before the core reset");
    end
    core_reset_assert();
    reg_expect(REG_SEQUENCES, 0, "SEQUENCES during rst_n");
    reg_expect(REG_OUT_BEATS, 0, "OUT_BEATS during rst_n");
    reg_expect(REG_HIST_BASE_LO, register_base[31:0], "HIST_BASE_LO during rst_n");
    reg_expect(REG_WINDOW_LOG2, register_window, "WINDOW_LOG2 during rst_n");
    reg_write(REG_START_POS, 32'h0055_0000);
    reg_write(REG_CONTROL, CONTROL_RESTART);
    sequence_gap_percent = 0;
    literal_gap_percent = 0;
    void'(add_sequence(40, 64, 30, 1));
    core_reset_release();
    if (!(seq_valid && seq_ready))
      fail("no sequence accepted in the first cycle after rst_n");
    if (!(lit_tvalid && lit_tready))
      fail("no literal beat accepted in the first cycle after rst_n");
    if (!m_axi_rready)
      fail("m_axi_rready low in the first cycle after rst_n");
    wait_idle();
    expect_errors(3'b000);
    reg_read(REG_STATUS, data);
    if (data[STATUS_FLUSHING])
      fail("a CONTROL write during rst_n started a flush");
    check_counters("after rst_n", 1'b0);

    // traffic on the configuration loaded at rst_n, then a register reset
    sequence_gap_percent = 20;
    literal_gap_percent = 20;
    void'(add_sequence(2048, 0, 0, 0));
    void'(add_sequence(4, 40, 0, 0));
    repeat (200)
      void'(add_random(mix));
    end_frame();
    guard = 0;
    while (!(reads.size() > 4 && model.records.size() > 20)) begin
      @(negedge clk);
      guard++;
      if (guard > 20000)
        fail("traffic did not build up before the register reset");
    end

    // a write left waiting for its response
    cfg_edge();
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr <= REG_HIST_BASE_LO;
    s_axil_wvalid <= 1'b1;
    s_axil_wdata <= 32'hffff_ffff;
    s_axil_wstrb <= 4'hf;
    s_axil_bready <= 1'b0;
    accept_accesses(1'b1, 1'b1, 1'b0, "write before the register reset");
    cfg_edge();
    cfg_step(view);
    if (!view.bvalid)
      fail("no write response before the register reset");

    // new accesses offered through the reset: none may complete until the
    // first cfg_clk cycle after it
    cfg_rst_n <= 1'b0;
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr <= REG_START_POS;
    s_axil_wvalid <= 1'b1;
    s_axil_wdata <= 32'h0000_4440;
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= REG_WINDOW_LOG2;
    cfg_edge();
    cfg_edge();
    reset_registers();
    cfg_rst_n <= 1'b1;
    s_axil_bready <= 1'b1;
    s_axil_rready <= 1'b1;
    cfg_step(view);
    if ((view.awvalid && view.awready) || (view.wvalid && view.wready) || (view.arvalid && view.arready))
      fail("AXI4-Lite handshake at the edge that releases cfg_rst_n");
    cfg_step(view);
    if (!(view.awready && view.wready && view.arready))
      fail($sformatf("AXI4-Lite not ready in the first cfg_clk cycle after cfg_rst_n (awready %0d wready %0d arready %0d)",
                     view.awready, view.wready, view.arready));
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    update_registers(REG_START_POS, 32'h0000_4440, 4'hf);
    write_answered = 1'b0;
    read_answered = 1'b0;
    guard = 0;
    while (!(write_answered && read_answered)) begin
      cfg_step(view);
      if (view.bvalid && view.bready) begin
        write_answered = 1'b1;
        s_axil_bready <= 1'b0;
      end
      if (view.rvalid && view.rready) begin
        read_answered = 1'b1;
        s_axil_rready <= 1'b0;
        if (view.rdata !== 32'd22)
          fail($sformatf("WINDOW_LOG2 reads %08h in the first access after cfg_rst_n, expected its reset value 22", view.rdata));
      end
      guard++;
      if (guard > 50)
        fail("no response to the first accesses after cfg_rst_n");
    end

    // the core kept its configuration, counters and flags
    wait_idle();
    reg_expect(REG_HIST_BASE_LO, 32'd0, "HIST_BASE_LO after cfg_rst_n");
    reg_expect(REG_HIST_BASE_HI, 32'd0, "HIST_BASE_HI after cfg_rst_n");
    reg_expect(REG_WINDOW_LOG2, 32'd22, "WINDOW_LOG2 after cfg_rst_n");
    reg_expect(REG_START_POS, 32'h0000_4440, "START_POS written in the first cycle after cfg_rst_n");
    check_counters("after cfg_rst_n", 1'b0);
    expect_errors(3'b001);
    reg_write(REG_STATUS, 32'h0000_0100);
    expect_errors(3'b000);

    // a flush that is under way when the registers reset still completes
    write_base(40'h07_0000_0000);
    reg_write(REG_WINDOW_LOG2, 21);
    repeat (60)
      void'(add_random(make_mix(0, 16, 64, 100, 0, 32'h0010_0000, 0)));
    end_frame();
    while (model.records.size() > 0)
      @(negedge clk);
    if (reads.size() == 0)
      fail("no reads outstanding for the flush under way");
    reg_write(REG_CONTROL, CONTROL_FLUSH);
    cfg_edge();
    cfg_rst_n <= 1'b0;
    cfg_edge();
    cfg_edge();
    reset_registers();
    cfg_rst_n <= 1'b1;
    cfg_edge();
    guard = 0;
    do begin
      reg_read(REG_STATUS, data);
      guard++;
      if (guard > 4000)
        fail("flush did not end after cfg_rst_n");
    end while (data[STATUS_FLUSHING]);
    if (reads.size() != 0)
      fail("flush ended with reads outstanding");
    model.set_config(register_base, register_window);
    void'(add_sequence(0, 64, 200000, 0));
    repeat (40)
      void'(add_random(mix));
    end_frame();
    wait_idle();
    expect_errors(3'b000);

    cfg_reset_in_access();

    default_ports();
    reg_write(REG_START_POS, 32'h0000_4000);
    for (int low_edges = 2; low_edges >= 0; low_edges--) begin
      control_at_release(CONTROL_RESTART, low_edges);
      control_at_release(CONTROL_FLUSH, low_edges);
    end
    expect_errors(3'b000);
  endtask

  // A CONTROL write taken low_edges edges before the first edge that
  // samples rst_n high. At the last two edges that sample it low the write
  // is ignored; at the first that samples it high it acts.
  task automatic control_at_release(bit [31:0] request, int low_edges);
    string edges [3];
    string name;
    edges = '{"at the first edge that samples rst_n high", "at the last edge that samples rst_n low",
              "two edges before the end of rst_n"};
    name = "FLUSH";
    if (request == CONTROL_RESTART)
      name = "RESTART";
    name = {name, " taken ", edges[low_edges]};
    phase(name);
    core_reset_assert();
    tick(4);
    if (low_edges > 0)
      void'(add_sequence(40, 64, 30, 1));
    while (!cfg_clken)
      @(negedge clk);
    control_present(request);
    if (low_edges == 0)
      rst_n <= 1'b1;
    @(negedge clk);
    control_withdraw();
    if (low_edges > 0) begin
      tick(low_edges - 1);
      rst_n <= 1'b1;
      @(negedge clk);
    end

    // first cycle after the reset
    if (!seq_ready)
      fail($sformatf("seq_ready low in the first cycle after rst_n, %s", name));
    if (low_edges > 0 && !(seq_valid && seq_ready))
      fail($sformatf("no sequence accepted in the first cycle after rst_n, %s", name));
    control_response();

    if (low_edges > 0) begin
      wait_idle();
      wait_not_busy();
      reg_expect(REG_STATUS, 32'd0, {"STATUS after ", name});
      check_counters({"after ", name}, 1'b0);
    end else begin
      if (request == CONTROL_RESTART)
        writer_restart(model.position, register_start);
      wait_flush_end(request == CONTROL_RESTART, 200);
      reg_expect(REG_POSITION, model.position, {"POSITION after ", name});
      void'(add_sequence(2048, 0, 0, 0));
      void'(add_sequence(0, 64, 20000, 0));
      void'(add_sequence(10, 50, 30, 1));
      wait_idle();
      check_counters({"after traffic following ", name}, 1'b0);
    end
  endtask

  // The master faces the block with cfg_rst_n as its own reset, so it drops
  // its valids and readies with the block and sends nothing of the access
  // that the reset cut.
  task automatic cfg_reset_pulse();
    cfg_edge();
    cfg_rst_n <= 1'b0;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    cfg_edge();
    cfg_edge();
    reset_registers();
    cfg_rst_n <= 1'b1;
  endtask

  // register resets that cut a write between its address and its data, and
  // a read before its response, each followed by an access in the first
  // cfg_clk cycle after the release
  task automatic cfg_reset_in_access();
    cfg_view_t view;
    int guard;
    bit answered;

    phase("register reset between a write's address and its data");
    reg_write(REG_HIST_BASE_LO, 32'h0123_0000);
    cfg_edge();
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr <= REG_HIST_BASE_LO;
    s_axil_wstrb <= 4'hf;
    accept_accesses(1'b1, 1'b0, 1'b0, "write address before the register reset");
    cfg_edge();
    cfg_reset_pulse();
    cfg_step(view);
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr <= REG_START_POS;
    s_axil_wvalid <= 1'b1;
    s_axil_wdata <= 32'h5a5a_8000;
    s_axil_bready <= 1'b1;
    cfg_step(view);
    if (!(view.awvalid && view.awready && view.wvalid && view.wready))
      fail($sformatf("write not accepted in the first cfg_clk cycle after cfg_rst_n (awready %0d wready %0d)",
                     view.awready, view.wready));
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    update_registers(REG_START_POS, 32'h5a5a_8000, 4'hf);
    answered = 1'b0;
    guard = 0;
    while (guard < 12) begin
      cfg_step(view);
      if (view.bvalid && view.bready) begin
        if (answered)
          fail("two write responses for one write after cfg_rst_n");
        answered = 1'b1;
      end
      guard++;
    end
    if (!answered)
      fail("no response to the write in the first cycle after cfg_rst_n");
    s_axil_bready <= 1'b0;
    reg_expect(REG_HIST_BASE_LO, 32'd0, "HIST_BASE_LO after its write was cut by cfg_rst_n");
    reg_expect(REG_START_POS, 32'h5a5a_8000, "START_POS written after cfg_rst_n");

    phase("register reset between a read's address and its data");
    reg_write(REG_WINDOW_LOG2, 25);
    reg_write(REG_HIST_BASE_HI, 32'h0000_00a7);
    cfg_edge();
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= REG_HIST_BASE_HI;
    accept_accesses(1'b0, 1'b0, 1'b1, "read address before the register reset");
    cfg_edge();
    cfg_reset_pulse();
    s_axil_rready <= 1'b1;
    cfg_step(view);
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= REG_WINDOW_LOG2;
    cfg_step(view);
    if (!(view.arvalid && view.arready))
      fail("read not accepted in the first cfg_clk cycle after cfg_rst_n");
    s_axil_arvalid <= 1'b0;
    answered = 1'b0;
    guard = 0;
    while (guard < 12) begin
      cfg_step(view);
      if (view.rvalid && view.rready) begin
        if (answered)
          fail("two read responses for one read after cfg_rst_n");
        else if (view.rdata !== 32'd22)
          fail($sformatf("WINDOW_LOG2 reads %08h in the first read after cfg_rst_n, expected 22", view.rdata));
        answered = 1'b1;
      end
      guard++;
    end
    if (!answered)
      fail("no response to the read in the first cycle after cfg_rst_n");
    s_axil_rready <= 1'b0;
    reg_expect(REG_HIST_BASE_HI, 32'd0, "HIST_BASE_HI after cfg_rst_n");
    reg_expect(REG_START_POS, 32'd0, "START_POS after cfg_rst_n");
  endtask

  // out-of-order responses, then each kind of bad response alone
  task automatic test_read_errors();
    mix_t mix;
    int kinds [$];
    mix = make_mix(16, 16, 100, 70, 5, 32'h0010_0000, 5);
    restart_at(32'h0040_0000);
    read_latency = 40;
    read_jitter = 360;
    read_shuffle = 1'b1;
    repeat (400)
      void'(add_random(mix));
    end_frame();
    wait_idle();
    expect_errors(3'b000);

    kinds = '{RESPONSE_SLVERR, RESPONSE_DECERR, RESPONSE_EXOKAY, RESPONSE_NO_LAST};
    foreach (kinds[k]) begin
      phase($sformatf("bad response of kind %0d", kinds[k]));
      response_plan.delete();
      repeat (5)
        response_plan.push_back(RESPONSE_OKAY);
      response_plan.push_back(kinds[k]);
      repeat (40)
        void'(add_random(mix));
      end_frame();
      wait_idle();
      if (response_plan.size() != 0)
        fail("too few reads to place the bad response");
      expect_errors(3'b010);
      reg_write(REG_STATUS, 32'h0000_0200);
      expect_errors(3'b000);
    end

    for (int on_ar = 0; on_ar < 2; on_ar++) begin
      phase(on_ar ? "response for the ID of a read still waiting on AR" : "response for an unknown ID");
      unknown_id_on_ar = on_ar;
      ar_ready_percent = on_ar ? 50 : 100;
      repeat (40)
        void'(add_random(mix));
      end_frame();
      while (reads.size() < 3)
        @(negedge clk);
      unknown_id_request = 1'b1;
      wait_idle();
      if (unknown_id_request)
        fail("the response for an unknown ID was never sent");
      expect_errors(3'b010);
      reg_write(REG_STATUS, 32'h0000_0200);
      expect_errors(3'b000);
    end
    ar_ready_percent = 100;

    // the same ID again in the cycle after its response was taken
    phase("a second response for a read already answered");
    duplicate_request = 1'b1;
    repeat (40)
      void'(add_random(mix));
    end_frame();
    wait_idle();
    if (duplicate_request)
      fail("no response to repeat");
    expect_errors(3'b010);
    reg_write(REG_STATUS, 32'h0000_0200);
    expect_errors(3'b000);

    // responses placed against the AR handshake, from an empty cache
    read_latency = 20;
    read_jitter = 0;
    read_shuffle = 1'b0;
    flush_and_wait(1'b0);
    stray_response(1'b0, 0);
    stray_response(1'b0, 2);
    stray_response(1'b1, -1);
    stray_response(1'b1, 0);
    stray_response(1'b1, 1);
    stray_response(1'b1, 3);

    // a response in the cycle after its AR handshake is outstanding
    phase("responses one cycle after their read address");
    read_latency = 1;
    ar_ready_percent = 50;
    repeat (60)
      void'(add_random(mix));
    end_frame();
    wait_idle();
    expect_errors(3'b000);
    ar_ready_percent = 100;
  endtask

  // A response with an ID that holds no read, placed against the AR
  // channel with R otherwise idle. The edge that accepts the waiting read
  // address comes ar_delay cycles after the edge that takes the response.
  // The ID is that of the waiting read address, or else the lowest ID that
  // holds no read, which the block is likely to send next.
  int unsigned stray_lines = 0;

  task automatic stray_response(bit next_id, int ar_delay);
    bit [31:0] source;
    bit [6:0] waiting_id;
    bit used;
    int guard;
    hold_all = 1'b1;
    ar_hold = 1'b1;
    ar_open_cycle = 0;
    for (int n = 0; n < 4; n++) begin
      source = line_back(300000 + 4096 * stray_lines);
      stray_lines++;
      void'(add_sequence(0, 32, model.position - source, n == 3));
    end
    guard = 0;
    while (!m_axi_arvalid) begin
      @(negedge clk);
      guard++;
      if (guard > 200)
        fail("no read address for the stray response");
    end
    tick(12);
    waiting_id = m_axi_arid;
    stray_id = waiting_id;
    if (next_id) begin
      for (int id = 0; id < 128; id++) begin
        used = (id == waiting_id);
        foreach (reads[i])
          if (reads[i].id == id)
            used = 1'b1;
        if (!used) begin
          stray_id = id;
          break;
        end
      end
    end
    stray_cycle = cycle + 3;
    ar_open_cycle = longint'(stray_cycle) + longint'(ar_delay);
    stray_on_ar = 0;
    stray_watch = 1'b1;
    stray_check = 1'b1;
    stray_armed = 1'b1;
    while (cycle < stray_cycle + 8 || cycle < ar_open_cycle + 8)
      @(negedge clk);
    ar_hold = 1'b0;
    hold_all = 1'b0;
    wait_idle();
    stray_watch = 1'b0;
    if (next_id)
      phase($sformatf("response for ID %0d taken at cycle %0d, AR handshake of ID %0d at cycle %0d, ID %0d first on AR at cycle %0d",
                      stray_id, stray_cycle + 1, waiting_id, ar_open_cycle + 1, stray_id, stray_on_ar));
    else
      phase($sformatf("response for the waiting ID %0d taken at cycle %0d, its AR handshake at cycle %0d",
                      stray_id, stray_cycle + 1, ar_open_cycle + 1));
    expect_errors(3'b010);
    reg_write(REG_STATUS, 32'h0000_0200);
    expect_errors(3'b000);
  endtask

  // random gaps and backpressure on every port, with register traffic
  task automatic test_backpressure();
    mix_t mix;
    bit done;
    bit [31:0] status;
    mix = make_mix(80, 0, 200, 35, 15, 32'h0008_0000, 8);
    restart_at(32'h0100_0000);
    sequence_gap_percent = 40;
    literal_gap_percent = 40;
    out_ready_percent = 50;
    ar_ready_percent = 40;
    read_latency = 30;
    read_jitter = 300;
    read_shuffle = 1'b1;
    axil_ready_delay = 4;
    void'(add_sequence(1024, 0, 0, 0));
    repeat (500)
      void'(add_random(mix));
    end_frame();
    done = 1'b0;
    fork
      begin
        wait_idle(200000);
        done = 1'b1;
      end
      begin
        while (!done)
          reg_read(REG_STATUS, status);
      end
    join
    axil_ready_delay = 0;
    expect_errors(3'b000);
    check_counters("after backpressure", 1'b0);
  endtask

  // overlapping near offsets, the near/far limits, empty sequences and partial rows
  task automatic test_near_offsets();
    int unsigned literal_length;
    int unsigned match_length;
    int unsigned lengths [$];
    bit [31:0] offset;
    restart_at(32'h0001_0000);
    void'(add_sequence(64, 0, 0, 0));
    lengths = '{1, 31, 32, 33, 63, 64, 65, 100};
    for (int offset = 1; offset < 64; offset++) begin
      for (int n = 0; n < 3; n++) begin
        literal_length = $urandom_range(40);
        match_length = lengths[$urandom_range(7)];
        if (!model.match_known(20'(literal_length), 20'(match_length), offset))
          literal_length = offset + 1;
        void'(add_sequence(literal_length, match_length, offset, $urandom_range(99) < 15));
      end
    end
    end_frame();

    // a frame longer than the near history, then its limits
    for (int n = 0; n < 220; n++) begin
      match_length = $urandom_range(128, 32);
      do
        offset = $urandom_range(NEAR_LIMIT, 64);
      while (!model.match_known(64, 20'(match_length), offset));
      void'(add_sequence(64, match_length, offset, 0));
    end
    void'(add_sequence(0, 64, NEAR_LIMIT, 0));
    void'(add_sequence(0, 64, NEAR_LIMIT - 1, 0));
    void'(add_sequence(0, 1, NEAR_LIMIT, 0));
    void'(add_sequence(0, 1, NEAR_LIMIT + 1, 0));
    void'(add_sequence(0, 64, NEAR_LIMIT + 1, 0));
    void'(add_sequence(7, 300, NEAR_LIMIT + 1, 0));
    void'(add_sequence(0, 300, NEAR_LIMIT, 1));

    // empty sequences and frames; an ignored offset raises no error
    void'(add_sequence(0, 0, 0, 1));
    void'(add_sequence(0, 0, 32'hffff_ffff, 0));
    void'(add_sequence(0, 0, 12345, 1));
    void'(add_sequence(10, 0, 0, 0));
    void'(add_sequence(0, 0, 0, 0));
    void'(add_sequence(0, 40, 100, 1));
    void'(add_sequence(0, 40, 100, 0));
    void'(add_sequence(0, 0, 32'hffff_ffff, 1));

    // frames of 1 to 65 bytes, from literals, matches or both
    lengths = '{1, 2, 31, 32, 33, 63, 64, 65};
    foreach (lengths[i]) begin
      void'(add_sequence(lengths[i], 0, 0, 1));
      void'(add_sequence(0, lengths[i], 200, 1));
      literal_length = $urandom_range(lengths[i]);
      void'(add_sequence(literal_length, lengths[i] - literal_length, 1000, 1));
    end
    wait_idle();
    expect_errors(3'b000);
    check_counters("after the offset cases", 1'b0);

    // frames whose last byte ends a row before their last sequence
    void'(add_sequence(0, 20, 100, 0));
    void'(add_sequence(12, 0, 0, 1));
    void'(add_sequence(0, 32, 200, 0));
    void'(add_sequence(0, 0, 0, 1));
    void'(add_sequence(10, 22, 300, 0));
    void'(add_sequence(0, 0, 0, 1));
    void'(add_sequence(40, 0, 0, 0));
    void'(add_sequence(0, 24, 500, 0));
    void'(add_sequence(0, 0, 77, 1));
    wait_idle();

    // long near matches, each to an idle block
    lengths = '{512, 600, 1023, 1536, 4097, 70000};
    foreach (lengths[i]) begin
      offset = (i % 2 == 0) ? 100 : NEAR_LIMIT - 3 * i;
      void'(add_sequence(0, lengths[i], offset, 1));
      wait_idle();
    end
    expect_errors(3'b000);
  endtask

  task automatic literal_error_case(string name);
    bit [31:0] status;
    compare_data = 1'b0;
    wait_idle();
    reg_read(REG_STATUS, status);
    if (!status[STATUS_ERR_LITERAL])
      fail($sformatf("ERR_LITERAL not set by %s", name));

    // a W1C write clears only the bits that it writes, in the bytes that it strobes
    reg_write(REG_STATUS, 32'h0000_0300);
    expect_errors(3'b100);
    reg_write(REG_STATUS, 32'h0000_0400, 4'b1101);
    expect_errors(3'b100);
    reg_write(REG_STATUS, 32'hffff_04ff, 4'b0010);
    expect_errors(3'b000);
    literal_spare = 1'b0;
    core_reset();
    void'(add_sequence(50, 60, 20, 1));
    wait_idle();
    expect_errors(3'b000);
  endtask

  // offset 0, offset above the window and literal count mismatches
  task automatic test_errors();
    literal_beat_t beat;
    restart_at(32'h0020_0000);
    void'(add_sequence(8, 40, 0, 1));
    wait_idle();
    expect_errors(3'b001);
    reg_write(REG_STATUS, 32'h0000_0100);
    expect_errors(3'b000);

    void'(add_sequence(100, 0, 0, 1));
    void'(add_sequence(0, 64, 32'h0040_0000 + 32'd4160, 1));
    repeat (30)
      void'(add_random(make_mix(20, 8, 60, 50, 10, 32'h0010_0000, 10)));
    end_frame();
    wait_idle();
    expect_errors(3'b001);
    reg_write(REG_STATUS, 32'h0000_0100);
    void'(add_sequence(0, 0, 0, 1));
    void'(add_sequence(10, 0, 32'hffff_ffff, 1));
    wait_idle();
    expect_errors(3'b000);

    // one literal byte too many in the last beat
    void'(add_sequence(40, 20, 30, 1));
    beat = model.literal_beats.pop_back();
    beat.keep = keep_mask(9);
    model.literal_beats.push_back(beat);
    literal_error_case("one literal byte too many");

    // last beat with tkeep not starting at bit 0
    void'(add_sequence(40, 20, 30, 1));
    beat = model.literal_beats.pop_back();
    beat.keep = 32'h0000_01fe;
    model.literal_beats.push_back(beat);
    literal_error_case("a last beat with tkeep not from bit 0");

    // a beat that is not last with tkeep not all ones
    void'(add_sequence(70, 10, 30, 1));
    beat = model.literal_beats[1];
    beat.keep = 32'h0000_ffff;
    model.literal_beats[1] = beat;
    literal_error_case("a partial beat before the last");

    // too few literal bytes; filler beats follow
    void'(add_sequence(70, 10, 30, 1));
    void'(model.literal_beats.pop_back());
    beat = model.literal_beats.pop_back();
    beat.last = 1'b1;
    model.literal_beats.push_back(beat);
    literal_spare = 1'b1;
    literal_error_case("six literal bytes too few");

    corrupt_offsets();
  endtask

  // An offset above a 1 GiB window points 1 GiB ahead of the commit
  // position, and an offset inside the window points before the first
  // position after reset. Neither may stop the block. The first is an error
  // with zeros for its bytes and no line read; the model leaves the bytes of
  // the second unchecked.
  task automatic corrupt_offsets();
    mix_t mix;
    mix = make_mix(20, 8, 60, 50, 10, 32'h0010_0000, 10);

    phase("offset 0xC0000000 in a 1 GiB window");
    reg_write(REG_WINDOW_LOG2, 30);
    restart_at(32'h0001_0000);
    void'(add_sequence(0, 64, 32'hc000_0000, 0));
    void'(add_sequence(5, 40, 32'hc000_0000, 0));
    repeat (40)
      void'(add_random(mix));
    end_frame();
    wait_idle(20000);
    expect_errors(3'b001);
    reg_write(REG_STATUS, 32'h0000_0100);

    phase("offsets inside the window that reach before the first position");
    core_reset();
    model.dram_before_start = 1'b0;
    void'(add_sequence(100, 64, 20000, 0));
    void'(add_sequence(16370 - model.position, 64, 16400, 0));
    void'(add_sequence(0, 64, 32'h3000_0000, 0));
    void'(add_sequence(0, 100, 32'h4000_0000, 1));
    repeat (40)
      void'(add_random(mix));
    end_frame();
    wait_idle(20000);
    model.dram_before_start = 1'b1;
    expect_errors(3'b000);
  endtask

  task automatic window_traffic(int unsigned far_limit, int count);
    repeat (count)
      void'(add_random(make_mix(20, 8, 100, 60, 10, far_limit, 8)));
    end_frame();
    wait_idle();
  endtask

  // window sizes at both limits with base bits below and above them
  task automatic test_window();
    write_base(40'hab_cdef_8000);
    reg_write(REG_WINDOW_LOG2, 14);
    reg_expect(REG_WINDOW_LOG2, 15, "WINDOW_LOG2 after writing 14");
    restart_at(32'h0010_0000);
    void'(add_sequence(0, 64, 32'h0000_8000, 0));
    void'(add_sequence(0, 100, 32'h0000_7fc0, 1));
    window_traffic(32'h0000_8000, 200);
    void'(add_sequence(0, 64, 32'h0000_8001, 1));
    wait_idle();
    expect_errors(3'b001);
    reg_write(REG_STATUS, 32'h0000_0100);

    // register writes alone leave the core on its configuration
    write_base(40'hff_ffff_8000);
    reg_write(REG_WINDOW_LOG2, 31);
    reg_expect(REG_WINDOW_LOG2, 30, "WINDOW_LOG2 after writing 31");
    reg_expect(REG_HIST_BASE_LO, 32'hffff_8000, "HIST_BASE_LO");
    reg_expect(REG_HIST_BASE_HI, 32'h0000_00ff, "HIST_BASE_HI");
    window_traffic(32'h0000_8000, 60);

    restart_at(32'h4000_0000);
    void'(add_sequence(0, 64, 16385, 0));
    void'(add_sequence(0, 64, 32'h0010_0000, 0));
    void'(add_sequence(0, 64, 32'h2000_3039, 0));
    void'(add_sequence(0, 64, 32'h4000_0000, 0));
    void'(add_sequence(0, 100, 32'h3fff_ffc1, 1));
    window_traffic(32'h4000_0000, 150);
    expect_errors(3'b000);

    config_under_traffic();
  endtask

  task automatic wait_traffic(string name);
    int guard;
    guard = 0;
    while (!(reads.size() > 2 && model.records.size() > 10)) begin
      @(negedge clk);
      guard++;
      if (guard > 5000)
        fail($sformatf("far traffic did not build up before %s", name));
    end
  endtask

  // A new base and window are written while far reads queue at the old
  // ones, then flushed. The check of every read address follows the
  // configuration that the model loads at the end of the flush.
  task automatic config_under_traffic();
    mix_t mix;
    longint unsigned fetches_before;
    int unsigned waiting;

    phase("new base and window written and flushed under far traffic");
    write_base(40'h2a_4430_0000);
    reg_write(REG_WINDOW_LOG2, 20);
    flush_and_wait(1'b0);
    mix = make_mix(8, 16, 64, 90, 0, 32'h0010_0000, 0);
    ar_ready_percent = 15;
    repeat (120)
      void'(add_random(mix));
    end_frame();
    wait_traffic("the new configuration");
    write_base(40'h61_0005_0000);
    reg_write(REG_WINDOW_LOG2, 16);
    waiting = model.records.size();
    if (waiting == 0)
      fail("every sequence accepted before the new configuration was written");
    fetches_before = fetches_total;
    while (model.records.size() > 0)
      @(negedge clk);
    flush_and_wait(1'b0);
    phase($sformatf("%0d sequences accepted and %0d lines read after the writes, before the flush ended",
                    waiting, fetches_total - fetches_before));
    if (fetches_total == fetches_before)
      fail("no line read between the register writes and the end of the flush");
    ar_ready_percent = 100;
    window_traffic(32'h0001_0000, 150);

    // Sequences accepted after a register reset still use the loaded
    // configuration, and the next flush loads the reset values with one
    // word of the base rewritten.
    phase("register reset under far traffic, then a flush");
    mix = make_mix(8, 16, 64, 90, 0, 32'h0001_0000, 0);
    ar_ready_percent = 30;
    repeat (120)
      void'(add_random(mix));
    end_frame();
    wait_traffic("the register reset");
    cfg_reset_pulse();
    cfg_edge();
    reg_expect(REG_WINDOW_LOG2, 22, "WINDOW_LOG2 after cfg_rst_n");
    reg_expect(REG_HIST_BASE_HI, 0, "HIST_BASE_HI after cfg_rst_n");
    reg_write(REG_HIST_BASE_LO, 32'h8765_8000);
    repeat (40)
      void'(add_random(mix));
    end_frame();
    while (model.records.size() > 0)
      @(negedge clk);
    flush_and_wait(1'b0);
    ar_ready_percent = 100;
    window_traffic(32'h0010_0000, 100);
    expect_errors(3'b000);
  endtask

  task automatic expect_busy(bit expected, string when);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== expected)
      fail($sformatf("STATUS.BUSY %0d %s", status[STATUS_BUSY], when));
  endtask

  // STATUS.BUSY with nothing in the block but literal beats, then an output
  // beat that the writer does not take
  task automatic busy_cases();
    wait_idle();
    wait_not_busy();
    sequence_hold = 1'b1;
    void'(add_sequence(200, 0, 0, 1));
    tick(100);
    if (model.literal_beats.size() < 7)
      expect_busy(1'b1, "with literal beats taken and no sequence");
    else
      phase("no literal beat taken ahead of its sequence");
    sequence_hold = 1'b0;
    wait_idle();
    wait_not_busy();

    out_ready_percent = 0;
    void'(add_sequence(0, 64, 100, 1));
    while (model.records.size() > 0)
      @(negedge clk);
    tick(40);
    expect_busy(1'b1, "with output beats waiting for out_tready");
    out_ready_percent = 100;
    wait_idle();
    wait_not_busy();
    expect_busy(1'b0, "with the block idle");
  endtask

  // one write with its address and data accepted at different cfg_clk edges
  task automatic reg_write_split(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, bit data_first, int gap);
    cfg_view_t view;
    bit [31:0] old_value;
    bit [31:0] read_value;
    int guard;
    reg_read(address, old_value);
    cfg_edge();
    if (data_first) begin
      s_axil_wvalid <= 1'b1;
      s_axil_wdata <= data;
      s_axil_wstrb <= strobe;
      accept_accesses(1'b0, 1'b1, 1'b0, "write data alone");
    end else begin
      s_axil_awvalid <= 1'b1;
      s_axil_awaddr <= address;
      accept_accesses(1'b1, 1'b0, 1'b0, "write address alone");
    end
    repeat (gap) begin
      cfg_step(view);
      if (view.bvalid)
        fail("write response before the write's second half was accepted");
    end
    reg_read(address, read_value);
    if (read_value !== old_value)
      fail($sformatf("register %02h reads %08h with half a write accepted, expected %08h", address, read_value, old_value));
    if (data_first) begin
      s_axil_awvalid <= 1'b1;
      s_axil_awaddr <= address;
      accept_accesses(1'b1, 1'b0, 1'b0, "write address after its data");
    end else begin
      s_axil_wvalid <= 1'b1;
      s_axil_wdata <= data;
      s_axil_wstrb <= strobe;
      accept_accesses(1'b0, 1'b1, 1'b0, "write data after its address");
    end
    update_registers(address, data, strobe);
    s_axil_bready <= 1'b1;
    guard = 0;
    do begin
      cfg_step(view);
      guard++;
      if (guard > 200)
        fail("no response to a split write");
    end while (!(view.bvalid && view.bready));
    s_axil_bready <= 1'b0;
  endtask

  // every register, the counters, flush and restart
  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] read_value;
    bit [7:0] unmapped [$];
    bit [31:0] status;
    bit [31:0] source;
    bit [39:0] address;
    int unsigned reads_before;
    longint unsigned effect;
    longint unsigned count_late;
    longint unsigned count_early;
    int guard;
    bit met;

    // reset values
    reg_expect(REG_CONTROL, 0, "CONTROL");
    reg_expect(REG_STATUS, 0, "STATUS");
    reg_expect(REG_HIST_BASE_LO, 0, "HIST_BASE_LO");
    reg_expect(REG_HIST_BASE_HI, 0, "HIST_BASE_HI");
    reg_expect(REG_WINDOW_LOG2, 22, "WINDOW_LOG2");
    reg_expect(REG_START_POS, 0, "START_POS");
    reg_expect(REG_POSITION, 0, "POSITION");
    reg_expect(REG_SEQUENCES, 0, "SEQUENCES");
    reg_expect(REG_OUT_BEATS, 0, "OUT_BEATS");
    reg_expect(REG_LOOKUPS, 0, "LOOKUPS");
    reg_expect(REG_FETCHES, 0, "FETCHES");
    reg_expect(REG_COMMIT_WAITS, 0, "COMMIT_WAITS");
    unmapped = '{8'h1c, 8'h34, 8'h38, 8'h40, 8'h80, 8'hfc};
    foreach (unmapped[i])
      reg_expect(unmapped[i], 0, "unmapped address");

    // writable fields, strobes, clamping and ignored address bits
    reg_write(REG_HIST_BASE_LO, 32'hffff_ffff);
    reg_expect(REG_HIST_BASE_LO, 32'hffff_8000, "HIST_BASE_LO after writing ones");
    reg_write(REG_HIST_BASE_LO, 32'h1234_5678, 4'b0100);
    reg_expect(REG_HIST_BASE_LO, 32'hff34_8000, "HIST_BASE_LO after a byte-2 write");
    reg_write(REG_HIST_BASE_LO + 8'd3, 32'h0000_0000);
    reg_expect(REG_HIST_BASE_LO, 32'h0000_0000, "HIST_BASE_LO written at address 0x0b");
    reg_write(REG_HIST_BASE_HI, 32'hffff_ffff);
    reg_expect(REG_HIST_BASE_HI, 32'h0000_00ff, "HIST_BASE_HI after writing ones");
    reg_write(REG_HIST_BASE_HI, 32'h0000_0011, 4'b1110);
    reg_expect(REG_HIST_BASE_HI, 32'h0000_00ff, "HIST_BASE_HI after a write without byte 0");
    reg_write(REG_WINDOW_LOG2, 0);
    reg_expect(REG_WINDOW_LOG2, 15, "WINDOW_LOG2 after writing 0");
    reg_write(REG_WINDOW_LOG2, 31);
    reg_expect(REG_WINDOW_LOG2 + 8'd2, 30, "WINDOW_LOG2 after writing 31");
    reg_write(REG_WINDOW_LOG2, 17);
    reg_expect(REG_WINDOW_LOG2, 17, "WINDOW_LOG2 after writing 17");
    reg_write(REG_WINDOW_LOG2, 29, 4'b1110);
    reg_expect(REG_WINDOW_LOG2, 17, "WINDOW_LOG2 after a write without byte 0");
    reg_write(REG_START_POS, 32'hffff_ffff);
    reg_expect(REG_START_POS, 32'hffff_ffe0, "START_POS after writing ones");
    reg_write(REG_START_POS, 32'h0000_0000, 4'b0001);
    reg_expect(REG_START_POS, 32'hffff_ff00, "START_POS after a byte-0 write");
    reg_write_split(REG_START_POS, 32'h0000_1240, 4'b0011, 1'b0, 3);
    reg_expect(REG_START_POS, 32'hffff_1240, "START_POS after a write with its address first");
    reg_write_split(REG_HIST_BASE_LO, 32'h00ab_8000, 4'b0100, 1'b1, 3);
    reg_expect(REG_HIST_BASE_LO, 32'h00ab_0000, "HIST_BASE_LO after a write with its data first");
    reg_write(REG_HIST_BASE_LO, 32'h0000_0000);
    reg_write(REG_START_POS, 32'hffff_ff00);

    // read-only and unmapped writes change nothing
    unmapped = '{REG_POSITION, REG_SEQUENCES, REG_OUT_BEATS, REG_LOOKUPS, REG_FETCHES, REG_COMMIT_WAITS, 8'h1c, 8'h3c, 8'hf0};
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hffff_ffff);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_CONTROL, 32'h0000_0000);
    foreach (unmapped[i])
      reg_expect(unmapped[i], 0, "read-only or unmapped register after a write");
    reg_expect(REG_STATUS, 0, "STATUS after writing ones");
    reg_expect(REG_CONTROL, 0, "CONTROL");
    reg_expect(REG_HIST_BASE_LO, 32'h0000_0000, "HIST_BASE_LO after other writes");
    reg_expect(REG_HIST_BASE_HI, 32'h0000_00ff, "HIST_BASE_HI after other writes");
    reg_expect(REG_WINDOW_LOG2, 17, "WINDOW_LOG2 after other writes");
    reg_expect(REG_START_POS, 32'hffff_ff00, "START_POS after other writes");

    // a write and a read meeting at one cfg_clk edge
    met = 1'b0;
    for (int delay = 0; delay < 4 && !met; delay++) begin
      data = 32'h0000_1000 * (delay + 1);
      fork
        reg_write(REG_START_POS, data);
        begin
          repeat (delay)
            cfg_edge();
          reg_read(REG_START_POS, read_value);
        end
      join
      if (last_write_cycle == last_read_cycle) begin
        met = 1'b1;
        if (read_value !== data)
          fail($sformatf("read meeting a write returned %08h, expected the new value %08h", read_value, data));
      end
    end
    if (!met)
      fail("could not make a write and a read meet at one cfg_clk edge");

    // a second access of each kind waits for the first one's response
    cfg_edge();
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr <= REG_START_POS;
    s_axil_wvalid <= 1'b1;
    s_axil_wdata <= 32'h0000_2000;
    s_axil_wstrb <= 4'hf;
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= REG_START_POS;
    accept_accesses(1'b1, 1'b1, 1'b1, "first accesses");
    update_registers(REG_START_POS, 32'h0000_2000, 4'hf);
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr <= REG_START_POS;
    s_axil_wvalid <= 1'b1;
    s_axil_wdata <= 32'h0000_3000;
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= REG_WINDOW_LOG2;
    repeat (8)
      cfg_edge();
    s_axil_bready <= 1'b1;
    s_axil_rready <= 1'b1;
    accept_accesses(1'b1, 1'b1, 1'b1, "second accesses after the first responses");
    update_registers(REG_START_POS, 32'h0000_3000, 4'hf);
    repeat (6)
      cfg_edge();
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    reg_expect(REG_START_POS, 32'h0000_3000, "START_POS after two queued writes");

    // counters against the model after a workload
    write_base(40'h00_0040_0000);
    reg_write(REG_WINDOW_LOG2, 22);
    restart_at(32'h0020_0000);
    void'(add_sequence(1024, 0, 0, 0));
    repeat (250)
      void'(add_random(make_mix(48, 4, 64, 40, 10, 32'h0010_0000, 10)));
    end_frame();
    source = line_back(250000);
    for (int n = 0; n < 4; n++)
      void'(add_sequence(0, 16, model.position - source - 16 * n, n == 3));
    wait_idle();
    wait_not_busy();
    check_counters("after a workload", 1'b1);
    reg_expect(REG_STATUS, 0, "STATUS when idle");
    busy_cases();
    check_counters("after the busy cases", 1'b1);

    // clear when idle, then during traffic
    reg_write(REG_CONTROL, CONTROL_CLEAR);
    mark_clear();
    check_counters("after CLEAR_COUNTERS", 1'b1);
    reg_expect(REG_COMMIT_WAITS, 0, "COMMIT_WAITS after CLEAR_COUNTERS");
    accept_log = 1'b1;
    beat_log = 1'b1;
    accept_cycles.delete();
    beat_cycles.delete();
    repeat (300)
      void'(add_random(make_mix(40, 16, 100, 0, 10, 0, 10)));
    end_frame();
    while (out_beats_total - beats_at_clear < 200)
      @(negedge clk);
    reg_write(REG_CONTROL, CONTROL_CLEAR);
    effect = last_write_cycle;
    wait_idle();
    accept_log = 1'b0;
    beat_log = 1'b0;
    count_late = 0;
    count_early = 0;
    foreach (accept_cycles[i]) begin
      if (accept_cycles[i] > effect + 4)
        count_late++;
      if (accept_cycles[i] + 1 > effect)
        count_early++;
    end
    reg_read(REG_SEQUENCES, data);
    if (data < count_late || data > count_early)
      fail($sformatf("SEQUENCES %0d after a clear in traffic, expected %0d to %0d", data, count_late, count_early));
    count_late = 0;
    count_early = 0;
    foreach (beat_cycles[i]) begin
      if (beat_cycles[i] > effect + 4)
        count_late++;
      if (beat_cycles[i] + 1 > effect)
        count_early++;
    end
    reg_read(REG_OUT_BEATS, data);
    if (data < count_late || data > count_early)
      fail($sformatf("OUT_BEATS %0d after a clear in traffic, expected %0d to %0d", data, count_late, count_early));
    reg_write(REG_CONTROL, CONTROL_CLEAR);
    mark_clear();

    // STATUS flags: set, cleared one at a time, read-only bits ignored
    read_latency = 300;
    response_plan.push_back(RESPONSE_SLVERR);
    void'(add_sequence(0, 64, 200000, 0));
    void'(add_sequence(0, 32, 0, 1));
    guard = 0;
    do begin
      reg_read(REG_STATUS, status);
      guard++;
    end while (reads.size() == 0 && guard < 100);
    reg_read(REG_STATUS, status);
    if (reads.size() > 0 && !status[STATUS_BUSY])
      fail("STATUS.BUSY clear with a line read outstanding");
    wait_idle();
    expect_errors(3'b011);
    reg_write(REG_STATUS, 32'h0000_0700, 4'b1101);
    expect_errors(3'b011);
    reg_write(REG_STATUS, 32'h0000_0003);
    expect_errors(3'b011);
    reg_write(REG_STATUS, 32'h0000_0100);
    expect_errors(3'b010);
    reg_write(REG_STATUS, 32'h0000_0000);
    expect_errors(3'b010);
    reg_write(REG_STATUS, 32'h0000_0200);
    expect_errors(3'b000);

    // a flush waits for reads, holds sequences back and empties the cache
    source = line_back(300000);
    address = model.address_of(source);
    void'(add_sequence(0, 32, model.position - source, 1));
    wait_idle();
    reads_before = reads_of(address);
    repeat (30)
      void'(add_random(make_mix(0, 16, 48, 100, 0, 32'h0010_0000, 0)));
    end_frame();
    while (model.records.size() > 0)
      @(negedge clk);
    sequence_hold = 1'b1;
    void'(add_sequence(0, 32, model.position - source, 0));
    void'(add_sequence(10, 20, 100, 1));
    accept_log = 1'b1;
    accept_cycles.delete();
    reg_write(REG_CONTROL, CONTROL_FLUSH);
    effect = last_write_cycle;
    sequence_hold = 1'b0;
    reg_read(REG_STATUS, status);
    if (!status[STATUS_FLUSHING])
      fail("STATUS.FLUSHING clear during a flush with reads outstanding");
    guard = 0;
    do begin
      reg_read(REG_STATUS, status);
      guard++;
      if (guard > 4000)
        fail("flush did not end");
      if (status[STATUS_FLUSHING] && accept_cycles.size() > 0 && accept_cycles[0] > effect + 4 &&
          accept_cycles[0] + 2 < last_read_cycle)
        fail("sequence accepted during a flush");
    end while (status[STATUS_FLUSHING]);
    wait_idle();
    accept_log = 1'b0;
    if (reads_of(address) == reads_before)
      fail($sformatf("line %010h not read again after a flush", address));

    // a restart sets the position; a restart written during a flush wins
    restart_at(32'h1234_5660);
    reg_expect(REG_POSITION, 32'h1234_5660, "POSITION after RESTART");
    void'(add_sequence(50, 30, 40, 1));
    wait_idle();
    repeat (20)
      void'(add_random(make_mix(0, 16, 48, 100, 0, 32'h0010_0000, 0)));
    end_frame();
    while (model.records.size() > 0)
      @(negedge clk);
    reg_write(REG_START_POS, 32'h2000_0040);
    reg_write(REG_CONTROL, CONTROL_FLUSH);
    reg_write(REG_CONTROL, CONTROL_RESTART);
    writer_restart(model.position, register_start);
    wait_flush_end(1'b1);
    reg_expect(REG_POSITION, 32'h2000_0040, "POSITION after a RESTART merged into a flush");
    void'(add_sequence(50, 30, 40, 1));
    wait_idle();
    reg_expect(REG_POSITION, model.position, "POSITION after a frame");

    restart_after_empty_close();
  endtask

  // A frame closed by two empty sequences right after a literal run, and a
  // RESTART one to seven cycles after the last of them, while the run is
  // still being copied. After a frame of near copies a FLUSH must end, and
  // the block must go idle and take the next frame.
  task automatic restart_after_empty_close();
    sequence_record_t record;
    longint unsigned effect;
    bit [31:0] old_end;
    for (int trial = 0; trial < 8; trial++) begin
      core_reset();
      void'(add_sequence(20000, 0, 0, 1));
      wait_idle();
      reg_write(REG_START_POS, 32'h000f_ab60);

      // the sequences are let go on either phase of cfg_clken, so that the
      // write can land an odd or an even number of cycles after them
      sequence_hold = 1'b1;
      accept_log = 1'b1;
      accept_cycles.delete();
      void'(add_sequence(459, 0, 0, 0));
      void'(add_sequence(0, 0, 0, 0));
      record = add_sequence(0, 0, 0, 1);
      tick(20);
      while (cfg_clken != trial[0])
        @(negedge clk);
      sequence_hold = 1'b0;
      wait_accepted(record.index);
      accept_log = 1'b0;
      old_end = model.position;
      control_write_at(last_accept_cycle + 1 + trial / 2, CONTROL_RESTART, effect);
      writer_restart(old_end, register_start);
      phase($sformatf("frame closed by empty sequences accepted at cycles %0d, %0d and %0d, RESTART taken at cycle %0d",
                      accept_cycles[0], accept_cycles[1], accept_cycles[2], effect));
      wait_flush_end(1'b1, 300);

      // six near copies
      void'(add_sequence(64, 40, 64, 0));
      void'(add_sequence(0, 32, 17, 0));
      void'(add_sequence(0, 100, 100, 0));
      void'(add_sequence(0, 48, 1, 0));
      void'(add_sequence(0, 64, 200, 0));
      void'(add_sequence(0, 33, 31, 1));
      wait_idle();

      reg_write(REG_CONTROL, CONTROL_FLUSH);
      wait_flush_end(1'b0, 300);
      void'(add_sequence(40, 60, 20, 1));
      wait_idle(2000);
      wait_not_busy();
      check_counters("after a flush that followed a restart", 1'b0);
    end
    expect_errors(3'b000);
  endtask

  // Each scan pipeline case starts from a core reset with 40,000 literal
  // bytes behind it, so that every source below is far and committed.
  task automatic scan_case_start(string name);
    phase(name);
    core_reset();
    void'(add_sequence(40000, 0, 0, 1));
    wait_idle();
  endtask

  function automatic bit far_pending(int unsigned index);
    foreach (far_active[i])
      if (far_active[i].index == index)
        return 1'b1;
    return 1'b0;
  endfunction

  // two misses in consecutive cycles must get two entries
  task automatic scan_free_entry();
    bit [39:0] first;
    bit [39:0] second;
    scan_case_start("two misses back to back");
    first = model.address_of(32'd20000 & ~32'd63);
    second = model.address_of(32'd10016 & ~32'd63);
    void'(add_sequence(0, 16, 20000, 0));
    void'(add_sequence(0, 16, 30000, 1));
    wait_idle();
    if (reads_of(first) != 1 || reads_of(second) != 1)
      fail($sformatf("back-to-back misses read their lines %0d and %0d times", reads_of(first), reads_of(second)));
  endtask

  // a line for the head returns to a set whose four ways were just hit
  task automatic scan_steal_hit();
    sequence_record_t record;
    bit [31:0] fifth;
    scan_case_start("return into a set of fresh hits");
    for (int step = 0; step < 9; step++)
      for (int way = 0; way < 4; way++)
        void'(add_sequence(0, 16, model.position - (64 * step + 32 + 2048 * way), step == 8 && way == 3));
    wait_idle();
    for (int step = 0; step < 9; step++) begin
      fifth = 64 * step + 32 + 8192;
      held[model.address_of(fifth)] = 1'b1;
      void'(add_sequence(0, 16, model.position - fifth, 0));
      for (int way = 0; way < 4; way++)
        record = add_sequence(0, 16, model.position - (64 * step + 32 + 2048 * way), way == 3);
      wait_accepted(record.index);
      tick(step);
      held.delete();
      wait_idle();
    end
  endtask

  // A lookup that waits for a free entry must see a fill that came during
  // the wait. Each far piece below names two lines, so 63 pieces hold 126
  // entries and leave fewer than the three that a lookup needs. With
  // out_tready low the first pieces stay in the copy unit behind a long
  // literal run, so the ROB holds at most 61 of them and the line table
  // fills first at any ROB depth from 64 up.
  task automatic scan_stale_tag();
    bit [25:0] waiting;
    bit [25:0] returning;
    bit [25:0] resident [$];
    bit [25:0] pieces [$];
    bit        used [bit [25:0]];
    bit [39:0] waiting_address;
    bit [39:0] returning_address;
    int unsigned reads_expected;
    int unsigned reads_before;
    bit [31:0] lookups_expected;
    bit [31:0] lookups;
    bit [25:0] line;
    int guard;
    scan_case_start("lookup waiting for a free entry");

    // set 8 holds the waiting line and the three lines that stay pinned
    waiting = 26'd104;
    resident = '{26'd8, 26'd40, 26'd72, 26'd104, 26'd16, 26'd17, 26'd18, 26'd19, 26'd20, 26'd21, 26'd22, 26'd23};
    foreach (resident[i])
      void'(add_sequence(0, 16, model.position - {resident[i], 6'd8}, i == resident.size() - 1));
    wait_idle();
    waiting_address = model.address_of({waiting, 6'd0});
    reads_before = reads_of(waiting_address);

    // pieces for the copy unit, the head's new lines, the pinned lines of
    // set 8, then new lines up to 63 pieces
    pieces = '{26'd16, 26'd18, 26'd20, 26'd22, 26'd150, 26'd8, 26'd40, 26'd72};
    foreach (resident[i])
      used[resident[i]] = 1'b1;
    foreach (pieces[i]) begin
      used[pieces[i]] = 1'b1;
      used[pieces[i] + 26'd1] = 1'b1;
    end
    returning = '0;
    line = 26'd24;
    while (pieces.size() < 63) begin
      if (!used.exists(line) && !used.exists(line + 26'd1)) begin
        pieces.push_back(line);
        if (line[4:0] == 5'd8)
          returning = line;
        else if (line[4:0] == 5'd7)
          returning = line + 26'd1;
        used[line] = 1'b1;
        used[line + 26'd1] = 1'b1;
        line += 26'd2;
      end else begin
        line += 26'd1;
      end
    end
    if (returning == '0)
      fail("no new line of set 8 among the pieces");
    returning_address = model.address_of({returning, 6'd0});
    reads_expected = 0;
    foreach (pieces[i])
      for (int half = 0; half < 2; half++)
        if (!(pieces[i] + 26'(half) inside {resident}))
          reads_expected++;

    hold_all = 1'b1;
    out_ready_percent = 0;
    void'(add_sequence(512, 0, 0, 1'b0));
    foreach (pieces[i])
      void'(add_sequence(0, 48, model.position - {pieces[i], 6'd40}, 1'b0));
    guard = 0;
    while (reads.size() < reads_expected || model.records.size() > 0) begin
      @(negedge clk);
      guard++;
      if (guard > 5000)
        fail($sformatf("%0d of %0d line reads issued and %0d sequences waiting; the block took fewer than 63 pieces of two lines",
                       reads.size(), reads_expected, model.records.size()));
    end

    // the lookup of the waiting line must not start while the table is full
    lookups_expected = model.lookups;
    void'(add_sequence(0, 16, model.position - {waiting, 6'd8}, 1'b1));
    tick(100);
    if (model.records.size() != 0)
      fail("sequence for the waiting line not taken into the input buffer");
    reg_read(REG_LOOKUPS, lookups);
    if (lookups != lookups_expected)
      fail($sformatf("LOOKUPS %0d with 126 entries in use, expected %0d; the line looked up without waiting",
                     lookups, lookups_expected));

    // the new line of set 8 returns and can only take the waiting line's way
    exempt[returning_address] = 1'b1;
    guard = 0;
    while (find_read(returning_address) >= 0) begin
      @(negedge clk);
      guard++;
      if (guard > 2000)
        fail($sformatf("line %010h not returned", returning_address));
    end
    tick(40);
    reg_read(REG_LOOKUPS, lookups);
    if (lookups != lookups_expected)
      fail($sformatf("LOOKUPS %0d before any entry was freed, expected %0d", lookups, lookups_expected));

    out_ready_percent = 100;
    hold_all = 1'b0;
    exempt.delete();
    wait_idle();
    if (reads_of(waiting_address) == reads_before)
      fail($sformatf("line %010h not read again after line %010h took its way while its lookup waited",
                     waiting_address, returning_address));
  endtask

  // A line for the head returns while the far piece ahead of it makes its
  // last release. The piece follows 1024 literal bytes, which the copy unit
  // writes out first, so that the piece still holds its line when the held
  // response can come back.
  task automatic scan_last_release();
    sequence_record_t piece;
    sequence_record_t record;
    bit [31:0] base_line;
    bit [31:0] fifth;
    longint unsigned accepted;
    longint unsigned delay;
    longint unsigned target;
    int guard;
    scan_case_start("return at the last release of the piece ahead");
    base_line = 4;
    for (int step = 0; step < 17; step++)
      for (int way = 0; way < 4; way++)
        void'(add_sequence(0, 16, model.position - (base_line + step + 32 * way) * 64, step == 16 && way == 3));
    wait_idle();
    delay = 0;
    for (int step = 0; step < 17; step++) begin
      fifth = (base_line + step + 128) * 64;
      held[model.address_of(fifth)] = 1'b1;
      piece = add_sequence(1024, 64, model.position + 1024 - (base_line + step) * 64, 0);
      // The piece's last row ends where the piece does, so it leaves only
      // when a later descriptor with bytes arrives. The head's literal run
      // goes ahead of its match and lets the row out.
      void'(add_sequence(8, 16, model.position + 8 - fifth, 0));
      for (int way = 1; way < 4; way++)
        record = add_sequence(0, 16, model.position - (base_line + step + 32 * way) * 64, 0);
      held[model.address_of((base_line + step + 200) * 64)] = 1'b1;
      record = add_sequence(0, 16, model.position - (base_line + step + 200) * 64 - 8, 1);
      wait_accepted(piece.index);
      accepted = last_accept_cycle;
      guard = 0;
      if (step == 0) begin
        // the first pass times the piece's last beat from its acceptance
        while (far_pending(piece.index)) begin
          @(negedge clk);
          guard++;
          if (guard > 2000)
            fail("far piece ahead of the head never left");
        end
        delay = cycle - accepted;
        phase($sformatf("piece ahead of the head left %0d cycles after its acceptance", delay));
        tick(20);
      end else begin
        target = accepted + delay + step - 16;
        while (cycle < target)
          @(negedge clk);
      end
      held.delete();
      wait_idle();
    end
  endtask

  // line below position 0, which a core reset leaves committed
  function automatic bit [31:0] line_below(int unsigned index, int unsigned byte_offset);
    return {26'h3ff_f000 + 26'(index), 6'(byte_offset)};
  endfunction

  // Each steal case starts from a core reset, with lines 12, 44, 76 and 108
  // in ways 0 to 3 of set 12 and lines 20, 52, 84 and 116 in ways 0 to
  // last_way of set 20, none of them referenced.
  task automatic steal_case_start(int unsigned last_way);
    core_reset();
    void'(add_sequence(0, 16, model.position - line_below(12, 8), 0));
    for (int way = 0; way <= last_way; way++)
      void'(add_sequence(0, 16, model.position - line_below(20 + 32 * way, 8), 0));
    for (int way = 1; way < 4; way++)
      void'(add_sequence(0, 16, model.position - line_below(12 + 32 * way, 8), way == 3));
    wait_idle();
  endtask

  // Waits until the held read of a line is due and every sequence so far
  // has been accepted.
  task automatic wait_held_read(bit [39:0] address);
    int index;
    int guard;
    index = -1;
    guard = 0;
    while (model.records.size() > 0 || index < 0 || reads[index].due > cycle) begin
      @(negedge clk);
      index = find_read(address);
      guard++;
      if (guard > 1000)
        fail($sformatf("held line %010h not read", address));
    end
    tick(10);
  endtask

  // Lets the sequence kept back by sequence_hold go, and releases the held
  // responses step cycles after it (before it for a negative step).
  task automatic release_around(int step);
    if (step < 0) begin
      held.delete();
      tick(-step);
      sequence_hold = 1'b0;
    end else begin
      sequence_hold = 1'b0;
      tick(step);
      held.delete();
    end
  endtask

  // A line that the head needs takes a way of set 12, pinned full, while a
  // hit in set 20 on the same way takes a freed entry whose last line was in
  // set 12. Only the line that lost its way may be read again.
  task automatic scan_steal_victim();
    bit [39:0] hit_address;
    bit [39:0] new_address;
    int unsigned reads_before;
    int guard;
    phase("steal beside a freed entry of the same set");
    for (int hit_way = 0; hit_way < 4; hit_way++) begin
      for (int step = -3; step <= 6; step++) begin
        steal_case_start(hit_way);
        hit_address = model.address_of(line_below(20 + 32 * hit_way, 0));
        new_address = model.address_of(line_below(140, 0));

        // Four held misses ahead of four hits in set 12, so that the
        // entries above the ones taken by the misses last held lines of
        // set 12.
        hold_all = 1'b1;
        for (int n = 0; n < 4; n++)
          void'(add_sequence(0, 16, model.position - line_below(2 + n, 8), 0));
        for (int way = 0; way < 4; way++)
          void'(add_sequence(0, 16, model.position - line_below(12 + 32 * way, 24), way == 3));
        guard = 0;
        while (model.records.size() > 0 || reads.size() < 4) begin
          @(negedge clk);
          guard++;
          if (guard > 1000)
            fail("held misses not read");
        end
        tick(10);
        hold_all = 1'b0;
        wait_idle();

        // the head waits for a fifth line of set 12 with the four pinned behind it
        reads_before = reads_of(hit_address);
        held[new_address] = 1'b1;
        void'(add_sequence(0, 16, model.position - line_below(140, 8), 0));
        for (int way = 0; way < 4; way++)
          void'(add_sequence(0, 16, model.position - line_below(12 + 32 * way, 40), 0));
        wait_held_read(new_address);
        sequence_hold = 1'b1;
        void'(add_sequence(0, 16, model.position - line_below(20 + 32 * hit_way, 40), 1));
        release_around(step);
        wait_idle();
        if (reads_of(hit_address) != reads_before)
          fail($sformatf("resident line %010h read again after a steal in another set (way %0d, step %0d)",
                         hit_address, hit_way, step));
      end
    end
  endtask

  // A piece over a line of set 12 and the next line, whose first line may
  // lose its way to the head's line between the piece's two lookups. The
  // piece must then wait for its first line to be read again.
  task automatic scan_first_line();
    bit [39:0] new_address;
    phase("steal between the two lookups of a piece");
    for (int first = 0; first < 4; first++) begin
      for (int step = -6; step <= 6; step++) begin
        steal_case_start(0);
        new_address = model.address_of(line_below(140, 0));
        held[new_address] = 1'b1;
        void'(add_sequence(0, 16, model.position - line_below(140, 8), 0));
        for (int way = 0; way < 4; way++)
          if (way != first)
            void'(add_sequence(0, 16, model.position - line_below(12 + 32 * way, 40), 0));
        wait_held_read(new_address);
        sequence_hold = 1'b1;
        void'(add_sequence(0, 32, model.position - line_below(12 + 32 * first, 40), 1));
        release_around(step);
        wait_idle();
      end
    end
  endtask

  // The head waits for line A of set 0 while four younger descriptors pin
  // every way of set 1. A fifth line of set 1 then returns before A and finds
  // no way, and the R channel must still take each response promptly.
  task automatic scan_full_set_behind_head();
    bit [39:0] held_address;
    bit [39:0] fifth_address;
    bit [39:0] pinned [$];
    int unsigned pinned_reads [$];
    int unsigned fifth_reads;
    int guard;
    scan_case_start("responses fill a set behind a waiting head");
    held_address = model.address_of(32'd2048);
    fifth_address = model.address_of(32'd8256);
    fifth_reads = reads_of(fifth_address);
    held[held_address] = 1'b1;
    void'(add_sequence(0, 16, model.position - 32'd2056, 0));
    for (int way = 0; way < 4; way++) begin
      pinned.push_back(model.address_of(64 + 2048 * way));
      pinned_reads.push_back(reads_of(pinned[way]));
      void'(add_sequence(0, 16, model.position - (64 + 2048 * way + 8), 0));
    end
    void'(add_sequence(0, 16, model.position - 32'd8264, 1));

    response_wait_max = 0;
    guard = 0;
    while (reads_of(fifth_address) == fifth_reads || find_read(fifth_address) >= 0) begin
      @(negedge clk);
      guard++;
      if (guard > 2000)
        fail($sformatf("line %010h not read and returned while the head waits", fifth_address));
    end
    tick(100);
    if (find_read(held_address) < 0)
      fail($sformatf("line %010h not read", held_address));
    foreach (pinned[i])
      if (reads_of(pinned[i]) != pinned_reads[i] + 1 || find_read(pinned[i]) >= 0)
        fail($sformatf("line %010h of set 1 not read and returned once", pinned[i]));
    if (response_wait_max > rready_limit)
      fail($sformatf("a response waited %0d cycles for m_axi_rready while the head's line was held back", response_wait_max));
    phase($sformatf("responses waited at most %0d cycles; the fifth line of set 1 was read %0d times",
                    response_wait_max, reads_of(fifth_address) - fifth_reads));
    held.delete();
    wait_idle();
    foreach (pinned[i])
      if (reads_of(pinned[i]) != pinned_reads[i] + 1)
        fail($sformatf("pinned line %010h read %0d times", pinned[i], reads_of(pinned[i]) - pinned_reads[i]));
  endtask

  // The head waits for a line of set 4 while 70 pieces over a line of set 0
  // and the next line of set 1 follow it. The first four pin every way of
  // both sets, so the lines of the others are dropped, which leaves entries
  // all through the line table lost. Once the head's line returns, each
  // piece in turn must have its lines read again.
  task automatic scan_dropped_lines();
    bit [39:0] head_address;
    bit [31:0] lookups;
    int unsigned waiting;
    int unsigned read_pieces;
    int stable;
    int guard;
    phase("pieces over two full sets behind a waiting head");
    core_reset();
    head_address = model.address_of(line_below(4, 0));
    held[head_address] = 1'b1;
    void'(add_sequence(0, 16, model.position - line_below(4, 8), 0));
    for (int piece = 1; piece <= 70; piece++)
      void'(add_sequence(0, 48, model.position - line_below(32 * piece, 40), piece == 70));

    // until the block takes no more sequences
    waiting = model.records.size();
    stable = 0;
    guard = 0;
    while (stable < 400) begin
      @(negedge clk);
      if (model.records.size() == waiting) begin
        stable++;
      end else begin
        stable = 0;
        waiting = model.records.size();
      end
      guard++;
      if (guard > 8000)
        fail("sequences still being taken after 8000 cycles with the head waiting");
    end
    reg_read(REG_LOOKUPS, lookups);
    read_pieces = 0;
    for (int piece = 1; piece <= 70; piece++)
      if (reads_of(model.address_of(line_below(32 * piece + 1, 0))) > 0)
        read_pieces++;
    phase($sformatf("%0d sequences waiting, %0d lookups, second lines of %0d pieces read, %0d reads",
                    waiting, lookups, read_pieces, fetches_total));
    held.delete();
    wait_idle(20000);
  endtask

  // Three ways of set 12 are pinned behind a waiting head and the fourth is
  // unpinned. A new line of set 12 must take that way, so it is read once.
  task automatic scan_unpinned_way();
    bit [39:0] head_address;
    bit [39:0] new_address;
    int unsigned reads_before;
    int guard;
    phase("a new line takes the one unpinned way of a full set");
    for (int free_way = 0; free_way < 4; free_way++) begin
      steal_case_start(0);
      head_address = model.address_of(line_below(4, 0));
      new_address = model.address_of(line_below(140, 0));
      reads_before = reads_of(new_address);
      held[head_address] = 1'b1;
      void'(add_sequence(0, 16, model.position - line_below(4, 8), 0));
      for (int way = 0; way < 4; way++)
        if (way != free_way)
          void'(add_sequence(0, 16, model.position - line_below(12 + 32 * way, 40), 0));
      void'(add_sequence(0, 16, model.position - line_below(140, 8), 1));
      guard = 0;
      while (reads_of(new_address) == reads_before || find_read(new_address) >= 0) begin
        @(negedge clk);
        guard++;
        if (guard > 1000)
          fail($sformatf("line %010h not read and returned", new_address));
      end
      tick(40);
      held.delete();
      wait_idle();
      if (reads_of(new_address) != reads_before + 1)
        fail($sformatf("line %010h read %0d times with way %0d of its set unpinned",
                       new_address, reads_of(new_address) - reads_before, free_way));
    end
  endtask

  // Entries 1 to 70 hold lines of other sets, and entries 71 to 74 then pin
  // the four lines of set 12 behind a head that waits for a fifth. When the
  // head's line returns it takes one of those ways, and the hit on the line
  // that it replaced must read that line again.
  task automatic scan_victim_entry();
    bit [39:0] head_address;
    int unsigned line;
    int pieces;
    phase("steal from an entry high in the line table");
    for (int first = 0; first < 4; first++) begin
      steal_case_start(0);
      head_address = model.address_of(line_below(140, 0));
      held[head_address] = 1'b1;
      void'(add_sequence(0, 16, model.position - line_below(140, 8), 0));
      line = 300;
      pieces = 0;
      while (pieces < 35) begin
        if (!((line % 32) inside {11, 12}) && !(((line + 1) % 32) inside {11, 12})) begin
          void'(add_sequence(0, 48, model.position - line_below(line, 40), 0));
          pieces++;
        end
        line += 2;
      end
      for (int n = 0; n < 4; n++)
        void'(add_sequence(0, 16, model.position - line_below(12 + 32 * ((first + n) % 4), 40), n == 3));
      wait_held_read(head_address);
      tick(20);
      held.delete();
      wait_idle();
    end
  endtask

  // With every slot resident, a burst of hits fills the line table one
  // entry a cycle up to its limit behind a head that waits for a new line.
  // The pieces start halfway through the resident lines, and the piece over
  // lines 108 and 109 takes the place of the 59th, so that the upper entries
  // are left naming lines of known ways of sets 0 and 12 for the cases after
  // this one.
  task automatic scan_table_of_hits();
    bit [39:0] head_address;
    int unsigned first_line;
    int guard;
    phase("line table filled by a burst of hits");
    core_reset();
    void'(add_sequence(0, 8192, model.position - line_below(256, 0), 1));
    wait_idle();
    head_address = model.address_of(line_below(396, 0));
    held[head_address] = 1'b1;
    void'(add_sequence(0, 16, model.position - line_below(396, 8), 0));
    for (int piece = 0; piece < 64; piece++) begin
      first_line = (2 * piece + 64) % 128;
      if (piece == 22)
        first_line = 52;
      else if (piece == 58)
        first_line = 108;
      void'(add_sequence(0, 48, model.position - line_below(256 + first_line, 40), piece == 63));
    end
    guard = 0;
    while (find_read(head_address) < 0) begin
      @(negedge clk);
      guard++;
      if (guard > 1000)
        fail($sformatf("line %010h not read", head_address));
    end
    tick(200);
    held.delete();
    wait_idle();
  endtask

  // The head's line returns just after a younger line of its set has taken
  // the last invalid way, so that every way is pinned and one of them only
  // by a fill. The head's line may take a way in HOLD but never the one
  // being filled. Beforehand a line of set 20 that can only take the third
  // way moves the round-robin pointer past it, which makes the way being
  // filled the next in turn.
  task automatic scan_steal_during_fill();
    bit [39:0] head_address;
    bit [39:0] young_address;
    int unsigned young_reads;
    int unsigned pinned_reads;
    int unsigned pinned_after;
    int guard;
    phase("head's line returns while its set's last way is being filled");
    core_reset();
    for (int way = 0; way < 4; way++)
      void'(add_sequence(0, 16, model.position - line_below(20 + 32 * way, 8), way == 3));
    wait_idle();
    void'(add_sequence(0, 16, model.position - line_below(148, 8), 0));
    for (int way = 0; way < 4; way++)
      if (way != 2)
        void'(add_sequence(0, 16, model.position - line_below(20 + 32 * way, 24), way == 3));
    wait_idle();
    flush_and_wait(1'b0);

    for (int way = 0; way < 3; way++)
      void'(add_sequence(0, 16, model.position - line_below(12 + 32 * way, 8), way == 2));
    wait_idle();
    head_address = model.address_of(line_below(140, 0));
    young_address = model.address_of(line_below(172, 0));
    young_reads = reads_of(young_address);
    pinned_reads = 0;
    for (int way = 0; way < 3; way++)
      pinned_reads += reads_of(model.address_of(line_below(12 + 32 * way, 0)));
    held[head_address] = 1'b1;
    void'(add_sequence(0, 16, model.position - line_below(140, 8), 0));
    for (int way = 0; way < 3; way++)
      void'(add_sequence(0, 16, model.position - line_below(12 + 32 * way, 40), 0));
    void'(add_sequence(0, 16, model.position - line_below(172, 8), 1));
    guard = 0;
    while (reads_of(young_address) == young_reads || find_read(young_address) >= 0) begin
      @(negedge clk);
      guard++;
      if (guard > 1000)
        fail($sformatf("line %010h not read and returned", young_address));
    end
    held.delete();
    wait_idle();
    pinned_after = 0;
    for (int way = 0; way < 3; way++)
      pinned_after += reads_of(model.address_of(line_below(12 + 32 * way, 0)));
    if (pinned_after != pinned_reads + 1 || reads_of(young_address) != young_reads + 1)
      fail($sformatf("%0d reads of the three held lines and %0d of the line being filled, expected 1 and 1",
                     pinned_after - pinned_reads, reads_of(young_address) - young_reads));
  endtask

  // A line that the head needs is lost while the fetch queue holds a line
  // that waits for wr_commit_pos, so only the head's re-read can fetch it.
  task automatic scan_head_lost();
    bit [39:0] new_address;
    bit [39:0] lost_address [4];
    int unsigned reads_before [4];
    int unsigned again;
    phase("head line lost behind a queued read that waits for the commit");
    steal_case_start(0);
    new_address = model.address_of(line_below(140, 0));
    for (int way = 0; way < 4; way++) begin
      lost_address[way] = model.address_of(line_below(12 + 32 * way, 0));
      reads_before[way] = reads_of(lost_address[way]);
    end
    held[new_address] = 1'b1;
    void'(add_sequence(0, 16, model.position - line_below(140, 8), 0));
    for (int way = 0; way < 4; way++)
      void'(add_sequence(0, 16, model.position - line_below(12 + 32 * way, 40), 0));
    void'(add_sequence(20000, 16, 17000, 1));
    wait_held_read(new_address);
    held.delete();
    wait_idle();
    again = 0;
    for (int way = 0; way < 4; way++)
      again += reads_of(lost_address[way]) - reads_before[way];
    if (again != 1)
      fail($sformatf("%0d lines of set 12 read again after one steal, expected 1", again));
  endtask

  task automatic test_scan_hazards();
    read_latency = 20;
    scan_dropped_lines();
    scan_victim_entry();
    scan_table_of_hits();
    scan_unpinned_way();
    scan_steal_during_fill();
    scan_full_set_behind_head();
    scan_free_entry();
    scan_steal_hit();
    scan_stale_tag();
    scan_last_release();
    scan_steal_victim();
    scan_first_line();
    scan_head_lost();
    expect_errors(3'b000);
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin
    dram = new();
    model = new(dram);
    reset_registers();
    tick(8);
    cfg_edge();
    reset_checks = 1'b1;
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    @(negedge clk);
    started = 1'b1;
    default_ports();

    case (test_name)
      "workload":     test_workload();
      "far_copies":   test_far_copies();
      "far_spread":   test_far_spread();
      "near_only":    test_near_only();
      "literal_only": test_literal_only();
      "commit":       test_commit();
      "crossing":     test_crossing();
      "resets":       test_resets();
      "read_errors":  test_read_errors();
      "backpressure": test_backpressure();
      "near_offsets": test_near_offsets();
      "errors":       test_errors();
      "window":       test_window();
      "registers":    test_registers();
      "scan_hazards": test_scan_hazards();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    $display("FIGURE rready_low_cycles %0d", rready_low_worst);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
