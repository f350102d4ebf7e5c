// Register port front end
module veq_cfg_front (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  // register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // request level and held fields, to the core
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata,
  // acknowledge level and held read data, from the core
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic        ack_synced;
  logic        take;
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic [31:0] rdata_q;

  veq_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (core_ack),
    .sync_out (ack_synced)
  );

  // Take a request once the previous one is fully withdrawn on both sides
  assign take = reg_req & ~request_q & ~ack_q & ~ack_synced;

  // Hold the request fields without reset so they stay stable through a config reset
  always_ff @(posedge cfg_clk) begin
    if (take) begin
      write_q   <= reg_write;
      address_q <= reg_addr;
      wdata_q   <= reg_wdata;
    end
  end

  // Raise the request level, drop it when the core acknowledges
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request_q <= 1'b0;
    end else if (take) begin
      request_q <= 1'b1;
    end else if (ack_synced) begin
      request_q <= 1'b0;
    end
  end

  // Acknowledge with the held read data until the host withdraws
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else if (request_q && ack_synced) begin
      ack_q   <= 1'b1;
      rdata_q <= core_rdata;
    end else if (!reg_req) begin
      ack_q   <= 1'b0;
    end
  end

  assign request         = request_q;
  assign request_write   = write_q;
  assign request_address = address_q;
  assign request_wdata   = wdata_q;
  assign reg_ack         = ack_q;
  assign reg_rdata       = rdata_q;

endmodule
