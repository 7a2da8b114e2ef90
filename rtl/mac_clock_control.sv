// Clock selection and the eight tile clock gates of the column.
// A tile's gate opens for the blocks that are enabled or pass the chain, during either reset,
// for a write to the tile, and for 12 cycles after the last of these so that operands in flight
// drain. The enable comes from registers only, so it is stable while the gate's latch is open.

module mac_clock_control (
  input  logic         fab_clk,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic [159:0] block_cfg,
  input  logic [15:0]  block_written,
  input  logic [15:0]  coef_we,
  output logic         clk_root,
  output logic [7:0]   clk_tile
);

  localparam int DRAIN_CYCLES = 12;
  localparam logic [3:0] DRAIN_LOAD = 4'(DRAIN_CYCLES - 1);

  logic        in_reset;
  logic [15:0] needed;
  logic [7:0]  wake;
  logic [7:0]  enable;
  logic [3:0]  drain_count [8];

  // Clock root
  mac_clock_mux u_clock_mux (
    .clk_fabric  (fab_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (clk_root)
  );

  // Either reset; the drain count keeps the gate open after its end
  assign in_reset = ~rst_n | ~cfg_rst_n;

  // A block is clocked while it is enabled or passes the chain. A block with casc_en that only
  // passes the chain stays clocked even when nothing above reads it, so that a chain becomes
  // valid at once when a block above is enabled.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      needed[b] = block_cfg[10*b] | block_cfg[10*b + 7];
    end
  end

  // Gate enables and drain counters
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      wake[k] = needed[2*k]
              | needed[2*k + 1]
              | in_reset
              | block_written[2*k]
              | block_written[2*k + 1]
              | coef_we[2*k]
              | coef_we[2*k + 1];
      enable[k] = wake[k] | (drain_count[k] != 4'd0) | scan_mode;
    end
  end

  always_ff @(posedge clk_root) begin
    for (int k = 0; k < 8; k++) begin
      if (wake[k]) begin
        drain_count[k] <= DRAIN_LOAD;
      end else if (drain_count[k] != 4'd0) begin
        drain_count[k] <= drain_count[k] - 4'd1;
      end
    end
  end

  // Tile clock gates
  mac_clock_gate u_clock_gate_0 (.clk_in(clk_root), .enable(enable[0]), .scan_en(scan_en), .clk_out(clk_tile[0]));
  mac_clock_gate u_clock_gate_1 (.clk_in(clk_root), .enable(enable[1]), .scan_en(scan_en), .clk_out(clk_tile[1]));
  mac_clock_gate u_clock_gate_2 (.clk_in(clk_root), .enable(enable[2]), .scan_en(scan_en), .clk_out(clk_tile[2]));
  mac_clock_gate u_clock_gate_3 (.clk_in(clk_root), .enable(enable[3]), .scan_en(scan_en), .clk_out(clk_tile[3]));
  mac_clock_gate u_clock_gate_4 (.clk_in(clk_root), .enable(enable[4]), .scan_en(scan_en), .clk_out(clk_tile[4]));
  mac_clock_gate u_clock_gate_5 (.clk_in(clk_root), .enable(enable[5]), .scan_en(scan_en), .clk_out(clk_tile[5]));
  mac_clock_gate u_clock_gate_6 (.clk_in(clk_root), .enable(enable[6]), .scan_en(scan_en), .clk_out(clk_tile[6]));
  mac_clock_gate u_clock_gate_7 (.clk_in(clk_root), .enable(enable[7]), .scan_en(scan_en), .clk_out(clk_tile[7]));

endmodule
