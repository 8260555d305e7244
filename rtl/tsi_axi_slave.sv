module tsi_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,
  input  logic        core_stage_a_n,
  input  logic        core_stage_c_n,
  input  logic        core_idle,
  input  logic        interrupt,
  output logic        front_reset_n,
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    BUSY,
    RESPOND
  } state_t;

  state_t state;
  logic   core_in_reset;
  logic   core_idle_seen;
  logic   accept_open;
  logic   slave_error;

  // views of the other domain
  always_ff @(posedge axi_clk) begin
    front_reset_n <= axi_rst_n;
    core_in_reset <= ~core_stage_a_n | ~core_stage_c_n;
    core_idle_seen <= core_idle;
    irq <= interrupt;
  end

  // axi_rst_n and core stage A close the ready registers at once, ahead of the registered views
  assign accept_open = axi_rst_n & core_stage_a_n & ~core_in_reset & core_idle_seen;

  // transaction
  always_ff @(posedge axi_clk) begin
    if (!front_reset_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept_open & s_axi_awvalid & s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= TAKE_WRITE;
          end else if (accept_open & s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= TAKE_READ;
          end
        end
        TAKE_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          request <= 1'b1;
          state <= BUSY;
        end
        TAKE_READ: begin
          s_axi_arready <= 1'b0;
          request <= 1'b1;
          state <= BUSY;
        end
        BUSY: begin
          if (axi_rst_n & (acknowledge | core_in_reset)) begin
            request <= 1'b0;
            s_axi_bvalid <= request_write;
            s_axi_rvalid <= ~request_write;
            state <= RESPOND;
          end
        end
        default: begin
          if ((s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // address and data, taken at the handshake
  always_ff @(posedge axi_clk) begin
    if (state == TAKE_WRITE) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr[15:2];
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end else if (state == TAKE_READ) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr[15:2];
    end
  end

  // response
  // an acknowledge that meets the core reset still carries a finished access and wins
  always_ff @(posedge axi_clk) begin
    if (state == BUSY) begin
      slave_error <= acknowledge ? response_error : 1'b1;
      s_axi_rdata <= acknowledge ? response_rdata : 32'd0;
    end
  end

  assign s_axi_bresp = {slave_error, 1'b0};
  assign s_axi_rresp = {slave_error, 1'b0};

endmodule
