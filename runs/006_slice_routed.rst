Routed slice
============

The slice was routed on the final floorplan (upright logs, memories on the M4
grid) with ``make slice-final`` and its views written with ``make
slice-views``. Detailed routing took 49 minutes on 8 threads and ended with
three spacing markers that 64 iterations did not clear:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9078.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 1168.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 3.        (iteration 63)

The first fill stopped with ``DPL-0050 No fillers found for SLVTN``, because
a gap takes the implant of its neighbours; the fill list now has the fillers
of all three flavours.

Two faults showed only after routing and were not repaired in this round:

* The ``scan_en`` buffer tree met the 320 ps slew limit on placement
  parasitics and missed it by up to 350 ps on global-route and extracted
  parasitics (1,552 scan-enable pins at SS). The flow has no electrical repair
  after global routing yet.
* The clock pin of the west log memory hangs on a leaf 84 um away, because no
  ungated register stands near it. The stub takes 93 ps at FF, and the log's
  write data then misses hold by 12.3 ps at FF (five endpoints in all). The
  fix is a leaf buffer of its own beside each memory clock pin, placed before
  the tree is balanced.

================================ ============ =============
slice                            global route extracted (SS)
================================ ============ =============
worst setup                      -0.2 ps      +21.7 ps
worst hold (SS)                  +24.3 ps     +16.8 ps
overflow                         0            -
router markers                   -            3
================================ ============ =============
