Top: pin access found, routing markers at the slices' M3 pins
=============================================================

Pin access
----------

The top of record 007 stopped in pin access with DRT-0073 on one M3 pin of
the slice. After the slice's pins were moved off the memories, the same
error came back on another pin (``free_block[10]``). The router computes
access points once for each class of identical instances and names only the
first instance of the class, so ``u_slice0`` and ``u_slice2`` stood for all
four slices; the east slices were never reached either.

We ran ``pin_access`` alone on the top's global-routed design, written to
DEF and read back with edited copies of the slice abstract. Moving the pin,
widening it, making it taller or putting it on M5 changed nothing. With the
abstract's obstructions removed it passed, and removing only the M4
obstruction was enough. So the slice now keeps its wires off M4 in a
0.5 um strip along the spine edge of the channel between its memory columns,
and its abstract leaves M4 open there but for the 30 grid shapes in that strip
(``flow/scripts/slice_strip.tcl``). With that abstract, ``pin_access`` and
the top's detailed routing found every pin.

Detailed routing
----------------

Detailed routing then ran 25 iterations in 75 minutes without converging:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20658.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 3168.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 3076.      (iteration 25)

It was stopped, and the flow now stops the top after three iterations so that
the design can be extracted and timed. The markers of that database
(``build/top/reports/route_drc.rpt``):

========================= ===== ======================================================
marker                    count where
========================= ===== ======================================================
Rect Only, M3             3,048 where a top wire meets a slice's M3 pin on the spine edge
Lef58EolKeepOut           53
Metal Spacing             31    most on M6 between the east die-edge pins and VSS
Short                     22
Lef58SpacingEndOfLine     13
Lef58CutSpacingTable      1
========================= ===== ======================================================

The Rect Only markers have one cause. M3 takes rectangles only, and the
slice's M3 pins are 24 nm wide while an M3 wire is 18 nm, so every joint
between a top wire and a pin is an L-shape. Inside the slice the router
reaches the same pins from above and draws no such joint. The slice's M3 pins
must be drawn at the wire's width; that means a new slice floorplan and a new
top, which did not fit into this round. The spacing markers at the east edge
come from die-edge pins on M6 beside the VSS strap of the edge and need the
side pins kept clear of the M6 straps, as the slice's pins are of its M5
straps.

================ ================= =================
top              global route      after 3 iterations
================ ================= =================
setup            +3.3 ps           see below
hold             +4.7 ps           see below
overflow         0                 -
router markers   -                 3,168
================ ================= =================
