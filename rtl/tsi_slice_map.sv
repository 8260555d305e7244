module tsi_slice_map (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [7:0]      position_1,
  input  logic            run_1,
  input  logic            swap_1,
  input  logic            config_enable,
  input  logic            config_write,
  input  logic [7:0]      config_address,
  input  logic [31:0]     config_data,
  output logic [31:0]     config_read_data,
  output logic [1:0][7:0] word_3,
  output logic [1:0][1:0] port_3
);

  logic        active;
  logic        active_next;
  logic [1:0]  enable;
  logic [1:0]  write;
  logic [7:0]  address [2];
  logic [31:0] read_data [2];
  logic [31:0] entry;
  logic [31:0] standby_data;

  // active select
  // a swap that comes with position 0 already selects the map read for position 0
  assign active_next = active ^ swap_1;

  always_ff @(posedge clk) begin
    if (!reset_n)
      active <= 1'b0;
    else
      active <= active_next;
  end

  // macro pins, the standby map serving the configuration bus
  assign enable[0] = active_next ? config_enable : run_1;
  assign write[0] = active_next & config_write;
  assign address[0] = active_next ? config_address : position_1;

  assign enable[1] = active_next ? run_1 : config_enable;
  assign write[1] = ~active_next & config_write;
  assign address[1] = active_next ? position_1 : config_address;

  tsi_sram_256x32 u_map0 (
    .clk(clk),
    .enable(enable[0]),
    .write(write[0]),
    .address(address[0]),
    .write_data(config_data),
    .read_data(read_data[0])
  );

  tsi_sram_256x32 u_map1 (
    .clk(clk),
    .enable(enable[1]),
    .write(write[1]),
    .address(address[1]),
    .write_data(config_data),
    .read_data(read_data[1])
  );

  // map entries
  assign entry = active ? read_data[1] : read_data[0];

  always_ff @(posedge clk) begin
    word_3[0] <= entry[7:0];
    port_3[0] <= entry[9:8];
    word_3[1] <= entry[23:16];
    port_3[1] <= entry[25:24];
  end

  // reserved bits read as 0 even where the word was never written
  assign standby_data = active ? read_data[0] : read_data[1];
  assign config_read_data = {6'b0, standby_data[25:16], 6'b0, standby_data[9:0]};

endmodule
