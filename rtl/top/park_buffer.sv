// Parked cells, 1,024 of them in sixteen single-port 256x256 macros arranged as
// four ways of 256 sets, where way w is the four macros of one cell slice each.
// Valid bits and tags (flow, probe offset, sequence bits 9:8) are flops, so
// placement and lookups use no macro port. A park takes the lowest free way of
// sets h to h+3, steering clear of the way that the release engine reads at the
// same edge. When A takes the only way that B has, B's cell waits a cycle in a
// one-entry write queue. A take reads only the way that hit and frees every
// copy found.
module park_buffer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                advance,        // the merge core moves at the next edge
  input  logic                scan_en,
  input  logic [3:0]          way_clk,

  // Placement: free slots probed in the read stage, chosen in the compare stage
  input  logic [1:0][7:0]     probe_set,
  output logic                place_a,        // plane A has a slot
  output logic                place_b_after,  // plane B has a slot beside A's
  output logic                place_b_alone,  // plane B has a slot when A does not park

  // Parks, decided late in the compare cycle, with the cells one cycle later
  input  logic [1:0]          park,
  input  logic [1:0]          park_void,      // of them, second copies that are never set
  input  logic [1:0][9:0]     park_flow,
  input  logic [1:0][9:0]     park_seq,
  input  logic [1:0][1023:0]  park_cell,

  // Lookup of one (flow, sequence), answered in the next cycle
  input  logic                look,
  input  logic [9:0]          look_flow,
  input  logic [9:0]          look_seq,
  input  logic [1:0]          look_bank,      // bank of the key's first set
  input  logic [3:0][5:0]     look_rows,      // row of each bank for the key's four sets
  output logic                found,

  // Take of the copies found: read one and free all, or free all
  input  logic                take_read,
  input  logic                take_free,
  input  logic                drain_block,    // the egress still holds the last cell read
  output logic                take_commit,    // the take acts at the next edge
  output logic                take_held,      // a read waits for the egress or a write
  output logic                take_retry,     // and is repeated at the next edge
  output logic [2:0]          take_copies,
  output logic                read_done,      // with take_commit, a read
  output logic [3:0][1023:0]  read_ways,      // macro outputs, from the edge after read_done
  output logic [3:0][3:0]     read_select,    // way read, one-hot for each 256-bit slice

  output logic [3:0]          way_busy_d,
  output logic [3:0]          way_access,
  output logic [10:0]         parked_count
);

  // Slots and tags
  typedef struct packed {
    logic [9:0] flow;
    logic [1:0] offset;
    logic [1:0] seq_high;
  } slot_tag_t;

  logic [255:0][3:0]            valid;
  slot_tag_t [255:0][3:0]       tag;

  // Parks waiting for their edge: valid, tag and macro write land together
  logic [1:0]                   pend;
  logic [1:0]                   pend_void;
  logic [1:0][7:0]              pend_set;
  logic [1:0][1:0]              pend_way;
  slot_tag_t [1:0]              pend_tag;
  logic [1:0][9:0]              pend_flow;
  logic [1:0][9:0]              pend_seq;
  logic [3:0][3:0]              pend_lane_b;    // B's slot by way and bank

  // Per-way access for the next macro edge
  logic [3:0]                   access_ce;
  logic [3:0]                   access_we;
  logic [3:0][7:0]              access_addr;
  logic [2:0][3:0]              access_source;  // A, B or the queue, by way
  logic                         access_read;
  logic [1:0]                   access_read_way;
  logic [7:0]                   access_read_set;
  logic                         access_take;
  logic [3:0][5:0]              access_row;
  logic [3:0][3:0]              access_mask;
  logic [9:0]                   access_flow;
  logic [9:0]                   access_seq;

  // Write queue: B's cell, caught from the landing register a cycle late
  logic                         queue_valid;
  logic                         queue_fresh;
  logic [1:0]                   queue_way;
  logic [7:0]                   queue_set;
  logic [3:0]                   queue_mask;
  logic [1023:0]                queue_cell;
  logic                         free_go;        // a take commits at this edge
  logic [1:0]                   absorb;         // parks of the taken key, never set

  logic [3:0][8:0]              way_count;
  logic [10:0]                  total_count;

  // Row of each bank for the four sets from h: bank b = set[1:0]
  function automatic logic [3:0][5:0] bank_rows(input logic [7:0] base);
    for (int b = 0; b < 4; b++) begin
      bank_rows[b] = (2'(b) < base[1:0]) ? base[7:2] + 6'd1 : base[7:2];
    end
  endfunction

  function automatic logic [1:0] lowest(input logic [3:0] bits);
    lowest = 2'd3;
    for (int i = 2; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 2'(i);
      end
    end
  endfunction

  // Free slots of each plane's four sets, by offset and way. The probe in
  // the read stage sees the valid bits and the parks about to set theirs,
  // and also marks the slots that this cycle's parks take, so the compare
  // stage starts from flops. A slot freed meanwhile stays taken for that
  // one cycle.
  function automatic logic pend_hits(input logic [7:0] set, input logic [1:0] way,
                                     input logic [1:0] pending, input logic [1:0][7:0] pending_set,
                                     input logic [1:0][1:0] pending_way);
    pend_hits = (pending[0] & (pending_set[0] == set) & (pending_way[0] == way))
                | (pending[1] & (pending_set[1] == set) & (pending_way[1] == way));
  endfunction

  logic [1:0][3:0][3:0] probe_free;
  logic [1:0][3:0][3:0] probe_taken;
  logic [1:0][3:0][3:0] taken_now;
  logic [1:0][3:0][7:0] held_set;
  logic [1:0][3:0][3:0] free_slot;
  logic [1:0][3:0]      free_way;

  for (genvar p = 0; p < 2; p++) begin : g_free
    logic [3:0][5:0] rows;
    logic [3:0][3:0] bank_free;
    logic [3:0][3:0] probed;

    assign rows = bank_rows(probe_set[p]);

    // Each bank selects its row first and the offsets then rotate the four
    // banks, which keeps every selection 64 sets wide, not 256.
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 4; w++) begin
          bank_free[b][w] = ~valid[{rows[b], 2'(b)}][w];
        end
      end
      for (int o = 0; o < 4; o++) begin
        logic [1:0] bank;
        logic [7:0] set;
        bank = probe_set[p][1:0] + 2'(o);
        set = probe_set[p] + 8'(o);
        for (int w = 0; w < 4; w++) begin
          probed[o][w] = bank_free[bank][w] & ~pend_hits(set, 2'(w), pend, pend_set, pend_way);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        probe_free[p] <= probed;
        probe_taken[p] <= taken_now[p];
        for (int o = 0; o < 4; o++) begin
          held_set[p][o] <= probe_set[p] + 8'(o);
        end
      end
    end

    always_comb begin
      for (int o = 0; o < 4; o++) begin
        for (int w = 0; w < 4; w++) begin
          free_slot[p][o][w] = probe_free[p][o][w] & ~probe_taken[p][o][w];
        end
      end
      for (int w = 0; w < 4; w++) begin
        free_way[p][w] = free_slot[p][0][w] | free_slot[p][1][w] | free_slot[p][2][w] | free_slot[p][3][w];
      end
    end
  end

  // Lookup. A lookup answers in the next cycle with a mask of the copies of
  // its key in the four banks. Besides the tag hits, it finds by their slots
  // the copies that are parks in flight, decided in the cycle before the
  // lookup or in the lookup cycle, since their valid bits and tags are not
  // yet set. A park of a key decided in the cycle of the answer is absorbed
  // by the take that follows, so no copy is ever left behind.
  logic [3:0][3:0] look_hit;
  logic [3:0][3:0] found_mask;
  logic [3:0][3:0] found_all;
  logic [3:0][5:0] found_row;
  logic [9:0]      found_flow;
  logic [9:0]      found_seq;

  function automatic logic [3:0][3:0] pend_slots(input logic [1:0] hits, input logic [1:0][7:0] pending_set,
                                                 input logic [1:0][1:0] pending_way);
    pend_slots = '0;
    for (int q = 0; q < 2; q++) begin
      if (hits[q]) begin
        pend_slots[pending_set[q][1:0]][pending_way[q]] = 1'b1;
      end
    end
  endfunction


  always_comb begin
    logic [1:0] look_pend;
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      offset = 2'(b) - look_bank;
      for (int w = 0; w < 4; w++) begin
        look_hit[b][w] = valid[{look_rows[b], 2'(b)}][w]
                         & (tag[{look_rows[b], 2'(b)}][w] == {look_flow, offset, look_seq[9:8]});
      end
    end
    for (int q = 0; q < 2; q++) begin
      look_pend[q] = pend[q] & (pend_flow[q] == look_flow) & (pend_seq[q] == look_seq);
    end
    look_hit = {16{look}} & (look_hit | pend_slots(look_pend, pend_set, pend_way));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_mask <= '0;
    end else if (advance) begin
      found_mask <= look_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      found_row <= look_rows;
      found_flow <= look_flow;
      found_seq <= look_seq;
    end
  end

  // Slots of the parks of the lookup cycle that match its key, registered
  // with the answer
  logic [3:0][3:0] look_late;
  logic [3:0][3:0] found_late;
  logic [1:0]      park_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_late <= '0;
    end else if (advance) begin
      found_late <= look_late;
    end
  end

  assign found_all = found_mask | found_late;
  assign found = (found_all != '0);

  // Slot to read: with copies in two ways, the one that is not the only free
  // way of a plane. Parks stay off that way whether or not the engine reads
  // it.
  logic [3:0] found_ways;
  logic [3:0] spare_ways;
  logic [1:0] plan_way;
  logic [1:0] plan_bank;
  logic [7:0] plan_set;
  logic [3:0] plan_avoid;

  function automatic logic [3:0] only_way(input logic [3:0] ways);
    only_way = (ways != 4'd0) && ((ways & (ways - 4'd1)) == 4'd0) ? ways : 4'd0;
  endfunction

  function automatic logic [3:0] first_way(input logic [3:0] ways);
    first_way = ways & (~ways + 4'd1);
  endfunction

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      found_ways[w] = found_all[0][w] | found_all[1][w] | found_all[2][w] | found_all[3][w];
    end
    spare_ways = found_ways & ~only_way(free_way[0]) & ~only_way(free_way[1]);
    plan_way = lowest((spare_ways != 4'd0) ? spare_ways : found_ways);
    plan_bank = lowest({found_all[3][plan_way], found_all[2][plan_way], found_all[1][plan_way], found_all[0][plan_way]});
    plan_set = {found_row[plan_bank], plan_bank};
    if (take_held) begin
      plan_avoid = 4'd1 << access_read_way;
    end else if (found_ways != 4'd0) begin
      plan_avoid = 4'd1 << plan_way;
    end else begin
      plan_avoid = 4'd0;
    end
  end

  // Way choice, lowest first. A park stays off the queue's way, then off the
  // read way, as far as it can, and A then leaves plane B's only way to B
  // when it can. B, parking beside A, takes its first choice unless A has
  // it, and with no other way shares A's way through the write queue.
  logic [1:0][3:0] usable_ways;
  logic [3:0]      a_pick;
  logic [3:0]      b_first;
  logic [3:0]      b_next;
  logic [3:0]      b_after_pick;
  logic            b_shares;

  function automatic logic [3:0] prefer(input logic [3:0] ways, input logic [3:0] avoid);
    prefer = ((ways & ~avoid) != 4'd0) ? (ways & ~avoid) : ways;
  endfunction

  assign queue_mask = {4{queue_valid}} & (4'd1 << queue_way);

  // A read held by a write is repeated at the next edge, and parks are kept
  // off its way for that edge, even a park that has no other way and is then
  // dropped. Otherwise parks whose only free way is the read way can hold a
  // drain for tens of cycles, and at full load the trailing plane's copies
  // then overtake the engine and park beside the leading ones.
  logic [3:0] read_kept;

  assign read_kept = {4{take_held & ~drain_block}} & (4'd1 << access_read_way);

  always_comb begin
    usable_ways[0] = free_way[0] & ~read_kept;
    usable_ways[1] = free_way[1] & ~read_kept;
    a_pick = first_way(prefer(prefer(prefer(usable_ways[0], queue_mask), plan_avoid), only_way(usable_ways[1])));
    b_first = first_way(prefer(prefer(usable_ways[1], queue_mask), plan_avoid));
    b_next = first_way(prefer(prefer(usable_ways[1] & ~b_first, queue_mask), plan_avoid));
    b_shares = ((b_first & a_pick) != 4'd0) & (b_next == 4'd0);
    b_after_pick = ((b_first & a_pick) != 4'd0) ? (b_shares ? a_pick : b_next) : b_first;
  end

  // Slots of B in a way that it shares with A. Tags load from one bus per
  // way and bank, so B takes a set of another bank than A's slot.
  logic [1:0][3:0][1:0] way_offset;
  logic [1:0][3:0][7:0] way_set;
  logic [3:0]           shared_free;
  logic [3:0][1:0]      shared_offset;
  logic [3:0][7:0]      shared_set;
  logic [3:0][1:0]      b_after_offset;
  logic [3:0][7:0]      b_after_set;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 4; w++) begin
        way_offset[p][w] = lowest({free_slot[p][3][w], free_slot[p][2][w], free_slot[p][1][w], free_slot[p][0][w]});
        way_set[p][w] = held_set[p][way_offset[p][w]];
      end
    end
    for (int w = 0; w < 4; w++) begin
      logic [3:0] apart;
      for (int o = 0; o < 4; o++) begin
        apart[o] = free_slot[1][o][w] & (held_set[1][o][1:0] != way_set[0][w][1:0]);
      end
      shared_free[w] = (apart != 4'd0);
      shared_offset[w] = lowest(apart);
      shared_set[w] = held_set[1][shared_offset[w]];
      b_after_offset[w] = a_pick[w] ? shared_offset[w] : way_offset[1][w];
      b_after_set[w] = a_pick[w] ? shared_set[w] : way_set[1][w];
    end
  end

  // The queue takes B's cell when it is empty or writes at the next edge,
  // which it does unless A takes its way. B misses a slot beside A only
  // when that fails, or when its slots in A's way all lie in the bank of
  // A's slot.
  logic queue_open;
  logic b_blocked;

  assign queue_open = ~queue_valid | ((a_pick & queue_mask) == 4'd0);
  assign b_blocked = b_shares & ~(queue_open & ((shared_free & a_pick) != 4'd0));
  assign place_a = (usable_ways[0] != 4'd0);
  assign place_b_alone = (usable_ways[1] != 4'd0);
  assign place_b_after = place_b_alone & ~b_blocked;

  // Parks of this cycle. The slot of each way is prepared, so the way choice
  // and the park decisions only select it.
  logic [1:0][3:0]      park_pick;
  logic [1:0][3:0][7:0] pick_set;
  logic [1:0][1:0]      park_offset;
  logic [1:0][7:0]      park_slot_set;
  logic                 b_queued;

  function automatic logic [9:0] pick_slot(input logic [3:0] pick, input logic [3:0][1:0] offsets,
                                           input logic [3:0][7:0] sets);
    pick_slot = 10'd0;
    for (int w = 0; w < 4; w++) begin
      pick_slot = pick_slot | ({10{pick[w]}} & {offsets[w], sets[w]});
    end
  endfunction

  assign park_go[0] = park[0] & place_a;
  assign park_go[1] = park[1] & (park_go[0] ? place_b_after : place_b_alone);
  assign park_pick[0] = a_pick;
  assign park_pick[1] = park_go[0] ? b_after_pick : b_first;
  assign b_queued = park_go[0] & park_go[1] & b_shares;

  always_comb begin
    pick_set[0] = way_set[0];
    pick_set[1] = park_go[0] ? b_after_set : way_set[1];
    {park_offset[0], park_slot_set[0]} = pick_slot(a_pick, way_offset[0], way_set[0]);
    if (park_go[0]) begin
      {park_offset[1], park_slot_set[1]} = pick_slot(b_after_pick, b_after_offset, b_after_set);
    end else begin
      {park_offset[1], park_slot_set[1]} = pick_slot(b_first, way_offset[1], way_set[1]);
    end
    look_late = '0;
    for (int q = 0; q < 2; q++) begin
      for (int w = 0; w < 4; w++) begin
        if (look && park_go[q] && park_pick[q][w] && (park_flow[q] == look_flow) && (park_seq[q] == look_seq)) begin
          look_late[pick_set[q][w][1:0]][w] = 1'b1;
        end
      end
    end
  end

  // Slots that this cycle's parks take, against the sets probed in the read
  // stage. Every offset of a parking header is placed against the probe
  // from the first sets alone, so only the way choice and the park
  // decisions select among them.
  logic [1:0][1:0][3:0][3:0] offset_taken;
  logic [1:0][1:0][3:0][3:0] way_taken;
  logic [1:0][3:0][3:0]      shared_taken;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 2; q++) begin
        logic [7:0] distance;
        distance = held_set[q][0] - probe_set[p];
        for (int o = 0; o < 4; o++) begin
          logic [7:0] ahead;
          ahead = distance + 8'(o);
          offset_taken[p][q][o] = (ahead[7:2] == 6'd0) ? (4'd1 << ahead[1:0]) : 4'd0;
        end
        for (int w = 0; w < 4; w++) begin
          way_taken[p][q][w] = offset_taken[p][q][way_offset[q][w]];
        end
      end
      for (int w = 0; w < 4; w++) begin
        shared_taken[p][w] = offset_taken[p][1][shared_offset[w]];
      end
    end
  end

  always_comb begin
    taken_now = '0;
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 4; w++) begin
        logic [3:0] a_offsets;
        logic [3:0] b_after_offsets;
        logic [3:0] b_alone_offsets;
        logic [3:0] offsets;
        a_offsets = {4{a_pick[w]}} & way_taken[p][0][w];
        b_after_offsets = {4{b_after_pick[w]}} & (a_pick[w] ? shared_taken[p][w] : way_taken[p][1][w]);
        b_alone_offsets = {4{b_first[w]}} & way_taken[p][1][w];
        offsets = ({4{park_go[0]}} & a_offsets)
                  | ({4{park_go[1]}} & (park_go[0] ? b_after_offsets : b_alone_offsets));
        for (int o = 0; o < 4; o++) begin
          taken_now[p][o][w] = offsets[o];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend <= 2'b00;
      pend_void <= 2'b00;
    end else if (advance) begin
      pend <= park_go;
      pend_void <= park_void;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int w = 0; w < 4; w++) begin
        for (int b = 0; b < 4; b++) begin
          pend_lane_b[w][b] <= park_pick[1][w] & (park_slot_set[1][1:0] == 2'(b));
        end
      end
      for (int p = 0; p < 2; p++) begin
        pend_set[p] <= park_slot_set[p];
        pend_way[p] <= lowest(park_pick[p]);
        pend_tag[p].flow <= park_flow[p];
        pend_tag[p].offset <= park_offset[p];
        pend_tag[p].seq_high <= park_seq[p][9:8];
        pend_flow[p] <= park_flow[p];
        pend_seq[p] <= park_seq[p];
      end
    end
  end

  // Write queue. A cell queued now lands in B's landing register in the
  // next cycle and is caught at the edge after it, and it is written at the
  // first edge whose port no park takes. Its tag and valid bit settle with
  // the parks of its cycle, so lookups find it at once, and a read of its
  // way yields to every write, so no read reaches the slot first. A take
  // that frees the slot meanwhile cancels the write.
  logic [1:0][3:0] park_ways;
  logic [3:0]      queue_writes;
  logic [3:0]      write_ways;
  logic            queue_cancel;

  assign park_ways[0] = {4{park_go[0]}} & park_pick[0];
  assign park_ways[1] = {4{park_go[1] & ~b_queued}} & park_pick[1];
  assign queue_writes = queue_mask & ~park_ways[0] & ~park_ways[1];
  assign write_ways = queue_writes | park_ways[0] | park_ways[1];
  assign queue_cancel = (queue_fresh & absorb[1])
                        | (free_go & access_mask[queue_set[1:0]][queue_way] & (access_row[queue_set[1:0]] == queue_set[7:2]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      queue_fresh <= 1'b0;
    end else if (advance) begin
      queue_valid <= b_queued | (queue_valid & ~(queue_writes != 4'd0) & ~queue_cancel);
      queue_fresh <= b_queued;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && b_queued) begin
      queue_way <= lowest(a_pick);
      queue_set <= park_slot_set[1];
    end
  end

  // The queued cell is held inverted, so that the macros' write data come
  // straight from the flops' inverted outputs.
  for (genvar k = 0; k < 4; k++) begin : g_queue
    logic         queue_clk;
    logic [255:0] stored;

    clock_gate u_queue_gate (
      .clk     (clk),
      .en      (advance & queue_fresh),
      .test_en (scan_en),
      .gclk    (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      stored <= ~park_cell[1][256*k +: 256];
    end

    assign queue_cell[256*k +: 256] = ~stored;
  end

  // Take. A read that meets a write of its way is held at the access edge
  // and repeated at the next one, as when it waits for the egress.
  logic take_go;
  logic read_go;

  assign read_go = take_read & found;
  assign take_go = read_go | (take_free & found);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ce <= 4'd0;
      access_read <= 1'b0;
      access_take <= 1'b0;
    end else if (advance) begin
      access_ce <= write_ways | ({4{read_go}} & (4'd1 << plan_way))
                   | ({4{take_retry}} & (4'd1 << access_read_way));
      access_read <= read_go | take_retry;
      access_take <= take_go | take_retry;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      access_we <= write_ways;
      access_source <= {queue_writes, park_ways[1], park_ways[0]};
      for (int w = 0; w < 4; w++) begin
        if (queue_writes[w]) begin
          access_addr[w] <= queue_set;
        end else if (park_ways[0][w]) begin
          access_addr[w] <= way_set[0][w];
        end else if (park_ways[1][w]) begin
          access_addr[w] <= pick_set[1][w];
        end else if (take_retry && (access_read_way == 2'(w))) begin
          access_addr[w] <= access_read_set;
        end else begin
          access_addr[w] <= plan_set;
        end
      end
      if (take_retry) begin
        access_mask <= access_mask | pend_slots(held_late, pend_set, pend_way);
      end else begin
        access_read_way <= plan_way;
        access_read_set <= plan_set;
        access_row <= found_row;
        access_mask <= found_all;
        access_flow <= found_flow;
        access_seq <= found_seq;
      end
    end
  end

  // Access edge. A read is held back while the egress still keeps the cell of
  // the previous read, because the macro output is the only copy of it, or
  // while a park writes its way, and is repeated at the next edge with the
  // parks of its key that settle meanwhile. Parks stay off its way unless
  // they have no other.
  logic       revoke;
  logic [1:0] held_late;
  logic [3:0] ce_pin;

  assign revoke = access_read & (drain_block | access_we[access_read_way]);
  assign take_held = access_take & revoke;
  assign take_retry = advance & take_held;
  assign free_go = advance & access_take & ~revoke;
  assign take_commit = free_go;
  assign read_done = free_go & access_read;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      absorb[q] = free_go & pend[q] & (pend_flow[q] == access_flow) & (pend_seq[q] == access_seq);
      held_late[q] = pend[q] & (pend_flow[q] == access_flow) & (pend_seq[q] == access_seq);
    end
    for (int w = 0; w < 4; w++) begin
      ce_pin[w] = advance & access_ce[w] & ~(revoke & (access_read_way == 2'(w)) & ~access_we[w]);
    end
  end

  assign way_access = access_ce;

  // The read select is kept one-hot per slice, so no select net reaches all
  // 1,024 bits of the egress.
  always_ff @(posedge clk) begin
    if (read_done) begin
      for (int k = 0; k < 4; k++) begin
        read_select[k] <= 4'd1 << access_read_way;
      end
    end
  end

  // Copies freed at the access edge, the absorbed parks among them
  always_comb begin
    take_copies = {2'd0, absorb[0]} + {2'd0, absorb[1]};
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 4; w++) begin
        take_copies = take_copies + {2'd0, access_mask[b][w]};
      end
    end
  end

  // Valid bits: set by the pending parks that were not absorbed or void,
  // cleared by a committed take. A void park has written its slot, which
  // stays free.
  logic [1:0]        settle;
  logic [255:0][3:0] slot_set;
  logic [255:0][3:0] slot_clear;

  assign settle = {2{advance}} & pend & ~pend_void & ~absorb;

  always_comb begin
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 4; w++) begin
        slot_set[s][w] = (settle[0] & (pend_set[0] == 8'(s)) & (pend_way[0] == 2'(w)))
                         | (settle[1] & (pend_set[1] == 8'(s)) & (pend_way[1] == 2'(w)));
        slot_clear[s][w] = free_go & access_mask[s % 4][w] & (access_row[s % 4] == 6'(s / 4));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~slot_clear) | slot_set;
    end
  end

  // Tags load through one clock gate per slot, because a hold multiplexer
  // costs about a cell a bit and the tags are 14,336 bits. A and B settle in
  // one way only in different banks, so each way and bank has its own bus.
  slot_tag_t [3:0][3:0] tag_bus;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 4; b++) begin
        tag_bus[w][b] = (pend[1] && pend_lane_b[w][b]) ? pend_tag[1] : pend_tag[0];
      end
    end
  end

  for (genvar s = 0; s < 256; s++) begin : g_tag_set
    for (genvar w = 0; w < 4; w++) begin : g_tag_way
      logic      tag_clk;
      slot_tag_t stored;

      clock_gate u_tag_gate (
        .clk     (clk),
        .en      (slot_set[s][w]),
        .test_en (scan_en),
        .gclk    (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        stored <= tag_bus[w][s % 4];
      end

      assign tag[s][w] = stored;
    end
  end

  // Occupancy
  logic [3:0][1:0] way_added;
  logic [3:0][2:0] way_freed;
  logic [1:0]      total_added;
  logic [2:0]      total_freed;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_added[w] = {1'b0, settle[0] & (pend_way[0] == 2'(w))} + {1'b0, settle[1] & (pend_way[1] == 2'(w))};
      way_freed[w] = 3'd0;
      for (int b = 0; b < 4; b++) begin
        way_freed[w] = way_freed[w] + {2'd0, free_go & access_mask[b][w]};
      end
    end
    total_added = {1'b0, settle[0]} + {1'b0, settle[1]};
    total_freed = 3'd0;
    for (int w = 0; w < 4; w++) begin
      total_freed = total_freed + way_freed[w];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_count <= '0;
      total_count <= 11'd0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        way_count[w] <= way_count[w] + 9'(way_added[w]) - 9'(way_freed[w]);
      end
      total_count <= total_count + 11'(total_added) - 11'(total_freed);
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_busy
    assign way_busy_d[w] = (way_count[w] != 9'd0);
  end

  assign parked_count = total_count;

  // Macros
  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [1023:0] wdata;

    assign wdata = ({1024{access_source[0][w]}} & park_cell[0])
                   | ({1024{access_source[1][w]}} & park_cell[1])
                   | ({1024{access_source[2][w]}} & queue_cell);

    for (genvar k = 0; k < 4; k++) begin : g_slice
      ram_sp256x256 u_ram (
        .clk   (way_clk[w]),
        .ce    (ce_pin[w]),
        .we    (access_we[w]),
        .addr  (access_addr[w]),
        .wdata (wdata[256*k +: 256]),
        .rdata (read_ways[w][256*k +: 256])
      );
    end
  end

endmodule
