package tsi_model_pkg;

  localparam int N = 256;
  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int STREAMS = 2 * SLICES;
  localparam int LATENCY = 7;
  localparam int LEAD_MIN = 4;
  localparam int LEAD_MAX = 56;
  localparam int RECORDS = 16;
  localparam int HISTORY = 256;
  localparam int EVENTS = 256;
  localparam int COUNTER_MAX = 65535;

  // status registers may trail the edge that causes them by this many cycles
  localparam longint LAG = 8;

  // a swap with the calendar stopped completes within this many cycles of its response
  localparam longint SETTLE = 16;

  localparam logic [127:0] IDLE_WORD = {16{8'h66}};
  localparam logic [127:0] AIS_WORD = {128{1'b1}};

  localparam logic [31:0] ID_VALUE = 32'h5453_4901;
  localparam logic [31:0] CONFIG_VALUE = (32'(SLICES) << 16) | (32'(PORTS) << 12) | 32'(N);
  localparam logic [31:0] MAP_MASK = 32'h03FF_03FF;
  localparam logic [31:0] GRAIN_MASK = 32'h0003_0003;
  localparam logic [7:0] IRQ_MASK = 8'hF7;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int IRQ_SWAP_DONE = 0;
  localparam int IRQ_CONFLICT = 1;
  localparam int IRQ_CAL_ERROR = 2;
  localparam int IRQ_LOCK_LOST = 4;

  localparam logic [1:0] GRAIN_IDLE = 2'b00;
  localparam logic [1:0] GRAIN_NORMAL = 2'b01;
  localparam logic [1:0] GRAIN_AIS = 2'b10;
  localparam logic [1:0] GRAIN_IDLE_ALT = 2'b11;

  typedef enum int {
    OUT_NONE,
    OUT_IDLE,
    OUT_AIS,
    OUT_CONFLICT,
    OUT_BAD,
    OUT_DATA
  } outcome_e;

  typedef enum int {
    REG_NONE,
    REG_ID,
    REG_CONFIG,
    REG_SWAP,
    REG_IRQ_STATUS,
    REG_IRQ_ENABLE,
    REG_CAL_STATUS,
    REG_CAL_ERRORS,
    REG_ALIGN_STATUS,
    REG_MAP,
    REG_GRAIN,
    REG_CONFLICTS,
    REG_LAST_CONFLICT
  } reg_kind_e;

  typedef struct {
    reg_kind_e kind;
    int slice;
    int index;
  } reg_t;

  // counter numbers
  localparam int COUNTER_CAL = 0;
  localparam int COUNTER_LOSS = 1;
  localparam int COUNTER_CONFLICT = 1 + PORTS;
  localparam int COUNTERS = 1 + PORTS + SLICES;

  typedef struct {
    longint cycle;
    bit defined;
    bit swap_pending;
    bit active;
    bit swap_settling;
    logic [7:0] irq_status;
    logic [7:0] irq_maybe;
    logic [7:0] irq_enable;
    logic [7:0] irq_enable_alt;
    bit irq_enable_alt_valid;
    bit running;
    bit page;
    logic [7:0] position;
    int counter [COUNTERS];
    int counter_extra [COUNTERS];
    bit locked [PORTS];
    logic [5:0] lead [PORTS];
    logic [31:0] last_conflict [SLICES];
    logic [31:0] last_conflict_alt [SLICES];
    bit last_conflict_alt_valid [SLICES];
  } status_t;

  int unsigned fail_count = 0;
  int unsigned fail_limit = 40;

  function automatic void bench_fail(longint cycle, string message);
    fail_count++;
    if (fail_count <= fail_limit)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic string reg_name(reg_t r);
    case (r.kind)
      REG_ID: return "ID";
      REG_CONFIG: return "CONFIG";
      REG_SWAP: return "SWAP";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_CAL_STATUS: return "CAL_STATUS";
      REG_CAL_ERRORS: return "CAL_ERRORS";
      REG_ALIGN_STATUS: return $sformatf("ALIGN_STATUS[%0d]", r.index);
      REG_MAP: return $sformatf("slice %0d MAP[%0d]", r.slice, r.index);
      REG_GRAIN: return $sformatf("slice %0d GRAIN[%0d]", r.slice, r.index);
      REG_CONFLICTS: return $sformatf("slice %0d CONFLICTS", r.slice);
      REG_LAST_CONFLICT: return $sformatf("slice %0d LAST_CONFLICT", r.slice);
      default: return "unmapped";
    endcase
  endfunction

  function automatic reg_t decode(logic [15:0] address);
    reg_t r;
    logic [15:0] word_address;
    word_address = {address[15:2], 2'b00};
    r.kind = REG_NONE;
    r.slice = 0;
    r.index = 0;
    if (word_address >= 16'h4000 && word_address < 16'h8000) begin
      r.slice = int'(word_address[13:12]);
      if (word_address[11:10] == 2'b00) begin
        r.index = int'(word_address[9:2]);
        if (r.index < N)
          r.kind = REG_MAP;
      end else if (word_address[11:10] == 2'b01) begin
        r.index = int'(word_address[9:2]);
        if (r.index < N)
          r.kind = REG_GRAIN;
      end else if (word_address[11:0] == 12'h800) begin
        r.kind = REG_CONFLICTS;
      end else if (word_address[11:0] == 12'h804) begin
        r.kind = REG_LAST_CONFLICT;
      end
    end else begin
      case (word_address)
        16'h0000: r.kind = REG_ID;
        16'h0004: r.kind = REG_CONFIG;
        16'h0008: r.kind = REG_SWAP;
        16'h000C: r.kind = REG_IRQ_STATUS;
        16'h0010: r.kind = REG_IRQ_ENABLE;
        16'h0014: r.kind = REG_CAL_STATUS;
        16'h0018: r.kind = REG_CAL_ERRORS;
        16'h0020, 16'h0024, 16'h0028, 16'h002C: begin
          r.kind = REG_ALIGN_STATUS;
          r.index = int'(word_address[3:2]);
        end
        default: r.kind = REG_NONE;
      endcase
    end
    return r;
  endfunction

  function automatic logic [1:0] access_response(reg_t r, bit write, logic [3:0] strobe);
    if (r.kind == REG_NONE)
      return RESP_SLVERR;
    if (write && (r.kind == REG_MAP || r.kind == REG_GRAIN) && strobe != 4'hF)
      return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  function automatic bit counter_in_range(logic [15:0] value, int low, int extra);
    int high;
    high = low + extra;
    if (high > COUNTER_MAX)
      high = COUNTER_MAX;
    return int'(value) >= low && int'(value) <= high;
  endfunction

  function automatic bit status_match(status_t s, reg_t r, logic [31:0] data);
    logic [7:0] care;
    logic [31:0] expected;
    case (r.kind)
      REG_SWAP: begin
        expected = {23'b0, s.active, 7'b0, s.swap_pending};
        if (data == expected)
          return 1;
        return s.swap_settling && data == {23'b0, !s.active, 7'b0, 1'b1};
      end
      REG_IRQ_STATUS: begin
        care = IRQ_MASK & ~s.irq_maybe;
        if (s.swap_settling)
          care[IRQ_SWAP_DONE] = 1'b0;
        return data[31:8] == 0 && data[3] == 1'b0 && ((data[7:0] ^ s.irq_status) & care) == 0;
      end
      REG_IRQ_ENABLE:
        return data == {24'b0, s.irq_enable} || (s.irq_enable_alt_valid && data == {24'b0, s.irq_enable_alt});
      REG_CAL_STATUS:
        return data == {8'b0, s.position, 14'b0, s.page, s.running};
      REG_CAL_ERRORS:
        return data[31:16] == 0 && counter_in_range(data[15:0], s.counter[COUNTER_CAL], s.counter_extra[COUNTER_CAL]);
      REG_ALIGN_STATUS:
        return data[0] == s.locked[r.index] && data[7:1] == 0 && data[13:8] == s.lead[r.index] && data[15:14] == 0
          && counter_in_range(data[31:16], s.counter[COUNTER_LOSS + r.index], s.counter_extra[COUNTER_LOSS + r.index]);
      REG_CONFLICTS:
        return data[31:16] == 0
          && counter_in_range(data[15:0], s.counter[COUNTER_CONFLICT + r.slice], s.counter_extra[COUNTER_CONFLICT + r.slice]);
      REG_LAST_CONFLICT:
        return data == s.last_conflict[r.slice] || (s.last_conflict_alt_valid[r.slice] && data == s.last_conflict_alt[r.slice]);
      default:
        return 0;
    endcase
  endfunction

  function automatic string status_text(status_t s, reg_t r);
    case (r.kind)
      REG_SWAP: return $sformatf("%08h%s", {23'b0, s.active, 7'b0, s.swap_pending}, s.swap_settling ? " or pending" : "");
      REG_IRQ_STATUS: return $sformatf("%02h (unsure bits %02h)", s.irq_status, s.irq_maybe);
      REG_IRQ_ENABLE: return $sformatf("%02h", s.irq_enable);
      REG_CAL_STATUS: return $sformatf("%08h", {8'b0, s.position, 14'b0, s.page, s.running});
      REG_CAL_ERRORS: return $sformatf("%0d+%0d", s.counter[COUNTER_CAL], s.counter_extra[COUNTER_CAL]);
      REG_ALIGN_STATUS:
        return $sformatf("locked %0d lead %0d losses %0d+%0d", s.locked[r.index], s.lead[r.index],
          s.counter[COUNTER_LOSS + r.index], s.counter_extra[COUNTER_LOSS + r.index]);
      REG_CONFLICTS:
        return $sformatf("%0d+%0d", s.counter[COUNTER_CONFLICT + r.slice], s.counter_extra[COUNTER_CONFLICT + r.slice]);
      REG_LAST_CONFLICT: return $sformatf("%08h", s.last_conflict[r.slice]);
      default: return "?";
    endcase
  endfunction

  class tsi_model;

    // stimulus sampled at one clk edge
    bit in_rst_n;
    bit in_round_start;
    bit in_valid [PORTS];
    bit in_start [PORTS];
    logic [127:0] in_data [PORTS];

    // egress after the edge
    bit out_valid [STREAMS];
    bit out_start [STREAMS];
    logic [127:0] out_data [STREAMS];
    outcome_e out_kind [STREAMS];
    int out_port [STREAMS];
    int out_word [STREAMS];
    int out_position;

    longint now;
    int samples;
    logic [3:0] reset_history;
    bit defined;
    bit core_reset;
    longint reset_release;

    // calendar
    bit running;
    int position;
    bit page;
    bit new_round;
    bit rephase;
    longint last_new_round;
    longint position_time [N];

    // pages, aligners and rounds
    bit page_whole [2];
    int page_record [2][PORTS];
    bit egress_on;
    bit locked [PORTS];
    int word_index [PORTS];
    int lead [PORTS];
    int current_record [PORTS];
    int next_record [PORTS];
    longint record_target [PORTS][RECORDS];
    bit record_good [PORTS][RECORDS];
    bit record_complete [PORTS][RECORDS];
    logic [127:0] record_word [PORTS][RECORDS][N];

    // maps and grain state
    logic [31:0] map_word [SLICES][2][N];
    bit map_known [SLICES][2][N];
    logic [31:0] map_alt [SLICES][2][N];
    bit map_alt_valid [SLICES][2][N];
    bit active;
    bit swap_pending;
    longint swap_settle_until;
    logic [1:0] grain [SLICES][N][2];

    // registers
    logic [7:0] irq_status;
    logic [7:0] irq_maybe;
    logic [7:0] irq_enable;
    logic [7:0] irq_enable_alt;
    bit irq_enable_alt_valid;
    longint irq_event_time [8];
    int counter [COUNTERS];
    int counter_extra [COUNTERS];
    longint counter_event [COUNTERS][EVENTS];
    int counter_events [COUNTERS];
    logic [31:0] last_conflict [SLICES];
    logic [31:0] last_conflict_alt [SLICES];
    bit last_conflict_alt_valid [SLICES];
    longint last_conflict_time [SLICES];

    // egress pipeline
    bit pipe_valid [8][STREAMS];
    bit pipe_start [8][STREAMS];
    logic [127:0] pipe_data [8][STREAMS];
    outcome_e pipe_kind [8][STREAMS];
    int pipe_port [8][STREAMS];
    int pipe_word [8][STREAMS];
    int pipe_position [8];

    status_t history [HISTORY];

    // access in flight
    bit access_open;
    reg_t access_reg;
    bit access_write;
    logic [31:0] access_data;
    logic [3:0] access_strobe;
    longint access_accept;
    bit access_waits_swap;
    bit access_reset_cut;
    bit access_must_fail;
    int access_target;
    logic [31:0] access_value;
    bit access_value_known;
    bit access_value_alt_valid;
    logic [31:0] access_value_alt;
    longint guard_until;
    reg_t guard_reg;
    reg_kind_e guard_kind;
    longint last_write_response;

    function new();
      in_rst_n = 1'b0;
      in_round_start = 1'b0;
      now = -1;
      samples = 0;
      reset_history = 4'b1111;
      defined = 0;
      core_reset = 0;
      reset_release = 0;
      last_write_response = 0;
      access_open = 0;
      guard_until = -1;
      guard_kind = REG_NONE;
      for (int s = 0; s < SLICES; s++)
        for (int m = 0; m < 2; m++)
          for (int j = 0; j < N; j++) begin
            map_word[s][m][j] = '0;
            map_known[s][m][j] = 0;
            map_alt[s][m][j] = '0;
            map_alt_valid[s][m][j] = 0;
          end
      for (int p = 0; p < PORTS; p++) begin
        in_valid[p] = 0;
        in_start[p] = 0;
        in_data[p] = '0;
      end
      clear_core();
      for (int i = 0; i < HISTORY; i++)
        history[i] = snapshot();
    endfunction

    // reset state

    function void clear_core();
      running = 0;
      position = 0;
      page = 0;
      new_round = 0;
      rephase = 0;
      last_new_round = -1000;
      for (int j = 0; j < N; j++)
        position_time[j] = -1000;
      for (int g = 0; g < 2; g++) begin
        page_whole[g] = 0;
        for (int p = 0; p < PORTS; p++)
          page_record[g][p] = -1;
      end
      egress_on = 0;
      for (int p = 0; p < PORTS; p++) begin
        locked[p] = 0;
        word_index[p] = 0;
        lead[p] = 0;
        current_record[p] = -1;
        next_record[p] = 0;
        for (int i = 0; i < RECORDS; i++) begin
          record_target[p][i] = -1;
          record_good[p][i] = 0;
          record_complete[p][i] = 0;
        end
      end
      active = 0;
      swap_pending = 0;
      swap_settle_until = -1;
      for (int s = 0; s < SLICES; s++)
        for (int j = 0; j < N; j++) begin
          grain[s][j][0] = GRAIN_IDLE;
          grain[s][j][1] = GRAIN_IDLE;
        end
      irq_status = '0;
      irq_maybe = '0;
      irq_enable = '0;
      irq_enable_alt = '0;
      irq_enable_alt_valid = 0;
      for (int b = 0; b < 8; b++)
        irq_event_time[b] = -1000;
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c] = 0;
        counter_extra[c] = 0;
        counter_events[c] = 0;
        for (int i = 0; i < EVENTS; i++)
          counter_event[c][i] = -1000;
      end
      for (int s = 0; s < SLICES; s++) begin
        last_conflict[s] = '0;
        last_conflict_alt[s] = '0;
        last_conflict_alt_valid[s] = 0;
        last_conflict_time[s] = -1000;
      end
      for (int i = 0; i < 8; i++) begin
        pipe_position[i] = 0;
        for (int e = 0; e < STREAMS; e++) begin
          pipe_valid[i][e] = 0;
          pipe_start[i][e] = 0;
          pipe_data[i][e] = '0;
          pipe_kind[i][e] = OUT_NONE;
          pipe_port[i][e] = 0;
          pipe_word[i][e] = 0;
        end
      end
      for (int e = 0; e < STREAMS; e++) begin
        out_valid[e] = 0;
        out_start[e] = 0;
        out_data[e] = '0;
        out_kind[e] = OUT_NONE;
        out_port[e] = 0;
        out_word[e] = 0;
      end
      out_position = 0;
    endfunction

    // events

    function void set_irq(int bit_number);
      irq_status[bit_number] = 1'b1;
      irq_maybe[bit_number] = 1'b0;
      irq_event_time[bit_number] = now;
    endfunction

    function void count(int number);
      if (counter[number] < COUNTER_MAX)
        counter[number]++;
      counter_event[number][counter_events[number] % EVENTS] = now;
      counter_events[number]++;
    endfunction

    function int events_since(int number, longint from);
      int total;
      total = 0;
      for (int i = 0; i < EVENTS && i < counter_events[number]; i++)
        if (counter_event[number][i] >= from)
          total++;
      return total;
    endfunction

    function void clear_counter(int number, longint accept);
      counter[number] = 0;
      counter_extra[number] = events_since(number, accept - LAG);
    endfunction

    function void drop_lock(int p);
      locked[p] = 0;
      count(COUNTER_LOSS + p);
      set_irq(IRQ_LOCK_LOST + p);
      if (current_record[p] >= 0)
        record_good[p][current_record[p]] = 0;
      current_record[p] = -1;
    endfunction

    function void do_swap();
      active = !active;
      swap_pending = 0;
      set_irq(IRQ_SWAP_DONE);
      if (access_open && access_reg.kind == REG_MAP) begin
        access_target = int'(!active);
        if (!access_write)
          capture_read_value();
      end
    endfunction

    // after a fault several locks can aim at one round, and the newest one wrote the page
    function int find_record(int p, longint target);
      for (int k = 1; k <= RECORDS; k++) begin
        int i;
        i = (next_record[p] - k + RECORDS) % RECORDS;
        if (record_target[p][i] == target)
          return i;
      end
      return -1;
    endfunction

    function int new_record(int p, longint target);
      int i;
      i = next_record[p];
      for (int g = 0; g < 2; g++)
        if (page_record[g][p] == i && running)
          bench_fail(now, $sformatf("model: port %0d needs more round records", p));
      next_record[p] = (i + 1) % RECORDS;
      record_target[p][i] = target;
      record_good[p][i] = 1;
      record_complete[p][i] = 0;
      return i;
    endfunction

    // one clk edge

    function void clock();
      now++;
      samples++;
      reset_history = {reset_history[2:0], in_rst_n};
      core_reset = samples > 3 && !reset_history[3];
      if (core_reset) begin
        clear_core();
        defined = 1;
        reset_release = now + 1;
        if (access_open) begin
          if (access_reg.kind == REG_MAP && access_waits_swap)
            access_must_fail = 1;
          access_reset_cut = 1;
          access_waits_swap = 0;
        end
        store_history();
        return;
      end
      if (!defined) begin
        store_history();
        return;
      end
      step_calendar();
      for (int p = 0; p < PORTS; p++)
        step_aligner(p);
      step_egress();
      check_guards();
      store_history();
    endfunction

    function void step_calendar();
      bit started;
      new_round = 0;
      rephase = 0;
      started = 0;
      if (!running) begin
        if (in_round_start) begin
          running = 1;
          position = 0;
          new_round = 1;
          started = 1;
        end
      end else if (in_round_start && position != N - 1) begin
        rephase = 1;
        position = 0;
        new_round = 1;
      end else if (position == N - 1) begin
        position = 0;
        new_round = 1;
      end else begin
        position++;
      end

      if (new_round && !started) begin
        page_whole[page] = !rephase;
        page = !page;
      end
      if (new_round) begin
        page_whole[page] = 0;
        for (int p = 0; p < PORTS; p++)
          page_record[page][p] = find_record(p, now);
        if (page_whole[!page])
          egress_on = 1;
        if (swap_pending)
          do_swap();
        last_new_round = now;
      end
      if (rephase) begin
        count(COUNTER_CAL);
        set_irq(IRQ_CAL_ERROR);
      end
      if (running)
        position_time[position] = now;
    endfunction

    function void step_aligner(int p);
      bit fault;
      if (rephase && locked[p])
        drop_lock(p);
      fault = 0;
      if (locked[p]) begin
        if (!in_valid[p] || (in_start[p] && word_index[p] != 0) || (!in_start[p] && word_index[p] == 0)) begin
          drop_lock(p);
          fault = 1;
        end else begin
          if (word_index[p] == 0)
            current_record[p] = new_record(p, now + longint'(lead[p]));
          record_word[p][current_record[p]][word_index[p]] = in_data[p];
          word_index[p]++;
          if (word_index[p] == N) begin
            record_complete[p][current_record[p]] = 1;
            current_record[p] = -1;
            word_index[p] = 0;
          end
        end
      end else if (!fault && running && in_valid[p] && in_start[p]) begin
        if (position != 0 && N - position >= LEAD_MIN && N - position <= LEAD_MAX) begin
          locked[p] = 1;
          lead[p] = N - position;
          current_record[p] = new_record(p, now + longint'(lead[p]));
          record_word[p][current_record[p]][0] = in_data[p];
          word_index[p] = 1;
        end
      end
    endfunction

    function void step_egress();
      int slot;
      int read_page;
      slot = int'(now % 8);
      read_page = int'(!page);
      for (int e = 0; e < STREAMS; e++) begin
        out_valid[e] = pipe_valid[(slot + 1) % 8][e];
        out_start[e] = pipe_start[(slot + 1) % 8][e];
        out_data[e] = pipe_data[(slot + 1) % 8][e];
        out_kind[e] = pipe_kind[(slot + 1) % 8][e];
        out_port[e] = pipe_port[(slot + 1) % 8][e];
        out_word[e] = pipe_word[(slot + 1) % 8][e];
      end
      out_position = pipe_position[(slot + 1) % 8];

      pipe_position[slot] = position;
      for (int s = 0; s < SLICES; s++) begin
        logic [31:0] word;
        logic [1:0] state [2];
        int source_port [2];
        int source_word [2];
        bit request [2];
        word = map_word[s][active][position];
        for (int c = 0; c < 2; c++) begin
          state[c] = grain[s][position][c];
          source_word[c] = int'(word[16 * c +: 8]);
          source_port[c] = int'(word[16 * c + 8 +: 2]);
          request[c] = running && state[c] == GRAIN_NORMAL && source_word[c] < N;
          if (running && state[c] == GRAIN_NORMAL && (!map_known[s][active][position] || map_alt_valid[s][active][position]))
            bench_fail(now, $sformatf("model: slice %0d position %0d calendar %0d is normal behind a map word the bench does not know",
              s, position, c));
        end
        for (int c = 0; c < 2; c++) begin
          int e;
          outcome_e kind;
          logic [127:0] data;
          e = 2 * s + c;
          kind = OUT_NONE;
          data = IDLE_WORD;
          if (!running) begin
            kind = OUT_NONE;
          end else if (state[c] == GRAIN_IDLE || state[c] == GRAIN_IDLE_ALT) begin
            kind = OUT_IDLE;
          end else if (state[c] == GRAIN_AIS) begin
            kind = OUT_AIS;
            data = AIS_WORD;
          end else if ((c == 1 && request[0] && request[1] && source_port[0] == source_port[1] && source_word[0] != source_word[1])
                       || source_word[c] >= N) begin
            kind = OUT_CONFLICT;
            count(COUNTER_CONFLICT + s);
            last_conflict[s] = {1'b1, 23'b0, 8'(position)};
            last_conflict_alt_valid[s] = 0;
            last_conflict_time[s] = now;
            set_irq(IRQ_CONFLICT);
          end else begin
            int r;
            r = page_record[read_page][source_port[c]];
            if (!page_whole[read_page] || r < 0 || !record_good[source_port[c]][r] || !record_complete[source_port[c]][r]) begin
              kind = OUT_BAD;
              data = AIS_WORD;
            end else begin
              kind = OUT_DATA;
              data = record_word[source_port[c]][r][source_word[c]];
            end
          end
          pipe_valid[slot][e] = running && egress_on;
          pipe_start[slot][e] = running && egress_on && position == 0;
          pipe_data[slot][e] = data;
          pipe_kind[slot][e] = kind;
          pipe_port[slot][e] = source_port[c];
          pipe_word[slot][e] = source_word[c];
        end
      end
    endfunction

    // the bench must keep grain writes and swap requests clear of the reads they change

    function void check_guards();
      if (guard_kind == REG_NONE || now > guard_until || !running)
        return;
      if (guard_kind == REG_GRAIN && position == guard_reg.index)
        bench_fail(now, $sformatf("bench: a write to %s met the read of its position", reg_name(guard_reg)));
      if (guard_kind == REG_SWAP && new_round)
        bench_fail(now, "bench: a swap request met a round boundary");
    endfunction

    // register access

    function status_t snapshot();
      status_t s;
      s.cycle = now;
      s.defined = defined;
      s.swap_pending = swap_pending;
      s.active = active;
      s.swap_settling = now <= swap_settle_until;
      s.irq_status = irq_status;
      s.irq_maybe = irq_maybe;
      s.irq_enable = irq_enable;
      s.irq_enable_alt = irq_enable_alt;
      s.irq_enable_alt_valid = irq_enable_alt_valid;
      s.running = running;
      s.page = page;
      s.position = 8'(position);
      for (int c = 0; c < COUNTERS; c++) begin
        s.counter[c] = counter[c];
        s.counter_extra[c] = counter_extra[c];
      end
      for (int p = 0; p < PORTS; p++) begin
        s.locked[p] = locked[p];
        s.lead[p] = 6'(lead[p]);
      end
      for (int i = 0; i < SLICES; i++) begin
        s.last_conflict[i] = last_conflict[i];
        s.last_conflict_alt[i] = last_conflict_alt[i];
        s.last_conflict_alt_valid[i] = last_conflict_alt_valid[i];
      end
      return s;
    endfunction

    function void store_history();
      history[int'(now % longint'(HISTORY))] = snapshot();
    endfunction

    // expected irq, 2 where unsure
    function int irq_expected(status_t s);
      logic [7:0] enabled;
      logic [7:0] unsure;
      enabled = s.irq_status & s.irq_enable;
      unsure = s.irq_maybe;
      if (s.swap_settling)
        unsure[IRQ_SWAP_DONE] = 1'b1;
      if (s.irq_enable_alt_valid)
        return 2;
      if ((s.irq_enable & unsure) != 0 && (enabled & ~unsure) == 0)
        return 2;
      return enabled != 0 ? 1 : 0;
    endfunction

    function bit irq_seen_recently(bit value, int window);
      bit sure;
      sure = 0;
      for (int k = 0; k <= window; k++) begin
        status_t s;
        int expected;
        if (now - longint'(k) < 0)
          break;
        s = history[int'((now - longint'(k)) % longint'(HISTORY))];
        if (!s.defined)
          return 1;
        expected = irq_expected(s);
        if (expected == 2 || expected == int'(value))
          return 1;
      end
      return 0;
    endfunction

    function void capture_read_value();
      access_value_known = 1;
      access_value_alt_valid = 0;
      case (access_reg.kind)
        REG_ID: access_value = ID_VALUE;
        REG_CONFIG: access_value = CONFIG_VALUE;
        REG_MAP: begin
          access_value = map_word[access_reg.slice][!active][access_reg.index];
          access_value_known = map_known[access_reg.slice][!active][access_reg.index];
          access_value_alt_valid = map_alt_valid[access_reg.slice][!active][access_reg.index];
          access_value_alt = map_alt[access_reg.slice][!active][access_reg.index];
        end
        REG_GRAIN:
          access_value = {14'b0, grain[access_reg.slice][access_reg.index][1], 14'b0, grain[access_reg.slice][access_reg.index][0]};
        default: access_value = '0;
      endcase
    endfunction

    function void access_begin(reg_t r, bit write, logic [31:0] data, logic [3:0] strobe);
      access_open = 1;
      access_reg = r;
      access_write = write;
      access_data = data;
      access_strobe = strobe;
      access_accept = now;
      access_waits_swap = r.kind == REG_MAP && swap_pending;
      access_reset_cut = 0;
      access_must_fail = 0;
      access_target = int'(!active);
      guard_kind = REG_NONE;
      guard_until = now + 100000;
      if (!write) begin
        capture_read_value();
        return;
      end
      if (access_response(r, write, strobe) != RESP_OKAY)
        return;
      if (r.kind == REG_GRAIN && running) begin
        guard_kind = REG_GRAIN;
        guard_reg = r;
        if (now - position_time[r.index] <= LAG)
          bench_fail(now, $sformatf("bench: a write to %s came right after the read of its position", reg_name(r)));
      end
      if (r.kind == REG_SWAP && running && strobe[0] && data[0] && !swap_pending) begin
        guard_kind = REG_SWAP;
        guard_reg = r;
        if (now - last_new_round <= LAG)
          bench_fail(now, "bench: a swap request came right after a round boundary");
      end
    endfunction

    function void access_close();
      access_open = 0;
      guard_until = now + (guard_kind == REG_SWAP ? 12 : 2);
    endfunction

    // write effects
    function void apply_write(reg_t r, logic [31:0] data, logic [3:0] strobe, longint accept);
      case (r.kind)
        REG_SWAP:
          if (strobe[0] && data[0] && !swap_pending) begin
            if (running) begin
              swap_pending = 1;
            end else begin
              do_swap();
              swap_settle_until = now + SETTLE;
            end
          end
        REG_IRQ_STATUS:
          if (strobe[0])
            for (int b = 0; b < 8; b++)
              if (IRQ_MASK[b] && data[b]) begin
                irq_status[b] = 1'b0;
                irq_maybe[b] = irq_event_time[b] >= accept - LAG;
              end
        REG_IRQ_ENABLE:
          if (strobe[0]) begin
            irq_enable = data[7:0] & IRQ_MASK;
            irq_enable_alt_valid = 0;
          end
        REG_CAL_ERRORS:
          clear_counter(COUNTER_CAL, accept);
        REG_ALIGN_STATUS:
          clear_counter(COUNTER_LOSS + r.index, accept);
        REG_MAP:
          write_map(r.slice, access_target, r.index, data);
        REG_GRAIN: begin
          grain[r.slice][r.index][0] = data[1:0];
          grain[r.slice][r.index][1] = data[17:16];
        end
        REG_CONFLICTS: begin
          clear_counter(COUNTER_CONFLICT + r.slice, accept);
          if (last_conflict_time[r.slice] >= accept - LAG && last_conflict[r.slice] != 0) begin
            last_conflict_alt[r.slice] = last_conflict[r.slice];
            last_conflict_alt_valid[r.slice] = 1;
          end else begin
            last_conflict_alt_valid[r.slice] = 0;
          end
          last_conflict[r.slice] = '0;
        end
        default: ;
      endcase
    endfunction

    function void write_map(int s, int m, int j, logic [31:0] data);
      map_word[s][m][j] = data & MAP_MASK;
      map_known[s][m][j] = 1;
      map_alt_valid[s][m][j] = 0;
    endfunction

    // a write cut off by axi_rst_n may or may not have reached the core
    function bit uncertain_write(reg_t r, logic [31:0] data, logic [3:0] strobe);
      if (access_response(r, 1, strobe) != RESP_OKAY)
        return 1;
      case (r.kind)
        REG_IRQ_ENABLE: begin
          if (strobe[0]) begin
            irq_enable_alt = data[7:0] & IRQ_MASK;
            irq_enable_alt_valid = irq_enable_alt != irq_enable;
          end
          return 1;
        end
        REG_MAP: begin
          int target;
          // a write held by a pending swap goes to the map that the swap makes standby
          target = access_waits_swap && swap_pending ? int'(active) : access_target;
          map_alt[r.slice][target][r.index] = data & MAP_MASK;
          map_alt_valid[r.slice][target][r.index] = 1;
          return 1;
        end
        REG_ID, REG_CONFIG, REG_CAL_STATUS, REG_LAST_CONFLICT:
          return 1;
        default:
          return 0;
      endcase
    endfunction

    // write response check
    function string write_done(logic [1:0] response);
      logic [1:0] expected;
      string text;
      expected = access_response(access_reg, 1, access_strobe);
      access_close();
      last_write_response = now;
      text = "";
      if (access_reset_cut) begin
        if ((expected == RESP_SLVERR || access_must_fail) && response != RESP_SLVERR)
          text = $sformatf("write to %s cut off by a core reset: expected SLVERR, seen %02b", reg_name(access_reg), response);
        else if (response != RESP_OKAY && response != RESP_SLVERR)
          text = $sformatf("write to %s cut off by a core reset: seen response %02b", reg_name(access_reg), response);
        else if (response == RESP_OKAY && access_reg.kind == REG_MAP)
          write_map(access_reg.slice, access_target, access_reg.index, access_data);
        else if (access_reg.kind == REG_MAP && expected == RESP_OKAY) begin
          // a map write cut off by a core reset may already have reached its word
          map_alt[access_reg.slice][access_target][access_reg.index] = access_data & MAP_MASK;
          map_alt_valid[access_reg.slice][access_target][access_reg.index] = 1;
        end
        return text;
      end
      if (response != expected)
        return $sformatf("write %08h strobe %04b to %s: expected response %02b, seen %02b", access_data, access_strobe,
          reg_name(access_reg), expected, response);
      if (access_reg.kind == REG_MAP && swap_pending)
        text = $sformatf("write to %s answered while a swap is pending", reg_name(access_reg));
      else if (access_waits_swap && now - access_accept > longint'(N) + 64)
        text = $sformatf("write to %s held by a swap for %0d cycles, more than a round", reg_name(access_reg), now - access_accept);
      if (response == RESP_OKAY)
        apply_write(access_reg, access_data, access_strobe, access_accept);
      return text;
    endfunction

    // read response check
    function string read_done(logic [31:0] data, logic [1:0] response, logic [15:0] address);
      logic [1:0] expected;
      longint from;
      bit match;
      string seen_text;
      expected = access_response(access_reg, 0, 4'hF);
      access_close();
      seen_text = $sformatf("seen %08h response %02b", data, response);
      if (expected == RESP_SLVERR) begin
        if (response != RESP_SLVERR || data != 0)
          return $sformatf("read of unmapped %04h: expected SLVERR and 0, %s", address, seen_text);
        return "";
      end
      if (access_reset_cut && response == RESP_SLVERR) begin
        if (data != 0)
          return $sformatf("read of %s cut off by a core reset: SLVERR with data, %s", reg_name(access_reg), seen_text);
        return "";
      end
      if (response != RESP_OKAY)
        return $sformatf("read of %s: expected OKAY, %s", reg_name(access_reg), seen_text);
      if (access_reg.kind == REG_MAP && swap_pending)
        return $sformatf("read of %s answered while a swap is pending", reg_name(access_reg));
      if (access_waits_swap && now - access_accept > longint'(N) + 64)
        return $sformatf("read of %s held by a swap for %0d cycles, more than a round", reg_name(access_reg), now - access_accept);

      case (access_reg.kind)
        REG_ID, REG_CONFIG, REG_GRAIN: begin
          if (data != access_value)
            return $sformatf("read of %s: expected %08h, %s", reg_name(access_reg), access_value, seen_text);
          return "";
        end
        REG_MAP: begin
          if ((data & ~MAP_MASK) != 0)
            return $sformatf("read of %s: reserved bits set, %s", reg_name(access_reg), seen_text);
          if (!access_value_known)
            return "";
          if (data == access_value)
            return "";
          if (access_value_alt_valid && data == access_value_alt)
            return "";
          return $sformatf("read of %s: expected %08h%s, %s", reg_name(access_reg), access_value,
            access_value_alt_valid ? $sformatf(" or %08h", access_value_alt) : "", seen_text);
        end
        default: ;
      endcase

      from = access_accept - LAG;
      if (from < last_write_response)
        from = last_write_response;
      if (from < reset_release && access_accept >= reset_release)
        from = reset_release;
      if (from < now - longint'(HISTORY) + 1)
        from = now - longint'(HISTORY) + 1;
      match = 0;
      for (longint t = from; t <= now; t++)
        if (status_match(history[int'(t % longint'(HISTORY))], access_reg, data))
          match = 1;
      if (!match)
        return $sformatf("read of %s: expected %s (between cycles %0d and %0d), %s", reg_name(access_reg),
          status_text(history[int'(now % longint'(HISTORY))], access_reg), from, now, seen_text);
      return "";
    endfunction

    // learning from reads
    function void learn_read(logic [31:0] data);
      if (access_reg.kind == REG_MAP) begin
        int s;
        int j;
        s = access_reg.slice;
        j = access_reg.index;
        map_word[s][!active][j] = data & MAP_MASK;
        map_known[s][!active][j] = 1;
        map_alt_valid[s][!active][j] = 0;
      end
      if (access_reg.kind == REG_IRQ_ENABLE && irq_enable_alt_valid) begin
        irq_enable = data[7:0];
        irq_enable_alt_valid = 0;
      end
    endfunction

    function void access_abandon();
      access_close();
    endfunction

  endclass

endpackage
