==================================
Run 1: first synthesis and USERS
==================================

The partition was synthesized at the slow corner with the project's
synthesis script (tools/), the partition's functional SDC and the technology
LEF, once for each accepted value of USERS, on the RTL of commit "Partition
RTL and its unit harness". The table gives the cell counts from the
synthesis report.

=====  ======  =============  =========  ========  ================
USERS  Cells   Area (um2)     Registers  Buffers   Synthesis WNS
=====  ======  =============  =========  ========  ================
6      29,248  766,465        4,678      1,455     -0.57 ns
7      29,566  785,701        4,972      1,410     -1.05 ns
8      30,039  806,709        5,266      1,731     -0.21 ns
=====  ======  =============  =========  ========  ================

The area includes the four SRAMs (300,569 um2). USERS = 6 comes nearest the
estimate of 17,000 cells and was set in the RTL. The count hardly depends on
USERS, because most of the partition does not scale with it: the four
complex multipliers of despreading, the eight complex products of
regeneration, the two code generators, the 64-bit input, cancellation and
east port pipelines, and the spine capture. The per-user parts (two banks of
settings with 42-bit long-code masks, accumulators and decision stores) and
the per-finger parts (delays, bank selects and previous-chip registers) make
up the difference of about 400 cells a user.

The partition is therefore 72% over the estimate, and inside the
specification's limit of 34,000 cells. The synthesis WNS is the synthesis
tool's own estimate with its wire model; the placed figures in runs/ are the
ones that count.
