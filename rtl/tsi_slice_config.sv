module tsi_slice_config (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        config_request_1,
  input  logic        config_write_1,
  input  logic [9:0]  config_address_1,
  input  logic [31:0] map_read_data,
  input  logic [3:0]  grain_read_data,
  input  logic [15:0] conflict_count,
  input  logic [7:0]  conflict_position,
  input  logic        conflict_seen,
  output logic        map_enable,
  output logic        grain_write,
  output logic        conflict_clear,
  output logic [31:0] cfg_rdata,
  output logic        cfg_done
);

  logic        map_window;
  logic        grain_window;
  logic        pending;
  logic [31:0] counter_value;
  logic [31:0] grain_value;
  logic [31:0] read_value;

  // address decode
  assign map_window = config_address_1[9:8] == 2'b00;
  assign grain_window = config_address_1[9:8] == 2'b01;

  assign map_enable = config_request_1 & map_window;
  assign grain_write = config_request_1 & config_write_1 & grain_window;
  assign conflict_clear = config_request_1 & config_write_1 & config_address_1[9] & ~config_address_1[0];

  // handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      cfg_done <= 1'b0;
    end
    else begin
      pending <= config_request_1;
      cfg_done <= pending;
    end
  end

  // read data
  // the address is still held, so it selects the source one edge after the access
  assign counter_value = config_address_1[0] ? {conflict_seen, 23'd0, conflict_position} : {16'd0, conflict_count};
  assign grain_value = {14'd0, grain_read_data[3:2], 14'd0, grain_read_data[1:0]};
  assign read_value = config_address_1[9] ? counter_value : (config_address_1[8] ? grain_value : map_read_data);

  always_ff @(posedge clk)
    cfg_rdata <= read_value;

endmodule
