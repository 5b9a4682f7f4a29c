// Cell reader and the cl_* port
//
// We read the head cell one entry a cycle, stamping it with tm_now in the
// cycle its first entry is read, and keep entries 0 to 2 in the assembly
// register while entry 3 waits at the macro outputs. The whole cell then
// moves to the output register under cl_valid, and the next cell is read in
// the same cycles, so a cell can leave every four cycles.
module link_out (
  input  logic          clk,
  input  logic          hold,
  input  logic [15:0]   tm_now,
  input  logic          cell_ready,
  output logic          read_en,
  output logic [1:0]    read_entry,
  output logic          read_pop,
  input  logic [255:0]  read_data,
  output logic          cl_valid,
  input  logic          cl_ready,
  output logic [1023:0] cl_data,
  output logic [15:0]   cl_time,
  output logic          sent
);

  logic              reading;
  logic [1:0]        entry;
  logic              captured;
  logic [1:0]        captured_entry;
  logic              pending;
  logic              load;
  logic              begin_cell;
  logic [2:0][255:0] assembly;
  logic [15:0]       stamp;

  assign load = pending & (!cl_valid | cl_ready);
  assign begin_cell = cell_ready & !reading & (!pending | load);
  assign read_en = begin_cell | reading;
  assign read_entry = reading ? entry : 2'd0;
  assign read_pop = reading & (entry == 2'd3);
  assign sent = cl_valid & cl_ready;

  // Read sequence
  always_ff @(posedge clk) begin
    if (hold) begin
      reading <= 1'b0;
      entry <= 2'd0;
      captured <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (begin_cell) begin
        reading <= 1'b1;
        entry <= 2'd1;
      end else if (reading) begin
        reading <= !read_pop;
        entry <= entry + 2'd1;
      end
      captured <= read_en & (read_entry != 2'd3);
      pending <= read_pop | (pending & !load);
    end
  end

  // Assembly
  always_ff @(posedge clk) begin
    captured_entry <= read_entry;
    if (begin_cell) begin
      stamp <= tm_now;
    end
    if (captured) begin
      assembly[captured_entry] <= read_data;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (hold) begin
      cl_valid <= 1'b0;
    end else begin
      cl_valid <= load | (cl_valid & !cl_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cl_data <= {read_data, assembly[2], assembly[1], assembly[0]};
      cl_time <= stamp;
    end
  end

endmodule
