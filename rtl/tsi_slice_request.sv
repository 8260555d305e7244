module tsi_slice_request #(
  parameter int CAL_POSITIONS = 256
) (
  input  logic            clk,
  input  logic [7:0]      position_3,
  input  logic            page_3,
  input  logic            run_3,
  input  logic [1:0][1:0] grain_3,
  input  logic [1:0][7:0] word_3,
  input  logic [1:0][1:0] port_3,
  output logic [3:0][1:0] grant,
  output logic [7:0]      position_4,
  output logic            page_4,
  output logic            run_4,
  output logic [1:0][1:0] port_4,
  output logic [1:0]      data_4,
  output logic [1:0]      ais_4,
  output logic [1:0]      conflict_4
);

  logic [1:0] normal;
  logic [1:0] in_range;
  logic [1:0] request;
  logic [1:0] out_of_range;
  logic       conflict;

  // requests
  // idle and AIS grains claim no bank, whatever their map entry holds
  for (genvar c = 0; c < 2; c++) begin : g_calendar
    assign normal[c] = run_3 & (grain_3[c] == 2'b01);
    assign in_range[c] = {1'b0, word_3[c]} < 9'(CAL_POSITIONS);
    assign request[c] = normal[c] & in_range[c];
    assign out_of_range[c] = normal[c] & ~in_range[c];
  end

  // conflict check, calendar 0 first
  assign conflict = request[0] & request[1] & (port_3[0] == port_3[1]) & (word_3[0] != word_3[1]);

  // bank select
  for (genvar p = 0; p < 4; p++) begin : g_bank
    assign grant[p][0] = request[0] & (port_3[0] == 2'(p));
    assign grant[p][1] = request[1] & (port_3[1] == 2'(p)) & ~conflict;
  end

  // outcome
  always_ff @(posedge clk) begin
    position_4 <= position_3;
    page_4 <= page_3;
    run_4 <= run_3;
    port_4 <= port_3;
    data_4[0] <= request[0];
    data_4[1] <= request[1] & ~conflict;
    ais_4[0] <= grain_3[0] == 2'b10;
    ais_4[1] <= grain_3[1] == 2'b10;
    conflict_4[0] <= out_of_range[0];
    conflict_4[1] <= out_of_range[1] | conflict;
  end

endmodule
