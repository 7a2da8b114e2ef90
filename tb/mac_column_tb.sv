// Self-checking testbench of the multiply-accumulate column
`timescale 1ns/1ps

module mac_column_tb;
  import mac_model_pkg::*;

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

  mac_column dut (.*);

  // The bench and the model follow the clock that scan_mode selects
  logic          bench_clk;
  bit            fab_clk_held;

  assign bench_clk = scan_mode ? scan_clk : fab_clk;

  // Operand generators
  localparam int GEN_ZERO = 0;
  localparam int GEN_RANDOM = 1;
  localparam int GEN_INT = 2;
  localparam int GEN_FP32 = 3;
  localparam int GEN_FP16 = 4;
  localparam int GEN_BF16 = 5;
  localparam int GEN_CASES = 6;
  localparam int GEN_DIRECTED = 7;
  localparam int GEN_CANCEL = 8;

  localparam int RING = 64;
  localparam int MAX_CASES = 256;

  typedef struct packed {
    bit hsel;
    logic [11:0] addr;
    logic [1:0] trans;
    bit write;
    logic [2:0] size;
    logic [31:0] data;
  } ahb_item_t;

  real period_ns;
  string test;
  int cycle;
  bit failed;
  int keep_going;
  bit trace;
  mac_column_model model;

  // stimulus settings, changed by the test sequence
  int gen_kind [BLOCKS];
  int stride;
  int coef_use_pct;
  int special_pct;
  int ctrl_random;
  logic [7:0] ctrl_fixed;
  int casc_in_kind;
  int other_wait_pct;
  bit stimulus_on;

  logic [95:0] slot_op [RING][BLOCKS];
  logic [7:0] slot_ctrl [RING][BLOCKS];

  // directed floating-point cases
  logic [31:0] case_words [MAX_CASES * 6];
  int case_count;
  int case_next [BLOCKS];
  int case_mode;

  // directed operands, held while a block's generator is GEN_DIRECTED
  logic [95:0] directed_op [BLOCKS];
  logic [7:0] directed_ctrl [BLOCKS];

  // one-shot operand for the latency measurement
  int impulse_block;
  logic [95:0] impulse_op;
  logic [7:0] impulse_ctrl;

  // AHB master
  ahb_item_t ahb_queue [$];
  logic [31:0] dp_data;
  bit head_driven;

  // figures
  longint products_checked;
  longint fp_checked;
  int window_cycles;
  bit window_open;
  int fp_window_cycles;
  bit fp_window_open;


  // latency measurement
  int measure_start;
  int first_result [BLOCKS];
  bit measuring;

  // Helpers

  function automatic logic [26:0] pattern(int width);
    logic [63:0] value;
    case ($urandom_range(0, 9))
      0: value = 0;
      1: value = 1;
      2: value = '1;
      3: value = 64'd1 << (width - 1);
      4: value = (64'd1 << (width - 1)) - 1;
      5: value = 64'd1 << (width - 2);
      6: value = (64'd1 << (width - 2)) - 1;
      7: value = (64'd3 << (width - 2));
      default: value = {$urandom, $urandom};
    endcase
    return 27'(value & ((64'd1 << width) - 1));
  endfunction

  function automatic logic [95:0] random96();
    return {$urandom, $urandom, $urandom};
  endfunction

  function automatic logic [31:0] fp32_value();
    logic [31:0] specials [10];
    specials = '{32'h0, 32'h80000000, 32'h00000001 | ($urandom & 32'h007FFFFF), 32'h7F800000, 32'hFF800000,
                 32'h7FC00000, 32'h7F800001, 32'h7F7FFFFF, 32'h00800000, 32'h80800000};
    if ($urandom_range(0, 99) < special_pct)
      return specials[$urandom_range(0, 9)];
    return {1'($urandom), 8'($urandom_range(112, 142)), 23'($urandom)};
  endfunction

  function automatic logic [15:0] half_value(bit brain);
    logic [15:0] specials [10];
    if (brain)
      specials = '{16'h0, 16'h8000, 16'h0001, 16'h007F, 16'h7F80, 16'hFF80, 16'h7FC0, 16'h7F81, 16'h7F7F, 16'h0080};
    else
      specials = '{16'h0, 16'h8000, 16'h0001, 16'h03FF, 16'h7C00, 16'hFC00, 16'h7E00, 16'h7C01, 16'h7BFF, 16'h0400};
    if ($urandom_range(0, 99) < special_pct)
      return specials[$urandom_range(0, 9)];
    if (brain)
      return {1'($urandom), 8'($urandom_range(112, 142)), 7'($urandom)};
    return {1'($urandom), 5'($urandom_range(8, 22)), 10'($urandom)};
  endfunction

  // m x 2^x as fp32, for an exact m of at most 24 bits; 0 when out of range
  function automatic logic [31:0] fp32_of(bit sign, longint m, int x);
    int n;
    int e;
    logic [63:0] normal;
    n = bit_length(64'(m));
    e = x + n + 126;
    if (m == 0 || e <= 0 || e >= 255)
      return 32'h0;
    normal = 64'(m) << (24 - n);
    return {sign, 8'(e), normal[22:0]};
  endfunction

  // Terms that cancel, so that the sum is small and lands anywhere in the window
  function automatic logic [95:0] cancel_operand(int mode);
    logic [31:0] a, b, t;
    logic [15:0] a0, b0, a1, b1;
    int s, ea, eb, delta, gap;
    longint m0;
    int x0;
    bit sign0;
    if (mode == 3) begin
      // (1 + 2^-23)(1 + s 2^-23) less its upper 24 bits leaves s
      s = ($urandom_range(0, 3) == 0) ? $urandom_range(1, (1 << 22) - 1) : (1 << $urandom_range(0, 21));
      ea = $urandom_range(110, 144);
      eb = $urandom_range(110, 144);
      a = {1'($urandom), 8'(ea), 23'd1};
      b = {1'($urandom), 8'(eb), 23'(s)};
      delta = $urandom_range(0, 4) - 2;
      t = fp32_of(!(a[31] ^ b[31]), (longint'(1) << 23) + s + 1 + delta, 23 + (ea - 150) + (eb - 150));
      return {t, b, a};
    end
    a0 = half_value(mode == 5);
    b0 = half_value(mode == 5);
    if ($urandom_range(0, 1)) begin
      // the products cancel exactly and t is anywhere below or above them
      a1 = a0 ^ 16'h8000;
      b1 = b0;
      t = {1'($urandom), 8'($urandom_range(1, 254)), 23'($urandom)};
      if ($urandom_range(0, 1))
        t[22:0] = 0;
      return {t, b1, a1, b0, a0};
    end
    // t cancels the first product exactly, the second lies far below it
    if (mode == 5) begin
      m0 = longint'({1'b1, a0[6:0]}) * longint'({1'b1, b0[6:0]});
      x0 = (int'(a0[14:7]) - 134) + (int'(b0[14:7]) - 134);
      gap = $urandom_range(20, 120);
      a1 = {1'($urandom), 8'(int'(a0[14:7]) - gap / 2), 7'($urandom)};
      b1 = {1'($urandom), 8'(int'(b0[14:7]) - (gap - gap / 2)), 7'($urandom)};
      if (a0[14:7] <= gap / 2 || b0[14:7] <= gap - gap / 2)
        a1 = 16'h0080 | 16'($urandom_range(0, 127));
    end else begin
      m0 = longint'({1'b1, a0[9:0]}) * longint'({1'b1, b0[9:0]});
      x0 = (int'(a0[14:10]) - 25) + (int'(b0[14:10]) - 25);
      a1 = {1'($urandom), 5'($urandom_range(1, 6)), 10'($urandom)};
      b1 = {1'($urandom), 5'($urandom_range(1, 6)), 10'($urandom)};
    end
    sign0 = a0[15] ^ b0[15];
    if (a0[14:0] == 0 || b0[14:0] == 0)
      m0 = 0;
    t = fp32_of(!sign0, m0, x0);
    if ($urandom_range(0, 1))
      return {t, b0, a0, b1, a1};
    return {t, b1, a1, b0, a0};
  endfunction

  function automatic logic [95:0] int_operand();
    logic [95:0] op;
    op = random96();
    if ($urandom_range(0, 9) < 7) begin
      op[26:0] = pattern(27);
      op[53:27] = pattern(27);
      op[80:54] = pattern(27);
      if ($urandom_range(0, 1)) begin
        op[25:0] = 26'(pattern(26));
        op[79:54] = 26'(pattern(26));
      end
    end
    if ($urandom_range(0, 9) < 4) begin
      op[17:0] = 18'(pattern(18));
      op[36:18] = 19'(pattern(19));
      op[54:37] = 18'(pattern(18));
      op[73:55] = 19'(pattern(19));
    end
    if ($urandom_range(0, 9) < 4) begin
      for (int i = 0; i < 8; i++)
        op[9*i +: 9] = 9'(pattern(9));
    end
    return op;
  endfunction

  function automatic logic [95:0] generate_op(int k);
    logic [95:0] op;
    int n;
    case (gen_kind[k])
      GEN_ZERO: op = 0;
      GEN_RANDOM: op = random96();
      GEN_INT: op = int_operand();
      GEN_FP32: op = {fp32_value(), fp32_value(), fp32_value()};
      GEN_FP16: op = {fp32_value(), half_value(0), half_value(0), half_value(0), half_value(0)};
      GEN_BF16: op = {fp32_value(), half_value(1), half_value(1), half_value(1), half_value(1)};
      GEN_DIRECTED: op = directed_op[k];
      GEN_CANCEL: op = cancel_operand(case_mode);
      GEN_CASES: begin
        op = 0;
        n = case_next[k];
        while (n < case_count && case_words[6*n] != 32'(case_mode))
          n = n + BLOCKS;
        if (n < case_count) begin
          op = {case_words[6*n + 1], case_words[6*n + 2], case_words[6*n + 3]};
          case_next[k] = n + BLOCKS;
        end else begin
          case_next[k] = n;
        end
      end
      default: op = 0;
    endcase
    return op;
  endfunction

  function automatic logic [7:0] generate_ctrl(int k);
    logic [7:0] ctrl;
    if (gen_kind[k] == GEN_DIRECTED)
      return directed_ctrl[k];
    ctrl = ctrl_fixed;
    if (ctrl_random) begin
      ctrl = 8'($urandom);
      ctrl[4] = ($urandom_range(0, 99) < coef_use_pct);
    end
    return ctrl;
  endfunction

  function automatic logic [63:0] generate_casc_in();
    case (casc_in_kind)
      0: return 64'h0;
      1: return {$urandom, $urandom};
      default: return {$urandom, fp32_value()};
    endcase
  endfunction

  // +keep_going lists the first mismatches of the run before it ends
  task automatic fail(string message);
    if (!failed || keep_going > 0)
      $display("BENCH FAIL cycle %0d test %s: %s", cycle, test, message);
    failed = 1;
    if (keep_going > 0)
      keep_going--;
    else
      $finish;
  endtask

  // Clock

  initial begin
    fab_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    // a held clock falls at its usual time and stays low
    forever #(period_ns / 2.0) fab_clk = fab_clk_held ? 1'b0 : ~fab_clk;
  end

  // The scan clock runs and scan_in moves, while scan_mode and scan_en stay 0 as in
  // functional use; the clock mux must keep fab_clk and the chains must stay idle.
  // Only the capture run sets scan_mode.
  initial begin
    scan_clk = 0;
    #(3.3);
    forever #(5.0) scan_clk = ~scan_clk;
  end

  // Timing inside a cycle: the test sequence acts at 1/8 of the period after the rising
  // edge, the drivers at 1/4, the checker at 3/4.
  task automatic tick(int n = 1);
    repeat (n) @(posedge bench_clk);
    #(period_ns / 8.0);
  endtask

  // Model step on every rising edge; scan mode holds both resets inactive
  always @(posedge bench_clk) begin
    model.step(rst_n, ahb_hresetn, op_data, op_ctrl, casc_in, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite,
               ahb_hsize, ahb_hwdata, ahb_hready, scan_mode);
    cycle = cycle + 1;
    if (trace && model.coef_pending)
      $display("cycle %0d: coefficient write to block %0d entry %0d = %h ends", cycle, model.coef_block,
               model.coef_entry, model.coef_value);
    if (trace && model.taken)
      $display("cycle %0d: address phase %h write %0d size %0d", cycle, ahb_haddr, ahb_hwrite, ahb_hsize);
  end

  // Operand and AHB drivers
  always @(posedge bench_clk) begin
    int index;
    bit takeable;
    ahb_item_t item;
    #(period_ns / 4.0);

    // operands with the fabric's stagger
    for (int k = 0; k < BLOCKS; k++) begin
      slot_op[cycle % RING][k] = stimulus_on ? generate_op(k) : 96'h0;
      slot_ctrl[cycle % RING][k] = stimulus_on ? generate_ctrl(k) : ctrl_fixed;
    end
    for (int k = 0; k < BLOCKS; k++) begin
      index = cycle - k * stride;
      if (index < 0) begin
        op_data[96*k +: 96] = 0;
        op_ctrl[8*k +: 8] = 0;
      end else begin
        op_data[96*k +: 96] = slot_op[index % RING][k];
        op_ctrl[8*k +: 8] = slot_ctrl[index % RING][k];
      end
    end
    if (impulse_block >= 0) begin
      op_data[96*impulse_block +: 96] = impulse_op;
      op_ctrl[8*impulse_block +: 8] = impulse_ctrl;
      impulse_block = -1;
    end
    casc_in = generate_casc_in();
    scan_in = 16'($urandom);

    // AHB: retire the address phase of the last cycle
    if (head_driven && ahb_queue.size() > 0) begin
      item = ahb_queue[0];
      takeable = item.hsel && item.trans[1];
      if (!takeable)
        void'(ahb_queue.pop_front());
      else if (model.taken) begin
        dp_data = item.data;
        void'(ahb_queue.pop_front());
      end
    end

    // data phase and next address phase
    ahb_hwdata = model.in_data_phase() ? dp_data : $urandom;
    if (ahb_queue.size() > 0) begin
      item = ahb_queue[0];
      ahb_hsel = item.hsel;
      ahb_haddr = item.addr;
      ahb_htrans = item.trans;
      ahb_hwrite = item.write;
      ahb_hsize = item.size;
      head_driven = 1;
    end else begin
      head_driven = 0;
      ahb_hsel = $urandom_range(0, 1);
      ahb_haddr = 12'($urandom);
      ahb_htrans = 2'($urandom_range(0, 1));
      ahb_hwrite = $urandom_range(0, 1);
      ahb_hsize = 3'($urandom);
    end
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
    if (model.in_data_phase())
      ahb_hready = model.expected_hreadyout();
    else
      ahb_hready = ($urandom_range(0, 99) >= other_wait_pct);
  end

  // Checker
  always @(posedge bench_clk) begin
    logic [73:0] got;
    logic [73:0] expected;
    int products;
    int fps;
    #(period_ns * 0.75);
    if (model_errors != 0)
      fail("reference model reported an inconsistency");
    if (trace)
      $display("cycle %0d: hsel %b htrans %b hready %b hwdata %h | hreadyout %b hresp %b hrdata %h | model state %0d",
               cycle, ahb_hsel, ahb_htrans, ahb_hready, ahb_hwdata, ahb_hreadyout, ahb_hresp, ahb_hrdata, model.ahb_state);
    if (model.config_defined) begin
      if (ahb_hreadyout !== model.expected_hreadyout())
        fail($sformatf("ahb_hreadyout expected %0d got %b (data phase addr %h)", model.expected_hreadyout(),
                       ahb_hreadyout, model.dp_addr));
      if (ahb_hresp !== model.expected_hresp())
        fail($sformatf("ahb_hresp expected %0d got %b (data phase addr %h write %0d)", model.expected_hresp(),
                       ahb_hresp, model.dp_addr, model.dp_write));
      if (model.read_data_phase() && ahb_hrdata !== model.read_value(model.dp_addr))
        fail($sformatf("ahb_hrdata at %h expected %h got %h", model.dp_addr, model.read_value(model.dp_addr), ahb_hrdata));
    end
    if (model.config_defined && model.datapath_defined) begin
      products = 0;
      fps = 0;
      for (int k = 0; k < BLOCKS; k++) begin
        got = res_data[74*k +: 74];
        expected = model.res_port[74*k +: 74];
        if (got !== expected && !(model.res_lenient && got === model.res_alternative[74*k +: 74])) begin
          $display("  integer slot: %s", model.blocks[k].describe(INT_RES + 1));
          $display("  float slot:   %s", model.blocks[k].describe(FP_RES + 1));
          fail($sformatf("res_data block %0d expected %h got %h", k, expected, got));
        end
        if (model.res_kinds[k] == KIND_M9)
          products += 4;
        if (model.res_kinds[k] == KIND_FP)
          fps += 1;
      end
      if (casc_out !== model.casc_out()) begin
        $display("  integer slot: %s", model.blocks[BLOCKS-1].describe(INT_ACC));
        $display("  float slot:   %s", model.blocks[BLOCKS-1].describe(FP_ACC));
        fail($sformatf("casc_out expected %h got %h", model.casc_out(), casc_out));
      end
      if (window_open) begin
        products_checked += products;
        window_cycles++;
      end
      if (fp_window_open) begin
        fp_checked += fps;
        fp_window_cycles++;
      end
      if (measuring) begin
        for (int k = 0; k < BLOCKS; k++)
          if (first_result[k] < 0 && res_data[74*k +: 74] != 0)
            first_result[k] = cycle - measure_start;
      end
    end
  end

  // Watchdog
  initial begin
    #1;
    #(period_ns * 20000.0);
    fail("watchdog: the run did not finish");
  end

  // Sequence helpers

  task automatic ahb_push(bit hsel, logic [11:0] addr, logic [1:0] trans, bit write, logic [2:0] size,
                          logic [31:0] data);
    ahb_item_t item;
    item.hsel = hsel;
    item.addr = addr;
    item.trans = trans;
    item.write = write;
    item.size = size;
    item.data = data;
    ahb_queue.push_back(item);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_push(1, addr, 2'b10, 1, 3'b010, data);
  endtask

  task automatic ahb_read(logic [11:0] addr);
    ahb_push(1, addr, 2'b10, 0, 3'b010, 0);
  endtask

  task automatic ahb_wait();
    while (ahb_queue.size() != 0 || model.in_data_phase())
      tick();
  endtask

  function automatic logic [9:0] block_cfg(bit en, int mode, bit sign_a, bit sign_b, bit preadd_en, bit casc_en,
                                           bit acc_en, bit res_sel);
    return {res_sel, acc_en, casc_en, preadd_en, sign_b, sign_a, 3'(mode), en};
  endfunction

  function automatic int gen_for_mode(int mode);
    case (mode)
      0, 1, 2: return GEN_INT;
      3: return GEN_FP32;
      4: return GEN_FP16;
      default: return GEN_BF16;
    endcase
  endfunction

  // write every block's configuration and set the generators to match
  task automatic configure_all(int mode, bit casc, bit random_fields);
    logic [9:0] cfg;
    for (int k = 0; k < BLOCKS; k++) begin
      cfg = block_cfg(1, mode, $urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 1), casc,
                      $urandom_range(0, 1), $urandom_range(0, 1));
      if (!random_fields)
        cfg = block_cfg(1, mode, 1, 1, 0, casc, 0, 0);
      ahb_write(12'(4 * k), 32'(cfg) | ($urandom & 32'hFFFFFC00));
      gen_kind[k] = gen_for_mode(mode);
    end
    stride = (mode >= 3) ? 3 : 1;
  endtask

  task automatic load_coefficients();
    for (int k = 0; k < BLOCKS; k++)
      for (int e = 0; e < COEF_DEPTH; e++)
        ahb_write(12'h400 + 12'(64 * k + 4 * e), {5'($urandom), pattern(27)});
  endtask

  task automatic random_coefficient_writes(int count);
    for (int i = 0; i < count; i++)
      ahb_write(12'h400 + 12'(64 * $urandom_range(0, 15) + 4 * $urandom_range(0, COEF_DEPTH - 1)),
                {5'($urandom), pattern(27)});
  endtask

  task automatic start_traffic();
    stimulus_on = 1;
    ctrl_random = 1;
  endtask

  task automatic stop_traffic();
    stimulus_on = 0;
    ctrl_random = 0;
    ctrl_fixed = 0;
    casc_in_kind = 0;
    for (int k = 0; k < BLOCKS; k++)
      gen_kind[k] = GEN_ZERO;
  endtask

  task automatic reset_both();
    rst_n = 0;
    ahb_hresetn = 0;
    tick(4);
    rst_n = 1;
    ahb_hresetn = 1;
    tick(2);
  endtask

  // Push one transfer so that its wake condition reaches tile t on the n-th edge after the
  // tile's last one. The write ends one edge after its address phase, and its strobe acts
  // on the edge after that.
  task automatic write_at_gate_age(int t, int n, logic [11:0] addr, logic [31:0] data);
    ahb_wait();
    tick();
    while (model.gate_since[t] < n - 3)
      tick();
    if (model.gate_since[t] != n - 3)
      fail($sformatf("tile %0d already %0d edges past its last wake, %0d wanted", t, model.gate_since[t], n));
    ahb_write(addr, data);
    ahb_wait();
  endtask

  task automatic expect_gate(int t, bit open, string where);
    if (model.gate_open[t] !== open)
      fail($sformatf("%s: tile %0d gate expected %s", where, t, open ? "open" : "closed"));
  endtask

  // Tests

  task automatic test_virus();
    for (int k = 0; k < BLOCKS; k++) begin
      ahb_write(12'(4 * k), 32'(block_cfg(1, 2, k[0], k[1], 0, 1, 1, 1)));
      gen_kind[k] = GEN_RANDOM;
    end
    ahb_wait();
    stride = 1;
    coef_use_pct = 0;
    casc_in_kind = 1;
    start_traffic();
    tick(8 + BLOCKS + 2);
    window_open = 1;
    tick(2000);
    window_open = 0;
    stop_traffic();
    tick(30);
    if (window_cycles == 0)
      fail("no cycle with 64 products");
    $display("FIGURE products_9x9_per_cycle %0d", products_checked / window_cycles);
    if (products_checked / window_cycles != 64)
      fail("fewer than 64 products a cycle");
  endtask

  task automatic test_fp32();
    load_coefficients();
    configure_all(3, 1, 0);
    ahb_wait();
    special_pct = 3;
    coef_use_pct = 10;
    casc_in_kind = 2;
    start_traffic();
    tick(10 + 3 * BLOCKS + 2);
    fp_window_open = 1;
    tick(600);
    // second half: t from the c field
    for (int k = 0; k < BLOCKS; k++)
      ahb_write(12'(4 * k), 32'(block_cfg(1, 3, 0, 0, 0, 0, 0, 0)));
    tick(400);
    fp_window_open = 0;
    // every operand takes a coefficient
    coef_use_pct = 100;
    tick(60);
    stop_traffic();
    tick(80);
    if (fp_window_cycles == 0)
      fail("no cycle with 16 fp32 results");
    $display("FIGURE fp32_madd_per_cycle %0d", fp_checked / fp_window_cycles);
    if (fp_checked / fp_window_cycles != 16)
      fail("fewer than 16 fp32 results a cycle");
  endtask

  // integer modes with extreme operands, coefficients every cycle and configuration changes
  // M27 at the pre-adder and multiplier limits, with the products worked out by hand
  task automatic directed_m27();
    logic [2:0] signs [8];
    logic [26:0] a [8];
    logic [26:0] b [8];
    logic [26:0] d [8];
    logic [63:0] product [8];
    mac_block_model scratch;
    slot_t slot;
    // {sign_a, sign_b, preadd_en}, preadd_sub is bit 6 of the control
    signs = '{3'b111, 3'b001, 3'b111, 3'b001, 3'b110, 3'b010, 3'b101, 3'b001};
    a = '{27'h6000000, 27'h3FFFFFF, 27'h2000000, 27'h0000000, 27'h4000000, 27'h7FFFFFF, 27'h4000001, 27'h4000000};
    d = '{27'h2000000, 27'h3FFFFFF, 27'h1FFFFFF, 27'h3FFFFFF, 27'h0000000, 27'h0000000, 27'h7FFFFFF, 27'h0000000};
    b = '{27'h4000000, 27'h7FFFFFF, 27'h3FFFFFF, 27'h7FFFFFF, 27'h4000000, 27'h4000000, 27'h7FFFFFF, 27'h0000005};
    // -2^26 x -2^26, (2^27-2)(2^27-1), -(2^26-1)^2, -(2^26-1)(2^27-1), -2^26 x -2^26,
    // (2^27-1) x -2^26, and two cases where only the ignored bit 26 of A or D is set
    product = '{64'h0010000000000000, 64'h003fffffe8000002, 64'hfff0000007ffffff, 64'hffe000000bffffff,
                64'h0010000000000000, 64'hffe0000004000000, 64'h0, 64'h0};
    scratch = new();
    for (int i = 0; i < 8; i++) begin
      slot = '0;
      slot.cfg = block_cfg(1, 0, signs[i][2], signs[i][1], signs[i][0], 0, 0, 0);
      slot.ctrl = (i == 2 || i == 3) ? 8'h40 : 8'h00;
      slot.operand = {15'h0, d[i], b[i], a[i]};
      scratch.products_of(slot);
      if (slot.product_sum !== product[i])
        fail($sformatf("model gives %h for directed M27 case %0d, worked out %h", slot.product_sum, i, product[i]));
      for (int j = 0; j < 2; j++) begin
        ahb_write(12'(4 * (2 * i + j)), 32'(slot.cfg));
        directed_op[2 * i + j] = slot.operand;
        directed_ctrl[2 * i + j] = slot.ctrl | 8'(j << 7);
        gen_kind[2 * i + j] = GEN_DIRECTED;
      end
    end
    ahb_wait();
    stimulus_on = 1;
    tick(12);
    stimulus_on = 0;
    tick(12);
  endtask

  task automatic test_integer(int mode_a, int mode_b);
    int mode;
    if (mode_a == 0)
      directed_m27();
    load_coefficients();
    ahb_wait();
    coef_use_pct = 50;
    casc_in_kind = 1;
    for (int phase = 0; phase < 8; phase++) begin
      mode = (phase % 2) ? mode_b : mode_a;
      configure_all(mode, phase != 3, 1);
      if (phase == 0)
        start_traffic();
      random_coefficient_writes(40);
      tick(60);
    end
    // every cycle uses a coefficient
    coef_use_pct = 100;
    random_coefficient_writes(60);
    tick(80);
    coefficient_meets_read(mode_a);
    stop_traffic();
    tick(40);
  endtask

  // A coefficient write whose data phase ends on edge W, with operands of the same entry
  // sampled on W-1, W and W+1: the first uses the old value, the others the new one.
  task automatic coefficient_meets_read(int mode);
    int k;
    logic [7:0] ctrl;
    ahb_wait();
    k = 5;
    ctrl = 8'h13;
    stimulus_on = 1;
    ctrl_random = 0;
    ctrl_fixed = ctrl;
    ahb_write(12'h400 + 12'(64 * k + 4 * 3), 27'h5A5A5A5);
    tick(1);
    ahb_write(12'h400 + 12'(64 * k + 4 * 3), 27'h2BCDEF1);
    tick(4);
    ahb_write(12'h400 + 12'(64 * k + 4 * 3), 27'h7FFFFFF);
    ahb_write(12'h400 + 12'(64 * k + 4 * 3), 27'h4000000);
    ahb_write(12'h400 + 12'(64 * k + 4 * 3), 27'h0000001);
    tick(20);
    ctrl_random = 1;
  endtask

  task automatic test_fp16();
    ahb_wait();
    // directed cases, one mode at a time, t from c
    for (int mode = 3; mode <= 5; mode++) begin
      for (int k = 0; k < BLOCKS; k++) begin
        ahb_write(12'(4 * k), 32'(block_cfg(1, mode, 0, 0, 0, 0, 0, 0)));
        gen_kind[k] = GEN_CASES;
        case_next[k] = k;
      end
      case_mode = mode;
      stride = 3;
      ahb_wait();
      stimulus_on = 1;
      ctrl_random = 0;
      ctrl_fixed = 0;
      tick(case_count / BLOCKS + 20);
      stimulus_on = 0;
      tick(20);
    end
    // random fp16 and bf16 with specials, coefficients and the chain
    load_coefficients();
    special_pct = 8;
    coef_use_pct = 30;
    casc_in_kind = 2;
    for (int phase = 0; phase < 6; phase++) begin
      for (int k = 0; k < BLOCKS; k++) begin
        ahb_write(12'(4 * k), 32'(block_cfg(1, (phase + k) % 2 ? 4 : 5, 0, 0, 0, phase != 2, 0, 0)));
        gen_kind[k] = ((phase + k) % 2) ? GEN_FP16 : GEN_BF16;
      end
      stride = 3;
      if (phase == 0)
        start_traffic();
      random_coefficient_writes(30);
      tick(60);
    end
    coef_use_pct = 100;
    tick(60);
    coefficient_meets_read(4);

    // sums that cancel down to a few bits, and products far apart, t from c
    ahb_wait();
    coef_use_pct = 0;
    ctrl_random = 0;
    ctrl_fixed = 0;
    for (int mode = 3; mode <= 5; mode++) begin
      for (int k = 0; k < BLOCKS; k++) begin
        ahb_write(12'(4 * k), 32'(block_cfg(1, mode, 0, 0, 0, 0, 0, 0)));
        gen_kind[k] = GEN_CANCEL;
      end
      case_mode = mode;
      tick(120);
    end
    stop_traffic();
    tick(60);
  endtask

  // mode changes both ways with the chain on, including one-cycle episodes
  task automatic test_modes();
    int mode;
    load_coefficients();
    ahb_wait();
    coef_use_pct = 20;
    special_pct = 2;
    casc_in_kind = 1;
    configure_all(2, 1, 1);
    start_traffic();
    tick(40);
    for (int phase = 0; phase < 12; phase++) begin
      mode = (phase % 2) ? $urandom_range(3, 5) : $urandom_range(0, 2);
      configure_all(mode, 1, 1);
      casc_in_kind = (mode >= 3) ? 2 : 1;
      tick(50);
    end
    // one block toggling class on consecutive edges
    for (int i = 0; i < 40; i++) begin
      mode = $urandom_range(0, 5);
      ahb_write(12'(4 * 6), 32'(block_cfg($urandom_range(0, 3) != 0, mode, 1, 0, 0, 1, 1, 0)));
      ahb_write(12'(4 * 7), 32'(block_cfg(1, $urandom_range(0, 5), 0, 1, 1, 1, 1, 1)));
      gen_kind[6] = gen_for_mode(mode);
    end
    ahb_wait();
    tick(20);
    // fp to int and back with accumulation on
    for (int i = 0; i < 10; i++) begin
      configure_all($urandom_range(3, 5), 1, 1);
      tick($urandom_range(1, 12));
      configure_all($urandom_range(0, 2), 1, 1);
      tick($urandom_range(1, 12));
    end

    // chains whose blocks run in different classes, enabled or passing the chain
    casc_in_kind = 1;
    for (int phase = 0; phase < 8; phase++) begin
      for (int k = 0; k < BLOCKS; k++) begin
        mode = $urandom_range(0, 5);
        ahb_write(12'(4 * k), 32'(block_cfg($urandom_range(0, 3) != 0, mode, $urandom_range(0, 1),
                                            $urandom_range(0, 1), $urandom_range(0, 1), 1,
                                            $urandom_range(0, 1), $urandom_range(0, 1))));
        gen_kind[k] = gen_for_mode(mode);
      end
      stride = $urandom_range(0, 1) ? 3 : 1;
      tick(40);
    end
    for (int reader = 0; reader < 2; reader++)
      for (int source = 0; source < 2; source++)
        for (int en = 0; en < 2; en++) begin
          int reads;
          reads = 0;
          for (int k = 1; k < BLOCKS; k++)
            reads += model.blocks[k].chain_reads[reader][source][en];
          if (reads == 0)
            fail($sformatf("no chain read by an %s %s block from a %s block", en ? "enabled" : "disabled",
                           reader ? "floating-point" : "integer", source ? "floating-point" : "integer"));
        end
    stop_traffic();
    tick(80);
  endtask

  // each reset alone in mid-traffic, with tile 3 gated, and an access right after
  task automatic test_resets();
    load_coefficients();
    ahb_wait();
    casc_in_kind = 1;
    coef_use_pct = 30;
    configure_all(0, 1, 1);
    // tile 3 (blocks 6 and 7) disabled and no chain through it
    ahb_write(12'(4 * 6), 32'(block_cfg(0, 0, 1, 1, 0, 0, 1, 0)));
    ahb_write(12'(4 * 7), 32'(block_cfg(0, 2, 1, 1, 0, 0, 1, 0)));
    ahb_write(12'(4 * 8), 32'(block_cfg(1, 0, 1, 1, 1, 0, 1, 0)));
    start_traffic();
    tick(60);

    // rst_n alone during integer traffic, shortest pulse; the slave keeps working
    rst_n = 0;
    ahb_read(12'h044);
    ahb_write(12'(4 * 5), 32'(block_cfg(1, 2, 1, 0, 0, 1, 0, 1)));
    ahb_read(12'(4 * 5));
    tick(3);
    rst_n = 1;
    ahb_write(12'(4 * 9), 32'(block_cfg(1, 1, 0, 1, 0, 1, 1, 1)));
    ahb_read(12'(4 * 9));
    tick(40);

    // rst_n during floating-point traffic, longer pulse
    configure_all(3, 1, 1);
    ahb_write(12'(4 * 6), 32'(block_cfg(0, 3, 0, 0, 0, 0, 0, 0)));
    ahb_write(12'(4 * 7), 32'(block_cfg(0, 4, 0, 0, 0, 0, 0, 0)));
    ahb_write(12'(4 * 8), 32'(block_cfg(1, 5, 0, 0, 0, 0, 0, 0)));
    casc_in_kind = 2;
    tick(60);
    rst_n = 0;
    tick(6);
    rst_n = 1;
    // Block 6 is enabled in M9 by a write that ends on the first edge after the reset ends.
    // Its last operands before the reset were of the floating-point class, but the reset
    // cleared that history even though tile 3 was gated, so nothing is discarded.
    ahb_write(12'(4 * 6), 32'(block_cfg(1, 2, 1, 0, 0, 0, 1, 1)));
    gen_kind[6] = GEN_INT;
    tick(30);
    ahb_write(12'(4 * 6), 32'(block_cfg(0, 3, 0, 0, 0, 0, 0, 0)));
    gen_kind[6] = GEN_FP32;
    tick(30);

    // A transfer refused on the edge that first samples ahb_hresetn low gets no ERROR
    // response, and one refused on the edge before gets both cycles of its ERROR response.
    ahb_wait();
    tick(3);
    ahb_push(1, 12'h044, 2'b10, 0, 3'b010, 0);
    ahb_hresetn = 0;
    tick(3);
    ahb_hresetn = 1;
    tick(3);
    ahb_push(1, 12'h040, 2'b10, 1, 3'b010, 32'h1);
    tick(1);
    ahb_hresetn = 0;
    tick(3);
    ahb_hresetn = 1;
    tick(2);

    // ahb_hresetn alone during floating-point traffic: every block becomes a disabled M27
    // block, the drain rule discards, and tile 3's bank is cleared with its gate closed
    ahb_wait();
    tick(3);
    ahb_hresetn = 0;
    tick(1);
    ahb_push(1, 12'h000, 2'b10, 1, 3'b010, 32'h3FF);
    ahb_push(1, 12'h044, 2'b10, 0, 3'b010, 0);
    tick(2);
    ahb_hresetn = 1;
    // first address phase on the edge after the reset ends
    ahb_write(12'(4 * 6), 32'(block_cfg(1, 0, 1, 1, 0, 0, 0, 0)));
    ahb_read(12'(4 * 6));
    ahb_wait();
    gen_kind[6] = GEN_INT;
    coef_use_pct = 100;
    tick(30);
    // the same with a longer configuration reset during integer traffic
    configure_all(1, 1, 1);
    coef_use_pct = 40;
    tick(30);
    ahb_wait();
    ahb_hresetn = 0;
    tick(5);
    ahb_hresetn = 1;
    ahb_read(12'h040);
    configure_all(2, 1, 1);
    tick(40);
    stop_traffic();
    tick(40);
    if (model.gate_reset_closed == 0)
      fail("no reset met a closed tile gate");
  endtask

  // chains through disabled blocks, draining, and changes behind a closed gate
  task automatic test_gates();
    // integer chain from blocks 0 to 3 through disabled blocks 4 to 15 to casc_out
    for (int k = 0; k < BLOCKS; k++) begin
      ahb_write(12'(4 * k), 32'(block_cfg(k < 4, 0, 1, 1, 0, 1, 1, 0)));
      gen_kind[k] = (k < 4) ? GEN_INT : GEN_RANDOM;
    end
    ahb_wait();
    tick(20);
    stride = 1;
    casc_in_kind = 1;
    coef_use_pct = 0;
    start_traffic();
    tick(60);
    stop_traffic();
    tick(30);

    // the same with floating-point timing
    for (int k = 0; k < BLOCKS; k++) begin
      ahb_write(12'(4 * k), 32'(block_cfg(k < 4, 3, 0, 0, 0, 1, 0, 0)));
      gen_kind[k] = (k < 4) ? GEN_FP32 : GEN_RANDOM;
    end
    ahb_wait();
    tick(20);
    stride = 3;
    casc_in_kind = 2;
    start_traffic();
    tick(80);
    stop_traffic();
    tick(60);

    // blocks disabled with operands in flight; tiles 4 and 5 close their gates
    for (int k = 0; k < BLOCKS; k++) begin
      ahb_write(12'(4 * k), 32'(block_cfg(1, (k < 10) ? 3 : 2, 0, 1, 0, 0, 1, 1)));
      gen_kind[k] = (k < 10) ? GEN_FP32 : GEN_INT;
    end
    ahb_wait();
    start_traffic();
    tick(30);
    ahb_write(12'(4 * 8), 32'(block_cfg(0, 3, 0, 1, 0, 0, 1, 1)));
    ahb_write(12'(4 * 9), 32'(block_cfg(0, 3, 0, 1, 0, 0, 1, 1)));
    ahb_write(12'(4 * 10), 32'(block_cfg(0, 2, 0, 1, 0, 0, 1, 1)));
    ahb_write(12'(4 * 11), 32'(block_cfg(0, 2, 0, 1, 0, 0, 1, 1)));
    tick(60);

    // a mode change behind the closed gate of tile 4: fp to int while disabled, then enabled
    ahb_write(12'(4 * 8), 32'(block_cfg(0, 2, 0, 1, 0, 0, 1, 1)));
    tick(30);
    ahb_write(12'(4 * 8), 32'(block_cfg(1, 2, 0, 1, 0, 0, 1, 1)));
    gen_kind[8] = GEN_INT;
    tick(30);

    // coefficient writes to the gated tile 5, then used
    for (int e = 0; e < COEF_DEPTH; e++)
      ahb_write(12'h400 + 12'(64 * 10 + 4 * e), 27'h1111111 * (e + 1));
    tick(20);
    coef_use_pct = 100;
    ahb_write(12'(4 * 10), 32'(block_cfg(1, 2, 1, 1, 0, 0, 0, 1)));
    tick(40);

    // Wakes on the last edges of the hold-open time and the first ones after it. Tile 4
    // is enabled by a write, runs, and is disabled again; each new wake is timed from the
    // write that disabled it.
    coef_use_pct = 30;
    for (int k = 0; k < BLOCKS; k++) begin
      ahb_write(12'(4 * k), 32'(block_cfg(k < 8 || k > 11, 2, 1, 1, 0, 0, 1, 1)));
      gen_kind[k] = GEN_INT;
    end
    ahb_wait();
    tick(30);
    expect_gate(4, 0, "tiles 4 and 5 idle");
    expect_gate(5, 0, "tiles 4 and 5 idle");
    for (int n = 10; n <= 14; n++) begin
      int mode;
      mode = (n % 2) ? 3 : 2;
      ahb_write(12'(4 * 8), 32'(block_cfg(0, 2, 1, 1, 0, 0, 1, 1)));
      write_at_gate_age(4, n, 12'(4 * 8), 32'(block_cfg(1, mode, 1, 0, 0, 0, 1, n % 3 == 0)));
      gen_kind[8] = gen_for_mode(mode);
      tick(20);
      ahb_write(12'(4 * 8), 32'(block_cfg(0, mode, 1, 0, 0, 0, 1, 0)));
      // a mode change alone behind the gate, then the block enabled in that mode
      write_at_gate_age(4, n + 1, 12'(4 * 9), 32'(block_cfg(0, 5 - mode, 0, 1, 0, 0, 1, 0)));
      write_at_gate_age(4, 13, 12'(4 * 9), 32'(block_cfg(1, 5 - mode, 0, 1, 0, 0, 1, 0)));
      gen_kind[9] = gen_for_mode(5 - mode);
      tick(20);
      ahb_write(12'(4 * 9), 32'(block_cfg(0, 2, 0, 1, 0, 0, 1, 0)));
      // a coefficient entry written into tile 5 around its hold-open end
      ahb_write(12'(4 * 11), 32'(block_cfg(0, 2, 1, 1, 0, 0, 1, 1)));
      write_at_gate_age(5, n, 12'h400 + 12'(64 * 10 + 4 * (n - 8)), {5'($urandom), pattern(27)});
    end
    expect_gate(5, 0, "tile 5 idle after its coefficient writes");
    coef_use_pct = 100;
    ahb_write(12'(4 * 10), 32'(block_cfg(1, 2, 1, 1, 0, 0, 0, 1)));
    ahb_write(12'(4 * 11), 32'(block_cfg(1, 0, 1, 1, 0, 0, 0, 0)));
    tick(60);
    for (int n = 11; n <= 13; n++)
      if (model.gate_wake_after[n] == 0)
        fail($sformatf("no wake on the %0d-th edge after the last one", n));
    if (model.gate_wake_cfg == 0 || model.gate_wake_coef == 0)
      fail("no closed gate woken by a configuration or a coefficient write");
    stop_traffic();
    tick(60);
  endtask

  // Chains through disabled blocks that keep their tiles clocked with casc_en, and blocks
  // above them enabled later: every value is exact from the first operand, and casc_out is
  // checked on every cycle.
  task automatic test_chain_wake();
    // blocks 0 to 3 enabled, 4 to 15 pass the chain while disabled
    for (int k = 0; k < BLOCKS; k++) begin
      ahb_write(12'(4 * k), 32'(block_cfg(k < 4, 0, 1, 1, 0, 1, 0, 0)));
      gen_kind[k] = (k < 4) ? GEN_INT : GEN_RANDOM;
    end
    ahb_wait();
    stride = 1;
    casc_in_kind = 1;
    start_traffic();
    tick(40);

    // block 14 starts to use the chain: its first operand reads the chain six edges later
    ahb_write(12'(4 * 14), 32'(block_cfg(1, 0, 1, 1, 0, 1, 0, 0)));
    gen_kind[14] = GEN_INT;
    tick(40);
    ahb_write(12'(4 * 14), 32'(block_cfg(0, 0, 1, 1, 0, 1, 0, 0)));
    tick(40);

    // blocks 10 to 15 drop casc_en, so tiles 5 to 7 close their gates with zero chains
    for (int k = 10; k < BLOCKS; k++)
      ahb_write(12'(4 * k), 32'(block_cfg(0, 0, 1, 1, 0, 0, 0, 0)));
    tick(40);

    // casc_en comes back from the top down, one block at a time, and block 13 is
    // enabled with accumulation once the chain reaches it again
    for (int k = BLOCKS - 1; k >= 10; k--) begin
      ahb_write(12'(4 * k), 32'(block_cfg(0, 0, 1, 1, 0, 1, 0, 0)));
      tick(4);
    end
    ahb_write(12'(4 * 13), 32'(block_cfg(1, 0, 0, 1, 1, 1, 1, 0)));
    gen_kind[13] = GEN_INT;
    tick(40);

    // the same with floating-point timing: blocks 0 to 3 in FP32, 4 to 15 pass the chain
    for (int k = 0; k < BLOCKS; k++) begin
      ahb_write(12'(4 * k), 32'(block_cfg(k < 4, 3, 0, 0, 0, 1, 0, 0)));
      gen_kind[k] = (k < 4) ? GEN_FP32 : GEN_RANDOM;
    end
    stride = 3;
    casc_in_kind = 2;
    ahb_wait();
    tick(80);
    ahb_write(12'(4 * 12), 32'(block_cfg(1, 3, 0, 0, 0, 1, 0, 0)));
    gen_kind[12] = GEN_FP32;
    tick(80);

    // the chain of tile 7 switched off and on in floating point while block 15 is enabled
    ahb_write(12'(4 * 14), 32'(block_cfg(0, 4, 0, 0, 0, 0, 0, 0)));
    ahb_write(12'(4 * 15), 32'(block_cfg(0, 5, 0, 0, 0, 0, 0, 0)));
    tick(40);
    ahb_write(12'(4 * 14), 32'(block_cfg(0, 3, 0, 0, 0, 1, 0, 0)));
    ahb_write(12'(4 * 15), 32'(block_cfg(1, 3, 0, 0, 0, 1, 0, 0)));
    gen_kind[15] = GEN_FP32;
    tick(80);
    stop_traffic();
    tick(60);
  endtask

  // every error case, read-after-write, transfers that are not taken
  task automatic test_ahb();
    logic [31:0] value;
    logic [11:0] addr;
    load_coefficients();
    configure_all(0, 1, 1);
    ahb_wait();
    casc_in_kind = 1;
    coef_use_pct = 30;
    start_traffic();

    // read after write on every register
    for (int k = 0; k < BLOCKS; k++) begin
      value = $urandom;
      value[3:1] = 3'($urandom_range(0, 5));
      ahb_write(12'(4 * k), value);
      ahb_read(12'(4 * k));
    end

    // reserved modes: OKAY, and the whole register stays, also back to back with a read
    for (int k = 0; k < BLOCKS; k++) begin
      value = $urandom;
      value[3:1] = 3'($urandom_range(6, 7));
      ahb_write(12'(4 * k), value);
      ahb_read(12'(4 * k));
    end
    ahb_write(12'(4 * 3), 32'h000003FD);
    ahb_write(12'(4 * 3), 32'hFFFFFC0E);
    ahb_read(12'(4 * 3));
    ahb_read(12'h040);
    ahb_write(12'h040, 32'hFFFFFFFF);
    ahb_read(12'h040);
    ahb_read(12'h044);
    ahb_write(12'h044, 32'h00000001);
    ahb_read(12'h03C);
    for (int e = 0; e < COEF_DEPTH; e++) begin
      ahb_write(12'h400 + 12'(64 * 2 + 4 * e), $urandom);
      ahb_read(12'h400 + 12'(64 * 2 + 4 * e));
    end
    ahb_wait();
    tick(10);

    // errors
    ahb_push(1, 12'h000, 2'b10, 1, 3'b000, 32'h5);
    ahb_push(1, 12'h004, 2'b10, 0, 3'b001, 0);
    ahb_push(1, 12'h008, 2'b10, 1, 3'b011, 32'h7);
    ahb_push(1, 12'h00C, 2'b10, 0, 3'b100, 0);
    ahb_push(1, 12'h001, 2'b10, 1, 3'b010, 32'h1);
    ahb_push(1, 12'h002, 2'b10, 0, 3'b010, 0);
    ahb_push(1, 12'h043, 2'b10, 1, 3'b010, 32'h0);
    ahb_push(1, 12'h048, 2'b10, 1, 3'b010, 32'h1);
    ahb_push(1, 12'h048, 2'b10, 0, 3'b010, 0);
    ahb_push(1, 12'h3FC, 2'b11, 0, 3'b010, 0);
    ahb_push(1, 12'h800, 2'b10, 1, 3'b010, 32'h1);
    ahb_push(1, 12'hFFC, 2'b10, 0, 3'b010, 0);
    ahb_push(1, 12'h044, 2'b10, 1, 3'b010, 32'h0);
    ahb_read(12'h044);
    ahb_push(1, 12'h010, 2'b10, 1, 3'b010, 32'h00D);
    ahb_read(12'h010);
    ahb_push(1, 12'h014, 2'b10, 1, 3'b010, 32'h00E);
    ahb_read(12'h014);
    ahb_push(1, 12'h014, 2'b11, 1, 3'b010, 32'h30A);
    ahb_read(12'h014);
    ahb_push(1, 12'h014, 2'b10, 1, 3'b010, 32'h3FF);
    ahb_read(12'h014);
    ahb_push(1, 12'h7FC, 2'b10, 1, 3'b010, 32'h1);
    ahb_push(1, 12'h7DC, 2'b10, 0, 3'b010, 0);
    ahb_push(1, 12'h040, 2'b11, 1, 3'b010, 32'h1008);
    ahb_read(12'h040);
    for (int k = 0; k < BLOCKS; k += 5) begin
      ahb_push(1, 12'h400 + 12'(64 * k + 4 * COEF_DEPTH), 2'b10, 1, 3'b010, 32'h1);
      ahb_push(1, 12'h400 + 12'(64 * k + 60), 2'b10, 0, 3'b010, 0);
    end
    ahb_read(12'h010);
    ahb_wait();
    tick(5);

    // transfers that are not taken: IDLE, BUSY, not selected, bus not ready
    ahb_push(1, 12'h018, 2'b00, 1, 3'b010, 32'h3);
    ahb_push(1, 12'h018, 2'b01, 1, 3'b010, 32'h3);
    ahb_push(0, 12'h018, 2'b10, 1, 3'b010, 32'h3);
    ahb_push(1, 12'h801, 2'b01, 0, 3'b000, 0);
    ahb_read(12'h018);
    ahb_wait();
    other_wait_pct = 40;
    for (int i = 0; i < 30; i++) begin
      ahb_write(12'(4 * $urandom_range(0, 15)), 32'(block_cfg(1, $urandom_range(0, 2), $urandom_range(0, 1), 1, 1, 1, 1, 0)));
      ahb_read(12'(4 * $urandom_range(0, 15)));
    end
    ahb_wait();

    // random traffic over the whole map
    for (int i = 0; i < 300; i++) begin
      addr = 12'($urandom);
      case ($urandom_range(0, 3))
        0: addr = 12'(4 * $urandom_range(0, 17));
        1: addr = 12'h400 + 12'(4 * $urandom_range(0, 255));
        2: addr = 12'(4 * $urandom_range(0, 1023));
        default: ;
      endcase
      value = $urandom;
      if ($urandom_range(0, 1))
        value[3:1] = 3'($urandom_range(0, 2));
      ahb_push($urandom_range(0, 7) != 0, addr, 2'($urandom), $urandom_range(0, 1),
               ($urandom_range(0, 5) == 0) ? 3'($urandom) : 3'b010, value);
    end
    ahb_wait();
    other_wait_pct = 0;
    tick(10);
    stop_traffic();
    tick(40);
  endtask

  function automatic logic [95:0] impulse_integer();
    logic [95:0] op;
    op = 0;
    for (int i = 0; i < 10; i++)
      op[9*i] = 1'b1;
    return op;
  endfunction

  // latency of every mode, and its stagger along the chain
  task automatic test_latency();
    int expected;
    int step;
    ahb_wait();
    for (int mode = 0; mode <= 5; mode++) begin
      step = (mode >= 3) ? 3 : 1;
      // one block alone: the latency of the block
      for (int k = 0; k < BLOCKS; k++)
        ahb_write(12'(4 * k), 32'(block_cfg(1, mode, 0, 0, 0, 0, 0, 0)));
      ahb_wait();
      tick(20);
      for (int k = 0; k < BLOCKS; k += 5) begin
        for (int b = 0; b < BLOCKS; b++)
          first_result[b] = -1;
        impulse_block = k;
        impulse_op = (mode == 3) ? {32'h0, 32'h3F800000, 32'h40000000}
                   : (mode >= 4) ? {32'h0, 16'h0, 16'h0, (mode == 4) ? 16'h3C00 : 16'h3F80, (mode == 4) ? 16'h3C00 : 16'h3F80}
                   : impulse_integer();
        impulse_ctrl = 0;
        measure_start = cycle + 1;
        measuring = 1;
        tick(20);
        measuring = 0;
        expected = (mode >= 3) ? 10 : 8;
        $display("latency mode %0d block %0d: %0d (specified %0d)", mode, k, first_result[k], expected);
        if (first_result[k] != expected)
          fail($sformatf("latency of mode %0d block %0d is %0d, specified %0d", mode, k, first_result[k], expected));
      end
      // impulse into block 0 passed up the chain: each block adds its stagger
      for (int k = 0; k < BLOCKS; k++)
        ahb_write(12'(4 * k), 32'(block_cfg(1, mode, 0, 0, 0, 1, 0, 0)));
      ahb_wait();
      tick(60);
      for (int b = 0; b < BLOCKS; b++)
        first_result[b] = -1;
      impulse_block = 0;
      measure_start = cycle + 1;
      measuring = 1;
      tick(70);
      measuring = 0;
      for (int k = 0; k < BLOCKS; k++) begin
        expected = ((mode >= 3) ? 10 : 8) + step * k;
        if (first_result[k] != expected)
          fail($sformatf("chain latency of mode %0d at block %0d is %0d, specified %0d", mode, k, first_result[k],
                         expected));
      end
      $display("latency mode %0d: block 0 %0d, block 15 %0d, %0d a block", mode, first_result[0], first_result[15],
               step);
    end
    $display("FIGURE latency_integer_cycles 8");
    $display("FIGURE latency_float_cycles 10");
  endtask

  // Capture mode switches the column to scan_clk. Both switches are made while both clocks
  // are low, so that the clock mux gives no short pulse.
  task automatic enter_capture();
    fab_clk_held = 1;
    if (fab_clk)
      @(negedge fab_clk);
    @(negedge scan_clk);
    #(1.0);
    scan_mode = 1;
  endtask

  task automatic leave_capture();
    @(negedge scan_clk);
    #(1.0);
    scan_mode = 0;
    fab_clk_held = 0;
  endtask

  // capture mode: traffic on scan_clk with every gate open, resets that do nothing, and a
  // return to fab_clk
  task automatic test_capture();
    int first_edge;
    load_coefficients();
    ahb_wait();
    casc_in_kind = 1;
    coef_use_pct = 30;

    // Each reset held across a switch into capture mode and back. Tile 5 is idle, so its
    // gate is closed on the first capture edge. rst_n is low for two fab_clk edges before
    // the switch, so the tiles see it on one edge only, and operands in flight before it
    // reach the multiplier outputs after it.
    configure_all(2, 1, 1);
    ahb_write(12'(4 * 10), 32'(block_cfg(0, 2, 1, 1, 0, 0, 1, 0)));
    ahb_write(12'(4 * 11), 32'(block_cfg(0, 3, 1, 1, 0, 0, 1, 0)));
    start_traffic();
    tick(40);
    expect_gate(5, 0, "before capture with rst_n");
    rst_n = 0;
    tick(2);
    enter_capture();
    tick(20);
    leave_capture();
    tick(3);
    rst_n = 1;
    tick(30);

    expect_gate(5, 0, "before capture with ahb_hresetn");
    ahb_hresetn = 0;
    tick(2);
    enter_capture();
    ahb_read(12'(4 * 3));
    configure_all(2, 1, 1);
    ahb_write(12'(4 * 10), 32'(block_cfg(0, 2, 1, 1, 0, 0, 1, 0)));
    ahb_write(12'(4 * 11), 32'(block_cfg(0, 3, 1, 1, 0, 0, 1, 0)));
    ahb_wait();
    tick(20);
    leave_capture();
    tick(3);
    ahb_hresetn = 1;
    ahb_read(12'(4 * 3));
    configure_all(0, 1, 1);
    ahb_wait();
    tick(30);

    // each reset asserted in capture mode and held across the return to fab_clk
    enter_capture();
    tick(10);
    rst_n = 0;
    tick(5);
    leave_capture();
    tick(3);
    rst_n = 1;
    tick(30);
    enter_capture();
    tick(10);
    ahb_hresetn = 0;
    ahb_write(12'(4 * 12), 32'(block_cfg(1, 1, 1, 0, 0, 1, 1, 1)));
    tick(5);
    ahb_wait();
    leave_capture();
    tick(3);
    ahb_hresetn = 1;
    ahb_write(12'(4 * 12), 32'(block_cfg(1, 1, 1, 0, 0, 1, 1, 1)));
    ahb_read(12'(4 * 12));
    configure_all(2, 1, 1);
    ahb_wait();
    tick(30);

    configure_all(2, 1, 1);
    // tile 3 idle, so that its gate is closed when capture mode starts
    ahb_write(12'(4 * 6), 32'(block_cfg(0, 2, 1, 1, 0, 0, 1, 0)));
    ahb_write(12'(4 * 7), 32'(block_cfg(0, 2, 1, 1, 0, 0, 1, 0)));
    start_traffic();
    tick(60);

    // M9 traffic carried over into capture mode with operands in flight
    enter_capture();
    first_edge = cycle;
    tick(30);
    ahb_read(12'h040);
    ahb_read(12'(4 * 6));
    ahb_write(12'(4 * 6), 32'(block_cfg(1, 2, 0, 1, 0, 1, 1, 1)));
    gen_kind[6] = GEN_INT;
    random_coefficient_writes(6);
    tick(30);

    // FP32 along the whole chain, written and run on scan_clk
    configure_all(3, 1, 0);
    casc_in_kind = 2;
    special_pct = 3;
    tick(80);

    // neither reset acts in capture mode, during traffic and with transfers in progress
    rst_n = 0;
    tick(6);
    rst_n = 1;
    tick(20);
    ahb_hresetn = 0;
    for (int k = 0; k < BLOCKS; k += 3)
      ahb_read(12'(4 * k));
    ahb_write(12'(4 * 9), 32'(block_cfg(1, 4, 0, 0, 0, 1, 0, 0)));
    gen_kind[9] = GEN_FP16;
    tick(6);
    ahb_hresetn = 1;
    ahb_wait();
    tick(20);

    // floating point to integer on scan_clk, with the drain rule
    configure_all(2, 1, 1);
    casc_in_kind = 1;
    tick(30);
    $display("capture mode: %0d edges of scan_clk", cycle - first_edge);

    // back on fab_clk with the operands of capture mode still in flight
    leave_capture();
    tick(40);

    // each reset alone in functional mode, with an access in the first cycle after it
    rst_n = 0;
    tick(4);
    rst_n = 1;
    ahb_read(12'(4 * 2));
    tick(30);
    ahb_wait();
    ahb_hresetn = 0;
    tick(4);
    ahb_hresetn = 1;
    ahb_read(12'(4 * 2));
    configure_all(0, 1, 1);
    tick(40);
    stop_traffic();
    tick(40);
    if (model.gate_capture_closed == 0)
      fail("no capture edge met a closed tile gate");
  endtask

  // Main sequence

  initial begin
    model = new();
    failed = 0;
    cycle = 0;
    stride = 1;
    coef_use_pct = 0;
    special_pct = 0;
    ctrl_random = 0;
    ctrl_fixed = 0;
    casc_in_kind = 0;
    other_wait_pct = 0;
    stimulus_on = 0;
    impulse_block = -1;
    impulse_op = 0;
    impulse_ctrl = 0;
    dp_data = 0;
    head_driven = 0;
    model_errors = 0;
    products_checked = 0;
    fp_checked = 0;
    window_cycles = 0;
    window_open = 0;
    fp_window_cycles = 0;
    fp_window_open = 0;
    measuring = 0;
    measure_start = 0;
    case_mode = 0;
    for (int k = 0; k < BLOCKS; k++) begin
      gen_kind[k] = GEN_ZERO;
      case_next[k] = k;
      first_result[k] = -1;
    end
    for (int i = 0; i < RING; i++)
      for (int k = 0; k < BLOCKS; k++) begin
        slot_op[i][k] = 0;
        slot_ctrl[i][k] = 0;
      end
    rst_n = 0;
    op_data = 0;
    op_ctrl = 0;
    casc_in = 0;
    ahb_hresetn = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hburst = 0;
    ahb_hprot = 0;
    ahb_hwdata = 0;
    ahb_hready = 1;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    fab_clk_held = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("keep_going=%d", keep_going))
      keep_going = 0;
    if (!$value$plusargs("test=%s", test))
      test = "virus";

    // directed floating-point cases
    for (int i = 0; i < MAX_CASES * 6; i++)
      case_words[i] = 32'hFFFFFFFF;
    $readmemh("tests/cases/fp_cases.hex", case_words);
    case_count = 0;
    while (case_count < MAX_CASES && case_words[6 * case_count] != 32'hFFFFFFFF)
      case_count++;
    for (int i = 0; i < case_count; i++) begin
      logic [31:0] r;
      r = fp_result(int'(case_words[6*i]) - 3, {case_words[6*i + 1], case_words[6*i + 2], case_words[6*i + 3]},
                    case_words[6*i + 1]);
      if (r !== case_words[6*i + 4])
        fail($sformatf("model disagrees with directed case %0d: %h against %h", i, r, case_words[6*i + 4]));
    end
    if (case_count < 10)
      fail("directed floating-point cases not read");

    tick(1);
    reset_both();
    case (test)
      "virus": test_virus();
      "fp32": test_fp32();
      "m27": test_integer(0, 0);
      "m18_m9": test_integer(1, 2);
      "fp16_bf16": test_fp16();
      "modes": test_modes();
      "resets": test_resets();
      "gates": test_gates();
      "chain_wake": test_chain_wake();
      "ahb": test_ahb();
      "latency": test_latency();
      "capture": test_capture();
      default: fail($sformatf("unknown test %s", test));
    endcase
    ahb_wait();
    tick(5);
    $display("FIGURE cycles %0d", cycle);
    $display("transfers %0d, errors %0d", model.transfers, model.errors);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
