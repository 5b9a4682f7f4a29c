// Release engine. It owns one flow at a time and holds its working state, which
// the compare stage uses in place of the table entry. Lookups stream one a
// cycle: first over sequences that a hand-off left behind E, whose copies are
// only freed, then at E, where the copy found is read into the egress and
// every other copy is freed. An expiry first looks upward from E for the
// lowest parked sequence. A miss at E with nothing behind hands the state back.
module release_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic [11:0]  tm_now,
  input  logic [11:0]  hold_max,
  input  logic [9:0]   hold_margin,

  // Start, from the compare stage
  input  logic         start,
  input  logic         start_search,
  input  logic [9:0]   start_flow,
  input  logic [63:0]  start_entry,

  // Working state, to the compare stage
  output logic         idle,
  output logic         owns,
  output logic [9:0]   flow,
  output logic [63:0]  entry,
  output logic         found_expect,   // a copy of E is being read
  output logic         found_next,     // a copy of E + 1 is being read
  output logic         handoff_ok,     // a copy of E may go out as a cut-through
  input  logic         own_update,
  input  logic [63:0]  own_entry,
  input  logic [1:0]   own_parks,
  input  logic         own_park_expect,

  // Park buffer
  output logic         look,
  output logic [9:0]   look_flow,
  output logic [9:0]   look_seq,
  output logic [7:0]   look_set,
  input  logic         found,
  output logic         take_read,
  output logic         take_free,
  input  logic         take_granted,
  input  logic         take_commit,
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

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SEARCH
  } engine_mode_t;

  engine_mode_t mode;
  logic         fresh;         // first cycle after a start, no lookup yet
  flow_entry_t  state;
  logic [7:0]   flow_hash;
  logic [15:0]  behind;        // draining: lowest sequence below E not yet freed; searching: next to look at
  logic [15:0]  key;           // sequence looked up in this cycle
  logic [7:0]   key_set;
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

  // Work in hand: copies that a hand-off left behind E first, then E. The
  // compare stage sees the registered E; during a search it sees the
  // sequence being looked up, so a late copy of a sequence already passed
  // counts as a duplicate.
  logic work_behind;
  logic use_behind;

  assign work_behind = (mode == DRAIN) & (behind != state.expected);
  assign use_behind = work_behind | (mode == SEARCH);

  flow_entry_t view;

  always_comb begin
    view = state;
    view.expected = (mode == SEARCH) ? key : state.expected;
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
    usable = usable & asked & ~idle & ~fresh;
  end

  assign hit = usable & found;
  assign miss = usable & ~found;
  assign read_now = hit & ~work_behind & drain_room;
  assign free_now = hit & work_behind;
  assign processed = read_now | (use_behind & usable);

  assign take_read = advance & read_now;
  assign take_free = advance & free_now;
  assign found_expect = (mode == DRAIN)
                        & ((read_now & ~commit_read) | (taking & taking_read & (taking_seq == state.expected)));
  assign found_next = (mode == DRAIN) & read_now & commit_read;

  // A copy of E may be released by the compare stage, and the flow handed
  // back, only when no cell that the engine has read can still reach the
  // egress after the compare stage's next cut-through. The hand-off also
  // waits while copies behind E are still to be freed, so at most one
  // sequence is ever left behind. A hand-off in the cycle of a miss at E
  // leaves no copy behind, and the handback takes it in.
  logic read_clear;

  assign read_clear = ~(taking & taking_read) & ~drain_block;
  assign handoff_ok = (mode == DRAIN) & ~fresh & ~read_now & ~work_behind & read_clear;

  // Merged working state for the next edge. A commit moves E; otherwise only
  // a copy of E released by the compare stage does.
  flow_entry_t merged;
  logic [9:0]  parked_left;
  logic        clear_marker;

  assign parked_left = state.parked - (commit ? 10'(take_copies) : 10'd0);
  assign clear_marker = (commit_read & (state.mark_seq == taking_seq[9:0]))
                        | ((mode == SEARCH) & miss & (state.mark_seq == asked_seq[9:0]));

  always_comb begin
    merged = own_update ? flow_entry_t'(own_entry) : state;
    if (commit_read) begin
      merged.expected = taking_next;
    end else if (!own_update) begin
      merged.expected = state.expected;
    end
    if ((mode == SEARCH) && hit) begin
      merged.expected = asked_seq;
    end
    merged.parked = parked_left + 10'(own_parks);
    merged.marked = merged.marked & ~clear_marker;
    merged.pending = 1'b0;
  end

  // Handback: a gap still open gets a new deadline, taken from the delay
  // before this cycle. A copy of E parked in this very cycle leaves the flow
  // waiting for a drain.
  logic [11:0] measured_hold;
  logic [11:0] hold_ticks;
  logic [9:0]  deadline;
  logic        done;
  flow_entry_t returned;

  always_comb begin
    measured_hold = {1'b0, state.delay, 4'd0} + {2'd0, hold_margin};
    if ((state.delay == NO_DELAY) || (measured_hold > hold_max)) begin
      hold_ticks = hold_max;
    end else begin
      hold_ticks = measured_hold;
    end
    deadline = tm_now[11:2] + hold_ticks[11:2] + (({8'd0, tm_now[1:0]} + {8'd0, hold_ticks[1:0]} + 10'd3) >> 2);
  end

  assign done = (mode == DRAIN) & ~work_behind & miss & read_clear & handback_free;

  always_comb begin
    returned = merged;
    if (merged.parked != 10'd0) begin
      returned.stamp = deadline;
    end
    returned.pending = own_park_expect;
  end

  assign handback = advance & done;
  assign handback_flow = look_flow;
  assign handback_entry = returned;

  // Next lookup. The sequence in hand for the next cycle is one of a few
  // candidates, all prepared from registers: the stream goes one ahead of
  // it when that one is being looked up now, else it restarts there.
  logic [15:0] target_base;
  logic [15:0] target_next;
  logic [15:0] key_next;

  always_comb begin
    if (use_behind) begin
      target_base = behind;
    end else if (commit_read) begin
      target_base = taking_next;
    end else begin
      target_base = state.expected;
    end
    if ((mode == SEARCH) && hit) begin
      target_next = asked_seq + {15'd0, read_now};
    end else begin
      target_next = target_base + {15'd0, processed};
    end
    key_next = (key == target_next) ? target_next + 16'd1 : target_next;
    if (fresh) begin
      key_next = (mode == SEARCH) ? state.expected : state.expected - 16'd1;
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
      taking <= ((read_now & take_granted) | free_now) & ~start;
      if (start) begin
        mode <= start_search ? SEARCH : DRAIN;
      end else if (done) begin
        mode <= IDLE;
      end else if ((mode == SEARCH) && hit) begin
        mode <= DRAIN;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      asked_seq <= key;
      taking_read <= read_now;
      taking_seq <= asked_seq;
      taking_next <= asked_seq + 16'd1;
      key <= key_next;
      key_set <= key_next[7:0] + flow_hash;
      if (start) begin
        look_flow <= start_flow;
        state <= start_entry;
        state.pending <= 1'b0;
        for (int i = 0; i < 8; i++) begin
          flow_hash[i] <= start_flow[7 - i] ^ ((i >= 6) ? start_flow[i + 2] : 1'b0);
        end
      end else begin
        state <= merged;
        if (fresh) begin
          behind <= key_next;
        end else if ((mode == SEARCH) && hit) begin
          behind <= asked_seq;
        end else if (use_behind && usable) begin
          behind <= behind + 16'd1;
        end else if (commit_read && !work_behind) begin
          behind <= taking_next;
        end
      end
    end
  end

  assign look = advance & ~idle & ~fresh;
  assign look_seq = key[9:0];
  assign look_set = key_set;

  // Events
  assign ev_expired = advance & start & start_search;
  assign ev_freed = commit ? (taking_read ? take_copies - 3'd1 : take_copies) : 3'd0;

endmodule
