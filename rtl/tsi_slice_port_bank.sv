module tsi_slice_port_bank (
  input  logic              clk,
  input  logic [7:0]        position_3,
  input  logic              page_3,
  input  logic              run_3,
  input  logic [1:0][7:0]   word_3,
  input  logic [1:0]        grant,
  input  logic [127:0]      write_word_3,
  output logic [1:0][127:0] read_share
);

  logic [7:0]       read_address;
  logic             read_enable;
  logic [1:0][7:0]  address;
  logic [1:0]       enable;
  logic [1:0]       write;
  logic [127:0]     write_word;
  logic [1:0]       read_select;
  logic [1:0][1:0]  select;
  logic [127:0]     read_data [2];

  // granted word, calendar 0 first
  assign read_address = grant[0] ? word_3[0] : word_3[1];
  assign read_enable = grant[0] | grant[1];

  // macro inputs
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      address[q] <= (page_3 == q[0]) ? position_3 : read_address;
      enable[q] <= (page_3 == q[0]) ? run_3 : read_enable;
      write[q] <= page_3 == q[0];
    end
    write_word <= write_word_3;
    read_select <= grant;
  end

  // read page select, one hot for each calendar
  for (genvar c = 0; c < 2; c++) begin : g_select
    always_ff @(posedge clk) begin
      select[c][0] <= read_select[c] & ~write[0];
      select[c][1] <= read_select[c] & ~write[1];
    end
  end

  tsi_sram_256x64 u_page0_low (
    .clk(clk),
    .enable(enable[0]),
    .write(write[0]),
    .address(address[0]),
    .write_data(write_word[63:0]),
    .read_data(read_data[0][63:0])
  );

  tsi_sram_256x64 u_page0_high (
    .clk(clk),
    .enable(enable[0]),
    .write(write[0]),
    .address(address[0]),
    .write_data(write_word[127:64]),
    .read_data(read_data[0][127:64])
  );

  tsi_sram_256x64 u_page1_low (
    .clk(clk),
    .enable(enable[1]),
    .write(write[1]),
    .address(address[1]),
    .write_data(write_word[63:0]),
    .read_data(read_data[1][63:0])
  );

  tsi_sram_256x64 u_page1_high (
    .clk(clk),
    .enable(enable[1]),
    .write(write[1]),
    .address(address[1]),
    .write_data(write_word[127:64]),
    .read_data(read_data[1][127:64])
  );

  // this bank's share of the port select
  // the page select is folded into the same AND-OR to keep the read cycle, the critical path, shallow
  for (genvar c = 0; c < 2; c++) begin : g_calendar
    assign read_share[c] = ({128{select[c][0]}} & read_data[0]) | ({128{select[c][1]}} & read_data[1]);
  end

endmodule
