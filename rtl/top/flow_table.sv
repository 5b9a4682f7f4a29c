// Per-flow state, 1,024 entries of 64 bits, with two reads and two writes a
// cycle. It keeps four copies of eight 128x64 register files: writer w writes
// copies (w, 0) and (w, 1), reader r reads copies (0, r) and (1, r), and a
// live-value table in flops says which writer last wrote each flow. Both
// writers must never write the same flow at one edge.
module flow_table (
  input  logic             clk,
  input  logic [1:0]       rd_en,
  input  logic [1:0][9:0]  rd_flow,
  output logic [1:0][63:0] rd_data,    // from the edge after rd_en until the next read
  input  logic [1:0]       wr_en,
  input  logic [1:0][9:0]  wr_flow,
  input  logic [1:0][63:0] wr_data
);

  logic [1023:0]                 live;
  logic [1:0][31:0]              live_word;
  logic [1:0][4:0]               live_bit;
  logic [1:0]                    live_sel;
  logic [1:0][2:0]               bank_sel;
  logic [1:0][1:0][7:0][63:0]    copy_data;

  // Live-value table
  logic [1:0][1023:0] written;

  for (genvar w = 0; w < 2; w++) begin : g_decode
    assign written[w] = {1023'd0, wr_en[w]} << wr_flow[w];
  end

  always_ff @(posedge clk) begin
    live <= written[1] | (live & ~written[0]);
  end

  // Copy select, held while no read is made. The live-value word is taken
  // at the read edge and its bit while the macros are read, which splits the
  // 1,024-way selection over two cycles. A write at the read edge or later
  // makes the word stale, and the reader forwards such writes anyway.
  for (genvar r = 0; r < 2; r++) begin : g_select
    always_ff @(posedge clk) begin
      if (rd_en[r]) begin
        live_word[r] <= live[32*rd_flow[r][9:5] +: 32];
        live_bit[r] <= rd_flow[r][4:0];
        bank_sel[r] <= rd_flow[r][9:7];
      end
    end

    assign live_sel[r] = live_word[r][live_bit[r]];
    assign rd_data[r] = copy_data[live_sel[r]][r][bank_sel[r]];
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
