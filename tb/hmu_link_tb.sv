// Self-checking testbench of hmu_link, with link resets swept over a cell's commit
module hmu_link_tb #(
  parameter int LANES = 4
);

  import hmu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = (16 + LANES - 1) / LANES;
  localparam int FIRST_OFFSET = 1;
  localparam int LAST_OFFSET = 8;
  localparam int RESET_CYCLES = 8;
  localparam int QUIET_CYCLES = 200;
  localparam int MAX_ERRORS = 12;

  // Clocks and the partition
  logic                core_clk = 1'b0;
  logic                core_late = 1'b0;
  logic                lnk_clk = 1'b0;
  logic                core_rst_n = 1'b0;
  logic                lnk_rst_n = 1'b0;
  logic                lnk_valid = 1'b0;
  logic                lnk_sop = 1'b0;
  logic [64*LANES-1:0] lnk_data = '0;
  logic                lnk_flush = 1'b1;
  logic                cl_valid;
  logic [1023:0]       cl_data;
  logic [15:0]         cl_time;
  logic [15:0]         tm_now = '0;
  logic                rg_req = 1'b0;
  logic                rg_we = 1'b0;
  logic [5:0]          rg_addr = '0;
  logic [31:0]         rg_wdata = '0;
  logic                rg_ack;
  logic [31:0]         rg_rdata;
  logic [3:0]          scan_out;

  always #0.4 core_clk = ~core_clk;

  // The bench works the rg_* port 100 ps after each core_clk edge, so that
  // its accesses never race the partition's flops at the edge.
  initial begin
    #0.1;
    forever #0.4 core_late = ~core_late;
  end

  // Half periods of 427 and 426 ps, about 853 ps a cycle
  initial begin
    #0.013;
    forever begin
      #0.427 lnk_clk = 1'b1;
      #0.426 lnk_clk = 1'b0;
    end
  end

  always @(posedge core_clk) tm_now <= tm_now + 16'd1;

  hmu_link #(
    .LANES (LANES)
  ) dut (
    .lnk_clk    (lnk_clk),
    .lnk_rst_n  (lnk_rst_n),
    .lnk_up     (1'b1),
    .lnk_valid  (lnk_valid),
    .lnk_sop    (lnk_sop),
    .lnk_data   (lnk_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lnk_flush  (lnk_flush),
    .cl_valid   (cl_valid),
    .cl_ready   (1'b1),
    .cl_data    (cl_data),
    .cl_time    (cl_time),
    .tm_now     (tm_now),
    .rg_req     (rg_req),
    .rg_we      (rg_we),
    .rg_addr    (rg_addr),
    .rg_wdata   (rg_wdata),
    .rg_ack     (rg_ack),
    .rg_rdata   (rg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // Run control
  int errors = 0;
  int cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void end_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors at LANES %0d", errors, LANES);
      $error("hmu_link bench failed at LANES %0d", LANES);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) end_run();
  endfunction

  // Cells delivered on cl_*
  cell_t delivered [$];

  always @(posedge core_clk) begin
    if (cl_valid) delivered.push_back(cl_data);
  end

  // Register port
  task automatic register_read(input int r, output logic [31:0] data);
    @(posedge core_late);
    rg_req = 1'b1;
    rg_we = 1'b0;
    rg_addr = 6'(r);
    @(posedge core_late);
    rg_req = 1'b0;
    if (rg_ack) fail($sformatf("rg_ack one cycle after the request for register 0x%02h", r));
    @(posedge core_late);
    if (!rg_ack) fail($sformatf("no rg_ack two cycles after the request for register 0x%02h", r));
    data = rg_rdata;
  endtask

  typedef logic [31:0] counts_t [P_COUNTERS];

  task automatic read_counters(output counts_t counts);
    for (int r = P_CNT_GOOD; r <= P_CNT_SENT; r++) register_read(r, counts[r]);
  endtask

  // Link words
  function automatic logic [64*LANES-1:0] link_word(cell_t data, int m);
    logic [64*LANES-1:0] word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (m * LANES + lane < 16) word[64*lane +: 64] = data[64*(m*LANES + lane) +: 64];
    end
    return word;
  endfunction

  // Ends at the edge that samples the last word
  task automatic send_cell(cell_t sent);
    for (int m = 0; m < WORDS; m++) begin
      @(posedge lnk_clk);
      lnk_valid <= 1'b1;
      lnk_sop <= (m == 0);
      lnk_data <= link_word(sent, m);
    end
    @(posedge lnk_clk);
    lnk_valid <= 1'b0;
    lnk_sop <= 1'b0;
    lnk_data <= '0;
  endtask

  task automatic link_reset_after(int offset);
    repeat (offset) @(posedge lnk_clk);
    lnk_rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge lnk_clk);
    lnk_rst_n <= 1'b1;
  endtask

  // One cell and the counts it moves
  task automatic trial(string name, cell_t sent, int offset, bit must_deliver);
    counts_t start_counts;
    counts_t end_counts;
    int      count_good;
    int      count_sent;
    int      count_other;

    read_counters(start_counts);
    delivered.delete();
    send_cell(sent);
    if (offset > 0) begin
      link_reset_after(offset);
      repeat (5) @(posedge lnk_clk);
    end
    repeat (QUIET_CYCLES) @(posedge core_clk);
    read_counters(end_counts);

    count_good = int'(end_counts[P_CNT_GOOD] - start_counts[P_CNT_GOOD]);
    count_sent = int'(end_counts[P_CNT_SENT] - start_counts[P_CNT_SENT]);
    count_other = 0;
    for (int r = P_CNT_HDR_CRC; r <= P_CNT_REFUSED; r++) count_other += int'(end_counts[r] - start_counts[r]);
    $display("%s: %0d delivered, CNT_GOOD +%0d, CNT_SENT +%0d, other counters +%0d",
             name, delivered.size(), count_good, count_sent, count_other);

    foreach (delivered[n]) begin
      if (delivered[n] !== sent) fail($sformatf("%s: delivered cell differs from the one sent", name));
    end
    if (delivered.size() > 1) fail($sformatf("%s: cell delivered %0d times", name, delivered.size()));
    if (must_deliver && delivered.size() == 0) fail($sformatf("%s: good cell never delivered", name));
    if (count_good != delivered.size())
      fail($sformatf("%s: CNT_GOOD moved by %0d for %0d cells delivered", name, count_good, delivered.size()));
    if (count_sent != delivered.size())
      fail($sformatf("%s: CNT_SENT moved by %0d for %0d cells delivered", name, count_sent, delivered.size()));
    if (count_other != 0) fail($sformatf("%s: drop and error counters moved by %0d for a good cell", name, count_other));
  endtask

  // Power-up: every reset together, the link released after the core
  task automatic power_up();
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    @(posedge lnk_clk);
    lnk_rst_n <= 1'b1;
    repeat (32) @(posedge core_clk);
    lnk_flush <= 1'b0;
    repeat (16) @(posedge core_clk);
  endtask

  initial begin
    logic [31:0] config_value;
    cell_t       data;

    $display("hmu_link bench at LANES %0d, link reset after offsets %0d to %0d", LANES, FIRST_OFFSET, LAST_OFFSET);
    power_up();
    register_read(P_LINK_CONFIG, config_value);
    if (config_value !== 32'h1) fail($sformatf("LINK_CONFIG reads 0x%08h after reset", config_value));

    trial("no reset", make_cell(16'd5, 16'd0, 32'(LANES)), 0, 1);

    // Link reset swept over the cell's verdict and commit
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      data = make_cell(16'd5, 16'(offset), 32'(LANES));
      trial($sformatf("reset at offset %0d", offset), data, offset, 0);
    end

    trial("after the resets", make_cell(16'd5, 16'd100, 32'(LANES)), 0, 1);
    end_run();
  end

  initial begin
    #100us;
    fail("watchdog");
    end_run();
  end

endmodule
