// Four-state start of the column: no output of control may be unknown after reset

`timescale 1ns/1ps

module mac_column_xprop_tb;

  localparam real PERIOD = 1.176;
  localparam int CYCLES_AFTER = 24;

  logic          fab_clk;
  logic          rst_n;
  logic [1535:0] op_data;
  logic [127:0]  op_ctrl;
  logic [1183:0] res_data;
  logic [63:0]   casc_in;
  logic [63:0]   casc_out;
  logic          ahb_hresetn;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          scan_clk;
  logic          scan_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  int reset_cycles;
  int errors;
  int cycle;

  mac_column dut (
    .fab_clk       (fab_clk),
    .rst_n         (rst_n),
    .op_data       (op_data),
    .op_ctrl       (op_ctrl),
    .res_data      (res_data),
    .casc_in       (casc_in),
    .casc_out      (casc_out),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Outputs sampled just before each rising edge
  task automatic check(input string when);
    if ($isunknown(ahb_hreadyout)) begin
      $error("ahb_hreadyout is %b %s", ahb_hreadyout, when);
      errors++;
    end
    if ($isunknown(ahb_hresp)) begin
      $error("ahb_hresp is %b %s", ahb_hresp, when);
      errors++;
    end
    if ($isunknown(res_data)) begin
      $error("res_data has unknown bits %s", when);
      errors++;
    end
    if ($isunknown(casc_out)) begin
      $error("casc_out has unknown bits %s", when);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 3;
    end
    errors = 0;

    // Inputs are known from the start, every register of the column is not
    fab_clk = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    op_data = '0;
    op_ctrl = '0;
    casc_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
    ahb_hresetn = reset_cycles > 0 ? 1'b0 : 1'b1;

    // Both resets held low for the given number of edges
    #(PERIOD / 4);
    repeat (reset_cycles) begin
      #(PERIOD / 4) fab_clk = 1'b1;
      #(PERIOD / 2) fab_clk = 1'b0;
      #(PERIOD / 4);
    end
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;

    for (cycle = 1; cycle <= CYCLES_AFTER; cycle++) begin
      #(PERIOD / 4) fab_clk = 1'b1;
      #(PERIOD / 2) fab_clk = 1'b0;
      #(PERIOD / 4 - 0.01) check($sformatf("%0d cycles after reset", cycle));
      #0.01;
    end

    if (errors == 0) begin
      $display("XPROP PASS reset_cycles=%0d cycles_checked=%0d", reset_cycles, CYCLES_AFTER);
    end else begin
      $display("XPROP FAIL %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
