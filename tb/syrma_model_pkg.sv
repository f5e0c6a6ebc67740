`ifndef SYRMA_TAPS
`define SYRMA_TAPS 8
`endif

package syrma_model_pkg;

  localparam int TAPS = `SYRMA_TAPS;
  localparam int PAIRS = TAPS / 2;
  localparam int RUN_MAX = 511;

  // banks in the memory mirror
  localparam int BANK_G0 = 0;
  localparam int BANK_T0 = 4;
  localparam int BANK_H0 = 6;

  // register offsets
  localparam int REG_CTRL = 'h0000;
  localparam int REG_STATUS = 'h0004;
  localparam int REG_DELAY = 'h0008;
  localparam int REG_MU = 'h000C;
  localparam int REG_TRAIN = 'h0010;
  localparam int REG_OVERRUN = 'h0014;
  localparam int REG_SKIPPED = 'h0018;
  localparam int REG_POLY_A = 'h0040;
  localparam int REG_POLY_B = 'h0080;
  localparam int REG_SUB_G = 'h00C0;
  localparam int REG_SEC_M = 'h0100;
  localparam int WIN_GRID = 'h1000;
  localparam int WIN_TAP = 'h2000;
  localparam int WIN_HIST0 = 'h3000;
  localparam int WIN_HIST1 = 'h3400;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;

  // address classes
  localparam int KIND_REG = 0;
  localparam int KIND_GRID = 1;
  localparam int KIND_TAP = 2;
  localparam int KIND_HIST = 3;
  localparam int KIND_NONE = 4;

  localparam int TRAIN_RESET = 32'hC3A5_5A3C;

  // arithmetic

  function automatic int sat16(longint v);
    if (v > 32767)
      return 32767;
    if (v < -32768)
      return -32768;
    return int'(v);
  endfunction

  function automatic int sx16(longint v);
    return int'(shortint'(v));
  endfunction

  function automatic int pack2(int low, int high);
    return ((high & 'hFFFF) << 16) | (low & 'hFFFF);
  endfunction

  function automatic int poly_eval(int x, int y, int c[10]);
    longint xl = x;
    longint yl = y;
    longint x2 = (xl * xl) >>> 15;
    longint xy = (xl * yl) >>> 15;
    longint y2 = (yl * yl) >>> 15;
    longint x3 = (x2 * xl) >>> 15;
    longint x2y = (x2 * yl) >>> 15;
    longint xy2 = (xl * y2) >>> 15;
    longint y3 = (y2 * yl) >>> 15;
    longint sum;
    sum = (longint'(c[0]) <<< 14) + c[1] * xl + c[2] * yl + c[3] * x2 + c[4] * xy + c[5] * y2
        + c[6] * x3 + c[7] * x2y + c[8] * xy2 + c[9] * y3;
    return int'(sum >>> 14);
  endfunction

  function automatic int lerp16(int a, int b, int f);
    return a + int'((longint'(f) * longint'(b - a)) >>> 16);
  endfunction

  // grid cell of one coordinate: index and fraction
  function automatic void grid_cell(int v, output int index, output int fraction);
    int u = v + 32768;
    int t = 31 * u;
    index = (t >> 16) & 31;
    fraction = t & 'hFFFF;
  endfunction

  function automatic int grid_bank(int i, int j);
    return 2 * (j & 1) + (i & 1);
  endfunction

  function automatic int grid_word(int i, int j);
    return ((j >> 1) << 4) | (i >> 1);
  endfunction

  function automatic int grid_point_address(int i, int j);
    return WIN_GRID + 4 * (32 * j + i);
  endfunction

  function automatic int subfield_eval(int ga, int gb, int a, int b);
    return sat16((longint'(ga) * a + longint'(gb) * b) >>> 14);
  endfunction

  function automatic int tap_word_address(int set, int channel, int word);
    return ((set & 31) << 3) | ((channel & 3) << 1) | (word & 1);
  endfunction

  function automatic int tap_axi_address(int set, int channel, int pair);
    return WIN_TAP + 4 * (((set & 31) << 4) | ((channel & 3) << 2) | (pair & 3));
  endfunction

  function automatic int fir_eval(int h[TAPS], int x[TAPS]);
    longint sum = 0;
    for (int k = 0; k < TAPS; k++)
      sum += longint'(h[k]) * x[k];
    return sat16(sum >>> 13);
  endfunction

  function automatic int model_eval(int m[4], int x[TAPS]);
    longint sum = 0;
    for (int j = 0; j < 4; j++)
      sum += longint'(m[j]) * x[j];
    return sat16(sum >>> 14);
  endfunction

  function automatic int unsigned lfsr_next(int unsigned l);
    return (l >> 1) ^ ((l & 1) != 0 ? 32'h8020_0003 : 32'h0);
  endfunction

  function automatic int unsigned rotr32(int unsigned l, int r);
    if (r == 0)
      return l;
    return (l >> r) | (l << (32 - r));
  endfunction

  function automatic int lms_tap(int h, int e, int ref_value, int unsigned l, int k, int mu);
    longint dither = 0;
    longint sum;
    if (mu > 0)
      dither = longint'(rotr32(l, 4 * k) & ((32'h1 << mu) - 1));
    sum = longint'(e) * ref_value + dither;
    return sat16(longint'(h) + (sum >>> mu));
  endfunction

  // DAC serial order: bit time b carries data[1] = w[15-b], data[0] = w[7-b]
  function automatic int dac_bits(int w, int b);
    return (((w >> (15 - b)) & 1) << 1) | ((w >> (7 - b)) & 1);
  endfunction

  function automatic int address_kind(int address);
    int a = address & 'hFFFC;
    if (a >= WIN_GRID && a < WIN_GRID + 'h1000)
      return KIND_GRID;
    if (a >= WIN_TAP && a < WIN_TAP + 'h800)
      return KIND_TAP;
    if (a >= WIN_HIST0 && a < WIN_HIST1 + 'h400)
      return KIND_HIST;
    if (a <= REG_SKIPPED)
      return KIND_REG;
    if (a >= REG_POLY_A && a < REG_POLY_A + 40)
      return KIND_REG;
    if (a >= REG_POLY_B && a < REG_POLY_B + 40)
      return KIND_REG;
    if (a >= REG_SUB_G && a < REG_SUB_G + 16)
      return KIND_REG;
    if (a >= REG_SEC_M && a < REG_SEC_M + 64)
      return KIND_REG;
    return KIND_NONE;
  endfunction

  function automatic int strobe_merge(int old_value, int new_value, int strobe);
    int mask = 0;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        mask |= 'hFF << (8 * b);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  // a word of the memory mirror
  typedef struct {
    int value;
    int other;
    bit known;
    bit two;
  } word_t;

  typedef struct {
    longint at;
    int value;
    int count;
    int values[16];
    bit optional;
    longint frame;
  } dac_expect_t;

  typedef struct {
    longint at;
    int channel;
    int value;
  } error_push_t;

  // a sample edge that took no word, or a word that replaced an unused one
  typedef struct {
    longint frame;
    bit overrun;
  } sample_event_t;

  typedef struct {
    longint at;
    int bank;
    int address;
    int value;
    int previous;
    bit due;
    bit ambiguous;
    int unsigned epoch;
  } writeback_t;

  typedef struct {
    int id;
    longint at;
    bit write;
    int kind;
    int bank;
    int address;
    int data;
    int strobe;
    bit done;
    bit accessed;
    bit moved;
    int result;
    bit any_result;
    int expect_response;
    bit any_response;
  } axi_op_t;

  typedef struct {
    longint at;
    int address;
    int data;
    int strobe;
  } reg_write_t;

  typedef struct {
    longint accept_edge;
    int x;
    int y;
    int sx;
    int sy;
    int set;
    bit computed;
    int result[4];
  } step_t;

  class syrma_core;

    // registers (cfg domain, as the core sees them)
    bit run;
    bit adapt;
    bit align[2];
    int delay;
    int mu;
    // MU_SHIFT at this edge and the two before, so the core holds mu_during[1] in the cycle ending here
    int mu_during[3];
    int unsigned train;
    int poly_a[10];
    int poly_b[10];
    int sub_g[4];
    int sec_m[4][4];
    int sec_m_used[4][4];
    // core edges of the words replaced since OVERRUN was last cleared
    longint overrun_edges[$];
    int skipped;
    bit set_error;
    bit lock[2];
    longint adapt_clear_edge;
    longint drain_edge;
    bit drain;

    // memories: G0..G3, T0, T1, H0, H1
    word_t memory[8][256];

    // core state
    bit in_reset;
    longint release_edge;
    longint frame;
    int cycle;
    int unsigned lfsr;
    int unsigned epoch;
    int x_line[4][TAPS];
    int set_now;
    int tap_reg[4][2][2];
    bit tap_known[4][2][2];
    bit tap_two[4][2][2];
    int tap_other[4][2][2];
    int ref_line[4][TAPS];
    bit ref_known[4][TAPS];
    int hist_read[2];
    bit hist_read_known[2];
    int hist_read_address[2];
    int r_now[4];
    int r_last[4];
    bit error_valid[4];
    int error_value[4];
    bit operand_valid[4];
    int operand_value[4];
    int run_count;
    bit enable_now;
    bit enable_next;
    step_t steps[$];
    error_push_t errors[$];
    writeback_t writebacks[$];
    axi_op_t ops[$];
    reg_write_t reg_writes[$];
    longint restarts[$];
    longint steal_edge[2];
    int next_id;

    // per frame logs for the plant and the checks
    int log_x[4][1024];
    int log_y[4][1024];
    longint log_y_frame[4][1024];
    int log_set[1024];
    bit log_update[4][1024];
    longint log_frame_valid[1024];

    // expected DAC words
    dac_expect_t dac_queue[4][$];

    // sample edges without a word and replaced words of each channel, while logging is on
    bit log_samples;
    sample_event_t sample_events[4][$];

    // counters and failure report
    int failures;
    int debug_channel = -1;
    int updates;
    int cancelled;
    // grid writes of a word that the step reads at the same edge, and at the next edge
    int grid_write_met;
    int grid_write_before;
    int writes_made;
    int unchecked;
    longint last_edge;

    function new();
      for (int b = 0; b < 8; b++)
        for (int a = 0; a < 256; a++) begin
          memory[b][a].known = 0;
          memory[b][a].two = 0;
          memory[b][a].value = 0;
          memory[b][a].other = 0;
        end
      failures = 0;
      updates = 0;
      cancelled = 0;
      grid_write_met = 0;
      grid_write_before = 0;
      writes_made = 0;
      unchecked = 0;
      next_id = 1;
      epoch = 0;
      in_reset = 1;
      lock[0] = 0;
      lock[1] = 0;
      registers_reset();
      for (int i = 0; i < 1024; i++) begin
        log_frame_valid[i] = -1;
        for (int c = 0; c < 4; c++)
          log_y_frame[c][i] = -1;
      end
      steal_edge[0] = -1;
      steal_edge[1] = -1;
    endfunction

    function void fail(string text);
      failures++;
      if (failures <= 12)
        $display("MISMATCH edge %0d frame %0d: %s", last_edge, frame, text);
    endfunction

    function void registers_reset();
      run = 0;
      adapt = 0;
      align[0] = 0;
      align[1] = 0;
      delay = 1;
      mu = 16;
      train = TRAIN_RESET;
      for (int k = 0; k < 10; k++) begin
        poly_a[k] = 0;
        poly_b[k] = 0;
      end
      poly_a[1] = 'h4000;
      poly_b[2] = 'h4000;
      sub_g[0] = 'h4000;
      sub_g[1] = 0;
      sub_g[2] = 0;
      sub_g[3] = 'h4000;
      for (int c = 0; c < 4; c++)
        for (int j = 0; j < 4; j++)
          sec_m[c][j] = j == 0 ? 'h4000 : 0;
      overrun_edges.delete();
      skipped = 0;
      set_error = 0;
      adapt_clear_edge = -100;
      drain = 0;
    endfunction

    // frame position of an absolute core edge (E_q of frame n)
    function longint edge_of(longint n, int q);
      return release_edge + 8 * n + q + 1;
    endfunction

    function int phase_of(longint e);
      return int'((e - release_edge - 1) % 8);
    endfunction

    function longint frame_of(longint e);
      return (e - release_edge - 1) / 8;
    endfunction

    // register file

    function int reg_read(int address, longint e);
      int a = address & 'hFFFC;
      int v = 0;
      case (a)
        REG_CTRL: v = int'(run) | (int'(adapt) << 1) | (int'(align[0]) << 2) | (int'(align[1]) << 3);
        REG_STATUS: v = int'(lock[0]) | (int'(lock[1]) << 1) | (int'(set_error) << 2) | (int'(lms_idle(e)) << 3);
        REG_DELAY: v = delay;
        REG_MU: v = mu;
        REG_TRAIN: v = train;
        REG_OVERRUN: v = overrun_seen(e);
        REG_SKIPPED: v = skipped;
        default: begin
          if (a >= REG_POLY_A && a < REG_POLY_A + 40)
            v = poly_a[(a - REG_POLY_A) / 4] & 'hFFFF;
          else if (a >= REG_POLY_B && a < REG_POLY_B + 40)
            v = poly_b[(a - REG_POLY_B) / 4] & 'hFFFF;
          else if (a >= REG_SUB_G && a < REG_SUB_G + 16)
            v = sub_g[(a - REG_SUB_G) / 4] & 'hFFFF;
          else if (a >= REG_SEC_M && a < REG_SEC_M + 64)
            v = sec_m[(a - REG_SEC_M) / 16][((a - REG_SEC_M) / 4) % 4] & 'hFFFF;
        end
      endcase
      return v;
    endfunction

    function void reg_apply(reg_write_t w);
      int a = w.address & 'hFFFC;
      int v;
      case (a)
        REG_CTRL: begin
          v = strobe_merge(reg_read(a, w.at), w.data, w.strobe);
          if (adapt && !v[1])
            adapt_clear_edge = w.at;
          run = v[0];
          adapt = v[1];
          align[0] = v[2];
          align[1] = v[3];
        end
        REG_STATUS: begin
          if (w.strobe[0] && w.data[2])
            set_error = 0;
        end
        REG_DELAY: begin
          v = strobe_merge(delay, w.data, w.strobe) & 'hFF;
          delay = v == 0 ? 1 : v;
        end
        REG_MU: mu = strobe_merge(mu, w.data, w.strobe) & 31;
        REG_TRAIN: begin
          if (!align[0] && !align[1])
            train = strobe_merge(train, w.data, w.strobe);
        end
        REG_OVERRUN: begin
          while (overrun_edges.size() > 0 && overrun_edges[0] < w.at)
            void'(overrun_edges.pop_front());
        end
        REG_SKIPPED: skipped = 0;
        default: begin
          if (a >= REG_POLY_A && a < REG_POLY_A + 40)
            poly_a[(a - REG_POLY_A) / 4] = sx16(strobe_merge(poly_a[(a - REG_POLY_A) / 4], w.data, w.strobe));
          else if (a >= REG_POLY_B && a < REG_POLY_B + 40)
            poly_b[(a - REG_POLY_B) / 4] = sx16(strobe_merge(poly_b[(a - REG_POLY_B) / 4], w.data, w.strobe));
          else if (a >= REG_SUB_G && a < REG_SUB_G + 16)
            sub_g[(a - REG_SUB_G) / 4] = sx16(strobe_merge(sub_g[(a - REG_SUB_G) / 4], w.data, w.strobe));
          else if (a >= REG_SEC_M && a < REG_SEC_M + 64)
            sec_m[(a - REG_SEC_M) / 16][((a - REG_SEC_M) / 4) % 4] =
              sx16(strobe_merge(sec_m[(a - REG_SEC_M) / 16][((a - REG_SEC_M) / 4) % 4], w.data, w.strobe));
        end
      endcase
    endfunction

    // LMS_IDLE: ADAPT clear and no write-back can follow (two cycles after the clear)
    function bit lms_idle(longint e);
      return !adapt && (e > adapt_clear_edge + 2);
    endfunction

    function bit lms_idle_certain(longint e);
      return adapt || (e > adapt_clear_edge + 4) || (e <= adapt_clear_edge);
    endfunction

    // memory mirror helpers

    function void mem_write(int bank, int address, int value);
      memory[bank][address].value = value;
      memory[bank][address].known = 1;
      memory[bank][address].two = 0;
    endfunction

    function void mem_write_maybe(int bank, int address, int value);
      word_t w = memory[bank][address];
      if (!w.known)
        return;
      if (w.two) begin
        if (w.value != value && w.other != value)
          memory[bank][address].known = 0;
        return;
      end
      if (w.value == value)
        return;
      memory[bank][address].other = w.value;
      memory[bank][address].value = value;
      memory[bank][address].two = 1;
    endfunction

    // check a word read through AXI and settle the mirror on it
    function bit mem_check(int bank, int address, int seen);
      word_t w = memory[bank][address];
      if (!w.known || (w.two && (seen == w.value || seen == w.other)) || (!w.two && seen == w.value)) begin
        mem_write(bank, address, seen);
        return 1;
      end
      return 0;
    endfunction

    // the bench settles a word after an access that reset may have cut
    function void mem_either(int bank, int address, int value);
      mem_write_maybe(bank, address, value);
    endfunction

    // reset of the core domain (the edge at which its flops clear)
    function void core_reset(longint e);
      last_edge = e;
      in_reset = 1;
      steps.delete();
      writebacks.delete();
      errors.delete();
      restarts.delete();
      for (int c = 0; c < 4; c++) begin
        while (dac_queue[c].size() > 0 && dac_queue[c][$].at >= e - 8) begin
          if (dac_queue[c][$].at >= e)
            void'(dac_queue[c].pop_back());
          else begin
            dac_queue[c][$].optional = 1;
            break;
          end
        end
      end
      epoch++;
      apply_registers(e);
    endfunction

    // first cycle of frame 0 begins after edge e
    function void core_release(longint e);
      release_edge = e;
      last_edge = e;
      in_reset = 0;
      frame = 0;
      cycle = 0;
      lfsr = 1;
      set_now = 0;
      run_count = 0;
      enable_now = 0;
      enable_next = 0;
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < TAPS; k++) begin
          x_line[c][k] = 0;
          ref_line[c][k] = 0;
          ref_known[c][k] = 1;
        end
        error_valid[c] = 0;
        operand_valid[c] = 0;
        r_now[c] = 0;
        r_last[c] = 0;
        for (int j = 0; j < 2; j++)
          for (int b = 0; b < 2; b++) begin
            tap_reg[c][j][b] = 0;
            tap_known[c][j][b] = 0;
            tap_two[c][j][b] = 0;
          end
      end
      hist_read_known[0] = 0;
      hist_read_known[1] = 0;
      log_frame(0);
      dac_push(0, e + 6, 0);
      log_y[0][0] = 0;
      log_y_frame[0][0] = 0;
      for (int c = 1; c < 4; c++)
        log_y_frame[c][0] = -1;
      apply_registers(e);
      for (int i = 0; i < 3; i++)
        mu_during[i] = mu;
      sec_m_used = sec_m;
    endfunction

    function void log_frame(longint n);
      int i = int'(n % 1024);
      log_frame_valid[i] = n;
      log_set[i] = set_now;
      for (int c = 0; c < 4; c++) begin
        log_x[c][i] = x_line[c][0];
        log_update[c][i] = 0;
      end
    endfunction

    function void dac_push(int c, longint e, int value);
      dac_expect_t d;
      d.at = e;
      d.value = value;
      d.count = 1;
      d.values[0] = value;
      d.optional = 0;
      d.frame = frame_of(e);
      dac_queue[c].push_back(d);
    endfunction

    // inputs from the bench

    function void accept_step(longint e, logic [71:0] data);
      step_t s;
      if (in_reset) begin
        fail($sformatf("step accepted while the core is in reset"));
        return;
      end
      if (phase_of(e) != 7)
        fail($sformatf("step accepted at frame cycle %0d, not 7", phase_of(e)));
      s.accept_edge = e;
      s.x = sx16(data[15:0]);
      s.y = sx16(data[31:16]);
      s.sx = sx16(data[47:32]);
      s.sy = sx16(data[63:48]);
      s.set = data[68:64];
      s.computed = 0;
      if (data[71:69] != 0)
        set_error = 1;
      steps.push_back(s);
    endfunction

    function void push_error(longint e, int c, int value);
      error_push_t p;
      if (in_reset || e <= release_edge + 4)
        return;
      p.at = e;
      p.channel = c;
      p.value = value;
      errors.push_back(p);
    endfunction

    // a write whose handshake completes at edge e holds the count at 0 at edges e + 1 and e + 2
    function void restart_event(longint e);
      restarts.push_back(e + 1);
      restarts.push_back(e + 2);
    endfunction

    function void register_write(longint e, int address, int data, int strobe);
      reg_write_t w;
      w.at = e;
      w.address = address;
      w.data = data;
      w.strobe = strobe;
      reg_writes.push_back(w);
      if ((address & 'hFFFC) == REG_DELAY || ((address & 'hFFFC) >= REG_SEC_M && (address & 'hFFFC) < REG_SEC_M + 64))
        restart_event(e);
    endfunction

    // an AXI handshake at core edge e (a cfg edge); core_reset_seen is the bench's view
    // of core reset in the cfg domain: 0 no, 1 yes, 2 either
    function int axi_request(longint e, bit write, int address, int data, int strobe, int core_reset_seen);
      axi_op_t op;
      int a = address & 'hFFFC;
      op.id = next_id++;
      op.write = write;
      op.kind = address_kind(a);
      op.data = data;
      op.strobe = strobe;
      op.done = 0;
      op.accessed = 0;
      op.moved = 0;
      op.any_result = 0;
      op.result = 0;
      op.any_response = 0;
      op.expect_response = RESP_OKAY;
      op.at = e + 2;
      case (op.kind)
        KIND_GRID: begin
          int p = (a - WIN_GRID) / 4;
          op.bank = BANK_G0 + grid_bank(p % 32, p / 32);
          op.address = grid_word(p % 32, p / 32);
        end
        KIND_TAP: begin
          int w = (a - WIN_TAP) / 4;
          op.bank = BANK_T0 + (w & 1);
          op.address = ((w >> 2) << 1) | ((w >> 1) & 1);
        end
        KIND_HIST: begin
          op.bank = a >= WIN_HIST1 ? BANK_H0 + 1 : BANK_H0;
          op.address = ((a - WIN_HIST0) / 4) & 255;
        end
        default: begin
          op.bank = 0;
          op.address = 0;
        end
      endcase
      if (op.kind == KIND_NONE) begin
        op.expect_response = RESP_DECERR;
        op.done = 1;
      end else if (op.kind == KIND_REG) begin
        op.done = 1;
        if (write)
          register_write(e, address, data, strobe);
        else begin
          op.result = reg_read(a, e);
          if (a == REG_STATUS || a == REG_OVERRUN || a == REG_SKIPPED)
            op.any_result = 1;
        end
      end else begin
        if (core_reset_seen == 1) begin
          op.expect_response = RESP_SLVERR;
          op.done = 1;
        end else begin
          if (core_reset_seen == 2)
            op.any_response = 1;
          if (write && op.kind == KIND_HIST) begin
            op.expect_response = RESP_SLVERR;
            op.done = 1;
          end else if (write && op.kind == KIND_TAP) begin
            // a refused tap write changes no tap, so it does not restart the set-run count
            if (adapt || !lms_idle(e)) begin
              op.expect_response = RESP_SLVERR;
              op.done = 1;
              if (!lms_idle_certain(e))
                op.any_response = 1;
            end else
              restart_event(e);
          end
          if (!op.done && (in_reset || core_reset_seen == 2)) begin
            // the access may be cut by reset: either outcome is allowed
            op.any_result = 1;
            op.done = 1;
            if (write)
              mem_write_maybe(op.bank, op.address, strobe_merge(memory[op.bank][op.address].value, data, strobe));
          end
          if (!op.done && !write && op.kind == KIND_TAP && adapt)
            steal_edge[op.bank - BANK_T0] = op.at;
        end
      end
      ops.push_back(op);
      return op.id;
    endfunction

    // the result of a request, once its response has come
    function bit axi_result(int id, output axi_op_t op);
      for (int i = 0; i < ops.size(); i++)
        if (ops[i].id == id) begin
          op = ops[i];
          ops.delete(i);
          return 1;
        end
      return 0;
    endfunction

    // a request whose response will never come (cfg reset)
    function void axi_drop(int id);
      for (int i = 0; i < ops.size(); i++)
        if (ops[i].id == id) begin
          if (!ops[i].done && ops[i].write)
            mem_write_maybe(ops[i].bank, ops[i].address,
                            strobe_merge(memory[ops[i].bank][ops[i].address].value, ops[i].data, ops[i].strobe));
          ops.delete(i);
          return;
        end
    endfunction

    // drain of a configuration reset seen by the core from edge e; registers clear at edge clear_edge
    function void cfg_reset(longint e, longint clear_edge);
      reg_write_t w;
      drain_edge = e;
      drain = 1;
      w.at = clear_edge;
      w.address = -1;
      w.data = 0;
      w.strobe = 0;
      reg_writes.push_back(w);
    endfunction

    function void cfg_release();
      drain = 0;
    endfunction

    // per-edge step of the core

    function int next_set();
      longint e7 = edge_of(frame, 7);
      foreach (steps[i])
        if (steps[i].accept_edge + 16 == e7)
          return steps[i].set;
      return set_now;
    endfunction

    function void compute_step(int index, longint e);
      step_t s = steps[index];
      int i, j, fx, fy;
      int px, py;
      int g[4];
      int gx[4];
      int gy[4];
      int res_x, res_y;
      bit known = 1;
      px = poly_eval(s.x, s.y, poly_a);
      py = poly_eval(s.x, s.y, poly_b);
      grid_cell(s.x, i, fx);
      grid_cell(s.y, j, fy);
      for (int n = 0; n < 4; n++) begin
        int pi = i + (n & 1);
        int pj = j + (n >> 1);
        word_t w = memory[BANK_G0 + grid_bank(pi, pj)][grid_word(pi, pj)];
        if (!w.known || w.two)
          known = 0;
        gx[n] = sx16(w.value);
        gy[n] = sx16(w.value >>> 16);
      end
      if (!known)
        fail($sformatf("grid cell (%0d, %0d) read before it was written", i, j));
      res_x = lerp16(lerp16(gx[0], gx[1], fx), lerp16(gx[2], gx[3], fx), fy);
      res_y = lerp16(lerp16(gy[0], gy[1], fx), lerp16(gy[2], gy[3], fx), fy);
      steps[index].result[0] = sat16(longint'(px) + res_x);
      steps[index].result[1] = sat16(longint'(py) + res_y);
      steps[index].result[2] = subfield_eval(sub_g[0], sub_g[1], s.sx, s.sy);
      steps[index].result[3] = subfield_eval(sub_g[2], sub_g[3], s.sx, s.sy);
      steps[index].computed = 1;
    endfunction

    // grid read addresses of port 1 at edge e (-1 where none)
    function void grid_read_addresses(longint e, output int address[4]);
      for (int b = 0; b < 4; b++)
        address[b] = -1;
      foreach (steps[n])
        if (steps[n].accept_edge + 3 == e) begin
          int i, j, fx, fy;
          grid_cell(steps[n].x, i, fx);
          grid_cell(steps[n].y, j, fy);
          for (int k = 0; k < 4; k++) begin
            int pi = i + (k & 1);
            int pj = j + (k >> 1);
            address[grid_bank(pi, pj)] = grid_word(pi, pj);
          end
        end
    endfunction

    function void fir_output(int c, longint e, longint n);
      int h[TAPS];
      int x[TAPS];
      int amb[$];
      dac_expect_t d;
      bit known = 1;
      for (int k = 0; k < TAPS; k++)
        x[k] = x_line[c][k];
      for (int p = 0; p < PAIRS; p++) begin
        int j = p >> 1;
        int b = p & 1;
        h[2 * p] = sx16(tap_reg[c][j][b]);
        h[2 * p + 1] = sx16(tap_reg[c][j][b] >>> 16);
        if (!tap_known[c][j][b])
          known = 0;
        if (tap_two[c][j][b])
          amb.push_back(p);
      end
      d.at = e + 6;
      d.optional = 0;
      d.frame = n;
      d.value = fir_eval(h, x);
      d.count = 1;
      d.values[0] = d.value;
      if (!known) begin
        bit zero = 1;
        for (int k = 0; k < TAPS; k++)
          if (x[k] != 0)
            zero = 0;
        if (zero)
          d.value = 0;
        else begin
          d.count = 0;
          unchecked++;
        end
      end else if (amb.size() > 0) begin
        d.count = 0;
        for (int m = 0; m < (1 << amb.size()) && m < 16; m++) begin
          int hh[TAPS] = h;
          for (int a = 0; a < amb.size(); a++)
            if (m[a]) begin
              int p = amb[a];
              int w = tap_other[c][p >> 1][p & 1];
              hh[2 * p] = sx16(w);
              hh[2 * p + 1] = sx16(w >>> 16);
            end
          d.values[d.count++] = fir_eval(hh, x);
        end
      end
      dac_queue[c].push_back(d);
      log_y[c][int'(n % 1024)] = d.value;
      log_y_frame[c][int'(n % 1024)] = n;
    endfunction

    function void lms_compute(int c, longint e);
      int h[TAPS];
      int hn[TAPS];
      bit bad = 0;
      bit taken = operand_valid[c];
      operand_valid[c] = 0;
      if (!taken || !enable_now)
        return;
      for (int p = 0; p < PAIRS; p++) begin
        int j = p >> 1;
        int b = p & 1;
        h[2 * p] = sx16(tap_reg[c][j][b]);
        h[2 * p + 1] = sx16(tap_reg[c][j][b] >>> 16);
        if (!tap_known[c][j][b] || tap_two[c][j][b])
          bad = 1;
      end
      // the products of the low taps were registered one edge earlier, and each keeps the MU_SHIFT of its own
      // cycle for both the dither mask and the shift
      for (int k = 0; k < TAPS; k++) begin
        int shift = k < TAPS / 2 ? mu_during[2] : mu_during[1];
        if (!ref_known[c][k])
          fail($sformatf("update of channel %0d would use a history word not written since reset", c));
        hn[k] = lms_tap(h[k], operand_value[c], ref_line[c][k], lfsr, k, shift);
      end
      for (longint m = frame - delay - TAPS - 3; m <= frame; m++)
        if (frame_known(m) && log_set[int'(m % 1024)] != set_now)
          fail($sformatf("update of set %0d in frame %0d follows frame %0d of set %0d", set_now, frame, m,
                         log_set[int'(m % 1024)]));
      updates++;
      log_update[c][int'(frame % 1024)] = 1;
      if (debug_channel == c)
        $display("model: frame %0d ch %0d set %0d e %0d mu %0d %0d lfsr %08h ref %p taps %p -> %p bad %0d", frame,
                 c, set_now, operand_value[c], mu_during[2], mu_during[1], lfsr, ref_line[c], h, hn, bad);
      for (int p = 0; p < PAIRS; p++) begin
        writeback_t w;
        w.bank = BANK_T0 + (p & 1);
        w.address = tap_word_address(set_now, c, p >> 1);
        w.value = pack2(hn[2 * p], hn[2 * p + 1]);
        w.previous = tap_reg[c][p >> 1][p & 1];
        w.at = (2 * p + 1 < TAPS / 2) ? e + 1 : e + 2;
        w.due = 1;
        w.ambiguous = bad;
        w.epoch = epoch;
        writebacks.push_back(w);
      end
    endfunction

    function void tick(longint e);
      int q;
      bit restart_now;
      int grid_address[4];
      int tap_address[2];
      last_edge = e;

      if (in_reset) begin
        apply_registers(e);
        finish_ops_in_reset(e);
        return;
      end
      q = cycle;
      mu_during[2] = mu_during[1];
      mu_during[1] = mu_during[0];
      mu_during[0] = mu;

      // restart events
      restart_now = 0;
      foreach (restarts[i])
        if (restarts[i] == e)
          restart_now = 1;
      if (restart_now)
        run_count = 0;

      // error words popped at this edge
      for (int i = 0; i < errors.size(); i++) begin
        if (errors[i].at == e) begin
          int c = errors[i].channel;
          if (error_valid[c]) begin
            overrun_edges.push_back(e);
            log_sample(c, 1);
          end
          if (q == ((2 * c + 6) % 8)) begin
            error_valid[c] = 0;
            operand_valid[c] = 1;
            operand_value[c] = errors[i].value;
            errors[i].at = -1;
          end else begin
            error_valid[c] = 1;
            error_value[c] = errors[i].value;
          end
        end
      end
      while (errors.size() > 0 && errors[0].at <= e)
        void'(errors.pop_front());

      // error sample edges S_c (a bypassed word was taken above)
      for (int c = 0; c < 4; c++)
        if (q == ((2 * c + 6) % 8) && !operand_valid[c]) begin
          if (error_valid[c]) begin
            operand_valid[c] = 1;
            operand_value[c] = error_value[c];
            error_valid[c] = 0;
          end else
            log_sample(c, 0);
        end

      // port 1 reads of the tap banks
      tap_address[0] = -1;
      tap_address[1] = -1;
      for (int c = 0; c < 4; c++)
        for (int j = 0; j < 2; j++)
          if (((2 * c + j + 6) % 8) == q && (j == 0 || PAIRS > 2)) begin
            int s = (c == 0) ? next_set() : set_now;
            int a = tap_word_address(s, c, j);
            tap_address[0] = a;
            tap_address[1] = a;
            for (int b = 0; b < 2; b++) begin
              word_t w = memory[BANK_T0 + b][a];
              tap_reg[c][j][b] = w.value;
              tap_known[c][j][b] = w.known;
              tap_two[c][j][b] = w.two;
              tap_other[c][j][b] = w.other;
            end
          end

      // grid read of a step
      grid_read_addresses(e, grid_address);
      foreach (steps[n])
        if (steps[n].accept_edge + 3 == e)
          compute_step(n, e);

      // history reads
      if (q == 3 || q == 7) begin
        int h = q == 3 ? 0 : 1;
        int a = int'((frame - delay) % 256);
        if (a < 0)
          a += 256;
        hist_read_address[h] = a;
        hist_read[h] = memory[BANK_H0 + h][a].value;
        hist_read_known[h] = memory[BANK_H0 + h][a].known && !memory[BANK_H0 + h][a].two;
      end

      // LMS products and write-back values
      for (int c = 0; c < 4; c++)
        if (q == 2 * c)
          lms_compute(c, e);

      // model outputs and history writes. The operands of products j = 0, 1 load at the edge before cycle 2c
      // and those of j = 2, 3 at the edge before cycle 2c + 1, so a register change between them gives a mix.
      for (int c = 0; c < 4; c++) begin
        if (q == (2 * c + 7) % 8)
          for (int j = 0; j < 2; j++)
            sec_m_used[c][j] = sec_m[c][j];
        if (q == 2 * c)
          for (int j = 2; j < 4; j++)
            sec_m_used[c][j] = sec_m[c][j];
        if (q == 2 * c + 1)
          r_now[c] = model_eval(sec_m_used[c], x_line[c]);
      end
      if (q == 5)
        mem_write(BANK_H0, int'(frame % 256), pack2(r_now[0], r_now[1]));
      if (q == 1 && frame >= 1)
        mem_write(BANK_H0 + 1, int'((frame - 1) % 256), pack2(r_last[2], r_last[3]));

      // AXI accesses on port 0, write-backs
      port0(e, q, grid_address, tap_address);

      // reference shift registers
      if (q == 4)
        for (int c = 0; c < 2; c++) begin
          for (int k = TAPS - 1; k > 0; k--) begin
            ref_line[c][k] = ref_line[c][k - 1];
            ref_known[c][k] = ref_known[c][k - 1];
          end
          ref_line[c][0] = sx16(hist_read[0] >>> (16 * c));
          ref_known[c][0] = hist_read_known[0];
        end
      if (q == 0)
        for (int c = 2; c < 4; c++) begin
          for (int k = TAPS - 1; k > 0; k--) begin
            ref_line[c][k] = ref_line[c][k - 1];
            ref_known[c][k] = ref_known[c][k - 1];
          end
          ref_line[c][0] = sx16(hist_read[1] >>> (16 * (c - 2)));
          ref_known[c][0] = hist_read_known[1];
        end

      // set-run count and update enable of the next frame
      if (q == 5) begin
        int s = next_set();
        if (!restart_now)
          run_count = (s != set_now) ? 0 : (run_count < RUN_MAX ? run_count + 1 : RUN_MAX);
        enable_next = adapt && (run_count >= delay + TAPS + 3);
      end

      // a restart after the decision and before E_7 cancels it, because the delayed reads may use a new D
      if ((q == 6 || q == 7) && restart_now && enable_next) begin
        enable_next = 0;
        cancelled++;
      end
      while (restarts.size() > 0 && restarts[0] <= e)
        void'(restarts.pop_front());

      // frame boundary: corrected coordinates, set, delay lines
      if (q == 7) begin
        int s = next_set();
        int xn[4];
        for (int c = 0; c < 4; c++)
          xn[c] = x_line[c][0];
        for (int n = 0; n < steps.size(); n++)
          if (steps[n].accept_edge + 16 == e)
            for (int c = 0; c < 4; c++)
              xn[c] = steps[n].result[c];
        while (steps.size() > 0 && steps[0].accept_edge + 16 <= e)
          void'(steps.pop_front());
        for (int c = 0; c < 4; c++) begin
          for (int k = TAPS - 1; k > 0; k--)
            x_line[c][k] = x_line[c][k - 1];
          x_line[c][0] = xn[c];
          r_last[c] = r_now[c];
        end
        set_now = s;
        enable_now = enable_next;
      end

      // FIR outputs (after the tap register holds both words of the channel)
      for (int c = 0; c < 4; c++)
        if (q == ((2 * c + 7) % 8))
          fir_output(c, e, c == 0 ? frame + 1 : frame);

      apply_registers(e);

      lfsr = lfsr_next(lfsr);
      cycle = (q + 1) % 8;
      if (q == 7) begin
        frame++;
        log_frame(frame);
      end
    endfunction

    function void apply_registers(longint e);
      while (reg_writes.size() > 0 && reg_writes[0].at <= e) begin
        reg_write_t w = reg_writes.pop_front();
        if (w.address == -1)
          registers_reset();
        else
          reg_apply(w);
      end
    endfunction

    function void finish_ops_in_reset(longint e);
      foreach (ops[i])
        if (!ops[i].done && ops[i].at <= e) begin
          ops[i].done = 1;
          ops[i].any_result = 1;
          if (ops[i].write)
            mem_write_maybe(ops[i].bank, ops[i].address,
                            strobe_merge(memory[ops[i].bank][ops[i].address].value, ops[i].data, ops[i].strobe));
        end
    endfunction

    function void port0(longint e, int q, int grid_address[4], int tap_address[2]);
      int grid_next[4];
      grid_read_addresses(e + 1, grid_next);

      // moves: same word on both ports, history read against the history write
      foreach (ops[i])
        if (!ops[i].done && ops[i].at == e) begin
          if (ops[i].write && ops[i].kind == KIND_GRID && grid_address[ops[i].bank - BANK_G0] == ops[i].address) begin
            ops[i].at = e + 1;
            grid_write_met++;
          end else if (ops[i].write && ops[i].kind == KIND_GRID && grid_next[ops[i].bank - BANK_G0] == ops[i].address)
            grid_write_before++;
          if (ops[i].write && ops[i].kind == KIND_TAP && tap_address[ops[i].bank - BANK_T0] == ops[i].address)
            ops[i].at = e + 1;
          if (!ops[i].write && ops[i].kind == KIND_HIST &&
              ((ops[i].bank == BANK_H0 && q == 5) || (ops[i].bank == BANK_H0 + 1 && q == 1 && frame >= 1)))
            ops[i].at = e + 1;
          if (ops[i].at != e)
            ops[i].moved = 1;
        end

      // AXI reads see the word before any write of this edge
      foreach (ops[i])
        if (!ops[i].done && ops[i].at == e && !ops[i].write) begin
          word_t w = memory[ops[i].bank][ops[i].address];
          ops[i].done = 1;
          ops[i].accessed = 1;
          ops[i].result = w.value;
          ops[i].any_result = !w.known || w.two;
        end

      // LMS write-backs
      for (int i = 0; i < writebacks.size(); i++) begin
        writeback_t w = writebacks[i];
        bit draining = drain && e >= drain_edge - 1;
        if (w.at != e)
          continue;
        if (w.epoch != epoch)
          continue;
        if (steal_edge[w.bank - BANK_T0] == e) begin
          if (adapt && !draining)
            skipped = skipped < 65535 ? skipped + 1 : skipped;
          continue;
        end
        if (e <= adapt_clear_edge + 2 && e > adapt_clear_edge) begin
          mem_write_maybe(w.bank, w.address, w.value);
          continue;
        end
        if (draining && e <= drain_edge + 2) begin
          mem_write_maybe(w.bank, w.address, w.value);
          continue;
        end
        if (!adapt || draining)
          continue;
        if (w.ambiguous)
          memory[w.bank][w.address].known = 0;
        else
          mem_write(w.bank, w.address, w.value);
        writes_made++;
      end
      while (writebacks.size() > 0 && writebacks[0].at <= e)
        void'(writebacks.pop_front());

      // AXI writes
      foreach (ops[i])
        if (!ops[i].done && ops[i].at == e && ops[i].write) begin
          ops[i].done = 1;
          ops[i].accessed = 1;
          ops[i].result = memory[ops[i].bank][ops[i].address].value;
          if (memory[ops[i].bank][ops[i].address].known && !memory[ops[i].bank][ops[i].address].two)
            mem_write(ops[i].bank, ops[i].address,
                      strobe_merge(memory[ops[i].bank][ops[i].address].value, ops[i].data, ops[i].strobe));
          else if (ops[i].strobe == 'hF)
            mem_write(ops[i].bank, ops[i].address, ops[i].data);
          else
            memory[ops[i].bank][ops[i].address].known = 0;
        end
    endfunction

    // DAC word seen by the bench on lane c, starting after edge e
    function void dac_seen(int c, longint e, int value);
      while (dac_queue[c].size() > 0 && dac_queue[c][0].at < e) begin
        dac_expect_t d = dac_queue[c].pop_front();
        if (!d.optional)
          fail($sformatf("lane %0d: expected word %0d after edge %0d (frame %0d) never started", c,
                         d.value, d.at, d.frame));
      end
      if (dac_queue[c].size() == 0 || dac_queue[c][0].at != e) begin
        fail($sformatf("lane %0d: unexpected word %0d after edge %0d", c, sx16(value), e));
        return;
      end
      begin
        dac_expect_t d = dac_queue[c].pop_front();
        bit ok = 0;
        if (d.count == 0)
          ok = 1;
        for (int i = 0; i < d.count; i++)
          if (sx16(value) == d.values[i])
            ok = 1;
        if (!ok)
          fail($sformatf("lane %0d frame %0d: DAC word %0d, expected %0d", c, d.frame, sx16(value), d.value));
      end
    endfunction

    // expected words due before edge e that never started
    function void dac_flush(longint e);
      for (int c = 0; c < 4; c++)
        while (dac_queue[c].size() > 0 && dac_queue[c][0].at < e) begin
          dac_expect_t d = dac_queue[c].pop_front();
          if (!d.optional)
            fail($sformatf("lane %0d: expected word %0d after edge %0d (frame %0d) never started", c,
                           d.value, d.at, d.frame));
        end
    endfunction

    // OVERRUN as a register read at cfg edge x returns it. A word replaced at core edge e reaches the
    // register at the first cfg edge after e, and a read at x returns what the register held before x.
    // A clear at x therefore drops the words replaced up to x - 1 and keeps one replaced at x.
    function int overrun_seen(longint x);
      int count = 0;
      foreach (overrun_edges[i])
        if (overrun_edges[i] <= x - 3)
          count++;
      return count < 65535 ? count : 65535;
    endfunction

    function void log_sample(int c, bit overrun);
      sample_event_t event_entry;
      if (!log_samples)
        return;
      event_entry.frame = frame;
      event_entry.overrun = overrun;
      sample_events[c].push_back(event_entry);
    endfunction

    // per-frame values for the plant model
    function bit frame_known(longint n);
      return n >= 0 && log_frame_valid[int'(n % 1024)] == n;
    endfunction

    function bit output_known(int c, longint n);
      return n >= 0 && log_y_frame[c][int'(n % 1024)] == n;
    endfunction

  endclass

endpackage
