// Kernel bank controller
module veq_bank_ctrl #(
  parameter int TAPS = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  // bist_en at the pin and after each register stage
  input  logic              bist_pin,
  input  logic              bist_first,
  input  logic              bist_second,
  // switch tracker
  input  logic              commit,
  input  logic              writeback_valid,
  input  logic [3:0]        writeback_profile,
  input  logic              switch_pending,
  input  logic [3:0]        pending_target,
  input  logic              prefetch_restart,
  input  logic              active_set,
  input  logic              kernel_valid,
  input  logic [3:0]        committed_profile,
  // register file
  input  logic              ctrl_bypass,
  input  logic              bypass_set,
  input  logic              bank_request,
  input  logic              bank_write,
  input  logic [8:0]        bank_address,
  input  logic [31:0]       bank_wdata,
  output logic              bank_done,
  output logic [31:0]       bank_rdata,
  // datapath staging and parameter sets
  input  logic [32*TAPS-1:0] stage_q,
  output logic              stage_load_early,
  output logic              save_early,
  output logic              param_load_early,
  output logic              param_set_select,
  output logic [3:0]        param_profile,
  // functional SRAM port, loaded into the pin registers every cycle
  input  logic [255:0]      read_data,
  output logic [3:0]        mem_enable,
  output logic              mem_write,
  output logic              mem_read,
  output logic [5:0]        mem_address,
  output logic [255:0]      mem_wdata,
  output logic [31:0]       mem_mask
);

  // Row 0 uses the memories and slot halves that hold a tap
  localparam int ROW0_MEMORIES = (TAPS + 1) / 2;

  logic [3:0]   row0_enable;
  logic [31:0]  row0_mask;
  logic [255:0] row0_wdata;

  always_comb begin
    row0_wdata = '0;
    row0_wdata[32*TAPS-1:0] = stage_q;
    for (int k = 0; k < 4; k++) begin
      row0_enable[k] = k < ROW0_MEMORIES;
      row0_mask[8*k +: 4]     = {4{2*k < TAPS}};
      row0_mask[8*k + 4 +: 4] = {4{2*k + 1 < TAPS}};
    end
  end

  logic         idle_window;
  logic [3:0]   age_q;
  logic         swap_in_flight;
  logic         age_save;
  logic         age_writeback;
  logic         age_prefetch;
  logic         age_param;

  logic         writeback_pending_q;
  logic [3:0]   writeback_profile_q;
  logic         writeback_start;

  logic         save_pending_q;
  logic         save_request;
  logic         save_go;
  logic         save_active;
  logic         save_early_q;
  logic         save_second_q;
  logic         save_third_q;
  logic         save_fourth_q;
  logic         save_fifth_q;
  logic         save_start;

  logic         prefetch_done_q;
  logic         prefetch_busy;
  logic         prefetch_wanted;
  logic         row0_start;
  logic         row1_start;
  logic         row0_first_q;
  logic         row1_first_q;
  logic         stage_load_early_q;
  logic         param_load_early_q;
  logic [3:0]   prefetch_profile_q;
  logic         prefetch_set_q;

  logic         bank_active_q;
  logic         bank_ready;
  logic         bank_start;
  logic         bank_read_first_q;
  logic         bank_read_second_q;
  logic         bank_done_q;
  logic [15:0]  read_select_q;
  logic [15:0]  rdata_low;
  logic [15:0]  rdata_high;
  logic [5:0]   slot_row;
  logic [1:0]   slot_memory;
  logic         slot_half;

  // Keep the SRAMs idle around a change of A_BIST_EN
  // The pin is needed too: a functional access decided now reaches the macros one edge later, and by then the pin
  // value of this cycle is already on its way through the first BIST register stage.
  assign idle_window = bist_pin | bist_first | bist_second;

  // Count cycles since the last commit, 1 in the cycle after the commit edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_q <= 4'd15;
    end else if (commit) begin
      age_q <= 4'd2;
    end else if (age_q != 4'd15) begin
      age_q <= age_q + 4'd1;
    end
  end

  // Time each step from the age
  // The swap is at the end of age 3. The write-back loads the SRAM pins at the end of age 6 at the earliest, three
  // edges after the swap, so that a core reset that asserted before the swap has reached the bank reset and stops it.
  // A row 1 read at age 8 loads the parameter set at the end of age 11, after the last symbol that used the old set
  // has left S11.
  assign swap_in_flight = commit | (age_q <= 4'd3);
  assign age_save       = ~commit & age_q >= 4'd4;
  assign age_writeback  = ~commit & age_q >= 4'd6;
  assign age_prefetch   = ~commit & age_q >= 4'd7;
  assign age_param      = ~commit & age_q >= 4'd8;

  // Write the old kernel back after the swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_pending_q <= 1'b0;
      writeback_profile_q <= '0;
    end else begin
      if (bist_pin) begin
        writeback_pending_q <= 1'b0;
      end else if (commit && writeback_valid) begin
        writeback_pending_q <= 1'b1;
      end else if (writeback_start) begin
        writeback_pending_q <= 1'b0;
      end
      if (commit) begin
        writeback_profile_q <= writeback_profile;
      end
    end
  end

  assign writeback_start = writeback_pending_q & age_writeback & ~idle_window & rst_n;

  // Save the accumulators when bypass is set, after any swap in flight and its write-back
  assign save_request = save_pending_q | (bypass_set & (kernel_valid | swap_in_flight));
  assign save_active  = save_early_q | save_second_q | save_third_q | save_fourth_q | save_fifth_q;
  assign save_go      = save_request & age_save & (~writeback_pending_q | writeback_start) & ~save_active &
                        ~bist_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_pending_q <= 1'b0;
      save_early_q   <= 1'b0;
      save_second_q  <= 1'b0;
      save_third_q   <= 1'b0;
      save_fourth_q  <= 1'b0;
      save_fifth_q   <= 1'b0;
    end else begin
      save_pending_q <= save_request & ~save_go & ~bist_pin;
      save_early_q   <= save_go;
      save_second_q  <= save_early_q;
      save_third_q   <= save_second_q;
      save_fourth_q  <= save_third_q;
      save_fifth_q   <= save_fourth_q;
    end
  end

  // Write the saved kernel three edges after the staging registers took it
  // The accumulators clear as soon as the core reset asserts, but the bank reset follows two or, with a metastable
  // first stage, three edges later. Waiting that long means a save taken during the reset is never written back.
  assign save_start = save_fifth_q & ~idle_window & rst_n;

  // Prefetch rows 0 and 1 of the pending target into staging and the inactive parameter set
  assign prefetch_busy   = row0_first_q | row1_first_q | stage_load_early_q | param_load_early_q;
  assign prefetch_wanted = switch_pending & ~ctrl_bypass & (~prefetch_done_q | prefetch_restart);
  assign row0_start      = prefetch_wanted & ~prefetch_busy & age_prefetch & ~writeback_pending_q & ~save_request &
                           ~save_active & ~bank_request & ~bank_active_q & ~idle_window;
  assign row1_start      = row0_first_q & switch_pending & ~ctrl_bypass & age_param & ~idle_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_done_q    <= 1'b0;
      row0_first_q       <= 1'b0;
      row1_first_q       <= 1'b0;
      stage_load_early_q <= 1'b0;
      param_load_early_q <= 1'b0;
      prefetch_profile_q <= '0;
      prefetch_set_q     <= 1'b0;
    end else begin
      if (prefetch_restart || bist_pin || ctrl_bypass || !switch_pending) begin
        prefetch_done_q <= 1'b0;
      end else if (row1_start) begin
        prefetch_done_q <= 1'b1;
      end
      row0_first_q       <= row0_start;
      row1_first_q       <= row1_start;
      // Drop a staging load that would land after a save, so that the save is the value written back
      stage_load_early_q <= row0_first_q & ~save_go & ~save_active;
      param_load_early_q <= row1_first_q;
      if (row0_start) begin
        prefetch_profile_q <= pending_target;
        prefetch_set_q     <= ~active_set;
      end
    end
  end

  // Serve a register access to one slot after any write-back and prefetch
  assign bank_ready = bank_request & ~bank_active_q & ~writeback_pending_q & ~save_request & ~save_active &
                      ~prefetch_busy;
  assign bank_start = bank_ready & ~idle_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_active_q      <= 1'b0;
      bank_read_first_q  <= 1'b0;
      bank_read_second_q <= 1'b0;
      bank_done_q        <= 1'b0;
    end else begin
      if (bank_start) begin
        bank_active_q <= 1'b1;
      end else if (bank_done_q) begin
        bank_active_q <= 1'b0;
      end
      bank_read_first_q  <= bank_start & ~bank_write;
      bank_read_second_q <= bank_read_first_q;
      bank_done_q        <= (bank_start & bank_write) | bank_read_second_q;
    end
  end

  // Select the read slot, two copies per slot, none for a write
  always_ff @(posedge clk) begin
    if (bank_start) begin
      for (int s = 0; s < 8; s++) begin
        read_select_q[2*s]     <= ~bank_write & bank_address[2:0] == s[2:0];
        read_select_q[2*s + 1] <= ~bank_write & bank_address[2:0] == s[2:0];
      end
    end
  end

  always_comb begin
    rdata_low  = '0;
    rdata_high = '0;
    for (int s = 0; s < 8; s++) begin
      if (read_select_q[2*s]) begin
        rdata_low = rdata_low | read_data[32*s +: 16];
      end
      if (read_select_q[2*s + 1]) begin
        rdata_high = rdata_high | read_data[32*s + 16 +: 16];
      end
    end
  end

  assign bank_rdata = {rdata_high, rdata_low};

  // Split the slot address
  assign slot_row    = bank_address[8:3];
  assign slot_memory = bank_address[2:1];
  assign slot_half   = bank_address[0];

  // Drive the functional SRAM port
  always_comb begin
    mem_enable  = '0;
    mem_write   = 1'b0;
    mem_read    = 1'b0;
    mem_address = '0;
    mem_mask    = row0_mask;
    mem_wdata   = row0_wdata;

    // Choose the register data and mask without bist_en
    // No access starts inside the BIST window, so the data and mask need not wait for it. That keeps the pin off
    // the paths to the 288 data and mask pin registers.
    if (bank_ready) begin
      mem_wdata = {8{bank_wdata}};
      mem_mask  = {4{{4{slot_half}}, {4{~slot_half}}}};
    end

    if (writeback_start || save_start) begin
      mem_enable  = row0_enable;
      mem_write   = 1'b1;
      mem_address = {writeback_start ? writeback_profile_q : committed_profile, 2'd0};
    end else if (bank_start) begin
      mem_enable  = 4'b0001 << slot_memory;
      mem_write   = bank_write;
      mem_read    = ~bank_write;
      mem_address = slot_row;
    end else if (row0_start) begin
      mem_enable  = row0_enable;
      mem_read    = 1'b1;
      mem_address = {pending_target, 2'd0};
    end else if (row1_start) begin
      mem_enable  = 4'b0011;
      mem_read    = 1'b1;
      mem_address = {prefetch_profile_q, 2'd1};
    end
  end

  assign bank_done        = bank_done_q;
  assign stage_load_early = stage_load_early_q;
  assign save_early       = save_early_q;
  assign param_load_early = param_load_early_q;
  assign param_set_select = prefetch_set_q;
  assign param_profile    = prefetch_profile_q;

endmodule
