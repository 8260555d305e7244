module tsi_registers #(
  parameter int CAL_POSITIONS = 256
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         front_reset_n,
  input  logic         request,
  input  logic         request_write,
  input  logic [13:0]  request_address,
  input  logic [31:0]  request_wdata,
  input  logic [3:0]   request_wstrb,
  output logic         acknowledge,
  output logic [31:0]  response_rdata,
  output logic         response_error,
  output logic         core_idle,
  output logic         interrupt,
  input  logic [7:0]   cal_position,
  input  logic         cal_page,
  input  logic         cal_run,
  input  logic         rephase,
  input  logic         swap_pending,
  input  logic         swap_finish,
  output logic         swap_request,
  input  logic [3:0]   align_locked,
  input  logic [23:0]  align_lead,
  input  logic [3:0]   lock_lost,
  output logic [3:0]   cfg_req,
  output logic         cfg_write,
  output logic [9:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [127:0] cfg_rdata,
  input  logic [3:0]   cfg_done,
  input  logic [3:0]   stat_conflict
);

  localparam logic [31:0] ID_VALUE = 32'h5453_4901;
  localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'd4, 4'd4, 3'd0, 9'(CAL_POSITIONS)};

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    HOLD,
    SLICE,
    RESPOND
  } state_t;

  state_t       state;
  state_t       finish_state;
  logic         front_alive;
  logic         abandoned;
  logic         start;
  logic         finish;
  logic         capture_clk;
  logic         response_clk;
  logic         access_write;
  logic [13:0]  access_address;
  logic [31:0]  access_wdata;
  logic [3:0]   access_wstrb;
  logic         local_region;
  logic         slice_region;
  logic [11:0]  local_word;
  logic [9:0]   window_word;
  logic         position_beyond;
  logic         full_word;
  logic         table_access;
  logic         last_conflict_word;
  logic         hit_id;
  logic         hit_config;
  logic         hit_swap;
  logic         hit_irq_status;
  logic         hit_irq_enable;
  logic         hit_cal_status;
  logic         hit_cal_errors;
  logic [3:0]   hit_align;
  logic         hit_slice;
  logic         hit_map;
  logic         hit_read_only;
  logic         miss;
  logic [1:0]   slice_index;
  logic [3:0]   slice_select;
  logic         slice_done;
  logic [31:0]  slice_rdata;
  logic [31:0]  local_rdata;
  logic         write_strobe;
  logic [7:0]   irq_status;
  logic [7:0]   irq_enable;
  logic [7:0]   irq_events;
  logic         swap_active;
  logic [15:0]  cal_errors;
  logic [3:0][15:0] losses;  // packed, so that synthesis keeps one register name a bit

  // the AXI reset seen on clk
  always_ff @(posedge clk)
    front_alive <= front_reset_n;

  // access sequence
  assign start = (state == IDLE) & request & front_alive;
  assign slice_done = |cfg_done;
  assign finish = ((state == EXECUTE) & ~hit_slice) | ((state == SLICE) & slice_done);

  // an access cut off by the AXI reset runs to its end and raises no acknowledge
  always_comb begin
    if (front_alive & ~abandoned)
      finish_state = RESPOND;
    else
      finish_state = IDLE;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      abandoned <= 1'b0;
      cfg_req <= 4'd0;
    end else begin
      cfg_req <= 4'd0;
      if (start)
        abandoned <= 1'b0;
      else if (!front_alive)
        abandoned <= 1'b1;
      case (state)
        IDLE: begin
          if (start)
            state <= DECODE;
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE, HOLD: begin
          if (!hit_slice) begin
            state <= finish_state;
          end else if (!(hit_map & swap_pending)) begin
            cfg_req <= slice_select;
            state <= SLICE;
          end else begin
            state <= HOLD;
          end
        end
        SLICE: begin
          if (slice_done)
            state <= finish_state;
        end
        default: begin
          if (!request || !front_alive)
            state <= IDLE;
        end
      endcase
    end
  end

  assign acknowledge = state == RESPOND;
  assign core_idle = state == IDLE;

  tsi_clock_gate u_capture_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_wdata <= request_wdata;
    access_wstrb <= request_wstrb;
  end

  // address decode
  assign local_region = access_address[13:12] == 2'b00;
  assign slice_region = access_address[13:12] == 2'b01;
  assign local_word = access_address[11:0];
  assign window_word = access_address[9:0];
  assign slice_index = access_address[11:10];
  assign full_word = ~access_write | (access_wstrb == 4'hF);

  if (CAL_POSITIONS < 256) begin : g_short_round
    assign position_beyond = window_word[7:0] >= 8'(CAL_POSITIONS);
  end else begin : g_full_round
    assign position_beyond = 1'b0;
  end

  assign table_access = ~window_word[9] & full_word & ~position_beyond;
  assign last_conflict_word = window_word == 10'h201;

  always_ff @(posedge clk) begin
    hit_id <= local_region & (local_word == 12'h000);
    hit_config <= local_region & (local_word == 12'h001);
    hit_swap <= local_region & (local_word == 12'h002);
    hit_irq_status <= local_region & (local_word == 12'h003);
    hit_irq_enable <= local_region & (local_word == 12'h004);
    hit_cal_status <= local_region & (local_word == 12'h005);
    hit_cal_errors <= local_region & (local_word == 12'h006);
    for (int p = 0; p < 4; p++)
      hit_align[p] <= local_region & (local_word == 12'(8 + p));
    hit_slice <= slice_region & (table_access | (window_word == 10'h200) | (last_conflict_word & ~access_write));
    hit_map <= window_word[9:8] == 2'b00;
    hit_read_only <= slice_region & last_conflict_word & access_write;
    slice_select <= 4'b0001 << slice_index;
  end

  // a write to LAST_CONFLICT is answered here, since the field is read-only
  assign miss = ~(hit_id | hit_config | hit_swap | hit_irq_status | hit_irq_enable | hit_cal_status | hit_cal_errors | (|hit_align) | hit_slice | hit_read_only);

  // configuration bus
  assign cfg_write = access_write;
  assign cfg_addr = window_word;
  assign cfg_wdata = access_wdata;

  // only the selected slice is ever asked, so only its stage answers
  always_comb begin
    slice_rdata = 32'd0;
    for (int s = 0; s < 4; s++)
      slice_rdata |= cfg_rdata[32*s +: 32];
  end

  // local read
  always_comb begin
    local_rdata = 32'd0;
    if (hit_id)
      local_rdata |= ID_VALUE;
    if (hit_config)
      local_rdata |= CONFIG_VALUE;
    if (hit_swap)
      local_rdata |= {23'd0, swap_active, 7'd0, swap_pending};
    if (hit_irq_status)
      local_rdata |= {24'd0, irq_status};
    if (hit_irq_enable)
      local_rdata |= {24'd0, irq_enable};
    if (hit_cal_status)
      local_rdata |= {8'd0, cal_position, 14'd0, cal_page, cal_run};
    if (hit_cal_errors)
      local_rdata |= {16'd0, cal_errors};
    for (int p = 0; p < 4; p++) begin
      if (hit_align[p])
        local_rdata |= {losses[p], 2'd0, align_lead[6*p +: 6], 7'd0, align_locked[p]};
    end
  end

  // response
  tsi_clock_gate u_response_gate (
    .clk(clk),
    .enable(finish),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= (state == SLICE) ? slice_rdata : local_rdata;
    response_error <= (state == EXECUTE) & miss;
  end

  // register writes
  assign write_strobe = (state == EXECUTE) & access_write;
  assign swap_request = write_strobe & hit_swap & access_wstrb[0] & access_wdata[0] & ~swap_pending;

  always_ff @(posedge clk) begin
    if (!reset_n)
      swap_active <= 1'b0;
    else if (swap_finish)
      swap_active <= ~swap_active;
  end

  // interrupts
  assign irq_events = {lock_lost, 1'b0, rephase, |stat_conflict, swap_finish};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= 8'd0;
      irq_enable <= 8'd0;
    end else begin
      if (write_strobe & hit_irq_status & access_wstrb[0])
        irq_status <= (irq_status & ~access_wdata[7:0]) | irq_events;
      else
        irq_status <= irq_status | irq_events;
      if (write_strobe & hit_irq_enable & access_wstrb[0])
        irq_enable <= access_wdata[7:0] & 8'hF7;
    end
  end

  assign interrupt = |(irq_status & irq_enable);

  // counters
  // a clearing write keeps the event of its own cycle
  always_ff @(posedge clk) begin
    if (!reset_n)
      cal_errors <= 16'd0;
    else if (write_strobe & hit_cal_errors)
      cal_errors <= {15'd0, rephase};
    else if (rephase & ~&cal_errors)
      cal_errors <= cal_errors + 16'd1;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!reset_n)
        losses[p] <= 16'd0;
      else if (write_strobe & hit_align[p])
        losses[p] <= {15'd0, lock_lost[p]};
      else if (lock_lost[p] & ~&losses[p])
        losses[p] <= losses[p] + 16'd1;
    end
  end

endmodule
