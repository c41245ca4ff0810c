023: release 1.1 runs from an empty build folder
================================================

Release 1.1 needs one ``make signoff`` from an empty build folder at one
commit, left to finish, then ``make handoff`` in the same folder and
``signoff run --release`` on both levels. Four such runs were started on a
new machine (AMD EPYC, stepping 0, microcode 0x1000065, 15 cores; record
019's machine had stepping 1), each in a clean clone whose ``build/`` linked
to a new, empty cache folder. The fourth finished, and its layout is
release 1.1.

========= ========= ========================================== ==========================================
attempt   commit    reached                                    ended by
========= ========= ========================================== ==========================================
1         ec7d939   slice detailed route                       stopped after 19 minutes: a goals check
                                                               run beside it failed on the pending row of
                                                               the goal, which the new walker meets, so
                                                               the top's sign-off run would have failed
2         6d61b17   slice signed off; top global route         stopped after 2 hours 5 minutes: the top's
                                                               global route could not clear its overflow
                                                               (record 022)
3         a05c47e   slice signed off; top detailed route       cut short after its top's detailed route
4         dd0a77a,  both levels signed off, ``--release``      finished: release 1.1 (see below)
          7e5a6af   included
========= ========= ========================================== ==========================================

While attempt 1 ran, a reading of the top configuration found that it still
allowed the DRAM port's ``awlen[1:0]`` and ``wlast`` as constant outputs and
``bid`` and ``rid`` as unread inputs, which the 1.1 walker drives and reads,
and the command fails an ``[[allow]]`` name that matches no finding. 6d61b17
narrowed both lists. A ``structure`` check on attempt 2's placed top then
listed 128 constant outputs and one unread input, all allowed, and failed
only on the scan ports and lockup latches that the chains, stitched after
placement, had not yet made.

The slice
---------

The slice's stages ran the commands of record 019 (a05c47e changed the
global route script for the top only), and its detailed route and ECO gave
the same violations in every pass in attempts 2 and 3 (8795, 1000, 555, 5, 0
and 8557, 1017, 512, 14, 0, as in record 019). Its sign-off run in attempt 2
(``build/signoff/slice_full``, ``--record``) gave SIGNOFF PASS, 27 checks,
with 14 figures written to ``runs/signoff.csv``. Attempt 3's sign-off run gave
SIGNOFF PASS, 27 checks, and every figure of record 019's slice: setup +45.4
ps at SS, hold +3.8 ps at FF, 58.4 mW, IR drop 0.78%, mutants 30 of 30 and 18
of 20, coverage 100% of lines and 97.6% of branches.

The slice's final database in attempt 3 has the checksum that record 020
gave for record 019's build (``0291a3ce8d24ae93...``), so the slice of
release 1.1 is that of release 1.0.1. Its GDS does not (``cf756ff9d73e5bc3...``
against ``2d8cab20db6c5ea4...``): a GDS file holds the time at which it was
written in its library and structure headers (here 2026-12-25 12:24:48), so
its checksum differs between any two builds. The GDS of record 019 was not
kept, so the rest of the file could not be compared.

The top
-------

Attempt 2 placed the top as in record 022: global placement +14.6 ps, repair
+10.5 ps, detailed placement +9.4 ps setup and +8.3 ps hold, and after the
tree +3.0 ps and +6.4 ps. Its global route then looped, as record 022
describes.

Before attempt 3 reached the top, its stages were run on attempt 2's
databases with a05c47e's global route in a separate folder. The global
route had no overflow and read +6.7 ps setup and +0.1 ps hold after its
repair (SS and FF, global-route parasitics). The detailed router's first
pass ended with 40,243 violations, against 22,863 for release 1.0.1 (record
019), and its second was at about 19,000 when that folder was stopped, to
leave the cores to attempt 3, which repeats it from the same inputs.

Attempt 3 placed, built the tree and routed the top globally from the same
inputs, and its detailed route repeats the separate folder's: 40,243
violations after the first pass and 12,836 after the second (record 019:
22,863 and 5,806). It then converged over the passes that the top allows
(iterations 0 to 16, 17 counts in the log):

.. code-block:: text

   record 019: 22863, 5806, 5149, 283, 23, 1, 1, 0
   attempt 3:  40243, 12836, 11331, 1894, 710, 479, 251, 179, 130, 102, 33, 7, 5, 5, 2, 2, 1

One marker was left, an M3 spacing between ``u_router/_11530_`` and VDD at
(3.67, 217.6) um, beside the die's west edge. The top's ECO stage was next;
it and the later stages had not run when this run was stopped. Record 024
gives what that ECO stage met when it was run on this database, and attempt
4 below.

Two checks ran on attempt 3's top before detailed routing, on its
global-route database:

- ``signoff run signoff/kelvin_sce.toml --only crossings,structure,size,equiv
  -D stage=9_global_route`` (``top_gr_checks``, from the project's root
  with ``build/top`` and ``build/slice`` linked to attempt 3's): all four
  passed. Crossings 7 of 7, structure 7 of 7 (the chains stitched and their
  lockup latches in place), equivalence with the synthesized netlist 6 of 6
  (with ``scan_en`` and ``test_mode`` at 0), and size 2 of 2.
- ``scripts/scan_shift_sim`` on that database's netlist (written by
  ``write_verilog``) with the slice's sign-off netlist: "SCAN SHIFT PASS: 9
  chains, 33581 registers" (31,507 in release 1.0.1).

Attempt 4
---------

Attempt 4 started at 14:25 at dd0a77a (RTL and flow as a05c47e). Its slice
came out as before: the final database's checksum is record 019's
(``0291a3ce8d24ae93...``), and its sign-off run gave SIGNOFF PASS with 27
checks. The top's stages gave the same databases as attempt 3 up to its
detailed route (``10_detail_route.odb`` byte-identical, with the same 17
violation counts), which ended at 17:39.

By then the top's ECO stage had been run on attempt 3's routed database in
a separate folder, and it had failed (record 024). The make was stopped as
its ECO stage began, the clone was fast-forwarded to 7e5a6af, whose ECO
repairs setup at the top and routes every signal net again in a child
session, and ``make signoff`` was started again in the same folder at 17:49.
The content stamps kept every stage before the ECOs. The slice's ECO ran
again because its script's text had changed (its commands for the slice had
not), and gave the same database (``a9529112fa9a1f74...``), so nothing
after it ran again. The slice's sign-off run, which ``make signoff`` always
repeats, ran beside the top's ECO.

================================================ ============ ==========
step (attempt 4)                                 time         ended
================================================ ============ ==========
slice synthesis to views, top synthesis beside   55 min       15:20:56
top floorplan to global route                    22 min       15:42:52
top detailed route (17 counts, 1 marker left)    6,990 s      17:39:22
stopped, clone moved to 7e5a6af, resumed         10 min       17:49:01
slice ECO again (same database)                  1,332 s      17:49:01
top ECO (setup repair, full reroute to 0)        5,559 s      19:20:21
top SLVT ECO, finish, GDS                        233 s        19:24:13
slice sign-off run (``-j 3``), beside the top    21 min       about 18:10
top sign-off run (``-j 12``)                     1,280 s      19:47
================================================ ============ ==========

The slice's ECO was run again by ``make build/slice/11_eco.odb`` in the same
folder, beside the top's detailed route, before ``make signoff`` resumed.
The top's detailed route and ECO shared the machine with the ECO runs of
record 024 and a CI run for part of their time.

The top's ECO resized 88 cells and added 14 for slew, and routed all 56,538
signal nets again along the guides in one child session. Its router ended
with no violation after 17 counts:

.. code-block:: text

   39634, 13026, 11549, 2025, 678, 272, 183, 135, 113, 113, 87, 51, 29, 5, 3, 3, 0

Setup on the stage's own extraction was +1.63 ps after it (hold +27.3 ps at
SS, +3.8 ps at FF, no pin over the slew limit), and the threshold-voltage
ECO swapped 19 cells of the walker to SLVT for +9.08 ps.

Sign-off of attempt 4
---------------------

``kelvin_slice`` (``build/signoff/slice_full``, ``--record``): SIGNOFF PASS,
27 checks, every figure of record 019 (``runs/signoff.csv`` unchanged).

``kelvin_sce`` (``build/signoff/top_full``, ``--record``, at 7e5a6af):
SIGNOFF PASS, 28 checks. Against release 1.0.1 (record 019):

========================== ======================= =======================
figure                     release 1.0.1           release 1.1
========================== ======================= =======================
setup, SS                  +9.0 ps                 +9.1 ps
hold, FF                   +3.8 ps                 +7.2 ps
worst setup path           ``rst_n`` to            ``u_router/head[0]`` to
                           ``dram_wvalid``         repeater 3's ``req_data[81]``
power (TT, workload)       249.2 mW                251.8 mW
synthesized cells (top)    37,296                  47,507
cell area (top)            5,472.4 um2             7,280.4 um2
wire length                463,627 um              549,911 um
die area                   101,710 um2             101,710 um2
IR drop VDD, VSS           1.22%, 1.11%            1.22%, 1.12%
clock slew, port skew      25.1 ps, 8.9 ps         25.9 ps, 11.8 ps
routing, DRC, LVS          clean                   clean
mutants                    30/30, 19/20            29/30, 19/20
coverage (lines, branches) 99.6%, 98.6%            99.7%, 98.7%
host line rate, hit        57,606 MB/s, 8 cycles   57,606 MB/s, 8 cycles
first writes, loaded       1,881 MB/s, 228 MB/s    7,542 MB/s, 3,813 MB/s
read wait, one pool short  318 cycles              277 cycles
========================== ======================= =======================

The die did not grow. The worst hold at FF runs from a record-index
register of the walker's group 0 into the scan input of its free buffer,
and the worst setup at SS is the router-to-repeater bus of record 024. The
timing, power and IR figures use typical-only SRAM views (with a 10% derate
in timing), so they are estimates.

Own checks inside ``make signoff`` (which ended with status 0, 7,983 s
after it was resumed): scan shift through the 8 slice chains (6,395
registers) and the 9 top chains (33,581) passed. Flat timing passed in both
modes at SS and FF: the design +9.1 ps of setup at SS and +1.8 ps of hold at
FF, the slices' own registers +103.6 and +7.1 ps. ``make budget-columns``
rewrote all 120 flat figures of the budgets. The lowest slice boundary
group is now the slices' outputs for hold at FF, +1.8 ps at ``u_slice3``'s
walker outputs and +1.9 to +2.1 ps at the other three (release 1.0.1: +22.1
ps at least). SLVT share 16.3% at the top, 13.9% in the slice and 14.6%
with the slices. IR sum 2.00% on VDD and 1.85% on VSS. Four-state check 17
of 17, pin check 3 of 3, model self-test 15 of 15, walker unit bench 10 of
15 with the 5 listed misses.

The four slices' port-register clock means lie 18.5 ps apart at SS and 15.0
ps at FF (release 1.0.1: 5.9 ps):

.. code-block:: text

   clock at port registers, mode func, corner SS (ps from the clk port)
   instance                count       min      mean       max      skew
   u_slice0                 1555     293.6     406.7     418.3     124.7
   u_slice1                 1555     277.4     390.5     402.0     124.6
   u_slice2                 1555     295.7     408.9     420.5     124.7
   u_slice3                 1555     287.3     400.2     411.6     124.3
   spread of the four means: 18.5 ps

The slices are one layout, so the spread comes from the top's tree: the
leaf buffers that drive the four slices' clock pins switch at 191.6, 177.6,
191.4 and 199.1 ps at SS (a separate ``sta`` session on the sign-off
netlists and parasitics). Why the tree builder left them so was not
examined, and the leaves were not balanced by hand for this release,
because every check, flat timing included, passes.

``make handoff`` in the same folder: 24 checks passed in 276 s.

``signoff run signoff/kelvin_slice.toml --release -j 3`` from the project's
root at 55a35e6 with ``build/slice`` linked to attempt 4's
(``slice_release_4``): SIGNOFF PASS, 29 checks, 1,123 s, every figure of
the ``--record`` run.

``signoff run signoff/kelvin_sce.toml --release -j 8`` from the project's
root at 2282c47, with ``runs/signoff.csv`` holding the top's figures of the
``--record`` run above and ``build/top`` linked to attempt 4's
(``top_release_4``): SIGNOFF PASS, 30 checks, 1,616 s, every figure of the
``--record`` run (20 of 20 compared). Release 1.1 is the layout of attempt 4
with the files of 2282c47.

Earlier, ``signoff run signoff/kelvin_slice.toml --release -j 3`` on attempt 3's
slice, from the project's root at 7ec5d63 (with this record and the README
being written, no checked file changed) and its ``build/slice`` linked to
attempt 3's: SIGNOFF PASS, 29 checks, with the lock compared and every
figure of its ``--record`` run.

Not run
-------

- DRC ran on the sign-off command's default sample of windows, as for
  release 1.0.1.
- The slices' clock leaves were not balanced, and the slice-output hold
  paths into the spine were not traced.
