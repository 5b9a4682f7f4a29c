// Pipelined CRC-32 check of one cell, one link word a cycle
//
// We check the IEEE 802.3 CRC by its residue: the reflected register, run
// from FFFFFFFF over all 128 bytes including the trailer, ends at DEBB20E3
// for a good cell. Stage one folds each half lane into a 32-bit
// contribution, stage two advances the running state by one link word and
// adds them, and stage three compares the state with the residue.
module link_crc32 #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  word_valid,
  input  logic                  word_first,
  input  logic                  word_last,
  input  logic [64*LANES-1:0]   word_data,
  output logic                  check_ok
);

  localparam int WIDTH = 64 * LANES;
  localparam int WORDS = (16 + LANES - 1) / LANES;
  localparam int PAD_BITS = WIDTH * WORDS - 1024;
  localparam int LAST_LANES = 16 - (WORDS - 1) * LANES;
  localparam logic [31:0] POLY = 32'hEDB88320;
  localparam logic [31:0] INIT = 32'hFFFFFFFF;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // Row i marks the data bits of one link word that reach state bit i.
  function automatic logic [31:0][WIDTH-1:0] data_rows();
    logic [31:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0] feedback;
    rows = '0;
    for (int j = 0; j < WIDTH; j++) begin
      feedback = rows[0];
      feedback[j] = ~feedback[j];
      for (int i = 0; i < 31; i++) begin
        rows[i] = rows[i+1] ^ ({WIDTH{POLY[i]}} & feedback);
      end
      rows[31] = {WIDTH{POLY[31]}} & feedback;
    end
    return rows;
  endfunction

  // Row i marks the old state bits that reach state bit i after one link word.
  function automatic logic [31:0][31:0] state_rows();
    logic [31:0][31:0] rows;
    logic [31:0] feedback;
    for (int i = 0; i < 32; i++) begin
      rows[i] = 32'd1 << i;
    end
    for (int j = 0; j < WIDTH; j++) begin
      feedback = rows[0];
      for (int i = 0; i < 31; i++) begin
        rows[i] = rows[i+1] ^ ({32{POLY[i]}} & feedback);
      end
      rows[31] = {32{POLY[31]}} & feedback;
    end
    return rows;
  endfunction

  function automatic logic [31:0] advance(input logic [31:0] value, input int bits);
    logic [31:0] state;
    state = value;
    for (int j = 0; j < bits; j++) begin
      state = state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
    end
    return state;
  endfunction

  localparam logic [31:0][WIDTH-1:0] DATA_ROWS = data_rows();
  localparam logic [31:0][31:0] STATE_ROWS = state_rows();
  localparam logic [31:0] FIRST_STATE = advance(INIT, WIDTH);
  localparam logic [31:0] FINAL_STATE = advance(RESIDUE, PAD_BITS);

  logic [WIDTH-1:0] data_used;

  // At LANES = 3 the last link word carries one cell word. We zero the idle
  // lanes, which only shifts the residue by the padding.
  always_comb begin
    data_used = word_data;
    for (int lane = LAST_LANES; lane < LANES; lane++) begin
      if (word_last) begin
        data_used[64*lane +: 64] = '0;
      end
    end
  end

  // Half-lane contributions
  localparam int PARTS = 2 * LANES;

  logic                   part_valid;
  logic                   part_first;
  logic [PARTS-1:0][31:0] part;

  always_ff @(posedge clk) begin
    part_valid <= word_valid;
    part_first <= word_first;
    for (int half = 0; half < PARTS; half++) begin
      for (int i = 0; i < 32; i++) begin
        part[half][i] <= ^(data_used[32*half +: 32] & DATA_ROWS[i][32*half +: 32]);
      end
    end
  end

  // Running state
  logic [31:0] state;
  logic [31:0] state_next;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_next[i] = part_first ? FIRST_STATE[i] : ^(state & STATE_ROWS[i]);
      for (int half = 0; half < PARTS; half++) begin
        state_next[i] = state_next[i] ^ part[half][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      state <= state_next;
    end
  end

  // Residue compare
  always_ff @(posedge clk) begin
    check_ok <= (state == FINAL_STATE);
  end

endmodule
