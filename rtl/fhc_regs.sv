// AXI4-Lite register file on cfg_clk, and the core-domain side of the
// registers: the core's working copy of the configuration, the event
// counters and the error flags, all on clk. cfg_clk is clk through the cfg
// clock gate, so every path between the two halves is a synchronous path of
// one core period. CONTROL and W1C writes reach the core as one-cycle pulses
// made by edge detection on clk.
module fhc_regs (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // AXI4-Lite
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
  output logic [1:0]   s_axil_rresp,

  // core side
  output logic [39:15] base,
  output logic [4:0]   window_log2,
  output logic [31:5]  start_pos,
  output logic         flush_request,
  output logic         restart_request,
  input  logic         load_config,
  input  logic         busy,
  input  logic         flushing,
  input  logic [31:0]  position,
  input  logic         event_sequence,
  input  logic         event_lookup,
  input  logic         event_fetch,
  input  logic         event_commit_wait,
  input  logic         event_beat,
  input  logic         error_offset,
  input  logic         error_read,
  input  logic         error_literal
);

  localparam logic [5:0] ADDRESS_CONTROL      = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS       = 6'h01;
  localparam logic [5:0] ADDRESS_BASE_LOW     = 6'h02;
  localparam logic [5:0] ADDRESS_BASE_HIGH    = 6'h03;
  localparam logic [5:0] ADDRESS_WINDOW       = 6'h04;
  localparam logic [5:0] ADDRESS_START        = 6'h05;
  localparam logic [5:0] ADDRESS_POSITION     = 6'h06;
  localparam logic [5:0] ADDRESS_SEQUENCES    = 6'h08;
  localparam logic [5:0] ADDRESS_OUT_BEATS    = 6'h09;
  localparam logic [5:0] ADDRESS_LOOKUPS      = 6'h0a;
  localparam logic [5:0] ADDRESS_FETCHES      = 6'h0b;
  localparam logic [5:0] ADDRESS_COMMIT_WAITS = 6'h0c;

  localparam int COUNTERS = 5;

  localparam logic [4:0] WINDOW_MIN   = 5'd15;
  localparam logic [4:0] WINDOW_MAX   = 5'd30;
  localparam logic [4:0] WINDOW_RESET = 5'd22;

  // write channel state
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        address_held;
  logic        data_held;
  logic [7:2]  write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;

  // read channel state
  logic        arready_q;
  logic        read_held;
  logic        rvalid_q;
  logic [7:2]  read_address_q;
  logic [31:0] rdata_q;

  // registers
  logic [31:15] base_low_q;
  logic [7:0]   base_high_q;
  logic [4:0]   window_q;
  logic [31:5]  start_q;
  logic         flush_q;
  logic         restart_q;
  logic         clear_counters_q;
  logic [2:0]   clear_errors_q;

  // core side state
  logic         flush_seen_q;
  logic         restart_seen_q;
  logic         clear_counters_seen_q;
  logic [2:0]   clear_errors_seen_q;
  logic [2:0]   errors_q;

  // event counters: SEQUENCES, OUT_BEATS, LOOKUPS, FETCHES, COMMIT_WAITS
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_pending_q;
  logic                counters_cleared_q;
  logic [31:0]         counter_q [COUNTERS];
  logic [2:0]          counter_full_q [COUNTERS];
  logic [31:0]         counter_next [COUNTERS];
  logic [2:0]          counter_full_next [COUNTERS];

  // write handshakes
  logic        address_take;
  logic        data_take;
  logic        have_address;
  logic        have_data;
  logic        write_now;
  logic        bvalid_next;
  logic [7:2]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_mask;
  logic [4:0]  window_written;

  assign s_axil_awready = awready_q & cfg_rst_n;
  assign s_axil_wready = wready_q & cfg_rst_n;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = 2'b00;

  assign address_take = s_axil_awvalid & s_axil_awready;
  assign data_take = s_axil_wvalid & s_axil_wready;
  assign have_address = address_held | address_take;
  assign have_data = data_held | data_take;
  assign write_now = have_address & have_data;
  assign bvalid_next = write_now | (bvalid_q & ~s_axil_bready);

  assign write_address = address_held ? write_address_q : s_axil_awaddr[7:2];
  assign write_data = data_held ? write_data_q : s_axil_wdata;
  assign write_strobe = data_held ? write_strobe_q : s_axil_wstrb;
  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_comb begin
    window_written = write_data[4:0];
    if (write_data[4:0] < WINDOW_MIN) begin
      window_written = WINDOW_MIN;
    end else if (write_data[4:0] > WINDOW_MAX) begin
      window_written = WINDOW_MAX;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      awready_q <= ~(have_address & ~write_now) & ~bvalid_next;
      wready_q <= ~(have_data & ~write_now) & ~bvalid_next;
      bvalid_q <= bvalid_next;
      address_held <= have_address & ~write_now;
      data_held <= have_data & ~write_now;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (address_take) begin
      write_address_q <= s_axil_awaddr[7:2];
    end
    if (data_take) begin
      write_data_q <= s_axil_wdata;
      write_strobe_q <= s_axil_wstrb;
    end
  end

  // registers, written at the edge that completes the write
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      base_low_q <= '0;
      base_high_q <= '0;
      window_q <= WINDOW_RESET;
      start_q <= '0;
      flush_q <= 1'b0;
      restart_q <= 1'b0;
      clear_counters_q <= 1'b0;
      clear_errors_q <= '0;
    end else begin
      flush_q <= 1'b0;
      restart_q <= 1'b0;
      clear_counters_q <= 1'b0;
      clear_errors_q <= '0;
      if (write_now) begin
        case (write_address)
          ADDRESS_CONTROL: begin
            flush_q <= write_strobe[0] & write_data[0];
            restart_q <= write_strobe[0] & write_data[1];
            clear_counters_q <= write_strobe[0] & write_data[2];
          end
          ADDRESS_STATUS: begin
            clear_errors_q <= write_strobe[1] ? write_data[10:8] : 3'b000;
          end
          ADDRESS_BASE_LOW: begin
            base_low_q <= (base_low_q & ~write_mask[31:15]) | (write_data[31:15] & write_mask[31:15]);
          end
          ADDRESS_BASE_HIGH: begin
            base_high_q <= write_strobe[0] ? write_data[7:0] : base_high_q;
          end
          ADDRESS_WINDOW: begin
            window_q <= write_strobe[0] ? window_written : window_q;
          end
          ADDRESS_START: begin
            start_q <= (start_q & ~write_mask[31:5]) | (write_data[31:5] & write_mask[31:5]);
          end
          default: begin
          end
        endcase
      end
    end
  end

  // read channel, data taken at the edge after the address
  logic        read_take;
  logic        rvalid_next;
  logic [31:0] read_value;

  assign s_axil_arready = arready_q & cfg_rst_n;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = 2'b00;

  assign read_take = s_axil_arvalid & s_axil_arready;
  assign rvalid_next = read_held | (rvalid_q & ~s_axil_rready);

  always_comb begin
    case (read_address_q)
      ADDRESS_STATUS: read_value = {21'd0, errors_q, 6'd0, flushing, busy};
      ADDRESS_BASE_LOW: read_value = {base_low_q, 15'd0};
      ADDRESS_BASE_HIGH: read_value = {24'd0, base_high_q};
      ADDRESS_WINDOW: read_value = {27'd0, window_q};
      ADDRESS_START: read_value = {start_q, 5'd0};
      ADDRESS_POSITION: read_value = position;
      ADDRESS_SEQUENCES: read_value = counter_next[0];
      ADDRESS_OUT_BEATS: read_value = counter_next[1];
      ADDRESS_LOOKUPS: read_value = counter_next[2];
      ADDRESS_FETCHES: read_value = counter_next[3];
      ADDRESS_COMMIT_WAITS: read_value = counter_next[4];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      arready_q <= 1'b0;
      read_held <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      arready_q <= ~read_take & ~read_held & ~rvalid_next;
      read_held <= read_take;
      rvalid_q <= rvalid_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_take) begin
      read_address_q <= s_axil_araddr[7:2];
    end
    if (read_held) begin
      rdata_q <= read_value;
    end
  end

  // core side: requests from CONTROL and STATUS writes
  logic       clear_counters;
  logic [2:0] clear_errors;
  logic [2:0] error_events;

  // A CONTROL write takes effect at a cfg_clk edge and reaches the core in
  // the cycle after it, so a flush or restart is dropped when rst_n was low
  // at that edge (reset_q) as well as when rst_n is low now. A counter or
  // error clear in that cycle needs no such gate: the reset has just zeroed
  // what it clears, and no event can arrive before the clear acts.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
    flush_seen_q <= flush_q;
    restart_seen_q <= restart_q;
    clear_counters_seen_q <= clear_counters_q;
    clear_errors_seen_q <= clear_errors_q;
  end

  assign flush_request = rst_n & ~reset_q & flush_q & ~flush_seen_q;
  assign restart_request = rst_n & ~reset_q & restart_q & ~restart_seen_q;
  assign clear_counters = clear_counters_q & ~clear_counters_seen_q;
  assign clear_errors = clear_errors_q & ~clear_errors_seen_q;
  assign error_events = {error_literal, error_read, error_offset};

  // working copy of the configuration
  always_ff @(posedge clk) begin
    if (!rst_n || load_config) begin
      base <= {base_high_q, base_low_q[31:15]};
      window_log2 <= window_q;
    end
  end

  assign start_pos = start_q;

  // error flags, an error wins over its clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_q <= '0;
    end else begin
      errors_q <= (errors_q & ~clear_errors) | error_events;
    end
  end

  // An event is registered before it is counted, since some come late from
  // across the block, and a read adds the registered event back. Each byte
  // takes the carry from flags that hold whether the bytes below it are all
  // ones, so no carry runs through more than eight bits. A reset or clear
  // only sets a flag, which makes the counters and the registered events
  // count as zero in the next cycle, so that rst_n reaches one flop here
  // instead of a tree over all of them.
  assign counter_event = {event_commit_wait, event_fetch, event_lookup, event_beat, event_sequence};

  always_comb begin
    logic carry;
    for (int c = 0; c < COUNTERS; c++) begin
      carry = counter_pending_q[c] & !counters_cleared_q;
      counter_full_next[c] = counters_cleared_q ? 3'b000 : counter_full_q[c];
      for (int k = 0; k < 4; k++) begin
        counter_next[c][8*k +: 8] = counters_cleared_q ? 8'd0 : counter_q[c][8*k +: 8] + {7'd0, carry};
        if (k < 3) begin
          if (carry) begin
            counter_full_next[c][k] = counter_q[c][8*k +: 8] == 8'hfe;
          end
          carry = carry & counter_full_q[c][k];
        end
      end
    end
  end

  // a clear wins over an event
  always_ff @(posedge clk) begin
    counters_cleared_q <= !rst_n || clear_counters;
    counter_pending_q <= counter_event;
    for (int c = 0; c < COUNTERS; c++) begin
      counter_q[c] <= counter_next[c];
      counter_full_q[c] <= counter_full_next[c];
    end
  end

endmodule
