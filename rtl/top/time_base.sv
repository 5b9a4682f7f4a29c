// Cell timestamp base, in core cycles that the egress did not hold
module time_base (
  input  logic        clk,
  input  logic        rst_n,    // synchronous
  input  logic        hold,     // the egress holds the merge pipeline in this cycle
  output logic [15:0] tm_now
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tm_now <= 16'd0;
    end else if (!hold) begin
      tm_now <= tm_now + 16'd1;
    end
  end

endmodule
