// Unit testbench of hmu_core: cut-through latency and in-order merge
module hmu_core_tb;

  import hmu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int MAX_LATENCY = 6;

  logic              core_clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              cfg_rst_n = 1'b0;
  logic              cfg_req = 1'b0;
  logic              cfg_we = 1'b0;
  logic [11:0]       cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;
  logic [7:0]        cl_valid = '0;
  logic [7:0]        cl_ready;
  logic [8*1024-1:0] cl_data = '0;
  logic [8*16-1:0]   cl_time = '0;
  logic [15:0]       tm_now;
  logic [7:0]        lnk_flush;
  logic [7:0]        rg_req;
  logic              rg_we;
  logic [5:0]        rg_addr;
  logic [31:0]       rg_wdata;
  logic [7:0]        rg_ack = '0;
  logic [8*32-1:0]   rg_rdata = '0;
  logic [7:0]        part_clk_en_d;
  logic [3:0]        way_busy_d;
  logic [3:0]        way_access;
  logic [3:0]        way_clk;
  logic              core_clk_root;
  logic              eg_valid;
  logic              eg_ready = 1'b1;
  logic [1023:0]     eg_data;

  always #0.4 core_clk = ~core_clk;
  always #2.0 cfg_clk = ~cfg_clk;

  hmu_clocks u_clocks (
    .core_clk      (core_clk),
    .scan_clk      (1'b0),
    .cfg_clk       (cfg_clk),
    .lk_clk        (8'h0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .core_clk_root (core_clk_root),
    .cfg_clk_root  (),
    .lk_clk_root   (),
    .part_clk_en_d (part_clk_en_d),
    .part_core_clk (),
    .way_busy_d    (way_busy_d),
    .way_access    (way_access),
    .way_clk       (way_clk)
  );

  hmu_core dut (
    .core_clk      (core_clk_root),
    .core_rst_n    (core_rst_n),
    .way_clk       (way_clk),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .lk_up         (8'hFF),
    .cl_valid      (cl_valid),
    .cl_ready      (cl_ready),
    .cl_data       (cl_data),
    .cl_time       (cl_time),
    .tm_now        (tm_now),
    .lnk_flush     (lnk_flush),
    .rg_req        (rg_req),
    .rg_we         (rg_we),
    .rg_addr       (rg_addr),
    .rg_wdata      (rg_wdata),
    .rg_ack        (rg_ack),
    .rg_rdata      (rg_rdata),
    .part_clk_en_d (part_clk_en_d),
    .way_busy_d    (way_busy_d),
    .way_access    (way_access),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  int    cycle = 0;
  int    errors = 0;
  Random rng;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("hmu_core bench failed");
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 10) end_run();
  endfunction

  initial begin
    #1;
    while (cycle < 12000) #1000;
    fail("watchdog: the unit bench is still going after 12000 core cycles");
    end_run();
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Partition ports: one cell at a time, at most one every four cycles, stamped
  // with tm_now as it is presented
  // ---------------------------------------------------------------------------

  cell_t port_queue [PORTS][$];
  int    port_next [PORTS];

  // register answer of each partition, two cycles after the request
  logic [31:0] link_config [PORTS];
  int          answer_at [PORTS];
  logic [31:0] answer_data [PORTS];

  always @(posedge core_clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (cl_valid[k] && (cl_ready[k] || lnk_flush[k])) begin
        cl_valid[k] <= 1'b0;
        port_next[k] = cycle + 4;
      end else if (!cl_valid[k] && !lnk_flush[k] && port_queue[k].size() > 0 && cycle >= port_next[k]) begin
        cl_valid[k] <= 1'b1;
        cl_data[1024*k +: 1024] <= port_queue[k].pop_front();
        cl_time[16*k +: 16] <= tm_now;
      end

      rg_ack[k] <= 1'b0;
      rg_rdata[32*k +: 32] <= '0;
      if (answer_at[k] == cycle) begin
        rg_ack[k] <= 1'b1;
        rg_rdata[32*k +: 32] <= answer_data[k];
      end
      if (rg_req[k]) begin
        answer_at[k] = cycle + 1;
        answer_data[k] = rg_we ? 32'h0 : (rg_addr == 6'(P_LINK_CONFIG) ? link_config[k] : 32'h0);
        if (rg_we && rg_addr == 6'(P_LINK_CONFIG)) link_config[k] = {31'b0, rg_wdata[0]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress scoreboard and the latency check
  // ---------------------------------------------------------------------------

  int next_expected [1024];
  bit tracked [1024];
  int left = 0;
  int worst_loaded = 0;

  // probe: one cell on an otherwise idle core
  bit          probe_armed = 0;
  logic [31:0] probe_head;
  int          probe_start;
  logic        probe_pulse = 1'b0;
  logic        probe_done = 1'b0;

  always @(posedge core_clk) begin
    logic [15:0] field;
    logic [15:0] seq;
    int          latency;
    field = cell_flow_field(eg_data);
    seq = cell_seq(eg_data);
    if (eg_valid && eg_ready) begin
      left++;
      if (!cell_good(eg_data) || field[15:10] != 0) fail("egress cell with a bad CRC or flow field");
      else if (!tracked[field[9:0]]) fail($sformatf("egress cell of flow %0d, which was never sent", field));
      else if (int'(seq) != next_expected[field[9:0]])
        fail($sformatf("flow %0d sequence %0d left, expected %0d", field, seq, next_expected[field[9:0]]));
      else next_expected[field[9:0]] = (int'(seq) + 1) & 'hFFFF;
      if (probe_armed && eg_data[31:0] == probe_head) begin
        latency = cycle - probe_start;
        probe_armed = 0;
        probe_done = 1'b1;
        $display("cut-through latency %0d cycles", latency);
        assert (latency <= MAX_LATENCY)
          else fail($sformatf("cut-through took %0d core cycles from cl_valid to eg_valid", latency));
      end
    end
  end

  // probe_pulse is seen one edge after the probe's cl_valid is first
  // sampled, and probe_done one edge after the probe cell is taken
  assert property (@(posedge core_clk) $past(probe_pulse, 6) |-> probe_done)
    else fail("the probe cell was not on eg_valid within six cycles of its cl_valid");

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  task automatic cfg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= we;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register access to 0x%03h never acknowledged", addr));
        end_run();
      end
    end while (!cfg_ack);
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    do @(posedge cfg_clk); while (cfg_ack);
  endtask

  // ---------------------------------------------------------------------------
  // Cells
  // ---------------------------------------------------------------------------

  int          seq_of [1024];
  logic [31:0] salt;

  function automatic cell_t next_cell(int f);
    cell_t data = make_cell(16'(f), 16'(seq_of[f]), salt);
    if (!tracked[f]) begin
      tracked[f] = 1;
      next_expected[f] = seq_of[f];
    end
    seq_of[f] = (seq_of[f] + 1) & 'hFFFF;
    return data;
  endfunction

  // One cell on port k of an idle core, timed from its first sampled cl_valid
  task automatic probe(input int k, input int f);
    cell_t data = next_cell(f);
    wait_cycles(1);
    probe_head = data[31:0];
    probe_armed = 1;
    probe_done = 1'b0;
    port_queue[k].push_back(data);
    @(posedge core_clk);
    while (!cl_valid[k]) @(posedge core_clk);
    probe_start = cycle;
    probe_pulse <= 1'b1;
    @(posedge core_clk);
    probe_pulse <= 1'b0;
    wait_cycles(16);
    if (probe_armed) fail($sformatf("probe cell on port %0d never left", k));
    probe_armed = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    int          f;
    cell_t       both;
    rng = new(64'h5EED_C0DE);
    salt = rng.next();
    for (int n = 0; n < 1024; n++) begin
      seq_of[n] = rng.range(0, 65535);
      tracked[n] = 0;
    end
    for (int k = 0; k < PORTS; k++) begin
      port_next[k] = 0;
      answer_at[k] = -1;
      link_config[k] = 32'h1;
    end

    // reset and init pass
    repeat (10) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    do cfg_access(1'b0, 12'h001, 32'h0, data); while (!data[0]);
    cfg_access(1'b1, 12'h020, 32'hFFFF_FFFF, data);

    // isolated cells on every port, cut through within six cycles
    for (int k = 0; k < PORTS; k++) probe(k, k);
    for (int k = 0; k < PORTS; k++) probe(k, 8 + k);

    // Both planes carry the probed flows, each plane's ports in turn at
    // about the link rate, so that a plane's cells of a flow arrive within a
    // few cycles of their order and no gap can expire.
    for (int n = 0; n < 400; n++) begin
      f = rng.range(0, 15);
      both = next_cell(f);
      port_queue[n % 4].push_back(both);
      port_queue[4 + (n + 1) % 4].push_back(both);
      wait_cycles(rng.range(1, 2));
    end
    wait_cycles(300);

    // another round of probes after the load
    for (int k = 0; k < PORTS; k++) probe(k, 16 + k);
    $display("cells left %0d", left);
    if (left < 416) fail($sformatf("only %0d cells left the unit", left));
    end_run();
  end

endmodule
