// Prefix adder
module veq_prefix_adder #(
  parameter int WIDTH = 13
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int POSITIONS = WIDTH + 1;
  localparam int LEVELS = $clog2(POSITIONS);

  logic [WIDTH-1:0]               half_sum;
  logic [LEVELS:0][POSITIONS-1:0] group_generate;
  logic [LEVELS:0][POSITIONS-1:0] group_propagate;

  // Place the carry-in below bit 0
  always_comb begin
    half_sum = a ^ b;
    group_generate[0] = {a & b, carry_in};
    group_propagate[0] = {half_sum, 1'b0};
  end

  // Combine each position with the one a span below it (Kogge-Stone)
  // Every node drives two nodes of the next level at most, where a Sklansky node drives up to half the width.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    always_comb begin
      for (int k = 0; k < POSITIONS; k++) begin
        if (k >= SPAN) begin
          group_generate[level][k] = group_generate[level-1][k]
                                     | (group_propagate[level-1][k] & group_generate[level-1][k-SPAN]);
          group_propagate[level][k] = group_propagate[level-1][k] & group_propagate[level-1][k-SPAN];
        end else begin
          group_generate[level][k] = group_generate[level-1][k];
          group_propagate[level][k] = group_propagate[level-1][k];
        end
      end
    end
  end

  // Form the sum from the group carries
  always_comb begin
    sum = half_sum ^ group_generate[LEVELS][WIDTH-1:0];
    carry_out = group_generate[LEVELS][WIDTH];
  end

endmodule
