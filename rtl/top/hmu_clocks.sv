// Clock roots with their scan muxes, and the twelve regional gates of the core trunk
module hmu_clocks (
  input  logic       core_clk,
  input  logic       scan_clk,
  input  logic       cfg_clk,
  input  logic [7:0] lk_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       core_clk_root,
  output logic       cfg_clk_root,
  output logic [7:0] lk_clk_root,
  input  logic [7:0] part_clk_en_d,
  output logic [7:0] part_core_clk,
  input  logic [3:0] way_busy_d,
  input  logic [3:0] way_access,
  output logic [3:0] way_clk
);

  // Root muxes
  // In test mode the cfg and link roots take the core root rather than
  // scan_clk itself, so that scan_clk reaches both clock ports of a partition
  // through the core trunk, at nearly the same time.
  clock_mux u_mux_core (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (core_clk_root)
  );

  clock_mux u_mux_cfg (
    .clk0    (cfg_clk),
    .clk1    (core_clk_root),
    .sel     (test_mode),
    .clk_out (cfg_clk_root)
  );

  clock_mux u_mux_lka0 (
    .clk0    (lk_clk[0]),
    .clk1    (core_clk_root),
    .sel     (test_mode),
    .clk_out (lk_clk_root[0])
  );

  clock_mux u_mux_lka1 (
    .clk0    (lk_clk[1]),
    .clk1    (core_clk_root),
    .sel     (test_mode),
    .clk_out (lk_clk_root[1])
  );

  clock_mux u_mux_lka2 (
    .clk0    (lk_clk[2]),
    .clk1    (core_clk_root),
    .sel     (test_mode),
    .clk_out (lk_clk_root[2])
  );

  clock_mux u_mux_lka3 (
    .clk0    (lk_clk[3]),
    .clk1    (core_clk_root),
    .sel     (test_mode),
    .clk_out (lk_clk_root[3])
  );

  clock_mux u_mux_lkb0 (
    .clk0    (lk_clk[4]),
    .clk1    (core_clk_root),
    .sel     (test_mode),
    .clk_out (lk_clk_root[4])
  );

  clock_mux u_mux_lkb1 (
    .clk0    (lk_clk[5]),
    .clk1    (core_clk_root),
    .sel     (test_mode),
    .clk_out (lk_clk_root[5])
  );

  clock_mux u_mux_lkb2 (
    .clk0    (lk_clk[6]),
    .clk1    (core_clk_root),
    .sel     (test_mode),
    .clk_out (lk_clk_root[6])
  );

  clock_mux u_mux_lkb3 (
    .clk0    (lk_clk[7]),
    .clk1    (core_clk_root),
    .sel     (test_mode),
    .clk_out (lk_clk_root[7])
  );

  // Enable flops at the taps
  logic [7:0] part_en;
  logic [3:0] way_busy;
  logic [3:0] way_en;

  always_ff @(posedge core_clk_root) begin
    part_en <= part_clk_en_d;
    way_busy <= way_busy_d;
  end

  // The access term reaches the way gates straight from the park decision,
  // because a park into an empty way cannot wait for the tap flop.
  assign way_en = way_busy | way_access;

  // Partition gates
  clock_gate u_gate_part0 (
    .clk     (core_clk_root),
    .en      (part_en[0]),
    .test_en (scan_en),
    .gclk    (part_core_clk[0])
  );

  clock_gate u_gate_part1 (
    .clk     (core_clk_root),
    .en      (part_en[1]),
    .test_en (scan_en),
    .gclk    (part_core_clk[1])
  );

  clock_gate u_gate_part2 (
    .clk     (core_clk_root),
    .en      (part_en[2]),
    .test_en (scan_en),
    .gclk    (part_core_clk[2])
  );

  clock_gate u_gate_part3 (
    .clk     (core_clk_root),
    .en      (part_en[3]),
    .test_en (scan_en),
    .gclk    (part_core_clk[3])
  );

  clock_gate u_gate_part4 (
    .clk     (core_clk_root),
    .en      (part_en[4]),
    .test_en (scan_en),
    .gclk    (part_core_clk[4])
  );

  clock_gate u_gate_part5 (
    .clk     (core_clk_root),
    .en      (part_en[5]),
    .test_en (scan_en),
    .gclk    (part_core_clk[5])
  );

  clock_gate u_gate_part6 (
    .clk     (core_clk_root),
    .en      (part_en[6]),
    .test_en (scan_en),
    .gclk    (part_core_clk[6])
  );

  clock_gate u_gate_part7 (
    .clk     (core_clk_root),
    .en      (part_en[7]),
    .test_en (scan_en),
    .gclk    (part_core_clk[7])
  );

  // Way gates
  clock_gate u_gate_way0 (
    .clk     (core_clk_root),
    .en      (way_en[0]),
    .test_en (scan_en),
    .gclk    (way_clk[0])
  );

  clock_gate u_gate_way1 (
    .clk     (core_clk_root),
    .en      (way_en[1]),
    .test_en (scan_en),
    .gclk    (way_clk[1])
  );

  clock_gate u_gate_way2 (
    .clk     (core_clk_root),
    .en      (way_en[2]),
    .test_en (scan_en),
    .gclk    (way_clk[2])
  );

  clock_gate u_gate_way3 (
    .clk     (core_clk_root),
    .en      (way_en[3]),
    .test_en (scan_en),
    .gclk    (way_clk[3])
  );

endmodule
