// Tap product sum
module veq_sum_tree #(
  parameter int  TAPS = 6,
  localparam int PAIRS = (TAPS + 1) / 2
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  valid_s5,
  input  logic                  valid_s6,
  input  logic [TAPS-1:0][15:0] product_i_next,
  input  logic [TAPS-1:0][15:0] product_q_next,
  output logic signed [11:0]    y_i_s7,
  output logic signed [11:0]    y_q_s7,
  output logic [35:0]           y_code_i_s7,
  output logic [35:0]           y_code_q_s7
);

  logic                   clk_s6;
  logic                   clk_s7;
  logic [PAIRS-1:0][16:0] pair_i_s6;
  logic [PAIRS-1:0][16:0] pair_q_s6;
  logic signed [18:0]     sum_i;
  logic signed [18:0]     sum_q;

  veq_clock_gate u_gate_s6 (
    .clk         (clk),
    .enable      (valid_s5),
    .test_enable (scan_en),
    .gated_clk   (clk_s6)
  );

  veq_clock_gate u_gate_s7 (
    .clk         (clk),
    .enable      (valid_s6),
    .test_enable (scan_en),
    .gated_clk   (clk_s7)
  );

  // Add the tap products in pairs
  always_ff @(posedge clk_s6) begin
    for (int m = 0; m < PAIRS; m++) begin
      if (2 * m + 1 < TAPS) begin
        pair_i_s6[m] <= 17'($signed(product_i_next[2 * m])) + 17'($signed(product_i_next[2 * m + 1]));
        pair_q_s6[m] <= 17'($signed(product_q_next[2 * m])) + 17'($signed(product_q_next[2 * m + 1]));
      end else begin
        pair_i_s6[m] <= 17'($signed(product_i_next[2 * m]));
        pair_q_s6[m] <= 17'($signed(product_q_next[2 * m]));
      end
    end
  end

  // Add the pairs exactly, with the rounding constant of the 3-bit shift
  always_comb begin
    sum_i = 19'sd4;
    sum_q = 19'sd4;
    for (int m = 0; m < PAIRS; m++) begin
      sum_i = sum_i + 19'($signed(pair_i_s6[m]));
      sum_q = sum_q + 19'($signed(pair_q_s6[m]));
    end
  end

  // Kept apart from its Booth code below: bits 0 and 1 of y equal two of the code's selects, and synthesis merged
  // them into the code registers, which put the output stage's load on a code bit. With S8 mapped for delay, that
  // made 17 loads on y_code_q_s7[4] in run r28, one over the register fanout limit.
  (* keep *)
  always_ff @(posedge clk_s7) begin
    y_i_s7 <= saturate_12(16'(sum_i >>> 3));
    y_q_s7 <= saturate_12(16'(sum_q >>> 3));
  end

  // Register y again in Booth code for the gain multiply of the slicer
  (* keep *)
  always_ff @(posedge clk_s7) begin
    y_code_i_s7 <= booth_encode_halves(saturate_12(16'(sum_i >>> 3)));
    y_code_q_s7 <= booth_encode_halves(saturate_12(16'(sum_q >>> 3)));
  end

  // Recode a multiplier into radix-4 Booth digits, with every select copied for each half of its row
  // Bits 6k to 6k+2 select 1 times, negate and 2 times the multiplicand in the low half of row k, and bits 6k+3 to
  // 6k+5 do the same in the high half.
  function automatic logic [35:0] booth_encode_halves(input logic [11:0] value);
    logic [12:0] padded;
    logic [2:0]  select;
    padded = {value, 1'b0};
    for (int k = 0; k < 6; k++) begin
      select = veq_booth_pkg::booth_digit(padded[2 * k +: 3]);
      booth_encode_halves[6 * k +: 6] = {select, select};
    end
  endfunction

  // Saturate the rounded sum to 12 bits
  function automatic logic signed [11:0] saturate_12(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sd2047;
    end
    if (value < -16'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

endmodule
