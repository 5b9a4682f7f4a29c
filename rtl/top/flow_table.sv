// Per-flow state: 1,024 entries of 64 bits with two reads and two writes a
// cycle, and the per-flow flags in flops. The entries are four copies of eight
// 128x64 register files: writer w writes copies (w, 0) and (w, 1), reader r
// reads copies (0, r) and (1, r), and a live-value table says which writer last
// wrote each flow. Both writers must never write the same flow at one edge.
module flow_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       rd_en,
  input  logic [1:0][9:0]  rd_flow,
  output logic [1:0][63:0] rd_data,      // from the edge after rd_en until the next read
  output logic [1:0]       rd_enabled,
  output logic [1:0]       rd_learning,
  input  logic [1:0]       wr_en,
  input  logic [1:0][9:0]  wr_flow,
  input  logic [1:0][63:0] wr_data,
  input  logic [1:0]       wr_learned,   // the write ends the flow's learn state
  input  logic [1023:0]    flow_enable,
  input  logic [1023:0]    learn_set
);

  logic [1023:0]              live;
  logic [1023:0]              learn;
  logic [1:0][1:0][7:0][63:0] copy_data;

  // Write decode, shared by the live-value table and the learn flags
  logic [1:0][1023:0] written;
  logic [1:0][1023:0] learned;

  for (genvar w = 0; w < 2; w++) begin : g_decode
    assign written[w] = {1023'd0, wr_en[w]} << wr_flow[w];
    assign learned[w] = written[w] & {1024{wr_learned[w]}};
  end

  always_ff @(posedge clk) begin
    live <= written[1] | (live & ~written[0]);
  end

  // Learn flags: set by reset and by an enable rising, cleared as the result
  // that learned is written. They are held inverted, so that the word
  // selects and the update read the true flags from the flops' inverted
  // outputs.
  logic [1023:0] learn_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_held <= '0;
    end else begin
      learn_held <= ~((learn | learn_set) & ~learned[0] & ~learned[1]);
    end
  end

  assign learn = ~learn_held;

  // Flag words are taken at the read edge and their bits while the macros
  // are read, which splits each 1,024-way selection over two cycles. A write
  // at the read edge or later is missed here, and the reader forwards it.
  for (genvar r = 0; r < 2; r++) begin : g_read
    logic [31:0] live_word;
    logic [31:0] enable_word;
    logic [31:0] learn_word;
    logic [4:0]  flag_bit;
    logic [2:0]  bank;
    logic        live_writer;

    always_ff @(posedge clk) begin
      if (rd_en[r]) begin
        live_word <= live[32*rd_flow[r][9:5] +: 32];
        enable_word <= flow_enable[32*rd_flow[r][9:5] +: 32];
        learn_word <= learn[32*rd_flow[r][9:5] +: 32];
        flag_bit <= rd_flow[r][4:0];
        bank <= rd_flow[r][9:7];
      end
    end

    assign live_writer = live_word[flag_bit];
    assign rd_enabled[r] = enable_word[flag_bit];
    assign rd_learning[r] = learn_word[flag_bit];
    assign rd_data[r] = copy_data[live_writer][r][bank];
  end

  // Register files
  for (genvar w = 0; w < 2; w++) begin : g_writer
    for (genvar r = 0; r < 2; r++) begin : g_reader
      for (genvar m = 0; m < 8; m++) begin : g_bank
        ram_1r1w128x64 u_ram (
          .wr_clk  (clk),
          .wr_en   (wr_en[w] && (wr_flow[w][9:7] == m)),
          .wr_addr (wr_flow[w][6:0]),
          .wr_data (wr_data[w]),
          .rd_clk  (clk),
          .rd_en   (rd_en[r] && (rd_flow[r][9:7] == m)),
          .rd_addr (rd_flow[r][6:0]),
          .rd_data (copy_data[w][r][m])
        );
      end
    end
  end

endmodule
