module tsi_top #(
  parameter int CAL_POSITIONS = 256
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic [127:0] ing0_data,
  input  logic         ing0_valid,
  input  logic         ing0_start,
  input  logic [127:0] ing1_data,
  input  logic         ing1_valid,
  input  logic         ing1_start,
  input  logic [127:0] ing2_data,
  input  logic         ing2_valid,
  input  logic         ing2_start,
  input  logic [127:0] ing3_data,
  input  logic         ing3_valid,
  input  logic         ing3_start,
  input  logic         round_start,
  output logic [127:0] egr0_data,
  output logic         egr0_valid,
  output logic         egr0_start,
  output logic [127:0] egr1_data,
  output logic         egr1_valid,
  output logic         egr1_start,
  output logic [127:0] egr2_data,
  output logic         egr2_valid,
  output logic         egr2_start,
  output logic [127:0] egr3_data,
  output logic         egr3_valid,
  output logic         egr3_start,
  output logic [127:0] egr4_data,
  output logic         egr4_valid,
  output logic         egr4_start,
  output logic [127:0] egr5_data,
  output logic         egr5_valid,
  output logic         egr5_start,
  output logic [127:0] egr6_data,
  output logic         egr6_valid,
  output logic         egr6_start,
  output logic [127:0] egr7_data,
  output logic         egr7_valid,
  output logic         egr7_start,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic         stage_a_n;
  logic         stage_b_n;
  logic         core_reset_n;
  logic [7:0]   cal_position;
  logic         cal_page;
  logic         cal_run;
  logic         cal_swap;
  logic         cal_last;
  logic         lead_window;
  logic         rephase;
  logic [5:0]   read_pointer;
  logic [5:0]   next_base;
  logic         swap_request;
  logic         swap_pending;
  logic         swap_finish;
  logic [511:0] wbus_data;
  logic [3:0]   wbus_health;
  logic [3:0]   align_locked;
  logic [23:0]  align_lead;
  logic [3:0]   lock_lost;
  logic         front_reset_n;
  logic         request;
  logic         request_write;
  logic [13:0]  request_address;
  logic [31:0]  request_wdata;
  logic [3:0]   request_wstrb;
  logic         acknowledge;
  logic [31:0]  response_rdata;
  logic         response_error;
  logic         core_idle;
  logic         interrupt;
  logic [3:0]   cfg_req;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [127:0] cfg_rdata;
  logic [3:0]   cfg_done;
  logic [3:0]   slice_req;
  logic [3:0]   slice_write;
  logic [39:0]  slice_addr;
  logic [127:0] slice_wdata;
  logic [127:0] slice_rdata;
  logic [3:0]   slice_done;
  logic [3:0]   stat_conflict;
  logic [7:0]   slice0_scan_out;
  logic [7:0]   slice1_scan_out;
  logic [7:0]   slice2_scan_out;

  // core reset pipeline
  tsi_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .stage_a_n(stage_a_n),
    .stage_b_n(stage_b_n),
    .stage_c_n(core_reset_n)
  );

  // calendar
  tsi_calendar #(
    .CAL_POSITIONS(CAL_POSITIONS)
  ) u_calendar (
    .clk(clk),
    .reset_n(core_reset_n),
    .round_start(round_start),
    .swap_request(swap_request),
    .position(cal_position),
    .page(cal_page),
    .running(cal_run),
    .swap(cal_swap),
    .last_position(cal_last),
    .lead_window(lead_window),
    .rephase(rephase),
    .read_pointer(read_pointer),
    .next_base(next_base),
    .swap_pending(swap_pending),
    .swap_finish(swap_finish)
  );

  // aligners and write bus
  tsi_aligner #(
    .CAL_POSITIONS(CAL_POSITIONS)
  ) u_align0 (
    .clk(clk),
    .reset_n(core_reset_n),
    .ingress_data(ing0_data),
    .ingress_valid(ing0_valid),
    .ingress_start(ing0_start),
    .cal_position(cal_position[5:0]),
    .cal_page(cal_page),
    .cal_run(cal_run),
    .cal_last(cal_last),
    .lead_window(lead_window),
    .rephase(rephase),
    .read_pointer(read_pointer),
    .next_base(next_base),
    .wbus_data(wbus_data[127:0]),
    .wbus_health(wbus_health[0]),
    .locked(align_locked[0]),
    .lead(align_lead[5:0]),
    .lock_lost(lock_lost[0])
  );

  tsi_aligner #(
    .CAL_POSITIONS(CAL_POSITIONS)
  ) u_align1 (
    .clk(clk),
    .reset_n(core_reset_n),
    .ingress_data(ing1_data),
    .ingress_valid(ing1_valid),
    .ingress_start(ing1_start),
    .cal_position(cal_position[5:0]),
    .cal_page(cal_page),
    .cal_run(cal_run),
    .cal_last(cal_last),
    .lead_window(lead_window),
    .rephase(rephase),
    .read_pointer(read_pointer),
    .next_base(next_base),
    .wbus_data(wbus_data[255:128]),
    .wbus_health(wbus_health[1]),
    .locked(align_locked[1]),
    .lead(align_lead[11:6]),
    .lock_lost(lock_lost[1])
  );

  tsi_aligner #(
    .CAL_POSITIONS(CAL_POSITIONS)
  ) u_align2 (
    .clk(clk),
    .reset_n(core_reset_n),
    .ingress_data(ing2_data),
    .ingress_valid(ing2_valid),
    .ingress_start(ing2_start),
    .cal_position(cal_position[5:0]),
    .cal_page(cal_page),
    .cal_run(cal_run),
    .cal_last(cal_last),
    .lead_window(lead_window),
    .rephase(rephase),
    .read_pointer(read_pointer),
    .next_base(next_base),
    .wbus_data(wbus_data[383:256]),
    .wbus_health(wbus_health[2]),
    .locked(align_locked[2]),
    .lead(align_lead[17:12]),
    .lock_lost(lock_lost[2])
  );

  tsi_aligner #(
    .CAL_POSITIONS(CAL_POSITIONS)
  ) u_align3 (
    .clk(clk),
    .reset_n(core_reset_n),
    .ingress_data(ing3_data),
    .ingress_valid(ing3_valid),
    .ingress_start(ing3_start),
    .cal_position(cal_position[5:0]),
    .cal_page(cal_page),
    .cal_run(cal_run),
    .cal_last(cal_last),
    .lead_window(lead_window),
    .rephase(rephase),
    .read_pointer(read_pointer),
    .next_base(next_base),
    .wbus_data(wbus_data[511:384]),
    .wbus_health(wbus_health[3]),
    .locked(align_locked[3]),
    .lead(align_lead[23:18]),
    .lock_lost(lock_lost[3])
  );

  // AXI4-Lite front end
  tsi_axi_slave u_axi (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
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
    .core_stage_a_n(stage_a_n),
    .core_stage_c_n(core_reset_n),
    .core_idle(core_idle),
    .interrupt(interrupt),
    .front_reset_n(front_reset_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  // register file and configuration bus
  tsi_registers #(
    .CAL_POSITIONS(CAL_POSITIONS)
  ) u_registers (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .front_reset_n(front_reset_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .request_wstrb(request_wstrb),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .core_idle(core_idle),
    .interrupt(interrupt),
    .cal_position(cal_position),
    .cal_page(cal_page),
    .cal_run(cal_run),
    .rephase(rephase),
    .swap_pending(swap_pending),
    .swap_finish(swap_finish),
    .swap_request(swap_request),
    .align_locked(align_locked),
    .align_lead(align_lead),
    .lock_lost(lock_lost),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_done(cfg_done),
    .stat_conflict(stat_conflict)
  );

  // configuration stages, each placed at the west pins of its slice
  tsi_config_stage u_config_stage0 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[31:0]),
    .cfg_done(cfg_done[0]),
    .slice_req(slice_req[0]),
    .slice_write(slice_write[0]),
    .slice_addr(slice_addr[9:0]),
    .slice_wdata(slice_wdata[31:0]),
    .slice_rdata(slice_rdata[31:0]),
    .slice_done(slice_done[0])
  );

  tsi_config_stage u_config_stage1 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[63:32]),
    .cfg_done(cfg_done[1]),
    .slice_req(slice_req[1]),
    .slice_write(slice_write[1]),
    .slice_addr(slice_addr[19:10]),
    .slice_wdata(slice_wdata[63:32]),
    .slice_rdata(slice_rdata[63:32]),
    .slice_done(slice_done[1])
  );

  tsi_config_stage u_config_stage2 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[95:64]),
    .cfg_done(cfg_done[2]),
    .slice_req(slice_req[2]),
    .slice_write(slice_write[2]),
    .slice_addr(slice_addr[29:20]),
    .slice_wdata(slice_wdata[95:64]),
    .slice_rdata(slice_rdata[95:64]),
    .slice_done(slice_done[2])
  );

  tsi_config_stage u_config_stage3 (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[127:96]),
    .cfg_done(cfg_done[3]),
    .slice_req(slice_req[3]),
    .slice_write(slice_write[3]),
    .slice_addr(slice_addr[39:30]),
    .slice_wdata(slice_wdata[127:96]),
    .slice_rdata(slice_rdata[127:96]),
    .slice_done(slice_done[3])
  );

  // slices, with scan chains 0 to 7 threaded through them in order
  tsi_slice #(
    .CAL_POSITIONS(CAL_POSITIONS)
  ) u_slice0 (
    .clk(clk),
    .rst_n(stage_b_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(slice0_scan_out),
    .cal_position(cal_position),
    .cal_page(cal_page),
    .cal_run(cal_run),
    .cal_swap(cal_swap),
    .wbus_data(wbus_data),
    .wbus_health(wbus_health),
    .cfg_req(slice_req[0]),
    .cfg_write(slice_write[0]),
    .cfg_addr(slice_addr[9:0]),
    .cfg_wdata(slice_wdata[31:0]),
    .cfg_rdata(slice_rdata[31:0]),
    .cfg_done(slice_done[0]),
    .egr0_data(egr0_data),
    .egr0_valid(egr0_valid),
    .egr0_start(egr0_start),
    .egr1_data(egr1_data),
    .egr1_valid(egr1_valid),
    .egr1_start(egr1_start),
    .stat_conflict(stat_conflict[0])
  );

  tsi_slice #(
    .CAL_POSITIONS(CAL_POSITIONS)
  ) u_slice1 (
    .clk(clk),
    .rst_n(stage_b_n),
    .scan_en(scan_en),
    .scan_in(slice0_scan_out),
    .scan_out(slice1_scan_out),
    .cal_position(cal_position),
    .cal_page(cal_page),
    .cal_run(cal_run),
    .cal_swap(cal_swap),
    .wbus_data(wbus_data),
    .wbus_health(wbus_health),
    .cfg_req(slice_req[1]),
    .cfg_write(slice_write[1]),
    .cfg_addr(slice_addr[19:10]),
    .cfg_wdata(slice_wdata[63:32]),
    .cfg_rdata(slice_rdata[63:32]),
    .cfg_done(slice_done[1]),
    .egr0_data(egr2_data),
    .egr0_valid(egr2_valid),
    .egr0_start(egr2_start),
    .egr1_data(egr3_data),
    .egr1_valid(egr3_valid),
    .egr1_start(egr3_start),
    .stat_conflict(stat_conflict[1])
  );

  tsi_slice #(
    .CAL_POSITIONS(CAL_POSITIONS)
  ) u_slice2 (
    .clk(clk),
    .rst_n(stage_b_n),
    .scan_en(scan_en),
    .scan_in(slice1_scan_out),
    .scan_out(slice2_scan_out),
    .cal_position(cal_position),
    .cal_page(cal_page),
    .cal_run(cal_run),
    .cal_swap(cal_swap),
    .wbus_data(wbus_data),
    .wbus_health(wbus_health),
    .cfg_req(slice_req[2]),
    .cfg_write(slice_write[2]),
    .cfg_addr(slice_addr[29:20]),
    .cfg_wdata(slice_wdata[95:64]),
    .cfg_rdata(slice_rdata[95:64]),
    .cfg_done(slice_done[2]),
    .egr0_data(egr4_data),
    .egr0_valid(egr4_valid),
    .egr0_start(egr4_start),
    .egr1_data(egr5_data),
    .egr1_valid(egr5_valid),
    .egr1_start(egr5_start),
    .stat_conflict(stat_conflict[2])
  );

  tsi_slice #(
    .CAL_POSITIONS(CAL_POSITIONS)
  ) u_slice3 (
    .clk(clk),
    .rst_n(stage_b_n),
    .scan_en(scan_en),
    .scan_in(slice2_scan_out),
    .scan_out(scan_out[7:0]),
    .cal_position(cal_position),
    .cal_page(cal_page),
    .cal_run(cal_run),
    .cal_swap(cal_swap),
    .wbus_data(wbus_data),
    .wbus_health(wbus_health),
    .cfg_req(slice_req[3]),
    .cfg_write(slice_write[3]),
    .cfg_addr(slice_addr[39:30]),
    .cfg_wdata(slice_wdata[127:96]),
    .cfg_rdata(slice_rdata[127:96]),
    .cfg_done(slice_done[3]),
    .egr0_data(egr6_data),
    .egr0_valid(egr6_valid),
    .egr0_start(egr6_start),
    .egr1_data(egr7_data),
    .egr1_valid(egr7_valid),
    .egr1_start(egr7_start),
    .stat_conflict(stat_conflict[3])
  );

  // chain 8 is stitched through the axi_clk registers by scan insertion
  assign scan_out[8] = 1'b0;

endmodule
