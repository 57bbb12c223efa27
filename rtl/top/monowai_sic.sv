// ============================================================================
// monowai_sic.sv  Four-stage interference canceller, top level
// ============================================================================

module monowai_sic (
  input  logic        clk_ref,
  input  logic        clk_scan,
  input  logic        clk_mdmn,
  input  logic        clk_mdms,
  output logic        clk_axi_out,

  input  logic        rst_pll_n,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_mdmn_n,
  input  logic        rst_mdms_n,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        smp_valid,
  input  logic        smp_sync,
  input  logic [63:0] smp_data,

  input  logic        est_valid,
  output logic        est_ready,
  input  logic [8:0]  est_tag,
  input  logic [63:0] est_data,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        res_valid,
  output logic        res_sync,
  output logic [63:0] res_data,

  output logic        sym_valid,
  output logic [21:0] sym_data
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic pll_clk;
  logic pll_lock;
  logic clk_core;
  logic clk_axi;
  logic clk_mdmn_root;
  logic clk_mdms_root;
  logic lock;
  logic lock_reset_n;
  logic register_core_reset_n;
  logic core_reset_n;
  logic axi_reset_n;
  logic axi_word_reset_n;
  logic north_core_reset_n;
  logic north_mdmn_reset_n;
  logic south_core_reset_n;
  logic south_mdms_reset_n;

  sic_pll u_pll (
    .REF   (clk_ref),
    .RST_N (rst_pll_n),
    .CLK   (pll_clk),
    .LOCK  (pll_lock)
  );

  sic_clock_reset u_clock_reset (
    .pll_clk               (pll_clk),
    .pll_lock              (pll_lock),
    .clk_scan              (clk_scan),
    .clk_mdmn              (clk_mdmn),
    .clk_mdms              (clk_mdms),
    .rst_pll_n             (rst_pll_n),
    .rst_core_n            (rst_core_n),
    .rst_axi_n             (rst_axi_n),
    .rst_mdmn_n            (rst_mdmn_n),
    .rst_mdms_n            (rst_mdms_n),
    .test_mode             (test_mode),
    .clk_core              (clk_core),
    .clk_axi               (clk_axi),
    .clk_axi_out           (clk_axi_out),
    .clk_mdmn_root         (clk_mdmn_root),
    .clk_mdms_root         (clk_mdms_root),
    .lock                  (lock),
    .lock_reset_n          (lock_reset_n),
    .register_core_reset_n (register_core_reset_n),
    .core_reset_n          (core_reset_n),
    .axi_reset_n           (axi_reset_n),
    .axi_word_reset_n      (axi_word_reset_n),
    .north_core_reset_n    (north_core_reset_n),
    .north_mdmn_reset_n    (north_mdmn_reset_n),
    .south_core_reset_n    (south_core_reset_n),
    .south_mdms_reset_n    (south_mdms_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Chip period and sample path
  // ---------------------------------------------------------------------------

  logic [6:0]  cycle;
  logic        boundary;
  logic [3:0]  sample_level;
  logic        running;
  logic [14:0] chip;
  logic        feed_valid;
  logic        feed_sync;
  logic [63:0] feed_data;
  logic        smp_overflow;
  logic        smp_underflow;
  logic        sync_error;

  sic_chip_timer u_chip_timer (
    .clk      (clk_core),
    .reset_n  (core_reset_n),
    .running  (running),
    .level    (sample_level),
    .cycle    (cycle),
    .boundary (boundary)
  );

  sic_sample_path u_sample_path (
    .clk_mdmn     (clk_mdmn_root),
    .mdmn_reset_n (north_mdmn_reset_n),
    .smp_valid    (smp_valid),
    .smp_sync     (smp_sync),
    .smp_data     (smp_data),
    .clk          (clk_core),
    .reset_n      (north_core_reset_n),
    .cycle        (cycle),
    .boundary     (boundary),
    .level        (sample_level),
    .running      (running),
    .chip         (chip),
    .stage_valid  (feed_valid),
    .stage_sync   (feed_sync),
    .stage_data   (feed_data),
    .overflow     (smp_overflow),
    .underflow    (smp_underflow),
    .sync_error   (sync_error)
  );

  // ---------------------------------------------------------------------------
  // Estimate FIFO and north spine
  // ---------------------------------------------------------------------------

  logic             estimate_active;
  logic             estimate_full;
  logic             estimate_read;
  logic [72:0]      estimate_word;
  logic [3:0]       estimate_level;
  logic             push_request;
  logic [8:0]       push_tag;
  logic [63:0]      push_data;
  logic             push_acknowledge;
  logic             core_ready;
  logic [3:0]       pending;
  logic             commit_late;
  logic [3:0]       nsp_valid;
  logic [3:0]       nsp_strobe;
  logic [3:0][8:0]  nsp_tag;
  logic [3:0][63:0] nsp_data;

  sic_async_fifo #(
    .WIDTH         (73),
    .READER_CLEARS (1'b1)
  ) u_estimate_fifo (
    .write_clk     (clk_mdmn_root),
    .write_reset_n (north_mdmn_reset_n),
    .write_enable  (est_valid),
    .write_data    ({est_tag, est_data}),
    .write_active  (estimate_active),
    .write_full    (estimate_full),
    .read_clk      (clk_core),
    .read_reset_n  (north_core_reset_n),
    .read_enable   (estimate_read),
    .read_data     (estimate_word),
    .read_level    (estimate_level)
  );

  assign est_ready = estimate_active & ~estimate_full;

  sic_north_spine u_north_spine (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .boundary         (boundary),
    .running          (running),
    .chip             (chip),
    .estimate_level   (estimate_level),
    .estimate_word    (estimate_word),
    .estimate_read    (estimate_read),
    .push_request     (push_request),
    .push_tag         (push_tag),
    .push_data        (push_data),
    .push_acknowledge (push_acknowledge),
    .core_ready       (core_ready),
    .pending          (pending),
    .commit_late      (commit_late),
    .nsp_valid        (nsp_valid),
    .nsp_strobe       (nsp_strobe),
    .nsp_tag          (nsp_tag),
    .nsp_data         (nsp_data)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  logic [4:0]       chain_valid;
  logic [4:0]       chain_sync;
  logic [4:0][63:0] chain_data;
  logic [3:0]       south_valid;
  logic [3:0][21:0] south_data;

  assign chain_valid[0] = feed_valid;
  assign chain_sync[0]  = feed_sync;
  assign chain_data[0]  = feed_data;

  sic_stage u_stage0 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .stage_id      (2'd0),
    .nsp_valid     (nsp_valid[0]),
    .nsp_strobe    (nsp_strobe[0]),
    .nsp_tag       (nsp_tag[0]),
    .nsp_data      (nsp_data[0]),
    .res_in_valid  (chain_valid[0]),
    .res_in_sync   (chain_sync[0]),
    .res_in_data   (chain_data[0]),
    .res_out_valid (chain_valid[1]),
    .res_out_sync  (chain_sync[1]),
    .res_out_data  (chain_data[1]),
    .sym_valid     (south_valid[0]),
    .sym_data      (south_data[0]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  sic_stage u_stage1 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .stage_id      (2'd1),
    .nsp_valid     (nsp_valid[1]),
    .nsp_strobe    (nsp_strobe[1]),
    .nsp_tag       (nsp_tag[1]),
    .nsp_data      (nsp_data[1]),
    .res_in_valid  (chain_valid[1]),
    .res_in_sync   (chain_sync[1]),
    .res_in_data   (chain_data[1]),
    .res_out_valid (chain_valid[2]),
    .res_out_sync  (chain_sync[2]),
    .res_out_data  (chain_data[2]),
    .sym_valid     (south_valid[1]),
    .sym_data      (south_data[1]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  sic_stage u_stage2 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .stage_id      (2'd2),
    .nsp_valid     (nsp_valid[2]),
    .nsp_strobe    (nsp_strobe[2]),
    .nsp_tag       (nsp_tag[2]),
    .nsp_data      (nsp_data[2]),
    .res_in_valid  (chain_valid[2]),
    .res_in_sync   (chain_sync[2]),
    .res_in_data   (chain_data[2]),
    .res_out_valid (chain_valid[3]),
    .res_out_sync  (chain_sync[3]),
    .res_out_data  (chain_data[3]),
    .sym_valid     (south_valid[2]),
    .sym_data      (south_data[2]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  sic_stage u_stage3 (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .stage_id      (2'd3),
    .nsp_valid     (nsp_valid[3]),
    .nsp_strobe    (nsp_strobe[3]),
    .nsp_tag       (nsp_tag[3]),
    .nsp_data      (nsp_data[3]),
    .res_in_valid  (chain_valid[3]),
    .res_in_sync   (chain_sync[3]),
    .res_in_data   (chain_data[3]),
    .res_out_valid (chain_valid[4]),
    .res_out_sync  (chain_sync[4]),
    .res_out_data  (chain_data[4]),
    .sym_valid     (south_valid[3]),
    .sym_data      (south_data[3]),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      ()
  );

  // ---------------------------------------------------------------------------
  // South spine and residual egress
  // ---------------------------------------------------------------------------

  logic        sym_overflow;
  logic        res_overflow;
  logic        egress_valid;
  logic        egress_sync;
  logic [63:0] egress_data;

  sic_south_spine u_south_spine (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .fifo_reset_n (south_core_reset_n),
    .port_valid   (south_valid),
    .port_data    (south_data),
    .overflow     (sym_overflow),
    .clk_mdms     (clk_mdms_root),
    .mdms_reset_n (south_mdms_reset_n),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data)
  );

  sic_residual_egress u_residual_egress (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .fifo_reset_n (south_core_reset_n),
    .port_valid   (chain_valid[4]),
    .port_sync    (chain_sync[4]),
    .port_data    (chain_data[4]),
    .egress_valid (egress_valid),
    .egress_sync  (egress_sync),
    .egress_data  (egress_data),
    .overflow     (res_overflow),
    .clk_mdms     (clk_mdms_root),
    .mdms_reset_n (south_mdms_reset_n),
    .res_valid    (res_valid),
    .res_sync     (res_sync),
    .res_data     (res_data)
  );

  // ---------------------------------------------------------------------------
  // Rise-over-thermal meters
  // ---------------------------------------------------------------------------

  logic [12:0] noise_pre;
  logic [12:0] noise_post;
  logic [28:0] power_pre;
  logic [28:0] power_post;
  logic [15:0] rot_pre;
  logic [15:0] rot_post;
  logic        window_pre;
  logic        window_post;
  logic        rot_changed_pre;
  logic        rot_changed_post;

  sic_rot_meter u_meter_pre (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .word_valid   (feed_valid),
    .word_sync    (feed_sync),
    .word_data    (feed_data),
    .noise        (noise_pre),
    .power        (power_pre),
    .rot          (rot_pre),
    .window_ended (window_pre),
    .rot_changed  (rot_changed_pre)
  );

  sic_rot_meter u_meter_post (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .word_valid   (egress_valid),
    .word_sync    (egress_sync),
    .word_data    (egress_data),
    .noise        (noise_post),
    .power        (power_post),
    .rot          (rot_post),
    .window_ended (window_post),
    .rot_changed  (rot_changed_post)
  );

  // ---------------------------------------------------------------------------
  // Status events and register file
  // ---------------------------------------------------------------------------

  logic [5:0] core_events;
  logic [5:0] stretched_events;

  assign core_events = {sync_error, commit_late, sym_overflow, res_overflow, smp_underflow, smp_overflow};

  sic_event_stretch #(
    .WIDTH (6)
  ) u_event_stretch (
    .clk       (clk_core),
    .reset_n   (core_reset_n),
    .events    (core_events),
    .stretched (stretched_events)
  );

  // ---------------------------------------------------------------------------
  // Core status held for the register file
  // ---------------------------------------------------------------------------

  // The core reset reaches the far end of the die several nanoseconds after
  // its synchronizer's edge, too late for the next clk_axi edge. These
  // registers beside the register file take the register file's own copy of
  // the reset, so a read sees the core's status from before the reset or the
  // cleared one, never a value in between.
  logic        status_running;
  logic [14:0] status_chip;
  logic [3:0]  status_pending;
  logic [28:0] status_power_pre;
  logic [15:0] status_rot_pre;
  logic        status_window_pre;
  logic        status_rot_changed_pre;
  logic [28:0] status_power_post;
  logic [15:0] status_rot_post;
  logic        status_window_post;
  logic        status_rot_changed_post;
  logic [5:0]  status_events;

  always_ff @(posedge clk_core or negedge register_core_reset_n) begin
    if (!register_core_reset_n) begin
      status_running          <= 1'b0;
      status_chip             <= '0;
      status_pending          <= '0;
      status_power_pre        <= '0;
      status_rot_pre          <= '0;
      status_window_pre       <= 1'b0;
      status_rot_changed_pre  <= 1'b0;
      status_power_post       <= '0;
      status_rot_post         <= '0;
      status_window_post      <= 1'b0;
      status_rot_changed_post <= 1'b0;
      status_events           <= '0;
    end else begin
      status_running          <= running;
      status_chip             <= chip;
      status_pending          <= pending;
      status_power_pre        <= power_pre;
      status_rot_pre          <= rot_pre;
      status_window_pre       <= window_pre;
      status_rot_changed_pre  <= rot_changed_pre;
      status_power_post       <= power_post;
      status_rot_post         <= rot_post;
      status_window_post      <= window_post;
      status_rot_changed_post <= rot_changed_post;
      status_events           <= stretched_events;
    end
  end

  sic_register_file u_register_file (
    .clk              (clk_axi),
    .reset_n          (axi_reset_n),
    .word_reset_n     (axi_word_reset_n),
    .lock_reset_n     (lock_reset_n),
    .core_reset_n     (register_core_reset_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .pll_lock         (lock),
    .core_ready       (core_ready),
    .running          (status_running),
    .chip             (status_chip),
    .pending          (status_pending),
    .power_pre        (status_power_pre),
    .rot_pre          (status_rot_pre),
    .window_pre       (status_window_pre),
    .rot_changed_pre  (status_rot_changed_pre),
    .power_post       (status_power_post),
    .rot_post         (status_rot_post),
    .window_post      (status_window_post),
    .rot_changed_post (status_rot_changed_post),
    .events           (status_events),
    .push_acknowledge (push_acknowledge),
    .push_request     (push_request),
    .push_tag         (push_tag),
    .push_data        (push_data),
    .noise_pre        (noise_pre),
    .noise_post       (noise_post)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
