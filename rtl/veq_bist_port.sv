// SRAM BIST port
module veq_bist_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bank_rst_n,
  // pins
  input  logic         bist_en,
  input  logic [3:0]   bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [5:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,
  output logic [63:0]  bist_dout,
  // first stage of bist_en, seen by the control units
  output logic         enable_first,
  // second stage, to the SRAM BIST pins
  output logic         enable_second,
  output logic [3:0]   mem_enable_second,
  output logic         write_second,
  output logic         read_second,
  output logic [5:0]   address_second,
  output logic [63:0]  wdata_second,
  output logic [63:0]  mask_second,
  // read capture registers of the banks
  input  logic [255:0] read_data
);

  logic         enable_first_q;
  logic [3:0]   mem_enable_first_q;
  logic         write_first_q;
  logic         read_first_q;
  logic [5:0]   address_first_q;
  logic [63:0]  wdata_first_q;
  logic [63:0]  mask_first_q;
  logic         enable_second_q;
  logic [3:0]   mem_enable_second_q;
  logic         write_second_q;
  logic         read_second_q;
  logic [5:0]   address_second_q;
  logic [63:0]  wdata_second_q;
  logic [63:0]  mask_second_q;
  logic [3:0]   return_third_q;
  logic [15:0]  return_fourth_q;
  logic [63:0]  return_data;
  logic [63:0]  dout_q;

  // Register the access strobes, cleared by a core reset to cancel accesses in flight
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      mem_enable_first_q <= '0;
      write_first_q      <= 1'b0;
      read_first_q       <= 1'b0;
    end else begin
      mem_enable_first_q <= bist_men;
      write_first_q      <= bist_wen;
      read_first_q       <= bist_ren;
    end
  end

  // Register the mode, address and data, and the SRAM pin stage, without reset
  // A core reset must not move A_BIST_EN, because the macros need idle cycles around every change of it.
  always_ff @(posedge clk) begin
    enable_first_q      <= bist_en;
    address_first_q     <= bist_addr;
    wdata_first_q       <= bist_din;
    mask_first_q        <= bist_bm;
    enable_second_q     <= enable_first_q;
    mem_enable_second_q <= mem_enable_first_q;
    write_second_q      <= write_first_q;
    read_second_q       <= read_first_q;
    address_second_q    <= address_first_q;
    wdata_second_q      <= wdata_first_q;
    mask_second_q       <= mask_first_q;
  end

  assign enable_first      = enable_first_q;
  assign enable_second     = enable_second_q;
  assign mem_enable_second = mem_enable_second_q;
  assign write_second      = write_second_q;
  assign read_second       = read_second_q;
  assign address_second    = address_second_q;
  assign wdata_second      = wdata_second_q;
  assign mask_second       = mask_second_q;

  // Track each read to its return, one copy of the select per 16 data bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_third_q  <= '0;
      return_fourth_q <= '0;
    end else begin
      return_third_q <= mem_enable_second_q & {4{enable_second_q & read_second_q}};
      for (int k = 0; k < 4; k++) begin
        return_fourth_q[4*k +: 4] <= {4{return_third_q[k]}};
      end
    end
  end

  // Select the returning word, zero in every other cycle
  always_comb begin
    return_data = '0;
    for (int k = 0; k < 4; k++) begin
      for (int part = 0; part < 4; part++) begin
        if (return_fourth_q[4*k + part]) begin
          return_data[16*part +: 16] = return_data[16*part +: 16] | read_data[64*k + 16*part +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= return_data;
    end
  end

  assign bist_dout = dout_q;

endmodule
