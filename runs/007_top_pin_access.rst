Top: pin access to the slices
=============================

The top was placed on the routed slice's abstract, stitched, given its tree
and repaired at SS and FF. The tree builder put the four slice clock pins on
a macro tree and delayed the register tree by ten ``BUFx12`` stages (224 ps
at SS), which balances the spine's registers against the slice's insertion
in its SS view (199 ps to 316 ps, from ``min_clock_tree_path`` and
``max_clock_tree_path``). Global routing then had no overflow.

============================== ========= ========= ========
top                            WNS (ps)  TNS (ps)  hold (ps)
============================== ========= ========= ========
after the tree, before repair  -55.5     -524.5    -44.7
repaired (placement RC)        +2.1      0         +10.0
global route                   -25.5     -581.1    -29.9
============================== ========= ========= ========

Detailed routing stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/cmt_done (kelvin_slice).
   [ERROR DRT-0073] No access point for u_slice2/cmt_done (kelvin_slice).

``cmt_done`` is an M3 pin of 0.024 by 0.4 um on the slice's spine edge, and
the abstract covers M1 to M6 of the whole slice, so the pin can only be left
downwards along its own track. The same pin of the east slices is reached. We
ran ``pin_access`` alone on copies of the global-routed database, each within
seconds. The error stayed with every cell and every supply shape removed, with
the west slices moved by 0.036, 0.048, 0.144, 0.576, 1.152, 2.88 and 5.76 um,
with the global-route grid shifted, with an abstract written without
``-bloat_occupied_layers``, with routing layers M3-M7, M2-M6 and M2-M5, and
with via-in-pin on M3. Moving the west slices by 0.048 um made the same pin of
the east slices fail as well. Its cause is therefore not found.

The spine-edge pins of the slice stand 0.19 um apart, alternating between M3
and M5, over 2 x 47 um of the edge. The next slice floorplan should spread
them over more of the 119 um edge. The top was then left at global route, and
its sign-off run was made on the global-routed database, so that the logic,
function and level checks could be judged.

In that run (``build/signoff/top_full``) bench, coverage, mutants, gatesim,
design, size, structure, crossings, placement, macros and goals passed, and
levels stood open on the slice's own run (OPEN, on the same GDS and RTL).
Every check that needs extracted parasitics or a GDS could not run, and
``grid`` found 12,714 supply pins of late cells that only the finishing
stage joins. ``equiv``
and ``rtl`` failed on the 32 slice scan inputs, which the RTL ties low and the
scan stage drives from the lockup latches; they are now held at 0 for the
functional comparison, and both then passed in a run of their own (``rtl``
with 3 of 21,178 compare points, ``u_axi.dram_araddr[2:0]``, resting on
20,000 random cycles).
