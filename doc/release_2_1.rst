===========
Release 2.1
===========

1 Design
========

Release 2.1 of monowai-sic is a new mask set, all layers, of the hard block
``monowai_sic``: the top level with the PLL black box and four instances of
the hardened partition ``sic_stage``, in IHP SG13G2 at a core clock of
117.9648 MHz. It repairs seven faults of release 2.0 against the cdma2000
standard and the interface specification, and both levels were laid out
again from the repaired RTL with the flow of release 2.0.
The integration notes (doc/integration.rst) describe the block.

2 Changes since release 2.0
===========================

The function changes are these (doc/design_review.rst, rows F1 to F7).

- The short PN sequences are cdma2000's zero-offset I and Q, and each
  user's long code runs on from the sync across every PN period
  (specification, section 6.1, which also says how a host derives M(u)
  from a mobile's long-code mask and the system time at the sync).
- A commit that reaches a stage before its sync with C at or below -255 is
  in force at once, from chip 0 (section 5.1).
- A write to CFG_PUSH or STATUS acts on the whole word whatever WSTRB.
- clk_axi_out stops and starts with whole phases when rst_pll_n is
  asserted (section 2.1).
- rst_axi_n reaches the registers that the core reads, and rst_mdms_n the
  core side of the south FIFOs, only at a clock edge, and a core reset
  refuses a push from the next clk_axi edge (section 2.3).

ID stays 0x53494302. The register map is unchanged, and the repairs bring
the design to the specification of function revision 02 as corrected.
The ports, their order on each edge and the fill rules are those of release
2.0. The new netlists gave slightly smaller outlines by release 2.0's sizing
rule (partition 1188.00 x 1190.70 um, top 5552.16 x 1394.82 um), so pin
positions, the spare grid, every layer and every timing view changed, and
no view of an earlier release fits release 2.1.

The testbench gained a test for each repair and a check of the estimate
slot, and the partition's unit cases run in CI (``make check-unit``). The
project's own ``make check-reset-crossing`` fails where an asynchronous
reset of one domain reaches a core register. runs/repairs_2_1.rst records
the runs.

3 Earlier releases
==================

Releases 1.3, 1.4 and 2.0 are rebuilt from their release commits, not from
this tree. Their hand-off views are kept as records in handoff/records/
(handoff/records/README.rst, which gives the rebuilds and their results).
The release notes of 2.0, 1.4 and 1.3 are doc/release_2_0.rst,
doc/release_1_4.rst and doc/release_1_3.rst.

4 Sign-off
==========

Both levels were built from an empty build folder and signed off by
``make signoff`` with ``--record`` in a clean checkout of 196eb23 (run 86,
1 h 54 min). The sign-off's verdicts were::

    SIGNOFF PASS sic_stage: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN monowai_sic (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record

The top's one open check is its mutant bar, on the 'tool:' row of
signoff/pending (section 6). Every LEF, Liberty and SDC view built in run
86 equals the one committed in handoff/views (the sign-off's rebuilt check,
10 of 10 at each level). Every project check and negative case of ``make
signoff`` passed in run 86 but ``make report-load-duty`` and its negative
case, which could not type a register with a synchronous set; the check was
mended at a3a0f9b, and both then passed on run 86's build.

A release run (``signoff run --release``) was not made for the top, since a
release admits no open item, nor for the partition in this release.

5 Figures
=========

The figures of run 86, at the slow corner for setup and the fast corner
for hold unless named otherwise:

===============================  ==========================  ==========================
Figure                           sic_stage                   monowai_sic
===============================  ==========================  ==========================
Die                              1188.00 x 1190.70 um        5552.16 x 1394.82 um
Setup slack                      +1.214 ns                   +0.170 ns (flat +0.168 ns)
Hold slack                       +0.087 ns                   +0.076 ns (flat +0.075 ns)
Power at the workload            25.162 mW                   121.348 mW with the four
                                                             partitions
Logic cells (sign-off size)      23,943                      13,706
Cell area                        563,404 um2                 429,142 um2
Static drop                      0.044%                      0.382%
Core insertion and skew, flat    -                           4.600 ns, 0.601 ns
Mutants caught                   28 of 30, control 19 of 20  24 of 30, control 18 of 20
===============================  ==========================  ==========================

The README's table gives every target with its check.

6 Open items
============

- The top is not signed off. Its mutant bar stands at 24 of 30 caught
  against 26 (run 86). The sign-off's proofs leave survivors 2, 4, 6, 17
  and 22 undecided at their CPU limits; the project's stand-in proofs show
  each equal to the RTL at the ports of its module or part. Survivor 26,
  which inverts clk_ref at the PLL, is a miss that the specification
  allows (runs/mutants.rst).
- The hand-off SPEF leaves the metal fill out; the fill bound holds every
  slack positive (doc/integration.rst, section 10).
- ID was not raised, although the function changed where it departed from
  the standard and the specification; a host cannot tell release 2.0 from
  2.1 by ID.
