=====================================================
Run 13: hand-off views and flat timing on them
=====================================================

``make handoff-files`` was run on the layouts of commit 57b4bc0 (flow with
extraction at the sign-off's RC corners and the repair stage), with the
flow's own parasitics of each level in build/LEVEL/parasitics/. It wrote the
flat netlist, one flat SPEF for each of slow, typ and fast, the top's SDC
for each mode and corner, the partition's budget SDCs, the LEF and Liberty of
both levels and the manifest, in 85 s. Then ``make check-flat-timing``,
``make check-clocks``, ``make check-flat-signoff`` and ``make
check-timing-negative`` were run on those views. The sign-off figures are
those of ``signoff run --only slack`` on the same layouts (build/so_slack_top
and build/so_slack_stage), passed to the comparison with FLAT_SIGNOFF_TOP and
FLAT_SIGNOFF_STAGE.

    flat SPEF, slow: 168825 nets, 774 top nets joined to partition pins,
    0 partition ports open at the top, 0 partition pins without inner parasitics
    drivers without parasitics and without load: 6

The flat check reads only the handed-off files: the flat netlist, the flat
SPEF of its corner (one read_spef, no -path) and the hand-off SDC of its mode
and corner. Its figures are compared below with the lower of the two levels'
sign-off figures. The partition's figure leaves out its port paths, which end
at its budgets, because the flat run times the real paths through the top in
their place.

======  ======  =====  =========  ===========  ==========  =========  ===========
Mode    Corner  Check  Top (ns)   Stage (ns)   Sign-off    Flat (ns)  Difference
======  ======  =====  =========  ===========  ==========  =========  ===========
func    slow    setup  0.109      0.637        0.109       0.110      +0.5 ps
func    slow    hold   0.310      0.277        0.277       0.277      +0.3 ps
func    typ     setup  1.723      3.506        1.723       1.722      -0.6 ps
func    typ     hold   0.200      0.163        0.163       0.164      +0.6 ps
func    fast    setup  2.484      5.167        2.484       2.464      -19.8 ps
func    fast    hold   0.128      0.101        0.101       0.101      -0.4 ps
shift   slow    setup  7.415      32.160       7.415       7.415      +0.3 ps
shift   slow    hold   0.311      0.277        0.277       0.277      +0.3 ps
shift   typ     setup  7.838      35.029       7.838       7.838      -0.0 ps
shift   typ     hold   0.200      0.163        0.163       0.164      +0.6 ps
shift   fast    setup  8.048      36.690       8.048       8.048      +0.2 ps
shift   fast    hold   0.128      0.101        0.101       0.101      -0.4 ps
======  ======  =====  =========  ===========  ==========  =========  ===========

Every row is within 20 ps. The one near the limit, func setup at fast, ends
at scan_out[6]. The sign-off counts that output from the clock at its
reference register and credits the clock path that the two share. Written as
a value, the output delay gets no such credit, so the flat run reads the path
19.8 ps worse. Any output budget that counts from the mean register arrival
has the same loss, as large as the reconvergence credit of its path.

That explanation was wrong: the two figures of the row belong to different
paths, and on the same path the hand-off SDC reads about 170 ps worse at this
corner, from output delays that counted from the wrong arrival of the
reference, mended at commit 2c49a61 (runs/closure_signoff.rst, section 6.2).

The first tries of the SDC writer were wrong in two ways, both seen in the
flat run and mended before these figures. The arrival was taken from the
clock's edge, while a port delay on the generated clock clk_axi counts from
the clock at its source, which already holds the latency from the PLL pin, so
that latency was counted twice (func hold -0.910 ns at fast on scan_out[1]).
The arrivals are now taken from the clock's source. A list of two port
queries in the shift SDC was written as two arguments, which the timer
refused.

make check-clocks on the same views gave a core insertion of 4.231 ns at
slow (limit 5.1 ns), a skew of 0.423 ns (limit 0.8 ns) and clk_axi_out within
0.175 ns of the AXI port registers at slow and 0.073 ns at fast (limit
0.34 ns).

Each negative case of check-timing-negative failed as it must, among them the
two new ones:

    failed as expected, missing: missing input: build/checks/timing/negative/input/final.spef
    failed as expected, corner: parasitics of corner fast in a slow session
    failed as expected, partition: no cell of partition u_stage3 in the flat netlist
    failed as expected, signoff: a row over 1 ps

``signoff run --only rebuilt`` passed at both levels after ``make
handoff-commit`` (6 of 6 views of the partition, 10 of 10 of the top).

Not run or not checked: ``make handoff`` itself from a clean checkout (the
layouts were built by the flow beforehand, and the two recursive builds were
not repeated), the whole sign-off on these layouts, GDS, LVS and antenna
checks of the hand-off layout, and the flat netlist against the hierarchical
one by an equivalence check. The manifest is not compared by the sign-off,
because it names the commit and so changes with every build.

The layouts were then rebuilt on commit d191518, and the hand-off, the flat
check and ``signoff run --only slack`` of both levels were repeated on them.
Every row was again within 20 ps, the largest difference +0.9 ps (func setup
at slow, flat +0.098 ns against the top's +0.097 ns). The func setup at fast
no longer ends at a scan output (flat +2.361 ns, sign-off +2.361 ns).
handoff/views holds the views of this second build. The negative cases were
not repeated on it.
