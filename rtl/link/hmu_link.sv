// Link partition: cell checks on lnk_clk, elastic buffer, cells out on core_clk
module hmu_link #(
  parameter int LANES = 4
) (
  input  logic                lnk_clk,
  input  logic                lnk_rst_n,
  input  logic                lnk_up,
  input  logic                lnk_valid,
  input  logic                lnk_sop,
  input  logic [64*LANES-1:0] lnk_data,
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                lnk_flush,
  output logic                cl_valid,
  input  logic                cl_ready,
  output logic [1023:0]       cl_data,
  output logic [15:0]         cl_time,
  input  logic [15:0]         tm_now,
  input  logic                rg_req,
  input  logic                rg_we,
  input  logic [5:0]          rg_addr,
  input  logic [31:0]         rg_wdata,
  output logic                rg_ack,
  output logic [31:0]         rg_rdata,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  localparam int EVENTS = 7;

  // Chains are stitched on the netlist.
  assign scan_out = 4'b0000;

  // Resets
  logic lnk_rst_sync_n;
  logic core_rst_sync_n;

  reset_sync u_lnk_reset (
    .clk       (lnk_clk),
    .rst_n_in  (lnk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lnk_rst_sync_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // Receiver
  logic                word_valid;
  logic [2:0]          word_index;
  logic                word_buffer;
  logic [64*LANES-1:0] word_data;
  logic                verdict_valid;
  logic                verdict_good;
  logic                verdict_buffer;
  logic                framing_event;
  logic                header_event;
  logic                flow_event;
  logic                crc_event;

  link_rx #(
    .LANES (LANES)
  ) u_rx (
    .clk            (lnk_clk),
    .rst_n          (lnk_rst_sync_n),
    .link_up        (lnk_up),
    .lnk_valid      (lnk_valid),
    .lnk_sop        (lnk_sop),
    .lnk_data       (lnk_data),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .word_buffer    (word_buffer),
    .word_data      (word_data),
    .verdict_valid  (verdict_valid),
    .verdict_good   (verdict_good),
    .verdict_buffer (verdict_buffer),
    .framing_event  (framing_event),
    .header_event   (header_event),
    .flow_event     (flow_event),
    .crc_event      (crc_event)
  );

  // Elastic buffer
  logic         accept;
  logic         core_reset_flag;
  logic         core_hold_flag;
  logic         good_event;
  logic         full_event;
  logic         refused_event;
  logic         events_clear;
  logic         read_hold;
  logic         cell_ready;
  logic         read_en;
  logic [1:0]   read_entry;
  logic         read_pop;
  logic [255:0] read_data;

  link_ebuf #(
    .LANES (LANES)
  ) u_ebuf (
    .wr_clk          (lnk_clk),
    .wr_rst_n        (lnk_rst_sync_n),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .word_buffer     (word_buffer),
    .word_data       (word_data),
    .verdict_valid   (verdict_valid),
    .verdict_good    (verdict_good),
    .verdict_buffer  (verdict_buffer),
    .accept          (accept),
    .core_reset_flag (core_reset_flag),
    .core_hold_flag  (core_hold_flag),
    .good_event      (good_event),
    .full_event      (full_event),
    .refused_event   (refused_event),
    .events_clear    (events_clear),
    .rd_clk          (core_clk),
    .read_hold       (read_hold),
    .cell_ready      (cell_ready),
    .read_en         (read_en),
    .read_entry      (read_entry),
    .read_pop        (read_pop),
    .read_data       (read_data)
  );

  // Link-side event counts, in counter order
  logic [2*EVENTS-1:0] event_gray;

  link_events #(
    .EVENTS (EVENTS)
  ) u_events (
    .clk         (lnk_clk),
    .clear       (events_clear),
    .event_pulse ({refused_event, full_event, framing_event, crc_event, flow_event, header_event, good_event}),
    .event_gray  (event_gray)
  );

  // Cell output
  logic sent;

  link_out u_out (
    .clk        (core_clk),
    .hold       (read_hold),
    .tm_now     (tm_now),
    .cell_ready (cell_ready),
    .read_en    (read_en),
    .read_entry (read_entry),
    .read_pop   (read_pop),
    .read_data  (read_data),
    .cl_valid   (cl_valid),
    .cl_ready   (cl_ready),
    .cl_data    (cl_data),
    .cl_time    (cl_time),
    .sent       (sent)
  );

  // Registers
  link_regs #(
    .EVENTS (EVENTS)
  ) u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .flush           (lnk_flush),
    .link_up         (lnk_up),
    .event_gray      (event_gray),
    .sent            (sent),
    .rg_req          (rg_req),
    .rg_we           (rg_we),
    .rg_addr         (rg_addr),
    .rg_wdata        (rg_wdata),
    .rg_ack          (rg_ack),
    .rg_rdata        (rg_rdata),
    .accept          (accept),
    .read_hold       (read_hold),
    .core_reset_flag (core_reset_flag),
    .core_hold_flag  (core_hold_flag)
  );

endmodule
