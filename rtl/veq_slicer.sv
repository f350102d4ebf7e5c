// Slicer
module veq_slicer (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               valid_s6,
  input  logic               valid_s7,
  input  logic               valid_s8,
  input  logic [35:0]        y_code_i_s7,
  input  logic [35:0]        y_code_q_s7,
  input  logic [15:0]        gain,
  input  logic [2:0]         code_s8,
  input  logic [7:0][7:0]    offsets_s8,
  input  logic [2:0]         code_s9,
  output logic [4:0]         decision_i,
  output logic [4:0]         decision_q,
  output logic               error_i_negative,
  output logic               error_q_negative
);

  logic                clk_s7;
  logic                clk_s8;
  logic                clk_s9;
  logic [1:0][15:0]    gain_s7;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0]  scaled_i;
  logic signed [27:0]  scaled_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0]         scaled_i_s8;
  logic [16:0]         scaled_q_s8;
  logic                negative_i;
  logic                negative_q;
  logic [15:0]         magnitude_i;
  logic [15:0]         magnitude_q;
  logic [15:0][7:0]    threshold_offset;
  logic [15:0]         level_used;
  logic [15:1][13:0]   threshold;
  logic [15:1]         above_i;
  logic [15:1]         above_q;
  logic                negative_i_s9;
  logic                negative_q_s9;
  logic [14:0]         magnitude_i_s9;
  logic [14:0]         magnitude_q_s9;
  logic [15:1]         above_i_s9;
  logic [15:1]         above_q_s9;
  logic [15:0][7:0]    reference_offset;
  logic [15:0][13:0]   reference;
  logic [15:0]         beyond_i;
  logic [15:0]         beyond_q;
  logic [15:0]         beyond_i_s9;
  logic [15:0]         beyond_q_s9;
  logic                i_smaller;
  logic [15:0]         corner_level;
  logic [16:0]         thermometer_i;
  logic [16:0]         thermometer_q;
  logic [15:0]         level_i_raw;
  logic [15:0]         level_q_raw;
  logic                corner_i;
  logic                corner_q;
  logic                move_i;
  logic                move_q;
  logic [15:0]         level_i;
  logic [15:0]         level_q;
  logic [3:0]          index_i;
  logic [3:0]          index_q;
  logic                raw_beyond_i;
  logic                raw_beyond_q;
  logic                corner_beyond_i;
  logic                corner_beyond_q;

  veq_clock_gate u_gate_s7 (
    .clk         (clk),
    .enable      (valid_s6),
    .test_enable (scan_en),
    .gated_clk   (clk_s7)
  );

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

  // Register the gain of the symbol beside y, once per multiply
  (* keep *)
  always_ff @(posedge clk_s7) begin
    gain_s7[0] <= gain;
    gain_s7[1] <= gain;
  end

  // Apply the gain exactly to the Booth-coded y, and keep the product from the rounding bit up
  always_comb begin
    scaled_i = 28'(booth_multiply({1'b0, gain_s7[0]}, y_code_i_s7));
    scaled_q = 28'(booth_multiply({1'b0, gain_s7[1]}, y_code_q_s7));
  end

  always_ff @(posedge clk_s8) begin
    scaled_i_s8 <= scaled_i[27:11];
    scaled_q_s8 <= scaled_q[27:11];
  end

  // Round z by 12 bits and take its magnitude in one increment
  // With h the top 16 bits of the product and b the rounding bit below them, z = h + b and -z = ~h + ~b.
  // The gain and sample widths keep z within -32767 to 32751, so z needs no saturation and its magnitude fits 15 bits.
  always_comb begin
    negative_i = scaled_i_s8[16] & ~(&scaled_i_s8);
    negative_q = scaled_q_s8[16] & ~(&scaled_q_s8);
    magnitude_i = (scaled_i_s8[16:1] ^ {16{negative_i}}) + 16'(scaled_i_s8[0] ^ negative_i);
    magnitude_q = (scaled_q_s8[16:1] ^ {16{negative_q}}) + 16'(scaled_q_s8[0] ^ negative_q);
  end

  // Move the ring offsets onto the levels for the thresholds, outermost ring first
  always_comb begin
    threshold_offset = '0;
    level_used = '0;
    for (int k = 0; k < 16; k++) begin
      for (int c = 0; c < 8; c++) begin
        if (code_s8 == 3'(c) && k < levels(c)) begin
          level_used[k] = 1'b1;
          if (levels(c) - 1 - k <= 7) begin
            threshold_offset[k] = offsets_s8[3'(levels(c) - 1 - k)];
          end
        end
      end
    end
  end

  // Place the thresholds between levels and compare both magnitudes with them
  always_comb begin
    for (int k = 1; k < 16; k++) begin
      threshold[k] = 14'(512 * k) + 14'($signed(threshold_offset[k - 1])) + 14'($signed(threshold_offset[k]));
      above_i[k] = level_used[k] & (magnitude_i >= 16'(threshold[k]));
      above_q[k] = level_used[k] & (magnitude_q >= 16'(threshold[k]));
    end
  end

  // Move the ring offsets onto the levels for the references
  always_comb begin
    reference_offset = '0;
    for (int k = 0; k < 16; k++) begin
      for (int c = 0; c < 8; c++) begin
        if (code_s8 == 3'(c) && k < levels(c) && levels(c) - 1 - k <= 7) begin
          reference_offset[k] = offsets_s8[3'(levels(c) - 1 - k)];
        end
      end
      reference[k] = 14'(256 * (2 * k + 1)) + 14'($signed({reference_offset[k], 1'b0}));
    end
  end

  // Compare both magnitudes with the reference of every level for the error sign
  // The error is negative when |z| > r for z >= 0 and when |z| < r for z < 0, so the sign enters as a carry:
  // the carry out of |z| + ~r + 1 is |z| >= r, and of |z| + ~r it is |z| > r.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      beyond_i[k] = 17'({1'b0, magnitude_i} + {1'b0, ~16'(reference[k])} + 17'(negative_i)) >= 17'h10000;
      beyond_q[k] = 17'({1'b0, magnitude_q} + {1'b0, ~16'(reference[k])} + 17'(negative_q)) >= 17'h10000;
    end
  end

  // Register the signs, magnitudes and every comparison
  always_ff @(posedge clk_s9) begin
    negative_i_s9 <= negative_i;
    negative_q_s9 <= negative_q;
    magnitude_i_s9 <= magnitude_i[14:0];
    magnitude_q_s9 <= magnitude_q[14:0];
    above_i_s9 <= above_i;
    above_q_s9 <= above_q;
    beyond_i_s9 <= beyond_i;
    beyond_q_s9 <= beyond_q;
  end

  // Find the corner level
  always_comb begin
    corner_level = '0;
    for (int c = 5; c < 8; c++) begin
      if (code_s9 == 3'(c)) begin
        corner_level[levels(c) - corner_size(c) - 1] = 1'b1;
      end
    end
  end

  // Decode the level of each axis
  // The thresholds rise with the level, so the comparisons form a thermometer code.
  always_comb begin
    thermometer_i = {1'b0, above_i_s9, 1'b1};
    thermometer_q = {1'b0, above_q_s9, 1'b1};
    for (int k = 0; k < 16; k++) begin
      level_i_raw[k] = thermometer_i[k] & ~thermometer_i[k + 1];
      level_q_raw[k] = thermometer_q[k] & ~thermometer_q[k + 1];
    end
  end

  // Pull the smaller axis of a missing corner point back to the last full level
  assign i_smaller = magnitude_i_s9 < magnitude_q_s9;

  always_comb begin
    corner_i = 1'b0;
    corner_q = 1'b0;
    for (int c = 5; c < 8; c++) begin
      if (code_s9 == 3'(c)) begin
        corner_i = thermometer_i[levels(c) - corner_size(c)];
        corner_q = thermometer_q[levels(c) - corner_size(c)];
      end
    end
    move_i = corner_i & corner_q & i_smaller;
    move_q = corner_i & corner_q & ~i_smaller;
    level_i = move_i ? corner_level : level_i_raw;
    level_q = move_q ? corner_level : level_q_raw;
  end

  // Encode the decisions, and take the error sign from the comparison of the chosen level
  always_comb begin
    index_i = '0;
    index_q = '0;
    for (int k = 0; k < 16; k++) begin
      index_i = index_i | (level_i[k] ? 4'(k) : 4'd0);
      index_q = index_q | (level_q[k] ? 4'(k) : 4'd0);
    end
  end

  // Take the error sign of the raw and of the corner level in parallel, and let the magnitude compare only select
  // The compare of the two magnitudes is the latest signal of the stage, and the error signs drive every tap.
  always_comb begin
    raw_beyond_i = |(level_i_raw & beyond_i_s9);
    raw_beyond_q = |(level_q_raw & beyond_q_s9);
    corner_beyond_i = |(corner_level & beyond_i_s9);
    corner_beyond_q = |(corner_level & beyond_q_s9);
    error_i_negative = (move_i ? corner_beyond_i : raw_beyond_i) ^ negative_i_s9;
    error_q_negative = (move_q ? corner_beyond_q : raw_beyond_q) ^ negative_q_s9;
  end

  assign decision_i = {1'b0, index_i} ^ {5{negative_i_s9}};
  assign decision_q = {1'b0, index_q} ^ {5{negative_q_s9}};

  // Multiply a signed multiplicand by a Booth-coded multiplier
  // Each row is inverted for a negative digit, and the missing one is added at its least significant bit. The row
  // sign is complemented, and the starting constant removes the offset that this adds.
  function automatic logic [28:0] booth_multiply(input logic [16:0] multiplicand, input logic [35:0] code);
    logic [17:0] extended;
    logic [17:0] row;
    logic [2:0]  select;
    logic [28:0] total;
    extended = {multiplicand[16], multiplicand};
    total = 29'(-178913280);
    for (int k = 0; k < 6; k++) begin
      for (int j = 0; j < 18; j++) begin
        select = code[6 * k + (j < 9 ? 0 : 3) +: 3];
        row[j] = (select[0] & extended[j]) | (select[2] & (j > 0 ? extended[j - 1] : 1'b0));
        row[j] = row[j] ^ select[1];
      end
      row[17] = ~row[17];
      total = total + (29'(row) << (2 * k)) + (29'(code[6 * k + 1]) << (2 * k));
    end
    return total;
  endfunction

  // Give the levels per sign and the corner size of each constellation code
  function automatic int levels(input int code_value);
    case (code_value)
      0: return 1;
      1: return 2;
      2: return 4;
      3: return 8;
      4: return 16;
      5: return 3;
      6: return 6;
      default: return 12;
    endcase
  endfunction

  function automatic int corner_size(input int code_value);
    case (code_value)
      5: return 1;
      6: return 2;
      7: return 4;
      default: return 0;
    endcase
  endfunction

endmodule
