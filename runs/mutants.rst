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
                                                     no answer at 45 s                   stand-in proved
6      res_out_valid never reset, u_stage3.u_east    no answer at 20 s and 45 s          no port of the top moves;
                                                                                         stand-in proved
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
tests/cases/bench_mutants/, renames the module and proves the mutant against
the RTL with SBY. The harnesses in checks/standin/ drive the original and the
mutant from the same inputs.

3.1 What is proved
------------------

For every input sequence that meets the reset model, and from any start state
of the registers, each output of the mutant equals the same output of the
original in every cycle in which rst_n is high. The reset model
(standin_reset.sv) holds rst_n low in the first cycle, lets it fall in any
later cycle and lets it rise only after at least two clock edges with it low,
as the top's synchronizer releases the core reset. Every other input is free
in every cycle. The north harness leaves all inputs of sic_stage_north free,
step, chip_count and fetch_finger among them. The input and east harnesses
take the cycle inputs from a real sic_stage_sequencer, whose strobe and start
are free, except that the input harness closes start from the original copy
as the partition does.

Each step of the proof is one edge of clk. An asynchronous clear acts in the
step in which rst_n is low, so a register with the clear reads its reset
value there. A read past the end of a packed array gives 0 in both copies
alike. sic_stage_north makes such reads, because USERS is 6 and a finger
index runs to 31.

The north and east harnesses also assert that every register of the two
copies is equal in every cycle, except while rst_n is low and no edge has
come under it yet (output unclocked of the reset model). Their lists hold
all 1378 register bits of sic_stage_north and all 418 of sic_stage_east, as a
listing of the flip-flops of each elaborated module showed. This property is
proved as well. It makes the induction close in one step and adds to what
is proved, so it cannot turn a difference at the ports into a pass.

late_word_21 is proved by abc pdr. The north and east cases are proved by
k-induction with smtbmc and yices at depth 8, whose basecase and induction
run as two processes. The depth lets the basecase reach step 5, where the
negative case fails.

3.2 Results
-----------

The table gives each case as ``make check-mutants-standin`` and ``make
check-mutants-standin-negative`` decided it at commit b19ab81, in
build/checks/mutants. The seconds are the wall time of each proof job.

=====================  ================  =================================  =======  ===============================
Case                   Module            Result                             Seconds  Run
=====================  ================  =================================  =======  ===============================
late_word_21           sic_stage_input   proved (STANDIN PASS)              2        check-mutants-standin
window_last_reset      sic_stage_north   proved (STANDIN PASS)              80       check-mutants-standin
res_out_valid_reset    sic_stage_east    proved (STANDIN PASS)              5        check-mutants-standin
regen_window_caught    sic_stage_north   FAIL at step 5 on port_equal and   3        check-mutants-standin-negative
                                         state_equal, as it must
=====================  ================  =================================  =======  ===============================

regen_window_caught is mutant 97 of the control draw, caught by
test=delay_jump in the mutant check of build/so_mut10. In its counterexample
regen_window is 0 in the original and 1 in the mutant at step 5, after a
commit at step 3 and a chip count 256 or more past the commit chip.

3.3 Other engines and trials
----------------------------

The following table lists the other proofs run on these cases, in build/h6
and earlier, with what each gave. None of them is part of the targets.

=====================  ===================================  ====================================  =======
Case                   Harness and engine                   Result                                Seconds
=====================  ===================================  ====================================  =======
res_out_valid_reset    ports only, abc pdr                  undecided at the time-out             600
res_out_valid_reset    ports only, signal correspondence    undecided                             150
                       and abc pdr
res_out_valid_reset    whole state, abc pdr                 proved                                18
res_out_valid_reset    whole state, smtbmc yices, depth 3   proved                                3
window_last_reset      ports only, abc pdr                  undecided, stopped by hand            290
window_last_reset      whole state, abc pdr                 proved                                210
window_last_reset      whole state, smtbmc yices, depth 3   proved                                53
regen_window_caught    ports only, abc pdr                  no counterexample, stopped by hand    420
regen_window_caught    whole state, abc pdr                 no counterexample, stopped by hand    124
=====================  ===================================  ====================================  =======

abc pdr found no counterexample to regen_window_caught in those times, which
is why the north cases use k-induction, whose basecase finds it in seconds.

4 Limits of the stand-in check
==============================

The north harness ended in ERROR until commit 4b2f7b8. Its out-of-range bank
reads were mapped to x bits after the proof script had set undefined values
to 0, so no AIG could be written. The script now turns those reads into
shifts that fill with 0 before that step. A mutant that changed only what an
out-of-range read returns would therefore not be found.

The east port comparison has not been seen to fail. output_active needs 192
chip steps of the sequencer, more than 16,000 cycles, which no basecase of
depth 8 reaches. A probe that moves res_out_sync to chip 193 ended
undecided (UNKNOWN, 7 s), not FAIL. A probe that adds the terms to the
residual sums instead of taking them off failed on state_equal at step 3
(1 s), so the east harness's assumptions are not empty. Both probe patches
are in build/h6 only. The negative target exercises the north harness alone.

The register lists of the whole-state property are written out in the
harnesses. A register added to either module later must be added to its
list, or the induction may stop closing. That ends as undecided, which the
target fails, never as a pass.

The proofs are cycle based. The time between the assertion of rst_n and the
next edge is one step, and the top's synchronizer is represented only by the
rule that rst_n stays low for two edges.

Survivors 17 and 22 are not covered by check-mutants-standin.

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
