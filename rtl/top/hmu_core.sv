// The top's own logic: collection trees, merge pipeline, flow table, park
// buffer, release engine, egress, registers, link sequencing and time base.
module hmu_core (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic [3:0]        way_clk,
  input  logic              cfg_clk,
  input  logic              cfg_rst_n,
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [11:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,
  input  logic [7:0]        lk_up,
  input  logic [7:0]        cl_valid,
  output logic [7:0]        cl_ready,
  input  logic [8*1024-1:0] cl_data,
  input  logic [8*16-1:0]   cl_time,
  output logic [15:0]       tm_now,
  output logic [7:0]        lnk_flush,
  output logic [7:0]        rg_req,
  output logic              rg_we,
  output logic [5:0]        rg_addr,
  output logic [31:0]       rg_wdata,
  input  logic [7:0]        rg_ack,
  input  logic [8*32-1:0]   rg_rdata,
  output logic [7:0]        part_clk_en_d,
  output logic [3:0]        way_busy_d,
  output logic [3:0]        way_access,
  output logic              eg_valid,
  input  logic              eg_ready,
  output logic [1023:0]     eg_data,
  input  logic              scan_en,
  input  logic              test_mode
);

  // Core reset
  logic core_reset_n;
  logic init_done;
  logic collect_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  assign collect_rst_n = core_reset_n & init_done;

  // Registers and link sequencing
  logic [7:0]      link_up;
  logic [7:0]      access_req;
  logic [7:0]      access_open;
  logic [8*32-1:0] counters;
  logic [10:0]     parked_count;
  logic [11:0]     hold_max;
  logic [9:0]      hold_margin;
  logic [1023:0]   flow_enable;
  logic [1023:0]   learn_set;

  reg_block u_regs (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .test_mode    (test_mode),
    .init_done    (init_done),
    .link_up      (link_up),
    .part_clk_en  (part_clk_en_d),
    .counters     (counters),
    .parked_count (parked_count),
    .hold_max     (hold_max),
    .hold_margin  (hold_margin),
    .flow_enable  (flow_enable),
    .learn_set    (learn_set),
    .access_req   (access_req),
    .access_open  (access_open),
    .rg_req       (rg_req),
    .rg_we        (rg_we),
    .rg_addr      (rg_addr),
    .rg_wdata     (rg_wdata),
    .rg_ack       (rg_ack),
    .rg_rdata     (rg_rdata),
    .scan_en      (scan_en)
  );

  link_state u_links (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .init_done     (init_done),
    .lk_up         (lk_up),
    .access_req    (access_req),
    .access_open   (access_open),
    .link_up       (link_up),
    .lnk_flush     (lnk_flush),
    .part_clk_en_d (part_clk_en_d)
  );

  // Time base, held with the merge core
  logic hold;

  time_base u_time (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .hold   (hold),
    .tm_now (tm_now)
  );

  // Collection trees: partitions 0 to 3 are plane A, 4 to 7 plane B
  logic [1:0]         plane_valid;
  logic [1:0][3:0]    plane_valid_copy;
  logic               plane_ready;
  logic [1:0][1023:0] plane_cell;
  logic [1:0][15:0]   plane_time;

  for (genvar p = 0; p < 2; p++) begin : g_plane
    plane_collect u_collect (
      .clk            (core_clk),
      .rst_n          (collect_rst_n),
      .in_valid       (cl_valid[4*p +: 4]),
      .in_ready       (cl_ready[4*p +: 4]),
      .in_data        (cl_data[4096*p +: 4096]),
      .in_time        (cl_time[64*p +: 64]),
      .out_valid      (plane_valid[p]),
      .out_valid_copy (plane_valid_copy[p]),
      .out_ready      (plane_ready),
      .out_data       (plane_cell[p]),
      .out_time       (plane_time[p]),
      .out_link       (),
      .scan_en        (scan_en)
    );
  end

  // Merge pipeline and flow table
  logic [1:0]         ft_rd_en;
  logic [1:0][9:0]    ft_rd_flow;
  logic [1:0][63:0]   ft_rd_data;
  logic [1:0]         ft_wr_en;
  logic [1:0][9:0]    ft_wr_flow;
  logic [1:0][63:0]   ft_wr_data;
  logic [1:0]         ft_rd_enabled;
  logic [1:0]         ft_rd_learning;
  logic [1:0]         ft_wr_learned;
  logic [1:0][7:0]    probe_set;
  logic               place_a;
  logic               place_b_after;
  logic               place_b_alone;
  logic [1:0]         park;
  logic [1:0]         park_void;
  logic [1:0][9:0]    park_flow;
  logic [1:0][9:0]    park_seq;
  logic [1:0]         cut;
  logic [3:0][1:0]    cut_copy;
  logic [1:0]         cut_coming;
  logic [1:0][1023:0] compare_cell;
  logic [1:0][3:0]    land_copy;
  logic [1:0][1023:0] land_cell;
  logic               eng_idle;
  logic               eng_owns;
  logic [9:0]         eng_flow;
  logic [63:0]        eng_entry;
  logic               eng_taking;
  logic               own_measure;
  logic [6:0]         own_delay;
  logic [1:0]         own_parks;
  logic               own_dropped;
  logic               own_park_expect;
  logic               own_park_ahead;
  logic [9:0]         own_ahead_seq;
  logic               start;
  logic               start_search;
  logic [9:0]         start_flow;
  logic [63:0]        start_entry;
  logic               handback;
  logic [9:0]         handback_flow;
  logic [63:0]        handback_entry;
  logic               handback_free;
  logic [1:0]         ev_disabled;
  logic [1:0]         ev_window;
  logic [1:0]         ev_duplicate;
  logic [1:0]         ev_no_way;
  logic [1:0]         ev_relearn;
  logic [1:0]         ev_delay;

  merge_pipe u_merge (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .advance         (~hold),
    .scan_en         (scan_en),
    .now             (tm_now),
    .hold_max        (hold_max),
    .hold_margin     (hold_margin),
    .init_done       (init_done),
    .in_valid        (plane_valid),
    .in_valid_copy   (plane_valid_copy),
    .in_ready        (plane_ready),
    .in_cell         (plane_cell),
    .in_time         (plane_time),
    .ft_rd_en        (ft_rd_en),
    .ft_rd_flow      (ft_rd_flow),
    .ft_rd_data      (ft_rd_data),
    .ft_rd_enabled   (ft_rd_enabled),
    .ft_rd_learning  (ft_rd_learning),
    .ft_wr_en        (ft_wr_en),
    .ft_wr_flow      (ft_wr_flow),
    .ft_wr_data      (ft_wr_data),
    .ft_wr_learned   (ft_wr_learned),
    .probe_set       (probe_set),
    .place_a         (place_a),
    .place_b_after   (place_b_after),
    .place_b_alone   (place_b_alone),
    .park            (park),
    .park_void       (park_void),
    .park_flow       (park_flow),
    .park_seq        (park_seq),
    .cut             (cut),
    .cut_copy        (cut_copy),
    .cut_coming      (cut_coming),
    .compare_cell    (compare_cell),
    .land_copy       (land_copy),
    .eng_idle        (eng_idle),
    .eng_owns        (eng_owns),
    .eng_flow        (eng_flow),
    .eng_entry       (eng_entry),
    .eng_taking      (eng_taking),
    .own_measure     (own_measure),
    .own_delay       (own_delay),
    .own_parks       (own_parks),
    .own_dropped     (own_dropped),
    .own_park_expect (own_park_expect),
    .own_park_ahead  (own_park_ahead),
    .own_ahead_seq   (own_ahead_seq),
    .start           (start),
    .start_search    (start_search),
    .start_flow      (start_flow),
    .start_entry     (start_entry),
    .handback        (handback),
    .handback_flow   (handback_flow),
    .handback_entry  (handback_entry),
    .handback_free   (handback_free),
    .ev_disabled     (ev_disabled),
    .ev_window       (ev_window),
    .ev_duplicate    (ev_duplicate),
    .ev_no_way       (ev_no_way),
    .ev_relearn      (ev_relearn),
    .ev_delay        (ev_delay)
  );

  flow_table u_table (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .rd_en       (ft_rd_en),
    .rd_flow     (ft_rd_flow),
    .rd_data     (ft_rd_data),
    .rd_enabled  (ft_rd_enabled),
    .rd_learning (ft_rd_learning),
    .wr_en       (ft_wr_en),
    .wr_flow     (ft_wr_flow),
    .wr_data     (ft_wr_data),
    .wr_learned  (ft_wr_learned),
    .flow_enable (flow_enable),
    .learn_set   (learn_set)
  );

  // Park buffer and release engine
  logic          look;
  logic [9:0]    look_flow;
  logic [9:0]    look_seq;
  logic [1:0]    look_bank;
  logic [3:0][5:0] look_rows;
  logic          found;
  logic          take_read;
  logic          take_free;
  logic          drain_block;
  logic          drain_room;
  logic          take_commit;
  logic          take_held;
  logic          take_retry;
  logic [2:0]    take_copies;
  logic          read_done;
  logic [3:0][1023:0] read_ways;
  logic [3:0][3:0]    read_select;
  logic          ev_expired;
  logic [2:0]    ev_freed;

  park_buffer u_park (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .advance       (~hold),
    .scan_en       (scan_en),
    .way_clk       (way_clk),
    .probe_set     (probe_set),
    .place_a       (place_a),
    .place_b_after (place_b_after),
    .place_b_alone (place_b_alone),
    .park          (park),
    .park_void     (park_void),
    .park_flow     (park_flow),
    .park_seq      (park_seq),
    .park_cell     (land_cell),
    .look          (look),
    .look_flow     (look_flow),
    .look_seq      (look_seq),
    .look_bank     (look_bank),
    .look_rows     (look_rows),
    .found         (found),
    .take_read     (take_read),
    .take_free     (take_free),
    .drain_block   (drain_block),
    .take_commit   (take_commit),
    .take_held     (take_held),
    .take_retry    (take_retry),
    .take_copies   (take_copies),
    .read_done     (read_done),
    .read_ways     (read_ways),
    .read_select   (read_select),
    .way_busy_d    (way_busy_d),
    .way_access    (way_access),
    .parked_count  (parked_count)
  );

  release_engine u_engine (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .advance         (~hold),
    .now             (tm_now),
    .hold_max        (hold_max),
    .hold_margin     (hold_margin),
    .start           (start),
    .start_search    (start_search),
    .start_flow      (start_flow),
    .start_entry     (start_entry),
    .idle            (eng_idle),
    .owns            (eng_owns),
    .flow            (eng_flow),
    .entry           (eng_entry),
    .taking_expect   (eng_taking),
    .own_measure     (own_measure),
    .own_delay       (own_delay),
    .own_parks       (own_parks),
    .own_dropped     (own_dropped),
    .own_park_expect (own_park_expect),
    .own_park_ahead  (own_park_ahead),
    .own_ahead_seq   (own_ahead_seq),
    .look            (look),
    .look_flow       (look_flow),
    .look_seq        (look_seq),
    .look_bank       (look_bank),
    .look_rows       (look_rows),
    .found           (found),
    .take_read       (take_read),
    .take_free       (take_free),
    .take_commit     (take_commit),
    .take_held       (take_held),
    .take_retry      (take_retry),
    .take_copies     (take_copies),
    .drain_room      (drain_room),
    .drain_block     (drain_block),
    .handback        (handback),
    .handback_flow   (handback_flow),
    .handback_entry  (handback_entry),
    .handback_free   (handback_free),
    .ev_expired      (ev_expired),
    .ev_freed        (ev_freed)
  );

  // Egress
  logic sent;

  egress u_egress (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .cut          (cut),
    .cut_copy     (cut_copy),
    .cut_coming   (cut_coming),
    .engine_busy  (eng_owns),
    .compare_cell (compare_cell),
    .land_copy    (land_copy),
    .land_cell    (land_cell),
    .drain_read   (read_done),
    .drain_ways   (read_ways),
    .drain_select (read_select),
    .drain_block  (drain_block),
    .drain_room   (drain_room),
    .hold         (hold),
    .eg_valid     (eg_valid),
    .eg_ready     (eg_ready),
    .eg_data      (eg_data),
    .sent         (sent)
  );

  // Counters, in register address order from CNT_DISABLED. Events are
  // registered first, so the adders start from flops.
  logic [7:0][2:0]  event_count;
  logic [7:0][2:0]  event_held;
  logic [7:0][31:0] counter;

  function automatic logic [2:0] pair_sum(input logic [1:0] pair);
    pair_sum = {2'd0, pair[0]} + {2'd0, pair[1]};
  endfunction

  assign event_count[0] = pair_sum(ev_disabled);
  assign event_count[1] = pair_sum(ev_window);
  assign event_count[2] = pair_sum(ev_duplicate) + ev_freed;
  assign event_count[3] = pair_sum(ev_no_way);
  assign event_count[4] = {2'd0, ev_expired};
  assign event_count[5] = pair_sum(ev_relearn);
  assign event_count[6] = {2'd0, sent};
  assign event_count[7] = pair_sum(ev_delay);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      event_held <= '0;
      counter <= '0;
    end else begin
      event_held <= event_count;
      for (int i = 0; i < 8; i++) begin
        logic [32:0] sum;
        sum = {1'b0, counter[i]} + 33'(event_held[i]);
        counter[i] <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
      end
    end
  end

  assign counters = counter;

endmodule
