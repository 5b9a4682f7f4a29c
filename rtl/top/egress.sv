// Egress queue: up to two cells an edge in decision order into one FIFO, then a
// skid register and the output register, one cell a cycle out. Cut-through
// cells take the write ports first and the release engine's cell uses a port
// they leave free. The merge core is held, one cycle ahead, whenever two more
// writes could overflow the queue, and eg_ready reaches only the output
// register's clock gate and the occupancy count.
module egress #(
  parameter int DEPTH = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Landing stage of the merge pipeline
  input  logic [1:0]        cut,
  input  logic [1:0][1023:0] cut_cell,

  // Release engine's cell at the park buffer output
  input  logic              drain_read,    // a read goes out at the next edge
  input  logic [1023:0]     drain_cell,
  output logic              drain_block,   // that cell stays past the next edge
  output logic              drain_room,    // the queue is low enough for another read

  output logic              hold,          // registered; the merge core waits this cycle

  output logic              eg_valid,
  input  logic              eg_ready,
  output logic [1023:0]     eg_data,
  output logic              sent
);

  localparam int SLOTS = DEPTH + 2;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic                          advance;
  logic [COUNT_BITS-1:0]         count;
  logic [POINTER_BITS:0]         fifo_count;
  logic [POINTER_BITS-1:0]       head;
  logic [POINTER_BITS-1:0]       tail;
  logic [DEPTH-1:0][1023:0]      entry;
  logic                          drain_pending;
  logic                          skid_valid;
  logic [1023:0]                 skid;

  assign advance = ~hold;

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    step = (pointer == LAST) ? '0 : pointer + 1'b1;
  endfunction

  // Write ports: a cut-through cell first, else the engine's cell
  logic       drain_take;
  logic [1:0] port_valid;
  logic [1023:0] port0_cell;
  logic [1023:0] port1_cell;
  logic [1:0] writes;

  assign drain_take = advance & drain_pending & ~(cut[0] & cut[1])
                      & (count + COUNT_BITS'(cut[0]) + COUNT_BITS'(cut[1]) <= COUNT_BITS'(1));
  assign port_valid[0] = advance & (cut[0] | drain_take);
  assign port_valid[1] = advance & (cut[1] | (drain_take & cut[0]));
  assign port0_cell = cut[0] ? cut_cell[0] : drain_cell;
  assign port1_cell = cut[1] ? cut_cell[1] : drain_cell;
  assign writes = {1'b0, port_valid[0]} + {1'b0, port_valid[1]};

  // The macro output holds the engine's cell until the next read of any way
  assign drain_block = drain_pending & ~drain_take;
  assign drain_room = (count <= COUNT_BITS'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
    end else begin
      drain_pending <= (drain_pending & ~drain_take) | drain_read;
    end
  end

  // Upstream of the skid: the FIFO head, or the first cell written when the
  // FIFO is empty, which then goes up at once
  logic          fifo_empty;
  logic          up_valid;
  logic [1023:0] up_cell;
  logic [1023:0] first_cell;
  logic          pop;
  logic          bypass;
  logic          unload;

  assign fifo_empty = (fifo_count == '0);
  assign first_cell = port_valid[0] ? port0_cell : port1_cell;
  assign up_valid = ~fifo_empty | (writes != 2'd0);
  assign up_cell = fifo_empty ? first_cell : entry[head];
  assign pop = up_valid & ~skid_valid;
  assign bypass = pop & fifo_empty;
  assign unload = pop & ~fifo_empty;

  // FIFO
  logic [1:0]              stored;
  logic [POINTER_BITS-1:0] slot0;
  logic [POINTER_BITS-1:0] slot1;
  logic                    store0;
  logic                    store1;

  always_comb begin
    store0 = port_valid[0] & ~bypass;
    store1 = port_valid[1] & ~(bypass & ~port_valid[0]);
    slot0 = tail;
    slot1 = store0 ? step(tail) : tail;
    stored = {1'b0, store0} + {1'b0, store1};
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic          entry_clk;
    logic          load0;
    logic          load1;
    logic [1023:0] held;

    assign load0 = store0 & (slot0 == POINTER_BITS'(i));
    assign load1 = store1 & (slot1 == POINTER_BITS'(i));

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (load0 | load1),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= load0 ? port0_cell : port1_cell;
    end

    assign entry[i] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      fifo_count <= '0;
    end else begin
      if (stored == 2'd1) begin
        tail <= step(tail);
      end else if (stored == 2'd2) begin
        tail <= step(step(tail));
      end
      if (unload) begin
        head <= step(head);
      end
      fifo_count <= fifo_count + (POINTER_BITS + 1)'(stored) - (POINTER_BITS + 1)'(unload);
    end
  end

  // Skid and output registers. Only the output register's gate and the
  // occupancy count see eg_ready, so the FIFO works from registered state.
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

  // Occupancy and hold
  logic [COUNT_BITS-1:0] count_next;

  assign count_next = count + COUNT_BITS'(writes) - COUNT_BITS'(sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      hold <= 1'b0;
    end else begin
      count <= count_next;
      hold <= (count_next > COUNT_BITS'(SLOTS - 2));
    end
  end

endmodule
