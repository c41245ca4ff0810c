Slice: edge rails, scan-enable slew and hold at the memories
============================================================

The slice was rebuilt from the RTL of 09d5624 (``make slice-final
slice-views``) and signed off with ``signoff run signoff/kelvin_slice.toml
--record`` (``build/signoff/slice_full``). Four of the five misses of record
006 went, and one new one came.

Causes and fixes:

* VSS drop of 19.2% beside the tag memory. The rail of the bottom row had one
  via stack to the M5 straps in 81 um, because the spine-edge pins stood where
  pdngen wanted the stacks, and the straps were then trimmed back to the first
  M6 strap. The pins now keep 0.25 um clear of every M5 strap pair, and each
  edge rail gets 15 stacks.
* 1,552 scan-enable pins over the 320 ps slew limit. The leaves of the
  scan-enable tree carried up to 138 loads over 45 um of M2 and M3. Global
  route read them at 264 ps and extraction at 672 ps. The flow now holds every
  net to 24 loads, and repeats electrical, setup and hold repair on
  global-route parasitics at SS and FF.
* Hold at FF on the west log memory's write data. The hold repair on
  global-route parasitics mended it (224 buffers).
* Three M4 spacing markers where two stacked memories met. Stacked memories
  now stand 0.288 um apart.

=================== ============== ==============
slice               record 006     this run
=================== ============== ==============
setup, SS           +21.7 ps       +46.0 ps
hold, FF            -12.3 ps       +3.1 ps
slew misses         1,552          0
IR drop             19.2% (VSS)    0.76% (VDD)
router markers      3              0
clock slew, TT      53 ps          65.7 ps
=================== ============== ==============

The new miss is clock slew at TT: 14 flops on one leaf at 65.7 ps against
60 ps. That leaf also drove the clock pins of one data memory and both ports
of the FIFO, each of which loads 25 fF, as much as fifty flops. Every memory
clock pin now gets a clock buffer of its own beside it, fed from the leaf
whose driver stands nearest (``flow/scripts/clock_tree.tcl``).

Detailed routing took 23.5 minutes on 8 threads and ended with no marker.
The sign-off run passed 23 checks and failed slack, electrical, routing and
ir only on their pending rows, which had nothing left to list, and clocks on
the slew above.
