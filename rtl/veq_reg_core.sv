// Register file and core handshake
module veq_reg_core #(
  parameter int LINEAR_TAPS = 2
) (
  input  logic        clk,
  input  logic        bank_rst_n,
  input  logic        handshake_rst_n,
  // request from the config front end
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  // bist_en after its first register stage
  input  logic        bist_enable,
  // switch status
  input  logic        kernel_valid,
  input  logic        switch_pending,
  input  logic [3:0]  committed_profile,
  input  logic [3:0]  pending_target,
  input  logic        short_notice,
  input  logic        flag_waiting,
  input  logic [3:0]  waiting_profile,
  output logic        short_notice_clear,
  // output status
  input  logic        output_clipped,
  output logic        output_clipped_clear,
  // control
  output logic        ctrl_bypass,
  output logic        adapt_enable,
  output logic [3:0]  start_profile,
  output logic        bypass_set,
  output logic        bypass_clear,
  // bank access
  output logic        bank_request,
  output logic        bank_write,
  output logic [8:0]  bank_address,
  output logic [31:0] bank_wdata,
  input  logic        bank_done,
  input  logic [31:0] bank_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h5645_5110 + LINEAR_TAPS;

  localparam logic [7:0] ADDRESS_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL      = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h02;
  localparam logic [7:0] ADDRESS_BANK_ADDR = 8'h03;
  localparam logic [7:0] ADDRESS_BANK_DATA = 8'h04;

  logic        request_synced;
  logic        take;
  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_bank_addr;
  logic        select_bank_data;
  logic        bank_refused;
  logic        bank_perform;
  logic        write_ctrl;
  logic        write_status;
  logic        finish_bank;
  logic [31:0] read_value;

  logic        ack_q;
  logic        pending_q;
  logic [31:0] rdata_q;

  logic        bypass_q;
  logic        adapt_q;
  logic [3:0]  start_profile_q;
  logic        bypass_set_q;
  logic        bypass_clear_q;
  logic [8:0]  bank_pointer_q;
  logic        bank_request_q;
  logic        bank_write_q;
  logic [8:0]  bank_address_q;
  logic [31:0] bank_wdata_q;
  logic        bank_error_q;

  veq_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .async_in (request),
    .sync_out (request_synced)
  );

  // Take a request by level, only with the core out of reset and the last access finished
  assign take = request_synced & ~ack_q & ~pending_q & ~bank_request_q & bank_rst_n;

  // Decode
  assign select_id        = request_address == ADDRESS_ID;
  assign select_ctrl      = request_address == ADDRESS_CTRL;
  assign select_status    = request_address == ADDRESS_STATUS;
  assign select_bank_addr = request_address == ADDRESS_BANK_ADDR;
  assign select_bank_data = request_address == ADDRESS_BANK_DATA;

  assign write_ctrl   = take & request_write & select_ctrl;
  assign write_status = take & request_write & select_status;
  assign bank_refused = ~bypass_q | bist_enable;
  assign bank_perform = take & select_bank_data & ~bank_refused;

  // Finish a performed bank access when the bank is done or a core reset cuts it
  assign finish_bank = pending_q & (bank_done | ~bank_rst_n);

  // Read the register file
  always_comb begin
    read_value = '0;
    if (!request_write) begin
      if (select_id) begin
        read_value = IDENTIFIER;
      end else if (select_ctrl) begin
        read_value = {24'd0, start_profile_q, 2'd0, adapt_q, bypass_q};
      end else if (select_status) begin
        read_value = {12'd0, waiting_profile, 2'd0, output_clipped, flag_waiting, switch_pending ? pending_target : 4'd0,
                      committed_profile, switch_pending, kernel_valid, bank_error_q, short_notice};
      end else if (select_bank_addr) begin
        read_value = {23'd0, bank_pointer_q};
      end
    end
  end

  // Acknowledge and hold the read data, on the config reset only
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      ack_q     <= 1'b0;
      pending_q <= 1'b0;
      rdata_q   <= '0;
    end else begin
      if (take && !bank_perform) begin
        ack_q   <= 1'b1;
        rdata_q <= read_value;
      end else if (finish_bank) begin
        ack_q   <= 1'b1;
        rdata_q <= bank_done ? bank_rdata : 32'd0;
      end else if (!request_synced) begin
        ack_q   <= 1'b0;
      end
      if (bank_perform) begin
        pending_q <= 1'b1;
      end else if (finish_bank) begin
        pending_q <= 1'b0;
      end
    end
  end

  // Update control and the slot pointer
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      bypass_q        <= 1'b1;
      adapt_q         <= 1'b0;
      start_profile_q <= '0;
      bypass_set_q    <= 1'b0;
      bypass_clear_q  <= 1'b0;
      bank_pointer_q  <= '0;
      bank_request_q  <= 1'b0;
    end else begin
      bypass_set_q   <= write_ctrl & request_wdata[0] & ~bypass_q;
      bypass_clear_q <= write_ctrl & ~request_wdata[0] & bypass_q;
      if (write_ctrl) begin
        bypass_q        <= request_wdata[0];
        adapt_q         <= request_wdata[1];
        start_profile_q <= request_wdata[7:4];
      end
      if (take && request_write && select_bank_addr) begin
        bank_pointer_q <= request_wdata[8:0];
      end else if (take && select_bank_data) begin
        bank_pointer_q <= bank_pointer_q + 9'd1;
      end
      if (bank_perform) begin
        bank_request_q <= 1'b1;
      end else if (bank_done) begin
        bank_request_q <= 1'b0;
      end
    end
  end

  // Copy the bank access fields
  always_ff @(posedge clk) begin
    if (bank_perform) begin
      bank_write_q   <= request_write;
      bank_address_q <= bank_pointer_q;
      bank_wdata_q   <= request_wdata;
    end
  end

  // Record a refused bank access, a set in the same cycle wins over a clear. The bit is on the bank reset, as every
  // other field of STATUS and CTRL, so a read taken in the last cycle before the reset sees all of them unreset.
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      bank_error_q <= 1'b0;
    end else if (take && select_bank_data && bank_refused) begin
      bank_error_q <= 1'b1;
    end else if (write_status && request_wdata[1]) begin
      bank_error_q <= 1'b0;
    end
  end

  assign short_notice_clear = write_status & request_wdata[0];
  assign output_clipped_clear = write_status & request_wdata[13];

  assign core_ack      = ack_q;
  assign core_rdata    = rdata_q;
  assign ctrl_bypass   = bypass_q;
  assign adapt_enable  = adapt_q;
  assign start_profile = start_profile_q;
  assign bypass_set    = bypass_set_q;
  assign bypass_clear  = bypass_clear_q;
  assign bank_request  = bank_request_q;
  assign bank_write    = bank_write_q;
  assign bank_address  = bank_address_q;
  assign bank_wdata    = bank_wdata_q;

endmodule
