module tsi_aligner #(
  parameter int CAL_POSITIONS = 256
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [127:0] ingress_data,
  input  logic         ingress_valid,
  input  logic         ingress_start,
  input  logic [5:0]   cal_position,
  input  logic         cal_page,
  input  logic         cal_run,
  input  logic         cal_last,
  input  logic         lead_window,
  input  logic         rephase,
  input  logic [5:0]   read_pointer,
  input  logic [5:0]   next_base,
  output logic [127:0] wbus_data,
  output logic         wbus_health,
  output logic         locked,
  output logic [5:0]   lead,
  output logic         lock_lost
);

  localparam logic [7:0] FINAL_WORD = 8'(CAL_POSITIONS - 1);
  localparam logic [5:0] ROUND_LENGTH = 6'(CAL_POSITIONS);

  logic [127:0] word_data;
  logic         word_valid;
  logic         word_start;
  logic [7:0]   word_index;
  logic         expect_start;
  logic         word_fits;
  logic         take_lock;
  logic         tag;
  logic [1:0]   round_good;
  logic         write_enable;
  logic [5:0]   write_address;
  logic [5:0]   write_pointer;
  logic         read_page;
  logic         read_last;
  logic [63:0]  read_low;
  logic [63:0]  read_high;

  // ingress registers
  always_ff @(posedge clk)
    word_data <= ingress_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
    end else begin
      word_valid <= ingress_valid;
      word_start <= ingress_start;
    end
  end

  // lock
  assign expect_start = word_index == 8'd0;
  assign word_fits = word_valid & (word_start == expect_start);
  assign take_lock = ~locked & word_valid & word_start & lead_window;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      locked <= 1'b0;
      word_index <= 8'd0;
      tag <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= locked & (rephase | ~word_fits);
      if (rephase) begin
        locked <= 1'b0;
      end else if (take_lock) begin
        locked <= 1'b1;
        word_index <= 8'd1;
        tag <= ~cal_page;
      end else if (locked & ~word_fits) begin
        locked <= 1'b0;
      end else if (locked) begin
        word_index <= (word_index == FINAL_WORD) ? 8'd0 : word_index + 8'd1;
        if (expect_start)
          tag <= ~tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      lead <= 6'd0;
    else if (take_lock)
      lead <= ROUND_LENGTH - cal_position;
  end

  // round health, one bit per calendar page
  // a missing word 0 belongs to the next round and leaves the finished round good
  always_ff @(posedge clk) begin
    if (!reset_n || rephase) begin
      round_good <= 2'b00;
    end else begin
      if (take_lock)
        round_good[~cal_page] <= 1'b1;
      else if (locked & word_fits & expect_start)
        round_good[~tag] <= 1'b1;
      else if (locked & ~word_fits & ~expect_start)
        round_good[tag] <= 1'b0;
      if (read_last)
        round_good[read_page] <= 1'b0;
    end
  end

  // buffer write
  assign write_enable = word_valid & (locked | take_lock);
  assign write_address = locked ? write_pointer : next_base;

  always_ff @(posedge clk) begin
    if (write_enable)
      write_pointer <= write_address + 6'd1;
  end

  tsi_regfile_64x64 u_buffer_low (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(word_data[63:0]),
    .read_enable(cal_run),
    .read_address(read_pointer),
    .read_data(read_low)
  );

  tsi_regfile_64x64 u_buffer_high (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(word_data[127:64]),
    .read_enable(cal_run),
    .read_address(read_pointer),
    .read_data(read_high)
  );

  // write-bus launch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_page <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_page <= cal_page;
      read_last <= cal_last;
    end
  end

  always_ff @(posedge clk) begin
    wbus_data <= {read_high, read_low};
    wbus_health <= round_good[read_page];
  end

endmodule
