// Equalizer datapath
module veq_datapath #(
  parameter int  LINEAR_TAPS = 2,
  localparam int TAPS = LINEAR_TAPS + 3
) (
  input  logic               clk,
  input  logic               rst_n,
  // reset of the register port's fields, for the output stage's STATUS flag
  input  logic               bank_rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_frame_start,
  input  logic [9:0]         in_i,
  input  logic [9:0]         in_q,
  input  logic               tag_bypass,
  input  logic               tag_set,
  input  logic               tag_swap,
  input  logic               adapt_enable,
  input  logic               stage_load_early,
  input  logic [255:0]       stage_data,
  input  logic               save_early,
  output logic [32*TAPS-1:0] stage_q,
  input  logic               param_load_early,
  input  logic               param_set_select,
  input  logic [127:0]       param_data,
  input  logic [3:0]         param_profile,
  output logic               out_valid,
  output logic               out_frame_start,
  output logic [11:0]        out_i,
  output logic [11:0]        out_q,
  output logic [4:0]         out_dec_i,
  output logic [4:0]         out_dec_q,
  output logic [3:0]         out_profile,
  input  logic               output_clipped_clear,
  output logic               output_clipped
);

  localparam int SWAP_CLONES = TAPS;

  logic                         valid_s1;
  logic                         frame_start_s1;
  logic [9:0]                   square_i_s1;
  logic [9:0]                   square_q_s1;
  logic [19:0]                  square_code_i_s1;
  logic [19:0]                  square_code_q_s1;
  logic [9:0]                   sample_i_s1;
  logic [9:0]                   sample_q_s1;
  logic                         valid_s2;
  logic                         valid_s3;
  logic                         valid_s4;
  logic                         valid_s5;
  logic                         valid_s6;
  logic                         valid_s7;
  logic                         valid_s8;
  logic                         valid_s9;
  logic                         frame_start_s9;
  logic [4:0]                   bypass_s9;
  logic [1:0]                   set_gain_s6;
  logic [10:0]                  set_slice_s8;
  logic [2:0]                   set_slice_s9;
  logic [SWAP_CLONES-1:0]       swap_s2;
  logic                         update_next;
  logic                         capture_early;
  logic                         stage_open;
  logic [9:0]                   sample_i_s3;
  logic [9:0]                   sample_q_s3;
  logic [11:0]                  v3_i_s3;
  logic [11:0]                  v3_q_s3;
  logic [11:0]                  v5_i_next;
  logic [11:0]                  v5_q_next;
  logic [LINEAR_TAPS-1:1][9:0]  delayed_i;
  logic [LINEAR_TAPS-1:1][9:0]  delayed_q;
  logic [11:0]                  v3_previous_i;
  logic [11:0]                  v3_previous_q;
  logic [TAPS-1:0][11:0]        operand_i_next;
  logic [TAPS-1:0][11:0]        operand_q_next;
  logic [TAPS-1:0][15:0]        product_i_next;
  logic [TAPS-1:0][15:0]        product_q_next;
  logic [TAPS-1:0][11:0]        regressor_i_s9;
  logic [TAPS-1:0][11:0]        regressor_q_s9;
  logic [11:0]                  bypass_i_s9;
  logic [11:0]                  bypass_q_s9;
  logic [11:0]                  y_i_s7;
  logic [11:0]                  y_q_s7;
  logic [35:0]                  y_code_i_s7;
  logic [35:0]                  y_code_q_s7;
  logic [15:0]                  gain;
  logic [2:0]                   code_s8;
  logic [7:0][7:0]              offsets_s8;
  logic [3:0]                   step;
  logic [2:0]                   code_s9;
  logic [3:0]                   profile;
  logic [4:0]                   decision_i;
  logic [4:0]                   decision_q;
  logic                         error_i_negative;
  logic                         error_q_negative;

  // S1
  veq_input_stage u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_frame_start   (in_frame_start),
    .in_i             (in_i),
    .in_q             (in_q),
    .valid_s1         (valid_s1),
    .frame_start_s1   (frame_start_s1),
    .square_i_s1      (square_i_s1),
    .square_q_s1      (square_q_s1),
    .square_code_i_s1 (square_code_i_s1),
    .square_code_q_s1 (square_code_q_s1),
    .sample_i_s1      (sample_i_s1),
    .sample_q_s1      (sample_q_s1)
  );

  // Symbol tags, swap and staging strobes
  veq_tag_pipeline #(
    .TAPS (TAPS)
  ) u_tags (
    .clk              (clk),
    .rst_n            (rst_n),
    .valid_s1         (valid_s1),
    .frame_start_s1   (frame_start_s1),
    .tag_bypass       (tag_bypass),
    .tag_set          (tag_set),
    .tag_swap         (tag_swap),
    .adapt_enable     (adapt_enable),
    .stage_load_early (stage_load_early),
    .save_early       (save_early),
    .valid_s2         (valid_s2),
    .valid_s3         (valid_s3),
    .valid_s4         (valid_s4),
    .valid_s5         (valid_s5),
    .valid_s6         (valid_s6),
    .valid_s7         (valid_s7),
    .valid_s8         (valid_s8),
    .valid_s9         (valid_s9),
    .frame_start_s9   (frame_start_s9),
    .bypass_s9        (bypass_s9),
    .set_gain_s6      (set_gain_s6),
    .set_slice_s8     (set_slice_s8),
    .set_slice_s9     (set_slice_s9),
    .swap_s2          (swap_s2),
    .update_next      (update_next),
    .capture_early    (capture_early),
    .stage_open       (stage_open)
  );

  // S2 to S4 basis
  veq_basis u_basis (
    .clk              (clk),
    .scan_en          (scan_en),
    .valid_s1         (valid_s1),
    .valid_s2         (valid_s2),
    .square_i_s1      (square_i_s1),
    .square_q_s1      (square_q_s1),
    .square_code_i_s1 (square_code_i_s1),
    .square_code_q_s1 (square_code_q_s1),
    .sample_i_s1      (sample_i_s1),
    .sample_q_s1      (sample_q_s1),
    .sample_i_s3      (sample_i_s3),
    .sample_q_s3      (sample_q_s3),
    .v3_i_s3          (v3_i_s3),
    .v3_q_s3          (v3_q_s3),
    .v5_i_next        (v5_i_next),
    .v5_q_next        (v5_q_next)
  );

  // Older samples and the previous third-order term
  veq_delay_line #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_delay (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .valid_s3      (valid_s3),
    .sample_i_s3   (sample_i_s3),
    .sample_q_s3   (sample_q_s3),
    .v3_i_s3       (v3_i_s3),
    .v3_q_s3       (v3_q_s3),
    .delayed_i     (delayed_i),
    .delayed_q     (delayed_q),
    .v3_previous_i (v3_previous_i),
    .v3_previous_q (v3_previous_q)
  );

  // Assign the tap operands, linear samples scaled by 4
  always_comb begin
    operand_i_next[0] = {sample_i_s3, 2'b00};
    operand_q_next[0] = {sample_q_s3, 2'b00};
    for (int j = 1; j < LINEAR_TAPS; j++) begin
      operand_i_next[j] = {delayed_i[j], 2'b00};
      operand_q_next[j] = {delayed_q[j], 2'b00};
    end
    operand_i_next[LINEAR_TAPS] = v3_i_s3;
    operand_q_next[LINEAR_TAPS] = v3_q_s3;
    operand_i_next[LINEAR_TAPS+1] = v3_previous_i;
    operand_q_next[LINEAR_TAPS+1] = v3_previous_q;
    operand_i_next[LINEAR_TAPS+2] = v5_i_next;
    operand_q_next[LINEAR_TAPS+2] = v5_q_next;
  end

  // S4, S5, the tap products, the regressor delay and the update of every tap
  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    veq_tap u_tap (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .valid_s3         (valid_s3),
      .valid_s4         (valid_s4),
      .valid_s5         (valid_s5),
      .valid_s6         (valid_s6),
      .valid_s7         (valid_s7),
      .valid_s8         (valid_s8),
      .valid_s9         (valid_s9),
      .operand_i_next   (operand_i_next[j]),
      .operand_q_next   (operand_q_next[j]),
      .product_i_next   (product_i_next[j]),
      .product_q_next   (product_q_next[j]),
      .regressor_i_s9   (regressor_i_s9[j]),
      .regressor_q_s9   (regressor_q_s9[j]),
      .error_i_negative (error_i_negative),
      .error_q_negative (error_q_negative),
      .step_next        (step),
      .update_next      (update_next),
      .swap_s2          (swap_s2[j]),
      .stage_open       (stage_open),
      .stage_load_early (stage_load_early),
      .capture_early    (capture_early),
      .stage_data       (stage_data[32*j +: 32]),
      .stage_q          (stage_q[32*j +: 32])
    );
  end

  // S6 and S7
  veq_sum_tree #(
    .TAPS (TAPS)
  ) u_sum (
    .clk            (clk),
    .scan_en        (scan_en),
    .valid_s5       (valid_s5),
    .valid_s6       (valid_s6),
    .product_i_next (product_i_next),
    .product_q_next (product_q_next),
    .y_i_s7         (y_i_s7),
    .y_q_s7         (y_q_s7),
    .y_code_i_s7    (y_code_i_s7),
    .y_code_q_s7    (y_code_q_s7)
  );

  // Parameter sets of the slicer and the step
  veq_param_sets u_params (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .param_load_early (param_load_early),
    .param_set_select (param_set_select),
    .param_data       (param_data),
    .param_profile    (param_profile),
    .set_gain_s6      (set_gain_s6),
    .set_slice_s8     (set_slice_s8),
    .set_slice_s9     (set_slice_s9),
    .gain             (gain),
    .code_s8          (code_s8),
    .offsets_s8       (offsets_s8),
    .step             (step),
    .code_s9          (code_s9),
    .profile          (profile)
  );

  // S8 and S9, and the decision logic of S10
  veq_slicer u_slicer (
    .clk              (clk),
    .scan_en          (scan_en),
    .valid_s6         (valid_s6),
    .valid_s7         (valid_s7),
    .valid_s8         (valid_s8),
    .y_code_i_s7      (y_code_i_s7),
    .y_code_q_s7      (y_code_q_s7),
    .gain             (gain),
    .code_s8          (code_s8),
    .offsets_s8       (offsets_s8),
    .code_s9          (code_s9),
    .decision_i       (decision_i),
    .decision_q       (decision_q),
    .error_i_negative (error_i_negative),
    .error_q_negative (error_q_negative)
  );

  // Take the bypassed input from the regressor of the first linear tap, which holds it times 4
  assign bypass_i_s9 = {regressor_i_s9[0][11], regressor_i_s9[0][11:1]};
  assign bypass_q_s9 = {regressor_q_s9[0][11], regressor_q_s9[0][11:1]};

  // S10 output registers
  veq_output_stage u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .bank_rst_n      (bank_rst_n),
    .scan_en         (scan_en),
    .valid_s7        (valid_s7),
    .valid_s8        (valid_s8),
    .valid_s9        (valid_s9),
    .frame_start_s9  (frame_start_s9),
    .bypass_s9       (bypass_s9),
    .y_i_s7          (y_i_s7),
    .y_q_s7          (y_q_s7),
    .bypass_i_s9     (bypass_i_s9),
    .bypass_q_s9     (bypass_q_s9),
    .decision_i      (decision_i),
    .decision_q      (decision_q),
    .profile         (profile),
    .out_valid       (out_valid),
    .out_frame_start (out_frame_start),
    .out_i           (out_i),
    .out_q           (out_q),
    .out_dec_i       (out_dec_i),
    .out_dec_q       (out_dec_q),
    .out_profile     (out_profile),
    .output_clipped_clear (output_clipped_clear),
    .output_clipped  (output_clipped)
  );

endmodule
