--- a/tb/mac_column_tb.sv
+++ b/tb/mac_column_tb.sv
@@ -48,6 +48,7 @@
   localparam int GEN_CASES = 6;
   localparam int GEN_DIRECTED = 7;
   localparam int GEN_CANCEL = 8;
+  localparam int GEN_NAN = 9;
 
   localparam int RING = 64;
   localparam int MAX_CASES = 256;
@@ -59,6 +60,8 @@
     bit write;
     logic [2:0] size;
     logic [31:0] data;
+    bit check;
+    logic [31:0] expected;
   } ahb_item_t;
 
   real period_ns;
@@ -79,6 +82,8 @@
   int casc_in_kind;
   int other_wait_pct;
   bit stimulus_on;
+  bit coef_sweep;
+  bit coef_sweep_use;
 
   logic [95:0] slot_op [RING][BLOCKS];
   logic [7:0] slot_ctrl [RING][BLOCKS];
@@ -88,6 +93,7 @@
   int case_count;
   int case_next [BLOCKS];
   int case_mode;
+  int nan_step [BLOCKS];
 
   // directed operands, held while a block's generator is GEN_DIRECTED
   logic [95:0] directed_op [BLOCKS];
@@ -101,6 +107,9 @@
   // AHB master
   ahb_item_t ahb_queue [$];
   logic [31:0] dp_data;
+  bit dp_check;
+  logic [31:0] dp_expected;
+  int reads_expected;
   bit head_driven;
 
   // figures
@@ -228,6 +237,36 @@
     return {t, b1, a1, b0, a0};
   endfunction
 
+  // A NaN with one fraction bit set, in each field and at each bit in turn, among finite
+  // fields: each bit alone decides between a NaN and a number or an infinity
+  function automatic logic [95:0] nan_operand(int mode, int step);
+    logic [95:0] op;
+    int fields;
+    int field;
+    int width;
+    int position;
+    fields = (mode == 3) ? 3 : 5;
+    field = step % fields;
+    position = step / fields;
+    op = (mode == 3) ? {fp32_value(), fp32_value(), fp32_value()}
+                     : {fp32_value(), half_value(mode == 5), half_value(mode == 5), half_value(mode == 5),
+                        half_value(mode == 5)};
+    if (mode == 3 || field == 4) begin
+      width = 23;
+      if (mode == 3)
+        op[32*field +: 32] = {1'($urandom), 8'hFF, 23'(1 << (position % width))};
+      else
+        op[95:64] = {1'($urandom), 8'hFF, 23'(1 << (position % width))};
+    end else if (mode == 4) begin
+      width = 10;
+      op[16*field +: 16] = {1'($urandom), 5'h1F, 10'(1 << (position % width))};
+    end else begin
+      width = 7;
+      op[16*field +: 16] = {1'($urandom), 8'hFF, 7'(1 << (position % width))};
+    end
+    return op;
+  endfunction
+
   function automatic logic [95:0] int_operand();
     logic [95:0] op;
     op = random96();
@@ -265,6 +304,10 @@
       GEN_BF16: op = {fp32_value(), half_value(1), half_value(1), half_value(1), half_value(1)};
       GEN_DIRECTED: op = directed_op[k];
       GEN_CANCEL: op = cancel_operand(case_mode);
+      GEN_NAN: begin
+        op = nan_operand(case_mode, nan_step[k]);
+        nan_step[k]++;
+      end
       GEN_CASES: begin
         op = 0;
         n = case_next[k];
@@ -286,6 +329,13 @@
     logic [7:0] ctrl;
     if (gen_kind[k] == GEN_DIRECTED)
       return directed_ctrl[k];
+    // each block steps through every index, one a cycle
+    if (coef_sweep) begin
+      ctrl = 8'($urandom);
+      ctrl[4] = coef_sweep_use;
+      ctrl[3:0] = 4'(cycle + k);
+      return ctrl;
+    end
     ctrl = ctrl_fixed;
     if (ctrl_random) begin
       ctrl = 8'($urandom);
@@ -302,7 +352,8 @@
     endcase
   endfunction
 
-  // +keep_going lists the first mismatches of the run before it ends
+  // +keep_going lists the first mismatches of the run before it ends. A failing run ends with
+  // $fatal, so that its exit status is not 0.
   task automatic fail(string message);
     if (!failed || keep_going > 0)
       $display("BENCH FAIL cycle %0d test %s: %s", cycle, test, message);
@@ -310,7 +361,7 @@
     if (keep_going > 0)
       keep_going--;
     else
-      $finish;
+      $fatal(1, "bench failed");
   endtask
 
   // Clock
@@ -389,6 +440,8 @@
         void'(ahb_queue.pop_front());
       else if (model.taken) begin
         dp_data = item.data;
+        dp_check = item.check;
+        dp_expected = item.expected;
         void'(ahb_queue.pop_front());
       end
     end
@@ -440,6 +493,14 @@
                        ahb_hresp, model.dp_addr, model.dp_write));
       if (model.read_data_phase() && ahb_hrdata !== model.read_value(model.dp_addr))
         fail($sformatf("ahb_hrdata at %h expected %h got %h", model.dp_addr, model.read_value(model.dp_addr), ahb_hrdata));
+      // reads whose value the sequence states itself
+      if (model.read_data_phase() && dp_check) begin
+        if (ahb_hrdata !== dp_expected || model.read_value(model.dp_addr) !== dp_expected)
+          fail($sformatf("read of %h: sequence expects %h, model %h, got %h", model.dp_addr, dp_expected,
+                         model.read_value(model.dp_addr), ahb_hrdata));
+        reads_expected++;
+        dp_check = 0;
+      end
     end
     if (model.config_defined && model.datapath_defined) begin
       products = 0;
@@ -496,6 +557,8 @@
     item.write = write;
     item.size = size;
     item.data = data;
+    item.check = 0;
+    item.expected = 0;
     ahb_queue.push_back(item);
   endtask
 
@@ -503,8 +566,23 @@
     ahb_push(1, addr, 2'b10, 1, 3'b010, data);
   endtask
 
+  // ahb_hwdata in a read's data phase carries random bits, which the slave must ignore
   task automatic ahb_read(logic [11:0] addr);
-    ahb_push(1, addr, 2'b10, 0, 3'b010, 0);
+    ahb_push(1, addr, 2'b10, 0, 3'b010, $urandom);
+  endtask
+
+  // a word read whose data must be the given value
+  task automatic ahb_read_expect(logic [11:0] addr, logic [31:0] value);
+    ahb_item_t item;
+    item.hsel = 1;
+    item.addr = addr;
+    item.trans = 2'b10;
+    item.write = 0;
+    item.size = 3'b010;
+    item.data = $urandom;
+    item.check = 1;
+    item.expected = value;
+    ahb_queue.push_back(item);
   endtask
 
   task automatic ahb_wait();
@@ -561,6 +639,7 @@
     stimulus_on = 0;
     ctrl_random = 0;
     ctrl_fixed = 0;
+    coef_sweep = 0;
     casc_in_kind = 0;
     for (int k = 0; k < BLOCKS; k++)
       gen_kind[k] = GEN_ZERO;
@@ -594,6 +673,32 @@
       fail($sformatf("%s: tile %0d gate expected %s", where, t, open ? "open" : "closed"));
   endtask
 
+  // STATUS: a refused transfer sets err, a BLOCK_CFG write of mode 6 or 7 sets cfg_drop
+  localparam logic [31:0] INFO_RELEASE = 32'h00011008;
+  localparam logic [11:0] STATUS = 12'h044;
+
+  task automatic refused_transfer();
+    ahb_push(1, 12'h048, 2'b10, 1, 3'b010, 32'h3);
+  endtask
+
+  task automatic dropped_write(int k);
+    ahb_write(12'(4 * k), ($urandom & 32'hFFFFFFF3) | 32'h0000000C);
+  endtask
+
+  task automatic status_set_both();
+    refused_transfer();
+    dropped_write($urandom_range(0, 15));
+  endtask
+
+  task automatic expect_status(logic [31:0] value, string where);
+    if (model.status() !== value)
+      fail($sformatf("%s: STATUS expected %h, model holds %h", where, value, model.status()));
+  endtask
+
+  function automatic bit refused_at(logic [11:0] addr, logic [2:0] size);
+    return size != 3'b010 || addr != STATUS;
+  endfunction
+
   // Tests
 
   task automatic test_virus();
@@ -788,10 +893,59 @@
       case_mode = mode;
       tick(120);
     end
+
+    // NaN fraction bits one at a time, in every field of each mode
+    special_pct = 0;
+    for (int mode = 3; mode <= 5; mode++) begin
+      for (int k = 0; k < BLOCKS; k++) begin
+        ahb_write(12'(4 * k), 32'(block_cfg(1, mode, 0, 0, 0, 0, 0, 0)));
+        gen_kind[k] = GEN_NAN;
+        nan_step[k] = 0;
+      end
+      case_mode = mode;
+      tick(((mode == 3) ? 3 * 23 : 5 * 23) + 20);
+    end
     stop_traffic();
     tick(60);
   endtask
 
+  // distinct low bits in every entry, and finite values in each floating-point format
+  function automatic logic [26:0] sweep_coefficient(int k, int e);
+    return {1'($urandom), 8'($urandom_range(120, 134)), 2'($urandom), 1'b0, 5'd15, 10'(37 * e + 3 * k + 11)};
+  endfunction
+
+  // Every coef_index from 0 to 15 with and without coef_use, in every mode. An index at or
+  // above COEF_DEPTH selects entry index mod COEF_DEPTH, and every entry differs from the
+  // others, so a wrong entry shows in the results.
+  task automatic coefficient_index_sweep();
+    ahb_wait();
+    for (int k = 0; k < BLOCKS; k++)
+      for (int e = 0; e < COEF_DEPTH; e++)
+        ahb_write(12'h400 + 12'(64 * k + 4 * e), 32'(sweep_coefficient(k, e)));
+    for (int mode = 0; mode <= 5; mode++) begin
+      configure_all(mode, 1, 1);
+      casc_in_kind = (mode >= 3) ? 2 : 1;
+      special_pct = 0;
+      coef_sweep = 1;
+      for (int with_use = 1; with_use >= 0; with_use--) begin
+        coef_sweep_use = with_use;
+        tick(40);
+      end
+    end
+    coef_sweep = 0;
+    for (int fp = 0; fp < 2; fp++)
+      for (int with_use = 0; with_use < 2; with_use++)
+        for (int index = 0; index < 16; index++) begin
+          int taken;
+          taken = 0;
+          for (int k = 0; k < BLOCKS; k++)
+            taken += model.blocks[k].index_taken[fp][with_use][index];
+          if (taken == 0)
+            fail($sformatf("no enabled %s operand with coef_use %0d and coef_index %0d",
+                           fp ? "floating-point" : "integer", with_use, index));
+        end
+  endtask
+
   // mode changes both ways with the chain on, including one-cycle episodes
   task automatic test_modes();
     int mode;
@@ -850,12 +1004,16 @@
             fail($sformatf("no chain read by an %s %s block from a %s block", en ? "enabled" : "disabled",
                            reader ? "floating-point" : "integer", source ? "floating-point" : "integer"));
         end
+    coefficient_index_sweep();
     stop_traffic();
     tick(80);
   endtask
 
-  // each reset alone in mid-traffic, with tile 3 gated, and an access right after
+  // each reset alone in mid-traffic, with tile 3 gated and STATUS set, and an access right after
   task automatic test_resets();
+    int power_on_count;
+    // the power-on reset meets every gate closed in the model, so it is not counted
+    power_on_count = model.gate_reset_closed;
     load_coefficients();
     ahb_wait();
     casc_in_kind = 1;
@@ -868,13 +1026,18 @@
     start_traffic();
     tick(60);
 
-    // rst_n alone during integer traffic, shortest pulse; the slave keeps working
+    // rst_n alone during integer traffic, shortest pulse; the slave keeps working and STATUS
+    // keeps both bits, read on the first edge that samples rst_n high
+    status_set_both();
+    ahb_wait();
+    expect_status(3, "before rst_n");
     rst_n = 0;
-    ahb_read(12'h044);
+    ahb_read_expect(STATUS, 32'h3);
     ahb_write(12'(4 * 5), 32'(block_cfg(1, 2, 1, 0, 0, 1, 0, 1)));
     ahb_read(12'(4 * 5));
     tick(3);
     rst_n = 1;
+    ahb_read_expect(STATUS, 32'h3);
     ahb_write(12'(4 * 9), 32'(block_cfg(1, 1, 0, 1, 0, 1, 1, 1)));
     ahb_read(12'(4 * 9));
     tick(40);
@@ -893,6 +1056,7 @@
     // Its last operands before the reset were of the floating-point class, but the reset
     // cleared that history even though tile 3 was gated, so nothing is discarded.
     ahb_write(12'(4 * 6), 32'(block_cfg(1, 2, 1, 0, 0, 0, 1, 1)));
+    ahb_read_expect(STATUS, 32'h3);
     gen_kind[6] = GEN_INT;
     tick(30);
     ahb_write(12'(4 * 6), 32'(block_cfg(0, 3, 0, 0, 0, 0, 0, 0)));
@@ -900,16 +1064,24 @@
     tick(30);
 
     // ahb_hresetn alone during floating-point traffic: every block becomes a disabled M27
-    // block, the drain rule discards, and tile 3's bank is cleared with its gate closed
+    // block, the drain rule discards, and tile 3's bank is cleared with its gate closed.
+    // cfg_drop is set before it, and err on the edge that first samples the reset low.
+    ahb_write(STATUS, 32'h3);
+    dropped_write(3);
     ahb_wait();
+    expect_status(2, "before ahb_hresetn");
     tick(3);
     ahb_hresetn = 0;
+    refused_transfer();
     tick(1);
+    expect_status(3, "on the edge that first samples ahb_hresetn low");
+    // taken on the edge after the reset ends: STATUS is clear, and the dropped write sets
+    // cfg_drop again
+    ahb_read_expect(STATUS, 32'h0);
     ahb_push(1, 12'h000, 2'b10, 1, 3'b010, 32'h3FF);
-    ahb_push(1, 12'h044, 2'b10, 0, 3'b010, 0);
+    ahb_read_expect(STATUS, 32'h2);
     tick(2);
     ahb_hresetn = 1;
-    // first address phase on the edge after the reset ends
     ahb_write(12'(4 * 6), 32'(block_cfg(1, 0, 1, 1, 0, 0, 0, 0)));
     ahb_read(12'(4 * 6));
     ahb_wait();
@@ -917,20 +1089,28 @@
     coef_use_pct = 100;
     tick(30);
     // the same with a longer configuration reset during integer traffic
+    // both bits set before it, and err set again by the first transfer after it
     configure_all(1, 1, 1);
     coef_use_pct = 40;
     tick(30);
+    status_set_both();
     ahb_wait();
+    expect_status(3, "before the second ahb_hresetn");
     ahb_hresetn = 0;
     tick(5);
+    expect_status(0, "during ahb_hresetn");
     ahb_hresetn = 1;
-    ahb_read(12'h040);
+    ahb_push(1, STATUS, 2'b10, 0, 3'b001, 0);
+    ahb_read_expect(STATUS, 32'h1);
+    ahb_read_expect(12'h040, INFO_RELEASE);
     configure_all(2, 1, 1);
     tick(40);
     stop_traffic();
     tick(40);
-    if (model.gate_reset_closed == 0)
+    if (model.gate_reset_closed == power_on_count)
       fail("no reset met a closed tile gate");
+    if (model.status_reset_cleared < 2)
+      fail("ahb_hresetn did not meet STATUS set twice");
   endtask
 
   // chains through disabled blocks, draining, and changes behind a closed gate
@@ -1033,6 +1213,19 @@
         fail($sformatf("no wake on the %0d-th edge after the last one", n));
     if (model.gate_wake_cfg == 0 || model.gate_wake_coef == 0)
       fail("no closed gate woken by a configuration or a coefficient write");
+
+    // One block of each tile enabled without casc_en beside a disabled one, for longer than
+    // the hold-open time, the lower blocks first. The enabled block alone keeps its tile
+    // clocked.
+    coef_use_pct = 30;
+    for (int upper = 0; upper < 2; upper++) begin
+      for (int k = 0; k < BLOCKS; k++) begin
+        ahb_write(12'(4 * k), 32'(block_cfg(k % 2 == upper, 2, 1, 1, 0, 0, 1, 1)));
+        gen_kind[k] = GEN_INT;
+      end
+      ahb_wait();
+      tick(30);
+    end
     stop_traffic();
     tick(60);
   endtask
@@ -1175,6 +1368,7 @@
     ahb_read(12'h010);
     ahb_wait();
     tick(5);
+    test_status();
 
     // transfers that are not taken: IDLE, BUSY, not selected, bus not ready
     ahb_push(1, 12'h018, 2'b00, 1, 3'b010, 32'h3);
@@ -1212,6 +1406,150 @@
     tick(40);
   endtask
 
+  // STATUS and INFO's revision: every size at 0x044, 0x844 and 0xC44 and at the unaligned
+  // addresses, write one to clear, and the meets of a set with a clear or a read on one edge
+  task automatic test_status();
+    logic [11:0] addresses [6];
+    logic [11:0] addr;
+    logic [31:0] after;
+    int meets;
+    int read_meets;
+    addresses = '{12'h044, 12'h844, 12'hC44, 12'h045, 12'h046, 12'h047};
+    ahb_wait();
+    other_wait_pct = 0;
+    ahb_read_expect(12'h040, INFO_RELEASE);
+    ahb_write(STATUS, 32'h3);
+    ahb_read_expect(STATUS, 32'h0);
+    ahb_read_expect(STATUS, 32'h0);
+    ahb_wait();
+    expect_status(0, "after a clear");
+
+    // Each access follows a dropped write, so cfg_drop is 1 and err is 0 when it is taken. A
+    // write carries ones in every bit, so an accepted one clears both bits.
+    for (int a = 0; a < 6; a++)
+      for (int size = 0; size < 8; size++)
+        for (int write = 0; write < 2; write++) begin
+          addr = addresses[a];
+          ahb_write(STATUS, 32'hFFFFFFFF);
+          dropped_write((a + 2 * size) % BLOCKS);
+          if (write == 0 && !refused_at(addr, 3'(size)))
+            ahb_read_expect(addr, 32'h2);
+          else
+            ahb_push(1, addr, 2'b10, write, 3'(size), 32'hFFFFFFFF);
+          if (refused_at(addr, 3'(size)))
+            after = 32'h3;
+          else
+            after = write ? 32'h0 : 32'h2;
+          ahb_read_expect(STATUS, after);
+        end
+    ahb_wait();
+
+    // one bit at a time; bits 31:2 are ignored
+    status_set_both();
+    ahb_read_expect(STATUS, 32'h3);
+    ahb_write(STATUS, 32'h0);
+    ahb_read_expect(STATUS, 32'h3);
+    ahb_write(STATUS, 32'hFFFFFFFC);
+    ahb_read_expect(STATUS, 32'h3);
+    ahb_write(STATUS, 32'h1);
+    ahb_read_expect(STATUS, 32'h2);
+    refused_transfer();
+    ahb_read_expect(STATUS, 32'h3);
+    ahb_write(STATUS, 32'h2);
+    ahb_read_expect(STATUS, 32'h1);
+    ahb_write(STATUS, 32'h1);
+    ahb_read_expect(STATUS, 32'h0);
+
+    // what sets a bit and what does not
+    ahb_write(12'h008, 32'(block_cfg(1, 5, 0, 0, 0, 0, 0, 0)));
+    ahb_write(12'h00C, 32'h000003FB);
+    ahb_read_expect(STATUS, 32'h0);
+    ahb_push(1, 12'h008, 2'b10, 1, 3'b001, 32'h0000000E);
+    ahb_read_expect(STATUS, 32'h1);
+    ahb_write(STATUS, 32'h1);
+    ahb_write(12'h008, 32'h0000000E);
+    ahb_read_expect(STATUS, 32'h2);
+    ahb_write(12'h03C, 32'h0000000C);
+    ahb_read_expect(STATUS, 32'h2);
+    ahb_write(STATUS, 32'h2);
+    ahb_push(1, 12'h040, 2'b10, 1, 3'b010, 32'h0);
+    ahb_read_expect(STATUS, 32'h1);
+    ahb_write(STATUS, 32'h1);
+    ahb_push(1, 12'h400 + 12'(64 * 4 + 4 * COEF_DEPTH), 2'b10, 1, 3'b010, 32'h1);
+    ahb_read_expect(STATUS, 32'h1);
+    ahb_write(STATUS, 32'h1);
+    ahb_push(1, 12'h400 + 12'(64 * 9 + 4 * COEF_DEPTH + 4), 2'b10, 0, 3'b010, 0);
+    ahb_read_expect(STATUS, 32'h1);
+    ahb_write(STATUS, 32'h1);
+    ahb_write(12'h400 + 12'(64 * 9 + 4), 32'h1);
+    ahb_read_expect(STATUS, 32'h0);
+
+    // the write data in a read's data phase is ignored
+    status_set_both();
+    ahb_push(1, STATUS, 2'b10, 0, 3'b010, 32'hFFFFFFFF);
+    ahb_push(1, 12'h008, 2'b10, 0, 3'b010, 32'hFFFFFFFF);
+    ahb_read_expect(STATUS, 32'h3);
+    ahb_write(STATUS, 32'h3);
+    ahb_push(1, 12'h00C, 2'b10, 0, 3'b010, 32'h0000000C);
+    ahb_read_expect(STATUS, 32'h0);
+
+    // transfers that are not taken set nothing and clear nothing
+    ahb_push(0, 12'h048, 2'b10, 1, 3'b010, 32'h0);
+    ahb_push(1, 12'h048, 2'b00, 1, 3'b000, 32'h0);
+    ahb_push(1, 12'h845, 2'b01, 0, 3'b111, 32'h0);
+    ahb_push(0, 12'h008, 2'b10, 1, 3'b010, 32'h0000000E);
+    ahb_push(1, 12'h008, 2'b01, 1, 3'b010, 32'h0000000C);
+    ahb_read_expect(STATUS, 32'h0);
+    status_set_both();
+    ahb_push(0, STATUS, 2'b10, 1, 3'b010, 32'h3);
+    ahb_push(1, STATUS, 2'b00, 1, 3'b010, 32'h3);
+    ahb_push(1, STATUS, 2'b01, 1, 3'b010, 32'h3);
+    ahb_read_expect(STATUS, 32'h3);
+    ahb_wait();
+
+    // A refused address phase taken on the edge that ends a STATUS write clearing err: the set
+    // wins. Each write is followed by its refused transfer with no cycle between them.
+    meets = model.err_meets;
+    ahb_write(STATUS, 32'h1);
+    refused_transfer();
+    ahb_read_expect(STATUS, 32'h3);
+    ahb_write(STATUS, 32'h3);
+    ahb_push(1, 12'h844, 2'b10, 0, 3'b010, 0);
+    ahb_read_expect(STATUS, 32'h1);
+    ahb_write(STATUS, 32'hFFFFFFFF);
+    ahb_push(1, STATUS, 2'b10, 1, 3'b000, 32'h3);
+    ahb_read_expect(STATUS, 32'h1);
+    ahb_write(STATUS, 32'h1);
+    ahb_push(1, 12'h045, 2'b10, 0, 3'b010, 0);
+    ahb_write(STATUS, 32'h1);
+    ahb_push(1, 12'hC44, 2'b10, 1, 3'b010, 32'h1);
+    ahb_read_expect(STATUS, 32'h1);
+    // the same clear followed by an accepted transfer clears err
+    ahb_write(STATUS, 32'h1);
+    ahb_read_expect(STATUS, 32'h0);
+    ahb_wait();
+    if (model.err_meets - meets != 5)
+      fail($sformatf("%0d of 5 refused address phases met a clear of err", model.err_meets - meets));
+
+    // A read of STATUS whose data phase ends on the edge that takes a refused address phase
+    // returns err as it was before that edge.
+    read_meets = model.err_read_meets;
+    ahb_read_expect(STATUS, 32'h0);
+    refused_transfer();
+    ahb_read_expect(STATUS, 32'h1);
+    ahb_write(STATUS, 32'h1);
+    dropped_write(7);
+    ahb_read_expect(STATUS, 32'h2);
+    ahb_push(1, STATUS, 2'b10, 0, 3'b001, 0);
+    ahb_read_expect(STATUS, 32'h3);
+    ahb_write(STATUS, 32'h3);
+    ahb_read_expect(STATUS, 32'h0);
+    ahb_wait();
+    if (model.err_read_meets - read_meets != 2)
+      fail($sformatf("%0d of 2 STATUS reads met a refused address phase", model.err_read_meets - read_meets));
+    expect_status(0, "after the meets");
+  endtask
+
   function automatic logic [95:0] impulse_integer();
     logic [95:0] op;
     op = 0;
@@ -1386,11 +1724,14 @@
     special_pct = 3;
     tick(80);
 
-    // neither reset acts in capture mode, during traffic and with transfers in progress
+    // neither reset acts in capture mode, during traffic and with transfers in progress; err
+    // set before ahb_hresetn stays set
     rst_n = 0;
     tick(6);
     rst_n = 1;
     tick(20);
+    ahb_write(STATUS, 32'h3);
+    refused_transfer();
     ahb_hresetn = 0;
     for (int k = 0; k < BLOCKS; k += 3)
       ahb_read(12'(4 * k));
@@ -1398,6 +1739,7 @@
     gen_kind[9] = GEN_FP16;
     tick(6);
     ahb_hresetn = 1;
+    ahb_read_expect(STATUS, 32'h1);
     ahb_wait();
     tick(20);
 
@@ -1444,10 +1786,15 @@
     casc_in_kind = 0;
     other_wait_pct = 0;
     stimulus_on = 0;
+    coef_sweep = 0;
+    coef_sweep_use = 0;
     impulse_block = -1;
     impulse_op = 0;
     impulse_ctrl = 0;
     dp_data = 0;
+    dp_check = 0;
+    dp_expected = 0;
+    reads_expected = 0;
     head_driven = 0;
     model_errors = 0;
     products_checked = 0;
@@ -1531,8 +1878,12 @@
     tick(5);
     $display("FIGURE cycles %0d", cycle);
     $display("transfers %0d, errors %0d", model.transfers, model.errors);
-    if (!failed)
-      $display("BENCH PASS");
+    $display("status: %0d writes, %0d reads, %0d dropped writes, %0d set-wins meets, %0d read meets, %0d checked reads",
+             model.status_writes, model.status_reads, model.drops, model.err_meets, model.err_read_meets,
+             reads_expected);
+    if (failed)
+      $fatal(1, "bench failed");
+    $display("BENCH PASS");
     $finish;
   end
 
--- a/tb/mac_model_pkg.sv
+++ b/tb/mac_model_pkg.sv
@@ -13,6 +13,9 @@
 
   localparam logic [31:0] FP_QNAN = 32'h7FC00000;
 
+  // INFO revision field of release 1.3
+  localparam int REVISION = 1;
+
   // count of internal inconsistencies, which fail the run
   int model_errors;
 
@@ -263,6 +266,9 @@
     bit acc_fp;
     int chain_reads [2][2][2];
 
+    // enabled operands taken, by [floating point][coef_use][coef_index]
+    int index_taken [2][2][16];
+
     function new();
       acc = 0;
       res = 0;
@@ -272,6 +278,8 @@
       acc_fp = 0;
       foreach (chain_reads[i, j, k])
         chain_reads[i][j][k] = 0;
+      foreach (index_taken[i, j, k])
+        index_taken[i][j][k] = 0;
       flush();
     endfunction
 
@@ -285,10 +293,9 @@
       prev_mode = 0;
     endfunction
 
+    // an index at or above the depth wraps round the bank
     function logic [26:0] coefficient(logic [3:0] index);
-      if (index < COEF_DEPTH)
-        return bank[index];
-      return 27'h0;
+      return bank[int'(index) % COEF_DEPTH];
     endfunction
 
     // integer products of one operand
@@ -446,6 +453,8 @@
       mode_fp = (cfg[3:1] >= 3);
       s.fp = mode_fp;
       s.en = cfg[0];
+      if (cfg[0])
+        index_taken[mode_fp][ctrl[4]][ctrl[3:0]]++;
       s.discarded = !mode_fp && (prev_fp || prev2_fp);
       s.fresh = !prev_en || prev_discarded || (prev_mode != cfg[3:1]);
       operand = op;
@@ -539,6 +548,16 @@
     int transfers;
     int errors;
 
+    // STATUS, and the events that set and clear it
+    bit status_err;
+    bit status_cfg_drop;
+    int drops;
+    int status_writes;
+    int status_reads;
+    int err_meets;
+    int err_read_meets;
+    int status_reset_cleared;
+
     // tile clock gates: state on the edge just stepped, the hold-open count after it, edges
     // since the last wake condition, and the events that met a closed gate
     localparam int GATE_HOLD = 12;
@@ -584,6 +603,14 @@
       taken = 0;
       transfers = 0;
       errors = 0;
+      status_err = 0;
+      status_cfg_drop = 0;
+      drops = 0;
+      status_writes = 0;
+      status_reads = 0;
+      err_meets = 0;
+      err_read_meets = 0;
+      status_reset_cleared = 0;
       for (int t = 0; t < BLOCKS/2; t++) begin
         gate_open[t] = 1;
         gate_hold[t] = 0;
@@ -648,6 +675,8 @@
         return 0;
       if (addr == 12'h040)
         return write;
+      if (addr == 12'h044)
+        return 0;
       if (addr >= 12'h400 && addr < 12'h800)
         return (addr[5:2] >= COEF_DEPTH);
       return 1;
@@ -657,7 +686,9 @@
       if (addr < 12'h040)
         return {22'h0, block_cfg[addr[5:2]]};
       if (addr == 12'h040)
-        return (32'(BLOCKS) << 8) | 32'(COEF_DEPTH);
+        return (32'(REVISION) << 16) | (32'(BLOCKS) << 8) | 32'(COEF_DEPTH);
+      if (addr == 12'h044)
+        return status();
       return 32'h0;
     endfunction
 
@@ -674,6 +705,10 @@
       return (ahb_state == AHB_ERROR2);
     endfunction
 
+    function logic [31:0] status();
+      return {30'h0, status_cfg_drop, status_err};
+    endfunction
+
     function bit read_data_phase();
       return ahb_state == AHB_DATA && !dp_write && expected_hreadyout();
     endfunction
@@ -692,6 +727,8 @@
       bit kill;
       bit cfg_clear;
       bit err;
+      bit err_cleared;
+      bit status_read_ends;
       int k;
       bit rst_top;
       bit hrst_top;
@@ -745,8 +782,14 @@
         ahb_state = AHB_IDLE;
         for (int b = 0; b < BLOCKS; b++)
           block_cfg[b] = 0;
+        if (status_err || status_cfg_drop)
+          status_reset_cleared++;
+        status_err = 0;
+        status_cfg_drop = 0;
         config_defined = 1;
       end else begin
+        err_cleared = 0;
+        status_read_ends = 0;
         if (ahb_state == AHB_DATA) begin
           err = address_error(dp_write, dp_addr, dp_size);
           if (err) begin
@@ -760,13 +803,28 @@
                 if (hwdata[3:1] < 3'd6) begin
                   block_cfg[dp_addr[5:2]] = hwdata[9:0];
                   cfg_written[dp_addr[5:2]] = 1;
+                end else begin
+                  status_cfg_drop = 1;
+                  drops++;
                 end
+              end else if (dp_addr == 12'h044) begin
+                // write one to clear, on the edge that ends the data phase
+                if (hwdata[0] && status_err)
+                  err_cleared = 1;
+                if (hwdata[0])
+                  status_err = 0;
+                if (hwdata[1])
+                  status_cfg_drop = 0;
+                status_writes++;
               end else if (dp_addr >= 12'h400 && dp_addr < 12'h800) begin
                 coef_pending = 1;
                 coef_block = int'((dp_addr - 12'h400) >> 6);
                 coef_entry = dp_addr[5:2];
                 coef_value = hwdata[26:0];
               end
+            end else if (dp_addr == 12'h044) begin
+              status_read_ends = 1;
+              status_reads++;
             end
           end
         end else if (ahb_state == AHB_ERROR2) begin
@@ -781,6 +839,15 @@
           dp_size = hsize;
           taken = 1;
           transfers++;
+          // err is set on the edge that takes a refused address phase, and a set wins over a
+          // clear on the same edge
+          if (address_error(hwrite, haddr, hsize)) begin
+            if (err_cleared)
+              err_meets++;
+            if (status_read_ends && !status_err)
+              err_read_meets++;
+            status_err = 1;
+          end
         end
       end
 
--- a/tb/mac_tile_tb.sv
+++ b/tb/mac_tile_tb.sv
@@ -31,6 +31,8 @@
   localparam int GEN_CASES = 6;
   localparam int GEN_CANCEL = 7;
   localparam int GEN_ODD_B = 8;
+  localparam int GEN_NAN = 9;
+  localparam int GEN_DIRECTED = 10;
 
   localparam int RING = 8;
   localparam int MAX_CASES = 256;
@@ -60,6 +62,7 @@
   int cfg_random_pct;
   bit stimulus_on;
   bit coef_sweep;
+  bit coef_sweep_use;
   int coef_sweep_index;
 
   logic [95:0] slot_op [RING][2];
@@ -69,6 +72,11 @@
   int case_count;
   int case_next [2];
   int case_mode;
+  int nan_step [2];
+
+  // directed operands and chain input
+  logic [95:0] directed_op [2];
+  logic [63:0] directed_chain;
 
   int impulse_block;
   logic [95:0] impulse_op;
@@ -191,6 +199,36 @@
     return {t, b1, a1, b0, a0};
   endfunction
 
+  // A NaN with one fraction bit set, in each field and at each bit in turn, among finite
+  // fields: each bit alone decides between a NaN and a number or an infinity
+  function automatic logic [95:0] nan_operand(int mode, int step);
+    logic [95:0] op;
+    int fields;
+    int field;
+    int width;
+    int position;
+    fields = (mode == 3) ? 3 : 5;
+    field = step % fields;
+    position = step / fields;
+    op = (mode == 3) ? {fp32_value(), fp32_value(), fp32_value()}
+                     : {fp32_value(), half_value(mode == 5), half_value(mode == 5), half_value(mode == 5),
+                        half_value(mode == 5)};
+    if (mode == 3 || field == 4) begin
+      width = 23;
+      if (mode == 3)
+        op[32*field +: 32] = {1'($urandom), 8'hFF, 23'(1 << (position % width))};
+      else
+        op[95:64] = {1'($urandom), 8'hFF, 23'(1 << (position % width))};
+    end else if (mode == 4) begin
+      width = 10;
+      op[16*field +: 16] = {1'($urandom), 5'h1F, 10'(1 << (position % width))};
+    end else begin
+      width = 7;
+      op[16*field +: 16] = {1'($urandom), 8'hFF, 7'(1 << (position % width))};
+    end
+    return op;
+  endfunction
+
   function automatic logic [95:0] int_operand();
     logic [95:0] op;
     op = random96();
@@ -227,6 +265,11 @@
       GEN_FP16: op = {fp32_value(), half_value(0), half_value(0), half_value(0), half_value(0)};
       GEN_BF16: op = {fp32_value(), half_value(1), half_value(1), half_value(1), half_value(1)};
       GEN_CANCEL: op = cancel_operand(int'(cfg[k][3:1]));
+      GEN_DIRECTED: op = directed_op[k];
+      GEN_NAN: begin
+        op = nan_operand(int'(cfg[k][3:1]), nan_step[k]);
+        nan_step[k]++;
+      end
       GEN_ODD_B: begin
         op = random96();
         op[27] = 1'b1;
@@ -253,7 +296,7 @@
     // both blocks call this once a cycle, so each steps through every index
     if (coef_sweep) begin
       coef_sweep_index++;
-      return {4'b0001, 4'(coef_sweep_index / 2)};
+      return {3'b000, coef_sweep_use, 4'(coef_sweep_index / 2)};
     end
     ctrl = ctrl_fixed;
     if (ctrl_random) begin
@@ -284,6 +327,7 @@
     endcase
   endfunction
 
+  // a failing run ends with $fatal, so that its exit status is not 0
   task automatic fail(string message);
     if (!failed || keep_going > 0)
       $display("BENCH FAIL cycle %0d test %s: %s", cycle, test, message);
@@ -291,7 +335,7 @@
     if (keep_going > 0)
       keep_going--;
     else
-      $finish;
+      $fatal(1, "bench failed");
   endtask
 
   // Clock
@@ -337,6 +381,7 @@
     case (casc_in_kind)
       0: casc_in = 0;
       1: casc_in = {$urandom, $urandom};
+      3: casc_in = directed_chain;
       default: casc_in = {$urandom, fp32_value()};
     endcase
     for (int k = 0; k < 2; k++)
@@ -603,6 +648,24 @@
     tick(2);
     write_coefficient(1, 5, 27'h7FFFFFF);
     tick(20);
+
+    // Carries of every length through both accumulator adders. The chain input is 2^n - 1 and
+    // a product of 1 is added in the lower block, then in the upper one, so the carry runs
+    // from bit 0 to bit n and stops at a zero bit in each block in turn.
+    ctrl_fixed = 0;
+    set_cfg(0, block_cfg(1, 0, 0, 0, 0, 1, 0, 0));
+    set_cfg(1, block_cfg(1, 0, 0, 0, 0, 1, 0, 0));
+    gen_kind[0] = GEN_DIRECTED;
+    gen_kind[1] = GEN_DIRECTED;
+    directed_op[1] = {69'h0, 27'h1} | (96'h1 << 27);
+    casc_in_kind = 3;
+    for (int n = 1; n < 64; n++) begin
+      directed_chain = (64'h1 << n) - 64'h1;
+      for (int lower = 1; lower >= 0; lower--) begin
+        directed_op[0] = {69'h0, 27'(lower)} | (96'h1 << 27);
+        tick(2);
+      end
+    end
     stop_traffic();
     tick(20);
   endtask
@@ -646,10 +709,57 @@
       gen_kind[1] = GEN_CANCEL;
       tick(60);
     end
+
+    // NaN fraction bits one at a time, in every field of each mode
+    special_pct = 0;
+    for (int mode = 3; mode <= 5; mode++) begin
+      set_cfg(0, block_cfg(1, mode, 0, 0, 0, 0, 0, 0));
+      set_cfg(1, block_cfg(1, mode, 0, 0, 0, 0, 0, 0));
+      gen_kind[0] = GEN_NAN;
+      gen_kind[1] = GEN_NAN;
+      nan_step[0] = 0;
+      nan_step[1] = 0;
+      tick((mode == 3) ? 3 * 23 : 5 * 23);
+    end
     stop_traffic();
     tick(30);
   endtask
 
+  // distinct low bits in every entry, and finite values in each floating-point format
+  function automatic logic [26:0] sweep_coefficient(int k, int e);
+    return {1'($urandom), 8'($urandom_range(120, 134)), 2'($urandom), 1'b0, 5'd15, 10'(37 * e + 3 * k + 11)};
+  endfunction
+
+  // Every coef_index from 0 to 15 with and without coef_use, in every mode. An index at or
+  // above COEF_DEPTH selects entry index mod COEF_DEPTH, and every entry differs from the
+  // others, so a wrong entry shows in the results.
+  task automatic coefficient_index_sweep();
+    stop_traffic();
+    for (int k = 0; k < 2; k++)
+      for (int e = 0; e < COEF_DEPTH; e++)
+        write_coefficient(k, e, sweep_coefficient(k, e));
+    stimulus_on = 1;
+    special_pct = 0;
+    coef_sweep = 1;
+    for (int mode = 0; mode <= 5; mode++) begin
+      set_cfg(0, random_cfg(mode) | 10'h181);
+      set_cfg(1, random_cfg(mode) | 10'h181);
+      casc_in_kind = (mode >= 3) ? 2 : 1;
+      for (int with_use = 1; with_use >= 0; with_use--) begin
+        coef_sweep_use = with_use;
+        tick(40);
+      end
+    end
+    coef_sweep = 0;
+    coef_sweep_use = 1;
+    for (int fp = 0; fp < 2; fp++)
+      for (int with_use = 0; with_use < 2; with_use++)
+        for (int index = 0; index < 16; index++)
+          if (model.lo.index_taken[fp][with_use][index] == 0 || model.hi.index_taken[fp][with_use][index] == 0)
+            fail($sformatf("a block took no enabled %s operand with coef_use %0d and coef_index %0d",
+                           fp ? "floating-point" : "integer", with_use, index));
+  endtask
+
   task automatic test_modes();
     load_coefficients();
     casc_in_kind = 2;
@@ -678,6 +788,7 @@
     set_cfg(0, block_cfg(0, 3, 0, 0, 0, 0, 1, 0));
     set_cfg(1, block_cfg(0, 3, 0, 0, 0, 0, 1, 0));
     tick(30);
+    coefficient_index_sweep();
     stop_traffic();
     tick(30);
   endtask
@@ -889,9 +1000,13 @@
     cfg_random_pct = 0;
     stimulus_on = 0;
     coef_sweep = 0;
+    coef_sweep_use = 1;
     coef_sweep_index = 0;
     impulse_block = -1;
     impulse_op = 0;
+    directed_op[0] = 0;
+    directed_op[1] = 0;
+    directed_chain = 0;
     products_checked = 0;
     window_cycles = 0;
     window_open = 0;
@@ -962,8 +1077,9 @@
     endcase
     tick(5);
     $display("FIGURE cycles %0d", cycle);
-    if (!failed)
-      $display("BENCH PASS");
+    if (failed)
+      $fatal(1, "bench failed");
+    $display("BENCH PASS");
     $finish;
   end
 
