// Power-up reset of hmu_link with idle inputs, watched for unknown control outputs
`timescale 1ps / 10fs

module tb;

  localparam real CORE_HALF_PERIOD = 400.0;
  localparam real LINK_HALF_PERIOD = 426.6;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LINK_RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 200;

  logic core_clk = 1'b0;
  logic lnk_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lnk_rst_n = 1'b0;

  logic          cl_valid;
  logic [1023:0] cl_data;
  logic [15:0]   cl_time;
  logic          rg_ack;
  logic [31:0]   rg_rdata;
  logic [3:0]    scan_out;

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(LINK_HALF_PERIOD) lnk_clk = ~lnk_clk;

  hmu_link dut (
    .lnk_clk    (lnk_clk),
    .lnk_rst_n  (lnk_rst_n),
    .lnk_up     (1'b0),
    .lnk_valid  (1'b0),
    .lnk_sop    (1'b0),
    .lnk_data   (256'd0),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .lnk_flush  (1'b0),
    .cl_valid   (cl_valid),
    .cl_ready   (1'b0),
    .cl_data    (cl_data),
    .cl_time    (cl_time),
    .tm_now     (16'd0),
    .rg_req     (1'b0),
    .rg_we      (1'b0),
    .rg_addr    (6'd0),
    .rg_wdata   (32'd0),
    .rg_ack     (rg_ack),
    .rg_rdata   (rg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // Resets
  // At power-up the link reset must stay asserted until the core reset is
  // released, so it is held past its own minimum until then.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (LINK_RESET_CYCLES) @(posedge lnk_clk);
    wait (core_rst_n);
    @(negedge lnk_clk);
    lnk_rst_n = 1'b1;
  end

  // Control outputs
  int unknown = 0;

  task automatic watch(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      $display("FAIL four-state hmu_link: %s is %b at %0.1f ps", name, value, $realtime);
    end
  endtask

  initial begin
    $display("four-state hmu_link: control outputs cl_valid rg_ack, %0d core cycles after reset", WATCH_CYCLES);
    wait (core_rst_n && lnk_rst_n);
    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      watch("cl_valid", cl_valid);
      watch("rg_ack", rg_ack);
    end
    if (unknown == 0) begin
      $display("four-state hmu_link: PASS");
    end else begin
      $error("four-state hmu_link: FAIL, %0d unknown samples", unknown);
    end
    $finish;
  end

endmodule
