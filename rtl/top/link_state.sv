// Sequences each partition's flush and clock gate from its synchronized link
// state. A link that goes down is flushed for FLUSH_CYCLES with its clock running
// and then gated; a link that comes up is ungated first and released from flush
// FLUSH_CYCLES later. Until the init pass is done every gate is on and every
// partition is flushed, and a register access holds a partition's gate open.
module link_state #(
  parameter int FLUSH_CYCLES = 16
) (
  input  logic       clk,
  input  logic       rst_n,          // synchronous
  input  logic       init_done,      // low in reset and during the init pass
  input  logic [7:0] lk_up,          // asynchronous
  input  logic [7:0] access_req,     // level, held from the access until after rg_ack
  output logic [7:0] access_open,    // the partition's clock runs; rg_req may go out next cycle
  output logic [7:0] link_up,
  output logic [7:0] lnk_flush,
  output logic [7:0] part_clk_en_d
);

  typedef enum logic [1:0] {
    OFF,
    STARTING,
    RUNNING,
    STOPPING
  } link_phase_t;

  localparam int COUNT_BITS = $clog2(FLUSH_CYCLES);
  localparam logic [COUNT_BITS-1:0] COUNT_LAST = COUNT_BITS'(FLUSH_CYCLES - 1);

  logic force_on;

  assign force_on = ~init_done;

  for (genvar k = 0; k < 8; k++) begin : g_link
    link_phase_t           phase;
    link_phase_t           phase_next;
    logic [COUNT_BITS-1:0] count;
    logic                  count_done;
    logic                  up;

    sync_bit u_up_sync (
      .clk (clk),
      .d   (lk_up[k]),
      .q   (up)
    );

    assign link_up[k] = up;
    assign count_done = (count == COUNT_LAST);

    // Phase update
    always_comb begin
      phase_next = phase;
      if (force_on) begin
        phase_next = up ? STARTING : STOPPING;
      end else begin
        case (phase)
          OFF: begin
            if (up) begin
              phase_next = STARTING;
            end
          end
          STARTING: begin
            if (!up) begin
              phase_next = STOPPING;
            end else if (count_done) begin
              phase_next = RUNNING;
            end
          end
          RUNNING: begin
            if (!up && !access_req[k]) begin
              phase_next = STOPPING;
            end
          end
          STOPPING: begin
            if (up) begin
              phase_next = STARTING;
            end else if (count_done) begin
              phase_next = OFF;
            end
          end
        endcase
      end
    end

    // The count sits at its last value while forced, because the init pass
    // outlasts a flush and a link may then leave its phase in the first cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= STOPPING;
        count <= COUNT_LAST;
        lnk_flush[k] <= 1'b1;
        part_clk_en_d[k] <= 1'b1;
      end else begin
        phase <= phase_next;
        if (force_on) begin
          count <= COUNT_LAST;
        end else if (phase_next != phase) begin
          count <= '0;
        end else if (!count_done) begin
          count <= count + 1'b1;
        end
        lnk_flush[k] <= force_on | (phase_next != RUNNING);
        part_clk_en_d[k] <= force_on | (phase_next != OFF) | access_req[k];
      end
    end

    assign access_open[k] = part_clk_en_d[k];
  end

endmodule
