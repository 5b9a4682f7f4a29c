// Power-up reset of hmu_top with idle inputs, watched for unknown control outputs
`timescale 1ps / 10fs

module tb;

  localparam real CORE_HALF_PERIOD = 400.0;
  localparam real LINK_HALF_PERIOD = 426.6;
  localparam real CFG_HALF_PERIOD = 2000.0;
  localparam real SCAN_HALF_PERIOD = 2500.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int LINK_RESET_CYCLES = 8;
  // The unit leaves reset 560 core cycles after core_rst_n rises, at the end
  // of the flow-table init pass, so the watch runs past that.
  localparam int WATCH_CYCLES = 640;

  logic       core_clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic [7:0] link_clk = '0;
  logic       core_rst_n = 1'b0;
  logic       cfg_rst_n = 1'b0;
  logic [7:0] link_rst_n = '0;

  logic          eg_valid;
  logic [1023:0] eg_data;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic [39:0]   scan_out;

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(CFG_HALF_PERIOD) cfg_clk = ~cfg_clk;
  always #(SCAN_HALF_PERIOD) scan_clk = ~scan_clk;

  // The link clocks are asynchronous, so each starts at its own phase.
  for (genvar k = 0; k < 8; k++) begin : link_clocks
    initial begin
      #(97.0 * k);
      forever #(LINK_HALF_PERIOD) link_clk[k] = ~link_clk[k];
    end
  end

  hmu_top dut (
    .lka0_clk     (link_clk[0]),
    .lka0_rst_n   (link_rst_n[0]),
    .lka0_up      (1'b0),
    .lka0_valid   (1'b0),
    .lka0_sop     (1'b0),
    .lka0_data    (256'd0),
    .lka1_clk     (link_clk[1]),
    .lka1_rst_n   (link_rst_n[1]),
    .lka1_up      (1'b0),
    .lka1_valid   (1'b0),
    .lka1_sop     (1'b0),
    .lka1_data    (256'd0),
    .lka2_clk     (link_clk[2]),
    .lka2_rst_n   (link_rst_n[2]),
    .lka2_up      (1'b0),
    .lka2_valid   (1'b0),
    .lka2_sop     (1'b0),
    .lka2_data    (256'd0),
    .lka3_clk     (link_clk[3]),
    .lka3_rst_n   (link_rst_n[3]),
    .lka3_up      (1'b0),
    .lka3_valid   (1'b0),
    .lka3_sop     (1'b0),
    .lka3_data    (256'd0),
    .lkb0_clk     (link_clk[4]),
    .lkb0_rst_n   (link_rst_n[4]),
    .lkb0_up      (1'b0),
    .lkb0_valid   (1'b0),
    .lkb0_sop     (1'b0),
    .lkb0_data    (256'd0),
    .lkb1_clk     (link_clk[5]),
    .lkb1_rst_n   (link_rst_n[5]),
    .lkb1_up      (1'b0),
    .lkb1_valid   (1'b0),
    .lkb1_sop     (1'b0),
    .lkb1_data    (256'd0),
    .lkb2_clk     (link_clk[6]),
    .lkb2_rst_n   (link_rst_n[6]),
    .lkb2_up      (1'b0),
    .lkb2_valid   (1'b0),
    .lkb2_sop     (1'b0),
    .lkb2_data    (256'd0),
    .lkb3_clk     (link_clk[7]),
    .lkb3_rst_n   (link_rst_n[7]),
    .lkb3_up      (1'b0),
    .lkb3_valid   (1'b0),
    .lkb3_sop     (1'b0),
    .lkb3_data    (256'd0),
    .eg_valid         (eg_valid),
    .eg_ready         (1'b0),
    .eg_data          (eg_data),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_req          (1'b0),
    .cfg_we           (1'b0),
    .cfg_addr         (12'd0),
    .cfg_wdata        (32'd0),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (40'd0),
    .scan_out         (scan_out)
  );

  // Resets
  // At power-up every link reset must stay asserted until the core reset is
  // released, so each is held past its own minimum until then.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  end

  for (genvar k = 0; k < 8; k++) begin : link_resets
    initial begin
      repeat (LINK_RESET_CYCLES) @(posedge link_clk[k]);
      wait (core_rst_n);
      @(negedge link_clk[k]);
      link_rst_n[k] = 1'b1;
    end
  end

  // Control signals
  // Besides the ports, the handshakes between the core and the partitions and
  // the enables of the twelve regional clock gates are watched, through the
  // fixed port names of hmu_core and clock_gate.
  int unknown = 0;

  task automatic watch(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknown++;
      $display("FAIL four-state hmu_top: %s is %b at %0.1f ps", name, value, $realtime);
    end
  endtask

  initial begin
    $display("four-state hmu_top: control outputs eg_valid cfg_ack, core-partition controls cl_valid cl_ready lnk_flush rg_req rg_ack, gate enables part_clk_en_d way_busy_d way_access and each regional gate's en, %0d core cycles after reset", WATCH_CYCLES);
    wait (core_rst_n && cfg_rst_n && (&link_rst_n));
    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      watch("eg_valid", eg_valid);
      watch("cfg_ack", cfg_ack);
      watch("cl_valid", dut.u_core.cl_valid);
      watch("cl_ready", dut.u_core.cl_ready);
      watch("lnk_flush", dut.u_core.lnk_flush);
      watch("rg_req", dut.u_core.rg_req);
      watch("rg_ack", dut.u_core.rg_ack);
      watch("part_clk_en_d", dut.u_core.part_clk_en_d);
      watch("way_busy_d", dut.u_core.way_busy_d);
      watch("way_access", dut.u_core.way_access);
      watch("u_gate_part0.en", dut.u_clocks.u_gate_part0.en);
      watch("u_gate_part1.en", dut.u_clocks.u_gate_part1.en);
      watch("u_gate_part2.en", dut.u_clocks.u_gate_part2.en);
      watch("u_gate_part3.en", dut.u_clocks.u_gate_part3.en);
      watch("u_gate_part4.en", dut.u_clocks.u_gate_part4.en);
      watch("u_gate_part5.en", dut.u_clocks.u_gate_part5.en);
      watch("u_gate_part6.en", dut.u_clocks.u_gate_part6.en);
      watch("u_gate_part7.en", dut.u_clocks.u_gate_part7.en);
      watch("u_gate_way0.en", dut.u_clocks.u_gate_way0.en);
      watch("u_gate_way1.en", dut.u_clocks.u_gate_way1.en);
      watch("u_gate_way2.en", dut.u_clocks.u_gate_way2.en);
      watch("u_gate_way3.en", dut.u_clocks.u_gate_way3.en);
    end
    if (unknown == 0) begin
      $display("four-state hmu_top: PASS");
    end else begin
      $error("four-state hmu_top: FAIL, %0d unknown samples", unknown);
    end
    $finish;
  end

endmodule
