// Link receiver: lane registers, cell framing and the cell checks
//
// We register the lanes, drop words while the synchronized link-up is low,
// and frame cells on sop, counting a word to its place in the cell. Each word
// goes on to the elastic buffer's holding flops and to the CRC pipelines,
// and four cycles after a cell's last word we give its verdict, classified
// in the order framing, header CRC, flow ID, CRC-32. The two holding buffers
// alternate by completed cell, and an aborted cell leaves its buffer to the
// cell that aborted it.
module link_rx #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                link_up,
  input  logic                lnk_valid,
  input  logic                lnk_sop,
  input  logic [64*LANES-1:0] lnk_data,
  output logic                word_valid,
  output logic [2:0]          word_index,
  output logic                word_buffer,
  output logic [64*LANES-1:0] word_data,
  output logic                verdict_valid,
  output logic                verdict_good,
  output logic                verdict_buffer,
  output logic                framing_event,
  output logic                header_event,
  output logic                flow_event,
  output logic                crc_event
);

  localparam int WORDS = (16 + LANES - 1) / LANES;

  // Lane registers
  logic                in_valid;
  logic                in_sop;
  logic [64*LANES-1:0] in_data;

  always_ff @(posedge clk) begin
    in_valid <= lnk_valid;
    in_sop <= lnk_sop;
    in_data <= lnk_data;
  end

  logic up_sync;

  sync_bit u_up_sync (
    .clk (clk),
    .d   (link_up),
    .q   (up_sync)
  );

  // Framing
  logic       cell_open;
  logic [2:0] next_index;
  logic       stray;
  logic       fill_buffer;
  logic       word_first;
  logic       word_last;
  logic       index_last;

  assign index_last = (next_index == 3'(WORDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_open <= 1'b0;
      next_index <= 3'd0;
      stray <= 1'b0;
      fill_buffer <= 1'b0;
      word_valid <= 1'b0;
      framing_event <= 1'b0;
    end else if (!up_sync) begin
      cell_open <= 1'b0;
      stray <= 1'b0;
      word_valid <= 1'b0;
      framing_event <= 1'b0;
    end else if (in_valid && in_sop) begin
      cell_open <= 1'b1;
      next_index <= 3'd1;
      stray <= 1'b0;
      word_valid <= 1'b1;
      framing_event <= cell_open;
    end else if (in_valid && cell_open) begin
      cell_open <= !index_last;
      next_index <= next_index + 3'd1;
      fill_buffer <= fill_buffer ^ index_last;
      word_valid <= 1'b1;
      framing_event <= 1'b0;
    end else begin
      stray <= stray | in_valid;
      word_valid <= 1'b0;
      framing_event <= in_valid & !stray;
    end
  end

  always_ff @(posedge clk) begin
    word_first <= in_sop;
    word_last <= !in_sop && index_last;
    word_index <= in_sop ? 3'd0 : next_index;
    word_buffer <= fill_buffer;
    word_data <= in_data;
  end

  // Cell checks
  logic header_ok;
  logic flow_ok;
  logic crc_ok;

  link_hdr_check u_hdr_check (
    .clk          (clk),
    .header_valid (word_valid & word_first),
    .header       (word_data[127:0]),
    .header_ok    (header_ok),
    .flow_ok      (flow_ok)
  );

  link_crc32 #(
    .LANES (LANES)
  ) u_crc32 (
    .clk        (clk),
    .word_valid (word_valid),
    .word_first (word_first),
    .word_last  (word_last),
    .word_data  (word_data),
    .check_ok   (crc_ok)
  );

  // Verdict, aligned with the CRC-32 result
  logic [1:0] last_pipe;
  logic [1:0] buffer_pipe;
  logic       verdict_header_ok;
  logic       verdict_flow_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pipe <= 2'b00;
      verdict_valid <= 1'b0;
    end else begin
      last_pipe <= {last_pipe[0], word_valid & word_last};
      verdict_valid <= last_pipe[1];
    end
  end

  // The next cell's header result lands on the edge that takes this one, so
  // we copy it here rather than read it in the verdict cycle.
  always_ff @(posedge clk) begin
    buffer_pipe <= {buffer_pipe[0], word_buffer};
    verdict_buffer <= buffer_pipe[1];
    verdict_header_ok <= header_ok;
    verdict_flow_ok <= flow_ok;
  end

  assign verdict_good = verdict_header_ok & verdict_flow_ok & crc_ok;

  // Error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_event <= 1'b0;
      flow_event <= 1'b0;
      crc_event <= 1'b0;
    end else begin
      header_event <= verdict_valid & !verdict_header_ok;
      flow_event <= verdict_valid & verdict_header_ok & !verdict_flow_ok;
      crc_event <= verdict_valid & verdict_header_ok & verdict_flow_ok & !crc_ok;
    end
  end

endmodule
