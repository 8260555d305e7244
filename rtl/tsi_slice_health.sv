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

  logic [3:0] health_4;
  logic [3:0] record [2];
  logic [1:0] complete;
  logic       first;
  logic       last;
  logic [3:0] read_record;
  logic       read_complete;

  always_ff @(posedge clk)
    health_4 <= write_health_3;

  // record of the write page
  assign first = position_4 == 8'd0;
  assign last = position_4 == 8'(CAL_POSITIONS - 1);

  for (genvar q = 0; q < 2; q++) begin : g_page
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        record[q] <= 4'd0;
        complete[q] <= 1'b0;
      end
      else if (run_4 && page_4 == 1'(q)) begin
        record[q] <= first ? health_4 : record[q] & health_4;
        complete[q] <= last;
      end
    end
  end

  // sample of the read page, taken with the read
  // position N-1 must not see the record that position 0 of the next round restarts one edge later
  assign read_record = page_4 ? record[0] : record[1];
  assign read_complete = page_4 ? complete[0] : complete[1];

  always_ff @(posedge clk) begin
    complete_5 <= read_complete;
    good_5[0] <= read_record[port_4[0]] & read_complete;
    good_5[1] <= read_record[port_4[1]] & read_complete;
  end

endmodule
