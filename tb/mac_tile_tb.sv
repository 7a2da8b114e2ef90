// Self-checking testbench of one tile, driven as the top drives it
`timescale 1ns/1ps

module mac_tile_tb;
  import mac_model_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic [19:0]  cfg_block;
  logic [1:0]   coef_we;
  logic [3:0]   coef_addr;
  logic [26:0]  coef_data;
  logic [191:0] op_data;
  logic [15:0]  op_ctrl;
  logic [147:0] res_data;
  logic [63:0]  casc_in;
  logic [63:0]  casc_out;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  mac_tile dut (.*);

  localparam int GEN_ZERO = 0;
  localparam int GEN_RANDOM = 1;
  localparam int GEN_INT = 2;
  localparam int GEN_FP32 = 3;
  localparam int GEN_FP16 = 4;
  localparam int GEN_BF16 = 5;
  localparam int GEN_CASES = 6;
  localparam int GEN_CANCEL = 7;
  localparam int GEN_ODD_B = 8;

  localparam int RING = 8;
  localparam int MAX_CASES = 256;

  // tile latency: the column's less the top's operand and result staging
  localparam int LATENCY_INT = 6;
  localparam int LATENCY_FP = 8;
  localparam int ACC_WRITE_INT = 5;
  localparam int ACC_WRITE_FP = 7;

  real period_ns;
  string test;
  int cycle;
  bit failed;
  int keep_going;
  mac_tile_model model;

  int gen_kind [2];
  logic [9:0] cfg [2];
  int stride;
  int coef_use_pct;
  int special_pct;
  int ctrl_random;
  logic [7:0] ctrl_fixed;
  int casc_in_kind;
  int coef_write_pct;
  int cfg_random_pct;
  bit stimulus_on;
  bit coef_sweep;
  int coef_sweep_index;

  logic [95:0] slot_op [RING][2];
  logic [7:0] slot_ctrl [RING][2];

  logic [31:0] case_words [MAX_CASES * 6];
  int case_count;
  int case_next [2];
  int case_mode;

  int impulse_block;
  logic [95:0] impulse_op;

  longint products_checked;
  int window_cycles;
  bit window_open;
  int measure_start;
  int first_result [2];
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
      GEN_CANCEL: op = cancel_operand(int'(cfg[k][3:1]));
      GEN_ODD_B: begin
        op = random96();
        op[27] = 1'b1;
      end
      GEN_CASES: begin
        op = 0;
        n = case_next[k];
        while (n < case_count && case_words[6*n] != 32'(case_mode))
          n = n + 2;
        if (n < case_count) begin
          op = {case_words[6*n + 1], case_words[6*n + 2], case_words[6*n + 3]};
          case_next[k] = n + 2;
        end else begin
          case_next[k] = n;
        end
      end
      default: op = 0;
    endcase
    return op;
  endfunction

  function automatic logic [7:0] generate_ctrl();
    logic [7:0] ctrl;
    // both blocks call this once a cycle, so each steps through every index
    if (coef_sweep) begin
      coef_sweep_index++;
      return {4'b0001, 4'(coef_sweep_index / 2)};
    end
    ctrl = ctrl_fixed;
    if (ctrl_random) begin
      ctrl = 8'($urandom);
      ctrl[4] = ($urandom_range(0, 99) < coef_use_pct);
    end
    return ctrl;
  endfunction

  function automatic logic [9:0] block_cfg(bit en, int mode, bit sign_a, bit sign_b, bit preadd_en, bit casc_en,
                                           bit acc_en, bit res_sel);
    return {res_sel, acc_en, casc_en, preadd_en, sign_b, sign_a, 3'(mode), en};
  endfunction

  function automatic logic [9:0] random_cfg(int mode);
    logic [9:0] value;
    value = 10'($urandom);
    value[3:1] = 3'(mode);
    return value;
  endfunction

  function automatic int gen_for_mode(int mode);
    case (mode)
      0, 1, 2: return GEN_INT;
      3: return GEN_FP32;
      4: return GEN_FP16;
      default: return GEN_BF16;
    endcase
  endfunction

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
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
    #(period_ns / 8.0);
  endtask

  always @(posedge clk) begin
    model.step(rst_n, cfg_rst_n, cfg_block, coef_we, coef_addr, coef_data, op_data, op_ctrl, casc_in);
    cycle = cycle + 1;
  end

  // Drivers: the top's registers change right after the edge
  always @(posedge clk) begin
    int index;
    #(period_ns / 4.0);
    for (int k = 0; k < 2; k++) begin
      slot_op[cycle % RING][k] = stimulus_on ? generate_op(k) : 96'h0;
      slot_ctrl[cycle % RING][k] = stimulus_on ? generate_ctrl() : ctrl_fixed;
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
      op_ctrl[8*impulse_block +: 8] = 0;
      impulse_block = -1;
    end
    case (casc_in_kind)
      0: casc_in = 0;
      1: casc_in = {$urandom, $urandom};
      default: casc_in = {$urandom, fp32_value()};
    endcase
    for (int k = 0; k < 2; k++)
      if ($urandom_range(0, 99) < cfg_random_pct) begin
        cfg[k] = random_cfg($urandom_range(0, 5));
        gen_kind[k] = gen_for_mode(cfg[k][3:1]);
      end
    cfg_block = {cfg[1], cfg[0]};
    scan_in = 2'($urandom);
    coef_addr = 4'($urandom_range(0, COEF_DEPTH - 1));
    coef_data = 27'($urandom);
    if ($urandom_range(0, 99) < coef_write_pct) begin
      coef_we = $urandom_range(0, 1) ? 2'b01 : 2'b10;
      coef_data = pattern(27);
    end else begin
      coef_we = 0;
      coef_addr = 4'($urandom);
    end
  end

  // Checker
  always @(posedge clk) begin
    logic [73:0] got;
    logic [73:0] expected;
    int products;
    #(period_ns * 0.75);
    if (model_errors != 0)
      fail("reference model reported an inconsistency");
    if (model.defined) begin
      products = 0;
      for (int k = 0; k < 2; k++) begin
        got = res_data[74*k +: 74];
        expected = (k == 0) ? model.lo.res : model.hi.res;
        if (got !== expected) begin
          $display("  integer slot: %s", (k == 0) ? model.lo.describe(INT_RES) : model.hi.describe(INT_RES));
          $display("  float slot:   %s", (k == 0) ? model.lo.describe(FP_RES) : model.hi.describe(FP_RES));
          fail($sformatf("res_data block %0d expected %h got %h", k, expected, got));
        end
        if (((k == 0) ? model.lo.res_kind : model.hi.res_kind) == KIND_M9)
          products += 4;
      end
      if (casc_out !== model.casc_out()) begin
        $display("  integer slot: %s", model.hi.describe(INT_ACC));
        $display("  float slot:   %s", model.hi.describe(FP_ACC));
        fail($sformatf("casc_out expected %h got %h", model.casc_out(), casc_out));
      end
      if (window_open) begin
        products_checked += products;
        window_cycles++;
      end
      if (measuring)
        for (int k = 0; k < 2; k++)
          if (first_result[k] < 0 && res_data[74*k +: 74] != 0)
            first_result[k] = cycle - measure_start;
    end
  end

  // Reset in traffic: the upper block and the chain output from the reset's end

  bit reset_watch;
  bit reset_fp;
  bit rst_before;
  int low_edges;
  int since_high;
  int reset_cycles_checked;
  int first_writes_checked;
  int first_writes_nonzero;
  logic [95:0] first_op;
  logic [7:0] first_ctrl;
  logic [9:0] first_cfg;

  // The first operand that the upper block takes after a reset starts a sum of its own, and
  // the lower block's accumulator still holds its reset value when the chain is read.
  function automatic logic [63:0] first_accumulation();
    slot_t s;
    logic [95:0] operand;
    logic [26:0] c;
    int mode;
    mode = int'(first_cfg[3:1]);
    if (!first_cfg[0])
      return 64'h0;
    if (mode < 3) begin
      s = '0;
      s.cfg = first_cfg;
      s.ctrl = first_ctrl;
      s.operand = first_op;
      model.hi.products_of(s);
      return s.product_sum;
    end
    operand = first_op;
    if (first_ctrl[4]) begin
      c = model.hi.coefficient(first_ctrl[3:0]);
      if (mode == 3)
        operand[31:0] = {c, 5'b0};
      else begin
        operand[15:0] = c[15:0];
        operand[47:32] = c[15:0];
      end
    end
    return {32'h0, fp_result(mode - 3, operand, first_cfg[7] ? 32'h0 : operand[95:64])};
  endfunction

  always @(posedge clk) begin
    int write_at;
    int result_at;
    logic [73:0] hi_res;
    logic [63:0] expected;
    if (!rst_n) begin
      low_edges++;
      since_high = -1;
    end else if (!rst_before) begin
      low_edges = 0;
      since_high = 0;
    end else if (since_high >= 0) begin
      since_high++;
    end
    rst_before = rst_n;
    if (since_high == 1) begin
      first_op = op_data[191:96];
      first_ctrl = op_ctrl[15:8];
      first_cfg = cfg_block[19:10];
    end
    #(period_ns * 0.75);
    if (reset_watch) begin
      write_at = 1 + (reset_fp ? ACC_WRITE_FP : ACC_WRITE_INT);
      result_at = 1 + (reset_fp ? LATENCY_FP : LATENCY_INT);
      hi_res = res_data[147:74];

      // cleared from the edge after the first one that samples the reset low, until the first
      // write or result of the first operand taken
      if (low_edges >= 2 || (since_high >= 0 && since_high < write_at))
        if (casc_out !== 64'h0)
          fail($sformatf("casc_out %h during or right after the reset, expected 0", casc_out));
      if (low_edges >= 2 || (since_high >= 0 && since_high < result_at))
        if (hi_res !== 74'h0)
          fail($sformatf("upper block result %h during or right after the reset, expected 0", hi_res));

      if (since_high >= 0) begin
        if (!model.defined)
          fail("reference model not defined after the reset");
        if (hi_res !== model.hi.res)
          fail($sformatf("upper block result %0d edges after the reset: expected %h got %h", since_high,
                         model.hi.res, hi_res));
        if (casc_out !== model.casc_out())
          fail($sformatf("casc_out %0d edges after the reset: expected %h got %h", since_high,
                         model.casc_out(), casc_out));
        if (since_high <= result_at)
          reset_cycles_checked++;
      end

      if (since_high == write_at) begin
        expected = first_accumulation();
        if (casc_out !== expected)
          fail($sformatf("first accumulation after the reset: expected %h got %h", expected, casc_out));
        first_writes_checked++;
        if (expected != 0)
          first_writes_nonzero++;
      end
    end
  end

  initial begin
    #1;
    #(period_ns * 20000.0);
    fail("watchdog: the run did not finish");
  end

  // Sequence helpers

  bit force_coef;
  logic [1:0] forced_we;
  logic [3:0] forced_addr;
  logic [26:0] forced_data;

  task automatic set_cfg(int k, logic [9:0] value);
    cfg[k] = value;
    gen_kind[k] = gen_for_mode(value[3:1]);
    stride = (value[3:1] >= 3) ? 3 : 1;
  endtask

  task automatic write_coefficient(int k, int entry, logic [26:0] value);
    force_coef = 1;
    forced_we = 2'b01 << k;
    forced_addr = 4'(entry);
    forced_data = value;
    tick();
    force_coef = 0;
  endtask

  always @(posedge clk) begin
    #(period_ns * 0.3);
    if (force_coef) begin
      coef_we = forced_we;
      coef_addr = forced_addr;
      coef_data = forced_data;
    end
  end

  task automatic load_coefficients();
    for (int k = 0; k < 2; k++)
      for (int e = 0; e < COEF_DEPTH; e++)
        write_coefficient(k, e, pattern(27));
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
    coef_write_pct = 0;
    cfg_random_pct = 0;
    coef_sweep = 0;
  endtask

  // Tests

  task automatic test_virus();
    set_cfg(0, block_cfg(1, 2, 1, 0, 0, 1, 1, 1));
    set_cfg(1, block_cfg(1, 2, 0, 1, 0, 1, 1, 1));
    gen_kind[0] = GEN_RANDOM;
    gen_kind[1] = GEN_RANDOM;
    casc_in_kind = 1;
    coef_use_pct = 0;
    start_traffic();
    tick(10);
    window_open = 1;
    tick(2000);
    window_open = 0;
    stop_traffic();
    tick(20);
    if (window_cycles == 0)
      fail("no cycle with 8 products");
    $display("FIGURE products_9x9_per_cycle %0d", products_checked / window_cycles);
    if (products_checked / window_cycles != 8)
      fail("fewer than 8 products a cycle");
  endtask

  task automatic test_integer();
    load_coefficients();
    casc_in_kind = 1;
    coef_use_pct = 50;
    coef_write_pct = 30;
    start_traffic();
    for (int phase = 0; phase < 24; phase++) begin
      set_cfg(0, random_cfg(phase % 3) | 10'h1);
      set_cfg(1, random_cfg((phase / 3) % 3) | 10'h1);
      tick(40);
    end
    // coefficients on every cycle, and a write meeting a read of the same entry
    coef_use_pct = 100;
    coef_write_pct = 60;
    tick(200);
    coef_write_pct = 0;
    ctrl_random = 0;
    ctrl_fixed = 8'h15;
    tick(4);
    write_coefficient(0, 5, 27'h5555555);
    write_coefficient(0, 5, 27'h2AAAAAA);
    tick(2);
    write_coefficient(1, 5, 27'h7FFFFFF);
    tick(20);
    stop_traffic();
    tick(20);
  endtask

  task automatic test_float();
    // directed cases, t from c
    for (int mode = 3; mode <= 5; mode++) begin
      set_cfg(0, block_cfg(1, mode, 0, 0, 0, 0, 0, 0));
      set_cfg(1, block_cfg(1, mode, 0, 0, 0, 0, 0, 0));
      gen_kind[0] = GEN_CASES;
      gen_kind[1] = GEN_CASES;
      case_next[0] = 0;
      case_next[1] = 1;
      case_mode = mode;
      stimulus_on = 1;
      tick(case_count / 2 + 4);
      stimulus_on = 0;
      tick(16);
    end
    load_coefficients();
    special_pct = 6;
    casc_in_kind = 2;
    coef_use_pct = 30;
    coef_write_pct = 20;
    start_traffic();
    for (int phase = 0; phase < 18; phase++) begin
      set_cfg(0, random_cfg(3 + phase % 3) | 10'h1);
      set_cfg(1, random_cfg(3 + (phase / 3) % 3) | 10'h1);
      tick(50);
    end
    coef_use_pct = 100;
    tick(100);

    // sums that cancel down to a few bits, and products far apart
    coef_use_pct = 0;
    coef_write_pct = 0;
    for (int phase = 0; phase < 9; phase++) begin
      set_cfg(0, block_cfg(1, 3 + phase % 3, 0, 0, 0, 0, 0, 0));
      set_cfg(1, block_cfg(1, 3 + (phase / 3) % 3, 0, 0, 0, 0, 0, 0));
      gen_kind[0] = GEN_CANCEL;
      gen_kind[1] = GEN_CANCEL;
      tick(60);
    end
    stop_traffic();
    tick(30);
  endtask

  task automatic test_modes();
    load_coefficients();
    casc_in_kind = 2;
    special_pct = 2;
    coef_use_pct = 20;
    start_traffic();
    // a new configuration on any cycle, both classes, enabled or not
    for (int pct = 5; pct <= 80; pct = pct * 2) begin
      cfg_random_pct = pct;
      tick(150);
    end
    cfg_random_pct = 0;
    // chain passed through both blocks while disabled, integer then floating point
    set_cfg(0, block_cfg(0, 1, 0, 0, 0, 1, 1, 0));
    set_cfg(1, block_cfg(0, 2, 0, 0, 0, 1, 1, 0));
    casc_in_kind = 1;
    tick(30);
    set_cfg(0, block_cfg(0, 4, 0, 0, 0, 1, 1, 0));
    set_cfg(1, block_cfg(0, 3, 0, 0, 0, 1, 1, 0));
    casc_in_kind = 2;
    tick(30);
    // disabled with operands in flight
    set_cfg(0, block_cfg(1, 3, 0, 0, 0, 1, 1, 0));
    set_cfg(1, block_cfg(1, 3, 0, 0, 0, 1, 1, 0));
    tick(20);
    set_cfg(0, block_cfg(0, 3, 0, 0, 0, 0, 1, 0));
    set_cfg(1, block_cfg(0, 3, 0, 0, 0, 0, 1, 0));
    tick(30);
    stop_traffic();
    tick(30);
  endtask

  task automatic test_resets();
    int mode;
    load_coefficients();
    casc_in_kind = 1;
    coef_use_pct = 40;
    set_cfg(0, block_cfg(1, 0, 1, 1, 1, 1, 1, 0));
    set_cfg(1, block_cfg(1, 2, 0, 1, 0, 1, 1, 1));
    start_traffic();
    tick(30);
    // rst_n alone, shortest pulse, operands on every cycle
    rst_n = 0;
    tick(3);
    rst_n = 1;
    tick(30);
    // rst_n during floating-point traffic
    set_cfg(0, block_cfg(1, 3, 0, 0, 0, 1, 0, 0));
    set_cfg(1, block_cfg(1, 4, 0, 0, 0, 1, 0, 0));
    casc_in_kind = 2;
    tick(30);
    rst_n = 0;
    tick(5);
    rst_n = 1;
    // the first operand taken after the reset is of the integer class; the reset cleared
    // the floating-point history, so it is not discarded
    tick(2);
    set_cfg(0, block_cfg(1, 2, 1, 0, 0, 1, 1, 1));
    tick(30);
    // configuration reset during floating-point traffic: the top clears cfg_block with it
    cfg_rst_n = 0;
    cfg[0] = 0;
    cfg[1] = 0;
    tick(3);
    cfg_rst_n = 1;
    // enabled right after, using the cleared bank, and a coefficient written on the
    // second edge after the reset ends
    set_cfg(0, block_cfg(1, 2, 1, 1, 0, 1, 0, 1));
    set_cfg(1, block_cfg(1, 3, 0, 0, 0, 0, 0, 0));
    coef_use_pct = 100;
    tick(1);
    write_coefficient(1, 3, 27'h5F3C0A1);
    tick(30);
    write_coefficient(0, 2, 27'h1234567);
    tick(30);
    // configuration reset during integer traffic
    set_cfg(0, block_cfg(1, 1, 1, 0, 0, 1, 1, 0));
    set_cfg(1, block_cfg(1, 0, 0, 1, 1, 1, 1, 0));
    coef_use_pct = 50;
    tick(20);
    cfg_rst_n = 0;
    cfg[0] = 0;
    cfg[1] = 0;
    tick(4);
    cfg_rst_n = 1;
    set_cfg(0, block_cfg(1, 1, 1, 0, 0, 1, 1, 0));
    tick(30);

    // Every entry holds a value with bits 26 and 0 set, then the configuration reset
    // clears them: M27 with an odd B over every index shows any bit left.
    for (int k = 0; k < 2; k++)
      for (int e = 0; e < COEF_DEPTH; e++)
        write_coefficient(k, e, 27'($urandom) | 27'h4000001);
    tick(2);
    cfg_rst_n = 0;
    cfg[0] = 0;
    cfg[1] = 0;
    tick(3);
    cfg_rst_n = 1;
    set_cfg(0, block_cfg(1, 0, 1, 0, 0, 0, 0, 0));
    set_cfg(1, block_cfg(1, 0, 0, 1, 0, 0, 0, 0));
    gen_kind[0] = GEN_ODD_B;
    gen_kind[1] = GEN_ODD_B;
    coef_sweep = 1;
    tick(40);

    // A write on the edge that first samples the reset high is not taken, because the
    // tile's own reset register still holds it low; one entry after each short reset.
    for (int i = 0; i < 2 * COEF_DEPTH; i++) begin
      cfg_rst_n = 0;
      tick(3);
      cfg_rst_n = 1;
      write_coefficient(i % 2, i / 2, 27'($urandom) | 27'h4000001);
      tick(18);
    end
    coef_sweep = 0;

    // shortest datapath resets in both classes, both blocks in one class
    for (int i = 0; i < 12; i++) begin
      mode = (i % 2) ? $urandom_range(3, 5) : $urandom_range(0, 2);
      set_cfg(0, random_cfg(mode) | 10'h1);
      set_cfg(1, random_cfg((i % 2) ? $urandom_range(3, 5) : $urandom_range(0, 2)) | 10'h1);
      casc_in_kind = (i % 2) ? 2 : 1;
      coef_use_pct = 30;
      tick($urandom_range(14, 24));
      rst_n = 0;
      tick(3);
      rst_n = 1;
      tick($urandom_range(1, 4));
    end
    tick(20);
    stop_traffic();
    tick(30);
  endtask

  // rst_n in mid-traffic with the chain running from casc_in through both blocks, classes
  // taking turns, pulses of 1 to 6 edges landing at random points of the traffic. Pulses of
  // 1 and 2 edges are real: the column forces its registered reset off in scan mode, so a
  // reset held across a switch into capture reaches the tiles for the func edges left.
  task automatic test_reset_traffic();
    int rounds;
    int mode_lo;
    int mode_hi;
    int pulse_edges;
    int pulses [7];
    rounds = 36;
    pulses = '{0, 0, 0, 0, 0, 0, 0};
    load_coefficients();
    coef_use_pct = 30;
    special_pct = 4;
    start_traffic();
    reset_watch = 1;
    for (int round = 0; round < rounds; round++) begin
      reset_fp = round % 2;
      pulse_edges = 1 + (round / 2) % 6;
      mode_lo = (round / 12 + round / 2) % 3 + (reset_fp ? 3 : 0);
      mode_hi = reset_fp ? $urandom_range(3, 5) : $urandom_range(0, 2);
      // en, casc_en and acc_en on in both blocks
      set_cfg(0, random_cfg(mode_lo) | 10'h181);
      set_cfg(1, random_cfg(mode_hi) | 10'h181);
      casc_in_kind = reset_fp ? 2 : 1;
      tick($urandom_range(16, 30));
      rst_n = 0;
      tick(pulse_edges);
      rst_n = 1;
      if (low_edges == pulse_edges)
        pulses[pulse_edges]++;
      tick(14);
    end
    reset_watch = 0;
    stop_traffic();
    tick(20);
    $display("reset in traffic: %0d resets, %0d cycles checked, %0d first accumulations (%0d nonzero)",
             rounds, reset_cycles_checked, first_writes_checked, first_writes_nonzero);
    $display("reset in traffic: pulses of 1 to 6 edges %0d %0d %0d %0d %0d %0d", pulses[1], pulses[2],
             pulses[3], pulses[4], pulses[5], pulses[6]);
    for (int edges = 1; edges <= 6; edges++)
      if (pulses[edges] != rounds / 6)
        fail($sformatf("%0d pulses of %0d edges seen at rst_n, expected %0d", pulses[edges], edges, rounds / 6));
    if (first_writes_checked != rounds)
      fail("a first accumulation after the reset was not checked");
    if (reset_cycles_checked != rounds / 2 * (2 + LATENCY_INT) + rounds / 2 * (2 + LATENCY_FP))
      fail("fewer cycles checked after the resets than expected");
    if (first_writes_nonzero < rounds / 2)
      fail("too few nonzero first accumulations");
  endtask

  function automatic logic [95:0] impulse_for(int mode);
    logic [95:0] op;
    op = 0;
    if (mode == 3)
      op = {32'h0, 32'h3F800000, 32'h40000000};
    else if (mode == 4)
      op = {32'h0, 16'h0, 16'h0, 16'h3C00, 16'h3C00};
    else if (mode == 5)
      op = {32'h0, 16'h0, 16'h0, 16'h3F80, 16'h3F80};
    else
      for (int i = 0; i < 10; i++)
        op[9*i] = 1'b1;
    return op;
  endfunction

  task automatic test_latency();
    int expected;
    for (int mode = 0; mode <= 5; mode++) begin
      set_cfg(0, block_cfg(1, mode, 0, 0, 0, 1, 0, 0));
      set_cfg(1, block_cfg(1, mode, 0, 0, 0, 1, 0, 0));
      tick(20);
      first_result[0] = -1;
      first_result[1] = -1;
      impulse_block = 0;
      impulse_op = impulse_for(mode);
      measure_start = cycle + 1;
      measuring = 1;
      tick(20);
      measuring = 0;
      expected = (mode >= 3) ? LATENCY_FP : LATENCY_INT;
      $display("tile latency mode %0d: block 2k %0d, block 2k+1 %0d (specified %0d and %0d)", mode,
               first_result[0], first_result[1], expected, expected + ((mode >= 3) ? 3 : 1));
      if (first_result[0] != expected || first_result[1] != expected + ((mode >= 3) ? 3 : 1))
        fail($sformatf("latency of mode %0d differs", mode));
    end
  endtask

  initial begin
    model = new();
    model_errors = 0;
    failed = 0;
    cycle = 0;
    stride = 1;
    coef_use_pct = 0;
    special_pct = 0;
    ctrl_random = 0;
    ctrl_fixed = 0;
    casc_in_kind = 0;
    coef_write_pct = 0;
    cfg_random_pct = 0;
    stimulus_on = 0;
    coef_sweep = 0;
    coef_sweep_index = 0;
    impulse_block = -1;
    impulse_op = 0;
    products_checked = 0;
    window_cycles = 0;
    window_open = 0;
    measuring = 0;
    measure_start = 0;
    case_mode = 0;
    force_coef = 0;
    reset_watch = 0;
    reset_fp = 0;
    rst_before = 0;
    low_edges = 0;
    since_high = -1;
    reset_cycles_checked = 0;
    first_writes_checked = 0;
    first_writes_nonzero = 0;
    forced_we = 0;
    forced_addr = 0;
    forced_data = 0;
    for (int k = 0; k < 2; k++) begin
      gen_kind[k] = GEN_ZERO;
      cfg[k] = 0;
      case_next[k] = k;
      first_result[k] = -1;
    end
    for (int i = 0; i < RING; i++)
      for (int k = 0; k < 2; k++) begin
        slot_op[i][k] = 0;
        slot_ctrl[i][k] = 0;
      end
    rst_n = 0;
    cfg_rst_n = 0;
    cfg_block = 0;
    coef_we = 0;
    coef_addr = 0;
    coef_data = 0;
    op_data = 0;
    op_ctrl = 0;
    casc_in = 0;
    scan_en = 0;
    scan_in = 0;
    if (!$value$plusargs("keep_going=%d", keep_going))
      keep_going = 0;
    if (!$value$plusargs("test=%s", test))
      test = "virus";

    for (int i = 0; i < MAX_CASES * 6; i++)
      case_words[i] = 32'hFFFFFFFF;
    $readmemh("tests/cases/fp_cases.hex", case_words);
    case_count = 0;
    while (case_count < MAX_CASES && case_words[6 * case_count] != 32'hFFFFFFFF)
      case_count++;
    if (case_count < 10)
      fail("directed floating-point cases not read");

    tick(4);
    rst_n = 1;
    cfg_rst_n = 1;
    tick(2);
    case (test)
      "virus": test_virus();
      "integer": test_integer();
      "float": test_float();
      "modes": test_modes();
      "resets": test_resets();
      "reset_traffic": test_reset_traffic();
      "latency": test_latency();
      default: fail($sformatf("unknown test %s", test));
    endcase
    tick(5);
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
