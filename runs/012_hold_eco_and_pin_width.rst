Hold ECO on the routed slice, pins at wire width, one tie cell per constant
===========================================================================

Slice hold at FF
----------------

The slice of record 009 missed hold at FF by 10.1 ps on five write-data pins
of the west log memory, which repair on global-route parasitics had left
10 ps clear. The rebuilt slice (flow of abfe508) showed the same miss in the
flow's own extraction (-10.2 ps). A new stage, ``flow/scripts/eco.tcl``, runs
between detailed routing and finishing: it extracts the routed design, reads
the parasitics at SS and FF, repairs hold with every placed cell locked, and
routes again along the guides.

.. code-block:: text

   eco: before hold at FF -10.2 ps
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   eco: after hold at FF 6.6 ps          (setup +37.0 ps at SS)

Two traps were met on the way. Routing only the nets on the new buffers,
with the other wires kept, gave 426,090 markers in the first pass, so every
signal net loses its wires and is routed again (19 minutes on 8 threads).
And extraction rewrites the database's wires: a DEF written after
``extract_parasitics`` was 44% smaller, and the first ECO database, saved
after extraction, failed the sign-off run's routing check (15,595 M2
minimum-area markers), DRC and LVS though the router had reported none. The
stage now saves the database before it extracts (deac191).

The sign-off run of that slice (``build/signoff/slice_full3``) passed 27
checks, routing, DRC and LVS among them; ``slack`` failed only because the
pending row of the old miss had nothing left under it. Setup +37.0 ps at SS,
hold +6.6 ps at FF. The row is removed (ad39a57).

Top routing
-----------

The slice's pins are now drawn at their layer's width, so its M3 pins are
18 nm, the M3 wire width, and the top's side pins on M6 keep 0.25 um from the
M6 strap pairs. Detailed routing of the top, still stopped after three
passes:

.. code-block:: text

   record 010:  20658 -> ... -> 3168 markers (3,048 Rect Only on M3)
   this run:    16860 -> 3342 -> 2526 -> 95 markers, no Rect Only

========================= =====
marker                    count
========================= =====
Lef58EolKeepOut           42
Short                     23
Recheck                   12
Metal Spacing             12
Lef58SpacingEndOfLine     5
Lef58CutSpacingTable      1
========================= =====

The top's ECO stage found nothing to mend (hold +7.5 ps at FF, +29.5 ps at
SS; setup +2.0 ps at SS on the ECO's extraction, +1.4 ps in the finishing
stage's). Whether more passes clear the 95 markers has not been run.

Top slew
--------

The 105 slew misses of record 010 (worst ``_011_/A``, 1.0 ns) were one net:
a single TIELO drove the port buffers of the 96 media address bits that are
always zero, at the north and south edges of the die. The top's floorplan
now runs ``repair_tie_fanout``, which gave 160 TIELO and 15 TIEHI cells, one
beside each load. Sign-off's electrical check had not been read on the
rebuilt top when this record was written.

Sign-off runs
-------------

On the slice above, ``signoff run --record`` printed SIGNOFF PASS
(``build/signoff/slice_full4``, 28 checks) once the stale hold row was gone.

The top's full run on the rebuilt layouts (``build/signoff/top_full2``,
started before the pending rows were brought up to date, so several checks
failed only on rows that no longer had a miss under them): slack, clocks,
parasitics, corners, power, grid, equivalence, bench, coverage and mutants
met their limits. Open: static IR drop 4.43% on VDD and 7.19% on VSS
(1.5% allowed), the 95 routing markers and 16 LVS shorts, 14 pins over the
slew limit at SS (worst ``u_walker/_10674_/Y``, 373.5 ps; the tie net's
misses are gone), and no ``[[timing.port]]`` entry for the scan ports in
the configuration. Its DRC result had not been read when this record was
written.
