module tsi_short_round_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int N = 128;
  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int STREAMS = 2 * SLICES;
  localparam int LEAD = 20;
  localparam int LATENCY = 7;
  localparam int RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int INGRESS_FROM = 40;
  localparam int RANGE_POSITION = 40;
  localparam int CASE1_ROUNDS = 12;
  localparam int RANGE_ROUNDS = 10;
  localparam longint WATCHDOG = 20000;
  localparam int ACCESS_LIMIT = 2 * N + 100;
  localparam int SHOWN = 10;

  localparam logic [127:0] IDLE_WORD = {16{8'h66}};
  localparam logic [127:0] AIS_WORD = {128{1'b1}};

  // register map
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_SWAP = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_ALIGN_STATUS = 16'h0020;
  localparam logic [15:0] MAP_OFFSET = 16'h0000;
  localparam logic [15:0] GRAIN_OFFSET = 16'h0400;
  localparam logic [15:0] CONFLICTS_OFFSET = 16'h0800;
  localparam logic [15:0] LAST_CONFLICT_OFFSET = 16'h0804;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] CONFIG_VALUE = (32'd4 << 16) | (32'd4 << 12) | 32'(N);
  localparam logic [31:0] ALIGN_VALUE = (32'(LEAD) << 8) | 32'd1;
  localparam logic [31:0] GRAIN_NORMAL = 32'h0001_0001;
  localparam logic [31:0] IRQ_ALL = 32'h0000_00F7;
  localparam logic [31:0] IRQ_SWAP_DONE = 32'h0000_0001;
  localparam logic [31:0] IRQ_CONFLICT = 32'h0000_0002;
  localparam logic [31:0] LAST_CONFLICT_VALUE = 32'h8000_0000 | 32'(RANGE_POSITION);

  // out-of-range entries at position 40, one map word a slice
  localparam logic [31:0] RANGE_MAP [SLICES] = '{32'h0205_0183, 32'h0283_0105, 32'h0184_0183, 32'h03FF_0089};
  localparam int RANGE_COUNT [SLICES] = '{RANGE_ROUNDS, RANGE_ROUNDS, 2 * RANGE_ROUNDS, 2 * RANGE_ROUNDS};

  typedef enum int {
    CHECK_RESPONSE,
    CHECK_CONFIG,
    CHECK_SWAP,
    CHECK_ALIGN,
    CHECK_VALID,
    CHECK_START,
    CHECK_AIS,
    CHECK_DATA,
    CHECK_IDLE,
    CHECK_QUIET_COUNT,
    CHECK_QUIET_PULSE,
    CHECK_IRQ,
    CHECK_RANGE_WORD,
    CHECK_CONFLICTS,
    CHECK_LAST_CONFLICT,
    CHECK_PULSE,
    CHECK_IRQ_CONFLICT,
    CHECK_WINDOW,
    CHECKS
  } check_e;

  string check_name [CHECKS] = '{
    "AXI response",
    "CONFIG",
    "SWAP",
    "ALIGN_STATUS",
    "egress valid",
    "egress start",
    "AIS before the first locked round",
    "egress data at positions 0, 1 and 127",
    "idle pattern at idle grains",
    "no conflict counted in case 1",
    "no stat_conflict in case 1",
    "IRQ_STATUS in case 1",
    "egress at position 40 in case 2",
    "CONFLICTS in case 2",
    "LAST_CONFLICT in case 2",
    "stat_conflict in case 2",
    "IRQ_STATUS.CONFLICT in case 2",
    "count window of case 2"
  };

  // least number of checks a full run makes
  int check_least [CHECKS] = '{
    87,
    1,
    2,
    2 * PORTS,
    STREAMS * 20 * N,
    STREAMS * 20 * N + STREAMS,
    STREAMS * 3,
    STREAMS * 3 * 20,
    STREAMS * (N - 4) * 20,
    2 * SLICES,
    SLICES * (N - 1) * 20,
    2,
    STREAMS * RANGE_ROUNDS,
    SLICES,
    SLICES,
    SLICES * RANGE_ROUNDS,
    1,
    2
  };

  int checks [CHECKS];
  int fails [CHECKS];

  // ports

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic round_start = 1'b0;
  logic [127:0] ing_data [PORTS];
  logic ing_valid [PORTS];
  logic ing_start [PORTS];
  wire [127:0] egr_data [STREAMS];
  wire egr_valid [STREAMS];
  wire egr_start [STREAMS];
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire irq;
  wire [8:0] scan_out;
  wire [SLICES-1:0] stat_conflict;

  tsi_top #(.CAL_POSITIONS(128)) dut (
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
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // the slices' conflict strobes are not top ports
  assign stat_conflict = {dut.u_slice3.stat_conflict, dut.u_slice2.stat_conflict, dut.u_slice1.stat_conflict,
                          dut.u_slice0.stat_conflict};

  // bench state

  longint cycle = 0;
  longint start_edge = -1;
  int range_skip_from = 1 << 30;
  int range_from = 1 << 30;
  int starts_seen [STREAMS];
  bit sequence_done = 0;

  // clocks, rising edges of axi_clk on every second rising edge of clk

  // 943 ps, split into whole picoseconds
  initial begin
    forever begin
      #0.472;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #0.471;
      clk = 1'b0;
    end
  end

  // the edge count is stable when the bench looks at the falling edge
  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      ing_data[p] = '0;
      ing_valid[p] = 1'b0;
      ing_start[p] = 1'b0;
    end
    for (int c = 0; c < CHECKS; c++) begin
      checks[c] = 0;
      fails[c] = 0;
    end
    for (int e = 0; e < STREAMS; e++)
      starts_seen[e] = 0;
  end

  // reporting

  function automatic bit mismatch(check_e kind, bit ok);
    checks[kind]++;
    if (ok)
      return 0;
    fails[kind]++;
    if (fails[kind] == SHOWN + 1)
      $display("SHORT ROUND FAIL: %s: further mismatches are counted, not shown", check_name[kind]);
    return fails[kind] <= SHOWN;
  endfunction

  function automatic void fail(string text);
    $display("SHORT ROUND FAIL: %s", text);
  endfunction

  function automatic void summary();
    int failed;
    int short;
    failed = 0;
    short = 0;
    for (int c = 0; c < CHECKS; c++) begin
      $display("%s: %0d checks, %0d failed", check_name[c], checks[c], fails[c]);
      failed += fails[c];
      if (checks[c] < check_least[c]) begin
        fail($sformatf("%s: %0d checks made, at least %0d expected", check_name[c], checks[c], check_least[c]));
        short++;
      end
    end
    if (!sequence_done) begin
      fail("the register sequence did not finish");
      short++;
    end
    if (failed == 0 && short == 0)
      $display("SHORT ROUND PASS");
    else
      $display("SHORT ROUND FAIL: %0d mismatches, %0d shortfalls", failed, short);
  endfunction

  // ingress words name their port, round and word

  function automatic logic [127:0] ingress_word(int port, int round, int word);
    logic [31:0] mix;
    mix = 32'(port) * 32'h0100_0193 ^ 32'(round) * 32'h9E37_79B9 ^ 32'(word) * 32'h85EB_CA6B;
    return {8'hA0 + 8'(port), 24'(round), 16'(word), 16'hC3C3, mix, ~mix};
  endfunction

  function automatic string describe(logic [127:0] word);
    int port;
    int round;
    int index;
    if (word === IDLE_WORD)
      return "idle pattern";
    if (word === AIS_WORD)
      return "AIS";
    port = int'(word[127:120]) - 'hA0;
    round = int'(word[119:96]);
    index = int'(word[95:80]);
    if (port >= 0 && port < PORTS && word === ingress_word(port, round, index))
      return $sformatf("port %0d round %0d word %0d", port, round, index);
    return $sformatf("%032h", word);
  endfunction

  // stimulus for the next edge

  function automatic void drive(longint next_edge);
    for (int p = 0; p < PORTS; p++) begin
      if (next_edge < INGRESS_FROM) begin
        ing_valid[p] = 1'b0;
        ing_start[p] = 1'b0;
        ing_data[p] = '0;
      end else begin
        int word;
        int round;
        word = int'((next_edge - INGRESS_FROM) % N);
        round = int'((next_edge - INGRESS_FROM) / N);
        ing_valid[p] = 1'b1;
        ing_start[p] = word == 0;
        ing_data[p] = ingress_word(p, round, word);
      end
    end
    round_start = start_edge >= 0 && next_edge >= start_edge && (next_edge - start_edge) % N == 0;
  endfunction

  // egress, one look an edge

  function automatic int first_ingress_round();
    return int'((start_edge - LEAD - INGRESS_FROM) / N);
  endfunction

  function automatic void watch_egress();
    bit live;
    int round;
    int position;
    live = start_edge >= 0 && cycle >= start_edge + N + LATENCY;
    round = 0;
    position = 0;
    if (live) begin
      round = int'((cycle - start_edge - LATENCY) / N);
      position = int'((cycle - start_edge - LATENCY) % N);
    end
    for (int e = 0; e < STREAMS; e++) begin
      int slice;
      int calendar;
      logic [127:0] expected;
      check_e kind;
      bit look;
      slice = e / 2;
      calendar = e % 2;
      if (mismatch(CHECK_VALID, egr_valid[e] === live))
        fail($sformatf("egr%0d_valid at edge %0d: expected %0d, seen %b", e, cycle, live, egr_valid[e]));
      if (mismatch(CHECK_START, egr_start[e] === (live && position == 0)))
        fail($sformatf("egr%0d_start at edge %0d (round %0d position %0d): expected %0d, seen %b", e, cycle, round, position,
          live && position == 0, egr_start[e]));
      if (egr_valid[e] === 1'b1 && egr_start[e] === 1'b1)
        starts_seen[e]++;
      if (!live)
        continue;

      look = 1;
      if (position == 0 || position == 1 || position == N - 1) begin
        if (round == 1) begin
          kind = CHECK_AIS;
          expected = AIS_WORD;
        end else begin
          kind = CHECK_DATA;
          expected = ingress_word(calendar, first_ingress_round() + round - 1, position);
        end
      end else if (position == RANGE_POSITION && round >= range_skip_from) begin
        look = round >= range_from;
        kind = CHECK_RANGE_WORD;
        expected = IDLE_WORD;
        if (slice == 0 && calendar == 1)
          expected = ingress_word(2, first_ingress_round() + round - 1, 5);
        if (slice == 1 && calendar == 0)
          expected = ingress_word(1, first_ingress_round() + round - 1, 5);
      end else begin
        kind = CHECK_IDLE;
        expected = IDLE_WORD;
      end
      if (look && mismatch(kind, egr_data[e] === expected))
        fail($sformatf("egr%0d_data at edge %0d (round %0d position %0d): expected %s, seen %s", e, cycle, round, position,
          describe(expected), describe(egr_data[e])));
    end
  endfunction

  // stat_conflict is high from edge 5 to edge 6 of a counted position
  function automatic void watch_conflict_pulse();
    int round;
    int position;
    bit range_slot;
    round = -1;
    position = -1;
    if (start_edge >= 0 && cycle >= start_edge + 5) begin
      round = int'((cycle - start_edge - 5) / N);
      position = int'((cycle - start_edge - 5) % N);
    end
    range_slot = position == RANGE_POSITION && round >= range_skip_from;
    for (int s = 0; s < SLICES; s++) begin
      if (range_slot) begin
        if (round >= range_from && mismatch(CHECK_PULSE, stat_conflict[s] === 1'b1))
          fail($sformatf("stat_conflict of slice %0d at edge %0d (round %0d position %0d): expected 1, seen %b", s, cycle, round,
            position, stat_conflict[s]));
      end else if (mismatch(CHECK_QUIET_PULSE, stat_conflict[s] === 1'b0)) begin
        fail($sformatf("stat_conflict of slice %0d at edge %0d (round %0d position %0d): expected 0, seen %b", s, cycle, round,
          position, stat_conflict[s]));
      end
    end
  endfunction

  always @(negedge clk) begin
    drive(cycle + 1);
    if (cycle >= RESET_CYCLES + 3) begin
      watch_egress();
      watch_conflict_pulse();
    end
    if (cycle >= WATCHDOG) begin
      fail($sformatf("watchdog: the run passed %0d cycles", WATCHDOG));
      summary();
      $finish;
    end
  end

  // register access, driven and looked at on the falling edge of clk

  // returns at the falling edge just before a rising edge of axi_clk
  task automatic before_axi_edge();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                        output logic [31:0] read_data);
    int waited;
    response = 2'bxx;
    read_data = 'x;
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end

    // address handshake
    waited = 0;
    do begin
      before_axi_edge();
      waited++;
    end while (!(write ? s_axi_awready === 1'b1 && s_axi_wready === 1'b1 : s_axi_arready === 1'b1) && waited < ACCESS_LIMIT);
    if (waited >= ACCESS_LIMIT) begin
      fail($sformatf("access to %04h never accepted", address));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      return;
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;

    // response
    waited = 0;
    do begin
      before_axi_edge();
      waited++;
    end while ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1 && waited < ACCESS_LIMIT);
    if (waited >= ACCESS_LIMIT) begin
      fail($sformatf("access to %04h never answered", address));
    end else begin
      response = write ? s_axi_bresp : s_axi_rresp;
      read_data = s_axi_rdata;
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [1:0] expected);
    logic [1:0] response;
    logic [31:0] unused;
    access(1, address, data, response, unused);
    if (mismatch(CHECK_RESPONSE, response === expected))
      fail($sformatf("write of %08h to %04h answered %b, expected %b", data, address, response, expected));
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    write_expect(address, data, OKAY);
  endtask

  task automatic read_register(input logic [15:0] address, input logic [1:0] expected_response, output logic [31:0] data);
    logic [1:0] response;
    access(0, address, '0, response, data);
    if (mismatch(CHECK_RESPONSE, response === expected_response))
      fail($sformatf("read of %04h answered %b, expected %b", address, response, expected_response));
  endtask

  task automatic read_expect(check_e kind, logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, OKAY, data);
    if (mismatch(kind, data === expected))
      fail($sformatf("%s (%04h) reads %08h, expected %08h", what, address, data, expected));
  endtask

  function automatic logic [15:0] window(int slice, logic [15:0] offset);
    return 16'h4000 + 16'(slice) * 16'h1000 + offset;
  endfunction

  function automatic logic [15:0] map_address(int slice, int position);
    return window(slice, MAP_OFFSET + 16'(4 * position));
  endfunction

  function automatic logic [15:0] grain_address(int slice, int position);
    return window(slice, GRAIN_OFFSET + 16'(4 * position));
  endfunction

  task automatic swap_maps(logic [31:0] settled);
    logic [31:0] data;
    int polls;
    write_register(ADDR_SWAP, 32'd1);
    polls = 0;
    do begin
      read_register(ADDR_SWAP, OKAY, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 2 * N);
    if (mismatch(CHECK_SWAP, data === settled))
      fail($sformatf("SWAP reads %08h after %0d polls, expected %08h", data, polls, settled));
  endtask

  // calendar helpers, edge 0 of a position

  function automatic int calendar_round();
    return int'((cycle - start_edge) / N);
  endfunction

  task automatic wait_calendar(int round, int position);
    while (cycle < start_edge + longint'(round) * N + position)
      @(negedge clk);
  endtask

  // one map word for positions 0, 1 and 127: calendar 0 from port 0, calendar 1 from port 1, same word
  function automatic logic [31:0] through_word(int position);
    return (32'd1 << 24) | (32'(position) << 16) | (32'd0 << 8) | 32'(position);
  endfunction

  int through [3] = '{0, 1, N - 1};

  initial begin
    logic [31:0] data;
    longint edge_low;
    longint edge_high;
    int clear_round;

    // resets at their minimum lengths
    while (cycle < 2 * AXI_RESET_CYCLES)
      @(negedge clk);
    axi_rst_n = 1'b1;
    while (cycle < RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;

    // case 1: build at N = 128, positions 0, 1 and 127 switched
    read_expect(CHECK_CONFIG, ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
    write_expect(map_address(0, N), 32'h0000_0000, SLVERR);
    read_register(grain_address(3, N), SLVERR, data);
    if (mismatch(CHECK_RESPONSE, data === 32'd0))
      fail($sformatf("read of GRAIN[%0d] of slice 3 returns %08h with SLVERR, expected 0", N, data));

    for (int s = 0; s < SLICES; s++)
      foreach (through[i])
        write_register(map_address(s, through[i]), through_word(through[i]));
    swap_maps(32'h0000_0100);
    for (int s = 0; s < SLICES; s++)
      foreach (through[i])
        write_register(map_address(s, through[i]), through_word(through[i]));
    for (int s = 0; s < SLICES; s++)
      foreach (through[i])
        write_register(grain_address(s, through[i]), GRAIN_NORMAL);

    // first strobe with the ingress starts 20 cycles ahead of it
    begin
      longint first;
      first = cycle + 4;
      while ((first - LEAD - INGRESS_FROM) % N != 0)
        first++;
      start_edge = first;
    end
    $display("calendar started at edge %0d, ingress round %0d is the first in lock", start_edge, first_ingress_round() + 1);

    wait_calendar(3, 0);
    for (int p = 0; p < PORTS; p++)
      read_expect(CHECK_ALIGN, ADDR_ALIGN_STATUS + 16'(4 * p), ALIGN_VALUE, $sformatf("ALIGN_STATUS[%0d]", p));

    wait_calendar(CASE1_ROUNDS, 0);
    for (int s = 0; s < SLICES; s++) begin
      read_expect(CHECK_QUIET_COUNT, window(s, CONFLICTS_OFFSET), 32'd0, $sformatf("CONFLICTS of slice %0d", s));
      read_expect(CHECK_QUIET_COUNT, window(s, LAST_CONFLICT_OFFSET), 32'd0, $sformatf("LAST_CONFLICT of slice %0d", s));
    end
    read_expect(CHECK_IRQ, ADDR_IRQ_STATUS, IRQ_SWAP_DONE, "IRQ_STATUS after case 1");

    // case 2: word indices of N or more at position 40, swapped in while the calendar runs
    for (int s = 0; s < SLICES; s++)
      write_register(map_address(s, RANGE_POSITION), RANGE_MAP[s]);
    swap_maps(32'h0000_0000);
    for (int s = 0; s < SLICES; s++)
      write_register(map_address(s, RANGE_POSITION), RANGE_MAP[s]);
    write_register(ADDR_IRQ_STATUS, IRQ_ALL);
    read_expect(CHECK_IRQ, ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after its clear");

    // position 40 is not judged in the rounds in which the grains change
    range_skip_from = calendar_round();
    for (int s = 0; s < SLICES; s++)
      write_register(grain_address(s, RANGE_POSITION), GRAIN_NORMAL);
    range_from = calendar_round() + 2;

    // the clears and the reads must fall between two counts, which are taken at edge 0 of position 45
    clear_round = range_from;
    wait_calendar(clear_round, RANGE_POSITION + 10);
    edge_low = cycle;
    for (int s = 0; s < SLICES; s++)
      write_register(window(s, CONFLICTS_OFFSET), 32'd0);
    edge_high = start_edge + longint'(clear_round + 1) * N + RANGE_POSITION + 5;
    if (mismatch(CHECK_WINDOW, edge_low > edge_high - N && cycle < edge_high))
      fail($sformatf("the clears of CONFLICTS ran from edge %0d to %0d, outside the window before edge %0d", edge_low, cycle,
        edge_high));

    wait_calendar(clear_round + RANGE_ROUNDS, RANGE_POSITION + 10);
    edge_low = cycle;
    for (int s = 0; s < SLICES; s++)
      read_expect(CHECK_CONFLICTS, window(s, CONFLICTS_OFFSET), 32'(RANGE_COUNT[s]), $sformatf("CONFLICTS of slice %0d", s));
    edge_high = start_edge + longint'(clear_round + RANGE_ROUNDS + 1) * N + RANGE_POSITION + 5;
    if (mismatch(CHECK_WINDOW, edge_low > edge_high - N && cycle < edge_high))
      fail($sformatf("the reads of CONFLICTS ran from edge %0d to %0d, outside the window before edge %0d", edge_low, cycle,
        edge_high));
    for (int s = 0; s < SLICES; s++)
      read_expect(CHECK_LAST_CONFLICT, window(s, LAST_CONFLICT_OFFSET), LAST_CONFLICT_VALUE,
        $sformatf("LAST_CONFLICT of slice %0d", s));
    read_expect(CHECK_IRQ_CONFLICT, ADDR_IRQ_STATUS, IRQ_CONFLICT, "IRQ_STATUS after case 2");
    for (int p = 0; p < PORTS; p++)
      read_expect(CHECK_ALIGN, ADDR_ALIGN_STATUS + 16'(4 * p), ALIGN_VALUE, $sformatf("ALIGN_STATUS[%0d] at the end", p));

    // every stream must have started each round
    wait_calendar(calendar_round() + 1, LATENCY + 1);
    for (int e = 0; e < STREAMS; e++) begin
      int rounds;
      rounds = int'((cycle - start_edge - N - LATENCY) / N) + 1;
      if (mismatch(CHECK_START, starts_seen[e] == rounds))
        fail($sformatf("egr%0d_start seen in %0d rounds, expected %0d", e, starts_seen[e], rounds));
    end

    sequence_done = 1;
    summary();
    $finish;
  end

endmodule
