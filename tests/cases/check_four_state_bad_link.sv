// hmu_link whose cell-valid flop has no reset, so cl_valid stays unknown
module hmu_link (
  input  logic          lnk_clk,
  input  logic          lnk_rst_n,
  input  logic          lnk_up,
  input  logic          lnk_valid,
  input  logic          lnk_sop,
  input  logic [255:0]  lnk_data,
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          lnk_flush,
  output logic          cl_valid,
  input  logic          cl_ready,
  output logic [1023:0] cl_data,
  output logic [15:0]   cl_time,
  input  logic [15:0]   tm_now,
  input  logic          rg_req,
  input  logic          rg_we,
  input  logic [5:0]    rg_addr,
  input  logic [31:0]   rg_wdata,
  output logic          rg_ack,
  output logic [31:0]   rg_rdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  logic pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rg_ack <= 1'b0;
    end else begin
      rg_ack <= rg_req;
    end
    pending <= pending & ~cl_ready;
  end

  assign cl_valid = pending;
  assign cl_data = '0;
  assign cl_time = '0;
  assign rg_rdata = '0;
  assign scan_out = '0;

endmodule
