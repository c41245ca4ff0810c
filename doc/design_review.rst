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
     - None in this design. The rate and its derivation stand in "Kelvin-SCE
       interface", section "First-write rate". Several transactions in flight
       and burst writes of records and stack entries would be an architecture
       change.
     - top bench ``+test=writes`` (figures ``first_write_mbps`` and
       ``first_write_loaded_mbps``)
     - open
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
     - None in the RTL. The 1.0 engine sets ``STATUS.AXI_ERROR`` and
       otherwise treats the response as ``OKAY``. "DRAM controller" and the
       integration notes now say that firmware must then treat the DRAM copy
       as lost and initialise.
     - top bench ``+test=reset_csr`` (sticky ``STATUS.AXI_ERROR``)
     - open, documented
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
