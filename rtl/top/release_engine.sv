// Release engine. It owns one flow at a time and holds its working state,
// which the compare stage uses in place of the table entry. Lookups stream one
// a cycle at E, where the copy found is read into the egress and every other
// copy is freed; a drain first frees any copy of E - 1. An expiry looks upward
// from E for the lowest parked sequence. A miss at E hands the state back.
module release_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic [15:0]  now,            // tm_now
  input  logic [11:0]  hold_max,
  input  logic [9:0]   hold_margin,

  // Start, from the compare stage
  input  logic         start,
  input  logic         start_search,
  input  logic [9:0]   start_flow,
  input  logic [63:0]  start_entry,    // the flow's entry, in the first cycle after the start

  // Working state, to the compare stage
  output logic         idle,
  output logic         owns,
  output logic [9:0]   flow,
  output logic [63:0]  entry,
  output logic         taking_expect,  // copies of E are taken at the next edge
  input  logic         own_measure,
  input  logic [6:0]   own_delay,
  input  logic [1:0]   own_parks,
  input  logic         own_dropped,     // a copy of the flow is dropped for want of a way
  input  logic         own_park_expect,
  input  logic         own_park_ahead,  // a copy beyond E parks in this cycle
  input  logic [9:0]   own_ahead_seq,

  // Park buffer
  output logic         look,
  output logic [9:0]   look_flow,
  output logic [9:0]   look_seq,
  output logic [1:0]   look_bank,      // bank of the key's first set
  output logic [3:0][5:0] look_rows,   // row of each bank for the key's four sets
  input  logic         found,
  output logic         take_read,
  output logic         take_free,
  input  logic         take_commit,
  input  logic         take_held,      // the read in flight waits for the egress or a write
  input  logic         take_retry,     // and is repeated at the next edge
  input  logic [2:0]   take_copies,
  input  logic         drain_room,
  input  logic         drain_block,

  // Handback, through the merge pipeline's handback register
  output logic         handback,
  output logic [9:0]   handback_flow,
  output logic [63:0]  handback_entry,
  input  logic         handback_free,

  output logic         ev_expired,
  output logic [2:0]   ev_freed
);

  // Same layout as the merge pipeline's flow entry
  typedef struct packed {
    logic        pending;
    logic        rejecting;
    logic        marked;
    logic [6:0]  delay;
    logic [7:0]  mark_time;
    logic [9:0]  mark_seq;
    logic [9:0]  stamp;
    logic [9:0]  parked;
    logic [15:0] expected;
  } flow_entry_t;

  localparam logic [6:0] NO_DELAY = 7'h7F;

  logic [9:0] now_units;

  assign now_units = now[11:2];

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SEARCH
  } engine_mode_t;

  engine_mode_t mode;
  logic         fresh;         // first cycle after a start, no lookup yet
  flow_entry_t  state;
  flow_entry_t  started;
  flow_entry_t  current;       // the start entry in the first cycle, then the state
  logic [15:0]  view_expected; // E as the compare stage sees it
  logic [7:0]   flow_hash;     // bit-reversed flow, top bits crossed with the high flow bits
  logic [15:0]  behind;        // draining: lowest sequence below E not yet freed; searching: next to look at
  logic [15:0]  key;           // sequence looked up in this cycle
  logic [1:0]   key_bank;
  logic [3:0][5:0] key_rows;
  logic         asked;
  logic [15:0]  asked_seq;     // sequence answered in this cycle
  logic         taking;
  logic         taking_read;
  logic [15:0]  taking_seq;
  logic [15:0]  taking_next;

  // Commit of the take issued last cycle
  logic commit;
  logic commit_read;

  assign commit = taking & take_commit;
  assign commit_read = commit & taking_read;

  // Work in hand: the copy of E - 1 at the start of a drain, then E. The
  // compare stage sees E, and during a search the sequence being looked up,
  // so a late copy of a sequence already passed counts as a duplicate.
  logic work_behind;
  logic use_behind;

  assign work_behind = (mode == DRAIN) & (behind != state.expected);
  assign use_behind = work_behind | (mode == SEARCH);

  flow_entry_t view;

  always_comb begin
    view = state;
    view.expected = view_expected;
  end

  assign idle = (mode == IDLE);
  assign owns = ~idle;
  assign flow = look_flow;
  assign entry = view;

  // Answer of this cycle, against the sequence in hand
  logic usable;
  logic hit;
  logic miss;
  logic read_now;
  logic free_now;
  logic processed;

  always_comb begin
    if (use_behind) begin
      usable = (asked_seq == behind);
    end else if (commit_read) begin
      usable = (asked_seq == taking_next);
    end else begin
      usable = (asked_seq == state.expected);
    end
    usable = usable & asked & ~idle & ~fresh & ~take_held;
  end

  assign hit = usable & found;
  assign miss = usable & ~found;
  assign read_now = hit & ~work_behind & drain_room;
  assign free_now = hit & work_behind;
  assign processed = read_now | (use_behind & usable);

  assign take_read = advance & read_now;
  assign take_free = advance & free_now;
  assign taking_expect = (mode == DRAIN) & taking & taking_read & (taking_seq == state.expected);

  // The flow goes back only when no cell that the engine has read can still
  // reach the egress after the flow's next cut-through.
  logic read_clear;

  assign read_clear = ~(taking & taking_read) & ~drain_block;

  // Merged working state for the next edge. Only the engine moves E; the
  // compare stage adds parked copies and measures the delay. The parked
  // count is prepared for each number of parks. Reads break the run of
  // parked copies that the compare stage follows, so its flag is cleared.
  flow_entry_t      merged;
  logic [9:0]       freed;
  logic [2:0][9:0]  parked_option;
  logic             clear_marker;

  assign freed = commit ? 10'(take_copies) : 10'd0;
  assign clear_marker = (commit_read & (state.mark_seq == taking_seq[9:0]))
                        | ((mode == SEARCH) & miss & (state.mark_seq == asked_seq[9:0]));

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      parked_option[k] = current.parked + 10'(k) - freed;
    end
    merged = current;
    if (own_measure) begin
      merged.marked = 1'b0;
      merged.delay = own_delay;
    end
    if (commit_read) begin
      merged.expected = taking_next;
    end else if ((mode == SEARCH) && hit) begin
      merged.expected = asked_seq;
    end else begin
      merged.expected = current.expected;
    end
    merged.parked = parked_option[own_parks];
    merged.marked = merged.marked & ~clear_marker;

    // A flow with a marker keeps its latest park and the deadline's high bits
    // in the delay field, which reads as no delay. Once the marker goes, they
    // move back, with now as the latest park.
    if (current.marked && !merged.marked) begin
      if (!own_measure) begin
        merged.delay = NO_DELAY;
      end
      merged.mark_time = {5'd0, current.delay[6:4]};
      merged.mark_seq = now_units;
    end
    if (merged.marked) begin
      if ((own_parks != 2'd0) || own_dropped) begin
        {merged.rejecting, merged.delay[3:0]} = now[11:7];
      end else if (merged.parked == 10'd0) begin
        merged.rejecting = 1'b0;
        merged.delay = NO_DELAY;
      end
    end else begin
      merged.rejecting = 1'b0;
      if ((own_parks != 2'd0) || own_dropped || (fresh && started.rejecting && !started.marked)) begin
        merged.mark_seq = now_units;
      end
    end
    merged.pending = 1'b0;
  end

  // Handback: a gap still open gets a new deadline, taken from the delay
  // before this cycle, and counted from the latest park of the flow, which
  // mark_seq holds, since every copy left behind the gap parked by then. A
  // flow taken with a run of parked copies reads all of them before a miss,
  // so its latest park is taken as the start. A copy of E parked in this very
  // cycle leaves the flow waiting for a drain.
  // Deadlines count units of four ticks in 13 bits, two units past now plus
  // the hold time rounded up, as in the compare stage, and are prepared a
  // cycle early from the delay of that cycle.
  logic [12:0] now_deadline;
  logic [10:0] max_units;
  logic [8:0]  margin_units;
  logic [10:0] measured_units;
  logic [9:0]  hold_units;
  logic [12:0] deadline;
  logic        done;
  flow_entry_t returned;

  assign now_deadline = now[14:2];
  assign max_units = {1'b0, hold_max[11:2]} + {10'd0, |hold_max[1:0]};
  assign margin_units = {1'b0, hold_margin[9:2]} + {8'd0, |hold_margin[1:0]};
  assign measured_units = {2'd0, state.delay, 2'd0} + {2'd0, margin_units};
  assign hold_units = ((state.delay == NO_DELAY) || state.marked || (measured_units > max_units)) ? max_units[9:0]
                                                                                  : measured_units[9:0];

  always_ff @(posedge clk) begin
    deadline <= now_deadline + {3'd0, hold_units} + 13'd2;
  end

  // From the latest park: its unit rounded up, plus the hold time and one
  // unit. A gap whose hold has passed already gets now, which reads as
  // passed. The rounded park time can lie up to 32 units ahead of now (a
  // flow with a marker keeps it in units of 128 ticks), which the difference
  // shows near 1,024. A park in the handback cycle itself is not in the state
  // yet, so then the deadline counts from now.
  logic [9:0]  park_units;
  logic [9:0]  since_park;
  logic [12:0] park_deadline;
  logic        park_beyond_now;
  logic        park_passed;
  logic        park_known;
  logic        open_valid;
  logic [2:0]  left_option;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      left_option[k] = (parked_option[k] != 10'd0);
    end
  end

  // Parks while the engine owns the flow are kept to the unit, since a flow
  // with a marker keeps its latest park in the entry only to 128 ticks.
  logic       own_parked;
  logic [9:0] own_park_units;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_parked <= 1'b0;
    end else if (advance) begin
      if (start) begin
        own_parked <= 1'b0;
      end else if ((own_parks != 2'd0) || own_dropped) begin
        own_parked <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && ((own_parks != 2'd0) || own_dropped)) begin
      own_park_units <= now_units;
    end
  end

  always_comb begin
    if (own_parked) begin
      park_units = own_park_units + 10'd1;
    end else if (state.marked) begin
      park_units = {state.rejecting, state.delay[3:0], 5'b11111} + 10'd1;
    end else begin
      park_units = state.mark_seq + 10'd1;
    end
  end
  assign since_park = now_units - park_units;
  assign park_beyond_now = (since_park >= 10'd990);
  assign park_deadline = now_deadline - {{3{park_beyond_now}}, since_park} + {3'd0, hold_units} + 13'd1;
  assign park_passed = (since_park > hold_units) & ~park_beyond_now;
  assign park_known = ~fresh & (own_parks == 2'd0);

  // A miss whose gap has waited its hold since the latest park already turns
  // into a search at once, so a chain of gaps behind old copies expires in a
  // few cycles a gap rather than a sweep pass each.
  // The hold since the latest park is judged a cycle early, from the state
  // before this cycle's updates, which keeps the arithmetic off the paths
  // from the park decisions and the key. A park, a drop or a marker change
  // in the cycle before blocks the chain for a cycle instead.
  logic [10:0] ahead_measured;
  logic [9:0]  ahead_hold;
  logic [9:0]  ahead_park;
  logic [9:0]  ahead_since;
  logic        park_over;
  logic        arrived;
  logic        chain_search;

  assign ahead_measured = {2'd0, current.delay, 2'd0} + {2'd0, margin_units};
  assign ahead_hold = ((current.delay == NO_DELAY) || current.marked || (ahead_measured > max_units)) ? max_units[9:0]
                                                                                                    : ahead_measured[9:0];

  always_comb begin
    if (own_parked) begin
      ahead_park = own_park_units + 10'd1;
    end else if (fresh && started.rejecting && !started.marked) begin
      ahead_park = now_units + 10'd1;
    end else if (current.marked) begin
      ahead_park = {current.rejecting, current.delay[3:0], 5'b11111} + 10'd1;
    end else begin
      ahead_park = current.mark_seq + 10'd1;
    end
  end

  assign ahead_since = now_units - ahead_park;

  always_ff @(posedge clk) begin
    if (advance) begin
      park_over <= (ahead_since > ahead_hold) & (ahead_since < 10'd990);
      arrived <= (own_parks != 2'd0) | own_dropped | (current.marked & ~merged.marked);
    end
  end

  assign chain_search = (mode == DRAIN) & ~fresh & ~work_behind & miss & park_over & ~arrived & ~open_valid
                        & left_option[0];
  assign done = (mode == DRAIN) & ~work_behind & miss & read_clear & handback_free & ~chain_search;

  // Gap opened during the drain. A copy that parks beyond E while the engine
  // owns the flow may be the first behind a gap that the drain reaches
  // later, so its deadline is kept until a read passes its sequence. The
  // handback then gives the gap that deadline rather than one counted from
  // the handback, which could come a whole drain later.
  logic [9:0]  open_seq;
  logic [12:0] open_stamp;
  logic [9:0]  open_distance;
  logic        open_passed;

  assign open_distance = taking_seq[9:0] - open_seq;
  assign open_passed = commit_read & ~open_distance[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (advance) begin
      if (start || fresh) begin
        open_valid <= 1'b0;
      end else if (own_park_ahead && (!open_valid || open_passed)) begin
        open_valid <= 1'b1;
      end else if (open_passed || ((mode == SEARCH) && hit)) begin
        open_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && own_park_ahead && (!open_valid || open_passed)) begin
      open_seq <= own_ahead_seq;
      open_stamp <= deadline;
    end
  end

  logic [12:0] returned_deadline;

  always_comb begin
    if (open_valid) begin
      returned_deadline = open_stamp;
    end else if (park_known) begin
      returned_deadline = park_passed ? now_deadline : park_deadline;
    end else begin
      returned_deadline = deadline;
    end
    returned = merged;
    if (left_option[own_parks]) begin
      returned.stamp = returned_deadline[9:0];
      if (merged.marked) begin
        returned.delay[6:4] = returned_deadline[12:10];
      end else begin
        returned.mark_time = {5'd0, returned_deadline[12:10]};
      end
    end
    returned.pending = own_park_expect;
  end

  assign handback = advance & done;
  assign handback_flow = look_flow;
  assign handback_entry = returned;

  // Next lookup. The sequence in hand next is a register plus 0 or 1, and
  // the stream goes one further when that sequence is being looked up now.
  // Each register's next values and their sets are prepared, so only
  // selects follow the answer.
  logic [3:0][15:0]     origin;
  logic [3:0][2:0][15:0] origin_step;
  logic [3:0][2:0][7:0] origin_set;
  logic [15:0]          key_before;
  logic [1:0]           pick;
  logic                 step_in;
  logic [1:0]           step;
  logic [15:0]          key_next;
  logic [7:0]           key_set_next;

  assign started = start_entry;
  assign current = fresh ? started : state;
  assign origin[0] = behind;
  assign origin[1] = taking_next;
  assign origin[2] = current.expected;
  assign origin[3] = asked_seq;
  assign key_before = key - 16'd1;

  always_comb begin
    logic [3:0] at_key;
    logic [3:0] after_key;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 3; k++) begin
        origin_step[c][k] = origin[c] + 16'(k);
        origin_set[c][k] = origin[c][7:0] + flow_hash + 8'(k);
      end
      at_key[c] = (key == origin[c]);
      after_key[c] = (key_before == origin[c]);
    end
    if ((mode == SEARCH) && hit) begin
      pick = 2'd3;
      step_in = read_now;
    end else if (use_behind) begin
      pick = 2'd0;
      step_in = processed;
    end else if (commit_read || take_held) begin
      pick = 2'd1;
      step_in = processed;
    end else begin
      pick = 2'd2;
      step_in = processed;
    end
    if (step_in) begin
      step = after_key[pick] ? 2'd2 : 2'd1;
    end else begin
      step = at_key[pick] ? 2'd1 : 2'd0;
    end
    key_next = origin_step[pick][step];
    key_set_next = origin_set[pick][step];
    if (chain_search) begin
      key_next = origin_step[3][at_key[3] ? 2'd1 : 2'd0];
      key_set_next = origin_set[3][at_key[3] ? 2'd1 : 2'd0];
    end else if (fresh && (mode == SEARCH)) begin
      key_next = current.expected;
      key_set_next = origin_set[2][0];
    end else if (fresh) begin
      key_next = current.expected - 16'd1;
      key_set_next = origin_set[2][0] - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= IDLE;
      fresh <= 1'b0;
      asked <= 1'b0;
      taking <= 1'b0;
    end else if (advance) begin
      fresh <= start;
      asked <= ~idle & ~done & ~fresh & ~start;
      taking <= (take_retry | read_now | free_now) & ~start;
      if (start) begin
        mode <= start_search ? SEARCH : DRAIN;
      end else if (done) begin
        mode <= IDLE;
      end else if (chain_search) begin
        mode <= SEARCH;
      end else if ((mode == SEARCH) && hit) begin
        mode <= DRAIN;
      end
    end
  end

  // The flow is taken while idle, so no load waits for the start decision
  always_ff @(posedge clk) begin
    if (advance && idle) begin
      look_flow <= start_flow;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      flow_hash[i] = look_flow[7 - i] ^ ((i >= 6) ? look_flow[i + 2] : 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      asked_seq <= key;
      if (!take_retry) begin
        taking_read <= read_now;
        taking_seq <= asked_seq;
        taking_next <= asked_seq + 16'd1;
      end
      key <= key_next;
      key_bank <= key_set_next[1:0];
      for (int b = 0; b < 4; b++) begin
        key_rows[b] <= (2'(b) < key_set_next[1:0]) ? key_set_next[7:2] + 6'd1 : key_set_next[7:2];
      end
      state <= merged;
      if ((mode == SEARCH) && !hit) begin
        view_expected <= key_next;
      end else begin
        view_expected <= merged.expected;
      end
      if (fresh) begin
        behind <= key_next;
      end else if (chain_search) begin
        behind <= asked_seq;
      end else if ((mode == SEARCH) && hit) begin
        behind <= asked_seq;
      end else if (use_behind && usable) begin
        behind <= origin_step[0][1];
      end else if (commit_read && !work_behind) begin
        behind <= taking_next;
      end
    end
  end

  assign look = advance & ~idle & ~fresh;
  assign look_seq = key[9:0];
  assign look_bank = key_bank;
  assign look_rows = key_rows;

  // Events
  assign ev_expired = advance & ((start & start_search) | chain_search);
  assign ev_freed = commit ? (taking_read ? take_copies - 3'd1 : take_copies) : 3'd0;

endmodule
