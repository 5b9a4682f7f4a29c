// Cell format, CRCs and register map shared by the HMU benches
package hmu_tb_pkg;

  typedef logic [1023:0] cell_t;

  // top registers
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h001;
  localparam logic [11:0] REG_HOLD_MAX      = 12'h002;
  localparam logic [11:0] REG_HOLD_MARGIN   = 12'h003;
  localparam logic [11:0] REG_CNT_DISABLED  = 12'h010;
  localparam logic [11:0] REG_CNT_WINDOW    = 12'h011;
  localparam logic [11:0] REG_CNT_DUPLICATE = 12'h012;
  localparam logic [11:0] REG_CNT_NO_WAY    = 12'h013;
  localparam logic [11:0] REG_CNT_EXPIRED   = 12'h014;
  localparam logic [11:0] REG_CNT_RELEARN   = 12'h015;
  localparam logic [11:0] REG_CNT_EGRESS    = 12'h016;
  localparam logic [11:0] REG_CNT_DELAY     = 12'h017;
  localparam logic [11:0] REG_OCCUPANCY     = 12'h018;
  localparam logic [11:0] REG_FLOW_ENABLE   = 12'h020;
  localparam logic [11:0] REG_PARTITION     = 12'h800;

  localparam logic [31:0] ID_VALUE          = 32'h484D5501;

  // partition registers
  localparam int P_LINK_STATUS = 'h00;
  localparam int P_LINK_CONFIG = 'h01;
  localparam int P_CNT_GOOD    = 'h02;
  localparam int P_CNT_HDR_CRC = 'h03;
  localparam int P_CNT_FLOW_ID = 'h04;
  localparam int P_CNT_CRC32   = 'h05;
  localparam int P_CNT_FRAMING = 'h06;
  localparam int P_CNT_FULL    = 'h07;
  localparam int P_CNT_REFUSED = 'h08;
  localparam int P_CNT_SENT    = 'h09;
  localparam int P_COUNTERS    = 10;

  function automatic logic [11:0] partition_addr(int link, int r);
    return REG_PARTITION + 12'(link * 'h40 + r);
  endfunction

  // CRC tables
  logic [15:0] crc16_table [256];
  logic [31:0] crc32_table [256];
  bit          crc_tables_ready = 0;

  function automatic void crc_tables_init();
    logic [15:0] c16;
    logic [31:0] c32;
    for (int b = 0; b < 256; b++) begin
      c16 = 16'(b) << 8;
      c32 = 32'(b);
      for (int i = 0; i < 8; i++) begin
        c16 = c16[15] ? ((c16 << 1) ^ 16'h1021) : (c16 << 1);
        c32 = c32[0] ? ((c32 >> 1) ^ 32'hEDB88320) : (c32 >> 1);
      end
      crc16_table[b] = c16;
      crc32_table[b] = c32;
    end
    crc_tables_ready = 1;
  endfunction

  function automatic logic [7:0] cell_byte(cell_t data, int b);
    return data[8*b +: 8];
  endfunction

  // CRC-16/CCITT-FALSE over bytes 0-13
  function automatic logic [15:0] header_crc(cell_t data);
    logic [15:0] crc = 16'hFFFF;
    if (!crc_tables_ready) crc_tables_init();
    for (int b = 0; b < 14; b++)
      crc = (crc << 8) ^ crc16_table[crc[15:8] ^ data[8*b +: 8]];
    return crc;
  endfunction

  // CRC-32 of IEEE 802.3 over bytes 0-123
  function automatic logic [31:0] cell_crc32(cell_t data);
    logic [31:0] crc = 32'hFFFFFFFF;
    if (!crc_tables_ready) crc_tables_init();
    for (int b = 0; b < 124; b++)
      crc = (crc >> 8) ^ crc32_table[crc[7:0] ^ data[8*b +: 8]];
    return ~crc;
  endfunction

  function automatic logic [15:0] cell_flow_field(cell_t data);
    return {data[7:0], data[15:8]};
  endfunction

  function automatic logic [15:0] cell_seq(cell_t data);
    return {data[23:16], data[31:24]};
  endfunction

  function automatic bit header_crc_good(cell_t data);
    return header_crc(data) == {data[8*14 +: 8], data[8*15 +: 8]};
  endfunction

  function automatic bit crc32_good(cell_t data);
    return cell_crc32(data) == data[8*124 +: 32];
  endfunction

  function automatic bit cell_good(cell_t data);
    return header_crc_good(data) && cell_flow_field(data)[15:10] == 0 && crc32_good(data);
  endfunction

  function automatic cell_t seal_cell(cell_t data);
    logic [15:0] hcrc;
    hcrc = header_crc(data);
    data[8*14 +: 8] = hcrc[15:8];
    data[8*15 +: 8] = hcrc[7:0];
    data[8*124 +: 32] = cell_crc32(data);
    return data;
  endfunction

  // Bytes 4-13 and 16-123 come from a xorshift stream seeded by flow, sequence and salt
  function automatic cell_t make_cell(logic [15:0] flow_field, logic [15:0] seq, logic [31:0] salt);
    cell_t       data = '0;
    logic [31:0] x;
    int          n = 0;
    logic [7:0]  stream [120];
    x = ({flow_field, seq} * 32'd2654435761) + salt;
    if (x == 0) x = 1;
    for (int w = 0; w < 30; w++) begin
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
      for (int i = 0; i < 4; i++) stream[4*w+i] = x[8*i +: 8];
    end
    data[7:0]   = flow_field[15:8];
    data[15:8]  = flow_field[7:0];
    data[23:16] = seq[15:8];
    data[31:24] = seq[7:0];
    for (int b = 4; b < 14; b++) data[8*b +: 8] = stream[n++];
    for (int b = 16; b < 124; b++) data[8*b +: 8] = stream[n++];
    return seal_cell(data);
  endfunction

  // xorshift64 for the bench's own choices, independent of $urandom
  class Random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    // true with probability per_mille / 1000
    function bit chance(int per_mille);
      return (next() % 1000) < per_mille;
    endfunction
  endclass

endpackage
