module tsi_slice_conflict (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  conflict_4,
  input  logic [7:0]  position_4,
  input  logic        clear,
  output logic [15:0] count,
  output logic [7:0]  last_position,
  output logic        seen,
  output logic        stat_conflict
);

  logic [1:0]  increment;
  logic [16:0] sum;
  logic [15:0] base;
  logic        any;

  assign any = conflict_4[0] | conflict_4[1];
  assign increment = {1'b0, conflict_4[0]} + {1'b0, conflict_4[1]};

  // a clear and a conflict at the same edge leave only the new conflict counted
  assign base = clear ? 16'd0 : count;
  assign sum = {1'b0, base} + {15'd0, increment};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      last_position <= '0;
      seen <= 1'b0;
      stat_conflict <= 1'b0;
    end
    else begin
      count <= sum[16] ? 16'hffff : sum[15:0];
      stat_conflict <= any;
      if (any) begin
        last_position <= position_4;
        seen <= 1'b1;
      end
      else if (clear) begin
        last_position <= '0;
        seen <= 1'b0;
      end
    end
  end

endmodule
