018: top bench build time, landing checks and DRAM port rules
==============================================================

Top bench build time
--------------------

The top bench took about 35 minutes to build, so the landing checks took
about 93 minutes (``.ci/run`` on a clean clone of caaa70b: 5,566 s, of which
the top bench step took 5,562 s) and the top's sign-off run about two hours.
Verilator's statistics at 0ab045f showed why. It inlines every task and
function at every call, and every process with a timing control becomes one
C++20 coroutine, which ``--output-split-cfuncs`` cannot split. The main
``initial`` held every test and got 655 copies of ``csr_access``, 1,452 of
``error`` and 2,869 of ``fail_now``: one coroutine of 191,662 lines, which
g++ compiled in 26 minutes at ``-j 2``. ``no_inline_task`` is still refused
on tasks that write module variables (``%Error-IMPURE``), and tasks without
timing controls rewritten as functions gave exactly the same C++.

Verilator never inlines a class method, and a static method of a class
declared inside the module may read and write the module's variables. The
bench was restructured in five steps (7f76d9c to 5a75e62), each of which left
the output of all twelve runs unchanged, also with ``+verbose``, which prints
every DRAM transaction, accepted request and commit with its cycle:

======== =========================================================== ================ ============ ==========
commit   change                                                      largest function C++ lines    C++ build
======== =========================================================== ================ ============ ==========
0ab045f  before                                                      191,662          258,351      1,581 s
7f76d9c  one process drives the register port's handshake            114,378          170,434      333 s
830f06f  each test in its own ``initial``                            37,335           167,700      62.5 s
815b306  ``error`` and ``fail_now`` as static class methods          26,552           121,460      45.8 s
bac2824  the caller's side of a register access as class methods     15,795           86,388       28.9 s
5a75e62  engine control (start, commit, idle waits) as class methods 8,208            62,342       18.0 s
======== =========================================================== ================ ============ ==========

The C++ build is at ``make -j 2`` (the first row inside the sign-off bench
check, the second at ``-j 1``). The statistics file's count of inlined
functions fell from 7,184 to 942, the co_await points from 5,033 to 494, and
g++'s peak memory from 3.9 GB to 0.38 GB. The sign-off bench check took
1,599 s at ``-j 2`` before and 33 s after (21 s at ``-j 4``). The runs' own
CPU time did not change (about 11 s for the twelve). The machine carried a
layout run during these measurements, so single times vary by up to a fifth.

One hazard comes with class methods. A write from a class method does not make
Verilator evaluate the continuous assignments that read the variable again (a
small test showed ``assign y = ~a`` keeping its old value). The bench's class
code writes only bench state, never a pin of the design or an input of a peer,
and a comment at the classes says so, but no check enforces it.

``signoff run signoff/kelvin_sce.toml --only lock,design,bench,mutants,coverage
-j 4`` on 33cbca6 passed in 344 s: bench 16 of 16 items with the FIGURE lines
of record 017 (57,606 MB/s, 8 cycles, 1,881 MB/s, 323 cycles), mutants 30 of
30 and 19 of 20 (survivor 95, as before), coverage 99.63% of lines and 98.60%
of branches. Sign-off 1.6 builds one mutant bench for all mutants, so the
mutant check pays the build once, not once per mutant.

Landing checks
--------------

With the bench fixed, ``scripts/ci.sh`` runs its ten steps side by side in
five chains instead of one after another beside the top bench. The times are
from ``.ci/run`` on a clean clone of 757bf27 (after) with an empty HOME, on
the 15-core machine while the top's detailed routing ran at 8 threads beside
it, and from the clean-clone run of caaa70b (before), whose output kept only
the total and the top bench step:

=================== =================== =====================
step                caaa70b (before)    757bf27 (after)
=================== =================== =====================
top_bench           5,562 s             383 s
slice_bench         not kept            217 s
macro_pins          not kept            0 s
model_selftest      not kept            11 s
xcheck              not kept            3 s
slice_place         not kept            313 s
slice_floorplan     not kept            1 s
slice_early         not kept            78 s
top_synth           not kept            62 s
top_early           not kept            121 s
total               5,566 s             392 s (6 min 36 s)
=================== =================== =====================

Every step now fits the aim of 20 minutes, and the longest chain (the top
bench with its mutants and coverage) sets the total. On a clean clone of
5bf658f, with the DRAM rule checks below in the bench and beside the two
release runs of record 019 (11 jobs), ``.ci/run`` printed "ci: 10 passed, 0
failed in 591 s": top_bench 591 s, slice_bench 270 s, slice_place 430 s,
slice_early 114 s, top_synth 75 s, top_early 187 s, the rest under 15 s.

DRAM port rules
---------------

The top bench checked the DRAM port against the 1.0 walker, not against rules:
it failed any burst and any second transaction in flight, and "Ordering in
DRAM" gave the order only as a consequence of one transaction at a time. A
walker with several transactions in flight, which the next revision needs for
its first-write rate, would have failed it for that alone. The "DRAM copy"
section of the interface specification now states the port as rules that hold
however many transactions are in flight, each with its reason: the AXI4
subset (A1 to A7: INCR bursts of up to 16 beats, no 4 KB crossing, full
strobes, fetch IDs 0 to 3 and 4 to 7 for the rest, 16 writes and 16 reads
outstanding), what the controller must do (C1 to C4), and ten ordering rules
(D1 to D10) derived from what a recovery needs to find in DRAM at any instant.

A review of the new rules against the requirements and the models found 12
faults, four of them high: a stale record of an earlier epoch satisfied the
record-before-entry rule, bump words could land before the slice header
words of an initialise, the epoch word could precede the commit's slice
header words, and a commit's header word could end a drain whose rewrite was
still outstanding. Each now has a rule and a check, with the rows R3-1 to
R3-12 in the design review table. Review row R3-11 stays open as a stated
outcome: after an error response the 1.0 engine sets ``STATUS.AXI_ERROR`` and
goes on, and firmware must then treat the DRAM copy as lost.

The bench's DRAM model now takes bursts and any number of outstanding
transactions, answers after a random latency, returns responses of different
IDs out of order and interleaves read beats of different IDs. A checker
(``tb/top/kelvin_sce_tb_dram_rules.sv``) replaces the one-at-a-time and
single-beat checks and names the rule in each error, and the scoreboard
follows every beat of a burst at its own address. The 1.0 RTL passes it
unchanged (``signoff run ... --only lock,design,bench`` at f18ac52: 16 of 16
items, 12 of 12 runs). ``make dram-rules-negative`` applies each of 31 patches
(28 on a copy of the RTL, 3 on the DRAM model) and passes only when every
patched run fails with its rule: 31 of 31 did, among them the entry write
issued before its record's response (D2), a fetch issued while a write to its
entry is open (D1) and a burst across 4 KB (A2). The target also fails on a
patch that does not apply, a patched run that passes and a build that fails.

The ``writes`` run keeps ``first_write_mbps`` at its DRAM settings and adds a
phase with the model answering each transaction 32 cycles after its last
transfer:

======================================== ========= ==========
figure                                   1.0 RTL   record 017
======================================== ========= ==========
``first_write_mbps``                     1,881     1,881
``first_write_loaded_mbps`` (new)        228       none
``read_wait_cycles`` (``full``)          318       323
``hit_mbps``, ``hit_latency_cycles``     57,606, 8 57,606, 8
======================================== ========= ==========

The loaded phase took 256 first writes in 64,616 cycles, 7.04 transactions a
line at 35.86 cycles each. A response that may be taken 32 cycles after the
last transfer is 31 cycles over the next-cycle answer of the formula in
"First-write rate", which then predicts 64 B x 900 MHz / (33 + 7 x 31) =
230 MB/s. ``read_wait_cycles`` moved because the model draws its latencies
and back-pressure in a different order. Mutants and coverage did not drop:
30 of 30 and 19 of 20 (survivor 95), 99.63% of lines and 98.60% of branches
(``--only mutants,coverage`` after the review's fixes).

Not checked or not shown:

- C2 alone and C4 have no check of their own (C2 shows through C3, and the
  checker assumes C4 as the model meets it). D2's "below the open log's
  count" and the count field of D5's header word are not checked.
- No negative test for A7 on reads, A1's size, length and alignment parts,
  C1's "response before all data" and "data without a read", D6's lower
  count, and D8's "other index" and "bump" parts.
- The checks have been quiet only on the 1.0 walker, which issues single beats
  one at a time. The burst, reordering and interleaving paths of the model
  and checker ran only in a harness that is not kept, so false errors against
  a correct walker with several transactions in flight are not ruled out.
- The scoreboard still expects pushes at the stack top in index order, pops
  in top order and one epoch's records only in the open region.
- Removing the commit's wait for the previous drain (commit step 1) left every
  bench run passing: no run exercises that wait.
- The review's suggested model runs (an initialise cut at every subset of
  landed words, a message model with two transactions in flight) were not
  done, and the Murphi models were not run.
