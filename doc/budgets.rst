Slice port budgets
==================

All four slices are instances of one hardened ``kelvin_slice``, and one set of
port budgets in ``constraints/kelvin_slice.ports.sdc`` must hold for every one
of them. Every path between the spine and a slice is registered on both sides,
so each spine-to-slice path is one clock cycle of 1111 ps that we split between
the two levels. The spine side takes the launch or capture register, the wire
and repeaters across the spine, and the clock skew between the spine's
registers and the slice's registers. The slice side takes the rest. This page
gives the first set, which comes from estimates. It will be replaced once by a
set derived from flat timing of the assembled design, and both sets are kept.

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

=============================================================== ========= =========
item                                                              max (ps)  min (ps)
=============================================================== ========= =========
spine register clock to output (max at SS late, min at FF early)    70        20
spine wire and repeaters (far pair about 130 um, near pair beside)  150       5
clock skew against the slice's mean, after CRPR                     80        -50
reserve for the rebudget                                            40        0
``set_input_delay``                                                 340       -25
=============================================================== ========= =========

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
item                                                              max (ps)  min (ps)
=============================================================== ========= =========
spine wire and repeaters                                            150       -5
spine register setup at SS (max) or hold at FF (min)                30        10
clock skew against the slice's mean, after CRPR                     80        50
reserve for the rebudget                                            40        0
needed outside the slice                                            300       55
``set_output_delay``                                                300       -20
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
item                                                            max (ps)  min (ps)
============================================================= ========= =========
top media budget                                                  445       0
top-level wire and port buffer in the outer band                  25        0
slice mean arrival against the top's mean (spine registers)       30        -30
``set_input_delay`` and ``set_output_delay``                      500       -30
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
