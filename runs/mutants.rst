=====================================
Mutant survivors of the top level
=====================================

1 Verdicts
==========

The top's mutant check was run with patience 10 (``signoff run
signoff/monowai_sic.toml --only mutants``, build/so_mut10, 421 s). It caught
23 of 30 in the draw over all modules (26 needed) and 18 of 20 in control
logic, with the same seven survivors as before. The table gives what the
check's own logs show for each and the verdict taken here. With the
testbench's clk_axi_out phase check (section 7), the whole run 31 at commit
81b0c26 caught 24 of 30, survivor 25 among them, and 18 of 20 in control
logic.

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
                                                                                         stand-in proved (section 6)
22     A_REN of u_stage2.u_ib held high              no answer at 20 s and 45 s          no port of the top moves;
                                                                                         stand-in and its lemma
                                                                                         proved (section 6)
25     clk0 inverted at u_clock_reset.u_core_mux     different at frame 0, at pin A0     caught by the phase check
                                                     of the cut mux cell                 since run 31 (section 7)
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
words on the read path are equal wherever they are used, which section 6
proves for each part.

Survivors 25 and 26 move the core clock by half a PLL period and the lock by
half a clk_ref period. The specification now fixes the phase of clk_axi_out
against clk_ref to within one core period (section 7), and the testbench
checks it, so 25 fails every run. 26 keeps clk_axi_out on the same grid and
stays a listed miss. The check decided both as different at the pins of
cut-out cells, so they do not qualify for a stand-in.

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

late_word_21 is proved by abc pdr, with z3 for any counterexample trace. The
north and east cases are proved by k-induction with smtbmc and z3 at depth 8,
whose basecase and induction run as two processes. The targets ran on yices
until commit 7fe86a8, when every proof moved to z3, because the installed
Yices can pass a false property on a 64-bit sum. The depth lets the basecase reach step 5, where the
negative case fails.

3.2 Results
-----------

The table gives each case as ``make check-mutants-standin`` and ``make
check-mutants-standin-negative`` decided it on z3 at commit 7fe86a8, in
build/z3. The seconds are the wall time of each proof job. On yices, at
commit 4a493cd, the results were the same in 2, 63, 4 and 3 s.

=====================  ================  =================================  =======  ===============================
Case                   Module            Result                             Seconds  Run
=====================  ================  =================================  =======  ===============================
late_word_21           sic_stage_input   proved (STANDIN PASS)              2        check-mutants-standin
window_last_reset      sic_stage_north   proved (STANDIN PASS)              108      check-mutants-standin
res_out_valid_reset    sic_stage_east    proved (STANDIN PASS)              5        check-mutants-standin
regen_window_caught    sic_stage_north   FAIL on port_equal and             2        check-mutants-standin-negative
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

Survivors 17 and 22 are not covered by check-mutants-standin, but by
check-mutants-standin-sram (section 6).

5 Pending row
=============

The whole run of the top at commit 7097899 (run 21) gave the same seven
survivors in the same draw, and so did ``--only mutants`` with signoff 1.6d
at commit bf16362 (build/signoff_s12/top_mut, 399 s) and again at commit
3badb6d (run 35, build/signoff/s13_top_mut, 728 s). In run 35 each of the
five undecided proofs ran under the check's own ``prlimit --cpu=20`` and
left an empty log; the whole runs 37 and 39 gave the same survivors. signoff/pending holds
this row for monowai_sic:mutants:

    tool: at patience 10 the check's proofs left survivors 2, 4, 6, 17 and 22
    undecided (no answer at their 20 s and 45 s CPU limits, which patience
    does not raise; whole run at 7097899, 1665 s, and again with signoff 1.6d,
    --only mutants, 399 s), and its RAM set-aside analysis did not finish for
    17 and 22. None changes a port of the top. The project's stand-ins prove
    each equal at the ports of its module or part under the specification's
    reset discipline, on z3: make check-mutants-standin (2, 4, 6) and make
    check-mutants-standin-sram (17, 22, the latter with a lemma on
    despreading's product registers that the same target proves), and their
    negative cases fail as they must. Of the other 25, 24 are caught. 25 (clk0
    inverted at the core clock mux) fails the testbench's clk_axi_out phase
    check. 26 inverts clk_ref at the PLL and stays a miss, since the
    specification fixes clk_axi_out to clk_ref only to within one core period
    (runs/mutants.rst)

6 Stand-ins for the SRAM read enable
=====================================

Survivors 17 and 22 hold A_REN of a single-port SRAM at 1. Every write then
becomes a write-through, so A_DOUT takes the written word, and a cycle with
A_MEN high and A_WEN low reads. checks/mutants_sram.mk proves each against
the original at the ports of the smallest part that holds the SRAM and every
reader of its data. The patches of tests/cases/bench_mutants/ tie A_REN of
the wrapper (sic_sram_256x32 or sic_sram_512x64) to 1, and
checks/mutant_standin.py applies them as in section 3.

6.1 Parts
---------

u_hist's read data is taken only by sic_stage_regen, which registers it every
cycle (history_data). Between fetches that word still reaches the terms, so
the terms of the two copies can differ after the history write at cycle 66,
and sic_stage_east, which takes them, belongs to the part. u_ib's read data
is taken only by sic_stage_input, which registers it every cycle as
sample_data. That word can differ after the writes at cycles 83 and 85 until
the cancellation read at cycle 0, so its readers sic_stage_despread and
sic_stage_east belong to the part as well. The table gives each harness of
checks/standin/ with what it holds twice and what both copies share.

==================  ========  =================================  ====================================
Harness             Survivor  Held twice (original, mutant)      Shared by both copies
==================  ========  =================================  ====================================
standin_history     17        sic_stage_regen, u_hist wrapper,   sic_stage_sequencer,
                              sic_stage_east                     sic_stage_spread (write slot and
                                                                 address only)
standin_buffer      22        sic_stage_input, u_ib wrapper,     sic_stage_sequencer, the north port
                              sic_stage_despread,                register of the strobe
                              sic_stage_east
==================  ========  =================================  ====================================

All other inputs of the parts are free in every cycle. These are the north
port's fetch settings, gains and window, the estimate read data of u_est0
and u_est1, the code chips of spreading and despreading, the terms for
standin_buffer and sample_data for standin_history.

6.2 SRAM model
--------------

checks/standin/standin_sram_model.sv stands in for
RM_IHPSG13_1P_256x32_c2_bm_bist and RM_IHPSG13_1P_512x64_c2_bm_bist in both
copies. It follows the operation table of the
macro's datasheet. With A_MEN low, or with A_MEN high and A_REN and A_WEN
low, nothing happens. A read (A_MEN and A_REN high, A_WEN low) and a
write-through (all three high) load A_DOUT, a write without A_REN leaves it,
and A_DOUT holds in every other cycle. The model asserts that the mask is all
ones, A_DLY is 1 and BIST is off, as both wrappers tie them, because a
write-through gives the whole of A_DIN only then.

The model keeps no array. A read returns the word on A_DIN in that cycle,
and the harness connects A_DIN of both copies to one free input (history_word
or buffer_word) in place of the write data of the partition. This is sound
for the following reasons.

- The macro ignores A_DIN in a read, and at a write only the mutant's
  write-through output uses it. So for every contents of a real array and
  every write data, some choice of the free word gives each read its real
  word and each write its real data.
- Both copies get the same word when they read in the same cycle. Real
  arrays do the same as long as both copies wrote the same data to the same
  addresses, and the port signals of both copies are part of port_equal.
- Before the first load A_DOUT is the free word of the first cycle, in which
  rst_n is low and no port is enabled. That stands for the unknown power-up
  output, the same in both copies because both are one chip.

The abstraction loses the addresses and the stored words. A mutant that
changed only where or what is stored would not be found by these harnesses.

6.3 What is proved
------------------

For every input sequence that meets the assumptions below, each output of the
mutant part equals the same output of the original in every cycle in which
rst_n is high (port_equal). The outputs are the estimate port and east port
for standin_history, and the buffer port, start, estimate port, decisions and
east port for standin_buffer. port_equal also holds the SRAM port of each
copy. A second property (state_equal) is proved with it. Every register of
the two copies is equal, except the words on the read path, which are equal
only where they are used. These are the SRAM output and history_data
along a fetch, the newer chip and its products, rotations and selections
while they are valid, and the terms with term_valid for standin_history. For
standin_buffer they are the SRAM output, sample_data and the despreading
pipeline along a fetch, and the SRAM output and sample_data in cycles 1 to 3
while output_active is set. state_equal also states that a fetch is set only
in the cycles of the fetch slots, where no write falls, and that each fetch
reads. It makes the induction close and adds to what is proved, so it cannot
turn a difference at the ports into a pass.

The assumptions are these.

- rst_n follows the reset model of section 3.1 (standin_reset.sv).
- standin_history takes cycle, next_cycle, step, started and chip_count from
  the real sequencer, whose strobe and start are free. The age of the
  sequencer counts up by one at each step. In this harness it takes any
  value at each start and each step and holds otherwise, which covers that
  count, and spread_active, regen_active and output_active come from it with
  the sequencer's thresholds. So a fetch can come within a few cycles of
  reset, which the negative case needs.
- standin_buffer takes every sequencer output from the real sequencer, with
  start from the original copy. Its strobe comes through the north port
  register from nsp_strobe, and two nsp_strobe pulses with rst_n high
  between them are at least 95 cycles apart, the shortest period of the
  specification. Without that rule an nsp_strobe at cycle 82 or 84 would ask
  for the cancellation read in a write slot, which wins, and east would load
  the written word at cycle 2. That case was found by reasoning and was not
  run.
- standin_buffer assumes that the 16 product registers of despreading are
  equal in both copies one cycle after both had equal sample and estimate
  words. Each product register takes the product of those words of the
  cycle before, or 0 under reset, so this holds for any two copies of the
  module and removes no trace. No solver derived it inside the proof
  (section 6.5), so it is given there and proved apart by the lemma of
  section 6.7.

Both proofs are k-induction with smtbmc and z3 at depth 8 (yices until
commit 7fe86a8). The lists of
state_equal were written from the RTL, not checked against a listing of the
flip-flops. A register left out can only stop the induction from closing,
which the target fails.

6.4 Results
-----------

The table gives each case as ``make check-mutants-standin-sram`` and ``make
check-mutants-standin-sram-negative`` decided it on z3 at commit 7fe86a8, in
build/z3. The seconds are the wall time of each proof job. On yices, at
commit 4a493cd, the results were the same in 56, 13 and 3 s.

===================  ================  ======================================  =======
Case                 Harness           Result                                  Seconds
===================  ================  ======================================  =======
history_read_high    standin_history   proved (STANDIN PASS)                   373
buffer_read_high     standin_buffer    proved (STANDIN PASS)                   42
history_read_low     standin_history   FAIL on state_equal, as it must         3
===================  ================  ======================================  =======

history_read_low holds A_REN of u_hist at 0, so the mutant never reads. In
its counterexample rst_n rises at step 2 with strobe and start high, which
set the age past the regeneration threshold. A fetch address is set at step
4 and the original reads at step 5. At step 6 the original's SRAM output
holds the read word, while the mutant's still holds its first word. The
testbench catches this mutant. With the patched wrapper in the RTL, 11 of the
12 runs of the testbench failed in the simulator (build/h7/sim/low), and only
test=shift passed. The first error of test=workload is ``symbol 0 of stage
1 user 1 is 1Xxxxx, expected 13ffb6``. The unpatched RTL passed test=workload
with the same command.

6.5 Other engines and trials
----------------------------

The following table lists the other proofs run on these cases, in build/h7.
None of them is part of the targets.

===================  =========================================  ===============================  =======
Case                 Harness and engine                         Result                           Seconds
===================  =========================================  ===============================  =======
history_read_high    ports only, then with some inner           undecided, stopped by hand       up to
                     equalities, three trials, abc pdr          each time                        380
history_read_high    real sequencer age, whole state,           proved                           58
                     smtbmc yices, depth 4
buffer_read_high     whole state without the product            undecided at the time-out        900
                     assumption, abc pdr
buffer_read_high     the same, smtbmc yices, depth 2            undecided at the time-out        900
buffer_read_high     the same, smtbmc yices, depth 4            undecided at the time-out        1200
buffer_read_high     without the despreading datapath in the    proved                           5
                     properties, smtbmc yices, depth 2
multiplier probe     16 signed 8 by 8 products of two copies,   undecided at the time-out        600,
                     equal one cycle after equal factors,                                        240,
                     smtbmc yices, smtbmc z3, abc pdr                                            240
===================  =========================================  ===============================  =======

The probe is a small module of 16 product registers written like those of
despreading, held twice, with the claim that they are equal one cycle after
equal factors. No engine
decided it, which is why standin_buffer gives that step as an assumption.

6.6 Limits
----------

The negative case fails on state_equal, at the read word of a fetch, so the
target does not see port_equal fail. A read word reaches the east port only
at cycle 79. As a probe, standin_history without state_equal was checked on
history_read_low by bounded model checking to depth 110 (smtbmc, yices). It
failed port_equal at step 82 in 283 s, where res_out_data of the two copies
differs at the send of half-chip 0. That harness copy is in build/h7 only.

The harnesses find no mutant that changes only the stored words or their
addresses (section 6.2). The product lemma reads sic_stage_despread from
rtl/, so a change of its product registers is checked again by every run of
``make check-mutants-standin-sram``.

The age abstraction is used in standin_history only. standin_buffer keeps
the sequencer's own count and has no negative case.

6.7 Product lemma
-----------------

checks/standin/standin_despread_lemma.sv holds two copies of the unmodified
sic_stage_despread with USERS = 6, as in standin_buffer. The copies share clk
and rst_n, and every other input of each copy is free and its own in every
cycle. rst_n is free as well. factors_equal is registered as in
standin_buffer, from equal sample_data ports and equal estimate_data
registers of the two copies, and products_equal asserts that the 16 product
registers of both copies are equal wherever factors_equal is high. Note that
factors_equal starts at 0 and is the only register with an initial value.

``make check-mutants-standin-sram-lemma`` runs it as a bounded check to
depth 2 (smtbmc, z3 since commit 7fe86a8), with the same reading and preparation of the design
as mutant_standin.py, so the asynchronous reset is modelled as in the buffer
proof. Step 1 is checked after a free state and free inputs at step 0, and
the claim spans one clock edge, so this is a complete proof of it. The
registers were seen to start free. In the prepared model only factors_equal
carries an init attribute, and a copy of the harness that asserts
products_equal without its condition failed at step 0.

Each cycle of standin_buffer gives its two copies of despreading a state and
inputs that the lemma covers, with the same rst_n for both, and its
assumption is the same claim over the same signals. The assumption is
therefore discharged. ``make check-mutants-standin-sram`` runs the lemma
before the two stand-ins and fails if it fails.

The negative case tests/cases/bench_mutants/despread_product_feedback.patch
adds bit 0 of the old value of product[antenna][0] to that product in copy
b, through mutant_standin.py with the top standin_despread_lemma_negative
and the same engine and depth. The table gives the targets as they were run
at commit 5806b19, in build/checks/mutants_sram. The seconds are wall time.

==========================================  ====================================  =======
Target                                      Result                                Seconds
==========================================  ====================================  =======
check-mutants-standin-sram-lemma            proved, steps 0 and 1 (PASS)          1
check-mutants-standin-sram-lemma-negative   FAIL at step 1 on products_equal, as  1
                                            it must
check-mutants-standin-sram                  lemma, then history_read_high and     67
                                            buffer_read_high proved (STANDIN
                                            PASS, 54 s and 12 s)
check-mutants-standin-sram-negative         lemma negative case, then             4
                                            history_read_low, both fail as they
                                            must
==========================================  ====================================  =======

The following trials of the same harness were run in build/h8 and are not
part of the targets.

==========================================  ====================================  =======
Trial                                       Result                                Seconds
==========================================  ====================================  =======
k-induction, smtbmc yices, depth 20         base case passed, induction           600
                                            undecided at the time-out
abc pdr                                     proved                                279
factors_equal without estimate_data         FAIL at step 1                        1
products_equal without its condition        FAIL at step 0                        1
==========================================  ====================================  =======

Why the induction step of smtbmc is so much slower than the bounded check
was not looked into.

7 Phase of clk_axi_out
======================

The interface specification (section 2.1, Clocks) now fixes the phase of
the AXI clock. With no delays, as in the PLL model and in netlist
simulation, every rising edge of clk_axi_out falls a whole number of
clk_core periods after the last rising edge of clk_ref, within 0.1 ns, while
the lock is up and in functional mode. Which core edge the divider starts on
follows the lock, so clk_axi_out is fixed to clk_ref only to within one core
period.

7.1 Check
---------

The top's testbench stores the time of every rising edge of clk_ref. Each
rising edge of clk_axi_out is judged against it in core periods, a sixth of
the clk_ref period that the bench applies (core_period, derived from
ref_period), and fails the run through the bench's error path with the
message ``clk_axi_out phase: rose ... ns after clk_ref, ... ns off a whole
number of ... ns core periods``. An edge is judged with test_mode low and
rst_pll_n high, and only if the edge before it came at most 2 core periods
earlier. The first edge after a PLL restart, a lock loss or shift mode
therefore only starts the clock. The other resets leave the lock and
clk_axi_out running, as section 2.3 of the specification states, and the
check stays active through them. Every run prints the number of edges
judged, and a run that judges none fails.

7.2 Survivors 25 and 26
-----------------------

Survivor 25 inverts clk0 at pin A0 of u_clock_reset.u_core_mux.u_cell. The
core clock then rises on the falling edges of the PLL clock, half a core
period after the edges that the PLL takes from clk_ref, and every edge of
clk_axi_out lands half a core period off the grid. Survivor 26 inverts
clk_ref at pin REF of u_pll, so the PLL locks to the falling edges of
clk_ref. These come 3 core periods after the rising edges, and the edges of
clk_axi_out stay on the grid. The specification fixes clk_axi_out to clk_ref
only to within one core period, so 26 is not told apart and stays a listed
miss.

The mutated design of the check's own run (build/signoff_s12/top_mut,
mutated.v with its models, nets and unmutated top) was rebuilt in
build/h10_mutants with the new testbench by the check's build command, and
each mutant was run with the arguments of runs/25.log.cmd and
runs/26.log.cmd in all 12 runs of the testbench. The table compares the
check's run of test=workload with the old testbench and the runs with the
new one.

=====  ==============================  =========================================================
No.    Old testbench, test=workload    New testbench, 12 runs (build/h10_mutants/runs)
=====  ==============================  =========================================================
25     BENCH PASS (runs/25.log)        every run fails, test=workload at 1,946 ns with
                                       ``clk_axi_out phase: rose 38.151 ns after clk_ref,
                                       -4.234 ns off a whole number of 8.477 ns core periods``
26     BENCH PASS (runs/26.log)        BENCH PASS in every run, 47 (shift) to 105,662 (commit)
                                       edges judged
=====  ==============================  =========================================================

The patch tests/cases/bench_mutants/core_mux_clk0_inverted.patch writes
survivor 25 as RTL. It inverts clk0 at the connection of u_core_mux in
sic_clock_reset.sv, because sic_clock_mux also serves the AXI and modem clock
muxes, which the mutant leaves alone.

7.3 Runs
--------

The table lists the runs made for this check at commit e7f69da, with their
folders.

==================================  ========================================  =====================================
Folder                              Run                                       Result
==================================  ========================================  =====================================
build/h10_bench                     ``signoff run signoff/monowai_sic.toml    design 14 of 14 and bench 18 of 18
                                    --only design,bench``, unmutated          passed, 87 s, RTL simulation 14.3 s;
                                                                              49 (shift) to 105,664 (commit) edges
                                                                              judged per run
build/h10_slots                     ``make check-bench-slots``, every run in  every case and run passed, 20 s
                                    the four-state simulator
build/h10_phase_negative            ``make check-bench-phase-negative``,      the run stopped after 25 errors
                                    test=workload on the patched copy         (BENCH FAIL) and the target reported
                                                                              ``failed as expected``, 0.6 s
build/h10_mutants                   survivors 25 and 26, 12 runs each         as in section 7.2
build/h10_baseline                  the 12 runs with the testbench of commit  CPU time summed over the runs 11.3 s
                                    7fe86a8 and with the new one, one after   before and 10.1 s after, once each,
                                    the other                                 with differences of either sign
                                                                              from run to run
==================================  ========================================  =====================================

The sign-off's mutant check was not run again, so sections 1, 2 and 5 still
give its verdicts from before this check, with 25 as a survivor. The
gate-level simulation of the sign-off, which runs the same testbench on the
synthesized and routed netlists, was not run with the new check either. The
negative target is not yet part of the negative checks of ``make signoff``.

8 Release 2.1
=============

Run 86 (``make signoff`` with ``--record`` at 196eb23) ran the check again
on release 2.1's RTL, in 1,428 s. Over all modules it caught 24 of 30, with
survivors 2, 4, 6, 17, 22 and 26, whose changes are those of section 1. Unlike run 69
on release 2.0's RTL, it proved none of them equivalent, so 4, in the
repaired north commit logic of the partition, is now a survivor too. In
control logic it caught 18 of 20, with survivors 101 (spine_extra_valid
stuck at 1) and 103 (spine_b_strobe never reset) in the north spine, which
were not worked on; that draw passes its bar. The stand-ins of sections 3
and 6 read the partition's north unit with its input ``started``
(checks/standin/standin_north.sv), and in run 86 every stand-in, the lemma
and every negative case gave the verdict of section 3.2.
``make check-bench-phase-negative``, the negative case of section 7, is now
one of the negative checks of ``make signoff``, and in run 86 it failed as
it must.

9 Release 2.2
=============

Run 95 (``make signoff`` with ``--record`` at 4e16d27) ran the check on
release 2.2's RTL, in 1,322 s. The top's RTL changed, so the draw changed
with it. Over all modules it caught 24 of 30, with these survivors:

=========  ================================================================  =============================
Survivor   Change                                                            Standing
=========  ================================================================  =============================
2          u_stage0.u_input.late_word[21] inverted                           as 2 of run 86, stand-in
5          u_stage2.u_north.window_last never reset                          as 4 of run 86, stand-in
7          u_stage3.u_east.res_out_valid never reset                         as 6 of run 86, stand-in
17         u_stage0.u_hist A_REN held high                                   as 17 of run 86, stand-in
21         u_stage2.u_ib A_REN held high                                     as 22 of run 86, stand-in
23         status_rot_post never reset                                       new, a miss
=========  ================================================================  =============================

The first five are the changes of section 1 under new numbers. The check
proved none of them equivalent, and in run 95 the stand-ins of sections 3
and 6, the lemma and every negative case gave the verdict of section 3.2.
In control logic it caught 18 of 20, with survivors 97 (spine_extra_valid
stuck at 1) and 99 (spine_b_strobe never reset) in the north spine, which
were not worked on; that draw passes its bar.

Survivor 23 removes the reset of one of the registers through which the
register file reads the core's status. The register is then cleared one core
clock edge later than the others, at the edge after the core reset acts, by
loading the meter's cleared ROT. A read accepted between the two edges would
return the window bit cleared with the old ROT, which section 2.3 forbids.
In the simulator, clk_axi comes from a register on clk_core, so every
clk_axi edge samples the core's registers after their update on the same
edge, and no AXI read can fall between the two. A testbench sweep of reads
of CHIP, PENDING, STATUS, POWER and ROT accepted two clk_axi edges before,
at and after the edge where rst_core_n or rst_mdmn_n acts (84 resets, each
lead 0.59 ns or more from a clk_core edge) passed on copies of the RTL with
status_rot_post, status_chip or status_power_pre never reset in the
simulator, and on the first of them in Verilator. Only a check inside the
design, that the register file's status inputs are zero while its copy of
the core reset is asserted, failed on all three. The sign-off's testbench
may not reach inside the design, so that check was not kept. The sweep was
not kept either, since it caught none of the three and took the group's
Verilator run from 1.7 to 19.7 s, against 40 s for all twelve runs together.
Survivor 23 stays a miss.
