// Output registers
module veq_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_rst_n,
  input  logic        scan_en,
  input  logic        valid_s7,
  input  logic        valid_s8,
  input  logic        valid_s9,
  input  logic        frame_start_s9,
  input  logic [4:0]  bypass_s9,
  input  logic [11:0] y_i_s7,
  input  logic [11:0] y_q_s7,
  input  logic [11:0] bypass_i_s9,
  input  logic [11:0] bypass_q_s9,
  input  logic [4:0]  decision_i,
  input  logic [4:0]  decision_q,
  input  logic [3:0]  profile,
  output logic        out_valid,
  output logic        out_frame_start,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [4:0]  out_dec_i,
  output logic [4:0]  out_dec_q,
  output logic [3:0]  out_profile,
  input  logic        output_clipped_clear,
  output logic        output_clipped
);

  logic        clk_s8;
  logic        clk_s9;
  logic [11:0] y_i_s8;
  logic [11:0] y_q_s8;
  logic [11:0] y_i_s9;
  logic [11:0] y_q_s9;
  logic [1:0]  sample_valid_s9;
  logic        equalized;
  logic [11:0] out_i_next;
  logic [11:0] out_q_next;
  logic        clipped;
  logic        output_clipped_q;

  veq_clock_gate u_gate_s8 (
    .clk         (clk),
    .enable      (valid_s7),
    .test_enable (scan_en),
    .gated_clk   (clk_s8)
  );

  veq_clock_gate u_gate_s9 (
    .clk         (clk),
    .enable      (valid_s8),
    .test_enable (scan_en),
    .gated_clk   (clk_s9)
  );

  // Carry the equalized sample beside the slicer
  always_ff @(posedge clk_s8) begin
    y_i_s8 <= y_i_s7;
    y_q_s8 <= y_q_s7;
  end

  always_ff @(posedge clk_s9) begin
    y_i_s9 <= y_i_s8;
    y_q_s9 <= y_q_s8;
  end

  // Copy valid for the sample masks, one copy each for out_i and out_q
  for (genvar k = 0; k < 2; k++) begin : g_sample_valid
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_valid_s9[k] <= 1'b0;
      end else begin
        sample_valid_s9[k] <= valid_s8;
      end
    end
  end

  // Mask the decisions and the profile outside equalized symbols
  assign equalized = valid_s9 & ~bypass_s9[4];

  // Choose each sample half
  assign out_i_next[5:0] = (bypass_s9[0] ? bypass_i_s9[5:0] : y_i_s9[5:0]) & {6{sample_valid_s9[0]}};
  assign out_i_next[11:6] = (bypass_s9[1] ? bypass_i_s9[11:6] : y_i_s9[11:6]) & {6{sample_valid_s9[0]}};
  assign out_q_next[5:0] = (bypass_s9[2] ? bypass_q_s9[5:0] : y_q_s9[5:0]) & {6{sample_valid_s9[1]}};
  assign out_q_next[11:6] = (bypass_s9[3] ? bypass_q_s9[11:6] : y_q_s9[11:6]) & {6{sample_valid_s9[1]}};

  // Drive the east pins from the decisions and the chosen sample, with zero in an empty cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame_start <= 1'b0;
      out_i <= '0;
      out_q <= '0;
      out_dec_i <= '0;
      out_dec_q <= '0;
      out_profile <= '0;
    end else begin
      out_valid <= valid_s9;
      out_frame_start <= valid_s9 & frame_start_s9;
      out_i <= out_i_next;
      out_q <= out_q_next;
      out_dec_i <= decision_i & {5{equalized}};
      out_dec_q <= decision_q & {5{equalized}};
      out_profile <= profile & {4{equalized}};
    end
  end

  // Flag an equalized symbol at either rail
  assign clipped = equalized & (out_i_next == 12'h800 | out_i_next == 12'h7FF
                                | out_q_next == 12'h800 | out_q_next == 12'h7FF);

  // Record a clipped output, a set in the same cycle wins over a clear. The flag is on the bank reset with the rest
  // of STATUS, so that a register read sees every field from one cycle.
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      output_clipped_q <= 1'b0;
    end else if (clipped) begin
      output_clipped_q <= 1'b1;
    end else if (output_clipped_clear) begin
      output_clipped_q <= 1'b0;
    end
  end

  assign output_clipped = output_clipped_q;

endmodule
