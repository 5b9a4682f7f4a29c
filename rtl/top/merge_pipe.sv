// Merge pipeline, one header per plane a cycle. The read stage takes each
// flow's entry from the flow table, forwards the writes still in flight and
// decides from registered flows where the compare stage will take the entry:
// the release engine's working state, the handback register, last cycle's
// results or the table. The compare stage judges both headers at once, merges
// their updates when they carry one flow, and its cells and decisions land in
// the egress, whose landing registers also feed the park buffer. After a core
// reset every entry is first written to learn.
module merge_pipe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               scan_en,
  input  logic [15:0]        now,            // tm_now
  input  logic [11:0]        hold_max,
  input  logic [9:0]         hold_margin,
  output logic               init_done,

  // Collection trees
  input  logic [1:0]         in_valid,
  input  logic [1:0][3:0]    in_valid_copy,  // in_valid, one flop for each 256-bit slice
  output logic               in_ready,
  input  logic [1:0][1023:0] in_cell,
  input  logic [1:0][15:0]   in_time,

  // Flow table and flow flags
  output logic [1:0]         ft_rd_en,
  output logic [1:0][9:0]    ft_rd_flow,
  input  logic [1:0][63:0]   ft_rd_data,
  input  logic [1:0]         ft_rd_enabled,
  input  logic [1:0]         ft_rd_learning,
  output logic [1:0]         ft_wr_en,
  output logic [1:0][9:0]    ft_wr_flow,
  output logic [1:0][63:0]   ft_wr_data,
  output logic [1:0]         ft_wr_learned,

  // Park buffer: probe in the read stage, parks in the compare stage
  output logic [1:0][7:0]    probe_set,
  input  logic               place_a,
  input  logic               place_b_after,
  input  logic               place_b_alone,
  output logic [1:0]         park,
  output logic [1:0]         park_void,        // a parked second copy, never to be set
  output logic [1:0][9:0]    park_flow,
  output logic [1:0][9:0]    park_seq,

  // Landing stage
  output logic [1:0]         cut,
  output logic [3:0][1:0]    cut_copy,       // cut, one flop for each 256-bit slice
  output logic [1:0]         cut_coming,     // cut after the next edge
  output logic [1:0][1023:0] compare_cell,   // cells of the compare stage
  output logic [1:0][3:0]    land_copy,      // a header lands at the next edge, one flop a slice

  // Release engine
  input  logic               eng_idle,
  input  logic               eng_owns,
  input  logic [9:0]         eng_flow,
  input  logic [63:0]        eng_entry,
  input  logic               eng_taking,
  output logic               own_measure,
  output logic [6:0]         own_delay,
  output logic [1:0]         own_parks,
  output logic               own_dropped,      // a copy is dropped for want of a way
  output logic               own_park_expect,
  output logic               own_park_ahead,   // a copy beyond E parks
  output logic [9:0]         own_ahead_seq,
  output logic               start,
  output logic               start_search,
  output logic [9:0]         start_flow,
  output logic [63:0]        start_entry,    // in the cycle after the start
  input  logic               handback,
  input  logic [9:0]         handback_flow,
  input  logic [63:0]        handback_entry,
  output logic               handback_free,

  // Events for the counters
  output logic [1:0]         ev_disabled,
  output logic [1:0]         ev_window,
  output logic [1:0]         ev_duplicate,
  output logic [1:0]         ev_no_way,
  output logic [1:0]         ev_relearn,
  output logic [1:0]         ev_delay
);

  // Flow entry; the release engine keeps the same layout
  typedef struct packed {
    logic        pending;     // a drain is wanted, or with nothing parked, stale
    logic        rejecting;   // every header rejected since stamp
    logic        marked;      // a delay marker is pending
    logic [6:0]  delay;       // plane-to-plane delay, 16 ticks a unit
    logic [7:0]  mark_time;   // tm[11:4] of the marker's first copy, or the high bits of stamp
    logic [9:0]  mark_seq;    // the marker, the run's first copy, or tm[11:2] of the latest park
    logic [9:0]  stamp;       // low bits of the gap deadline or of the first rejection's tick
    logic [9:0]  parked;
    logic [15:0] expected;
  } flow_entry_t;

  localparam logic [6:0] NO_DELAY = 7'h7F;
  localparam flow_entry_t LEARN_ENTRY = '{delay: NO_DELAY, default: '0};

  // Set of a parked cell: sequence plus the bit-reversed flow, whose top two
  // bits also take the flow's two high bits
  function automatic logic [7:0] park_set(input logic [9:0] flow, input logic [7:0] seq);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = flow[7 - i];
    end
    park_set = seq + (reversed ^ {flow[9:8], 6'd0});
  endfunction

  // Init pass
  logic [9:0] init_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 10'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 10'd1;
      init_done <= (init_count == 10'd511);
    end
  end

  // Entrance: a header, or in an idle slot a sweep token for one flow
  logic [1:0]       enter;
  logic [1:0]       token;
  logic [9:0]       sweep_flow;
  logic             sweep_ready;
  logic [1:0][9:0]  enter_flow;
  logic [1:0][15:0] enter_seq;

  assign in_ready = advance & init_done;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      enter[p] = in_valid[p] & in_ready;
      enter_seq[p] = {in_cell[p][23:16], in_cell[p][31:24]};
      enter_flow[p] = in_valid[p] ? {in_cell[p][1:0], in_cell[p][15:8]} : sweep_flow;
    end
    token[0] = in_ready & sweep_ready & ~in_valid[0];
    token[1] = in_ready & sweep_ready & in_valid[0] & ~in_valid[1];
  end

  assign ft_rd_en = enter | token;
  assign ft_rd_flow = enter_flow;

  // Read stage
  logic [1:0]         r_valid;
  logic [1:0]         r_sweep;
  logic [1:0][9:0]    r_flow;
  logic [1:0][15:0]   r_seq;
  logic [1:0][15:0]   r_time;
  logic [1:0][7:0]    r_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 2'b00;
    end else if (advance) begin
      r_valid <= enter | token;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 0; p < 2; p++) begin
        r_sweep[p] <= ~enter[p];
        r_flow[p] <= enter_flow[p];
        r_seq[p] <= enter_seq[p];
        r_time[p] <= in_time[p];
        r_set[p] <= park_set(enter_flow[p], enter_seq[p][7:0]);
      end
    end
  end

  assign probe_set = r_set;

  // Writes in flight: W holds the results of the last compare cycle, W2
  // those written at the read edge, which reads old data, and the handback
  // register the engine's last working state until it reaches the table.
  // W, its compare copies (w_check), the compare stage's entry and the
  // started entry are held inverted: the kit's flops have only an inverted
  // output, and every reader of these wants the true value.
  logic [1:0]              w_valid;
  logic [1:0]              w_learned;
  logic [1:0][9:0]         w_flow;
  logic [1:0][63:0]        w_held;
  logic [1:0][1:0][63:0]   w_check_held;
  flow_entry_t [1:0]       w_entry;
  flow_entry_t [1:0][1:0]  w_check;
  logic [1:0]              w2_valid;
  logic [1:0]              w2_learned;
  logic [1:0][9:0]         w2_flow;
  flow_entry_t [1:0]       w2_entry;
  logic                    hb_valid;
  logic [9:0]              hb_flow;
  flow_entry_t             hb_entry;

  flow_entry_t [1:0] r_entry;
  logic [1:0]        r_learning;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      r_entry[p] = ft_rd_data[p];
      r_learning[p] = ft_rd_learning[p];
      for (int q = 0; q < 2; q++) begin
        if (w2_valid[q] && (w2_flow[q] == r_flow[p])) begin
          r_entry[p] = w2_entry[q];
          r_learning[p] = r_learning[p] & ~w2_learned[q];
        end
      end
      for (int q = 0; q < 2; q++) begin
        if (w_valid[q] && (w_flow[q] == r_flow[p])) begin
          r_entry[p] = w_entry[q];
          r_learning[p] = r_learning[p] & ~w_learned[q];
        end
      end
    end
  end

  // Where the compare stage takes each entry from, decided here from
  // registered flows so that the compare stage starts from flops: the
  // engine's state if the engine owns the flow, else the handback register,
  // else this cycle's result (in W by then), else the table. A flow that the
  // engine takes at this edge is owned from then on, but its entry still
  // comes from W or the table for one cycle, while the engine loads it.
  logic [1:0]        c_valid;
  logic [1:0][9:0]   c_flow;
  logic [1:0]        result_write;
  logic [1:0]        flush;
  logic              hb_keep;
  logic              start_a;
  logic [1:0]        owned_next;
  logic [1:0]        from_engine;
  logic [1:0]        from_hb;
  logic [1:0][1:0]   from_result;
  logic [1:0][1:0]   result_match;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic eq_engine;
      logic eq_hb;
      logic [1:0] eq_c;
      eq_engine = (r_flow[p] == eng_flow);
      eq_hb = (r_flow[p] == hb_flow);
      eq_c[0] = (r_flow[p] == c_flow[0]);
      eq_c[1] = (r_flow[p] == c_flow[1]);
      from_engine[p] = eng_owns & ~handback & eq_engine;
      owned_next[p] = from_engine[p] | (start & (start_a ? eq_c[0] : eq_c[1]));
      from_hb[p] = ~from_engine[p] & (handback ? eq_engine : (hb_keep & eq_hb));
      for (int q = 0; q < 2; q++) begin
        result_match[p][q] = result_write[q] & (flush[q] ? eq_hb : eq_c[q]);
      end
      from_result[p][1] = ~from_engine[p] & ~from_hb[p] & result_match[p][1];
      from_result[p][0] = ~from_engine[p] & ~from_hb[p] & ~result_match[p][1] & result_match[p][0];
    end
  end

  // Compare stage registers
  logic [1:0]         c_sweep;
  logic [1:0][15:0]   c_seq;
  logic [1:0][15:0]   c_key;
  logic [1:0][5:0]    c_key_high_less;
  logic [1:0][5:0]    c_key_high_more;
  logic [1:0][15:0]   c_time;
  logic [1:0][63:0]   c_held;
  flow_entry_t [1:0]  c_entry;
  logic [1:0]         c_enabled;
  logic [1:0]         c_learning;
  logic               c_same;
  logic [1:0]         c_owned;
  logic [1:0]         c_from_engine;
  logic [1:0]         c_from_hb;
  logic [1:0][1:0]    c_from_result;
  logic [1:0][1:0]    c_result_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 2'b00;
    end else if (advance) begin
      c_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      c_sweep <= r_sweep;
      c_flow <= r_flow;
      c_seq <= r_seq;
      for (int p = 0; p < 2; p++) begin
        c_key[p] <= r_seq[p];
        c_key_high_less[p] <= r_seq[p][15:10] - 6'd1;
        c_key_high_more[p] <= r_seq[p][15:10] + 6'd1;
      end
      c_time <= r_time;
      c_held <= ~r_entry;
      c_enabled <= ft_rd_enabled;
      c_learning <= r_learning;
      c_same <= r_valid[0] & r_valid[1] & (r_flow[0] == r_flow[1]);
      c_owned <= owned_next;
      c_from_engine <= from_engine;
      c_from_hb <= from_hb;
      c_from_result <= from_result;
      c_result_match <= result_match;
    end
  end

  assign c_entry = ~c_held;

  // Cell registers of the read and compare stages, one clock gate per
  // 256-bit slice. Each slice keeps its own copies of the header flags
  // behind its gate enables, so that a gated group stays next to the logic
  // it feeds. The landing registers sit in the egress, so the cell crosses
  // to the egress in the compare cycle with no logic on the way.
  for (genvar p = 0; p < 2; p++) begin : g_cell
    for (genvar s = 0; s < 4; s++) begin : g_slice
      logic         r_header;
      logic         c_header;
      logic         r_clk;
      logic         c_clk;
      logic [255:0] r_part;
      logic [255:0] c_part;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          r_header <= 1'b0;
          c_header <= 1'b0;
        end else if (advance) begin
          r_header <= enter[p];
          c_header <= r_header;
        end
      end

      clock_gate u_r_gate (
        .clk     (clk),
        .en      (in_valid_copy[p][s] & in_ready),
        .test_en (scan_en),
        .gclk    (r_clk)
      );

      clock_gate u_c_gate (
        .clk     (clk),
        .en      (advance & r_header),
        .test_en (scan_en),
        .gclk    (c_clk)
      );

      // The compare stage holds the cell inverted. The kit's flops have only
      // an inverted output, so the polarity alternates from the collection
      // tree's output register on and no stage needs an inverter.
      always_ff @(posedge r_clk) begin
        r_part <= in_cell[p][256*s +: 256];
      end

      always_ff @(posedge c_clk) begin
        c_part <= ~r_part;
      end

      assign compare_cell[p][256*s +: 256] = ~c_part;
      assign land_copy[p][s] = c_header;
    end
  end

  // Time arithmetic. Deadlines count units of four ticks in 13 bits. A new
  // deadline lies one unit past now plus the hold time rounded up, which is
  // never earlier than the exact one. Its sums with now are registered a
  // cycle early and so take one unit more. A first rejection is stamped to
  // the tick in 16 bits.
  logic [9:0]  now_units;
  logic [12:0] now_deadline;
  logic [10:0] max_units;
  logic [8:0]  margin_units;
  logic [12:0] deadline_max;
  logic [12:0] deadline_margin;
  logic [15:0] stale_limit;

  assign now_units = now[11:2];
  assign now_deadline = now[14:2];
  assign max_units = {1'b0, hold_max[11:2]} + {10'd0, |hold_max[1:0]};
  assign margin_units = {1'b0, hold_margin[9:2]} + {8'd0, |hold_margin[1:0]};

  // The stale limit is now less HOLD_MAX less one as of the next edge, so a
  // flow reads stale exactly from HOLD_MAX + 1 ticks after its stamp.
  always_ff @(posedge clk) begin
    deadline_max <= now_deadline + {2'd0, max_units} + 13'd2;
    deadline_margin <= now_deadline + {4'd0, margin_units} + 13'd2;
    stale_limit <= now - {4'd0, hold_max} - {15'd0, ~advance};
  end

  function automatic logic [12:0] new_deadline(input logic [6:0] delay);
    logic [10:0] measured;
    measured = {2'd0, delay, 2'd0} + {2'd0, margin_units};
    if ((delay == NO_DELAY) || (measured > max_units)) begin
      new_deadline = deadline_max;
    end else begin
      new_deadline = deadline_margin + {4'd0, delay, 2'd0};
    end
  endfunction

  // A deadline is at most 514 units ahead and reads as passed for the 7,672
  // units from it (30,688 ticks), which is longer than any sweep pass. A
  // stamp reads stale for 32,768 ticks from the limit, and the first token
  // after that makes the flow stale until its next header.
  function automatic logic passed(input logic [12:0] deadline);
    logic [12:0] since;
    since = now_deadline - deadline;
    passed = ~((&since[12:9]) | (since[12:9] == 4'b1110) & (&since[8:3]));
  endfunction

  function automatic logic stale_since(input logic [15:0] stamp);
    stale_since = ~(stale_limit[15] ^ stamp[15] ^ (stale_limit[14:0] < stamp[14:0]));
  endfunction

  // Compare stage. Each header is classified against every source of its
  // entry at once, and the registered one-hot select then picks the answer,
  // so no multiplexed entry stands in front of the arithmetic.
  localparam int SOURCES = 5;

  logic [1:0]                      header;
  logic [1:0]                      owned;
  logic [1:0]                      learning;
  logic [1:0][SOURCES-1:0]         select;
  flow_entry_t [1:0][SOURCES-1:0]  candidate;
  flow_entry_t [1:0]               base;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      header[p] = c_valid[p] & ~c_sweep[p];
      owned[p] = c_owned[p];
      select[p][4] = c_from_engine[p];
      select[p][3] = c_from_hb[p];
      select[p][2] = c_from_result[p][1];
      select[p][1] = c_from_result[p][0];
      select[p][0] = ~c_from_engine[p] & ~c_from_hb[p] & ~c_from_result[p][0] & ~c_from_result[p][1];
      candidate[p][4] = eng_entry;
      candidate[p][3] = hb_entry;
      candidate[p][2] = w_check[p][1];
      candidate[p][1] = w_check[p][0];
      candidate[p][0] = c_entry[p];
      base[p] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        base[p] = base[p] | ({64{select[p][i]}} & candidate[p][i]);
      end
      learning[p] = c_learning[p] & ~(c_result_match[p][0] & w_learned[0])
                    & ~(c_result_match[p][1] & w_learned[1]);
    end
  end

  // Classes of each header against each source
  logic [1:0] at_expect;
  logic [1:0] window;
  logic [1:0] behind;
  logic [1:0] close_behind;
  logic [1:0] marker_hit;
  logic [1:0] reject_class;
  logic [1:0] stale;
  logic [1:0] quiet;
  logic [1:0] taken;
  logic [1:0][7:0] elapsed;
  logic [1:0][6:0] measured_delay;
  logic            same_seq;

  // With d = s - E, a header is near when d < 1,024, close behind when
  // d >= 64,512 and behind when d[15] is set. Near and close behind are told
  // from equalities of the high six bits, picked by a compare of the low ten,
  // against s[15:10] - 1 and s[15:10] + 1 registered in the read stage, and
  // behind from a compare of the low fifteen bits. All are shallower than
  // the subtraction.
  for (genvar p = 0; p < 2; p++) begin : g_class
    logic [SOURCES-1:0] source_at;
    logic [SOURCES-1:0] source_near;
    logic [SOURCES-1:0] source_behind;
    logic [SOURCES-1:0] source_close;
    logic [SOURCES-1:0] source_hit;
    logic [SOURCES-1:0] source_stale;
    logic [SOURCES-1:0] source_quiet;
    logic               near;

    always_comb begin
      for (int i = 0; i < SOURCES; i++) begin
        logic [15:0] expected;
        logic        lower;
        expected = candidate[p][i].expected;
        lower = (c_key[p][9:0] < expected[9:0]);
        source_at[i] = (c_key[p] == expected);
        source_near[i] = lower ? (c_key_high_less[p] == expected[15:10]) : (c_key[p][15:10] == expected[15:10]);
        source_behind[i] = c_key[p][15] ^ expected[15] ^ (c_key[p][14:0] < expected[14:0]);
        source_close[i] = lower ? (c_key[p][15:10] == expected[15:10]) : (c_key_high_more[p] == expected[15:10]);
        source_hit[i] = candidate[p][i].marked & (candidate[p][i].mark_seq == c_key[p][9:0]);
        source_stale[i] = candidate[p][i].rejecting & (candidate[p][i].parked == 10'd0)
                          & (candidate[p][i].pending
                             | stale_since({candidate[p][i].mark_time[5:0], candidate[p][i].stamp}));
        source_quiet[i] = (candidate[p][i].parked == 10'd0);
      end
    end

    assign at_expect[p] = |(select[p] & source_at);
    assign near = |(select[p] & source_near);
    assign behind[p] = |(select[p] & source_behind);
    assign close_behind[p] = |(select[p] & source_close);
    assign marker_hit[p] = |(select[p] & source_hit);
    assign stale[p] = |(select[p] & source_stale);
    assign quiet[p] = |(select[p] & source_quiet);
    assign window[p] = ~at_expect[p] & near;
    assign reject_class[p] = ~near & ~close_behind[p] & ~(behind[p] & marker_hit[p]);
    assign taken[p] = owned[p] & at_expect[p] & eng_taking;
    // B's copy of A's cell counts from A's time. A second copy stamped up to
    // 32 units before the first one measures the least delay.
    if (p == 1) begin : g_elapsed_b
      assign elapsed[p] = c_time[p][11:4] - (same_seq ? c_time[0][11:4] : base[p].mark_time);
    end else begin : g_elapsed_a
      assign elapsed[p] = c_time[p][11:4] - base[p].mark_time;
    end
    assign measured_delay[p] = (elapsed[p] >= 8'd224) ? 7'd1
                               : (elapsed[p] > 8'd125) ? 7'd126 : 7'(elapsed[p] + 8'd1);
  end

  // Run of parked copies. While a flow has copies parked and no marker
  // pending, mark_seq holds the lowest parked sequence, and the rejecting
  // flag, which is otherwise kept only with nothing parked, says that the
  // parked copies are exactly one of each sequence from there on. A header
  // inside that run is then a second copy and is dropped as a duplicate
  // rather than parked, and one right after it extends the run.
  logic [1:0][9:0] run_offset;
  logic [1:0]      in_run;
  logic [1:0]      run_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [10:0] past;
      run_offset[p] = c_key[p][9:0] - base[p].mark_seq;
      past = {1'b0, run_offset[p]} - {1'b0, base[p].parked};
      in_run[p] = base[p].rejecting & ~base[p].marked & past[10];
      run_next[p] = (past == 11'd0);
    end
  end

  // Learning. A header of a learning flow is learnt only once nothing of it
  // is parked or waiting for the engine, because copies left from before
  // could never be found from a new E; until then it is judged against the
  // old E. A stale flow, which has nothing parked, learns its next header
  // unless that is a duplicate close behind E, which would then leave a
  // second time. When both planes carry one flow, A does the learning.
  logic [1:0] enabled_header;
  logic [1:0] may_learn;
  logic [1:0] learn_quiet;
  logic [1:0] relearn;
  logic [1:0] learn_now;
  logic       a_leads_pair;

  assign a_leads_pair = c_same & header[0];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      enabled_header[p] = header[p] & c_enabled[p];
      may_learn[p] = enabled_header[p] & ~owned[p] & ~((p == 1) && a_leads_pair);
      learn_quiet[p] = may_learn[p] & learning[p] & quiet[p];
      relearn[p] = may_learn[p] & ~learning[p] & stale[p] & ~close_behind[p];
      learn_now[p] = learn_quiet[p] | (may_learn[p] & stale[p] & ~close_behind[p]);
    end
  end

  // B against the sequence after A's, for a pair in which A learns, and B's
  // copy of A's own cell
  logic [15:0] pair_distance;
  logic        pair_at;
  logic        pair_window;
  logic        pair_behind;

  assign pair_distance = c_seq[1] - c_seq[0] - 16'd1;
  assign pair_at = (pair_distance == 16'd0);
  assign pair_window = ~pair_at & (pair_distance[15:10] == 6'd0);
  assign pair_behind = pair_distance[15];
  assign same_seq = a_leads_pair & (c_seq[1] == c_seq[0]);

  // A's cut of a pair sets the marker when none is pending and nothing is
  // parked, and renews its time when it has the marker's sequence
  logic pair_marks;

  assign pair_marks = (base[1].marked ? (base[1].mark_seq == c_seq[0][9:0]) : (base[1].parked == 10'd0));

  // Outcome of each header. A flow owned by the engine, or waiting for it,
  // parks every cell from E on, E included, so no copy is left behind; a
  // copy of E that the engine takes at this edge is a duplicate. A rejected
  // header that relearns is cut through as a learnt one.
  logic [1:0] cut_now;
  logic [1:0] park_want;
  logic [1:0] rejected;
  logic [1:0] out_of_window;
  logic [1:0] duplicate;
  logic [1:0] measured;
  logic       a_learns;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic waits;
      waits = owned[p] | base[p].pending;
      cut_now[p] = enabled_header[p] & (learn_now[p] | (at_expect[p] & ~waits));
      park_want[p] = enabled_header[p] & ~learn_now[p] & ~taken[p] & (window[p] | (at_expect[p] & waits));
      rejected[p] = enabled_header[p] & ~learn_now[p] & reject_class[p];
      out_of_window[p] = rejected[p] & ~behind[p];
      duplicate[p] = enabled_header[p] & ~learn_now[p] & (behind[p] | taken[p]);
      measured[p] = enabled_header[p] & ~learn_now[p] & behind[p] & marker_hit[p];
    end

    a_learns = a_leads_pair & learn_now[0];
    if (a_learns) begin
      cut_now[1] = enabled_header[1] & pair_at;
      park_want[1] = enabled_header[1] & pair_window;
      rejected[1] = enabled_header[1] & ~pair_at & ~pair_window & ~pair_behind;
      out_of_window[1] = rejected[1];
      duplicate[1] = enabled_header[1] & pair_behind;
      measured[1] = 1'b0;
    end

    // B's copy of A's cell takes A's class, so it is a duplicate whenever A
    // is accepted and rejected with A otherwise. When A's cut sets the marker
    // or renews its time, B's copy measures the delay at once, since no later
    // copy of that sequence will come.
    if (same_seq) begin
      cut_now[1] = 1'b0;
      park_want[1] = 1'b0;
      measured[1] = enabled_header[1] & cut_now[0] & pair_marks;
      duplicate[1] = enabled_header[1] & (cut_now[0] | park_want[0] | duplicate[0] | measured[0]);
      rejected[1] = rejected[0];
      out_of_window[1] = out_of_window[0];
    end

    // A marker cleared by A's measurement is gone for B
    if (c_same && measured[0]) begin
      measured[1] = 1'b0;
    end
  end

  // Placement: B's slot depends on whether A parks. A flow whose count of
  // parked copies is at its 10-bit limit parks no more, counted as no way.
  // A second copy inside the flow's run is a duplicate, but it still takes
  // its slot for this cycle, and the park buffer never sets it. This keeps
  // the run check off the park buffer's paths from the park decisions.
  logic [1:0] placed;
  logic [1:0] slotted;
  logic [1:0] count_full;
  logic [1:0] repeat_copy;
  logic [1:0] no_way;

  assign count_full[0] = (base[0].parked >= 10'd1022);
  assign count_full[1] = (base[1].parked >= 10'd1022);
  assign repeat_copy = park_want & in_run;
  assign park = park_want & ~count_full;
  assign slotted[0] = park[0] & place_a;
  assign slotted[1] = park[1] & (slotted[0] ? place_b_after : place_b_alone);
  assign placed = slotted & ~repeat_copy;
  assign no_way = park_want & ~repeat_copy & ~slotted;
  assign park_void = slotted & repeat_copy;
  assign park_flow = c_flow;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      park_seq[p] = c_seq[p][9:0];
    end
  end

  // A sweep token that finds its flow stale sets pending, which keeps the
  // flow stale until its next header; without it the stamp would seem fresh
  // again once the 16-bit difference wraps. The flow's word stays marked for
  // the sweep until then.
  logic [1:0] refresh;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      refresh[p] = c_valid[p] & c_sweep[p] & ~c_same & ~owned[p] & c_enabled[p] & stale[p] & ~base[p].pending;
    end
  end

  // New entry of each flow judged. When both carry one flow, B's entry
  // takes both updates and A's is not written.
  flow_entry_t [1:0] entry_out;
  logic [1:0]        drain_due;

  for (genvar p = 0; p < 2; p++) begin : g_update
    logic [1:0]  parks_in;
    logic        cuts_in;
    logic        accepted;
    logic        rejects;
    logic        any_relearn;
    logic [9:0]  parked_one;
    logic [9:0]  parked_two;
    logic [12:0] gap_deadline;
    logic        settled;
    logic        run_keeps;
    logic        cut_before;
    logic        keeps_marker;
    logic        gap_opens;
    logic        arrives;

    assign parked_one = base[p].parked + 10'd1;
    assign parked_two = base[p].parked + 10'd2;
    assign gap_deadline = new_deadline(base[p].delay);

    // A cut-through over a run of parked copies needs the engine only when
    // the run starts right after it, at an offset of -1; any other parked
    // copies always do. The cut is B's own, or A's when both carry the flow.
    if (p == 1) begin : g_cut_b
      assign cut_before = cut_now[1] ? (&run_offset[1]) : (&run_offset[0]);
    end else begin : g_cut_a
      assign cut_before = &run_offset[0];
    end

    assign drain_due[p] = (base[p].parked != 10'd0) & (~base[p].rejecting | base[p].marked | cut_before);

    always_comb begin
      if ((p == 1) && c_same) begin
        parks_in = {placed[0] & placed[1], placed[0] ^ placed[1]};
        cuts_in = cut_now[0] | cut_now[1];
        accepted = cut_now[0] | cut_now[1] | placed[0] | placed[1];
        rejects = rejected[0] | rejected[1];
        any_relearn = relearn[0];
      end else begin
        parks_in = {1'b0, placed[p]};
        cuts_in = cut_now[p];
        accepted = cut_now[p] | placed[p];
        rejects = rejected[p];
        any_relearn = relearn[p];
      end
      settled = (base[p].parked == 10'd0) & (parks_in == 2'd0);
      keeps_marker = (base[p].parked != 10'd0) | (base[p].delay == NO_DELAY);
      arrives = (parks_in != 2'd0) | (((p == 1) && c_same) ? (|no_way) : no_way[p]);
      gap_opens = (parks_in != 2'd0) & ~cuts_in & (base[p].parked == 10'd0) & ~owned[p];
      if ((p == 1) && c_same) begin
        run_keeps = (parks_in == 2'd0) | ((parks_in == 2'd1) & (placed[0] ? run_next[0] : run_next[1]));
      end else begin
        run_keeps = ~placed[p] | run_next[p];
      end

      entry_out[p] = base[p];
      if (any_relearn) begin
        entry_out[p].marked = 1'b0;
        entry_out[p].rejecting = 1'b0;
      end

      // Expected sequence
      if (cut_now[p]) begin
        entry_out[p].expected = c_seq[p] + 16'd1;
      end else if ((p == 1) && c_same && cut_now[0]) begin
        entry_out[p].expected = c_seq[0] + 16'd1;
      end

      // Marker. A cut-through sets it when none is pending and the flow has
      // nothing parked, and replaces the first-copy time when it has the
      // marker's sequence; a measurement clears it. A's change comes first,
      // and B's cut counts only when A did not cut, since both cut only when
      // A learns.
      begin
        logic       marked_before;
        logic       b_cuts;
        marked_before = base[p].marked & ~any_relearn;
        b_cuts = (p == 1) && cut_now[1] && !(c_same && cut_now[0]);
        if ((p == 0 || c_same) && cut_now[0]) begin
          if (!marked_before && settled) begin
            entry_out[p].marked = 1'b1;
            entry_out[p].mark_seq = c_seq[0][9:0];
            entry_out[p].mark_time = c_time[0][11:4];
          end else if (marked_before && (base[p].mark_seq == c_seq[0][9:0])) begin
            entry_out[p].mark_time = c_time[0][11:4];
          end
        end
        if ((p == 0 || c_same) && measured[0]) begin
          entry_out[p].marked = 1'b0;
          entry_out[p].delay = measured_delay[0];
        end
        if (b_cuts) begin
          if ((!marked_before || (c_same && measured[0])) && settled) begin
            entry_out[p].marked = 1'b1;
            entry_out[p].mark_seq = c_seq[1][9:0];
            entry_out[p].mark_time = c_time[1][11:4];
          end else if (marked_before && (base[p].mark_seq == c_seq[1][9:0])) begin
            entry_out[p].mark_time = c_time[1][11:4];
          end
        end
        if ((p == 1) && measured[1]) begin
          entry_out[p].marked = 1'b0;
          entry_out[p].delay = measured_delay[1];
        end
      end

      // Parked copies, a new gap, a drain wanted, the stale clock. With
      // nothing parked, pending marks a flow that stays stale until it is
      // accepted or learns.
      entry_out[p].parked = ({10{parks_in == 2'd0}} & base[p].parked)
                            | ({10{parks_in == 2'd1}} & parked_one)
                            | ({10{parks_in == 2'd2}} & parked_two);
      if (accepted && (base[p].parked == 10'd0)) begin
        entry_out[p].pending = 1'b0;
      end
      if (cuts_in && (drain_due[p] || ((parks_in != 2'd0) && (base[p].parked == 10'd0))) && !owned[p]) begin
        entry_out[p].pending = 1'b1;
      end
      if (gap_opens) begin
        entry_out[p].stamp = gap_deadline[9:0];
      end
      if (accepted) begin
        entry_out[p].rejecting = 1'b0;
      end else if (rejects && (base[p].parked == 10'd0) && !base[p].rejecting) begin
        entry_out[p].rejecting = 1'b1;
        entry_out[p].marked = 1'b0;
        entry_out[p].stamp = now[9:0];
        entry_out[p].mark_time = {2'd0, now[15:10]};
      end
      if (refresh[p]) begin
        entry_out[p].pending = 1'b1;
      end

      // Run of the parked copies: started by a single first copy, kept by
      // copies that extend it, lost for good to any other copy or a marker.
      // Outside a run, mark_seq holds the time of the latest park, or of a
      // copy dropped for want of a way, which bounds the wait of a gap that
      // the engine finds behind older copies.
      // A flow that has measured its delay gives a pending marker up when it
      // starts to park, because without a run both planes' copies park. A
      // flow with no delay yet keeps it, or it would hold for HOLD_MAX, and
      // its delay field holds the deadline's high bits and the latest park
      // in units of 128 ticks instead. A marker measured with copies parked
      // leaves now as the latest park, which is later than every park.
      if (!settled) begin
        if (!keeps_marker) begin
          entry_out[p].marked = 1'b0;
        end
        if (entry_out[p].marked) begin
          if (arrives) begin
            {entry_out[p].rejecting, entry_out[p].delay[3:0]} = now[11:7];
          end else begin
            entry_out[p].rejecting = base[p].rejecting;
          end
        end else if (base[p].parked == 10'd0) begin
          entry_out[p].rejecting = (parks_in == 2'd1);
        end else begin
          entry_out[p].rejecting = base[p].rejecting & ~base[p].marked & run_keeps;
        end
        if (base[p].marked && !entry_out[p].marked && (base[p].parked != 10'd0)) begin
          entry_out[p].mark_time = {5'd0, base[p].delay[6:4]};
          entry_out[p].mark_seq = now_units;
        end
        if (!entry_out[p].marked && (base[p].parked == 10'd0) && (parks_in == 2'd1)) begin
          entry_out[p].mark_seq = ((p == 1) && c_same && placed[0]) ? c_seq[0][9:0] : c_seq[p][9:0];
        end else if (!entry_out[p].marked && arrives && !entry_out[p].rejecting) begin
          entry_out[p].mark_seq = now_units;
        end
      end
      if (gap_opens && entry_out[p].marked) begin
        entry_out[p].delay[6:4] = gap_deadline[12:10];
      end else if (gap_opens) begin
        entry_out[p].mark_time = {5'd0, gap_deadline[12:10]};
      end
    end
  end

  // Results: table writes, the owned flow's update and one engine start
  logic [1:0] write;
  logic [1:0] want_drain;
  logic [1:0] want_search;
  logic [1:0] owned_header;
  logic [1:0] learned;
  logic [1:0] cuts;
  logic       start_b;

  // A drain is started for a cut-through that needs one or for a flow that
  // waits; a flow that only now gains its first copy beside a cut-through
  // waits for its next header or the sweep.
  assign cuts[0] = cut_now[0];
  assign cuts[1] = cut_now[1] | (c_same & cut_now[0]);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      owned_header[p] = enabled_header[p] & owned[p];
      want_drain[p] = c_valid[p] & ~owned[p]
                      & ((base[p].pending & (base[p].parked != 10'd0)) | (cuts[p] & drain_due[p]));
      want_search[p] = c_valid[p] & ~owned[p] & ~base[p].pending & ~cuts[p]
                       & (base[p].parked != 10'd0) & passed({base[p].marked ? base[p].delay[6:4] : base[p].mark_time[2:0], base[p].stamp});
    end
    write[1] = (enabled_header[1] & ~owned[1]) | refresh[1];
    write[0] = ((enabled_header[0] & ~owned[0]) | refresh[0]) & ~(c_same & write[1]);
    learned[0] = learn_now[0];
    learned[1] = learn_now[1] | (c_same & learn_now[0]);
  end

  // An owned header changes only the parked count and, by a measurement,
  // the marker and the delay
  logic [1:0] own_measured;

  assign own_measured = owned_header & measured;
  assign own_measure = advance & (|own_measured);
  assign own_delay = own_measured[0] ? measured_delay[0] : measured_delay[1];
  assign own_parks = {1'b0, owned_header[0] & placed[0]} + {1'b0, owned_header[1] & placed[1]};
  assign own_dropped = |(owned_header & no_way);
  assign own_park_ahead = advance & ((owned_header[0] & placed[0] & window[0])
                                     | (owned_header[1] & placed[1] & window[1]));
  assign own_ahead_seq = (owned_header[0] & placed[0] & window[0]) ? c_seq[0][9:0] : c_seq[1][9:0];
  assign own_park_expect = advance & ((owned_header[0] & placed[0] & at_expect[0])
                                      | (owned_header[1] & placed[1] & at_expect[1]));

  // Engine queue. A flow that asks while the engine is busy joins a short
  // queue, and while the queue holds a flow only its head may take the
  // engine. Flows are served in the order they asked, so a flow that
  // carries most of the load never retakes the engine ahead of a slow flow
  // whose trailing copies would otherwise park. The join is registered and
  // lands a cycle later, so the register is searched with the queue.
  localparam int QUEUE_DEPTH = 2;

  logic [QUEUE_DEPTH-1:0]      queue_valid;
  logic [QUEUE_DEPTH-1:0][9:0] queue_flow;
  logic                        join_valid;
  logic [9:0]                  join_flow;
  logic [1:0]                  ask;
  logic [1:0]                  queued;
  logic [1:0]                  turn;
  logic [1:0]                  refused;
  logic                        pop;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ask[p] = want_drain[p] | want_search[p];
      queued[p] = join_valid & (join_flow == c_flow[p]);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queued[p] = queued[p] | (queue_valid[i] & (queue_flow[i] == c_flow[p]));
      end
      turn[p] = ~queue_valid[0] | (c_flow[p] == queue_flow[0]);
    end
  end

  assign start_a = ask[0] & ~c_same & turn[0];
  assign start_b = ask[1] & turn[1];
  assign refused[0] = ask[0] & ~c_same & ~(eng_idle & turn[0]) & ~queued[0];
  assign refused[1] = ask[1] & ~(eng_idle & turn[1] & ~start_a) & ~queued[1];

  // The head leaves when it reaches the compare stage with the engine idle,
  // whether it starts or no longer needs a drain
  assign pop = advance & eng_idle & queue_valid[0] & ((c_valid[0] & turn[0]) | (c_valid[1] & turn[1]));

  // A join fills the first empty entry, or the last one left after a pop
  logic [QUEUE_DEPTH-1:0] valid_above;
  logic [QUEUE_DEPTH-1:0] valid_below;
  logic [QUEUE_DEPTH-1:0] slot;

  assign valid_above = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
  assign valid_below = {queue_valid[QUEUE_DEPTH-2:0], 1'b1};
  assign slot = pop ? (queue_valid & ~valid_above) : (~queue_valid & valid_below);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      queue_valid <= '0;
    end else if (advance) begin
      join_valid <= |refused;
      if (pop) begin
        queue_valid <= {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (join_valid && slot[i]) begin
          queue_valid[i] <= 1'b1;
        end
      end
    end
  end

  // A token's join that finds the queue full, or a token of B refused beside
  // A's refused header, is lost. The sweep then goes back to that flow, so
  // a flow found expired waits for room in the queue rather than for the
  // next pass.
  logic       join_token;
  logic       token_skipped;
  logic [9:0] skipped_flow;
  logic       join_lost;
  logic       rewind;
  logic [9:0] rewind_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_skipped <= 1'b0;
    end else if (advance) begin
      token_skipped <= refused[0] & refused[1] & c_sweep[1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      join_token <= refused[0] ? c_sweep[0] : c_sweep[1];
      skipped_flow <= c_flow[1];
    end
  end

  assign join_lost = join_valid & ~(|slot);
  assign rewind = advance & ((join_lost & join_token) | token_skipped);
  assign rewind_flow = token_skipped ? skipped_flow : join_flow;

  always_ff @(posedge clk) begin
    if (advance) begin
      join_flow <= refused[0] ? c_flow[0] : c_flow[1];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (join_valid && slot[i]) begin
          queue_flow[i] <= join_flow;
        end else if (pop && i < QUEUE_DEPTH - 1) begin
          queue_flow[i] <= queue_flow[i + 1];
        end
      end
    end
  end

  assign start = advance & eng_idle & (start_a | start_b);
  assign start_search = start_a ? ~want_drain[0] : ~want_drain[1];
  assign start_flow = start_a ? c_flow[0] : c_flow[1];

  // The started flow's entry, for the engine's first cycle
  logic [63:0] started_held;

  always_ff @(posedge clk) begin
    if (advance) begin
      started_held <= start_a ? ~entry_out[0] : ~entry_out[1];
    end
  end

  assign start_entry = ~started_held;

  // Handback register: written to the table in a free writer slot, and
  // dropped as soon as a newer result of its flow is written
  logic superseded;

  assign superseded = (write[0] & (c_flow[0] == hb_flow)) | (write[1] & (c_flow[1] == hb_flow));
  assign flush[0] = hb_valid & ~superseded & ~write[0];
  assign flush[1] = hb_valid & ~superseded & write[0] & ~write[1];
  assign hb_keep = hb_valid & ~superseded & ~flush[0] & ~flush[1];
  assign handback_free = ~hb_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hb_valid <= 1'b0;
    end else if (advance) begin
      hb_valid <= handback | hb_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && handback) begin
      hb_flow <= handback_flow;
      hb_entry <= handback_entry;
    end
  end

  // Write registers, and the init pass through them
  logic [1:0][9:0]   result_flow;
  flow_entry_t [1:0] result_entry;
  logic [1:0]        result_learned;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      result_write[p] = write[p] | flush[p];
      result_flow[p] = flush[p] ? hb_flow : c_flow[p];
      if (!init_done) begin
        result_entry[p] = LEARN_ENTRY;
      end else begin
        result_entry[p] = flush[p] ? hb_entry : entry_out[p];
      end
      result_learned[p] = ~flush[p] & learned[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 2'b00;
      w2_valid <= 2'b00;
    end else if (advance) begin
      w_valid <= init_done ? result_write : 2'b11;
      w2_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 0; p < 2; p++) begin
        w_held[p] <= ~result_entry[p];
        w_check_held[0][p] <= ~result_entry[p];
        w_check_held[1][p] <= ~result_entry[p];
        if (!init_done) begin
          w_flow[p] <= {1'(p), init_count[8:0]};
          w_learned[p] <= 1'b0;
        end else begin
          w_flow[p] <= result_flow[p];
          w_learned[p] <= result_learned[p];
        end
      end
      w2_flow <= w_flow;
      w2_entry <= w_entry;
      w2_learned <= w_learned;
    end
  end

  assign w_entry = ~w_held;
  assign w_check = ~w_check_held;

  assign ft_wr_en = advance ? w_valid : 2'b00;
  assign ft_wr_flow = w_flow;
  assign ft_wr_data = w_entry;
  assign ft_wr_learned = w_learned;

  // Landing stage. The egress sees the cells of the next edge ahead: this
  // cycle's decisions, or while the merge core is held, the landed ones.
  assign cut_coming = advance ? cut_now : cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut <= 2'b00;
      cut_copy <= '0;
    end else if (advance) begin
      cut <= cut_now;
      cut_copy <= {4{cut_now}};
    end
  end

  // The queue's head is offered in idle slots while the engine is idle,
  // ahead of the sweep
  logic offer_head;

  assign offer_head = queue_valid[0] & eng_idle;

  // Sweep. A word of 32 flows is marked while any of them may hold parked
  // copies or be rejecting and not yet stale: a pass over the word clears the
  // mark, and any result that still shows either marks the word again.
  // Between passes the words are stepped through one a cycle, and a pass
  // offers one flow a cycle in an idle entrance slot. At full load a pass
  // over every word takes about 8,500 cycles, and at most 16,384 when the
  // idle slots of both planes fall together.
  logic [31:0] marked;
  logic [31:0] mark_set;
  logic        passing;
  logic [4:0]  pass_word;
  logic [4:0]  pass_index;

  always_comb begin
    mark_set = 32'd0;
    for (int p = 0; p < 2; p++) begin
      if (advance && w_valid[p] && init_done
          && ((w_entry[p].parked != 10'd0) || (w_entry[p].rejecting && !w_entry[p].pending))) begin
        mark_set[w_flow[p][9:5]] = 1'b1;
      end
      if (advance && c_valid[p] && c_sweep[p]
          && ((base[p].parked != 10'd0)
              || (base[p].rejecting && c_enabled[p] && !base[p].pending))) begin
        mark_set[c_flow[p][9:5]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= 32'd0;
      passing <= 1'b0;
      pass_word <= 5'd0;
      pass_index <= 5'd0;
    end else begin
      if (rewind) begin
        marked <= marked | ({31'd0, passing} << pass_word) | mark_set;
      end else if (advance && !passing && marked[pass_word]) begin
        marked <= (marked & ~(32'd1 << pass_word)) | mark_set;
      end else begin
        marked <= marked | mark_set;
      end
      if (rewind) begin
        passing <= 1'b1;
        pass_word <= rewind_flow[9:5];
        pass_index <= rewind_flow[4:0];
      end else if (advance) begin
        if (!passing) begin
          if (marked[pass_word]) begin
            passing <= 1'b1;
            pass_index <= 5'd0;
          end else begin
            pass_word <= pass_word + 5'd1;
          end
        end else if ((|token) && !offer_head) begin
          pass_index <= pass_index + 5'd1;
          if (pass_index == 5'd31) begin
            passing <= 1'b0;
            pass_word <= pass_word + 5'd1;
          end
        end
      end
    end
  end

  assign sweep_ready = passing | offer_head;
  assign sweep_flow = offer_head ? queue_flow[0] : {pass_word, pass_index};

  // Events
  for (genvar p = 0; p < 2; p++) begin : g_events
    assign ev_disabled[p] = advance & header[p] & ~c_enabled[p];
    assign ev_window[p] = advance & out_of_window[p];
    assign ev_duplicate[p] = advance & (duplicate[p] | repeat_copy[p]);
    assign ev_no_way[p] = advance & no_way[p];
    assign ev_relearn[p] = advance & relearn[p];
    assign ev_delay[p] = advance & measured[p];
  end

endmodule
