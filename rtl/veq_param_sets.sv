// Slicer parameter sets
module veq_param_sets (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            param_load_early,
  input  logic            param_set_select,
  input  logic [127:0]    param_data,
  input  logic [3:0]      param_profile,
  input  logic [1:0]      set_gain_s6,
  input  logic [10:0]     set_slice_s8,
  input  logic [2:0]      set_slice_s9,
  output logic [15:0]     gain,
  output logic [2:0]      code_s8,
  output logic [7:0][7:0] offsets_s8,
  output logic [3:0]      step,
  output logic [2:0]      code_s9,
  output logic [3:0]      profile
);

  logic                 load;
  logic [1:0][15:0]     gain_q;
  logic [1:0][2:0]      code_q;
  logic [1:0][3:0]      step_q;
  logic [1:0][7:0][7:0] offsets_q;
  logic [1:0][3:0]      profile_q;

  // Register the load strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= param_load_early;
    end
  end

  // Load the selected set from row 1 of the profile
  for (genvar s = 0; s < 2; s++) begin : g_set

    logic            set_clk;
    logic [15:0]     set_gain;
    logic [2:0]      set_code;
    logic [3:0]      set_step;
    logic [7:0][7:0] set_offsets;
    logic [3:0]      set_profile;

    veq_clock_gate u_gate_set (
      .clk         (clk),
      .enable      (load & (param_set_select == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      set_gain <= param_data[15:0];
      set_code <= param_data[18:16];
      set_step <= param_data[35:32];
      set_offsets <= param_data[127:64];
      set_profile <= param_profile;
    end

    assign gain_q[s] = set_gain;
    assign code_q[s] = set_code;
    assign step_q[s] = set_step;
    assign offsets_q[s] = set_offsets;
    assign profile_q[s] = set_profile;

  end

  // Select the set of the symbol in each stage
  // The gain is read at S6, the thresholds, references and step at S8, the corners and profile at S9.
  always_comb begin
    gain[7:0] = set_gain_s6[0] ? gain_q[1][7:0] : gain_q[0][7:0];
    gain[15:8] = set_gain_s6[1] ? gain_q[1][15:8] : gain_q[0][15:8];
    for (int k = 0; k < 8; k++) begin
      offsets_s8[k] = set_slice_s8[k] ? offsets_q[1][k] : offsets_q[0][k];
    end
    code_s8 = set_slice_s8[8] ? code_q[1] : code_q[0];
    step[1:0] = set_slice_s8[9] ? step_q[1][1:0] : step_q[0][1:0];
    step[3:2] = set_slice_s8[10] ? step_q[1][3:2] : step_q[0][3:2];
    code_s9 = set_slice_s9[0] ? code_q[1] : code_q[0];
    profile[1:0] = set_slice_s9[1] ? profile_q[1][1:0] : profile_q[0][1:0];
    profile[3:2] = set_slice_s9[2] ? profile_q[1][3:2] : profile_q[0][3:2];
  end

endmodule
