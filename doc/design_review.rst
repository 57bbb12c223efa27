=====================
Design review record
=====================

1 Findings
==========

The plan was worked through against the requirements with concrete cases:
chip counts across the chain, bank swaps around a commit, delay jumps,
resets of one domain, clock arrival at the port registers, scan shift across
domains and SRAM hold. The table lists each fault that a case showed, with
its severity, the fix taken into the specification and the test or run that
covers it. Runs named ``test=...`` are runs of the top-level testbench.

=====  ===========================================================  ========  ==========================================================  ===========================================
Id     Failing case                                                 Severity  Fix                                                         Covered by
=====  ===========================================================  ========  ==========================================================  ===========================================
R1     With one slot table in every stage and the input written     high      The 192 chips run from east port register to east port      test=delay_extremes (sync word 1,536 words
       before cancellation, a downstream stage writes a word one              register, and each input write is 3 cycles after the        later, D = 0 and D = 127 through all
       period late, so each stage adds a chip and stage k                     upstream output slot inside the same period                 four stages)
       despreads k chips off the code
R2     After a commit at chip C, despreading swaps at once but      high      Three bank selects per entry (despreading, spreading,       test=commit
       regeneration reaches C up to 192 chips later; the next                 regeneration); the top forwards nothing to the stage
       update overwrites a bank still in use                                  until its count passes C + 256
R3     A change of Walsh code, gain or mask at C spreads chips      medium    Spreading selects its set by the chip it spreads, under     test=commit (gain and Walsh change at a
       near C with the wrong set whichever select it follows                  the same pending rule                                       commit)
R4     A finger moved from D = 120 to D = 8 has old and new chips   medium    Two regeneration passes per finger and period, old set for  test=delay_jump
       landing on the same output positions, and one pass leaves              chips before C and new set from C
       about 56 chips uncancelled
R5     Fingers that despread their own arrival chip mix symbols     medium    All fingers despread chip n - 64 at position 2c + D; the    test=delay_extremes
       in one accumulator                                                     decision has 64 chips of budget
R6     A core reset that also reset the PLL stopped clk_axi in      high      Own PLL reset, glitch-free lock gate, core and AXI held in  test=resets_alone
       the middle of an AXI read                                              reset while the gate is shut
R7     AXI budgets counted from clk_axi at the registers hide an    medium    clk_axi_out from the leaf level of the AXI tree; AXI ports  sign-off timing in func at both corners;
       input hold failure of up to 3 ns                                       timed against clk_axi_out at the pin                        make check-clocks
R8     In shift, one chain through several clock trees misses hold  medium    One top chain per domain, lockup latches at every change    sign-off timing in shift; scan shift
       at every change of tree                                                of tree, shift hold repaired in the flow                    simulation (make check-scan-shift)
R9     Top registers balanced to the partition pins sit 1.6 ns      medium    The top's tree takes each partition clock pin as a sink     make check-clocks, make check-flat-timing
       ahead of the partition registers, so skew reaches 1.3 ns               with the partition's own insertion
R10    One delay cell per SRAM input leaves SRAM hold 0.24 ns       low       Two delay cells per SRAM input, or a falling-edge launch    sign-off hold at slow and fast
       short at slow
S1     A commit that rewrites only the estimates swapped the        high      Each entry keeps its own bank select, and a commit swaps    test=partial_update
       whole set back to a bank whose delays and settings were                only the entries written since the previous commit
       never written
S2     A commit held behind another stage's word arrives after its  high      When forwarding a commit, the top moves a C that is less    test=late_commit
       chip, so despreading and regeneration swap at different                than 2 chips ahead of the stage's despreading chip to the
       chips and later writes hit a live bank                                 next multiple of 64 and sets STATUS.COMMIT_LATE
S3     Chip periods of exactly 96 cycles cannot follow samples on   high      The chip period lasts 95, 96 or 97 cycles from the sample   test=rate
       an asynchronous modem clock; 20 ppm overflows an 8-word                FIFO level; the slot table ends by cycle 94 and the stage
       FIFO within a second                                                   delay is 192 periods
=====  ===========================================================  ========  ==========================================================  ===========================================

The changes of the plan's sections 3 to 5 (the PLL keep-out closed on every
routing layer, the AXI divider tap and the top fed at all four edges) were
reviewed in the same way. Cases that closed: the corridor to the PLL's pins
(four Metal3 nets, about 10 fF on the PLL output, and no room for any other
net or cell), hold across the divider tap at the fast corner and in shift,
and the grid joined at the east and west edges alone (0.66% by hand against
the 1% share; the north and south edges alone fail). The findings are these.

=====  ===========================================================  ========  ==========================================================  ===========================================
Id     Failing case                                                 Severity  Fix                                                         Covered by
=====  ===========================================================  ========  ==========================================================  ===========================================
S4     Shift with the PLL stopped or in reset: if the lock gate     medium    None needed in the RTL, whose gate has test_mode as its     make check-scan-shift (every chain with all
       followed lock alone, the core and partition chains would               test enable; the specification and plan now say so          resets held, rst_pll_n included)
       get no clock
S5     The divider register is a clk_core register clocked about    medium    The plan defines the skew set and leaves the divider out    make check-clocks (divider reported apart)
       1.3 ns before the latest core register, so a skew over all             with its reason; the stale reason of the route stage's
       of them fails                                                          setup margin is replaced
S6     Insertion and skew stated without corner and derate; with    medium    The plan states the measurement: slow corner, 5% late       make check-clocks (4.894 ns, 0.511 ns)
       the late derate the latest register could pass 5.1 ns                  derate, late arrivals of the rising edge
S7     The integration notes said the 20 um round the PLL holds no  medium    The notes name the supply straps and the corridor and ask   doc/integration.rst, section 2
       wiring, though the PLL's supply and signal nets cross it,              the chip to keep its own wiring outside the die there
       and the zone reaches within 0.2 um of the west edge
=====  ===========================================================  ========  ==========================================================  ===========================================

The change of metal revision 02 (interface specification, section 9, and
plan, section 10) was worked through in the same way, with reads placed on
and around a meter's latch at both clk_axi phases, each reset alone between a
latch and a read, and a wire from the east end to the nearest spare. The
findings are these.

=====  ===========================================================  ========  ==========================================================  ===========================================
Id     Failing case                                                 Severity  Fix                                                         Covered by
=====  ===========================================================  ========  ==========================================================  ===========================================
E1     NEW set from the meter's last stage lets a read at one       high      The meter flags each latch for two core cycles, which       test=rot_latch (reads on, before and after
       clk_axi phase return a new ROT with NEW = 0, and flag the              covers the first clk_axi edge that sees the new ROT at      the latch at both phases), test=rot_pair
       stale figure on the next read                                          either phase; the read flag is in the clk_axi domain
E2     No spare lies within 620 um of the east end, and the         medium    The change takes the meter's latch stage, which release     make eco-hop-budget (0.80 ns on Metal3 and
       meter's own flop cannot drive that hop on Metal3 within                1.3 placed 190 um from a west cluster, so no hop from the   0.42 ns on Metal5 from the east end),
       the 0.8 ns slew limit                                                  east end is drawn; the plan gives the grid's real reach     make eco-spare-reach; sign-off electrical
E3     A core or modem reset clears the meter but not a flag        high      NEW is gated by the meter's window flag, and the first      test=rot_resets, test=rot_resets_together,
       reset by the AXI reset, so ROT_POST reads NEW = 1 beside               latch after a core reset clears the read flag through the   make eco-four-state
       ROT = 0 and bit 31 = 0                                                 meter's latch flag
E4     The old ID and ROT format sit in the model, the committed    medium    The model, case generator and four-state bench are patched  make eco-model (in CI), make eco-four-state,
       cases and the four-state bench, so a patch of RTL and                  too, and the changed cases stand in tests/cases/revision02  make eco-bench-negative
       testbench alone fails every case and the four-state check
E5     CI with lock, design and bench alone on the ECO lets a       medium    CI runs the ECO's configuration with coverage and mutants   make ci (ci-function on all three
       landing weaken the new bit's test unseen                               as well, beside the partition and the frozen top            configurations)
=====  ===========================================================  ========  ==========================================================  ===========================================

The make targets named in rows E1 to E5 ran the patched sources of release
1.4 and left the build when revision 02 was folded into the mainline. They
run at the release commit 3c18f62. In release 2.0 the bench runs named there
(test=rot_latch, rot_pair, rot_resets and rot_resets_together) cover E1 and
E3 on the RTL and the netlists of both levels, make check-four-state covers
E3 on the routed top, make ci-model covers E4, and make ci runs both
configurations with coverage and mutants (E5). E2 is closed by the top's
spare grid over the east end (make check-spare-reach).

Release 2.0 (plan, sections 4.1 and 5.1) was worked through against the
same documents, with the kit's Liberty for the gate. Its findings, and the
test or run that covers each, are these.

=====  ===========================================================  ========  ==========================================================  ===========================================
Id     Failing case                                                 Severity  Fix                                                         Covered by
=====  ===========================================================  ========  ==========================================================  ===========================================
P1     Gates and operand holds written by hand miss loads: the      high      Gates are inferred by synthesis from the RTL's own load     sign-off equiv and rtl, gatesim and bench
       input buffer's read register also feeds cancellation, and              conditions, with the RTL frozen; the proof uses the         on both levels; make equivalence
       a gate on regeneration's previous chip keyed to pass 0                 synthesis hints; no operand isolation was made              (synthesis and placed netlist of the
       misses the hand-over after each commit                                                                                             partition)
P2     A gate on an AXI port register takes it 0.3 to 0.5 ns        medium    The AXI port registers (212 bits) are named to synthesis    make check-clocks (clk_axi_out 0.175 ns
       after clk_axi_out, and the forwarded clock's tap walk                  as exceptions; the top has no inferred gate at all          at slow) and its negative case gated
       stops at gate pins                                                                                                                 (1.633 ns); make report-clock-gates
P3     "52% within one point" passes 52.6 to 53%, which the         medium    The window is 51.5 to 52.5%, and the sizing rule was        make check-utilization (52.05%) and its
       utilization check fails, and the sizing rule was fitted                refitted on a trial route of the gated netlist              negative case util_fewer_cells
       on the netlist with multiplexers
P4     The gate has drive 1 and no larger twin; unpadded skew       medium    Each gate drives one buf_4 or buf_8 leaf buffer at its      make check-gate-placement, make
       reaches about 1.0 ns and padded insertion about 4.8 to                 bank's centre; the tree is built on the clock net and       check-clocks (4.656 ns, 0.446 ns), flat
       5.0 ns against 5.1                                                     counts the time behind each gate                            gating checks, sign-off clocks and
                                                                                                                                          electrical
P5     Keeping ID 0x53494302 while ID's low byte is the metal       medium    Section 9 of the specification says that ID names the       test=axi+rot_flag+revision_id; the
       revision would misstate the new mask set's revision                    function and register map, and the hand-off notes name      integration notes, section 12
                                                                              the mask set
=====  ===========================================================  ========  ==========================================================  ===========================================

Release 2.1 repairs faults of the design against the cdma2000 standard that
it claims and against this specification, found after release 2.0, and
release 2.2 repairs F9, found after release 2.1. Each repair has a test that
fails on the RTL of the release before and passes on the repaired one, or,
where a simulation cannot show the fault, a check of its own.

=====  ===========================================================  ========  ==========================================================  ===========================================
Id     Failing case                                                 Severity  Fix                                                         Covered by
=====  ===========================================================  ========  ==========================================================  ===========================================
F1     The short PN sequences were not cdma2000's: the Q taps were  high      The standard Q taps (0, 3, 4, 5, 6, 10, 11, 12) and the     make check-unit (short_pn: every decision
       the reciprocal of P_Q, and chip 0 was not the 1 after the              zero-offset windows 0x5C95 and 0x5D79 in the model, the     equals the bit of an independent standard
       15 zeros, so a real mobile was despread to noise                       code generator and section 6.1                              transmitter); model self-test
F2     The long code restarted at every PN period, so a mobile's    high      The long register is loaded once, at chip 0 after the       make check-unit (long_code across the
       code was matched for one period at most                                sync, and runs on; section 6.1 gives M(u) from the          count's wrap, and wrap); model self-test
                                                                              mobile's chips at the sync                                  against an independent generator
F3     A commit that reached a stage before its sync with C at or   high      Before the sync a commit with C at or below -255 puts its   test=presync_commit; make check-unit
       below -256 waited for the count to wrap, and later words               set in force at once; section 5.1 says so                   (early_commit, early_commit_255,
       joined its set                                                                                                                     commit_twice)
F4     Byte strobes acted on CFG_PUSH and STATUS writes             medium    The push tag and the sticky clear take the whole word       test=push_strobes
F5     rst_pll_n cut the high phase of clk_axi_out short            high      The divider has no asynchronous clear and follows lock      test=clock_stop, and the bench's phase
                                                                              through a clk_core register; the gate stays open while      check of clk_axi_out on every run
                                                                              clk_axi is high
F6     rst_axi_n reached core registers through the push word and   high      The push word and NOISE registers take rst_axi_n through    make check-reset-crossing and its negative
       NOISE_PRE and NOISE_POST, and rst_mdms_n through the south             their data at the third clk_axi edge, and the south FIFOs'  case; sign-off crossings
       FIFOs' flags, each asynchronously                                      core side takes rst_mdms_n at a core edge, each through a
                                                                              synchronizer
F7     A push in the first two clk_axi cycles of a core reset got   medium    The core-ready flag has a reset synchronizer of its own     test=push_in_reset
       OKAY and was dropped                                                   and falls at the clk_core edge at which the core reset
                                                                              acts, so a push from the second clk_axi edge gets SLVERR;
                                                                              one at the first is taken before the reset acts and
                                                                              dropped with the waiting word
F8     The estimate slot of 5 cycles had no check                   medium    A checker bound into the top counts the edges of every      make check-bench-slots (4 edges at every
                                                                              estimate word to both SRAM writes in its stage              stage) and its negative cases
F9     rst_axi_n reached the push word through the write handshake  high      The core and AXI resets pass synchronizers on the core      make check-reset-crossing, which judges
       and the core-ready synchronizer, and the core reset reached            clock when asserted as when released, and only a loss of    every register on the PLL's clocks, and its
       the AXI read data and STATUS, each asynchronously                      lock resets both domains at once. The register file reads   negative case, a copy whose core and AXI
                                                                              the core's status through registers beside it on its own    synchronizers clear at once; make
                                                                              copy of the reset, and the core side's reset clears the     check-reset-assertion, which times the
                                                                              words of the sample and estimate FIFOs                      paths through the clears
=====  ===========================================================  ========  ==========================================================  ===========================================

2 Budgets recomputed
====================

These budgets were recomputed and close: SRAM accesses per period (u_ib 36,
u_est0 33, u_est1 65, u_hist 65, each of at most 95), the depths of the input
buffer (reads span positions w - 384 to w - 1 of 512) and of the history
(chips n - 256 to n - 128 of 256), the u_ib read path (1.30 ns left for
setup, wire and skew at slow), the estimate word at 4 edges of the limit of
5, and the clock insertion of 4.6 ns against 5.1 ns.
