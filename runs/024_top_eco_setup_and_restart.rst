024: the top's ECO on the 1.1 layout
====================================

Release attempt 3 (record 023) routed the 1.1 top in detail and was stopped
as its ECO stage began. The ECO stage was then run by hand on that run's
routed database (``10_detail_route.odb`` of a05c47e), in a separate folder
with the commands of ``make``'s stage, to see what the release run would
meet next. The run is deterministic at a fixed thread count (record 023), so
the release run's top reaches the ECO with this database. Two faults showed.

Setup after routing
-------------------

The ECO's own extraction read the routed top 34.9 ps short of setup at SS,
with 126 endpoints failing and a total of -345 ps. The same top read +6.7 ps
at global route (record 022), and release 1.0.1's top -3.3 ps at this point
(record 019), which the threshold-voltage ECO then mended. The worst paths
run from the router's send state into the far repeaters' request registers,
and in the walker into the entry-write table's clock gates and the bump
registers:

.. code-block:: text

   g_repeater[1].u_repeater/req_data[11]$_DFFE_PP_/D   -34.94
   g_repeater[3].u_repeater/req_data[7]$_DFFE_PP_/D    -30.10
   g_repeater[1].u_repeater/req_data[3]$_DFFE_PP_/D    -19.81
   u_walker/g_entry_slot[9].u_slot/u_gate/u_icg/ENA    -13.04
   u_walker/bump_durable[13]$_SDFFE_PN0P_/D            -12.75

On the worst path a BUFx2 drives 24 loads (123 ps) and an OR3x1 drives
14 fF of wire towards the repeater (85 ps). Routing detours across the
crowded spine lengthened such nets beyond global route's estimate. The ECO
stage repaired only slew and hold, and the threshold-voltage stage after it
swaps cells on the failing paths to SLVT with a goal of 5 ps, which is not
made for 35 ps over 126 endpoints.

The top's ECO now runs ``repair_timing -setup -setup_margin 10`` after the
slew repair. On this database it resized 88 cells (15 to a larger size, 73
to SLVT) and swapped the pins of 3, with no buffer, in 65 s, and the worst
setup slack read +12.8 ps with the changed nets estimated from placement.
Hold stayed at +26.6 ps at SS and +3.9 ps at FF. The slice's ECO does not
repair setup (it keeps 45 ps after routing), so its commands are those of
release 1.0.1.

A cell swapped for its SLVT twin keeps its size and pins. The partial
reroute had counted such a cell as changed and rerouted every net within
2 um of it, 11,908 nets in all. It now compares each cell's size, place and
orientation, so that 6,003 nets were routed again (3,810 without the setup
repair). Neither level uses the partial reroute any more (below).

DRT-1231 in the ECO's route
---------------------------

With the ECO of a05c47e, which routes again only the nets that it touched
and those near the changed cells, the router stopped 5 minutes into its
first pass (643 s into the stage), as the slice's partial reroute had in
record 014:

.. code-block:: text

   [ERROR DRT-1231] Pin u_router/entry_data\[202\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 167 DRT-1231

The flop had not moved and kept its master, and its nets kept their wires
and their access points in the database. Three ways round it were tried on
the same database, each with the setup repair above:

=============================================== ===========================================
route                                           result
=============================================== ===========================================
partial, the router called again in the same    no error, but the second call began from the
session after the flop's nets lost their wires  markers of the lost pass: 20,887 after one
                                                pass and about 21,000 in the next; stopped
partial, each route in a child session, a new   session 1 stopped as above; session 2 passed
one after DRT-1231 with the named cell's nets   that point (19,533 and 3,105 violations
unrouted                                        after two passes) and stopped 25 minutes in,
                                                in its third pass, with DRT-1231 on
                                                ``u_walker/burst_left[0]``'s SI; stopped
=============================================== ===========================================

Each session lost everything that it had routed, and the named pins were
new each time, so the top's ECO now routes every signal net again along the
guides, as the slice's always has. That took 89 minutes against 60 on the
1.0.1 top (record 014). The route still runs in a child session
(``flow/scripts/route_eco.tcl``), which restarts after DRT-1231 (the named
cell's nets lose their wires, up to four sessions) and, for markers left
after its last pass, unroutes the signal nets that they name and those of
the cells within 1 um of them and routes again, twice at most.

Release run 4 (record 023) used this stage on the same routed database. It
resized the same 88 cells, routed all 56,538 signal nets again in one child
session with no DRT-1231, and ended with no violation after 17 counts, in
5,559 s for the whole stage. Setup read +1.63 ps on the stage's extraction
(+12.8 ps had been estimated from placement for the changed nets), and the
threshold-voltage ECO's 19 swaps took it to +9.08 ps. The sign-off run read
+9.1 ps of setup and +7.2 ps of hold. The marker rounds of the child session
had nothing to do, so they have not yet been seen to route a marker away.
