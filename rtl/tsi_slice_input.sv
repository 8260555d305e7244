module tsi_slice_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   cal_position,
  input  logic         cal_page,
  input  logic         cal_run,
  input  logic         cal_swap,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic [511:0] wbus_data,
  input  logic [3:0]   wbus_health,
  output logic         reset_n,
  output logic [7:0]   position_1,
  output logic [7:0]   position_2,
  output logic [7:0]   position_3,
  output logic         page_3,
  output logic         run_1,
  output logic         run_3,
  output logic         swap_1,
  output logic         config_request_1,
  output logic         config_write_1,
  output logic [9:0]   config_address_1,
  output logic [31:0]  config_data_1,
  output logic [511:0] write_word_3,
  output logic [3:0]   write_health_3
);

  logic       page_1;
  logic       page_2;
  logic       run_2;
  logic [9:0] entry_low;
  logic [9:0] entry_high;

  // slice reset
  always_ff @(posedge clk)
    reset_n <= rst_n;

  // calendar
  always_ff @(posedge clk) begin
    if (!reset_n)
      run_1 <= 1'b0;
    else
      run_1 <= cal_run;
  end

  always_ff @(posedge clk) begin
    position_1 <= cal_position;
    page_1 <= cal_page;
    swap_1 <= cal_swap;
    position_2 <= position_1;
    page_2 <= page_1;
    run_2 <= run_1;
    position_3 <= position_2;
    page_3 <= page_2;
    run_3 <= run_2;
  end

  // configuration bus
  always_ff @(posedge clk) begin
    if (!reset_n)
      config_request_1 <= 1'b0;
    else
      config_request_1 <= cfg_req;
  end

  always_ff @(posedge clk) begin
    config_write_1 <= cfg_write;
    config_address_1 <= cfg_addr;
    entry_low <= cfg_wdata[9:0];
    entry_high <= cfg_wdata[25:16];
  end

  // only the map entry fields are kept, so reserved bits reach the map as 0
  assign config_data_1 = {6'b0, entry_high, 6'b0, entry_low};

  // write bus
  always_ff @(posedge clk) begin
    write_word_3 <= wbus_data;
    write_health_3 <= wbus_health;
  end

endmodule
