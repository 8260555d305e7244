module tsi_calendar #(
  parameter int CAL_POSITIONS = 256
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       round_start,
  input  logic       swap_request,
  output logic [7:0] position,
  output logic       page,
  output logic       running,
  output logic       swap,
  output logic       last_position,
  output logic       lead_window,
  output logic       rephase,
  output logic [5:0] read_pointer,
  output logic [5:0] next_base,
  output logic       swap_pending,
  output logic       swap_finish
);

  localparam logic [7:0] BEFORE_LAST = 8'(CAL_POSITIONS - 2);
  localparam logic [7:0] WINDOW_FIRST = 8'(CAL_POSITIONS - 57);
  localparam logic [7:0] WINDOW_LAST = 8'(CAL_POSITIONS - 5);
  localparam logic [5:0] BASE_STEP = 6'(CAL_POSITIONS + 1);

  logic take_zero;

  // round_start has no input register and reaches the counter through this term alone
  assign take_zero = round_start | (running & last_position);

  // position counter
  // last_position and lead_window are decoded one position early, because they describe the position taken at the same edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= 8'd0;
      page <= 1'b0;
      running <= 1'b0;
      last_position <= 1'b0;
      lead_window <= 1'b0;
      rephase <= 1'b0;
    end else begin
      running <= running | round_start;
      rephase <= running & round_start & ~last_position;
      last_position <= running & ~take_zero & (position == BEFORE_LAST);
      lead_window <= running & ~take_zero & (position >= WINDOW_FIRST) & (position <= WINDOW_LAST);
      // the start of the calendar keeps page 0, every wrap and re-phase toggles it
      if (take_zero) begin
        position <= 8'd0;
        page <= page ^ running;
      end else if (running) begin
        position <= position + 8'd1;
      end
    end
  end

  // buffer read pointer
  // it runs on across every wrap, since N need not be a multiple of the 64-word buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 6'd0;
      next_base <= 6'd0;
    end else begin
      read_pointer <= read_pointer + 6'd1;
      if (take_zero)
        next_base <= read_pointer + BASE_STEP;
    end
  end

  // map swap
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      swap_pending <= 1'b0;
      swap <= 1'b0;
      swap_finish <= 1'b0;
    end else begin
      swap_pending <= (swap_pending & ~swap_finish) | swap_request;
      swap <= swap_pending & ~swap & ~swap_finish & (take_zero | ~running);
      swap_finish <= swap;
    end
  end

endmodule
