module tsi_slice_read (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [3:0][1:0][127:0] read_share,
  input  logic [7:0]             position_4,
  input  logic [1:0]             data_4,
  input  logic [1:0]             ais_4,
  input  logic [1:0]             good_5,
  input  logic                   complete_5,
  output logic [1:0][127:0]      egress_data,
  output logic                   egress_valid,
  output logic                   egress_start
);

  localparam logic [127:0] IDLE_PATTERN = {16{8'h66}};

  logic                first_5;
  logic [1:0]          data_5;
  logic [1:0]          ais_5;
  logic                first_6;
  logic                complete_6;
  logic [1:0]          data_6;
  logic [1:0]          ais_6;
  logic [1:0][127:0]   read_data_6;
  logic                primed;
  logic                primed_next;

  always_ff @(posedge clk) begin
    first_5 <= position_4 == 8'd0;
    data_5 <= data_4;
    ais_5 <= ais_4;
  end

  // port select and health
  always_ff @(posedge clk) begin
    first_6 <= first_5;
    complete_6 <= complete_5;
    for (int c = 0; c < 2; c++) begin
      read_data_6[c] <= read_share[0][c] | read_share[1][c] | read_share[2][c] | read_share[3][c];
      data_6[c] <= data_5[c] & good_5[c];
      ais_6[c] <= ais_5[c] | (data_5[c] & ~good_5[c]);
    end
  end

  // egress valid from the first round read from a whole page
  assign primed_next = primed | (first_6 & complete_6);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      primed <= 1'b0;
      egress_start <= 1'b0;
    end
    else begin
      primed <= primed_next;
      egress_start <= primed_next & first_6;
    end
  end

  assign egress_valid = primed;

  // substitution
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (data_6[c])
        egress_data[c] <= read_data_6[c];
      else if (ais_6[c])
        egress_data[c] <= '1;
      else
        egress_data[c] <= IDLE_PATTERN;
    end
  end

endmodule
