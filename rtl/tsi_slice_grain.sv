module tsi_slice_grain #(
  parameter int CAL_POSITIONS = 256
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic [7:0]      position_2,
  input  logic            config_write,
  input  logic [7:0]      config_address,
  input  logic [3:0]      config_data,
  output logic [1:0][1:0] grain_3,
  output logic [3:0]      config_read_data
);

  logic [3:0] state [CAL_POSITIONS];
  logic [3:0] next_state;

  // reset writes idle through every gate at once
  assign next_state = reset_n ? config_data : 4'b0000;

  // each position has its own gate, which spares a hold mux on every flop
  for (genvar j = 0; j < CAL_POSITIONS; j++) begin : g_position
    logic       enable;
    logic       gated_clk;
    logic [3:0] stored;

    assign enable = ~reset_n | (config_write & (config_address == 8'(j)));

    tsi_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk)
      stored <= next_state;

    assign state[j] = stored;
  end

  // read for the calendar
  always_ff @(posedge clk) begin
    grain_3[0] <= state[position_2][1:0];
    grain_3[1] <= state[position_2][3:2];
  end

  // read for the configuration bus
  always_ff @(posedge clk)
    config_read_data <= state[config_address];

endmodule
