// Two-block tile of the column, hardened once and placed eight times

module mac_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic [19:0]  cfg_block,
  input  logic [1:0]   coef_we,
  input  logic [3:0]   coef_addr,
  input  logic [26:0]  coef_data,
  input  logic [191:0] op_data,
  input  logic [15:0]  op_ctrl,
  output logic [147:0] res_data,
  input  logic [63:0]  casc_in,
  output logic [63:0]  casc_out,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int COEF_DEPTH = mac_pkg::COEF_DEPTH;

  logic        rst_q;
  logic        cfg_rst_q;
  logic [63:0] chain_mid;

  // Reset registers of the tile
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    cfg_rst_q <= cfg_rst_n;
  end

  // Block 2k, south half
  mac_block #(
    .COEF_DEPTH (COEF_DEPTH)
  ) u_block_lo (
    .clk       (clk),
    .rst_n     (rst_q),
    .cfg_rst_n (cfg_rst_q),
    .cfg       (cfg_block[9:0]),
    .coef_we   (coef_we[0]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .op_data   (op_data[95:0]),
    .op_ctrl   (op_ctrl[7:0]),
    .chain_in  (casc_in),
    .chain_out (chain_mid),
    .res_data  (res_data[73:0])
  );

  // Block 2k+1, north half
  mac_block #(
    .COEF_DEPTH (COEF_DEPTH)
  ) u_block_hi (
    .clk       (clk),
    .rst_n     (rst_q),
    .cfg_rst_n (cfg_rst_q),
    .cfg       (cfg_block[19:10]),
    .coef_we   (coef_we[1]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .op_data   (op_data[191:96]),
    .op_ctrl   (op_ctrl[15:8]),
    .chain_in  (chain_mid),
    .chain_out (casc_out),
    .res_data  (res_data[147:74])
  );

  // The scan chains are stitched in the layout, so the RTL leaves scan_en and scan_in unread.
  assign scan_out = 2'b00;

endmodule
