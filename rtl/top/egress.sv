// Egress queue: two queue entries, a skid register and the output register.
// Up to two cells an edge enter in decision order, cut-through cells first; the
// release engine's cell enters only in a cycle without a cut-through, while the
// queue is empty, and is taken straight from the park buffer's way outputs. The
// merge core is held, one cycle ahead, whenever two more cells could overflow
// the four places, and eg_ready reaches only the output register's clock gate
// and the count.
module egress (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Landing stage of the merge pipeline
  input  logic [1:0]         cut,
  input  logic [1:0][1023:0] cut_cell,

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

  logic               advance;
  logic [2:0]         count;
  logic               drain_pending;
  logic [1:0]         queued;
  logic               head;
  logic [1:0][1023:0] queue;
  logic               skid_valid;
  logic [1023:0]      skid;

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

  // The macro output holds the engine's cell until the next read of any way
  assign drain_block = drain_pending & ~drain_take;
  assign drain_room = (count <= 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
    end else begin
      drain_pending <= (drain_pending & ~drain_take) | drain_read;
    end
  end

  // First cell of this edge, by slice
  logic [1023:0] first_cell;

  for (genvar k = 0; k < 4; k++) begin : g_first
    always_comb begin
      first_cell[256*k +: 256] = ({256{first_a}} & cut_cell[0][256*k +: 256])
                                 | ({256{first_b}} & cut_cell[1][256*k +: 256]);
      for (int w = 0; w < 4; w++) begin
        first_cell[256*k +: 256] = first_cell[256*k +: 256]
                                   | ({256{drain_take & drain_select[k][w]}} & drain_ways[w][256*k +: 256]);
      end
    end
  end

  // Up to the skid: the queue head, else the first cell of this edge
  logic          empty;
  logic          up_valid;
  logic [1023:0] up_cell;
  logic          pop;
  logic          unload;

  assign empty = (queued == 2'b00);
  assign up_valid = ~empty | enters;
  assign up_cell = empty ? first_cell : queue[head];
  assign pop = up_valid & ~skid_valid;
  assign unload = pop & ~empty;

  // Queue entries. When the first cell can go up at once (queue empty, skid
  // free), only B's second is stored; otherwise both are stored in order.
  // The engine's cell never is, since it enters only with the queue empty
  // and the skid free.
  logic       tail;
  logic       store_first;
  logic       store_second;
  logic       second_slot;

  assign tail = head ^ (queued == 2'b01 || queued == 2'b10);
  assign store_first = (first_a | first_b) & ~(empty & ~skid_valid);
  assign store_second = both;
  assign second_slot = store_first ? ~tail : tail;

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic          queue_clk;
    logic          load_first;
    logic          load_second;
    logic [1023:0] held;

    assign load_first = store_first & (tail == 1'(i));
    assign load_second = store_second & (second_slot == 1'(i));

    clock_gate u_queue_gate (
      .clk     (clk),
      .en      (load_first | load_second),
      .test_en (scan_en),
      .gclk    (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      held <= (load_first & first_a) ? cut_cell[0] : cut_cell[1];
    end

    assign queue[i] = held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[i] <= 1'b0;
      end else begin
        queued[i] <= (queued[i] & ~(unload & (head == 1'(i)))) | load_first | load_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
    end else if (unload) begin
      head <= ~head;
    end
  end

  // Skid and output registers. Only the output register's gate and the
  // count see eg_ready, so the queue works from registered state.
  logic accept;
  logic skid_clk;
  logic out_clk;

  assign accept = eg_ready | ~eg_valid;
  assign sent = eg_valid & eg_ready;

  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (~skid_valid),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= up_cell;
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  // The output register holds the cell inverted, so that the port is driven
  // straight from the flops' inverted outputs.
  logic [1023:0] out_inverted;

  always_ff @(posedge out_clk) begin
    out_inverted <= ~(skid_valid ? skid : up_cell);
  end

  assign eg_data = ~out_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (accept) begin
        eg_valid <= skid_valid | up_valid;
      end
      skid_valid <= ~accept & (skid_valid | pop);
    end
  end

  // Count of the four places and the hold. With the count at two or less
  // after an edge, two more cells fit, so the hold rises above two.
  logic [2:0] written;
  logic [2:0] count_next;

  assign written = {2'd0, enters} + {2'd0, both};
  assign count_next = count + written - {2'd0, sent};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      hold <= 1'b0;
    end else begin
      count <= count_next;
      hold <= (count_next > 3'd2);
    end
  end

endmodule
