// Reference model of the multiply-accumulate column, used as scoreboard by both testbenches
package mac_model_pkg;

  localparam int COEF_DEPTH = mac_pkg::COEF_DEPTH;
  localparam int BLOCKS = 16;

  // block-time offsets: edges after the block's operand register samples an operand
  localparam int CHAIN_READ = 5;
  localparam int INT_ACC = 5;
  localparam int INT_RES = 6;
  localparam int FP_ACC = 7;
  localparam int FP_RES = 8;

  localparam logic [31:0] FP_QNAN = 32'h7FC00000;

  // count of internal inconsistencies, which fail the run
  int model_errors;

  // result kinds, for the throughput figures
  localparam int KIND_NONE = 0;
  localparam int KIND_ACC = 1;
  localparam int KIND_M18 = 2;
  localparam int KIND_M9 = 3;
  localparam int KIND_FP = 4;

  // Integer helpers

  function automatic longint field_value(logic [63:0] raw, int width, bit is_signed);
    longint value;
    value = longint'(raw & ((64'd1 << width) - 64'd1));
    if (is_signed && raw[width-1])
      value = value - (longint'(1) << width);
    return value;
  endfunction

  function automatic int bit_length(logic [63:0] value);
    int n;
    n = 0;
    for (int i = 0; i < 64; i++)
      if (value[i])
        n = i + 1;
    return n;
  endfunction

  // Floating point: the window algorithm of the specification

  // fmt: 0 fp32, 1 fp16, 2 bf16
  function automatic void fp_unpack(input logic [31:0] value, input int fmt,
                                    output bit sign, output int exponent, output longint significand,
                                    output bit is_zero, output bit is_inf, output bit is_nan);
    int exp_bits;
    int frac_bits;
    longint frac;
    int max_exp;
    if (fmt == 0) begin
      exp_bits = 8;
      frac_bits = 23;
    end else if (fmt == 1) begin
      exp_bits = 5;
      frac_bits = 10;
    end else begin
      exp_bits = 8;
      frac_bits = 7;
    end
    sign = value[exp_bits + frac_bits];
    exponent = int'((value >> frac_bits) & ((32'd1 << exp_bits) - 1));
    frac = longint'(value & ((32'd1 << frac_bits) - 1));
    max_exp = (1 << exp_bits) - 1;
    is_zero = (exponent == 0);
    is_inf = (exponent == max_exp) && (frac == 0);
    is_nan = (exponent == max_exp) && (frac != 0);
    significand = is_zero ? 0 : (frac | (longint'(1) << frac_bits));
  endfunction

  // Sum of up to three finite terms (sign, m, x, F) in the 52-bit window, rounded to fp32.
  function automatic logic [31:0] fp_window(input bit used [3], input bit sign [3],
                                            input longint m [3], input int x [3], input int f [3]);
    int top;
    bit any;
    longint sum;
    logic [63:0] magnitude;
    logic [63:0] w;
    logic [63:0] lost;
    logic [63:0] q;
    logic [63:0] rest;
    int n;
    int d;
    int e;
    bit guard;
    bit sticky;
    any = 0;
    top = 0;
    for (int i = 0; i < 3; i++) begin
      if (used[i] && m[i] != 0) begin
        if (!any || x[i] + f[i] > top)
          top = x[i] + f[i];
        any = 1;
      end
    end
    if (!any)
      return 32'h0;
    sum = 0;
    for (int i = 0; i < 3; i++) begin
      if (used[i] && m[i] != 0) begin
        d = top - (x[i] + f[i]);
        w = 64'(m[i]) << (52 - f[i]);
        if (d >= 52) begin
          lost = w;
          w = 0;
        end else begin
          lost = w & ((64'd1 << d) - 64'd1);
          w = w >> d;
        end
        if (lost != 0)
          w = w | 64'd1;
        if (sign[i])
          sum = sum - longint'(w);
        else
          sum = sum + longint'(w);
      end
    end
    if (sum == 0)
      return 32'h0;
    magnitude = (sum < 0) ? 64'(-sum) : 64'(sum);
    n = bit_length(magnitude);
    if (n > 24) begin
      q = magnitude >> (n - 24);
      guard = magnitude[n - 25];
      rest = magnitude & ((64'd1 << (n - 25)) - 64'd1);
      sticky = (rest != 0);
      if (guard && (sticky || q[0]))
        q = q + 1;
      if (q == (64'd1 << 24)) begin
        q = 64'd1 << 23;
        n = n + 1;
      end
    end else begin
      q = magnitude << (24 - n);
    end
    e = top + n + 74;
    if (e >= 255)
      return (sum < 0) ? 32'hFF800000 : 32'h7F800000;
    if (e <= 0)
      return 32'h0;
    return {(sum < 0), 8'(e), q[22:0]};
  endfunction

  // R of one floating-point operand: fmt 0 FP32 (a x b + t), 1 FP16, 2 BF16 (a0 x b0 + a1 x b1 + t)
  function automatic logic [31:0] fp_result(int fmt, logic [95:0] operand, logic [31:0] t);
    bit used [3];
    bit sign [3];
    longint m [3];
    int x [3];
    int f [3];
    bit sa, sb, st;
    int ea, eb, et;
    longint ma, mb, mt;
    bit za, zb, zt, ia, ib, it, na, nb, nt;
    bit nan;
    bit pos_inf;
    bit neg_inf;
    int products;
    int bias;
    int width;
    logic [31:0] a_value, b_value;
    nan = 0;
    pos_inf = 0;
    neg_inf = 0;
    products = (fmt == 0) ? 1 : 2;
    for (int i = 0; i < 3; i++) begin
      used[i] = 0;
      sign[i] = 0;
      m[i] = 0;
      x[i] = 0;
      f[i] = 0;
    end
    for (int p = 0; p < products; p++) begin
      if (fmt == 0) begin
        a_value = operand[31:0];
        b_value = operand[63:32];
        bias = 150;
        width = 48;
      end else begin
        a_value = {16'h0, operand[32*p +: 16]};
        b_value = {16'h0, operand[32*p + 16 +: 16]};
        bias = (fmt == 1) ? 25 : 134;
        width = (fmt == 1) ? 22 : 16;
      end
      fp_unpack(a_value, fmt, sa, ea, ma, za, ia, na);
      fp_unpack(b_value, fmt, sb, eb, mb, zb, ib, nb);
      if (na || nb || (ia && zb) || (ib && za))
        nan = 1;
      else if (ia || ib) begin
        if (sa ^ sb)
          neg_inf = 1;
        else
          pos_inf = 1;
      end else if (!za && !zb) begin
        used[p] = 1;
        sign[p] = sa ^ sb;
        m[p] = ma * mb;
        x[p] = (ea - bias) + (eb - bias);
        f[p] = width;
      end
    end
    fp_unpack(t, 0, st, et, mt, zt, it, nt);
    if (nt)
      nan = 1;
    else if (it) begin
      if (st)
        neg_inf = 1;
      else
        pos_inf = 1;
    end else if (!zt) begin
      used[2] = 1;
      sign[2] = st;
      m[2] = mt;
      x[2] = et - 150;
      f[2] = 24;
    end
    if (nan || (pos_inf && neg_inf))
      return FP_QNAN;
    if (pos_inf)
      return 32'h7F800000;
    if (neg_inf)
      return 32'hFF800000;
    return fp_window(used, sign, m, x, f);
  endfunction

  // One operand in flight inside a block
  typedef struct packed {
    bit valid;
    bit fp;
    bit en;
    bit discarded;
    bit fresh;
    logic [9:0] cfg;
    logic [7:0] ctrl;
    logic [95:0] operand;
    logic [63:0] product_sum;
    logic [73:0] products;
    logic [63:0] chain;
    logic [31:0] r;
    logic [63:0] acc_written;
  } slot_t;

  // Cycle model of one block, in block time: step() is called on every edge of the block's
  // clock with the values that the block's flops sample on that edge.
  class mac_block_model;
    logic [26:0] bank [COEF_DEPTH];
    logic [63:0] acc;
    logic [73:0] res;
    int res_kind;
    slot_t pipe [16];
    bit prev_fp;
    bit prev2_fp;
    bit prev_en;
    bit prev_discarded;
    logic [2:0] prev_mode;

    // class of the last accumulator write, and chain reads counted by
    // [reader floating point][source floating point][reader enabled]
    bit acc_fp;
    int chain_reads [2][2][2];

    function new();
      acc = 0;
      res = 0;
      res_kind = KIND_NONE;
      for (int i = 0; i < COEF_DEPTH; i++)
        bank[i] = 0;
      acc_fp = 0;
      foreach (chain_reads[i, j, k])
        chain_reads[i][j][k] = 0;
      flush();
    endfunction

    function void flush();
      for (int i = 0; i < 16; i++)
        pipe[i] = '0;
      prev_fp = 0;
      prev2_fp = 0;
      prev_en = 0;
      prev_discarded = 0;
      prev_mode = 0;
    endfunction

    function logic [26:0] coefficient(logic [3:0] index);
      if (index < COEF_DEPTH)
        return bank[index];
      return 27'h0;
    endfunction

    // integer products of one operand
    function void products_of(inout slot_t s);
      logic [2:0] mode;
      bit sign_a, sign_b, preadd_en, coef_use, preadd_sub;
      logic [26:0] c;
      logic [95:0] op;
      longint a, b, d, p;
      longint lane [4];
      mode = s.cfg[3:1];
      sign_a = s.cfg[4];
      sign_b = s.cfg[5];
      preadd_en = s.cfg[6];
      coef_use = s.ctrl[4];
      preadd_sub = s.ctrl[6];
      c = coefficient(s.ctrl[3:0]);
      op = s.operand;
      s.product_sum = 0;
      s.products = 0;
      if (mode == 0) begin
        if (coef_use)
          op[26:0] = c;
        b = field_value(64'(op[53:27]), 27, sign_b);
        if (preadd_en) begin
          a = field_value(64'(op[25:0]), 26, sign_a);
          d = field_value(64'(op[79:54]), 26, sign_a);
          a = preadd_sub ? (a - d) : (a + d);
        end else begin
          a = field_value(64'(op[26:0]), 27, sign_a);
        end
        s.product_sum = 64'(a * b);
      end else if (mode == 1) begin
        for (int i = 0; i < 2; i++) begin
          a = field_value(64'(op[37*i +: 18]), 18, sign_a);
          if (coef_use)
            a = field_value(64'(c[17:0]), 18, sign_a);
          b = field_value(64'(op[37*i + 18 +: 19]), 19, sign_b);
          lane[i] = a * b;
          s.product_sum = s.product_sum + 64'(lane[i]);
          s.products[37*i +: 37] = 37'(lane[i]);
        end
      end else if (mode == 2) begin
        for (int i = 0; i < 4; i++) begin
          a = field_value(64'(op[18*i +: 9]), 9, sign_a);
          if (coef_use)
            a = field_value(64'(c[8:0]), 9, sign_a);
          b = field_value(64'(op[18*i + 9 +: 9]), 9, sign_b);
          p = a * b;
          s.product_sum = s.product_sum + 64'(p);
          s.products[18*i +: 18] = 18'(p);
        end
      end
    endfunction

    function void step(bit kill, bit cfg_clear, bit coef_we, logic [3:0] coef_addr, logic [26:0] coef_data,
                       logic [95:0] op, logic [7:0] ctrl, logic [9:0] cfg, logic [63:0] chain_in,
                       bit chain_fp = 0);
      logic [63:0] acc_new;
      bit acc_write;
      slot_t s;
      int idx;
      bit mode_fp;
      logic [95:0] operand;
      logic [26:0] c;

      // coefficient bank (configuration domain)
      if (cfg_clear) begin
        for (int i = 0; i < COEF_DEPTH; i++)
          bank[i] = 0;
      end else if (coef_we && coef_addr < COEF_DEPTH) begin
        bank[coef_addr] = coef_data;
      end

      pipe_shift();

      if (kill) begin
        flush();
        acc = 0;
        acc_fp = 0;
        res = 0;
        res_kind = KIND_NONE;
        return;
      end

      acc_write = 0;
      acc_new = acc;

      // integer accumulate and floating-point chain read
      s = pipe[INT_ACC];
      if (s.valid && !s.fp && !s.discarded) begin
        if (s.en)
          acc_new = s.product_sum + (s.cfg[7] ? chain_in : 64'h0)
                    + ((s.cfg[8] && !s.ctrl[5] && !s.fresh) ? acc : 64'h0);
        else
          acc_new = s.cfg[7] ? chain_in : 64'h0;
        acc_write = 1;
        s.acc_written = acc_new;
        pipe[INT_ACC] = s;
        if (s.cfg[7])
          chain_reads[0][chain_fp][s.en]++;
      end
      s = pipe[CHAIN_READ];
      if (s.valid && s.fp) begin
        s.chain = chain_in;
        if (s.cfg[7])
          chain_reads[1][chain_fp][s.en]++;
        if (s.en)
          s.r = fp_result(int'(s.cfg[3:1]) - 3, s.operand, s.cfg[7] ? chain_in[31:0] : s.operand[95:64]);
        pipe[CHAIN_READ] = s;
      end

      // floating-point accumulator write
      s = pipe[FP_ACC];
      if (s.valid && s.fp) begin
        if (acc_write)
          model_errors++;
        acc_new = s.en ? {32'h0, s.r} : (s.cfg[7] ? s.chain : 64'h0);
        acc_write = 1;
      end
      if (acc_write)
        acc_fp = pipe[FP_ACC].valid && pipe[FP_ACC].fp;

      // result register
      res = 0;
      res_kind = KIND_NONE;
      s = pipe[INT_RES];
      if (s.valid && !s.fp && !s.discarded && s.en) begin
        if (s.cfg[9] && s.cfg[3:1] == 3'd1) begin
          res = s.products;
          res_kind = KIND_M18;
        end else if (s.cfg[9] && s.cfg[3:1] == 3'd2) begin
          res = {2'b0, s.products[71:0]};
          res_kind = KIND_M9;
        end else begin
          res = {10'h0, s.acc_written};
          res_kind = KIND_ACC;
        end
      end
      s = pipe[FP_RES];
      if (s.valid && s.fp && s.en) begin
        if (res_kind != KIND_NONE)
          model_errors++;
        res = {42'h0, s.r};
        res_kind = KIND_FP;
      end

      acc = acc_new;

      // capture the new operand
      s = '0;
      s.valid = 1;
      s.cfg = cfg;
      s.ctrl = ctrl;
      mode_fp = (cfg[3:1] >= 3);
      s.fp = mode_fp;
      s.en = cfg[0];
      s.discarded = !mode_fp && (prev_fp || prev2_fp);
      s.fresh = !prev_en || prev_discarded || (prev_mode != cfg[3:1]);
      operand = op;
      if (mode_fp && ctrl[4]) begin
        c = coefficient(ctrl[3:0]);
        if (cfg[3:1] == 3'd3)
          operand[31:0] = {c, 5'b0};
        else begin
          operand[15:0] = c[15:0];
          operand[47:32] = c[15:0];
        end
      end
      s.operand = operand;
      if (!mode_fp)
        products_of(s);
      pipe[0] = s;
      prev2_fp = prev_fp;
      prev_fp = mode_fp;
      prev_en = cfg[0];
      prev_discarded = s.discarded;
      prev_mode = cfg[3:1];
    endfunction

    // the operand sampled age edges ago, for failure reports
    function string describe(int age);
      slot_t s;
      if (age > 15)
        return "none";
      s = pipe[age];
      return $sformatf("valid %0d fp %0d en %0d discarded %0d fresh %0d cfg %h ctrl %h operand %h chain %h r %h acc %h",
                       s.valid, s.fp, s.en, s.discarded, s.fresh, s.cfg, s.ctrl, s.operand, s.chain, s.r, s.acc_written);
    endfunction

    // an edge of the block's clock would change nothing that the ports show
    function bit quiet();
      if (acc != 0 || res != 0)
        return 0;
      for (int i = 0; i < FP_RES; i++)
        if (pipe[i].valid && (pipe[i].en || pipe[i].cfg[7]))
          return 0;
      return 1;
    endfunction

    // pipe[i] holds the operand sampled i edges ago, after the shift on this edge
    function void pipe_shift();
      for (int i = 15; i > 0; i--)
        pipe[i] = pipe[i-1];
      pipe[0] = '0;
    endfunction
  endclass

  // AHB-Lite slave and configuration registers of the top
  localparam int AHB_IDLE = 0;
  localparam int AHB_DATA = 1;
  localparam int AHB_ERROR2 = 2;

  class mac_column_model;
    mac_block_model blocks [BLOCKS];
    logic [9:0] block_cfg [BLOCKS];

    // reset history: value of the port sampled one and two edges ago
    bit rst_1, rst_2;
    bit hrst_1, hrst_2;
    bit datapath_defined;
    bit config_defined;

    // top operand staging
    logic [1535:0] op_q;
    logic [127:0] ctrl_q;
    logic [9:0] cfg_q [BLOCKS];

    // coefficient write on its way to the tile
    bit coef_pending;
    int coef_block;
    logic [3:0] coef_entry;
    logic [26:0] coef_value;

    // result staging
    logic [1183:0] res_port;
    logic [1183:0] res_alternative;
    bit res_lenient;
    bit killed;
    int res_kinds [BLOCKS];

    // AHB-Lite state
    int ahb_state;
    bit dp_write;
    logic [11:0] dp_addr;
    logic [2:0] dp_size;
    bit taken;
    int transfers;
    int errors;

    // tile clock gates: state on the edge just stepped, the hold-open count after it, edges
    // since the last wake condition, and the events that met a closed gate
    localparam int GATE_HOLD = 12;
    bit gate_open [BLOCKS/2];
    int gate_hold [BLOCKS/2];
    int gate_since [BLOCKS/2];
    int gate_wake_after [16];
    bit cfg_written [BLOCKS];
    int gate_closed_edges;
    int gate_wake_cfg;
    int gate_wake_coef;
    int gate_reset_closed;
    int gate_capture_closed;
    bit scan_1;

    function new();
      for (int k = 0; k < BLOCKS; k++) begin
        blocks[k] = new();
        block_cfg[k] = 0;
        cfg_q[k] = 0;
        res_kinds[k] = KIND_NONE;
      end
      rst_1 = 1;
      rst_2 = 1;
      hrst_1 = 1;
      hrst_2 = 1;
      datapath_defined = 0;
      config_defined = 0;
      op_q = 0;
      ctrl_q = 0;
      coef_pending = 0;
      coef_block = 0;
      coef_entry = 0;
      coef_value = 0;
      res_port = 0;
      res_alternative = 0;
      res_lenient = 0;
      killed = 0;
      ahb_state = AHB_IDLE;
      dp_write = 0;
      dp_addr = 0;
      dp_size = 0;
      taken = 0;
      transfers = 0;
      errors = 0;
      for (int t = 0; t < BLOCKS/2; t++) begin
        gate_open[t] = 1;
        gate_hold[t] = 0;
        gate_since[t] = 15;
      end
      foreach (gate_wake_after[i])
        gate_wake_after[i] = 0;
      for (int b = 0; b < BLOCKS; b++)
        cfg_written[b] = 0;
      gate_closed_edges = 0;
      gate_wake_cfg = 0;
      gate_wake_coef = 0;
      gate_reset_closed = 0;
      gate_capture_closed = 0;
      scan_1 = 0;
    endfunction

    // Gate of tile t on this edge, from the registers as they stand before it. A closed
    // gate must find both blocks quiet, or the gate would show at the ports.
    function void gate_step(int t, bit scan_mode);
      bit wake;
      bit reset_on;
      reset_on = !(rst_1 | scan_mode) || !(hrst_1 | scan_mode);
      wake = reset_on || (coef_pending && coef_block / 2 == t);
      for (int b = 2 * t; b < 2 * t + 2; b++)
        wake = wake || block_cfg[b][0] || block_cfg[b][7] || cfg_written[b];
      if (gate_since[t] < 15)
        gate_since[t]++;
      if (wake && !scan_mode) begin
        if (!gate_open[t] && reset_on)
          gate_reset_closed++;
        else if (!gate_open[t] && coef_pending && coef_block / 2 == t)
          gate_wake_coef++;
        else if (!gate_open[t])
          gate_wake_cfg++;
        gate_wake_after[gate_since[t]]++;
        gate_since[t] = 0;
      end
      if (scan_mode && !scan_1 && !gate_open[t])
        gate_capture_closed++;
      gate_open[t] = wake || gate_hold[t] != 0 || scan_mode;
      if (wake)
        gate_hold[t] = GATE_HOLD - 1;
      else if (gate_hold[t] != 0)
        gate_hold[t]--;
      if (!gate_open[t]) begin
        gate_closed_edges++;
        if (datapath_defined && !(blocks[2*t].quiet() && blocks[2*t+1].quiet())) begin
          $display("model: tile %0d gated while its blocks still work", t);
          model_errors++;
        end
      end
    endfunction

    // every error is decided from the address phase alone
    function bit address_error(bit write, logic [11:0] addr, logic [2:0] size);
      if (size != 3'b010)
        return 1;
      if (addr[1:0] != 2'b00)
        return 1;
      if (addr < 12'h040)
        return 0;
      if (addr == 12'h040)
        return write;
      if (addr >= 12'h400 && addr < 12'h800)
        return (addr[5:2] >= COEF_DEPTH);
      return 1;
    endfunction

    function logic [31:0] read_value(logic [11:0] addr);
      if (addr < 12'h040)
        return {22'h0, block_cfg[addr[5:2]]};
      if (addr == 12'h040)
        return (32'(BLOCKS) << 8) | 32'(COEF_DEPTH);
      return 32'h0;
    endfunction

    // While the configuration reset is registered low the slave answers OKAY, so a transfer
    // refused on the edge that first samples the reset low starts no ERROR response.
    function bit config_reset_held();
      return !(hrst_1 | scan_1);
    endfunction

    // response in the current cycle
    function bit expected_hreadyout();
      if (ahb_state == AHB_DATA)
        return config_reset_held() || !address_error(dp_write, dp_addr, dp_size);
      return 1;
    endfunction

    function bit expected_hresp();
      if (ahb_state == AHB_DATA)
        return !config_reset_held() && address_error(dp_write, dp_addr, dp_size);
      return (ahb_state == AHB_ERROR2);
    endfunction

    function bit read_data_phase();
      return ahb_state == AHB_DATA && !dp_write && !address_error(dp_write, dp_addr, dp_size);
    endfunction

    function bit in_data_phase();
      return ahb_state != AHB_IDLE;
    endfunction

    // One edge of fab_clk, with the inputs that the column samples on it.
    function void step(bit rst_n, bit hresetn, logic [1535:0] op_data, logic [127:0] op_ctrl,
                       logic [63:0] casc_in, bit hsel, logic [11:0] haddr, logic [1:0] htrans,
                       bit hwrite, logic [2:0] hsize, logic [31:0] hwdata, bit hready,
                       bit scan_mode = 0);
      logic [63:0] old_acc [BLOCKS];
      bit old_fp [BLOCKS];
      bit kill;
      bit cfg_clear;
      bit err;
      int k;
      bit rst_top;
      bit hrst_top;

      // The top registers both reset ports as they are and forces them inactive after the
      // register in scan mode, so a reset held across a switch acts at once on the way back.
      rst_top = rst_1 | scan_mode;
      hrst_top = hrst_1 | scan_mode;

      // tile clock gates, before any register of this edge moves
      for (int t = 0; t < BLOCKS/2; t++)
        gate_step(t, scan_mode);
      for (int b = 0; b < BLOCKS; b++)
        cfg_written[b] = 0;
      scan_1 = scan_mode;

      // result staging samples the block result registers
      res_alternative = 0;
      for (int b = 0; b < BLOCKS; b++)
        res_alternative[74*b +: 74] = blocks[b].res;
      for (int b = 0; b < BLOCKS; b++)
        res_kinds[b] = blocks[b].res_kind;
      res_port = res_alternative;
      res_lenient = 0;
      if (!rst_top) begin
        res_port = 0;
        res_lenient = rst_2;
        for (int b = 0; b < BLOCKS; b++)
          res_kinds[b] = KIND_NONE;
      end

      // blocks, one edge after the top's staging
      kill = !rst_2;
      cfg_clear = !hrst_2;
      for (int b = 0; b < BLOCKS; b++) begin
        old_acc[b] = blocks[b].acc;
        old_fp[b] = blocks[b].acc_fp;
      end
      for (int b = 0; b < BLOCKS; b++)
        blocks[b].step(kill, cfg_clear, coef_pending && coef_block == b, coef_entry, coef_value,
                       op_q[96*b +: 96], ctrl_q[8*b +: 8], cfg_q[b], (b == 0) ? casc_in : old_acc[b-1],
                       (b == 0) ? 1'b0 : old_fp[b-1]);
      coef_pending = 0;
      killed = kill;
      if (kill)
        datapath_defined = 1;

      // AHB-Lite
      taken = 0;
      if (!hrst_top) begin
        ahb_state = AHB_IDLE;
        for (int b = 0; b < BLOCKS; b++)
          block_cfg[b] = 0;
        config_defined = 1;
      end else begin
        if (ahb_state == AHB_DATA) begin
          err = address_error(dp_write, dp_addr, dp_size);
          if (err) begin
            ahb_state = AHB_ERROR2;
            errors++;
          end else begin
            ahb_state = AHB_IDLE;
            if (dp_write) begin
              // a reserved mode leaves the whole register as it was
              if (dp_addr < 12'h040) begin
                if (hwdata[3:1] < 3'd6) begin
                  block_cfg[dp_addr[5:2]] = hwdata[9:0];
                  cfg_written[dp_addr[5:2]] = 1;
                end
              end else if (dp_addr >= 12'h400 && dp_addr < 12'h800) begin
                coef_pending = 1;
                coef_block = int'((dp_addr - 12'h400) >> 6);
                coef_entry = dp_addr[5:2];
                coef_value = hwdata[26:0];
              end
            end
          end
        end else if (ahb_state == AHB_ERROR2) begin
          ahb_state = AHB_IDLE;
        end
        if (hsel && hready && htrans[1]) begin
          if (ahb_state != AHB_IDLE)
            model_errors++;
          ahb_state = AHB_DATA;
          dp_write = hwrite;
          dp_addr = haddr;
          dp_size = hsize;
          taken = 1;
          transfers++;
        end
      end

      // operand staging
      op_q = op_data;
      ctrl_q = op_ctrl;
      for (int b = 0; b < BLOCKS; b++)
        cfg_q[b] = block_cfg[b];

      rst_2 = rst_top;
      rst_1 = rst_n;
      hrst_2 = hrst_top;
      hrst_1 = hresetn;
    endfunction

    function logic [63:0] casc_out();
      return blocks[BLOCKS-1].acc;
    endfunction
  endclass

  // One tile seen at its own ports: the block model without the top's staging
  class mac_tile_model;
    mac_block_model lo;
    mac_block_model hi;
    bit rst_1;
    bit cfg_rst_1;
    bit defined;

    function new();
      lo = new();
      hi = new();
      rst_1 = 1;
      cfg_rst_1 = 1;
      defined = 0;
    endfunction

    function void step(bit rst_n, bit cfg_rst_n, logic [19:0] cfg_block, logic [1:0] coef_we,
                       logic [3:0] coef_addr, logic [26:0] coef_data, logic [191:0] op_data,
                       logic [15:0] op_ctrl, logic [63:0] casc_in);
      logic [63:0] lo_acc;
      bit kill;
      kill = !rst_1;
      lo_acc = lo.acc;
      lo.step(kill, !cfg_rst_1, coef_we[0], coef_addr, coef_data, op_data[95:0], op_ctrl[7:0],
              cfg_block[9:0], casc_in);
      hi.step(kill, !cfg_rst_1, coef_we[1], coef_addr, coef_data, op_data[191:96], op_ctrl[15:8],
              cfg_block[19:10], lo_acc);
      if (kill)
        defined = 1;
      rst_1 = rst_n;
      cfg_rst_1 = cfg_rst_n;
    endfunction

    function logic [147:0] res_data();
      return {hi.res, lo.res};
    endfunction

    function logic [63:0] casc_out();
      return hi.acc;
    endfunction
  endclass

endpackage
