// Merges the four partitions of one plane into one cell stream through a
// two-level registered tree. Level 1 sits next to the partitions and holds one
// cell per partition, so every in_ready is a flop and a partition is never made
// to wait for a decision taken at the merge core. Level 2 sits at the merge core,
// picks one of the two pair candidates round-robin by whole cells and loads the
// output register, two register stages after the partition transfer.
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
  output logic [1:0]        out_link     // partition index within the plane
);

  logic [1:0]         cand_valid;
  logic [1:0][1023:0] cand_data;
  logic [1:0][15:0]   cand_time;
  logic [1:0]         cand_side;
  logic [1:0]         take;

  // Level 1: pair of holding registers
  for (genvar p = 0; p < 2; p++) begin : g_level1_pair
    logic [1:0]         full;
    logic [1:0]         ready;
    logic [1:0][1023:0] data;
    logic [1:0][15:0]   stamp;
    logic               pick;
    logic               last;
    logic [1:0]         accept;
    logic [1:0]         drain;
    logic [1:0]         full_next;
    logic               last_next;

    assign accept = in_valid[2*p +: 2] & ready;
    assign drain[0] = take[p] & ~pick;
    assign drain[1] = take[p] & pick;
    assign full_next = (full & ~drain) | accept;
    assign last_next = take[p] ? pick : last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full <= 2'b00;
        ready <= 2'b00;
        pick <= 1'b0;
        last <= 1'b1;
      end else begin
        full <= full_next;
        ready <= ~full_next;
        pick <= (&full_next) ? ~last_next : full_next[1];
        last <= last_next;
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (accept[s]) begin
          data[s] <= in_data[(2*p+s)*1024 +: 1024];
          stamp[s] <= in_time[(2*p+s)*16 +: 16];
        end
      end
    end

    assign in_ready[2*p +: 2] = ready;

    // Pair candidate
    assign cand_valid[p] = pick ? full[1] : full[0];
    assign cand_data[p] = pick ? data[1] : data[0];
    assign cand_time[p] = pick ? stamp[1] : stamp[0];
    assign cand_side[p] = pick;
  end

  // Level 2: output register at the merge core
  logic level2_last;
  logic out_load;
  logic choose;

  assign out_load = ~out_valid | out_ready;
  assign choose = (&cand_valid) ? ~level2_last : cand_valid[1];
  assign take[0] = out_load & cand_valid[0] & ~choose;
  assign take[1] = out_load & cand_valid[1] & choose;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      level2_last <= 1'b1;
    end else begin
      if (out_load) begin
        out_valid <= |cand_valid;
      end
      if (|take) begin
        level2_last <= choose;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= choose ? cand_data[1] : cand_data[0];
      out_time <= choose ? cand_time[1] : cand_time[0];
      out_link <= {choose, choose ? cand_side[1] : cand_side[0]};
    end
  end

endmodule
