// Dugong-PSR top-level testbench, checked against the reference model's case files
`timescale 1ns/1ps

module psr_tb;

  // event kinds of the case files
  localparam int EV_WAVE = 1;
  localparam int EV_SYNC = 2;
  localparam int EV_CFG = 3;
  localparam int EV_AXIW = 4;
  localparam int EV_CORE_RESET = 5;
  localparam int EV_AXI_RESET = 6;
  localparam int EV_BOTH_RESET = 7;
  localparam int EV_SNAP = 8;
  localparam int EV_PCT = 9;
  localparam int EV_RINGPEEK = 10;
  localparam int EV_SYNCCHK = 11;
  localparam int EV_RINGCHK = 12;
  localparam int EV_CALIB = 13;
  localparam int EV_END = 14;
  localparam int EV_READCHK = 15;
  localparam int EV_READRANGE = 16;
  localparam int EV_HISTREAD = 17;
  localparam int EV_PCTCLEAR = 18;
  localparam int EV_CFGCHK = 19;
  localparam int EV_SUMMARY_WAIT = 20;
  localparam int EV_CFGAT = 21;
  localparam int EV_TREND_KEEP = 25;

  localparam int CHECK_RING = 1;
  localparam int CHECK_HIST = 2;
  localparam int CHECK_TREND = 8;
  localparam int CHECK_SUMMARY = 16;
  localparam int CHECK_FIGURES = 32;
  localparam int CHECK_COUNTS = 64;
  localparam int CHECK_SUFFIX = 128;

  localparam int PCT_START_ONLY = 1;
  localparam int PCT_CHECK_ONLY = 2;
  localparam int PCT_NO_IRQ = 4;
  localparam int READ_MAY_FAIL = 1;

  // AXI register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_IRQ_STATUS = 12'h008;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] A_SYNC_LO = 12'h010;
  localparam logic [11:0] A_SYNC_HI = 12'h014;
  localparam logic [11:0] A_SYNC_COUNT = 12'h018;
  localparam logic [11:0] A_BIN_MAP = 12'h020;
  localparam logic [11:0] A_PCT_CFG = 12'h030;
  localparam logic [11:0] A_PCT_CMD = 12'h034;
  localparam logic [11:0] A_HIST_CLEAR = 12'h038;
  localparam logic [11:0] A_TREND_CFG = 12'h03C;
  localparam logic [11:0] A_PCT_RESULT = 12'h040;
  localparam logic [11:0] A_HIST_COUNT = 12'h050;
  localparam logic [11:0] A_TREND_LAST = 12'h060;
  localparam logic [11:0] A_IND_ADDR = 12'h070;
  localparam logic [11:0] A_IND_DATA = 12'h074;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int ABORTED = 4;

  localparam int CASE_WORDS = 32768;
  localparam int TREND_DELAY = 224;
  localparam int ANSWER_CLOCKS = 512;
  localparam int READ_LATE = 24;

  // DUT ports
  logic clk;
  logic rst_n;
  logic axi_rst_n;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic axi_phase;
  logic timebase_sync;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic smp_valid [4];
  logic [95:0] smp_data [4];

  psr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .axi_phase     (axi_phase),
    .timebase_sync (timebase_sync),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp0_valid    (smp_valid[0]),
    .smp0_data     (smp_data[0]),
    .smp1_valid    (smp_valid[1]),
    .smp1_data     (smp_data[1]),
    .smp2_valid    (smp_valid[2]),
    .smp2_data     (smp_data[2]),
    .smp3_valid    (smp_valid[3]),
    .smp3_data     (smp_data[3])
  );

  // run settings
  real period_ns;
  string test_name;
  string case_name;
  int shift;
  int errors;
  longint cyc;
  logic [511:0] case_mem [CASE_WORDS];

  initial begin
    errors = 0;
    cyc = 0;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("shift=%d", shift)) begin
      shift = 0;
    end
  end

  // clock and cycle count
  initial begin
    #(period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  // failures
  task automatic fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL at cycle %0d: %s", cyc, what);
    end
    if (errors == 30) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  function automatic string hex(input logic [255:0] value);
    return $sformatf("%h", value);
  endfunction

  // header of the case file
  logic [511:0] header [7];
  int n_events;
  int event_base;
  int window;
  int end_edge;
  int trend_base;
  int trend_variants;
  int trend_stride;
  int trend_d_min;
  int trend_first;
  int trend_shift;
  int final_release;
  int checks;
  logic [31:0] pct_cfg;
  int drain;

  function automatic int hfield(input int word, input int lsb);
    return int'(header[word][lsb +: 32]);
  endfunction

  task automatic load_case();
    string path;
    path = {"tests/cases/", case_name, ".hex"};
    for (int k = 0; k < CASE_WORDS; k++) begin
      case_mem[k] = '0;
    end
    $readmemh(path, case_mem);
    for (int k = 0; k < 7; k++) begin
      header[k] = case_mem[k];
    end
    if (header[0][31:0] != 32'h50535243) begin
      fail($sformatf("case file %s missing or unreadable", path));
      return;
    end
    n_events = hfield(0, 32);
    event_base = hfield(0, 64);
    window = hfield(0, 96);
    end_edge = hfield(0, 128);
    trend_base = hfield(0, 160);
    trend_variants = hfield(0, 192);
    trend_stride = hfield(0, 224);
    trend_d_min = hfield(0, 256);
    trend_first = hfield(0, 288);
    trend_shift = hfield(0, 320);
    final_release = hfield(0, 352);
    checks = hfield(0, 384);
    pct_cfg = header[0][416 +: 32];
    drain = hfield(0, 448);
  endtask

  function automatic int rec_base(input int c);
    return int'(header[1][128 * c +: 32]);
  endfunction

  function automatic int rec_count(input int c);
    return int'(header[1][128 * c + 32 +: 32]);
  endfunction

  function automatic int sum_base(input int c);
    return int'(header[1][128 * c + 64 +: 32]);
  endfunction

  function automatic int sum_count(input int c);
    return int'(header[1][128 * c + 96 +: 32]);
  endfunction

  function automatic int hist_base(input int c);
    return int'(header[2][128 * c +: 32]);
  endfunction

  function automatic int hist_count(input int c);
    return int'(header[2][128 * c + 32 +: 32]);
  endfunction

  // with clears, the least and the most summaries that the final histogram may hold
  function automatic longint final_least(input int c);
    return longint'(header[3][128 * c + 64 +: 32]);
  endfunction

  function automatic longint final_most(input int c);
    return longint'(header[6][32 * c +: 32]);
  endfunction

  // records that bound the throughput window
  function automatic int figure_first(input int c);
    return int'(header[5][64 * c +: 32]);
  endfunction

  function automatic int figure_last(input int c);
    return int'(header[5][64 * c + 32 +: 32]);
  endfunction

  // program time: edge pe is the clk edge that samples the pins driven at the negedge before it
  int origin;
  bit prog_on;
  bit prog_done;
  int seg;
  longint k_off [16];
  bit k_known [16];
  int sync_count [16];
  int sync_pe [16];

  function automatic int next_pe();
    return int'(cyc) + 1 - origin;
  endfunction

  function automatic int now_pe();
    return int'(cyc) - origin;
  endfunction

  function automatic logic [511:0] ev(input int j);
    return case_mem[event_base + j];
  endfunction

  // stimulus generator, the same arithmetic as the model's
  int w_on [4];
  int w_shape [4];
  int w_period [4];
  int w_high [4];
  int w_phase [4];
  int w_vhi [4];
  int w_vlo [4];
  int w_ilo [4];
  int w_istep [4];
  int w_nv [4];
  int w_ni [4];
  int w_gap [4];
  logic [31:0] w_seed [4];
  logic [31:0] lcg_x [4];
  logic [31:0] stim_hash [4];

  function automatic logic [31:0] lcg(input logic [31:0] x);
    return x * 32'd1664525 + 32'd1013904223;
  endfunction

  function automatic int sext12(input logic [11:0] x);
    return int'({{20{x[11]}}, x});
  endfunction

  function automatic int clamp12(input int x);
    if (x > 2047) begin
      return 2047;
    end
    if (x < -2048) begin
      return -2048;
    end
    return x;
  endfunction

  task automatic stim_init();
    for (int c = 0; c < 4; c++) begin
      lcg_x[c] = 32'h01234567 + 32'(c) * 32'h9E3779B9;
      stim_hash[c] = 32'h811C9DC5;
      w_on[c] = 0;
      w_shape[c] = 0;
      w_period[c] = 128;
      w_high[c] = 64;
      w_phase[c] = 0;
      w_vhi[c] = 1000;
      w_vlo[c] = -1000;
      w_ilo[c] = 0;
      w_istep[c] = 0;
      w_nv[c] = 0;
      w_ni[c] = 0;
      w_gap[c] = 0;
      w_seed[c] = '0;
    end
  endtask

  task automatic set_wave(input logic [511:0] w);
    int c;
    c = int'(w[47:40]);
    w_period[c] = int'(w[143:128]);
    w_high[c] = int'(w[159:144]);
    w_phase[c] = int'(w[175:160]);
    w_vhi[c] = sext12(w[187:176]);
    w_vlo[c] = sext12(w[199:188]);
    w_ilo[c] = sext12(w[211:200]);
    w_istep[c] = sext12(w[223:212]);
    w_nv[c] = int'(w[235:224]);
    w_ni[c] = int'(w[247:236]);
    w_gap[c] = int'(w[255:248]);
    w_on[c] = int'(w[256]);
    w_shape[c] = int'(w[259:257]);
    w_seed[c] = w[291:260];
    if (w[291:260] != 0) begin
      lcg_x[c] = w[291:260];
    end
  endtask

  // shape 2: one v and one i spike per cycle, mostly in its first or last word
  function automatic logic [31:0] spike_hash(input int n, input logic [31:0] salt);
    logic [31:0] x;
    x = 32'(n) * 32'h9E3779B1 + salt;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic int spike_size(input logic [31:0] h);
    if (h[28:27] == 2'd0) begin
      return 2048;
    end
    return 1 + int'((h >> 16) & 32'h7FF);
  endfunction

  function automatic int spike_position(input logic [31:0] h, input int period, input int first_lane,
                                        input int next_lane);
    int pick;
    pick = int'((h >> 2) & 32'hFF);
    if (h[1:0] == 2'd0) begin
      return 0;
    end
    if (h[1:0] == 2'd1) begin
      return pick % (4 - first_lane);
    end
    if (h[1:0] == 2'd2 && next_lane > 0) begin
      return period - 1 - pick % next_lane;
    end
    return int'((h >> 4) % 32'(period));
  endfunction

  task automatic spike(input int c, input int sample, input int pos, inout int v, inout int i);
    int start;
    int n;
    int first_lane;
    int next_lane;
    int size;
    bit negative;
    logic [31:0] hv;
    logic [31:0] hi;
    start = sample - pos;
    n = (start + w_phase[c]) / w_period[c];
    first_lane = ((start % 4) + 4) % 4;
    next_lane = (((start + w_period[c]) % 4) + 4) % 4;
    hv = spike_hash(n, w_seed[c]);
    hi = spike_hash(n, w_seed[c] ^ 32'h5A5A5A5A);
    // shape 2 keeps v spikes from adding edges of their own, shape 3 takes any sign
    if (pos == spike_position(hv, w_period[c], first_lane, next_lane)) begin
      size = spike_size(hv);
      negative = hv[31] || size == 2048;
      if (w_shape[c] == 2 && pos < w_high[c] && !(pos >= 1 && pos <= 3)) begin
        negative = 1'b0;
      end
      if (w_shape[c] == 2 && pos >= w_high[c]) begin
        negative = 1'b1;
      end
      v = negative ? -size : size;
    end
    if (pos == spike_position(hi, w_period[c], first_lane, next_lane)) begin
      size = spike_size(hi);
      i = (hi[31] || size == 2048) ? -size : size;
    end
  endtask

  task automatic stim_step(input int c, input int pe, output logic valid, output logic [95:0] data);
    logic [31:0] x;
    int pos;
    int v;
    int i;
    x = lcg(lcg_x[c]);
    valid = (w_on[c] != 0) && (int'(x[31:24]) >= w_gap[c]);
    data = '0;
    for (int k = 0; k < 4; k++) begin
      pos = (4 * pe + k + w_phase[c]) % w_period[c];
      if (w_shape[c] == 1) begin
        v = w_vlo[c] + (pos * (w_vhi[c] - w_vlo[c])) / w_period[c];
      end else begin
        v = (pos < w_high[c]) ? w_vhi[c] : w_vlo[c];
      end
      i = w_ilo[c] + ((pos * w_istep[c]) >>> 4);
      x = lcg(x);
      v = v + int'((x >> 16) & 32'(w_nv[c])) - (w_nv[c] >>> 1);
      x = lcg(x);
      i = i + int'((x >> 16) & 32'(w_ni[c])) - (w_ni[c] >>> 1);
      if (w_shape[c] == 2 || w_shape[c] == 3) begin
        spike(c, 4 * pe + k, pos, v, i);
      end
      v = clamp12(v);
      i = clamp12(i);
      data[24 * k +: 12] = v[11:0];
      data[24 * k + 12 +: 12] = i[11:0];
    end
    lcg_x[c] = x;
    if (valid) begin
      for (int k = 0; k < 3; k++) begin
        stim_hash[c] = (stim_hash[c] ^ data[32 * k +: 32]) * 32'h01000193;
      end
    end
  endtask

  // pin drivers: everything changes at the falling edge, half a period before the DUT samples it
  int core_reset_left;
  int axi_reset_left;
  int sync_left;
  int tp;
  logic sync_prev;

  // Edges (cycle counts after them) at which each reset pin was first sampled low and first
  // sampled high again, and edges at which a reset or a sync pulse is to be sampled first.
  longint core_fall_edge;
  longint core_rise_edge;
  longint axi_fall_edge;
  longint axi_rise_edge;
  longint core_reset_at;
  longint axi_reset_at;
  longint sync_at;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    timebase_sync = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int c = 0; c < 4; c++) begin
      smp_valid[c] = 1'b0;
      smp_data[c] = '0;
    end
    core_reset_left = 1000000;
    axi_reset_left = 1000000;
    sync_left = 0;
    sync_prev = 1'b0;
    core_fall_edge = 0;
    core_rise_edge = -1;
    axi_fall_edge = 0;
    axi_rise_edge = -1;
    core_reset_at = -1;
    axi_reset_at = -1;
    sync_at = -1;
    tp = 0;
    prog_on = 1'b0;
    prog_done = 1'b0;
    origin = 0;
    seg = 0;
    for (int s = 0; s < 16; s++) begin
      k_off[s] = 0;
      k_known[s] = 1'b0;
      sync_count[s] = 0;
      sync_pe[s] = 0;
    end
    stim_init();
  end

  always @(negedge clk) begin
    int pe;
    logic [511:0] w;
    logic valid;
    logic [95:0] data;
    pe = next_pe();
    if (prog_on && pe >= 0) begin
      while (tp < n_events) begin
        w = ev(tp);
        if (int'(w[31:0]) > pe) begin
          break;
        end
        case (int'(w[39:32]))
          EV_WAVE: set_wave(w);
          EV_SYNC: sync_left = int'(w[127:96]);
          EV_CORE_RESET: begin
            core_reset_left = int'(w[127:96]);
            seg++;
            sync_count[seg] = 0;
          end
          EV_AXI_RESET: axi_reset_left = int'(w[127:96]);
          EV_BOTH_RESET: begin
            // +shift=1 lengthens the program's first reset, which moves every later program
            // edge to the other axi_clk phase
            core_reset_left = int'(w[127:96]) + ((w[31:0] == 0) ? shift : 0);
            axi_reset_left = (w[95:64] != 0) ? int'(w[95:64]) : core_reset_left;
            seg++;
            sync_count[seg] = 0;
          end
          default: ;
        endcase
        tp++;
      end
      for (int c = 0; c < 4; c++) begin
        stim_step(c, pe, valid, data);
        smp_valid[c] = valid;
        smp_data[c] = data;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        smp_valid[c] = 1'b0;
      end
    end

    // resets and sync pulses scheduled by the prologue
    if (cyc + 1 == core_reset_at) begin
      core_reset_left = 16;
    end
    if (cyc + 1 == axi_reset_at) begin
      axi_reset_left = 16;
    end
    if (cyc + 1 == sync_at) begin
      sync_left = 1;
    end

    // time-base sync, counted as the model counts it
    timebase_sync = (sync_left > 0);
    if (sync_left > 0) begin
      sync_left--;
    end
    if (timebase_sync && !sync_prev && prog_on && core_reset_left == 0) begin
      sync_count[seg]++;
      sync_pe[seg] = pe;
    end
    sync_prev = timebase_sync;

    if (rst_n && core_reset_left > 0) begin
      core_fall_edge = cyc + 1;
    end
    if (!rst_n && core_reset_left == 0) begin
      core_rise_edge = cyc + 1;
    end
    if (axi_rst_n && axi_reset_left > 0) begin
      axi_fall_edge = cyc + 1;
    end
    if (!axi_rst_n && axi_reset_left == 0) begin
      axi_rise_edge = cyc + 1;
    end
    rst_n = (core_reset_left == 0);
    axi_rst_n = (axi_reset_left == 0);
    if (core_reset_left > 0) begin
      core_reset_left--;
    end
    if (axi_reset_left > 0) begin
      axi_reset_left--;
    end
  end

  // AXI4-Lite master: it acts only after clk edges at which it sampled axi_phase = 1
  logic phase_seen;
  logic awready_seen;
  logic wready_seen;
  logic bvalid_seen;
  logic [1:0] bresp_seen;
  logic arready_seen;
  logic rvalid_seen;
  logic [31:0] rdata_seen;
  logic [1:0] rresp_seen;

  bit req_go;
  bit req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  bit req_busy;
  bit req_done;
  int req_resp;
  logic [31:0] req_rdata;
  bit aw_sent;
  bit w_sent;
  bit ar_sent;
  longint req_accept_edge;
  longint req_response_edge;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    phase_seen = 1'b0;
    awready_seen = 1'b0;
    wready_seen = 1'b0;
    bvalid_seen = 1'b0;
    bresp_seen = '0;
    arready_seen = 1'b0;
    rvalid_seen = 1'b0;
    rdata_seen = '0;
    rresp_seen = '0;
    req_go = 1'b0;
    req_busy = 1'b0;
    req_done = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_wdata = '0;
    req_resp = 0;
    req_rdata = '0;
    aw_sent = 1'b0;
    w_sent = 1'b0;
    ar_sent = 1'b0;
    req_accept_edge = 0;
    req_response_edge = 0;
  end

  always @(negedge clk) begin
    if (!axi_rst_n) begin
      // a reset abandons the transfer in flight
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      if (req_busy || req_go) begin
        req_busy = 1'b0;
        req_go = 1'b0;
        req_resp = ABORTED;
        req_done = 1'b1;
      end
    end else if (phase_seen) begin
      // the edge just passed was an axi_clk edge: complete its handshakes
      if (bvalid_seen && !(req_busy && req_write && s_axi_bready)) begin
        fail("write response without a write in flight");
      end
      if (rvalid_seen && !(req_busy && !req_write && s_axi_rready)) begin
        fail("read response without a read in flight");
      end
      if (req_busy) begin
        if (req_write) begin
          if (s_axi_awvalid && awready_seen) begin
            s_axi_awvalid = 1'b0;
            aw_sent = 1'b1;
            req_accept_edge = cyc;
          end
          if (s_axi_wvalid && wready_seen) begin
            s_axi_wvalid = 1'b0;
            w_sent = 1'b1;
          end
          if (s_axi_bready && bvalid_seen) begin
            if (!(aw_sent && w_sent)) begin
              fail("write response before the address and data were taken");
            end
            s_axi_bready = 1'b0;
            req_resp = int'(bresp_seen);
            req_response_edge = cyc;
            req_busy = 1'b0;
            req_done = 1'b1;
          end
        end else begin
          if (s_axi_arvalid && arready_seen) begin
            s_axi_arvalid = 1'b0;
            ar_sent = 1'b1;
            req_accept_edge = cyc;
          end
          if (s_axi_rready && rvalid_seen) begin
            if (!ar_sent) begin
              fail("read data before the address was taken");
            end
            s_axi_rready = 1'b0;
            req_resp = int'(rresp_seen);
            req_rdata = rdata_seen;
            req_response_edge = cyc;
            req_busy = 1'b0;
            req_done = 1'b1;
          end
        end
      end else if (req_go) begin
        req_go = 1'b0;
        req_busy = 1'b1;
        aw_sent = 1'b0;
        w_sent = 1'b0;
        ar_sent = 1'b0;
        if (req_write) begin
          s_axi_awaddr = req_addr;
          s_axi_wdata = req_wdata;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          s_axi_bready = 1'b1;
        end else begin
          s_axi_araddr = req_addr;
          s_axi_arvalid = 1'b1;
          s_axi_rready = 1'b1;
        end
      end
    end

    // sample the DUT outputs that the next rising edge sees
    phase_seen = axi_phase;
    awready_seen = s_axi_awready;
    wready_seen = s_axi_wready;
    bvalid_seen = s_axi_bvalid;
    bresp_seen = s_axi_bresp;
    arready_seen = s_axi_arready;
    rvalid_seen = s_axi_rvalid;
    rdata_seen = s_axi_rdata;
    rresp_seen = s_axi_rresp;
  end

  task automatic axi_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output int resp, output logic [31:0] rdata);
    longint start;
    req_write = write;
    req_addr = addr;
    req_wdata = wdata;
    req_done = 1'b0;
    req_go = 1'b1;
    start = cyc;
    while (!req_done) begin
      @(negedge clk);
      if (cyc - start > 4000) begin
        fail($sformatf("AXI %s at %h never completed", write ? "write" : "read", addr));
        req_go = 1'b0;
        resp = -1;
        rdata = '0;
        return;
      end
    end
    req_done = 1'b0;
    resp = req_resp;
    rdata = req_rdata;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    logic [31:0] unused;
    axi_access(1'b1, addr, data, resp, unused);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    axi_access(1'b0, addr, '0, resp, data);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    axi_write(addr, data, resp);
    if (resp != OKAY) begin
      fail($sformatf("write %h = %h: response %0d, expected OKAY", addr, data, resp));
    end
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    axi_read(addr, data, resp);
    if (resp != OKAY) begin
      fail($sformatf("read %h: response %0d, expected OKAY", addr, resp));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read_ok(addr, data);
    if (((data ^ expected) & mask) != 0) begin
      fail($sformatf("%s (%h): expected %h, got %h", what, addr, expected & mask, data & mask));
    end
  endtask

  task automatic expect_resp(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             input int expected, input string what);
    int resp;
    logic [31:0] data;
    axi_access(write, addr, wdata, resp, data);
    if (resp != expected) begin
      fail($sformatf("%s (%h): response %0d, expected %0d", what, addr, resp, expected));
    end
    if (!write && resp == SLVERR && data != 0) begin
      fail($sformatf("%s (%h): SLVERR read data %h, expected 0", what, addr, data));
    end
  endtask

  // indirect access
  task automatic ind_addr(input int target, input int addr);
    write_ok(A_IND_ADDR, 32'((target << 12) | (addr & 12'hFFF)));
  endtask

  task automatic ind_read(output logic [31:0] data);
    read_ok(A_IND_DATA, data);
  endtask

  task automatic cfg_write(input int c, input int addr, input logic [31:0] data);
    ind_addr(c, addr);
    write_ok(A_IND_DATA, data);
  endtask

  task automatic cfg_read(input int c, input int addr, output logic [31:0] data);
    ind_addr(c, addr);
    ind_read(data);
  endtask

  task automatic cfg_expect(input int c, input int addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    cfg_read(c, addr, data);
    if (data != expected) begin
      fail($sformatf("channel %0d %s (word %h): expected %h, got %h", c, what, addr, expected, data));
    end
  endtask

  task automatic read_wide(input int target, input int addr, input int words, output logic [255:0] value);
    logic [31:0] data;
    ind_addr(target, addr);
    value = '0;
    for (int k = 0; k < words; k++) begin
      ind_read(data);
      value[32 * k +: 32] = data;
    end
  endtask

  // record and summary comparison
  function automatic logic [255:0] record_mask(input logic [10:0] fields);
    logic [255:0] mask;
    int lsb [11] = '{0, 48, 66, 114, 162, 210, 222, 234, 252, 253, 254};
    int width [11] = '{48, 18, 48, 48, 48, 12, 12, 18, 1, 1, 2};
    mask = '0;
    for (int f = 0; f < 11; f++) begin
      if (fields[f]) begin
        for (int b = 0; b < width[f]; b++) begin
          mask[lsb[f] + b] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  function automatic logic [127:0] summary_mask(input logic [8:0] fields);
    logic [127:0] mask;
    int lsb [9] = '{0, 48, 50, 68, 92, 104, 116, 126, 127};
    int width [9] = '{48, 2, 18, 24, 12, 12, 10, 1, 1};
    mask = '0;
    for (int f = 0; f < 9; f++) begin
      if (fields[f]) begin
        for (int b = 0; b < width[f]; b++) begin
          mask[lsb[f] + b] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  function automatic logic [47:0] ts_abs(input logic [47:0] rel, input int s);
    return rel + k_off[s][47:0];
  endfunction

  function automatic logic [255:0] record_expected(input logic [511:0] entry);
    logic [255:0] expected;
    expected = entry[255:0];
    expected[47:0] = ts_abs(entry[47:0], int'(entry[287:284]));
    return expected;
  endfunction

  function automatic logic [127:0] summary_expected(input logic [511:0] entry);
    logic [127:0] expected;
    expected = entry[127:0];
    expected[47:0] = ts_abs(entry[47:0], int'(entry[183:180]));
    return expected;
  endfunction

  function automatic bit record_matches(input logic [511:0] entry, input logic [255:0] got);
    logic [255:0] expected;
    logic [255:0] mask;
    int s;
    s = int'(entry[287:284]);
    expected = entry[255:0];
    expected[47:0] = ts_abs(entry[47:0], s);
    mask = record_mask(entry[266:256]);
    return ((expected ^ got) & mask) == 0;
  endfunction

  function automatic bit summary_matches(input logic [511:0] entry, input logic [127:0] got);
    logic [127:0] expected;
    logic [127:0] mask;
    int s;
    s = int'(entry[183:180]);
    expected = entry[127:0];
    expected[47:0] = ts_abs(entry[47:0], s);
    mask = summary_mask(entry[136:128]);
    return ((expected ^ got) & mask) == 0;
  endfunction

  task automatic read_record(input int c, input int address, output logic [255:0] value);
    read_wide(c, 12'h800 + address * 8, 8, value);
  endtask

  task automatic check_record(input int c, input int j, input string what);
    logic [511:0] entry;
    logic [255:0] got;
    entry = case_mem[rec_base(c) + j];
    read_record(c, int'(entry[279:272]), got);
    if (!record_matches(entry, got)) begin
      fail($sformatf("%s: channel %0d record %0d at ring %0d: expected %s mask %h, got %s", what, c, j,
                     int'(entry[279:272]), hex(record_expected(entry)), entry[266:256], hex(got)));
    end
  endtask

  // checks named by the program
  int snap_index [4];

  task automatic do_cfg(input logic [511:0] w);
    int c;
    int limit;
    c = int'(w[47:40]);
    limit = int'(w[31:0]) + window;
    cfg_write(c, int'(w[63:48]), w[95:64]);
    if (now_pe() > limit) begin
      fail($sformatf("channel %0d word %h write finished at edge %0d, after the window ending at %0d that the model allows",
                     c, w[63:48], now_pe(), limit));
    end
  endtask

  // A channel write taken at the axi_clk edge just before the target word, or one clock earlier
  // when the phase puts no axi_clk edge there. Served at once, a write taken at edge w acts on
  // enable and source from the word that arrives at w + 1.
  task automatic do_cfgat(input logic [511:0] w);
    int c;
    int target;
    int taken;
    int resp;
    c = int'(w[47:40]);
    target = int'(w[127:96]);
    ind_addr(c, int'(w[63:48]));
    if (next_pe() > target - 4) begin
      fail($sformatf("channel %0d word %h timed write for edge %0d started too late, at edge %0d", c, w[63:48],
                     target, now_pe()));
      return;
    end
    while (next_pe() < target - 4) begin
      @(negedge clk);
    end

    // the master moves at the negedge after an axi_clk edge and is taken at the next one
    taken = axi_phase ? target - 2 : target - 1;
    repeat (axi_phase ? 1 : 2) @(posedge clk);
    axi_write(A_IND_DATA, w[95:64], resp);
    if (resp != OKAY) begin
      fail($sformatf("channel %0d word %h timed write: response %0d, expected OKAY", c, w[63:48], resp));
    end
    if (int'(req_accept_edge) - origin != taken) begin
      fail($sformatf("channel %0d word %h timed write taken at edge %0d, expected %0d", c, w[63:48],
                     int'(req_accept_edge) - origin, taken));
    end
  endtask

  task automatic do_axiw(input logic [511:0] w);
    int limit;
    limit = int'(w[31:0]) + int'(w[127:96]);
    write_ok(w[59:48], w[95:64]);
    if (w[127:96] != 0 && now_pe() > limit) begin
      fail($sformatf("write %h = %h finished at edge %0d, after the window ending at %0d that the model allows",
                     w[59:48], w[95:64], now_pe(), limit));
    end
  endtask

  task automatic do_calib(input logic [511:0] w);
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] t;
    read_ok(A_SYNC_LO, low);
    read_ok(A_SYNC_HI, high);
    t = {high[15:0], low};
    k_off[seg] = longint'(t) - longint'(sync_pe[seg]);
    k_known[seg] = 1'b1;
    $display("time base: T(edge) = edge + (%0d) in segment %0d", k_off[seg], seg);
    read_expect(A_SYNC_COUNT, 32'(sync_count[seg]), 32'hFFFFFFFF, "SYNC_COUNT");

    // after an exactly timed reset, T is 0 at its last reset edge, four after the release
    if (w[48] && k_off[seg] != longint'(signed'(w[95:64]))) begin
      fail($sformatf("time base: T(edge) = edge + (%0d), expected 0 at the last reset edge, offset %0d", k_off[seg],
                     signed'(w[95:64])));
    end
  endtask

  task automatic do_syncchk(input logic [511:0] w);
    logic [47:0] expected;
    logic [31:0] status;
    expected = 48'(longint'(sync_pe[seg]) + k_off[seg]);
    read_expect(A_SYNC_LO, expected[31:0], 32'hFFFFFFFF, "SYNC_TIME_LO");
    read_expect(A_SYNC_HI, {16'h0, expected[47:32]}, 32'hFFFFFFFF, "SYNC_TIME_HI");
    read_expect(A_SYNC_COUNT, 32'(sync_count[seg]), 32'hFFFFFFFF, "SYNC_COUNT");

    // a sync that came while the AXI domain was in reset sets no interrupt bit
    if (w[48]) begin
      read_expect(A_IRQ_STATUS, 32'h0, 32'h20, "IRQ_STATUS sync bit after a sync in an AXI reset");
      return;
    end
    read_ok(A_IRQ_STATUS, status);
    if (!status[5]) begin
      fail("IRQ_STATUS sync bit not set after a sync");
    end
    write_ok(A_IRQ_STATUS, 32'h20);
    read_ok(A_IRQ_STATUS, status);
    if (status[5]) begin
      fail("IRQ_STATUS sync bit not cleared by writing 1");
    end
  endtask

  task automatic do_snap(input int c);
    logic [255:0] value;
    bit found;
    read_wide(c, 12'h008, 4, value);
    if (value[127:0] == 0 && snap_index[c] < 0) begin
      return;
    end
    found = 1'b0;
    for (int j = (snap_index[c] < 0) ? 0 : snap_index[c]; j < sum_count(c); j++) begin
      if (summary_matches(case_mem[sum_base(c) + j], value[127:0])) begin
        snap_index[c] = j;
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("channel %0d last summary %h is none of the model's summaries after number %0d",
                     c, value[127:0], snap_index[c]));
    end
  endtask

  // Word 0 of the summary before the awaited one is polled until it changes. Every poll read
  // must take as long as the one before it, so that the spacing of their acceptances is the
  // spacing of their SUMMARY0 samples. Around the change that spacing must be shorter than
  // the time the awaited summary stays on the link, or the polls could step over it.
  int waits_done;
  longint wait_period_longest;

  function automatic bit word0_is(input logic [511:0] entry, input logic [31:0] word);
    return ((summary_expected(entry)[31:0] ^ word) & summary_mask(entry[136:128])[31:0]) == 0;
  endfunction

  task automatic do_summary_wait(input logic [511:0] w);
    int c;
    int j;
    int deadline;
    int span;
    logic [511:0] earlier;
    logic [511:0] entry;
    logic [511:0] later;
    logic [31:0] word;
    logic [127:0] value;
    longint accepted;
    longint answered;
    longint period;
    bit first;
    c = int'(w[47:40]);
    j = int'(w[63:48]);
    deadline = int'(w[95:64]);
    span = int'(w[127:96]);
    earlier = case_mem[sum_base(c) + j - 1];
    entry = case_mem[sum_base(c) + j];
    later = case_mem[sum_base(c) + j + 1];

    // poll word 0
    first = 1'b1;
    forever begin
      ind_addr(c, 12'h008);
      read_ok(A_IND_DATA, word);
      if (first && !word0_is(earlier, word)) begin
        fail($sformatf("channel %0d summary wait: first SUMMARY0 %h is not word 0 %h of summary %0d", c, word,
                       summary_expected(earlier)[31:0], j - 1));
        return;
      end
      if (!first) begin
        period = req_accept_edge - accepted;
        if (req_response_edge - req_accept_edge != answered - accepted) begin
          fail($sformatf("channel %0d summary wait: SUMMARY0 answered after %0d clocks, the poll before after %0d",
                         c, req_response_edge - req_accept_edge, answered - accepted));
        end
        if (period > wait_period_longest) begin
          wait_period_longest = period;
        end
        if (!word0_is(earlier, word)) begin
          break;
        end
      end
      if (now_pe() > deadline) begin
        fail($sformatf("channel %0d summary wait: SUMMARY0 still shows summary %0d at edge %0d, past edge %0d",
                       c, j - 1, now_pe(), deadline));
        return;
      end
      first = 1'b0;
      accepted = req_accept_edge;
      answered = req_response_edge;
    end

    // the change, then words 1 to 3 of the summary that word 0 returned
    if (period >= longint'(span)) begin
      fail($sformatf("channel %0d summary wait: polls %0d clocks apart at the change, but summary %0d stays %0d clocks",
                     c, period, j, span));
    end
    if (word0_is(later, word)) begin
      fail($sformatf("channel %0d summary wait: SUMMARY0 went from summary %0d to %0d, missing summary %0d",
                     c, j - 1, j + 1, j));
      return;
    end
    if (!word0_is(entry, word)) begin
      fail($sformatf("channel %0d summary wait: SUMMARY0 went from summary %0d to %h, not to word 0 %h of summary %0d",
                     c, j - 1, word, summary_expected(entry)[31:0], j));
      return;
    end
    value[31:0] = word;
    for (int k = 1; k < 4; k++) begin
      ind_read(word);
      value[32 * k +: 32] = word;
    end
    if (!summary_matches(entry, value)) begin
      fail($sformatf("channel %0d summary wait: summary %0d read %h, expected %h mask %h", c, j, value,
                     summary_expected(entry), entry[136:128]));
    end
    waits_done++;
  endtask

  task automatic do_ringpeek(input int c);
    logic [31:0] wrptr;
    logic [255:0] got;
    int address;
    int start_pe;
    bit settled;
    bit found;
    logic [511:0] entry;
    cfg_read(c, 12'h006, wrptr);
    for (int back = 0; back < 2; back++) begin
      address = (int'(wrptr[7:0]) - back) & 255;
      start_pe = now_pe();
      read_record(c, address, got);

      // any record written there before the read ended may be seen; one closed well before it must be
      settled = 1'b0;
      found = 1'b0;
      for (int j = 0; j < rec_count(c); j++) begin
        entry = case_mem[rec_base(c) + j];
        if (entry[281] && int'(entry[279:272]) == address && int'(entry[287:284]) == seg
            && int'(entry[47:0]) <= now_pe()) begin
          if (int'(entry[47:0]) < start_pe - 40) begin
            settled = 1'b1;
          end
          if (record_matches(entry, got)) begin
            found = 1'b1;
          end
        end
      end
      if (settled && !found) begin
        fail($sformatf("channel %0d ring %0d read while records land: %s is no record the model wrote there",
                       c, address, hex(got)));
      end
    end
  endtask

  task automatic do_ringchk(input int c, input int first, input int count, input bit other_words);
    logic [511:0] entry;
    logic [511:0] other;
    logic [255:0] got;
    logic [31:0] data;
    for (int j = first; j < first + count; j++) begin
      if (!other_words) begin
        check_record(c, j, "ring while frozen");
        continue;
      end

      // word 0 of record j, then words 1 to 7 at the addresses of the next record in the range
      entry = case_mem[rec_base(c) + j];
      other = case_mem[rec_base(c) + first + (j - first + 1) % count];
      read_wide(c, 12'h800 + int'(entry[279:272]) * 8, 1, got);
      ind_addr(c, 12'h800 + int'(other[279:272]) * 8 + 1);
      for (int k = 1; k < 8; k++) begin
        ind_read(data);
        got[32 * k +: 32] = data;
      end
      if (!record_matches(entry, got)) begin
        fail($sformatf("channel %0d ring %0d word 0, then words 1 to 7 of ring %0d: expected %s mask %h, got %s",
                       c, int'(entry[279:272]), int'(other[279:272]), hex(record_expected(entry)), entry[266:256],
                       hex(got)));
      end
    end
  endtask

  // Percentile scans. A scan's result must be one that the model lists for a histogram of
  // summaries k to a - 1 of its channel, with a - k inside the counts read around the scan.
  logic [31:0] scan_count [4];

  task automatic check_scan(input logic [511:0] w, input int c, input longint least, input longint most,
                            input logic [31:0] result, input logic valid, input bit with_read,
                            input logic [31:0] read_value);
    logic [511:0] entry;
    longint size;
    bit possible;
    bit known;
    bit matched;
    possible = 1'b0;
    known = 1'b0;
    matched = 1'b0;
    for (int j = 0; j < int'(w[127:96]); j++) begin
      entry = case_mem[int'(w[95:64]) + j];
      size = longint'(entry[95:80]) - longint'(entry[79:64]);
      if (size < least || size > most) begin
        continue;
      end
      possible = 1'b1;
      if (!entry[33]) begin
        continue;
      end
      known = 1'b1;
      if (entry[31:0] == result && entry[32] == valid
          && (!with_read || (read_value >= entry[127:96] && read_value <= entry[159:128]))) begin
        matched = 1'b1;
      end
    end
    if (!possible) begin
      fail($sformatf("channel %0d scan over %0d..%0d summaries: the model allows no such histogram", c, least,
                     most));
    end else if (known && !matched && with_read) begin
      fail($sformatf("channel %0d percentiles %h valid %0d and a read of %0d match no histogram of %0d..%0d summaries",
                     c, result, valid, read_value, least, most));
    end else if (known && !matched) begin
      fail($sformatf("channel %0d percentiles %h valid %0d match no histogram of %0d..%0d summaries", c, result,
                     valid, least, most));
    end
  endtask

  task automatic wait_scan(input int c, output bit finished);
    logic [31:0] status;
    longint start;
    start = cyc;
    finished = 1'b1;
    do begin
      read_ok(A_STATUS, status);
      if (cyc - start > 40000) begin
        fail($sformatf("percentile scan of channel %0d never finished", c));
        finished = 1'b0;
        return;
      end
    end while (status[1]);
  endtask

  task automatic check_pct_irq(input int c, input bit expected);
    logic [31:0] status;
    read_ok(A_IRQ_STATUS, status);
    if (expected && status[3:0] != 4'(1 << c)) begin
      fail($sformatf("IRQ_STATUS after the scan of channel %0d: pct_done %b", c, status[3:0]));
    end
    if (!expected && status[c]) begin
      fail($sformatf("IRQ_STATUS pct_done %0d set by a scan that ended in an AXI reset", c));
    end
    write_ok(A_IRQ_STATUS, 32'(1 << c));
    read_ok(A_IRQ_STATUS, status);
    if (status[3:0] != 0) begin
      fail("IRQ_STATUS pct_done not cleared by writing 1");
    end
  endtask

  task automatic do_pct(input logic [511:0] w);
    int c;
    int flags;
    bit finished;
    logic [31:0] count_after;
    logic [31:0] status;
    logic [31:0] result;
    c = int'(w[47:40]);
    flags = int'(w[63:48]);
    if (!(flags & PCT_CHECK_ONLY)) begin
      read_ok(A_HIST_COUNT + 12'(4 * c), scan_count[c]);
      write_ok(A_PCT_CMD, 32'h100 | 32'(c));
      // a second command while busy must be ignored
      write_ok(A_PCT_CMD, 32'h100 | 32'((c + 1) % 4));
      if (flags & PCT_START_ONLY) begin
        return;
      end
    end
    wait_scan(c, finished);
    if (!finished) begin
      return;
    end
    read_ok(A_HIST_COUNT + 12'(4 * c), count_after);
    read_ok(A_PCT_RESULT + 12'(4 * c), result);
    read_ok(A_STATUS, status);
    check_scan(w, c, longint'(scan_count[c]), longint'(count_after), result, status[6 + c], 1'b0, '0);
    check_pct_irq(c, !(flags & PCT_NO_IRQ));
  endtask

  // A clear of the channel being scanned, then a host read of one of its bins. The read is
  // answered in time, and one issued during the scan is answered before the clear. The scan
  // sees the histogram as it was before the clear.
  task automatic do_pctclear(input logic [511:0] w);
    int c;
    int bin;
    bit finished;
    int resp;
    longint start;
    longint latency;
    logic [31:0] count_before;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] result;
    c = int'(w[47:40]);
    bin = int'(w[135:128]);
    read_ok(A_HIST_COUNT + 12'(4 * c), count_before);
    write_ok(A_PCT_CMD, 32'h100 | 32'(c));
    repeat (int'(w[63:48])) @(negedge clk);
    write_ok(A_HIST_CLEAR, 32'(1 << c));
    ind_addr(4, (c << 10) | (bin << 2));
    start = cyc;
    axi_read(A_IND_DATA, value, resp);
    latency = cyc - start;
    if (resp != OKAY) begin
      fail($sformatf("channel %0d bin %0d read during a scan and a clear: response %0d", c, bin, resp));
    end
    if (latency > ANSWER_CLOCKS) begin
      fail($sformatf("channel %0d bin %0d read during a scan and a clear answered after %0d clocks", c, bin,
                     latency));
    end
    $display("channel %0d: clear %0d clocks after a scan command, a waiting read answered in %0d clocks", c,
             int'(w[63:48]), latency);
    wait_scan(c, finished);
    if (!finished) begin
      return;
    end
    read_ok(A_PCT_RESULT + 12'(4 * c), result);
    read_ok(A_STATUS, status);
    check_scan(w, c, longint'(count_before), longint'(count_before) + 8, result, status[6 + c], w[160], value);
    check_pct_irq(c, 1'b1);
  endtask

  // HIST_COUNT at an edge where the model bounds it
  task automatic do_readrange(input logic [511:0] w);
    logic [31:0] value;
    if (now_pe() > int'(w[31:0]) + READ_LATE) begin
      fail($sformatf("read of %h at edge %0d, later than the model allows for edge %0d", w[59:48], now_pe(),
                     int'(w[31:0])));
    end
    read_ok(w[59:48], value);
    if (value < w[95:64] || value > w[127:96]) begin
      fail($sformatf("%h at edge %0d: expected %0d..%0d, got %0d", w[59:48], int'(w[31:0]), w[95:64],
                     w[127:96], value));
    end
  endtask

  // A host read of a histogram bin. After a clear of the channel it waits for the clear and
  // returns the cleared word with the updates since. One that waits for a scan is cut by a
  // reset: SLVERR from a core reset, no answer from an AXI reset.
  task automatic do_histread(input logic [511:0] w);
    int c;
    int resp;
    longint start;
    longint latency;
    logic [31:0] value;
    c = int'(w[47:40]);
    if (w[128]) begin
      axi_write(A_IND_ADDR, 32'((4 << 12) | (c << 10) | int'(w[57:48])), resp);
      axi_read(A_IND_DATA, value, resp);
      if (resp != int'(w[191:160])) begin
        fail($sformatf("channel %0d histogram read cut by a reset: response %0d, expected %0d", c, resp,
                       int'(w[191:160])));
      end
      return;
    end
    if (now_pe() > int'(w[31:0]) + READ_LATE) begin
      fail($sformatf("histogram read at edge %0d, later than the model allows for edge %0d", now_pe(),
                     int'(w[31:0])));
    end
    ind_addr(4, (c << 10) | int'(w[57:48]));
    start = cyc;
    axi_read(A_IND_DATA, value, resp);
    latency = cyc - start;
    if (resp != OKAY) begin
      fail($sformatf("channel %0d histogram read during a clear: response %0d", c, resp));
    end
    if (latency > ANSWER_CLOCKS) begin
      fail($sformatf("channel %0d histogram read during a clear answered after %0d clocks", c, latency));
    end
    if (value < w[95:64] || value > w[127:96]) begin
      fail($sformatf("channel %0d bin %0d read during a clear: expected %0d..%0d, got %0d", c, w[57:50],
                     w[95:64], w[127:96], value));
    end
  endtask

  // Trend restarts against buckets that closed early. A round polls TREND_LAST until it shows a
  // bucket that a restart on the time base alone would still reopen, and then writes TREND_CFG
  // with the value in force. The buckets that had closed must keep their words, and TREND_LAST
  // must not step back.
  localparam int KEEP_SLACK = 2;

  function automatic longint trend_time(input longint edge_cycle);
    return edge_cycle - longint'(origin) + k_off[seg];
  endfunction

  // count, max and min of every channel over the model's summaries of one bucket
  task automatic trend_expected(input longint bucket, input int bucket_shift, output logic [255:0] word,
                                output bit filled, output bit known);
    logic [511:0] entry;
    longint ts;
    int count;
    logic signed [23:0] power;
    logic signed [23:0] low;
    logic signed [23:0] high;
    word = '0;
    filled = 1'b1;
    known = 1'b1;
    for (int c = 0; c < 4; c++) begin
      count = 0;
      low = '0;
      high = '0;
      for (int j = 0; j < sum_count(c); j++) begin
        entry = case_mem[sum_base(c) + j];
        ts = longint'(ts_abs(entry[47:0], int'(entry[183:180])));
        if ((ts >> bucket_shift) != bucket) begin
          continue;
        end
        if (!entry[128] || !entry[131]) begin
          known = 1'b0;
        end
        power = entry[91:68];
        if (count == 0 || power < low) begin
          low = power;
        end
        if (count == 0 || power > high) begin
          high = power;
        end
        count++;
      end
      if (count == 0) begin
        filled = 1'b0;
      end
      word[64 * c +: 64] = {16'(count), high, low};
    end
  endtask

  task automatic check_trend_word(input longint bucket, input int bucket_shift, input string what);
    logic [255:0] expected;
    logic [255:0] got;
    bit filled;
    bit known;
    trend_expected(bucket, bucket_shift, expected, filled, known);
    if (!filled || !known) begin
      fail($sformatf("trend bucket %0d %s: the model has no summary of some channel there, or an uncertain one",
                     bucket, what));
      return;
    end
    read_wide(5, int'((bucket % 512) << 3), 8, got);
    if (got != expected) begin
      fail($sformatf("trend bucket %0d %s: expected %s, got %s", bucket, what, hex(expected), hex(got)));
    end
  endtask

  task automatic do_trend_keep(input logic [511:0] w);
    int edge_at;
    int margin;
    int value;
    int bucket_shift;
    int limit;
    logic [31:0] last;
    logic [31:0] after;
    logic [31:0] seen;
    logic [31:0] previous;
    longint asked;
    longint lead;
    longint t_read;
    longint t_write;
    longint first_old;
    longint settled;
    edge_at = int'(w[31:0]);
    margin = int'(w[63:48]);
    value = int'(w[95:64]);
    bucket_shift = (value < 5) ? 5 : value;
    limit = int'(w[127:96]);
    if (!k_known[seg]) begin
      fail("trend restart round before the time base is known");
      return;
    end

    // Wait for a bucket that closed early enough. It must still end after T - D once a write
    // as long as this read has followed, with the event's margin to spare.
    while (1'b1) begin
      asked = cyc;
      read_ok(A_TREND_LAST, last);
      t_read = trend_time(req_response_edge);
      lead = (longint'(last) << bucket_shift) - (t_read - TREND_DELAY);
      if (lead > longint'(margin) + req_response_edge - asked) begin
        break;
      end
      if (now_pe() > edge_at + limit) begin
        fail($sformatf("trend round at edge %0d: within %0d clocks TREND_LAST never showed a bucket ending long enough after T - %0d (last %0d at T = %0d)",
                       edge_at, limit, TREND_DELAY, last, t_read));
        return;
      end
    end
    write_ok(A_TREND_CFG, 32'(value));
    t_write = trend_time(req_response_edge);

    // The write has acted by its response. A restart on the time base alone would open this
    // bucket at the latest, which must not be after the last closed one, or the round is void.
    first_old = ((t_write + KEEP_SLACK - TREND_DELAY) >> bucket_shift) + 1;
    if (first_old > longint'(last)) begin
      fail($sformatf("trend round at edge %0d: TREND_CFG written by T = %0d, too late to meet bucket %0d closed early",
                     edge_at, t_write, last));
      return;
    end

    // TREND_LAST never steps back, polled until every bucket checked below has closed
    read_ok(A_TREND_LAST, after);
    if (after < last) begin
      fail($sformatf("TREND_LAST stepped back from %0d to %0d after the restart at T = %0d", last, after, t_write));
    end
    previous = after;
    settled = ((longint'(after) + 5) << bucket_shift) + TREND_DELAY + 2;
    while (trend_time(cyc) < settled) begin
      read_ok(A_TREND_LAST, seen);
      if (seen < previous) begin
        fail($sformatf("TREND_LAST stepped back from %0d to %0d after the restart at T = %0d", previous, seen,
                       t_write));
      end
      previous = seen;
    end
    $display("trend restart at T = %0d, shift %0d: TREND_LAST %0d at T = %0d, %0d after, buckets %0d to %0d kept",
             t_write, bucket_shift, last, t_read, after, first_old - 1, last);

    for (longint b = first_old - 1; b <= longint'(last); b++) begin
      check_trend_word(b, bucket_shift, "closed before the restart");
    end
    for (longint b = longint'(after) + 3; b <= longint'(after) + 4; b++) begin
      check_trend_word(b, bucket_shift, "opened after the restart");
    end
  endtask

  // Scans and clears of one channel in the order of their commands. Each check reads
  // HIST_COUNT inside the scan, where it holds the count that the scan took, and judges the
  // result by it: an empty histogram gives 0 with pct_valid 0, any other the word of the event.
  localparam int EV_CLEAR_ORDER = 30;
  localparam int EV_SCAN_FLIGHT = 31;
  localparam int EV_CLEAR_FIRST = 32;
  localparam int ORDER_LAST = 1;
  localparam int ORDER_REFERENCE = 2;
  localparam int SCAN_CLOCKS = 264;
  localparam int SCAN_INSIDE = 145;
  localparam int PASS_CLOCKS = 2000;

  // A scan waits at most for a full queue (16 summaries, 8 clocks each) and the update in
  // flight, so a read started SCAN_INSIDE clocks after the scan could start falls inside the
  // scan, as long as it is answered within SCAN_CLOCKS of the earliest start.
  task automatic read_in_scan(input int c, input longint start_latest, input longint start_earliest,
                              output logic [31:0] count);
    while (cyc < start_latest + SCAN_INSIDE) begin
      @(negedge clk);
    end
    read_ok(A_HIST_COUNT + 12'(4 * c), count);
    if (req_response_edge >= start_earliest + SCAN_CLOCKS) begin
      fail($sformatf("channel %0d: HIST_COUNT read for the scan answered %0d clocks after the scan could start, past its earliest end",
                     c, req_response_edge - start_earliest));
    end
  endtask

  task automatic order_status(input int c, output bit busy, output bit clearing);
    logic [31:0] status;
    read_ok(A_STATUS, status);
    busy = status[1];
    clearing = status[2 + c];
  endtask

  task automatic check_count_range(input int c, input logic [31:0] value, input logic [31:0] least,
                                   input logic [31:0] most, input string what);
    if (value < least || value > most) begin
      fail($sformatf("channel %0d HIST_COUNT %s: expected %0d..%0d, got %0d", c, what, least, most, value));
    end
  endtask

  task automatic check_order_result(input logic [511:0] w, input int c, input logic [31:0] counted);
    logic [31:0] result;
    logic [31:0] status;
    logic [31:0] expected;
    read_ok(A_PCT_RESULT + 12'(4 * c), result);
    read_ok(A_STATUS, status);
    expected = (counted != 0) ? w[95:64] : 32'h0;
    if (result != expected || status[6 + c] != (counted != 0)) begin
      fail($sformatf("channel %0d scan over %0d summaries: PCT_RESULT %h pct_valid %0d, expected %h and %0d", c,
                     counted, result, status[6 + c], expected, counted != 0));
    end
    check_pct_irq(c, 1'b1);
  endtask

  // After a scan that went first: pct_busy falls while the clear waits or runs, then the clear
  // ends and leaves the count that the model gives.
  task automatic scan_then_clear(input logic [511:0] w, input int c, input logic [31:0] counted);
    bit busy;
    bit clearing;
    bit ahead;
    longint start;
    logic [31:0] after;
    ahead = 1'b0;
    start = cyc;
    do begin
      order_status(c, busy, clearing);
      if (busy && !clearing && !ahead) begin
        fail($sformatf("channel %0d: clearing fell while pct_busy was 1, so the clear went ahead of the scan", c));
        ahead = 1'b1;
      end
      if (cyc - start > PASS_CLOCKS) begin
        fail($sformatf("channel %0d: scan still busy %0d clocks after the clear command", c, PASS_CLOCKS));
        return;
      end
    end while (busy);
    if (!clearing && !ahead) begin
      fail($sformatf("channel %0d: no clear waiting or running when the scan ended", c));
    end
    check_order_result(w, c, counted);
    start = cyc;
    while (clearing) begin
      order_status(c, busy, clearing);
      if (cyc - start > PASS_CLOCKS) begin
        fail($sformatf("channel %0d: the clear after the scan never ended", c));
        return;
      end
    end
    read_ok(A_HIST_COUNT + 12'(4 * c), after);
    check_count_range(c, after, w[223:192], w[255:224], "after the clear that followed the scan");
  endtask

  // A scan command as soon as STATUS shows the end of a clear, and at once a second clear.
  // The first clear must still run when the poll starts, so that the command follows its end
  // by one poll.
  task automatic do_clear_order(input logic [511:0] w);
    int c;
    bit busy;
    bit clearing;
    longint start;
    longint accepted;
    longint answered;
    logic [31:0] at_clear;
    logic [31:0] counted;
    c = int'(w[47:40]);
    order_status(c, busy, clearing);
    if (!clearing) begin
      fail($sformatf("channel %0d: the clear before the scan had ended when the poll began at edge %0d", c, now_pe()));
      return;
    end
    start = cyc;
    do begin
      order_status(c, busy, clearing);
      if (cyc - start > PASS_CLOCKS) begin
        fail($sformatf("channel %0d: the clear before the scan never ended", c));
        return;
      end
    end while (clearing);
    if (now_pe() > int'(w[127:96])) begin
      fail($sformatf("channel %0d: scan command at edge %0d, after edge %0d that the model allows", c, now_pe(),
                     int'(w[127:96])));
    end
    write_ok(A_PCT_CMD, 32'h100 | 32'(c));
    accepted = req_accept_edge;
    answered = req_response_edge;
    write_ok(A_HIST_CLEAR, 32'(1 << c));
    read_ok(A_HIST_COUNT + 12'(4 * c), at_clear);
    read_in_scan(c, answered, accepted, counted);
    check_count_range(c, counted, w[159:128], w[191:160], "inside the scan");

    // a count that grew after the clear command shows that the scan was still waiting for the queue
    if (at_clear >= counted) begin
      fail($sformatf("channel %0d: HIST_COUNT %0d after the clear command and %0d in the scan, so either the scan never waited or the clear went first",
                     c, at_clear, counted));
    end
    $display("channel %0d: clear commanded behind a waiting scan, HIST_COUNT %0d then, %0d inside the scan", c,
             at_clear, counted);
    scan_then_clear(w, c, counted);
  endtask

  // A clear and at once a scan command: the clear goes first and ends while pct_busy is 1.
  task automatic do_clear_first(input logic [511:0] w);
    int c;
    bit busy;
    bit clearing;
    longint start;
    longint running;
    longint ended;
    logic [31:0] counted;
    c = int'(w[47:40]);
    write_ok(A_HIST_CLEAR, 32'(1 << c));
    write_ok(A_PCT_CMD, 32'h100 | 32'(c));
    order_status(c, busy, clearing);
    if (!busy || !clearing) begin
      fail($sformatf("channel %0d: pct_busy %0d and clearing %0d just after a clear and a scan command", c, busy,
                     clearing));
      return;
    end
    start = cyc;
    running = req_accept_edge;
    do begin
      order_status(c, busy, clearing);
      if (!busy) begin
        fail($sformatf("channel %0d: the scan ended before the clear that was commanded first", c));
        return;
      end
      if (clearing) begin
        running = req_accept_edge;
      end
      if (cyc - start > PASS_CLOCKS) begin
        fail($sformatf("channel %0d: the clear before the scan never ended", c));
        return;
      end
    end while (clearing);
    ended = req_response_edge;
    read_in_scan(c, ended, running, counted);
    check_count_range(c, counted, w[159:128], w[191:160], "inside the scan behind the clear");
    start = cyc;
    do begin
      order_status(c, busy, clearing);
      if (cyc - start > PASS_CLOCKS) begin
        fail($sformatf("channel %0d: scan behind the clear never ended", c));
        return;
      end
    end while (busy);
    $display("channel %0d: scan behind a clear counted %0d summaries", c, counted);
    check_order_result(w, c, counted);
  endtask

  // A scan command and at once a clear, around the arrival of a summary of a channel that runs
  // alone, the command a clock later in each step. The irq pin gives the end
  // of each scan to the clock, so a scan that ended later than the references waited for the
  // update of the new summary. Where it ended as many clocks later as the clear was accepted
  // after the scan command, the clear was commanded while the scan waited.
  longint flight_took [$];
  longint flight_gap [$];
  bit flight_reference [$];
  longint irq_rise_edge;
  logic irq_before;

  initial begin
    irq_rise_edge = -1;
    irq_before = 1'b0;
  end

  always @(negedge clk) begin
    if (irq === 1'b1 && irq_before !== 1'b1) begin
      irq_rise_edge = cyc;
    end
    irq_before = irq;
  end

  task automatic do_scan_flight(input logic [511:0] w);
    int c;
    int flags;
    int waited;
    longint accepted;
    longint answered;
    longint shortest;
    string label;
    logic [31:0] counted;
    c = int'(w[47:40]);
    flags = int'(w[63:48]);
    if (irq !== 1'b0) begin
      fail($sformatf("channel %0d: irq high before a scan in flight", c));
    end
    write_ok(A_PCT_CMD, 32'h100 | 32'(c));
    accepted = req_accept_edge;
    answered = req_response_edge;
    if (accepted - origin > longint'(w[31:0]) + window) begin
      fail($sformatf("channel %0d: scan command in flight taken at edge %0d, after the window ending at %0d", c,
                     accepted - origin, int'(w[31:0]) + window));
    end
    irq_rise_edge = -1;
    write_ok(A_HIST_CLEAR, 32'(1 << c));
    flight_gap.push_back(req_accept_edge - accepted);
    read_in_scan(c, answered, accepted, counted);
    check_count_range(c, counted, w[159:128], w[191:160], "inside a scan in flight");
    scan_then_clear(w, c, counted);
    if (irq_rise_edge < accepted) begin
      fail($sformatf("channel %0d: no irq rise after the scan in flight", c));
    end
    flight_took.push_back(irq_rise_edge - accepted);
    flight_reference.push_back((flags & ORDER_REFERENCE) != 0);
    if (!(flags & ORDER_LAST)) begin
      return;
    end

    shortest = 0;
    foreach (flight_took[k]) begin
      if (flight_reference[k] && (shortest == 0 || flight_took[k] < shortest)) begin
        shortest = flight_took[k];
      end
    end
    waited = 0;
    foreach (flight_took[k]) begin
      label = "";
      if (flight_reference[k]) begin
        label = " (reference)";
      end
      $display("scan in flight %0d%s: irq %0d clocks after the command, %0d over the references, clear %0d clocks after the command",
               k, label, flight_took[k], flight_took[k] - shortest, flight_gap[k]);
      if (flight_reference[k] && flight_took[k] != shortest) begin
        fail($sformatf("scan in flight %0d: reference scans took %0d and %0d clocks", k, shortest, flight_took[k]));
      end
      if (!flight_reference[k] && flight_took[k] - shortest >= flight_gap[k]) begin
        waited++;
      end
    end
    if (shortest <= 0 || waited == 0) begin
      fail("no scan in flight waited until its clear had been commanded");
    end
    flight_took.delete();
    flight_gap.delete();
    flight_reference.delete();
  endtask

  // final checks after the drain
  longint ring_ts [4][$];
  longint ring_len [4][$];
  longint lost_summaries [4];

  task automatic final_counts();
    logic [31:0] data;
    logic [31:0] records;
    logic [31:0] counted;
    longint lost;
    for (int c = 0; c < 4; c++) begin
      if (stim_hash[c] != header[3][128 * c + 96 +: 32]) begin
        fail($sformatf("channel %0d stimulus differs from the model's (hash %h, model %h)", c, stim_hash[c],
                       header[3][128 * c + 96 +: 32]));
      end
    end
    lost = 0;
    for (int c = 0; c < 4; c++) begin
      cfg_read(c, 12'h005, records);
      if (records != header[3][128 * c +: 32]) begin
        fail($sformatf("channel %0d RECORDS: expected %0d, got %0d", c, header[3][128 * c +: 32], records));
      end
      cfg_read(c, 12'h006, data);
      if (data != header[3][128 * c + 32 +: 32]) begin
        fail($sformatf("channel %0d WRPTR: expected %0d, got %0d", c, header[3][128 * c + 32 +: 32], data));
      end
      read_ok(A_HIST_COUNT + 12'(4 * c), counted);
      if (checks & CHECK_SUFFIX) begin
        if (longint'(counted) < final_least(c) || longint'(counted) > final_most(c)) begin
          fail($sformatf("HIST_COUNT%0d: expected %0d..%0d, got %0d", c, final_least(c), final_most(c), counted));
        end
      end else if (counted != header[3][128 * c + 64 +: 32]) begin
        fail($sformatf("HIST_COUNT%0d: expected %0d, got %0d", c, header[3][128 * c + 64 +: 32], counted));
      end
      lost_summaries[c] = longint'(records) - longint'(counted);
      lost += lost_summaries[c];
    end
    if (checks & CHECK_FIGURES) begin
      $display("FIGURE summaries_lost %0d", lost);
    end
  endtask

  task automatic final_ring();
    logic [511:0] entry;
    logic [255:0] got;
    longint last_index;
    longint last_ts;
    bit last_timed;
    bit timed;
    for (int c = 0; c < 4; c++) begin
      ring_ts[c].delete();
      ring_len[c].delete();
      last_index = -2;
      last_ts = 0;
      last_timed = 1'b0;
      for (int j = 0; j < rec_count(c); j++) begin
        entry = case_mem[rec_base(c) + j];
        if (!entry[280]) begin
          continue;
        end
        read_record(c, int'(entry[279:272]), got);
        if (!record_matches(entry, got)) begin
          fail($sformatf("channel %0d ring %0d: expected %s mask %h, got %s", c, int'(entry[279:272]),
                         hex(record_expected(entry)), entry[266:256], hex(got)));
        end

        // closes of one channel never come closer than the 32-clock holdoff floor
        timed = entry[256];
        if (timed && last_timed && longint'(entry[319:288]) == last_index + 1
            && longint'(got[47:0]) - last_ts < 32) begin
          fail($sformatf("channel %0d: closes %0d clocks apart", c, longint'(got[47:0]) - last_ts));
        end
        last_index = longint'(entry[319:288]);
        last_ts = longint'(got[47:0]);
        last_timed = timed;

        if (longint'(entry[319:288]) >= figure_first(c) && longint'(entry[319:288]) <= figure_last(c)) begin
          ring_ts[c].push_back(longint'(got[47:0]));
          ring_len[c].push_back(longint'(got[65:48]));
        end
      end
    end
  endtask

  // The window's first and last records close at the same lane, so it spans a whole number of
  // words. A lost summary takes the window's longest record off the count, because the bench
  // cannot tell which record it belonged to.
  task automatic final_figures();
    real least;
    real rate;
    longint samples;
    longint longest;
    longint span;
    int n;
    least = 1.0e9;
    for (int c = 0; c < 4; c++) begin
      n = ring_ts[c].size();
      if (n < 2 || n != figure_last(c) - figure_first(c) + 1) begin
        fail($sformatf("channel %0d: %0d of the records %0d..%0d for the throughput figure were read", c, n,
                       figure_first(c), figure_last(c)));
        least = 0.0;
        continue;
      end
      samples = 0;
      longest = 0;
      for (int j = 1; j < n; j++) begin
        samples += ring_len[c][j];
        if (ring_len[c][j] > longest) begin
          longest = ring_len[c][j];
        end
      end
      samples -= lost_summaries[c] * longest;
      if (samples < 0) begin
        samples = 0;
      end
      span = ring_ts[c][n - 1] - ring_ts[c][0];
      rate = real'(samples) / (real'(span) * period_ns);
      $display("channel %0d: %0d samples in %0d records over %0d clocks, %0d summaries lost, %0.3f GS/s", c,
               samples, n - 1, span, lost_summaries[c], rate);
      if (rate < least) begin
        least = rate;
      end
    end
    $display("FIGURE lanes 4");
    $display("FIGURE gsps_per_channel %0.3f", least);
  endtask

  task automatic final_summary();
    logic [255:0] value;
    logic [511:0] entry;
    for (int c = 0; c < 4; c++) begin
      read_wide(c, 12'h008, 4, value);
      if (sum_count(c) == 0) begin
        if (value[127:0] != 0) begin
          fail($sformatf("channel %0d last summary %h, expected none", c, value[127:0]));
        end
        continue;
      end
      entry = case_mem[sum_base(c) + sum_count(c) - 1];
      if (!summary_matches(entry, value[127:0])) begin
        fail($sformatf("channel %0d last summary: expected %h mask %h, got %h", c, summary_expected(entry),
                       entry[136:128], value[127:0]));
      end
    end
  endtask

  // With clears, a histogram holds the newest HIST_COUNT summaries of its channel, each in all
  // four metrics, so every listed bin must count exactly those.
  task automatic final_hist_suffix();
    logic [511:0] entry;
    logic [31:0] data;
    logic [31:0] counted;
    int expected [256][4];
    longint total [4];
    int first;
    int b;
    for (int c = 0; c < 4; c++) begin
      read_ok(A_HIST_COUNT + 12'(4 * c), counted);
      for (int k = 0; k < 256; k++) begin
        for (int m = 0; m < 4; m++) begin
          expected[k][m] = 0;
        end
      end
      first = sum_count(c) - int'(counted);
      if (first < 0) begin
        fail($sformatf("channel %0d: HIST_COUNT %0d over the %0d summaries", c, counted, sum_count(c)));
        continue;
      end
      for (int j = first; j < sum_count(c); j++) begin
        entry = case_mem[sum_base(c) + j];
        for (int m = 0; m < 4; m++) begin
          expected[int'(entry[144 + 8 * m +: 8])][m]++;
        end
      end
      for (int m = 0; m < 4; m++) begin
        total[m] = 0;
      end
      for (int j = 0; j < hist_count(c); j++) begin
        b = int'(case_mem[hist_base(c) + j][7:0]);
        ind_addr(4, (c << 10) | (b << 2));
        for (int m = 0; m < 4; m++) begin
          ind_read(data);
          total[m] += longint'(data);
          if (data != 32'(expected[b][m])) begin
            fail($sformatf("channel %0d histogram bin %0d metric %0d: expected %0d of the newest %0d summaries, got %0d",
                           c, b, m, expected[b][m], counted, data));
          end
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (total[m] != longint'(counted)) begin
          fail($sformatf("channel %0d metric %0d: listed bins hold %0d of %0d summaries", c, m, total[m],
                         counted));
        end
      end
    end
  endtask

  task automatic final_hist();
    logic [511:0] entry;
    logic [31:0] data;
    longint total [4];
    logic [31:0] counted;
    int b;
    for (int c = 0; c < 4; c++) begin
      for (int m = 0; m < 4; m++) begin
        total[m] = 0;
      end
      for (int j = 0; j < hist_count(c); j++) begin
        entry = case_mem[hist_base(c) + j];
        b = int'(entry[7:0]);
        ind_addr(4, (c << 10) | (b << 2));
        for (int m = 0; m < 4; m++) begin
          ind_read(data);
          total[m] += longint'(data);
          if (data < entry[8 + 32 * m +: 32] || data > entry[136 + 32 * m +: 32]) begin
            fail($sformatf("channel %0d histogram bin %0d metric %0d: expected %0d..%0d, got %0d", c, b, m,
                           entry[8 + 32 * m +: 32], entry[136 + 32 * m +: 32], data));
          end
        end
      end
      // every summary must sit in a bin that was read, so the other bins are empty
      read_ok(A_HIST_COUNT + 12'(4 * c), counted);
      for (int m = 0; m < 4; m++) begin
        if (total[m] != longint'(counted)) begin
          fail($sformatf("channel %0d metric %0d: listed bins hold %0d of %0d summaries", c, m, total[m],
                         counted));
        end
      end
    end
  endtask

  task automatic final_trend();
    logic [31:0] last;
    longint variant;
    longint b_low;
    longint j;
    logic [255:0] got;
    logic [511:0] entry;
    logic [255:0] expected;
    logic [255:0] mask;
    longint t_now;
    longint closed;
    read_ok(A_TREND_LAST, last);
    t_now = longint'(now_pe()) + k_off[seg];
    closed = (t_now - TREND_DELAY) / (longint'(1) << trend_shift) - 1;
    if (longint'(last) > closed + 1 || longint'(last) < closed - 2) begin
      fail($sformatf("TREND_LAST %0d, expected about %0d at time %0d", last, closed, t_now));
    end
    variant = -k_off[seg] - longint'(final_release) - longint'(trend_d_min);
    if (variant < 0 || variant >= trend_variants) begin
      fail($sformatf("time-base offset %0d outside the range the model covers", k_off[seg]));
      return;
    end
    b_low = longint'(last) - 511;
    if (b_low < trend_first) begin
      b_low = trend_first;
    end
    for (longint b = b_low; b <= longint'(last); b++) begin
      j = b - trend_first;
      if (j < trend_stride) begin
        entry = case_mem[trend_base + int'(variant) * trend_stride + int'(j)];
      end else begin
        // buckets after the last summary close empty
        entry = '0;
        entry[259:256] = 4'hF;
      end
      expected = entry[255:0];
      mask = '0;
      for (int c = 0; c < 4; c++) begin
        if (entry[256 + c]) begin
          mask[64 * c +: 64] = '1;
        end
      end
      read_wide(5, int'((b % 512) << 3), 8, got);
      if (((got ^ expected) & mask) != 0) begin
        fail($sformatf("trend bucket %0d: expected %s mask %h, got %s", b, hex(expected), entry[259:256],
                       hex(got)));
      end
    end
  endtask

  task automatic final_checks();
    final_counts();
    if (checks & CHECK_RING) begin
      final_ring();
    end
    if (checks & CHECK_FIGURES) begin
      final_figures();
    end
    if (checks & CHECK_SUMMARY) begin
      final_summary();
    end
    if ((checks & CHECK_HIST) && (checks & CHECK_SUFFIX)) begin
      final_hist_suffix();
    end else if (checks & CHECK_HIST) begin
      final_hist();
    end
    if (checks & CHECK_TREND) begin
      final_trend();
    end
  endtask

  // program events that use the bus, in order
  task automatic run_program();
    logic [511:0] w;
    int kind;
    int edge_at;
    for (int c = 0; c < 4; c++) begin
      snap_index[c] = -1;
    end
    waits_done = 0;
    wait_period_longest = 0;
    for (int j = 0; j < n_events; j++) begin
      w = ev(j);
      kind = int'(w[39:32]);
      edge_at = int'(w[31:0]);
      if (kind == EV_WAVE || kind == EV_SYNC || kind == EV_CORE_RESET || kind == EV_AXI_RESET
          || kind == EV_BOTH_RESET) begin
        continue;
      end
      while (next_pe() < edge_at) begin
        @(negedge clk);
      end
      case (kind)
        EV_CFG: do_cfg(w);
        EV_AXIW: do_axiw(w);
        EV_SNAP: do_snap(int'(w[47:40]));
        EV_PCT: do_pct(w);
        EV_RINGPEEK: do_ringpeek(int'(w[47:40]));
        EV_SYNCCHK: do_syncchk(w);
        EV_RINGCHK: do_ringchk(int'(w[47:40]), int'(w[63:48]), int'(w[127:96]), w[64]);
        EV_CALIB: do_calib(w);
        EV_READCHK: read_expect(w[59:48], w[95:64], w[127:96], "register");
        EV_READRANGE: do_readrange(w);
        EV_HISTREAD: do_histread(w);
        EV_PCTCLEAR: do_pctclear(w);
        EV_CFGCHK: cfg_expect(int'(w[47:40]), int'(w[59:48]), w[95:64], "register");
        EV_SUMMARY_WAIT: do_summary_wait(w);
        EV_CFGAT: do_cfgat(w);
        EV_TREND_KEEP: do_trend_keep(w);
        EV_CLEAR_ORDER: do_clear_order(w);
        EV_SCAN_FLIGHT: do_scan_flight(w);
        EV_CLEAR_FIRST: do_clear_first(w);
        EV_END: begin
          if (waits_done > 0) begin
            $display("summary waits: %0d, longest poll period %0d clocks", waits_done, wait_period_longest);
          end
          repeat (drain) @(negedge clk);
          final_checks();
        end
        default: fail($sformatf("unknown event kind %0d", kind));
      endcase
    end
    prog_done = 1'b1;
  endtask

  // axi_phase: alternates in every cycle unless both resets are in force
  int both_low;
  int settle;
  logic phase_prev;
  int axi_low;
  int axi_margin;

  initial begin
    both_low = 0;
    settle = 1000000;
    phase_prev = 1'b0;
    axi_low = 0;
    axi_margin = 8;
  end

  always @(negedge clk) begin
    if (!rst_n && !axi_rst_n) begin
      both_low++;
      settle = 12;
    end else begin
      both_low = 0;
      if (settle > 0) begin
        settle--;
      end
    end
    if (both_low > 12 && axi_phase !== 1'b1) begin
      fail("axi_phase not 1 while both resets are asserted");
    end
    if (settle == 0 && axi_phase === phase_prev) begin
      fail("axi_phase lost its alternation");
    end
    phase_prev = axi_phase;

    axi_low = axi_rst_n ? 0 : axi_low + 1;
    if (axi_low > 8 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
                        || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      fail("AXI ready or valid output high in AXI reset");
    end

    // The AXI flops are reset at every axi_clk edge from the fourth edge of an AXI reset to
    // the third after its release, so after the fifth the outputs offer and take nothing. From
    // a phase that is not yet steady the first such edge can come up to three clocks later.
    if (cyc == axi_fall_edge) begin
      axi_margin = (settle == 0) ? 5 : 8;
    end
    if (cyc >= axi_fall_edge + axi_margin && (axi_rise_edge < axi_fall_edge || cyc <= axi_rise_edge + 3)
        && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
            || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      fail($sformatf("AXI ready or valid output high after edge %0d of an AXI reset, %0d edges before its release",
                     cyc - axi_fall_edge, axi_rise_edge < axi_fall_edge ? -1 : axi_rise_edge - cyc));
    end
  end

  // AXI outputs change only at axi_clk rises, which are the clk rises that sample axi_phase = 1.
  // They are sampled a quarter period after each clk edge, so a change at either edge is seen
  // without a race against the flops that make it.
  function automatic logic [41:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp,
            s_axi_rdata, irq};
  endfunction

  initial begin
    logic [41:0] after_rise;
    logic [41:0] before_rise;
    logic phase_at_rise;
    @(posedge clk);
    #(period_ns / 4.0);
    after_rise = axi_outputs();
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      before_rise = axi_outputs();
      phase_at_rise = axi_phase;
      if (cyc > 16 && before_rise !== after_rise) begin
        fail($sformatf("AXI outputs changed at a falling clk edge: %h to %h", after_rise, before_rise));
      end
      @(posedge clk);
      #(period_ns / 4.0);
      after_rise = axi_outputs();
      if (cyc > 16 && phase_at_rise !== 1'b1 && after_rise !== before_rise) begin
        fail($sformatf("AXI outputs changed at a clk rise that sampled axi_phase = 0: %h to %h", before_rise,
                       after_rise));
      end
    end
  end

  // test-specific sequences before the program
  task automatic release_both(input int length);
    core_reset_left = length;
    axi_reset_left = length;
    repeat (length + 2) @(negedge clk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    longint start;
    start = cyc;
    do begin
      read_ok(A_STATUS, status);
      if (cyc - start > 2000) begin
        fail("core_ready never rose");
        return;
      end
    end while (!status[0]);
  endtask

  // register map, before the program
  task automatic check_rw(input logic [11:0] addr, input logic [31:0] reset_value, input logic [31:0] bits,
                          input string what);
    read_expect(addr, reset_value, 32'hFFFFFFFF, {what, " reset value"});
    write_ok(addr, 32'hFFFFFFFF);
    read_expect(addr, bits, 32'hFFFFFFFF, {what, " all ones"});
    write_ok(addr, 32'h5A5A5A5A & bits);
    read_expect(addr, 32'h5A5A5A5A & bits, 32'hFFFFFFFF, {what, " pattern"});
    write_ok(addr, reset_value);
  endtask

  task automatic pulse_sync();
    sync_left = 1;
    repeat (4) @(negedge clk);
  endtask

  task automatic prologue_regs();
    logic [31:0] data;
    logic [31:0] first_low;
    logic [31:0] second_low;
    longint first_cyc;
    longint second_cyc;
    longint start;
    logic [11:0] unmapped [9] = '{12'h01C, 12'h064, 12'h068, 12'h06C, 12'h078, 12'h07C, 12'h080, 12'h400,
                                  12'hFFC};
    logic [11:0] misaligned [7] = '{12'h001, 12'h002, 12'h003, 12'h00D, 12'h071, 12'h075, 12'h0FF};

    release_both(16);
    wait_core_ready();
    repeat (300) @(negedge clk);

    // identification and status
    read_expect(A_ID, 32'h50535201, 32'hFFFFFFFF, "ID");
    write_ok(A_ID, 32'h0);
    read_expect(A_ID, 32'h50535201, 32'hFFFFFFFF, "ID after a write");
    read_expect(A_STATUS, 32'h1, 32'hFFFFFFFF, "STATUS when idle");
    read_expect(A_IRQ_STATUS, 32'h0, 32'hFFFFFFEF, "IRQ_STATUS after reset");
    read_expect(A_SYNC_COUNT, 32'h0, 32'hFFFFFFFF, "SYNC_COUNT after reset");

    // interrupt enable, status and the irq pin
    check_rw(A_IRQ_ENABLE, 32'h0, 32'h3F, "IRQ_ENABLE");
    write_ok(A_IRQ_ENABLE, 32'h20);
    repeat (8) @(negedge clk);
    if (irq !== 1'b0) begin
      fail("irq high with no enabled event");
    end
    pulse_sync();
    first_cyc = cyc - 3;
    repeat (12) @(negedge clk);
    if (irq !== 1'b1) begin
      fail("irq low after an enabled sync event");
    end
    read_expect(A_IRQ_STATUS, 32'h20, 32'h2F, "IRQ_STATUS after a sync");
    read_expect(A_SYNC_COUNT, 32'h1, 32'hFFFFFFFF, "SYNC_COUNT after a sync");
    read_ok(A_SYNC_LO, first_low);
    read_expect(A_SYNC_HI, 32'h0, 32'hFFFFFFFF, "SYNC_TIME_HI");
    write_ok(A_IRQ_STATUS, 32'h0);
    read_expect(A_IRQ_STATUS, 32'h20, 32'h20, "IRQ_STATUS after writing 0");
    write_ok(A_IRQ_STATUS, 32'h20);
    read_expect(A_IRQ_STATUS, 32'h0, 32'h2F, "IRQ_STATUS after writing 1");
    repeat (8) @(negedge clk);
    if (irq !== 1'b0) begin
      fail("irq still high after the status was cleared");
    end
    repeat (37) @(negedge clk);
    pulse_sync();
    second_cyc = cyc - 3;
    repeat (4) @(negedge clk);
    read_ok(A_SYNC_LO, second_low);
    if (longint'(second_low) - longint'(first_low) != second_cyc - first_cyc) begin
      fail($sformatf("two syncs %0d clocks apart captured times %0d apart", second_cyc - first_cyc,
                     longint'(second_low) - longint'(first_low)));
    end
    read_expect(A_SYNC_COUNT, 32'h2, 32'hFFFFFFFF, "SYNC_COUNT after two syncs");
    write_ok(A_IRQ_STATUS, 32'h3F);
    write_ok(A_IRQ_ENABLE, 32'h0);

    // plain read-write registers
    for (int m = 0; m < 4; m++) begin
      check_rw(A_BIN_MAP + 12'(4 * m), 32'h0, 32'h1FFFFFFF, $sformatf("BIN_MAP%0d", m));
    end
    check_rw(A_PCT_CFG, 32'h80808080, 32'hFFFFFFFF, "PCT_CFG");
    check_rw(A_TREND_CFG, 32'd10, 32'h1F, "TREND_CFG");
    check_rw(A_IND_ADDR, 32'h0, 32'h7FFF, "IND_ADDR");
    for (int c = 0; c < 4; c++) begin
      read_expect(A_PCT_RESULT + 12'(4 * c), 32'h0, 32'hFFFFFFFF, "PCT_RESULT after reset");
      read_expect(A_HIST_COUNT + 12'(4 * c), 32'h0, 32'hFFFFFFFF, "HIST_COUNT after reset");
    end

    // unmapped and misaligned addresses
    for (int k = 0; k < 9; k++) begin
      expect_resp(1'b0, unmapped[k], 32'h0, OKAY, "unmapped read");
      read_expect(unmapped[k], 32'h0, 32'hFFFFFFFF, "unmapped read");
      expect_resp(1'b1, unmapped[k], 32'hFFFFFFFF, OKAY, "unmapped write");
    end
    write_ok(A_IRQ_ENABLE, 32'h11);
    write_ok(A_IND_ADDR, 32'h0005);
    for (int k = 0; k < 7; k++) begin
      expect_resp(1'b0, misaligned[k], 32'h0, SLVERR, "misaligned read");
      expect_resp(1'b1, misaligned[k], 32'hFFFFFFFF, SLVERR, "misaligned write");
    end
    read_expect(A_IRQ_ENABLE, 32'h11, 32'hFFFFFFFF, "IRQ_ENABLE after misaligned writes");
    read_expect(A_IND_ADDR, 32'h0005, 32'hFFFFFFFF, "IND_ADDR after misaligned accesses");
    write_ok(A_IRQ_ENABLE, 32'h0);

    // channel configuration space
    for (int c = 0; c < 4; c++) begin
      cfg_expect(c, 12'h000, 32'h0, "CTRL reset value");
      cfg_expect(c, 12'h001, 32'h0, "THRESH reset value");
      cfg_expect(c, 12'h002, 32'd32, "HOLDOFF reset value");
      cfg_expect(c, 12'h003, 32'd16384, "TIMEOUT reset value");
      cfg_expect(c, 12'h004, 32'h0, "DUTY_TH reset value");
      cfg_expect(c, 12'h005, 32'h0, "RECORDS reset value");
      cfg_expect(c, 12'h006, 32'h0, "WRPTR reset value");
      cfg_expect(c, 12'h007, 32'h0, "unmapped word");
      for (int k = 0; k < 4; k++) begin
        cfg_expect(c, 12'h008 + 12'(k), 32'h0, "SUMMARY reset value");
      end
      cfg_expect(c, 12'h00C, 32'h0, "unmapped word");
      cfg_expect(c, 12'h7FF, 32'h0, "unmapped word");

      cfg_write(c, 12'h000, 32'hFFFFFFFE);
      cfg_expect(c, 12'h000, 32'h1E, "CTRL all ones but enable");
      cfg_write(c, 12'h000, 32'h0);
      cfg_write(c, 12'h001, 32'hFFFFFFFF);
      cfg_expect(c, 12'h001, 32'h0FFF0FFF, "THRESH all ones");
      cfg_write(c, 12'h001, 32'h0A5C05A3);
      cfg_expect(c, 12'h001, 32'h0A5C05A3, "THRESH pattern");
      cfg_write(c, 12'h002, 32'd5);
      cfg_expect(c, 12'h002, 32'd32, "HOLDOFF below the floor");
      cfg_write(c, 12'h002, 32'h00012345);
      cfg_expect(c, 12'h002, 32'h2345, "HOLDOFF pattern");
      cfg_write(c, 12'h002, 32'd32);
      cfg_write(c, 12'h003, 32'hFFFFFFFF);
      cfg_expect(c, 12'h003, 32'h7FFF, "TIMEOUT all ones");
      cfg_write(c, 12'h003, 32'd31);
      cfg_expect(c, 12'h003, 32'd32, "TIMEOUT below the floor");
      cfg_write(c, 12'h003, 32'd16384);
      cfg_write(c, 12'h004, 32'hFFFFFFFF);
      cfg_expect(c, 12'h004, 32'hFFF, "DUTY_TH all ones");
      cfg_write(c, 12'h004, 32'h0);
      cfg_write(c, 12'h005, 32'h1234);
      cfg_write(c, 12'h006, 32'h12);
      cfg_write(c, 12'h007, 32'h12);
      cfg_write(c, 12'h009, 32'h12);
      cfg_expect(c, 12'h005, 32'h0, "RECORDS after a write");
      cfg_expect(c, 12'h006, 32'h0, "WRPTR after a write");
      cfg_expect(c, 12'h007, 32'h0, "unmapped word after a write");
      cfg_expect(c, 12'h009, 32'h0, "SUMMARY1 after a write");
      cfg_write(c, 12'h001, 32'h0);
    end

    // address increment and its 12-bit wrap
    write_ok(A_IND_ADDR, 32'h2004);
    ind_read(data);
    read_expect(A_IND_ADDR, 32'h2005, 32'hFFFFFFFF, "IND_ADDR after a read");
    write_ok(A_IND_DATA, 32'h0);
    read_expect(A_IND_ADDR, 32'h2006, 32'hFFFFFFFF, "IND_ADDR after a write");
    write_ok(A_IND_ADDR, 32'h2FFF);
    ind_read(data);
    read_expect(A_IND_ADDR, 32'h2000, 32'hFFFFFFFF, "IND_ADDR wrap");

    // targets without storage, and the histogram, which takes no writes
    for (int target = 6; target < 8; target++) begin
      ind_addr(target, 12'h010);
      write_ok(A_IND_DATA, 32'hFFFFFFFF);
      ind_addr(target, 12'h010);
      ind_read(data);
      if (data != 0) begin
        fail($sformatf("target %0d read %h, expected 0", target, data));
      end
    end
    ind_addr(4, 12'h004);
    write_ok(A_IND_DATA, 32'hFFFFFFFF);
    for (int c = 0; c < 4; c++) begin
      ind_addr(4, (c << 10) | (1 << 2));
      for (int m = 0; m < 4; m++) begin
        ind_read(data);
        if (data != 0) begin
          fail($sformatf("histogram %0d bin 1 metric %0d after reset: %h", c, m, data));
        end
      end
    end

    // clear and an empty percentile scan
    write_ok(A_HIST_CLEAR, 32'h5);
    read_expect(A_STATUS, 32'h15, 32'h3D, "STATUS while clearing");
    repeat (300) @(negedge clk);
    read_expect(A_STATUS, 32'h1, 32'hFFFFFFFF, "STATUS after clearing");
    write_ok(A_IRQ_STATUS, 32'h3F);
    write_ok(A_PCT_CMD, 32'h102);
    repeat (600) @(negedge clk);
    read_expect(A_STATUS, 32'h1, 32'hFFFFFFFF, "STATUS after an empty scan");
    read_expect(A_PCT_RESULT + 12'h8, 32'h0, 32'hFFFFFFFF, "PCT_RESULT2 of an empty histogram");
    read_expect(A_IRQ_STATUS, 32'h4, 32'h2F, "IRQ_STATUS after a scan");
    write_ok(A_IRQ_STATUS, 32'h3F);
    write_ok(A_PCT_CMD, 32'h002);
    repeat (100) @(negedge clk);
    read_expect(A_IRQ_STATUS, 32'h0, 32'h2F, "IRQ_STATUS after PCT_CMD without start");
    start = cyc;
    do begin
      read_ok(A_IRQ_STATUS, data);
      if (cyc - start > 2000) begin
        fail("IRQ_STATUS trend bucket bit never set");
        break;
      end
    end while (!data[4]);
    write_ok(A_IRQ_STATUS, 32'h10);
    read_expect(A_IRQ_STATUS, 32'h0, 32'h10, "IRQ_STATUS trend bit after writing 1");

    // write-only registers read 0 and a read starts nothing
    read_expect(A_PCT_CMD, 32'h0, 32'hFFFFFFFF, "PCT_CMD read");
    read_expect(A_HIST_CLEAR, 32'h0, 32'hFFFFFFFF, "HIST_CLEAR read");
    read_expect(A_STATUS, 32'h1, 32'h3F, "STATUS after reads of PCT_CMD and HIST_CLEAR");
    repeat (600) @(negedge clk);
    read_expect(A_IRQ_STATUS, 32'h0, 32'h0F, "IRQ_STATUS after reads of PCT_CMD");

    irq_sources();
  endtask

  task automatic wait_irq_bit(input int bit_index);
    logic [31:0] data;
    longint start;
    start = cyc;
    do begin
      read_ok(A_IRQ_STATUS, data);
      if (cyc - start > 3000) begin
        fail($sformatf("IRQ_STATUS bit %0d never set", bit_index));
        return;
      end
    end while (!data[bit_index]);
  endtask

  task automatic expect_irq(input logic level, input string what);
    repeat (8) @(negedge clk);
    if (irq !== level) begin
      fail($sformatf("irq %b, expected %b: %s", irq, level, what));
    end
  endtask

  // each interrupt source alone on the irq pin: percentile done per channel, trend close, sync
  task automatic irq_sources();
    logic [31:0] status;
    string name;
    for (int b = 0; b < 6; b++) begin
      name = $sformatf("source %0d", b);
      write_ok(A_IRQ_ENABLE, 32'h0);
      write_ok(A_IRQ_STATUS, 32'h3F);
      write_ok(A_IRQ_ENABLE, 32'(1 << b));
      if (b != 4) begin
        // a trend close, which is not enabled, must leave the pin low
        wait_irq_bit(4);
        expect_irq(1'b0, {name, " enabled alone, after a trend close"});
      end
      if (b < 4) begin
        write_ok(A_PCT_CMD, 32'h100 | 32'(b));
        do begin
          read_ok(A_STATUS, status);
        end while (status[1]);
      end else if (b == 4) begin
        wait_irq_bit(4);
      end else begin
        pulse_sync();
      end
      expect_irq(1'b1, {name, " after its event"});
      read_expect(A_IRQ_STATUS, 32'(1 << b), 32'(1 << b), {"IRQ_STATUS ", name});
      write_ok(A_IRQ_ENABLE, 32'h0);
      expect_irq(1'b0, {name, " with IRQ_ENABLE cleared"});
      write_ok(A_IRQ_ENABLE, 32'(1 << b));
      expect_irq(1'b1, {name, " enabled again"});
      write_ok(A_IRQ_STATUS, 32'(1 << b));
      expect_irq(1'b0, {name, " after writing 1 to its status bit"});
    end
    write_ok(A_IRQ_ENABLE, 32'h0);
    write_ok(A_IRQ_STATUS, 32'h3F);
  endtask

  // resets asserted in each cycle of an access that reaches the core
  task automatic hold_reset(input int kind, input int length);
    if (kind != 1) begin
      core_reset_left = length;
    end
    if (kind != 0) begin
      axi_reset_left = length;
    end
  endtask

  task automatic wait_released();
    while (core_reset_left > 0 || axi_reset_left > 0 || !rst_n || !axi_rst_n) begin
      @(negedge clk);
    end
  endtask

  task automatic core_ready_now(output bit ready);
    logic [31:0] status;
    read_ok(A_STATUS, status);
    ready = status[0];
  endtask

  task automatic prologue_reset();
    logic [31:0] data;
    logic [31:0] pattern;
    int resp;
    int duration;
    longint start;
    string names [3] = '{"core", "AXI", "both"};

    repeat (shift) @(negedge clk);
    release_both(16);

    // an access in the first cycle after both resets end
    read_expect(A_ID, 32'h50535201, 32'hFFFFFFFF, "ID in the first cycle after reset");
    wait_core_ready();
    cfg_write(0, 12'h000, 32'h10);

    // length of an indirect read
    cfg_write(1, 12'h001, 32'h01230456);
    ind_addr(1, 12'h001);
    start = cyc;
    ind_read(data);
    duration = int'(cyc - start);
    $display("indirect read takes %0d clocks", duration);

    for (int kind = 0; kind < 3; kind++) begin
      for (int j = 0; j < duration + 4; j++) begin
        pattern = 32'h01230456 ^ 32'(j << 16) ^ 32'(kind);
        wait_core_ready();
        if (kind != 0) begin
          cfg_write(0, 12'h000, 32'h10);
        end
        cfg_write(1, 12'h001, pattern);
        ind_addr(1, 12'h001);
        fork
          axi_read(A_IND_DATA, data, resp);
          begin
            repeat (j) @(negedge clk);
            hold_reset(kind, 16);
          end
        join
        if (resp == OKAY) begin
          if (data != pattern) begin
            fail($sformatf("%s reset at cycle %0d of a read: OKAY with %h, expected %h", names[kind], j, data,
                           pattern));
          end
        end else if (!(resp == SLVERR || (kind != 0 && resp == ABORTED))) begin
          fail($sformatf("%s reset at cycle %0d of a read: response %0d", names[kind], j, resp));
        end
        wait_released();

        // an access in the first cycle after the reset ends
        case (kind)
          0: begin
            axi_read(A_IND_DATA, data, resp);
            // the read cut by the reset may or may not have advanced IND_ADDR to HOLDOFF
            if (!(resp == SLVERR || (resp == OKAY && (data == 0 || data == 32)))) begin
              fail($sformatf("read right after a core reset: response %0d data %h", resp, data));
            end
            wait_core_ready();
            cfg_expect(1, 12'h001, 32'h0, "THRESH after a core reset");
          end
          1: begin
            read_expect(A_IND_ADDR, 32'h0, 32'hFFFFFFFF, "IND_ADDR right after an AXI reset");
            ind_read(data);
            if (data != 32'h10) begin
              fail($sformatf("first indirect read after an AXI reset: %h, expected CTRL 10", data));
            end
            cfg_expect(1, 12'h001, pattern, "THRESH kept through an AXI reset");
          end
          default: begin
            read_expect(A_ID, 32'h50535201, 32'hFFFFFFFF, "ID right after both resets");
            read_expect(A_IND_ADDR, 32'h0, 32'hFFFFFFFF, "IND_ADDR right after both resets");
            wait_core_ready();
            cfg_expect(1, 12'h001, 32'h0, "THRESH after both resets");
          end
        endcase
      end
    end

    // Each reset kind asserted in each cycle of a ring word-0 read of each channel. Its answer
    // comes four clocks after the request, late enough for an AXI reset to clear IND_ADDR while
    // the channel still owes it, and the next core access must still get its own answer.
    ind_addr(3, 12'h800);
    start = cyc;
    ind_read(data);
    duration = int'(cyc - start);
    $display("ring word-0 read takes %0d clocks", duration);
    for (int kind = 0; kind < 3; kind++) begin
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < duration + 4; j++) begin
          wait_core_ready();
          cfg_write(0, 12'h000, 32'h10);
          ind_addr(c, 12'h800);
          fork
            axi_read(A_IND_DATA, data, resp);
            begin
              repeat (j) @(negedge clk);
              hold_reset(kind, 16);
            end
          join
          if (!(resp == OKAY || resp == SLVERR || (kind != 0 && resp == ABORTED))) begin
            fail($sformatf("%s reset at cycle %0d of a ring read of channel %0d: response %0d", names[kind], j, c,
                           resp));
          end
          wait_released();
          wait_core_ready();
          if (kind != 0) begin
            read_expect(A_IND_ADDR, 32'h0, 32'hFFFFFFFF, "IND_ADDR after an AXI reset cut a ring read");
            ind_read(data);
          end else begin
            cfg_read(0, 12'h000, data);
          end
          if (data != ((kind == 1) ? 32'h10 : 32'h0)) begin
            fail($sformatf("%s reset at cycle %0d of a ring read of channel %0d: CTRL of channel 0 read %h after it",
                           names[kind], j, c, data));
          end
        end
      end
    end

    // a long core reset: core accesses fail, the register bank keeps its values
    write_ok(A_BIN_MAP, 32'h01000123);
    write_ok(A_IRQ_ENABLE, 32'h0);
    write_ok(A_IND_ADDR, 32'h1005);
    hold_reset(0, 400);
    repeat (12) @(negedge clk);
    expect_resp(1'b0, A_IND_DATA, 32'h0, SLVERR, "IND_DATA read in core reset");
    expect_resp(1'b1, A_IND_DATA, 32'h1, SLVERR, "IND_DATA write in core reset");
    expect_resp(1'b0, A_IND_ADDR, 32'h0, SLVERR, "IND_ADDR read in core reset");
    expect_resp(1'b1, A_PCT_CMD, 32'h100, SLVERR, "PCT_CMD in core reset");
    expect_resp(1'b1, A_HIST_CLEAR, 32'hF, SLVERR, "HIST_CLEAR in core reset");
    read_expect(A_PCT_CMD, 32'h0, 32'hFFFFFFFF, "PCT_CMD read in core reset");
    read_expect(A_HIST_CLEAR, 32'h0, 32'hFFFFFFFF, "HIST_CLEAR read in core reset");
    expect_resp(1'b0, A_SYNC_LO, 32'h0, SLVERR, "SYNC_TIME_LO in core reset");
    expect_resp(1'b0, A_SYNC_COUNT, 32'h0, SLVERR, "SYNC_COUNT in core reset");
    expect_resp(1'b0, A_PCT_RESULT, 32'h0, SLVERR, "PCT_RESULT0 in core reset");
    expect_resp(1'b0, A_HIST_COUNT + 12'hC, 32'h0, SLVERR, "HIST_COUNT3 in core reset");
    expect_resp(1'b0, A_TREND_LAST, 32'h0, SLVERR, "TREND_LAST in core reset");
    read_expect(A_STATUS, 32'h0, 32'h1, "STATUS.core_ready in core reset");
    read_expect(A_BIN_MAP, 32'h01000123, 32'hFFFFFFFF, "BIN_MAP0 in core reset");
    write_ok(A_IRQ_ENABLE, 32'h3);
    read_expect(A_IRQ_ENABLE, 32'h3, 32'hFFFFFFFF, "IRQ_ENABLE written in core reset");
    wait_released();
    wait_core_ready();
    read_expect(A_STATUS, 32'h3D, 32'h3D, "STATUS clearing after a core reset");
    read_expect(A_IND_ADDR, 32'h1005, 32'hFFFFFFFF, "IND_ADDR after SLVERR accesses");
    read_expect(A_BIN_MAP, 32'h01000123, 32'hFFFFFFFF, "BIN_MAP0 after a core reset");
    read_expect(A_SYNC_COUNT, 32'h0, 32'hFFFFFFFF, "SYNC_COUNT after a core reset");

    // an AXI reset returns the register bank to its reset values
    write_ok(A_PCT_CFG, 32'h11223344);
    write_ok(A_TREND_CFG, 32'h0C);
    write_ok(A_IND_ADDR, 32'h1234);
    hold_reset(1, 16);
    wait_released();
    read_expect(A_BIN_MAP, 32'h0, 32'hFFFFFFFF, "BIN_MAP0 after an AXI reset");
    read_expect(A_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, "IRQ_ENABLE after an AXI reset");
    read_expect(A_PCT_CFG, 32'h80808080, 32'hFFFFFFFF, "PCT_CFG after an AXI reset");
    read_expect(A_TREND_CFG, 32'd10, 32'hFFFFFFFF, "TREND_CFG after an AXI reset");
    read_expect(A_IND_ADDR, 32'h0, 32'hFFFFFFFF, "IND_ADDR after an AXI reset");
  endtask

  // reset sweeps, every reset of the least length (16 clocks)
  task automatic wait_cycle(input longint target);
    while (cyc < target) begin
      @(negedge clk);
    end
  endtask

  // An access that needs the core, started in each clock from the release x of a core reset
  // on. Core ready reads 1 from x+5: an access answered before that cannot be OKAY, one taken
  // from then on cannot get SLVERR, and an OKAY write must have landed.
  task automatic sweep_core_ready();
    int resp;
    logic [31:0] data;
    logic [31:0] pattern;
    longint release_edge;
    bit write;
    int first_okay;
    int word;
    first_okay = -1;
    for (int d = 0; d < 14; d++) begin
      write = (d % 2 == 0);
      word = write ? 12'h001 : 12'h003;
      pattern = 32'h00AB0123 ^ 32'(d << 4);
      wait_core_ready();
      ind_addr(1, word);
      core_reset_at = cyc + 3;
      release_edge = core_reset_at + 16;
      wait_cycle(release_edge - 1 + d);
      axi_access(write, A_IND_DATA, pattern, resp, data);
      if (core_fall_edge != core_reset_at || core_rise_edge != release_edge) begin
        fail($sformatf("core reset from edge %0d to %0d, expected %0d to %0d", core_fall_edge, core_rise_edge,
                       core_reset_at, release_edge));
      end
      if (resp == OKAY && req_response_edge <= release_edge + 4) begin
        fail($sformatf("core access %0d clocks after a core reset: OKAY at release + %0d, before core ready", d,
                       req_response_edge - release_edge));
      end
      if (resp == SLVERR && req_accept_edge >= release_edge + 5) begin
        fail($sformatf("core access %0d clocks after a core reset: SLVERR, taken at release + %0d after core ready",
                       d, req_accept_edge - release_edge));
      end
      if (resp != OKAY && resp != SLVERR) begin
        fail($sformatf("core access %0d clocks after a core reset: response %0d", d, resp));
      end
      if (!write && resp == OKAY && data != 32'd16384) begin
        fail($sformatf("TIMEOUT read %0d clocks after a core reset: %0d, expected 16384", d, data));
      end
      if (!write && resp == SLVERR && data != 0) begin
        fail($sformatf("SLVERR read %0d clocks after a core reset returned %h", d, data));
      end
      if (resp == OKAY && first_okay < 0) begin
        first_okay = d;
      end
      if (resp == SLVERR && first_okay >= 0) begin
        fail($sformatf("core access %0d clocks after a core reset: SLVERR after an earlier start got OKAY", d));
      end
      wait_core_ready();
      read_expect(A_IND_ADDR, 32'((1 << 12) | (word + ((resp == OKAY) ? 1 : 0))), 32'hFFFFFFFF,
                  "IND_ADDR after an access at the end of a core reset");
      if (write) begin
        cfg_expect(1, 12'h001, (resp == OKAY) ? pattern : 32'h0, "THRESH written at the end of a core reset");
      end
    end
    $display("core reset: the first core access to get OKAY started %0d clocks after the release", first_okay);
  endtask

  // An access started in each clock from the release x of an AXI reset on. The slave takes
  // nothing before the first axi_clk edge at or after x+4, and then serves it as usual.
  task automatic sweep_axi_ready();
    int resp;
    logic [31:0] data;
    logic [31:0] pattern;
    longint release_edge;
    wait_core_ready();
    cfg_write(0, 12'h000, 32'h10);
    for (int d = 0; d < 8; d++) begin
      pattern = 32'h01000000 | 32'(3 * d + 1);
      axi_reset_at = cyc + 3;
      release_edge = axi_reset_at + 16;
      wait_cycle(release_edge - 1 + d);
      if (d % 2 == 1) begin
        axi_read(A_ID, data, resp);
        if (resp != OKAY || data != 32'h50535201) begin
          fail($sformatf("ID read %0d clocks after an AXI reset: response %0d data %h", d, resp, data));
        end
      end else begin
        axi_write(A_BIN_MAP + 12'h4, pattern, resp);
        if (resp != OKAY) begin
          fail($sformatf("BIN_MAP1 write %0d clocks after an AXI reset: response %0d", d, resp));
        end
      end
      if (req_accept_edge < release_edge + 4) begin
        fail($sformatf("access %0d clocks after an AXI reset taken at release + %0d, while the slave is in reset",
                       d, req_accept_edge - release_edge));
      end
      if (d % 2 == 1) begin
        write_ok(A_BIN_MAP + 12'h4, pattern);
      end
      read_expect(A_BIN_MAP + 12'h4, pattern, 32'hFFFFFFFF, "BIN_MAP1 written at the end of an AXI reset");
      cfg_expect(0, 12'h000, 32'h10, "CTRL read at once after an AXI reset");
    end
    write_ok(A_BIN_MAP + 12'h4, 32'h0);
  endtask

  // Each reset asserted in each cycle of an indirect write. A core reset undoes a write that
  // landed, an AXI reset may abandon it, and the next core access must get its own answer.
  task automatic sweep_writes();
    int resp;
    int duration;
    longint start;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] pattern;
    string names [3] = '{"core", "AXI", "both"};
    wait_core_ready();
    cfg_write(0, 12'h000, 32'h10);
    ind_addr(1, 12'h001);
    start = cyc;
    write_ok(A_IND_DATA, 32'h0);
    duration = int'(cyc - start);
    $display("indirect write takes %0d clocks", duration);
    for (int kind = 0; kind < 3; kind++) begin
      for (int j = 0; j < duration + 4; j++) begin
        previous = 32'h00300040 ^ 32'(j << 16) ^ 32'(kind);
        pattern = 32'h05000600 ^ 32'(j << 16) ^ 32'(kind);
        wait_core_ready();
        cfg_write(0, 12'h000, 32'h10);
        cfg_write(1, 12'h001, previous);
        ind_addr(1, 12'h001);
        fork
          axi_write(A_IND_DATA, pattern, resp);
          begin
            repeat (j) @(negedge clk);
            hold_reset(kind, 16);
          end
        join
        wait_released();
        if (!(resp == OKAY || (kind != 1 && resp == SLVERR) || (kind != 0 && resp == ABORTED))) begin
          fail($sformatf("%s reset at cycle %0d of a write: response %0d", names[kind], j, resp));
        end
        if (kind == 1) begin
          // the first core access after the reset waits for the abandoned one to run out
          cfg_read(1, 12'h001, data);
          if (!(data == pattern || (resp != OKAY && data == previous))) begin
            fail($sformatf("AXI reset at cycle %0d of a write: THRESH %h, expected %h%s", j, data, pattern,
                           (resp != OKAY) ? $sformatf(" or %h", previous) : ""));
          end
          cfg_expect(0, 12'h000, 32'h10, "CTRL read after an AXI reset cut a write");
        end else begin
          wait_core_ready();
          cfg_expect(1, 12'h001, 32'h0, $sformatf("THRESH after a %s reset at cycle %0d of a write", names[kind], j));
        end
      end
    end
  endtask

  // Each reset asserted in each cycle of a PCT_CMD write: the scan is taken or not, but the
  // unit never stays busy and takes the next scan.
  task automatic sweep_commands();
    int resp;
    bit finished;
    string names [3] = '{"core", "AXI", "both"};
    for (int kind = 0; kind < 3; kind++) begin
      for (int j = 0; j < 8; j++) begin
        wait_core_ready();
        fork
          axi_write(A_PCT_CMD, 32'h102, resp);
          begin
            repeat (j) @(negedge clk);
            hold_reset(kind, 16);
          end
        join
        wait_released();
        if (!(resp == OKAY || (kind != 1 && resp == SLVERR) || (kind != 0 && resp == ABORTED))) begin
          fail($sformatf("%s reset at cycle %0d of PCT_CMD: response %0d", names[kind], j, resp));
        end
        wait_core_ready();
        wait_scan(2, finished);
        write_ok(A_IRQ_STATUS, 32'h3F);
        write_ok(A_PCT_CMD, 32'h102);
        wait_scan(2, finished);
        read_expect(A_IRQ_STATUS, 32'h4, 32'h4,
                    $sformatf("IRQ_STATUS of a scan after a %s reset at cycle %0d of PCT_CMD", names[kind], j));
      end
    end
  endtask

  // A sync in each cycle around an AXI reset: one that comes while the AXI domain is in reset
  // sets no interrupt bit, one well after it does, and the core counts every one.
  task automatic sweep_events_axi();
    logic [31:0] count_before;
    logic [31:0] data;
    logic [31:0] time_now;
    logic [31:0] time_before;
    longint release_edge;
    longint sync_edge;
    longint sync_before;
    read_ok(A_SYNC_COUNT, count_before);
    time_before = '0;
    sync_before = 0;
    for (int offset = -22; offset <= 10; offset++) begin
      write_ok(A_IRQ_STATUS, 32'h3F);
      axi_reset_at = cyc + 10;
      release_edge = axi_reset_at + 16;
      sync_edge = release_edge + offset;
      sync_at = sync_edge;
      wait_cycle(((sync_edge > release_edge) ? sync_edge : release_edge) + 12);
      read_ok(A_IRQ_STATUS, data);
      if (offset <= 0 && data[5]) begin
        fail($sformatf("a sync %0d clocks from the release of an AXI reset set IRQ_STATUS", offset));
      end
      if (offset >= 8 && !data[5]) begin
        fail($sformatf("a sync %0d clocks after the release of an AXI reset left IRQ_STATUS clear", offset));
      end
      read_expect(A_SYNC_COUNT, count_before + 32'(offset + 23), 32'hFFFFFFFF, "SYNC_COUNT of syncs around AXI resets");
      read_ok(A_SYNC_LO, time_now);
      if (offset > -22 && longint'(time_now - time_before) != sync_edge - sync_before) begin
        fail($sformatf("syncs %0d clocks apart around AXI resets captured times %0d apart", sync_edge - sync_before,
                       time_now - time_before));
      end
      time_before = time_now;
      sync_before = sync_edge;
    end
  endtask

  // A sync in each cycle around the end of a core reset. The first rise that counts is the one
  // sampled at the last reset edge, x+4, where T is 0.
  task automatic sweep_events_core();
    bit counted;
    longint release_edge;
    for (int offset = -3; offset <= 8; offset++) begin
      wait_core_ready();
      write_ok(A_IRQ_STATUS, 32'h3F);
      core_reset_at = cyc + 3;
      release_edge = core_reset_at + 16;
      sync_at = release_edge + offset;
      wait_cycle(release_edge + offset + 12);
      wait_core_ready();
      counted = (offset >= 4);
      read_expect(A_SYNC_COUNT, 32'(counted), 32'hFFFFFFFF,
                  $sformatf("SYNC_COUNT of a sync %0d clocks after the release of a core reset", offset));
      read_expect(A_SYNC_LO, counted ? 32'(offset - 4) : 32'h0, 32'hFFFFFFFF,
                  $sformatf("SYNC_TIME_LO of a sync %0d clocks after the release of a core reset", offset));
      read_expect(A_SYNC_HI, 32'h0, 32'hFFFFFFFF, "SYNC_TIME_HI after a core reset");
      read_expect(A_IRQ_STATUS, 32'(counted) << 5, 32'h20,
                  $sformatf("IRQ_STATUS of a sync %0d clocks after the release of a core reset", offset));
    end
  endtask

  task automatic prologue_reset_sweep();
    logic [31:0] data;
    int resp;

    // power-up: both resets from time 0, the core released after 16 clocks and the AXI
    // domain five clocks later, and an access in the first clock after that
    core_reset_left = 16;
    axi_reset_left = 21;
    while (axi_rise_edge < 0) begin
      @(negedge clk);
    end
    axi_read(A_ID, data, resp);
    if (resp != OKAY || data != 32'h50535201) begin
      fail($sformatf("ID read in the first clock after power-up: response %0d data %h", resp, data));
    end
    if (req_accept_edge < axi_rise_edge + 4) begin
      fail($sformatf("read taken at release + %0d, while the slave is in reset", req_accept_edge - axi_rise_edge));
    end
    wait_core_ready();
    cfg_write(0, 12'h000, 32'h10);

    sweep_core_ready();
    sweep_axi_ready();
    sweep_writes();
    sweep_commands();
    sweep_events_axi();
    sweep_events_core();
  endtask

  task automatic run_prologue();
    case (case_name)
      "regs": prologue_regs();
      "reset": prologue_reset();
      "reset_sweep": prologue_reset_sweep();
      default: ;
    endcase
  endtask


  // The program of a further case file starts like the first one, from the stimulus' reset
  // state and a new time-base segment count. Its edge-0 event resets both domains.
  task automatic next_case();
    prog_on = 1'b0;
    tp = 0;
    seg = 0;
    for (int s = 0; s < 16; s++) begin
      k_off[s] = 0;
      k_known[s] = 1'b0;
      sync_count[s] = 0;
      sync_pe[s] = 0;
    end
    stim_init();
  endtask

  // main sequence: the case files named in +test, separated by commas, run one after another,
  // with the prologue of the first one before them
  initial begin
    string names [$];
    int from;
    #(period_ns / 4.0);
    from = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(from, k - 1));
        from = k + 1;
      end
    end
    foreach (names[j]) begin
      case_name = names[j];
      if (j > 0) begin
        @(posedge clk);
        #(period_ns / 4.0);
        next_case();
      end
      load_case();
      if (errors != 0) begin
        break;
      end
      $display("run %s: %0d events, end at edge %0d, window %0d", case_name, n_events, end_edge, window);
      if (j == 0) begin
        run_prologue();
      end
      origin = int'(cyc) + 2 + shift;
      prog_on = 1'b1;
      run_program();
      if (errors == 0) begin
        $display("run %s finished at cycle %0d", case_name, cyc);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // The RTL's assertions judge design states only. From a random start they stay off until the
  // first reset, asserted from time 0, has reached every flop.
  initial begin
    $assertoff;
    repeat (16) @(posedge clk);
    $asserton;
  end

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) begin
      limit = 3000000;
    end
    while (cyc < limit) begin
      @(posedge clk);
    end
    errors++;
    $display("BENCH FAIL: watchdog at cycle %0d", cyc);
    $finish;
  end

endmodule
