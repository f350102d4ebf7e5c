// Metal revision 1 change logic
// Each output is the next state of a register in the patched RTL, written from base-layer signals: the D input of
// the output registers, register outputs, the old next state of core_rdata[4] and core_rdata[13], and two pins.
// equiv in sign-off compares the patched layout with the resynthesized patched RTL, register by register.
module mr1_delta (
  input  logic [11:0] out_i_next,
  input  logic [11:0] out_q_next,
  input  logic        valid_s9,
  input  logic        bypass_s9,
  input  logic        output_clipped_q,
  input  logic        request_synced,
  input  logic        ack_q,
  input  logic        pending_q,
  input  logic        bank_request_q,
  input  logic        bank_sync_q,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic        request_wdata_13,
  input  logic        rdata4_next,
  input  logic        rdata13_next,
  output logic        output_clipped_next,
  output logic        rdata4_eco_next,
  output logic        rdata13_eco_next
);

  logic bank_rst_n;
  logic take;
  logic clipped;
  logic clear;
  logic read_id;
  logic read_status;

  // Rebuild the bank reset and the register take
  assign bank_rst_n = test_mode ? rst_n : bank_sync_q;
  assign take = request_synced & ~ack_q & ~pending_q & ~bank_request_q & bank_rst_n;

  // Set on an equalized symbol at either rail
  assign clipped = valid_s9 & ~bypass_s9 & (out_i_next == 12'h800 || out_i_next == 12'h7ff ||
                                            out_q_next == 12'h800 || out_q_next == 12'h7ff);

  // Clear on a STATUS write of bit 13
  assign clear = take & request_write & request_address == 8'h02 & request_wdata_13;
  assign output_clipped_next = clipped | (output_clipped_q & ~clear);

  // Add the new read terms, whose bits read zero in the base
  // A term is live only where the base loads its read value, so it can be ORed into the old next state. The config
  // reset term stands for the synchronous clear of the read data.
  assign read_id = handshake_rst_n & take & ~request_write & request_address == 8'h00;
  assign read_status = handshake_rst_n & take & ~request_write & request_address == 8'h02;
  assign rdata4_eco_next = rdata4_next | read_id;
  assign rdata13_eco_next = rdata13_next | (read_status & output_clipped_q);

endmodule
