020: plan, model and bench for a walker with several DRAM transactions in flight
=================================================================================

Release 1.0.1's table walker keeps one DRAM transaction in flight, so behind a
loaded controller first writes run at 228 MB/s (record 019), against the
specification's goal of at least 3,600 MB/s for
``bench_first_write_loaded_mbps``, one sixteenth of the line rate. The goal
stands in ``signoff/pending`` with that figure. This record covers what must
come before the RTL of release 1.1: the plan of the new walker with its
budgets and review, a Murphi model with several transactions in flight, the
top bench that release 1.1 will be held to, and the run identity of
``make signoff``. No RTL and no layout changed.

Plan and budgets
----------------

"Kelvin-SCE plan", section "Table walker with several transactions in
flight", and "Kelvin-SCE interface" describe the walker. It keeps up to 16
writes and 16 reads in flight, uses ID 4 for log records, 5 for stack entries,
6 for remap entry writes and 7 for the header (fetches keep 0 to 3), writes
log records and stack entries in bursts, batches header words, recycles freed
blocks to the refill, and keeps D1 to D10 through an entry-write table,
progress marks and per-slice holds. The slice does not change.

The plan was read twice, independently of its writing, and revised after
each reading. "Design review", subsection "Release 1.1 walker
plan", holds the fifteen rows R4-1 to R4-15, six of them high:

========= ================================================================= =============================
reading   rows                                                              outcome
========= ================================================================= =============================
first     R4-1 to R4-10 (push into a popped block's place, issue stage one  R4-1 and R4-7 fixed at once,
          cycle stale, free buffer holding the loaded drain below the       the rest in the first
          goal, write data without a place, cells, floorplan, loaded sum,   revision; R4-9 and R4-10 went
          the bench's DRAM model and scoreboard)                            to the bench
second    R4-11 to R4-15 (a progress mark surviving the commit, a push      fixed in the second revision;
          offer recycled under a stale grant, a push and a pop granted in   R4-5 reopened
          one cycle, the reset leak above 16, the fast prediction)
========= ================================================================= =============================

The budgets, each derived in "Walker budgets" (predictions, since the RTL
does not exist):

=============================== ================= =================================================
item                            1.0.1             release 1.1 plan
=============================== ================= =================================================
``first_write_loaded_mbps``     228 MB/s          about 4,470 MB/s (1,651 cycles an epoch of 128
                                                  lines), 24% above the goal
``first_write_mbps``            1,881 MB/s        about 8,000 MB/s
hit rate, hit latency           57,606 MB/s, 8    unchanged
spine cells (limit 45,000)      37,296            about 44,560; 44,180 with free buffers of three
=============================== ================= =================================================

The aim of 7,200 MB/s at the loaded setting is not met. The slice's serial
drain and its flush sweep over all 256 sets cap any walker at about
5,900 MB/s in the loaded phase, and the plan names a sweep that skips clean
sets as the slice change for a later release. R4-5 stays open: the cell
estimate is past the plan's own trigger of 44,000, so the first synthesis of
the 1.1 RTL decides whether a fallback is taken.

Message model
-------------

``formal/kelvin_walker.m`` replaces the message model's walker with one that
issues any transaction whenever D1 to D10 allow it, on a port of two
transactions and two write IDs. A write lands at any step while outstanding,
or never at a reset, and is answered per ID in issue order. "Kelvin-SCE
models" has the run table. The main runs (``formal/run_models.sh`` on this
machine, with ``MODEL_TIME_LIMIT`` above 300 s where needed):

===================== ============ ===== ======= ======================================
run                   states       s     threads result
===================== ============ ===== ======= ======================================
``walker``            1,530,647    59    4       pass, liveness included
``walker_reset``      13,221,865   573   4       pass, every cover but a reset during
                                                 recovery
``walker_early``      16,779,171   704   4       pass (epoch flips at the word's issue)
``walker_init``       12,893,182   543   4       pass (initialise over an old header)
``walker_blocks3``    26,356,499   2,811 2       pass (three blocks, no reset)
===================== ============ ===== ======= ======================================

Each rule removed once: D1 (reads and writes apart), D2's entry sentence, D3
and D4 (with the epoch flipped at the word's issue), D5, D6, D7, D8, D9 and
D10 (over an old header) each give a counterexample. D2's record sentence,
and D3 and D4 at the normal flip, find nothing at this size. The models page
says why each is implied there. Not completed: three blocks with a reset
(``walker_blocks3_reset``, about 34 million states at its 4,200 s limit) and
two resets with liveness (``walker_resets``, stopped at 2,497 s in the
liveness pass; the safety part passed as ``walker_resets_safety``, 34.8
million states).

The model found one fault in the rules: C1 gave only the response order of
one ID, while the rules need two writes of one ID to one address to take
effect in issue order (run ``walker_same_id``). C1 now states it, and review
row R3-13 records it.

Run identity
------------

``make signoff`` now writes ``build/run_identity.txt`` after the flow, with
the checksum of every stage's input stamp and output of both levels, the CPU
model, the core count and the OpenROAD thread count
(``scripts/run_identity``). ``scripts/run_identity compare`` names the first
stage at which two builds part, and fails on a missing file or an unparsed
line. ``make handoff`` checks its databases and copied views against the file
and quotes it in the manifest.

On the build folder of record 019, ``make run-identity`` wrote 72 checksums
at 2486814 (written after the build, on the machine that made it):

========================== ==========================================
item                       value
========================== ==========================================
CPU                        AMD EPYC (family 25, model 1, stepping 1,
                           microcode 0x1000065), 15 cores
OpenROAD threads           8 (``flow/scripts/kit.tcl``)
slice ``final.odb``        ``0291a3ce8d24ae93...``
slice ``final.gds``        ``2d8cab20db6c5ea4...``
top ``final.odb``          ``915431026cf33890...``
top ``final.gds``          ``82a3681689e37953...``
========================== ==========================================

``make handoff`` in that folder then passed its 24 checks in 148 s, and all
35 view checksums equal those of record 019's manifest. The compare named
``kelvin_sce`` stage ``detail_route`` on a copy with one changed database
checksum, the inputs of ``kelvin_slice`` stage ``cts`` on a copy with a
changed stamp, and failed on an appended unparsed line. The manifest failed on
a copy of the file with one changed view checksum and on a missing file.

Top bench for release 1.1
-------------------------

The bench was extended so that it can hold a walker with several
transactions in flight to the rules, and it passes on the unchanged 1.0.1
RTL.

======================================= ==================================================================
change                                  result
======================================= ==================================================================
rule checker                            A1's burst type, size, length and alignment apart; C2 (a read of
                                        a value from before the last answered write) and C4 (a cut write
                                        that lands late); the counts of D2 and D5 at the epoch word; D6's
                                        higher progress and lower count apart
DRAM model                              a write response and a read beat each cycle with any number
                                        outstanding; at a core reset each beat of a write without a
                                        response lands on a seeded draw (review row R4-9), and the
                                        checker and scoreboard take either value until a read settles it
scoreboard                              pushes at any index at or above the top, raises and lowerings
                                        over several entries, pops anywhere below the top, records
                                        written again; the 1.1 walker's progress before the push,
                                        recycled blocks, pushes waiting through a commit and up to 16
                                        freed blocks lost a channel at a reset (R4-10, R4-14)
``commit`` run                          each ``CTRL.COMMIT`` also written while the previous drain runs
                                        on a slow DRAM: 3 of 3 requests met a running drain, the longest
                                        waited 19,393 cycles, one round with a core reset while it waits
``make bench-methods``                  no class method writes a pin of the design or a peer's input: 13
                                        methods in 3 classes against 72 signals; two patched copies fail
``make scoreboard-orders``              the scoreboard fed the port's writes in other legal orders passes
                                        12 of 12 runs in each of 4 legal cases, and each of 5 broken
                                        replays fails with its error: 9 of 9 in 171 s with 3 jobs
``make dram-rules-traffic``             the checker alone against a behavioural walker with 16 reads and
                                        16 writes in flight: 11 of 11 legal runs quiet, 67 of 67 illegal
                                        variants report their rule part, 66 s with 2 jobs
``make dram-rules-negative``            47 patched copies: 46 fail with their rule (1,416 s, 3 jobs, at
                                        2500aeb), ``drain_wait_removed`` is a listed miss (below)
======================================= ==================================================================

The sign-off command's bench check at 8ec2c3b (``--only
lock,design,bench,mutants,coverage -j 4``, ``build/signoff/score2_bench``)
passed 12 of 12 runs, with mutants 30 of 30 and 19 of 20 (survivor 95 as
before) and coverage 99.63% of lines and 98.60% of branches, both as before.
The figures did not move: 57,606 MB/s, 8 cycles, ``first_write_mbps`` 1,881,
``first_write_loaded_mbps`` 228 and 318 cycles of ``host_req_ready`` low,
because the 1.0.1 walker never has a second response waiting. The bench
check noted 45 s of runs against its guide of 40 s.

Commit step 1's wait for the previous drain is exercised by the ``commit``
run, but removing it alone (``drain_wait_removed``) still passes every run on
1.0.1: a slice is idle only once its drain has ended, and the 1.0 walker
gives the last ``free_ready`` only after the record's header word has its
response, so step 2 already waits. The patch stays in as a listed miss.
Removing both waits (``commit_during_drain``) fails with D6. With the 1.1
walker, which takes a drained record at once, step 1 is the only wait, and the
same run checks it.

Landing checks
--------------

``.ci/run`` on a clean clone of d00455c with an empty home folder printed
"ci: 13 passed, 0 failed in 506 s". The new steps took 1 s (class-method
check), 180 s (scoreboard orders, 3 jobs) and 72 s (checker traffic, 2 jobs),
beside the top bench with its mutants and coverage, the longest at 506 s.
