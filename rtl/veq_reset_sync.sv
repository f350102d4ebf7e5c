// Reset synchronizer
module veq_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  if (ASYNC_ASSERT) begin : g_async_assert

    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
      end else begin
        stage1_q <= 1'b1;
        stage2_q <= stage1_q;
      end
    end

  end else begin : g_sync_assert

    // Assert and release after two edges, for registers that feed the SRAM pins
    always_ff @(posedge clk) begin
      stage1_q <= rst_n_in;
      stage2_q <= stage1_q;
    end

  end

  // Hand the pin straight through in test mode so scan controls every reset
  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
