=====================================
monowai-sic interface specification
=====================================

1 Design
========

monowai-sic is a four-stage successive interference canceller for the reverse
link of a cdma2000 1x base station. Samples from four antennas arrive at two
samples per chip. Stage k despreads a group of USERS users (4 fingers each),
decides their symbols, regenerates their received signal and subtracts it from
its input, so that stage k+1 sees a residual without that group. The core
clock runs at 117.9648 MHz, which is 96 cycles per chip at the chip rate of
1.2288 Mchip/s.

The parameter USERS of ``sic_stage`` is 6. It was set at the first synthesis
to the value within the accepted range of 6 to 8 that comes nearest the
estimated partition size (runs/first_synthesis.rst). The partition has
F = 4 x USERS = 24 fingers, while its memories keep room for 32.

The top level ``monowai_sic`` holds the PLL ``u_pll``, the clock and reset
logic, the crossing FIFOs, the AXI4-Lite register file, two rise-over-thermal
meters, the north and south spines and four instances ``u_stage0`` to
``u_stage3`` of the hardened partition ``sic_stage``.

This document gives every port, word format, register and rule that is seen
at the ports. Section 6 defines the arithmetic exactly, and the reference model
(``model/sic_model.py``) follows it bit for bit.

The RTL is frozen at commit 4337c3b, the last change to rtl/. A later change
to the RTL needs a reason from a report, a review finding or a failing test,
named in its commit. The outline that the frozen RTL gives is derived in the
implementation plan (doc/plan.rst, section 2.2): a partition of
1222.08 x 1224.72 um and a top of 5688.48 x 1428.84 um.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks are listed below. clk_mdmn, clk_mdms and clk_core are asynchronous
to each other. clk_axi is clk_core divided by two and is timed with it.

============  ==============================  ===========  ======  ========================================
Clock         Source                          Period (ns)  Mode    Registers
============  ==============================  ===========  ======  ========================================
clk_core      pin CLK of u_pll                8.477        func    stages, spines, core side of each FIFO
clk_axi       clk_core divided by 2           16.954       func    AXI4-Lite slave and register file
clk_mdmn      port clk_mdmn                   25.431       func    write side of sample and estimate FIFOs
clk_mdms      port clk_mdms                   25.431       func    read side of residual and symbol FIFOs
clk_axi_out   port clk_axi_out (forwarded)    16.954       func    none, the host's AXI clock
clk_ref       port clk_ref                    50.862       func    PLL reference pin only
clk_scan      port clk_scan                   40.0         shift   every register, through clock muxes
============  ==============================  ===========  ======  ========================================

The PLL multiplies clk_ref by 6. Its output is passed by a glitch-free clock
gate while the PLL reports lock, synchronized on the PLL's own clock, and
while clk_axi is high. The divider follows lock through a register
ahead of the gate, so clk_axi rises on the second clk_core edge after the
gate opens, and when lock falls clk_axi ends a high phase on the next
clk_core edge and stops low. Every phase of clk_axi and clk_axi_out therefore lasts at least
one clk_core period. A PLL whose output stops at the instant of its reset (as
the PLL model does) leaves clk_axi and clk_axi_out in the phase they are in,
and the PLL's first edge after the reset ends a high phase.

The PLL is phase-locked to the rising edge of clk_ref, and its pin CLK rises
together with each rising edge of clk_ref. clk_core, clk_axi and clk_axi_out
rise on rising edges of CLK, each after the insertion delay of its own tree.
With no delays, as in the PLL model and in netlist simulation, every rising
edge of clk_axi_out therefore falls a whole number of clk_core periods after
the last rising edge of clk_ref, within 0.1 ns. Which clk_core edge the
divider starts on follows the lock, which a PLL asserts at no fixed phase, so
clk_axi_out is fixed to clk_ref only to within one clk_core period.
clk_axi_out is the AXI clock taken at the leaf level of its tree, and the AXI
ports are timed against it at the pin.

2.2 Modes
---------

In ``func`` (test_mode = 0) the PLL drives clk_core. In ``shift``
(test_mode = 1, scan_en = 1) one clock mux per domain (core, AXI, clk_mdmn,
clk_mdms) selects clk_scan, and every internal reset is held inactive. The
core clock gate is held open by test_mode, so the core domain and the
partitions shift whether or not the PLL runs or reports lock.

2.3 Resets
----------

Every reset is active low. A reset reaches registers that another domain reads
while it runs only at a clock edge, through a synchronizer of two flops. The
modem sides are reset at once and released through a synchronizer of two flops
in their domain. The core and AXI domains read each other's registers, so
their resets pass synchronizers on the core clock ahead of the lock gate when
asserted as when released. Only a loss of lock, as after rst_pll_n, resets
both domains at once. A core reset acts from the second clk_core edge after it
is asserted and ends at the third after it is released. CFG_PUSH refuses a
write from the second clk_axi edge after rst_core_n is asserted and takes one
again from the fourth or fifth clk_axi edge after it is released. The AXI
slave is reset from the third clk_core edge after rst_axi_n is asserted, so
that its readies and valids are low from the third rising edge of clk_axi_out
at the latest, and the waiting CFG_PUSH word, its tag, NOISE_PRE and
NOISE_POST, which the core reads, are cleared at the third clk_axi edge.
rst_mdms_n flushes the core side of the residual and symbol FIFOs after the
second clk_core edge. The sample port takes words from the fourth rising edge
of clk_mdmn after rst_mdmn_n or rst_core_n is released and drops those at the
first three. The AXI slave raises ARREADY at the second or third rising edge
of clk_axi_out after rst_axi_n is released or clk_axi_out starts after
rst_pll_n, whichever is later. The table gives what a reset of one domain
alone does and its minimum length.

============  ==========  ===================================================================
Reset         Minimum     Effect of this reset alone
============  ==========  ===================================================================
rst_pll_n     210 ns      PLL restarts and loses lock; the clock gate shuts, so clk_core and
                          clk_axi stop with whole phases (section 2.1) and the core and AXI
                          domains are held in reset until lock returns (32 clk_ref cycles
                          after release in the PLL model)
rst_core_n    110 ns      core domain and all four stages reset; each FIFO with a core side
                          is flushed on both sides; AXI registers keep their values, but a
                          word waiting in CFG_PUSH is dropped, and its tag kept; clk_axi
                          and clk_axi_out keep running
rst_axi_n     110 ns      AXI slave and register file reset; core traffic continues
rst_mdmn_n    110 ns      sample and estimate FIFOs flushed on both sides; the core domain
                          and the stages are reset as by rst_core_n, because the stages'
                          chip counts must restart with the sample stream
rst_mdms_n    110 ns      residual and symbol FIFOs flushed on both sides
============  ==========  ===================================================================

The minimum lengths are 4 cycles of clk_ref for rst_pll_n and 4 cycles of the
slowest clock of the crossing FIFOs (39.3216 MHz, rounded up) for the others.
Each reset may be asserted at any time, also in the middle of a transfer
between clocks.

No port accepts a transfer while the logic behind it is in reset:
est_ready and every AXI ready are low, sample words are dropped, and
res_valid and sym_valid are low. After any reset of the core or clk_mdmn
side, the sample FIFO drops words until the next word with smp_sync, which
restarts the system chip count at 0.

2.4 Modem clock range
---------------------

clk_mdmn and clk_mdms may each run up to 1% above or below their nominal
39.3216 MHz, independently of each other and of clk_ref. The sample path
follows clk_mdmn through the chip period of section 7.2, which can last 95 to
97 core cycles, so its own limits are 96/97 and 96/95 of the nominal
frequency (-1.03% and +1.05%). The residual and symbol FIFOs are read at
every clk_mdms edge that finds a word, so the egress has far more margin.

The table gives what the ports do at each end of the range. The figures come
from the testbench run test=rate, which holds clk_mdmn 1% fast and clk_mdms
1% fast, and then both 1% slow.

=========  =====  ==========================================================
Clock      End    Behaviour
=========  =====  ==========================================================
clk_mdmn   +1%    the sample FIFO level stays at the top of its band and most
                  periods last 95 cycles (95.05 on average), no word dropped
clk_mdmn   -1%    the level stays at the bottom of its band and most periods
                  last 97 cycles (96.97 on average), no zero word sent
clk_mdms   +1%    res_valid and sym_valid pulse as the words arrive, with
                  more idle clk_mdms cycles between them
clk_mdms   -1%    the symbol FIFO holds up to a few words during the south
                  slots, no word dropped
=========  =====  ==========================================================

Outside its limits clk_mdmn moves the FIFO level out of its band for good.
A faster clock fills the FIFO, which then drops words and sets SMP_OVERFLOW,
and a slower one empties it, so that zero words are sent and SMP_UNDERFLOW
is set. In test=rate with clk_mdmn 1.25% fast or 1.25% slow, the symbols went
wrong within 1,700 chips. With clk_mdms 20% slow for the whole run test=rate
still passed, and with 40% slow it lost symbols.

3 Ports
=======

3.1 Top level
-------------

The ports of ``monowai_sic`` are these. The die edge is given for each.

===================  =====  =====  ===========  ===============================================
Port                 Dir    Width  Clock        Function
===================  =====  =====  ===========  ===============================================
clk_ref              in     1      -            PLL reference, 19.6608 MHz (west)
clk_scan             in     1      -            scan shift clock (west)
clk_mdmn             in     1      -            modem clock from the searcher (north, west end)
clk_mdms             in     1      -            modem clock from the decoder (south, east end)
clk_axi_out          out    1      -            forwarded AXI clock (west)
rst_pll_n            in     1      -            PLL reset (west)
rst_core_n           in     1      -            core reset (west)
rst_axi_n            in     1      -            AXI reset (west)
rst_mdmn_n           in     1      -            clk_mdmn reset (west)
rst_mdms_n           in     1      -            clk_mdms reset (west)
test_mode            in     1      -            selects clk_scan in every domain (west)
scan_en              in     1      -            scan shift enable (west)
scan_in              in     8      clk_scan     scan chain inputs (west)
scan_out             out    8      clk_scan     scan chain outputs (west)
smp_valid            in     1      clk_mdmn     sample word valid (west)
smp_sync             in     1      clk_mdmn     word is half-chip 0 of chip 0 (west)
smp_data             in     64     clk_mdmn     sample word, section 4.1 (west)
est_valid            in     1      clk_mdmn     spine word valid (north, west end)
est_ready            out    1      clk_mdmn     estimate FIFO can take a word (north, west end)
est_tag              in     9      clk_mdmn     spine tag, section 4.2 (north, west end)
est_data             in     64     clk_mdmn     spine data, section 4.2 (north, west end)
axi_awvalid          in     1      clk_axi_out  AXI4-Lite write address (west)
axi_awready          out    1      clk_axi_out
axi_awaddr           in     12     clk_axi_out
axi_wvalid           in     1      clk_axi_out  AXI4-Lite write data (west)
axi_wready           out    1      clk_axi_out
axi_wdata            in     32     clk_axi_out
axi_wstrb            in     4      clk_axi_out
axi_bvalid           out    1      clk_axi_out  AXI4-Lite write response (west)
axi_bready           in     1      clk_axi_out
axi_bresp            out    2      clk_axi_out
axi_arvalid          in     1      clk_axi_out  AXI4-Lite read address (west)
axi_arready          out    1      clk_axi_out
axi_araddr           in     12     clk_axi_out
axi_rvalid           out    1      clk_axi_out  AXI4-Lite read data (west)
axi_rready           in     1      clk_axi_out
axi_rdata            out    32     clk_axi_out
axi_rresp            out    2      clk_axi_out
res_valid            out    1      clk_mdms     residual word valid (east)
res_sync             out    1      clk_mdms     word is half-chip 0 of chip 0 (east)
res_data             out    64     clk_mdms     residual word after stage 3 (east)
sym_valid            out    1      clk_mdms     soft symbol valid (south, east end)
sym_data             out    22     clk_mdms     soft symbol word, section 4.4 (south, east end)
===================  =====  =====  ===========  ===============================================

The supplies are VDD and VSS (TopMetal2 grid) and VDDPLL and VSSPLL
(TopMetal1, west edge, PLL only). No other port begins with smp, est, axi,
res or sym.

3.2 Partition
-------------

The ports of ``sic_stage`` are these. All are on clk. Because every copy is
placed in one orientation, res_out on the east edge lies at the height of
res_in on the west edge.

=================  =====  =====  =====  ==============================================
Port               Dir    Width  Edge   Function
=================  =====  =====  =====  ==============================================
clk                in     1      north  core clock
rst_n              in     1      north  core reset, synchronized at the top
stage_id           in     2      north  stage number, tied at the top
nsp_valid          in     1      north  spine word valid
nsp_strobe         in     1      north  chip strobe, starts a chip period
nsp_tag            in     9      north  spine tag, section 4.2
nsp_data           in     64     north  spine data, section 4.2
res_in_valid       in     1      west   residual word from upstream
res_in_sync        in     1      west   word is half-chip 0 of chip 0
res_in_data        in     64     west   residual word, section 4.1
res_out_valid      out    1      east   residual word to downstream
res_out_sync       out    1      east   word is half-chip 0 of chip 0
res_out_data       out    64     east   residual word, section 4.1
sym_valid          out    1      south  soft symbol valid
sym_data           out    22     south  soft symbol word, section 4.4
scan_en            in     1      south  scan shift enable
scan_in            in     4      south  scan chain inputs
scan_out           out    4      south  scan chain outputs
=================  =====  =====  =====  ==============================================

4 Word formats
==============

4.1 Sample and residual words
-----------------------------

A sample word (smp_data, res_in_data, res_out_data, res_data) holds one
half-chip sample of the four antennas, each as signed 8-bit I and Q.

=======  ================  =============
Bits     Field             Format
=======  ================  =============
7:0      antenna 0, I      signed 8 bit
15:8     antenna 0, Q      signed 8 bit
23:16    antenna 1, I      signed 8 bit
31:24    antenna 1, Q      signed 8 bit
39:32    antenna 2, I      signed 8 bit
47:40    antenna 2, Q      signed 8 bit
55:48    antenna 3, I      signed 8 bit
63:56    antenna 3, Q      signed 8 bit
=======  ================  =============

Words come in pairs: half-chip 0 (on time) then half-chip 1 of each chip. The
half-chip position p of a word counts from the word flagged by sync (p = 0),
and chip c holds positions 2c and 2c + 1. The sync flag marks the first word
of a PN period (32,768 chips), so it is expected every 65,536 words.

4.2 Spine words
---------------

A spine word carries a 9-bit tag and 64 bits of data. It arrives on est_*
from the searcher or is pushed from the AXI registers CFG_DATA_LO,
CFG_DATA_HI and CFG_PUSH. The tag is laid out as follows.

=======  =========  =============================================================
Bits     Field      Meaning
=======  =========  =============================================================
8:7      stage      target stage, 0 to 3
6:5      type       0 estimate, 1 delay, 2 user settings, 3 commit
4:0      index      finger f (types 0 and 1) or user u (type 2, bits 2:0);
                    bits 4:3 are ignored for type 2; a word for a finger or user
                    beyond the stage's own is ignored
=======  =========  =============================================================

The data of each type is defined below. Unlisted bits are ignored.

=====  ===========  =======  ==========================================================
Type   Word         Bits     Field
=====  ===========  =======  ==========================================================
0      estimate     63:0     h(f, a) for antennas a = 0..3, laid out as a sample word
                             (signed 8-bit I and Q of antenna a at bits 16a+15:16a)
1      delay        6:0      D(f), finger delay in half-chips, 0 to 127
2      settings     41:0     long-code mask M(u) (section 6.1)
2      settings     47:42    Walsh index W(u)
2      settings     49:48    spreading factor: 0 for 16, 1 for 32, 2 and 3 for 64
2      settings     53:50    pilot gain Gp(u), unsigned
2      settings     57:54    data gain Gd(u), unsigned
2      settings     58       enable E(u)
3      commit       14:0     chip C of the PN period at which the stage swaps sets
=====  ===========  =======  ==========================================================

Finger f belongs to user u = f div 4. A stage takes the tag's stage field
against its stage_id and ignores words for other stages.

4.3 Banks and commits
---------------------

Every estimate, delay and settings entry of a stage exists twice (banks 0 and
1). After reset bank 0 is in force for every entry, every settings entry reads
0 (users disabled) and every delay reads 0. A word of type 0, 1 or 2 writes the
entry's bank that is not in force and marks the entry as written. An
estimate not written since the last reset reads 0.

A commit at chip C makes every entry written since the previous commit change
banks, and leaves every other entry in the bank it was in. The change applies
by chip: despreading, spreading and regeneration of a chip c < C use the old
set, and of a chip c >= C the new set. Entries that were not rewritten keep
their values for every chip. Where a commit changes a user's spreading
factor, C must be a multiple of 64. A user with E(u) = 0 is still despread
and decided, and only its soft symbols are not sent. A stage keeps three bank
selects per entry (for despreading, spreading and regeneration), and they swap
at chip counts n = C + 64, C + 128 and C + 256 (section 5).

The top forwards spine words only while its chip count runs. It forwards no
spine word for a stage from the commit until that stage's chip count n has
passed C + 256, that is until the period with n = C + 257, and PENDING bit k
reads 1 up to and including the period with n = C + 256. The
words for that stage are held in order; words for other stages from the other
source pass. When the top forwards a commit whose C is less than 2 chips ahead
of the stage's despreading chip n - 64 (or behind it, taken modulo 32,768 with
a forward window of 16,384 chips), it replaces C with the smallest multiple of
64 that is at least 2 chips ahead, and sets STATUS.COMMIT_LATE.

4.4 Soft symbol words
---------------------

=======  ======  ==========================================================
Bits     Field   Meaning
=======  ======  ==========================================================
15:0     soft    soft symbol, signed 16 bit (section 6.3)
16       hard    hard decision, 1 for -1
19:17    user    user u
21:20    stage   stage k
=======  ======  ==========================================================

The symbols of one user of one stage leave in symbol order. The order between
users and stages is free.

5 Timing of a stage
===================

5.1 Chip periods and counts
---------------------------

The top issues one chip strobe per chip period. A period lasts 96 cycles of
clk_core, or 95 or 97 while the sample FIFO level is outside its band
(section 7.2), so that the core follows clk_mdmn. Every slot of the table
below lies in cycles 0 to 94, where cycle 0 is the cycle in which the
partition's north port register holds the strobe. The strobe reaches every
partition in the same cycle.

Each stage keeps a chip count n, the chip that it writes into its input buffer
in the period. The count starts at 0 in the period in which the word flagged
by res_in_sync is written, and increases by one each period, modulo 32,768.
Later sync flags are not used by the stages. Stage k's count is 192k behind
the top's count n0 of the chip that it sends into stage 0 in the same period.
Before its sync a stage's count stands at 0, while the top reckons it as
n0 - 192k for commits (section 4.3), which is negative. A commit that arrives
then with C at or below -255, C read as a signed 15-bit number, puts its set
in force at once, so that the set applies from chip 0 and words that arrive
later belong to the next commit. A commit with any other C takes effect at
the counts of section 4.3 once the count runs.
In a period with count n a stage:

- writes chip n into its input buffer,
- despreads chip n - 64,
- spreads chip n - 128 into its history,
- cancels and sends out chip n - 192 on its east port.

A word therefore leaves a stage's east port register exactly 192 periods after
it left the upstream east port register, and the residual leaves the top 768
chips (1,536 words) after the samples entered stage 0. A stage sends no
residual word before n reaches 192 after the first sync, and flags with
res_out_sync the word of position 0 of each PN period.

5.2 Slot table
--------------

The table gives every SRAM access of a stage in a period. Pass 1 reads take
place only while a commit is pending.

=======  =====================  ===================  ===================  ===================  ===========================
Cycle    u_ib (512 x 64)        u_est0 (64 x 64)     u_est1 (64 x 64)     u_hist (256 x 32)    Ports
=======  =====================  ===================  ===================  ===================  ===========================
0        read 2(n-192)                                                                         north port holds the strobe
1        read 2(n-192)+1        write (type 0)       write (type 0)
2-25     read, finger t-2       read, finger t-2     read pass 0,         read pass 0,
         (despreading)                               finger t-2           finger t-2
34-57                                                read pass 1,         read pass 1,
                                                     finger t-34          finger t-34
66                                                                        write chip n-128
80                                                                                             east port, half-chip 0
82                                                                                             east port, half-chip 1
83       write 2n
85       write 2n+1
1+3j                                                                                           south port, j = 8k + u
=======  =====================  ===================  ===================  ===================  ===========================

The input write of a chip comes 3 cycles after the upstream east port slot of
the same half-chip, so both chain registers lie inside one period. The
finger slots end at cycle 1 + F and 33 + F, so the table holds up to 32
fingers. Accesses per period with F = 24: u_ib 28, u_est0 25, u_est1 49,
u_hist 49, each of at most 95.

Address maps: u_ib at position p mod 512; u_est0 and u_est1 at 32b + f for
bank b and finger f; u_hist at chip c mod 256, bits 4u+3:4u for user u
(section 6.4).

A soft symbol decided in one period leaves in the stage's slot of that user in
the next period.

6 Arithmetic
============

All values are two's complement. Sums are exact (no overflow) unless a
saturation is stated. ``sat(x, w)`` limits x to the signed w-bit range.
``>>>`` is an arithmetic shift right (rounding towards minus infinity).

6.1 Codes
---------

Sign bits stand for values: bit 0 for +1 and bit 1 for -1, so a product of
signs is the XOR of their bits. Chip c counts from the stage's first sync
word (c = 0), and k = c mod 32,768.

Short PN. I(k) and Q(k) are the zero-offset short PN sequences of cdma2000,
whose characteristic polynomials are
P_I(x) = x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1 and
P_Q(x) = x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1. They follow
i(j+15) = i(j) xor i(j+5) xor i(j+7) xor i(j+8) xor i(j+9) xor i(j+13) and
q(j+15) = q(j) xor q(j+3) xor q(j+4) xor q(j+5) xor q(j+6) xor q(j+10)
xor q(j+11) xor q(j+12), started from the windows sum of i(j) * 2^j = 0x5C95
and sum of q(j) * 2^j = 0x5D79 for j = 0..14. I(k) = i(k) and Q(k) = q(k)
for k up to 32,766, and I(32,767) = Q(32,767) = 0. Chips 32,753 to 32,766
are then the run of 14 zeros of each sequence, the zero inserted at 32,767
completes 15 zeros, and chip 0 is the 1 that follows them.

Long code. A sequence l with l(j+42) equal to the XOR of l(j+e) for
e in {0, 1, 2, 3, 5, 6, 7, 10, 16, 17, 18, 19, 21, 22, 25, 26, 27, 31, 33, 35},
which is the cdma2000 long-code polynomial, with l(0) = 1 and l(1..41) = 0.
l is never restarted, so it runs on across every PN period. The state at
chip c is S(c) = sum of l(c+j) * 2^j for j = 0..41, and user u's long-code
bit is L(u, c) = parity(S(c) and M(u)).

Walsh. For spreading factor F and index W, w(u, c) = parity((W mod F) and
(c mod F)).

User u's chip signs are a(u, c) = I(k) xor L(u, c) and b(u, c) = Q(k) xor
L(u, c), written A = (-1)^a and B = (-1)^b.

Long-code mask. The sync word marks a system time T, which is a multiple of
32,768 chips because the short PN is the zero-offset sequence. Let y(t) be
the long-code chip of a mobile at system time t, as its own generator and
long-code mask give it. M(u) for that mobile is the unique 42-bit value with
parity(S(j) and M(u)) = y(T + j) for j = 0..41. L(u, c) = y(T + c) then
holds for every chip c, because both sides obey the recurrence of the same
polynomial. The host computes y(T) to y(T + 41) and solves for M(u) by
back-substitution. S(0) = 1, and for j = 1..41 the lowest set bit of S(j) is
bit 42 - j, so bit 0 of M(u) is y(T), bit 41 follows from y(T + 1), bit 40
from y(T + 2) and the bits found before it, and so on down to bit 1.

6.2 Despreading
---------------

Chip c is despread with the set in force at c. For finger f of user u with
delay D and estimates h(f, a), take the word X at position p = 2c + D and for
each antenna a its samples xI, xQ and estimates hI, hQ:

- zr = sum over a of (xI * hI + xQ * hQ)
- zi = sum over a of (xQ * hI - xI * hQ)
- y(f, c) = (zi * A - zr * B) * (-1)^w(u, c)

6.3 Decisions
-------------

A user's symbols start at chip 0 after the sync and last F chips. The
accumulator of user u sums y(f, c) over its 4 fingers and the F chips of the
symbol. At the symbol's last chip (c mod F = F - 1), if E(u) = 1 in the set of
that chip, the stage sends soft = sat(acc >>> 6, 16) and hard = 1 if acc < 0,
else 0. The accumulator then restarts at 0.

6.4 Spreading
-------------

For chip c >= 0 the stage writes user u's history bits, with the set in force
at c: bit 0 = a(u, c), bit 1 = b(u, c), bit 2 = w(u, c) xor hard, where hard
is the decision of the symbol that contains c, and bit 3 = E(u). Chips before
the sync have all history bits 0.

The regenerated chip of user u is, with H = bit 3, A and B from bits 0 and 1
and S = (-1)^bit 2, and with the gains in force at c:

- xr(u, c) = H * (Gp * A - Gd * S * B)
- xi(u, c) = H * (Gp * B + Gd * S * A)

6.5 Regeneration and cancellation
---------------------------------

For output position o and antenna a, with t(0) = 2 and t(-1) = t(1) = 1, and
with the delay D(f, c) and estimate h(f, a, c) in force at chip c:

- RI(a, o) = sum over f and over chips c >= 0 with abs(o - 2c - D(f, c)) <= 1 of
  t(o - 2c - D) * (hI * xr - hQ * xi)
- RQ(a, o) the same with (hI * xi + hQ * xr)

Note that the pilot and a data symbol of hard = 0 are regenerated for every
enabled user, so an all-zero input gives a non-zero residual.

The residual of antenna a at position o is
sat(in_I - (RI >>> 7), 8) and sat(in_Q - (RQ >>> 7), 8), where in is the
stage's input word at position o.

7 Top units
===========

7.1 Crossing FIFOs
------------------

Four FIFOs of 8 words with Gray-coded pointers cross the clocks. Each is
flushed on both sides while either side is in reset.

=================  ===============  ===========  ==================  ===================================
FIFO               From             To           Word                Full or empty
=================  ===============  ===========  ==================  ===================================
sample             clk_mdmn         clk_core     64 data, sync       full: word dropped, SMP_OVERFLOW
estimate           clk_mdmn         clk_core     64 data, 9 tag      est_ready low while full
residual           clk_core         clk_mdms     64 data, sync       full: word dropped, RES_OVERFLOW
symbol             clk_core         clk_mdms     22 data             full: word dropped, SYM_OVERFLOW
=================  ===============  ===========  ==================  ===================================

Words flushed by a reset set neither RES_OVERFLOW nor SYM_OVERFLOW. The
residual and symbol FIFOs send a word as soon as they hold one, at most one
per clk_mdms cycle.

7.2 Sample path and chip strobe
-------------------------------

The sample FIFO starts its read side once it holds 4 words after a sync word
was written. From then on it sends two words per period into stage 0, in the
east port slots of the table in section 5.2, and the top counts n0 from 0 at
the sync word. If fewer than 2 words are present, the missing words are sent
as zero and SMP_UNDERFLOW is set. A sync word at a position other than
0 mod 65,536 sets SYNC_ERROR and is otherwise ignored.

At each strobe the top reads the FIFO level L. The next period lasts 97 cycles
if L <= 2, 95 if L >= 6, and 96 otherwise.

7.3 North spine
---------------

The spine forwards at most one word per period, with the strobe, to all four
partitions. It takes the word from the estimate FIFO or from the AXI
configuration register. When both have a word that may go, the source not
served last goes first (the estimate FIFO after reset). The AXI word's data
and tag are taken at the CFG_PUSH write. A word whose stage has a commit
pending waits at the head of its source. A word leaves the FIFO's read
register for spine register A at edge 0 and is registered at spine register B
(edge 1), at the partition's north port (edge 2) and in the partition's
estimate write register (edge 3); the estimate copies are written at edge 4.

7.4 South spine
---------------

The spine collects each partition's soft symbols in the partition's own slots
and writes them into the symbol FIFO.

7.5 Rise-over-thermal meters
----------------------------

The meter before cancellation reads the words sent into stage 0; the meter
after cancellation reads the words leaving stage 3. Each sums
P = sum over words and antennas of (I^2 + Q^2) over windows of 2,048 words,
starting with the sync word, back to back. At the end of each window it
latches P and ROT = Lg(P) - NOISE, where NOISE is the register NOISE_PRE or
NOISE_POST and Lg(P) = 256e + f, with e the position of P's leading one and f
the 8 bits below it (zero-filled where e < 8). Lg(0) = 0. ROT is a signed
16-bit number in units of 1/256 of an octave (about 0.0118 dB).

8 Registers
===========

The AXI4-Lite slave decodes 12-bit byte addresses with 32-bit data. An access
to an unmapped address, a write to a read-only register and a push to CFG_PUSH
while the previous word is still waiting or while the core is in reset or
leaving it (section 2.3) get SLVERR (2'b10) and change nothing; reads of
unmapped addresses return 0. Addresses that are not a multiple of 4 are
unmapped. Byte strobes apply to read-write registers, and a write to STATUS or
CFG_PUSH acts on the whole word. Unused register bits read as 0.

=======  ============  ======  ==========  ==================================================
Offset   Register      Access  Reset       Content
=======  ============  ======  ==========  ==================================================
0x000    ID            RO      0x53494302  design identifier, function revision 02 (section 9)
0x004    STATUS        RO/W1C  0           status bits below
0x008    CFG_DATA_LO   RW      0           spine word data, bits 31:0
0x00C    CFG_DATA_HI   RW      0           spine word data, bits 63:32
0x010    CFG_PUSH      RW      0           write: push word with tag wdata[8:0]; read: bit 31
                                           word waiting, bits 8:0 last tag pushed
0x014    NOISE_PRE     RW      0           bits 12:0, noise floor for ROT_PRE
0x018    NOISE_POST    RW      0           bits 12:0, noise floor for ROT_POST
0x01C    POWER_PRE     RO      0           P of the last window before cancellation
0x020    ROT_PRE       RO      0           bits 15:0 ROT, bit 31 a window has ended
0x024    POWER_POST    RO      0           P of the last window after cancellation
0x028    ROT_POST      RO      0           bits 15:0 ROT, bit 31 a window has ended
0x02C    CHIP          RO      0           bits 14:0 count n0, bit 31 chip count running
0x030    PENDING       RO      0           bit k: stage k has a commit pending
=======  ============  ======  ==========  ==================================================

The STATUS bits are listed below. Sticky bits are cleared by writing 1. An
event in the same cycle as the clearing write leaves the bit set.

=====  =============  ======  ===============================================
Bit    Name           Kind    Set by
=====  =============  ======  ===============================================
0      PLL_LOCK       live    synchronized PLL lock
1      SMP_OVERFLOW   sticky  sample word dropped at a full FIFO
2      SMP_UNDERFLOW  sticky  fewer than 2 sample words at a period
3      RES_OVERFLOW   sticky  residual word dropped at a full FIFO
4      SYM_OVERFLOW   sticky  soft symbol dropped at a full FIFO
5      COMMIT_LATE    sticky  commit chip replaced (section 4.3)
6      SYNC_ERROR     sticky  sync word off position 0 mod 65,536
8      RUNNING        live    chip count running
=====  =============  ======  ===============================================

AWREADY and WREADY rise together for one cycle, in the cycle after the slave
sees both AWVALID and WVALID high with no write response waiting (BVALID low),
and the write is accepted in that cycle. BVALID follows in the next cycle until
BREADY. ARREADY is high whenever no read data is waiting, so a read is
accepted in the first cycle of ARVALID, and RVALID follows in the next cycle
until RREADY. No AXI output depends on an AXI input within the same cycle.
When a write and a read of the same register are accepted in the same cycle,
the read returns the value before the write. Writes and reads to different
registers do not interact.

9 Function revision 02
======================

Function revision 02 adds a new-window flag to ROT_PRE and ROT_POST and
raises ID to 0x53494302. It was first built as release 1.4, a change of the
top's metal layers on release 1.3, and is the function of release 2.0, a new
mask set. Everything that this section does not name is as in revision 01
(release 1.3), so software written for revision 01 runs unchanged.

ID names the function and the register map, not the mask set. A release that
changes neither, whatever its masks, keeps ID. A change of function or of
the register map raises the low byte, so that software can tell it apart.
Each release names its mask set in its hand-off notes (release 1.4 is metal
revision 02 of the release 1.3 masks, and release 2.0 a new set of all
layers).

9.1 Register changes
--------------------

The changed register bits are listed below.

========  ========  ======  ==========  ======================================================
Offset    Register  Bits    Reset       Content in revision 02
========  ========  ======  ==========  ======================================================
0x000     ID        31:0    0x53494302  design identifier; bits 7:0 are the function
                                        revision, 0x01 for release 1.3 and 0x02 for
                                        releases 1.4 and 2.0
0x020     ROT_PRE   30      0           NEW: this read is the first to return this ROT
0x028     ROT_POST  30      0           NEW: this read is the first to return this ROT
========  ========  ======  ==========  ======================================================

Bits 31 and 15:0 of ROT_PRE and ROT_POST, bits 29:16, and POWER_PRE and
POWER_POST keep their meaning.

9.2 New-window flag
-------------------

Each meter latches a new ROT at the end of every window, about once in
0.83 ms. The first accepted read of the meter's ROT register that returns
the new ROT returns NEW = 1, and every later read returns NEW = 0 until the
next window's ROT is latched. NEW and the ROT field change together as seen at
the AXI port, so a read that returns NEW = 0 returns the same ROT as the read
before it. This holds at either phase of clk_axi against the latch, since the
meter latches on any clk_core edge. A read accepted at a clk_axi edge before
the one on which ROT is latched returns the old ROT and the old NEW. A read
accepted at that same edge returns either the old ROT with the old NEW or
the new ROT with NEW = 1, and the first read that returns the new ROT always
returns NEW = 1. A read accepted at a later edge returns the new ROT, with
NEW = 1 unless an earlier read has already returned it.

NEW reads 0 whenever bit 31 reads 0. A read of ROT_PRE acts on the flag of
ROT_PRE alone, and a read of ROT_POST on that of ROT_POST. A read of any other
register, a read with SLVERR (an address off a word boundary) and a write
leave both flags as they are.

9.3 Resets
----------

The table gives what each reset alone does to NEW and what a read returns in
the first cycle after the reset ends in which the slave accepts it.

============  ================================================  ============================================
Reset         Effect on NEW                                     First accepted read of ROT_PRE or ROT_POST
============  ================================================  ============================================
rst_core_n    cleared with the meter: bit 31, NEW and ROT read  0x00000000 until the first window after the
              0 until a window ends after the reset             reset ends; that window's ROT then reads
                                                                with bit 31 = 1 and NEW = 1, even if the
                                                                last ROT before the reset had been read
rst_mdmn_n    as rst_core_n, since it resets the core domain    as rst_core_n
rst_axi_n     the read state is cleared while the meters run    bit 31, ROT as latched, and NEW equal to
                                                                bit 31: a ROT latched before the reset
                                                                counts as not yet read
rst_pll_n     both domains are held in reset until lock         as rst_core_n
              returns, so as rst_core_n and rst_axi_n
rst_mdms_n    none                                              as before the reset
============  ================================================  ============================================

Any combination of resets acts as the union of its rows, and a core reset
with rst_axi_n leaves NEW = 0 with bit 31. POWER_PRE and POWER_POST keep their
values over rst_axi_n and are cleared with the meters by a core reset.

9.4 POWER and ROT of one window
-------------------------------

P is latched three clk_core cycles before ROT. NEW covers the ROT field alone
and says nothing of POWER_PRE or POWER_POST. A read of POWER that follows a
read of ROT returns the same window's P, unless a window ended between the two
reads or the ROT read fell within the three cycles between the two latches. A
consistent pair is therefore read in the order ROT, POWER, ROT: when the second
ROT read returns NEW = 0, the POWER read and the first ROT read belong to one
window. When it returns NEW = 1 the pair is read again.
