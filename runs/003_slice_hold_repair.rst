Hold repair of the slice
========================

After the tree the slice had hold misses at 6,739 endpoints with both corners
loaded and a margin of 15 ps. About 4,900 of them were scan inputs, each fed
straight from the previous register's ``QN``, and another 1,250 were data
inputs, among them the ingress entries' shift paths and every memory input.
One pass with plain buffers stopped at the buffer limit:

.. code-block:: text

   final |  8 | 12185 | 0 | +8.7% | -4.847 | -388.613 | u_ingress/input_data[83]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 12185 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

We now repair in two passes. The first holds ``scan_en`` at 0 and repairs the
functional paths, the memory inputs with their 50 ps of hold among them, with
a margin of 10 ps for the few ps that a block loses in the assembled design. The second
lets shift paths in and asks only 4 ps of them. The HB delay cells, which the
platform bars with the other xp sizes, are freed for these passes.

================================ ============= =================
post-tree repair                 one pass      two passes
================================ ============= =================
hold buffers                     12,185 (stop) 4,812
area                             +8.7%         10,768 um2 (54%)
worst hold, placement RC         -4.8 ps       +9.7 ps
worst setup, placement RC        +16.1 ps      +12.4 ps
================================ ============= =================

The figures of the second column come from the run on the final floorplan
(upright logs, memories on the M4 grid).
