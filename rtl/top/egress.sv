// Egress queue: the merge pipe's landing registers, two queue entries, a skid
// register and the output register. Up to two cells an edge enter from the
// landing registers in decision order, cut-through cells first; the
// release engine's cell enters only in a cycle without a cut-through, while the
// queue is empty, and is taken straight from the park buffer's way outputs.
// Queue entry 0 holds only A's cells and entry 1 only B's, with a bit for the
// older of the two. The merge core is held, one cycle ahead, whenever a cell
// that lands at the next edge could find no place, and eg_ready reaches only
// the output register's clock gates and the count.
module egress (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Landing stage of the merge pipeline
  input  logic [1:0][1023:0] compare_cell,  // cells of the compare stage
  input  logic [1:0][3:0]    land_copy,     // a header lands at the next edge, one flop a slice
  output logic [1:0][1023:0] land_cell,     // landed cells, also the park buffer's write data
  input  logic [1:0]         cut,
  input  logic [3:0][1:0]    cut_copy,      // cut, one flop for each 256-bit slice
  input  logic [1:0]         cut_coming,    // cut at the next edge
  input  logic               engine_busy,   // the release engine owns a flow

  // Release engine's cell at the park buffer's way outputs
  input  logic               drain_read,    // a read goes out at the next edge
  input  logic [3:0][1023:0] drain_ways,
  input  logic [3:0][3:0]    drain_select,  // way read, one-hot for each 256-bit slice
  output logic               drain_block,   // that cell stays past the next edge
  output logic               drain_room,    // the queue is low enough for another read

  output logic               hold,          // registered; the merge core waits this cycle

  output logic               eg_valid,
  input  logic               eg_ready,
  output logic [1023:0]      eg_data,
  output logic               sent
);

  // Control state
  logic       advance;
  logic [2:0] count;
  logic       drain_pending;
  logic [1:0] queued;
  logic       older;
  logic       head;
  logic       skid_valid;

  assign advance = ~hold;

  // Entering cells: A's cut first, then B's, or else the engine's cell
  logic drain_take;
  logic first_a;
  logic first_b;
  logic both;
  logic enters;

  assign drain_take = advance & drain_pending & ~cut[0] & ~cut[1] & (count <= 3'd1);
  assign first_a = advance & cut[0];
  assign first_b = advance & ~cut[0] & cut[1];
  assign both = advance & cut[0] & cut[1];
  assign enters = first_a | first_b | drain_take;

  // The macro output holds the engine's cell until the next read of any way.
  // That is drain_pending & ~drain_take. The park buffer, the engine and the
  // merge core read it across the die, so both of its parts come from flops
  // of their own, loaded with the next state: a pending cell that cannot
  // enter for the count, and one that cannot enter for a cut. The cut's part
  // takes cut_coming, which is exactly the merge core's next cut.
  logic block_stop;
  logic block_cut;

  assign drain_block = block_stop | block_cut;

  // Up to the skid: the queue head, else the first cell of this edge. When
  // the first cell can go up at once (queue empty, skid free), only B's
  // second is stored; otherwise each cut cell is stored in its plane's entry.
  // The engine's cell never is, since it enters only with the queue empty
  // and the skid free.
  //
  // An entry is never written while it holds a cell that stays: that needs
  // the skid or the other entry full as well, and either means a full output
  // register and a count of three, so the merge core is held.
  logic       empty;
  logic       up_valid;
  logic       pop;
  logic       unload;
  logic       goes_up;
  logic [1:0] store;
  logic [1:0] stays;

  assign empty = (queued == 2'b00);
  assign head = (queued == 2'b11) ? older : queued[1];
  assign up_valid = ~empty | enters;
  assign pop = up_valid & ~skid_valid;
  assign unload = pop & ~empty;
  assign goes_up = empty & ~skid_valid;
  assign store[0] = first_a & ~goes_up;
  assign store[1] = advance & cut[1] & (cut[0] | ~goes_up);
  assign stays[0] = queued[0] & ~(unload & ~head);
  assign stays[1] = queued[1] & ~(unload & head);

  // The engine's room flag is a register of its own, equal to count <= 1 at
  // every edge, so that the engine's read decision across the core starts
  // from a flop and not from the count's compare.
  //
  // Count of the four places and the hold. The hold rises when a cell that
  // lands at the next edge would find its entry holding a cell that stays
  // past that edge. While the engine owns a flow it also rises with more
  // than two places taken, as two more cells could then fill the queue,
  // because the engine's cell enters only an empty queue. Only the output
  // register's gates and the count see eg_ready, so the queue works from
  // registered state.
  logic       accept;
  logic [2:0] written;
  logic [2:0] count_next;
  logic       hold_next;
  logic       drain_pending_next;
  logic [1:0] queued_next;
  logic       older_next;
  logic       skid_valid_next;
  logic       eg_valid_next;

  assign accept = eg_ready | ~eg_valid;
  assign sent = eg_valid & eg_ready;
  assign written = {2'd0, enters} + {2'd0, both};
  assign count_next = count + written - {2'd0, sent};
  assign hold_next = eg_ready ? hold_after[1] : hold_after[0];
  assign drain_pending_next = (drain_pending & ~drain_take) | drain_read;
  assign queued_next = stays | store;
  assign older_next = (stays == 2'b11) ? older : stays[1];

  // Places at the next edge, from the next state alone: the first cell goes
  // up if the queue is empty and the skid free, a second is stored, and the
  // head leaves its entry while the skid is free.
  //
  // The hold is worked out for both values of eg_ready and chosen by it at
  // the end, with the cut bits in the last gate of each, because eg_ready
  // comes late from the west edge and cut_coming late from the merge core.
  logic [1:0]       skid_after;
  logic [1:0][2:0]  count_after;
  logic [1:0]       up_after;
  logic             head_after;
  logic [1:0][1:0]  taken_after;
  logic [1:0]       hold_after;

  assign head_after = (queued_next == 2'b11) ? older_next : queued_next[1];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      skid_after[r] = ~(1'(r) | ~eg_valid) & (skid_valid | pop);
      count_after[r] = count + written - {2'd0, eg_valid & 1'(r)};
      up_after[r] = (queued_next == 2'b00) & ~skid_after[r];
      taken_after[r][0] = queued_next[0] & ~(~skid_after[r] & ~head_after);
      taken_after[r][1] = queued_next[1] & ~(~skid_after[r] & head_after);
      hold_after[r] = (cut_coming[0] & ~up_after[r] & taken_after[r][0])
                      | (cut_coming[1] & ~up_after[r] & taken_after[r][1])
                      | (cut_coming[0] & cut_coming[1] & taken_after[r][1])
                      | (engine_busy & (count_after[r] > 3'd2));
    end
  end

  assign skid_valid_next = ~accept & (skid_valid | pop);
  assign eg_valid_next = accept ? (skid_valid | up_valid) : eg_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      drain_room <= 1'b1;
      hold <= 1'b0;
      drain_pending <= 1'b0;
      queued <= 2'b00;
      older <= 1'b0;
      skid_valid <= 1'b0;
      eg_valid <= 1'b0;
    end else begin
      count <= count_next;
      drain_room <= (count_next <= 3'd1);
      hold <= hold_next;
      drain_pending <= drain_pending_next;
      queued <= queued_next;
      older <= older_next;
      skid_valid <= skid_valid_next;
      eg_valid <= eg_valid_next;
    end
  end

  // block_stop equals drain_pending & (count > 1) and block_cut equals
  // drain_pending & (cut != 0) at every edge. The hold (count > 2) needs no
  // term of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_stop <= 1'b0;
      block_cut <= 1'b0;
    end else begin
      block_stop <= drain_pending_next & (count_next > 3'd1);
      block_cut <= drain_pending_next & (cut_coming != 2'b00);
    end
  end

  // Cell registers, one clock gate per 256-bit slice. Each slice keeps its
  // own copies of the control flops and works out its own selects and gate
  // enables from them, so that a gated group stays next to the logic it
  // feeds and no select net reaches more than one slice.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic         hold_copy;
    logic         drain_copy;
    logic         low_copy;
    logic [1:0]   queued_copy;
    logic         older_copy;
    logic         skid_copy;
    logic         valid_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_copy <= 1'b0;
        drain_copy <= 1'b0;
        low_copy <= 1'b1;
        queued_copy <= 2'b00;
        older_copy <= 1'b0;
        skid_copy <= 1'b0;
        valid_copy <= 1'b0;
      end else begin
        hold_copy <= hold_next;
        drain_copy <= drain_pending_next;
        low_copy <= (count_next <= 3'd1);
        queued_copy <= queued_next;
        older_copy <= older_next;
        skid_copy <= skid_valid_next;
        valid_copy <= eg_valid_next;
      end
    end

    // Selects of this slice
    logic [1:0] cut_here;
    logic       take_a;
    logic       take_b;
    logic       take_drain;
    logic       queue_empty;
    logic       queue_head;
    logic       straight_up;
    logic [1:0] store_here;

    assign cut_here = cut_copy[s];
    assign take_a = ~hold_copy & cut_here[0];
    assign take_b = ~hold_copy & ~cut_here[0] & cut_here[1];
    assign take_drain = ~hold_copy & drain_copy & ~cut_here[0] & ~cut_here[1] & low_copy;
    assign queue_empty = (queued_copy == 2'b00);
    assign queue_head = (queued_copy == 2'b11) ? older_copy : queued_copy[1];
    assign straight_up = queue_empty & ~skid_copy;
    assign store_here[0] = take_a & ~straight_up;
    assign store_here[1] = ~hold_copy & cut_here[1] & (cut_here[0] | ~straight_up);

    // The engine's cell goes up only with the queue empty and the skid
    // free, so this select comes from flops alone
    logic drain_up;

    assign drain_up = take_drain & straight_up;

    // Landing registers of the merge pipeline. They load for every header
    // of the compare stage, cut or not, so their enables come early.
    logic [1:0][255:0] cut_part;

    for (genvar p = 0; p < 2; p++) begin : g_land
      logic         land_clk;
      logic [255:0] landed;

      clock_gate u_land_gate (
        .clk     (clk),
        .en      (~hold_copy & land_copy[p][s]),
        .test_en (scan_en),
        .gclk    (land_clk)
      );

      always_ff @(posedge land_clk) begin
        landed <= compare_cell[p][256*s +: 256];
      end

      assign cut_part[p] = landed;
      assign land_cell[p][256*s +: 256] = landed;
    end

    // First cell of this edge: a cut cell, or the engine's cell at the way
    // outputs
    logic [255:0] cut_first;
    logic [255:0] drain_part;

    always_comb begin
      cut_first = ({256{take_a}} & cut_part[0])
                  | ({256{take_b}} & cut_part[1]);
      drain_part = '0;
      for (int w = 0; w < 4; w++) begin
        drain_part = drain_part | ({256{drain_up & drain_select[s][w]}} & drain_ways[w][256*s +: 256]);
      end
    end

    // Queue entries, one per plane, so each loads straight from its
    // plane's landing register
    logic [1:0][255:0] queue_part;

    for (genvar i = 0; i < 2; i++) begin : g_queue
      logic         queue_clk;
      logic [255:0] held;

      clock_gate u_queue_gate (
        .clk     (clk),
        .en      (store_here[i]),
        .test_en (scan_en),
        .gclk    (queue_clk)
      );

      // Held inverted, straight from the landing register's inverted output
      always_ff @(posedge queue_clk) begin
        held <= ~cut_part[i];
      end

      assign queue_part[i] = ~held;
    end

    logic [255:0] up_cut_part;
    logic [255:0] up_part;

    assign up_cut_part = queue_empty ? cut_first : queue_part[queue_head];
    assign up_part = up_cut_part | drain_part;

    // Skid and output registers. The output register holds the cell
    // inverted, so that the port is driven straight from the flops'
    // inverted outputs. The way outputs, which come late from the macros,
    // enter its input in the last gate. Where drain_up is high the other
    // term is zero, since no cut is taken and neither the skid nor the queue
    // holds a cell. The skid loads only while it is free, so drain_up then
    // equals take_drain wherever the queue is empty.
    logic         skid_clk;
    logic         out_clk;
    logic [255:0] skid_part;
    logic [255:0] out_inverted;

    clock_gate u_skid_gate (
      .clk     (clk),
      .en      (~skid_copy),
      .test_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_part <= up_part;
    end

    clock_gate u_out_gate (
      .clk     (clk),
      .en      (eg_ready | ~valid_copy),
      .test_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_inverted <= ~((skid_copy ? skid_part : up_cut_part) | drain_part);
    end

    assign eg_data[256*s +: 256] = ~out_inverted;
  end

endmodule
