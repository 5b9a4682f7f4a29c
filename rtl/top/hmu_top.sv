// Hitless merge unit: eight link partitions, the core logic and the clock structure
module hmu_top #(
  parameter int LANES = 4    // must equal the default of hmu_link
) (
  input  logic                  lka0_clk,
  input  logic                  lka0_rst_n,
  input  logic                  lka0_up,
  input  logic                  lka0_valid,
  input  logic                  lka0_sop,
  input  logic [64*LANES-1:0]   lka0_data,
  input  logic                  lka1_clk,
  input  logic                  lka1_rst_n,
  input  logic                  lka1_up,
  input  logic                  lka1_valid,
  input  logic                  lka1_sop,
  input  logic [64*LANES-1:0]   lka1_data,
  input  logic                  lka2_clk,
  input  logic                  lka2_rst_n,
  input  logic                  lka2_up,
  input  logic                  lka2_valid,
  input  logic                  lka2_sop,
  input  logic [64*LANES-1:0]   lka2_data,
  input  logic                  lka3_clk,
  input  logic                  lka3_rst_n,
  input  logic                  lka3_up,
  input  logic                  lka3_valid,
  input  logic                  lka3_sop,
  input  logic [64*LANES-1:0]   lka3_data,
  input  logic                  lkb0_clk,
  input  logic                  lkb0_rst_n,
  input  logic                  lkb0_up,
  input  logic                  lkb0_valid,
  input  logic                  lkb0_sop,
  input  logic [64*LANES-1:0]   lkb0_data,
  input  logic                  lkb1_clk,
  input  logic                  lkb1_rst_n,
  input  logic                  lkb1_up,
  input  logic                  lkb1_valid,
  input  logic                  lkb1_sop,
  input  logic [64*LANES-1:0]   lkb1_data,
  input  logic                  lkb2_clk,
  input  logic                  lkb2_rst_n,
  input  logic                  lkb2_up,
  input  logic                  lkb2_valid,
  input  logic                  lkb2_sop,
  input  logic [64*LANES-1:0]   lkb2_data,
  input  logic                  lkb3_clk,
  input  logic                  lkb3_rst_n,
  input  logic                  lkb3_up,
  input  logic                  lkb3_valid,
  input  logic                  lkb3_sop,
  input  logic [64*LANES-1:0]   lkb3_data,
  output logic                  eg_valid,
  input  logic                  eg_ready,
  output logic [1023:0]         eg_data,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_clk,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [39:0]           scan_in,
  output logic [39:0]           scan_out
);

  logic              core_clk_root;
  logic              cfg_clk_root;
  logic [7:0]        lk_clk_root;
  logic [7:0]        part_clk_en_d;
  logic [7:0]        part_core_clk;
  logic [3:0]        way_busy_d;
  logic [3:0]        way_access;
  logic [3:0]        way_clk;
  logic [7:0]        lk_up;
  logic [7:0]        cl_valid;
  logic [7:0]        cl_ready;
  logic [8*1024-1:0] cl_data;
  logic [8*16-1:0]   cl_time;
  logic [15:0]       tm_now;
  logic [7:0]        lnk_flush;
  logic [7:0]        rg_req;
  logic              rg_we;
  logic [5:0]        rg_addr;
  logic [31:0]       rg_wdata;
  logic [7:0]        rg_ack;
  logic [8*32-1:0]   rg_rdata;

  assign lk_up = {lkb3_up, lkb2_up, lkb1_up, lkb0_up, lka3_up, lka2_up, lka1_up, lka0_up};

  hmu_clocks u_clocks (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .cfg_clk       (cfg_clk),
    .lk_clk        ({lkb3_clk, lkb2_clk, lkb1_clk, lkb0_clk, lka3_clk, lka2_clk, lka1_clk, lka0_clk}),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_clk_root (core_clk_root),
    .cfg_clk_root  (cfg_clk_root),
    .lk_clk_root   (lk_clk_root),
    .part_clk_en_d (part_clk_en_d),
    .part_core_clk (part_core_clk),
    .way_busy_d    (way_busy_d),
    .way_access    (way_access),
    .way_clk       (way_clk)
  );

  hmu_core u_core (
    .core_clk      (core_clk_root),
    .core_rst_n    (core_rst_n),
    .way_clk       (way_clk),
    .cfg_clk       (cfg_clk_root),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .lk_up         (lk_up),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // Link partitions
  hmu_link u_lka0 (
    .lnk_clk    (lk_clk_root[0]),
    .lnk_rst_n  (lka0_rst_n),
    .lnk_up     (lka0_up),
    .lnk_valid  (lka0_valid),
    .lnk_sop    (lka0_sop),
    .lnk_data   (lka0_data),
    .core_clk   (part_core_clk[0]),
    .core_rst_n (core_rst_n),
    .lnk_flush  (lnk_flush[0]),
    .cl_valid   (cl_valid[0]),
    .cl_ready   (cl_ready[0]),
    .cl_data    (cl_data[0*1024 +: 1024]),
    .cl_time    (cl_time[0*16 +: 16]),
    .tm_now     (tm_now),
    .rg_req     (rg_req[0]),
    .rg_we      (rg_we),
    .rg_addr    (rg_addr),
    .rg_wdata   (rg_wdata),
    .rg_ack     (rg_ack[0]),
    .rg_rdata   (rg_rdata[0*32 +: 32]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  hmu_link u_lka1 (
    .lnk_clk    (lk_clk_root[1]),
    .lnk_rst_n  (lka1_rst_n),
    .lnk_up     (lka1_up),
    .lnk_valid  (lka1_valid),
    .lnk_sop    (lka1_sop),
    .lnk_data   (lka1_data),
    .core_clk   (part_core_clk[1]),
    .core_rst_n (core_rst_n),
    .lnk_flush  (lnk_flush[1]),
    .cl_valid   (cl_valid[1]),
    .cl_ready   (cl_ready[1]),
    .cl_data    (cl_data[1*1024 +: 1024]),
    .cl_time    (cl_time[1*16 +: 16]),
    .tm_now     (tm_now),
    .rg_req     (rg_req[1]),
    .rg_we      (rg_we),
    .rg_addr    (rg_addr),
    .rg_wdata   (rg_wdata),
    .rg_ack     (rg_ack[1]),
    .rg_rdata   (rg_rdata[1*32 +: 32]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  hmu_link u_lka2 (
    .lnk_clk    (lk_clk_root[2]),
    .lnk_rst_n  (lka2_rst_n),
    .lnk_up     (lka2_up),
    .lnk_valid  (lka2_valid),
    .lnk_sop    (lka2_sop),
    .lnk_data   (lka2_data),
    .core_clk   (part_core_clk[2]),
    .core_rst_n (core_rst_n),
    .lnk_flush  (lnk_flush[2]),
    .cl_valid   (cl_valid[2]),
    .cl_ready   (cl_ready[2]),
    .cl_data    (cl_data[2*1024 +: 1024]),
    .cl_time    (cl_time[2*16 +: 16]),
    .tm_now     (tm_now),
    .rg_req     (rg_req[2]),
    .rg_we      (rg_we),
    .rg_addr    (rg_addr),
    .rg_wdata   (rg_wdata),
    .rg_ack     (rg_ack[2]),
    .rg_rdata   (rg_rdata[2*32 +: 32]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  hmu_link u_lka3 (
    .lnk_clk    (lk_clk_root[3]),
    .lnk_rst_n  (lka3_rst_n),
    .lnk_up     (lka3_up),
    .lnk_valid  (lka3_valid),
    .lnk_sop    (lka3_sop),
    .lnk_data   (lka3_data),
    .core_clk   (part_core_clk[3]),
    .core_rst_n (core_rst_n),
    .lnk_flush  (lnk_flush[3]),
    .cl_valid   (cl_valid[3]),
    .cl_ready   (cl_ready[3]),
    .cl_data    (cl_data[3*1024 +: 1024]),
    .cl_time    (cl_time[3*16 +: 16]),
    .tm_now     (tm_now),
    .rg_req     (rg_req[3]),
    .rg_we      (rg_we),
    .rg_addr    (rg_addr),
    .rg_wdata   (rg_wdata),
    .rg_ack     (rg_ack[3]),
    .rg_rdata   (rg_rdata[3*32 +: 32]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  hmu_link u_lkb0 (
    .lnk_clk    (lk_clk_root[4]),
    .lnk_rst_n  (lkb0_rst_n),
    .lnk_up     (lkb0_up),
    .lnk_valid  (lkb0_valid),
    .lnk_sop    (lkb0_sop),
    .lnk_data   (lkb0_data),
    .core_clk   (part_core_clk[4]),
    .core_rst_n (core_rst_n),
    .lnk_flush  (lnk_flush[4]),
    .cl_valid   (cl_valid[4]),
    .cl_ready   (cl_ready[4]),
    .cl_data    (cl_data[4*1024 +: 1024]),
    .cl_time    (cl_time[4*16 +: 16]),
    .tm_now     (tm_now),
    .rg_req     (rg_req[4]),
    .rg_we      (rg_we),
    .rg_addr    (rg_addr),
    .rg_wdata   (rg_wdata),
    .rg_ack     (rg_ack[4]),
    .rg_rdata   (rg_rdata[4*32 +: 32]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  hmu_link u_lkb1 (
    .lnk_clk    (lk_clk_root[5]),
    .lnk_rst_n  (lkb1_rst_n),
    .lnk_up     (lkb1_up),
    .lnk_valid  (lkb1_valid),
    .lnk_sop    (lkb1_sop),
    .lnk_data   (lkb1_data),
    .core_clk   (part_core_clk[5]),
    .core_rst_n (core_rst_n),
    .lnk_flush  (lnk_flush[5]),
    .cl_valid   (cl_valid[5]),
    .cl_ready   (cl_ready[5]),
    .cl_data    (cl_data[5*1024 +: 1024]),
    .cl_time    (cl_time[5*16 +: 16]),
    .tm_now     (tm_now),
    .rg_req     (rg_req[5]),
    .rg_we      (rg_we),
    .rg_addr    (rg_addr),
    .rg_wdata   (rg_wdata),
    .rg_ack     (rg_ack[5]),
    .rg_rdata   (rg_rdata[5*32 +: 32]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  hmu_link u_lkb2 (
    .lnk_clk    (lk_clk_root[6]),
    .lnk_rst_n  (lkb2_rst_n),
    .lnk_up     (lkb2_up),
    .lnk_valid  (lkb2_valid),
    .lnk_sop    (lkb2_sop),
    .lnk_data   (lkb2_data),
    .core_clk   (part_core_clk[6]),
    .core_rst_n (core_rst_n),
    .lnk_flush  (lnk_flush[6]),
    .cl_valid   (cl_valid[6]),
    .cl_ready   (cl_ready[6]),
    .cl_data    (cl_data[6*1024 +: 1024]),
    .cl_time    (cl_time[6*16 +: 16]),
    .tm_now     (tm_now),
    .rg_req     (rg_req[6]),
    .rg_we      (rg_we),
    .rg_addr    (rg_addr),
    .rg_wdata   (rg_wdata),
    .rg_ack     (rg_ack[6]),
    .rg_rdata   (rg_rdata[6*32 +: 32]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  hmu_link u_lkb3 (
    .lnk_clk    (lk_clk_root[7]),
    .lnk_rst_n  (lkb3_rst_n),
    .lnk_up     (lkb3_up),
    .lnk_valid  (lkb3_valid),
    .lnk_sop    (lkb3_sop),
    .lnk_data   (lkb3_data),
    .core_clk   (part_core_clk[7]),
    .core_rst_n (core_rst_n),
    .lnk_flush  (lnk_flush[7]),
    .cl_valid   (cl_valid[7]),
    .cl_ready   (cl_ready[7]),
    .cl_data    (cl_data[7*1024 +: 1024]),
    .cl_time    (cl_time[7*16 +: 16]),
    .tm_now     (tm_now),
    .rg_req     (rg_req[7]),
    .rg_we      (rg_we),
    .rg_addr    (rg_addr),
    .rg_wdata   (rg_wdata),
    .rg_ack     (rg_ack[7]),
    .rg_rdata   (rg_rdata[7*32 +: 32]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // Top chains are stitched on the netlist
  assign scan_out[39:32] = 8'd0;

endmodule
