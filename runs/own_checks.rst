===================================
Run 10: the project's own checks
===================================

The checks that the sign-off command does not make were run on the layout of
runs 8 and 9 (commit 0f9894d), as ``make signoff`` runs them: flat timing and
the clock checks with the sign-off's own extraction of each corner. Each
check also has a negative target that was run and failed as it must (a
swapped or missing chain cell, a register without its reset, a tightened
period, a missing parasitics file, a cell in the PLL keep-out, a narrowed PLL
supply strap, a partition with duplicated flops, among others).

The table lists the figures.

============================================  =========  =======  ======
Figure                                        Measured   Limit    Result
============================================  =========  =======  ======
flat setup, func, slow (both levels)          +0.053 ns  0        pass
flat hold, func, fast                         +0.021 ns  0        pass
flat setup, shift, slow                       +7.433 ns  0        pass
flat hold, shift, slow                        +0.114 ns  0        pass
flat setup, shift, fast                       +8.053 ns  0        pass
flat hold, shift, fast                        +0.021 ns  0        pass
core insertion from u_pll/CLK, slow           4.894 ns   5.1 ns   pass
core skew over 20,848 register and SRAM pins  0.511 ns   0.8 ns   pass
clk_axi_out against the AXI port registers    0.171 ns   0.34 ns  pass
partition utilization (routed)                51.76%     52%      pass
cells and core shapes in the PLL keep-out     0 and 0    0        pass
PLL supply drop at 4 mA (VDDPLL, VSSPLL)      0.028%     2%       pass
scan shift, 4 chains of sic_stage             all        -        pass
scan shift, 8 chains of monowai_sic           all        -        pass
control outputs unknown after 6 resets        0 of 11    0        pass
floorplan targets of both routed levels       all met    -        pass
============================================  =========  =======  ======

The worst flat paths are the reset of the partitions' registers at setup
(u_stage0/u_east.residual, RESET_B) and the SRAM data input u_est0 A_DIN[33]
at hold, which is also the partition's own worst hold. The AXI divider,
clocked about 1.6 ns ahead of the core registers on purpose, is reported apart
from the skew.

The flow's own extraction is a single nominal one. Read with it in place of
the sign-off's, the flat run gives -0.073 ns of hold in shift at slow, on
the path from the sample FIFO's read pointer into its synchronizer, where
the sign-off's extraction gives +0.114 ns. ``make check-flat-timing`` alone
reads the flow's extraction; ``make signoff`` passes the sign-off's.

Not checked: the typical corner in flat timing, capture in test mode (only
shift is simulated), shift timing in simulation (the runs have no delays),
and resets applied in the middle of a transfer in the four-state run.
