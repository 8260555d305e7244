module tsi_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tsi_model_pkg::*;

  localparam int TIMEOUT = 1200;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_SWAP = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_CAL_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_CAL_ERRORS = 16'h0018;
  localparam logic [15:0] ADDR_ALIGN_STATUS = 16'h0020;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_GAP = 1;
  localparam int FAULT_EXTRA_START = 2;
  localparam int FAULT_NO_START = 3;

  // clocks, resets and ports

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic round_start;
  logic [127:0] ing_data [PORTS];
  logic ing_valid [PORTS];
  logic ing_start [PORTS];
  wire [127:0] egr_data [STREAMS];
  wire egr_valid [STREAMS];
  wire egr_start [STREAMS];
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire irq;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  tsi_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .ing0_data(ing_data[0]),
    .ing0_valid(ing_valid[0]),
    .ing0_start(ing_start[0]),
    .ing1_data(ing_data[1]),
    .ing1_valid(ing_valid[1]),
    .ing1_start(ing_start[1]),
    .ing2_data(ing_data[2]),
    .ing2_valid(ing_valid[2]),
    .ing2_start(ing_start[2]),
    .ing3_data(ing_data[3]),
    .ing3_valid(ing_valid[3]),
    .ing3_start(ing_start[3]),
    .round_start(round_start),
    .egr0_data(egr_data[0]),
    .egr0_valid(egr_valid[0]),
    .egr0_start(egr_start[0]),
    .egr1_data(egr_data[1]),
    .egr1_valid(egr_valid[1]),
    .egr1_start(egr_start[1]),
    .egr2_data(egr_data[2]),
    .egr2_valid(egr_valid[2]),
    .egr2_start(egr_start[2]),
    .egr3_data(egr_data[3]),
    .egr3_valid(egr_valid[3]),
    .egr3_start(egr_start[3]),
    .egr4_data(egr_data[4]),
    .egr4_valid(egr_valid[4]),
    .egr4_start(egr_start[4]),
    .egr5_data(egr_data[5]),
    .egr5_valid(egr_valid[5]),
    .egr5_start(egr_start[5]),
    .egr6_data(egr_data[6]),
    .egr6_valid(egr_valid[6]),
    .egr6_start(egr_start[6]),
    .egr7_data(egr_data[7]),
    .egr7_valid(egr_valid[7]),
    .egr7_start(egr_start[7]),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  tsi_model model;
  string test_name;
  real period_ns;
  longint cycle;
  longint cycle_limit;
  event cycle_done;

  // ingress and strobe drivers
  bit port_on [PORTS];
  int port_word [PORTS];
  int port_round [PORTS];
  int fault_kind [PORTS];
  int fault_word [PORTS];
  bit cal_auto;
  bit cal_request;
  int cal_skip;

  // AXI monitor
  typedef struct {
    bit awready;
    bit wready;
    bit bvalid;
    logic [1:0] bresp;
    bit arready;
    bit rvalid;
    logic [31:0] rdata;
    logic [1:0] rresp;
    bit irq;
  } axi_out_t;

  typedef struct {
    bit awvalid;
    bit wvalid;
    bit bready;
    bit arvalid;
    bit rready;
    logic [15:0] awaddr;
    logic [31:0] wdata;
    logic [3:0] wstrb;
  } axi_in_t;

  axi_out_t axi_sample;
  axi_out_t axi_before_last;
  axi_in_t axi_in_last;
  bit axi_low_last;
  bit axi_low_before_last;
  bit axi_defined;
  int axi_high_edges;
  bit access_open;
  bit access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [3:0] access_strobe;
  longint access_accept;
  bit write_accepted;
  bit read_accepted;
  bit write_answered;
  bit read_answered;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;
  longint last_response_cycle;
  bit axi_abort;
  bit irq_check_on;

  // response times
  localparam int LOCAL_RESPONSE = 4;
  localparam int SLICE_RESPONSE = 10;
  longint response_due;
  bit response_held;
  longint response_cut;
  bit response_seen;
  longint core_low_since;
  longint last_swap_edge;
  bit active_last;
  int responses_local;
  int responses_slice;
  int responses_held;
  int responses_cut;
  int held_low;
  int held_high;

  // core reset as seen at the AXI ports
  longint core_reset_edge;
  longint core_release_edge;
  int ready_windows;
  int ready_edges;
  int ready_edges_waiting;
  int ready_first_accepts;
  int deadline_checks;
  int deadline_slack_low;
  int deadline_slack_high;

  // figures
  longint last_strobe_cycle;
  bit previous_start [STREAMS];
  int latency_low;
  int latency_high;
  int latency_count;
  bit measure_enable;
  bit measure_round_open;
  bit delivered [PORTS][N];
  longint measure_words;
  longint measure_rounds;
  bit measure_latency;
  bit trace;
  int access_cycles;
  bit grain_written [N];
  int bad_words [PORTS];

  // clk and axi_clk, rising edges aligned

  initial begin
    longint half_periods;
    real half;
    period_ns = 0.943;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    half = period_ns / 2.0;
    half_periods = 0;
    forever begin
      half_periods++;
      #(half_periods * half - $realtime);
      clk = !clk;
      if (clk)
        axi_clk = !axi_clk;
    end
  end

  // stimulus defaults

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    round_start = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      ing_data[p] = '0;
      ing_valid[p] = 1'b0;
      ing_start[p] = 1'b0;
      port_on[p] = 0;
      port_word[p] = 0;
      port_round[p] = 0;
      fault_kind[p] = FAULT_NONE;
      fault_word[p] = 0;
    end
    cal_auto = 0;
    cal_request = 0;
    cal_skip = 0;
    cycle = -1;
    cycle_limit = 30000;
    axi_sample = '{default: 0};
    axi_before_last = '{default: 0};
    axi_in_last = '{default: 0};
    axi_low_last = 0;
    axi_low_before_last = 0;
    axi_defined = 0;
    axi_high_edges = 0;
    access_open = 0;
    access_write = 0;
    access_address = '0;
    access_data = '0;
    access_strobe = '0;
    access_accept = 0;
    write_accepted = 0;
    read_accepted = 0;
    write_answered = 0;
    read_answered = 0;
    last_bresp = '0;
    last_rresp = '0;
    last_rdata = '0;
    last_response_cycle = -1;
    axi_abort = 0;
    irq_check_on = 1;
    response_due = -1;
    response_held = 0;
    response_cut = -1;
    response_seen = 0;
    core_low_since = -1;
    last_swap_edge = -1000;
    active_last = 0;
    responses_local = 0;
    responses_slice = 0;
    responses_held = 0;
    responses_cut = 0;
    held_low = 1000;
    held_high = -1;
    core_reset_edge = -1;
    core_release_edge = -1;
    ready_windows = 0;
    ready_edges = 0;
    ready_edges_waiting = 0;
    ready_first_accepts = 0;
    deadline_checks = 0;
    deadline_slack_low = 1000;
    deadline_slack_high = -1;
    last_strobe_cycle = -100000;
    latency_low = 1000;
    latency_high = -1;
    latency_count = 0;
    measure_enable = 0;
    measure_round_open = 0;
    measure_words = 0;
    measure_rounds = 0;
    measure_latency = 0;
    trace = $test$plusargs("trace");
    access_cycles = 16;
    for (int e = 0; e < STREAMS; e++)
      previous_start[e] = 0;
    for (int p = 0; p < PORTS; p++) begin
      bad_words[p] = 0;
      for (int j = 0; j < N; j++)
        delivered[p][j] = 0;
    end
    model = new();
  end

  // model, checks and drivers, once a clk edge

  always @(negedge clk) begin
    cycle++;
    model.in_rst_n = rst_n;
    model.in_round_start = round_start;
    for (int p = 0; p < PORTS; p++) begin
      model.in_valid[p] = ing_valid[p];
      model.in_start[p] = ing_start[p];
      model.in_data[p] = ing_data[p];
    end
    model.clock();
    if (round_start && rst_n)
      last_strobe_cycle = cycle;
    if (model.active != active_last && model.running)
      last_swap_edge = cycle;
    active_last = model.active;
    if (rst_n) begin
      if (core_low_since >= 0)
        core_release_edge = cycle;
      core_low_since = -1;
    end else if (core_low_since < 0) begin
      core_low_since = cycle;
      core_reset_edge = cycle;
      core_release_edge = -1;
    end
    check_egress();
    if (cycle % 2 == 0)
      axi_edge();
    axi_sample.awready = s_axi_awready;
    axi_sample.wready = s_axi_wready;
    axi_sample.bvalid = s_axi_bvalid;
    axi_sample.bresp = s_axi_bresp;
    axi_sample.arready = s_axi_arready;
    axi_sample.rvalid = s_axi_rvalid;
    axi_sample.rdata = s_axi_rdata;
    axi_sample.rresp = s_axi_rresp;
    axi_sample.irq = irq;
    check_response_time();
    drive_ingress();
    drive_calendar();
    if (cycle >= cycle_limit) begin
      bench_fail(cycle, $sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (fail_count > fail_limit) begin
      $display("BENCH FAIL %0d checks failed, run stopped", fail_count);
      $finish;
    end
    -> cycle_done;
  end

  function automatic string kind_name(outcome_e kind);
    case (kind)
      OUT_IDLE: return "idle grain";
      OUT_AIS: return "AIS grain";
      OUT_CONFLICT: return "conflict idle";
      OUT_BAD: return "AIS for a bad round";
      OUT_DATA: return "data";
      default: return "none";
    endcase
  endfunction

  function automatic void check_egress();
    if (!model.defined)
      return;
    for (int e = 0; e < STREAMS; e++) begin
      if (egr_valid[e] !== model.out_valid[e]) begin
        bench_fail(cycle, $sformatf("egr%0d_valid: expected %0d, seen %0d (position %0d)", e, model.out_valid[e], egr_valid[e],
          model.out_position));
      end else if (model.out_valid[e]) begin
        if (egr_start[e] !== model.out_start[e])
          bench_fail(cycle, $sformatf("egr%0d_start: expected %0d, seen %0d (position %0d)", e, model.out_start[e], egr_start[e],
            model.out_position));
        if (egr_data[e] !== model.out_data[e])
          bench_fail(cycle, $sformatf("egr%0d_data at position %0d: expected %032h (%s, port %0d word %0d), seen %032h", e,
            model.out_position, model.out_data[e], kind_name(model.out_kind[e]), model.out_port[e], model.out_word[e], egr_data[e]));
        else if (model.out_kind[e] == OUT_DATA)
          delivered[model.out_port[e]][model.out_word[e]] = 1;
        else if (model.out_kind[e] == OUT_BAD)
          bad_words[model.out_port[e]]++;
      end else if (egr_start[e] !== 1'b0) begin
        bench_fail(cycle, $sformatf("egr%0d_start high while egr%0d_valid is low", e, e));
      end
    end

    // port figures
    if (model.out_valid[0] && model.out_start[0]) begin
      if (measure_round_open) begin
        for (int p = 0; p < PORTS; p++)
          for (int j = 0; j < N; j++)
            if (delivered[p][j])
              measure_words++;
        measure_rounds++;
      end
      measure_round_open = measure_enable;
      for (int p = 0; p < PORTS; p++)
        for (int j = 0; j < N; j++)
          delivered[p][j] = 0;
    end
    for (int e = 0; e < STREAMS; e++) begin
      if (measure_latency && egr_valid[e] && egr_start[e] && !previous_start[e]) begin
        int latency;
        latency = int'(cycle - last_strobe_cycle);
        if (latency < N) begin
          if (latency < latency_low)
            latency_low = latency;
          if (latency > latency_high)
            latency_high = latency;
          latency_count++;
          if (latency != LATENCY)
            bench_fail(cycle, $sformatf("egr%0d_start rose %0d cycles after the round_start edge, expected %0d", e, latency, LATENCY));
        end
      end
      previous_start[e] = egr_valid[e] && egr_start[e];
    end
  endfunction

  // axi_clk edges fall on the even cycles
  function automatic longint first_axi_edge_after(longint at);
    return at + 2 - at % 2;
  endfunction

  function automatic longint ready_rise_edge();
    return first_axi_edge_after(core_release_edge + 4);
  endfunction

  // handshakes at an axi_clk edge are judged from the outputs sampled in the cycle before it

  function automatic void axi_edge();
    bit reset_now;
    bit slave_running;
    axi_in_t in_now;
    axi_out_t out;
    reg_t access_reg;
    reset_now = !axi_rst_n;
    out = axi_sample;
    in_now.awvalid = s_axi_awvalid;
    in_now.wvalid = s_axi_wvalid;
    in_now.bready = s_axi_bready;
    in_now.arvalid = s_axi_arvalid;
    in_now.rready = s_axi_rready;
    in_now.awaddr = s_axi_awaddr;
    in_now.wdata = s_axi_wdata;
    in_now.wstrb = s_axi_wstrb;
    write_accepted = 0;
    read_accepted = 0;
    write_answered = 0;
    read_answered = 0;
    access_reg = decode(access_address);
    if (trace)
      $display("trace cycle %0d: axi_rst_n %0d aw %0d%0d w %0d%0d b %0d%0d ar %0d%0d r %0d%0d", cycle, axi_rst_n, in_now.awvalid, out.awready,
        in_now.wvalid, out.wready, out.bvalid, in_now.bready, in_now.arvalid, out.arready, out.rvalid, in_now.rready);

    if (axi_low_last && axi_low_before_last && (out.awready || out.wready || out.arready || out.bvalid || out.rvalid))
      bench_fail(cycle, $sformatf("AXI outputs not low in axi_rst_n (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
        out.awready, out.wready, out.arready, out.bvalid, out.rvalid));

    // ready low after rst_n
    // ready that rises at an edge is first seen at the next one, so it must be low at every edge after r+2 up to the one at which it may rise
    if (core_reset_edge >= 0 && cycle > core_reset_edge + 2 && (core_release_edge < 0 || cycle <= ready_rise_edge())) begin
      ready_edges++;
      if (in_now.arvalid || (in_now.awvalid && in_now.wvalid))
        ready_edges_waiting++;
      if (core_release_edge >= 0 && cycle == ready_rise_edge())
        ready_windows++;
      if ((out.awready || out.wready || out.arready) && core_release_edge < 0)
        bench_fail(cycle, $sformatf("s_axi_awready %0d, s_axi_wready %0d, s_axi_arready %0d seen at the axi_clk edge of cycle %0d, with rst_n sampled low since cycle %0d",
          out.awready, out.wready, out.arready, cycle, core_reset_edge));
      else if (out.awready || out.wready || out.arready)
        bench_fail(cycle, {$sformatf("s_axi_awready %0d, s_axi_wready %0d, s_axi_arready %0d seen at the axi_clk edge of cycle %0d, ", out.awready,
          out.wready, out.arready, cycle), $sformatf("with rst_n sampled low at cycle %0d and high at cycle %0d, so ready may rise only from cycle %0d",
          core_reset_edge, core_release_edge, ready_rise_edge()), $sformatf(" and be seen from cycle %0d", ready_rise_edge() + 2)});
    end
    if (core_release_edge >= 0 && cycle == ready_rise_edge() + 2
        && ((in_now.awvalid && out.awready && in_now.wvalid && out.wready) || (in_now.arvalid && out.arready)))
      ready_first_accepts++;

    slave_running = axi_defined && !axi_low_last && !axi_low_before_last;
    if (slave_running) begin
      if (out.awready != out.wready)
        bench_fail(cycle, $sformatf("s_axi_awready %0d and s_axi_wready %0d differ", out.awready, out.wready));
      if (out.awready && !(axi_in_last.awvalid && axi_in_last.wvalid))
        bench_fail(cycle, "s_axi_awready raised without awvalid and wvalid high at the edge before");
      if (out.arready && !axi_in_last.arvalid)
        bench_fail(cycle, "s_axi_arready raised without arvalid high at the edge before");
      if ((out.awready || out.wready || out.arready) && access_open)
        bench_fail(cycle, $sformatf("ready raised while the access to %04h is outstanding", access_address));
      if (out.bvalid && !(access_open && access_write))
        bench_fail(cycle, "s_axi_bvalid without an outstanding write");
      if (out.rvalid && !(access_open && !access_write))
        bench_fail(cycle, "s_axi_rvalid without an outstanding read");
      if (axi_before_last.bvalid && !axi_in_last.bready && (!out.bvalid || out.bresp != axi_before_last.bresp))
        bench_fail(cycle, "s_axi_bvalid or s_axi_bresp changed before the response was taken");
      if (axi_before_last.rvalid && !axi_in_last.rready
          && (!out.rvalid || out.rdata != axi_before_last.rdata || out.rresp != axi_before_last.rresp))
        bench_fail(cycle, "s_axi_rvalid, s_axi_rdata or s_axi_rresp changed before the response was taken");

      // irq follows the status bits late
      if (irq_check_on && axi_high_edges >= 6 && model.defined
          && !(access_open && access_write && (access_reg.kind == REG_IRQ_STATUS || access_reg.kind == REG_IRQ_ENABLE || access_reg.kind == REG_SWAP))
          && !model.irq_seen_recently(out.irq, 12))
        bench_fail(cycle, $sformatf("irq is %0d, but IRQ_STATUS %02h and IRQ_ENABLE %02h say otherwise", out.irq,
          model.irq_status, model.irq_enable));
    end

    if (reset_now) begin
      if (trace && access_open)
        $display("trace cycle %0d: access to %04h cut off by axi_rst_n", cycle, access_address);
      // the slave may still take a write whose valids the reset withdrew after ready rose
      if (!access_open && slave_running && out.awready && axi_in_last.awvalid && axi_in_last.wvalid) begin
        if (trace)
          $display("trace cycle %0d: write %04h answered with ready and withdrawn by axi_rst_n", cycle, axi_in_last.awaddr);
        model.access_begin(decode(axi_in_last.awaddr), 1, axi_in_last.wdata, axi_in_last.wstrb);
        access_open = 1;
        access_write = 1;
        access_address = axi_in_last.awaddr;
        access_data = axi_in_last.wdata;
        access_strobe = axi_in_last.wstrb;
      end
      if (access_open) begin
        if (access_write && !model.uncertain_write(decode(access_address), access_data, access_strobe))
          bench_fail(cycle, $sformatf("bench: axi_rst_n cut a write to %s that the model cannot follow", reg_name(decode(access_address))));
        model.access_abandon();
        access_open = 0;
      end
    end else if (axi_defined) begin
      if (out.bvalid && in_now.bready && access_open && access_write) begin
        string text;
        if (trace)
          $display("trace cycle %0d: write %04h answered %02b", cycle, access_address, out.bresp);
        text = model.write_done(out.bresp);
        if (text != "")
          bench_fail(cycle, text);
        access_open = 0;
        write_answered = 1;
        last_bresp = out.bresp;
        last_response_cycle = cycle;
      end
      if (out.rvalid && in_now.rready && access_open && !access_write) begin
        string text;
        if (trace)
          $display("trace cycle %0d: read %04h answered %08h %02b", cycle, access_address, out.rdata, out.rresp);
        text = model.read_done(out.rdata, out.rresp, access_address);
        if (text != "")
          bench_fail(cycle, text);
        else if (out.rresp == RESP_OKAY)
          model.learn_read(out.rdata);
        access_open = 0;
        read_answered = 1;
        last_rresp = out.rresp;
        last_rdata = out.rdata;
        last_response_cycle = cycle;
      end
      if (in_now.awvalid && out.awready && in_now.wvalid && out.wready) begin
        if (access_open)
          bench_fail(cycle, "write accepted while another access is outstanding");
        if (model.core_reset)
          bench_fail(cycle, $sformatf("write to %04h accepted while the core is in reset", s_axi_awaddr));
        access_open = 1;
        access_write = 1;
        access_address = s_axi_awaddr;
        access_data = s_axi_wdata;
        access_strobe = s_axi_wstrb;
        access_accept = cycle;
        model.access_begin(decode(s_axi_awaddr), 1, s_axi_wdata, s_axi_wstrb);
        response_begin();
        if (trace)
          $display("trace cycle %0d: write %04h %08h strobe %04b accepted", cycle, s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
        write_accepted = 1;
      end
      if (in_now.arvalid && out.arready) begin
        if (access_open)
          bench_fail(cycle, "read accepted while another access is outstanding");
        if (model.core_reset)
          bench_fail(cycle, $sformatf("read of %04h accepted while the core is in reset", s_axi_araddr));
        access_open = 1;
        access_write = 0;
        access_address = s_axi_araddr;
        access_data = '0;
        access_strobe = '0;
        access_accept = cycle;
        model.access_begin(decode(s_axi_araddr), 0, '0, '0);
        response_begin();
        if (trace)
          $display("trace cycle %0d: read %04h accepted", cycle, s_axi_araddr);
        read_accepted = 1;
      end
      if (access_open && cycle - access_accept > 2 * TIMEOUT)
        bench_fail(cycle, $sformatf("no response to the access to %04h accepted at cycle %0d", access_address, access_accept));
    end

    if (reset_now) begin
      axi_defined = 1;
      axi_high_edges = 0;
    end else if (axi_high_edges < 1000) begin
      axi_high_edges++;
    end
    axi_low_before_last = axi_low_last;
    axi_low_last = reset_now;
    axi_in_last = in_now;
    axi_before_last = out;
  endfunction

  // response time, counted in clk cycles from the edge that completes the address handshake to the edge after which the response valid is high

  function automatic void response_begin();
    reg_t r;
    bit slice_access;
    r = decode(access_address);
    slice_access = access_response(r, access_write, access_strobe) == RESP_OKAY
      && (r.kind == REG_MAP || r.kind == REG_GRAIN || r.kind == REG_CONFLICTS || (r.kind == REG_LAST_CONFLICT && !access_write));
    response_due = access_accept + (slice_access ? SLICE_RESPONSE : LOCAL_RESPONSE);
    // SWAP.SWAP stays up two cycles after the position 0 of the swap, so a map access up to then may still be held
    response_held = r.kind == REG_MAP && slice_access && (model.swap_pending || access_accept - last_swap_edge < 2);
    response_cut = -1;
    if (core_low_since >= 0 && core_low_since >= access_accept - 2)
      response_cut = core_low_since + 3;
    response_seen = 0;
  endfunction

  // a held map access counts as cut off only if no swap released it before the core reset
  function automatic bit response_cut_off();
    if (response_cut < 0)
      return 0;
    if (response_held)
      return last_swap_edge < access_accept - 1;
    return response_cut < response_due;
  endfunction

  // second axi_clk edge after the edge that sampled rst_n low
  function automatic longint cut_deadline();
    return first_axi_edge_after(first_axi_edge_after(response_cut - 3));
  endfunction

  function automatic string access_text();
    if (access_write)
      return {"write to ", reg_name(decode(access_address))};
    return {"read of ", reg_name(decode(access_address))};
  endfunction

  function automatic void check_response_time();
    bit valid;
    logic [1:0] response;
    logic [1:0] expected;
    int elapsed;
    if (!access_open || response_seen)
      return;
    if (!rst_n && response_cut < 0 && core_low_since >= access_accept - 2)
      response_cut = core_low_since + 3;
    valid = access_write ? s_axi_bvalid : s_axi_rvalid;
    response = access_write ? s_axi_bresp : s_axi_rresp;
    elapsed = int'(cycle - access_accept);
    if (valid !== 1'b1) begin
      if (response_cut_off() && cycle == cut_deadline())
        bench_fail(cycle, $sformatf("%s accepted at cycle %0d and cut off by rst_n (sampled low at cycle %0d) not answered by cycle %0d",
          access_text(), access_accept, response_cut - 3, cut_deadline()));
      return;
    end
    response_seen = 1;
    if (response_cut_off()) begin
      int slack;
      responses_cut++;
      slack = int'(cut_deadline() - cycle);
      deadline_checks++;
      if (slack < deadline_slack_low)
        deadline_slack_low = slack;
      if (slack > deadline_slack_high)
        deadline_slack_high = slack;
      if (response !== RESP_SLVERR)
        bench_fail(cycle, $sformatf("%s cut off by rst_n (core cleared at cycle %0d) answered %02b, expected SLVERR", access_text(),
          response_cut, response));
      return;
    end
    if (response_cut >= 0 && response_held)
      return;
    expected = access_response(decode(access_address), access_write, access_strobe);
    if (response !== expected)
      bench_fail(cycle, $sformatf("%s answered %02b, expected %02b", access_text(), response, expected));
    if (response_held) begin
      responses_held++;
      if (elapsed < held_low)
        held_low = elapsed;
      if (elapsed > held_high)
        held_high = elapsed;
      if (elapsed < SLICE_RESPONSE || elapsed > SLICE_RESPONSE + N)
        bench_fail(cycle, $sformatf("response to the map access held by a swap rose %0d cycles after its address handshake, expected %0d to %0d",
          elapsed, SLICE_RESPONSE, SLICE_RESPONSE + N));
    end else begin
      if (response_due - access_accept == SLICE_RESPONSE)
        responses_slice++;
      else
        responses_local++;
      if (cycle != response_due)
        bench_fail(cycle, $sformatf("response to the %s rose %0d cycles after its address handshake, expected %0d", access_text(), elapsed,
          int'(response_due - access_accept)));
    end
  endfunction

  // ingress payload is random, with the port, round and word in the low 16 bits for tracing

  function automatic void drive_ingress();
    for (int p = 0; p < PORTS; p++) begin
      logic [127:0] data;
      if (!port_on[p]) begin
        ing_valid[p] = 1'b0;
        ing_start[p] = 1'b0;
        ing_data[p] = '0;
        continue;
      end
      data = {$urandom, $urandom, $urandom, $urandom};
      data[15:0] = {2'(p), 6'(port_round[p]), 8'(port_word[p])};
      ing_data[p] = data;
      ing_valid[p] = 1'b1;
      ing_start[p] = port_word[p] == 0;
      if (fault_kind[p] != FAULT_NONE && port_word[p] == fault_word[p]) begin
        case (fault_kind[p])
          FAULT_GAP: begin
            ing_valid[p] = 1'b0;
            ing_start[p] = 1'b0;
          end
          FAULT_EXTRA_START: ing_start[p] = 1'b1;
          FAULT_NO_START: ing_start[p] = 1'b0;
          default: ;
        endcase
        fault_kind[p] = FAULT_NONE;
      end
      port_word[p]++;
      if (port_word[p] == N) begin
        port_word[p] = 0;
        port_round[p]++;
      end
    end
  endfunction

  function automatic void drive_calendar();
    round_start = 1'b0;
    if (cal_request) begin
      round_start = 1'b1;
      cal_request = 0;
    end else if (cal_auto && model.running && model.position == N - 1) begin
      if (cal_skip > 0)
        cal_skip--;
      else
        round_start = 1'b1;
    end
  endfunction

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_axi_edge();
    do @(cycle_done); while (cycle % 2 != 0);
  endtask

  task automatic wait_position(int position);
    int waited;
    waited = 0;
    do begin
      @(cycle_done);
      waited++;
      if (waited > 4 * N) begin
        bench_fail(cycle, $sformatf("bench: calendar never reached position %0d", position));
        return;
      end
    end while (!(model.running && model.position == position));
  endtask

  task automatic wait_rounds(int rounds);
    wait_cycles(rounds * N);
  endtask

  function automatic int distance_ahead(int position);
    return (position - model.position + N) % N;
  endfunction

  // strobe sampled at a given position
  task automatic strobe_at(int position);
    wait_position((position - 2 + N) % N);
    cal_request = 1;
    @(cycle_done);
  endtask

  // stream with a given lead
  task automatic align_port(int p, int lead);
    if (!model.running) begin
      bench_fail(cycle, "bench: align_port needs a running calendar");
      return;
    end
    port_word[p] = (model.position + 2 + lead) % N;
    port_on[p] = 1;
  endtask

  task automatic align_ports(int lead0, int lead1, int lead2, int lead3);
    align_port(0, lead0);
    align_port(1, lead1);
    align_port(2, lead2);
    align_port(3, lead3);
  endtask

  task automatic inject_fault(int p, int kind, int word);
    fault_word[p] = word;
    fault_kind[p] = kind;
  endtask

  // register access

  task automatic axi_access(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int aw_delay, input int w_delay, input int ready_delay,
                            output logic [1:0] response, output logic [31:0] read_data, output bit aborted);
    int waited;
    aborted = 0;
    response = 2'b11;
    read_data = '0;
    if (cycle % 2 != 0)
      wait_axi_edge();
    if (axi_abort) begin
      aborted = 1;
      return;
    end
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = aw_delay == 0;
      s_axi_wvalid = w_delay == 0;
      s_axi_bready = ready_delay == 0;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = ready_delay == 0;
    end
    waited = 0;
    while (1) begin
      wait_axi_edge();
      if (axi_abort) begin
        aborted = 1;
        break;
      end
      if (write ? write_accepted : read_accepted)
        break;
      waited++;
      if (write && waited >= aw_delay)
        s_axi_awvalid = 1'b1;
      if (write && waited >= w_delay)
        s_axi_wvalid = 1'b1;
      if (waited > TIMEOUT) begin
        bench_fail(cycle, $sformatf("access to %04h never accepted", address));
        aborted = 1;
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (!aborted) begin
      if (waited >= ready_delay) begin
        if (write)
          s_axi_bready = 1'b1;
        else
          s_axi_rready = 1'b1;
      end
      wait_axi_edge();
      if (axi_abort) begin
        aborted = 1;
        break;
      end
      if (write ? write_answered : read_answered)
        break;
      waited++;
      if (waited > TIMEOUT) begin
        bench_fail(cycle, $sformatf("access to %04h never answered", address));
        aborted = 1;
        break;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    response = write ? last_bresp : last_rresp;
    read_data = last_rdata;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    logic [31:0] read_data;
    bit aborted;
    longint begin_cycle;
    begin_cycle = cycle;
    axi_access(1, address, data, 4'hF, 0, 0, 0, response, read_data, aborted);
    if (!aborted)
      access_cycles = int'(cycle - begin_cycle);
  endtask

  task automatic reg_write_strobe(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [1:0] response;
    logic [31:0] read_data;
    bit aborted;
    axi_access(1, address, data, strobe, 0, 0, 0, response, read_data, aborted);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_access(0, address, '0, '0, 0, 0, 0, response, data, aborted);
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      bench_fail(cycle, $sformatf("%s: read %04h expected %08h, seen %08h", what, address, expected, data));
  endtask

  function automatic logic [15:0] slice_base(int s);
    return 16'h4000 + 16'(s) * 16'h1000;
  endfunction

  function automatic logic [15:0] map_address(int s, int j);
    return slice_base(s) + 16'(4 * j);
  endfunction

  function automatic logic [15:0] grain_address(int s, int j);
    return slice_base(s) + 16'h0400 + 16'(4 * j);
  endfunction

  function automatic logic [15:0] conflicts_address(int s);
    return slice_base(s) + 16'h0800;
  endfunction

  function automatic logic [15:0] last_conflict_address(int s);
    return slice_base(s) + 16'h0804;
  endfunction

  function automatic logic [31:0] entry_word(int port0, int word0, int port1, int word1);
    return {6'b0, 2'(port1), 8'(word1), 6'b0, 2'(port0), 8'(word0)};
  endfunction

  function automatic logic [31:0] grain_word(logic [1:0] state0, logic [1:0] state1);
    return {14'b0, state1, 14'b0, state0};
  endfunction

  // a grain write waits until the next read of its position is well off, so that the read sees one state
  task automatic write_grain(int s, int j, logic [1:0] state0, logic [1:0] state1);
    int waited;
    waited = 0;
    while (model.running && !(distance_ahead(j) >= 48 && distance_ahead(j) <= N - 12)) begin
      @(cycle_done);
      waited++;
    end
    if (cycle % 2 != 0)
      wait_axi_edge();
    if (model.running && !(distance_ahead(j) >= 46 && distance_ahead(j) <= N - 12)) begin
      @(cycle_done);
      wait_axi_edge();
    end
    reg_write(grain_address(s, j), grain_word(state0, state1));
  endtask

  // grain write just before its read
  task automatic write_grain_tight(int s, int j, logic [1:0] state0, logic [1:0] state1);
    while (!(distance_ahead(j) - access_cycles - 6 inside {0, 1}) || cycle % 2 != 0)
      @(cycle_done);
    reg_write(grain_address(s, j), grain_word(state0, state1));
  endtask

  // swap request inside the round
  task automatic request_swap();
    if (model.running)
      while (!(model.position >= 16 && model.position <= N - 96))
        @(cycle_done);
    reg_write(ADDR_SWAP, 32'h1);
  endtask

  // swap request just before the boundary
  task automatic request_swap_late();
    while (!(distance_ahead(0) - access_cycles - 14 inside {0, 1}) || cycle % 2 != 0)
      @(cycle_done);
    reg_write(ADDR_SWAP, 32'h1);
  endtask

  task automatic wait_swap_done();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read(ADDR_SWAP, value);
      tries++;
      if (tries > 200) begin
        bench_fail(cycle, "SWAP.SWAP never returned to 0");
        return;
      end
    end while (value[0]);
  endtask

  // resets

  task automatic core_reset_pulse(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(cycle_done);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(int axi_cycles);
    int low;
    axi_rst_n = 1'b0;
    axi_abort = 1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    low = 0;
    while (low < axi_cycles) begin
      @(cycle_done);
      if (cycle % 2 == 0)
        low++;
    end
    axi_rst_n = 1'b1;
    axi_abort = 0;
    wait_axi_edge();
  endtask

  task automatic wait_core_running();
    while (!(rst_n && model.defined && cycle >= model.reset_release + 2))
      @(cycle_done);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(20);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_core_running();
    wait_cycles(4);
  endtask

  // strobe a given number of edges after rst_n is sampled high
  task automatic core_reset_then_strobe(int after_release);
    core_reset_pulse(16);
    wait_cycles(after_release - 1);
    cal_request = 1;
    cal_auto = 1;
    @(cycle_done);
  endtask

  task automatic start_calendar();
    cal_request = 1;
    cal_auto = 1;
    @(cycle_done);
    while (!model.running)
      @(cycle_done);
  endtask

  task automatic stop_ingress();
    for (int p = 0; p < PORTS; p++)
      port_on[p] = 0;
  endtask

  // runs

  function automatic logic [31:0] workload_entry(int s, int j);
    int port [2];
    int word [2];
    for (int c = 0; c < 2; c++) begin
      int e;
      e = 2 * s + c;
      port[c] = (j + e) % PORTS;
      word[c] = ((1 + 4 * e) * j + 38 * e) % N;
    end
    // shared words in slices 0 and 1
    if (s < 2 && j % 16 == 0) begin
      port[1] = port[0];
      word[1] = word[0];
    end
    return entry_word(port[0], word[0], port[1], word[1]);
  endfunction

  localparam int EVEN_CONFLICT = 100;
  localparam int ODD_CONFLICT = 201;

  // map 0 connections at a few positions: a pair, two conflicts and a shared word
  function automatic logic [31:0] second_entry(int s, int j);
    case (j)
      EVEN_CONFLICT: return entry_word(s, 60, s, 61 + s);
      ODD_CONFLICT: return entry_word((s + 2) % PORTS, 10, (s + 2) % PORTS, 250 - s);
      150: return entry_word((s + 3) % PORTS, 150 + s, (s + 3) % PORTS, 150 + s);
      default: return entry_word((s + 1) % PORTS, 200 - s, (s + 2) % PORTS, 9 + 7 * s);
    endcase
  endfunction

  // AIS and idle (11) by the parity of the position, which sets bit 1 of every state and differs between positions one address bit apart
  function automatic logic [1:0] pattern_state(int j, int c);
    return ($countones(8'(j)) + c) % 2 == 1 ? GRAIN_AIS : GRAIN_IDLE_ALT;
  endfunction

  // next unwritten position far enough ahead of the calendar for four writes to stay clear of its read
  task automatic next_grain_position(output int position);
    position = -1;
    while (position < 0) begin
      for (int d = 120; d <= N - 20 && position < 0; d++)
        if (!grain_written[(model.position + d) % N])
          position = (model.position + d) % N;
      if (position < 0)
        @(cycle_done);
    end
    grain_written[position] = 1;
  endtask

  task automatic run_workload();
    int second [] = '{37, EVEN_CONFLICT, 150, ODD_CONFLICT};
    bit covered [PORTS][N];
    int missing;
    real port_gbps;
    real from_ns;
    real to_ns;
    logic [31:0] value;
    cycle_limit = 48000;

    for (int p = 0; p < PORTS; p++)
      for (int j = 0; j < N; j++)
        covered[p][j] = 0;
    for (int s = 0; s < SLICES; s++)
      for (int j = 0; j < N; j++) begin
        logic [31:0] word;
        word = workload_entry(s, j);
        covered[word[9:8]][word[7:0]] = 1;
        covered[word[25:24]][word[23:16]] = 1;
      end
    missing = 0;
    for (int p = 0; p < PORTS; p++)
      for (int j = 0; j < N; j++)
        if (!covered[p][j])
          missing++;
    if (missing != 0)
      bench_fail(cycle, $sformatf("bench: the workload maps leave %0d ingress words out", missing));

    // traffic first, and egress compared through every configuration step
    power_up();
    for (int s = 0; s < SLICES; s++) begin
      expect_read(conflicts_address(s), 32'h0, "CONFLICTS after reset");
      expect_read(last_conflict_address(s), 32'h0, "LAST_CONFLICT after reset");
    end
    start_calendar();
    align_ports(10, 23, 36, 49);

    // workload connections in map 1, every grain idle
    for (int s = 0; s < SLICES; s++)
      for (int j = 0; j < N; j++)
        reg_write(map_address(s, j), workload_entry(s, j));
    for (int s = 0; s < SLICES; s++)
      expect_read(map_address(s, 60 * s + 7), workload_entry(s, 60 * s + 7), "standby map 1");
    request_swap();
    wait_swap_done();
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[IRQ_CONFLICT])
      bench_fail(cycle, "IRQ_STATUS.CONFLICT set with every grain idle");

    // map 0 read back between grain and counter reads
    foreach (second[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(map_address(s, second[i]), second_entry(s, second[i]));
    foreach (second[i])
      for (int s = 0; s < SLICES; s++) begin
        expect_read(map_address(s, second[i]), second_entry(s, second[i]), "standby map 0");
        expect_read(grain_address(s, second[i]), 32'h0, "GRAIN before it is written");
        reg_read(conflicts_address(s), value);
      end

    // map 0 active, conflicts at an odd and an even position in every slice
    request_swap();
    wait_swap_done();
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_CONFLICT);
    foreach (second[i])
      for (int s = 0; s < SLICES; s++)
        write_grain(s, second[i], GRAIN_NORMAL, GRAIN_NORMAL);
    wait_rounds(1);
    wait_position(ODD_CONFLICT + 10);
    for (int s = 0; s < SLICES; s++)
      expect_read(last_conflict_address(s), 32'h8000_0000 | ODD_CONFLICT, "LAST_CONFLICT after the odd position");
    wait_position(EVEN_CONFLICT + 10);
    for (int s = 0; s < SLICES; s++)
      expect_read(last_conflict_address(s), 32'h8000_0000 | EVEN_CONFLICT, "LAST_CONFLICT after the even position");
    for (int s = 0; s < SLICES; s++)
      reg_read(conflicts_address(s), value);
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[IRQ_CONFLICT])
      bench_fail(cycle, "IRQ_STATUS.CONFLICT not set by a conflict");

    // map 1 again, read back and partly rewritten while on standby
    foreach (second[i])
      for (int s = 0; s < SLICES; s++)
        expect_read(map_address(s, second[i]), workload_entry(s, second[i]), "standby map 1 behind normal grains");
    for (int s = 0; s < SLICES; s++) begin
      reg_write(map_address(s, 64 + s), workload_entry(s, 64 + s));
      expect_read(map_address(s, 64 + s), workload_entry(s, 64 + s), "standby map 1 rewritten");
    end
    request_swap();
    wait_swap_done();

    // slices 0 and 1 cleared by a write once the conflicts have stopped, slices 2 and 3 later by the core reset
    for (int s = 0; s < 2; s++) begin
      reg_write(conflicts_address(s), 32'hFFFF_FFFF);
      expect_read(conflicts_address(s), 32'h0, "CONFLICTS after a clear");
      expect_read(last_conflict_address(s), 32'h0, "LAST_CONFLICT after a clear");
    end
    reg_write(ADDR_IRQ_STATUS, 32'hFF);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[IRQ_CONFLICT])
      bench_fail(cycle, "IRQ_STATUS.CONFLICT set again after the conflicts stopped");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // slice 0 to the parity pattern and the others to normal
    // slice 0 is written first at each position, and a grain write that leaks into another slice then overwrites it visibly
    for (int j = 0; j < N; j++)
      grain_written[j] = 0;
    for (int k = 0; k < N; k++) begin
      int j;
      next_grain_position(j);
      write_grain(0, j, pattern_state(j, 0), pattern_state(j, 1));
      for (int s = 1; s < SLICES; s++)
        write_grain(s, j, GRAIN_NORMAL, GRAIN_NORMAL);
    end
    wait_rounds(1);
    foreach (second[i])
      expect_read(map_address(0, second[i]), second_entry(0, second[i]), "standby map 0 after grain writes");

    // slice 0 normal, while every port loses lock once and locks again
    inject_fault(0, FAULT_GAP, 100);
    inject_fault(1, FAULT_EXTRA_START, 150);
    inject_fault(2, FAULT_NO_START, 0);
    inject_fault(3, FAULT_GAP, 3);
    for (int j = 0; j < N; j++)
      grain_written[j] = 0;
    for (int k = 0; k < N; k++) begin
      int j;
      next_grain_position(j);
      write_grain(0, j, GRAIN_NORMAL, GRAIN_NORMAL);
    end

    // throughput and latency
    measure_latency = 1;
    wait_rounds(1);
    wait_position(0);
    wait_cycles(LATENCY + 2);
    from_ns = $realtime;
    measure_enable = 1;
    wait_rounds(8);
    measure_enable = 0;
    to_ns = $realtime;
    wait_rounds(1);
    measure_latency = 0;

    for (int s = 0; s < SLICES; s++)
      reg_read(conflicts_address(s), value);
    reg_read(ADDR_CAL_ERRORS, value);
    for (int p = 0; p < PORTS; p++)
      reg_read(ADDR_ALIGN_STATUS + 16'(4 * p), value);

    // every grain normal before the core reset and idle after it
    core_reset_pulse(16);
    wait_core_running();
    for (int s = 0; s < SLICES; s++) begin
      expect_read(conflicts_address(s), 32'h0, "CONFLICTS after a core reset");
      expect_read(last_conflict_address(s), 32'h0, "LAST_CONFLICT after a core reset");
    end
    start_calendar();
    wait_rounds(2);
    wait_cycles(LATENCY + 2);

    if (measure_rounds == 0) begin
      bench_fail(cycle, "no egress round was measured");
      port_gbps = 0.0;
    end else begin
      port_gbps = 128.0 * real'(measure_words) / (real'(PORTS) * real'(measure_rounds) * real'(N)) / period_ns;
    end
    if (latency_count == 0)
      bench_fail(cycle, "no egress start was measured against round_start");
    $display("FIGURE port_gbps %0.2f", port_gbps);
    $display("FIGURE read_latency_cycles %0d", latency_high);
    $display("FIGURE workload_from_ns %0.1f", from_ns);
    $display("FIGURE workload_to_ns %0.1f", to_ns);
    $display("note: %0d egress rounds measured, %0d distinct ingress words delivered, %0d starts timed against round_start",
      measure_rounds, measure_words, latency_count);
  endtask


  task automatic axi_write_read_together(input logic [15:0] write_address, input logic [31:0] data, input logic [15:0] read_address,
                                         output logic [31:0] read_data);
    bit write_done;
    int waited;
    read_data = '0;
    if (cycle % 2 != 0)
      wait_axi_edge();
    s_axi_awaddr = write_address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    write_done = 0;
    waited = 0;
    while (1) begin
      wait_axi_edge();
      if (read_accepted && !write_done)
        bench_fail(cycle, "read taken before the write that was pending with it had been answered");
      if (write_accepted) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (write_answered)
        write_done = 1;
      if (read_accepted)
        s_axi_arvalid = 1'b0;
      if (read_answered) begin
        read_data = last_rdata;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        bench_fail(cycle, "write and read presented together were not both answered");
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic read_all_status();
    logic [31:0] value;
    reg_read(ADDR_SWAP, value);
    reg_read(ADDR_IRQ_STATUS, value);
    reg_read(ADDR_IRQ_ENABLE, value);
    reg_read(ADDR_CAL_STATUS, value);
    reg_read(ADDR_CAL_ERRORS, value);
    for (int p = 0; p < PORTS; p++)
      reg_read(ADDR_ALIGN_STATUS + 16'(4 * p), value);
    for (int s = 0; s < SLICES; s++) begin
      reg_read(conflicts_address(s), value);
      reg_read(last_conflict_address(s), value);
    end
  endtask

  task automatic expect_reset_values(string what);
    expect_read(ADDR_ID, ID_VALUE, what);
    expect_read(ADDR_CONFIG, CONFIG_VALUE, what);
    expect_read(ADDR_SWAP, 32'h0, what);
    expect_read(ADDR_IRQ_STATUS, 32'h0, what);
    expect_read(ADDR_IRQ_ENABLE, 32'h0, what);
    expect_read(ADDR_CAL_STATUS, 32'h0, what);
    expect_read(ADDR_CAL_ERRORS, 32'h0, what);
    for (int p = 0; p < PORTS; p++)
      expect_read(ADDR_ALIGN_STATUS + 16'(4 * p), 32'h0, what);
    for (int s = 0; s < SLICES; s++) begin
      expect_read(conflicts_address(s), 32'h0, what);
      expect_read(last_conflict_address(s), 32'h0, what);
    end
  endtask

  // sparse connections
  function automatic logic [31:0] sparse_entry(int s, int j);
    return entry_word((j + s) % PORTS, (5 * j + s) % N, (j + s + 1) % PORTS, (N - 1 - j + 3 * s) % N);
  endfunction

  task automatic connect_stopped(int positions [], logic [1:0] state0, logic [1:0] state1);
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(map_address(s, positions[i]), sparse_entry(s, positions[i]));
    reg_write(ADDR_SWAP, 32'h1);
    wait_swap_done();
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(map_address(s, positions[i]), sparse_entry(s, positions[i]));
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(grain_address(s, positions[i]), grain_word(state0, state1));
  endtask

  function automatic logic [31:0] swap_entry_a(int s, int j);
    return entry_word((j + s) % PORTS, j, (j + s + 1) % PORTS, (3 * j) % N);
  endfunction

  function automatic logic [31:0] swap_entry_b(int s, int j);
    return entry_word((j + s + 2) % PORTS, N - 1 - j, (j + s + 3) % PORTS, (j + 100) % N);
  endfunction

  task automatic run_swap();
    int positions [] = '{0, 1, 2, 77, 128, 200, 254, 255};
    longint boundary;
    logic [31:0] value;
    localparam int Q = 150;
    cycle_limit = 14000;
    power_up();

    // connections A
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(map_address(s, positions[i]), swap_entry_a(s, positions[i]));
    reg_write(map_address(1, Q), entry_word(2, 10, 0, 0));
    reg_write(ADDR_SWAP, 32'h1);
    wait_swap_done();
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(map_address(s, positions[i]), swap_entry_a(s, positions[i]));
    reg_write(map_address(1, Q), entry_word(2, 10, 0, 0));
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(grain_address(s, positions[i]), grain_word(GRAIN_NORMAL, GRAIN_NORMAL));
    start_calendar();
    align_ports(8, 20, 33, 50);
    wait_rounds(3);

    // map reads held by swaps requested at several distances from the boundary, with both maps alike
    for (int k = 0; k < SLICES; k++) begin
      wait_position(30 + 60 * k);
      reg_write(ADDR_SWAP, 32'h1);
      expect_read(map_address(k, positions[2 * k]), swap_entry_a(k, positions[2 * k]), "MAP read held by a swap");
    end

    // connections B in mid-traffic
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(map_address(s, positions[i]), swap_entry_b(s, positions[i]));
    reg_write(map_address(1, Q), entry_word(3, 99, 0, 0));
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SWAP_DONE);
    reg_write(ADDR_IRQ_STATUS, 32'hFF);
    request_swap();
    boundary = cycle + longint'(distance_ahead(0));
    expect_read(ADDR_SWAP, 32'h0000_0101, "SWAP while the swap is pending");
    reg_read(ADDR_IRQ_STATUS, value);
    if (last_response_cycle >= boundary)
      bench_fail(cycle, "a status read waited for the pending swap");
    reg_write(ADDR_SWAP, 32'h1);
    reg_write(map_address(0, 5), entry_word(1, 55, 2, 66));
    if (last_response_cycle < boundary)
      bench_fail(cycle, $sformatf("map write answered at cycle %0d, before the swap at cycle %0d", last_response_cycle, boundary));
    wait_cycles(24);
    if (!irq)
      bench_fail(cycle, "irq low after SWAP_DONE with SWAP_DONE enabled");
    expect_read(ADDR_SWAP, 32'h0000_0000, "SWAP after the swap");
    expect_read(map_address(0, 5), entry_word(1, 55, 2, 66), "map write held by the swap");
    expect_read(ADDR_IRQ_STATUS, 32'h1 << IRQ_SWAP_DONE, "IRQ_STATUS after the swap");
    reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_SWAP_DONE);
    wait_cycles(24);
    if (irq)
      bench_fail(cycle, "irq high after SWAP_DONE was cleared");
    wait_rounds(2);

    // late swap request
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(map_address(s, positions[i]), swap_entry_a(s, positions[i]));
    reg_write(map_address(1, Q), entry_word(3, 99, 0, 0));
    // the write to the read-only ID sets the access time that the late request counts on
    reg_write(ADDR_ID, 32'h0);
    request_swap_late();
    wait_swap_done();
    wait_rounds(2);
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(map_address(s, positions[i]), swap_entry_b(s, positions[i]));
    reg_write(map_address(1, Q), entry_word(3, 99, 0, 0));
    request_swap();
    wait_swap_done();
    wait_rounds(1);

    // writes that request nothing
    reg_write(ADDR_SWAP, 32'h0);
    reg_write_strobe(ADDR_SWAP, 32'h1, 4'b1110);
    wait_rounds(1);
    expect_read(ADDR_SWAP, 32'h0000_0000, "SWAP after writes that request nothing");

    // grain enabled before its swap
    reg_write(map_address(1, Q), entry_word(1, 42, 0, 0));
    write_grain(1, Q, GRAIN_NORMAL, GRAIN_IDLE);
    wait_rounds(2);
    request_swap();
    wait_swap_done();
    wait_rounds(2);

    // disconnects in both orders
    write_grain(2, 77, GRAIN_IDLE, GRAIN_IDLE);
    reg_write(map_address(2, 77), 32'h0);
    reg_write(map_address(1, Q), 32'h0);
    request_swap();
    wait_swap_done();
    wait_rounds(2);
    write_grain(1, Q, GRAIN_IDLE, GRAIN_IDLE);
    wait_rounds(1);

    // swap with the calendar stopped
    stop_ingress();
    cal_auto = 0;
    core_reset_pulse(16);
    wait_core_running();
    reg_write(map_address(0, 10), entry_word(2, 20, 3, 30));
    reg_write(ADDR_SWAP, 32'h1);
    reg_write(map_address(0, 11), entry_word(1, 11, 2, 22));
    expect_read(ADDR_SWAP, 32'h0000_0100, "SWAP after a swap with the calendar stopped");
    expect_read(map_address(0, 11), entry_word(1, 11, 2, 22), "map write after a swap with the calendar stopped");
    wait_cycles(20);
    reg_write(grain_address(0, 10), grain_word(GRAIN_NORMAL, GRAIN_NORMAL));
    start_calendar();
    align_ports(8, 20, 33, 50);
    wait_rounds(3);
    reg_write(map_address(0, 10), entry_word(0, 1, 1, 2));
    request_swap();
    wait_swap_done();
    write_grain(0, 11, GRAIN_NORMAL, GRAIN_NORMAL);
    wait_rounds(2);
  endtask

  task automatic run_conflict();
    logic [31:0] value;
    cycle_limit = 10000;
    power_up();

    // conflicting maps behind idle grains
    for (int j = 0; j < 16; j++)
      for (int s = 0; s < SLICES; s++)
        reg_write(map_address(s, j), entry_word(1, 5 + j, 1, 9 + j));
    reg_write(ADDR_SWAP, 32'h1);
    wait_swap_done();
    for (int j = 0; j < 16; j++)
      for (int s = 0; s < SLICES; s++)
        reg_write(map_address(s, j), entry_word(2, j, 2, 100 + j));
    start_calendar();
    align_ports(12, 24, 36, 48);
    wait_rounds(3);
    for (int s = 0; s < SLICES; s++) begin
      expect_read(conflicts_address(s), 32'h0, "CONFLICTS with every grain idle");
      expect_read(last_conflict_address(s), 32'h0, "LAST_CONFLICT with every grain idle");
    end
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[IRQ_CONFLICT])
      bench_fail(cycle, "IRQ_STATUS.CONFLICT set with every grain idle");

    // lone, conflicting and shared entries
    reg_write(map_address(0, 10), entry_word(0, 0, 0, 33));
    reg_write(map_address(1, 20), entry_word(2, 5, 2, 9));
    reg_write(map_address(1, 30), entry_word(3, 1, 3, 2));
    reg_write(map_address(2, 40), entry_word(3, 77, 3, 77));
    reg_write(map_address(3, 20), entry_word(2, 200, 1, 9));
    reg_write(map_address(3, 21), entry_word(0, 7, 0, 8));
    request_swap();
    wait_swap_done();
    write_grain(0, 10, GRAIN_IDLE, GRAIN_NORMAL);
    write_grain(1, 20, GRAIN_NORMAL, GRAIN_NORMAL);
    write_grain(1, 30, GRAIN_NORMAL, GRAIN_NORMAL);
    write_grain(2, 40, GRAIN_NORMAL, GRAIN_NORMAL);
    write_grain(3, 20, GRAIN_NORMAL, GRAIN_NORMAL);
    write_grain(3, 21, GRAIN_AIS, GRAIN_NORMAL);
    wait_rounds(3);
    for (int s = 0; s < SLICES; s++) begin
      reg_read(conflicts_address(s), value);
      reg_read(last_conflict_address(s), value);
    end
    expect_read(last_conflict_address(1), 32'h8000_0000 | 32'd30, "LAST_CONFLICT of slice 1");
    expect_read(last_conflict_address(0), 32'h0, "LAST_CONFLICT of slice 0 with a lone calendar 1");

    // AIS opposite the lone entry
    write_grain(0, 10, GRAIN_AIS, GRAIN_NORMAL);
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_CONFLICT);
    wait_rounds(1);
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[IRQ_CONFLICT])
      bench_fail(cycle, "IRQ_STATUS.CONFLICT not set by a conflict");
    reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_CONFLICT);
    wait_rounds(1);
    reg_read(ADDR_IRQ_STATUS, value);

    // clear while conflicts go on
    wait_position(100);
    reg_write(conflicts_address(1), 32'hFFFF_FFFF);
    reg_read(conflicts_address(1), value);
    reg_read(last_conflict_address(1), value);
    wait_rounds(2);
    reg_read(conflicts_address(1), value);
    reg_read(last_conflict_address(1), value);

    // conflict once AIS is lifted
    write_grain(3, 21, GRAIN_NORMAL, GRAIN_NORMAL);
    wait_rounds(2);
    reg_read(conflicts_address(3), value);
    expect_read(last_conflict_address(3), 32'h8000_0000 | 32'd21, "LAST_CONFLICT of slice 3");
    reg_read(ADDR_IRQ_STATUS, value);
    $display("note: a word index of N or more cannot be written at N = 256 (8-bit field), so that conflict case is not reachable");
  endtask

  task automatic run_align();
    int sparse [] = '{0, 1, 2, 3, 100, 101, 200, 240, 248, 252, 253, 254, 255};
    logic [31:0] value;
    cycle_limit = 18000;
    power_up();
    for (int j = 0; j < N; j++)
      reg_write(map_address(0, j), entry_word(0, j, 1, N - 1 - j));
    foreach (sparse[i])
      for (int s = 1; s < SLICES; s++)
        reg_write(map_address(s, sparse[i]), entry_word(2, sparse[i], 3, (sparse[i] + 8 * s) % N));
    reg_write(ADDR_SWAP, 32'h1);
    wait_swap_done();
    for (int j = 0; j < N; j++)
      reg_write(grain_address(0, j), grain_word(GRAIN_NORMAL, GRAIN_NORMAL));
    foreach (sparse[i])
      for (int s = 1; s < SLICES; s++)
        reg_write(grain_address(s, sparse[i]), grain_word(GRAIN_NORMAL, GRAIN_NORMAL));
    reg_write(ADDR_IRQ_ENABLE, 32'hF0);
    start_calendar();

    // lead window edges
    align_ports(3, 4, 56, 57);
    wait_rounds(3);
    expect_read(ADDR_ALIGN_STATUS + 16'h0, 32'h0, "ALIGN_STATUS[0] with lead 3");
    expect_read(ADDR_ALIGN_STATUS + 16'h4, 32'h0000_0401, "ALIGN_STATUS[1] with lead 4");
    expect_read(ADDR_ALIGN_STATUS + 16'h8, 32'h0000_3801, "ALIGN_STATUS[2] with lead 56");
    expect_read(ADDR_ALIGN_STATUS + 16'hC, 32'h0, "ALIGN_STATUS[3] with lead 57");
    align_ports(57, 56, 4, 3);
    wait_rounds(3);
    for (int p = 0; p < PORTS; p++)
      reg_read(ADDR_ALIGN_STATUS + 16'(4 * p), value);

    // locked ports
    align_ports(20, 40, 30, 12);
    wait_rounds(3);
    reg_read(ADDR_IRQ_STATUS, value);
    reg_write(ADDR_IRQ_STATUS, 32'hF0);
    for (int p = 0; p < PORTS; p++)
      reg_write(ADDR_ALIGN_STATUS + 16'(4 * p), 32'h0);
    for (int p = 0; p < PORTS; p++)
      reg_read(ADDR_ALIGN_STATUS + 16'(4 * p), value);

    // gap in mid-round
    inject_fault(0, FAULT_GAP, 100);
    wait_rounds(3);

    // word 0 without a start
    inject_fault(0, FAULT_NO_START, 0);
    wait_rounds(4);

    // start at a wrong word
    inject_fault(1, FAULT_EXTRA_START, 150);
    wait_rounds(3);

    // with a lead of 40, a fault at word 3 comes while the last 37 words of the complete round are still in the buffer
    inject_fault(1, FAULT_GAP, 3);
    wait_rounds(3);

    // the same faults on ports 2 and 3
    inject_fault(2, FAULT_GAP, 100);
    inject_fault(3, FAULT_GAP, 3);
    wait_rounds(3);
    inject_fault(2, FAULT_NO_START, 0);
    inject_fault(3, FAULT_EXTRA_START, 250);
    wait_rounds(4);
    for (int p = 0; p < PORTS; p++)
      reg_read(ADDR_ALIGN_STATUS + 16'(4 * p), value);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[7:4] != 4'b1111)
      bench_fail(cycle, $sformatf("IRQ_STATUS.LOCK_LOST %04b, expected 1111", value[7:4]));
  endtask

  task automatic run_round_start();
    int positions [] = '{0, 1, 2, 100, 128, 253, 254, 255};
    logic [31:0] value;
    cycle_limit = 16000;
    power_up();
    connect_stopped(positions, GRAIN_NORMAL, GRAIN_NORMAL);
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_CAL_ERROR);
    start_calendar();
    align_ports(10, 20, 30, 40);
    wait_rounds(3);

    // missing strobe
    cal_skip = 1;
    wait_rounds(2);
    expect_read(ADDR_CAL_ERRORS, 32'h0, "CAL_ERRORS after a missing strobe");
    reg_read(ADDR_CAL_STATUS, value);

    // late strobe
    cal_skip = 1;
    wait_position(N - 1);
    strobe_at(5);
    wait_rounds(3);
    expect_read(ADDR_CAL_ERRORS, 32'h1, "CAL_ERRORS after a late strobe");
    reg_read(ADDR_IRQ_STATUS, value);
    for (int p = 0; p < PORTS; p++)
      reg_read(ADDR_ALIGN_STATUS + 16'(4 * p), value);
    reg_write(ADDR_IRQ_STATUS, 32'hFF);

    // early strobe
    strobe_at(N - 10);
    wait_rounds(3);

    // repeated strobe
    wait_position(N - 1);
    cal_request = 1;
    wait_rounds(3);

    // mid-round strobe, then new leads
    strobe_at(100);
    align_ports(10, 20, 30, 40);
    wait_rounds(3);
    expect_read(ADDR_CAL_ERRORS, 32'h4, "CAL_ERRORS after four re-phases");
    reg_read(ADDR_CAL_STATUS, value);
    reg_read(ADDR_IRQ_STATUS, value);
    for (int p = 0; p < PORTS; p++)
      reg_read(ADDR_ALIGN_STATUS + 16'(4 * p), value);
  endtask

  task automatic run_grain();
    int positions [] = '{0, 1, 50, 128, 254, 255};
    logic [31:0] value;
    cycle_limit = 14000;
    power_up();
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(map_address(s, positions[i]), sparse_entry(s, positions[i]));
    reg_write(ADDR_SWAP, 32'h1);
    wait_swap_done();
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(grain_address(s, positions[i]), grain_word(2'((i + s) % 4), 2'((i + s + 1) % 4)));

    // stopped calendar, then the first rounds
    wait_cycles(100);
    start_calendar();
    align_ports(16, 28, 40, 52);
    wait_rounds(4);
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_read(grain_address(s, positions[i]), value);

    // every state in mid-traffic
    for (int step = 1; step < 4; step++) begin
      foreach (positions[i])
        for (int s = 0; s < SLICES; s++)
          write_grain(s, positions[i], 2'((i + s + step) % 4), 2'((i + s + step + 1) % 4));
      wait_rounds(1);
    end

    // writes just before their reads
    reg_write(grain_address(0, 0), grain_word(GRAIN_IDLE, GRAIN_IDLE));
    foreach (positions[i])
      write_grain_tight(3 * (i % 2), positions[i], 2'(i % 4), GRAIN_NORMAL);
    wait_rounds(1);

    // first round cut short
    stop_ingress();
    cal_auto = 0;
    core_reset_pulse(16);
    wait_core_running();
    reg_write(ADDR_SWAP, 32'h1);
    wait_swap_done();
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(grain_address(s, positions[i]), grain_word(GRAIN_NORMAL, GRAIN_IDLE_ALT));
    start_calendar();
    strobe_at(60);
    align_ports(16, 28, 40, 52);
    wait_rounds(4);
  endtask

  task automatic run_axi();
    logic [15:0] unmapped [] = '{16'h001C, 16'h0030, 16'h0100, 16'h3FFC, 16'h4808, 16'h480C, 16'h4C00, 16'h4FFC, 16'h5A00,
                                 16'h6808, 16'h7FFC, 16'h8000, 16'hC004, 16'hFFFC};
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    cycle_limit = 10000;
    power_up();

    // reset values
    expect_reset_values("reset value");
    for (int s = 0; s < SLICES; s++) begin
      expect_read(grain_address(s, 0), 32'h0, "GRAIN reset value");
      expect_read(grain_address(s, N - 1), 32'h0, "GRAIN reset value");
      reg_read(map_address(s, 3), value);
    end

    // address bits 1:0 are ignored
    expect_read(16'h0001, ID_VALUE, "ID at byte 1");
    expect_read(16'h0002, ID_VALUE, "ID at byte 2");
    expect_read(16'h0007, CONFIG_VALUE, "CONFIG at byte 3");
    reg_write(16'h0013, 32'h17);
    expect_read(ADDR_IRQ_ENABLE, 32'h17, "IRQ_ENABLE written at byte 3");

    // read-only fields and reserved bits
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_CONFIG, 32'h0);
    reg_write(ADDR_CAL_STATUS, 32'hFFFF_FFFF);
    reg_write(last_conflict_address(2), 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    expect_read(ADDR_CAL_STATUS, 32'h0, "CAL_STATUS after a write");
    expect_read(last_conflict_address(2), 32'h0, "LAST_CONFLICT after a write");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(ADDR_IRQ_ENABLE, 32'h0000_00F7, "IRQ_ENABLE reserved bits");
    reg_write(map_address(1, 9), 32'hFFFF_FFFF);
    expect_read(map_address(1, 9), MAP_MASK, "MAP reserved bits");
    reg_write(grain_address(1, 9), 32'hFFFF_FFFF);
    expect_read(grain_address(1, 9), GRAIN_MASK, "GRAIN reserved bits");
    reg_write(grain_address(1, 9), 32'h0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_access(1, unmapped[i], 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response, value, aborted);
      axi_access(0, unmapped[i], '0, '0, 0, 0, 0, response, value, aborted);
    end
    read_all_status();

    // partial writes
    reg_write(map_address(2, 20), entry_word(1, 2, 3, 4));
    reg_write_strobe(map_address(2, 20), 32'hFFFF_FFFF, 4'b0111);
    reg_write_strobe(map_address(2, 20), 32'hFFFF_FFFF, 4'b1000);
    reg_write_strobe(map_address(2, 20), 32'hFFFF_FFFF, 4'b0000);
    expect_read(map_address(2, 20), entry_word(1, 2, 3, 4), "MAP after partial writes");
    reg_write(grain_address(2, 20), grain_word(GRAIN_AIS, GRAIN_NORMAL));
    reg_write_strobe(grain_address(2, 20), 32'h0, 4'b1110);
    reg_write_strobe(grain_address(2, 20), 32'h0, 4'b0001);
    expect_read(grain_address(2, 20), grain_word(GRAIN_AIS, GRAIN_NORMAL), "GRAIN after partial writes");
    reg_write(grain_address(2, 20), 32'h0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write_strobe(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
    expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write without byte 0");
    reg_write_strobe(ADDR_IRQ_ENABLE, 32'h0000_0013, 4'b0001);
    expect_read(ADDR_IRQ_ENABLE, 32'h13, "IRQ_ENABLE after a write of byte 0");
    reg_write_strobe(ADDR_SWAP, 32'h1, 4'b1110);
    wait_cycles(20);
    expect_read(ADDR_SWAP, 32'h0, "SWAP after a write without byte 0");

    // W1C and clear on write
    reg_write(ADDR_SWAP, 32'h1);
    wait_swap_done();
    reg_write(map_address(0, 0), entry_word(0, 0, 1, 0));
    reg_write(ADDR_SWAP, 32'h1);
    wait_swap_done();
    start_calendar();
    align_ports(10, 20, 30, 40);
    wait_rounds(2);
    strobe_at(30);
    wait_rounds(1);
    read_all_status();
    reg_write_strobe(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value != 32'hF5)
      bench_fail(cycle, $sformatf("IRQ_STATUS %02h after a W1C without byte 0, expected f5", value));
    reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_CAL_ERROR);
    reg_read(ADDR_IRQ_STATUS, value);
    reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_SWAP_DONE);
    reg_read(ADDR_IRQ_STATUS, value);
    reg_write(ADDR_CAL_ERRORS, 32'h0);
    expect_read(ADDR_CAL_ERRORS, 32'h0, "CAL_ERRORS after a write");
    reg_write(ADDR_ALIGN_STATUS + 16'h4, 32'h0);
    reg_read(ADDR_ALIGN_STATUS + 16'h4, value);
    if (value[31:16] != 0 || !value[0])
      bench_fail(cycle, $sformatf("ALIGN_STATUS[1] %08h after a write, expected LOSSES 0 and LOCKED kept", value));

    // interrupt
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    wait_cycles(20);
    if (irq)
      bench_fail(cycle, "irq high with IRQ_ENABLE 0");
    reg_write(ADDR_IRQ_ENABLE, 32'h10);
    wait_cycles(20);
    if (!irq)
      bench_fail(cycle, "irq low with LOCK_LOST[0] set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'hFF);
    wait_cycles(20);
    if (irq)
      bench_fail(cycle, "irq high after IRQ_STATUS was cleared");

    // write and read together
    axi_write_read_together(ADDR_IRQ_ENABLE, 32'h25, ADDR_IRQ_ENABLE, value);
    if (value != 32'h25)
      bench_fail(cycle, $sformatf("read presented with a write returned %08h, expected the written 25", value));
    axi_write_read_together(map_address(3, 30), entry_word(2, 3, 0, 1), map_address(3, 30), value);
    if (value != entry_word(2, 3, 0, 1))
      bench_fail(cycle, $sformatf("map read presented with a map write returned %08h", value));

    // split valids and late ready
    axi_access(1, ADDR_IRQ_ENABLE, 32'h31, 4'hF, 3, 0, 0, response, value, aborted);
    axi_access(1, ADDR_IRQ_ENABLE, 32'h32, 4'hF, 0, 4, 0, response, value, aborted);
    axi_access(1, ADDR_IRQ_ENABLE, 32'h34, 4'hF, 0, 0, 5, response, value, aborted);
    axi_access(0, ADDR_IRQ_ENABLE, '0, '0, 0, 0, 6, response, value, aborted);
    axi_access(0, map_address(3, 30), '0, '0, 0, 0, 3, response, value, aborted);

    // back to back
    for (int i = 0; i < 6; i++) begin
      reg_write(map_address(3, 40 + i), entry_word(i % 4, i, (i + 1) % 4, 2 * i));
      reg_read(map_address(3, 40 + i), value);
    end
    for (int i = 0; i < 6; i++)
      reg_read(ADDR_CAL_STATUS, value);
    $display("note: map and grain positions of N or more have no address at N = 256, so that SLVERR case is not reachable");
  endtask

  function automatic logic [31:0] random_entry();
    return entry_word(int'($urandom_range(3)), int'($urandom_range(N - 1)), int'($urandom_range(3)), int'($urandom_range(N - 1)));
  endfunction

  task automatic run_reset_alone();
    int positions [] = '{0, 1, 64, 128, 254, 255};
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    cycle_limit = 16000;
    power_up();
    connect_stopped(positions, GRAIN_NORMAL, GRAIN_NORMAL);
    reg_write(ADDR_IRQ_ENABLE, 32'h07);
    start_calendar();
    align_ports(9, 21, 33, 45);
    wait_rounds(3);

    // axi_rst_n alone, no access open
    axi_reset_pulse(4);
    expect_read(ADDR_IRQ_ENABLE, 32'h07, "IRQ_ENABLE after axi_rst_n alone");
    for (int s = 0; s < SLICES; s++)
      reg_read(grain_address(s, 64), value);
    read_all_status();

    // axi_rst_n alone in mid-access
    for (int d = 0; d < 24; d += 3) begin
      fork
        axi_access(1, ADDR_IRQ_ENABLE, 32'h10 | 32'(d % 8), 4'hF, 0, 0, 0, response, value, aborted);
        begin
          wait_cycles(d);
          axi_reset_pulse(4);
        end
      join
      reg_read(ADDR_IRQ_ENABLE, value);
    end
    for (int d = 0; d < 24; d += 4) begin
      fork
        axi_access(0, ADDR_CAL_STATUS, '0, '0, 0, 0, 0, response, value, aborted);
        begin
          wait_cycles(d);
          axi_reset_pulse(4);
        end
      join
      reg_read(ADDR_ID, value);
    end

    // axi_rst_n after odd and even counts
    for (int parity = 1; parity <= 2; parity++) begin
      for (int k = 0; k < parity; k++)
        reg_write(ADDR_IRQ_ENABLE, 32'(k + 1));
      axi_reset_pulse(4);
      wait_cycles(30);
      reg_read(ADDR_IRQ_ENABLE, value);
    end

    // rst_n alone in mid-traffic
    fork
      core_reset_pulse(16);
      begin
        wait_cycles(3);
        expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE read across rst_n alone");
      end
    join
    wait_core_running();
    expect_reset_values("after rst_n alone");

    // read raised as rst_n falls, on and between axi_clk edges
    // the read is first seen at the last axi_clk edge up to r+2, so a slave that ignored the reset would take it at the first edge where that is wrong
    for (int phase = 0; phase < 2; phase++) begin
      wait_axi_edge();
      fork
        begin
          wait_cycles(phase);
          core_reset_pulse(16);
        end
        begin
          wait_cycles(phase);
          expect_read(ADDR_ID, ID_VALUE, "ID read raised as rst_n falls");
        end
      join
      wait_core_running();
    end

    // rst_n after odd and even counts
    for (int parity = 1; parity <= 2; parity++) begin
      for (int k = 1; k < parity; k++)
        reg_read(ADDR_ID, value);
      reg_write(ADDR_SWAP, 32'h1);
      wait_cycles(30);
      core_reset_pulse(16);
      wait_core_running();
      wait_cycles(30);
      expect_read(ADDR_SWAP, 32'h0, "SWAP after rst_n alone following a swap");
    end

    // strobes at q+2 and q+3
    core_reset_then_strobe(2);
    wait_cycles(40);
    if (model.running)
      bench_fail(cycle, "bench: a strobe at q+2 started the model calendar");
    expect_read(ADDR_CAL_STATUS, 32'h0, "CAL_STATUS after a strobe at q+2");
    cal_auto = 0;
    core_reset_then_strobe(3);
    wait_cycles(40);
    reg_read(ADDR_CAL_STATUS, value);

    // double strobe at the start
    cal_auto = 0;
    core_reset_pulse(16);
    wait_core_running();
    cal_request = 1;
    @(cycle_done);
    cal_request = 1;
    cal_auto = 1;
    wait_cycles(20);
    expect_read(ADDR_CAL_ERRORS, 32'h1, "CAL_ERRORS after two strobes at the start");
    cal_auto = 0;
    core_reset_pulse(16);
    wait_core_running();

    // rst_n while a map write waits
    for (int s = 0; s < SLICES; s++)
      reg_write(map_address(s, 64), random_entry());
    reg_write(ADDR_SWAP, 32'h1);
    wait_swap_done();
    for (int s = 0; s < SLICES; s++)
      reg_write(map_address(s, 64), sparse_entry(s, 64));
    start_calendar();
    align_ports(9, 21, 33, 45);
    wait_rounds(1);
    request_swap();
    fork
      begin
        axi_access(1, map_address(2, 64), 32'h0101_0202, 4'hF, 0, 0, 0, response, value, aborted);
        if (response != RESP_SLVERR)
          bench_fail(cycle, "map write held by a swap and cut off by rst_n was not answered SLVERR");
      end
      begin
        wait_cycles(40);
        core_reset_pulse(16);
      end
    join
    wait_core_running();
    reg_read(map_address(2, 64), value);

    // axi_rst_n while a map write waits for a swap: the write lands after the swap, and nothing answers it
    start_calendar();
    align_ports(9, 21, 33, 45);
    wait_rounds(1);
    request_swap();
    fork
      axi_access(1, map_address(2, 64), 32'h0203_0001, 4'hF, 0, 0, 0, response, value, aborted);
      begin
        wait_cycles(30);
        axi_reset_pulse(4);
      end
    join
    expect_read(ADDR_ID, ID_VALUE, "ID read after axi_rst_n cut a held map write");
    reg_read(ADDR_SWAP, value);
    reg_read(map_address(2, 64), value);
    wait_swap_done();
    reg_read(map_address(2, 64), value);

    // rst_n in each cycle of a write
    for (int d = 0; d < 24; d += 2) begin
      fork
        axi_access(1, map_address(1, 64), entry_word(d % 4, d, 0, 0), 4'hF, 0, 0, 0, response, value, aborted);
        begin
          wait_cycles(d);
          core_reset_pulse(16);
        end
      join
      wait_core_running();
      reg_read(map_address(1, 64), value);
    end
  endtask

  task automatic run_reset_together();
    int positions [6];
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    cycle_limit = 16000;
    power_up();

    // random start
    for (int i = 0; i < 6; i++)
      positions[i] = int'($urandom_range(N - 1));
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        reg_write(map_address(s, positions[i]), random_entry());
    reg_write(ADDR_SWAP, 32'h1);
    wait_swap_done();
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++) begin
        reg_write(map_address(s, positions[i]), random_entry());
        reg_write(grain_address(s, positions[i]), grain_word(2'($urandom_range(3)), 2'($urandom_range(3))));
      end
    reg_write(ADDR_IRQ_ENABLE, $urandom);
    start_calendar();
    align_ports(int'($urandom_range(2, 58)), int'($urandom_range(2, 58)), int'($urandom_range(2, 58)), int'($urandom_range(2, 58)));
    wait_rounds(2);
    wait_cycles(int'($urandom_range(N)));
    if ($urandom_range(1) != 0)
      strobe_at(int'($urandom_range(1, N - 2)));
    wait_cycles(int'($urandom_range(N)));

    // both resets at minimum length
    fork
      core_reset_pulse(16);
      axi_reset_pulse(4);
    join
    expect_read(ADDR_ID, ID_VALUE, "ID right after both resets");
    wait_core_running();
    expect_reset_values("after both resets");
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++) begin
        expect_read(grain_address(s, positions[i]), 32'h0, "GRAIN after both resets");
        reg_read(map_address(s, positions[i]), value);
      end

    // both resets, offset
    start_calendar();
    wait_rounds(1);
    foreach (positions[i])
      for (int s = 0; s < SLICES; s++)
        write_grain(s, positions[i], 2'($urandom_range(3)), 2'($urandom_range(3)));
    for (int offset = -7; offset <= 9; offset += 4) begin
      reg_write(ADDR_IRQ_ENABLE, 32'h0F);
      fork
        begin
          if (offset > 0)
            wait_cycles(offset);
          core_reset_pulse(16);
        end
        begin
          if (offset < 0)
            wait_cycles(-offset);
          axi_reset_pulse(4);
        end
      join
      wait_core_running();
      expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
    end

    // each reset in each transfer cycle
    for (int d = 0; d < 26; d++) begin
      fork
        axi_access(1, map_address(3, 7), entry_word(d % 4, d, 3 - d % 4, 2 * d), 4'hF, 0, 0, 0, response, value, aborted);
        begin
          wait_cycles(d);
          core_reset_pulse(16);
        end
      join
      expect_read(ADDR_ID, ID_VALUE, "ID right after rst_n");
      wait_core_running();
      reg_read(map_address(3, 7), value);
    end
    for (int d = 0; d < 26; d++) begin
      fork
        axi_access(0, ADDR_CONFIG, '0, '0, 0, 0, 0, response, value, aborted);
        begin
          wait_cycles(d);
          core_reset_pulse(16);
        end
      join
      wait_core_running();
    end
    for (int d = 0; d < 26; d++) begin
      fork
        axi_access(1, map_address(2, 7), entry_word(d % 4, 3 * d, 0, d), 4'hF, 0, 0, 0, response, value, aborted);
        begin
          wait_cycles(d);
          axi_reset_pulse(4);
        end
      join
      reg_read(map_address(2, 7), value);
    end
    for (int d = 0; d < 26; d += 2) begin
      fork
        axi_access(1, ADDR_IRQ_ENABLE, 32'(d), 4'hF, 0, 0, 0, response, value, aborted);
        begin
          wait_cycles(d);
          axi_reset_pulse(4);
        end
      join
      reg_read(ADDR_IRQ_ENABLE, value);
    end
  endtask

  // every calendar reads every port, and one port at a time loses lock
  task automatic run_isolation();
    int positions [32];
    int kinds [] = '{FAULT_GAP, FAULT_EXTRA_START, FAULT_NO_START, FAULT_GAP};
    int words [] = '{100, 150, 0, 3};
    logic [31:0] value;
    cycle_limit = 12000;
    power_up();
    for (int k = 0; k < 32; k++)
      positions[k] = 8 * k + k % 4;
    connect_stopped(positions, GRAIN_NORMAL, GRAIN_NORMAL);
    reg_write(ADDR_IRQ_ENABLE, 32'hF0);
    start_calendar();
    align_ports(10, 25, 40, 55);
    wait_rounds(3);
    reg_write(ADDR_IRQ_STATUS, 32'hFF);

    // with a lead of 55, the gap at word 3 of port 3 comes while its complete round is still being read
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++)
        bad_words[q] = 0;
      inject_fault(p, kinds[p], words[p]);
      wait_rounds(3);
      for (int q = 0; q < PORTS; q++)
        if ((bad_words[q] != 0) != (q == p))
          bench_fail(cycle, $sformatf("bench: a fault on port %0d left %0d AIS words of port %0d", p, bad_words[q], q));
      reg_read(ADDR_IRQ_STATUS, value);
      if (value[7:4] != 4'(1 << p))
        bench_fail(cycle, $sformatf("IRQ_STATUS.LOCK_LOST %04b after a fault on port %0d alone", value[7:4], p));
      for (int q = 0; q < PORTS; q++)
        reg_read(ADDR_ALIGN_STATUS + 16'(4 * q), value);
      reg_write(ADDR_IRQ_STATUS, 32'hF0);
    end
  endtask

  // a core reset right after the last configuration write to each slice clears the grains and keeps the maps
  task automatic run_reset_after_write();
    int positions [] = '{3, 66, 129, 252};
    int gaps [] = '{0, 5, 200};
    logic [31:0] value;
    cycle_limit = 12000;
    power_up();
    connect_stopped(positions, GRAIN_IDLE, GRAIN_IDLE);
    start_calendar();
    align_ports(12, 24, 36, 48);
    wait_rounds(2);

    foreach (gaps[i]) begin
      for (int s = 0; s < SLICES; s++)
        write_grain(s, positions[(s + i) % 4], GRAIN_NORMAL, GRAIN_AIS);
      wait_cycles(gaps[i]);
      core_reset_pulse(16);
      wait_core_running();
      start_calendar();
      align_ports(12, 24, 36, 48);
      wait_rounds(3);
      for (int s = 0; s < SLICES; s++)
        expect_read(grain_address(s, positions[(s + i) % 4]), 32'h0, "GRAIN written last before rst_n");
    end

    // a map write last, kept through the core reset, which makes map 0 active
    reg_read(ADDR_SWAP, value);
    for (int s = 0; s < SLICES; s++)
      reg_write(map_address(s, 9), entry_word(s, 90 + s, 3 - s, 190 + s));
    core_reset_pulse(16);
    wait_core_running();
    if (value[8]) begin
      reg_write(ADDR_SWAP, 32'h1);
      wait_swap_done();
    end
    for (int s = 0; s < SLICES; s++)
      expect_read(map_address(s, 9), entry_word(s, 90 + s, 3 - s, 190 + s), "MAP written last before rst_n");
  endtask

  initial begin
    @(cycle_done);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": run_workload();
      "swap": run_swap();
      "conflict": run_conflict();
      "align": run_align();
      "round_start": run_round_start();
      "grain": run_grain();
      "axi": run_axi();
      "reset_alone": run_reset_alone();
      "reset_together": run_reset_together();
      "isolation": run_isolation();
      "reset_after_write": run_reset_after_write();
      default: bench_fail(cycle, $sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(16);
    if (access_open)
      bench_fail(cycle, $sformatf("the access to %04h is still open at the end", access_address));
    $display("note: response times checked: %0d top accesses at %0d cycles, %0d slice accesses at %0d, %0d cut off by rst_n", responses_local,
      LOCAL_RESPONSE, responses_slice, SLICE_RESPONSE, responses_cut);
    if (responses_held > 0)
      $display("note: %0d map accesses held by a swap, answered after %0d to %0d cycles", responses_held, held_low, held_high);
    $display("note: rst_n timing at the AXI ports checked: %s, %s",
      $sformatf("ready low at %0d axi_clk edges of %0d core resets (%0d with a valid waiting, %0d taken at the first edge allowed)", ready_edges,
      ready_windows, ready_edges_waiting, ready_first_accepts),
      $sformatf("SLVERR deadline of %0d cut-off accesses (answered %0d to %0d cycles early)", deadline_checks,
      deadline_checks == 0 ? 0 : deadline_slack_low, deadline_checks == 0 ? 0 : deadline_slack_high));
    $display("FIGURE cycles %0d", cycle);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", fail_count);
    $finish(0);
  end

endmodule
