// ============================================================================
// sic_clock_reset.sv  Clock root, lock gate and reset synchronizers
// ============================================================================

module sic_clock_reset (
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic clk_scan,
  input  logic clk_mdmn,
  input  logic clk_mdms,
  input  logic rst_pll_n,
  input  logic rst_core_n,
  input  logic rst_axi_n,
  input  logic rst_mdmn_n,
  input  logic rst_mdms_n,
  input  logic test_mode,

  output logic clk_core,
  output logic clk_axi,
  output logic clk_axi_out,
  output logic clk_mdmn_root,
  output logic clk_mdms_root,
  output logic lock,
  output logic lock_reset_n,

  output logic core_reset_n,
  output logic register_core_reset_n,
  output logic axi_reset_n,
  output logic axi_word_reset_n,
  output logic north_core_reset_n,
  output logic north_mdmn_reset_n,
  output logic south_core_reset_n,
  output logic south_mdms_reset_n
);

  logic clk_core_ungated;
  logic lock_clear_n;
  logic gate_enable;
  logic divider_run;
  logic axi_divider;
  logic core_ports_n;
  logic modem_raw_n;
  logic mdms_seen_n;
  logic south_core_clear_n;
  logic south_mdms_raw_n;

  // ---------------------------------------------------------------------------
  // Core clock: scan mux, lock synchronizer, lock gate
  // ---------------------------------------------------------------------------

  // The mux comes before the gate so that the lock synchronizer runs on
  // clk_scan in test mode and can sit on a scan chain.
  sic_clock_mux u_core_mux (
    .clk0    (pll_clk),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk_core_ungated)
  );

  // LOCK is low whenever rst_pll_n is released and the PLL clock is stopped
  // during its reset, so the raw release needs no synchronizing.
  assign lock_clear_n = rst_pll_n | test_mode;

  sic_sync2 u_lock_sync (
    .clk     (clk_core_ungated),
    .reset_n (lock_clear_n),
    .d       (pll_lock),
    .q       (lock)
  );

  // The gate stays open while the divider is high, so that clk_axi ends its
  // high phase on the next clk_core edge before the clock stops.
  assign gate_enable = lock | axi_divider;

  sic_clock_gate u_core_gate (
    .clk         (clk_core_ungated),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_core)
  );

  // ---------------------------------------------------------------------------
  // AXI clock: divide by two, scan mux, forwarded copy
  // ---------------------------------------------------------------------------

  // The divider has no asynchronous clear, which would cut a phase of
  // clk_axi_out short. It follows lock through a register ahead of the gate,
  // which runs before lock, so the divider is cleared at the first edge that
  // the gate passes, comes out of an unknown state in simulation, and never
  // samples a late fall of lock itself. A core reset keeps clk_axi running.
  always_ff @(posedge clk_core_ungated) begin
    divider_run <= lock | test_mode;
  end

  always_ff @(posedge clk_core) begin
    axi_divider <= ~axi_divider & divider_run;
  end

  assign lock_reset_n = lock | test_mode;

  sic_clock_mux u_axi_mux (
    .clk0    (axi_divider),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk_axi)
  );

  sic_clock_buffer u_axi_out_buffer (
    .clk          (clk_axi),
    .buffered_clk (clk_axi_out)
  );

  // ---------------------------------------------------------------------------
  // Modem clocks
  // ---------------------------------------------------------------------------

  sic_clock_mux u_mdmn_mux (
    .clk0    (clk_mdmn),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk_mdmn_root)
  );

  sic_clock_mux u_mdms_mux (
    .clk0    (clk_mdms),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk_mdms_root)
  );

  // ---------------------------------------------------------------------------
  // Reset sources
  // ---------------------------------------------------------------------------

  // Core and AXI are held in reset while the gate is shut. Each FIFO pair
  // takes the AND of both of its sides, so either reset flushes both. A
  // sample-side reset also restarts the core, because the chip counts of the
  // stages must start again from the next sync word.
  //
  // The core and AXI domains read each other's registers while either runs,
  // so their resets are sampled: they assert and release at clk_core edges,
  // and only a loss of lock clears them at once, together. The modem sides
  // are asserted at once.
  assign core_ports_n     = rst_core_n & rst_mdmn_n;
  assign modem_raw_n      = core_ports_n & lock;
  assign south_mdms_raw_n = modem_raw_n & rst_mdms_n;

  // rst_mdms_n alone reaches the core side of the south FIFOs only at a core
  // clock edge, because the core reads their flags while it runs on. The
  // synchronizer takes the mdms side's reset, which follows the port at once.
  sic_sync2 u_mdms_seen_sync (
    .clk     (clk_core_ungated),
    .reset_n (lock_reset_n),
    .d       (south_mdms_reset_n),
    .q       (mdms_seen_n)
  );

  assign south_core_clear_n = lock & mdms_seen_n;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  // The synchronizers of the core-derived domains run on the clock ahead of
  // the lock gate, which runs while they are held in reset, so they reach
  // their reset state before the gate opens. The AXI one releases one edge
  // later so that the first edges of clk_axi still see it.
  sic_reset_edge u_core_reset_sync (
    .clk          (clk_core_ungated),
    .clear_n      (lock),
    .reset_n      (core_ports_n),
    .test_mode    (test_mode),
    .reset_sync_n (core_reset_n)
  );

  // A copy for the register file, whose push check must see a core reset at
  // the edge at which it asserts, so that the core's tree keeps no load at
  // the west end of the die
  sic_reset_edge u_register_core_reset_sync (
    .clk          (clk_core_ungated),
    .clear_n      (lock),
    .reset_n      (core_ports_n),
    .test_mode    (test_mode),
    .reset_sync_n (register_core_reset_n)
  );

  sic_reset_edge #(
    .STAGES (3)
  ) u_axi_reset_sync (
    .clk          (clk_core_ungated),
    .clear_n      (lock),
    .reset_n      (rst_axi_n),
    .test_mode    (test_mode),
    .reset_sync_n (axi_reset_n)
  );

  // The registers that the core reads are cleared one clk_core edge after the
  // slave, so at the third clk_axi edge after rst_axi_n in either phase of
  // clk_axi.
  always_ff @(posedge clk_core_ungated or negedge lock_reset_n) begin
    if (!lock_reset_n) begin
      axi_word_reset_n <= 1'b0;
    end else begin
      axi_word_reset_n <= axi_reset_n;
    end
  end

  sic_reset_edge u_north_core_reset_sync (
    .clk          (clk_core_ungated),
    .clear_n      (lock),
    .reset_n      (core_ports_n),
    .test_mode    (test_mode),
    .reset_sync_n (north_core_reset_n)
  );

  sic_reset_sync u_north_mdmn_reset_sync (
    .clk          (clk_mdmn_root),
    .reset_n      (modem_raw_n),
    .test_mode    (test_mode),
    .reset_sync_n (north_mdmn_reset_n)
  );

  sic_reset_edge u_south_core_reset_sync (
    .clk          (clk_core_ungated),
    .clear_n      (south_core_clear_n),
    .reset_n      (core_ports_n),
    .test_mode    (test_mode),
    .reset_sync_n (south_core_reset_n)
  );

  sic_reset_sync u_south_mdms_reset_sync (
    .clk          (clk_mdms_root),
    .reset_n      (south_mdms_raw_n),
    .test_mode    (test_mode),
    .reset_sync_n (south_mdms_reset_n)
  );

endmodule
