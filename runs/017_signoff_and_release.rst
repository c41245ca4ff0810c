Sign-off and release of both levels on the layout of record 016
================================================================

The ``make signoff`` of record 016 began in an empty build folder at 1724c47
and ran out of time in the top's sign-off run. Its stages are stamped by the
content of their inputs, so ``make top-final`` in the same build folder at
a935173 found nothing to redo, and the sign-off runs were started again on
the same databases. No stage of either level was rebuilt.

Sign-off runs
-------------

Both runs ran side by side, the top at 12 jobs and the slice at 3, each with
``--record``:

===================== ================================== ==================================
figure                ``kelvin_slice`` (``slice_full``)  ``kelvin_sce`` (``top_full``)
===================== ================================== ==================================
verdict               SIGNOFF PASS, 28 checks            SIGNOFF PASS, 29 checks
run time              about 80 min                       7,793 s
setup, SS             +45.4 ps                           +5.5 ps
hold, FF              +3.8 ps                            +4.4 ps
port skew, clock slew 11.4 ps, 31.8 ps                   9.1 ps (limit 55.6), 26.1 ps
IR drop VDD / VSS     0.775% / 0.731%                    1.220% / 1.114% (limit 1.5%)
power (TT, workload)  58.4 mW                            249.2 mW
mutants (all/control) 30 of 30, 18 of 20                 30 of 30, 19 of 20
coverage              100% lines, 97.6% branches         99.6% lines, 98.6% branches
DRC                   0 in 47 of 234 windows             0 in 214 of 1,066 windows
routing               0 markers                          0 markers, 0 opens of 44,085 nets
===================== ================================== ==================================

The slice's run is the first at the bench with the flush case of record 016
(bench 13 of 13), and it wrote ``runs/signoff.csv`` unchanged. The top's run
wrote the ``kelvin_sce`` rows for this layout. The bench figures of the top
come from the same run: 57,606 MB/s of host lines (``+test=workload``), 8
cycles from host to media on a hit, 1,881 MB/s of first writes and 323
cycles with ``host_req_ready`` low while one pool is short
(``+test=full``). The surviving mutants are the ones of record 016: 91 and
98 in the slice (no output changes), and 95 in the top (the lookup's stage-2 tag
register of ``u_slice2`` loaded on every cycle), which the top's ports do
not show.

The top's DRC sampled 214 of its 1,066 windows with the command's default
seed; 473,803 markers in 15 rules that stock blocks also break are not
judged. Most of the top's run time was the Verilator build of the top bench,
which the bench check, the gate-level runs and each mutant repeat. Verilator
inlines every task into the bench's main ``initial`` block, which becomes one
coroutine of 191,662 lines of C++ that takes about 35 minutes to compile.
Marking the tasks ``no_inline_task`` was tried outside the sign-off command
and is refused by Verilator 5.046 (``IMPURE``: the tasks write module
variables), so the bench stays as it is.

Own checks on these runs
------------------------

``make scan-sim flat-timing clock-report slvt-share ir-sum checks`` (17 min)
passed in every part:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 6395 registers          (kelvin_slice)
   SCAN SHIFT PASS: 9 chains, 31507 registers         (kelvin_sce with its slices)
   FLAT TIMING PASS func SS / func FF / shift SS / shift FF
   spread of the four means: 7.2 ps                   (SS and FF)
   SLVT SHARE PASS (limit 25%)                        15.0%, 13.9%, 14.2%
   VDD        0.78     1.22     1.99
   VSS        0.73     1.11     1.84
   IR SUM PASS (at most 2.5% per rail)

The flat figures equal those of record 016, and ``scripts/budget_columns
--check`` found the 120 figures of the budgets unchanged.
``doc/images/kelvin_sce_ir_vdd.png`` is redrawn by ``scripts/ir_map`` from
this run's VDD voltage file (red at 1.5%); the worst point, 8.54 mV, is a
supply point of ``u_slice1``.

Release runs
------------

``signoff run ... --release`` at ebc9663, on the same databases:

.. code-block:: text

   SIGNOFF PASS kelvin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kelvin_sce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's release run took about 60 minutes at 3 jobs and the top's
10,937 s at 8 jobs, beside the top's full run and later beside CI. Every
figure of both equals that of the run with ``--record`` except the bench's
simulation time. The DRC windows were the same as in the full runs (47 of
234 and 214 of 1,066).

Hand-off views
--------------

The first ``make handoff`` on these databases (256 s, 24 checks passed) wrote
a manifest that named three figures differing from sign-off's. In the slice's
shift mode, OpenSTA with the kit's Liberty passes no clock edge through a
clock gate whose test enable is held at 1, so the registers behind the
slice's 15 clock gates went unclocked in the hand-off's own sessions:

.. code-block:: text

   report_clock_latency, shift FF: min 225.47 at u_lookup/stage3_block[1]   (func: 218.55 at u_data_pipe/g_stage[1].beat[160])
   # budgets counted from u_lookup/stage2_block[5]$_DFFE_PP_/CLK: late 163.699 ps, early 143.891 ps
   3 of the 12 figures of ``kelvin_slice`` differ from its sign-off run's by more than 0.1 ps.

The reference register of the budgets moved with them, and the slice's shift
hold read 14.3, 14.9 and 5.0 ps at SS, TT and FF against sign-off's 17.4,
14.1 and 3.8 ps. ``scripts/handoff/load.tcl`` now puts ``set_logic_dc`` on
each gate's ``SE`` pin in shift mode, which clocks those registers again, and
``write_sdc`` carries the 15 lines into the numeric copies. The next ``make
handoff`` (515 s, 24 checks passed) counted from ``u_output/media_req_addr[14]``
as sign-off does, and all 24 slack figures of the manifest equal the sign-off
runs'. ``make handoff-negative`` still failed each of its four checks on a
broken copy.

Not run
-------

No flow stage ran, so the layout, the GDS and the figures of the flow are
those of record 016. ``make handoff`` was not run from an empty build
folder in this session, because that rebuilds both levels first.
