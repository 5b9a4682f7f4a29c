// Merges the four partitions of one plane into one cell stream through a
// two-level registered tree. Level 1 sits next to the partitions with one cell
// register per partition, whose in_ready is a flop that is high while the
// register is empty, so a cell is taken in the cycle it is first presented.
// Each pair offers one of its two registers, chosen by a registered pointer,
// and level 2 at the merge core takes the two offers round-robin by whole
// cells into the output register.
module plane_collect (
  input  logic              clk,
  input  logic              rst_n,       // synchronous; held low through the init pass
  input  logic [3:0]        in_valid,
  output logic [3:0]        in_ready,    // flop outputs
  input  logic [4*1024-1:0] in_data,
  input  logic [4*16-1:0]   in_time,
  output logic              out_valid,
  input  logic              out_ready,   // acts in its own cycle
  output logic [1023:0]     out_data,
  output logic [15:0]       out_time,
  output logic [1:0]        out_link,    // partition index within the plane
  input  logic              scan_en
);

  logic [3:0]         slot_valid;
  logic [3:0]         slot_valid_next;
  logic [3:0]         accept;
  logic [3:0]         release_slot;
  logic [3:0][1023:0] slot_data;
  logic [3:0][15:0]   slot_time;

  // Level 1: one register per partition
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

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic slot_clk;

    // The wide registers load through clock gates, because a hold
    // multiplexer costs about three cells a bit in this library.
    clock_gate u_slot_gate (
      .clk     (clk),
      .en      (accept[k]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data[k] <= in_data[1024*k +: 1024];
      slot_time[k] <= in_time[16*k +: 16];
    end
  end

  // Pair offers. The pointer stays on a register until it is taken and then
  // moves to the other one if that holds a cell, so a pair alternates by
  // whole cells. It is a flop, so the offer multiplexer next to the
  // partitions has a registered select.
  logic [1:0]         pick;
  logic [1:0]         offer_valid;
  logic [1:0][1023:0] offer_data;
  logic [1:0][15:0]   offer_time;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [1:0] next;

    assign next = slot_valid_next[2*p +: 2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick[p] <= 1'b0;
      end else if (!next[pick[p]] && next[~pick[p]]) begin
        pick[p] <= ~pick[p];
      end
    end

    assign offer_valid[p] = slot_valid[2*p + 32'(pick[p])];
    assign offer_data[p] = pick[p] ? slot_data[2*p+1] : slot_data[2*p];
    assign offer_time[p] = pick[p] ? slot_time[2*p+1] : slot_time[2*p];
  end

  // Level 2: output register at the merge core
  logic       level2_last;
  logic       out_load;
  logic       choose;
  logic [1:0] take;
  logic       out_clk;

  assign out_load = ~out_valid | out_ready;
  assign choose = (&offer_valid) ? ~level2_last : offer_valid[1];
  assign take[0] = out_load & offer_valid[0] & ~choose;
  assign take[1] = out_load & offer_valid[1] & choose;

  always_comb begin
    release_slot = 4'b0000;
    for (int p = 0; p < 2; p++) begin
      release_slot[2*p + 32'(pick[p])] = take[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      level2_last <= 1'b1;
    end else begin
      if (out_load) begin
        out_valid <= |offer_valid;
      end
      if (|take) begin
        level2_last <= choose;
      end
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= choose ? offer_data[1] : offer_data[0];
    out_time <= choose ? offer_time[1] : offer_time[0];
    out_link <= {choose, pick[choose]};
  end

endmodule
