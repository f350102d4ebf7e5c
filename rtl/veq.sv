// Oloron-VEQ equalizer
module veq #(
  parameter int LINEAR_TAPS = 2
) (
  // west edge, core clock
  input  logic        clk,
  // Each reset pin feeds one synchronizer of each kind
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        in_valid,
  input  logic        in_frame_start,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic [3:0]  in_profile,
  input  logic        in_switch,
  // east edge, core clock
  output logic        out_valid,
  output logic        out_frame_start,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [4:0]  out_dec_i,
  output logic [4:0]  out_dec_q,
  output logic [3:0]  out_profile,
  // north edge, register port on the config clock
  input  logic        cfg_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        cfg_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // north edge, scan
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  // north edge, SRAM BIST port on the core clock
  input  logic        bist_en,
  input  logic [3:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout
);

  localparam int TAPS = LINEAR_TAPS + 3;

  logic                 core_rst_n;
  logic                 bank_rst_n;
  logic                 cfg_side_rst_n;
  // The handshake reset clears the request synchronizer at its reset pin and the rest of the core half in logic
  /* verilator lint_off SYNCASYNCNET */
  logic                 handshake_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  logic                 request;
  logic                 request_write;
  logic [7:0]           request_address;
  logic [31:0]          request_wdata;
  logic                 core_ack;
  logic [31:0]          core_rdata;

  logic                 ctrl_bypass;
  logic                 adapt_enable;
  logic [3:0]           start_profile;
  logic                 bypass_set;
  logic                 bypass_clear;
  logic                 short_notice_clear;
  logic                 output_clipped;
  logic                 output_clipped_clear;
  logic                 bank_request;
  logic                 bank_write;
  logic [8:0]           bank_address;
  logic [31:0]          bank_wdata;
  logic                 bank_done;
  logic [31:0]          bank_rdata;

  logic                 tag_bypass;
  logic                 tag_set;
  logic                 tag_swap;
  logic                 kernel_valid;
  logic                 switch_pending;
  logic [3:0]           committed_profile;
  logic [3:0]           pending_target;
  logic                 short_notice;
  logic                 flag_waiting;
  logic [3:0]           waiting_profile;
  logic                 active_set;
  logic                 writeback_valid;
  logic [3:0]           writeback_profile;
  logic                 prefetch_restart;

  logic                 stage_load_early;
  logic                 save_early;
  logic                 param_load_early;
  logic                 param_set_select;
  logic [3:0]           param_profile;
  logic [32*TAPS-1:0]   stage_q;

  logic [3:0]           mem_enable;
  logic                 mem_write;
  logic                 mem_read;
  logic [5:0]           mem_address;
  logic [255:0]         mem_wdata;
  logic [31:0]          mem_mask;
  logic [255:0]         read_data;

  logic                 bist_first;
  logic                 bist_second;
  logic [3:0]           bist_mem_enable;
  logic                 bist_write;
  logic                 bist_read;
  logic [5:0]           bist_address;
  logic [63:0]          bist_wdata;
  logic [63:0]          bist_mask;

  // Reset synchronizers
  veq_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  veq_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_bank_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (bank_rst_n)
  );

  veq_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_side_rst_n)
  );

  veq_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_handshake_reset (
    .clk       (clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (handshake_rst_n)
  );

  // Register port
  veq_cfg_front u_cfg_front (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_side_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata)
  );

  veq_reg_core #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_reg_core (
    .clk                (clk),
    .bank_rst_n         (bank_rst_n),
    .handshake_rst_n    (handshake_rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .bist_enable        (bist_first),
    .kernel_valid       (kernel_valid),
    .switch_pending     (switch_pending),
    .committed_profile  (committed_profile),
    .pending_target     (pending_target),
    .short_notice       (short_notice),
    .flag_waiting       (flag_waiting),
    .waiting_profile    (waiting_profile),
    .short_notice_clear (short_notice_clear),
    .output_clipped     (output_clipped),
    .output_clipped_clear (output_clipped_clear),
    .ctrl_bypass        (ctrl_bypass),
    .adapt_enable       (adapt_enable),
    .start_profile      (start_profile),
    .bypass_set         (bypass_set),
    .bypass_clear       (bypass_clear),
    .bank_request       (bank_request),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_wdata         (bank_wdata),
    .bank_done          (bank_done),
    .bank_rdata         (bank_rdata)
  );

  // Profile switch
  veq_switch_ctrl u_switch_ctrl (
    .clk                (clk),
    .bank_rst_n         (bank_rst_n),
    .in_valid           (in_valid),
    .in_frame_start     (in_frame_start),
    .in_switch          (in_switch),
    .in_profile         (in_profile),
    .bist_en            (bist_en),
    .ctrl_bypass        (ctrl_bypass),
    .bypass_clear       (bypass_clear),
    .start_profile      (start_profile),
    .short_notice_clear (short_notice_clear),
    .tag_bypass         (tag_bypass),
    .tag_set            (tag_set),
    .tag_swap           (tag_swap),
    .kernel_valid       (kernel_valid),
    .switch_pending     (switch_pending),
    .committed_profile  (committed_profile),
    .pending_target     (pending_target),
    .short_notice       (short_notice),
    .active_set         (active_set),
    .flag_waiting       (flag_waiting),
    .waiting_profile    (waiting_profile),
    .writeback_valid    (writeback_valid),
    .writeback_profile  (writeback_profile),
    .prefetch_restart   (prefetch_restart)
  );

  // Kernel banks
  veq_bank_ctrl #(
    .TAPS (TAPS)
  ) u_bank_ctrl (
    .clk               (clk),
    .rst_n             (bank_rst_n),
    .bist_pin          (bist_en),
    .bist_first        (bist_first),
    .bist_second       (bist_second),
    .commit            (tag_swap),
    .writeback_valid   (writeback_valid),
    .writeback_profile (writeback_profile),
    .switch_pending    (switch_pending),
    .pending_target    (pending_target),
    .prefetch_restart  (prefetch_restart),
    .active_set        (active_set),
    .kernel_valid      (kernel_valid),
    .committed_profile (committed_profile),
    .ctrl_bypass       (ctrl_bypass),
    .bypass_set        (bypass_set),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_wdata        (bank_wdata),
    .bank_done         (bank_done),
    .bank_rdata        (bank_rdata),
    .stage_q           (stage_q),
    .stage_load_early  (stage_load_early),
    .save_early        (save_early),
    .param_load_early  (param_load_early),
    .param_set_select  (param_set_select),
    .param_profile     (param_profile),
    .read_data         (read_data),
    .mem_enable        (mem_enable),
    .mem_write         (mem_write),
    .mem_read          (mem_read),
    .mem_address       (mem_address),
    .mem_wdata         (mem_wdata),
    .mem_mask          (mem_mask)
  );

  veq_bist_port u_bist_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bank_rst_n        (bank_rst_n),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bist_bm           (bist_bm),
    .bist_dout         (bist_dout),
    .enable_first      (bist_first),
    .enable_second     (bist_second),
    .mem_enable_second (bist_mem_enable),
    .write_second      (bist_write),
    .read_second       (bist_read),
    .address_second    (bist_address),
    .wdata_second      (bist_wdata),
    .mask_second       (bist_mask),
    .read_data         (read_data)
  );

  veq_bank u_bank (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .mem_enable      (mem_enable),
    .mem_write       (mem_write),
    .mem_read        (mem_read),
    .mem_address     (mem_address),
    .mem_wdata       (mem_wdata),
    .mem_mask        (mem_mask),
    .bist_enable     (bist_second),
    .bist_mem_enable (bist_mem_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_wdata      (bist_wdata),
    .bist_mask       (bist_mask),
    .read_data       (read_data)
  );

  // Datapath
  veq_datapath #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_datapath (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bank_rst_n       (bank_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_frame_start   (in_frame_start),
    .in_i             (in_i),
    .in_q             (in_q),
    .tag_bypass       (tag_bypass),
    .tag_set          (tag_set),
    .tag_swap         (tag_swap),
    .adapt_enable     (adapt_enable),
    .stage_load_early (stage_load_early),
    .stage_data       (read_data),
    .save_early       (save_early),
    .stage_q          (stage_q),
    .param_load_early (param_load_early),
    .param_set_select (param_set_select),
    .param_data       (read_data[127:0]),
    .param_profile    (param_profile),
    .out_valid        (out_valid),
    .out_frame_start  (out_frame_start),
    .out_i            (out_i),
    .out_q            (out_q),
    .out_dec_i        (out_dec_i),
    .out_dec_q        (out_dec_q),
    .out_profile      (out_profile),
    .output_clipped_clear (output_clipped_clear),
    .output_clipped   (output_clipped)
  );

  // Chains are stitched in the back end
  assign scan_out = '0;

endmodule
