// Kernel tap
module veq_tap
  import veq_booth_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_s3,
  input  logic        valid_s4,
  input  logic        valid_s5,
  input  logic        valid_s6,
  input  logic        valid_s7,
  input  logic        valid_s8,
  input  logic        valid_s9,
  input  logic [11:0] operand_i_next,
  input  logic [11:0] operand_q_next,
  output logic [15:0] product_i_next,
  output logic [15:0] product_q_next,
  output logic [11:0] regressor_i_s9,
  output logic [11:0] regressor_q_s9,
  input  logic        error_i_negative,
  input  logic        error_q_negative,
  input  logic [3:0]  step_next,
  input  logic        update_next,
  input  logic        swap_s2,
  input  logic        stage_open,
  input  logic        stage_load_early,
  input  logic        capture_early,
  input  logic [31:0] stage_data,
  output logic [31:0] stage_q
);

  logic                     clk_operand;
  logic                     clk_product;
  logic                     clk_regressor_s6;
  logic                     clk_regressor_s7;
  logic                     clk_regressor_s8;
  logic                     clk_regressor_s9;
  logic                     clk_term;
  logic                     clk_kernel;
  logic                     clk_stage;
  logic [1:0][11:0]         operand_i_s4;
  logic [1:0][11:0]         operand_q_s4;
  logic [23:0]              product_ii_s5;
  logic [23:0]              product_qq_s5;
  logic [23:0]              product_iq_s5;
  logic [23:0]              product_qi_s5;
  logic [11:0]              regressor_i_s5;
  logic [11:0]              regressor_q_s5;
  logic [11:0]              regressor_i_s6;
  logic [11:0]              regressor_q_s6;
  logic [11:0]              regressor_i_s7;
  logic [11:0]              regressor_q_s7;
  logic [11:0]              regressor_i_s8;
  logic [11:0]              regressor_q_s8;
  logic [7:0]               step_select;
  logic [3:0][7:0]          step_s9;
  logic signed [13:0]       sum;
  logic signed [13:0]       difference;
  logic [13:0]              sum_zero_below;
  logic [13:0]              difference_zero_below;
  logic [3:0][13:0]         candidate;
  logic [3:0][14:0]         term_s10;
  logic [1:0]               error_for_i_s10;
  logic [1:0]               error_for_q_s10;
  logic                     kernel_open;
  logic [7:0]               swap_s3;
  logic [1:0]               stage_load;
  logic [1:0]               stage_capture;
  logic signed [17:0]       accumulator_i;
  logic signed [17:0]       accumulator_q;
  logic [1:0][23:0]         coefficient_i;
  logic [1:0][23:0]         coefficient_q;
  logic [14:0]              term_i;
  logic [14:0]              term_q;
  logic [12:0]              offset_i;
  logic [12:0]              offset_q;
  logic [13:0]              accumulator_i_low;
  logic [13:0]              accumulator_q_low;
  logic [13:0]              coefficient_i_low;
  logic [13:0]              coefficient_q_low;
  logic signed [17:0]       accumulator_i_update;
  logic signed [17:0]       accumulator_q_update;
  logic signed [17:0]       accumulator_i_next;
  logic signed [17:0]       accumulator_q_next;
  logic signed [11:0]       coefficient_i_swap;
  logic signed [11:0]       coefficient_q_swap;
  logic signed [11:0]       coefficient_i_update;
  logic signed [11:0]       coefficient_q_update;
  logic signed [11:0]       coefficient_i_next;
  logic signed [11:0]       coefficient_q_next;
  logic signed [16:0]       swap_i_sum;
  logic signed [16:0]       swap_q_sum;
  logic signed [18:0]       capture_i_sum;
  logic signed [18:0]       capture_q_sum;
  logic [31:0]              stage_next;

  // Gate the operand, product, regressor and term stages on the travelling valid
  veq_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (valid_s3),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  veq_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (valid_s4),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  veq_clock_gate u_gate_regressor_s6 (
    .clk         (clk),
    .enable      (valid_s5),
    .test_enable (scan_en),
    .gated_clk   (clk_regressor_s6)
  );

  veq_clock_gate u_gate_regressor_s7 (
    .clk         (clk),
    .enable      (valid_s6),
    .test_enable (scan_en),
    .gated_clk   (clk_regressor_s7)
  );

  veq_clock_gate u_gate_regressor_s8 (
    .clk         (clk),
    .enable      (valid_s7),
    .test_enable (scan_en),
    .gated_clk   (clk_regressor_s8)
  );

  veq_clock_gate u_gate_regressor_s9 (
    .clk         (clk),
    .enable      (valid_s8),
    .test_enable (scan_en),
    .gated_clk   (clk_regressor_s9)
  );

  veq_clock_gate u_gate_term (
    .clk         (clk),
    .enable      (valid_s9),
    .test_enable (scan_en),
    .gated_clk   (clk_term)
  );

  // Gate the kernel on an update or a swap, and the staging register on a load, save or swap
  veq_clock_gate u_gate_kernel (
    .clk         (clk),
    .enable      (kernel_open),
    .test_enable (scan_en),
    .gated_clk   (clk_kernel)
  );

  veq_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (stage_open),
    .test_enable (scan_en),
    .gated_clk   (clk_stage)
  );

  // Register the operand once per real multiply
  // Entry 0 of the I operand feeds u.i*c.i and entry 1 u.i*c.q. Entry 0 of the Q operand feeds u.q*c.q and
  // entry 1 u.q*c.i.
  (* keep *)
  always_ff @(posedge clk_operand) begin
    operand_i_s4[0] <= operand_i_next;
    operand_i_s4[1] <= operand_i_next;
    operand_q_s4[0] <= operand_q_next;
    operand_q_s4[1] <= operand_q_next;
  end

  // Form the four real products exactly
  always_ff @(posedge clk_product) begin
    product_ii_s5 <= 24'(booth_multiply(16'(operand_i_s4[0]), 32'(coefficient_i[0]), 12, 6));
    product_qq_s5 <= 24'(booth_multiply(16'(operand_q_s4[0]), 32'(coefficient_q[0]), 12, 6));
    product_iq_s5 <= 24'(booth_multiply(16'(operand_i_s4[1]), 32'(coefficient_q[1]), 12, 6));
    product_qi_s5 <= 24'(booth_multiply(16'(operand_q_s4[1]), 32'(coefficient_i[1]), 12, 6));
    regressor_i_s5 <= operand_i_s4[0];
    regressor_q_s5 <= operand_q_s4[0];
  end

  // Round the tap product by 8 bits
  // The real part always fits 16 bits. The imaginary part reaches 32768 only when both of its products are 2^22,
  // which needs all four factors at -2048, so that case is decoded from the top two bits of each product.
  always_comb begin
    product_i_next = 16'(($signed(product_ii_s5) - $signed(product_qq_s5) + 25'sd128) >>> 8);
    if (product_iq_s5[23:22] == 2'b01 && product_qi_s5[23:22] == 2'b01) begin
      product_q_next = 16'h7fff;
    end else begin
      product_q_next = 16'(($signed(product_iq_s5) + $signed(product_qi_s5) + 25'sd128) >>> 8);
    end
  end

  // Delay the regressor to the update
  always_ff @(posedge clk_regressor_s6) begin
    regressor_i_s6 <= regressor_i_s5;
    regressor_q_s6 <= regressor_q_s5;
  end

  always_ff @(posedge clk_regressor_s7) begin
    regressor_i_s7 <= regressor_i_s6;
    regressor_q_s7 <= regressor_q_s6;
  end

  always_ff @(posedge clk_regressor_s8) begin
    regressor_i_s8 <= regressor_i_s7;
    regressor_q_s8 <= regressor_q_s7;
  end

  always_ff @(posedge clk_regressor_s9) begin
    regressor_i_s9 <= regressor_i_s8;
    regressor_q_s9 <= regressor_q_s8;
  end

  // Decode the step into one-hot coarse and fine shifts, and register it once per shifted term
  // Bits 3:0 select a shift of 0, 4, 8 or 12 and bits 7:4 a further shift of 0 to 3. A one-hot select drives only
  // the gates of its own shift amount, where a binary step bit would drive a whole stage of the shifter.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      step_select[m] = step_next[3:2] == 2'(m);
      step_select[4 + m] = step_next[1:0] == 2'(m);
    end
  end

  (* keep *)
  always_ff @(posedge clk_regressor_s9) begin
    for (int k = 0; k < 4; k++) begin
      step_s9[k] <= step_select;
    end
  end

  // Form the four terms that the error signs choose from, and round each by the step
  // Each term keeps one guard bit below the step, which the update adds as a carry. A negated term inverts each bit
  // that has a one below it, and the zero flags for that come from the operands, so the negations run beside the
  // adders instead of after them.
  always_comb begin
    sum = 14'($signed(regressor_i_s9)) + 14'($signed(regressor_q_s9));
    difference = 14'($signed(regressor_i_s9)) - 14'($signed(regressor_q_s9));
    sum_zero_below = zero_below(13'($signed(regressor_i_s9)), 13'($signed(regressor_q_s9)), 1'b0);
    difference_zero_below = zero_below(13'($signed(regressor_i_s9)), ~13'($signed(regressor_q_s9)), 1'b1);
    candidate[0] = sum;
    candidate[1] = sum ^ ~sum_zero_below;
    candidate[2] = difference;
    candidate[3] = difference ^ ~difference_zero_below;
  end

  always_ff @(posedge clk_term) begin
    for (int k = 0; k < 4; k++) begin
      term_s10[k] <= shift_right({candidate[k], 1'b0}, step_s9[k]);
    end
  end

  // Register the error signs once per accumulator
  // Bit 0 of an error pair is the sign of the I error and bit 1 that of the Q error.
  (* keep *)
  always_ff @(posedge clk_term) begin
    error_for_i_s10 <= {error_q_negative, error_i_negative};
    error_for_q_s10 <= {error_q_negative, error_i_negative};
  end

  // Open the kernel gate for the update or swap of the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_open <= 1'b0;
    end else begin
      kernel_open <= update_next | swap_s2;
    end
  end

  // Fan out the swap for the edge at which the flagged symbol enters S4
  // Swap copies 0 to 3 select the I half and copies 4 to 7 the Q half.
  for (genvar k = 0; k < 8; k++) begin : g_swap_s3
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        swap_s3[k] <= 1'b0;
      end else begin
        swap_s3[k] <= swap_s2;
      end
    end
  end

  // Fan out the staging load and the capture of a save or swap, one copy per staging half
  for (genvar k = 0; k < 2; k++) begin : g_stage_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_load[k] <= 1'b0;
        stage_capture[k] <= 1'b0;
      end else begin
        stage_load[k] <= stage_load_early;
        stage_capture[k] <= capture_early;
      end
    end
  end

  // Choose the sign-error terms s.i*u.i + s.q*u.q and s.q*u.i - s.i*u.q
  always_comb begin
    case (error_for_i_s10)
      2'b00: term_i = term_s10[0];
      2'b01: term_i = term_s10[3];
      2'b10: term_i = term_s10[2];
      default: term_i = term_s10[1];
    endcase
    case (error_for_q_s10)
      2'b00: term_q = term_s10[2];
      2'b01: term_q = term_s10[0];
      2'b10: term_q = term_s10[1];
      default: term_q = term_s10[3];
    endcase
  end

  // Add the low 13 bits of each update, with the guard bit of the term as carry-in
  // Above bit 12 a term is only its sign, so the upper accumulator bits need no adder. The half coefficient step
  // that rounds the coefficient goes into the accumulator, which settles long before the selected term.
  always_comb begin
    offset_i = accumulator_i[12:0] + 13'd32;
    offset_q = accumulator_q[12:0] + 13'd32;
  end

  veq_prefix_adder #(.WIDTH(13)) u_accumulator_i_low (
    .a         (accumulator_i[12:0]),
    .b         (term_i[13:1]),
    .carry_in  (term_i[0]),
    .sum       (accumulator_i_low[12:0]),
    .carry_out (accumulator_i_low[13])
  );

  veq_prefix_adder #(.WIDTH(13)) u_coefficient_i_low (
    .a         (offset_i),
    .b         (term_i[13:1]),
    .carry_in  (term_i[0]),
    .sum       (coefficient_i_low[12:0]),
    .carry_out (coefficient_i_low[13])
  );

  veq_prefix_adder #(.WIDTH(13)) u_accumulator_q_low (
    .a         (accumulator_q[12:0]),
    .b         (term_q[13:1]),
    .carry_in  (term_q[0]),
    .sum       (accumulator_q_low[12:0]),
    .carry_out (accumulator_q_low[13])
  );

  veq_prefix_adder #(.WIDTH(13)) u_coefficient_q_low (
    .a         (offset_q),
    .b         (term_q[13:1]),
    .carry_in  (term_q[0]),
    .sum       (coefficient_q_low[12:0]),
    .carry_out (coefficient_q_low[13])
  );

  // Complete the sums above bit 12 and saturate them
  always_comb begin
    accumulator_i_update = accumulate(accumulator_i, term_i[14], accumulator_i_low);
    accumulator_q_update = accumulate(accumulator_q, term_q[14], accumulator_q_low);
    coefficient_i_update = round_coefficient(accumulator_i, term_i[14], coefficient_i_low);
    coefficient_q_update = round_coefficient(accumulator_q, term_q[14], coefficient_q_low);
  end

  // Round the staged kernel to the coefficients and the accumulators to the staging width
  always_comb begin
    swap_i_sum = $signed(stage_q[15:0]) + 17'sd8;
    swap_q_sum = $signed(stage_q[31:16]) + 17'sd8;
    capture_i_sum = accumulator_i + 19'sd2;
    capture_q_sum = accumulator_q + 19'sd2;
  end

  // Select the swap or the update
  // The swap select is split over four copies per half to keep each under 16 loads.
  always_comb begin
    accumulator_i_next[17:9] = swap_s3[0] ? stage_q[15:7] : accumulator_i_update[17:9];
    accumulator_i_next[8:0] = swap_s3[1] ? {stage_q[6:0], 2'b00} : accumulator_i_update[8:0];
    coefficient_i_swap = saturate_12(13'(swap_i_sum >>> 4));
    coefficient_i_next[11:6] = swap_s3[2] ? coefficient_i_swap[11:6] : coefficient_i_update[11:6];
    coefficient_i_next[5:0] = swap_s3[3] ? coefficient_i_swap[5:0] : coefficient_i_update[5:0];
    accumulator_q_next[17:9] = swap_s3[4] ? stage_q[31:23] : accumulator_q_update[17:9];
    accumulator_q_next[8:0] = swap_s3[5] ? {stage_q[22:16], 2'b00} : accumulator_q_update[8:0];
    coefficient_q_swap = saturate_12(13'(swap_q_sum >>> 4));
    coefficient_q_next[11:6] = swap_s3[6] ? coefficient_q_swap[11:6] : coefficient_q_update[11:6];
    coefficient_q_next[5:0] = swap_s3[7] ? coefficient_q_swap[5:0] : coefficient_q_update[5:0];
  end

  // Update or swap the kernel, with the coefficients in Booth code once per real multiply
  // Copy 0 of a coefficient feeds the real part of the product and copy 1 the imaginary part.
  always_ff @(posedge clk_kernel or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= accumulator_i_next;
      accumulator_q <= accumulator_q_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk_kernel or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_i <= '0;
      coefficient_q <= '0;
    end else begin
      coefficient_i[0] <= 24'(booth_encode(16'(coefficient_i_next)));
      coefficient_i[1] <= 24'(booth_encode(16'(coefficient_i_next)));
      coefficient_q[0] <= 24'(booth_encode(16'(coefficient_q_next)));
      coefficient_q[1] <= 24'(booth_encode(16'(coefficient_q_next)));
    end
  end

  // Load the staging register, or capture the rounded accumulators on a save or swap
  // The two selects are separate registers so that each drives one input per bit.
  always_comb begin
    stage_next[15:0] = (stage_data[15:0] & {16{stage_load[0]}}) | (saturate_16(18'(capture_i_sum >>> 2)) & {16{stage_capture[0]}});
    stage_next[31:16] = (stage_data[31:16] & {16{stage_load[1]}}) | (saturate_16(18'(capture_q_sum >>> 2)) & {16{stage_capture[1]}});
  end

  always_ff @(posedge clk_stage) begin
    stage_q <= stage_next;
  end

  // Shift right arithmetically by the one-hot coarse and fine selects
  function automatic logic [14:0] shift_right(input logic [14:0] value, input logic [7:0] select);
    logic [29:0] extended;
    logic [17:0] coarse;
    logic [14:0] fine;
    extended = {{15{value[14]}}, value};
    coarse = '0;
    for (int p = 0; p < 18; p++) begin
      for (int m = 0; m < 4; m++) begin
        coarse[p] = coarse[p] | (select[m] & extended[p + 4 * m]);
      end
    end
    fine = '0;
    for (int p = 0; p < 15; p++) begin
      for (int m = 0; m < 4; m++) begin
        fine[p] = fine[p] | (select[4 + m] & coarse[p + m]);
      end
    end
    return fine;
  endfunction

  // Complete an accumulator update from its low sum, and saturate it to 18 bits
  // The upper five bits are the accumulator's own, one more or one less, as the low carry and the term sign say.
  // Both outcomes of the carry are formed and saturated first, so that the carry, the latest signal, only selects.
  function automatic logic [17:0] accumulate(
    input logic [17:0] accumulator,
    input logic        term_negative,
    input logic [13:0] low
  );
    logic [4:0]  upper;
    logic        at_top;
    logic        at_bottom;
    logic        step_up;
    logic        step_down;
    logic        overflow_if_carry;
    logic        overflow_if_no_carry;
    logic [17:0] update_if_carry;
    logic [17:0] update_if_no_carry;
    upper = accumulator[17:13];
    at_top = upper == 5'b01111;
    at_bottom = upper == 5'b10000;
    step_up = ~term_negative & ~at_top;
    step_down = term_negative & ~at_bottom;
    overflow_if_carry = ~term_negative & at_top;
    overflow_if_no_carry = term_negative & at_bottom;
    update_if_carry[17:13] = upper + 5'(step_up);
    update_if_no_carry[17:13] = upper - 5'(step_down);
    update_if_carry[12:0] = overflow_if_carry ? {13{~upper[4]}} : low[12:0];
    update_if_no_carry[12:0] = overflow_if_no_carry ? {13{~upper[4]}} : low[12:0];
    return low[13] ? update_if_carry : update_if_no_carry;
  endfunction

  // Complete a rounded update from its low sum, and saturate its top 13 bits to a 12-bit coefficient
  // The rounding offset carries into bit 13 when accumulator bits 12 to 5 are all ones. With that carry, the low
  // carry and the term sign, the upper six bits lie between one less and two more than the accumulator's own, so
  // all four outcomes are formed and saturated from the accumulator alone, and the three carries only select.
  // Each outcome holds its overflow flag above the five saturated upper bits.
  function automatic logic [11:0] round_coefficient(
    input logic [17:0] accumulator,
    input logic        term_negative,
    input logic [13:0] low
  );
    logic [3:0][5:0]  upper;
    logic [3:0][5:0]  outcome;
    logic             rounding_carry;
    logic [2:0][5:0]  rounded_outcome;
    logic [1:0][5:0]  carry_outcome;
    logic [1:0][11:0] update;
    for (int m = 0; m < 4; m++) begin
      upper[m] = 6'($signed(accumulator[17:13])) + 6'(m) - 6'd1;
      outcome[m][5] = upper[m][5] ^ upper[m][4];
      outcome[m][4:0] = outcome[m][5] ? {upper[m][5], {4{~upper[m][5]}}} : upper[m][4:0];
    end
    rounding_carry = &accumulator[12:5];
    for (int m = 0; m < 3; m++) begin
      rounded_outcome[m] = rounding_carry ? outcome[m + 1] : outcome[m];
    end
    carry_outcome[1] = term_negative ? rounded_outcome[1] : rounded_outcome[2];
    carry_outcome[0] = term_negative ? rounded_outcome[0] : rounded_outcome[1];
    for (int c = 0; c < 2; c++) begin
      update[c][11:7] = carry_outcome[c][4:0];
      update[c][6:0] = carry_outcome[c][5] ? {7{~accumulator[17]}} : low[12:6];
    end
    return update[low[13]];
  endfunction

  // Flag for each bit of a + b + carry_in whether the sum bits below it are all zero
  // The low bits of a sum are zero exactly when each half sum equals the carry that a zero sum beneath it passes
  // on, which is the OR of the two operand bits below. The flags are AND prefixes of those matches (Sklansky).
  function automatic logic [13:0] zero_below(input logic [12:0] a, input logic [12:0] b, input logic carry_in);
    logic [12:0] agrees;
    logic [12:0] prefix;
    agrees = ~(a ^ b ^ {a[11:0] | b[11:0], carry_in});
    prefix = agrees;
    for (int level = 0; level < 4; level++) begin
      for (int k = 0; k < 13; k++) begin
        if (k[level]) begin
          prefix[k] = prefix[k] & prefix[((k >> level) << level) - 1];
        end
      end
    end
    return {prefix, 1'b1};
  endfunction

  // Saturate to 16 and 12 bits
  function automatic logic signed [15:0] saturate_16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [11:0] saturate_12(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'sd2047;
    end
    if (value < -13'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

endmodule
