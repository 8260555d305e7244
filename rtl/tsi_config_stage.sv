module tsi_config_stage (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_done,
  output logic        slice_req,
  output logic        slice_write,
  output logic [9:0]  slice_addr,
  output logic [31:0] slice_wdata,
  input  logic [31:0] slice_rdata,
  input  logic        slice_done
);

  logic        request_clk;
  logic        response_clk;
  logic [9:0]  entry_low;
  logic [9:0]  entry_high;
  logic        read_seen;
  logic [25:0] read_value;

  // request
  always_ff @(posedge clk) begin
    if (!reset_n)
      slice_req <= 1'b0;
    else
      slice_req <= cfg_req;
  end

  tsi_clock_gate u_request_gate (
    .clk(clk),
    .enable(cfg_req),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  // the slice keeps only the map entry fields of the write data, so only those are staged
  always_ff @(posedge request_clk) begin
    slice_write <= cfg_write;
    slice_addr <= cfg_addr;
    entry_low <= cfg_wdata[9:0];
    entry_high <= cfg_wdata[25:16];
  end

  assign slice_wdata = {6'd0, entry_high, 6'd0, entry_low};

  // read-back
  always_ff @(posedge clk) begin
    if (!reset_n)
      cfg_done <= 1'b0;
    else
      cfg_done <= slice_done;
  end

  tsi_clock_gate u_response_gate (
    .clk(clk),
    .enable(slice_done),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  // read bits 30 to 26 are 0 at the slice's output, so they are not staged
  always_ff @(posedge response_clk) begin
    read_seen <= slice_rdata[31];
    read_value <= slice_rdata[25:0];
  end

  // driven only with done, so the register file can OR the four stages without a select
  assign cfg_rdata = cfg_done ? {read_seen, 5'd0, read_value} : 32'd0;

endmodule
