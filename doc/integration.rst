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

``make handoff`` builds the hand-off views into ``build/handoff/`` from the
routed databases and checks each one in the tool that reads it: the LEF and
Liberty views are linked with the top's netlist in OpenROAD, each GDS is
compared with its LEF outline and pins in KLayout, each SPEF is read on its
netlist with every loaded net annotated, and each numeric SDC must give the
same worst slack at every port as its source. ``build/handoff/manifest.rst``
names the commit and the database of every view. The slice views are needed
only for flat timing across both levels and for a check of the top against its
parts, because the top's GDS already contains the slices.

=========== ===== ================================================== ==========================================
view        level contents                                           file
=========== ===== ================================================== ==========================================
abstract    slice pins, obstructions, power pins on M6               ``kelvin_slice.lef``
timing      slice one Liberty view per corner, each from its own run ``kelvin_slice_{SS,TT,FF}.lib``
timing      slice early view at FF, for hold (below)                 ``kelvin_slice_FF_early.lib``
layout      slice final GDS                                          ``kelvin_slice.gds``
netlist     slice final Verilog, without and with supply pins        ``kelvin_slice.v``, ``kelvin_slice.pg.v``
parasitics  slice SPEF per corner                                    ``kelvin_slice_{SS,TT,FF}.spef``
abstract    top   outline and pins                                   ``kelvin_sce.lef``
layout      top   final GDS, slices included                         ``kelvin_sce.gds``
netlist     top   final Verilog, slices as instances                 ``kelvin_sce.v``, ``kelvin_sce.pg.v``
parasitics  top   SPEF of the top's own nets per corner              ``kelvin_sce_{SS,TT,FF}.spef``
constraints both  the SDC of each mode as sign-off reads it          ``constraints/LEVEL.{func,shift}.sdc``
constraints both  the same per corner, budgets counted from numbers  ``constraints/LEVEL.MODE.CORNER.sdc``
=========== ===== ================================================== ==========================================

The source SDCs compute each port budget's reference from the built clock
tree and need the sign-off command's SDC procedures. The numeric copies need
nothing but the tool, and their first line names the script and the SDC they
were written from. The kit's extraction rules hold one process corner, so the
SPEF of each corner comes from one extraction. The memories have a
typical-only Liberty view, which is derated by 10% in timing, so any figure
that rests on it is an estimate.

The Liberty views hold one table for each clock-to-output arc, written by
OpenSTA's ``write_timing_model`` from the longest path, and a tool reads the
same table for hold. At FF that table lies 4 to 15 ps (median 12.5 ps at
the smallest load) above the slice's shortest path into the output, so hold
at the spine registers and ports behind the slice outputs reads that much too
high. The early view is the FF view with the shortest paths in those tables
(``flow/scripts/slice_early_view.tcl``, ``flow/scripts/early_view.py``);
where the view's own value is lower it stays. The top's hold ECO and its
sign-off read it at FF, and so do the hand-off's sessions of the top at FF.
Time the top's hold at FF with it. Setup at FF then also reads the shortest
paths, which is optimistic there; setup binds at SS, where the view as
written serves. The early view takes the clock at the slice pin with no
slew, so it reads hold 0.2 to 4.7 ps below flat timing (record 030).

The views give the slice's input pins no slew limit, so a tool that times
the top through them judges a net into a slice only at its driver. Read
flat, the west slices' input buffers on ``walk_rsp_data`` see up to 578 ps
at SS against the kit's 320 ps (``make flat-slew``, record 030); this is
open.

Note that OpenSTA with the kit's Liberty passes no clock edge through a clock
gate whose test enable is held at 1, which leaves the registers behind the
slice's 15 clock gates unclocked in shift mode. The shift-mode copies therefore
hold ``set_logic_dc`` on each gate's ``SE`` pin, which keeps those registers
clocked as in sign-off. Without it the reference register of the slice's
budgets moves (``u_lookup/stage2_block[5]`` for ``u_output/media_req_addr[14]``)
and the shift hold figures differ from sign-off's by up to 3.1 ps.

Floorplan context
-----------------

The block is 250.1 um wide and 406.6 um high. Slice 0 is north-west, slice 1
north-east, slice 2 south-west and slice 3 south-east. The north row stands
upright (R0) with its spine edge down, and the south row is mirrored about the
spine axis (MX), so every slice faces the spine. The spine runs east-west
through the middle and is 55 um high. The derivation of these sizes is in
"Kelvin-SCE plan", section "Sizes and floorplan".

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

Placing a slice
---------------

This section is for a top that places ``kelvin_slice`` itself, as
``kelvin_sce`` does.

The slice is 120.096 um wide and 170.1 um deep. Its spine-edge pins stand
along the bottom edge, on M3 in the channel between its two memory columns and
on M5 over the memories, west to east in this order: the scan ports,
``rst_n`` and the request group (``req_*``), then ``clk`` in the middle, then
the walker, refill, drain and commit groups, ``port_rst_n``, ``scan_en`` and
``test_mode``. The media group stands on M5 along the top edge. Every pin is
drawn at its layer's wire width on a routing track, and clear of the slice's
M5 strap pairs by 0.25 um. The abstract closes every routing layer over the
whole slice, so the top reaches each pin only from outside, along the pin's
own track.

A mirrored copy (MX) keeps the pin order and turns the edges over, so the
south row still faces the spine. The two slices of a row stand 9.504 um apart,
which makes the east slice's straps a whole strap pitch (5.4 um) from the west
one's. That channel holds no rows and no cells, and the top keeps a 1 um halo
around every slice toward the spine and the outer edge.

The slice's supply pins are its M6 straps, 0.288 um wide on a 5.4 um pitch.
The top feeds them from M7 strap pairs every 2.7 um over the slices, with V6
arrays at the deck's cut pitch, and from the M8 and M9 mesh above. Inside the
slice, M5 strap pairs (VSS then VDD) run on a 5.4 um pitch at an offset of
3.0 um from the core edge, and the top's own M5 straps in the spine run in
phase with them.

The slice's clock reaches its port registers 250.2 ps after its ``clk`` pin at
SS (155.0 ps at FF), with 11.4 ps of skew between them at FF, in the slice's
sign-off runs of records 016 and 019. The top's tree
must bring the four instances' port registers to the same arrival as the
spine's registers, which is the reference of every slice budget. On the top of
release 1.0.1 the four slices' means lie within 5.9 ps of one another at SS
and FF (``make clock-report``, record 019).
The slice's ports carry the second budget set of "Slice port budgets", one
constraint set for all four instances.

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
periods of its own clock, 2.22 ns for ``rst_n`` and 20 ns for ``csr_rst_n``,
because the block can miss a shorter pulse that its peers see. ``rst_n`` is the
reset of the whole core clock domain, so the transaction layer's port logic,
the four media controllers and the DRAM controller must be reset by the same
signal. ``host_req_ready``, the valid and ready outputs of the DRAM port and
each slice's ``media_req_valid`` fall in the cycle in which ``rst_n`` falls,
through a gate and not a register.
These are the only paths from an input to an output, and the SDC bounds them
with a maximum delay. ``csr_ack`` is gated by ``csr_rst_n`` only.

After a core reset the block drops every register write that reaches it in
its first 18 cycles, so firmware must not raise a register write that must
take effect within 20 ns of ``rst_n`` rising. Reads are always performed.

Port budgets
------------

The specification's limits set the delay outside the block at each port group.
They count from the mean clock arrival at the spine's registers, so the chip's
clock to the peer must be balanced to that point. The numeric SDC copies
(``constraints/kelvin_sce.MODE.CORNER.sdc``) give that arrival for each corner
of the delivered layout. The minimum delay is 0 ps on every input and output,
so hold at the ports is met inside the block against an outside hold of zero.
The last column is what is left inside the block after the 35 ps setup
uncertainty.

============== =========== ========================== ========= ===============
group          clock       max input and output delay min delay inside the block
============== =========== ========================== ========= ===============
host           ``clk``     500 ps                     0 ps      576 ps
media, each    ``clk``     445 ps                     0 ps      631 ps
DRAM (AXI4)    ``clk``     610 ps                     0 ps      466 ps
register port  ``csr_clk`` 5 ns                       0 ns      4.97 ns
============== =========== ========================== ========= ===============

Timing exceptions
-----------------

The top's SDC holds eight path exceptions, all in ``kelvin_sce.ports.sdc`` and
all on the two asynchronous inputs and the clock crossing, plus the case
analysis of ``scan_en`` and ``test_mode`` that sets the mode. The sign-off
run's figure ``excepted_endpoints`` (15,712 against 30,560 timed endpoints)
counts the endpoints that each exception covers, summed over the exceptions
and both modes. Each endpoint is counted twice in a mode, once for its bound
and once for its hold false path, so 3,928 distinct endpoints are excepted in
each mode. The counts are the same in both modes:

==================================================== ===== ===== ======================================
exception                                            func  shift endpoints
==================================================== ===== ===== ======================================
``set_max_delay 1111`` from ``rst_n``                3,812 3,812 10 output ports, 3,802 register D pins
``set_false_path -hold`` from ``rst_n``              3,812 3,812 the same
``set_max_delay 10000`` from ``csr_rst_n``           39    39    ``csr_ack``, 38 register D pins
``set_false_path -hold`` from ``csr_rst_n``          39    39    the same
``set_max_delay 6111`` from ``csr_clk`` to ``clk``   44    44    core-side capture of the register port
``set_false_path -hold`` from ``csr_clk`` to ``clk`` 44    44    the same
``set_max_delay 6111`` from ``clk`` to ``csr_clk``   33    33    read data and acknowledge synchronizer
``set_false_path -hold`` from ``clk`` to ``csr_clk`` 33    33    the same
==================================================== ===== ===== ======================================

Most of them come from ``rst_n``. The reset synchronizer gives
``rst_n & sync_stage2`` in the functional mode and ``rst_n`` itself in test
mode, so the raw reset reaches the synchronous reset logic of every spine
register in both modes, and its bound covers those 3,802 D pins. The slices'
registers see only the registered ``slice_rst_n``, which is timed normally.
The ten output ports are ``host_req_ready``, the five valid and ready outputs
of the DRAM port and the four ``mediaN_req_valid``, which ``rst_n`` gates
without a register. The counts were read with OpenSTA's ``get_fanout`` on the
routed top of release 1.0.1 and equal the sign-off run's figures.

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
   first start and while the DRAM copy is lost ("After a DRAM error"), and 1
   to recover on every other start. Wait for ``STATUS.RUNNING``.
5. Write ``CTRL.COMMIT`` whenever the current epoch must become durable, and at
   the latest when ``STATUS.LOG_FULL`` is set. The commit is durable when
   ``STATUS.COMMIT_BUSY`` clears and ``STATUS.AXI_ERROR`` reads 0, and it
   stays durable only until the next error response on the DRAM port, which
   gives up the copy with every epoch committed since the last initialise.
6. After a core reset alone, every register is zero again. Program the same
   bases and ranges and start with ``START_MODE = 1`` (recover), unless the
   copy is lost. After a reset of the register port alone, only an access
   that it cut off is repeated.

``STATUS.AXI_ERROR`` is sticky and should be checked after every start and
commit.

After a DRAM error
------------------

An error response on the DRAM port means that the DRAM copy may lack a write
that the engine counts as durable, or that the engine has used data that DRAM
did not hold. The engine then writes the copy-lost mark into the header, so
that every later recover start fails the header check, and goes on serving
the host ("Kelvin-SCE interface", section "Error responses"). From then on
nothing the engine does is persistent, and every epoch committed since the
last initialise is lost with the copy, even when the error came on a read
whose data was right. Firmware must make sure that nothing recovers from the
copy, and it must act before it resets the core, because a core reset clears
``STATUS.AXI_ERROR``. A reset of the register port alone leaves it set.

Once ``STATUS.AXI_ERROR`` reads 1, firmware:

1. records in its own non-volatile store that the DRAM copy is lost, before
   anything else and before any core reset,
2. treats no commit as durable, the earlier ones included. Commits still
   finish, but they make nothing durable, and the engine's mapping is only as
   good as what the DRAM controller returns,
3. at the next start, while its record says that the copy is lost, resets
   the core, zeroes the remap table, programs the bases and ranges and writes
   ``CTRL.START`` with ``START_MODE = 0`` (initialise) instead of recovering.
   It clears the record once ``STATUS.RUNNING`` is set with
   ``STATUS.AXI_ERROR`` at 0.

The core reset of step 3 is needed even when the engine has not run since
the error, as after a recover start that failed on a header read. Only
``rst_n`` clears the error state, and until then the engine sends header
words 0 and 5 as lost marks, so an initialise without the reset leaves a
header that fails the check again, with ``STATUS.RUNNING`` and
``STATUS.AXI_ERROR`` both set. Nothing else stops a running engine either, so
firmware that wants the engine stopped before the next start resets the core
too, after step 1.

A recover start that ends with ``STATUS.HEADER_ERROR`` is handled by the same
steps, whether ``STATUS.AXI_ERROR`` is set or not. Firmware records the loss,
resets the core, zeroes the table and initialises. When ``STATUS.AXI_ERROR``
reads 0, the header already held the mark or was never valid, and the reset
is harmless.

A controller that fails every lost mark stalls the engine, because no other
write goes out while a mark is due or one made due by an error is outstanding
(rule D11 of "Kelvin-SCE interface"). A fault in the DRAM row of header word 5
does this for good. When ``STATUS.COMMIT_BUSY`` or ``STATUS.STARTING`` stays
set with ``STATUS.AXI_ERROR`` at 1 for longer than the controller's error
bursts can last, firmware takes step 1 and resets the core. If the initialise
after that reset stalls the same way, with ``STATUS.STARTING`` and
``STATUS.AXI_ERROR`` set, firmware resets the core again, programs a
``META_BASE`` that puts the header and logs in another power-fail protected
region, and initialises there.

Firmware goes by its own record and not by the header because of the window
between the error response and the first ``OKAY`` response to a lost mark. A
core reset or a power loss in it can leave a header that passes the check. The
window spans at most three writes and the mark's round trip, about 40 cycles
behind a controller that answers 32 cycles after the last transfer, but
firmware sees ``STATUS.AXI_ERROR`` later than that, and a power loss before
its record is written leaves no record at all. A recover start after such a
loss either fails the check, when the mark has landed, or recovers the last
commit whose epoch word landed, from a copy that lacks at most the failed
write and is consistent because the controller meets C5. A fetch answered with
an error and wrong data is the exception. The engine may then have written
host data in place over a block that the copy names as committed, and the
recovery can't tell.

Power
-----

The 32 macros draw 88 mW at full load, 22 mW per slice ("Kelvin-SCE plan",
section "Macros"). The power of the cells comes from the activity of the
sustained workload run and is reported with the sign-off results.

The block is fed at bump sites on its M9 straps, on a 40 um pitch for each
rail. The static IR-drop limit of 2.5% per rail is shared as 1.0% inside the
slice and 1.5% from the bumps to the slice pins and spine cells. The slice
drops 0.78% on VDD and 0.73% on VSS in its sign-off run, and the top 1.22% and
1.11% from its bumps to the slice pins and spine cells, which adds up to 1.99%
and 1.84% (release 1.0.1, record 019, ``make ir-sum``).
The bumps are taken as ideal supplies, so any drop in the package or above the
bumps is the chip's and is not part of these figures.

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
* The DRAM controller serves the AXI4 subset of "Kelvin-SCE interface",
  section "Transfers" (64-bit INCR bursts of up to 16 beats, 3-bit IDs, up to
  16 writes and 16 reads outstanding), and meets requirements C1 to C5 of
  section "DRAM controller": write responses in order within an AWID and read
  data in order within an ARID, a write response only once the write is
  durable, reads that return the last durable value, a write without a
  response when ``rst_n`` falls landing before ``rst_n`` rises or never, and a
  write answered with an error landed by its response or never, with each word
  it covers left old or new. A controller that keeps its posted writes across
  its reset, or a failed write for a retry, and lands them later does not
  qualify. After an error response (``STATUS.AXI_ERROR``) firmware treats the
  DRAM copy as lost and initialises (see "After a DRAM error"). The walker of
  release 1.1 keeps up to 16 writes and 16 reads in flight, each read a single
  beat and each write burst up to three beats.
* The transaction layer drives the host port as a valid and ready interface,
  one line per cycle, and matches read data to requests by tag.
* The register requester holds its request, address and data until
  ``csr_ack`` rises and then drops ``csr_req``.

What is open
------------

Both levels printed SIGNOFF PASS on the layout of release 1.0.1 (record 019),
and flat timing with the second budget set met in both modes at SS and FF.
These items stand open:

* First writes run at about 1,880 MB/s through the serial table walker, and
  at about 230 MB/s behind a DRAM controller that answers 32 cycles after the
  last transfer, against the host line rate of 57,600 MB/s ("Kelvin-SCE
  interface", section "First-write rate").
* A core reset leaks pool blocks, which no register counts ("Kelvin-SCE
  interface", section "Reset of the core domain alone").
* After an error response on the DRAM port, release 1.2 falls short of its
  aims in three cases: a fault that fails every write to header word 5
  stalls the engine, a block can be handed out twice when DRAM loses a write
  or returns wrong data, and a fetch with wrong data can overwrite a
  committed block inside the window ("Kelvin-SCE interface", section "Error responses").
