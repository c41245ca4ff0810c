019: release 1.0.1 from an empty build folder
==============================================

One ``make signoff`` rebuilt both levels in a clean clone whose ``build/``
linked to a new, empty cache folder, followed by ``make handoff`` in the same
folder and ``signoff run --release`` on both levels. The clone stood on
0ab045f when ``make signoff`` started. The new top bench and landing checks
(record 018) were not yet committed, so the make was held with ``SIGSTOP``
while its second step (the slice's sign-off run beside the top's flow) ran,
and the clone was fast-forwarded to 2bd73a3 before its third step, the top's
sign-off run. No stage input changed between the two commits (bench, CI
script and comments only), and the content stamps of every stage held. The
hold cost 3 minutes, from the end of the top's flow at 22:33 to the
continue at 22:36.

Times
-----

================================================ ============ ==========
step                                             time         ended
================================================ ============ ==========
slice synthesis, placement, tree, global route   6 min 48 s   20:27:56
slice detailed route (8795, 1000, 555, 5, 0)     1,163 s      20:47:19
slice ECO (8557, 1017, 512, 14, 0), finish, views 1,383 s     21:10:22
top synthesis, beside the slice                  54 s         20:22:02
top floorplan to global route                    9 min 24 s   21:19:46
top detailed route (8 passes)                    2,489 s      22:01:15
top ECO (partial reroute of 1,428 nets)          1,716 s      22:29:51
top SLVT ECO, finish, GDS                        193 s        22:33:04
slice sign-off run (``-j 3``), beside the top    22 min       21:32:06
top sign-off run (``-j 12``)                     21 min 47 s  22:57:54
own checks                                       14 min       23:11:52
``make signoff`` in all                          10,243 s     23:11:52
``make handoff``                                 254 s        23:19:13
================================================ ============ ==========

``make signoff`` took 2 hours 51 minutes, against 6 hours 10 minutes for the
same command at 0ab045f with the old bench. The top's sign-off run took 22
minutes against 7,793 s in record 017, because its bench, gate-level runs,
mutants and coverage now build in seconds. Every OpenROAD stage ran at 8
threads (``flow/scripts/kit.tcl`` pins the count; the per-level thread
counts in the Makefiles never reached OpenROAD, in record 016 either).

The layout moved
----------------

The slice came out exactly as in record 016: the same violation counts in
every pass of its detailed route and its ECO, and the same figures in its
sign-off run (``runs/signoff.csv`` unchanged). The top did not. Global route
read +11.60 ps and +6.37 ps as before, but the first pass of detailed
routing ended at 22863 markers against 22828, and the router needed eight
passes instead of seven:

.. code-block:: text

   record 016: 22828, 5590, 5007, 266, 23, 1, 0
   this run:   22863, 5806, 5149, 283, 23, 1, 1, 0

The ECO then touched 18 cells and rerouted 1,428 nets (17 and 1,343), setup
on the flow's extraction was -3.26 ps before the threshold-voltage ECO
(-0.89 ps), and that ECO swapped 58 cells to SLVT for +8.19 ps (14 cells for
+5.51 ps).

The stage inputs are the committed files of 0ab045f, the same that gave
22828 twice before (record 016, and a later rebuild at 0ab045f from an empty
folder). To find where the run departs, the top's stages were run again
in two more build folders from the same slice views and synthesized netlist:

- a second run of floorplan to global route gave byte-identical databases at
  every stage, and its detailed route ended its first pass at 22863 again;
- a third run with glibc's AVX, AVX2 and FMA code paths turned off
  (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX512F,-AVX2,-FMA,-AVX``) gave the same
  databases and 22863 again.

So the flow repeats exactly on this machine, and library code paths chosen
by CPU features do not explain the difference. This checkout is on a new
machine (AMD EPYC, 15 cores), and the databases of the earlier machine were
not kept, so the stage at which the two machines part cannot be found. The
pre-route slack equal to 0.01 ps and the router's first pass differing by 35
markers point at the detailed router. The new layout was signed off as it is.

Sign-off
--------

``kelvin_slice`` (``build/signoff/slice_full``, ``--record``): SIGNOFF PASS,
27 checks. The lock check had nothing to compare in this clone, so it
reported N/A; the release run below compared it. Every figure equals record
017's.

``kelvin_sce`` (``build/signoff/top_full``, ``--record``, at 2bd73a3):
SIGNOFF PASS, 29 checks.

========================== ============= =============
figure                     record 017    this run
========================== ============= =============
setup, SS                  +5.5 ps       +9.0 ps
hold, FF                   +4.4 ps       +3.8 ps
power (TT, workload)       249.185 mW    249.184 mW
wire length                463,611 um    463,627 um
cell area                  5,472.37 um2  5,472.36 um2
IR drop VDD, VSS           1.22%, 1.11%  1.22%, 1.11%
mutants                    30/30, 19/20  30/30, 19/20
coverage                   99.6%, 98.6%  99.6%, 98.6%
bench                      57,606 MB/s, 8 cycles, 1,881 MB/s, 323 cycles (both)
========================== ============= =============

The worst hold at FF is now from ``host_req_addr[14]`` to
``u_router/entry_line[33]`` (record 017: +4.4 ps at ``u_router/entry_line[13]``),
and the worst setup at SS is the bound of ``rst_n`` to ``dram_wvalid``
(record 017: +5.5 ps at ``u_walker/job_data[51]``).

Own checks (``make scan-sim flat-timing clock-report slvt-share ir-sum
checks`` inside ``make signoff``): all passed. Scan shift through the 8 slice
chains (6,395 registers) and the 9 top chains (31,507). Flat timing met in
both modes at SS and FF: design +9.0 ps setup and +3.8 ps hold, host ports
+9.0 and +3.8 ps, DRAM ports +54.1 and +10.2 ps, the worst slice boundary
group +78.9 and +22.1 ps, the slices' own registers +100.6 and +5.2 ps.
``make budget-columns`` rewrote 114 of the 120 flat figures in the budgets
(``--check`` then passed). The four slices' clock means lie within 5.9 ps
(7.2 ps before), the port reference arrives at 418.8 ps at SS and 262.2 ps at
FF. SLVT share 15.1% at the top, 13.9% in the slice and 14.2% with the slices.
IR sum 1.99% on VDD and 1.84% on VSS. Four-state check 17 of 17, pin check 3
of 3, model self-test 15 of 15.

``make handoff`` in the same build folder: 24 checks passed in 252 s, and
every slack of its manifest is within 0.002 ps of the sign-off runs'.

Release runs
------------

``signoff run ... --release`` in the same build folder, with the clone
fast-forwarded to 5bf658f, whose bench holds the DRAM port rules of record
018. ``runs/signoff.csv`` had the top's figures of the run above and the new
bench's figures (``--only lock,design,bench --record`` at f7a2b98):

- ``kelvin_slice`` (``build/signoff/slice_release``, ``-j 3``): SIGNOFF PASS,
  29 passed, 1,481 s. Every figure equals record 017's.
- ``kelvin_sce`` (``build/signoff/top_release``, ``-j 8``): SIGNOFF PASS,
  30 passed, 1,924 s, beside the slice's release run and a run of
  ``.ci/run``. Its figures equal ``runs/signoff.csv``: setup +9.0 ps, hold
  +3.8 ps, 249.2 mW, bench 57,606 MB/s, 8 cycles, 1,881 and 228 MB/s of first
  writes, 318 cycles of read wait.

Release 1.0.1 is the layout of this record with the files of 5bf658f. Later
commits change records and documents only.

Not run or not repeated
-----------------------

- DRC ran on the command's default sample of windows: 47 of 234 at the slice
  and 214 of 1,066 at the top.
- The Murphi models were not run, since the RTL did not change.
- Why the earlier machine routed the top differently is not known (see
  above).
