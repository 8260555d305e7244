module tsi_slice #(
  parameter int CAL_POSITIONS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [7:0]   cal_position,
  input  logic         cal_page,
  input  logic         cal_run,
  input  logic         cal_swap,
  input  logic [511:0] wbus_data,
  input  logic [3:0]   wbus_health,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_done,
  output logic [127:0] egr0_data,
  output logic         egr0_valid,
  output logic         egr0_start,
  output logic [127:0] egr1_data,
  output logic         egr1_valid,
  output logic         egr1_start,
  output logic         stat_conflict
);

  logic                   reset_n;
  logic [7:0]             position_1;
  logic [7:0]             position_2;
  logic [7:0]             position_3;
  logic [7:0]             position_4;
  logic                   page_3;
  logic                   page_4;
  logic                   run_1;
  logic                   run_3;
  logic                   run_4;
  logic                   swap_1;
  logic                   config_request_1;
  logic                   config_write_1;
  logic [9:0]             config_address_1;
  logic [31:0]            config_data_1;
  logic [511:0]           write_word_3;
  logic [3:0]             write_health_3;
  logic                   map_enable;
  logic                   grain_write;
  logic                   conflict_clear;
  logic [31:0]            map_read_data;
  logic [3:0]             grain_read_data;
  logic [1:0][7:0]        word_3;
  logic [1:0][1:0]        port_3;
  logic [1:0][1:0]        grain_3;
  logic [3:0][1:0]        grant;
  logic [1:0][1:0]        port_4;
  logic [1:0]             data_4;
  logic [1:0]             ais_4;
  logic [1:0]             conflict_4;
  logic [1:0]             good_5;
  logic                   complete_5;
  logic [3:0][1:0][127:0] read_share;
  logic [15:0]            conflict_count;
  logic [7:0]             conflict_position;
  logic                   conflict_seen;
  logic [1:0][127:0]      egress_data;
  logic                   egress_valid;
  logic                   egress_start;

  // chains are stitched by the scan insertion step
  assign scan_out = 8'd0;

  // west registers
  tsi_slice_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .cal_position(cal_position),
    .cal_page(cal_page),
    .cal_run(cal_run),
    .cal_swap(cal_swap),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .wbus_data(wbus_data),
    .wbus_health(wbus_health),
    .reset_n(reset_n),
    .position_1(position_1),
    .position_2(position_2),
    .position_3(position_3),
    .page_3(page_3),
    .run_1(run_1),
    .run_3(run_3),
    .swap_1(swap_1),
    .config_request_1(config_request_1),
    .config_write_1(config_write_1),
    .config_address_1(config_address_1),
    .config_data_1(config_data_1),
    .write_word_3(write_word_3),
    .write_health_3(write_health_3)
  );

  // configuration
  tsi_slice_config u_config (
    .clk(clk),
    .reset_n(reset_n),
    .config_request_1(config_request_1),
    .config_write_1(config_write_1),
    .config_address_1(config_address_1),
    .map_read_data(map_read_data),
    .grain_read_data(grain_read_data),
    .conflict_count(conflict_count),
    .conflict_position(conflict_position),
    .conflict_seen(conflict_seen),
    .map_enable(map_enable),
    .grain_write(grain_write),
    .conflict_clear(conflict_clear),
    .cfg_rdata(cfg_rdata),
    .cfg_done(cfg_done)
  );

  // maps
  tsi_slice_map u_map (
    .clk(clk),
    .reset_n(reset_n),
    .position_1(position_1),
    .run_1(run_1),
    .swap_1(swap_1),
    .config_enable(map_enable),
    .config_write(config_write_1),
    .config_address(config_address_1[7:0]),
    .config_data(config_data_1),
    .config_read_data(map_read_data),
    .word_3(word_3),
    .port_3(port_3)
  );

  // grain state
  tsi_slice_grain #(
    .CAL_POSITIONS(CAL_POSITIONS)
  ) u_grain (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .position_2(position_2),
    .config_write(grain_write),
    .config_address(config_address_1[7:0]),
    .config_data({config_data_1[17:16], config_data_1[1:0]}),
    .grain_3(grain_3),
    .config_read_data(grain_read_data)
  );

  // requests and bank select
  tsi_slice_request #(
    .CAL_POSITIONS(CAL_POSITIONS)
  ) u_request (
    .clk(clk),
    .position_3(position_3),
    .page_3(page_3),
    .run_3(run_3),
    .grain_3(grain_3),
    .word_3(word_3),
    .port_3(port_3),
    .grant(grant),
    .position_4(position_4),
    .page_4(page_4),
    .run_4(run_4),
    .port_4(port_4),
    .data_4(data_4),
    .ais_4(ais_4),
    .conflict_4(conflict_4)
  );

  // port banks
  tsi_slice_port_bank u_bank0 (
    .clk(clk),
    .position_3(position_3),
    .page_3(page_3),
    .run_3(run_3),
    .word_3(word_3),
    .grant(grant[0]),
    .write_word_3(write_word_3[127:0]),
    .read_share(read_share[0])
  );

  tsi_slice_port_bank u_bank1 (
    .clk(clk),
    .position_3(position_3),
    .page_3(page_3),
    .run_3(run_3),
    .word_3(word_3),
    .grant(grant[1]),
    .write_word_3(write_word_3[255:128]),
    .read_share(read_share[1])
  );

  tsi_slice_port_bank u_bank2 (
    .clk(clk),
    .position_3(position_3),
    .page_3(page_3),
    .run_3(run_3),
    .word_3(word_3),
    .grant(grant[2]),
    .write_word_3(write_word_3[383:256]),
    .read_share(read_share[2])
  );

  tsi_slice_port_bank u_bank3 (
    .clk(clk),
    .position_3(position_3),
    .page_3(page_3),
    .run_3(run_3),
    .word_3(word_3),
    .grant(grant[3]),
    .write_word_3(write_word_3[511:384]),
    .read_share(read_share[3])
  );

  // page health
  tsi_slice_health #(
    .CAL_POSITIONS(CAL_POSITIONS)
  ) u_health (
    .clk(clk),
    .reset_n(reset_n),
    .write_health_3(write_health_3),
    .position_4(position_4),
    .page_4(page_4),
    .run_4(run_4),
    .port_4(port_4),
    .good_5(good_5),
    .complete_5(complete_5)
  );

  // conflict counters
  tsi_slice_conflict u_conflict (
    .clk(clk),
    .reset_n(reset_n),
    .conflict_4(conflict_4),
    .position_4(position_4),
    .clear(conflict_clear),
    .count(conflict_count),
    .last_position(conflict_position),
    .seen(conflict_seen),
    .stat_conflict(stat_conflict)
  );

  // read side and egress
  tsi_slice_read u_read (
    .clk(clk),
    .reset_n(reset_n),
    .read_share(read_share),
    .position_4(position_4),
    .data_4(data_4),
    .ais_4(ais_4),
    .good_5(good_5),
    .complete_5(complete_5),
    .egress_data(egress_data),
    .egress_valid(egress_valid),
    .egress_start(egress_start)
  );

  assign egr0_data = egress_data[0];
  assign egr0_valid = egress_valid;
  assign egr0_start = egress_start;
  assign egr1_data = egress_data[1];
  assign egr1_valid = egress_valid;
  assign egr1_start = egress_start;

endmodule
