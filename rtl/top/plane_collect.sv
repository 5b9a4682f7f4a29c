// Merges the four partitions of one plane into one cell stream through a
// two-level registered tree. Level 1 sits next to the partitions with one cell
// register per partition, whose in_ready is a flop that is high while the
// register is empty, so a cell is taken in the cycle it is first presented.
// Each pair offers one of its two registers, chosen by a registered pointer,
// and level 2 at the merge core takes the two offers round-robin by whole
// cells into the output register.
module plane_collect (
  input  logic              clk,
  input  logic              rst_n,          // synchronous; held low through the init pass
  input  logic [3:0]        in_valid,
  output logic [3:0]        in_ready,       // flop outputs
  input  logic [4*1024-1:0] in_data,
  input  logic [4*16-1:0]   in_time,
  output logic              out_valid,
  output logic [3:0]        out_valid_copy, // out_valid, one flop for each 256-bit slice
  input  logic              out_ready,      // acts in its own cycle
  output logic [1023:0]     out_data,
  output logic [15:0]       out_time,
  output logic [1:0]        out_link,       // partition index within the plane
  input  logic              scan_en
);

  // Level 1 state: one register per partition
  logic [3:0] slot_valid;
  logic [3:0] slot_valid_next;
  logic [3:0] accept;
  logic [3:0] release_slot;

  assign accept = in_valid & in_ready;
  assign slot_valid_next = (slot_valid & ~release_slot) | accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'b0000;
      in_ready <= 4'b0000;
    end else begin
      slot_valid <= slot_valid_next;
      in_ready <= ~slot_valid_next;
    end
  end

  // Pair pointers. A pointer stays on a register until it is taken and then
  // moves to the other one if that holds a cell, so a pair alternates by
  // whole cells.
  logic [1:0] pick;
  logic [1:0] pick_next;
  logic [1:0] offer_valid;
  logic [1:0] offer_valid_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [1:0] next;
      next = slot_valid_next[2*p +: 2];
      pick_next[p] = (!next[pick[p]] && next[~pick[p]]) ? ~pick[p] : pick[p];
      offer_valid[p] = slot_valid[2*p + 32'(pick[p])];
      offer_valid_next[p] = next[pick_next[p]];
    end
  end

  // Level 2 state. The choice between the pairs is made a cycle ahead from
  // the next state, so every cell-wide select is a flop.
  logic       level2_last;
  logic       level2_last_next;
  logic       choose;
  logic       choose_next;
  logic       out_load;
  logic [1:0] take;

  assign out_load = ~out_valid | out_ready;
  assign take[0] = out_load & offer_valid[0] & ~choose;
  assign take[1] = out_load & offer_valid[1] & choose;
  assign level2_last_next = (|take) ? choose : level2_last;
  assign choose_next = (&offer_valid_next) ? ~level2_last_next : offer_valid_next[1];

  always_comb begin
    release_slot = 4'b0000;
    for (int p = 0; p < 2; p++) begin
      release_slot[2*p + 32'(pick[p])] = take[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= 2'b00;
      level2_last <= 1'b1;
      choose <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pick <= pick_next;
      level2_last <= level2_last_next;
      choose <= choose_next;
      if (out_load) begin
        out_valid <= |offer_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_link <= {choose, pick[choose]};
    end
  end

  // Cell registers, one clock gate per 256-bit slice. Each slice keeps its
  // own copies of the flops behind its gate enables and selects, so that a
  // gated group stays next to the logic it feeds. The wide registers load
  // through clock gates because a hold multiplexer costs about three cells
  // a bit in this library.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [3:0]         ready_copy;
    logic [1:0]         pick_copy;
    logic               choose_copy;
    logic               out_valid_local;
    logic [3:0]         slot_clk;
    logic [3:0][255:0]  slot_part;
    logic [1:0][255:0]  offer_part;
    logic [255:0]       out_part;
    logic               out_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_copy <= 4'b0000;
        pick_copy <= 2'b00;
        choose_copy <= 1'b0;
        out_valid_local <= 1'b0;
      end else begin
        ready_copy <= ~slot_valid_next;
        pick_copy <= pick_next;
        choose_copy <= choose_next;
        if (out_load) begin
          out_valid_local <= |offer_valid;
        end
      end
    end

    assign out_valid_copy[s] = out_valid_local;

    for (genvar k = 0; k < 4; k++) begin : g_slot
      logic [255:0] held;

      clock_gate u_slot_gate (
        .clk     (clk),
        .en      (in_valid[k] & ready_copy[k]),
        .test_en (scan_en),
        .gclk    (slot_clk[k])
      );

      always_ff @(posedge slot_clk[k]) begin
        held <= in_data[1024*k + 256*s +: 256];
      end

      assign slot_part[k] = held;
    end

    // Pair offers next to the partitions
    for (genvar p = 0; p < 2; p++) begin : g_offer
      assign offer_part[p] = pick_copy[p] ? slot_part[2*p+1] : slot_part[2*p];
    end

    // Level 2 output register at the merge core
    clock_gate u_out_gate (
      .clk     (clk),
      .en      (~out_valid_local | out_ready),
      .test_en (scan_en),
      .gclk    (out_clk)
    );

    // The output register holds the cell inverted, which the offer
    // multiplexer gives at no cost from the slots' inverted outputs.
    always_ff @(posedge out_clk) begin
      out_part <= ~(choose_copy ? offer_part[1] : offer_part[0]);
    end

    assign out_data[256*s +: 256] = ~out_part;

    // Cell times travel with the header slice
    if (s == 0) begin : g_time
      logic [3:0][15:0] slot_time;
      logic [1:0][15:0] offer_time;

      for (genvar k = 0; k < 4; k++) begin : g_slot_time
        logic [15:0] stamp;

        always_ff @(posedge slot_clk[k]) begin
          stamp <= in_time[16*k +: 16];
        end

        assign slot_time[k] = stamp;
      end

      for (genvar p = 0; p < 2; p++) begin : g_offer_time
        assign offer_time[p] = pick_copy[p] ? slot_time[2*p+1] : slot_time[2*p];
      end

      always_ff @(posedge out_clk) begin
        out_time <= choose_copy ? offer_time[1] : offer_time[0];
      end
    end
  end

endmodule
