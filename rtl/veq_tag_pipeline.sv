// Symbol tag pipeline
module veq_tag_pipeline #(
  parameter int  TAPS = 6,
  localparam int SWAP_CLONES = TAPS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   valid_s1,
  input  logic                   frame_start_s1,
  input  logic                   tag_bypass,
  input  logic                   tag_set,
  input  logic                   tag_swap,
  input  logic                   adapt_enable,
  input  logic                   stage_load_early,
  input  logic                   save_early,
  output logic                   valid_s2,
  output logic                   valid_s3,
  output logic                   valid_s4,
  output logic                   valid_s5,
  output logic                   valid_s6,
  output logic                   valid_s7,
  output logic                   valid_s8,
  output logic                   valid_s9,
  output logic                   frame_start_s9,
  output logic [4:0]             bypass_s9,
  output logic [1:0]             set_gain_s6,
  output logic [10:0]            set_slice_s8,
  output logic [2:0]             set_slice_s9,
  output logic [SWAP_CLONES-1:0] swap_s2,
  output logic                   update_next,
  output logic                   capture_early,
  output logic                   stage_open
);

  logic frame_start_s2;
  logic frame_start_s3;
  logic frame_start_s4;
  logic frame_start_s5;
  logic frame_start_s6;
  logic frame_start_s7;
  logic frame_start_s8;
  logic bypass_s2;
  logic bypass_s3;
  logic bypass_s4;
  logic bypass_s5;
  logic bypass_s6;
  logic bypass_s7;
  logic bypass_s8;
  logic set_s2;
  logic set_s3;
  logic set_s4;
  logic set_s5;
  logic set_pipe_s6;
  logic set_pipe_s7;
  logic set_pipe_s8;
  logic adapt_s4;
  logic adapt_s5;
  logic adapt_s6;
  logic adapt_s7;
  logic adapt_s8;
  logic adapt_s9;
  logic swap_local_s2;
  logic swap_s3;

  // Carry valid, frame start, bypass and parameter set with the symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
      valid_s8 <= 1'b0;
      frame_start_s2 <= 1'b0;
      frame_start_s3 <= 1'b0;
      frame_start_s4 <= 1'b0;
      frame_start_s5 <= 1'b0;
      frame_start_s6 <= 1'b0;
      frame_start_s7 <= 1'b0;
      frame_start_s8 <= 1'b0;
      frame_start_s9 <= 1'b0;
      bypass_s2 <= 1'b0;
      bypass_s3 <= 1'b0;
      bypass_s4 <= 1'b0;
      bypass_s5 <= 1'b0;
      bypass_s6 <= 1'b0;
      bypass_s7 <= 1'b0;
      bypass_s8 <= 1'b0;
      set_s2 <= 1'b0;
      set_s3 <= 1'b0;
      set_s4 <= 1'b0;
      set_s5 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
      valid_s7 <= valid_s6;
      valid_s8 <= valid_s7;
      frame_start_s2 <= frame_start_s1;
      frame_start_s3 <= frame_start_s2;
      frame_start_s4 <= frame_start_s3;
      frame_start_s5 <= frame_start_s4;
      frame_start_s6 <= frame_start_s5;
      frame_start_s7 <= frame_start_s6;
      frame_start_s8 <= frame_start_s7;
      frame_start_s9 <= frame_start_s8;
      bypass_s2 <= tag_bypass;
      bypass_s3 <= bypass_s2;
      bypass_s4 <= bypass_s3;
      bypass_s5 <= bypass_s4;
      bypass_s6 <= bypass_s5;
      bypass_s7 <= bypass_s6;
      bypass_s8 <= bypass_s7;
      set_s2 <= tag_set;
      set_s3 <= set_s2;
      set_s4 <= set_s3;
      set_s5 <= set_s4;
    end
  end

  // Keep valid_s9 apart from the output stage's copies of the same bit, which synthesis would otherwise merge into one
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s9 <= 1'b0;
    end else begin
      valid_s9 <= valid_s8;
    end
  end

  // Fan out the bypass bit for the output sample select
  // Copies 0 to 3 select one half of out_i or out_q each, and copy 4 the equalized flag.
  for (genvar k = 0; k < 5; k++) begin : g_bypass_s9
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bypass_s9[k] <= 1'b0;
      end else begin
        bypass_s9[k] <= bypass_s8;
      end
    end
  end

  // Fan out the parameter set bit where the slicer and the update read the set
  // The S6 copies select one gain byte each. S8 copies 0 to 7 select one ring offset each, copy 8 the code, and
  // copies 9 and 10 the low and high half of the step. S9 copy 0 selects the code, copies 1 and 2 the profile halves.
  for (genvar k = 0; k < 2; k++) begin : g_set_gain_s6
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        set_gain_s6[k] <= 1'b0;
      end else begin
        set_gain_s6[k] <= set_s5;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_pipe_s6 <= 1'b0;
    end else begin
      set_pipe_s6 <= set_s5;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_pipe_s7 <= 1'b0;
      set_pipe_s8 <= 1'b0;
    end else begin
      set_pipe_s7 <= set_pipe_s6;
      set_pipe_s8 <= set_pipe_s7;
    end
  end

  for (genvar k = 0; k < 11; k++) begin : g_set_slice
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        set_slice_s8[k] <= 1'b0;
      end else begin
        set_slice_s8[k] <= set_pipe_s7;
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_set_slice_s9
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        set_slice_s9[k] <= 1'b0;
      end else begin
        set_slice_s9[k] <= set_pipe_s8;
      end
    end
  end

  // Fan out the swap tag over two levels before the edge at which the flagged symbol enters S4
  // Each S2 copy serves one tap, and the local copy this pipeline and the staging gate.
  for (genvar k = 0; k < SWAP_CLONES; k++) begin : g_swap_s2
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        swap_s2[k] <= 1'b0;
      end else begin
        swap_s2[k] <= tag_swap & valid_s1;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_local_s2 <= 1'b0;
    end else begin
      swap_local_s2 <= tag_swap & valid_s1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_s3 <= 1'b0;
    end else begin
      swap_s3 <= swap_local_s2;
    end
  end

  // Sample adaptation at S4, and drop it for every symbol past S4 when the kernel swaps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_s4 <= 1'b0;
      adapt_s5 <= 1'b0;
      adapt_s6 <= 1'b0;
      adapt_s7 <= 1'b0;
      adapt_s8 <= 1'b0;
      adapt_s9 <= 1'b0;
    end else begin
      adapt_s4 <= valid_s3 & ~bypass_s3 & adapt_enable;
      adapt_s5 <= adapt_s4 & ~swap_s3;
      adapt_s6 <= adapt_s5 & ~swap_s3;
      adapt_s7 <= adapt_s6 & ~swap_s3;
      adapt_s8 <= adapt_s7 & ~swap_s3;
      adapt_s9 <= adapt_s8 & ~swap_s3;
    end
  end

  // Update at the edge after next unless a swap lands now
  assign update_next = adapt_s9 & ~swap_s3;

  // Capture the accumulators into staging on a save or a swap, and open the staging gates for those and a load
  assign capture_early = save_early | swap_local_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_open <= 1'b0;
    end else begin
      stage_open <= stage_load_early | capture_early;
    end
  end

endmodule
