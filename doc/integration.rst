Integration notes
=================

Kelvin-SCE is delivered as one hard block, ``kelvin_sce``, which contains four
instances of the hardened slice ``kelvin_slice`` around a spine. It connects to
the CXL.mem transaction layer on the west, to the four media channel
controllers on the north and south, and to the DRAM controller and the register
requester on the east. The behaviour at every port is given in "Kelvin-SCE
interface". These notes cover what the chip needs to place, time, power and test
the block.

Hand-off views
--------------

The Makefile writes the hand-off views to ``build/handoff/``. The slice views
are needed only for flat timing across both levels and for a check of the top
against its parts, because the top's GDS already contains the slices.

=========== ===== ========================================== =================================================
view        level contents                                   file
=========== ===== ========================================== =================================================
abstract    slice pins, obstructions, power pins on M6       ``kelvin_slice.lef``
timing      slice one Liberty view per corner (SS and FF)    ``kelvin_slice_ss.lib``, ``kelvin_slice_ff.lib``
layout      slice final GDS                                  ``kelvin_slice.gds``
layout      top   final GDS, slices included                 ``kelvin_sce.gds``
netlist     top   final Verilog netlist, slices as instances ``kelvin_sce.v``
parasitics  top   extracted SPEF of the top's own nets       ``kelvin_sce.spef``
constraints top   one SDC per mode (``func``, ``shift``)     ``kelvin_sce.func.sdc``, ``kelvin_sce.shift.sdc``
=========== ===== ========================================== =================================================

The memories have a typical-only Liberty view, which is derated by 10% in
timing, so any figure that rests on it is an estimate.

Floorplan context
-----------------

The block is about 232 um wide and 365 um high. Slice 0 is north-west, slice 1
north-east, slice 2 south-west and slice 3 south-east, with the south row
mirrored about the spine axis (MX). The spine runs east-west through the middle
and is about 55 um high. The derivation of these sizes is in "Kelvin-SCE plan",
section "Sizes and floorplan".

================================================ ======================== =========
pins                                             side                     layers
================================================ ======================== =========
``host_*``, ``clk``, ``rst_n``                   west, at the spine       M4 and M6
``media0_*``, ``media1_*``                       north, at slices 0 and 1 M5
``media2_*``, ``media3_*``                       south, at slices 2 and 3 M5
``dram_*``, ``csr_*``, ``scan_*``, ``test_mode`` east, at the spine       M4 and M6
================================================ ======================== =========

Each media controller should sit at the die edge next to its slice, because
the media ports leave the peer the least time (445 ps). The block uses signal
layers up to M7, and M8 and M9 carry its power mesh, so the chip routes no
signals over it.

Clocks and resets
-----------------

``clk`` (900 MHz) enters at the west end of the spine and ``csr_clk`` (100 MHz)
at the east end. The two are asynchronous. The register port's 4-phase
handshake is synchronized in both directions by two-flop synchronizers inside
the block, and its address and data are held by the requester while
``csr_req`` is high, so no chip-level constraint is needed between the
domains.

``rst_n`` and ``csr_rst_n`` are asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each must stay low for at least two
periods of its own clock, 2.22 ns for ``rst_n`` and 20 ns for ``csr_rst_n``, so
that one rising edge falls well inside the pulse whatever its phase. The block
can miss a shorter pulse while the peers, which are reset by the same signal,
see it. ``rst_n`` is the reset of the whole core clock domain, so the
transaction layer's port logic, the four media controllers and
the DRAM controller must be reset by the same signal. ``host_req_ready``, the
valid and ready outputs of the DRAM port and each slice's ``media_req_valid``
fall in the cycle in which ``rst_n`` falls, through a gate and not a register.
These are the only paths from an input to an output, and the SDC bounds them
with a maximum delay. ``csr_ack`` belongs to the register port's domain and is
not gated by ``rst_n``; ``csr_rst_n`` gates it.

Port budgets
------------

The specification's limits set the delay outside the block at each port group.
They count from the mean clock arrival at the block's port registers, so the
chip's clock to the peer must be balanced to that point. The minimum delay is
0 ps on every input and output, so hold at the ports is met inside the block
against an outside hold of zero. The last column is what is left inside the
block after the 35 ps setup uncertainty.

============== =========== ========================== ========= ===============
group          clock       max input and output delay min delay inside the block
============== =========== ========================== ========= ===============
host           ``clk``     500 ps                     0 ps      576 ps
media, each    ``clk``     445 ps                     0 ps      631 ps
DRAM (AXI4)    ``clk``     610 ps                     0 ps      466 ps
register port  ``csr_clk`` 5 ns                       0 ns      4.97 ns
============== =========== ========================== ========= ===============

Firmware start sequence
-----------------------

The engine keeps its durable state in DRAM, so the DRAM regions below must be
power-fail protected and must not overlap one another.

================== ============ =================================================
region             size         base
================== ============ =================================================
remap table        4 GiB        ``REMAP_BASE`` (byte address bits 39:32)
header and logs    20 KiB       ``META_BASE`` (bits 39:32)
free-block stacks  8 GiB        ``STACK_BASE`` (bits 39:33)
================== ============ =================================================

The remap table holds one 8-byte entry for each of the 2^29 host lines, and
each of the four stacks can hold 2^28 block numbers of 8 bytes. The header and
the eight logs of 2 KiB take 0x5000 bytes.

Firmware brings the engine up as follows:

1. Release ``rst_n`` and ``csr_rst_n``. The engine is stopped and the host port
   is closed.
2. Before the very first start only, zero the remap table in DRAM.
3. Program ``REMAP_BASE``, ``META_BASE``, ``STACK_BASE`` and, for each channel,
   ``BLOCK_START_c`` and ``BLOCK_END_c``. A block range must not contain the
   zero block ``28'hFFF_FFFF``.
4. Write ``CTRL`` with ``START`` set. ``START_MODE`` is 0 to initialise, on the
   first start only, and 1 to recover on every later one. Wait for
   ``STATUS.RUNNING``.
5. Write ``CTRL.COMMIT`` whenever the current epoch must become durable, and at
   the latest when ``STATUS.LOG_FULL`` is set. The commit is durable when
   ``STATUS.COMMIT_BUSY`` clears.
6. After a core reset alone, every register is zero again. Program the same
   bases and ranges and start with ``START_MODE = 1`` (recover). After a reset
   of the register port alone, only an access that it cut off is repeated.

``STATUS.AXI_ERROR`` is sticky and should be checked after every start and
commit. The leaked blocks after a core reset are listed in "Kelvin-SCE
interface", section "Reset of the core domain alone".

Power
-----

The 32 macros draw 2.5 mW for each ``fakeram_256x64`` and
``fakeregfile_128x64`` and 4.5 mW for each ``fakeram_256x128`` at full load,
22 mW per slice and 88 mW in all. The power of the cells comes from the
activity of the sustained workload run and is reported with the sign-off
results.

The block is fed at bump sites on its M9 straps, on a 40 um pitch for each
rail. The static IR-drop limit of 2.5% per rail is shared as 1.0% inside the
slice and 1.5% from the bumps to the slice pins and spine cells. The bumps are
taken as ideal supplies, so any drop in the package or above the bumps is the
chip's and is not part of this figure.

DFT
---

Every register of the block is on a scan chain. There are nine chains, on
``scan_in[8:0]`` and ``scan_out[8:0]``. Chains 0 to 7 run on ``clk`` through the
spine and one chain of each slice, with a lockup latch at each entry into a
slice. Chain 8 runs on ``csr_clk``. The two modes are ``func`` (``scan_en = 0``,
``test_mode = 0``) and ``shift`` (``scan_en = 1``, ``test_mode = 1``), and both
clocks shift at 100 MHz. In ``test_mode`` the reset synchronizers are bypassed,
so ``rst_n`` and ``csr_rst_n`` act directly from their pins. Clock gates are
enabled by ``scan_en``. No capture-mode constraints are delivered.

Peers
-----

The block relies on its neighbours for the following:

* The media controller of each channel returns zeros for a read of the zero
  block ``28'hFFF_FFFF`` and never writes it. It fills the bytes of a merge
  write whose enables are low from the source block. It returns one
  ``media_credit`` pulse for every command and one ``media_done`` pulse for
  every write or merge write once its data is durable. It returns read data to
  the transaction layer by the host tag, because the engine never sees it.
* The DRAM controller serves AXI4 single-beat transfers, 64 bits wide with
  3-bit IDs. The engine has at most one transaction outstanding, so the order
  of responses between IDs does not matter.
* The transaction layer drives the host port as a valid and ready interface,
  one line per cycle, and matches read data to requests by tag.
* The register requester holds its request, address and data until
  ``csr_ack`` rises and then drops ``csr_req``.
* The transaction layer, the media controllers and the DRAM controller are
  reset with ``rst_n``.
