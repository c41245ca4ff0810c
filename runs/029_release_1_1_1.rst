029: release 1.1.1, five RTL defects mended and both levels laid out again
==========================================================================

Simulation of the top on release 1.1's RTL showed five defects, two of them
serious. Each was traced to its lines, mended in ``rtl/`` and in release
1.2's patch, and given a test that fails on release 1.1's RTL (00f3082) and
passes on the mended RTL. The slice's epoch log and the spine's walker and
router changed, so both levels were laid out again from an empty build
folder as release 1.1.1.

The defects
-----------

=== ================================== ====================================== ========================================
#   symptom                            cause                                  mend
=== ================================== ====================================== ========================================
1   a slice header word raises the     the word's progress comes from the     a take or a push in the cycle before
    stack top over a block whose       load cycle's marks, its raise from     the load (``marks_moved``) drops the
    freeing record its progress has    the cycle before; a take or a push     registered raise from that word, so
    not passed (D8), so a recovery     in between rewrites mark 1 and moves   the raise never exceeds what the
    can push the block a second time   the progress back to mark 0            word's own progress covers
2   a range that ends above            ``bump_durable + 16`` in 28 bits       the sum and its compare with
    ``28'hFFF_FFF0`` wraps the bump    wraps before the compare with          ``BLOCK_END_c`` in 29 bits
    word (channel 2's word written as  ``BLOCK_END_c``
    ``7``)
3   ``STATUS.LOG_FULL`` reads 1 for    ``log_full`` is set from the records   ``log_full`` is not set in a cycle of
    a cycle as the port opens          count before ``records_reset`` takes   ``records_reset``
                                       effect
4   ``LOG_COUNT_c`` shows the          ``log_count`` is loaded with the old   ``log_count`` loads 0 in the cycle the
    reopened log's old count for a     ``count[epoch]`` in the cycle that     log opens
    cycle at the flip                  clears it
5   the bump word runs a chunk ahead,  the answer moves ``bump_durable`` a    the answer clears its channel's
    so a core reset can leak up to 31  cycle before the registered            eligibility bit as it is loaded, off
    blocks of a channel                ``bump_eligible`` clears, which        the grant path
                                       grants a second word
=== ================================== ====================================== ========================================

Every registered eligibility bit and count of the walker was then read
against the state of the cycle in which a grant or a load uses it. Items 1
and 5 are the only ones that could do more than delay a source or issue a
header word with nothing new, and the only written word with fields from
two cycles was item 1's. The plan's row "eligibility" in "Walker as built"
now states the two mends. The same reading of release 1.2's patch found one
more case: a replacement mark (channel 0's bump word or a control write of
word 0 or 5 sent as a mark) is not counted in ``lost_out``, so a mark made
due by an error can go out while it is outstanding. "Kelvin-SCE interface",
"DRAM controller", states the rule as the engine keeps it (only marks made
due by an error are held to one).

The mend of item 1 keeps the load path as it was: the raise stays a
register, and one AND gate per bit sits before the stack-top adder. Building
the top from the same cycle's raise, as a trial did, puts the mark select,
two modular compares and a subtraction in front of that adder.

Tests
-----

The walker unit bench's own D8 check failed at five of 120 seeds of its
``r4_2`` case with the slice model's one-cycle hold (19, 34, 37, 98 and 102)
on the unmended walker, and at none on the mended one. The three
cases ``r4_2_hold1_19``, ``r4_2_hold1_34`` and ``r4_2_hold1_102`` now stand
in ``tests/walker_unit/cases.txt``:

.. code-block:: text

   FAIL r4_2_hold1_34 (2 s, status 0): WALKER UNIT FAIL test=r4_2 seed=34 cycles=80091 errors=3
     first: DRAM rule D8: header word 1 = 00000000580c6030 issued in cycle 27306 raises the stack
     top over block 0100001, which record 3 of log 1 frees and the progress does not cover

The top bench gained a test for each defect, each in one of its twelve
existing runs. Each was run on release 1.1's RTL (00f3082), where it fails,
and on the mended RTL (7770a22), where the bench passes with 16 of 16 items.
On 00f3082 every run fails first on the bump-word check, so the lines below
come from the same binaries run again with ``+max_errors=1000``:

========================= ============================== =========================================================
rule                      run and test                   failure on 00f3082
========================= ============================== =========================================================
D8                        ``commit``,                    ``DRAM rule D8: header word 4 = 00000000b89d0080 issued
                          ``drains_behind_late_answers`` in cycle 162921 raises the stack top over block
                                                         000618b, which record 39 of log 1 frees and the progress
                                                         does not cover``
bump word in its range    ``full``,                      ``bump word of channel 2 written with 0000000000000007,
                          ``pools_at_range_ends``        outside fffff57 to fffffff, so the header fails its
                                                         check``, then ``STATUS 00000080`` from the recover start
LOG_FULL at the opening   ``latency``,                   ``STATUS 00000011 read as the host port opened after an
                          ``status_as_port_opens``       initialise (delay 8)``
LOG_COUNT at the flip     ``misses``,                    ``LOG_COUNT_2 read 8 at the flip (delay 30), 18 before it
                          ``log_count_at_flip``          or 0 after it expected``
bump chunk leak           every run at rest, and         ``bump word of channel 1 is 01010a0 at rest after an
                          ``full``                       initialise with no host traffic, 160 blocks above the
                                                         next bump block 0101000``
========================= ============================== =========================================================

``drains_behind_late_answers`` writes the same 128 lines a slice in four
epochs behind a DRAM model that answers each transaction 1 to 60 cycles
after its last transfer, and header words 30 cycles later again. It reaches
the race by timing, not by construction: the mend of item 1 undone alone
breaks D8 at cycle 24,800, and a later change of the bench's timing can
stop it finding the race, so the walker unit cases above stay beside it.
The LOG_FULL and LOG_COUNT tests hold the DRAM model's answer to one header
word, release it a chosen number of cycles after a register read, and search
over that delay so that the read lands on the cycle of the port's opening or
of the flip. The LOG_FULL test does so after an initialise only; after a
recover start it checks the status poll that first sees ``RUNNING``, which
meets the glitch cycle only by chance. No bench test puts a core reset in
item 1's window, which the mended RTL never opens.

Each mend undone alone on the mended RTL is caught by its own test, and
these five copies joined ``tests/cases/top_bench`` (``make
top-bench-negative``: 8 of 8 in 327 s). The bench's run lengths grew (the
``commit`` run from 143,758 to 181,672 cycles, ``full`` from 69,936 to
102,850), and its twelve runs took 38.4 s. Mutants of the mended top (at
af39deb): 30 of 30 and 19 of 20, survivor 96 as before. The bench figures
are release 1.1's, except the reads with one pool short, which wait 274
cycles instead of 277 because the bump word no longer runs ahead.

Making the register accesses of the ``reset_core`` run wait on a ticket (as
release 1.2's bench already did) mended a race of the bench itself, which
the new set-ups exposed (``ID read across a core reset returned 00000000``
on 00f3082 and on the mended RTL alike).

Release 1.2's bench patch was made anew on the new bench and passes on
release 1.2's patched RTL (16 of 16). Its D11 check took the first lost mark
after an error response as the mark made due by it and failed any other
write while that mark was outstanding, which fails a legal order: a mark
that replaces another write can be that first mark, followed by the writes
that the walker granted before it saw the response. It now counts those
writes with the ones before the mark, failing at the fourth, and its flush
case answers marks 60 cycles late, so that ``writes_during_mark`` is still
caught (``make dram-rules-eco-negative``: 6 of 6, 323 s).

The layout
----------

``make signoff`` ran in a clean clone whose ``build/`` linked to an empty
cache folder. It started at 2bca140 and the clone was moved forward while it
ran. The slice's stages read the same inputs at every commit from 2bca140 on,
and the top's stages, from synthesis on, ran at 57441c1, whose layout inputs
are those of every later commit of this release (later commits change the
benches and documents only). The top's synthesis has 44,330 cells without
buffers and ties (walker 21,115, port stage 1,470, router 12,773, others
10,442; limit 45,000, release 1.1 43,942).

The slice's sign-off run (``slice_full``, ``--record``) gave SIGNOFF PASS
with 27 checks: setup +12.8 ps at SS (release 1.1: +45.4), hold +2.8 ps at
FF (+3.8), IR drop 0.86% on VDD and 0.79% on VSS (0.78% and 0.73%), clock
slew 31.6 ps at TT, port skew 16.3 ps at SS, mutants 30 of 30 and 18 of 20,
coverage 100% of lines and 97.6% of branches, 58.5 mW. Its outline is
unchanged (120.1 x 170.1 um), so the channel between the slices of a row
stays 9.50 um. The only RTL change in the slice is the epoch log's one
register, but synthesis and placement start afresh from it, and the slice's
worst setup path moved.

``signoff run signoff/kelvin_slice.toml --release -j 3`` from the project's
root at 42c10b3, with ``build/slice`` linked to the run's
(``slice_release``): SIGNOFF PASS, 29 checks, every figure of the
``--record`` run (16 of 16 compared).

The top's stages repeated release 1.1's commands on the new synthesis. Its
global route read +7.5 ps of setup and +5.9 ps of hold (release 1.1: +6.7
and +0.1 ps), and its detailed route ended with no violation after 17
counts in 5,893 s:

.. code-block:: text

   release 1.1: 40243, 12836, 11331, 1894, 710, 479, 251, 179, 130, 102, 33, 7, 5, 5, 2, 2, 1
   1.1.1:       40818, 13314, 11853, 2058, 602, 248, 187, 132, 120, 79, 36, 15, 6, 3, 3, 3, 0

The ECO stage read -29.4 ps of setup on the routed database's extraction
(321 endpoints, the worst at the walker's entry-write table), resized 101
cells and added 28 buffers for slew and capacitance, repaired setup to an
estimated +10.4 ps with 38 more resizes, and routed every signal net again
along the guides in one child session, with no DRT-1231 and no violation
after 15 counts (6,111 s for the stage). Its extraction then read -15.3 ps,
and the threshold-voltage ECO swapped 18 cells to SLVT for +7.09 ps of
setup and +6.61 ps of hold at FF.

``kelvin_sce`` (``top_full``, ``--record``, at 7770a22 and later files of the
same layout): SIGNOFF PASS, 28 checks. Against release 1.1 (record 023):

========================== ======================= =======================
figure                     release 1.1             release 1.1.1
========================== ======================= =======================
setup, SS                  +9.1 ps                 +7.1 ps
hold, FF                   +7.2 ps                 +4.6 ps
worst setup path           ``u_router/head[0]`` to ``u_walker/write_index[0]``
                           repeater 3's            to ``u_walker/u_port/``
                           ``req_data[81]``        ``dram_wdata[45]``
worst hold path, FF        walker group 0's        ``host_req_tag[7]`` to
                           record index into its   ``u_router/entry_tag[7]``
                           free buffer's scan in
power (TT, workload)       251.8 mW                252.0 mW
synthesized cells (top)    47,507                  47,908
cell area (top)            7,280.4 um2             7,380.9 um2
wire length                549,911 um              558,227 um
die area                   101,710 um2             101,707 um2
IR drop VDD, VSS           1.22%, 1.12%            1.22%, 1.12%
clock slew, port skew      25.9 ps, 11.8 ps        21.6 ps, 8.3 ps
routing, DRC, LVS          clean                   clean
mutants                    29/30, 19/20            30/30, 19/20
coverage (lines, branches) 99.7%, 98.7%            99.67%, 98.67%
host line rate, hit        57,606 MB/s, 8 cycles   57,606 MB/s, 8 cycles
first writes, loaded       7,542 MB/s, 3,813 MB/s  7,542 MB/s, 3,813 MB/s
read wait, one pool short  277 cycles              274 cycles
========================== ======================= =======================

``signoff run signoff/kelvin_sce.toml --release -j 8`` from the project's
root at c3a3330, with ``runs/signoff.csv`` holding the top's figures of the
``--record`` run and ``build/top`` linked to the run's (``top_release``):
SIGNOFF PASS, 30 checks, every figure of the ``--record`` run (20 of 20
compared), in 2,322 s beside the hand-off and own checks. ``make handoff``
in the run's folder passed its 24 checks in 202 s, once its manifest read
the top's modes through ``kelvin_sce.toml``'s includes (it had stopped with
``KeyError: 'mode'`` since the settings moved to ``kelvin_sce.common.toml``).

The worst setup path is the load of a slice header word: ``write_index``
selects the slice's stack top, to which the registered raise (now behind
the gate of ``marks_moved``) is added on its way to the W queue. The die
did not change. The timing, power and IR figures use typical-only SRAM
views (with a 10% derate in timing), so they are estimates.

Own checks
----------

``make signoff`` went on with the own checks and stopped at flat timing,
which failed; ``make clock-report slvt-share ir-sum`` was then run by hand
in the same folder. Scan shift passed through the 8 slice chains (6,395
registers) and the 9 top chains (33,585). The SLVT share is 14.4% in the
slice, 15.2% at the top and 14.7% over the whole design, and the IR sums
are 2.08% on VDD and 1.91% on VSS (limit 2.5%). Flat timing met setup in
both modes at SS and FF (the design +7.1 ps at SS) and missed hold at FF:

.. code-block:: text

   flat timing, mode func, corner FF
   group                          setup_ps    hold_ps
   u_slice1 walker output            934.4       -0.3
   u_slice3 walker output            922.5        1.7
   u_slice1 request output           967.8        1.9
   port media1 output                339.3        0.6
   design                            232.8       -0.3
   FLAT TIMING FAIL (2 negative) func FF

The two negative rows are one path, which the shift mode reads too. It
launches at ``u_slice1/u_walk_queue/walk_req_data[27]`` with the slice's
clock at 237.4 ps and ends at ``u_walker/walk_data_q[91]``, clocked at
320.6 ps, after a hold buffer in the slice and one output buffer:

.. code-block:: text

   u_slice1/u_walk_queue/walk_req_data[27]$_SDFFE_PN0P_/QN   268.7
   u_slice1/u_walk_queue/hold5497/Y (HB4xp67)                300.4
   u_slice1/u_walk_queue/_1661_/Y (INVx1)                    313.1
   u_slice1/output4344/Y (BUFx2)                             330.8
   u_walker/walk_data_q[91]$_DFF_P_/D                        331.0
   required (320.6 clock - 4.3 CRPR + 10.0 uncertainty + 5.0 hold)  331.4
   slack                                                      -0.3

Release 1.1's flat hold at the slices' outputs was +1.8 ps (``u_slice3``'s walker outputs), and the
top's own sign-off now reads +4.6 ps at its worst hold path, with the slices
seen through their Liberty view. The slices' port-register clock means lie
18.9 ps apart at SS and 16.1 ps at FF (release 1.1: 18.5 and 15.0), from
leaves that hang on the macro tree with the walker's clock gates. Record 025
traced both figures to that tree and named a tree of the slice pins' own as
the fix for the next full layout. This layout repeated release 1.1's flow
unchanged, since only the RTL was to change, so the fix was not in it. The
miss stands in ``signoff/pending`` (row ``flat_timing``). A hold ECO of the
capture register on the routed top, or the top's layout again from its
clock tree with the slice pins' own tree, would mend it. Neither was run.

Not run
-------

- ``make checks`` in the run's folder (CI ran the same checks on the commits
  of this release).
- DRC ran on the sign-off command's default sample of windows, as for
  release 1.1.
