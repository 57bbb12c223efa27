// ============================================================================
// sic_estimate_slot_bind.sv  Estimate slot check bound into the top
// ============================================================================

bind monowai_sic sic_estimate_slot u_estimate_slot (
  .clk           (clk_core),
  .reset_n       (core_reset_n),

  .fifo_clk      (u_estimate_fifo.write_clk),
  .fifo_reset_n  (u_estimate_fifo.write_reset_n & u_estimate_fifo.read_reset_n),
  .fifo_push     (u_estimate_fifo.write_enable & u_estimate_fifo.write_active & ~u_estimate_fifo.write_full),
  .fifo_word     (u_estimate_fifo.write_data),

  .take_estimate (u_north_spine.take_estimate),
  .head_tag      (u_north_spine.head_tag),
  .head_data     (u_north_spine.head_data),
  .take_push     (u_north_spine.take_push),
  .push_tag      (u_north_spine.push_tag),
  .push_data     (u_north_spine.push_data),

  .copy_write    ({u_stage3.u_est1.enable & u_stage3.u_est1.write, u_stage3.u_est0.enable & u_stage3.u_est0.write,
                   u_stage2.u_est1.enable & u_stage2.u_est1.write, u_stage2.u_est0.enable & u_stage2.u_est0.write,
                   u_stage1.u_est1.enable & u_stage1.u_est1.write, u_stage1.u_est0.enable & u_stage1.u_est0.write,
                   u_stage0.u_est1.enable & u_stage0.u_est1.write, u_stage0.u_est0.enable & u_stage0.u_est0.write}),
  .copy_address  ({u_stage3.u_est1.address, u_stage3.u_est0.address,
                   u_stage2.u_est1.address, u_stage2.u_est0.address,
                   u_stage1.u_est1.address, u_stage1.u_est0.address,
                   u_stage0.u_est1.address, u_stage0.u_est0.address}),
  .copy_data     ({u_stage3.u_est1.write_data, u_stage3.u_est0.write_data,
                   u_stage2.u_est1.write_data, u_stage2.u_est0.write_data,
                   u_stage1.u_est1.write_data, u_stage1.u_est0.write_data,
                   u_stage0.u_est1.write_data, u_stage0.u_est0.write_data})
);
