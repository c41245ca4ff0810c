Closed slice abstract, spine grid under the slices, ECO margins, port reference
===============================================================================

The slice of record 013 (flow of 1b54901) stayed as it was. Its abstract, the
top's grid, the ECO stage and the flat timing's reference changed, and the top
was built again from its floorplan on the new abstract.

Slice abstract and the last shorts
----------------------------------

The four M3 short markers of record 013 were top wires that ran 0.09 um into
a slice's spine edge. The wire of ``req_strb[35]`` ended on M3 at
x 150.264 um, the track of the slice pin ``req_data[58]`` of ``u_slice1``
(net ``req_data[314]``), while its own pin ``req_strb[3]`` stands at
x 183.3 um:

.. code-block:: text

   violation type: Short
       srcs: net:req_data\[314\] net:req_strb\[35\]
       bbox = (150.2640, 230.6830) - (150.2820, 230.8610) on Layer M3

The abstract had M4 open over a 0.5 um strip along the spine edge, for pin
access, and the top used that strip as a free M4 track along the slice,
dropping to M3 where it left it. The strip was opened when the pins stood off
their slots and the top found no access point to one of them (record 010).
The pins now stand on M3 tracks that the top shares, so the abstract keeps M4
closed over the whole slice. A pin-access run on the placed top with that
abstract found planar access to every slice pin:

.. code-block:: text

   #macroGenAp            = 12754
   #macroValidPlanarAp    = 12754
   #macroNoAp             = 0

The top can now reach a slice pin only from below, along the pin's own track.

With that abstract the top routed to no marker in 8 passes (84 minutes on 8
threads, beside other runs):

.. code-block:: text

   17217 -> 3714 -> 2691 -> 91 -> 4 -> 3 -> 3 -> 0

Record 013's run stopped at 2 markers after 16 passes.

Spine row under the north slices
--------------------------------

The VSS drop of 6.87% lay along the spine's top row (y 229.50 to 229.77 um),
whose VSS rail runs at y 229.77 um, exactly 1 um below the north slices'
edge. The core grid's M5 straps stopped at the slices' 1 um pdn halo
(y 229.253 um), so the rail crossed no strap, and it was fed through a
single via stack instead of 47:

.. code-block:: text

   VSS M5 x 16.872 y 176.827-229.253        (halo 1 um)
   VSS M5 x 16.872 y 176.827-229.793        (halo 0.3 um on the spine and outer edges)

The south slices' halo never mattered, because the spine's first row there
starts 1.08 um from their edge. The halo is now 0.3 um on the spine and outer
edges and 1 um on the sides.

Supply points of the slices
---------------------------

Each slice draws its current through the V6 arrays under the top's M7 straps,
which stood 10.8 um apart, while the top routes almost no signal on M7 (0.06%
of its tracks at global route). A grid-only trial fed from the bumps, with
50 mW in each slice and nothing else, read these drops at the worst slice's
supply point:

=========================== ============= =============
M7 pairs                    VDD (mV)      VSS (mV)
=========================== ============= =============
every 10.8 um (record 013)  12.3          13.4
every 5.4 um                8.5           6.9
every 2.7 um                7.3           6.6
=========================== ============= =============

The grid now has a pair every 2.7 um. The top's sign-off run on the new layout
reads:

============ ============================ ============
rail         record 013                   this run
============ ============================ ============
VDD          2.08% (slice supply points)  1.23%
VSS          6.87% (spine's top row)      1.13%
============ ============================ ============

With the slice's own 0.86% on VDD and 0.68% on VSS, the rails add up to 2.10%
and 1.80% (``make ir-sum``, against 2.5%). ``scripts/ir_map`` draws the drop
from the run's voltage file (``doc/images/kelvin_sce_ir_vdd.png``, red at
1.5%); the slices stand as one point each, at their supply points.

ECO stage
---------

The ECO's slew repair of record 013 saw 12 pins over Liberty's limit on its
own extraction and mended them, and the sign-off extraction of the finished
layout still read 13. ``repair_design`` now keeps a margin of 15% below the
slew and capacitance limits. On the new top it found 64 pins inside the
margin where the limit alone counted 19, and resized 32 drivers:

.. code-block:: text

   eco: before hold at SS 23.8 ps
   eco: before hold at FF 2.6 ps
   eco: 19 pins over their slew limit
   [INFO RSZ-0034] Found 64 slew violations.
   [INFO RSZ-0039] Resized 32 instances.
   eco: after hold at SS 25.2 ps
   eco: after hold at FF 4.3 ps
   eco: 0 pins over their slew limit after the repair

Extraction rewrites the wires of the database that it reads, so the stage now
extracts in a child session (``flow/scripts/extract.tcl``) and keeps its own
routed wires. With them it can route only the nets that the repair touched
(``KELVIN_ECO_REROUTE=partial``). Three trials of that partial reroute:

============================== ====================================== ==========
trial                          result                                 time
============================== ====================================== ==========
top, touched nets only         ended with the 2 markers it started on 60 min
slice, touched nets only       DRT-1231 on two untouched flops' SI    34 min
slice, touched and nearby nets DRT-1231 on the same two pins          37 min
============================== ====================================== ==========

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress/g_entry\[4\].word\[282\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_data_pipe/g_stage\[0\].beat\[227\]$_DFF_P_/SI does not have access point

The router's first three passes sweep the whole die whether a net has kept
its wires or not (iteration 0 took 17 minutes on the top either way), so the
partial reroute saves little, and on the slice it does not finish. The stage
therefore keeps the full reroute. On the new top it took 89 minutes beside
other runs and ended with no marker after 9 passes:

.. code-block:: text

   17185 -> 3311 -> 2444 -> 90 -> 27 -> 13 -> 12 -> 12 -> 0

Review cases on the RTL
-----------------------

Five cases from reading the specification against the requirements were
turned into bench checks and run on the frozen RTL (rows T-1 to T-5 of the
design review):

.. list-table::
   :header-rows: 1
   :widths: 6 40 27 27

   * - row
     - check
     - frozen RTL
     - now
   * - T-1
     - a ``CTRL`` write held across a core reset (``+test=reset_csr``, four
       variants)
     - fails: START taken with zero bases (read at address 0), and a second
       acknowledge
     - passes: acknowledged once, no effect
   * - T-2
     - recover after an initialise cut off at header word 3
       (``+test=reset_core``)
     - fails: 131 blocks handed out of range
     - passes: ``STATUS.HEADER_ERROR``, nothing handed out
   * - T-3
     - first writes at one line a cycle (``+test=writes``)
     - 1,880 MB/s
     - open, an architecture change
   * - T-4
     - reads with one channel's pool at one block (``+test=full``)
     - fails: 0 of 64 reads in 1,000 cycles
     - open, still fails
   * - T-5
     - reset pulses of at least two periods (assertion on the bench's drivers)
     - passes
     - passes

A first write takes seven DRAM transactions in five walker jobs, 33 cycles in
all on the registered port, so the serial walker caps first writes at about
1.75 GB/s. The bench measured 6.47 transactions a line, since a third of its
lines were written again before their records drained.

The RTL changed in ``kelvin_spine_csr_port.sv``, ``kelvin_spine_regs.sv``,
``kelvin_spine_sequencer.sv`` and ``kelvin_spine_walker.sv``, after the freeze
of cb4741a, for the failing checks of T-1 and T-2. The layouts of this record
are of the frozen RTL, so their sign-off run was made at b863bfb, before the
change. The spine goes through synthesis again in the next build.

Worst paths
-----------

From the sign-off runs' reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), slack in ps:

===== ===== ====== ======= =========================================================================
level mode  corner check   worst path
===== ===== ====== ======= =========================================================================
slice func  SS     setup   +37.0 ``rst_n`` to ``media_req_valid`` (unregistered gate, spine edge to outer edge)
slice func  FF     hold    +6.6 ``refill_block[13]`` to ``u_allocator/refill_data[13]``
slice shift SS     setup   +70.8 ``port_rst_n`` to ``media_req_valid`` (raw reset bound)
slice shift FF     hold    +6.6 as in func
top   func  SS     setup   +10.2 ``u_sequencer/state[14]`` to ``u_walker/bump[43]``
top   func  FF     hold    +2.2 ``host_req_data[230]`` to ``u_router/entry_data[230]``
top   shift SS     setup   +210.7 ``rst_n`` to ``host_req_ready`` (reset bound)
top   shift FF     hold    +2.2 as in func
===== ===== ====== ======= =========================================================================

The slice's setup is set by the one path that crosses it without a register:
``rst_n`` enters at the spine edge and gates ``media_req_valid`` at the outer
edge, 170 um away, through two large buffers. Its hold is set by the refill
inputs, which the ECO keeps 6 ps clear at FF. The top's setup path leaves the
sequencer's state register, decodes the start of a walker job and ends in the
walker's bump adder (19 gates after a 442 ps clock arrival):

.. code-block:: text

   0.4422 ^ u_sequencer/state[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.5280 ^ u_sequencer/state[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.6770 v u_sequencer/_1303_/Y (NOR2x1_ASAP7_75t_L)
   0.9654 v u_walker/place4216/Y (BUFx2_ASAP7_75t_L)
   1.1960 ^ u_walker/_15178_/Y (AND5x1_ASAP7_75t_SL)

The top's hold is set by the host data inputs at the router's entry
registers, whose minimum input delay is zero against the spine's mean; the
top mends hold misses only and keeps no margin there.

Flat timing
-----------

The top's port budgets count from the mean clock arrival at the spine's
registers, which is what the top's own run takes, since the slices are blocks
there. Read flat, the mean of record 013 took in the slices' 25,000 registers,
clocked 38 to 48 ps earlier, and the host inputs read hold misses that the top
alone did not have. Flat timing now reads the reference pin of the top's
sign-off run from its effective SDC and gives it to the top's SDC. On the
sign-off runs of record 013 that alone took the host inputs from -8.1 to
+8.0 ps at FF. It also takes the worst path over every path group now: the
first path returned was the first group's, so the media output rows had shown
the raw reset's bound.

``make flat-timing`` on this top (``build/signoff/top_full``) and the slice of
record 013 (``build/signoff/slice_full``), worst slack in ps:

========================================= ======== ======= ======== ========
group                                     func SS  func FF shift SS shift FF
========================================= ======== ======= ======== ========
host inputs, hold                         +21.5    +2.2    +21.5    +2.2
DRAM inputs, hold                         +35.0    +11.1   +35.0    +11.1
scan inputs, hold                         +43.2    +16.1   +43.2    +16.1
slice registers, setup (worst instance)   +25.2    +270.5  +4,469.7 +4,715.0
slice registers, hold (worst instance)    +23.6    +6.7    +31.8    +8.0
whole design, setup                       +10.2    +213.8  +210.8   +343.7
whole design, hold                        +21.5    +2.2    +21.5    +2.2
========================================= ======== ======= ======== ========

Every group passes in both modes at both corners. ``make clock-report`` puts
the port reference at 418.2 ps from ``clk`` at SS and 261.2 ps at FF, and the
means of the four slices' port registers within 4.9 ps of each other at both
corners (9.8 ps in record 013).

Sign-off runs
-------------

The top's sign-off run was made from a checkout of b863bfb, whose flow built
this layout and whose RTL and bench are those of the frozen RTL, with the
pending rows of the top taken out (``build/signoff/top_full``, with
``--record``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS kelvin_sce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +10.2 ps at SS and hold +2.2 ps at FF in both modes, 252 mW, mutants 30
of 30 and 19 of 20, coverage 99.6% of lines and 98.6% of branches. Its figures
are the top's rows in ``runs/signoff.csv``. ``make scan-sim`` shifted through
all 9 top chains (31,494 registers) and the 8 slice chains, and ``make
slvt-share`` gave 17.3% SLVT in the top and 14.6% with its slices.

The slice of the second budget set was built and signed off as a trial in a
checkout of 4e149ce. It routed with no marker, with 17 ECO buffers and
10,615 um2 of cells. Its sign-off run read setup +32.4 ps at SS, hold +6.2 ps
at FF, 58.4 mW, mutants 30 of 30 and 18 of 20, and met 26 checks, DRC and LVS
among them. It failed the record check, since the raw reset's bound is now
695 ps where the recorded slice has 750, and the static IR drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.2183 % (at most 1), 8.53 mV at input3486 (19.197, 7.56)
           fail drop/VSS: 1.0839 % (at most 1), 7.59 mV at input3653 (19.197, 7.29)

The worst cells are port input buffers at the west end of the channel
between the memory columns, 7 um from the spine edge. The slice of 1b54901
read its worst, 0.86%, at an input buffer in the middle of the edge. The cause
was not traced. The top has not been assembled on this slice.
