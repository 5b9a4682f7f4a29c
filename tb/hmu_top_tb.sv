// Self-checking testbench of hmu_top
module hmu_top_tb;

  import hmu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     LINKS = 8;
  localparam int     FLOWS = 1024;
  localparam longint CORE_PS = 800;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     MAX_ERRORS = 12;

  // kinds of one plane's copy
  localparam int K_GOOD = 0;
  localparam int K_LOST = 1;
  localparam int K_HDR = 2;
  localparam int K_FLOW = 3;
  localparam int K_CRC32 = 4;
  localparam int K_HDR_FLOW = 5;
  localparam int K_FLOW_CRC32 = 6;
  localparam int K_SHORT = 7;
  localparam int K_ORPHAN = 8;

  // fate of a word at a link port
  localparam int F_ACCEPT = 0;
  localparam int F_DROP = 1;
  localparam int F_UNKNOWN = 2;

  // state of one plane's copy as seen by the merge logic
  localparam logic [1:0] C_NONE = 2'd0;
  localparam logic [1:0] C_MAYBE = 2'd1;
  localparam logic [1:0] C_CERTAIN = 2'd2;

  // eg_ready patterns
  localparam int R_HIGH = 0;
  localparam int R_LOW = 1;
  localparam int R_RANDOM = 2;
  localparam int R_ALTERNATE = 3;

  // ---------------------------------------------------------------------------
  // Clocks and the unit
  // ---------------------------------------------------------------------------

  logic          core_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          lk_clk [LINKS];
  logic          core_rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic          lk_up [LINKS];
  logic          eg_valid;
  logic          eg_ready = 1'b0;
  logic [1023:0] eg_data;
  logic          cfg_req = 1'b0;
  logic          cfg_we = 1'b0;
  logic [11:0]   cfg_addr = '0;
  logic [31:0]   cfg_wdata = '0;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic [39:0]   scan_out;

  always #0.4 core_clk = ~core_clk;
  always #2.0 cfg_clk = ~cfg_clk;

  // The bench drives and samples the register port 100 ps after each cfg_clk
  // edge, so that no simulator can order its accesses against the unit's own
  // flops at the edge.
  logic          cfg_late = 1'b0;

  initial begin
    #0.1;
    forever #2.0 cfg_late = ~cfg_late;
  end

  // Half periods of 427, 426, 427, 426 and 427 ps average 853.2 ps a cycle,
  // the fast end of the link tolerance. A run may give a link its own period
  // in fs before setup, and its edges then fall on the nearest ps.
  longint link_period_fs [LINKS] = '{default: 0};

  for (genvar k = 0; k < LINKS; k++) begin : g_link_clock
    longint at_ps;
    longint start_fs;
    longint half_edges;
    longint wait_ps;

    initial begin
      lk_clk[k] = 1'b0;
      at_ps = 13 + 97 * k;
      #(at_ps / 1000.0);
      while (link_period_fs[k] == 0) begin
        for (int h = 0; h < 5; h++) begin
          #(((h % 2) == 1 ? 426 : 427) / 1000.0);
          lk_clk[k] = ~lk_clk[k];
        end
        at_ps += 2133;
      end
      start_fs = at_ps * 1000;
      half_edges = 0;
      forever begin
        half_edges++;
        wait_ps = (start_fs + half_edges * link_period_fs[k] / 2 + 500) / 1000 - at_ps;
        at_ps += wait_ps;
        #(wait_ps / 1000.0);
        lk_clk[k] = ~lk_clk[k];
      end
    end
  end

  hmu_top dut (
    .lka0_clk   (lk_clk[0]),
    .lka0_rst_n (g_link[0].rst_n_q),
    .lka0_up    (lk_up[0]),
    .lka0_valid (g_link[0].valid_q),
    .lka0_sop   (g_link[0].sop_q),
    .lka0_data  (g_link[0].data_q),
    .lka1_clk   (lk_clk[1]),
    .lka1_rst_n (g_link[1].rst_n_q),
    .lka1_up    (lk_up[1]),
    .lka1_valid (g_link[1].valid_q),
    .lka1_sop   (g_link[1].sop_q),
    .lka1_data  (g_link[1].data_q),
    .lka2_clk   (lk_clk[2]),
    .lka2_rst_n (g_link[2].rst_n_q),
    .lka2_up    (lk_up[2]),
    .lka2_valid (g_link[2].valid_q),
    .lka2_sop   (g_link[2].sop_q),
    .lka2_data  (g_link[2].data_q),
    .lka3_clk   (lk_clk[3]),
    .lka3_rst_n (g_link[3].rst_n_q),
    .lka3_up    (lk_up[3]),
    .lka3_valid (g_link[3].valid_q),
    .lka3_sop   (g_link[3].sop_q),
    .lka3_data  (g_link[3].data_q),
    .lkb0_clk   (lk_clk[4]),
    .lkb0_rst_n (g_link[4].rst_n_q),
    .lkb0_up    (lk_up[4]),
    .lkb0_valid (g_link[4].valid_q),
    .lkb0_sop   (g_link[4].sop_q),
    .lkb0_data  (g_link[4].data_q),
    .lkb1_clk   (lk_clk[5]),
    .lkb1_rst_n (g_link[5].rst_n_q),
    .lkb1_up    (lk_up[5]),
    .lkb1_valid (g_link[5].valid_q),
    .lkb1_sop   (g_link[5].sop_q),
    .lkb1_data  (g_link[5].data_q),
    .lkb2_clk   (lk_clk[6]),
    .lkb2_rst_n (g_link[6].rst_n_q),
    .lkb2_up    (lk_up[6]),
    .lkb2_valid (g_link[6].valid_q),
    .lkb2_sop   (g_link[6].sop_q),
    .lkb2_data  (g_link[6].data_q),
    .lkb3_clk   (lk_clk[7]),
    .lkb3_rst_n (g_link[7].rst_n_q),
    .lkb3_up    (lk_up[7]),
    .lkb3_valid (g_link[7].valid_q),
    .lkb3_sop   (g_link[7].sop_q),
    .lkb3_data  (g_link[7].data_q),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (40'd0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  int     cycle = 0;
  int     watchdog_cycles = 40000;
  int     trace_flow = -1;
  Random  rng;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic int ps_to_cycles(longint t);
    return int'(t / CORE_PS);
  endfunction

  function automatic void end_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endfunction

  // A run of several phases counts the limit from the start of each phase
  int     phase_first_error = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors - phase_first_error >= MAX_ERRORS) end_run();
  endfunction

  initial begin
    #1;
    while (cycle < watchdog_cycles) #1000;
    fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
    end_run();
  end

  // ---------------------------------------------------------------------------
  // Cell stream shared by both planes
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic            is_cell;
    logic            exempt;
    logic            stray;
    logic [15:0]     idle_len;
    logic [9:0]      flow;
    logic [15:0]     seq;
    logic [1:0][3:0] kind;
    logic [5:0]      gaps;
  } item_t;

  typedef struct packed {
    logic [1:0][1:0]  copy;
    logic [1:0][63:0] copy_ps;
    logic             sent_any;
    logic             en_certain;
    logic             dis_certain;
    logic [63:0]      gen_ps;
    logic [63:0]      first_ps;
    logic [63:0]      later_ps;
    logic [31:0]      hold_floor;
    logic [31:0]      hold_ceiling;
    logic             timed;
    logic [31:0]      hold_max;
    logic [31:0]      epoch;
    logic [31:0]      released_epoch;
    logic [31:0]      release_cycle;
  } record_t;

  // A second item of the same flow and sequence in one epoch (an early copy
  // on one plane) gives its copies to the record of the first.
  item_t   items [$];
  cell_t   item_data [$];
  record_t records [$];
  int      owner [$];
  int      index_of [logic [25:0]];

  // traffic profile
  bit          traffic_on = 0;
  bit          plane_run [2];
  int          plane_next [2];
  int          traffic_flows [$];
  int          main_flow = -1;
  int          main_per_mille = 0;
  int          slow_flow = -1;
  int          slow_period = 0;
  longint      slow_last_ps = 0;
  int          idle_per_mille = 0;
  int          idle_max = 4;
  int          loss_per_mille = 0;
  int          both_loss_per_mille = 0;
  bit          loss_alternate = 0;
  int          loss_plane = 0;
  int          gap_per_mille = 0;
  int          error_per_mille [2];
  int          short_per_mille = 0;
  int          orphan_per_mille = 0;
  bit          junk_idle = 0;
  int          next_seq [FLOWS];
  int          lose_pending [2][FLOWS];
  longint      lose_stretch_until [2][FLOWS];
  int          lose_flow [2] = '{-1, -1};
  int          lose_from [2];
  int          lose_to [2];
  longint      exempt_until [FLOWS];
  logic [31:0] salt = 32'h0;
  item_t       inject [$];
  cell_t       inject_data [$];
  int          epoch = 0;

  // In pair mode each link pair (lkaj, lkbj) carries its own flows, and the
  // trailing plane sends every item of a pair a fixed lag after the leading
  // one, however the two link clocks drift.
  bit          pair_mode = 0;
  int          pair_lead = 0;
  int          pair_lag = 0;
  int          pair_pick = 0;
  int          pair_flows [4][$];
  int          pair_items [4][$];
  int          pair_next [2][4];
  longint      pair_start_ps [int];

  // hold times the model relies on, in core cycles
  int          hold_max_value = 822;
  int          hold_margin_value = 32;
  int          plane_lag = 0;
  int          hold_floor = 32;
  int          hold_ceiling = 822;
  bit          expiry_timing = 1;

  function automatic void add_item(item_t item, cell_t data);
    record_t r;
    r = '0;
    r.dis_certain = 1'b1;
    r.gen_ps = now_ps();
    r.first_ps = NEVER;
    r.later_ps = NEVER;
    r.copy_ps[0] = NEVER;
    r.copy_ps[1] = NEVER;
    r.hold_floor = hold_floor;
    r.hold_ceiling = hold_ceiling;
    r.timed = expiry_timing;
    r.hold_max = hold_max_value;
    r.epoch = epoch;
    r.released_epoch = 32'hFFFF_FFFF;
    items.push_back(item);
    item_data.push_back(data);
    records.push_back(r);
    owner.push_back(items.size() - 1);
    if (item.is_cell && !item.stray) begin
      if (index_of.exists({item.flow, item.seq}) && records[index_of[{item.flow, item.seq}]].epoch == epoch)
        owner[items.size() - 1] = index_of[{item.flow, item.seq}];
      else
        index_of[{item.flow, item.seq}] = items.size() - 1;
    end
  endfunction

  function automatic int pick_flow();
    if (pair_mode) begin
      if (pair_flows[pair_pick].size() == 0) return -1;
      return pair_flows[pair_pick][rng.range(0, pair_flows[pair_pick].size() - 1)];
    end
    if (main_flow >= 0 && rng.chance(main_per_mille)) return main_flow;
    if (traffic_flows.size() == 0) return -1;
    return traffic_flows[rng.range(0, traffic_flows.size() - 1)];
  endfunction

  function automatic int error_kind();
    case (rng.range(0, 4))
      0: return K_HDR;
      1: return K_FLOW;
      2: return K_CRC32;
      3: return K_HDR_FLOW;
      default: return K_FLOW_CRC32;
    endcase
  endfunction

  function automatic void generate_item();
    item_t item;
    cell_t data;
    int    f;
    int    p;
    item = '0;
    if (inject.size() > 0) begin
      item = inject.pop_front();
      data = inject_data.pop_front();
      add_item(item, data);
      return;
    end
    if (orphan_per_mille > 0 && rng.chance(orphan_per_mille)) begin
      item.idle_len = 4;
      item.kind[rng.range(0, 1)] = 4'(K_ORPHAN);
      add_item(item, {4{rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()}});
      return;
    end
    if (slow_flow >= 0 && slow_period > 0 && now_ps() - slow_last_ps >= slow_period * CORE_PS) begin
      slow_last_ps = now_ps();
      f = slow_flow;
    end else begin
      f = (idle_per_mille > 0 && rng.chance(idle_per_mille)) ? -1 : pick_flow();
    end
    if (f < 0) begin
      item.idle_len = 16'(rng.range(1, idle_max));
      add_item(item, '0);
      return;
    end
    item.is_cell = 1'b1;
    item.flow = 10'(f);
    item.seq = 16'(next_seq[f]);
    next_seq[f] = (next_seq[f] + 1) & 'hFFFF;
    item.exempt = now_ps() < exempt_until[f];
    if (flow_jump[f] && flow_jump_ps[f] == NEVER) begin
      flow_jump_ps[f] = now_ps();
      flow_jumped_ps[f] = now_ps();
    end
    for (int q = 0; q < 2; q++) begin
      if (lose_pending[q][f] > 0) begin
        item.kind[q] = 4'(K_LOST);
        lose_pending[q][f]--;
      end
      if (now_ps() < lose_stretch_until[q][f]) item.kind[q] = 4'(K_LOST);
      if (f == lose_flow[q] && ((int'(item.seq) - lose_from[q]) & 'hFFFF) <= ((lose_to[q] - lose_from[q]) & 'hFFFF)) item.kind[q] = 4'(K_LOST);
    end
    if (both_loss_per_mille > 0 && item.kind == '0 && rng.chance(both_loss_per_mille)) begin
      item.kind[0] = 4'(K_LOST);
      item.kind[1] = 4'(K_LOST);
    end
    if (loss_per_mille > 0 && item.kind == '0 && rng.chance(loss_per_mille)) begin
      p = loss_alternate ? loss_plane : rng.range(0, 1);
      loss_plane = 1 - loss_plane;
      item.kind[p] = 4'(K_LOST);
    end
    for (int q = 0; q < 2; q++) begin
      if (item.kind == '0 && error_per_mille[q] > 0 && rng.chance(error_per_mille[q])) item.kind[q] = 4'(error_kind());
      if (item.kind == '0 && short_per_mille > 0 && rng.chance(short_per_mille)) item.kind[q] = 4'(K_SHORT);
    end
    if (gap_per_mille > 0 && rng.chance(gap_per_mille)) item.gaps = 6'(rng.range(1, 63));
    data = make_cell(16'(f), item.seq, salt);
    add_item(item, data);
  endfunction

  function automatic int pull_item(int p);
    if (!plane_run[p]) return -1;
    if (plane_next[p] >= items.size()) begin
      if (!traffic_on) return -1;
      generate_item();
    end
    plane_next[p]++;
    return plane_next[p] - 1;
  endfunction

  function automatic int pull_pair_item(int k);
    int p = k / 4;
    int j = k % 4;
    int i;
    if (!plane_run[p]) return -1;
    if (pair_next[p][j] >= pair_items[j].size()) begin
      if (!traffic_on || p != pair_lead) return -1;
      pair_pick = j;
      generate_item();
      pair_items[j].push_back(items.size() - 1);
    end
    i = pair_items[j][pair_next[p][j]];
    if (p == pair_lead) pair_start_ps[i] = now_ps();
    else if (now_ps() < pair_start_ps[i] + longint'(pair_lag) * CORE_PS) return -1;
    pair_next[p][j]++;
    plane_next[p]++;
    return i;
  endfunction

  function automatic cell_t corrupt(cell_t data, int kind);
    int bit_index;
    case (kind)
      K_HDR: begin
        bit_index = rng.range(0, 127);
        data[bit_index] = ~data[bit_index];
      end
      K_FLOW: begin
        data[7:2] = 6'(rng.range(1, 63));
        data = seal_cell(data);
      end
      K_CRC32: begin
        bit_index = rng.range(128, 1023);
        data[bit_index] = ~data[bit_index];
      end
      K_HDR_FLOW: begin
        data[7:2] = 6'(rng.range(1, 63));
      end
      K_FLOW_CRC32: begin
        data[7:2] = 6'(rng.range(1, 63));
        data = seal_cell(data);
        bit_index = rng.range(128, 1023);
        data[bit_index] = ~data[bit_index];
      end
      default: ;
    endcase
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Flow enable state as the bench has written it
  // ---------------------------------------------------------------------------

  bit     flow_en [FLOWS];
  longint flow_req_ps [FLOWS];
  longint flow_ack_ps [FLOWS];
  bit     flow_jump [FLOWS];
  longint flow_jump_ps [FLOWS];
  longint flow_jumped_ps [FLOWS];
  longint flow_reject_ps [FLOWS];
  int     stale_spread = 2;
  int     relearn_lo = 0;
  int     relearn_hi = 0;

  function automatic bit enabled_certain(int f, longint t);
    return flow_en[f] && t >= flow_ack_ps[f];
  endfunction

  function automatic bit disabled_certain(int f, longint t);
    return !flow_en[f] && t >= flow_ack_ps[f];
  endfunction

  // ---------------------------------------------------------------------------
  // Link drivers and the reference framer of each partition
  // ---------------------------------------------------------------------------

  // driver
  int     ld_item [LINKS];
  int     ld_kind [LINKS];
  int     ld_word [LINKS];
  int     ld_words [LINKS];
  int     ld_wait [LINKS];
  int     ld_idle [LINKS];
  cell_t  ld_data [LINKS];
  int     ld_start_edge [LINKS];
  bit     ld_abort [LINKS];
  bit     ld_alternate [LINKS];
  bit     ld_odd [LINKS];
  int     ld_burst [LINKS];
  int     lk_edge [LINKS];
  longint last_word_ps = 0;

  // resets and link up, as the partition will see them
  int     rst_request [LINKS];
  int     rst_left [LINKS];
  bit     rst_active [LINKS];
  int     rst_trigger_edge [LINKS];
  int     rst_fall_edge [LINKS];
  int     rst_rise_edge [LINKS];
  longint up_fall_ps [LINKS];
  longint up_rise_ps [LINKS];
  longint flush_lookback [LINKS];

  // accept bit of LINK_CONFIG
  bit     acc_now [LINKS];
  bit     acc_prev [LINKS];
  longint acc_req_ps [LINKS];
  longint acc_ack_ps [LINKS];

  // framer
  localparam int S_CLOSED = 0;
  localparam int S_OPEN = 1;
  int     fr_state [LINKS];
  int     fr_words [LINKS];
  cell_t  fr_data [LINKS];
  int     fr_item [LINKS];
  bit     fr_doubt [LINKS];
  bit     fr_state_doubt [LINKS];
  bit     fr_orphan [LINKS];
  bit     fr_orphan_gap [LINKS];
  longint fr_first_ps [LINKS];

  // expected counters of each partition, as ranges
  int     cnt_lo [LINKS][P_COUNTERS];
  int     cnt_hi [LINKS][P_COUNTERS];
  int     store_lo [LINKS];
  int     store_hi [LINKS];
  bit     full_possible = 0;
  longint store_ps [LINKS][$];

  // expected counters of the top
  int     disabled_lo = 0;
  int     disabled_hi = 0;
  int     window_lo = 0;
  int     window_hi = 0;
  longint core_discard_until = 0;
  longint count_doubt_from = 0;
  longint count_doubt_until = 0;

  typedef struct packed {
    logic [3:0]  link;
    logic [31:0] item;
    logic [31:0] edge_index;
    logic [63:0] done_ps;
    logic [3:0]  cls;
    logic        cls_certain;
    logic        sent_certain;
    logic        copy_certain;
    logic        dis_certain;
    logic        stray_certain;
  } completion_t;

  completion_t recent [$];

  // The link ports are driven from one block per link
  for (genvar k = 0; k < LINKS; k++) begin : g_link
    logic         rst_n_q = 1'b0;
    logic         valid_q = 1'b0;
    logic         sop_q = 1'b0;
    logic [255:0] data_q = '0;
    logic         valid_next;
    logic         sop_next;
    logic [255:0] data_next;

    always @(posedge lk_clk[k]) begin
      link_step(k, valid_next, sop_next, data_next);
      rst_n_q <= !rst_active[k];
      valid_q <= valid_next;
      sop_q <= sop_next;
      data_q <= data_next;
    end
  end

  // Events near a core reset may land before or after the counters clear
  function automatic bit counter_doubt();
    return now_ps() >= count_doubt_from && now_ps() < count_doubt_until;
  endfunction

  function automatic void count_class(int k, int cls, bit certain);
    cnt_hi[k][cls]++;
    if (certain && !counter_doubt()) cnt_lo[k][cls]++;
  endfunction

  function automatic int word_fate(int k, int e, longint t);
    if (rst_fall_edge[k] > 0) begin
      if (rst_rise_edge[k] < rst_fall_edge[k]) begin
        if (e >= rst_fall_edge[k] + 4) return F_DROP;
        if (e >= rst_fall_edge[k] - 1) return F_UNKNOWN;
      end else begin
        if (e >= rst_fall_edge[k] - 1 && e < rst_fall_edge[k] + 4) return F_UNKNOWN;
        if (e >= rst_fall_edge[k] + 4 && e < rst_rise_edge[k]) return F_DROP;
        if (e >= rst_rise_edge[k] && e < rst_rise_edge[k] + 4) return F_UNKNOWN;
      end
    end
    if (up_fall_ps[k] > up_rise_ps[k]) begin
      if (t < up_fall_ps[k] + 6 * 854) return F_UNKNOWN;
      return F_DROP;
    end
    if (t < up_rise_ps[k] + 32 * CORE_PS) return F_UNKNOWN;
    return F_ACCEPT;
  endfunction

  // Accept bit for a cell: 1, 0, or 2 when either value may apply
  function automatic int accept_for(int k, longint first_ps, longint done_ps);
    if (first_ps >= acc_ack_ps[k]) return acc_now[k];
    if (done_ps < acc_req_ps[k] - 20 * CORE_PS) return acc_prev[k];
    return (acc_now[k] == acc_prev[k]) ? acc_now[k] : 2;
  endfunction

  function automatic void record_copy(int k, int i, bit certain, longint first_ps, longint done_ps, int e);
    record_t     r;
    completion_t c;
    int          p = k / 4;
    int          f;
    bit          sent_certain;
    i = owner[i];
    r = records[i];
    f = items[i].flow;
    sent_certain = certain && first_ps >= core_discard_until;
    c = '0;
    c.link = 4'(k);
    c.item = i;
    c.edge_index = e;
    c.done_ps = done_ps;
    c.cls = 4'(P_CNT_GOOD);
    c.cls_certain = certain;
    c.sent_certain = sent_certain;
    cnt_hi[k][P_CNT_SENT]++;
    if (sent_certain) cnt_lo[k][P_CNT_SENT]++;
    if (items[i].stray) begin
      if (enabled_certain(f, first_ps)) begin
        window_hi++;
        if (sent_certain) begin
          window_lo++;
          c.stray_certain = 1'b1;
        end
      end else if (!disabled_certain(f, first_ps)) begin
        window_hi++;
        disabled_hi++;
      end else begin
        disabled_hi++;
        if (sent_certain) begin
          disabled_lo++;
          c.dis_certain = 1'b1;
        end
      end
    end else begin
      if (r.copy[p] != C_CERTAIN) r.copy[p] = sent_certain ? C_CERTAIN : C_MAYBE;
      if (r.copy_ps[p] > first_ps) r.copy_ps[p] = first_ps;
      if (r.first_ps > first_ps) r.first_ps = first_ps;
      r.sent_any = 1'b1;
      if (sent_certain && enabled_certain(f, first_ps)) r.en_certain = 1'b1;
      if (!disabled_certain(f, first_ps)) r.dis_certain = 1'b0;
      c.copy_certain = sent_certain;
      if (disabled_certain(f, first_ps)) begin
        disabled_hi++;
        if (sent_certain) begin
          disabled_lo++;
          c.dis_certain = 1'b1;
        end
      end else if (!enabled_certain(f, first_ps)) begin
        disabled_hi++;
      end
      records[i] = r;
    end
    recent.push_back(c);
    if (recent.size() > 512) void'(recent.pop_front());
  endfunction

  // Classifies a cell of four words the way the partition must
  function automatic void complete_cell(int k, bit certain, longint done_ps, int e);
    cell_t       d = fr_data[k];
    int          cls;
    int          accept;
    completion_t c;
    if (counter_doubt()) certain = 0;
    if (!header_crc_good(d)) cls = P_CNT_HDR_CRC;
    else if (cell_flow_field(d)[15:10] != 0) cls = P_CNT_FLOW_ID;
    else if (!crc32_good(d)) cls = P_CNT_CRC32;
    else cls = P_CNT_GOOD;
    if (cls != P_CNT_GOOD) begin
      count_class(k, cls, certain);
      c = '0;
      c.link = 4'(k);
      c.item = 32'hFFFF_FFFF;
      c.edge_index = e;
      c.done_ps = done_ps;
      c.cls = 4'(cls);
      c.cls_certain = certain;
      recent.push_back(c);
      if (recent.size() > 512) void'(recent.pop_front());
      return;
    end
    accept = accept_for(k, fr_first_ps[k], done_ps);
    if (accept != 1) begin
      count_class(k, P_CNT_REFUSED, certain && accept == 0);
      if (accept == 0) return;
      certain = 0;
    end
    store_hi[k]++;
    if (certain && !counter_doubt()) store_lo[k]++;
    store_ps[k].push_back(done_ps);
    if (full_possible) begin
      cnt_hi[k][P_CNT_FULL]++;
      cnt_hi[k][P_CNT_GOOD]++;
      certain = 0;
    end else begin
      count_class(k, P_CNT_GOOD, certain);
    end
    if (fr_item[k] >= 0 && items[fr_item[k]].flow == trace_flow)
      $display("TRACE cycle %0d link %0d completes flow %0d seq %0d item %0d, certain %0d, data %s", cycle, k, items[fr_item[k]].flow,
               items[fr_item[k]].seq, fr_item[k], certain, d == item_data[fr_item[k]] ? "as sent" : "different");
    if (fr_item[k] >= 0 && d == item_data[fr_item[k]]) record_copy(k, fr_item[k], certain, fr_first_ps[k], done_ps, e);
  endfunction

  // One word as the partition's framer sees it
  function automatic void frame_word(int k, int e, bit valid, bit sop, logic [255:0] word, int item);
    longint t = now_ps();
    int     fate;
    if (!valid) begin
      if (fr_orphan[k]) fr_orphan_gap[k] = 1'b1;
      return;
    end
    fate = word_fate(k, e, t);
    last_word_ps = t;
    if (fate == F_DROP) begin
      fr_state[k] = S_CLOSED;
      fr_state_doubt[k] = 1'b0;
      fr_orphan[k] = 1'b0;
      fr_orphan_gap[k] = 1'b0;
      return;
    end
    if (sop) begin
      if (fr_state[k] == S_OPEN || fr_state_doubt[k]) count_class(k, P_CNT_FRAMING, fate == F_ACCEPT && !fr_doubt[k] && !fr_state_doubt[k]);
      fr_state[k] = S_OPEN;
      fr_words[k] = 1;
      fr_data[k] = '0;
      fr_data[k][255:0] = word;
      fr_item[k] = item;
      fr_doubt[k] = fate != F_ACCEPT;
      fr_state_doubt[k] = fate != F_ACCEPT;
      fr_orphan[k] = 1'b0;
      fr_orphan_gap[k] = 1'b0;
      fr_first_ps[k] = t;
      return;
    end
    if (fr_state[k] == S_OPEN) begin
      fr_data[k][256*fr_words[k] +: 256] = word;
      fr_words[k]++;
      if (fate != F_ACCEPT) begin
        fr_doubt[k] = 1'b1;
        fr_state_doubt[k] = 1'b1;
      end
      if (fr_words[k] == 4) begin
        complete_cell(k, !fr_doubt[k], t, e);
        fr_state[k] = S_CLOSED;
      end
      return;
    end
    // valid words outside a cell
    if (!fr_orphan[k]) begin
      count_class(k, P_CNT_FRAMING, fate == F_ACCEPT && !fr_state_doubt[k]);
      fr_orphan[k] = 1'b1;
      fr_orphan_gap[k] = 1'b0;
    end else if (fr_orphan_gap[k]) begin
      cnt_hi[k][P_CNT_FRAMING]++;
      fr_orphan_gap[k] = 1'b0;
    end
    if (fate != F_ACCEPT) fr_state_doubt[k] = 1'b1;
  endfunction

  // Completions that the partition may not have finished before a reset or
  // a link drop are taken back to "maybe".
  function automatic void doubt_recent(int k, longint since_ps, bit keep_class);
    completion_t c;
    record_t     r;
    for (int n = 0; n < recent.size(); n++) begin
      c = recent[n];
      if ((k >= 0 && c.link != k) || c.done_ps < since_ps) continue;
      if (!keep_class && c.cls_certain) begin
        cnt_lo[c.link][c.cls]--;
        if (c.cls == P_CNT_GOOD) store_lo[c.link]--;
        c.cls_certain = 1'b0;
      end
      if (c.sent_certain) begin
        cnt_lo[c.link][P_CNT_SENT]--;
        c.sent_certain = 1'b0;
      end
      if (c.dis_certain) begin
        disabled_lo--;
        c.dis_certain = 1'b0;
      end
      if (c.stray_certain) begin
        window_lo--;
        c.stray_certain = 1'b0;
      end
      if (c.copy_certain) begin
        r = records[c.item];
        if (r.copy[c.link / 4] == C_CERTAIN) r.copy[c.link / 4] = C_MAYBE;
        records[c.item] = r;
        c.copy_certain = 1'b0;
      end
      recent[n] = c;
    end
  endfunction

  function automatic void start_item(int k, int e);
    int p = k / 4;
    int i;
    int kind;
    int other;
    int tries = 0;
    item_t item;
    forever begin
      i = pair_mode ? pull_pair_item(k) : pull_item(p);
      if (i < 0) return;
      item = items[i];
      if (item.is_cell || ld_start_edge[k] != e || tries > 8) break;
      tries++;
    end
    kind = item.kind[p];
    other = item.kind[1 - p];
    if (item.is_cell && kind == K_GOOD && other == K_GOOD) begin
      if (ld_burst[k] > 0) begin
        ld_burst[k]--;
        kind = error_kind();
      end else if (ld_alternate[k]) begin
        ld_odd[k] = !ld_odd[k];
        if (ld_odd[k]) kind = error_kind();
      end
      item.kind[p] = 4'(kind);
      items[i] = item;
    end
    if (!item.is_cell) begin
      if (kind == K_ORPHAN) begin
        ld_item[k] = i;
        ld_kind[k] = K_ORPHAN;
        ld_data[k] = item_data[i];
        ld_word[k] = 0;
        ld_words[k] = 4;
        ld_wait[k] = 0;
      end else begin
        ld_idle[k] = item.idle_len;
      end
      return;
    end
    if (kind == K_LOST) begin
      ld_idle[k] = 4 + item.gaps[1:0] + item.gaps[3:2] + item.gaps[5:4];
      return;
    end
    ld_item[k] = i;
    ld_kind[k] = kind;
    ld_data[k] = corrupt(item_data[i], kind);
    ld_word[k] = 0;
    ld_words[k] = kind == K_SHORT ? rng.range(1, 3) : 4;
    ld_wait[k] = 0;
  endfunction

  function automatic void link_step(input int k, output logic valid, output logic sop, output logic [255:0] word);
    int           e;
    int           item = -1;
    valid = 0;
    sop = 0;
    word = '0;
    lk_edge[k]++;
    e = lk_edge[k] + 1;

    // reset requests
    if (rst_trigger_edge[k] == e) begin
      rst_trigger_edge[k] = 0;
      rst_left[k] = rst_request[k];
    end
    if (rst_left[k] > 0) begin
      if (!rst_active[k]) begin
        rst_active[k] = 1'b1;
        rst_fall_edge[k] = e;
        doubt_recent(k, now_ps() - 16 * 854, 0);
      end
      rst_left[k]--;
    end else if (rst_active[k]) begin
      rst_active[k] = 1'b0;
      rst_rise_edge[k] = e;
    end

    if (ld_abort[k]) begin
      ld_abort[k] = 0;
      ld_item[k] = -1;
      ld_idle[k] = 0;
      ld_wait[k] = 0;
    end

    if (junk_idle) begin
      word = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
      sop = rng.chance(100);
    end

    if (ld_idle[k] > 0) begin
      ld_idle[k]--;
    end else if (ld_item[k] >= 0 && ld_wait[k] > 0) begin
      ld_wait[k]--;
    end else begin
      if (ld_item[k] < 0 && ld_start_edge[k] <= e) begin
        start_item(k, e);
        ld_start_edge[k] = 0;
        if (ld_idle[k] > 0) ld_idle[k]--;
      end
      if (ld_item[k] >= 0) begin
        valid = 1;
        item = ld_item[k];
        sop = ld_word[k] == 0 && ld_kind[k] != K_ORPHAN;
        word = ld_data[k][256*ld_word[k] +: 256];
        ld_word[k]++;
        if (ld_word[k] == ld_words[k]) begin
          ld_item[k] = -1;
          ld_idle[k] = 4 - ld_words[k];
        end else begin
          ld_wait[k] = items[item].gaps[2*(ld_word[k]-1) +: 2];
        end
      end
    end

    frame_word(k, e, valid, valid && sop, word, items.size() > 0 && item >= 0 && items[item].is_cell ? item : -1);
  endfunction

  function automatic bit links_idle();
    for (int k = 0; k < LINKS; k++)
      if (ld_item[k] >= 0 || ld_idle[k] > 0) return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Egress: eg_ready patterns, monitor and scoreboard
  // ---------------------------------------------------------------------------

  int     ready_mode = R_HIGH;
  int     ready_per_mille = 1000;
  bit     ready_phase = 0;
  int     core_low_edges = 0;
  bit     eg_quiet = 0;
  bit     eg_prev_valid = 0;
  bit     eg_prev_ready = 0;
  cell_t  eg_prev_data = '0;
  int     egress_lo = 0;
  int     egress_hi = 0;
  bit     measure_on = 0;
  int     measure_count = 0;
  int     measure_cycles = 0;
  int     valid_low_cycles = 0;
  int     fl_last [FLOWS];
  bit     fl_has_last [FLOWS];
  int     last_egress_cycle = 0;
  bit     reset_seen = 0;
  bit     checks_off = 0;

  always @(posedge core_clk) begin
    egress_step();
    eg_ready <= ready_next();
  end

  function automatic bit ready_next();
    case (ready_mode)
      R_LOW: return 1'b0;
      R_RANDOM: return rng.chance(ready_per_mille);
      R_ALTERNATE: begin
        ready_phase = !ready_phase;
        return ready_phase;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Nothing on eg_* is judged before the first core reset has acted
  function automatic void egress_step();
    if (!core_rst_n) begin
      core_low_edges++;
      if (core_low_edges >= 8) begin
        eg_quiet = 1'b1;
        reset_seen = 1'b1;
      end
    end else begin
      core_low_edges = 0;
    end
    if (!reset_seen) begin
      eg_prev_valid = 1'b0;
      return;
    end
    if (measure_on) begin
      measure_cycles++;
      if (!eg_valid) valid_low_cycles++;
    end
    if (eg_quiet && eg_valid) begin
      fail("eg_valid is high while the unit is in reset or before any flow was enabled after it");
    end else if (eg_prev_valid && !eg_prev_ready && core_rst_n) begin
      if (!eg_valid) fail("eg_valid fell before its cell was taken");
      else if (eg_data != eg_prev_data) fail("eg_data changed while its cell waited for eg_ready");
    end
    if (eg_valid && eg_ready) take_cell(eg_data);
    eg_prev_valid = eg_valid;
    eg_prev_ready = eg_ready;
    eg_prev_data = eg_data;
  endfunction

  // A flow turns stale once more than HOLD_MAX has passed since its first
  // rejection and relearns at its next header. The merge core times both
  // headers, and the bench takes their first words at the link ports, so the
  // two may disagree by the spread of the port-to-core latency alone. The
  // first rejection comes with the new range's first header, or earlier with
  // a stray cell.
  function automatic void check_relearn(int f, int i);
    longint reject_ps = flow_reject_ps[f] < flow_jump_ps[f] ? flow_reject_ps[f] : flow_jump_ps[f];
    longint learned_ps = records[i].first_ps;
    longint latest_ps = records[i].first_ps;
    int     missed = -1;
    // either copy may be the header that relearned
    for (int p = 0; p < 2; p++)
      if (records[i].copy_ps[p] != NEVER && records[i].copy_ps[p] > latest_ps) latest_ps = records[i].copy_ps[p];
    for (int n = items.size() - 1; n >= 0 && records[n].gen_ps >= flow_jumped_ps[f]; n--)
      if (items[n].is_cell && !items[n].stray && items[n].flow == f && owner[n] == n && records[n].first_ps < learned_ps
          && records[n].first_ps - reject_ps > longint'(hold_max_value + stale_spread) * CORE_PS) missed = n;
    if (latest_ps - reject_ps <= longint'(hold_max_value - stale_spread) * CORE_PS)
      fail($sformatf("flow %0d relearned at sequence %0d, whose last header came %0d cycles after the first rejection at cycle %0d, within HOLD_MAX (%0d)",
                     f, items[i].seq, ps_to_cycles(latest_ps - reject_ps), ps_to_cycles(reject_ps), hold_max_value));
    if (missed >= 0)
      fail($sformatf("flow %0d relearned only at sequence %0d, %0d cycles after the first rejection at cycle %0d, although sequence %0d came %0d cycles after it, more than HOLD_MAX (%0d) + %0d, and was dropped",
                     f, items[i].seq, ps_to_cycles(learned_ps - reject_ps), ps_to_cycles(reject_ps), items[missed].seq,
                     ps_to_cycles(records[missed].first_ps - reject_ps), hold_max_value, stale_spread));
  endfunction

  function automatic void take_cell(cell_t data);
    logic [15:0] field = cell_flow_field(data);
    logic [15:0] seq = cell_seq(data);
    int          f = int'(field[9:0]);
    int          i;
    int          d;
    record_t     r;
    egress_hi++;
    if (core_rst_n) egress_lo++;
    if (measure_on) measure_count++;
    last_egress_cycle = cycle;
    if (checks_off) return;
    if (field[15:10] != 0 || !index_of.exists({field[9:0], seq})) begin
      fail($sformatf("egress carries flow field %0d sequence %0d, which was never sent", field, seq));
      return;
    end
    i = index_of[{field[9:0], seq}];
    r = records[i];
    if (data != item_data[i]) begin
      fail($sformatf("egress cell of flow %0d sequence %0d differs from the cell sent", f, seq));
      return;
    end
    if (!r.sent_any) fail($sformatf("flow %0d sequence %0d (item %0d) left before any good copy of it was received", f, seq, i));
    if (r.released_epoch == epoch) fail($sformatf("flow %0d sequence %0d left twice", f, seq));
    if (r.dis_certain && !flow_en[f] && flow_ack_ps[f] != NEVER) fail($sformatf("flow %0d sequence %0d left although its flow was disabled for every copy", f, seq));
    if (fl_has_last[f]) begin
      d = (int'(seq) - fl_last[f]) & 'hFFFF;
      if (d != 0 && d >= 1024 && flow_jump[f]) begin
        flow_jump[f] = 0;
        check_relearn(f, i);
      end else if (d == 0 || d >= 1024) begin
        fail($sformatf("flow %0d sequence %0d left after sequence %0d", f, seq, fl_last[f]));
      end
    end
    if (f == trace_flow) $display("TRACE cycle %0d flow %0d seq %0d left (item %0d)", cycle, f, seq, i);
    fl_has_last[f] = 1'b1;
    fl_last[f] = int'(seq);
    r.released_epoch = epoch;
    r.release_cycle = cycle;
    records[i] = r;
  endfunction

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  bit     cfg_busy = 0;
  bit     cfg_skip_edge = 0;
  longint core_fall_ps = 0;
  longint core_rise_ps = 0;
  int     cfg_fall_edges = 0;
  bit     cfg_prev_req = 0;
  bit     cfg_prev_ack = 0;
  bit     cfg_open = 0;

  // The unit may hold an access while the core is in reset or not yet ready
  function automatic bit cfg_excused(logic [11:0] addr);
    if (!core_rst_n) return 1;
    if (now_ps() < core_rise_ps + 8 * CORE_PS + 4000) return 1;
    if (addr >= 12'h800 && now_ps() < core_rise_ps + 560 * CORE_PS + 4000) return 1;
    return 0;
  endfunction

  // cfg_ack rises only for an open request and is low in cfg reset
  always @(posedge cfg_late) begin
    if (!cfg_rst_n) cfg_fall_edges++;
    else cfg_fall_edges = 0;
    if (cfg_fall_edges >= 5 && cfg_ack) fail("cfg_ack is high during cfg reset");
    if (cfg_prev_req) cfg_open = 1;
    if (cfg_ack && !cfg_prev_ack && !cfg_open && cfg_rst_n) fail("cfg_ack rose without a request");
    if (!cfg_ack && cfg_prev_ack) cfg_open = 0;
    if (!cfg_rst_n) cfg_open = 0;
    cfg_prev_req = cfg_req;
    cfg_prev_ack = cfg_ack;
  end

  // One process drives every access, so that each caller only posts its
  // request and waits.
  bit          cfg_go = 0;
  bit          cfg_go_we;
  logic [11:0] cfg_go_addr;
  logic [31:0] cfg_go_wdata;
  int          cfg_go_cut = -1;
  int          cfg_go_reset = 0;
  logic [31:0] cfg_got_data;
  longint      cfg_got_req_ps;
  longint      cfg_got_ack_ps;

  initial begin : cfg_driver
    int counted;
    int waited;
    forever begin
      wait (cfg_go);
      if (cfg_skip_edge) cfg_skip_edge = 0;
      else @(posedge cfg_late);
      cfg_req <= 1'b1;
      cfg_we <= cfg_go_we;
      cfg_addr <= cfg_go_addr;
      cfg_wdata <= cfg_go_wdata;
      cfg_got_req_ps = now_ps();
      if (cfg_go_cut >= 0) begin
        // cut short by a cfg reset
        repeat (cfg_go_cut) @(posedge cfg_late);
        cfg_rst_n <= 1'b0;
        cfg_req <= 1'b0;
        repeat (cfg_go_reset) @(posedge cfg_late);
        cfg_rst_n <= 1'b1;
        cfg_go_cut = -1;
        cfg_go = 0;
        continue;
      end
      counted = 0;
      waited = 0;
      do begin
        @(posedge cfg_late);
        waited++;
        if (!cfg_excused(cfg_go_addr)) counted++;
        if (waited > 4000) begin
          fail($sformatf("register access to 0x%03h never acknowledged", cfg_go_addr));
          end_run();
        end
      end while (!cfg_ack);
      if (counted > 18)
        fail($sformatf("register access to 0x%03h acknowledged %0d cfg_clk cycles after the request", cfg_go_addr, counted - 2));
      cfg_got_ack_ps = now_ps();
      cfg_got_data = cfg_rdata;
      if (cfg_go_we && cfg_got_data != 0)
        fail($sformatf("write to 0x%03h acknowledged with cfg_rdata 0x%08h", cfg_go_addr, cfg_got_data));
      cfg_req <= 1'b0;
      waited = 0;
      do begin
        @(posedge cfg_late);
        waited++;
        if (cfg_ack && cfg_rdata != cfg_got_data) fail($sformatf("cfg_rdata of 0x%03h changed while cfg_ack was high", cfg_go_addr));
        if (waited > 10) begin
          fail($sformatf("cfg_ack of 0x%03h stayed high %0d cycles after the request fell", cfg_go_addr, waited));
          end_run();
        end
      end while (cfg_ack);
      cfg_go = 0;
    end
  end

  task automatic cfg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output longint req_ps, output longint ack_ps);
    while (cfg_busy) @(posedge cfg_late);
    cfg_busy = 1;
    cfg_go_we = we;
    cfg_go_addr = addr;
    cfg_go_wdata = wdata;
    cfg_go = 1;
    wait (!cfg_go);
    rdata = cfg_got_data;
    req_ps = cfg_got_req_ps;
    ack_ps = cfg_got_ack_ps;
    cfg_busy = 0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    longint req_ps;
    longint ack_ps;
    cfg_access(1'b0, addr, 32'h0, data, req_ps, ack_ps);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    longint      req_ps;
    longint      ack_ps;
    cfg_access(1'b1, addr, data, rdata, req_ps, ack_ps);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  task automatic read_partition(input int k, input int r, output logic [31:0] data);
    reg_read(partition_addr(k, r), data);
  endtask

  // ---------------------------------------------------------------------------
  // Flows, holds, resets and link events as the model tracks them
  // ---------------------------------------------------------------------------

  function automatic void set_hold_model();
    int floor_value = plane_lag - 8 < 0 ? hold_margin_value : plane_lag - 8 + hold_margin_value;
    hold_floor = floor_value < hold_max_value ? floor_value : hold_max_value;
    hold_ceiling = hold_max_value;
  endfunction

  function automatic void exempt_items(int f, longint since_ps);
    record_t r;
    item_t   item;
    for (int i = items.size() - 1; i >= 0; i--) begin
      r = records[i];
      if (r.gen_ps < since_ps) break;
      item = items[i];
      if (item.is_cell && (f < 0 || item.flow == f)) begin
        item.exempt = 1'b1;
        items[i] = item;
      end
    end
  endfunction

  // Copies still inside the unit when a flow changes state may see either state
  function automatic void doubt_flow(int f, longint since_ps, bit enabling);
    completion_t c;
    record_t     r;
    for (int n = 0; n < recent.size(); n++) begin
      c = recent[n];
      if (c.done_ps < since_ps || c.item == 32'hFFFF_FFFF || items[c.item].flow != f) continue;
      r = records[c.item];
      if (enabling) begin
        if (c.dis_certain) begin
          disabled_lo--;
          c.dis_certain = 1'b0;
        end
        r.dis_certain = 1'b0;
      end else begin
        r.en_certain = 1'b0;
        disabled_hi++;
      end
      records[c.item] = r;
      recent[n] = c;
    end
  endfunction

  task automatic write_flow_enable(input int r, input logic [31:0] value);
    logic [31:0] rdata;
    longint      req_ps;
    longint      ack_ps;
    int          f;
    for (int j = 0; j < 32; j++) begin
      f = 32 * r + j;
      if (value[j] != flow_en[f] && traffic_on) begin
        exempt_items(f, now_ps() - (plane_lag + 100) * CORE_PS);
        exempt_until[f] = NEVER;
      end
    end
    // the write lands at an edge before cfg_ack, so the state is unknown until then
    for (int j = 0; j < 32; j++)
      if (value[j] != flow_en[32 * r + j]) flow_ack_ps[32 * r + j] = NEVER;
    if (value != 0) eg_quiet = 1'b0;
    cfg_access(1'b1, REG_FLOW_ENABLE + 12'(r), value, rdata, req_ps, ack_ps);
    for (int j = 0; j < 32; j++) begin
      f = 32 * r + j;
      if (value[j] != flow_en[f]) begin
        flow_en[f] = value[j];
        flow_req_ps[f] = req_ps;
        flow_ack_ps[f] = ack_ps;
        if (value[j]) fl_has_last[f] = 1'b0;
        doubt_flow(f, req_ps - 200 * CORE_PS, value[j]);
        exempt_until[f] = traffic_on ? ack_ps + (plane_lag + 300) * CORE_PS : 0;
      end
    end
  endtask

  task automatic enable_flows(input int flows [$]);
    logic [31:0] value [32];
    bit          touched [32];
    for (int r = 0; r < 32; r++) begin
      touched[r] = 0;
      for (int j = 0; j < 32; j++) value[r][j] = flow_en[32 * r + j];
    end
    foreach (flows[n]) begin
      value[flows[n] / 32][flows[n] % 32] = 1'b1;
      touched[flows[n] / 32] = 1;
    end
    for (int r = 0; r < 32; r++)
      if (touched[r]) write_flow_enable(r, value[r]);
  endtask

  // While the writes land the model takes the shorter floor and the longer ceiling
  task automatic set_hold(input int hold_max, input int hold_margin);
    int floor_before;
    int ceiling_before;
    int floor_after;
    int ceiling_after;
    floor_before = hold_floor;
    ceiling_before = hold_ceiling;
    hold_max_value = hold_max;
    hold_margin_value = hold_margin;
    set_hold_model();
    floor_after = hold_floor;
    ceiling_after = hold_ceiling;
    hold_floor = floor_before < floor_after ? floor_before : floor_after;
    hold_ceiling = ceiling_before > ceiling_after ? ceiling_before : ceiling_after;
    reg_write(REG_HOLD_MAX, hold_max);
    reg_write(REG_HOLD_MARGIN, hold_margin);
    set_hold_model();
  endtask

  // The flow restarts far from its expected sequence and must relearn once
  // its headers have been rejected for HOLD_MAX
  function automatic void jump_sequence(int f, int delta);
    next_seq[f] = (next_seq[f] + delta) & 'hFFFF;
    flow_jump[f] = 1'b1;
    flow_jump_ps[f] = NEVER;
    flow_reject_ps[f] = NEVER;
    exempt_until[f] = now_ps() + (hold_max_value + plane_lag + 400) * CORE_PS;
    relearn_lo++;
    relearn_hi++;
  endfunction

  function automatic void inject_stray(int f, int plane_mask, int ahead = 20000);
    item_t item;
    item = '0;
    item.is_cell = 1'b1;
    item.stray = 1'b1;
    item.exempt = 1'b1;
    item.flow = 10'(f);
    item.seq = 16'((next_seq[f] + ahead) & 'hFFFF);
    item.kind[0] = plane_mask[0] ? 4'(K_GOOD) : 4'(K_LOST);
    item.kind[1] = plane_mask[1] ? 4'(K_GOOD) : 4'(K_LOST);
    inject.push_back(item);
    inject_data.push_back(make_cell(16'(f), item.seq, salt ^ 32'h5A5A));
  endfunction

  // Link up and down, asynchronous to every clock
  task automatic set_link_up(input int k, input bit up);
    if (up == lk_up[k]) return;
    lk_up[k] = up;
    if (up) begin
      up_rise_ps[k] = now_ps();
    end else begin
      up_fall_ps[k] = now_ps();
      doubt_recent(k, now_ps() - 12 * 854, 0);
      doubt_recent(k, now_ps() - flush_lookback[k], 1);
    end
  endtask

  // Link reset of the given length in link clock cycles, starting at an edge
  task automatic link_reset(input int k, input int cycles, input int at_edge);
    rst_request[k] = cycles;
    rst_trigger_edge[k] = at_edge > 0 ? at_edge : lk_edge[k] + 2;
    while (rst_trigger_edge[k] != 0 || rst_left[k] > 0 || rst_active[k]) @(posedge lk_clk[k]);
  endtask

  function automatic void core_reset_model(longint fall_ps);
    epoch++;
    core_fall_ps = fall_ps;
    core_discard_until = NEVER;
    count_doubt_from = fall_ps - 24 * CORE_PS;
    count_doubt_until = NEVER;
    for (int k = 0; k < LINKS; k++) begin
      for (int c = 0; c < P_COUNTERS; c++) begin
        cnt_lo[k][c] = 0;
        cnt_hi[k][c] = 0;
      end
      store_lo[k] = 0;
      store_hi[k] = 0;
      store_ps[k].delete();
      acc_prev[k] = acc_now[k];
      acc_now[k] = 1'b1;
      acc_req_ps[k] = fall_ps;
      acc_ack_ps[k] = NEVER;
    end
    foreach (recent[n]) begin
      if (recent[n].done_ps >= fall_ps - 24 * CORE_PS) begin
        cnt_hi[recent[n].link][recent[n].cls]++;
        if (recent[n].cls == P_CNT_GOOD) begin
          store_hi[recent[n].link]++;
          cnt_hi[recent[n].link][P_CNT_SENT]++;
        end
      end
    end
    recent.delete();
    for (int f = 0; f < FLOWS; f++) begin
      flow_en[f] = 1'b0;
      flow_req_ps[f] = fall_ps;
      flow_ack_ps[f] = fall_ps;
      fl_has_last[f] = 1'b0;
      flow_jump[f] = 1'b0;
      exempt_until[f] = 0;
    end
    disabled_lo = 0;
    disabled_hi = 0;
    window_lo = 0;
    window_hi = 0;
    egress_lo = 0;
    egress_hi = 0;
    relearn_lo = 0;
    relearn_hi = 0;
    hold_max_value = 822;
    hold_margin_value = 32;
    set_hold_model();
  endfunction

  function automatic void core_release_model(longint rise_ps);
    core_rise_ps = rise_ps;
    core_discard_until = rise_ps + 560 * CORE_PS;
    count_doubt_until = rise_ps + 24 * CORE_PS;
    for (int k = 0; k < LINKS; k++) acc_ack_ps[k] = rise_ps;
  endfunction

  // Core reset of the given length in core cycles
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    core_reset_model(now_ps());
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_release_model(now_ps());
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    longint      req_ps;
    longint      ack_ps;
    forever begin
      cfg_access(1'b0, REG_STATUS, 32'h0, data, req_ps, ack_ps);
      if (data[0]) break;
      if (req_ps > core_rise_ps + 560 * CORE_PS)
        fail($sformatf("STATUS bit 0 still 0 at %0d core cycles after the core reset ended", ps_to_cycles(req_ps - core_rise_ps)));
      if (data[23:16] != 8'hFF) fail($sformatf("STATUS bits 23:16 read 0x%02h before the unit is ready", data[23:16]));
      if (data[31:24] != 0 || data[7:1] != 0) fail($sformatf("STATUS reads 0x%08h, with unused bits set", data));
    end
    if (data[31:24] != 0 || data[7:1] != 0) fail($sformatf("STATUS reads 0x%08h, with unused bits set", data));
  endtask

  // Power-up: every reset together, links released after the core
  task automatic power_up();
    core_reset_model(0);
    for (int k = 0; k < LINKS; k++) begin
      rst_active[k] = 1'b1;
      rst_fall_edge[k] = 1;
      rst_left[k] = 1 << 30;
    end
    repeat (10) @(posedge cfg_late);
    cfg_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_release_model(now_ps());
    repeat (4) @(posedge core_clk);
    for (int k = 0; k < LINKS; k++) rst_left[k] = 0;
    wait_ready();
  endtask

  task automatic start_traffic(input int lead, input int lag);
    plane_lag = lag;
    set_hold_model();
    traffic_on = 1;
    plane_run[lead] = 1;
    repeat (lag) @(posedge core_clk);
    plane_run[1 - lead] = 1;
  endtask

  // Flow n of the list goes on link pair n mod 4
  task automatic start_pair_traffic(input int flows [$], input int lead, input int lag);
    for (int j = 0; j < 4; j++) begin
      pair_flows[j].delete();
      pair_items[j].delete();
      pair_next[0][j] = 0;
      pair_next[1][j] = 0;
    end
    foreach (flows[n]) pair_flows[n % 4].push_back(flows[n]);
    pair_mode = 1;
    pair_lead = lead;
    pair_lag = lag;
    plane_lag = lag;
    set_hold_model();
    traffic_on = 1;
    plane_run[0] = 1;
    plane_run[1] = 1;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  // Stop the source and let both planes and the unit drain, then wait until
  // the counters are final.
  task automatic quiesce();
    logic [31:0] data;
    int          start = cycle;
    traffic_on = 0;
    ready_mode = R_HIGH;
    while (!(links_idle() && (plane_next[0] >= items.size() || !plane_run[0])
             && (plane_next[1] >= items.size() || !plane_run[1]))) wait_cycles(16);
    forever begin
      reg_read(REG_OCCUPANCY, data);
      if (data[10:0] == 0) break;
      if (cycle - start > 30000) begin
        fail($sformatf("OCCUPANCY still reads %0d parked cells long after traffic stopped", data[10:0]));
        break;
      end
      wait_cycles(64);
    end
    // Every event has happened once the links are quiet, the pipeline is
    // empty and nothing is parked, and a counter shows an event within 16
    // cycles, so 100 quiet cycles stand in for the interface's 2,000.
    while (now_ps() < last_word_ps + 100 * CORE_PS) wait_cycles(16);
  endtask

  // ---------------------------------------------------------------------------
  // End-of-run checks
  // ---------------------------------------------------------------------------

  int expired_lo = 0;
  int expired_hi = 0;
  bit window_loose = 0;
  int no_way_count = 0;
  int delay_min = 0;
  int peak_occupancy = 0;
  bit all_partitions = 0;
  bit partition_reads [P_COUNTERS];
  logic [LINKS-1:0] partition_mask = '1;
  logic [LINKS-1:0] framing_mask = '0;
  bit full_zero = 0;
  bit expect_full = 0;
  int full_counted = 0;
  bit report_peak = 0;
  bit report_losses = 0;
  string phase_name = "";

  function automatic longint certain_ps(record_t r);
    longint t = NEVER;
    for (int p = 0; p < 2; p++)
      if (r.copy[p] == C_CERTAIN && r.copy_ps[p] < t) t = r.copy_ps[p];
    return t;
  endfunction

  // Stale relearn. A flow turns stale once more than HOLD_MAX has passed
  // since its first rejection, as the merge core times it, and a header that
  // is released or parked resets the clock. A duplicate is a rejection only
  // when it lies more than 1,024 sequences behind E. It may be one once a
  // first copy 1,024 or more ahead of it has come, and surely is once such a
  // cell has left. The flow may relearn at the next first copy after such a
  // duplicate, and cells before that one whose first copy comes later may
  // then be dropped. Of two sure duplicates one is surely not the marker. A
  // sequence jump starts a segment of its own.
  function automatic void find_stale(ref bit skip [int]);
    int      cells [FLOWS][$];
    int      segment [$];
    int      order [$];
    int      released [$];
    int      dup_cells [$];
    int      unwrapped [int];
    longint  maybe [$];
    longint  sure [$];
    record_t r;
    record_t next;
    longint  t;
    longint  r1;
    longint  r2;
    int      ahead;
    int      passed;
    int      a;
    int      b;
    int      prev;
    int      hold;
    int      d;
    int      e;
    for (int i = 0; i < items.size(); i++) begin
      if (!items[i].is_cell || items[i].stray || owner[i] != i || records[i].epoch != epoch || records[i].first_ps == NEVER) continue;
      cells[items[i].flow].push_back(i);
    end
    for (int f = 0; f < FLOWS; f++) begin
      for (int side = 0; side < 2; side++) begin
        segment.delete();
        foreach (cells[f][m])
          if (int'(flow_jumped_ps[f] != 0 && records[cells[f][m]].first_ps >= flow_jumped_ps[f]) == side) segment.push_back(cells[f][m]);
        if (segment.size() < 2) continue;

        // sequences in a line, from the first copies in order
        order = segment;
        order.sort() with (records[item].first_ps);
        unwrapped.delete();
        unwrapped[order[0]] = 0;
        for (int n = 1; n < order.size(); n++)
          unwrapped[order[n]] = unwrapped[order[n - 1]] + int'(signed'(16'(items[order[n]].seq - items[order[n - 1]].seq)));

        // duplicates far behind E
        released.delete();
        dup_cells.delete();
        foreach (order[m]) begin
          r = records[order[m]];
          if (r.released_epoch == epoch) released.push_back(order[m]);
          if (r.copy[0] != C_NONE && r.copy[1] != C_NONE) dup_cells.push_back(order[m]);
        end
        released.sort() with (records[item].release_cycle);
        dup_cells.sort() with (records[item].copy_ps[0] > records[item].copy_ps[1] ? records[item].copy_ps[0] : records[item].copy_ps[1]);
        maybe.delete();
        sure.delete();
        ahead = -(1 << 30);
        passed = -(1 << 30);
        a = 0;
        b = 0;
        foreach (dup_cells[m]) begin
          r = records[dup_cells[m]];
          t = r.copy_ps[0] > r.copy_ps[1] ? r.copy_ps[0] : r.copy_ps[1];
          while (a < order.size() && records[order[a]].first_ps < t + 24 * CORE_PS) begin
            if (unwrapped[order[a]] > ahead) ahead = unwrapped[order[a]];
            a++;
          end
          while (b < released.size() && int'(records[released[b]].release_cycle) < ps_to_cycles(t)) begin
            if (unwrapped[released[b]] > passed) passed = unwrapped[released[b]];
            b++;
          end
          if (ahead - unwrapped[dup_cells[m]] >= 1024) maybe.push_back(t);
          if (passed - unwrapped[dup_cells[m]] >= 1024) sure.push_back(t);
        end
        if (maybe.size() == 0) continue;

        // relearns at first copies
        d = 0;
        e = 0;
        for (int n = 1; n < order.size(); n++) begin
          prev = order[n - 1];
          next = records[order[n]];
          while (d < maybe.size() && maybe[d] <= records[prev].first_ps) d++;
          while (e < sure.size() && sure[e] <= records[prev].first_ps) e++;
          r1 = (d < maybe.size() && maybe[d] < next.first_ps) ? maybe[d] : NEVER;
          r2 = (e + 1 < sure.size() && sure[e + 1] < next.first_ps) ? sure[e + 1] : NEVER;
          hold = int'(next.hold_max);
          if (r1 == NEVER || longint'(next.first_ps) - r1 <= longint'(hold - stale_spread) * CORE_PS) continue;
          relearn_hi++;
          if (r2 != NEVER && longint'(next.first_ps) - r2 > longint'(hold + stale_spread) * CORE_PS) relearn_lo++;
          foreach (segment[m])
            if (segment[m] < order[n] && records[segment[m]].first_ps > next.first_ps) skip[segment[m]] = 1;
        end
      end
    end
  endfunction

  // Every cell with a good copy that reached the merge logic in time must
  // have left. A copy is in time when it came no later than the hold time
  // after the first copy of a later cell of its flow.
  function automatic void check_delivery();
    longint  later [FLOWS];
    int      learned [FLOWS];
    bit      stale_skip [int];
    record_t r;
    item_t   item;
    longint  lateness;
    bit      must;
    int      lost = 0;
    int      cells = 0;
    int      required = 0;
    string   missing [$];
    for (int f = 0; f < FLOWS; f++) begin
      later[f] = NEVER;
      learned[f] = -1;
    end
    for (int i = 0; i < items.size(); i++)
      if (items[i].is_cell && !items[i].stray && records[i].epoch == epoch && records[i].released_epoch == epoch && learned[items[i].flow] < 0)
        learned[items[i].flow] = i;
    find_stale(stale_skip);
    for (int i = items.size() - 1; i >= 0; i--) begin
      item = items[i];
      if (!item.is_cell || item.stray || owner[i] != i) continue;
      r = records[i];
      if (r.epoch != epoch) break;
      r.later_ps = later[item.flow];
      records[i] = r;
      must = !item.exempt && r.en_certain && (r.copy[0] == C_CERTAIN || r.copy[1] == C_CERTAIN);
      if (must && later[item.flow] != NEVER) begin
        lateness = certain_ps(r) - later[item.flow];
        if (lateness > longint'(int'(r.hold_floor) - 16) * CORE_PS) must = 0;
      end

      // A copy that races the deadline may expire its gap and still leave,
      // found by the search, so such a gap may count without a missing cell.
      if (r.released_epoch == epoch && later[item.flow] != NEVER
          && longint'(r.first_ps) - later[item.flow] > longint'(int'(r.hold_floor) - 16) * CORE_PS)
        expired_hi++;

      if (stale_skip.exists(i)) must = 0;

      // cells ahead of the one the flow learned first may be dropped, if they came no earlier
      if (must && learned[item.flow] >= 0 && i < learned[item.flow]) begin
        must = 0;
        if (certain_ps(r) + 64 * CORE_PS < records[learned[item.flow]].first_ps)
          fail($sformatf("flow %0d learned sequence %0d although sequence %0d came %0d cycles earlier", item.flow,
                         items[learned[item.flow]].seq, item.seq, ps_to_cycles(records[learned[item.flow]].first_ps - certain_ps(r))));
      end
      cells++;
      if (must) required++;
      if (must && r.released_epoch != epoch) begin
        lost++;
        if (lost <= 4)
          missing.push_back($sformatf("flow %0d sequence %0d never left; copies A %0d B %0d, first good copy at cycle %0d",
                                      item.flow, item.seq, r.copy[0], r.copy[1], ps_to_cycles(certain_ps(r))));
      end
      if (r.first_ps < later[item.flow]) later[item.flow] = r.first_ps;
    end
    if (report_losses) $display("FIGURE %scells_lost %0d", figure_prefix(), lost);
    foreach (missing[n]) fail(missing[n]);
    if (lost > 4) fail($sformatf("%0d cells in all never left", lost));
    $display("cells generated %0d, required at the egress %0d, left %0d", cells, required, egress_lo);
  endfunction

  // Each run of missing sequences followed by a released one is one expired
  // gap, and its release comes one hold time after the gap opened.
  function automatic void check_gaps();
    int      run_len [FLOWS];
    bit      run_clean [FLOWS];
    int      run_last [FLOWS];
    bit      seen [FLOWS];
    record_t r;
    record_t gap;
    item_t   item;
    int      f;
    int      open_cycle;
    for (int n = 0; n < FLOWS; n++) begin
      run_len[n] = 0;
      run_clean[n] = 1;
      seen[n] = 0;
    end
    for (int i = 0; i < items.size(); i++) begin
      item = items[i];
      r = records[i];
      if (!item.is_cell || item.stray || r.epoch != epoch || owner[i] != i) continue;
      f = item.flow;
      if (r.released_epoch == epoch) begin
        if (seen[f] && run_len[f] > 0) begin
          if (run_clean[f]) begin
            expired_lo++;
            expired_hi++;
            gap = records[run_last[f]];
            open_cycle = ps_to_cycles(gap.later_ps);
            if (gap.timed && r.release_cycle < open_cycle + int'(gap.hold_floor))
              fail($sformatf("flow %0d sequence %0d left at cycle %0d, before the hold time (at least %0d) of the gap opened at cycle %0d",
                             f, item.seq, r.release_cycle, gap.hold_floor, open_cycle));
            if (gap.timed && r.release_cycle > open_cycle + int'(gap.hold_ceiling) + 150 + run_len[f])
              fail($sformatf("flow %0d sequence %0d left at cycle %0d, after the hold time (at most %0d) of the gap opened at cycle %0d",
                             f, item.seq, r.release_cycle, gap.hold_ceiling, open_cycle));
          end else begin
            expired_hi++;
          end
        end
        seen[f] = 1;
        run_len[f] = 0;
        run_clean[f] = 1;
      end else if (seen[f]) begin
        run_len[f]++;
        run_last[f] = i;
        if (item.exempt || r.copy != 0) run_clean[f] = 0;
      end
    end
  endfunction

  task automatic check_range(input string what, input int value, input int low, input int high);
    if (value < low || value > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", what, value, low, high));
  endtask

  // Reads the registers of one partition that the run selects, CNT_SENT aside
  task automatic check_partition(input int k);
    logic [31:0] data;
    string       name = $sformatf("partition %0d ", k);
    int          good = 0;
    int          full = 0;
    if (partition_reads[P_LINK_STATUS]) begin
      read_partition(k, P_LINK_STATUS, data);
      if (data != {30'b0, !lk_up[k], lk_up[k]})
        fail($sformatf("%sLINK_STATUS reads 0x%08h with the link %s", name, data, lk_up[k] ? "up" : "down"));
    end
    if (partition_reads[P_LINK_CONFIG]) begin
      read_partition(k, P_LINK_CONFIG, data);
      if (data != {31'b0, acc_now[k]}) fail($sformatf("%sLINK_CONFIG reads 0x%08h", name, data));
    end
    for (int c = P_CNT_GOOD; c < P_CNT_SENT; c++) begin
      if (!partition_reads[c]) continue;
      read_partition(k, c, data);
      if (c == P_CNT_GOOD) good = data;
      if (c == P_CNT_FULL) begin
        full = data;
        full_counted += data;
      end
      check_range($sformatf("%scounter %0d", name, c), data, cnt_lo[k][c], cnt_hi[k][c]);
    end
    if (partition_reads[P_CNT_GOOD] && partition_reads[P_CNT_FULL])
      check_range({name, "CNT_GOOD + CNT_FULL"}, good + full, store_lo[k], store_hi[k]);
  endtask

  task automatic check_counters(input bit every_partition);
    logic [31:0] v [9];
    logic [31:0] data;
    int          sent = 0;
    for (int n = 0; n < 9; n++) reg_read(REG_CNT_DISABLED + 12'(n), v[n]);
    peak_occupancy = v[8][26:16];
    check_range("CNT_EGRESS", v[6], egress_lo, egress_hi);
    check_range("CNT_DISABLED", v[0], disabled_lo, disabled_hi);
    if (!window_loose) check_range("CNT_WINDOW", v[1], window_lo, window_hi);
    check_range("CNT_NO_WAY", v[3], no_way_count, no_way_count);
    check_range("CNT_EXPIRED", v[4], expired_lo, expired_hi);
    check_range("CNT_RELEARN", v[5], relearn_lo, relearn_hi);
    check_range("CNT_DELAY", v[7], delay_min, v[2]);
    check_range("OCCUPANCY bits 10:0", v[8][10:0], 0, 0);
    if (v[8][31:27] != 0 || v[8][15:11] != 0) fail($sformatf("OCCUPANCY reads 0x%08h, with unused bits set", v[8]));
    for (int k = 0; k < LINKS; k++) begin
      if (every_partition && partition_mask[k]) begin
        check_partition(k);
      end else if (framing_mask[k]) begin
        read_partition(k, P_CNT_FRAMING, data);
        check_range($sformatf("partition %0d counter %0d", k, P_CNT_FRAMING), data, cnt_lo[k][P_CNT_FRAMING], cnt_hi[k][P_CNT_FRAMING]);
      end
      read_partition(k, P_CNT_SENT, data);
      check_range($sformatf("partition %0d CNT_SENT", k), data, cnt_lo[k][P_CNT_SENT], cnt_hi[k][P_CNT_SENT]);
      sent += data;
    end
    if (sent != v[6] + v[0] + v[1] + v[2] + v[3])
      fail($sformatf("partitions sent %0d cells, but egress %0d, disabled %0d, window %0d, duplicate %0d and no-way %0d add to %0d",
                     sent, v[6], v[0], v[1], v[2], v[3], v[6] + v[0] + v[1] + v[2] + v[3]));
  endtask

  function automatic string figure_prefix();
    return phase_name == "" ? "" : {phase_name, "_"};
  endfunction

  // Counters that show where cells were dropped, read once they are final
  task automatic report_drops();
    logic [31:0] data;
    int          full = 0;
    for (int k = 0; k < LINKS; k++) begin
      read_partition(k, P_CNT_FULL, data);
      full += data;
    end
    $display("FIGURE %scnt_full %0d", figure_prefix(), full);
    reg_read(REG_CNT_NO_WAY, data);
    $display("FIGURE %scnt_no_way %0d", figure_prefix(), data);
    reg_read(REG_CNT_WINDOW, data);
    $display("FIGURE %scnt_window %0d", figure_prefix(), data);
    reg_read(REG_CNT_EXPIRED, data);
    $display("FIGURE %scnt_expired %0d", figure_prefix(), data);
    reg_read(REG_OCCUPANCY, data);
    $display("FIGURE %speak_occupancy %0d", figure_prefix(), data[26:16]);
  endtask

  task automatic finish_checks(input bit every_partition);
    quiesce();
    if (report_losses) report_drops();
    check_delivery();
    check_gaps();
    check_counters(every_partition);
  endtask

  // ---------------------------------------------------------------------------
  // Setup
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] name_hash(string text);
    logic [63:0] h = 64'hCBF29CE484222325;
    for (int n = 0; n < text.len(); n++) h = (h ^ 64'(text[n])) * 64'h100000001B3;
    return h;
  endfunction

  task automatic setup();
    rng = new(name_hash(test_name) ^ (64'(seed) << 17));
    salt = rng.next();
    for (int k = 0; k < LINKS; k++) begin
      lk_up[k] = 1'b1;
      lk_edge[k] = 0;
      ld_item[k] = -1;
      ld_idle[k] = 0;
      ld_wait[k] = 0;
      ld_start_edge[k] = 0;
      ld_abort[k] = 0;
      ld_alternate[k] = 0;
      ld_odd[k] = 0;
      ld_burst[k] = 0;
      rst_trigger_edge[k] = 0;
      rst_request[k] = 0;
      rst_rise_edge[k] = 0;
      up_fall_ps[k] = 0;
      up_rise_ps[k] = 0;
      flush_lookback[k] = 64 * CORE_PS;
      acc_now[k] = 1'b1;
      acc_prev[k] = 1'b1;
      acc_req_ps[k] = 0;
      acc_ack_ps[k] = 0;
      fr_state[k] = S_CLOSED;
      fr_item[k] = -1;
      fr_doubt[k] = 0;
      fr_state_doubt[k] = 0;
      fr_orphan[k] = 0;
      fr_orphan_gap[k] = 0;
    end
    foreach (partition_reads[c]) partition_reads[c] = 0;
    partition_mask = '1;
    framing_mask = '0;
    for (int p = 0; p < 2; p++) begin
      plane_run[p] = 0;
      plane_next[p] = 0;
      error_per_mille[p] = 0;
      for (int f = 0; f < FLOWS; f++) begin
        lose_pending[p][f] = 0;
        lose_stretch_until[p][f] = 0;
      end
    end
    for (int f = 0; f < FLOWS; f++) begin
      next_seq[f] = rng.range(0, 65535);
      flow_en[f] = 1'b0;
      flow_jumped_ps[f] = 0;
      flow_reject_ps[f] = NEVER;
    end
    power_up();
  endtask

  // ---------------------------------------------------------------------------
  // Helpers of the runs
  // ---------------------------------------------------------------------------

  task automatic write_link_config(input int k, input logic [31:0] value);
    logic [31:0] rdata;
    longint      req_ps;
    longint      ack_ps;
    acc_prev[k] = acc_now[k];
    acc_now[k] = value[0];
    acc_req_ps[k] = now_ps();
    acc_ack_ps[k] = NEVER;
    cfg_access(1'b1, partition_addr(k, P_LINK_CONFIG), value, rdata, req_ps, ack_ps);
    acc_ack_ps[k] = ack_ps;
  endtask

  // An access cut short by a cfg reset of the given length after some cycles
  task automatic cfg_access_cut(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                                input int cut_after, input int reset_cycles);
    while (cfg_busy) @(posedge cfg_late);
    cfg_busy = 1;
    cfg_go_we = we;
    cfg_go_addr = addr;
    cfg_go_wdata = wdata;
    cfg_go_cut = cut_after;
    cfg_go_reset = reset_cycles;
    cfg_go = 1;
    wait (!cfg_go);
    cfg_busy = 0;
  endtask

  task automatic cfg_reset(input int cycles);
    while (cfg_busy) @(posedge cfg_late);
    @(posedge cfg_late);
    cfg_rst_n <= 1'b0;
    repeat (cycles) @(posedge cfg_late);
    cfg_rst_n <= 1'b1;
  endtask

  function automatic void inject_burst(int f, int count);
    item_t item;
    for (int n = 0; n < count; n++) begin
      item = '0;
      item.is_cell = 1'b1;
      item.flow = 10'(f);
      item.seq = 16'(next_seq[f]);
      next_seq[f] = (next_seq[f] + 1) & 'hFFFF;
      inject.push_back(item);
      inject_data.push_back(make_cell(16'(f), item.seq, salt));
    end
  endfunction

  function automatic void inject_cell(int f, int seq, int kind_a, int kind_b);
    item_t item;
    item = '0;
    item.is_cell = 1'b1;
    item.flow = 10'(f);
    item.seq = 16'(seq & 'hFFFF);
    item.kind[0] = 4'(kind_a);
    item.kind[1] = 4'(kind_b);
    inject.push_back(item);
    inject_data.push_back(make_cell(16'(f), item.seq, salt));
  endfunction

  function automatic void inject_idle(int cycles);
    item_t item;
    item = '0;
    item.idle_len = 16'(cycles);
    inject.push_back(item);
    inject_data.push_back('0);
  endfunction

  // Flow f's sequences e and e + 1 swapped on plane A with B's copy of
  // e + 1 behind, then e + 2 after a gap, a cut-through of flow g on A
  // alone, and e + 3
  function automatic void inject_reorder(int f, int g, int gap);
    int e = next_seq[f];
    inject_cell(f, e + 1, K_GOOD, K_LOST);
    inject_cell(f, e, K_GOOD, K_GOOD);
    inject_cell(f, e + 1, K_LOST, K_GOOD);
    if (gap > 0) inject_idle(gap);
    inject_cell(f, e + 2, K_GOOD, K_GOOD);
    inject_cell(g, next_seq[g], K_GOOD, K_LOST);
    inject_cell(f, e + 3, K_GOOD, K_GOOD);
    next_seq[f] = (e + 4) & 'hFFFF;
    next_seq[g] = (next_seq[g] + 1) & 'hFFFF;
  endfunction

  // Plane A's e + 2 and e + 1 of a learnt flow f swapped (two links) ahead
  // of B's copy of e, which fills the gap at E and must start the drain of
  // both parked copies
  function automatic void inject_swapped_park(int f);
    int e = next_seq[f];
    inject_cell(f, e + 2, K_GOOD, K_LOST);
    inject_cell(f, e + 1, K_GOOD, K_LOST);
    inject_cell(f, e, K_LOST, K_GOOD);
    inject_cell(f, e + 3, K_GOOD, K_GOOD);
    next_seq[f] = (e + 4) & 'hFFFF;
  endfunction

  // Flow hash of the park placement: F[7:0] bit-reversed, with F[9:8]
  // exclusive-ORed into its two top bits
  function automatic int park_hash(int f);
    logic [7:0] h;
    for (int i = 0; i < 8; i++) h[i] = f[7 - i];
    h[7:6] = h[7:6] ^ 2'(f >> 8);
    return int'(h);
  endfunction

  // Port time of the latest cell of flow f that a link has taken
  function automatic longint last_sent_ps(int f);
    for (int i = items.size() - 1; i >= 0; i--)
      if (items[i].is_cell && items[i].flow == f) return records[i].gen_ps;
    return NEVER;
  endfunction

  function automatic void remove_flow(int f);
    foreach (traffic_flows[n]) begin
      if (traffic_flows[n] == f) begin
        traffic_flows.delete(n);
        return;
      end
    end
  endfunction

  // Pause one plane so that the other leads by the given number of cycles more
  task automatic shift_planes(input int lagging, input int cycles);
    plane_run[lagging] = 0;
    wait_cycles(cycles);
    plane_run[lagging] = 1;
  endtask

  task automatic check_full_zero();
    logic [31:0] data;
    for (int k = 0; k < LINKS; k++) begin
      read_partition(k, P_CNT_FULL, data);
      if (data != 0) fail($sformatf("partition %0d dropped %0d good cells with its elastic buffer full", k, data));
    end
  endtask

  function automatic int stored_between(int k, longint from_ps, longint to_ps);
    int count = 0;
    foreach (store_ps[k][n])
      if (store_ps[k][n] > from_ps && store_ps[k][n] <= to_ps) count++;
    return count;
  endfunction

  // Once partition k has dropped a cell during an eg_ready stall its buffer
  // stays full, so every good cell of the link counts in CNT_FULL and none in
  // CNT_GOOD. Cells done within 16 cycles of a read may fall on either side.
  task automatic check_full_count(input int k, input int cycles);
    logic [31:0] full_before;
    logic [31:0] full_after;
    logic [31:0] good_before;
    logic [31:0] good_after;
    longint      before_req_ps;
    longint      before_ack_ps;
    longint      after_req_ps;
    longint      after_ack_ps;
    longint      req_ps;
    longint      ack_ps;
    cfg_access(1'b0, partition_addr(k, P_CNT_FULL), 0, full_before, before_req_ps, before_ack_ps);
    if (full_before == 0) fail($sformatf("partition %0d counted no full drop after a long eg_ready stall at full load", k));
    wait_cycles(16);
    cfg_access(1'b0, partition_addr(k, P_CNT_GOOD), 0, good_before, req_ps, ack_ps);
    wait_cycles(cycles);
    cfg_access(1'b0, partition_addr(k, P_CNT_GOOD), 0, good_after, req_ps, ack_ps);
    cfg_access(1'b0, partition_addr(k, P_CNT_FULL), 0, full_after, after_req_ps, after_ack_ps);
    if (good_after != good_before)
      fail($sformatf("partition %0d CNT_GOOD went from %0d to %0d with its elastic buffer full", k, good_before, good_after));
    check_range($sformatf("partition %0d CNT_FULL increase with its elastic buffer full", k), full_after - full_before,
                stored_between(k, before_ack_ps, after_req_ps - 16 * CORE_PS),
                stored_between(k, before_req_ps - 16 * CORE_PS, after_ack_ps));
  endtask

  // Stop the source and check delivery of this epoch without waiting for
  // the counters
  task automatic mid_checks();
    logic [31:0] data;
    traffic_on = 0;
    while (!(links_idle() && plane_next[0] >= items.size() && plane_next[1] >= items.size())) wait_cycles(16);
    do begin
      wait_cycles(64);
      reg_read(REG_OCCUPANCY, data);
    end while (data[10:0] != 0);
    wait_cycles(64);
    check_delivery();
  endtask

  // Once no gap is left open, every parked cell must leave within the
  // longest search and one release in 16 cycles
  task automatic check_parked_leave(input int cycles);
    logic [31:0] data;
    int          start = cycle;
    forever begin
      reg_read(REG_OCCUPANCY, data);
      if (data[10:0] == 0) break;
      if (cycle - start > cycles) begin
        fail($sformatf("OCCUPANCY still reads %0d parked cells %0d cycles after the check began", data[10:0], cycle - start));
        break;
      end
      wait_cycles(32);
    end
  endtask

  function automatic void set_lag(int lag);
    plane_lag = lag;
    set_hold_model();
  endfunction

  function automatic void flow_range(ref int flows [$], input int first, input int count);
    for (int f = first; f < first + count; f++) flows.push_back(f);
  endfunction

  // Pause one plane until B trails A by the given lag
  task automatic lag_to(input int lag);
    if (lag > plane_lag) shift_planes(1, lag - plane_lag);
    else if (lag < plane_lag) shift_planes(0, plane_lag - lag);
    set_lag(lag);
  endtask

  // Count cells of flow f, one every period cycles, between idle cycles
  task automatic send_slow(input int f, input int count, input int period);
    int first = next_seq[f];
    slow_flow = f;
    slow_period = period;
    slow_last_ps = 0;
    while (((next_seq[f] - first) & 'hFFFF) < count) wait_cycles(1);
    slow_flow = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Full load on both planes with a small delay and occasional single-plane
  // losses, for the throughput figure and the power activity
  task automatic run_workload();
    int flows [$];
    watchdog_cycles = 12000;
    setup();
    flow_range(flows, 0, 32);
    flow_range(flows, 992, 32);
    enable_flows(flows);
    traffic_flows = flows;
    loss_per_mille = 3;
    start_traffic(0, 40);
    wait_cycles(200);
    measure_count = 0;
    measure_on = 1;
    wait_cycles(2000);
    measure_on = 0;
    $display("FIGURE egress_cells_per_1000_cycles %0d", (measure_count * 1000 + 1000) / 2000);
    delay_min = 1;
  endtask

  // 600 ns between the planes at full load, one flow carrying nearly all of
  // it, and one loss on the leading plane
  task automatic run_gap_full_load();
    int     flows [$];
    watchdog_cycles = 14000;
    setup();
    flows = '{5, 100, 600};
    enable_flows(flows);
    main_flow = 5;
    main_per_mille = 880;
    traffic_flows = '{100, 600};
    start_traffic(0, 750);
    wait_cycles(150);
    lose_pending[0][5] = 1;

    // From here the leading plane loses every cell of flow 600. For 750
    // cycles only duplicates of released cells arrive, which must leave the
    // stale clock alone until the trailing plane's first copy comes with d = 0.
    wait_cycles(100);
    lose_stretch_until[0][600] = NEVER;
    wait_cycles(900);
    report_peak = 1;
  endtask

  // Near-zero delay, losses alternating between planes, the lead changing
  // once
  task automatic run_alternating_loss();
    int flows [$];
    watchdog_cycles = 12000;
    setup();
    flow_range(flows, 0, 32);
    flow_range(flows, 64, 16);
    enable_flows(flows);
    traffic_flows = flows;
    loss_per_mille = 60;
    loss_alternate = 1;
    start_traffic(0, 4);
    wait_cycles(300);

    // Swapped sequences on one plane, read and write of one flow's entry at
    // the same edge, and both planes carrying a flow in one cycle: the
    // delay is stepped by one cycle from A 4 ahead to B 4 ahead.
    for (int n = 0; n < 4; n++) begin
      inject_reorder(9, 10, n);
      wait_cycles(60);
    end
    for (int d = 0; d < 8; d++) begin
      shift_planes(0, 1);
      set_lag(d < 4 ? 3 - d : d - 3);
      wait_cycles(60);
    end
    for (int n = 0; n < 4; n++) begin
      inject_reorder(9, 10, n);
      wait_cycles(60);
    end
    wait_cycles(150);

    // Races with a short hold. B leads by about the hold time and both
    // planes lose a cell of flow 7, so B's next copy parks and A's arrives
    // as the gap expires; then A leads and loses a cell whose B copy meets
    // the expiry search. Only flow 7 runs, at 75% load with single idle
    // cycles, and each gap drains before the next. After each race the flow
    // pauses for 60 cycles, so that once the delay passes the hold the
    // trailing plane's duplicates come alone for longer than the hold.
    loss_per_mille = 0;
    main_flow = 7;
    main_per_mille = 1000;
    idle_per_mille = 570;
    idle_max = 1;
    expiry_timing = 0;
    set_hold(24, 32);
    shift_planes(0, 16);
    for (int d = 20; d <= 32; d += 4) begin
      set_lag(d);
      lose_pending[0][7] = 1;
      lose_pending[1][7] = 1;
      wait_cycles(120);
      idle_per_mille = 1000;
      wait_cycles(60);
      idle_per_mille = 570;
      shift_planes(0, 4);
    end

    // The lead changes under the same hold, so the new leading plane's
    // first copies come after 36 cycles of duplicates
    shift_planes(1, 36 + 20);
    wait_cycles(60);
    for (int d = 20; d <= 32; d += 4) begin
      set_lag(d);
      lose_pending[0][7] = 1;
      wait_cycles(120);
      idle_per_mille = 1000;
      wait_cycles(60);
      idle_per_mille = 570;
      shift_planes(1, 4);
    end

    // A very short hold with parks on many flows, so that the engine meets
    // copies whose park is still being written. A pauses first while B
    // catches up to 2 cycles behind.
    shift_planes(0, 34);
    set_lag(2);
    wait_cycles(60);
    set_hold(16, 32);
    main_per_mille = 300;
    idle_per_mille = 0;
    idle_max = 4;
    loss_per_mille = 120;
    repeat (8) begin
      lose_pending[0][7] = 1;
      lose_pending[1][7] = 1;
      wait_cycles(60);
    end
    delay_min = 1;
  endtask

  // A slow flow with 250 cycles between the planes, marker aliasing on a
  // fast flow, and a long eg_ready stall while a gap is open
  task automatic run_slow_flow();
    int     flows [$];
    longint from_ps;
    int     first;
    watchdog_cycles = 16000;
    setup();
    flow_range(flows, 256, 16);
    flows.push_back(300);
    flows.push_back(301);
    flow_range(flows, 320, 40);
    enable_flows(flows);
    slow_flow = 300;
    slow_period = 100;
    flow_range(traffic_flows, 256, 16);

    // Flow 301 starts slowly, so that its first cell is learned and cut
    // through in order and becomes its marker, and B loses that cell. At 84%
    // of full load the flow then arrives out of order across the links and
    // is drained by the engine, which sets no marker. Before sequence
    // first + 1,024 it comes once in 16 cycles, so that this cell cuts
    // through and must give the pending marker its time. B then loses a stretch, so no later marker
    // measures, and a wrong delay would show in the hold of a gap after it.
    first = next_seq[301];
    main_flow = 301;
    main_per_mille = 60;
    lose_pending[1][301] = 1;
    start_traffic(0, 250);
    while (((next_seq[301] - first) & 'hFFFF) < 4) wait_cycles(4);
    main_per_mille = 900;
    while (((next_seq[301] - first) & 'hFFFF) < 1000) wait_cycles(8);
    main_flow = -1;
    slow_flow = 301;
    slow_period = 16;
    while (((next_seq[301] - first) & 'hFFFF) < 1025) wait_cycles(4);
    lose_from[1] = (first + 1025) & 'hFFFF;
    lose_to[1] = (first + 1500) & 'hFFFF;
    lose_flow[1] = 301;
    slow_flow = 300;
    slow_period = 100;
    main_flow = 301;
    while (((next_seq[301] - first) & 'hFFFF) < 1300) wait_cycles(8);
    hold_ceiling = plane_lag + 8 + hold_margin_value;
    lose_pending[0][301] = 1;
    lose_pending[1][301] = 1;
    while (lose_pending[0][301] != 0) wait_cycles(1);
    set_hold_model();
    wait_cycles(400);
    lose_pending[0][301] = 1;
    wait_cycles(400);

    // light load, then a loss of the slow flow on the leading plane
    main_flow = -1;
    traffic_flows.delete();
    idle_per_mille = 1000;
    idle_max = 4;
    wait_cycles(400);
    lose_pending[0][300] = 1;
    while (lose_pending[0][300] != 0) wait_cycles(1);
    from_ps = slow_last_ps;
    while (slow_last_ps == from_ps) wait_cycles(1);
    wait_cycles(40);

    // One first cell from each of 40 new flows cuts through in any order and
    // fills the egress FIFO, so that the time base stops. The trailing
    // plane's copy of the lost cell then waits in its partition.
    expiry_timing = 0;
    for (int f = 320; f < 360; f++) inject_burst(f, 1);
    ready_mode = R_LOW;
    wait_cycles(500);
    ready_mode = R_HIGH;
    wait_cycles(300);
    delay_min = 2;
    full_zero = 1;
  endtask

  // Errors in alternate cells of the leading plane, error bursts on the
  // other, framing errors and idle words inside cells
  task automatic run_crc_errors();
    int          flows [$];
    logic [1023:0] golden [24];
    item_t       item;
    int          f;
    watchdog_cycles = 16000;
    setup();
    $readmemh("tests/cases/cells_golden.txt", golden);
    for (int n = 0; n < 6; n++) begin
      if (make_cell(golden[4*n][15:0], golden[4*n+1][15:0], golden[4*n+2][31:0]) != golden[4*n+3])
        fail($sformatf("golden cell %0d differs from the bench's cell generator", n));
      if (!cell_good(golden[4*n+3])) fail($sformatf("golden cell %0d fails the bench's CRC check", n));
      f = int'(golden[4*n][9:0]);
      item = '0;
      item.is_cell = 1'b1;
      item.flow = 10'(f);
      item.seq = golden[4*n+1][15:0];
      inject.push_back(item);
      inject_data.push_back(golden[4*n+3]);
      next_seq[f] = (int'(item.seq) + 1) & 'hFFFF;
      flows.push_back(f);
    end
    flow_range(flows, 32, 32);
    enable_flows(flows);
    traffic_flows = flows;
    for (int k = 0; k < 4; k++) ld_alternate[k] = 1;
    error_per_mille[1] = 30;
    short_per_mille = 15;
    orphan_per_mille = 15;
    gap_per_mille = 100;
    junk_idle = 1;
    start_traffic(0, 8);
    repeat (9) begin
      wait_cycles(150);
      ld_burst[4 + rng.range(0, 3)] = rng.range(3, 8);
    end
    delay_min = 1;
    all_partitions = 1;
    partition_mask = 8'b0001_0001;
    framing_mask = '1;
    foreach (partition_reads[c])
      partition_reads[c] = c == P_CNT_GOOD || c == P_CNT_HDR_CRC || c == P_CNT_FLOW_ID || c == P_CNT_CRC32 || c == P_CNT_FRAMING;
  endtask

  // Link down with cells buffered, an access meeting a link going down,
  // and each link reset alone in mid-traffic
  task automatic run_link_events();
    int          flows [$];
    logic [31:0] data;
    watchdog_cycles = 16000;
    setup();
    flow_range(flows, 0, 32);
    flow_range(flows, 480, 16);
    enable_flows(flows);
    traffic_flows = flows;
    idle_per_mille = 286;
    start_traffic(0, 20);
    wait_cycles(300);
    read_partition(2, P_CNT_GOOD, data);
    if (data == 0) fail("partition 2 counted no good cell in mid-traffic");

    // cells buffered in partition 1 when its link goes down
    idle_per_mille = 850;
    expiry_timing = 0;
    ready_mode = R_LOW;
    wait_cycles(100);
    flush_lookback[1] = 300 * CORE_PS;
    set_link_up(1, 0);
    wait_cycles(40);
    ready_mode = R_HIGH;
    idle_per_mille = 286;
    wait_cycles(60);
    reg_read(REG_STATUS, data);
    if (data[9] || data[17]) fail($sformatf("STATUS reads 0x%08h with link 1 down", data));
    read_partition(1, P_LINK_STATUS, data);
    if (data != 32'h2) fail($sformatf("partition 1 LINK_STATUS reads 0x%08h with its link down", data));
    read_partition(1, P_CNT_GOOD, data);
    if (data == 0) fail("partition 1 lost its CNT_GOOD through the flush");
    wait_cycles(200);
    set_link_up(1, 1);
    wait_cycles(100);
    expiry_timing = 1;

    // an access to partition 6 while its link goes down
    fork
      read_partition(6, P_CNT_GOOD, data);
      begin
        @(posedge cfg_late);
        @(posedge cfg_late);
        set_link_up(6, 0);
      end
    join
    if (data == 0) fail("partition 6 answered 0 for CNT_GOOD while its link went down");
    wait_cycles(150);
    set_link_up(6, 1);
    wait_cycles(100);

    // link 2 comes up and drops again before the flush of its start has ended
    set_link_up(2, 0);
    wait_cycles(40);
    set_link_up(2, 1);
    wait_cycles(5);
    set_link_up(2, 0);
    wait_cycles(40);
    reg_read(REG_STATUS, data);
    if (data[10] || data[18]) fail($sformatf("STATUS reads 0x%08h after link 2 dropped during its start", data));
    read_partition(2, P_LINK_STATUS, data);
    if (data != 32'h2) fail($sformatf("partition 2 LINK_STATUS reads 0x%08h after its link dropped during its start", data));
    set_link_up(2, 1);
    wait_cycles(40);
    reg_read(REG_STATUS, data);
    if (!data[10] || !data[18]) fail($sformatf("STATUS reads 0x%08h with link 2 up again", data));
    read_partition(2, P_LINK_STATUS, data);
    if (data != 32'h1) fail($sformatf("partition 2 LINK_STATUS reads 0x%08h with its link up again", data));

    // each link reset alone; even links start a cell at the first edge that takes words
    for (int k = 0; k < LINKS; k++) begin
      if (k % 2 == 0) ld_start_edge[k] = 1 << 30;
      link_reset(k, 8, 0);
      if (k % 2 == 0) begin
        ld_abort[k] = 1;
        ld_start_edge[k] = rst_rise_edge[k] + 4;
      end
      wait_cycles(60);
    end
    wait_cycles(150);
    delay_min = 1;
    all_partitions = 1;
    partition_mask = 8'b0100_0011;
    foreach (partition_reads[c]) partition_reads[c] = c == P_LINK_STATUS || c == P_CNT_GOOD || c == P_CNT_FRAMING;
  endtask

  // Core reset alone in mid-traffic with an access open and a partition
  // whose link is down, then the same flows again with no loss
  task automatic run_core_reset();
    int          flows [$];
    logic [31:0] data;
    watchdog_cycles = 14000;
    setup();
    flow_range(flows, 0, 32);
    flow_range(flows, 600, 32);
    enable_flows(flows);
    set_hold(900, 40);
    write_link_config(5, 32'h0);
    traffic_flows = flows;
    loss_per_mille = 20;
    start_traffic(0, 100);
    wait_cycles(400);
    set_link_up(3, 0);
    wait_cycles(100);

    fork
      begin
        reg_read(REG_ID, data);
        if (data != ID_VALUE) fail($sformatf("ID read across a core reset returned 0x%08h", data));
      end
      begin
        repeat (2) @(posedge cfg_late);
        core_reset(16);
      end
    join
    cfg_skip_edge = 1;
    expect_reg(REG_HOLD_MAX, 822, "HOLD_MAX just after the core reset");

    // a partition read waiting for the init pass, abandoned by a cfg reset
    cfg_access_cut(1'b0, partition_addr(5, P_CNT_GOOD), 0, 4, 8);
    cfg_skip_edge = 1;
    wait_ready();
    expect_reg(REG_HOLD_MARGIN, 32, "HOLD_MARGIN after the core reset");
    expect_reg(REG_FLOW_ENABLE, 0, "FLOW_ENABLE0 after the core reset");
    expect_reg(REG_CNT_EGRESS, 0, "CNT_EGRESS after the core reset");
    expect_reg(REG_OCCUPANCY, 0, "OCCUPANCY after the core reset");
    expect_reg(partition_addr(3, P_CNT_GOOD), 0, "CNT_GOOD of partition 3, link down through the core reset");
    expect_reg(partition_addr(3, P_CNT_SENT), 0, "CNT_SENT of partition 3, link down through the core reset");
    expect_reg(partition_addr(3, P_LINK_STATUS), 2, "LINK_STATUS of partition 3, link down");
    expect_reg(partition_addr(5, P_LINK_CONFIG), 1, "LINK_CONFIG of partition 5 after the core reset");

    enable_flows(flows);
    set_link_up(3, 1);
    wait_cycles(500);
    delay_min = 1;
  endtask

  // Register map, cfg reset during an access, accesses meeting on one
  // register, and flow enables during traffic
  task automatic run_cfg_access();
    int          flows [$];
    int          more [$];
    logic [31:0] data;
    logic [31:0] rdata;
    longint      req_ps;
    longint      ack_ps;
    int          low;
    int          high;
    logic [11:0] unused [8] = '{12'h004, 12'h00F, 12'h019, 12'h01F, 12'h040, 12'h7FF, 12'hA00, 12'hFFF};
    watchdog_cycles = 16000;
    setup();

    // register map
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_HOLD_MAX, 822, "HOLD_MAX at reset");
    expect_reg(REG_HOLD_MARGIN, 32, "HOLD_MARGIN at reset");
    reg_read(REG_STATUS, data);
    if (data != 32'h00FF_FF01) fail($sformatf("STATUS reads 0x%08h with every link up", data));
    reg_write(REG_HOLD_MAX, 32'hFFFF_FFFF);
    expect_reg(REG_HOLD_MAX, 32'h0000_0FFF, "HOLD_MAX after writing ones");
    reg_write(REG_HOLD_MARGIN, 32'hFFFF_FFFF);
    expect_reg(REG_HOLD_MARGIN, 32'h0000_03FF, "HOLD_MARGIN after writing ones");
    reg_write(REG_HOLD_MAX, 822);
    reg_write(REG_HOLD_MARGIN, 32);
    reg_write(REG_ID, 0);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_CNT_EGRESS, 32'h1234);
    expect_reg(REG_CNT_EGRESS, 0, "CNT_EGRESS after a write");
    reg_write(REG_FLOW_ENABLE + 31, 32'hFFFF_FFFF);
    expect_reg(REG_FLOW_ENABLE + 31, 32'hFFFF_FFFF, "FLOW_ENABLE31");
    reg_write(REG_FLOW_ENABLE + 31, 32'h0);
    foreach (unused[n]) begin
      reg_write(unused[n], 32'hFFFF_FFFF);
      expect_reg(unused[n], 0, "unused address");
    end
    expect_reg(partition_addr(7, 'h0A), 0, "partition 7 register 0x0A");
    expect_reg(partition_addr(0, 'h3F), 0, "partition 0 register 0x3F");
    write_link_config(7, 32'hFFFF_FFFE);
    expect_reg(partition_addr(7, P_LINK_CONFIG), 0, "LINK_CONFIG of partition 7 after writing 0xFFFFFFFE");
    write_link_config(7, 32'hFFFF_FFFF);
    expect_reg(partition_addr(7, P_LINK_CONFIG), 1, "LINK_CONFIG of partition 7 after writing ones");
    write_link_config(7, 32'h1);
    reg_write(partition_addr(7, P_CNT_GOOD), 32'h55);
    expect_reg(partition_addr(7, P_CNT_GOOD), 0, "CNT_GOOD of partition 7 after a write");

    // half the flows enabled, the others counted as disabled
    flow_range(flows, 0, 16);
    enable_flows(flows);
    flow_range(traffic_flows, 0, 32);
    loss_per_mille = 10;
    start_traffic(0, 30);
    wait_cycles(400);

    // counter read while it counts
    low = egress_lo;
    cfg_access(1'b0, REG_CNT_EGRESS, 0, data, req_ps, ack_ps);
    high = egress_hi;
    check_range("CNT_EGRESS read while cells leave", data, low - 16, high);

    // enable during traffic, 1 over 1, and a disable
    flow_range(more, 16, 8);
    enable_flows(more);
    wait_cycles(200);
    write_flow_enable(0, 32'h00FF_FFFF);
    wait_cycles(200);
    write_flow_enable(0, 32'h00FF_F0FF);
    wait_cycles(200);

    // a lower HOLD_MAX while gaps are open
    set_hold(700, 32);
    wait_cycles(200);

    // accept off on one partition during traffic, with gaps untimed from
    // here because the stall below stops the time base
    expiry_timing = 0;
    write_link_config(2, 32'h0);
    wait_cycles(300);
    write_link_config(2, 32'h1);
    wait_cycles(100);

    // A stall at full load overfills the elastic buffers. 250 cycles bring
    // each link about 58 cells, far more than its own 16 and what the
    // unit's stages hold. From here a good copy may be dropped.
    full_possible = 1;
    ready_mode = R_LOW;
    wait_cycles(250);
    check_full_count(0, 120);
    ready_mode = R_HIGH;
    idle_per_mille = 800;
    wait_cycles(300);
    full_possible = 0;
    expiry_timing = 1;
    idle_per_mille = 0;

    // cfg reset during a write, then an access in its first cycle after
    cfg_access_cut(1'b1, REG_HOLD_MARGIN, 50, 3, 8);
    cfg_skip_edge = 1;
    reg_read(REG_HOLD_MARGIN, data);
    if (data != 32 && data != 50) fail($sformatf("HOLD_MARGIN reads %0d after a write cut by a cfg reset", data));
    if (data == 50) begin
      hold_margin_value = 50;
      set_hold_model();
    end
    cfg_reset(8);
    cfg_skip_edge = 1;
    expect_reg(REG_ID, ID_VALUE, "ID in the first cycle after a cfg reset");
    wait_cycles(400);
    delay_min = 1;
    all_partitions = 1;
    partition_mask = 8'b0000_0101;
    foreach (partition_reads[c]) partition_reads[c] = c == P_LINK_CONFIG || c == P_CNT_GOOD || c == P_CNT_FULL || c == P_CNT_REFUSED;
  endtask

  // Random, alternating and long-low eg_ready at full and reduced load
  task automatic run_egress_ready();
    int flows [$];
    watchdog_cycles = 14000;
    setup();
    flow_range(flows, 0, 32);
    flow_range(flows, 128, 16);
    enable_flows(flows);
    traffic_flows = flows;
    loss_per_mille = 5;
    expiry_timing = 0;
    start_traffic(0, 10);
    ready_mode = R_RANDOM;
    ready_per_mille = 970;
    wait_cycles(600);
    ready_mode = R_ALTERNATE;
    wait_cycles(100);
    ready_mode = R_HIGH;
    wait_cycles(200);

    // Each plane alone carries half the flows, so that both planes cut
    // through in one cycle while the queue is backed up
    for (int f = 0; f < 32; f++) lose_stretch_until[1][f] = NEVER;
    for (int f = 128; f < 144; f++) lose_stretch_until[0][f] = NEVER;
    idle_per_mille = 600;
    ready_mode = R_ALTERNATE;
    wait_cycles(400);
    idle_per_mille = 900;
    ready_mode = R_LOW;
    wait_cycles(150);
    idle_per_mille = 600;
    ready_mode = R_RANDOM;
    ready_per_mille = 500;
    wait_cycles(400);
    foreach (lose_stretch_until[p, f]) lose_stretch_until[p][f] = 0;
    ready_mode = R_HIGH;
    wait_cycles(100);
    check_full_zero();

    // At full load the FIFO fills while eg_ready is low and then takes a
    // cell in single cycles now and then. The partitions stay nearly full
    // for long after, since full load leaves one cycle in 16 to drain them,
    // so from here a good cell may be dropped for a full buffer.
    full_possible = 1;
    idle_per_mille = 0;
    ready_mode = R_LOW;
    wait_cycles(30);
    ready_mode = R_RANDOM;
    ready_per_mille = 150;
    wait_cycles(30);
    ready_mode = R_HIGH;
    wait_cycles(100);

    // A long stall at full load overfills the elastic buffers. Every good
    // cell must then be counted either committed or dropped as full.
    ready_mode = R_LOW;
    wait_cycles(200);
    ready_mode = R_HIGH;
    idle_per_mille = 800;
    wait_cycles(400);
    full_possible = 0;
    delay_min = 1;
    all_partitions = 1;
    foreach (partition_reads[c]) partition_reads[c] = c == P_CNT_GOOD || c == P_CNT_FULL;
    expect_full = 1;
  endtask

  // Random state, then every reset at its minimum length together and
  // alone, swept over one register access and one cell's crossing
  task automatic run_reset_min();
    int          flows [$];
    logic [31:0] data;
    logic [31:0] rdata;
    longint      req_ps;
    longint      ack_ps;
    int          k;
    int          start_edge;
    watchdog_cycles = 40000;
    setup();

    // random start state through the ports
    checks_off = 1;
    flow_range(flows, 0, 64);
    traffic_flows = flows;
    error_per_mille[0] = 50;
    error_per_mille[1] = 50;
    short_per_mille = 20;
    orphan_per_mille = 20;
    gap_per_mille = 200;
    junk_idle = 1;
    loss_per_mille = 50;
    start_traffic(rng.range(0, 1), rng.range(0, 200));
    repeat (4) begin
      ready_mode = rng.range(0, 3);
      ready_per_mille = rng.range(300, 1000);
      write_flow_enable(rng.range(0, 1), rng.next());
      reg_write(REG_HOLD_MAX, rng.range(1, 2047));
      write_link_config(rng.range(0, 7), rng.next() | 32'h1);
      k = rng.range(0, 7);
      set_link_up(k, 0);
      wait_cycles(rng.range(10, 100));
      set_link_up(k, 1);
      link_reset(rng.range(0, 7), rng.range(8, 20), 0);
    end

    // every reset together at its minimum length
    for (int n = 0; n < LINKS; n++) begin
      rst_request[n] = 8;
      rst_trigger_edge[n] = lk_edge[n] + 2;
    end
    fork
      core_reset(16);
      cfg_reset(8);
    join
    wait_cycles(20);
    checks_off = 0;
    ready_mode = R_HIGH;
    error_per_mille[0] = 0;
    error_per_mille[1] = 0;
    short_per_mille = 0;
    orphan_per_mille = 0;
    loss_per_mille = 10;
    junk_idle = 0;
    wait_ready();
    flows.delete();
    flow_range(flows, 0, 32);
    traffic_flows = flows;
    enable_flows(flows);
    set_lag(plane_lag);

    // cfg reset swept over one register access
    rdata = 32;
    for (int j = 0; j < 12; j++) begin
      cfg_access_cut(1'b1, REG_HOLD_MARGIN, 40 + j, j, 8);
      cfg_skip_edge = 1;
      reg_read(REG_HOLD_MARGIN, data);
      if (data != rdata && data != 40 + j && data != 40 + j - 1)
        fail($sformatf("HOLD_MARGIN reads %0d after a write cut by a cfg reset in cycle %0d", data, j));
      rdata = data;
    end
    reg_write(REG_HOLD_MARGIN, 32);

    // link reset swept over one cell's crossing
    for (int j = 0; j < 16; j++) begin
      k = j % LINKS;
      start_edge = lk_edge[k] + 12;
      ld_start_edge[k] = start_edge;
      link_reset(k, 8, start_edge + j);
      wait_cycles(20);
    end
    mid_checks();

    // core reset swept over one register access
    traffic_on = 1;
    for (int j = 0; j < 32; j++) begin
      fork
        begin
          cfg_access(1'b1, REG_HOLD_MARGIN, 64 + j, rdata, req_ps, ack_ps);
          reg_read(REG_HOLD_MARGIN, data);
          if (data != 32 && data != 64 + j)
            fail($sformatf("HOLD_MARGIN reads %0d after a write met a core reset %0d cycles into the access", data, j));
        end
        begin
          @(posedge cfg_late);
          repeat (j) @(posedge core_clk);
          core_reset(16);
        end
      join
    end

    // core reset swept over one cell's crossing
    for (int j = 0; j < 16; j++) begin
      k = 4 + j % 4;
      start_edge = lk_edge[k] + 12;
      ld_start_edge[k] = start_edge;
      while (lk_edge[k] < start_edge + 3) @(posedge lk_clk[k]);
      repeat (j) @(posedge core_clk);
      core_reset(16);
    end

    // normal operation after all of it
    wait_ready();
    hold_margin_value = 32;
    enable_flows(flows);
    set_lag(plane_lag);
    wait_cycles(300);
    delay_min = 1;
  endtask

  // Both plane orders, parks into an empty buffer, stray cells, and stale
  // flows relearning after a sequence jump and after a long outage
  task automatic run_plane_order();
    int flows [$];
    int sharing [$];
    int f;
    item_t item;
    watchdog_cycles = 16000;
    setup();
    flow_range(flows, 0, 32);
    flows.push_back(40);
    flows.push_back(41);
    flow_range(sharing, 64, 17);
    enable_flows(flows);
    enable_flows(sharing);
    enable_flows('{96});
    set_hold(300, 32);
    traffic_flows = flows;
    window_loose = 1;

    // The jumps come at full load, where a header can also wait up to three
    // cycles in the collection tree behind the plane's other links.
    stale_spread = 5;
    start_traffic(0, 150);
    wait_cycles(400);

    // flow 96 is learnt and measures its delay, so it parks with no marker
    inject_cell(96, next_seq[96], K_GOOD, K_GOOD);
    next_seq[96] = (next_seq[96] + 1) & 'hFFFF;

    // the buffer has been empty so far: this loss parks into an empty way
    lose_pending[0][3] = 1;
    wait_cycles(350);
    inject_stray(5, 3);
    inject_stray(6, 1);
    inject_swapped_park(96);

    // flow 40 jumps while it runs, flow 41 after an outage
    traffic_flows.delete();
    flow_range(traffic_flows, 0, 32);
    traffic_flows.push_back(40);
    jump_sequence(40, 3000);
    wait_cycles(550);
    jump_sequence(41, 40000);
    traffic_flows.push_back(41);
    wait_cycles(550);

    // B takes the lead
    set_lag(0);
    plane_run[0] = 0;
    wait_cycles(300);
    plane_run[0] = 1;
    wait_cycles(500);
    set_lag(150);
    lose_pending[1][7] = 1;
    wait_cycles(350);

    // Seventeen flows lose their second cell on the leading plane B, and the
    // third cell of each, sent on B alone, has sets 187 to 190 as its
    // candidates. The first sixteen take every one of the 16 ways, and none
    // may be dropped before A's second cells close the gaps. The last comes
    // after them, so it must be dropped and counted.
    traffic_flows.delete();
    idle_per_mille = 1000;
    foreach (sharing[n]) begin
      f = sharing[n];
      next_seq[f] = (next_seq[f] & 'hFF00) | ((185 - park_hash(f)) & 'hFF);
      inject_cell(f, next_seq[f], K_GOOD, K_GOOD);
    end
    foreach (sharing[n]) inject_cell(sharing[n], next_seq[sharing[n]] + 1, K_GOOD, K_LOST);
    foreach (sharing[n]) begin
      f = sharing[n];
      if (n == 16) begin
        while (inject.size() > 0) wait_cycles(1);
        wait_cycles(8);
      end
      inject_cell(f, next_seq[f] + 2, K_LOST, K_GOOD);
      next_seq[f] = (next_seq[f] + 3) & 'hFFFF;
    end
    item = inject[$];
    item.exempt = 1'b1;
    inject[$] = item;
    no_way_count = 1;
    while (inject.size() > 0) wait_cycles(1);
    delay_min = 1;
  endtask

  // A long gap drained beside cut-through traffic, then the leading plane
  // returning over every flow at once
  task automatic run_drain_priority();
    int flows [$];
    int first;
    watchdog_cycles = 16000;
    setup();
    flow_range(flows, 0, 64);
    enable_flows(flows);
    set_hold(822, 96);
    traffic_flows = flows;
    main_flow = 9;
    main_per_mille = 400;
    idle_per_mille = 300;
    start_traffic(0, 400);
    wait_cycles(900);
    lose_pending[0][9] = 1;

    // While flow 9 drains, flow 50 gets a cut-through whose next cells must
    // wait for the engine: B's early copy of e + 1 parks, then A's e cuts
    // through and A's e + 1 to e + 3 follow.
    remove_flow(50);
    wait_cycles(80);
    first = next_seq[50];
    inject_cell(50, first + 1, K_LOST, K_GOOD);
    wait_cycles(420);
    inject_cell(50, first, K_GOOD, K_LOST);
    inject_cell(50, first + 1, K_GOOD, K_LOST);
    inject_cell(50, first + 2, K_GOOD, K_GOOD);
    inject_cell(50, first + 3, K_GOOD, K_GOOD);
    next_seq[50] = (first + 4) & 'hFFFF;
    traffic_flows.push_back(50);
    wait_cycles(200);
    foreach (flows[n]) lose_stretch_until[0][flows[n]] = now_ps() + 300 * CORE_PS;
    wait_cycles(1300);
    delay_min = 1;
    full_zero = 1;
  endtask

  // Sixteen flows park one cell each on plane A into sets 60 to 63, one at a
  // time so that they fill ways 0 to 3 in order, and B's copy of a missing
  // cell then frees way 0 of set 63. Plane B carries a disabled flow whose
  // headers probe the same sets when a seventeenth flow parks into that
  // slot, which is then also B's only slot and lies in the bank of A's. The
  // cell must still be found when B's copies close the other gaps. Three
  // rounds, each with new flows.
  task automatic run_last_way();
    int sharing [$];
    int f;
    int blocker = 700;
    int blocker_seq;
    watchdog_cycles = 8000;
    setup();
    set_hold(600, 32);
    blocker_seq = (60 - park_hash(blocker)) & 'hFF;
    idle_per_mille = 1000;
    start_traffic(0, 24);
    for (int round = 0; round < 3; round++) begin
      sharing.delete();
      flow_range(sharing, 64 + 17 * round, 17);
      enable_flows(sharing);
      wait_cycles(40);

      // each flow learns on A alone and parks its cell after next there
      foreach (sharing[n]) begin
        f = sharing[n];
        next_seq[f] = (next_seq[f] & 'hFF00) | ((58 - park_hash(f)) & 'hFF);
        inject_cell(f, next_seq[f], K_GOOD, K_LOST);
      end
      for (int n = 0; n < 16; n++) begin
        inject_cell(sharing[n], next_seq[sharing[n]] + 2, K_GOOD, K_LOST);
        while (inject.size() > 0) wait_cycles(1);
        wait_cycles(8);
      end

      // the fourth park took way 0 of set 63
      inject_cell(sharing[3], next_seq[sharing[3]] + 1, K_LOST, K_GOOD);
      while (inject.size() > 0) wait_cycles(1);
      wait_cycles(80);

      // B, 24 cycles behind, is in the middle of the blocker's headers when
      // A's last park comes
      repeat (48) inject_cell(blocker, blocker_seq, K_LOST, K_GOOD);
      inject_cell(sharing[16], next_seq[sharing[16]] + 2, K_GOOD, K_LOST);
      repeat (16) inject_cell(blocker, blocker_seq, K_LOST, K_GOOD);
      foreach (sharing[n]) if (n != 3) inject_cell(sharing[n], next_seq[sharing[n]] + 1, K_LOST, K_GOOD);
      foreach (sharing[n]) next_seq[sharing[n]] = (next_seq[sharing[n]] + 3) & 'hFFFF;
      while (inject.size() > 0) wait_cycles(1);
      wait_cycles(400);
      check_parked_leave(1024 + 16 * 16);
    end
  endtask

  // A slow flow on plane A alone beside full load on both planes of flows
  // that only cut through. It measures no delay, so it holds for HOLD_MAX,
  // and it loses four cells one at a time. The engine is idle and no other
  // flow asks for it, so each gap expires at the flow's first header after
  // its deadline, although at full load almost no idle slot brings a sweep.
  task automatic run_lone_expiry(input int hold = 400);
    int flows [$];
    int slow = 200;
    watchdog_cycles = 6000;
    setup();
    flow_range(flows, 0, 32);
    enable_flows(flows);
    enable_flows('{slow});
    set_hold(hold, 32);
    traffic_flows = flows;
    slow_flow = slow;
    slow_period = 32;
    lose_flow[1] = slow;
    lose_from[1] = next_seq[slow];
    lose_to[1] = (next_seq[slow] - 1) & 'hFFFF;
    start_traffic(0, 40);
    repeat (4) begin
      wait_cycles(200);
      lose_pending[0][slow] = 1;
      wait_cycles(300);
    end
    wait_cycles(200);
    delay_min = 1;
  endtask

  // Core reset between two phases of a run, so that each phase starts empty
  // and reads its counters from 0
  task automatic next_phase(input string name);
    finish_checks(0);
    pair_mode = 0;
    plane_run[0] = 0;
    plane_run[1] = 0;
    traffic_flows.delete();
    idle_per_mille = 0;
    expired_lo = 0;
    expired_hi = 0;
    core_reset(16);
    wait_ready();
    phase_name = name;
    phase_first_error = errors;
  endtask

  // Gaps that follow one another in a flow, each behind copies that parked
  // long before its turn. Under load a stall drops cells on both planes.
  // Then one flow on plane A alone parks 28 cells within a few hundred
  // cycles, each behind a cell lost on both planes.
  // One flow on plane A alone: two cells, then 28 times a cell lost on both
  // planes followed by one sent, and the flow disabled. With first_only set,
  // only the first gap keeps the hold bound of check_gaps.
  task automatic send_gap_chain(input int f, input bit first_only);
    int e;
    enable_flows('{f});
    idle_per_mille = 1000;
    start_traffic(0, 0);
    wait_cycles(100);
    e = next_seq[f];
    inject_cell(f, e, K_GOOD, K_LOST);
    inject_cell(f, e + 1, K_GOOD, K_LOST);
    e += 2;
    repeat (28) begin
      while (inject.size() > 0) wait_cycles(1);
      wait_cycles(8);
      inject_cell(f, e, K_LOST, K_LOST);
      inject_cell(f, e + 1, K_GOOD, K_LOST);
      e += 2;
      if (first_only) expiry_timing = 0;
    end
    next_seq[f] = e & 'hFFFF;
    while (inject.size() > 0) wait_cycles(1);
    wait_cycles(200);
    write_flow_enable(f / 32, 0);
  endtask

  // Each gap after the first is found behind copies that parked while an
  // earlier gap was open, so it counts from the flow's latest park, and all
  // 28 cells must leave within one hold time of that park, one search and
  // the releases.
  task automatic run_chained_gaps();
    watchdog_cycles = 50000;
    setup();
    send_gap_chain(300, 1);
    check_parked_leave(hold_max_value + 1024 + 16 * 28);
  endtask

  task automatic run_gap_chain();
    int flows [$];
    int lag;
    int f = 300;
    int e;
    watchdog_cycles = 50000;
    setup();
    report_losses = 1;
    phase_name = "stall";

    // 6 to 12 flows at full load, each on one link pair
    flow_range(flows, 0, rng.range(6, 12));
    lag = rng.range(50, 150);
    $display("%0d flows, A %0d cycles ahead", flows.size(), lag);
    enable_flows(flows);
    start_pair_traffic(flows, 0, lag);
    wait_cycles(1000);

    // The stall drops about 100 cells a link, many on both planes. The
    // elastic buffers are full when it ends and take about 1,100 cycles to
    // drain at full load, so a copy counts as certain only 2,000 cycles on.
    expiry_timing = 0;
    full_possible = 1;
    ready_mode = R_LOW;
    wait_cycles(500);
    ready_mode = R_HIGH;
    wait_cycles(2000);
    full_possible = 0;
    expiry_timing = 1;
    wait_cycles(4000);
    delay_min = 1;

    // one flow on plane A alone, which holds for HOLD_MAX
    next_phase("chain");
    delay_min = 0;
    send_gap_chain(f, 0);

    // Once disabled, the flow's 28 parked cells must leave within its hold
    // time, one search and one release in 16 cycles each.
    check_parked_leave(hold_max_value + 1024 + 16 * 28);
  endtask

  // Both planes at full load with no delay between them. Plane A's links run
  // at the slow end of the tolerance and B's at the fast end, and B sends
  // each cell when A does, so the phase between the two copies turns once in
  // about 5,300 cycles. Every flow keeps to one link pair, so each plane
  // carries it in order.
  task automatic run_planes_in_step();
    int flows [$];
    watchdog_cycles = 12000;
    for (int k = 0; k < LINKS; k++) link_period_fs[k] = k < 4 ? 853419 : 853248;
    setup();
    flow_range(flows, 0, rng.range(8, 32));
    enable_flows(flows);
    start_pair_traffic(flows, 0, 0);
    wait_cycles(200);
    measure_on = 1;
    wait_cycles(5400);
    measure_on = 0;
    $display("FIGURE eg_valid_low_per_1000_cycles %0d", (valid_low_cycles * 1000 + measure_cycles / 2) / measure_cycles);
    delay_min = 1;
    full_zero = 1;
    report_losses = 1;
  endtask

  // One flow over all four links of each plane, A 750 cycles ahead, one
  // cell lost on A
  task automatic phase_lone_flow(string name, int hold_cycles);
    phase_name = name;
    enable_flows('{5});
    traffic_flows = '{5};
    start_traffic(0, 750);
    wait_cycles(150);
    lose_pending[0][5] = 1;
    wait_cycles(hold_cycles);
  endtask

  // Flows spread over the four links of each plane, B ahead, one B link down
  // for 1,000 to 3,000 cycles
  task automatic phase_link_down(string name, int count, int idle, int lag, int settle);
    int flows [$];
    int down;
    int k;
    next_phase(name);
    flow_range(flows, 0, count);
    enable_flows(flows);
    traffic_flows = flows;
    idle_per_mille = idle;
    start_traffic(1, lag);
    wait_cycles(settle);
    k = 4 + rng.range(0, 3);
    down = rng.range(1000, 3000);
    $display("link %0d down for %0d cycles", k, down);
    set_link_up(k, 0);
    wait_cycles(down);
    set_link_up(k, 1);
    wait_cycles(1500);
  endtask

  // The park buffer against 600 ns of delay at full load: one flow over all
  // four links of each plane, 17 flows with one link of the leading plane
  // down, and 64 flows on single link pairs with the leading plane down for
  // longer than the delay
  task automatic run_park_depth();
    int flows [$];
    int lag;
    int down;
    watchdog_cycles = 80000;
    setup();
    report_losses = 1;
    delay_min = 1;

    phase_lone_flow("one_flow", 2000);

    // 17 flows at 92% load, B 304 ahead
    phase_link_down("link_down", 17, 122, 304, 400);

    // 64 flows, A 700 to 750 ahead, plane A down for 500 to 3,000 cycles
    // longer than that
    next_phase("plane_down");
    flows.delete();
    flow_range(flows, 0, 64);
    enable_flows(flows);
    lag = rng.range(700, 750);
    start_pair_traffic(flows, 0, lag);
    wait_cycles(lag + 300);
    down = lag + rng.range(500, 3000);
    $display("A %0d cycles ahead, plane A down for %0d cycles", lag, down);
    for (int n = 0; n < 4; n++) set_link_up(n, 0);
    wait_cycles(down);
    for (int n = 0; n < 4; n++) set_link_up(n, 1);
    wait_cycles(2000);
  endtask

  // Two more cases of 600 ns at load: one flow over all four links of each
  // plane whose leading plane loses one cell and stays 750 cycles ahead for
  // 6,000 cycles, and 13 flows at 59% load with B 557 cycles ahead and one B
  // link down. Idle items of 1 to 4 words between cells give the load, so 526
  // idle items in 1,000 make 59% of the link words.
  task automatic run_park_lag();
    watchdog_cycles = 80000;
    setup();
    report_losses = 1;
    delay_min = 1;
    phase_lone_flow("long_lag", 6000);

    // 13 flows at 59% load, B 557 ahead
    phase_link_down("light_link_down", 13, 526, 557, 700);
  endtask

  // A flow whose leading plane falls silent sees only the trailing plane's
  // duplicates for a while. None of them may make it stale, in four cases:
  // an outage of one A link shorter than the plane delay, a pause longer
  // than the hold before a loss on A, two cells of one plane swapped after
  // a pause, and a hold shorter than the plane delay. The last case comes
  // after a delivery check of the others, because cells sent twice there
  // can reach the bench's error limit before the end of the run.
  task automatic run_trailing_duplicates();
    int flows [$];
    int outage;
    int f;
    int s;
    int holds [3] = '{200, 500, 822};
    int lags [3] = '{20, 240, 400};
    watchdog_cycles = 26000;
    setup();
    flows = '{1, 100, 101, 200, 201, 202};
    flow_range(flows, 32, 24);
    enable_flows(flows);

    // B 745 cycles behind and 24 flows at a fifth of full load, and lka1
    // down three times for 625 to 705 cycles. The bench cannot tie a flow
    // to a link, so flows 32 to 37 stand for the flows of lka1 and lose
    // their A copies while the link is down.
    flow_range(traffic_flows, 32, 24);
    idle_per_mille = 870;
    start_traffic(0, 745);
    wait_cycles(1000);
    for (int n = 0; n < 3; n++) begin
      outage = plane_lag - 120 + 40 * n;
      for (int g = 32; g < 38; g++) lose_stretch_until[0][g] = now_ps() + outage * CORE_PS;
      set_link_up(1, 0);
      wait_cycles(outage);
      set_link_up(1, 1);
      wait_cycles(plane_lag + 200);
    end
    traffic_flows.delete();
    idle_per_mille = 1000;
    wait_cycles(plane_lag + 100);

    // Six cells, a pause of lag + 1,222 cycles, and six more of which A
    // loses the first, at a short and a long plane delay
    for (int n = 0; n < 2; n++) begin
      f = 100 + n;
      lag_to(n == 0 ? 60 : 700);
      send_slow(f, 6, 24);
      wait_cycles(plane_lag + 1222);
      lose_pending[0][f] = 1;
      send_slow(f, 6, 24);
      wait_cycles(plane_lag + 150);
    end

    // Four cells, no header on either plane for HOLD_MAX + 100 cycles, then
    // s + 1 six cycles ahead of s on both planes
    for (int n = 0; n < 3; n++) begin
      f = 200 + n;
      lag_to(lags[n]);
      set_hold(holds[n], 32);
      send_slow(f, 4, 10);
      wait_cycles(plane_lag + hold_max_value + 100);
      s = next_seq[f];
      inject_cell(f, s + 1, K_GOOD, K_GOOD);
      wait_cycles(6);
      inject_cell(f, s, K_GOOD, K_GOOD);
      next_seq[f] = (s + 2) & 'hFFFF;
      wait_cycles(plane_lag + 100);
    end
    mid_checks();

    // HOLD_MAX 125 and B 646 cycles behind, so that every B copy of flow 1
    // comes after A's last cell
    set_hold(125, 32);
    traffic_on = 1;
    set_lag(0);
    lag_to(646);
    send_slow(1, 26, 17);
    wait_cycles(646 + 200);
    delay_min = 1;
  endtask

  // The stale clock must run on however long a flow stays silent. Flow 300
  // sends on A alone, three cells in order and a header 5,000 ahead, the
  // flow's first rejection. After 4,255 quiet cycles a header 3,000 further
  // on must be learned and leave.
  task automatic run_stale_pause();
    int f = 300;
    int s;
    watchdog_cycles = 8000;
    setup();
    enable_flows('{f});
    idle_per_mille = 1000;
    start_traffic(0, 4);
    s = next_seq[f];
    for (int n = 0; n < 3; n++) begin
      inject_cell(f, s + n, K_GOOD, K_LOST);
      wait_cycles(12);
    end
    next_seq[f] = (s + 3) & 'hFFFF;
    wait_cycles(20);
    inject_stray(f, 1, 5000);
    while (inject.size() > 0) wait_cycles(1);
    flow_reject_ps[f] = last_sent_ps(f);
    wait_cycles(4255);

    s = (next_seq[f] + 5000 + 3000) & 'hFFFF;
    flow_jump[f] = 1'b1;
    flow_jump_ps[f] = now_ps();
    flow_jumped_ps[f] = now_ps();
    relearn_lo++;
    relearn_hi++;
    for (int n = 0; n < 3; n++) begin
      inject_cell(f, s + n, K_GOOD, K_LOST);
      wait_cycles(12);
    end
    next_seq[f] = (s + 3) & 'hFFFF;
    wait_cycles(200);
  endtask

  // HOLD_MAX at the top of its range. Flows 400 to 411 send on A alone and
  // measure no delay, so each holds for HOLD_MAX. Sequence s is lost on A,
  // B's copy comes 500 cycles later, and s + 1 to s + 3 park behind the gap
  // until it closes. Four flows a value start 7 cycles apart, so that their
  // gaps open at every phase of the time base's low two bits.
  task automatic run_longest_hold();
    int holds [3] = '{2041, 2045, 2047};
    int flows [$];
    int f;
    int s;
    watchdog_cycles = 8000;
    setup();
    flow_range(flows, 400, 12);
    enable_flows(flows);
    idle_per_mille = 1000;
    start_traffic(0, 500);
    for (int n = 0; n < 3; n++) begin
      set_hold(holds[n], 32);
      hold_floor = hold_max_value;
      for (int c = 0; c < 3; c++) begin
        for (int m = 0; m < 4; m++) begin
          f = 400 + 4 * n + m;
          inject_cell(f, next_seq[f], K_GOOD, K_LOST);
          next_seq[f] = (next_seq[f] + 1) & 'hFFFF;
        end
        wait_cycles(12);
      end
      wait_cycles(20);
      for (int m = 0; m < 4; m++) begin
        f = 400 + 4 * n + m;
        s = next_seq[f];
        inject_cell(f, s, K_LOST, K_GOOD);
        for (int c = 1; c < 4; c++) inject_cell(f, s + c, K_GOOD, K_LOST);
        next_seq[f] = (s + 4) & 'hFFFF;
        while (inject.size() > 0) wait_cycles(1);
        wait_cycles(7);
      end
      wait_cycles(800);
    end
  endtask

  // Cells n = from to count - 1 of a train of flow f on plane A alone, cell n
  // at least n * period cycles after the first at the link ports. The first
  // sets first_ps.
  task automatic send_paced(input int f, input int from, input int count, input int period, inout longint first_ps);
    for (int n = from; n < count; n++) begin
      if (n > 0) while (now_ps() < first_ps + longint'(n * period) * CORE_PS) wait_cycles(1);
      inject_cell(f, next_seq[f], K_GOOD, K_LOST);
      next_seq[f] = (next_seq[f] + 1) & 'hFFFF;
      while (inject.size() > 0) wait_cycles(1);
      if (n == 0) first_ps = last_sent_ps(f);
    end
  endtask

  // Three cells of flow f in order on plane A alone
  task automatic send_three(input int f);
    longint first_ps;
    for (int n = 0; n < 3; n++) begin
      send_paced(f, 0, 1, 0, first_ps);
      wait_cycles(12);
    end
  endtask

  // The flow comes back delta sequences on with one header every period
  // cycles. Its first header is its first rejection.
  task automatic jump_paced(input int f, input int delta, input int count, input int period);
    longint first_ps;
    jump_sequence(f, delta);
    send_paced(f, 0, 1, period, first_ps);
    flow_jump_ps[f] = first_ps;
    flow_jumped_ps[f] = first_ps;
    send_paced(f, 1, count, period, first_ps);
  endtask

  // A jumped flow drops out of window every header that comes before it may
  // relearn, and may drop those that come before it must relearn
  function automatic void expect_rejected(int f);
    longint  gap;
    item_t   item;
    for (int n = items.size() - 1; n >= 0 && records[n].gen_ps >= flow_jumped_ps[f]; n--) begin
      item = items[n];
      if (!item.is_cell || item.stray || item.flow != f || records[n].first_ps == NEVER) continue;
      gap = records[n].first_ps - flow_jumped_ps[f];
      if (gap <= longint'(hold_max_value + stale_spread) * CORE_PS) begin
        window_hi++;
        item.exempt = 1'b1;
        items[n] = item;
      end
      if (gap <= longint'(hold_max_value - stale_spread) * CORE_PS) window_lo++;
    end
  endfunction

  function automatic void check_relearned(int f);
    if (flow_jump[f])
      fail($sformatf("flow %0d never relearned after its first rejection at cycle %0d, although its last header came at cycle %0d",
                     f, ps_to_cycles(flow_jumped_ps[f]), ps_to_cycles(last_sent_ps(f))));
  endfunction

  // Stale relearn to the tick. At HOLD_MAX 822, 555 and 186 a flow on plane
  // A alone sends three cells and then comes back out of window with a
  // header every 25, 17 and 19 cycles, and the first header more than
  // HOLD_MAX after the first one must be learned. Last, a flow stays silent
  // after its first rejection for longer than tm_now takes to wrap, beside
  // full load on both planes, and its next header must be learned.
  task automatic run_stale_exact();
    int holds [3] = '{822, 555, 186};
    int periods [3] = '{25, 17, 19};
    int counts [3] = '{40, 40, 16};
    int load [$];
    int f;
    longint learn_ps;
    watchdog_cycles = 100000;
    setup();
    idle_max = 1;
    for (int n = 0; n < 3; n++) begin
      if (n > 0) next_phase($sformatf("hold_%0d", holds[n]));
      f = 500 + n;
      enable_flows('{f});
      set_hold(holds[n], 32);
      idle_per_mille = 1000;
      start_traffic(0, 4);
      send_three(f);
      wait_cycles(50);
      jump_paced(f, rng.range(2000, 30000), counts[n], periods[n]);
      wait_cycles(200);
      check_relearned(f);
      expect_rejected(f);
    end

    next_phase("silent");
    f = 503;
    flow_range(load, 0, 8);
    enable_flows(load);
    enable_flows('{f});
    idle_max = 4;
    start_pair_traffic(load, 0, 50);
    wait_cycles(200);
    send_three(f);
    wait_cycles(50);
    jump_paced(f, rng.range(2000, 30000), 1, 0);
    wait_cycles(70000);
    send_paced(f, 0, 3, 25, learn_ps);
    wait_cycles(200);
    check_relearned(f);
    expect_rejected(f);
    delay_min = 1;
  endtask

  // A pass of the sweep over all 32 words at full load ("Hitless Merge Unit:
  // Merge Core", section "Times")
  localparam int SWEEP_PASS = 8500;

  // Latest release of a gap of flow f found only by the sweep: the deadline,
  // two units of 4 ticks late at most, one pass of the sweep, the search
  // upward and one release in 16 cycles for each parked cell, with 24 cycles
  // for the cells to reach the egress
  function automatic int sweep_bound(int cells);
    return hold_max_value + 8 + SWEEP_PASS + 1024 + 16 * cells + 24;
  endfunction

  function automatic bit cells_left(int f, int first, int count);
    for (int n = 0; n < count; n++)
      if (records[index_of[{10'(f), 16'(first + n)}]].released_epoch != epoch) return 0;
    return 1;
  endfunction

  // Port time of the first of count cells of flow f, where the gap opens
  function automatic longint open_ps(int f, int first, int count);
    longint t = NEVER;
    for (int n = 0; n < count; n++)
      if (records[index_of[{10'(f), 16'(first + n)}]].first_ps < t) t = records[index_of[{10'(f), 16'(first + n)}]].first_ps;
    return t;
  endfunction

  // The parked cells of flow f must leave within sweep_bound of the gap
  // opening, and after a disable within 20,000 cycles of it. Returns 1 when
  // the flow failed, and reports it unless quiet is set.
  function automatic bit judge_parked(int f, int first, int count, int disable_cycle, bit quiet);
    record_t r;
    int      open_cycle = ps_to_cycles(open_ps(f, first, count));
    int      held = 0;
    int      latest = 0;
    for (int n = 0; n < count; n++) begin
      r = records[index_of[{10'(f), 16'(first + n)}]];
      if (r.released_epoch != epoch) held++;
      else if (int'(r.release_cycle) > latest) latest = r.release_cycle;
    end
    if (held == 0) $display("flow %0d: gap opened at cycle %0d, last parked cell left %0d cycles later", f, open_cycle, latest - open_cycle);
    if (held > 0) begin
      if (!quiet)
        fail($sformatf("flow %0d still holds %0d of its %0d parked cells (sequences %0d to %0d) at cycle %0d, %0d cycles after its gap opened at cycle %0d%s",
                       f, held, count, first & 'hFFFF, (first + count - 1) & 'hFFFF, cycle, cycle - open_cycle, open_cycle,
                       disable_cycle >= 0 ? $sformatf(" and %0d after the flow was disabled", cycle - disable_cycle) : ""));
      return 1;
    end
    if (latest > open_cycle + sweep_bound(count)) begin
      if (!quiet)
        fail($sformatf("flow %0d released its last parked cell at cycle %0d, %0d cycles after its gap opened at cycle %0d, more than HOLD_MAX (%0d) + %0d",
                       f, latest, latest - open_cycle, open_cycle, hold_max_value, sweep_bound(count) - hold_max_value));
      return 1;
    end
    return 0;
  endfunction

  task automatic disable_flow(input int f);
    logic [31:0] value;
    for (int j = 0; j < 32; j++) value[j] = flow_en[32 * (f / 32) + j];
    value[f % 32] = 1'b0;
    write_flow_enable(f / 32, value);
  endtask

  // Gaps that only the sweep can expire, at full load on both planes. In
  // the first phase 32 flows, one in each word of 32 flows, reject their
  // last header and then stay silent and stale, so that every word stays
  // marked. Four flows, one after the other, each park three cells behind a
  // cell lost on both planes and are disabled 100 cycles later. In the
  // second phase 32 flows, one in each word, park three cells each the
  // same way and fall silent.
  task automatic run_sweep_load();
    int load [$];
    int none [$];
    int stale [$];
    int tested [$] = '{101, 393, 686, 962};
    int parked [$];
    int first [int];
    int f;
    int disable_cycle;
    int open_cycle;
    int last_open;
    int late;
    bit done;
    watchdog_cycles = 200000;
    setup();
    expiry_timing = 0;
    flow_range(load, 0, 8);
    for (int w = 0; w < 32; w++) stale.push_back(32 * w + 17);
    enable_flows(load);
    enable_flows(stale);
    enable_flows(tested);
    start_pair_traffic(none, 0, 50);

    // three cells of each stale flow in order on plane A, then a header 5,000 on
    for (int n = 0; n < 3; n++)
      foreach (stale[m]) inject_cell(stale[m], next_seq[stale[m]] + n, K_GOOD, K_LOST);
    foreach (stale[m]) begin
      next_seq[stale[m]] = (next_seq[stale[m]] + 3) & 'hFFFF;
      inject_stray(stale[m], 1, 5000);
    end
    while (inject.size() > 0) wait_cycles(1);
    wait_cycles(100);

    // full load, B 50 cycles behind
    foreach (load[n]) pair_flows[n % 4].push_back(load[n]);
    wait_cycles(3000);

    foreach (tested[n]) begin
      f = tested[n];
      send_three(f);
      first[f] = next_seq[f] + 1;
      inject_cell(f, next_seq[f], K_LOST, K_LOST);
      for (int m = 1; m < 4; m++) inject_cell(f, next_seq[f] + m, K_GOOD, K_LOST);
      next_seq[f] = (next_seq[f] + 4) & 'hFFFF;
      while (inject.size() > 0) wait_cycles(1);
      wait_cycles(100);
      disable_flow(f);
      disable_cycle = cycle;
      while (!cells_left(f, first[f], 3) && cycle < disable_cycle + 20000) wait_cycles(16);
      void'(judge_parked(f, first[f], 3, disable_cycle, 0));
    end

    // every word marked by a flow with parked cells
    next_phase("all_words");
    parked.delete();
    for (int w = 0; w < 32; w++) parked.push_back(32 * w + 23);
    enable_flows(load);
    enable_flows(parked);
    start_pair_traffic(load, 0, 50);
    wait_cycles(300);
    for (int n = 0; n < 6; n++)
      foreach (parked[m]) inject_cell(parked[m], next_seq[parked[m]] + n, n == 2 ? K_LOST : K_GOOD, K_LOST);
    foreach (parked[m]) begin
      first[parked[m]] = next_seq[parked[m]] + 3;
      next_seq[parked[m]] = (next_seq[parked[m]] + 6) & 'hFFFF;
    end
    while (inject.size() > 0) wait_cycles(1);
    wait_cycles(16);
    last_open = 0;
    foreach (parked[m]) begin
      open_cycle = ps_to_cycles(open_ps(parked[m], first[parked[m]], 3));
      if (open_cycle > last_open) last_open = open_cycle;
    end
    do begin
      wait_cycles(16);
      done = 1;
      foreach (parked[m]) if (!cells_left(parked[m], first[parked[m]], 3)) done = 0;
    end while (!done && cycle < last_open + sweep_bound(3) + 16);
    late = 0;
    foreach (parked[m]) late += judge_parked(parked[m], first[parked[m]], 3, -1, late >= 8);
    if (late > 8) fail($sformatf("%0d of the %0d flows with parked cells failed in all", late, parked.size()));
    delay_min = 1;
  endtask

  // A cell of flow f on link pair j, sent by the leading plane at its next
  // free word and by the trailing plane the pair's lag later
  function automatic void send_on_pair(int j, int f, int seq, int kind_a, int kind_b);
    item_t item;
    item = '0;
    item.is_cell = 1'b1;
    item.flow = 10'(f);
    item.seq = 16'(seq & 'hFFFF);
    item.kind[0] = 4'(kind_a);
    item.kind[1] = 4'(kind_b);
    add_item(item, make_cell(16'(f), item.seq, salt));
    pair_items[j].push_back(items.size() - 1);
  endfunction

  // Twelve flows on link pair 0 with B 300 cycles behind, one trial each,
  // 683 cycles apart so that the latest parks fall at every sixth of the
  // time base's 4,096-tick turn. A sends E, E + 2, E + 3, E + 5 and E + 6 20
  // cycles apart in sequence time, B sends only E + 1 and E + 4, and B's
  // copy of E, the flow's marker, never comes. B's E + 1 starts the drain,
  // which must wait at E + 4 for B's copy, 260 cycles after the latest park
  // and well within HOLD_MAX.
  task automatic run_marker_chain();
    localparam int TRIALS = 12;
    localparam int SPACING = 683;
    int flows [$];
    int none [$];
    int kinds [7][2] = '{'{K_GOOD, K_LOST}, '{K_LOST, K_GOOD}, '{K_GOOD, K_LOST}, '{K_GOOD, K_LOST},
                         '{K_LOST, K_GOOD}, '{K_GOOD, K_LOST}, '{K_GOOD, K_LOST}};
    int first [TRIALS];
    int f;
    int left;
    longint start_ps;
    watchdog_cycles = 14000;
    setup();
    set_hold(1000, 32);
    flow_range(flows, 600, TRIALS);
    enable_flows(flows);
    start_pair_traffic(none, 0, 300);
    wait_cycles(rng.range(100, 100 + SPACING));

    for (int n = 0; n < TRIALS; n++) begin
      f = flows[n];
      first[n] = next_seq[f];
      start_ps = now_ps();
      for (int c = 0; c < 7; c++) begin
        while (now_ps() < start_ps + longint'(20 * c) * CORE_PS) wait_cycles(1);
        send_on_pair(0, f, first[n] + c, kinds[c][0], kinds[c][1]);
      end
      next_seq[f] = (first[n] + 7) & 'hFFFF;
      while (now_ps() < start_ps + longint'(SPACING) * CORE_PS) wait_cycles(1);
    end
    wait_cycles(200);

    // which trials kept every cell
    for (int n = 0; n < TRIALS; n++) begin
      left = 0;
      for (int c = 0; c < 7; c++)
        if (records[index_of[{10'(flows[n]), 16'((first[n] + c) & 'hFFFF)}]].released_epoch == epoch) left++;
      $display("trial %0d flow %0d: %0d of 7 cells left, E + 6 at the A port at cycle %0d", n, flows[n], left,
               ps_to_cycles(records[index_of[{10'(flows[n]), 16'((first[n] + 6) & 'hFFFF)}]].first_ps));
    end
    expect_reg(REG_CNT_EXPIRED, 0, "CNT_EXPIRED");
  endtask

  // Twelve disabled flows in each of the 32 words, each with a gap that only
  // the sweep can expire at HOLD_MAX 2,047 and two cells parked behind it,
  // while 8 flows cut through at full load with the planes in step. Every
  // set holds three of the 768 parked cells. The sweep then finds up to
  // twelve expired gaps in one word while the engine is busy, and each flow
  // must still be empty 36,000 cycles after its disable ("Hitless Merge
  // Unit: Interface", section "Top registers").
  task automatic run_queue_full_sweep();
    localparam int WORDS = 32;
    localparam int PER_WORD = 12;
    localparam int BOUND = 36000;
    int load [$];
    int none [$];
    int parked [$];
    int first [int];
    int sent_cycle [WORDS];
    int disable_cycle [WORDS];
    int sent_words = 0;
    logic [31:0] value;
    int f;
    int late = 0;
    int slowest = 0;
    int latest;
    watchdog_cycles = 3000 + BOUND + 12000;
    for (int k = 0; k < LINKS; k++) link_period_fs[k] = k < 4 ? 853419 : 853248;
    setup();
    set_hold(2047, 32);
    expiry_timing = 0;
    flow_range(load, 0, 8);
    for (int w = 0; w < WORDS; w++) flow_range(parked, 32 * w + 32 - PER_WORD, PER_WORD);
    enable_flows(load);
    enable_flows(parked);
    foreach (parked[m]) begin
      f = parked[m];
      next_seq[f] = (next_seq[f] & 'hFF00) | ((2 * m - 2 - park_hash(f)) & 'hFF);
      first[f] = next_seq[f] + 2;
    end
    start_pair_traffic(none, 0, 0);
    wait_cycles(rng.range(0, 1000));

    fork
      // E, then E + 1 lost on both planes, then E + 2 and E + 3 on A alone,
      // one word after the other, and then the load
      for (int w = 0; w < WORDS; w++) begin
        for (int n = 0; n < 4; n++)
          for (int j = 0; j < PER_WORD; j++) begin
            f = parked[PER_WORD * w + j];
            inject_cell(f, next_seq[f] + n, n == 1 ? K_LOST : K_GOOD, K_LOST);
          end
        for (int j = 0; j < PER_WORD; j++) begin
          f = parked[PER_WORD * w + j];
          next_seq[f] = (next_seq[f] + 4) & 'hFFFF;
        end
        while (inject.size() > 0) wait_cycles(1);
        sent_cycle[w] = cycle;
        sent_words++;
        if (w == WORDS - 1) foreach (load[n]) pair_flows[n % 4].push_back(load[n]);
      end

      // each word disabled once its cells are in
      for (int w = 0; w < WORDS; w++) begin
        while (sent_words <= w || cycle < sent_cycle[w] + 40) wait_cycles(1);
        for (int j = 0; j < 32; j++) value[j] = flow_en[32 * w + j];
        for (int j = 32 - PER_WORD; j < 32; j++) value[j] = 1'b0;
        write_flow_enable(w, value);
        disable_cycle[w] = ps_to_cycles(flow_ack_ps[32 * w + 31]);
      end
    join

    for (int w = 0; w < WORDS; w++) begin
      while (cycle < disable_cycle[w] + 20000) wait_cycles(16);
      for (int j = 0; j < PER_WORD; j++) begin
        f = parked[PER_WORD * w + j];
        if (!cells_left(f, first[f], 2)) late++;
      end
    end
    $display("%0d of the %0d disabled flows hold parked cells 20,000 cycles after their disable", late, parked.size());
    late = 0;
    for (int w = 0; w < WORDS; w++) begin
      while (cycle < disable_cycle[w] + BOUND) wait_cycles(16);
      for (int j = 0; j < PER_WORD; j++) begin
        f = parked[PER_WORD * w + j];
        if (!cells_left(f, first[f], 2)) begin
          late++;
          if (late <= 4)
            fail($sformatf("flow %0d still holds parked cells (sequences %0d and %0d) at cycle %0d, %0d cycles after its disable at cycle %0d",
                           f, first[f] & 'hFFFF, (first[f] + 1) & 'hFFFF, cycle, cycle - disable_cycle[w], disable_cycle[w]));
        end else begin
          latest = 0;
          for (int n = 0; n < 2; n++)
            if (int'(records[index_of[{10'(f), 16'((first[f] + n) & 'hFFFF)}]].release_cycle) > latest)
              latest = records[index_of[{10'(f), 16'((first[f] + n) & 'hFFFF)}]].release_cycle;
          if (latest - disable_cycle[w] > slowest) slowest = latest - disable_cycle[w];
        end
      end
    end
    $display("slowest flow that emptied in time: %0d cycles after its disable", slowest);
    if (late > 0) fail($sformatf("%0d of the %0d disabled flows still held parked cells %0d cycles after their disable", late, parked.size(), BOUND));
  endtask

  // The planes in step as in planes_in_step, 32 flows at full load, and
  // cells lost on both planes at random. Both copies of most cells are
  // judged in one cycle. Several flows drain at a time, so the engine queue
  // may hold an expired gap past the bound of check_gaps.
  task automatic run_step_no_delay();
    int flows [$];
    watchdog_cycles = 28000;
    for (int k = 0; k < LINKS; k++) link_period_fs[k] = k < 4 ? 853419 : 853248;
    setup();
    expiry_timing = 0;
    flow_range(flows, 0, 32);
    enable_flows(flows);
    both_loss_per_mille = 2;
    start_pair_traffic(flows, 0, 0);
    wait_cycles(21000);
    report_losses = 1;
  endtask

  // Peak occupancy against the cells that waited behind the gap
  function automatic void check_peak();
    int     lost = -1;
    int     parked = 0;
    longint from_ps;
    longint to_ps;
    for (int i = 0; i < items.size(); i++)
      if (items[i].is_cell && items[i].flow == 5 && items[i].kind[0] == K_LOST) lost = i;
    if (lost < 0) begin
      fail("the loss on the leading plane was never sent");
    end else begin
      from_ps = records[lost].gen_ps;
      to_ps = records[lost].copy_ps[1];
      for (int i = lost + 1; i < items.size(); i++)
        if (items[i].is_cell && items[i].flow == 5 && records[i].copy_ps[0] > from_ps && records[i].copy_ps[0] < to_ps) parked++;
      $display("cells of flow 5 behind the gap: %0d", parked);
      if (peak_occupancy < parked - 40) fail($sformatf("peak occupancy %0d is below the %0d cells that waited behind the gap", peak_occupancy, parked));
    end
    $display("FIGURE peak_occupancy %0d", peak_occupancy);
  endfunction

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_flow=%d", trace_flow));
    $display("run %s seed %0d", test_name, seed);
    case (test_name)
      "workload":         run_workload();
      "gap_full_load":    run_gap_full_load();
      "alternating_loss": run_alternating_loss();
      "slow_flow":        run_slow_flow();
      "crc_errors":       run_crc_errors();
      "link_events":      run_link_events();
      "core_reset":       run_core_reset();
      "cfg_access":       run_cfg_access();
      "egress_ready":     run_egress_ready();
      "reset_min":        run_reset_min();
      "plane_order":      run_plane_order();
      "drain_priority":   run_drain_priority();
      "last_way":         run_last_way();
      "lone_expiry":      run_lone_expiry();
      "lone_expiry_hold_100": run_lone_expiry(100);
      "gap_chain":        run_gap_chain();
      "chained_gaps":     run_chained_gaps();
      "planes_in_step":   run_planes_in_step();
      "park_depth":       run_park_depth();
      "park_lag":         run_park_lag();
      "trailing_duplicates": run_trailing_duplicates();
      "stale_pause":      run_stale_pause();
      "longest_hold":     run_longest_hold();
      "sweep_load":       run_sweep_load();
      "stale_exact":      run_stale_exact();
      "marker_chain":     run_marker_chain();
      "step_no_delay":    run_step_no_delay();
      "queue_full_sweep": run_queue_full_sweep();
      default:            fail($sformatf("unknown run %s", test_name));
    endcase
    finish_checks(all_partitions);
    if (full_zero) check_full_zero();
    if (expect_full && full_counted == 0) fail("no partition counted a cell dropped for a full elastic buffer after the long stall");
    if (report_peak) check_peak();
    end_run();
  end

endmodule
