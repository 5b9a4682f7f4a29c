// Merge pipeline, one header per plane a cycle. The read stage takes each
// flow's entry from the flow table, forwards the writes still in flight and
// reads the flow's enable and learn flags. The compare stage judges both
// headers against that entry at once and merges their updates when they carry
// one flow; the landing stage hands the cells to the egress and the park
// buffer. The release engine's working state stands in for the entry of the
// flow it owns. After a core reset every entry is first written to learn.
module merge_pipe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               scan_en,
  input  logic [11:0]        tm_now,
  input  logic [11:0]        hold_max,
  input  logic [9:0]         hold_margin,
  input  logic [1023:0]      flow_enable,
  input  logic [1023:0]      learn_set,
  output logic               init_done,

  // Collection trees
  input  logic [1:0]         in_valid,
  output logic               in_ready,
  input  logic [1:0][1023:0] in_cell,
  input  logic [1:0][15:0]   in_time,

  // Flow table
  output logic [1:0]         ft_rd_en,
  output logic [1:0][9:0]    ft_rd_flow,
  input  logic [1:0][63:0]   ft_rd_data,
  output logic [1:0]         ft_wr_en,
  output logic [1:0][9:0]    ft_wr_flow,
  output logic [1:0][63:0]   ft_wr_data,

  // Park buffer placement and parks
  output logic [1:0][7:0]    place_set,
  input  logic               place_a,
  input  logic               place_b_after,
  input  logic               place_b_alone,
  output logic [1:0]         park,
  output logic [1:0]         park_near,
  output logic [1:0][9:0]    park_flow,
  output logic [1:0][9:0]    park_seq,

  // Landing stage
  output logic [1:0]         cut,
  output logic [1:0][1023:0] land_cell,

  // Release engine
  input  logic               eng_idle,
  input  logic               eng_owns,
  input  logic [9:0]         eng_flow,
  input  logic [63:0]        eng_entry,
  input  logic               eng_found,
  input  logic               eng_found_next,
  input  logic               eng_handoff_ok,
  output logic               own_update,
  output logic [63:0]        own_entry,
  output logic [1:0]         own_parks,
  output logic               own_park_expect,
  output logic               start,
  output logic               start_search,
  output logic [9:0]         start_flow,
  output logic [63:0]        start_entry,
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
    logic        pending;     // a drain is wanted
    logic        rejecting;   // every header rejected since stamp
    logic        marked;      // a delay marker is pending
    logic [6:0]  delay;       // plane-to-plane delay, 16 ticks a unit
    logic [7:0]  mark_time;   // tm[11:4] of the marker's first copy
    logic [9:0]  mark_seq;
    logic [9:0]  stamp;       // tm[11:2] of the gap deadline, or of the first rejection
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
  logic [1:0][1023:0] r_cell;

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

  // Writes in flight: W holds the results of the last compare cycle, W2
  // those written at the read edge, which reads old data, and the handback
  // register the engine's last working state until it reaches the table.
  logic [1:0]              w_valid;
  logic [1:0]              w_learned;
  logic [1:0][9:0]         w_flow;
  flow_entry_t [1:0]       w_entry;
  logic [1:0]              w2_valid;
  logic [1:0][9:0]         w2_flow;
  flow_entry_t [1:0]       w2_entry;
  logic                    hb_valid;
  logic [9:0]              hb_flow;
  flow_entry_t             hb_entry;

  flow_entry_t [1:0] r_entry;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      r_entry[p] = ft_rd_data[p];
      if (w2_valid[0] && (w2_flow[0] == r_flow[p])) begin
        r_entry[p] = w2_entry[0];
      end
      if (w2_valid[1] && (w2_flow[1] == r_flow[p])) begin
        r_entry[p] = w2_entry[1];
      end
      if (w_valid[0] && (w_flow[0] == r_flow[p])) begin
        r_entry[p] = w_entry[0];
      end
      if (w_valid[1] && (w_flow[1] == r_flow[p])) begin
        r_entry[p] = w_entry[1];
      end
    end
  end

  // Per-flow flags, read a stage ahead of their use
  logic [1023:0] learn;
  logic [1:0]    r_enabled;
  logic [1:0]    r_learning;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      r_enabled[p] = flow_enable[r_flow[p]];
      r_learning[p] = learn[r_flow[p]];
    end
  end

  // Compare stage registers. The entry also takes the results of the
  // compare cycle that ends at the same edge, so no forwarding from the
  // previous cycle remains in the compare stage itself.
  logic [1:0]         c_valid;
  logic [1:0]         c_sweep;
  logic [1:0][9:0]    c_flow;
  logic [1:0][15:0]   c_seq;
  logic [1:0][15:0]   c_time;
  logic [1:0][7:0]    c_set;
  flow_entry_t [1:0]  c_entry;
  logic [1:0]         c_enabled;
  logic [1:0]         c_learning;
  logic [1:0][1023:0] c_cell;
  logic [1:0]         result_write;
  logic [1:0][9:0]    result_flow;
  flow_entry_t [1:0]  result_entry;
  logic [1:0]         result_learned;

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
      c_time <= r_time;
      c_set <= r_set;
      c_enabled <= r_enabled;
      for (int p = 0; p < 2; p++) begin
        c_entry[p] <= r_entry[p];
        c_learning[p] <= r_learning[p];
        for (int q = 0; q < 2; q++) begin
          if (result_write[q] && (result_flow[q] == r_flow[p])) begin
            c_entry[p] <= result_entry[q];
            c_learning[p] <= r_learning[p] & ~result_learned[q];
          end
        end
        for (int q = 0; q < 2; q++) begin
          if (w_valid[q] && w_learned[q] && (w_flow[q] == r_flow[p])) begin
            c_learning[p] <= 1'b0;
          end
        end
      end
    end
  end

  // Cell registers of the three stages load through clock gates
  logic [1:0] land_load;

  for (genvar p = 0; p < 2; p++) begin : g_cell
    logic          r_clk;
    logic          c_clk;
    logic          l_clk;
    logic [1023:0] landed;

    clock_gate u_r_gate (
      .clk     (clk),
      .en      (enter[p]),
      .test_en (scan_en),
      .gclk    (r_clk)
    );

    clock_gate u_c_gate (
      .clk     (clk),
      .en      (advance & r_valid[p] & ~r_sweep[p]),
      .test_en (scan_en),
      .gclk    (c_clk)
    );

    clock_gate u_l_gate (
      .clk     (clk),
      .en      (land_load[p]),
      .test_en (scan_en),
      .gclk    (l_clk)
    );

    // The read and landing stages hold the cell inverted. The kit's flops
    // have only an inverted output, so three true-polarity stages would cost
    // an inverter a bit each.
    always_ff @(posedge r_clk) begin
      r_cell[p] <= ~in_cell[p];
    end

    always_ff @(posedge c_clk) begin
      c_cell[p] <= ~r_cell[p];
    end

    always_ff @(posedge l_clk) begin
      landed <= ~c_cell[p];
    end

    assign land_cell[p] = ~landed;
  end

  // Time arithmetic, in ticks of tm_now
  logic [9:0] now_units;
  logic [9:0] hold_units;

  assign now_units = tm_now[11:2];
  assign hold_units = hold_max[11:2];

  function automatic logic [11:0] hold_time(input logic [6:0] delay);
    logic [11:0] measured_hold;
    measured_hold = {1'b0, delay, 4'd0} + {2'd0, hold_margin};
    if ((delay == NO_DELAY) || (measured_hold > hold_max)) begin
      hold_time = hold_max;
    end else begin
      hold_time = measured_hold;
    end
  endfunction

  // A deadline is at most 513 units ahead and is seen as passed during the
  // 511 units after it, so a gap must be checked within 2,040 ticks of expiry.
  function automatic logic passed(input logic [9:0] deadline);
    logic [9:0] past;
    past = now_units - deadline;
    passed = (past < 10'd511);
  endfunction

  function automatic logic [9:0] deadline_from_now(input logic [6:0] delay);
    logic [11:0] hold;
    hold = hold_time(delay);
    deadline_from_now = now_units + hold[11:2] + (({8'd0, tm_now[1:0]} + {8'd0, hold[1:0]} + 10'd3) >> 2);
  endfunction

  // Compare stage: the entry each header is judged against
  logic [1:0]        header;
  logic [1:0]        owned;
  logic              same_flow;
  flow_entry_t [1:0] base;

  assign same_flow = c_valid[0] & c_valid[1] & (c_flow[0] == c_flow[1]);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      header[p] = c_valid[p] & ~c_sweep[p];
      owned[p] = eng_owns & (eng_flow == c_flow[p]);
      base[p] = c_entry[p];
      if (hb_valid && (hb_flow == c_flow[p])) begin
        base[p] = hb_entry;
      end
      if (owned[p]) begin
        base[p] = eng_entry;
      end
    end
  end

  // Each header alone. When both carry one flow and A learns, B is judged
  // against the sequence after A's, as it would be once A is released.
  logic [1:0]        learned;
  logic [1:0]        relearn;
  logic [1:0]        cut_alone;
  logic [1:0]        park_alone;
  logic [1:0]        window;
  logic [1:0]        behind;
  logic [1:0]        at_expect;
  logic [1:0]        taken;
  logic [1:0]        marker_hit;
  logic [1:0]        rejected;
  logic [1:0][7:0]   elapsed;
  logic [1:0][15:0]  judged_expected;

  for (genvar p = 0; p < 2; p++) begin : g_judge
    logic [15:0] seq;
    logic [15:0] distance;
    logic [15:0] table_distance;
    logic        reject_class;
    logic        stale;
    logic        learn_now;

    assign seq = c_seq[p];
    assign judged_expected[p] = ((p == 1) && same_flow && learned[0]) ? c_seq[0] + 16'd1 : base[p].expected;
    assign table_distance = seq - judged_expected[p];
    assign reject_class = (table_distance[15:10] != 6'd0)
                          & ~(table_distance[15] & base[p].marked & (base[p].mark_seq == seq[9:0]));

    // A stale flow relearns only at a header that would be rejected again,
    // so a flow that merely paused keeps waiting for the cells it misses.
    assign stale = ~owned[p] & base[p].rejecting & (base[p].parked == 10'd0)
                   & ((now_units - base[p].stamp) > hold_units) & reject_class;
    assign relearn[p] = header[p] & c_enabled[p] & ~c_learning[p] & stale
                        & ~((p == 1) && same_flow && learned[0]);
    // A flow learns only once nothing of it is parked or waiting for the
    // engine, because copies left from before could never be found again
    // from a new E. Until then its headers are judged against the old E.
    assign learn_now = header[p] & c_enabled[p] & ~owned[p]
                       & ((c_learning[p] & ~base[p].pending & (base[p].parked == 10'd0)
                           & ~((p == 1) && same_flow && learned[0]))
                          | relearn[p]);
    assign learned[p] = learn_now;
    assign distance = learn_now ? 16'd0 : table_distance;
    assign at_expect[p] = (distance == 16'd0);
    assign window[p] = ~at_expect[p] & (distance[15:10] == 6'd0);
    assign behind[p] = distance[15];
    assign taken[p] = owned[p] & ((at_expect[p] & eng_found) | ((distance == 16'd1) & eng_found_next));
    assign marker_hit[p] = base[p].marked & (base[p].mark_seq == seq[9:0]);
    assign elapsed[p] = c_time[p][11:4] - base[p].mark_time;
    assign rejected[p] = header[p] & c_enabled[p] & ~learn_now & reject_class;

    // Owned flow: a copy of a cell that the engine reads now is a duplicate,
    // the expected cell goes out when the engine has no read in flight, and
    // everything else ahead parks for the engine. A flow waiting for the
    // engine parks even its expected cell, so no copy is left behind.
    assign cut_alone[p] = header[p] & c_enabled[p] & at_expect[p] & ~taken[p]
                          & (owned[p] ? eng_handoff_ok : ~base[p].pending);
    assign park_alone[p] = header[p] & c_enabled[p] & ~taken[p]
                           & (window[p] | (at_expect[p] & (owned[p] ? ~eng_handoff_ok : base[p].pending)));
  end

  // Merge of the two. When both carry one flow, B's copy of the cell that A
  // releases or parks is a duplicate. B is judged against the entry before
  // A, so the cell right after the one A releases parks and the engine
  // releases it, except after A learned, where B already saw A's sequence.
  logic [1:0] cut_now;
  logic [1:0] park_want;
  logic [1:0] placed;
  logic [1:0] drop_disabled;
  logic [1:0] drop_window;
  logic [1:0] drop_duplicate;
  logic [1:0] measured;
  logic       b_copy;

  assign b_copy = same_flow & (c_seq[1] == c_seq[0]) & (cut_alone[0] | park_alone[0]);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cut_now[p] = cut_alone[p];
      park_want[p] = park_alone[p];
      drop_disabled[p] = header[p] & ~c_enabled[p];
      drop_window[p] = rejected[p] & ~behind[p];
      drop_duplicate[p] = header[p] & c_enabled[p] & ~learned[p] & (behind[p] | taken[p]);
      measured[p] = header[p] & c_enabled[p] & ~learned[p] & behind[p] & marker_hit[p];
    end
    if (b_copy) begin
      cut_now[1] = 1'b0;
      park_want[1] = 1'b0;
      drop_window[1] = 1'b0;
      drop_duplicate[1] = 1'b1;
      measured[1] = 1'b0;
    end
    // A marker cleared by A's measurement is gone for B
    if (same_flow && measured[0]) begin
      measured[1] = 1'b0;
    end
  end

  // Placement: B's slot depends on whether A parks
  assign place_set = c_set;
  assign placed[0] = park_want[0] & place_a;
  assign placed[1] = park_want[1] & (placed[0] ? place_b_after : place_b_alone);
  assign park = park_want;
  assign park_flow = c_flow;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      park_seq[p] = c_seq[p][9:0];
      park_near[p] = owned[p] & ((c_seq[p] - base[p].expected) < 16'd64);
    end
  end

  // New entry of each flow judged, B's over A's when they carry one flow
  flow_entry_t [1:0] entry_out;

  for (genvar p = 0; p < 2; p++) begin : g_update
    flow_entry_t start_entry_p;
    logic [1:0]  parks_in;
    logic        cuts_in;
    logic        accepted;
    logic        rejects;
    logic [9:0]  parked_now;

    always_comb begin
      // Contributions: this plane, and for B also A's when they share a flow
      if ((p == 1) && same_flow) begin
        start_entry_p = base[0];
        parks_in = {1'b0, placed[0]} + {1'b0, placed[1]};
        cuts_in = cut_now[0] | cut_now[1];
        accepted = cut_now[0] | cut_now[1] | placed[0] | placed[1] | measured[0] | measured[1];
        rejects = rejected[0] | rejected[1];
      end else begin
        start_entry_p = base[p];
        parks_in = {1'b0, placed[p]};
        cuts_in = cut_now[p];
        accepted = cut_now[p] | placed[p] | measured[p];
        rejects = rejected[p];
      end

      entry_out[p] = start_entry_p;
      if (relearn[p] || ((p == 1) && same_flow && relearn[0])) begin
        entry_out[p].marked = 1'b0;
        entry_out[p].rejecting = 1'b0;
      end

      // Expected sequence
      if (cut_now[p]) begin
        entry_out[p].expected = c_seq[p] + 16'd1;
      end else if ((p == 1) && same_flow && cut_now[0]) begin
        entry_out[p].expected = c_seq[0] + 16'd1;
      end

      // Marker, A's change first
      for (int q = 0; q < 2; q++) begin
        if ((q == p) || ((p == 1) && same_flow)) begin
          if (cut_now[q]) begin
            if (!entry_out[p].marked) begin
              entry_out[p].marked = 1'b1;
              entry_out[p].mark_seq = c_seq[q][9:0];
              entry_out[p].mark_time = c_time[q][11:4];
            end else if (entry_out[p].mark_seq == c_seq[q][9:0]) begin
              entry_out[p].mark_time = c_time[q][11:4];
            end
          end
          if (measured[q]) begin
            entry_out[p].marked = 1'b0;
            entry_out[p].delay = (elapsed[q] > 8'd125) ? 7'd126 : 7'(elapsed[q] + 8'd1);
          end
        end
      end

      // Parked copies, a new gap, a drain wanted, the stale clock
      parked_now = start_entry_p.parked + 10'(parks_in);
      entry_out[p].parked = parked_now;
      if (cuts_in && (parked_now != 10'd0) && !owned[p]) begin
        entry_out[p].pending = 1'b1;
      end
      if ((parks_in != 2'd0) && !cuts_in && (start_entry_p.parked == 10'd0) && !owned[p]) begin
        entry_out[p].stamp = deadline_from_now(start_entry_p.delay);
      end
      if (accepted) begin
        entry_out[p].rejecting = 1'b0;
      end else if (rejects && (start_entry_p.parked == 10'd0) && !start_entry_p.rejecting) begin
        entry_out[p].rejecting = 1'b1;
        entry_out[p].stamp = now_units;
      end
    end
  end

  // Results: table writes, the owned flow's update and one engine start
  logic [1:0] write;
  logic [1:0] want_drain;
  logic [1:0] want_search;
  logic [1:0] owned_header;
  logic       start_a;
  logic       start_b;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      owned_header[p] = header[p] & c_enabled[p] & owned[p];
      want_drain[p] = c_valid[p] & ~owned[p] & entry_out[p].pending;
      want_search[p] = c_valid[p] & ~owned[p] & ~entry_out[p].pending & (entry_out[p].parked != 10'd0)
                       & (base[p].parked != 10'd0) & passed(base[p].stamp);
    end
    write[1] = header[1] & c_enabled[1] & ~owned[1];
    write[0] = header[0] & c_enabled[0] & ~owned[0] & ~(same_flow & write[1]);
  end

  assign own_update = advance & (owned_header[0] | owned_header[1]);
  assign own_entry = owned_header[1] ? entry_out[1] : entry_out[0];
  assign own_parks = {1'b0, owned_header[0] & placed[0]} + {1'b0, owned_header[1] & placed[1]};
  assign own_park_expect = advance & ((owned_header[0] & placed[0]) | (owned_header[1] & placed[1]));

  assign start_a = (want_drain[0] | want_search[0]) & ~same_flow;
  assign start_b = want_drain[1] | want_search[1];
  assign start = advance & eng_idle & (start_a | start_b);
  assign start_search = start_a ? ~want_drain[0] : ~want_drain[1];
  assign start_flow = start_a ? c_flow[0] : c_flow[1];
  assign start_entry = start_a ? entry_out[0] : entry_out[1];

  // Handback register: written to the table in a free writer slot, and
  // dropped as soon as a newer result of its flow is written
  logic [1:0] flush;
  logic       superseded;

  assign superseded = (write[0] & (c_flow[0] == hb_flow)) | (write[1] & (c_flow[1] == hb_flow));
  assign flush[0] = hb_valid & ~superseded & ~write[0];
  assign flush[1] = hb_valid & ~superseded & write[0] & ~write[1];
  assign handback_free = ~hb_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hb_valid <= 1'b0;
    end else if (advance) begin
      if (handback) begin
        hb_valid <= 1'b1;
      end else if (superseded || (|flush)) begin
        hb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && handback) begin
      hb_flow <= handback_flow;
      hb_entry <= handback_entry;
    end
  end

  // Results as the next compare stage and the write registers see them
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      result_write[p] = write[p] | flush[p];
      result_flow[p] = flush[p] ? hb_flow : c_flow[p];
      result_entry[p] = flush[p] ? hb_entry : entry_out[p];
      result_learned[p] = ~flush[p] & (learned[p] | ((p == 1) & same_flow & learned[0]));
    end
  end

  // Write registers, and the init pass through them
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
        if (!init_done) begin
          w_flow[p] <= {1'(p), init_count[8:0]};
          w_entry[p] <= LEARN_ENTRY;
          w_learned[p] <= 1'b0;
        end else begin
          w_flow[p] <= result_flow[p];
          w_entry[p] <= result_entry[p];
          w_learned[p] <= result_learned[p];
        end
      end
      w2_flow <= w_flow;
      w2_entry <= w_entry;
    end
  end

  assign ft_wr_en = advance ? w_valid : 2'b00;
  assign ft_wr_flow = w_flow;
  assign ft_wr_data = w_entry;

  // Landing stage
  assign land_load = {2{advance}} & header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut <= 2'b00;
    end else if (advance) begin
      cut <= cut_now;
    end
  end

  // Learn flags, set by reset and by an enable rising, cleared as the result
  // that learned is written to the table
  logic [1:0][1023:0] written;

  for (genvar p = 0; p < 2; p++) begin : g_written
    assign written[p] = {1023'd0, advance & w_valid[p] & w_learned[p]} << w_flow[p];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn <= '1;
    end else begin
      learn <= (learn | learn_set) & ~written[0] & ~written[1];
    end
  end

  // Sweep. A word of 32 flows is marked while any of them may hold parked
  // copies: a pass over the word clears the mark, and any result that still
  // shows parked copies marks the word again. Between passes the words are
  // stepped through one a cycle, and a pass offers one flow a cycle in an
  // idle entrance slot.
  logic [31:0] marked;
  logic [31:0] mark_set;
  logic        passing;
  logic [4:0]  pass_word;
  logic [4:0]  pass_index;

  always_comb begin
    mark_set = 32'd0;
    for (int p = 0; p < 2; p++) begin
      if (advance && w_valid[p] && init_done && (w_entry[p].parked != 10'd0)) begin
        mark_set[w_flow[p][9:5]] = 1'b1;
      end
      if (advance && c_valid[p] && c_sweep[p] && (base[p].parked != 10'd0)) begin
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
      if (advance && !passing && marked[pass_word]) begin
        marked <= (marked & ~(32'd1 << pass_word)) | mark_set;
      end else begin
        marked <= marked | mark_set;
      end
      if (advance) begin
        if (!passing) begin
          if (marked[pass_word]) begin
            passing <= 1'b1;
            pass_index <= 5'd0;
          end else begin
            pass_word <= pass_word + 5'd1;
          end
        end else if (|token) begin
          pass_index <= pass_index + 5'd1;
          if (pass_index == 5'd31) begin
            passing <= 1'b0;
            pass_word <= pass_word + 5'd1;
          end
        end
      end
    end
  end

  assign sweep_ready = passing;
  assign sweep_flow = {pass_word, pass_index};

  // Events
  for (genvar p = 0; p < 2; p++) begin : g_events
    assign ev_disabled[p] = advance & drop_disabled[p];
    assign ev_window[p] = advance & drop_window[p];
    assign ev_duplicate[p] = advance & drop_duplicate[p];
    assign ev_no_way[p] = advance & park_want[p] & ~placed[p];
    assign ev_relearn[p] = advance & relearn[p];
    assign ev_delay[p] = advance & measured[p];
  end

endmodule
