// Header CRC-16 and flow ID check on the first link word of a cell
//
// The CRC-16/CCITT register, run MSB first from FFFF over header bytes 0 to
// 15 with the CRC in bytes 14 and 15, ends at zero for a good header. We fold
// each of the two header lanes into 16 bits in the first stage and compare
// their sum with the constant part of the register in the second.
module link_hdr_check (
  input  logic         clk,
  input  logic         header_valid,
  input  logic [127:0] header,
  output logic         header_ok,
  output logic         flow_ok
);

  localparam logic [15:0] POLY = 16'h1021;
  localparam logic [15:0] INIT = 16'hFFFF;

  function automatic int stream_bit(input int position);
    return 8 * (position / 8) + 7 - position % 8;
  endfunction

  // Row i marks the header bits that reach register bit i.
  function automatic logic [15:0][127:0] data_rows();
    logic [15:0][127:0] rows;
    logic [127:0] feedback;
    rows = '0;
    for (int position = 0; position < 128; position++) begin
      feedback = rows[15];
      feedback[stream_bit(position)] = ~feedback[stream_bit(position)];
      for (int i = 15; i > 0; i--) begin
        rows[i] = rows[i-1] ^ ({128{POLY[i]}} & feedback);
      end
      rows[0] = {128{POLY[0]}} & feedback;
    end
    return rows;
  endfunction

  function automatic logic [15:0] advance(input logic [15:0] value, input int bits);
    logic [15:0] state;
    state = value;
    for (int j = 0; j < bits; j++) begin
      state = state[15] ? ((state << 1) ^ POLY) : (state << 1);
    end
    return state;
  endfunction

  localparam logic [15:0][127:0] DATA_ROWS = data_rows();
  localparam logic [15:0] INIT_PART = advance(INIT, 128);

  // Lane contributions
  logic              part_valid;
  logic [1:0][15:0]  part;
  logic              part_flow_ok;

  always_ff @(posedge clk) begin
    part_valid <= header_valid;
    part_flow_ok <= (header[7:2] == 6'd0);
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 16; i++) begin
        part[lane][i] <= ^(header[64*lane +: 64] & DATA_ROWS[i][64*lane +: 64]);
      end
    end
  end

  // Compare, held until the next header
  always_ff @(posedge clk) begin
    if (part_valid) begin
      header_ok <= ((part[0] ^ part[1]) == INIT_PART);
      flow_ok <= part_flow_ok;
    end
  end

endmodule
