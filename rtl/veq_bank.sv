// Kernel banks
module veq_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // functional port, from the bank controller
  input  logic [3:0]   mem_enable,
  input  logic         mem_write,
  input  logic         mem_read,
  input  logic [5:0]   mem_address,
  input  logic [255:0] mem_wdata,
  input  logic [31:0]  mem_mask,
  // BIST port, from the second BIST register stage
  input  logic         bist_enable,
  input  logic [3:0]   bist_mem_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [5:0]   bist_address,
  input  logic [63:0]  bist_wdata,
  input  logic [63:0]  bist_mask,
  // read capture registers, memory k in bits 64*k+63 to 64*k
  output logic [255:0] read_data
);

  logic [3:0]       enable_q;
  logic [3:0]       write_q;
  logic [3:0]       read_q;
  logic [5:0]       address_q [4];
  logic [63:0]      wdata_q [4];
  logic [7:0]       mask_q [4];
  logic [3:0]       pin_enable;
  logic [3:0]       pin_bist_enable;
  logic [63:0]      pin_mask [4];
  logic [63:0]      macro_rdata [4];
  logic [3:0]       macro_read;
  logic [3:0]       capture_enable_q;
  logic [3:0]       capture_clk;

  // Load the SRAM pin registers every cycle, one set beside each macro
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      enable_q[k]  <= mem_enable[k];
      write_q[k]   <= mem_write;
      read_q[k]    <= mem_read;
      address_q[k] <= mem_address;
      wdata_q[k]   <= mem_wdata[64*k +: 64];
      mask_q[k]    <= mem_mask[8*k +: 8];
    end
  end

  // Force both enables low during scan shift
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pin_enable[k]      = enable_q[k] & ~scan_en;
      pin_bist_enable[k] = bist_mem_enable[k] & ~scan_en;
      for (int b = 0; b < 8; b++) begin
        pin_mask[k][8*b +: 8] = {8{mask_q[k][b]}};
      end
    end
  end

  // Macros
  veq_sram u_mem0 (
    .clk             (clk),
    .mem_enable      (pin_enable[0]),
    .write           (write_q[0]),
    .read            (read_q[0]),
    .address         (address_q[0]),
    .wdata           (wdata_q[0]),
    .mask            (pin_mask[0]),
    .rdata           (macro_rdata[0]),
    .bist_enable     (bist_enable),
    .bist_mem_enable (pin_bist_enable[0]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_wdata      (bist_wdata),
    .bist_mask       (bist_mask)
  );

  veq_sram u_mem1 (
    .clk             (clk),
    .mem_enable      (pin_enable[1]),
    .write           (write_q[1]),
    .read            (read_q[1]),
    .address         (address_q[1]),
    .wdata           (wdata_q[1]),
    .mask            (pin_mask[1]),
    .rdata           (macro_rdata[1]),
    .bist_enable     (bist_enable),
    .bist_mem_enable (pin_bist_enable[1]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_wdata      (bist_wdata),
    .bist_mask       (bist_mask)
  );

  veq_sram u_mem2 (
    .clk             (clk),
    .mem_enable      (pin_enable[2]),
    .write           (write_q[2]),
    .read            (read_q[2]),
    .address         (address_q[2]),
    .wdata           (wdata_q[2]),
    .mask            (pin_mask[2]),
    .rdata           (macro_rdata[2]),
    .bist_enable     (bist_enable),
    .bist_mem_enable (pin_bist_enable[2]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_wdata      (bist_wdata),
    .bist_mask       (bist_mask)
  );

  veq_sram u_mem3 (
    .clk             (clk),
    .mem_enable      (pin_enable[3]),
    .write           (write_q[3]),
    .read            (read_q[3]),
    .address         (address_q[3]),
    .wdata           (wdata_q[3]),
    .mask            (pin_mask[3]),
    .rdata           (macro_rdata[3]),
    .bist_enable     (bist_enable),
    .bist_mem_enable (pin_bist_enable[3]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_wdata      (bist_wdata),
    .bist_mask       (bist_mask)
  );

  // Mark the macros that read at this edge, from whichever port is live
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (bist_enable) begin
        macro_read[k] = pin_bist_enable[k] & bist_read;
      end else begin
        macro_read[k] = pin_enable[k] & read_q[k];
      end
    end
  end

  // Reset the capture enables with the bank controller, so that a read it still completes is also captured
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_enable_q <= '0;
    end else begin
      capture_enable_q <= macro_read;
    end
  end

  // Capture the read word one edge after the read
  for (genvar k = 0; k < 4; k++) begin : g_capture

    veq_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable_q[k]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[k])
    );

    logic [63:0] capture_q;

    always_ff @(posedge capture_clk[k]) begin
      capture_q <= macro_rdata[k];
    end

    assign read_data[64*k +: 64] = capture_q;

  end

endmodule
