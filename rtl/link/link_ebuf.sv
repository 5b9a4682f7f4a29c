// Elastic buffer between the link clock and the core clock
//
// Words of a cell collect in one of two holding buffers until the cell's
// verdict. A good cell is then written whole, one 256-bit entry a cycle, into
// four two-clock 64x64 macros (16 cells of four entries), and the Gray write
// pointer counts it only after its last entry. A cell that finds the buffer
// full, or arrives while accept is off, is dropped. While the core side is in
// reset or flush its read pointer follows the synchronized write pointer, and
// the write pointer is cleared only while both sides are held at once.
module link_ebuf #(
  parameter int LANES = 4
) (
  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic                word_valid,
  input  logic [2:0]          word_index,
  input  logic                word_buffer,
  input  logic [64*LANES-1:0] word_data,
  input  logic                verdict_valid,
  input  logic                verdict_good,
  input  logic                verdict_buffer,
  input  logic                accept,
  input  logic                core_reset_flag,
  input  logic                core_hold_flag,
  output logic                good_event,
  output logic                full_event,
  output logic                refused_event,
  output logic                events_clear,
  input  logic                rd_clk,
  input  logic                read_hold,
  output logic                cell_ready,
  input  logic                read_en,
  input  logic [1:0]          read_entry,
  input  logic                read_pop,
  output logic [255:0]        read_data
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Core-side flags into the link clock
  logic accept_sync;
  logic core_reset_sync;
  logic core_hold_sync;

  sync_bit u_accept_sync (
    .clk (wr_clk),
    .d   (accept),
    .q   (accept_sync)
  );

  sync_bit u_core_reset_sync (
    .clk (wr_clk),
    .d   (core_reset_flag),
    .q   (core_reset_sync)
  );

  sync_bit u_core_hold_sync (
    .clk (wr_clk),
    .d   (core_hold_flag),
    .q   (core_hold_sync)
  );

  logic pointer_clear;

  assign pointer_clear = !wr_rst_n & core_hold_sync;
  assign events_clear = !wr_rst_n & core_reset_sync;

  // Holding buffers
  logic [1:0][15:0][63:0] hold;

  always_ff @(posedge wr_clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int word = 0; word < 16; word++) begin
        if (word_valid && word_buffer == buffer[0] && word_index == 3'(word / LANES)) begin
          hold[buffer][word] <= word_data[64*(word % LANES) +: 64];
        end
      end
    end
  end

  // Read pointer into the link clock
  logic [4:0] rd_gray;
  logic [4:0] rd_gray_sync;
  logic [4:0] rd_sync_bin;

  for (genvar i = 0; i < 5; i++) begin : g_rd_sync
    sync_bit u_sync (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_sync[i])
    );
  end

  always_ff @(posedge wr_clk) begin
    rd_sync_bin <= from_gray(rd_gray_sync);
  end

  // Write decision and sequencer
  logic [4:0] wr_bin;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_gray;
  logic       full;
  logic       no_room;
  logic       take;
  logic       start;
  logic       write_active;
  logic [1:0] write_entry;
  logic       write_buffer;
  logic       commit;

  // While the core side is held it discards every cell, and the read pointer
  // it returns may be caught mid-jump, so we ignore full then.
  assign no_room = full & !core_hold_sync;
  assign take = verdict_valid & verdict_good & accept_sync;
  assign start = take & !no_room;
  assign commit = write_active & (write_entry == 2'd3);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_active <= 1'b0;
      write_entry <= 2'd0;
      write_buffer <= 1'b0;
    end else if (start) begin
      write_active <= 1'b1;
      write_entry <= 2'd1;
      write_buffer <= verdict_buffer;
    end else if (write_active) begin
      write_active <= !commit;
      write_entry <= write_entry + 2'd1;
    end
  end

  // A link reset alone keeps the write pointer, so only the joint hold clears it.
  always_comb begin
    wr_bin_next = wr_bin;
    if (pointer_clear) begin
      wr_bin_next = 5'd0;
    end else if (commit) begin
      wr_bin_next = wr_bin + 5'd1;
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_bin <= wr_bin_next;
    wr_gray <= to_gray(wr_bin_next);
    full <= (wr_bin_next[4] != rd_sync_bin[4]) && (wr_bin_next[3:0] == rd_sync_bin[3:0]);
  end

  // A commit at the first edge of a link reset still moves the write pointer,
  // so good_event is loaded in reset too and the cell is counted.
  always_ff @(posedge wr_clk) begin
    good_event <= commit;
    if (!wr_rst_n) begin
      full_event <= 1'b0;
      refused_event <= 1'b0;
    end else begin
      full_event <= take & no_room;
      refused_event <= verdict_valid & verdict_good & !accept_sync;
    end
  end

  // Macro write port
  logic         write_en;
  logic [1:0]   entry_now;
  logic         buffer_now;
  logic [5:0]   write_addr;
  logic [255:0] write_data;

  assign write_en = start | write_active;
  assign entry_now = write_active ? write_entry : 2'd0;
  assign buffer_now = write_active ? write_buffer : verdict_buffer;
  assign write_addr = {wr_bin[3:0], entry_now};
  assign write_data = hold[buffer_now][4*entry_now +: 4];

  // Write pointer into the core clock
  logic [4:0] wr_gray_sync;

  for (genvar i = 0; i < 5; i++) begin : g_wr_sync
    sync_bit u_sync (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_sync[i])
    );
  end

  // Read pointer
  logic [4:0] rd_bin;
  logic [4:0] rd_bin_next;
  logic [4:0] rd_gray_step;

  always_comb begin
    rd_bin_next = rd_bin;
    if (read_hold) begin
      rd_bin_next = from_gray(wr_gray_sync);
    end else if (read_pop) begin
      rd_bin_next = rd_bin + 5'd1;
    end
  end

  assign rd_gray_step = to_gray(rd_bin + 5'd1);

  // cell_ready is a register, so a new commit shows one cycle later.
  always_ff @(posedge rd_clk) begin
    rd_bin <= rd_bin_next;
    rd_gray <= to_gray(rd_bin_next);
    cell_ready <= !read_hold && ((read_pop ? rd_gray_step : rd_gray) != wr_gray_sync);
  end

  // Macros, one 64-bit slice of every entry each
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    ram_2c64x64 u_ram (
      .wr_clk  (wr_clk),
      .wr_en   (write_en),
      .wr_addr (write_addr),
      .wr_data (write_data[64*slice +: 64]),
      .rd_clk  (rd_clk),
      .rd_en   (read_en),
      .rd_addr ({rd_bin[3:0], read_entry}),
      .rd_data (read_data[64*slice +: 64])
    );
  end

endmodule
