Slice port budgets
==================

All four slices are instances of one hardened ``kelvin_slice``, and one set of
port budgets in ``constraints/kelvin_slice.ports.sdc`` must hold for every one
of them. Every path between the spine and a slice is registered on both sides,
so each spine-to-slice path is one clock cycle of 1111 ps that we split between
the two levels. The spine side takes the launch or capture register, the wire
and repeaters across the spine, and the clock skew between the spine's
registers and the slice's registers. The slice side takes the rest. This page
gives both sets. The first came from estimates, and the second, which the
constraints now hold, from flat timing of the assembled design built with the
first.

The split follows the separate minimum and maximum boundary delays of "STA
introduction: from setup and hold to timing violations in practice", section
3.2: ``-max`` is the latest the outside can be and sets the setup check,
``-min`` is the earliest and sets the hold check. The skew terms are taken
after common path pessimism removal under on-chip variation (section 4.2 of
the same document). The trunk from ``clk`` to each slice's clock pin is common
to both ends of a boundary path, so only the branches below the split point
carry the 5% derate against each other.

Reference point
---------------

Every budget counts from the mean clock arrival at the slice's own registers
(``at_mean_arrival clk``). Before the clock tree is built that is the ideal
clock edge. Afterwards a register near the mean is the reference pin, so the
slice's own insertion delay drops out of the budget and only the spread of its
port registers around the mean stays on the slice side. At the top, the tree
balances the spine's registers to the slices' internal sinks through the
insertion delay in the slice's timing view, and what remains of that balance
is the skew term below.

Spine edge
----------

The far pair (``u_slice1``, ``u_slice3``) sets the maximum: its requests cross
half the spine from the repeater stage in its middle, about 130 um including
the climb to the pin. The near pair sets the minimum, because its last spine
register stands beside the slice's port.

Inputs (the spine launches, the slice captures):

================================================================== ========= =========
item                                                               max (ps)  min (ps)
================================================================== ========= =========
spine register clock to output (max at SS late, min at FF early)   70        20
spine wire and repeaters (far pair about 130 um, near pair beside) 150       5
clock skew against the slice's mean, after CRPR                    80        -50
reserve for the rebudget                                           40        0
``set_input_delay``                                                340       -25
================================================================== ========= =========

The skew term is 30 ps of tree balance between the spine's registers and the
slices' sinks, 25 ps of derate on the two divergent branches (about 250 ps of
insertion each, 5% either way), and 25 ps for the difference in wire between
the near and far pairs and for the mirrored pin geometry of the south row. For
hold, only the balance and the derate count (30 + 20 ps), since the wire
difference makes the far pair later, never earlier.

The slice side of an input is then 1111 - 35 - 340 = 736 ps from the pin to
its first register, setup included. Every input is registered at once, so
this leaves room for the wire from the spine-edge pins to the centre channel.
With a minimum of -25 ps the slice must tolerate data that changes 25 ps
before its mean clock edge, which its input wire and register hold time cover
in most cases and hold repair covers in the rest.

Outputs (the slice launches, the spine captures):

=============================================================== ========= =========
item                                                            max (ps)  min (ps)
=============================================================== ========= =========
spine wire and repeaters                                        150       -5
spine register setup at SS (max) or hold at FF (min)            30        10
clock skew against the slice's mean, after CRPR                 80        50
reserve for the rebudget                                        40        0
needed outside the slice                                        300       55
``set_output_delay``                                            300       -20
=============================================================== ========= =========

The slice side of an output is 1111 - 35 - 300 = 776 ps from its clock edge
to the pin, clock to output included. For hold the spine needs the data to
change no earlier than 55 ps after the slice's mean clock edge. We ask 20 ps
of that from the slice, which its own clock to output at FF gives without
buffers (``set_output_delay -min -20``), and leave the other 35 ps to hold
repair at the spine's capture registers. That repair is done at the top, where
it can differ between the near and far pairs, so the one slice does not carry
the worst case of all four.

Outer edge
----------

The media ports are the top's own ports with a locked budget of 445 ps on
either side. Between the slice's pins and the die edge there is only the outer
band of 5.4 um, so the slice inherits almost the whole cycle split:

============================================================= ========= =========
item                                                          max (ps)  min (ps)
============================================================= ========= =========
top media budget                                              445       0
top-level wire and port buffer in the outer band              25        0
slice mean arrival against the top's mean (spine registers)   30        -30
``set_input_delay`` and ``set_output_delay``                  500       -30
============================================================= ========= =========

An input leaves the slice 1111 - 35 - 500 = 576 ps to its first register, and
an output has the same from its clock edge to the pin.

Raw reset
---------

``port_rst_n`` is the core reset ahead of its synchronizer and gates only
``media_req_valid``. It gets a bound of 250 ps from pin to pin, written as
``set_max_delay 750`` because OpenSTA counts the port's 500 ps outside delay
into a bound that ends on an output. At the top, ``rst_n`` is bounded to one
period at the far side of every gated output, which leaves 666 ps from the
``rst_n`` pin to a media pin, and the slice's 250 ps fit in it with the spine's
reset distribution.

Second set
----------

We timed the assembled design flat on the sign-off outputs of the first set,
with both levels' netlists and extracted parasitics, in both modes at SS and
FF. At every slice pin we measured the boundary delay that the slice's budget
stands for, with ``scripts/flat_boundary.tcl``::

    FLAT_TOP=build/signoff/top_full FLAT_SLICE=build/signoff/slice_full \
    FLAT_MODE=func FLAT_CORNER=SS sta -no_splash -threads 4 -exit scripts/flat_boundary.tcl

For an input the figure is the latest arrival at the pin (``-max``) and the
earliest (``-min``). For an output it is the required time at the pin, written
as the equivalent ``set_output_delay``. Both count from the instance's own mean
clock arrival, taken over the same registers as ``at_mean_arrival`` takes them
in the slice's run, so every figure compares directly with a budget. The pin
itself is no timing node in the flat netlist. The latest arrival and the
earliest required time are read at the cell inside the slice and the others at
the cell outside, which puts the few microns of wire in between on the slice's
side. Setup figures are from SS in functional mode and hold figures from FF,
the worse of the two modes. ``FLAT_TERMS=1`` also splits the worst pin of each
group into the terms used below.

As in the first set, ``-max`` and ``-min`` are separate boundary delays, after
"STA introduction: from setup and hold to timing violations in practice",
section 3.2. Each term takes the worst of the four instances, read from the
worst pin of each instance, and the skew terms are after common path pessimism
removal (section 4.2 of the same document). Here that removal gives no
credit, because the spine's registers and the slices part at the ``clk`` port
and the port is the only common path of a boundary check. The figures count
from the midpoint of early and late arrival, while the slice's own run counts
its reference pin late for ``-max`` and early for ``-min``. It also drives
every input from its ``BUFx2`` driving cell, on top of the spine's own driver
that the figures contain. Both keep some ps more in hand in the slice's run,
43 ps together at ``rst_n``, whose first buffer is large.

Clock arrival
~~~~~~~~~~~~~

Insertion is counted from the ``clk`` port, and the spread is that of the
instance's registers around its mean.

=========== ============ ============ ================ ================
instance    mean at SS   mean at FF   spread at SS     spread at FF
            (ps)         (ps)         (ps)             (ps)
=========== ============ ============ ================ ================
u_slice0    379.9        246.2        -11.2 to +23.3   -9.9 to +20.1
u_slice1    370.0        237.0        -11.2 to +23.3   -9.8 to +20.2
u_slice2    378.5        245.0        -11.2 to +23.3   -9.9 to +20.1
u_slice3    370.2        237.2        -11.2 to +23.3   -9.8 to +20.2
spine       417.8        262.1
=========== ============ ============ ================ ================

The spine's registers sit 38 to 48 ps later than the slices' at SS and 16 to
25 ps later at FF. The top's tree balances the spine's registers against the
insertion in the slice's timing view, and what is left of that balance shows
in every skew term below.

Spine edge
~~~~~~~~~~

Inputs (the spine launches, the slice captures):

================================================================ ========== ==========
item                                                             max (ps)   min (ps)
================================================================ ========== ==========
spine register clock to output (max at SS late, min at FF early) 111.8      32.5
spine wire and repeaters                                         225.9      5.7
clock skew against the slice's mean, after CRPR                  73.8       -2.1
reserve for the rebuild                                          23.5       -11.1
``set_input_delay``                                              435        25
================================================================ ========== ==========

The reset sets the wire. The spine's reset register drives ``rst_n`` through
an inverter and two placement buffers, which take 226 ps to ``u_slice0``. The
register behind ``cmt_epoch`` sets the clock to output (112 ps, where the first
set estimated 70), and the far pair sets the skew. The ``-max`` rises from 340
to 435 ps, so the slice keeps 1111 - 35 - 435 = 641 ps from an input pin to its
first register. The slice of the first set, timed alone against the second
(table below), kept at least 100 ps on every spine input except ``rst_n``,
which got a line of its own (see "Outer edge").

The earliest input changes 39.9 ps after the slice's mean (request data at
``u_slice0``, FF, shift mode), since the spine's launching registers are never
more than 2.1 ps earlier than the slice's mean, where the first set allowed
50 ps. The ``-min`` therefore rises from -25 to 25 ps, and the slice no longer
needs most of the hold buffers on its inputs, such as the three on a walker
response bit and the two on each ``scan_in``.

Outputs (the slice launches, the spine captures):

==================================================== ========== ==========
item                                                 max (ps)   min (ps)
==================================================== ========== ==========
spine wire and repeaters                             178.7      0
spine register setup at SS (max) or hold at FF (min) 45.7       5.4
clock skew against the slice's mean, after CRPR      -11.8      41.8
reserve for the rebuild                              22.4       12.8
needed outside the slice                             235        60
``set_output_delay``                                 235        -60
==================================================== ========== ==========

The walker request of ``u_slice2`` sets the maximum. On the spine's side it
passes a hold buffer that the top's repair placed at the capture register (173
of the 179 ps at SS), and the slow edge out of that buffer raises the
register's setup time to 46 ps. The spine captures 12 to 25 ps after the
slice's mean, so the skew works for setup here. The ``-max`` falls from 300 to
235 ps, and the slice gets 1111 - 35 - 235 = 841 ps from its clock edge to the
pin.

For hold, the spine captures the freed blocks and the walker request in
registers that stand at the pins, with no wire in between, and at FF their
clock arrives up to 41.8 ps after the slice's mean (``u_slice1``). The first
set asked 20 ps of the need from the slice and left the rest to hold repair at
the top. These paths got no repair there, and the slice's own clock to output
met them with 12.2 ps of flat slack at worst. The second set asks
the whole 60 ps from the slice. The slice of the first set fell short of it
by up to 16 ps at FF on the request, walker and commit outputs, and the
rebuild's hold repair added that. At SS the same paths need 82 ps after the mean, because the skew grows
with insertion. The slice's slower clock to output at SS covers that with 24 ps
of flat slack or more today, and the ``-min`` is taken at FF as in the first
set.

Outer edge
~~~~~~~~~~

The top counts its media budget from its reference pin, the spine register
nearest the spine's mean. Its late arrival, which the top's setup check takes,
is 26.4 ps after the spine's mean at SS.

Media inputs:

======================================================== ========== ==========
item                                                     max (ps)   min (ps)
======================================================== ========== ==========
top media budget                                         445        0
top reference pin against the spine's mean (late, early) 26.4       -16.1
spine's mean against the slice's mean                    47.8       15.0
top-level wire and port buffer                           37.2       14.1
reserve for the rebuild                                  23.6       -13.0
``set_input_delay``                                      580        0
======================================================== ========== ==========

Media outputs:

========================================== ========== ==========
item                                       max (ps)   min (ps)
========================================== ========== ==========
top media budget                           445        0
top-level wire and port buffer             41.8       14.0
slice's mean against the top reference pin -64.4      -9.0
reserve for the rebuild                    22.6       -10.0
``set_output_delay``                       445        -5
========================================== ========== ==========

The first set counted 30 ps between the slices' mean and the top's. The spine's
registers sit 38 to 48 ps later than the slices' instead, and the reference
pin's late arrival adds 26 ps more. The media inputs therefore rise from 500 to
580 ps (the latest pin needs 556.6 ps, at ``u_slice1``), which leaves 496 ps
from the pin to the first register. The same offset works for the slice at the
outputs, which fall from 500 to 445 ps. A setup check at FF needs 437.5 ps
there, inside the 445. The minimums move to 0 and -5 ps, later than the first
set's -30 ps, for the same reason.

``rst_n`` also gates ``media_req_valid`` without a register, so that path
carries both the spine input and the media output budget and crosses the
slice's whole depth. With 435 and 445 ps it would keep 196 ps inside the slice.
The slice of the first set missed that by 3 ps, and a trial rebuild against it still missed
by 19.4 ps at global route, where the path takes 215 ps from pin to pin. The
435 ps sum the worst term of every input, while ``rst_n`` itself arrives at
390.7 ps at the latest (``u_slice0``). ``rst_n`` therefore has a line of its
own at 411 ps, its measured arrival and a reserve of 20 ps, which leaves 220 ps
for the path through the slice.

The first set's slice against both sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice of the first set alone on its sign-off layout, with both sets of
budgets, in functional mode (setup at SS, hold at FF in the worse mode):

========= ======== ============ ============ ============ ============
group     pins     setup,       setup,       hold,        hold,
                   first set    second set   first set    second set
========= ======== ============ ============ ============ ============
request   inputs   351.5        256.5        11.8         61.8
request   outputs  661.1        726.1        24.8         -15.2
walker    inputs   195.1        100.1        20.0         70.0
walker    outputs  580.5        645.5        23.6         -16.4
refill    inputs   454.9        359.9        6.6          56.6
refill    outputs  547.8        612.8        78.7         38.7
drain     inputs   303.0        208.0        32.7         82.7
drain     outputs  573.3        638.3        40.1         0.1
commit    inputs   427.1        332.1        16.1         66.1
commit    outputs  531.1        596.1        27.3         -12.7
reset     inputs   37.0         -48.2        50.9         111.3
scan      inputs   404.3        309.3        7.2          57.2
scan      outputs  590.3        655.3        41.0         1.0
media     inputs   305.8        225.8        32.6         62.6
media     outputs  37.0         -3.0         10.0         35.0
========= ======== ============ ============ ============ ============

The slice rebuilt against the second set (record 015) meets it alone: setup
+45.4 ps at SS (``rst_n`` to ``media_req_valid``) and hold +3.8 ps at FF
(``free_line[5]``) in its sign-off run (records 015, 016 and 019 alike). With
the top assembled on it, flat timing met in both modes at SS and FF on the
layout of release 1.0.1 (record 019): every slice boundary group keeps at
least 78.9 ps of setup and 22.1 ps of hold, and the slices' own registers
100.6 ps of setup at SS and 5.2 ps of hold at FF. The last column of the
tables below gives it per group and instance (record 016's layout gave 67.4,
21.7, 100.4 and 5.1 ps).

Scan pins
~~~~~~~~~

The scan pins share the spine edge's budgets but do not follow them. The top's
lock-up latches are open while ``clk`` is low, so ``scan_in`` changes 737 to
755 ps after the slice's mean at SS in functional mode, and about 5.1 ns after
it in shift mode. Most ``scan_out`` pins feed such a latch, and those of
``u_slice3`` go straight to the top's ``scan_out`` ports with their 610 ps
budget, which needs 675 ps at the pin. The scan pins are left out of the
second set. Flat timing checks them, and each has a single scan flop behind
it. In functional mode, where ``scan_en`` holds them off, the flat slack of
``scan_in`` is 16.6 ps at worst with the first set. Inside the slice that path
is mostly two hold buffers (220 of its 267 ps at SS), which the first set's
``-min`` made the slice add and the second set's ``-min`` no longer asks for.

Figures by port group
~~~~~~~~~~~~~~~~~~~~~

Every figure is in ps. The measured boundary delay and the flat slack with the
first set are at SS in functional mode for ``max`` (setup) and at FF in the
worse mode for ``min`` (hold). The flat slack is the worst over all path
groups of flat timing on the same sign-off outputs, ``rst_n`` included, with
the top's port budgets counted from the top's own reference pin. The media
outputs' setup slack comes from the reset's paths to ``media_req_valid``, and
the clocked media outputs have 394 ps or more. The last column is the flat
slack with the second set, read the same way; ``make budget-columns`` writes it
from the logs of ``make flat-timing`` (``scripts/budget_columns``).

Request port
^^^^^^^^^^^^

========== ======= ===== ========= ======== =========== ========== ===========
instance   pins    bound first set measured flat slack, second set flat slack,
                                            first set              second set
========== ======= ===== ========= ======== =========== ========== ===========
u_slice0   inputs  max   340       300.4    512.4       435        652.9
u_slice0   inputs  min   -25       39.9     84.0        25         55.1
u_slice0   outputs max   300       127.5    778.3       235        841.1
u_slice0   outputs min   -20       29.5     59.7        -60        20.6
u_slice1   inputs  max   340       317.1    459.7       435        490.6
u_slice1   inputs  min   -25       53.4     100.2       25         62.5
u_slice1   outputs max   300       141.4    760.5       235        808.7
u_slice1   outputs min   -20       33.5     65.4        -60        38.3
u_slice2   inputs  max   340       254.6    524.7       435        663.6
u_slice2   inputs  min   -25       41.8     86.1        25         49.9
u_slice2   outputs max   300       123.7    784.5       235        845.9
u_slice2   outputs min   -20       26.2     55.2        -60        17.6
u_slice3   inputs  max   340       357.7    446.9       435        510.4
u_slice3   inputs  min   -25       52.8     101.6       25         52.9
u_slice3   outputs max   300       159.9    777.7       235        865.4
u_slice3   outputs min   -20       25.2     56.2        -60        4.6
========== ======= ===== ========= ======== =========== ========== ===========

Table walker
^^^^^^^^^^^^

========== ======= ===== ========= ======== =========== ========== ===========
instance   pins    bound first set measured flat slack, second set flat slack,
                                            first set              second set
========== ======= ===== ========= ======== =========== ========== ===========
u_slice0   inputs  max   340       362.8    239.3       435        338.8
u_slice0   inputs  min   -25       52.5     126.9       25         106.4
u_slice0   outputs max   300       196.9    718.4       235        804.6
u_slice0   outputs min   -20       -35.4    14.0        -60        1.9
u_slice1   inputs  max   340       328.1    353.2       435        432.9
u_slice1   inputs  min   -25       54.5     118.4       25         86.5
u_slice1   outputs max   300       147.8    764.7       235        789.2
u_slice1   outputs min   -20       -43.9    13.2        -60        5.6
u_slice2   inputs  max   340       362.1    233.5       435        420.7
u_slice2   inputs  min   -25       53.8     117.5       25         91.3
u_slice2   outputs max   300       209.1    699.3       235        714.1
u_slice2   outputs min   -20       -36.8    15.6        -60        2.1
u_slice3   inputs  max   340       326.3    355.1       435        450.4
u_slice3   inputs  min   -25       52.5     116.3       25         84.8
u_slice3   outputs max   300       126.7    764.9       235        772.2
u_slice3   outputs min   -20       -28.5    23.2        -60        1.8
========== ======= ===== ========= ======== =========== ========== ===========

Free-pool refill
^^^^^^^^^^^^^^^^

========== ======= ===== ========= ======== =========== ========== ===========
instance   pins    bound first set measured flat slack, second set flat slack,
                                            first set              second set
========== ======= ===== ========= ======== =========== ========== ===========
u_slice0   inputs  max   340       221.3    607.1       435        634.8
u_slice0   inputs  min   -25       43.1     85.4        25         74.5
u_slice0   outputs max   300       40.6     748.2       235        741.2
u_slice0   outputs min   -20       -12.6    62.0        -60        69.8
u_slice1   inputs  max   340       218.1    607.9       435        662.6
u_slice1   inputs  min   -25       42.8     81.2        25         70.9
u_slice1   outputs max   300       88.5     692.3       235        650.6
u_slice1   outputs min   -20       8.5      66.3        -60        61.0
u_slice2   inputs  max   340       207.9    605.9       435        674.4
u_slice2   inputs  min   -25       42.3     81.2        25         70.1
u_slice2   outputs max   300       35.9     752.5       235        753.6
u_slice2   outputs min   -20       6.2      65.4        -60        69.0
u_slice3   inputs  max   340       209.5    622.9       435        676.0
u_slice3   inputs  min   -25       49.3     88.5        25         59.8
u_slice3   outputs max   300       81.8     691.6       235        651.8
u_slice3   outputs min   -20       -3.0     59.5        -60        58.0
========== ======= ===== ========= ======== =========== ========== ===========

Freed blocks
^^^^^^^^^^^^

========== ======= ===== ========= ======== =========== ========== ===========
instance   pins    bound first set measured flat slack, second set flat slack,
                                            first set              second set
========== ======= ===== ========= ======== =========== ========== ===========
u_slice0   inputs  max   340       228.4    425.3       435        458.9
u_slice0   inputs  min   -25       63.9     134.0       25         141.0
u_slice0   outputs max   300       45.6     799.2       235        806.4
u_slice0   outputs min   -20       -37.5    15.3        -60        9.4
u_slice1   inputs  max   340       231.1    422.5       435        417.2
u_slice1   inputs  min   -25       66.5     141.0       25         161.5
u_slice1   outputs max   300       90.3     788.9       235        782.3
u_slice1   outputs min   -20       -46.1    12.2        -60        9.2
u_slice2   inputs  max   340       211.2    445.4       435        464.1
u_slice2   inputs  min   -25       59.2     127.7       25         136.2
u_slice2   outputs max   300       40.4     797.8       235        797.0
u_slice2   outputs min   -20       -42.2    15.9        -60        3.2
u_slice3   inputs  max   340       177.2    485.4       435        355.9
u_slice3   inputs  min   -25       50.7     114.2       25         190.1
u_slice3   outputs max   300       82.2     770.7       235        804.4
u_slice3   outputs min   -20       -11.6    29.3        -60        13.3
========== ======= ===== ========= ======== =========== ========== ===========

Commit
^^^^^^

========== ======= ===== ========= ======== =========== ========== ===========
instance   pins    bound first set measured flat slack, second set flat slack,
                                            first set              second set
========== ======= ===== ========= ======== =========== ========== ===========
u_slice0   inputs  max   340       263.4    502.6       435        594.7
u_slice0   inputs  min   -25       58.7     136.6       25         123.7
u_slice0   outputs max   300       31.1     795.8       235        725.4
u_slice0   outputs min   -20       -30.5    19.4        -60        8.8
u_slice1   inputs  max   340       361.3    399.0       435        632.0
u_slice1   inputs  min   -25       68.1     159.0       25         113.1
u_slice1   outputs max   300       95.6     757.0       235        620.6
u_slice1   outputs min   -20       -30.2    20.9        -60        16.1
u_slice2   inputs  max   340       341.8    431.0       435        592.3
u_slice2   inputs  min   -25       60.0     141.4       25         142.5
u_slice2   outputs max   300       178.4    756.5       235        717.4
u_slice2   outputs min   -20       -29.2    20.4        -60        7.6
u_slice3   inputs  max   340       361.2    399.1       435        635.0
u_slice3   inputs  min   -25       67.9     160.6       25         116.4
u_slice3   outputs max   300       112.4    742.2       235        605.0
u_slice3   outputs min   -20       -34.1    15.9        -60        17.5
========== ======= ===== ========= ======== =========== ========== ===========

Reset
^^^^^

========== ======= ===== ========= ======== =========== ========== ===========
instance   pins    bound first set measured flat slack, second set flat slack,
                                            first set              second set
========== ======= ===== ========= ======== =========== ========== ===========
u_slice0   inputs  max   340       390.7    39.1        411        192.2
u_slice0   inputs  min   -25       139.7    238.3       25         167.9
u_slice1   inputs  max   340       304.9    124.2       411        160.4
u_slice1   inputs  min   -25       90.3     190.7       25         187.2
u_slice2   inputs  max   340       375.2    55.9        411        208.7
u_slice2   inputs  min   -25       140.9    223.8       25         159.7
u_slice3   inputs  max   340       232.6    198.7       411        168.8
u_slice3   inputs  min   -25       66.8     160.4       25         184.9
========== ======= ===== ========= ======== =========== ========== ===========

Scan chains
^^^^^^^^^^^

========== ======= ===== ========= ======== =========== ========== ===========
instance   pins    bound first set measured flat slack, second set flat slack,
                                            first set              second set
========== ======= ===== ========= ======== =========== ========== ===========
u_slice0   inputs  max   340       736.7    34.3        435        135.4
u_slice0   inputs  min   -25       587.3    626.4       25         613.8
u_slice0   outputs max   300       585.0    252.2       235        206.2
u_slice0   outputs min   -20       -28.0    60.5        -60        51.8
u_slice1   inputs  max   340       745.0    27.0        435        123.5
u_slice1   inputs  min   -25       594.6    634.7       25         625.3
u_slice1   outputs max   300       627.0    234.6       235        194.7
u_slice1   outputs min   -20       -7.7     68.0        -60        59.1
u_slice2   inputs  max   340       742.7    28.2        435        135.1
u_slice2   inputs  min   -25       591.2    630.4       25         612.8
u_slice2   outputs max   300       570.9    254.8       235        238.3
u_slice2   outputs min   -20       -36.8    56.1        -60        54.1
u_slice3   inputs  max   340       754.9    16.6        435        136.1
u_slice3   inputs  min   -25       600.8    641.6       25         618.4
u_slice3   outputs max   300       674.9    175.4       235        106.3
u_slice3   outputs min   -20       15.2     112.6       -60        104.4
========== ======= ===== ========= ======== =========== ========== ===========

Media port
^^^^^^^^^^

========== ======= ===== ========= ======== =========== ========== ===========
instance   pins    bound first set measured flat slack, second set flat slack,
                                            first set              second set
========== ======= ===== ========= ======== =========== ========== ===========
u_slice0   inputs  max   500       546.9    284.2       580        330.4
u_slice0   inputs  min   -30       13.1     77.7        0          52.5
u_slice0   outputs max   500       423.2    109.6       445        213.5
u_slice0   outputs min   -30       14.2     33.6        -5         13.9
u_slice1   inputs  max   500       556.6    275.1       580        315.1
u_slice1   inputs  min   -30       22.3     87.8        0          66.2
u_slice1   outputs max   500       413.3    203.5       445        174.4
u_slice1   outputs min   -30       5.0      25.1        -5         2.1
u_slice2   inputs  max   500       548.1    283.2       580        332.5
u_slice2   inputs  min   -30       14.3     79.0        0          50.1
u_slice2   outputs max   500       421.7    127.7       445        227.5
u_slice2   outputs min   -30       12.9     32.4        -5         15.9
u_slice3   inputs  max   500       556.3    275.5       580        324.5
u_slice3   inputs  min   -30       22.2     87.5        0          62.9
u_slice3   outputs max   500       413.5    236.7       445        181.5
u_slice3   outputs min   -30       5.1      25.3        -5         5.6
========== ======= ===== ========= ======== =========== ========== ===========

Reference of the top's port budgets
-----------------------------------

The top's own budgets (host 500 ps, media 445 ps, DRAM and scan 610 ps, the
register port 5 ns) count from the mean clock arrival at the top's own
registers, which are the spine's. The slices' registers are not part of that
mean, because the top is timed with each slice as a block. An integrator sees
this reference at the die edge as the clock port ``clk`` plus the arrival at
the reference pin, which the numeric SDC copies
(``constraints/kelvin_sce.MODE.CORNER.sdc``) give for each corner of the
delivered layout. A host input that changes no later than 500 ps after that
arrival, and not before it, meets the block's setup and hold checks.

Flat timing uses exactly the same reference. It reads the reference pin that
the top's sign-off run took at each mode and corner (from that run's effective
constraints) and gives it to the top's SDC, which otherwise takes the mean
itself. Read flat without it, the mean takes in all four slices' registers,
about 25,000 of them, which are clocked 38 to 48 ps before the spine's at SS.
The minimum delays then count from an earlier edge, and the host inputs read a
hold miss of 8 ps that the top alone does not have (records 011 and 013). With
the top's reference pin, the same flat run read +8.0 ps at the host inputs at
FF.

Constraints and their reasons
-----------------------------

The constraints are in ``constraints/``, one file per level and mode that sets
the clocks and the case analysis, and one shared file per level with the
budgets and exceptions. Times are in ps and loads in fF.

=================================== ===============================================================
constraint                          reason
=================================== ===============================================================
``clk`` 1111 ps (func), 10 ns       900 MHz core clock; scan shift at 100 MHz
(shift)
``csr_clk`` 10 ns (top)             register port clock, asynchronous to ``clk``
uncertainty 35 ps setup, 10 ps      the specification's margins, in both modes
hold
derate 0.95 and 1.05 on cells and   5% on-chip variation, early and late
nets
derate 0.90 and 1.10 on the         their Liberty is typical only, so they carry 10%
memories
``scan_en``, ``test_mode`` by case  0 and 0 in ``func``, 1 and 1 in ``shift``
analysis
driving cell ``BUFx2`` on inputs,   a repeater drives every port, and a port feeds a register or
4 fF on outputs                     repeater input and a short wire; the slice's timing views are
                                    written without the driving cell, which would otherwise be
                                    counted into every arc
``port_rst_n`` bound, no hold       asynchronous raw reset, see above; a zero input delay gives its
                                    paths a start point, and the bound replaces the clock check
``rst_n``, ``csr_rst_n`` bound, no  asynchronous resets at the top, bounded to one period of their
hold (top)                          clock at the far side of each gated output
``clk`` to ``csr_clk`` bound of     the register port crosses by a 4-phase handshake through
6111 ps both ways, no hold (top)    two-flop synchronizers, and its address, data and read data are
                                    held stable and captured straight across; the bound is the
                                    port's 5 ns outside delay plus one core period, so data and
                                    request land within one core period of each other, inside the
                                    synchronizer's two-cycle latency
=================================== ===============================================================

The flow reads the ``func`` file. It leaves ``scan_en`` and ``test_mode``
free, so that their nets get a buffer tree and the shift paths are repaired
with the rest. Sign-off holds them in each mode.
