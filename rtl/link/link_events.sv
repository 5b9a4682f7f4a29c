// Two-bit Gray event counts for the counters in the core clock
module link_events #(
  parameter int EVENTS = 7
) (
  input  logic                  clk,
  input  logic                  clear,
  input  logic [EVENTS-1:0]     event_pulse,
  output logic [2*EVENTS-1:0]   event_gray
);

  // Two bits let the core side take an event every link cycle, since it may
  // see two steps at once when a synchronizer resolves late.
  for (genvar i = 0; i < EVENTS; i++) begin : g_event
    always_ff @(posedge clk) begin
      if (clear) begin
        event_gray[2*i +: 2] <= 2'b00;
      end else if (event_pulse[i]) begin
        event_gray[2*i +: 2] <= {event_gray[2*i], !event_gray[2*i+1]};
      end
    end
  end

endmodule
