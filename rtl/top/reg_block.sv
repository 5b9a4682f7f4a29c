// Register port of the unit. The cfg_clk side takes one four-phase access at a
// time into holding registers and raises a request level, which the core side
// sees through a synchronizer, serves, and answers with an acknowledge level
// crossing back the same way. Top registers are served in the core domain and
// partition registers over rg_*, after link_state has opened the partition's gate.
module reg_block (
  input  logic              cfg_clk,
  input  logic              cfg_rst_n,     // asynchronous, synchronized here
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [11:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,
  input  logic              core_clk,
  input  logic              core_rst_n,    // synchronous, from the core's reset synchronizer
  input  logic              test_mode,
  input  logic              init_done,
  input  logic [7:0]        link_up,
  input  logic [7:0]        part_clk_en,
  input  logic [8*32-1:0]   counters,      // CNT_DISABLED .. CNT_DELAY in address order
  input  logic [10:0]       parked_count,  // registered
  output logic [11:0]       hold_max,
  output logic [9:0]        hold_margin,
  output logic [1023:0]     flow_enable,
  output logic [1023:0]     learn_set,     // one cycle, bit rises in flow_enable at its end
  output logic [7:0]        access_req,
  input  logic [7:0]        access_open,
  output logic [7:0]        rg_req,
  output logic              rg_we,
  output logic [5:0]        rg_addr,
  output logic [31:0]       rg_wdata,
  input  logic [7:0]        rg_ack,
  input  logic [8*32-1:0]   rg_rdata,
  input  logic              scan_en
);

  localparam logic [31:0] ID_VALUE = 32'h484D_5501;
  localparam logic [11:0] HOLD_MAX_RESET = 12'd822;
  localparam logic [9:0]  HOLD_MARGIN_RESET = 10'd32;

  // Configuration clock side
  logic        cfg_reset_n;
  logic        req_level;
  logic        ack_level;
  logic        ack_seen;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;
  logic        cfg_start;
  logic        cfg_answer;

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  sync_bit u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // A new request waits until the core side has dropped its acknowledge, also
  // after a cfg reset that cut the previous handshake short.
  assign cfg_start = cfg_req & ~req_level & ~cfg_ack & ~ack_seen;
  assign cfg_answer = req_level & ack_seen & ~cfg_ack;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      req_level <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (cfg_start) begin
        req_level <= 1'b1;
      end else if (cfg_ack && !cfg_req) begin
        req_level <= 1'b0;
      end
      if (cfg_answer) begin
        cfg_ack <= 1'b1;
      end else if (!req_level && !ack_seen) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_start) begin
      hold_we <= cfg_we;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
    if (cfg_answer) begin
      cfg_rdata <= core_rdata;
    end
  end

  // Core clock side
  typedef enum logic [2:0] {
    IDLE,
    START,
    GATE,
    WAIT,
    ACKED
  } access_state_t;

  access_state_t state;
  logic          req_seen;
  logic          withdrawn;
  logic          access_we;
  logic [11:0]   access_addr;
  logic [31:0]   access_wdata;
  logic          to_partition;
  logic          finish;
  logic [10:0]   parked_peak;

  sync_bit u_req_sync (
    .clk (core_clk),
    .d   (req_level),
    .q   (req_seen)
  );

  assign to_partition = (access_addr[11:9] == 3'b100);
  assign finish = ((state == START) && !to_partition) || ((state == WAIT) && |(rg_ack & access_req));

  // A request that disappears before it is served comes from a cfg reset. A
  // partition access not yet sent is dropped, so that it cannot hold the port
  // until the init pass ends, and any other access completes unacknowledged.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      withdrawn <= 1'b0;
      ack_level <= 1'b0;
      access_req <= 8'd0;
      rg_req <= 8'd0;
    end else begin
      withdrawn <= (state != IDLE) && (state != ACKED) && (withdrawn || !req_seen);
      rg_req <= 8'd0;

      case (state)
        IDLE: begin
          if (req_seen) begin
            state <= START;
          end
        end
        START: begin
          if (to_partition && (withdrawn || !req_seen)) begin
            state <= IDLE;
          end else if (to_partition && init_done) begin
            access_req <= 8'd1 << access_addr[8:6];
            state <= GATE;
          end
        end
        GATE: begin
          if (|(access_req & access_open)) begin
            rg_req <= access_req;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (|(rg_ack & access_req)) begin
            access_req <= 8'd0;
          end
        end
        ACKED: begin
          if (!req_seen) begin
            ack_level <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (finish) begin
        if (req_seen && !withdrawn) begin
          ack_level <= 1'b1;
          state <= ACKED;
        end else begin
          state <= IDLE;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if ((state == IDLE) && req_seen) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  assign rg_we = access_we;
  assign rg_addr = access_addr[5:0];
  assign rg_wdata = access_wdata;

  // Top register writes
  logic top_write;
  logic flow_write;

  assign top_write = (state == START) && !to_partition && access_we;
  assign flow_write = top_write && (access_addr[11:5] == 7'h01);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_max <= HOLD_MAX_RESET;
      hold_margin <= HOLD_MARGIN_RESET;
    end else if (top_write) begin
      if (access_addr == 12'h002) begin
        hold_max <= access_wdata[11:0];
      end
      if (access_addr == 12'h003) begin
        hold_margin <= access_wdata[9:0];
      end
    end
  end

  // Each enable word loads through its own clock gate, which also opens in
  // reset to clear it, so the 1,024 flops need no hold or reset logic.
  logic [31:0] flow_wdata;

  assign flow_wdata = access_wdata & {32{core_rst_n}};

  for (genvar i = 0; i < 32; i++) begin : g_flow_word
    logic        word_write;
    logic        word_clk;
    logic [31:0] word;

    assign word_write = flow_write && (access_addr[4:0] == i);
    assign flow_enable[32*i +: 32] = word;
    assign learn_set[32*i +: 32] = {32{word_write}} & access_wdata & ~word;

    clock_gate u_word_gate (
      .clk     (core_clk),
      .en      (word_write | ~core_rst_n),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= flow_wdata;
    end
  end

  // Occupancy peak
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      parked_peak <= 11'd0;
    end else if (parked_count > parked_peak) begin
      parked_peak <= parked_count;
    end
  end

  // Read data
  logic [31:0] top_rdata;
  logic [31:0] part_rdata;

  always_comb begin
    top_rdata = 32'd0;
    if (access_addr[11:5] == 7'h01) begin
      top_rdata = flow_enable[32*access_addr[4:0] +: 32];
    end else if (access_addr[11:3] == 9'h002) begin
      top_rdata = counters[32*access_addr[2:0] +: 32];
    end else begin
      case (access_addr)
        12'h000: top_rdata = ID_VALUE;
        12'h001: top_rdata = {8'd0, part_clk_en, link_up, 7'd0, init_done};
        12'h002: top_rdata = {20'd0, hold_max};
        12'h003: top_rdata = {22'd0, hold_margin};
        12'h018: top_rdata = {5'd0, parked_peak, 5'd0, parked_count};
        default: top_rdata = 32'd0;
      endcase
    end
  end

  always_comb begin
    part_rdata = 32'd0;
    for (int k = 0; k < 8; k++) begin
      part_rdata = part_rdata | (rg_rdata[32*k +: 32] & {32{access_req[k]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if ((state == START) && !to_partition) begin
      core_rdata <= access_we ? 32'd0 : top_rdata;
    end else if (state == WAIT) begin
      core_rdata <= access_we ? 32'd0 : part_rdata;
    end
  end

endmodule
