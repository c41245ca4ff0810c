Design review
=============

Before design work the plan was reviewed by working concrete cases through it,
and each fault below was shown by its failing case and then fixed in the plan
and the specification. Rows DR-1 to DR-10 come from that review, and rows R2-1
to R2-6 from a second reading of the fixed plan. Rows M-1 to M-3 are
counterexamples that the message and pipeline models found later (see
"Kelvin-SCE models"), and rows T-1 to T-5 are cases from a reading of the
specification against the requirements, each tested on the RTL. The fixes
refer to "Kelvin-SCE interface" and "Kelvin-SCE plan", and the runs to the
test plan in the latter.

.. list-table::
   :header-rows: 1
   :widths: 5 12 30 7 28 12 8

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - log records the wrong block
     - Line x has committed block L0 and its first write takes S1. After a
       commit, x is written again before the drain reaches it, so L0 was
       logged twice and freed twice, and S1 leaked.
     - high
     - The first write logs the committed block ``C`` itself. The drain
       rewrites an entry only while it holds the closed epoch's shadow, and
       otherwise only frees the record's block.
     - top bench ``+test=commit``, slice bench ``+test=commit_drain``,
       message model
     - fix in specification and RTL
   * - DR-2
     - partial first write loses the rest of the line
     - A first write with byte enables ``64'hFF`` takes a fresh block that
       holds another line's old data, and bytes 8 to 63 were lost.
     - high
     - A partial first write is a merge write whose source is the committed
       block. The media port carries ``media_req_op`` and
       ``media_req_src_addr``.
     - slice bench ``+test=first_writes``, top bench ``+test=writes``
     - fix in specification and RTL
   * - DR-3
     - full log or empty FIFO deadlocks the commit
     - With 255 records in a log, the second of two first writes finds the log
       full in its merge stage and stalls the slice, and the commit waits for
       the slice to go idle forever. An empty pool ends the same way.
     - high
     - Every accepted write reserves a record and a block, and in-place writes
       release them. A write leaves the router only while its slice has
       two of each (the host handshake until review case T-4), and
       ``STATUS.LOG_FULL`` is raised at fewer than 32 free records.
     - slice bench ``+test=full_log``, top bench ``+test=full``, pipeline
       model
     - fix in specification and RTL
   * - DR-4
     - DRAM reads overtake the engine's own writes
     - A dirty victim is written back and misses again before its write
       response, and a legal AXI controller returns the old entry. The commit
       header could also land before the flush writes.
     - high
     - The table walker issues one transaction at a time and waits for its
       response, so no read passes a write and the header follows every flush
       write.
     - top bench ``+test=misses`` and ``+test=commit`` with a reordering DRAM
       model, and the check of DRAM rules D1 and D5 in every top bench run
     - fix in specification and RTL
   * - DR-5
     - platform memory models do not serve
     - The ``fakeram`` models OR a write into the old word and drive X while
       ``ce_in`` is low, and the ``fakeregfile_128x64`` model has the wrong
       ports, so a tag fill read back wrong and a stalled register loaded X.
     - medium
     - The project keeps its own models of the three macros, with plain
       overwrite and defined read data, and compares their pins with the LEF
       and Liberty views.
     - every slice and top bench run on these models, and the pin comparison
     - fix in macro models
   * - DR-6
     - core reset alone breaks port handshakes
     - A registered ready was still high at the edge where the synchronous
       reset cleared the skid buffer, so a line was accepted and lost. Media
       credits and AXI transfers fell out of step with peers.
     - high
     - Every ready and valid at a port is gated by the raw reset of its domain
       (``port_rst_n`` in the slice), and ``rst_n`` also resets the peers of
       the host, media and DRAM ports.
     - slice bench ``+test=reset``, top bench ``+test=reset_core`` and
       ``+test=reset_csr``
     - fix in specification and RTL
   * - DR-7
     - core reset leaves the DRAM copy inconsistent
     - With the logs only on chip, a reset left open-epoch shadows in DRAM that
       the next commit would make live, and half-drained entries that a
       one-bit epoch tag later read as open shadows.
     - high
     - Records reach the DRAM log before any entry with their shadow, the
       header holds bump pointers and drain progress, and a recover start
       finishes the drain and reverts the open epoch before the host port
       opens.
     - top bench ``+test=reset_core``, message model with a reset at every
       step
     - fix in specification and RTL
   * - DR-8
     - slice memories do not fit the outline
     - In 111 um by 155 um the eight memories need 369.6 um of column
       standing, and the logs fit neither on the columns nor along the outer
       edge with the FIFO.
     - high
     - The columns start at the spine edge (126 um each), the logs lie turned
       in the outer corners (146.7 um depth), and the FIFO stands beside the
       east column.
     - first placed slice, floorplan check in CI
     - fix in plan and floorplan
   * - DR-9
     - spine too thin for the east-west wiring
     - About 1,200 wires cross the cut between the near and far slices, and a
       30 um spine has 1,094 tracks on M4 and M6 in all.
     - high
     - The spine height comes from the worst cut at 60% track use, about
       55 um, and the die is about 232 um by 365 um.
     - top global route without overflow, congestion map in the run record
     - fix in plan and floorplan
   * - DR-10
     - two-entry host skid buffer is too small
     - A line keeps its entry until its second beat leaves, so two entries
       with a registered ready take 2 lines in 3 cycles (38.4 GB/s).
     - high
     - Three entries, which take a line every cycle (57.6 GB/s).
     - top bench ``+test=workload`` (``FIGURE hit_mbps``)
     - fix in specification and RTL
   * - R2-1
     - first write to a never-written line logs block 0
     - A line that was never written has no committed block, yet its first
       write logged block 0, which the drain then freed although another line
       may own it. A partial write merged from block 0 and a read of the line
       read block 0.
     - high
     - Log records carry ``no_block``, the entry carries ``live_valid``, and
       the zero block ``28'hFFF_FFFF`` is the merge source and read target of
       a line without a committed block.
     - slice bench ``+test=first_writes``, top bench ``+test=writes`` and
       ``+test=commit``
     - fix in specification and RTL
   * - R2-2
     - miss fetches an entry that the drain is rewriting in DRAM
     - A drain rewrite of an uncached entry went through the walker while a
       host miss to the same line fetched it, so the slice could cache the old
       entry and later write it back over the rewrite.
     - high
     - Every drain request runs through the slice pipeline and fetches on a
       miss, so the rewrite happens in the cache and is written through. The
       walker serves one transaction at a time, so fetches follow writes.
     - top bench ``+test=commit`` and ``+test=misses``, message model
     - fix in specification and RTL
   * - R2-3
     - write in the spine enters a slice during the commit flush
     - With the reservation at the slice edge, a write still in the router or
       repeaters when the host port closed could reach a slice during the
       flush, after it had reported idle. Its record went to the closed log
       while its entry missed the flush.
     - high
     - Reservation happens in the router, and the commit waits until the
       router, the repeaters and every slice are empty. Row T-4 keeps this
       rule.
     - top bench ``+test=commit`` and ``+test=full``
     - fix in specification and RTL
   * - R2-4
     - core reset undoes drain rewrites held only in the cache
     - A drain rewrote a cached entry and freed its block. A core reset then
       lost the cache, the DRAM copy still held the closed shadow, and the
       recovered drain freed the block a second time after it had been
       handed out again.
     - high
     - The drain writes the entry through and waits for its response, then
       the progress is made durable in the header, and only then is the
       block freed.
     - top bench ``+test=reset_core``, message model
     - fix in specification and RTL
   * - R2-5
     - media credits taken as proof of durability
     - A credit means only that the controller has buffer space, so a commit
       that waited for credits could flip the epoch while shadow data was
       not yet durable.
     - high
     - Each media port has a ``media_done`` input, one pulse per durable
       write, and the commit waits for all of them. Credits are buffer space
       only.
     - slice bench ``+test=backpressure``, top bench ``+test=commit``
     - fix in specification and RTL
   * - R2-6
     - recovery starts before the DRAM bases are set
     - After a core reset the base registers read zero, and a recovery that
       started by itself read the header and rewrote entries at DRAM
       address 0.
     - high
     - After a core reset the engine stays stopped until firmware writes
       ``CTRL.START`` with ``START_MODE`` set to initialise or recover.
     - top bench ``+test=reset_core``
     - fix in specification and RTL
   * - M-1
     - a stack pop lives only on chip
     - A shadow reached DRAM in a flush, a core reset came before the epoch
       write, and recovery pushed the reverted shadow's block. A refill then
       popped it, changing the stack top on chip only, and the line took the
       block again. The block was both on the DRAM stack and a shadow in
       DRAM, so a second reset would push it twice (message model run
       ``messages_pop``).
     - high
     - A refill writes the header word with the lowered stack top and waits
       for its response before it offers the block.
     - top bench ``+test=reset_core``, message model
     - fix in specification and RTL
   * - M-2
     - the commit left the drain progress of the previous drain
     - The previous drain left ``progress`` equal to the new log's count. A
       reset right after the epoch write found the new drain finished, so a
       closed shadow was never made canonical and read as an open shadow two
       epochs later (message model run ``messages_progress``).
     - high
     - Commit step 4 writes ``progress = 0`` with the log count and
       ``drain_log``.
     - top bench ``+test=reset_core``, message model
     - fix in specification and RTL
   * - M-3
     - two lookups one cycle apart after a fill
     - A read missed while a first write to another line sat in stage 1, and
       a read of that line was accepted during the stall. After the fill the
       two moved one cycle apart, so the read's tag compare fell in the
       write's merge cycle, which neither bypass covers, and the read went to
       the old block (pipeline model run ``pipeline_spacing``).
     - high
     - A request enters stage 1 only when stage 2 is empty, so lookups stay
       two cycles apart after a fill too.
     - slice bench ``+test=misses``, pipeline model
     - fix in plan and RTL
   * - T-1
     - a register access straddles a core reset
     - Firmware raised a ``CTRL.START`` write with ``START_MODE`` set, and
       ``rst_n`` fell before ``csr_clk`` had sampled it. The reset cleared the
       core's half of the handshake but not the held request, so after the
       release the core performed the write again and started a recovery
       from the zeroed bases, reading DRAM at address 0. A write that the core
       had already acknowledged was acknowledged a second time.
     - high
     - The core's half of the handshake is not cleared by ``rst_n``, and the
       core takes no access in reset and drops every write that it takes in
       its first 18 cycles (20 ns) after the reset, which covers a request
       sampled before the reset and crossing into ``clk`` in up to the SDC's
       6.1 ns (11 cycles at first, which covered a crossing of about 2.2 ns
       only). A write raised 20 ns or more after ``rst_n`` rises is
       performed.
     - top bench ``+test=reset_csr`` and ``+test=reset_core``
     - fix in specification and RTL
   * - T-2
     - recovery trusts a half-written header
     - A core reset fell between the header words of an initialise on a new
       device, and the recover start that followed loaded a stack top from
       power-up contents and popped blocks outside the channel's range.
     - high
     - An initialise writes the bump words last. A recover start checks that
       the header's unused bits are zero and that every bump word lies in its
       range, and otherwise sets ``STATUS.HEADER_ERROR`` and stops without
       writing or handing out anything.
     - top bench ``+test=reset_core``, model self-test
     - fix in specification, model and RTL
   * - T-3
     - first writes run far below the line rate
     - A stream of first writes to cached lines at one line a cycle, with
       uniform interleave. Each first write costs seven single-beat DRAM
       transactions in five walker jobs, served one at a time, so the stream
       runs at 1,880 MB/s, one thirtieth of the line rate, and reads behind
       it wait when the walk queues fill. A controller that answers 32
       cycles after each transfer brings it down to 228 MB/s.
     - medium
     - Release 1.0 left it as an architecture change. Release 1.1's walker
       keeps up to 16 writes and 16 reads in flight and writes stack entries
       in bursts ("Kelvin-SCE plan", section "Table walker with several
       transactions in flight"). The rates and their derivation stand in
       "Kelvin-SCE interface", section "First-write rate".
     - top bench ``+test=writes`` on the 1.1 RTL (run ``goals_1`` at
       2a7d61b, record 021): ``first_write_mbps`` 7,542 and
       ``first_write_loaded_mbps`` 3,813, above the goal of 3,600
     - fixed in RTL (release 1.1)
   * - T-4
     - reads wait on write resources
     - The pool of slice 1 holds one block. The host port takes a line only
       while every slice holds two free blocks and two records, so 64 reads
       to all four slices wait 1,000 cycles and more, and they wait forever if
       a commit frees nothing. A core reset can leak up to 131 pool blocks and
       15 blocks of a bump chunk for each channel.
     - high
     - The reservation moves from the host handshake to the router's buffer:
       a write reserves its record and block when its first beat leaves, and
       a write whose slice has none waits at the head. ``host_req_ready``
       depends only on buffer space. R2-3 still holds: with the port closed,
       a held write stops the buffer and counts as empty for the commit, and
       nothing is sent until the port reopens after the flip.
     - top bench ``+test=full`` and ``+test=commit``
     - fix in specification and RTL
   * - T-5
     - a reset pulse shorter than a clock period
     - ``rst_n`` falls and rises between two rising edges of ``clk``. The
       peers are reset, the gated outputs fall for the pulse, and the
       engine's synchronizer may see no low sample, so the walker and the
       commit wait for transactions that the peers have forgotten.
     - medium
     - ``rst_n`` and ``csr_rst_n`` must stay low for two periods of their
       clocks (2.22 ns and 20 ns), stated in "Kelvin-SCE interface" and
       "Integration notes".
     - assertion on the bench's own reset drivers, in every top bench run
     - fix in specification


DRAM port rules
---------------

The port rules of "Kelvin-SCE interface", section "DRAM copy", were rewritten
so that they hold however many AXI4 transactions are in flight, and that
change got the same review. The rows below are its findings, each worked by
hand on the rules before they were fixed. The negative runs are those of
``make dram-rules-negative``, each a patched copy of the RTL or of the
testbench's DRAM model that must fail with the named rule.

.. list-table::
   :header-rows: 1
   :widths: 5 12 30 7 28 12 8

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R3-1
     - a stale record satisfies D2
     - Log region ``p`` still holds a record of line x from two epochs
       before. x's write-back lands on the strength of it, the append of y
       then overwrites that record, x's own append has not landed, and power
       fails. Recovery does not revert x, and the next commit makes the
       aborted write live.
     - high
     - D2 names an append of the open epoch below the open log's count, and
       forbids overwriting a record while a shadow that only it covers may
       be in DRAM.
     - negative runs ``record_stale`` and ``record_overwritten``
     - fix in specification and testbench
   * - R3-2
     - D10 lets early bump words land before the slice words
     - An initialise over a valid header lands bump word 5 before slice
       word 1, and a core reset follows. The recover start passes the header
       check, and stack 0 and the bump pointer both offer the blocks of the
       old stack.
     - high
     - D10 holds every bump word until words 0 to 4 have their responses.
       The initialise in "Start, reset and recovery" says so.
     - negative runs ``bump_word_first`` and ``initialise_reversed``
     - fix in specification and testbench
   * - R3-3
     - the epoch word may pass the commit's slice header words
     - The epoch word lands before slice word 1 of the commit and power
       fails. The old ``drain_log`` reads as a finished drain, so line x keeps
       a closed shadow that no record covers, its live block leaks, and a
       later reset reverts committed data.
     - high
     - D5 issues the epoch word only after the responses of every slice's
       commit header word. Commit step 4 waits for them.
     - negative run ``header_after_epoch``
     - fix in specification and testbench
   * - R3-4
     - D6 misses the header word that ends the previous drain
     - The last rewrite of a drain is outstanding when the commit's slice
       word with a new ``drain_log`` lands, and a reset comes. Nothing drains
       the closed log, and the line keeps a closed shadow that a later reset
       reverts.
     - high
     - D6 covers any slice header word that takes a record out of a
       recovery's drain (by progress, ``drain_log`` or count). Commit step 1
       waits for the response of the last drain header word.
     - negative run ``drain_ended_by_commit``
     - fix in specification and testbench
   * - R3-5
     - a header word may move the progress back
     - A refill writes its header word from a stale progress after the
       drain of record k, whose block B went to the stack, was popped and
       now backs line y. Record k is uncovered again, so B has two owners.
     - medium
     - D6 forbids a lower progress within one ``drain_log``, and D9 forbids
       naming a block that an uncovered record frees.
     - negative runs ``progress_lowered`` and ``drained_block_taken``
     - fix in specification and testbench
   * - R3-6
     - D7 counts a popped block's old entry as a push
     - A pop lowers the top to t-1, and a header word from an older copy
       raises it to t+1 over index t-1, whose only write is the push of the
       popped block. The block is offered twice.
     - medium
     - D7 raises the top over an index only when its last write was issued
       after the last header word that lowered the top from above the index.
     - negative run ``pop_top_stale``
     - fix in specification and testbench
   * - R3-7
     - "names a block" ignores valid bits and channels
     - Read by raw fields, the 1.0 revert keeps the old shadow in bits 55:28
       and fails D8, a first write leaves ``live`` = 0 and fails D9 for a
       range that starts at block 0, and slice 1's block 0x200 clashes with
       slice 0's.
     - medium
     - "Ordering in DRAM" defines once that an entry names a block through
       its valid bits, and that blocks are compared within one channel.
     - every top bench run (the checker reads entries that way)
     - fix in specification
   * - R3-8
     - a write outstanding at a core reset may land after it
     - A controller keeps a posted write-back across its reset and lands it
       after the recovery has read the entry, so an aborted shadow survives
       with nothing to revert it.
     - medium
     - New requirement C4: such a write lands before ``rst_n`` rises or
       never. "Reset of the core domain alone" and the integration notes
       name it.
     - top bench ``+test=reset_core`` (the DRAM model lands such writes at
       the reset), no check of its own
     - fix in specification
   * - R3-9
     - the claimed testbench check did not exist
     - The section said that the top testbench checks every rule, and the
       bench of that commit had no check of C1 to C3 or D1 to D10.
     - medium
     - The rule checker of the top testbench, and a sentence that lists what
       it checks (A1 to A7, C1, C3, D1 to D10) and what it assumes (C2
       through C3 only, C4 as its DRAM model meets it).
     - ``make dram-rules-negative``
     - fix in specification and testbench
   * - R3-10
     - C1 orders reads against writes of one ID
     - A legal controller returns a read with ID 4 before the response of an
       earlier write with ID 4, which C1 as written forbade.
     - low
     - C1 orders write responses per AWID and read data per ARID, and
       neither against the other.
     - negative runs ``response_wrong_id`` and ``rlast_missing``
     - fix in specification
   * - R3-11
     - an error response breaks every D rule
     - A flush write-back gets ``SLVERR``, the engine writes the epoch word,
       and the entry never landed, so a reset loses committed data.
     - low
     - Releases 1.0 and 1.1 set ``STATUS.AXI_ERROR`` and otherwise treat the
       response as ``OKAY``. Release 1.2 adds the copy-lost mark and rule D11.
       After an error response the walker writes the lost mark over header
       word 5 and holds its other writes until the mark is answered, sends
       header words 0 and 5 as lost marks until the core reset, and fails a
       recover start's check on the mark or on an error to a header read. The
       integration notes give firmware's steps after ``STATUS.AXI_ERROR``.
     - Eco bench, all 12 runs passing, with the copy-lost cases in
       ``+test=misses +lost=flush`` (this row's case),
       ``+test=commit +lost=drain``,
       ``+test=reset_core +lost=initialise,header,recovery,window``,
       ``+test=reset_csr +lost=port_reset,storm`` and ``+test=random`` with
       seeds 1 to 4 (``+lost=mark``, ``bump``, ``refill``, ``epoch``).
       ``make dram-rules-eco-negative``: 6 of 6 patched copies fail with their
       part of D11. Error model runs ``errors``, ``errors_lost``,
       ``errors_twice``, ``errors_init`` and ``errors_resets`` pass, and
       ``errors_no_hold`` and ``errors_no_subst`` fail as they must.
     - closed with release 1.2
   * - R3-12
     - the models page overstated the message model
     - It said that the model checks the conditions behind D1 to D10, while
       two are checked only at the end of a recovery, the header check and
       D10 not at all, and the testbench check it leaned on was missing.
     - low
     - "Kelvin-SCE models" says which condition is checked in every state
       and which only after a recovery, and that the initialise and D10 lie
       outside the model.
     - none (document)
     - fix in specification
   * - R3-13
     - C1 does not order same-ID writes to one address
     - C1 gave only the order of the write responses of one ID. The drain's
       write-through of a line and the next write-back of that line go out on
       one ID, the write-back lands first and the write-through after it, so
       DRAM keeps the entry without the new shadow while the cache holds it
       clean, and a block ends with two owners. Found by the walker model of
       "Kelvin-SCE models" with ``SAME_ID_IN_ORDER = false``.
     - high
     - C1 now requires that two writes of one ID to one address take effect
       in the order of their write addresses, as AXI4 does. "Ordering in
       DRAM" adds that a walker that reorders the requests it has taken keeps
       a fetch behind a taken write of its entry and issues the writes of one
       entry in the order taken.
     - model run ``walker_same_id`` (must fail), ``walker_reset`` (passes
       with the order)
     - fix in specification


Release 1.1 walker plan
-----------------------

The walker with several DRAM transactions in flight ("Kelvin-SCE plan",
sections "Table walker with several transactions in flight" and "Walker
budgets") and the changes that it made to "Kelvin-SCE interface" were read
against the requirements, the rules of "DRAM copy", "Kelvin-SCE models", the
RTL of release 1.0.1 that the walker builds on and the top testbench. Each case
below was worked by hand through rules D1 to D10 and the five recovery
conditions, and the budgets were recomputed from the parts that the plan gives,
with no simulation or model run. Write-throughs answered at issue, progress
raised before the push and the commit's header words during the flush keep the
rules as the plan tracks them, while the faults lie in the stack's pushes and
pops, the issue stage, the free buffer, the budgets and what the bench can
observe. The plan was revised after this reading, which closed R4-2 to R4-6
and R4-8 in the plan. R4-9 and R4-10 are testbench items and stay open. A
second reading worked each fixed row's case and the revision's marks, buffers
and grant registers through the revised plan by hand, again with nothing run,
and it reopened R4-5 and found the faults in rows R4-11 to R4-15. The plan
was revised again after the second reading, which closed R4-11 to R4-15 in
the plan and left R4-5 open with every part counted but the estimate past
the plan's trigger.

.. list-table::
   :header-rows: 1
   :widths: 5 12 30 7 28 12 8

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R4-1
     - a push can take a popped block's place
     - The durable top of stack 0 is 10 and index 9 holds block P. The refill
       issues the pop of index 9. Before its data returns, a drained block B
       is pushed at the bookkeeping top, still 10, because no word that lowers
       the top is in flight yet. The data returns, the lowering word makes P
       free to hand out, and line y's entry names P. Any later word that raises
       the top over B's index 10 also covers index 9, which still holds P, so
       P is on the stack while an entry names it (D7, D8). If the top is
       lowered at the pop's issue instead, the push writes the index that the
       pop is reading (D1).
     - high
     - A push waits from the issue of a pop of its channel until the header
       word that lowers the top for that pop is durable, as a pop already
       waits until the channel's pushes are raised over.
     - Unit testbench of the walker (``make walker-unit``, cases ``r4_1`` and
       ``r4_1_hold1``): pops with a push waiting and raises over a popped index
       are counted and required, and no push is issued while a pop is in
       flight, on the RTL of 6178069. D7 and D8 checks of the top bench pass in
       its 12 runs (record 021).
     - fixed in RTL
   * - R4-2
     - registered eligibility lags a grant by one cycle
     - The issue stage grants from eligibility that was registered from the
       tables and counters of the cycle before. With 15 writes in flight an
       entry write is granted in cycle t. The eligibility used in cycle t+1
       was computed before that grant, so an append burst is granted as the
       17th write (A7). In the same way a push in cycle t and a pop of the
       same channel in cycle t+1 pass the exclusion of R4-1, and two header
       words of one slice can both be in flight.
     - high
     - The round robin loads a grant register and sees the registered
       eligibility masked by that register and the one before it, and a slice
       group's source also by a busy bit until the group answers. A grant so
       excludes at once the other stack operation of its channel and its
       slice's next header word. The A7 counts rise at the grant, and a write
       in the grant register selects a limit of 14 instead of 15 in flight.
       The decode stays off the load path, which starts at the grant
       register.
     - Unit testbench, cases ``r4_2_hold1`` with seeds 1, 6 and 7: the 16 write slots
       are filled on a DRAM answering in 80 to 120 cycles and every kind of
       write is offered with them full; no 17th write, no second header word of
       a slice, and the push and pop exclusion right after a grant hold, on
       6178069. The built issue stage sets every count at the grant ("Walker as
       built").
     - fixed in RTL
   * - R4-3
     - the four-entry free buffer holds back the loaded drain
     - Loaded phase, one slice. A record leaves the free buffer only after
       its write-through is durable (about 32 cycles after it is taken), a
       word has raised the progress past it (about 36 more, up to 36 longer
       while the previous word is in flight), and its block has gone to the
       refill register or has been pushed and raised over (about 70 more).
       Records come every 18 cycles, so the fifth waits at ``free_*`` and the
       drain takes 18 to 26 cycles a record when the blocks are recycled and
       35 to 44 when they are pushed. They are pushed whenever the FIFO is
       full, for example after the refill has topped it up from the bump
       pointer during the host's writes, and the one refill register is not
       free for a recycled block while a pop is in flight. The epoch then
       takes up to 1,734 cycles (4,250 MB/s) with recycled blocks, and 2,022
       to 2,310 cycles (3,650 down to 3,200 MB/s) with pushed ones, which
       misses the goal of 3,600.
     - high
     - While the slice's FIFO is full, a freed block is pushed at once, in a
       burst of up to four above the pending pushes, before its progress, and
       its free-buffer entry is free at the push's grant, within about 65
       cycles of its record. A header word raises the top over durable pushes
       only together with the progress past their records. Only blocks
       waiting for recycling wait for the progress word, a full buffer pushes
       its oldest block, and the refill takes a waiting block before it pops.
       The free buffer stays at four blocks and no longer holds the drain,
       whose loop is about 20 cycles with the issue stage's two registers,
       and the loaded sum counts the pushes' slots (10.4 of 16 in the
       drain).
     - Top bench ``+test=writes`` at 6178069: ``first_write_loaded_mbps`` 3,813, above
       the goal of 3,600 (record 021). The loaded phase measures two epochs
       only, so a pool that the refill does not keep up with over more epochs
       is not seen.
     - fixed in RTL
   * - R4-4
     - a single-beat write's data has no place between grant and W beat
     - The walker gives ``walk_req_ready`` when it issues an entry write, and
       its input register then takes the slice's next request. The W
       order queue keeps only the source and length of a write whose beats
       are not all sent. With ``wready`` low while a four-beat record burst
       holds the W registers, an entry write granted on AW has its data only
       in an input register that now holds the next request, so its W beat
       carries the wrong entry (A4, C3). A header word whose beat is formed
       after its grant has the same fault.
     - medium
     - A write is granted only when the W queue of four beats has room for
       all its beats. The cycle after the grant loads its address and first
       beat from the source, which is released only then, so a single-beat
       write keeps its data in its own register until its beat is queued. W
       beats are queued in grant order, with or before their addresses, and
       there is no data queue and no W order queue.
     - A4 and C3 checks of the top bench in ``+test=misses`` and ``+test=random`` at
       6178069, all passing (record 021). The built walker loads a write's
       first beat with its address and keeps later beats in their locked
       buffer.
     - fixed in RTL
   * - R4-5
     - the cell estimate leaves out parts that the plan needs
     - The plan adds 6,540 cells to 37,296, which leaves 164 below its own
       trigger of 44,000 and 1,164 below the limit of 45,000. Its table has
       16 comparators for the entry-write table, while each of the four
       slices' input registers can hold a fetch, so three more sets (about
       900 cells) or a multiplexer in front of the one compare (more logic on
       that path of the timing table) are needed. It has no data queue for
       R4-4 (about 2,500 cells) and no growth of the free buffer for R4-3
       (1,500 to 2,200). Any one of these passes 44,000, and the fallback to
       record buffers of two saves about 1,100. The spine's first synthesis
       came to 2.6 times its estimate.
     - medium
     - The plan gives up record buffers of four for two, shares one fetch
       compare among the slices, keeps write data in its source and the free
       buffer at four, and counts the marks, beat registers, push counts and
       queues. The spine comes to about 43,350 cells, 1,650 below the limit
       and 650 below the trigger, with buffer entries written through clock
       gates. Free buffers of three and record buffers of one are the
       fallbacks beyond 44,000 (about 1,070 cells). The revised table still
       leaves out the durable copy of each slice's ``progress`` and stack top
       that the header state keeps (about 150 bits, 600 cells at 4.1 a bit)
       and prices the beat registers at 2.3 cells a bit, below the 2.5 of a
       clock-gated entry without its select, so the spine comes to about
       44,300 cells, past the trigger. The second revision counts the
       durable copies (625 cells), prices the beat registers, marks and
       copies at 4.1 a bit as registers loaded through a multiplexer, and
       adds the parts of its own fixes, so the spine comes to about 44,560
       cells, 440 below the limit. The depths of the free and record
       buffers become parameters of the RTL, and the fallbacks give about
       44,180 and 43,490 cells, the second with a loaded prediction of
       4,140 MB/s.
     - Synthesis of the 1.1 RTL in the top's sign-off configuration (record 021):
       54,107 cells for the first RTL, 43,999 with both fallbacks and the
       clock-gated entries, against the limit of 45,000.
     - closed, both fallbacks taken
   * - R4-6
     - the far pair's buffers land at the east end
     - The slice floorplan puts the ``walk_*``, ``refill_*``, ``free_*`` and
       ``cmt_*`` pins on the east half of the spine edge, east of ``clk``,
       and ``u_slice1`` and ``u_slice3`` stand at the east without a mirror
       in x. Their walker pins therefore run from the middle of those slices
       to the die's east edge, which is the dense east end of the 1.0.1
       placement. Their record and free buffers, about 1,950 cells, go there
       too, so the east end takes about 4,550 of the new cells rather than
       2,600. The near pair's burst beats cross 100 um or more to the W next
       register in the same cycle as the one-hot multiplexer, a wire that
       the timing table does not count.
     - medium
     - Every slice group gets a placement region of its own, the far pair's
       in front of the west half of their slices next to the far-pair
       repeaters, so the east end grows by about 2,170 cells (2,910 with
       the recount of the plan's second revision under R4-5). Burst beats
       leave a beat register at the group, every path from a group is a
       register, the wire and the east end's one-hot multiplexer, and the
       timing table counts the wire (up to about 180 um).
     - Top layout of the 1.1 RTL with a region for each walker group
       (record 022): every group placed in its strip, no path of a group
       among the 400 worst after detailed placement (worst +9.4 ps, the
       write beat's load at the east end), global route with no overflow
       once 0.15 of each layer is held back. Release run 4 routed it with
       no marker after an ECO that repairs setup and routes every net again
       (record 024), and the top gave SIGNOFF PASS (record 023), with the
       outline unchanged.
     - closed
   * - R4-7
     - the free port's condition in the specification excluded buffered
       appends
     - "Walker, refill and drain handshakes" said that the spine takes a
       ``free_*`` record only after it has issued to DRAM every earlier
       request of the slice, and raises the progress once those writes are
       durable. The plan's walker takes a record while the slice's last
       append waits in the record buffer, and its fence counts entry writes
       only, so a correct 1.1 walker broke both sentences.
     - low
     - The section now names an append taken into the record buffer as
       handed over, and requires only the entry writes among the earlier
       requests to be durable before the progress passes the record.
     - none (document)
     - fixed in specification
   * - R4-8
     - two terms of the loaded sum are short
     - The sum counts 64 cycles for the write-throughs behind 32 appends, two
       cycles an append. The walker of release 1.0 takes a slice's requests at
       most every fourth cycle (a one-cycle ready, the input register and
       three blanked cycles), and the plan keeps the input registers without
       a new rate, so one slice's appends hold its channel for 128 cycles
       while the host's writes arrive. The flush term of 250 cycles is below
       the port's own bound of 128 x 34 / 16 = 272 cycles before the commit's
       four header words take their slots. Together they add about 90 cycles,
       6% of the loaded figure.
     - low
     - The walker keeps one request per four cycles on each slice channel.
       The appends' term is now 140 cycles, the port's bound for bursts of
       two, and the flush 281 with the commit's four words. With the drain
       loop at 20 cycles, 2 of them for the issue stage's registers, the
       epoch is 1,651 cycles and the prediction 4,470 MB/s.
     - Top bench ``+test=writes`` at 6178069 (record 021).
     - fixed in plan
   * - R4-9
     - the bench never lands part of a cut burst
     - At a core reset the bench's DRAM model lands each write whose address
       and data it holds in full and drops the others whole. An append or push
       burst cut after two of its four beats therefore never leaves two new
       words and two old ones, although "DRAM copy" lets each word of an
       outstanding write land or not, and the plan's claim that every rule
       holds for each word of a cut burst has no run behind it.
     - low
     - The DRAM model lands the beats of a write cut by a reset one by one
       at random, and the message model with several transactions in flight
       lets a burst's words land separately.
     - the DRAM model's draw at every core reset in ``+test=reset_core``,
       ``+test=commit`` and ``+test=random``, and the negative test
       ``reset_landing_late`` (C4)
     - fixed in testbench
   * - R4-10
     - the scoreboard rejects the plan's legal orders
     - The top bench's scoreboard reports an error when a slice header word
       moves the progress past a record whose block has not been pushed, and
       when a header word's stack top differs from the count of pushes it has
       seen. The 1.1 walker raises the progress before the push, recycles
       blocks that are never pushed and writes progress words while a push
       burst waits to be raised over, so every first-write run of a correct
       1.1 walker would fail, and the rows above that name a bench run have
       no cover until it changes.
     - low
     - The scoreboard follows the orders that "Ordering in DRAM" allows, with
       a pushed block matched to a record whose progress is durable and a
       stack top checked against the pushes that are durable.
     - ``make scoreboard-orders`` (legal cases ``progress_first``,
       ``recycle`` and ``flush_late``, broken case ``recycle_stacked``), and
       the top bench runs on the 1.1 RTL
     - fixed in testbench
   * - R4-11
     - a mark set before a commit moves the next drain's progress
     - Slice 0's drain of log 1 ends with ``progress`` 32 durable while two
       of its blocks still wait in the free buffer for recycling. The host
       port closes, the refill register passes one block to the FIFO, which
       is then full, and the other block is pushed during the flush. The
       push's grant sets a mark with record count 32. Its entry writes
       retire, but every header word except the commit's is held until the
       epoch word's response. The commit's word (``drain_log`` 0,
       ``progress`` 0, ``count0`` 32) and the epoch word land. After the flip
       the drain of log 0 takes its first record, and the next header word
       moves ``progress`` to the old mark's 32, which takes records 0 to 31
       out of the recovery's drain while their entries in DRAM hold closed
       shadows (D6). A core reset then leaves those shadows never made
       canonical and their blocks never freed, and even without a reset the
       next commit's step 1 finds the drain finished while the slice still
       drains.
     - high
     - Both marks of a slice are cleared when its commit header word, the
       one that changes ``drain_log``, is built. Step 1 has by then seen the
       closed log's count durable in ``progress``, so no cleared mark counts
       a record still waiting. From the response of that progress word until
       the flip, a push sets no mark and every push of the channel counts as
       covered, because the durable ``progress`` already passes all its
       records, so a raise over it moves no ``progress``. Every mark then
       holds a count of the drain in the bookkeeping, which keeps D6 as the
       plan states it, and D8's condition holds through the durable
       ``progress`` of the finished drain. Each mark also keeps a passed bit,
       so a mark that waits past 16 further entry writes is not read as
       unpassed again.
     - D6 check of the top bench in every run at 6178069, all passing. Unit
       testbench, case ``r4_11``: the drains of slices 0 and 3 end with blocks
       waiting for recycling and the FIFO filling as the last progress word
       becomes durable, so 12 blocks are pushed after the drain has finished
       (4 of them after ``cmt_flush``), and every next drain passes D6, on
       the RTL of dd0a77a. With the marks kept across the commit word
       (negative ``marks_kept_at_commit``) the first word of the next drain
       moves its progress to the old count and fails D6. In ``r4_11`` no
       push came after the slice's commit word was built. The top bench's
       commit run reaches that case too, with pushes while the host port is
       closed for a commit, 4 before the slice's commit header word and 4
       after it at seed 1. The RTL sets a mark for a push after the finish,
       which the commit word clears ("Kelvin-SCE plan", subsection "Walker
       as built", row "marks after a finished drain").
     - fixed in RTL
   * - R4-12
     - a block offered for a push can also be recycled
     - Slice 2's FIFO is full, so its group offers block B, whose
       ``progress`` is durable, as a push and holds it in the beat register.
       A first write then takes a block from the FIFO, the refill register's
       block moves in, and the group hands B to the empty refill register.
       The east end sees the group's state two registers late, so the round
       robin still finds the push eligible and grants it, and B is loaded
       from the beat register and pushed. A later word raises the top over B
       while B sits in the FIFO, and once a line's entry names B, a pop hands
       it out again (D8, D9). Had the group cleared the beat register
       instead, the grant would load whatever it holds next, such as a
       record, to a stack address.
     - high
     - A group never changes an offer on its own. To take back a push offer
       it asks the east end, which answers in the cycle that it sees the
       request. The grant stands if the push has been granted, and
       otherwise the source is masked and a release is sent. The group keeps
       the blocks and the beat register as offered until the answer, about
       four cycles. The east end alone decides between grant and release,
       so a block is pushed or goes to the refill, never both (D8, D9), and
       a grant always loads the offered beats. The answer waits on no
       transaction, so a record buffer behind a push offer still goes out
       for D2 and D5.
     - Does not arise in the built walker, which takes no push offer back ("Walker as
       built").
     - closed by the design
   * - R4-13
     - a push and a pop of one channel can be granted in one cycle
     - Stack 0's top is 10. The refill register passes its block into slice
       0's FIFO, which is then full, and the refill asks for a pop, while
       the group now offers block B from the free buffer as a push, so no
       block waits for recycling and no push is pending. Both sources are
       eligible in the same cycle, and the write round robin grants the push
       of B to index 10 while the read round robin grants the pop of index
       9. The grant registers mask the other stack operation only from the
       next cycle. The pop returns P, and its word lowers the top to 9 with
       B's push pending above it. This is the case of R4-1, because a word
       that raises the top over B also covers index 9, which holds P while
       an entry names it (D7, D8).
     - high
     - A channel's push and pop are never eligible in the same cycle. The
       pop's bit is loaded low whenever the push's bit is loaded high, one
       gate in front of the eligibility register and none on the grant path,
       so the two round robins can't grant both, and the grant registers'
       masks take over from the next cycle. Pushes go first, as a pop
       already waits for pending pushes. The plan also states that the
       bookkeeping top is lowered only when a pop's data returns, which the
       fix of R4-1 relies on.
     - Unit testbench, cases ``r4_13`` and ``r4_13_hold1``: the refill request is
       swept over every offset from 0 to 40 cycles after a freed block with the
       FIFO full and the stack not empty, and no push and pop of a channel are
       ever granted together or outstanding together, on 6178069.
     - fixed in RTL
   * - R4-14
     - a core reset can leak more than 16 blocks of a channel
     - Channel 3 has 11 blocks pushed and not yet under the top. A push waits
       only while 12 are pending, so a burst of four is granted and 15 are
       pending. Before a word raises the top over them, the FIFO gets room
       and four more freed blocks wait in the free buffer with their
       ``progress`` durable. A core reset then leaks 19 blocks of the channel
       besides those of the FIFO and the bump chunk, while "Reset of the core
       domain alone" lists at most 16 (four waiting and 12 pushed).
     - low
     - A push is granted only when the channel's pushed blocks not yet under
       the top, with its own burst added, number at most 12. The free buffer
       holds at most four, offered or waiting, so a reset leaks at most 16
       blocks of a channel, as "Reset of the core domain alone" lists. The
       count rises at the grant and one source pushes a channel, so the
       masks keep the registered check exact. In the loaded drain about two
       bursts are pending, so the limit holds no push.
     - The scoreboard's leak count in the reset runs at 6178069 passes. With free
       buffers of three the walker leaks at most 15 blocks a channel, and the
       locked scoreboard errs only above 16, so a leak of exactly 16 would not
       be seen.
     - fixed in RTL
   * - R4-15
     - the fast prediction rests on two different shares of lines written
       again
     - The prediction of 7,300 MB/s takes half the lines as written again
       before their records drain for the 3 cycles a record that D2 adds, but
       counts a flush of about 255 dirty entries a slice. Such a line is
       written through by its drain and then found clean by the flush
       ("First-write rate" of "Kelvin-SCE interface"), so with half of them
       the sweep has about 128 dirty entries a slice, and release 1.0.1
       measured a third. The figure follows from neither share, although
       either one would raise it.
     - low
     - The fast prediction takes a third of the lines as written again, the
       share that release 1.0.1 measured, for both the D2 waits (510 cycles)
       and the flush, which then has 170 write-backs a slice at one request
       per four cycles (680). An epoch takes 7,344 cycles, 7.2 a line, and
       the prediction is about 8,000 MB/s. The two terms move in opposite
       directions, so no share up to half moves it by more than 3% (7,910
       to 8,190 MB/s). The interface's "First-write rate" gives the same
       figures.
     - Top bench ``+test=writes`` at 6178069: ``first_write_mbps`` 7,542, 6% below the
       prediction of 8,000 (record 021).
     - fixed in plan


Review of the copy-lost mark
----------------------------

Release 1.2 adds the copy-lost mark and rule D11 ("Kelvin-SCE plan", section
"Release 1.2"). The change was read against the requirements, the four items
of its change request, "Kelvin-SCE plan", "Kelvin-SCE interface",
"Integration notes" and "Kelvin-SCE models", without the RTL, the benches or
the model files. Each case below was worked by hand through D1 to D11, the
recovery conditions of "Ordering in DRAM" and the walker's queues, with an
error response on every kind of transaction at each step of a commit, a
drain, a refill, an initialise and a recover start, with two errors close
together, and with a core reset, a register-port reset or a power loss in the
window. Nothing was simulated or model-checked. In these cases the writes
allowed ahead of the mark never made the header pass again once a mark had
its ``OKAY`` response, so item 2 holds, and the register-port reset and the
sticky ``STATUS.AXI_ERROR`` behave as stated. Items of the change request are
cited by number. The fixes were made in the specification, the plan and the
integration notes against the release 1.2 RTL as patched. Three of them
would need a walker change beyond release 1.2's patch, so those rows stay
open and the specification states what the engine does instead.

.. list-table::
   :header-rows: 1
   :widths: 5 12 30 7 28 12 8

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R5-1
     - one word that always fails stops the engine for good
     - Header word 5 lies in a DRAM row with a hard fault, so the controller
       answers every write to it with ``SLVERR``, and every other address
       works. The refill's bump word for channel 0 is answered with
       ``SLVERR`` and a mark is due. The mark goes to word 5 and is answered
       with ``SLVERR``, which makes the next one due, and so on without end.
       Every other write stays held (D11), the slices' write-backs wait in
       the walker's input registers, their merge stages stall, and the next
       commit closes the host port and never finishes. After a core reset the
       initialise hangs the same way at its own word 5, with
       ``STATUS.STARTING`` set. Item 3 asks for no hang, and one bad word
       stops all four slices. The integration notes give firmware no step
       for a commit or a start that never finishes.
     - high
     - Proposed RTL change, beyond release 1.2's patch: a mark answered with
       an error is followed by one on the next bump word (6, 7, 8, then 5
       again), since all ones fails the check in any bump word, so one failing
       word costs one round trip. Release 1.2 keeps every mark on word 5.
       "Error responses" now states that a controller that fails every write
       stalls the engine while it does, and that a fault in word 5 alone
       stalls it until a core reset, after which an initialise stalls at its
       own word 5. "After a DRAM error" tells firmware to reset the core when
       ``STATUS.COMMIT_BUSY`` or ``STATUS.STARTING`` stays set with
       ``STATUS.AXI_ERROR``, and to move ``META_BASE`` when the initialise
       after that reset stalls too.
     - Eco bench ``+test=reset_csr +lost=port_reset,storm``: 240 write errors
       in a row get lost marks only, the host port is held for 7,965 cycles,
       and the run goes on once the errors stop. A word that fails for good is
       not run.
     - open, needs an RTL change beyond release 1.2's patch
   * - R5-2
     - a block can be handed out twice after an error, against item 3
     - Stack 0's top is 10 in DRAM and index 9 holds block P. The refill pops
       index 9, and the read is answered with ``SLVERR`` and wrong data Q,
       for example an older value of the entry, where Q is now line y's
       committed block. The mark goes out and is answered ``OKAY``, the word
       that lowers the top to 9 follows, and at its response Q is offered to
       slice 0, because a read's data is used as returned ("DRAM
       controller"). A first write to line z takes Q, and its media write
       replaces y's committed data. Q is named by y and z, and P is lost. A
       write-back that does not land ends the same way ("Error responses",
       line x and block L), and so does a push that does not land. "Error
       responses" promises one owner for every block only when DRAM is left
       right, while item 3 asks that no block be handed out twice.
     - high
     - Proposed RTL change, beyond release 1.2's patch: once
       ``STATUS.AXI_ERROR`` is set the refill takes blocks only from the bump
       range, which it keeps on chip, drained records free nothing, and the
       block of a pop whose read brings the error is dropped. "Error
       responses" now states the outcome of release 1.2, one owner for every
       block only while DRAM keeps every write and returns right data, as a
       departure from item 3, and the plan's section "Release 1.2" lists it.
     - Model run ``errors_stale`` fails as it must, with the lost-push form.
       Eco bench ``+test=random +seed=3 +lost=refill`` answers a pop with an
       error, but the bench's DRAM model returns right data and lands every
       write that it answers with an error, so no bench run shows the fault.
     - open, needs an RTL change beyond release 1.2's patch
   * - R5-3
     - a fetch answered with an error can overwrite committed media inside
       the window
     - Line y's committed block is S. Slice 0 misses line x, and the fetch
       is answered with ``SLVERR`` and an older value of x's entry, from an
       earlier epoch of the open epoch's parity in which x held the open
       shadow S, before S was committed, drained, freed and handed to y. The
       slice fills the entry, and the host's write to x goes in place to S
       with no walker request, about ten cycles after the response and long
       before the mark's ``OKAY`` (about 40 cycles at the loaded setting).
       D11 holds only DRAM writes. Power fails before the mark lands. The
       recover start passes the check, and y's entry names S, which now
       holds x's data. "Error responses" and the integration notes say that
       a recovery in the window uses a copy that lacks at most the failed
       write, and say nothing of a read.
     - medium
     - Proposed RTL change, beyond release 1.2's patch: the walker hands a
       fetch answered with an error to its slice only after the first ``OKAY``
       response to a lost mark. Pops need nothing more, because their block is
       offered only after the lowering word, which D11 holds, and a recovery's
       reads act only through writes. "Error responses", a row of "Where
       requests meet" and the integration notes now state that a fetch with
       wrong data can have a committed block overwritten in the window, which
       a recovery there can't see.
     - none. The error model and the eco bench's DRAM model both return right
       data with a read error.
     - open, needs an RTL change beyond release 1.2's patch
   * - R5-4
     - C4 does not bind a write answered with an error
     - In epoch ``e`` line x's first write takes S, and its append (x, L) is
       durable. The write-back of x with S is answered with ``SLVERR``
       while the controller still holds the write for a retry. A core reset
       comes before the mark's response. C4 binds only a write without a
       response, so the controller may land this one later. The recover
       start passes the check, finds x's entry without S, reverts nothing,
       and the engine goes on. The controller then lands the write-back, and
       x's entry in DRAM holds S as an open shadow. At the next commit the
       epoch word makes S, which holds data of the epoch that the reset
       aborted, x's committed block, and no record of the closed log frees
       L. "DRAM copy" says only that such a write may or may not have
       landed, and the integration notes ask only for the old value or the
       value sent.
     - medium
     - Requirement C5 of "DRAM controller": a write answered with an error has
       landed by its response or never lands, and each word that it covers
       holds its old value or the value sent. The fix belongs to the
       controller, because only the controller holds a failed write for a
       retry. The integration notes list C5 among the controller's duties, and
       "Error responses" and "After a DRAM error" cite it for the copy that a
       recovery in the window finds.
     - none on the engine, since C5 binds the controller. The eco bench's DRAM
       model lands a write when it answers it, and the error model's failed
       writes land before their response or never, so both meet C5.
     - closed, fixed in specification (controller requirement C5)
   * - R5-5
     - the plan does not bound the marks in flight
     - ``lost_out`` has two bits, the low end of the plan's estimate. A push
       of channel 1 is answered with ``SLVERR`` and does not land, and mark
       M1 goes out behind the loaded controller. During its round trip the
       fetches of slices 0, 2 and 3 are answered with ``SLVERR`` about
       eight cycles apart, each after the previous mark's grant, so three
       more marks go out and ``lost_out`` counts four, which two bits hold
       as zero. The hold lifts while no mark has been answered, the header
       word that raises stack 1's top over the lost push goes out and lands,
       and a core reset leaves a header that passes with a stack entry that
       DRAM never received. With eight reads in flight ("Streams and IDs")
       and three writes ahead of M1, twelve marks can be outstanding, so
       three bits fail too. The plan also does not say whether a mark takes
       an entry of the header queue, which "Walker as built" sizes at eight
       for six header words.
     - medium
     - The RTL of release 1.2 keeps at most one mark made due by an error
       outstanding. ``lost_out`` is one bit, a mark is granted only while none
       is outstanding, and an error during a mark's round trip, the mark's own
       included, makes the next mark due after its response, so no count can wrap and the hold never
       lifts while an error waits for its mark. The header queue holds at most
       seven of its eight entries (four slice words, one bump word, one
       control word and the mark). The plan's section "Release 1.2" and "DRAM
       controller" now say so. The proposal to end the hold for good at the
       first ``OKAY`` mark was not taken, so a later error still costs a mark
       and its round trip.
     - Eco bench ``+test=random +seed=1 +lost=mark`` (an error on the mark,
       after which a second mark must follow) and
       ``+test=reset_csr +lost=port_reset,storm`` (240 write errors in a row),
       both passing. The negative ``writes_during_mark`` fails with D11.
     - closed, fixed in specification
   * - R5-6
     - a commit called durable is lost at any later error
     - Commit ``k`` finishes, and firmware reads ``STATUS.COMMIT_BUSY`` at 0
       and ``STATUS.AXI_ERROR`` at 0, which step 5 of "Firmware start
       sequence" calls durable. Later a fetch is answered with ``SLVERR``
       although its data was right, as a controller that reports a
       corrected fault may do. The mark lands, every later recover start
       fails the check, and at the next start firmware zeroes the table and
       initialises, so epoch ``k`` is gone although DRAM held it intact.
       Neither "Error responses" nor the integration notes say that an error
       gives up every epoch committed since the last initialise, not only
       the open one.
     - medium
     - Step 5 of "Firmware start sequence" says that a commit stays durable
       only until the next error response. "Error responses" and "After a DRAM
       error" state that an error response, even to a read with right data,
       gives up every epoch committed since the last initialise.
     - Eco bench ``+test=random +seed=3 +lost=refill``: a pop answered with an
       error and right data, after which the core reset's recover start must
       end with ``STATUS.HEADER_ERROR``, as in every copy-lost case of the eco
       bench.
     - closed, fixed in specification and integration notes
   * - R5-7
     - firmware's steps skip the core reset after a header read error
     - After a core reset firmware starts a recovery, and the read of header
       word 3 is answered with ``SLVERR``. The engine sets
       ``STATUS.AXI_ERROR`` and ``STATUS.HEADER_ERROR``, stops and writes
       the mark. Firmware records the loss. Step 3 of "After a DRAM error"
       resets the core only if the engine has run since the error, which it
       has not, so firmware zeroes the table and initialises without a
       reset. The engine still sends words 0 and 5 as lost marks, the header
       it leaves fails the check, and ``STATUS.RUNNING`` is set with
       ``STATUS.AXI_ERROR`` at 1. No step follows, so the engine serves the
       host until the next start with no commit that survives a power loss.
       The paragraph on ``STATUS.HEADER_ERROR`` in the same section resets
       the core whenever ``STATUS.AXI_ERROR`` is set, so the two disagree on
       this case. Step 3 also names a stop of firmware's own, but nothing
       stops a running engine except a core reset.
     - medium
     - Step 3 of "After a DRAM error" resets the core before every initialise
       of a lost copy, even when the engine has not run since the error, and
       gives the reason. The paragraph on ``STATUS.HEADER_ERROR`` follows the
       same steps whether ``STATUS.AXI_ERROR`` is set or not, and a core reset
       replaces the stop of firmware's own. Step 4 of "Firmware start
       sequence" initialises while the copy is lost.
     - Eco bench ``+test=reset_core +lost=initialise,header,recovery,window``
       fails a recover start on a header read error, fails a second one
       without a core reset, and initialises after the reset. An initialise
       without the reset, which still sends words 0 and 5 as lost marks, is
       not a bench case.
     - closed, fixed in integration notes
   * - R5-8
     - the writes allowed ahead of the mark depart from item 1
     - A commit's epoch word waits in the address queue with D5 met, and in
       that cycle a pop's read is answered with ``SLVERR``. The epoch word is
       issued after the response and lands, and the mark follows it. Item 1
       asks that the engine's next DRAM write after an error be the mark and
       that it never write the epoch word. D11 and "Where requests meet"
       allow up to three such writes without saying that they depart from
       the request. The header still fails the check once the mark has its
       ``OKAY``, because a bump word of channel 0 among them goes out on
       ID 7 ahead of the mark (C1).
     - low
     - "Error responses" states the departure and its reason, and the plan's
       section "Release 1.2" lists it. The writes' data can be on the W
       channel already, a valid address or data beat can't be withdrawn (A5),
       and the data keeps the order of the addresses (A4), so none of them can
       be dropped or passed by the mark. They rely on nothing that the
       response released, so a reset in the window leaves the same copy as a
       reset with the failed write still outstanding.
     - D11 check of the eco bench in all 12 runs (at most three writes ahead
       of the mark), all passing. The negative ``mark_behind_writes`` fails
       with D11. The error model lets one such write through at its size.
     - closed, fixed in specification
   * - R5-9
     - the derivation of N = 3 leaves out the AW output register
     - The structure table puts the AW queue in front of the output
       registers, and D11 counts from the cycle of the response's
       handshake, which the retire stage registers before the walker sees
       it. With ``awready`` high, the error response comes in cycle t
       together with the address handshake of write O, while the queue
       holds A and the grant register G. In t+1 A is taken from the output
       register, G is in the queue, and the walker sees the error and
       grants H. G is taken in t+2, when the hold starts, H in t+4 and the
       mark in t+5. That is four writes other than the mark from the
       response's cycle on, and the bench fails at the fourth. The plan
       counts only the queue and the grant register in the cycle in which
       the walker sees the response, and that cycle's grant.
     - low
     - The structure table was wrong. The head entry of each queue drives the
       port, with no output register behind it, and a write is granted only
       when the address queue and the grant register hold at most one write
       between them, so they never hold three writes as in the case above. The
       plan's section "Release 1.2" derives N from the response's handshake in
       cycle ``t``: the walker sees it in ``t + 1`` and holds from ``t + 2``,
       and a grant in ``t + 1`` needs at most one write in the queue and grant
       register, so three writes go out only when the port takes one in ``t``
       itself. N = 3 stands in D11 and in the bench.
     - D11 check of the eco bench in all 12 runs, counted from the response's
       own cycle and failing at the fourth, all passing. The negative
       ``mark_behind_writes`` fails with D11.
     - closed, fixed in plan
