module tsi_slice_health #(
  parameter int CAL_POSITIONS = 256
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [3:0]      write_health_3,
  input  logic [7:0]      position_4,
  input  logic            page_4,
  input  logic            run_4,
  input  logic [1:0][1:0] port_4,
  output logic [1:0]      good_5,
  output logic            complete_5
);

  logic [3:0]      health_4;
  logic [1:0][3:0] record;
  logic [1:0]      complete;
  logic            first;
  logic            last;

  always_ff @(posedge clk)
    health_4 <= write_health_3;

  // record of the write page
  assign first = position_4 == 8'd0;
  assign last = position_4 == 8'(CAL_POSITIONS - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record <= '0;
      complete <= '0;
    end
    else if (run_4) begin
      record[page_4] <= first ? health_4 : record[page_4] & health_4;
      complete[page_4] <= last;
    end
  end

  // sample of the read page, taken with the read
  // position N-1 must not see the record that position 0 of the next round restarts one edge later
  always_ff @(posedge clk) begin
    complete_5 <= complete[~page_4];
    for (int c = 0; c < 2; c++)
      good_5[c] <= record[~page_4][port_4[c]] & complete[~page_4];
  end

endmodule
