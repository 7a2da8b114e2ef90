// Top level of the multiply-accumulate column: eight tiles with their staging registers, the
// configuration slave and the tile clock gates. Operands and results pass one staging register
// each at the west and east edges, and the chain runs straight from casc_in through the tiles to
// casc_out. Both resets are registered here once and again in each tile.

module mac_column (
  input  logic          fab_clk,
  input  logic          rst_n,
  input  logic [1535:0] op_data,
  input  logic [127:0]  op_ctrl,
  output logic [1183:0] res_data,
  input  logic [63:0]   casc_in,
  output logic [63:0]   casc_out,
  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int COEF_DEPTH = mac_pkg::COEF_DEPTH;

  logic          clk;
  logic [7:0]    clk_tile;
  logic          rst_q;
  logic          cfg_rst_q;
  logic [7:0]    rst_tile_q;
  logic          control_rst_n;
  logic [7:0]    datapath_rst_n;
  logic          config_rst_n;

  logic [159:0]  block_cfg;
  logic [15:0]   block_written;
  logic [15:0]   coef_we;
  logic [3:0]    coef_addr;
  logic [26:0]   coef_data;

  logic [1535:0] staged_data;
  logic [127:0]  staged_ctrl;
  logic [1183:0] tile_res;
  logic [63:0]   chain [7];

  // Every beat is taken as a single transfer and protection is not checked, so ahb_hburst and
  // ahb_hprot are left unread.

  // Reset registers; scan mode holds both resets inactive. The datapath reset is registered
  // once for each tile, because one register would drive about 1,300 flops across 480 um.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    rst_tile_q <= {8{rst_n}};
    cfg_rst_q <= ahb_hresetn;
  end

  assign control_rst_n = rst_q | scan_mode;
  assign datapath_rst_n = rst_tile_q | {8{scan_mode}};
  assign config_rst_n = cfg_rst_q | scan_mode;

  // Clocks
  mac_clock_control u_clock_control (
    .fab_clk       (fab_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .rst_n         (control_rst_n),
    .cfg_rst_n     (config_rst_n),
    .block_cfg     (block_cfg),
    .block_written (block_written),
    .coef_we       (coef_we),
    .clk_root      (clk),
    .clk_tile      (clk_tile)
  );

  // Configuration slave
  mac_config #(
    .COEF_DEPTH (COEF_DEPTH)
  ) u_config (
    .clk           (clk),
    .rst_n         (config_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .block_cfg     (block_cfg),
    .block_written (block_written),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data)
  );

  // Tile 0, blocks 0 and 1
  mac_operand_staging u_operand_staging_0 (
    .clk         (clk),
    .op_data_in  (op_data[191:0]),
    .op_ctrl_in  (op_ctrl[15:0]),
    .op_data_out (staged_data[191:0]),
    .op_ctrl_out (staged_ctrl[15:0])
  );

  mac_tile u_tile_0 (
    .clk       (clk_tile[0]),
    .rst_n     (datapath_rst_n[0]),
    .cfg_rst_n (config_rst_n),
    .cfg_block (block_cfg[19:0]),
    .coef_we   (coef_we[1:0]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .op_data   (staged_data[191:0]),
    .op_ctrl   (staged_ctrl[15:0]),
    .res_data  (tile_res[147:0]),
    .casc_in   (casc_in),
    .casc_out  (chain[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  mac_result_staging u_result_staging_0 (
    .clk          (clk),
    .rst_n        (datapath_rst_n[0]),
    .res_data_in  (tile_res[147:0]),
    .res_data_out (res_data[147:0])
  );

  // Tile 1, blocks 2 and 3
  mac_operand_staging u_operand_staging_1 (
    .clk         (clk),
    .op_data_in  (op_data[383:192]),
    .op_ctrl_in  (op_ctrl[31:16]),
    .op_data_out (staged_data[383:192]),
    .op_ctrl_out (staged_ctrl[31:16])
  );

  mac_tile u_tile_1 (
    .clk       (clk_tile[1]),
    .rst_n     (datapath_rst_n[1]),
    .cfg_rst_n (config_rst_n),
    .cfg_block (block_cfg[39:20]),
    .coef_we   (coef_we[3:2]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .op_data   (staged_data[383:192]),
    .op_ctrl   (staged_ctrl[31:16]),
    .res_data  (tile_res[295:148]),
    .casc_in   (chain[0]),
    .casc_out  (chain[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  mac_result_staging u_result_staging_1 (
    .clk          (clk),
    .rst_n        (datapath_rst_n[1]),
    .res_data_in  (tile_res[295:148]),
    .res_data_out (res_data[295:148])
  );

  // Tile 2, blocks 4 and 5
  mac_operand_staging u_operand_staging_2 (
    .clk         (clk),
    .op_data_in  (op_data[575:384]),
    .op_ctrl_in  (op_ctrl[47:32]),
    .op_data_out (staged_data[575:384]),
    .op_ctrl_out (staged_ctrl[47:32])
  );

  mac_tile u_tile_2 (
    .clk       (clk_tile[2]),
    .rst_n     (datapath_rst_n[2]),
    .cfg_rst_n (config_rst_n),
    .cfg_block (block_cfg[59:40]),
    .coef_we   (coef_we[5:4]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .op_data   (staged_data[575:384]),
    .op_ctrl   (staged_ctrl[47:32]),
    .res_data  (tile_res[443:296]),
    .casc_in   (chain[1]),
    .casc_out  (chain[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  mac_result_staging u_result_staging_2 (
    .clk          (clk),
    .rst_n        (datapath_rst_n[2]),
    .res_data_in  (tile_res[443:296]),
    .res_data_out (res_data[443:296])
  );

  // Tile 3, blocks 6 and 7
  mac_operand_staging u_operand_staging_3 (
    .clk         (clk),
    .op_data_in  (op_data[767:576]),
    .op_ctrl_in  (op_ctrl[63:48]),
    .op_data_out (staged_data[767:576]),
    .op_ctrl_out (staged_ctrl[63:48])
  );

  mac_tile u_tile_3 (
    .clk       (clk_tile[3]),
    .rst_n     (datapath_rst_n[3]),
    .cfg_rst_n (config_rst_n),
    .cfg_block (block_cfg[79:60]),
    .coef_we   (coef_we[7:6]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .op_data   (staged_data[767:576]),
    .op_ctrl   (staged_ctrl[63:48]),
    .res_data  (tile_res[591:444]),
    .casc_in   (chain[2]),
    .casc_out  (chain[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  mac_result_staging u_result_staging_3 (
    .clk          (clk),
    .rst_n        (datapath_rst_n[3]),
    .res_data_in  (tile_res[591:444]),
    .res_data_out (res_data[591:444])
  );

  // Tile 4, blocks 8 and 9
  mac_operand_staging u_operand_staging_4 (
    .clk         (clk),
    .op_data_in  (op_data[959:768]),
    .op_ctrl_in  (op_ctrl[79:64]),
    .op_data_out (staged_data[959:768]),
    .op_ctrl_out (staged_ctrl[79:64])
  );

  mac_tile u_tile_4 (
    .clk       (clk_tile[4]),
    .rst_n     (datapath_rst_n[4]),
    .cfg_rst_n (config_rst_n),
    .cfg_block (block_cfg[99:80]),
    .coef_we   (coef_we[9:8]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .op_data   (staged_data[959:768]),
    .op_ctrl   (staged_ctrl[79:64]),
    .res_data  (tile_res[739:592]),
    .casc_in   (chain[3]),
    .casc_out  (chain[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  mac_result_staging u_result_staging_4 (
    .clk          (clk),
    .rst_n        (datapath_rst_n[4]),
    .res_data_in  (tile_res[739:592]),
    .res_data_out (res_data[739:592])
  );

  // Tile 5, blocks 10 and 11
  mac_operand_staging u_operand_staging_5 (
    .clk         (clk),
    .op_data_in  (op_data[1151:960]),
    .op_ctrl_in  (op_ctrl[95:80]),
    .op_data_out (staged_data[1151:960]),
    .op_ctrl_out (staged_ctrl[95:80])
  );

  mac_tile u_tile_5 (
    .clk       (clk_tile[5]),
    .rst_n     (datapath_rst_n[5]),
    .cfg_rst_n (config_rst_n),
    .cfg_block (block_cfg[119:100]),
    .coef_we   (coef_we[11:10]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .op_data   (staged_data[1151:960]),
    .op_ctrl   (staged_ctrl[95:80]),
    .res_data  (tile_res[887:740]),
    .casc_in   (chain[4]),
    .casc_out  (chain[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  mac_result_staging u_result_staging_5 (
    .clk          (clk),
    .rst_n        (datapath_rst_n[5]),
    .res_data_in  (tile_res[887:740]),
    .res_data_out (res_data[887:740])
  );

  // Tile 6, blocks 12 and 13
  mac_operand_staging u_operand_staging_6 (
    .clk         (clk),
    .op_data_in  (op_data[1343:1152]),
    .op_ctrl_in  (op_ctrl[111:96]),
    .op_data_out (staged_data[1343:1152]),
    .op_ctrl_out (staged_ctrl[111:96])
  );

  mac_tile u_tile_6 (
    .clk       (clk_tile[6]),
    .rst_n     (datapath_rst_n[6]),
    .cfg_rst_n (config_rst_n),
    .cfg_block (block_cfg[139:120]),
    .coef_we   (coef_we[13:12]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .op_data   (staged_data[1343:1152]),
    .op_ctrl   (staged_ctrl[111:96]),
    .res_data  (tile_res[1035:888]),
    .casc_in   (chain[5]),
    .casc_out  (chain[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  mac_result_staging u_result_staging_6 (
    .clk          (clk),
    .rst_n        (datapath_rst_n[6]),
    .res_data_in  (tile_res[1035:888]),
    .res_data_out (res_data[1035:888])
  );

  // Tile 7, blocks 14 and 15
  mac_operand_staging u_operand_staging_7 (
    .clk         (clk),
    .op_data_in  (op_data[1535:1344]),
    .op_ctrl_in  (op_ctrl[127:112]),
    .op_data_out (staged_data[1535:1344]),
    .op_ctrl_out (staged_ctrl[127:112])
  );

  mac_tile u_tile_7 (
    .clk       (clk_tile[7]),
    .rst_n     (datapath_rst_n[7]),
    .cfg_rst_n (config_rst_n),
    .cfg_block (block_cfg[159:140]),
    .coef_we   (coef_we[15:14]),
    .coef_addr (coef_addr),
    .coef_data (coef_data),
    .op_data   (staged_data[1535:1344]),
    .op_ctrl   (staged_ctrl[127:112]),
    .res_data  (tile_res[1183:1036]),
    .casc_in   (chain[6]),
    .casc_out  (casc_out),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  mac_result_staging u_result_staging_7 (
    .clk          (clk),
    .rst_n        (datapath_rst_n[7]),
    .res_data_in  (tile_res[1183:1036]),
    .res_data_out (res_data[1183:1036])
  );

endmodule
