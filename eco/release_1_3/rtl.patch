--- a/rtl/mac_config.sv
+++ b/rtl/mac_config.sv
@@ -27,12 +27,14 @@
 
   localparam logic [4:0]  DEPTH_FIELD = 5'(COEF_DEPTH);
   localparam logic [4:0]  BLOCK_COUNT = 5'd16;
-  localparam logic [31:0] INFO_VALUE = {19'b0, BLOCK_COUNT, 3'b0, DEPTH_FIELD};
+  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [31:0] INFO_VALUE = {12'b0, REVISION, 3'b0, BLOCK_COUNT, 3'b0, DEPTH_FIELD};
 
   logic        take;
   logic        is_block;
   logic        is_info;
   logic        is_coef;
+  logic        is_status;
   logic        refused;
 
   logic        data_valid;
@@ -45,6 +47,14 @@
   logic        error_second;
   logic        mode_reserved;
   logic        write_now;
+  logic        data_status;
+  logic        status_write;
+  logic        err_set;
+  logic        err_clear;
+  logic        cfg_drop_set;
+  logic        cfg_drop_clear;
+  logic        status_err;
+  logic        status_cfg_drop;
 
   logic [9:0]  block_reg [16];
   logic [31:0] read_value;
@@ -54,9 +64,10 @@
   assign is_block = ahb_haddr[11:6] == 6'h00;
   assign is_info = ahb_haddr[11:2] == 10'h010;
   assign is_coef = (ahb_haddr[11:10] == 2'b01) & ({1'b0, ahb_haddr[5:2]} < DEPTH_FIELD);
+  assign is_status = ahb_haddr[11:2] == 10'h011;
   assign refused = (ahb_hsize != 3'b010)
                  | (ahb_haddr[1:0] != 2'b00)
-                 | ~(is_block | is_info | is_coef)
+                 | ~(is_block | is_info | is_coef | is_status)
                  | (is_info & ahb_hwrite);
 
   // Data phase state
@@ -112,6 +123,26 @@
     end
   end
 
+  // Status bits
+  // A taken transfer that is none of the others can only be STATUS, so no address bit is kept
+  // for it. A set and a clear on one edge leave the bit set.
+  assign data_status = data_valid & ~data_block & ~data_info & ~data_coef;
+  assign status_write = data_status & data_write;
+  assign err_set = take & refused;
+  assign err_clear = status_write & ahb_hwdata[0];
+  assign cfg_drop_set = data_valid & data_write & mode_reserved;
+  assign cfg_drop_clear = status_write & ahb_hwdata[1];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      status_err <= 1'b0;
+      status_cfg_drop <= 1'b0;
+    end else begin
+      status_err <= err_set | (status_err & ~err_clear);
+      status_cfg_drop <= cfg_drop_set | (status_cfg_drop & ~cfg_drop_clear);
+    end
+  end
+
   // Coefficient write bus, written into the bank on the next edge
   always_ff @(posedge clk) begin
     if (write_now & data_coef) begin
@@ -135,6 +166,9 @@
     if (data_info) begin
       read_value = INFO_VALUE;
     end
+    if (data_status) begin
+      read_value[1:0] = {status_cfg_drop, status_err};
+    end
   end
 
   assign ahb_hrdata = (data_valid & ~data_write) ? read_value : '0;
--- a/rtl/mac_operand_stage.sv
+++ b/rtl/mac_operand_stage.sv
@@ -63,9 +63,12 @@
   logic [COEF_DEPTH-1:0] s1_coef_select;
   logic                  s1_coef_use;
 
+  // The index is taken modulo the power-of-two depth, so its upper bits are not read
+  localparam int INDEX_BITS = $clog2(COEF_DEPTH);
+
   always_comb begin
     for (int e = 0; e < COEF_DEPTH; e++) begin
-      coef_select[e] = op_ctrl[4] && op_ctrl[3:0] == 4'(e);
+      coef_select[e] = op_ctrl[4] && op_ctrl[INDEX_BITS-1:0] == INDEX_BITS'(e);
     end
   end
 
