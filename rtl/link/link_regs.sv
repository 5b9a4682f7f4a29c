// Partition registers on rg_*, counters and the core-side hold control
//
// Link-side events arrive as two-bit Gray counts through synchronizers, and
// each counter adds the steps it sees, saturating at all ones. A request on
// rg_req is answered with rg_ack two cycles later. We also stretch the core
// reset and the flush for the elastic buffer, so that the read side keeps
// following the write pointer until a pointer cleared by the link side has
// had time to come back.
module link_regs #(
  parameter int EVENTS = 7
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                link_up,
  input  logic [2*EVENTS-1:0] event_gray,
  input  logic                sent,
  input  logic                rg_req,
  input  logic                rg_we,
  input  logic [5:0]          rg_addr,
  input  logic [31:0]         rg_wdata,
  output logic                rg_ack,
  output logic [31:0]         rg_rdata,
  output logic                accept,
  output logic                read_hold,
  output logic                core_reset_flag,
  output logic                core_hold_flag
);

  localparam int COUNTERS = EVENTS + 1;

  // Register addresses
  localparam logic [5:0] ADDR_STATUS = 6'h00;
  localparam logic [5:0] ADDR_CONFIG = 6'h01;
  localparam logic [5:0] ADDR_COUNT = 6'h02;

  // Hold control
  //
  // The link side sees these flags through two synchronizer stages and
  // answers through two more, about seven core cycles in all, so we keep
  // the read side following for twelve cycles after each one falls.
  localparam logic [3:0] STRETCH = 4'd12;

  logic [3:0] reset_count;
  logic [3:0] hold_count;
  logic       idle;
  logic       flush_seen;

  always_ff @(posedge clk) begin
    flush_seen <= flush;
    core_reset_flag <= !rst_n;
    core_hold_flag <= !rst_n | flush_seen;
    if (!rst_n) begin
      reset_count <= STRETCH;
    end else if (reset_count != 4'd0) begin
      reset_count <= reset_count - 4'd1;
    end
    if (!rst_n || flush_seen) begin
      hold_count <= STRETCH;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  assign idle = !rst_n | (reset_count != 4'd0);
  assign read_hold = !rst_n | flush_seen | (hold_count != 4'd0);

  // Link status
  logic up_sync;

  sync_bit u_up_sync (
    .clk (clk),
    .d   (link_up),
    .q   (up_sync)
  );

  // Event steps
  logic [2*EVENTS-1:0] gray_sync;

  for (genvar i = 0; i < 2 * EVENTS; i++) begin : g_event_sync
    sync_bit u_sync (
      .clk (clk),
      .d   (event_gray[i]),
      .q   (gray_sync[i])
    );
  end

  logic [EVENTS-1:0][1:0]   seen;
  logic [EVENTS-1:0][1:0]   now;
  logic [COUNTERS-1:0][1:0] step;

  always_comb begin
    for (int i = 0; i < EVENTS; i++) begin
      now[i] = {gray_sync[2*i+1], gray_sync[2*i+1] ^ gray_sync[2*i]};
    end
  end

  // While the core side is held, seen follows the link side and nothing
  // counts, which also absorbs a clear of the link-side counts.
  always_ff @(posedge clk) begin
    seen <= now;
    if (idle) begin
      step <= '0;
    end else begin
      for (int i = 0; i < EVENTS; i++) begin
        step[i] <= now[i] - seen[i];
      end
      step[EVENTS] <= {1'b0, sent};
    end
  end

  // Counters
  //
  // A step is at most three, so a counter below FFFFFFFC adds it without
  // overflow and only the top four values need the saturating sum. This
  // keeps the carry out of the select path.
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][2:0]  top_sum;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      top_sum[i] = {1'b0, count[i][1:0]} + {1'b0, step[i]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (idle) begin
        count[i] <= 32'd0;
      end else if (&count[i][31:2]) begin
        count[i][1:0] <= top_sum[i][2] ? 2'b11 : top_sum[i][1:0];
      end else begin
        count[i] <= count[i] + {30'd0, step[i]};
      end
    end
  end

  // Register port
  logic        request;
  logic        write;
  logic [5:0]  address;
  logic        write_bit;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (idle) begin
      request <= 1'b0;
    end else begin
      request <= rg_req;
    end
    write <= rg_we;
    address <= rg_addr;
    write_bit <= rg_wdata[0];
  end

  always_comb begin
    read_value = 32'd0;
    if (address == ADDR_STATUS) begin
      read_value = {30'd0, flush_seen, up_sync};
    end
    if (address == ADDR_CONFIG) begin
      read_value = {31'd0, accept};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (address == ADDR_COUNT + 6'(i)) begin
        read_value = count[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (idle) begin
      rg_ack <= 1'b0;
      rg_rdata <= 32'd0;
      accept <= 1'b1;
    end else begin
      rg_ack <= request;
      rg_rdata <= request ? read_value : 32'd0;
      if (request && write && address == ADDR_CONFIG) begin
        accept <= write_bit;
      end
    end
  end

endmodule
