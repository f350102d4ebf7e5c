// Basis generator
module veq_basis
  import veq_booth_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               valid_s1,
  input  logic               valid_s2,
  input  logic [9:0]         square_i_s1,
  input  logic [9:0]         square_q_s1,
  input  logic [19:0]        square_code_i_s1,
  input  logic [19:0]        square_code_q_s1,
  input  logic [9:0]         sample_i_s1,
  input  logic [9:0]         sample_q_s1,
  output logic [9:0]         sample_i_s3,
  output logic [9:0]         sample_q_s3,
  output logic signed [11:0] v3_i_s3,
  output logic signed [11:0] v3_q_s3,
  output logic signed [11:0] v5_i_next,
  output logic signed [11:0] v5_q_next
);

  logic                clk_s2;
  logic                clk_s3;
  logic signed [20:0]  square_sum;
  logic [13:0]         square_rounded;
  logic [11:0]         m2_next;
  logic [2:0][11:0]    m2_s2;
  logic [27:0]         m2_code_s2;
  logic [19:0]         sample_code_i_s2;
  logic [19:0]         sample_code_q_s2;
  logic [9:0]          sample_i_s2;
  logic [9:0]          sample_q_s2;
  logic signed [22:0]  v3_i_full;
  logic signed [22:0]  v3_q_full;
  logic signed [11:0]  v3_i_next;
  logic signed [11:0]  v3_q_next;
  logic [24:0]         m4_full;
  logic [13:0]         m4_rounded;
  logic [11:0]         m4_next;
  logic [1:0][11:0]    m4_s3;
  logic [19:0]         sample_code_i_s3;
  logic [19:0]         sample_code_q_s3;
  logic signed [22:0]  v5_i_full;
  logic signed [22:0]  v5_q_full;

  // Gate each stage on the symbol entering it
  veq_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  veq_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  // Square the magnitude, rounded by 7 bits
  always_comb begin
    square_sum = 21'(20'(booth_multiply(16'(square_i_s1), 32'(square_code_i_s1), 10, 5)));
    square_sum = square_sum + 21'(20'(booth_multiply(16'(square_q_s1), 32'(square_code_q_s1), 10, 5))) + 21'sd64;
    square_rounded = 14'(square_sum >>> 7);
    m2_next = (square_rounded > 14'd4095) ? 12'd4095 : square_rounded[11:0];
  end

  // Register m2 once per multiply, beside its multiplier
  // Entry 0 is the multiplicand of m4 and entries 1 and 2 those of v3. The multipliers are held in Booth code.
  (* keep *)
  always_ff @(posedge clk_s2) begin
    m2_s2[0] <= m2_next;
    m2_s2[1] <= m2_next;
    m2_s2[2] <= m2_next;
    m2_code_s2 <= 28'(booth_encode(16'(m2_next)));
    sample_code_i_s2 <= 20'(booth_encode(16'($signed(sample_i_s1))));
    sample_code_q_s2 <= 20'(booth_encode(16'($signed(sample_q_s1))));
    sample_i_s2 <= sample_i_s1;
    sample_q_s2 <= sample_q_s1;
  end

  // Form the third-order terms and |x|^4
  always_comb begin
    v3_i_full = 23'(booth_multiply(16'(m2_s2[1]), 32'(sample_code_i_s2), 13, 7)) + 23'sd256;
    v3_q_full = 23'(booth_multiply(16'(m2_s2[2]), 32'(sample_code_q_s2), 13, 7)) + 23'sd256;
    v3_i_next = saturate_12(14'(v3_i_full >>> 9));
    v3_q_next = saturate_12(14'(v3_q_full >>> 9));
    m4_full = 25'(booth_multiply(16'(m2_s2[0]), 32'(m2_code_s2), 13, 7)) + 25'd1024;
    m4_rounded = 14'(m4_full >> 11);
    m4_next = (m4_rounded > 14'd4095) ? 12'd4095 : m4_rounded[11:0];
  end

  // Register the third-order terms
  always_ff @(posedge clk_s3) begin
    v3_i_s3 <= v3_i_next;
    v3_q_s3 <= v3_q_next;
  end

  // Register m4 once per multiply, beside its multiplier
  (* keep *)
  always_ff @(posedge clk_s3) begin
    m4_s3[0] <= m4_next;
    m4_s3[1] <= m4_next;
    sample_code_i_s3 <= 20'(booth_encode(16'($signed(sample_i_s2))));
    sample_code_q_s3 <= 20'(booth_encode(16'($signed(sample_q_s2))));
    sample_i_s3 <= sample_i_s2;
    sample_q_s3 <= sample_q_s2;
  end

  // Form the fifth-order terms for the tap operand registers
  always_comb begin
    v5_i_full = 23'(booth_multiply(16'(m4_s3[0]), 32'(sample_code_i_s3), 13, 7)) + 23'sd256;
    v5_q_full = 23'(booth_multiply(16'(m4_s3[1]), 32'(sample_code_q_s3), 13, 7)) + 23'sd256;
    v5_i_next = saturate_12(14'(v5_i_full >>> 9));
    v5_q_next = saturate_12(14'(v5_q_full >>> 9));
  end

  // Saturate a rounded basis term to 12 bits
  function automatic logic signed [11:0] saturate_12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end
    if (value < -14'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

endmodule
