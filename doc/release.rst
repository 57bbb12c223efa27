===========
Release 2.2
===========

1 Design
========

Release 2.2 of monowai-sic is a new top level of the hard block
``monowai_sic``, in IHP SG13G2 at a core clock of 117.9648 MHz. The four
instances of the hardened partition ``sic_stage`` are those of release 2.1,
unchanged in RTL, layout and views. The top's RTL changed where the resets
enter the core and AXI domains, and the top was laid out again with the flow
of release 2.1. The integration notes (doc/integration.rst) describe the
block.

2 Changes since release 2.1
===========================

A reset now reaches the registers that another domain reads only at a clock
edge, in both directions (doc/design_review.rst, row F9; specification,
section 2.3).

- The core and AXI resets pass synchronizers on the core clock when asserted
  as when released. A core reset acts from the second core clock edge after
  it is asserted and the AXI slave from the third. Only a loss of lock
  resets both domains at once.
- The waiting CFG_PUSH word, its tag, NOISE_PRE and NOISE_POST are cleared
  at the third clk_axi edge after rst_axi_n, through their data.
- The register file reads the core's status through registers beside it,
  on its own copy of the core reset, so a read returns a value from before a
  core reset or after it.
- The words of the sample and estimate FIFOs are cleared by the core side's
  reset.
- A push at the first clk_axi edge after a core reset is asserted is taken
  before the reset acts and dropped with it as a waiting word. From the
  second edge a push gets SLVERR.

ID stays 0x53494302, and the register map, the ports, their places and the
fill rules are those of release 2.1. The top's LEF keeps its outline and
every pin shape, and only its pins' antenna figures changed, with its timing
views and SDC. The partition's views are release 2.1's.

The testbench follows section 2.3, the project's reset crossing check judges
every register on the PLL's clocks, and a new check times the paths through
the clear pins into the register file (``make check-reset-assertion``).
runs/repairs_2_2.rst records the runs.

3 Earlier releases
==================

Releases 1.3, 1.4, 2.0 and 2.1 are rebuilt from their release commits, not
from this tree. Their hand-off views are kept as records in
handoff/records/ (handoff/records/README.rst). Their release notes are
doc/release_2_1.rst, doc/release_2_0.rst, doc/release_1_4.rst and
doc/release_1_3.rst.

4 Sign-off
==========

Both levels were built from an empty build folder and signed off by
``make signoff`` with ``--record`` in a clean checkout of 4e16d27 (run 95,
2 h 12 min). The partition's layout and views equal release 2.1's. The
sign-off's verdicts were::

    SIGNOFF PASS sic_stage: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN monowai_sic (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record

The top's one open check is its mutant bar, on the 'tool:' row of
signoff/pending (section 6). Every LEF, Liberty and SDC view built in run
95 equals the one committed in handoff/views (the sign-off's rebuilt check,
10 of 10 at each level). Every project check and negative case of ``make
signoff`` passed in run 95 but ``make report-load-duty``, which could not
name the top's new status registers, since they stand in the top module
itself. The check was mended at a890dfa, and it and its negative case then
passed on run 95's build.

A release run (``signoff run --release``) was not made for the top, since a
release admits no open item, nor for the partition in this release.

5 Figures
=========

The figures of run 95, at the slow corner for setup and the fast corner
for hold unless named otherwise:

===============================  ==========================  ==========================
Figure                           sic_stage                   monowai_sic
===============================  ==========================  ==========================
Die                              1188.00 x 1190.70 um        5552.16 x 1394.82 um
Setup slack                      +1.214 ns                   +0.336 ns (flat +0.334 ns)
Hold slack                       +0.087 ns                   +0.073 ns (flat +0.072 ns)
Power at the workload            25.162 mW                   121.396 mW with the four
                                                             partitions
Logic cells (sign-off size)      23,943                      13,768
Cell area                        563,404 um2                 428,971 um2
Static drop                      0.044%                      0.383%
Core insertion and skew, flat    -                           4.330 ns, 0.437 ns
Mutants caught                   28 of 30, control 19 of 20  24 of 30, control 18 of 20
===============================  ==========================  ==========================

The README's table gives every target with its check.

6 Open items
============

- The top is not signed off. Its mutant bar stands at 24 of 30 caught
  against 26 (run 95). The sign-off's proofs leave survivors 2, 5, 7, 17
  and 21 undecided at their CPU limits; the project's stand-in proofs show
  each equal to the RTL at the ports of its module or part. Survivor 23,
  which removes the reset of one of the register file's status registers,
  is a miss that only a simulation with real delays can show
  (runs/mutants.rst, section 9).
- The hand-off SPEF leaves the metal fill out; the fill bound holds every
  slack positive (doc/integration.rst, section 10).
- ID was not raised, although the reset timing of the core and AXI domains
  changed; a host cannot tell release 2.1 from 2.2 by ID.

7 Corrections after the release
================================

The design, its layout and its views are those of release 2.2. Two
sentences of the specification's reset timing were corrected to the
design's behaviour: ARREADY after rst_pll_n is counted from the later of
the release of rst_axi_n and the start of clk_axi_out (section 2.3), and
CFG_PUSH takes a write again from the fourth or fifth clk_axi edge after
rst_core_n is released (sections 2.3 and 8). The testbench now judges
ARREADY before the AXI reset acts and after every AXI or PLL reset, and the
response to pushes around the end of a core reset
(runs/bench_reset_timing.rst). ``make signoff`` with ``--record`` in a
clean checkout of 561d04f (run 98, 2 h 34 min) built the same layout and
views, gave the same verdicts and figures as run 95, and passed every
project check and negative case (runs/corrections_2_2.rst).
