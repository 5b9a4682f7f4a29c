// Merges the four partitions of one plane into one cell stream through a
// two-level registered tree. Level 1 sits next to the partitions: each pair has
// one cell register and grants in_ready, from a flop, to one partition for a
// cycle in which the register is certain to be free, so no skid register is
// needed. Level 2 sits at the merge core and takes the two pair registers
// round-robin by whole cells into the output register.
module plane_collect (
  input  logic              clk,
  input  logic              rst_n,       // synchronous; held low through the init pass
  input  logic [3:0]        in_valid,
  output logic [3:0]        in_ready,    // flop outputs, at most one per pair
  input  logic [4*1024-1:0] in_data,
  input  logic [4*16-1:0]   in_time,
  output logic              out_valid,
  input  logic              out_ready,   // acts in its own cycle
  output logic [1023:0]     out_data,
  output logic [15:0]       out_time,
  output logic [1:0]        out_link,    // partition index within the plane
  input  logic              scan_en
);

  logic [1:0]         pair_valid;
  logic [1:0][1023:0] pair_data;
  logic [1:0][15:0]   pair_time;
  logic [1:0]         pair_side;
  logic [1:0]         take;

  // Level 1: one register per pair
  for (genvar p = 0; p < 2; p++) begin : g_level1_pair
    logic [1:0] grant;
    logic [1:0] grant_next;
    logic [1:0] accept;
    logic [1:0] waiting;
    logic       last;
    logic       loaded_next;
    logic       pair_clk;

    assign accept = in_valid[2*p +: 2] & grant;
    assign waiting = in_valid[2*p +: 2] & ~accept;
    assign loaded_next = (pair_valid[p] & ~take[p]) | (|accept);

    // Grant for the next cycle only when the register will be empty. A
    // partition that is already waiting goes first, and with none waiting the
    // grant is offered ahead of time to the one that was not served last.
    always_comb begin
      grant_next = 2'b00;
      if (!loaded_next) begin
        if (waiting == 2'b01 || waiting == 2'b10) begin
          grant_next = waiting;
        end else begin
          grant_next = last ? 2'b01 : 2'b10;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid[p] <= 1'b0;
        grant <= 2'b00;
        last <= 1'b0;
      end else begin
        pair_valid[p] <= loaded_next;
        grant <= grant_next;
        if (|accept) begin
          last <= accept[1];
        end
      end
    end

    assign in_ready[2*p +: 2] = grant;

    // The wide registers load through clock gates, because a hold
    // multiplexer costs about three cells a bit in this library.
    clock_gate u_pair_gate (
      .clk     (clk),
      .en      (|accept),
      .test_en (scan_en),
      .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_data[p] <= grant[1] ? in_data[(2*p+1)*1024 +: 1024] : in_data[2*p*1024 +: 1024];
      pair_time[p] <= grant[1] ? in_time[(2*p+1)*16 +: 16] : in_time[2*p*16 +: 16];
      pair_side[p] <= grant[1];
    end
  end

  // Level 2: output register at the merge core
  logic level2_last;
  logic out_load;
  logic choose;
  logic out_clk;

  assign out_load = ~out_valid | out_ready;
  assign choose = (&pair_valid) ? ~level2_last : pair_valid[1];
  assign take[0] = out_load & pair_valid[0] & ~choose;
  assign take[1] = out_load & pair_valid[1] & choose;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      level2_last <= 1'b1;
    end else begin
      if (out_load) begin
        out_valid <= |pair_valid;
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
    out_data <= choose ? pair_data[1] : pair_data[0];
    out_time <= choose ? pair_time[1] : pair_time[0];
    out_link <= {choose, choose ? pair_side[1] : pair_side[0]};
  end

endmodule
