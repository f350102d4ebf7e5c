// Symbol input registers
module veq_input_stage
  import veq_booth_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic            in_frame_start,
  input  logic [9:0]      in_i,
  input  logic [9:0]      in_q,
  output logic            valid_s1,
  output logic            frame_start_s1,
  output logic [9:0]      square_i_s1,
  output logic [9:0]      square_q_s1,
  output logic [19:0]     square_code_i_s1,
  output logic [19:0]     square_code_q_s1,
  output logic [9:0]      sample_i_s1,
  output logic [9:0]      sample_q_s1
);

  // Capture valid and frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      frame_start_s1 <= 1'b0;
    end else begin
      valid_s1 <= in_valid;
      frame_start_s1 <= in_frame_start;
    end
  end

  // Capture the sample once per consumer
  // Register copies throughout the datapath sit in processes marked keep, so synthesis does not merge them back.
  // The square takes the sample as its multiplicand and again in Booth code as its multiplier.
  (* keep *)
  always_ff @(posedge clk) begin
    square_i_s1 <= in_i;
    square_q_s1 <= in_q;
    square_code_i_s1 <= 20'(booth_encode(16'(in_i)));
    square_code_q_s1 <= 20'(booth_encode(16'(in_q)));
    sample_i_s1 <= in_i;
    sample_q_s1 <= in_q;
  end

endmodule
