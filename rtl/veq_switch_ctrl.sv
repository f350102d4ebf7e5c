// Profile switch tracker
module veq_switch_ctrl (
  input  logic       clk,
  input  logic       bank_rst_n,
  // west pins and bist_en, in cycle 0
  input  logic       in_valid,
  input  logic       in_frame_start,
  input  logic       in_switch,
  input  logic [3:0] in_profile,
  input  logic       bist_en,
  // control register
  input  logic       ctrl_bypass,
  input  logic       bypass_clear,
  input  logic [3:0] start_profile,
  input  logic       short_notice_clear,
  // symbol tags, registered at the S1 edge
  output logic       tag_bypass,
  output logic       tag_set,
  output logic       tag_swap,
  // status
  output logic       kernel_valid,
  output logic       switch_pending,
  output logic [3:0] committed_profile,
  output logic [3:0] pending_target,
  output logic       short_notice,
  output logic       active_set,
  output logic       flag_waiting,
  output logic [3:0] waiting_profile,
  // to the bank controller, valid in the cycle after a commit or a new target
  output logic       writeback_valid,
  output logic [3:0] writeback_profile,
  output logic       prefetch_restart
);

  logic       pending_q;
  logic       forced_q;
  logic [3:0] target_q;
  logic [3:0] notice_q;
  logic [3:0] committed_q;
  logic       active_set_q;
  logic       bypass_mode_q;
  logic       force_arm_q;
  logic       kernel_valid_q;
  logic       swap_second_q;
  logic       swap_third_q;
  logic       tag_bypass_q;
  logic       tag_set_q;
  logic       tag_swap_q;
  logic       writeback_valid_q;
  logic [3:0] writeback_profile_q;
  logic       restart_q;
  logic       short_notice_q;
  logic       waiting_q;
  logic [3:0] waiting_profile_q;
  logic [3:0] waiting_count_q;

  logic       notice_full;
  logic       frame;
  logic       commit;
  logic       short_frame;
  logic       force_armed;
  logic       forced_flag;
  logic       plain_flag;
  logic       match_target;
  logic       match_committed;
  logic       next_pending;
  logic       next_forced;
  logic [3:0] next_target;
  logic       new_target;
  logic       wait_over;
  logic       still_waiting;
  logic       new_waiting;
  logic [3:0] reload_profile;

  // Judge the frame start first
  assign notice_full = notice_q == 4'd15;
  assign frame       = in_valid & in_frame_start & ~ctrl_bypass & ~bist_en;
  assign commit      = frame & pending_q & notice_full;

  // A frame start on the symbol that carries the forced flag is on symbol 0 of its own notice, so it is not early
  assign short_frame = frame & pending_q & ~notice_full & ~force_armed;

  // Then judge the flag against the state after that commit
  assign force_armed     = force_arm_q | bypass_clear;
  assign forced_flag     = in_valid & force_armed & ~ctrl_bypass;
  assign plain_flag      = in_valid & in_switch & ~ctrl_bypass;
  assign match_target    = in_profile == target_q;
  assign match_committed = commit ? match_target : in_profile == committed_q;

  // Name the forced reload by the waiting flag, fixed at the write that clears bypass
  assign reload_profile = waiting_q ? waiting_profile_q : start_profile;

  always_comb begin
    next_pending = pending_q & ~commit;
    next_forced  = forced_q & ~commit;
    next_target  = target_q;
    new_target   = 1'b0;
    if (ctrl_bypass) begin
      next_pending = 1'b0;
      next_forced  = 1'b0;
    end else if (forced_flag) begin
      next_pending = 1'b1;
      next_forced  = 1'b1;
      next_target  = in_switch ? in_profile : bypass_clear ? reload_profile : target_q;
      new_target   = 1'b1;
    end else if (bypass_clear) begin
      // Show the forced switch pending as soon as bypass clears, and count its notice from the first valid symbol
      next_pending = 1'b1;
      next_forced  = 1'b1;
      next_target  = reload_profile;
      new_target   = 1'b1;
    end else if (plain_flag) begin
      if (!next_pending) begin
        if (!match_committed) begin
          next_pending = 1'b1;
          next_target  = in_profile;
          new_target   = 1'b1;
        end
      end else if (!match_target) begin
        if (match_committed && !next_forced) begin
          next_pending = 1'b0;
        end else begin
          next_target = in_profile;
          new_target  = 1'b1;
        end
      end
    end
  end

  // Update the switch state
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      pending_q     <= 1'b0;
      forced_q      <= 1'b0;
      target_q      <= '0;
      notice_q      <= '0;
      committed_q   <= '0;
      active_set_q  <= 1'b0;
      bypass_mode_q <= 1'b1;
      force_arm_q   <= 1'b0;
      restart_q     <= 1'b0;
    end else begin
      pending_q     <= next_pending;
      forced_q      <= next_forced;
      target_q      <= next_target;
      restart_q     <= new_target;
      bypass_mode_q <= ctrl_bypass | (bypass_mode_q & ~commit);
      force_arm_q   <= force_armed & ~in_valid & ~ctrl_bypass;
      // Zero the notice in every cycle with bist_en high, with or without a symbol, because BIST stops the prefetch
      if (new_target || bist_en) begin
        notice_q <= '0;
      end else if (in_valid && !notice_full) begin
        notice_q <= notice_q + 4'd1;
      end
      if (commit) begin
        committed_q  <= target_q;
        active_set_q <= ~active_set_q;
      end
    end
  end

  // Follow the last flag the link has not acted on, in bypass and out of it, whatever bist_en
  assign wait_over     = waiting_q & in_frame_start & (waiting_count_q == 4'd15);
  assign still_waiting = waiting_q & ~wait_over;
  assign new_waiting   = in_switch & ~(still_waiting & (in_profile == waiting_profile_q));

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      waiting_q         <= 1'b0;
      waiting_profile_q <= '0;
      waiting_count_q   <= '0;
    end else if (in_valid) begin
      if (new_waiting) begin
        waiting_q         <= 1'b1;
        waiting_profile_q <= in_profile;
        waiting_count_q   <= '0;
      end else if (wait_over) begin
        waiting_q <= 1'b0;
      end else if (waiting_q && waiting_count_q != 4'd15) begin
        waiting_count_q <= waiting_count_q + 4'd1;
      end
    end
  end

  // Register the tags of the symbol captured at S1
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      tag_bypass_q        <= 1'b1;
      tag_set_q           <= 1'b0;
      tag_swap_q          <= 1'b0;
      writeback_valid_q   <= 1'b0;
      writeback_profile_q <= '0;
    end else begin
      tag_bypass_q      <= ctrl_bypass | (bypass_mode_q & ~commit);
      tag_set_q         <= active_set_q ^ commit;
      tag_swap_q        <= commit;
      writeback_valid_q <= commit & kernel_valid_q & ~bist_en;
      if (commit) begin
        writeback_profile_q <= committed_q;
      end
    end
  end

  // Follow the swap to the edge at which the flagged symbol enters S4
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      swap_second_q  <= 1'b0;
      swap_third_q   <= 1'b0;
      kernel_valid_q <= 1'b0;
    end else begin
      swap_second_q <= tag_swap_q;
      swap_third_q  <= swap_second_q;
      if (ctrl_bypass || bist_en) begin
        kernel_valid_q <= 1'b0;
      end else if (swap_third_q) begin
        kernel_valid_q <= 1'b1;
      end
    end
  end

  // Record a frame start that came too early, a set in the same cycle wins over a clear. The bit is on the bank
  // reset with the rest of STATUS, so that a register read sees every field from one cycle.
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      short_notice_q <= 1'b0;
    end else if (short_frame) begin
      short_notice_q <= 1'b1;
    end else if (short_notice_clear) begin
      short_notice_q <= 1'b0;
    end
  end

  assign tag_bypass        = tag_bypass_q;
  assign tag_set           = tag_set_q;
  assign tag_swap          = tag_swap_q;
  assign kernel_valid      = kernel_valid_q;
  assign switch_pending    = pending_q;
  assign committed_profile = committed_q;
  assign pending_target    = target_q;
  assign short_notice      = short_notice_q;
  assign active_set        = active_set_q;
  assign flag_waiting      = waiting_q;
  assign waiting_profile   = waiting_q ? waiting_profile_q : 4'd0;
  assign writeback_valid   = writeback_valid_q;
  assign writeback_profile = writeback_profile_q;
  assign prefetch_restart  = restart_q;

endmodule
