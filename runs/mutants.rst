=====================================
Mutant survivors of the top level
=====================================

1 Verdicts
==========

The top's mutant check was run with patience 10 (``signoff run
signoff/monowai_sic.toml --only mutants``, build/so_mut10, 421 s). It caught
23 of 30 in the draw over all modules (26 needed) and 18 of 20 in control
logic, with the same seven survivors as before. The table gives what the
check's own logs show for each and the verdict taken here.

=====  ============================================  ==================================  ==========================
No.    Mutant                                        Check's proofs                      Verdict
=====  ============================================  ==================================  ==========================
2      late_word[21] inverted, u_stage0.u_input      whole design: no answer at the      no port of the top moves;
                                                     20 s CPU limit; own module: a       stand-in proved
                                                     difference at frame 184
4      window_last never reset, u_stage2.u_north     no answer at 20 s; own module:      no port of the top moves;
                                                     no answer at 45 s                   stand-in not decided
6      res_out_valid never reset, u_stage3.u_east    no answer at 20 s and 45 s          no port of the top moves;
                                                                                         stand-in undecided, fails
17     A_REN of u_stage0.u_hist held high            no answer at 20 s and 45 s          no port of the top moves;
                                                                                         no stand-in
22     A_REN of u_stage2.u_ib held high              no answer at 20 s and 45 s          no port of the top moves;
                                                                                         no stand-in
25     clk0 inverted at u_clock_reset.u_core_mux     different at frame 0, at pin A0     clock phase only; miss
                                                     of the cut mux cell
26     clk_ref inverted at pin REF of u_pll          different at frame 0, at pin REF    clock phase only; miss
                                                     of the cut PLL
=====  ============================================  ==================================  ==========================

Survivors 100 and 102 of the control draw (north spine) were not worked on.
That draw passes its bar.

2 Reasons
=========

Survivor 2 inverts the output of the register that holds the late half-chip
word, and its hold path reads the inverted value, so bit 21 toggles every
cycle. It is loaded at cycle 82 and read once, at cycle 84, where it has
toggled back. The sequencer counts cycles one by one from each strobe, so a
read at 84 always follows a load at 82.

Survivors 4 and 6 lose the asynchronous clear of a register whose input is
0 under reset. The register clears at the first clock edge under reset
instead of at once. Every reader (the stage's own logic, and for 6 the egress
register of the top) shares the partition's core reset, which the top's
synchronizer releases only after two edges. res_out_valid is a port of
``sic_stage`` and differs there between the assertion of rst_n and the next
edge, so a rule that the partition's outputs clear at once can be checked
only by a partition-level bench, which does not count in the top's draw. It
was not written.

Survivors 17 and 22 add write-through reads during the write slots. The
data is read again in a later slot before any use.

Survivors 25 and 26 move the core clock by half a PLL period and the lock by
half a clk_ref period. clk_axi_out and every port keep their relations to
the clocks that they are timed against. A rule fixing the phase of the core
clock or the edge of clk_ref at which the PLL locks would concern the PLL
model, not what a user of the block can rely on, so no test was added. The
check decided them as different at the pins of cut-out cells, so they do not
qualify for a stand-in and stay as listed misses.

3 Stand-in checks
=================

checks/mutants.mk holds the stand-in proofs. checks/mutant_standin.py copies
the mutated module's RTL file into build/, applies a patch of
tests/cases/bench_mutants/, renames the module and proves it against the RTL
with SBY (abc pdr). The harnesses in checks/standin/ compare every output
while rst_n is high. rst_n starts low, can fall at any time and is released
only after two edges, as the top's synchronizer does it. The sequencer drives
the cycle inputs where the module takes them.

=====================  ======================  ===================================
Case                   Module                  Result
=====================  ======================  ===================================
late_word_21           sic_stage_input         proved (STANDIN PASS, seconds)
window_last_reset      sic_stage_north         ERROR, no model (section 4)
res_out_valid_reset    sic_stage_east          undecided after 600 s, fails
regen_window_caught    sic_stage_north         negative case, ERROR (section 4)
=====================  ======================  ===================================

The east proof also stayed undecided for 150 s with signal correspondence
ahead of pdr on the same AIG. The residual sums of both copies are not
merged, so pdr must find that they stay equal. Survivors 17 and 22 need the
SRAM with every reader of its data, which is nearly the whole partition, and
have no stand-in.

4 Open faults of the stand-in check
===================================

The north harness does not build a model: window_last_reset and the
negative case regen_window_caught (survivor 97 of the control draw, caught
by test=delay_jump) both end in ERROR, because the design still holds x or
z bits when the AIG is written, with and without ``setundef -zero`` after
prep. The negative target therefore fails as a target rather than failing as
it must, and the check has not yet been seen to fail on a mutant that the
bench catches. As a probe, a patch of sic_stage_input that inverts bit 21
without the toggle in its hold path was found different (FAIL, a
counterexample), so the input harness is not empty. That probe patch is in
build/ only.

5 Pending row
=============

Replacement text for the row monowai_sic:mutants in signoff/pending:

    23 of 30 caught in the draw over all modules (26 needed), 18 of 20 in
    control logic. tool: at patience 10 (421 s) the whole-design proofs of
    survivors 2, 4, 6, 17 and 22 gave no answer at their 20 s CPU limit, and
    the module analyses none at 45 s (for 2 a difference inside its module
    only). None changes a port of the top. make check-mutants-standin proves
    2 equal at the ports of sic_stage_input; the stand-in of 6 is undecided
    after 600 s, that of 4 does not build, and 17 and 22 have none. 25 and 26 were
    decided as different at pins of cut-out cells (A0 of the core clock
    mux, REF of u_pll) and move only clock phase, which the specification
    does not fix for users.
