030: the slice's early view and the top's hold ECO (release 1.1.2)
==================================================================

Release 1.1.1's flat timing missed hold at FF by 0.3 ps at one spine
register, ``u_walker/walk_data_q[91]``, which captures ``u_slice1``'s walker
output ``walk_req_data[27]``, while the top's own sign-off read +4.6 ps
(record 029). This record finds the cause in the slice's Liberty views,
adds a view of the slice's shortest paths at FF, and mends hold on the routed
top against it in a new ECO stage. The RTL and the slice's layout did not
change; the top's layout changed from its VT ECO on.

Cause
-----

``write_timing_model`` writes one table for each clock-to-output arc of the
slice, built from the longest path into the output, and OpenSTA reads the
same table for hold. Liberty's ``retaining_rise`` and ``retaining_fall``
tables, which newer versions of the writer use for the shortest path, are
not read for hold by the installed OpenSTA: a copy of the FF view with
retaining tables 20 ps below ``cell_fall`` on ``walk_req_data[27]`` timed
the path above exactly as before (+10.3 ps in the top's FF session). The
writer also takes no derate: a view written with the slice's derates, with
none, and with 2.0 late and 0.5 early gave the same tables.

The slice alone at FF, timed as its view is written (no driving cell and no
slew on ``clk``, no derate), reads ``walk_req_data[27]``'s shortest falling
path at 234.4 ps where the view's table gives 247.7 ps at 1.44 fF. Over
every output and both edges, the view's table at its two smallest loads
lies 3.7 to 14.7 ps above the shortest path (median 12.5 ps), and the top
then derates it by 0.95 once more. Record 025 had measured 10.1 ps on one
pin and proposed an early derate of 0.905 on the slice instances in the
top's constraints; the constraints are an input of every top stage, so that
would have meant the top's layout again from synthesis.

The early view
--------------

``flow/scripts/slice_early_view.tcl`` opens the routed slice at FF as
``slice_views.tcl`` does, removes the derates (the memories keep 0.90 / 0.95
early, the rest of their 10% beyond the top's 0.95), and measures the
shortest path from any register into every output at each of the nine
loads that the view's tables index, reading the parasitics again after each
``set_load``. ``flow/scripts/early_view.py`` writes those arrivals into the
``cell_rise`` and ``cell_fall`` tables of every ``rising_edge`` arc of a copy
of the FF view (``kelvin_slice_FF_early.lib``), 1,082 tables of 541
outputs. Where the view's own value is lower it stays, on 64 outputs at
some load: at the largest loads, where the view's slope lies under the
measured one, and on ``media_req_valid``, whose clock arc carries the path
from ``port_rst_n`` (about 100 ps, against 300 ps from its registers). The
script stops on an output, edge or load that the table lacks; the make rule
runs it once more on the table without ``walk_req_data[27]`` and requires it
to fail (``early_view: no measured arrival for walk_req_data[27] rise at
1.44 fF``).

On release 1.1.1's top sign-off outputs at FF (``scripts/view_hold.tcl``,
which now takes ``FLAT_VIEW``), worst hold behind each group of spine
outputs, in ps:

========= ========= ============ ========== ============
instance  group     view         early view flat (029)
========= ========= ============ ========== ============
u_slice0  request   32.1         20.2       24.6
u_slice0  walker    11.9         -0.8       3.7
u_slice0  refill    89.8         77.0       81.7
u_slice0  drain     22.4         12.9       15.3
u_slice0  commit    24.1         14.0       16.1
u_slice1  request   12.0         0.0        1.9
u_slice1  walker    10.3         -2.4       -0.3
u_slice1  refill    69.4         56.6       58.8
u_slice1  drain     14.1         0.3        2.3
u_slice1  commit    20.8         11.0       11.2
u_slice2  request   27.5         15.5       20.0
u_slice2  walker    13.1         0.5        5.1
u_slice2  refill    82.9         70.1       74.8
u_slice2  drain     9.6          -1.7       2.9
u_slice2  commit    31.7         25.3       27.1
u_slice3  request   14.3         2.3        4.5
u_slice3  walker    12.2         -0.6       1.7
u_slice3  refill    73.2         60.5       62.8
u_slice3  drain     17.6         5.2        7.5
u_slice3  commit    16.4         9.7        10.6
========= ========= ============ ========== ============

The view reads 4.6 to 11.8 ps above flat timing, the early view 0.2 to 4.7
ps below it, by about 4.5 ps on the west slices (0 and 2) and about 2.2 ps
on the east ones. The early view takes its clock with no slew, where the
slice pins see about 22 ps at FF; how much of the difference that explains
was not traced. Behind the 696 spine outputs, 4 endpoints read under 0
through the early view and none through the view.

The top's hold ECO
------------------

``flow/scripts/hold_eco.tcl`` is a new stage of the top after the VT ECO
(``11_hold.odb``, read by ``final``). It reads the early view at FF and the
view as written at SS (``early_views.tcl``), extracts the VT ECO's result,
repairs hold with a margin of 5 ps in functional mode and 2 ps in shift
mode, places the new cells with every other cell locked, routes, extracts
again and runs ``vt_eco.tcl`` on the result with the early view's hold as
its guard. The VT swap procedure moved to ``vt_swap.tcl``, which both stages
source; the VT ECO's stage ran again on it with the same 18 swaps and
+7.09 ps.

The first trial routed only the nets whose pins had changed and kept every
other wire. Its extraction read hold at FF -4.03 ps in both modes (SS
+29.77 ps, setup +7.09 ps); the repair found 379 endpoints under the margin
and added 379 ``HB4xp67`` cells, and 758 nets were routed again. The router
stopped with DRT-1231 on a pin of a flop that the ECO had not touched in
each of two sessions: ``u_walker/bump_durable[95]/SI`` 10% into the first
pass, and ``g_repeater[3].u_repeater/req_line[24]/SE`` in the second pass of
the next session, after each cell's nets had lost their wires. The ECO
stage's partial reroute had stopped so in each of three sessions (record
024). The stage now routes every signal net again along the guides, as the
ECO stage does.

With every net routed again (``make top-final`` with the scripts of 5d20538):

- the same repair: 379 endpoints under the margin, worst
  ``media1_req_data[122]`` at -4.03 ps (total -181.6 ps), 379 ``HB4xp67``
  cells, placed with 1.9 um of displacement at most;
- 57,024 nets routed along the guides in 17 passes, 40,953 violations after
  the first and 0 after the last, in 1 h 37 min of the stage's 6,502 s; the
  marker rounds had nothing to do;
- on the new extraction, hold at FF +4.33 ps in both modes and at SS +30.05
  ps (functional) and +30.99 ps (shift), setup at SS +2.80 ps;
- the VT ECO on that extraction: 23 cells to SLVT in one round, none taken
  back, setup +11.38 ps, hold +4.33 ps;
- the finishing stage's extraction at SS: setup +11.4 ps, hold +29.7 ps.

The wires of the whole top changed, so the top's figures below come from a
new sign-off run.

Slew ECO
--------

The first sign-off run of that layout (``--record``, at 87db03a) failed one
check of 29, electrical (setup +11.4 ps, hold +4.3 ps):
``g_repeater[3].u_repeater/_1293_/Y`` at 322.9 ps at SS in both modes,
against 320 ps. The hold ECO's route is followed by no electrical repair.
The flow's extraction read the pin the same. ``flow/scripts/slew_eco.tcl``
(``11_slew.odb``, after the hold ECO) takes every standard-cell driver
whose pin or load lies within 5% of the limit to its SLVT twin, which keeps
every wire: three ``INVx1`` of repeater 3 (322.9, 315.7 and 309.2 ps), none
taken back, setup +11.38 ps and hold +4.33 ps unchanged. The slices' input
pins, which have no limit in the view, are left out; see "Flat slew" below.

Sign-off
--------

``make signoff-top`` (``--record``, at e5df38a) on the layout with the slew
ECO: SIGNOFF PASS, 29 checks. Against release 1.1.1 (record 029):

========================== ================================== ==================================
figure                     release 1.1.1                      release 1.1.2
========================== ================================== ==================================
setup, SS                  +7.1 ps                            +11.4 ps
hold, FF                   +4.6 ps (view)                     +4.3 ps (early view)
worst setup path           ``u_walker/write_index[0]``        ``u_walker/write_index[0]``
                           to ``dram_wdata[45]``              to ``dram_wdata[48]``
worst hold path, FF        ``host_req_tag[7]`` to             ``u_slice0/walk_req_index[6]``
                           ``u_router/entry_tag[7]``          to ``u_walker/walk_index_q[6]``
output hold, FF            not listed                         +8.2 ps, ``media1_req_data[185]``
power (TT, workload)       252.0 mW                           252 mW
cell area (top)            7,380.9 um2                        7,419.6 um2
wire length                558,227 um                         558,138 um
IR drop VDD, VSS           1.22%, 1.12%                       1.22%, 1.12%
clock slew, port skew      21.6 ps, 8.3 ps                    21.1 ps, 8.2 ps
worst signal slew, SS      not listed                         301.5 ps
routing, DRC, LVS          clean                              clean
mutants                    30/30, 19/20                       30/30, 19/20
coverage (lines, branches) 99.67%, 98.67%                     99.67%, 98.67%
========================== ================================== ==================================

The bench figures are release 1.1.1's. ``runs/signoff.csv`` took the top's
figures of this run (0622399), and ``signoff/pending`` lost its row
``flat_timing``. ``signoff run signoff/kelvin_sce.toml --release -j 10``
from the project's root at 0622399, with ``build/top`` linked to this
layout (``top_release112``): SIGNOFF PASS, 30 checks, every figure of the
``--record`` run (20 of 20 compared), in about 36 minutes beside the own
checks and the hand-off. ``make handoff`` passed its 24 checks in 244 s
(at 0847260), once ``scripts/run_identity`` listed the early view and the
two new stages (the manifest had refused the early view as a file of no
stage). The hand-off delivers ``kelvin_slice_FF_early.lib``, and its
sessions of the top read it at FF.

Own checks
----------

On ``top_full`` and release 1.1.1's ``slice_full``:

- flat timing (``make flat-timing``): PASS in both modes at SS and FF. At FF
  in functional mode the design's worst hold is +3.9 ps, at ``u_slice2``'s
  own registers; behind the slice outputs +7.0 ps (``u_slice3``'s drain
  outputs) and up from -0.3 ps at ``u_slice1``'s walker outputs to +8.6 ps;
  the media outputs +9.6 ps; shift mode +5.6 ps. Setup +11.4 ps at SS, hold
  at SS +23.6 ps.
- scan shift: 8 slice chains (6,395 registers) and 9 top chains (33,585)
  pass.
- clock means at the slices' port registers 21.0 ps apart at SS and 18.2 ps
  at FF (release 1.1.1: 18.9 and 16.1); the full reroute moved the clock
  wires too.
- SLVT share: slice 14.4%, top 15.2%, both 14.6%. IR sums 2.08% (VDD) and
  1.91% (VSS).

Flat slew
~~~~~~~~~

The slice's views give its input pins no slew limit, so the top's repair
and sign-off judge a net into a slice only at its driver. A new own check,
``make flat-slew`` (``scripts/flat_slew.tcl``), reads slew and capacitance
of the assembled design flat against the kit's Liberty at SS, TT and FF. It
fails: 44 pins over 320 ps at SS, 16 at TT and 10 at FF, with no
capacitance over. Release 1.1.1's sign-off outputs give 43 at SS. All but
one are the west slices' input buffers and hold cells on ``walk_rsp_data``
(up to 577.6 ps at ``u_slice2/input3883/A``), a 64-bit bus that one
``INVx3`` a bit drives from the walker's response register near the east
end of the spine to all four slices; the other is a hold cell of
``u_slice3`` at 320.7 ps. Flat timing met setup and hold on these paths.
The mend is a slew limit on the slice pins for the top, so that its repair
buffers the bus; it is open.

Runs
----

All runs on this machine in ``/var/cache/kelvin/b112``, a copy of release
1.1.1's ``slice`` and ``top`` build folders, whose stamps matched the tree's
files; OpenROAD and OpenSTA at 8 threads a session:

- ``openroad``: ``slice_early_view.tcl`` (FF, 113 s); the VT ECO again on
  ``vt_swap.tcl`` (89 s, the same 18 swaps); ``hold_eco.tcl`` twice (the
  partial reroute, stopped in its third routing session, and the full
  reroute, 6,502 s); ``slew_eco.tcl`` (105 s); the finishing stage and GDS;
  sessions of the top at FF on ``11_vt.odb`` with the view and the early
  view; sessions of the slice alone at FF (paths, model tests).
- ``sta``: flat timing of release 1.1.1's sign-off outputs at FF with the
  paths of the four spine registers; ``view_hold.tcl`` with the view and the
  early view on release 1.1.1's ``top_full``; ``make flat-timing`` and
  ``make flat-slew`` on release 1.1.2's; ``flat_slew.tcl`` at SS on release
  1.1.1's.
- ``signoff run signoff/kelvin_sce.toml --record -j 12`` twice (at 87db03a,
  SIGNOFF FAIL on electrical; at e5df38a, SIGNOFF PASS), and
  ``--release -j 10`` (below).
- ``make scan-sim clock-report slvt-share ir-sum`` and ``make handoff``.
