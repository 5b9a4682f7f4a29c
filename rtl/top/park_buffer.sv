// Parked cells, 1,024 of them in sixteen single-port 256x256 macros arranged as
// four ways of 256 sets, where way w is the four macros of one cell slice each.
// Valid bits and tags (flow, probe offset, sequence bits 9:8) are flops, so
// placement and lookups use no macro port. A park takes the lowest free way of
// sets h to h+3, steering clear of the way that the release engine reads at the
// same edge, and a take reads only the way that hit and frees every copy found.
module park_buffer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                advance,        // the merge core moves at the next edge
  input  logic                scan_en,
  input  logic [3:0]          way_clk,

  // Placement, in the compare cycle
  input  logic [1:0][7:0]     place_set,
  output logic                place_a,        // plane A has a slot
  output logic                place_b_after,  // plane B has a slot beside A's
  output logic                place_b_alone,  // plane B has a slot when A does not park

  // Parks, decided late in the compare cycle, with the cells one cycle later
  input  logic [1:0]          park,
  input  logic [1:0]          park_near,      // a copy just ahead of the engine's E
  input  logic [1:0][9:0]     park_flow,
  input  logic [1:0][9:0]     park_seq,
  input  logic [1:0][1023:0]  park_cell,

  // Lookup of one (flow, sequence), answered in the next cycle
  input  logic                look,
  input  logic [9:0]          look_flow,
  input  logic [9:0]          look_seq,
  input  logic [7:0]          look_set,
  output logic                found,

  // Take of the copies found: read one and free all, or free all
  input  logic                take_read,
  input  logic                take_free,
  output logic                take_granted,   // late; a park forced into the read way wins
  input  logic                drain_block,    // the egress still holds the last cell read
  output logic                take_commit,    // the take acts at the next edge
  output logic [2:0]          take_copies,
  output logic                read_done,      // with take_commit, a read
  output logic [1023:0]       read_cell,      // from the edge after read_done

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
  logic [1:0][7:0]              pend_set;
  logic [1:0][1:0]              pend_way;
  slot_tag_t [1:0]              pend_tag;
  logic [1:0][9:0]              pend_flow;
  logic [1:0][9:0]              pend_seq;

  // Per-way access for the next macro edge
  logic [3:0]                   access_ce;
  logic [3:0]                   access_we;
  logic [3:0][7:0]              access_addr;
  logic [3:0]                   access_from_b;
  logic                         access_read;
  logic [1:0]                   access_read_way;
  logic                         access_take;
  logic [3:0][5:0]              access_row;
  logic [3:0][3:0]              access_mask;
  logic [1:0]                   access_extra;
  logic [1:0][7:0]              access_extra_set;
  logic [1:0][1:0]              access_extra_way;

  logic [1:0]                   read_way;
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

  // Free slots of each plane's four sets, by offset and way
  logic [1:0][3:0][3:0] free_slot;
  logic [1:0][3:0]      free_way;

  for (genvar p = 0; p < 2; p++) begin : g_free
    logic [3:0][5:0] rows;
    logic [3:0][3:0] bank_free;

    assign rows = bank_rows(place_set[p]);

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 4; w++) begin
          bank_free[b][w] = ~valid[{rows[b], 2'(b)}][w];
          for (int q = 0; q < 2; q++) begin
            if (pend[q] && (pend_set[q] == {rows[b], 2'(b)}) && (pend_way[q] == 2'(w))) begin
              bank_free[b][w] = 1'b0;
            end
          end
        end
      end
      for (int o = 0; o < 4; o++) begin
        free_slot[p][o] = bank_free[2'(place_set[p][1:0] + 2'(o))];
      end
      for (int w = 0; w < 4; w++) begin
        free_way[p][w] = free_slot[p][0][w] | free_slot[p][1][w] | free_slot[p][2][w] | free_slot[p][3][w];
      end
    end
  end

  // Engine's read way for the same edge as this cycle's parks. Besides the
  // tag hits, a lookup finds the copies of its key that were still parks in
  // flight, by their slots, so that no late copy is left behind by the take.
  logic [3:0][3:0] found_mask;
  logic [3:0][5:0] found_row;
  logic [3:0]      found_ways;
  logic [1:0]      plan_way;
  logic [3:0]      plan_avoid;
  logic [7:0]      plan_set;
  logic [1:0]      extra;
  logic [1:0][7:0] extra_set;
  logic [1:0][1:0] extra_way;

  // With two copies found, read the one whose way no park depends on
  logic [3:0] single_a;
  logic [3:0] single_b;
  logic [3:0] spare_ways;
  logic [1:0] hit_way;
  logic [1:0] hit_bank;

  function automatic logic [3:0] only_way(input logic [3:0] ways);
    only_way = (ways != 4'd0) && ((ways & (ways - 4'd1)) == 4'd0) ? ways : 4'd0;
  endfunction

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      found_ways[w] = found_mask[0][w] | found_mask[1][w] | found_mask[2][w] | found_mask[3][w];
    end
    single_a = only_way(free_way[0]);
    single_b = only_way(free_way[1]);
    spare_ways = found_ways & ~single_a & ~single_b;
    hit_way = lowest((spare_ways != 4'd0) ? spare_ways : found_ways);
    hit_bank = lowest({found_mask[3][hit_way], found_mask[2][hit_way], found_mask[1][hit_way], found_mask[0][hit_way]});
    plan_way = (found_ways != 4'd0) ? hit_way : extra_way[0];
    plan_set = (found_ways != 4'd0) ? {found_row[hit_bank], hit_bank} : extra_set[0];
    plan_avoid = take_read ? (4'd1 << plan_way) : 4'd0;
  end

  // Way choice. A park stays off the read way unless nothing else is free,
  // and A leaves plane B's only way to B when it can. A copy of the drained
  // flow just ahead of E never takes the read way and is refused instead: it
  // is nearly always the trailing plane's second copy, and near a full buffer
  // such copies would otherwise win the read way every cycle and stall the
  // engine behind the trailing plane for good.
  logic [3:0] a_ways;
  logic [3:0] b_after_ways;
  logic [3:0] b_alone_ways;
  logic [1:0] a_way;
  logic [1:0] b_after_way;
  logic [1:0] b_alone_way;

  function automatic logic [3:0] prefer(input logic [3:0] ways, input logic [3:0] avoid);
    prefer = ((ways & ~avoid) != 4'd0) ? (ways & ~avoid) : ways;
  endfunction


  logic [1:0][3:0] usable_ways;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      usable_ways[p] = park_near[p] ? (free_way[p] & ~plan_avoid) : free_way[p];
    end
    a_ways = prefer(prefer(usable_ways[0], plan_avoid), only_way(usable_ways[1]));
    a_way = lowest(a_ways);
    b_after_ways = prefer(usable_ways[1] & ~(4'd1 << a_way), plan_avoid);
    b_after_way = lowest(b_after_ways);
    b_alone_ways = prefer(usable_ways[1], plan_avoid);
    b_alone_way = lowest(b_alone_ways);
  end

  assign place_a = (usable_ways[0] != 4'd0);
  assign place_b_after = (b_after_ways != 4'd0);
  assign place_b_alone = (usable_ways[1] != 4'd0);

  // Parks of this cycle
  logic [1:0]      park_go;
  logic [1:0][1:0] park_way;
  logic [1:0][1:0] park_offset;

  assign park_go[0] = park[0] & place_a;
  assign park_go[1] = park[1] & (park_go[0] ? place_b_after : place_b_alone);
  assign park_way[0] = a_way;
  assign park_way[1] = park_go[0] ? b_after_way : b_alone_way;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      park_offset[p] = lowest({free_slot[p][3][park_way[p]], free_slot[p][2][park_way[p]],
                                      free_slot[p][1][park_way[p]], free_slot[p][0][park_way[p]]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend <= 2'b00;
    end else if (advance) begin
      pend <= park_go;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 0; p < 2; p++) begin
        pend_set[p] <= place_set[p] + 8'(park_offset[p]);
        pend_way[p] <= park_way[p];
        pend_tag[p].flow <= park_flow[p];
        pend_tag[p].offset <= park_offset[p];
        pend_tag[p].seq_high <= park_seq[p][9:8];
        pend_flow[p] <= park_flow[p];
        pend_seq[p] <= park_seq[p];
      end
    end
  end

  // Take: the read yields only to a park that had no other way
  logic take_go;
  logic read_go;

  assign take_granted = ~(park_go[0] & (park_way[0] == plan_way)) & ~(park_go[1] & (park_way[1] == plan_way));
  assign read_go = take_read & found & take_granted;
  assign take_go = read_go | (take_free & found);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ce <= 4'd0;
      access_read <= 1'b0;
      access_take <= 1'b0;
    end else if (advance) begin
      for (int w = 0; w < 4; w++) begin
        access_ce[w] <= (park_go[0] & (park_way[0] == 2'(w))) | (park_go[1] & (park_way[1] == 2'(w)))
                        | (read_go & (plan_way == 2'(w)));
      end
      access_read <= read_go;
      access_take <= take_go;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int w = 0; w < 4; w++) begin
        access_we[w] <= (park_go[0] & (park_way[0] == 2'(w))) | (park_go[1] & (park_way[1] == 2'(w)));
        access_from_b[w] <= park_go[1] & (park_way[1] == 2'(w));
        if (park_go[1] && (park_way[1] == 2'(w))) begin
          access_addr[w] <= place_set[1] + 8'(park_offset[1]);
        end else if (park_go[0] && (park_way[0] == 2'(w))) begin
          access_addr[w] <= place_set[0] + 8'(park_offset[0]);
        end else begin
          access_addr[w] <= plan_set;
        end
      end
      access_read_way <= plan_way;
      access_row <= found_row;
      access_mask <= found_mask;
      access_extra <= extra;
      access_extra_set <= extra_set;
      access_extra_way <= extra_way;
    end
  end

  // Access edge. A read is held back while the egress still keeps the cell of
  // the previous read, because the macro output is the only copy of it.
  logic       revoke;
  logic       free_go;
  logic [3:0] ce_pin;

  assign revoke = access_read & drain_block;
  assign free_go = advance & access_take & ~revoke;
  assign take_commit = free_go;
  assign read_done = free_go & access_read;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      ce_pin[w] = advance & access_ce[w] & ~(revoke & (access_read_way == 2'(w)));
    end
  end

  assign way_access = access_ce;

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_way <= access_read_way;
    end
  end

  // Copies freed at the access edge
  always_comb begin
    take_copies = {2'd0, access_extra[0]} + {2'd0, access_extra[1]};
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 4; w++) begin
        take_copies = take_copies + {2'd0, access_mask[b][w]};
      end
    end
  end

  // Lookup. The key and the rows are registered with the answer, so the take
  // in the next cycle frees exactly the copies that were found. A copy of the
  // key that is a park still in flight, in this cycle or the next, is found by
  // its slot. A cell has at most two copies, so two such slots suffice.
  logic [3:0][5:0] look_rows;
  logic [3:0][3:0] look_hit;
  logic [1:0]      look_pend;
  logic [1:0]      found_pend;
  logic [1:0][7:0] found_pend_set;
  logic [1:0][1:0] found_pend_way;
  logic [9:0]      found_flow;
  logic [9:0]      found_seq;
  logic [1:0]      found_late;

  assign look_rows = bank_rows(look_set);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      offset = 2'(b) - look_set[1:0];
      for (int w = 0; w < 4; w++) begin
        look_hit[b][w] = look & valid[{look_rows[b], 2'(b)}][w]
                         & (tag[{look_rows[b], 2'(b)}][w] == {look_flow, offset, look_seq[9:8]});
      end
    end
    for (int q = 0; q < 2; q++) begin
      look_pend[q] = look & pend[q] & (pend_flow[q] == look_flow) & (pend_seq[q] == look_seq);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_mask <= '0;
      found_pend <= 2'b00;
    end else if (advance) begin
      found_mask <= look_hit;
      found_pend <= look_pend;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      found_row <= look_rows;
      found_flow <= look_flow;
      found_seq <= look_seq;
      found_pend_set <= pend_set;
      found_pend_way <= pend_way;
    end
  end

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      found_late[q] = pend[q] & (pend_flow[q] == found_flow) & (pend_seq[q] == found_seq);
    end
    extra = 2'b00;
    extra_set = found_pend_set;
    extra_way = found_pend_way;
    if (found_pend[0]) begin
      extra[0] = 1'b1;
      extra[1] = found_pend[1] | found_late[0] | found_late[1];
      extra_set[1] = found_pend[1] ? found_pend_set[1] : found_late[0] ? pend_set[0] : pend_set[1];
      extra_way[1] = found_pend[1] ? found_pend_way[1] : found_late[0] ? pend_way[0] : pend_way[1];
    end else if (found_pend[1]) begin
      extra[0] = 1'b1;
      extra_set[0] = found_pend_set[1];
      extra_way[0] = found_pend_way[1];
      extra[1] = found_late[0] | found_late[1];
      extra_set[1] = found_late[0] ? pend_set[0] : pend_set[1];
      extra_way[1] = found_late[0] ? pend_way[0] : pend_way[1];
    end else if (found_late[0]) begin
      extra = {found_late[1], 1'b1};
      extra_set = pend_set;
      extra_way = pend_way;
    end else begin
      extra = {1'b0, found_late[1]};
      extra_set[0] = pend_set[1];
      extra_way[0] = pend_way[1];
    end
  end

  assign found = (found_ways != 4'd0) | (extra != 2'b00);

  // Valid bits: set by the pending parks, cleared by a committed take
  logic [255:0][3:0] slot_set;
  logic [255:0][3:0] slot_clear;

  always_comb begin
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 4; w++) begin
        slot_set[s][w] = 1'b0;
        for (int q = 0; q < 2; q++) begin
          slot_set[s][w] = slot_set[s][w] | (advance & pend[q] & (pend_set[q] == 8'(s)) & (pend_way[q] == 2'(w)));
        end
        slot_clear[s][w] = free_go & access_mask[s % 4][w] & (access_row[s % 4] == 6'(s / 4));
        for (int q = 0; q < 2; q++) begin
          slot_clear[s][w] = slot_clear[s][w]
                             | (free_go & access_extra[q] & (access_extra_set[q] == 8'(s)) & (access_extra_way[q] == 2'(w)));
        end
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
  // costs about a cell a bit and the tags are 14,336 bits.
  slot_tag_t [3:0] tag_bus;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_bus[w] = (pend[1] && (pend_way[1] == 2'(w))) ? pend_tag[1] : pend_tag[0];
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
        stored <= tag_bus[w];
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
      way_added[w] = {1'b0, advance & pend[0] & (pend_way[0] == 2'(w))}
                     + {1'b0, advance & pend[1] & (pend_way[1] == 2'(w))};
      way_freed[w] = 3'd0;
      for (int b = 0; b < 4; b++) begin
        way_freed[w] = way_freed[w] + {2'd0, free_go & access_mask[b][w]};
      end
      for (int q = 0; q < 2; q++) begin
        way_freed[w] = way_freed[w] + {2'd0, free_go & access_extra[q] & (access_extra_way[q] == 2'(w))};
      end
    end
    total_added = {1'b0, advance & pend[0]} + {1'b0, advance & pend[1]};
    total_freed = free_go ? take_copies : 3'd0;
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
  logic [3:0][1023:0] way_rdata;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [1023:0] wdata;

    assign wdata = access_from_b[w] ? park_cell[1] : park_cell[0];

    for (genvar k = 0; k < 4; k++) begin : g_slice
      ram_sp256x256 u_ram (
        .clk   (way_clk[w]),
        .ce    (ce_pin[w]),
        .we    (access_we[w]),
        .addr  (access_addr[w]),
        .wdata (wdata[256*k +: 256]),
        .rdata (way_rdata[w][256*k +: 256])
      );
    end
  end

  assign read_cell = way_rdata[read_way];

endmodule
