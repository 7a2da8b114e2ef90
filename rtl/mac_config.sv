// AHB-Lite slave with the configuration registers of the column and the coefficient write bus.
// Transfers are decoded in the address phase and written on the edge that ends a zero-wait data
// phase. Refused transfers get the two-cycle ERROR response. A BLOCK_CFG write of mode 6 or 7 is
// only visible in the data phase, so it is dropped with an OKAY response instead of refused.

module mac_config #(
  parameter int COEF_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic [159:0] block_cfg,
  output logic [15:0]  block_written,
  output logic [15:0]  coef_we,
  output logic [3:0]   coef_addr,
  output logic [26:0]  coef_data
);

  localparam logic [4:0]  DEPTH_FIELD = 5'(COEF_DEPTH);
  localparam logic [4:0]  BLOCK_COUNT = 5'd16;
  localparam logic [31:0] INFO_VALUE = {19'b0, BLOCK_COUNT, 3'b0, DEPTH_FIELD};

  logic        take;
  logic        is_block;
  logic        is_info;
  logic        is_coef;
  logic        refused;

  logic        data_valid;
  logic        data_write;
  logic        data_block;
  logic        data_info;
  logic        data_coef;
  logic [7:0]  data_word;
  logic        error_first;
  logic        error_second;
  logic        error_shown;
  logic        mode_reserved;
  logic        write_now;

  logic [9:0]  block_reg [16];
  logic [31:0] read_value;

  // Address phase
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign is_block = ahb_haddr[11:6] == 6'h00;
  assign is_info = ahb_haddr[11:2] == 10'h010;
  assign is_coef = (ahb_haddr[11:10] == 2'b01) & ({1'b0, ahb_haddr[5:2]} < DEPTH_FIELD);
  assign refused = (ahb_hsize != 3'b010)
                 | (ahb_haddr[1:0] != 2'b00)
                 | ~(is_block | is_info | is_coef)
                 | (is_info & ahb_hwrite);

  // Data phase state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid <= take & ~refused;
      error_first <= take & refused;
      error_second <= error_first;
    end
  end

  always_ff @(posedge clk) begin
    data_write <= ahb_hwrite;
    data_block <= is_block;
    data_info <= is_info;
    data_coef <= is_coef;
    data_word <= ahb_haddr[9:2];
  end

  // Responses
  // A transfer refused on the edge that first samples the configuration reset low sets
  // error_first, which the reset clears one edge later. Its first cycle is masked so that the
  // slave answers OKAY, while a response that began an edge earlier keeps its second cycle.
  assign error_shown = error_first & rst_n;
  assign ahb_hreadyout = ~error_shown;
  assign ahb_hresp = error_shown | error_second;

  // Register writes
  // Reserved modes
  assign mode_reserved = data_block & ahb_hwdata[3] & ahb_hwdata[2];
  assign write_now = data_valid & data_write & ~mode_reserved;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (!rst_n) begin
        block_reg[k] <= '0;
      end else if (write_now & data_block & (data_word[3:0] == 4'(k))) begin
        block_reg[k] <= ahb_hwdata[9:0];
      end
    end
  end

  // One-cycle write strobes; a strobe opens its tile's clock gate for the next edge
  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (!rst_n) begin
        block_written[k] <= 1'b0;
        coef_we[k] <= 1'b0;
      end else begin
        block_written[k] <= write_now & data_block & (data_word[3:0] == 4'(k));
        coef_we[k] <= write_now & data_coef & (data_word[7:4] == 4'(k));
      end
    end
  end

  // Coefficient write bus, written into the bank on the next edge
  always_ff @(posedge clk) begin
    if (write_now & data_coef) begin
      coef_addr <= data_word[3:0];
      coef_data <= ahb_hwdata[26:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      block_cfg[10*k +: 10] = block_reg[k];
    end
  end

  // Read data from the registers as they stand in the data phase
  always_comb begin
    read_value = '0;
    if (data_block) begin
      read_value[9:0] = block_reg[data_word[3:0]];
    end
    if (data_info) begin
      read_value = INFO_VALUE;
    end
  end

  assign ahb_hrdata = (data_valid & ~data_write) ? read_value : '0;

endmodule
