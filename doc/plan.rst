Kelvin-SCE plan
===============

Kelvin-SCE is the commit engine of a CXL hybrid DRAM and persistent-memory
expander. It sits between the CXL.mem transaction layer and the four media
channel controllers and translates every host line address to a media block
through a remap table. Persistent media is never overwritten in place. The
first write to a line in an epoch takes a fresh block as the line's shadow, and
a commit flips one global epoch, after which every shadow of the closed epoch
is live. The superseded blocks are logged and freed once the commit is durable.

The engine is built in ASAP7 for 900 MHz. Four identical slices, one per media
channel, do the lookups and writes. A spine between them holds the host-port
router, the table walker to the DRAM copy of the remap table, the free-pool
refill, the commit sequencer and the register port. What is seen at the ports
and registers, and the outcome wherever requests meet, is given in
"Kelvin-SCE interface". This page covers how we build it.

Levels and names
----------------

=========================== ================ ============================ ============= ============== ========= =============================
level                       module           instances                    planned cells measured cells macros    sign-off configuration
=========================== ================ ============================ ============= ============== ========= =============================
slice (hardened partition)  ``kelvin_slice`` ``u_slice0`` to ``u_slice3`` 21,000        26,646         8         ``signoff/kelvin_slice.toml``
top (spine and four slices) ``kelvin_sce``   one                          15,000        37,300         32 in all ``signoff/kelvin_sce.toml``
=========================== ================ ============================ ============= ============== ========= =============================

The four slices are instances of one hardened ``kelvin_slice`` with one
constraint set. Slice ``c`` serves media channel ``c`` and the host lines with
``host_req_addr[7:6] = c``. We planned about 99,000 cells and 32 macros. The
measured counts are those of synthesis (the slice's from its sign-off run at
0ef35be, the spine's from the top's synthesis report at 9363adc, where the
top's sign-off run of b863bfb counted 39,259), 143,900 cells in all. The spine
is 2.5 times its estimate. Its router holds three 512-bit lines with their
byte enables and a 256-bit beat multiplexer for each slice (16,114 cells in
the first synthesis), and the table walker takes another 10,792. The slice is
27% over, mostly in the ingress buffer and the write-data pipe. Placement, the
clock tree and repair add about a third to the slice's cells, and the slice's
area (10,621 um2 with its memories) fills 52% of its outline of 20,428 um2,
under the limit of 20,450 um2 (``runs/001_trial_synthesis.rst``,
``runs/015_second_set_rebuild.rst``).

Remap cache associativity
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL parameter ``WAYS`` sets the associativity of each slice's remap cache
and is the one parameter that moves size. Each way has its own 256x64 data
macro (256 sets of one 64-bit entry), and all ways share one 256x128 tag macro
in which each way takes 32 bits. The tag word therefore holds at most four ways,
and ``WAYS`` can be 2, 3 or 4 with this macro. This narrows the 2 to 8 that
the requirements accept. More than four ways would need a second tag macro per
slice, which adds 1,376 um2 of macro and an 84 um column that the slice
outline below does not hold. We plan 4 ways (1,024 cached entries per slice),
and the first synthesis kept ``WAYS`` at 4 (``runs/001_trial_synthesis.rst``).
Throughput does not depend on it.

Clocks, resets and modes
------------------------

============= =========== ================= ========= =======================================
clock         port        ``func``          ``shift`` notes
============= =========== ================= ========= =======================================
core          ``clk``     1111 ps (900 MHz) 10 ns     enters at the west end of the spine
register port ``csr_clk`` 10 ns             10 ns     asynchronous to ``clk``, top level only
============= =========== ================= ========= =======================================

Setup uncertainty is 35 ps and hold uncertainty 10 ps on both clocks in both
modes. Cells and nets are derated by 5% early and late, and the memories by 10%,
because their Liberty is typical only. Setup is closed at SS (0.63 V, 100 C)
and hold at SS and FF. The modes are ``func`` (``scan_en = 0``,
``test_mode = 0``) and ``shift`` (``scan_en = 1``, ``test_mode = 1``). There is
no separate capture mode.

``rst_n`` resets the core domain and ``csr_rst_n`` the register-port domain.
Each goes through a ``kelvin_reset_sync`` in its own domain. The synchronizer
output is the AND of the raw reset and the second of two plain flops, so reset
asserts as soon as the pin falls and releases two clock edges after it rises.
In ``test_mode`` the raw reset passes straight through, so that the resets are
controlled from their pins during shift. Below the synchronizers every register
has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
The spine registers the synchronized core reset once more and sends it to the
slices on their ``rst_n`` port.

A synchronous reset reaches the registers one edge late, so a registered ready
could still accept a transfer in the cycle in which reset falls. To avoid this,
every ready and valid output at a port is ANDed with the raw reset of its domain
(``host_req_ready`` and the valid and ready outputs of the DRAM port at the
top, ``csr_ack`` by ``csr_rst_n``, and ``media_req_valid`` in the slice through
``port_rst_n``).
Otherwise every port is registered on both sides and no path runs from an
input to an output. These reset gating paths are the one exception. They are
bounded in the SDC with a maximum delay, and the reason is written beside it.
What a reset of one domain alone does to the engine and its peers is given in
"Kelvin-SCE interface", section "Start, reset and recovery".

Slice
-----

A slice takes a request at most every second cycle, as two 256-bit beats with
32 byte enables each (288 bits a beat). The memories are single-ported, so the
cycle between two lookups is left for the remap write-back and the fills of the
miss handler.

.. list-table::
   :header-rows: 1

   * - unit
     - memories
     - job
   * - ingress and write-data pipe
     - none
     - beat assembly, and a 288-bit pipe kept in step with the lookup
   * - remap lookup
     - 4 x ``fakeram_256x64`` (data), 1 x ``fakeram_256x128`` (tags)
     - tag compare, way select, epoch select, shadow merge, write-back on the
       alternate cycle, bypass of updates in flight to the same set
   * - allocator
     - 1 x ``fakeregfile_128x64`` (free-block FIFO)
     - head prefetched into a register for the merge stage, refill requests
       to the spine
   * - epoch log
     - 2 x ``fakeram_256x64`` (ping-pong)
     - records of the open epoch, drain of the closed one after a commit
   * - miss handler
     - none
     - blocking, stalls every stage, writes back a dirty victim, fetches
       through the table walker, fills and replays

A hit on an idle slice runs through these stages, counted from the spine-edge
register:

===== =======================================================================
cycle stage
===== =======================================================================
0     request and first beat registered at the spine edge
1     set index to the five lookup memories
2     memory outputs registered
3     tag compare and hit vector
4     way select, epoch select, fresh block from the FIFO head, merged entry
5     media address and command formed, registered at the outer edge
6     ``media_req_valid`` with the first beat (the second follows in cycle 7)
===== =======================================================================

A new request enters cycle 1 only when the request ahead of it has left
cycle 2, so two lookups are always at least two cycles apart, also right after
the miss handler's fill, when the stalled requests move again. Without that
rule a request accepted during the stall can reach its tag compare in the merge
cycle of an earlier write to the same line, which neither bypass covers
(design review M-3).

The memories, clock gates and synchronizers sit behind the wrappers in
``rtl/common``. The platform's memory models cannot be simulated as they are
(design review DR-5), so we keep our own models in ``sim/macros``. The
memory-output register captures in the cycle after every read, stalled or
not.

Spine
-----

The router takes a line from the host port into a three-entry skid buffer with
a registered ready, picks the slice from ``addr[7:6]`` and sends the two beats
on consecutive cycles. A line keeps its entry until its second beat has left,
so at one line per cycle two entries are always busy. Because the ready is
registered, it is computed from the occupancy of the cycle before and needs a
third entry to stay high. With two entries the buffer would take 2 lines in
3 cycles, which is 2/3 x 64 B x 900 MHz = 38.4 GB/s. With three it takes a line
every cycle, 57.6 GB/s (design review DR-10).

Every slice sees two spine register stages between the host handshake and its
spine edge. The far pair (``u_slice1``, ``u_slice3``) gets a repeater stage in
the middle of the spine, and the near pair a matching register beside its port.
A hit therefore leaves the media port in cycle 2 + 6 = 8 after the host
handshake. The router also keeps the per-slice reservation counts of log
records and fresh blocks, and it sees each slice's ``req_ready`` two stages
late.

The table walker serves the four miss handlers, the flush, the drains, the log
appends and the refill on the 64-bit AXI4 port. Release 1.0's walker keeps one
transaction in flight, and release 1.1's keeps several (see "Table walker with
several transactions in flight"). The commit sequencer and the register port
sit beside it at the east end. Their
behaviour is specified in "Kelvin-SCE interface", sections "Operation" and
"DRAM copy".

Throughput and latency
----------------------

========================== ========= ================================== ====================================
target                     value     derivation                         measured by
========================== ========= ================================== ====================================
sustained hit rate         57.6 GB/s one 64-byte line per 1111 ps cycle ``FIGURE hit_mbps``, at least 57,000
hit latency, host to media 8 cycles  2 spine stages and 6 slice cycles  ``FIGURE hit_latency_cycles``
hit latency, slice         6 cycles  pipeline table above               ``FIGURE slice_hit_latency_cycles``
========================== ========= ================================== ====================================

With uniform interleave each slice receives a line every fourth cycle, which is
half of what it can take. The spare cycles absorb short runs of lines to one
slice. A long run to a single slice is limited to that slice's rate of
28.8 GB/s.

Table walker with several transactions in flight
------------------------------------------------

Release 1.0's walker keeps one DRAM transaction in flight, so behind a loaded
controller it waits for responses seven eighths of its time ("Kelvin-SCE
interface", section "First-write rate"). Release 1.1 replaces it with a walker
that keeps up to 16 writes and 16 reads in flight (rule A7), writes log
records and stack entries in bursts, and batches header words. It keeps every
ordering rule of "Ordering in DRAM" by tracking the transactions it has in
flight, and never waits for the port to empty.

The slice does not change, and neither do the router, the repeaters, the
register port or any slice port. The rework is confined to
``kelvin_spine_walker``, ``kelvin_spine_axi`` and the commit steps of
``kelvin_spine_sequencer``. ``kelvin_spine_refill`` keeps its one block
register per slice. The slice still sends one walker request at a time in
program order, one log append per first write (``walk_req_op`` 2), holds at
most one fetch or write-through waiting for ``walk_rsp_valid``, and drains
one record at a time. Two of these limits of the unchanged slice, its serial
drain and its flush sweep over all 256 sets, bound the loaded first-write
rate below the aim of 7,200 MB/s (see "Walker budgets").

Structure
~~~~~~~~~

The walker keeps its input registers at the slice pins and adds the
structures below. Those of one slice and its channel form the slice's group,
which is placed in the middle of the spine, and the shared ones sit at the
east end next to the DRAM port (see "Floorplan" under "Walker budgets").

.. list-table::
   :header-rows: 1
   :widths: 18 12 50

   * - structure
     - copies
     - contents and job
   * - record buffer
     - one per slice
     - up to two log appends of one slice with consecutive indices, sent as
       one burst
   * - free buffer
     - one per channel
     - up to four freed blocks (block, ``no_block``) taken from ``free_*``,
       each until it is pushed or recycled
   * - progress marks
     - two per slice
     - record count, entry writes granted and blocks pushed when the mark
       was set, and whether the mark has passed
   * - beat register
     - one per slice
     - the next beat of the one burst that the group offers, a record or a
       stack entry, holding the first beat before the grant
   * - entry-write table
     - one, 16 slots
     - slice and ``line[11:0]`` of every remap entry write in flight, in
       grant order, with one fetch compare shared by the slices
   * - push counts
     - one set per channel
     - blocks pushed above the stack top, those of them that are durable,
       and those that a passed mark covers
   * - response queues
     - one per write ID 4, 5 and 7, one for pops
     - slice or channel, kind and length of each write in flight, popped by
       its write response, and the channel of each pop, popped by its read
       data
   * - AW, W and AR queues
     - one each, of 2, 4 and 1 entries
     - granted transactions that the port has not taken yet. The head entry
       of each queue drives the port, with no output register behind it
   * - header state
     - one per slice
     - bookkeeping values, the ``progress`` and stack top last made durable,
       whether the slice's drain has finished, and whether a header word is
       in flight and whether it lowers the stack top

The single-transaction master ``kelvin_spine_axi`` becomes the issue stage
below and a retire stage that registers every DRAM input before it decodes it.
Every buffer entry is written through a clock gate of its own
(``kelvin_clock_gate``), which the cell budget assumes.

The walker takes a request from a slice at most every fourth cycle, as in
release 1.0. Its ready is a one-cycle pulse, and its registered copy of the
slice's valid is ignored for three cycles from the pulse, so that valid may
stay high in the cycle after the handshake and must be low, or show the
next request, in the second. A faster channel would need a second input
register for each slice, about 1,000 cells, and would gain nothing while the
port bounds the append bursts more tightly than the channel (see "Walker
budgets").

Issue stage
~~~~~~~~~~~

Every source of a transaction has an eligibility bit that is registered from
the tables and counters: a slice's input register, record buffer, free buffer
and pop, the header words and the control jobs. A round robin picks at most
one write and one read a cycle and loads its choice into a grant register. In
the next cycle the transaction is loaded from its source into the AW or AR
queue, and its first beat into the W queue. The source is released only then,
so a single-beat write keeps its data in its own register (the slice's input
register, or the header state from which the word is built in that cycle)
until its beat is queued, and no data queue is needed. The walker gives an
entry write's ``walk_req_ready`` once that load is done, and a fetch's once
the fetch compare has taken it.

The registered eligibility does not yet show the latest grants. The round
robin therefore sees it masked by the grant register and the one before it,
which covers the two cycles until the state at the east end shows a grant. A
grant masks its own source, the other stack operation of its channel and the
next header word of its slice. A source in a slice group is masked longer, by
a busy bit that its grant sets and that the group's answer to the grant
clears, because the group's state reaches the eligibility register through
two more registers. The A7 counts rise at the grant, which is earlier than
A7 requires, and the write limit is registered twice, as at most 14 and at
most 15 writes in flight. A write in the grant register selects the first, so
a 17th write is never granted. Reads are checked the same way.

A channel's push and pop are never eligible together. The pop's eligibility
bit is loaded low whenever the push's bit is loaded high, one gate in front
of the eligibility register, so the write and read round robins can't grant
both in one cycle, and from the next cycle the grant register masks the other
operation as above. Pushes take the stack first because a pop already waits
for every pending push to be raised over.

A group offers one burst at a time from its beat register and never changes
an offer on its own. To take back a push offer, so that its blocks can be
recycled or a closed record buffer can be sent, the group asks the east end,
which answers in the cycle in which it sees the request. If the push has been
granted, the grant stands and the request lapses. Otherwise the east end
masks the source from that cycle on and sends a release. The mask ends once
the eligibility register has shown the source ineligible, so a later offer is
never confused with the one taken back. The group keeps the offered blocks
and the beat register unchanged until one of the two answers arrives, about
four cycles later, so a grant always loads the beats that were offered, and a
block of the offer goes to the refill register only after a release. The
answer depends on no transaction in flight.

A write is granted only when the AW queue has room for its address and the W
queue for all of its beats, counting what the grant register will load. The
beats therefore enter the W queue in grant order, which is also the order of
the addresses (A4). A burst's later beats follow one a cycle from its group's
beat register, and no other write is granted before its last beat is loaded.
The port may take a write's data before its address, as A4 allows.

Streams and IDs
~~~~~~~~~~~~~~~

Each kind of DRAM word has its own ID. Two writes to one address are then
always of one kind and carry one ID, which meets the second sentence of D1
outright, and the write responses of each ID come back in issue order (C1),
so each stream retires through a queue.

==== =================================================== ======================================== ========================
ID   stream                                              transactions                             data beats
==== =================================================== ======================================== ========================
0-3  fetches of slice 0 to 3, recovery reads of entries  read, one beat                           1
4    log records                                         append bursts, recovery reads of records 1 or 2
5    free-block stacks                                   push bursts, pops                        1 to 4 (pushes), 1 (pops)
6    remap entry writes                                  write-back, write-through, recovery      1
                                                         rewrite and revert
7    header                                              slice words, epoch word, bump words,     1
                                                         header reads of a recover start
==== =================================================== ======================================== ========================

Reads stay single beats. Fetches are one entry, a channel has at most one
pop in flight, and the recovery, which runs while the refill is stopped,
issues one control job at a time. At most eight reads are ever in flight, so
the read limit of A7 is never reached. The issue stage still counts them and
holds a read at 16.

What each job issues
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 30 40

   * - job
     - release 1.0
     - release 1.1
   * - log append
     - one record write
     - one beat of an append burst of up to two
   * - write-back (eviction, flush)
     - one entry write
     - one entry write
   * - fetch
     - one entry read
     - one entry read
   * - drain write-through
     - one entry write, response when durable
     - one entry write, response when queued
   * - drained record
     - push, then header word
     - the block pushed in a burst while the FIFO is full, else recycled
       after the progress word, and the progress and the stack top in
       batched header words
   * - refill
     - pop and header word, or bump word
     - recycled block, else pop and header word, else bump word
   * - commit
     - flush, 4 header words, epoch word
     - 4 header words during the flush, then the epoch word
   * - start and recovery
     - one control job at a time
     - unchanged

Log records in bursts
~~~~~~~~~~~~~~~~~~~~~

An append from a slice goes into that slice's record buffer. The buffer
closes and its records leave as one ``INCR`` burst of ``len`` + 1 beats at the
record address of its first index when any of these holds:

* it holds two records,
* the next append's index is not the next one, or its parity differs (the
  epoch flipped),
* the next index would be 256, the end of the 2 KB log region, so a burst
  never crosses a region or a 4 KB boundary (A2),
* an entry write of the same slice that holds an open shadow waits for it
  (rule D2 below),
* the oldest record has waited 16 cycles, or the host port has closed for a
  commit.

Two records is what the cell ceiling allows (see "Walker budgets"). With
bursts of two the port already bounds the appends more tightly than the slice
channel does. Buffers of four records would cost about 1,300 cells more and
save 12 cycles of a loaded epoch.

Drained records and blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 walker gives ``walk_req_ready`` when it loads an entry write into the
AW queue, when the fetch compare takes a fetch, or for an append when the
request enters the record buffer, so every request that a slice has handed
over is queued or buffered. The slice offers a drained record on ``free_*``
only after ``walk_rsp_valid`` for its write-through. For a write-through that
response now follows the ready by one cycle, and does not wait until the write
is durable. The spine takes the record with ``free_ready`` as soon as the
channel's free buffer has room, counts it and keeps its block. The obligations
that the slice's wait used to meet then lie with the spine.

The progress follows the slice's two marks. The entry writes all carry ID 6
and retire in grant order, so once the count of retired entry writes reaches a
mark's count of granted ones, every entry write granted before the mark is
durable, among them the write-through of every record that the mark counts.
The mark's passed bit is then set, and it stays set until the mark is used or
cleared. The counts are five bits wide, and a mark that waits for a header
word can see more than 16 further entry writes retire, after which the bare
comparison would read it as not passed again. When a record is taken or a
push is granted, the newer mark is set to the counts of that moment, or the
older one if that is free. When the older mark has passed, a header word may
move ``progress`` to its record count, and the newer mark becomes the older.
A record therefore waits at most for the write-through of the record taken
after it, about 20 cycles more than a count for each record would cost, and
the marks take 40 bits a slice.

Marks belong to the drain of one log. Both marks of a slice are cleared when
its commit header word is built, which is the word that changes
``drain_log``. Commit step 1 has by then seen the drain finished, with the
closed log's count durable in ``progress``, so the cleared marks counted no
record that still needs them. The drain counts as finished from the
response of the word that moves ``progress`` to the closed log's count until
the flip. In that time every push of the channel counts as covered, those
granted before it and those granted during it, and every block in the free
buffer may be recycled, because the durable ``progress`` passes every record
of that drain. A push granted in that time sets no mark. A mark therefore
always holds a record count of the drain in the bookkeeping, and a mark of one
drain never moves the next drain's ``progress``.

A freed block leaves the free buffer in one of two ways:

* While the slice's FIFO is full (``refill_ready`` low), the block is pushed
  onto the channel's stack, in one burst of up to four beats with the other
  blocks of the buffer and above every push still pending. The burst is
  granted when the buffer holds four blocks or the drain's last record, or
  when its oldest block has waited 32 cycles. The entries are free at the
  grant, and an offered burst leaves the buffer only by its grant or by a
  release from the east end (see "Issue stage").
* Otherwise the block waits until a durable header word has moved
  ``progress`` past its record, and then goes to the slice's refill register
  (a recycled block). A full buffer pushes its oldest block alone.

A push can go out before the progress passes its record, because an index at
or above the stack top belongs to nobody. A header word raises the top over
pushed blocks only when their pushes are durable, every block below them is
under the top, and a mark that counts their pushes has passed, so the word
itself moves ``progress`` past their records. The top and the progress then
pass a block in one word, as in release 1.0. After a finished drain the pushes
count as covered without a mark, as above. A push is granted only when the
blocks of its channel that are pushed and not yet under the top, with its own
burst added, number at most 12, and a burst is split where it would cross a
4 KB boundary (every 512 entries). A record with ``no_block`` set only moves
the progress.

The refill takes a recycled block first, then the stack top, then the bump
pointer, and it does not issue a pop while the channel's free buffer holds a
block that waits for recycling. Pops stay single-beat reads with one in
flight per channel. The bookkeeping top is lowered only when the pop's data
returns, never at its issue, and the channel's pushes wait from the pop's
grant until the word that lowers it is durable. The popped block is offered
only after that word is durable, and the bump word is written before its
chunk's first block, both as in release 1.0.

Over many epochs the blocks balance. Each first write takes a block from its
slice's FIFO and gives its record a block to free. A FIFO that the host's
writes have drawn down is therefore filled again by recycled blocks during
the next drain, and blocks are pushed only while it is full.

Header words
~~~~~~~~~~~~

Each slice has at most one header word in flight. The word is built from the
slice's bookkeeping when it is loaded and carries every change made since the
last one (counts, ``drain_log``, ``progress`` and stack top). A new word is
issued when the previous one has its response and one of these is pending:

* a passed mark that moves ``progress`` by four records or more, or to the
  drain's last record,
* a passed mark that covers a block waiting for recycling while the refill
  register is free,
* a raise over durable pushes, when no record waits for its mark or when a
  pop waits for the raise,
* a lowered top after a pop,
* the commit's word.

Behind the loaded controller this gives one word per four records, about
every 80 cycles, more than twice a word's latency. A second word in flight would shorten
no wait that bounds a figure, so we keep one. A slice's header word in DRAM
then may hold only two values, the durable one and the one in flight, when D6
and D7 are checked.

Ordering rules
~~~~~~~~~~~~~~

The issue stage checks each transaction against the rules below before it
takes part in arbitration. Every check reads registered state, either the
tables above or counters kept per slice, channel and kind, masked by the
grants that the state does not show yet.

.. list-table::
   :header-rows: 1
   :widths: 5 70

   * - rule
     - how the 1.1 walker keeps it
   * - D1
     - A fetch is taken from its input register into the shared fetch
       compare, one slice at a time, and compared with every slot of the
       entry-write table. It waits while a slot of its slice matches
       ``line[11:0]``. A false match only delays the fetch until that write
       retires, and the key takes ``line[11:8]`` as well as the set bits so
       that a fetch rarely matches the write-back of its own victim. A pop
       reads an index below the top, where every push is durable, and a push
       goes at or above it. A pop also waits while a push of its channel is
       in flight or not yet under the top, and a push waits for a pop of its
       channel as under D7. The two are never eligible in one cycle, so they
       can't be granted together before either grant shows. A pop and a push
       then never meet on one index and the stack never gets a gap. Record
       and header reads happen only during a start, one at a time. The
       slice writes a line only after its fetch has returned, so a write
       never meets a read of its address. Two writes to one address share an
       ID.
   * - D2
     - An entry write that holds an open shadow waits until its slice's
       record buffer is empty and no append burst of the slice is in flight,
       and its wait closes the buffer. The slice's requests are taken in
       program order, so the line's append is among those. A record write
       overwrites a record of two epochs before, whose line can hold a shadow
       of the region's parity in DRAM only through an entry write that has
       passed this check, so the line's own append is durable first.
   * - D3, D4
     - Entry writes are held while the epoch word is in flight. Closed
       shadows are never written, because a flushed entry with one is clean
       until a write or the drain changes it.
   * - D5
     - The epoch word waits for the response of each slice's commit header
       word, for ``cmt_done`` of every slice, and until no entry write,
       record write or slice header word is in flight or waiting in a record
       buffer, an input register, the grant register or the AW queue.
   * - D6
     - A header word moves ``progress`` only to the record count of a mark
       whose entry writes are durable, so the entries of the records it
       passes are canonical in DRAM. ``progress`` and the counts change only
       in the walker's own bookkeeping, and with one word in flight per slice
       no word can hold a lower ``progress`` than one before it. The commit's
       word changes ``drain_log`` and the count only after the drain has
       finished (commit step 1), and the slice's marks are cleared when that
       word is built, so the new drain's ``progress`` moves only to counts of
       marks set in that drain.
   * - D7
     - A push goes at or above the bookkeeping top and above every push
       still pending. It waits from the grant of a pop of its channel until
       the header word that lowers the top for that pop is durable, so it
       lands above every top the word may hold and is issued after the word
       that lowered the top. A word raises the top only over pushes that are
       durable, from the top of the durable word upwards. The top is lowered
       in the bookkeeping only when a pop's data returns, after which no push
       of the channel is granted until the lowering word is durable.
   * - D8
     - A word raises the top over a block only when a mark that counts the
       block's push has passed, and the word moves ``progress`` to that
       mark's record count or beyond, or when the slice's drain has finished
       and the durable ``progress`` already passes the block's record. No
       record drained under the word then frees the block, and the
       write-through of its record is durable, so no entry names it. A block
       under the top is in no entry and no FIFO, and every index that a
       word raises over holds a push issued after the top was last lowered
       below it (D7), so no other index below the new top holds the block.
   * - D9
     - The slice can name only blocks from its FIFO. The spine offers a
       recycled block after the ``progress`` word, a popped block after the
       lowering word and a bump block after the bump word, each durable. A
       recycled block is never pushed. A block in a push offer goes to the
       refill register only after the east end's release, which it sends
       only for an offer it has not granted, so a block is never both pushed
       and in a FIFO.
   * - D10
     - The initialise runs as one control job at a time, as in release 1.0.

The holds are on single transactions and end when a transaction already in
flight retires, or when a record buffer that the hold itself has closed is
sent. A record buffer behind a push offer waits at most for the east end's
answer to a withdrawal, which no transaction holds. None needs the port to be
empty, and none waits on a transaction that waits on it.

Commit and drain
~~~~~~~~~~~~~~~~

The steps of "Kelvin-SCE interface", section "Commit", stay, and release 1.1
overlaps them where no rule orders them:

1. The sequencer waits until every slice's drain is finished in DRAM, that is
   until the header word that moved ``progress`` to the closed log's count
   has its response. Blocks still waiting in a free buffer, or pushed and not
   yet under the top, do not hold it.
2. The host port closes, and the sequencer waits for the router, the
   repeaters and the slices as before. Every record buffer then closes.
3. ``cmt_flush`` goes to the slices, and each slice's commit header word is
   issued as soon as that slice has no other header word in flight. The
   slice's marks are cleared when the word is built. The write-backs of the
   flush go out up to 16 at a time.
4. The epoch word is issued under D5 above.
5. The flip is unchanged.

From step 3 until the epoch word's response, slice header words other than
the commit's are held, so a pop's lowered top and a raise over pushes are
written by the commit's own word or after the epoch word. Pops, recycled
blocks and bump blocks may still be offered once their words are durable.

After the flip each slice drains its closed log. The drain's write-throughs
and header words overlap the host's first writes and their append bursts, and
the drains of the four slices overlap one another. A write-through that holds
an open shadow, for a line written again before its record drained, waits
for its slice's appends (D2).

Limits, errors and mode changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset with transactions in flight abandons them, as in release 1.0.
By C4 a write without a response lands before ``rst_n`` rises or never, and
each word of a burst that was cut off may hold its old or its new value, as
"DRAM copy" defines for any outstanding write. Every rule was checked against
both values of each word, so the copy that the recovery reads meets the
recovery's conditions. The new buffers lose their contents:

* appends still in a record buffer, whose entries never reached DRAM with an
  open shadow (D2),
* drained records whose ``progress`` was not yet durable, which the recovery
  drains again, and whose blocks may lie pushed above the top, where they
  belong to nobody,
* blocks in a free buffer whose ``progress`` was durable, waiting for
  recycling or in a push offer, which are leaked, up to four for each
  channel,
* pushed blocks whose ``progress`` was durable and that were not yet under
  the top, which are leaked, up to 12 for each channel, because a push is
  granted only when its whole burst fits under that count.

The testbench's DRAM model must therefore land each beat of a write that the
reset cuts off on its own, at random, so that a burst can leave some words new
and others old (design review R4-9).

In release 1.1 an error response keeps the outcome of design review R3-11.
It sets ``STATUS.AXI_ERROR``, a burst's one response stands for all its
beats, and an error on any read beat counts. The walker otherwise treats the
response as ``OKAY`` and does not retry. Release 1.2 adds the copy-lost mark
(see "Release 1.2").

A recover start is taken only while the engine is stopped, after a reset or
a failed header check, so nothing is in flight and the buffers are empty. In
release 1.2 a lost mark can still be in flight after a failed check, and the
start's read of word 5 waits for it (D1). The
recovery keeps its one control job at a time and takes as long as in release
1.0.

A ``CTRL.COMMIT`` during a drain waits in step 1 for that drain's last header
word. A refill in flight goes on through the commit. Its pop finishes, and its
lowering word waits until the epoch word has its response. This costs the
refill about one word's latency but never holds the commit, because the
sequencer never waits on the refill. The channel's pushes wait for that word
too, and so does the free port once the free buffer is full, which can happen
only in the next drain, after the flip.

A walk queue fills when the spine holds its slice's next request: all 16 write
slots are taken, the AW or W queue has no room, the record buffer is full and
waits for a slot, or an entry write or fetch waits under D1 or D2. The slice
then stalls at its merge stage as in release 1.0, and the host requests behind
it wait in order. Each hold ends when a write in flight retires or the port
takes a queued transaction, so the queue always moves again. The free port is
held only while the channel's free buffer is full and its push waits, for a
pop's lowering word (about 70 cycles at the loaded setting) or until its
burst fits under 12 blocks pending above the top.

A slice whose pool runs short gets recycled blocks as soon as its drain's
progress words are durable, ahead of its stack and bump range.
``STATUS.POOL_EMPTY`` is set while a channel's stack is empty, its bump range
is used up and its free buffer holds no block. Writes to that slice wait at
the router's head as in "Design review", row T-4, and reads go on.

Walker budgets
~~~~~~~~~~~~~~

**Loaded first-write rate.** The loaded phase of the ``writes`` run measures
two epochs from a flip. In each, 32 first writes a slice (128 lines) are
offered after the flip, the commit is requested once the host has taken them,
and every response comes 32 cycles after the last transfer, so a write holds
one of the 16 write slots for about 34 cycles (35 for a burst of two and 37
for one of four). An epoch then takes the previous epoch's drain, which the
commit waits for, followed by the commit. The host hands over its 128 lines
and the commit request arrives within about 250 cycles of the flip, well
before the drain ends, so neither appears in the sum:

.. list-table::
   :header-rows: 1
   :widths: 64 10

   * - part of an epoch
     - cycles
   * - drain start to the first record's issue
     - 4
   * - the 32 appends of each slice ahead of its drain's write-throughs: 128
       cycles at one request per four cycles, but 64 bursts of two at 16 in
       flight for 35 cycles each take 140
     - 140
   * - 32 records, one at a time, about 20 cycles each (10 in the slice's
       pipeline, walk queue and port registers, 5 in the spine's two
       handshakes and the write-through's response as in release 1.0, 2 for
       the eligibility and grant registers of the issue stage, up to 3
       waiting for an issue slot between host requests)
     - 640
   * - last write-through's response, then its progress word (28 + 2 + 2 +
       34 + 2)
     - 68
   * - close the port, settle and quiesce
     - 25
   * - flush sweep: 48 clean sets before the dirty ones (2 each)
     - 98
   * - flush sweep: 32 dirty sets, 128 write-backs and the 4 commit header
       words at 16 in flight for 34 cycles each (132 x 34 / 16)
     - 281
   * - flush sweep: 176 clean sets (2 each) and ``cmt_done``
     - 356
   * - epoch word, issue and response
     - 36
   * - flip and reopening
     - 3
   * - total
     - 1,651

This gives 128 x 64 B / (1,651 x 1.111 ns) = 4,470 MB/s, so we predict
``first_write_loaded_mbps`` of about 4,470, 24% above the goal of 3,600. The
goal holds while an epoch stays under 2,048 cycles, which leaves 397 cycles,
enough for a drain loop of 32 cycles instead of 20. The loop is counted from
the RTL of the slice (from ``drain_issue`` to the port's ``walk_req_valid``,
and from ``walk_rsp_valid`` through ``free_valid`` and ``free_ready`` to the
next ``drain_valid``) and of release 1.0's spine, with the two registers that
the issue stage adds. It is the figure's largest term, so each cycle more or
less moves the prediction by about 2%. The free buffer does not enter the
loop. In the drain a block leaves it at a push's grant within about 65 cycles
of its record, or is recycled, and a full buffer pushes at once. In the loaded
drain about two push bursts are pending above the top before a word raises
over them, so the limit of 12 pending blocks holds no push. Taking back a push
offer costs about four cycles and delays only a recycled block or an append
burst, and neither the marks' clearing at the commit nor the exclusion of a
channel's push and pop adds a cycle to the loop.

The slice's own parts (its drain loop with release 1.0's handshakes, 580
cycles, and its sweep, 614 cycles without the port's limit) and the close, the epoch word and the flip (64
cycles) make 1,258 cycles, which caps any walker at about 5,900 MB/s in this
phase. The aim of 7,200 MB/s therefore cannot be met without a change to the
slice. The flush sweep is the larger term. A sweep that skipped clean sets
would save about 450 cycles an epoch, to about 6,100 MB/s, and is the first
slice change we would propose for a later release.

The port is not the limit. A first write costs half an append burst, one
write-back, one write-through, a quarter of a header word and its share of
the commit's five words, 2.8 writes, and a quarter of a push burst more when
the FIFO is full. With a pop and its lowering word for a block that comes
back from the stack it costs up to 4.0 writes. At 34 cycles each on 16 slots
the port alone would carry 6,700 to 9,700 MB/s. Phase by phase, the appends
fill the 16 slots (their term above is the port's bound), the drain's
write-throughs, header words and push bursts hold 6.8 + 1.7 + 1.9 = 10.4 slots
on average, and the flush fills them again. The W channel carries at most one
beat a cycle, and the appends come closest with 128 beats in 140 cycles.

**First-write rate with the fast controller.** In the first phase of the
``writes`` run the DRAM answers in the cycle after each transfer, and the
drain is again the limit. The port stays open for the whole drain of about
255 records a slice (5,100 cycles at 20 each), longer than the host needs to
fill the log, so every epoch holds its limit of 1,020 lines ("Reservation at
the host port" of "Kelvin-SCE interface", 255 records a slice).

We take a third of the lines as written again before their records drain,
the share that release 1.0.1 measured in this phase, and use it for both
terms that depend on it:

.. list-table::
   :header-rows: 1
   :widths: 64 10

   * - part of an epoch
     - cycles
   * - 255 records a slice at 20 cycles each
     - 5,100
   * - write-throughs behind appends on the slice channel, 4 cycles a record
     - 1,020
   * - write-throughs of lines written again, which hold an open shadow and
       wait for their slice's appends (D2), about 6 cycles each, 85 a slice
     - 510
   * - flush sweep: the lines written again are clean, so 170 write-backs a
       slice at one request per four cycles on the slice channel, longer than
       the sweep's pass over 256 sets at 2 cycles each (512)
     - 680
   * - close, epoch word and flip
     - 34
   * - total
     - 7,344

An epoch then takes 7.2 cycles for each of its 1,020 lines, and we predict
``first_write_mbps`` of about 8,000 MB/s. The share moves the two terms in
opposite directions. With no line written again the epoch takes 7,174 cycles
(8,190 MB/s), and with half of them 7,431 (7,910 MB/s), because the sweep is
then bounded by its pass over the sets. The 1.1 drain is faster than release
1.0's, so its share may well be lower than a third, which raises the figure by
at most 3%.

**Hits.** The router, the repeaters and the slices are unchanged, and the
walker is not on the path of a hit, so the hit rate (57,606 MB/s measured in
release 1.0.1, at least 57,000) and the hit latency (8 cycles) stay as they
are.

**Cells.** The spine synthesized to 37,296 cells in release 1.0.1, under the
sign-off configuration's limit of 45,000 (1.5 times 30,000). We estimate the
new structures from the per-bit ratios of the first synthesis, 2.0 cells a bit
for the clock-gated data pipe and 4.1 for the ingress buffer with its
multiplexers, at 2.5 cells a bit for a buffer whose entries are written
through clock gates and read at its head, and 4.1 for registers loaded
through a multiplexer. The spine has no clock gates today. A quick Yosys run
outside the flow, with the ASAP7 libraries, gave an eight-entry buffer of 34
bits 2.4 cells a bit with a clock gate per entry and 4.5 without, so the
buffers must be built with them.

.. list-table::
   :header-rows: 1
   :widths: 60 8 10

   * - structure
     - bits
     - cells
   * - record buffers, 4 x 2 records of 56 bits
     - 448
     - 1,120
   * - record buffer control, 4 x (index, parity, count, timer, beat)
     - 64
     - 260
   * - free buffers, 4 x 4 x (block, ``no_block``)
     - 464
     - 1,160
   * - free buffer control, 4 x (pointers, count, timer, offer and
       withdrawal)
     - 52
     - 220
   * - beat registers, 4 x 57, loaded through their select
     - 228
     - 935
   * - progress marks, 4 x 2 x (record count, entry writes granted, blocks
       pushed, passed)
     - 160
     - 660
   * - durable ``progress`` and stack top, and the drain-finished bit, 4 x 38
     - 152
     - 625
   * - entry-write table, 16 x (slice, ``line[11:0]``, valid), 16
       comparators and the shared fetch compare
     - 256
     - 1,020
   * - push counts with the check that a burst fits under 12, A7 and
       entry-write counts, header flags
     - 88
     - 420
   * - response queues of IDs 4, 5 and 7 and of the pops
     - 115
     - 390
   * - AW queue (2 entries), AR register, W queue (4 entries)
     - 399
     - 1,000
   * - issue stage: eligibility with the push and pop exclusion, two grant
       registers, masks, withdrawal answers, round robin over 13 write and 6
       read sources, one-hot AW, AR and W multiplexers
     - \
     - 1,050
   * - release 1.0's job registers (140 bits), job arbitration and issue
       multiplexers, and the control of ``kelvin_spine_axi`` (its output
       registers stay)
     - \
     - -1,600
   * - total added
     - \
     - 7,260

The spine would then hold about 44,560 cells, 99.0% of the limit and about
440 below it. The four slices share one fetch compare instead of having one
each, and the W queue of four beats replaces a data queue of 16 (about 2,500
cells). Registers loaded through a multiplexer, such as the beat registers,
the marks and the durable copies, are counted at 4.1 cells a bit, and only
buffer entries written through their own clock gates at 2.5.

The estimate is past our trigger of 44,000, so we expect the first synthesis
of the 1.1 RTL to take the first fallback, and the depths of the free and
record buffers are parameters of the RTL. Above 44,000 the free buffers go to
three blocks (about 380 cells fewer, 44,180, pushes in bursts of three and
0.7 more slots held in the drain, with no change to the loaded sum). If the
synthesis is still above 44,000, the record buffers go to one record (about
690 fewer, 43,490, 1,510 below the limit). Appends then go as single beats,
which takes the loaded epoch to about 1,783 cycles and the prediction to about
4,140 MB/s, still 15% above the goal.

**Timing at 1.111 ns.** The paths that the walker adds are these:

.. list-table::
   :header-rows: 1
   :widths: 20 30 30

   * - path
     - logic
     - pipelining
   * - fetch against the entry-write table
     - a 4:1 select of the waiting fetches, then 16 comparisons of 14 bits
       and their OR
     - the select loads the compare register and the result is registered,
       so a fetch issues two cycles later than now. An entry write of the
       same slice is granted before the slice's next request is taken, so
       the table holds it when the fetch is compared, and no bypass is
       needed.
   * - marks against the retired count
     - 8 comparisons of 5 bits
     - the count is updated from the registered response, and the result is
       registered per mark into its passed bit, which stays set
   * - grant
     - registered eligibility masked by the two grant registers, round robin
       over 13 write sources, the A7 count raised from the OR of the grant
       bits
     - into the grant register and the counts. The masks, including a
       source masked by its withdrawal, and the choice of the A7 threshold
       are two gates before the round robin. The push and pop exclusion
       sits in front of the eligibility register.
   * - load
     - one-hot multiplexers of 47 address and 64 data bits, selected by the
       grant register
     - into the AW and W queues. The sources are registers, and those of the
       slice groups lie up to about 180 um west of the queues, a wire with
       only the multiplexer at the east end after it.
   * - burst assembly
     - ``awlen`` from the registered count, address by concatenation, the
       4 KB split as a 10-bit sum on the stack top and the push count
     - all computed from registers when the buffer closes
   * - beat register
     - a 2:1 select of a record or a block, and the next beat chosen by the
       registered beat counter
     - at the group. The grant register's notice crosses from the east end
       with no logic in front of the wire and loads the second beat in the
       cycle in which the first is queued, so the beats follow one a cycle.
   * - DRAM inputs
     - ``dram_b*`` and ``dram_r*`` arrive 610 ps into the cycle
     - registered with no logic before them, ``dram_bready`` and
       ``dram_rready`` held high from a register, since every response has a
       place reserved at the grant

Release 1.0.1 closed with its worst setup path at +9.0 ps, on the bound of
``rst_n`` to ``dram_wvalid``, and record 017 at ``u_walker/job_data[51]``
(+5.5 ps), where the sequencer's state is decoded through AND gates into the
walker's job register. In the 1.1 issue stage the grant register stands
between the round robin and the multiplexers, so no decode is in series with
a wide load. The gating by the raw reset stays on the same output registers.
Signals from the east end to the slice groups, such as a grant's notice and
the release of a source, leave a register and enter one with no logic in
front of the wire.

**Floorplan.** The spine stays 55 um high. In the layout of release 1.0.1 its
east end, where the walker, the sequencer and the register port sit next to
the DRAM and register pins, is the densest part, and the middle of the spine
around the channel between the slice columns is the sparsest. The slice
floorplan puts the walker, refill, free and commit pins on the east half of
each slice's spine edge. For the near pair that is the stretch just west of
the near and far cut, and for the far pair the stretch from the middle of
``u_slice1`` and ``u_slice3`` to the die's east edge, which is the east end.

The slice groups (record and free buffers, marks and beat registers) hold
about 4,350 cells, about 1,090 a slice. Each group gets a placement region of
its own in the top floorplan script, found by instance name: the near pair's
in front of the east half of ``u_slice0`` and ``u_slice2``, beside their pins,
and the far pair's in front of the west half of ``u_slice1`` and ``u_slice3``,
east of the cut next to the far-pair repeaters and up to about 60 um west of
their pins. The input registers of every slice stay at its pins, so the slice
port budgets of "Slice port budgets" hold as they are. The east end takes the
issue stage, the queues, the entry-write table, the push counts and the
header state with its durable copies, about 4,510 cells, less the about 1,600
of release 1.0's job logic that they replace there. It grows by about 2,910
cells, about 430 um2 at the top's present 0.147 um2 a cell (5,472 um2 of top
cells in release 1.0.1's sign-off run for 37,296 synthesized cells), two
fifths of what the walker adds.

Each group sends east its beats and its single-beat data on one 64-bit path,
with address and control, fewer wires than the 252 a slice for which the cut
between the pairs was sized (design review DR-9). In front of the far slices
the far pair's requests run west to their groups and the groups' output runs
back east, about 2 x 250 wires, which with the near pair's 2 x 115 stays well
under the 1,196 of that cut. CI's global placement of the top shows in its
placed picture whether the groups stay in their regions.

Walker as built
~~~~~~~~~~~~~~~

The RTL of release 1.1 (``kelvin_spine_walker``, its port stage
``kelvin_spine_axi`` and the commit steps of ``kelvin_spine_sequencer``)
keeps the structures, streams, IDs and ordering checks above. Where it
departs from them, it does so to fit the cell limit or because a simpler
mechanism gives the same guarantee. None of the departures changes a rule of
"Ordering in DRAM", and the walker model's runs check any walker that keeps
those rules, so they were not repeated.

.. list-table::
   :header-rows: 1
   :widths: 24 60

   * - item
     - as built
   * - buffer depths
     - Free buffers of three blocks and record buffers of one record, the
       plan's two fallbacks, both parameters of the RTL
       (``FREE_DEPTH``, ``RECORD_DEPTH``). Appends go as single beats and
       pushes in bursts of up to three.
   * - eligibility
     - The deep checks of a slice's header word, push, pop and bump word
       are decoded from the state registers and registered, and used a
       cycle late; the other sources' checks are decoded each cycle. Every
       count and busy bit that a grant changes (A7 counts, the entry-write
       table, push, pop and header-word busy bits, record and push locks)
       is set at the grant itself. A bump word's answer moves the durable
       bump pointer in the cycle in which it clears the busy bit, so it
       also clears its channel's registered bit. A take or a push in the
       cycle before a header word's load can rewrite a mark and move the
       word's progress back to the older mark, so such a word drops the
       raise that was registered beside it (D8). A stale registered bit
       can therefore only delay a source or, for a header word, issue one
       that carries nothing new.
       A channel's pop bit is loaded low whenever its push bit is loaded
       high, so a push and a pop of one channel are never granted together
       (R4-13), and the grant register masks the source whose load it
       holds (R4-2).
   * - drained records
     - A slice's ``free_*`` record is taken only while the slice's input
       register holds no walker request, so that it follows every earlier
       request of the slice, as "Walker, refill and drain handshakes"
       requires.
   * - request handshake
     - The walker's ``walk_req_ready`` is a one-cycle pulse, and its
       registered copy of ``walk_req_valid`` is ignored for three cycles
       from the pulse. A slice must therefore drop valid, or show its next
       request, by the second cycle after the pulse: valid may stay high in
       the first cycle after it only. ``kelvin_slice`` drops it in the cycle
       after it sees the pulse.
   * - beat registers and withdrawal
     - None. The port stage loads each beat straight from the record or
       free buffer, which is locked from its grant until its last beat is
       loaded. A push is chosen at the east end from the buffer's state and
       is never taken back, so no withdrawal is needed. The free buffer
       shifts towards its first entry as blocks leave it.
   * - data queue
     - Two beats instead of four. A burst's first beat is loaded with its
       address, and the later ones follow as the queue makes room. No other
       write is granted before the last one is loaded.
   * - pushes
     - One push burst in flight per channel, granted when the buffer is
       full (its oldest block alone while the FIFO has room) or while the
       FIFO is full and the oldest block has waited 31 cycles or the drain
       has handed over its last record. A push may be granted while a popped
       block waits for the refill register, since its lowering word is
       durable by then.
   * - pops
     - A pop waits until its slice has no header word in flight, so it reads
       below the top of the durable word.
   * - header words
     - A slice's word is issued whenever a passed mark moves ``progress``,
       a raise is possible or a lowered top waits, with one word in flight,
       which batches about two records a word in the loaded drain.
   * - marks after a finished drain
     - A push granted after the drain has finished still sets a mark, with
       the closed log's record count, instead of setting none. The commit
       header word clears both marks and the taken-record count, so no such
       mark reaches the next drain. A push granted after the commit word
       and before the flip sets a mark with a count of zero, since no
       record of the next drain is taken before the flip, and that mark can
       move ``progress`` past no record. Only one write source is granted
       in a cycle, so a push is never granted in the cycle in which the
       commit word is built. The walker unit bench's case ``r4_11`` pushes
       after the finish and after ``cmt_flush``, but not after the commit
       word. The top bench's commit run reaches the push after the commit
       word.
   * - commit
     - The sequencer hands the four commit header words to the walker as
       control jobs right after ``cmt_flush``. From the first of them until
       the epoch word's response the walker holds every other slice header
       word.
   * - response queues
     - The stack queue holds four entries (one push per channel) and the
       header queue eight (four slice words, one bump word at a time, one
       control word).
   * - storage
     - Buffer entries, the entry-write table, the control job's registers
       and the response data are written through clock gates of their own
       (``kelvin_spine_store``).
   * - bump pointers
     - Set by the answered bump words of the initialise, or by those that a
       recover start reads, instead of at the start's configuration load.

Release 1.2
-----------

Release 1.2 changes what the engine does after an error response on the DRAM
port. Release 1.1 set ``STATUS.AXI_ERROR`` and went on as if the response had
been ``OKAY``, so a commit's epoch word could follow a write that never landed,
and the sticky bit did not survive a power loss (design review R3-11). The
walker now writes the copy-lost mark over channel 0's bump word, which fails
every later header check, and holds its other writes until the mark is
answered (rule D11). After the error it sends header words 0 and 5 as lost
marks until the core reset. The recover start's header check also fails on an
error response to one of its reads. "Kelvin-SCE interface" gives the rule and
every outcome, and "Kelvin-SCE models" the error model that checks them.
Without an error response the engine issues the same transactions in the same
cycles as release 1.1, so every figure of release 1.1 stands.

The release was asked to make the mark the engine's next DRAM write after an
error response, with no other write from that response before the mark's
response and no epoch word after it, so that every recover start from the
mark's response on fails the check. The host port, commits, drains and the
refill were to go on with no hang, no host request lost or doubled and no
block handed out twice. The engine meets this except in three cases, which
"Error responses" in "Kelvin-SCE interface" states with their reasons: up to
three writes granted before the walker saw the response still go ahead of
the mark, a block can be handed out twice when DRAM loses a write or returns
wrong data, and a controller that fails every write to header word 5 stalls
the engine until a core reset.

The change stays inside ``kelvin_spine_walker``. Its port stage
``kelvin_spine_axi`` is unchanged, because the walker builds the address and
data that the queues load. The walker gains:

* two registers, ``lost_due`` (set by any error response that the walker
  sees, cleared when a lost mark is granted) and ``lost_out`` (one bit, set
  at a mark's grant and cleared by its response). ``copy_lost`` is the sticky
  error bit behind ``STATUS.AXI_ERROR``, which any error response sets and
  only ``rst_n`` clears, so it needs no register of its own,
* a second request on channel 0's bump-word source, which already addresses
  header word 5 with ID 7. It is raised while ``lost_due`` is set, no mark is
  outstanding and the control job is not reading word 5 (D1), and a mark's
  grant leaves channel 0's bump word free,
* the grant hold, which masks every other write source while ``lost_due`` or
  ``lost_out`` is set,
* the substitution, which loads word 5's address and all-ones data for a
  grant of channel 0's bump-word source or a control write of header word 0
  or 5 while ``copy_lost`` is set, and leaves the entry in the header queue
  as it was, so its response retires the write that it replaces,
* the control job's header check, which also fails on an error response to a
  header read and on ``copy_lost``, and a control read of word 5 that waits
  while a mark is outstanding.

At most one mark granted for ``lost_due`` is outstanding at a time. An error
response that comes while one is outstanding, the mark's own included, sets
``lost_due`` again, and the next mark is granted after the first one's
response. Other writes stay held until a mark's response leaves no error due.
A mark that replaces an epoch word or channel 0's bump word sets neither
register and holds nothing back. The header queue has eight entries and holds
at most seven: four slice words, one bump word, one control word and the
mark.

Writes that the walker granted before it saw the error response still go
out ahead of the mark. D11 allows N = 3 of them, counted from the cycle
``t`` of the response's handshake, and the count follows from the pipeline:

* The retire stage registers the response, so the walker sees it in
  ``t + 1``, and ``lost_due`` holds the round robin from ``t + 2``. Writes
  held in the address queue or the grant register in ``t``, and those
  granted in ``t`` and ``t + 1``, still go out.
* A write is granted only when the address queue and the grant register hold
  at most one write between them, so they never hold more than two.
* A grant in ``t + 1`` needs them to hold at most one write in ``t + 1``.
  With it, three writes go out only when the port takes one in ``t`` itself,
  and without it at most two.

For example, in cycle ``t`` the port takes write O from the queue's head and
the walker grants write P. In ``t + 1`` P sits in the grant register, the
queue is empty, and the walker grants write H. O, P and H go out, and the mark
is granted once P has left the queue. A response that the walker sees in
``t + 1`` changes the tables and counters at the end of that cycle, so no
write that it releases can be granted before ``t + 2``, when the hold is on.

Release 1.1 is signed off on its routed top, which took four runs from an
empty build folder to reach (record 023). The change touches one unit at the
east end of the spine and no port, slice, floorplan, clock tree or power
grid, so we make it as an ECO on that database rather than rebuild the top.
``rtl/`` and ``flow/`` stay as they are, and ``make`` still rebuilds release
1.1. The RTL change is a patch in ``eco/`` that ``make`` applies to a copy in
``build/eco/rtl/``, and the bench change a patch applied to a copy of
``tb/`` in ``build/eco/tb/``. The patched walker is synthesized, its new and
changed cells are placed in the walker's region of the routed top, and only
their nets are routed again.

The ECO's own targets rest on this estimate of the patch:

=================== ============ ==========================================================
item                estimate     derivation
=================== ============ ==========================================================
new registers       4 to 6       ``copy_lost`` and ``lost_due``, and 2 to 4 bits of ``lost_out``
changed registers   about 220    input logic of the walker's grant, kind, index, beat and
                                 mask registers (about 50 bits), the port stage's two address
                                 and two data entries (about 140 bits of which only the word
                                 index and the data change), the header queue (32 bits) and
                                 the control job's check (1)
cells added         150 to 400   about 40 for the round robin's new source and the hold, 64
                                 to force the data, 20 for the word index and the
                                 substitution test, 30 for the flags and the count, 20 for the
                                 header queue and the check, and up to twice that after
                                 buffering and repair
nets rerouted       200 to 450   one or two a new cell, plus the nets of changed registers
                                 whose driver moves, each touching a driver and two or three
                                 loads, 600 to 1,400 pins
=================== ============ ==========================================================

The patch as built adds two registers, ``lost_due`` and ``lost_out``, below
the estimate, because ``copy_lost`` is the existing sticky error bit and at
most one mark made due by an error is outstanding at a time. Counted on the synthesized netlists (record
027), the rest of the estimate was far too low. The grant hold reaches every
register that a grant updates through the round robin, so 624 register
inputs change, and synthesis maps those cones anew. Where the new logic is
an old net gated by the new registers, the new gate takes the old net over
(98 nets), and the other 219 register inputs get copies of their new cones:
1,381 new cells, 2 registers and 25 ties, while 1,063 old gates are left
without a load. The ECO's own targets follow from these counts:

=================== ========== ===============================================================
figure              target     derivation
=================== ========== ===============================================================
``cells_added``     1,600      1,408 of the patch, 43 repair buffers of the first run, and
                               about 10% for the repair after routing
``cells_removed``   1,150      1,063 dead gates and about 8% for gates that repair frees
``cells_moved``     0          every start cell is locked while new cells are legalized
``cells_resized``   120        31 sizes and threshold-voltage swaps of the first repair, and
                               the SLVT swaps of the routed ECO (19 in release 1.1's own)
                               with room for a few times as many
``nets_rerouted``   6,000      2,844 nets whose pins changed, and as many again for the
                               router's neighbours of new cells
=================== ========== ===============================================================

Sizes and floorplan
-------------------

Macros
~~~~~~

====================== =================== ============= ================== ============== ======
macro                  per slice           LEF size (um) Liberty area (um2) LEF area (um2) power
====================== =================== ============= ================== ============== ======
``fakeram_256x64``     6 (4 data, 2 log)   16.72 x 42.0  687.97             702.24         2.5 mW
``fakeram_256x128``    1 (tags)            16.72 x 84.0  1,375.94           1,404.48       4.5 mW
``fakeregfile_128x64`` 1 (free-block FIFO) 8.36 x 33.6   275.19             280.90         2.5 mW
====================== =================== ============= ================== ============== ======

From the Liberty areas a slice holds 6 x 687.97 + 1,375.94 + 275.19 =
5,779 um2 of macros. The 5,899 um2 used for the outline is the sum of the LEF
outlines (6 x 702.24 + 1,404.48 + 280.90 = 5,898.8 um2), which is what the
floorplan must hold, and we keep it. Macro power is 6 x 2.5 + 4.5 + 2.5 =
22 mW per slice and 88 mW in all.

Slice outline
~~~~~~~~~~~~~

The outline follows from trial synthesis, at 53% utilization and a depth from
spine edge to outer edge of 1.4 times the width::

   core area = (cell area + macro area) / 0.53
   width     = sqrt(core area / 1.4)
   depth     = 1.4 x width

At 3,200 um2 of cells after scan and repair, (3,200 + 5,899) / 0.53 =
17,168 um2, which gives a width of 110.7 um and a depth of 155.0 um. We use
111 um by 155 um until the first synthesis gives the real cell area.

Standing, the eight memories need 6 x 42 + 84 + 33.6 = 369.6 um of column,
and two columns give only 2 x 155 um at the first estimate. We first laid the
logs turned in the outer corners, but a turned ``fakeram`` has its M4 pins
along its bottom edge, where M4 runs parallel to the edge, and the router found
no access point for them (``runs/004_upright_logs.rst``). The logs therefore
stand upright above the columns, and the slice grows to fit them. Seen from a
north slice with its spine edge at the bottom:

* The five lookup memories stand in two columns against the west and east
  edges, starting at the spine edge, with their pins facing the centre. The tag
  memory and one data memory are on the west (MY, 84 + 42 = 126 um), three
  data memories on the east (R0, 3 x 42 = 126 um). Stacked memories stand
  0.288 um apart, since the end pins of one and the edge of the next broke the
  M4 spacing when they touched, so each column is 126.6 um.
* The two log memories stand upright in the outer corners above the columns,
  the west one MY and the east one R0, so their pins face the centre too. The
  depth floor is 126.6 + 0.384 + 42 = 169.0 um, which sets the die at
  120.1 um by 170.1 um, a depth of 1.42 times the width (design review DR-8).
  The media pins run on M5 along the outer edge, over the logs where needed,
  because the memories block only M1 to M4.
* Every memory sits on the M4 track grid (48 nm), because pins 30 nm off their
  tracks had no way out (``runs/005_memory_track_grid.rst``).
* The FIFO (8.36 um by 33.6 um) stands beside the east column next to the merge
  stage, at least 8 um clear of the column and far enough west that two whole
  M5 strap pairs cross it (84.06 um), since its supply enters only there.
  Macros and halos take 2 x (16.72 + 2) + 8.36 + 2 = 47.8 um of the width,
  which leaves a centre channel of about 70 um for the pipeline.
* The picture shows the slice rebuilt at 4e4a959 (memories blue, the FIFO's
  soft blockage hatched, spine edge at the bottom).

  .. image:: images/kelvin_slice_routed.png
     :width: 240

* The write-data pipe runs up the centre beside the lookup stages, stage by
  stage, so that it stays aligned with them.
* Spine-edge pins are on M5 and M3, with ``clk`` on M5 in the middle, the
  request group west of it and the walker, refill, drain and commit groups
  east. M3 pins stand only in the channel between the columns, because the
  memories block M1 to M4 and an M3 pin in front of them can be left only
  along the edge. M5 pins run along the whole edge. Outer-edge pins are on M5.
  Each pin keeps 0.25 um clear of the M5 strap pairs, so that the edge rows'
  rails get their via stacks to the straps
  (``runs/009_slice_rails_and_slew.rst``).

Macros keep a halo for their pins, the channels between macros get soft
blockages, and a gap between a macro and the slice edge is either zero or wide
enough for tapped rows.

Die and spine
~~~~~~~~~~~~~

The slices sit in two rows around an east-west spine. Slice 0 is north-west,
slice 1 north-east, slice 2 south-west and slice 3 south-east, and the south
row is mirrored about the spine axis (MX). Every slice has its spine edge on
the spine and its outer edge on the die edge next to its media controller. The
channel between the two slices of a row is 10 um and holds no cells, so the
spine and die are 2 x 111 + 10 = 232 um wide.

The spine height is set by the worst east-west cut, between the near and far
slices. There the far pair's request groups (2 x 331 wires), the near pair's
walker, refill, drain and commit groups on their way east (about 2 x 252) and
scan and control (about 30) cross, 1,196 wires in all. The slices block M1 to
M6 and M7 runs north-south, so only the spine's M4 (48 nm pitch) and M6 (64 nm
pitch) carry them, 20.8 + 15.6 = about 36 tracks per um. At 60% of those
tracks the spine needs 1,196 / (36 x 0.6) = about 55 um (design review DR-9),
and the die is 232 um by 2 x 155 + 55 = 365 um. Spine logic sits in three
regions from west to east: host ingress and router, the far-pair repeaters,
then the table walker, commit sequencer and register port.

With the slice at its built size (120.1 um by 170.1 um) and a 5.4 um band at
each outer edge for the media wiring, the die of the current floorplan is
250.1 um by 406.6 um. The channel between the slices of a row is widened from
8.64 um until the east slices stand a whole M5 strap pitch (5.4 um) from the
west ones, so that the top's straps, set one core margin in, run in phase with
every slice's own and clear of their pins and the media ports.

Clock tree
----------

The top's tree is a trunk along the spine from ``clk`` at the west end. It taps
each slice's ``clk`` pin at the middle of its spine edge, and the spine's
register groups. The four slice pins are balanced to one another, and the spine
registers are balanced to the slices' internal sinks through the insertion delay
in the slice's timing view, so the spine-to-slice paths see little skew. The
near and far pairs still differ in wire from the spine, which the slice budget
must absorb. Inside the slice, the memory clock pins are taken off the tree that
the tool builds for them and hung on the register tree, and clock wires are
estimated on M5. ``csr_clk`` has a small tree of its own at the east end.

Power grid
----------

The slice grid has M1 and M2 rails and M5 and M6 straps, with its power pins on
M6. The M5 strap pairs stand on a 5.4 um pitch at an offset of 3.0 um, which
puts a pair just inside each end of the channel between the memory columns,
and they cross the memories' M4 rails, at least two whole pairs over each
memory. The top adds M7 strap pairs every 2.7 um over the slices, M5 and M6
straps in phase with the slices' own in the spine, and a mesh on M8 and M9,
fed at bump sites on the M9 straps with a 40 um pitch for each rail (about 5
by 9 sites per rail on the die). The static IR-drop limit of 2.5% per rail is
shared between the levels, since their drops add:

===================================================== ===== =========
level                                                 share at 0.63 V
===================================================== ===== =========
slice, from its M6 pins to the cells and macros       1.0%  6.3 mV
top, from the bumps to the slice pins and spine cells 1.5%  9.5 mV
===================================================== ===== =========

Signals use M1 to M6 in the slice and M1 to M7 at the top. M8 and M9 carry power
only.

Scan
----

Every register has a scan twin (full scan), and the clock gates have ``SE``
tied to ``scan_en``. The slice has eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. The top has nine: eight core chains, each running through
the spine and then one chain of each slice in turn, and one ``csr_clk`` chain
(``scan_in[8]``). A ``DLLx1`` lockup latch is placed where a chain passes into
a slice, because the near and far slices see different clock insertion. No
chain mixes ``clk`` and ``csr_clk`` registers. No chain ends on the first stage
of a synchronizer, to keep that flop's output away from a port.

Budgets
-------

The slice's port budgets are written once, in its constraints, and must hold
for all four instances. The near and far pairs see different clock insertion
and wire, and the mirror flips the pin geometry, so each budget is the worst of
the four contexts.

We budget first from estimates and close the slice against that set. The top is
then assembled and timed flat with both levels' extracted parasitics, at both
corners and in both modes. The flat slack per port group and instance gives a
second set, the slice is rebuilt against it, and the top is reassembled. Both
sets, their terms and the flat figures that changed them are kept in "Slice
port budgets".

Verification
------------

The specification and a Python reference model (``model/``) come before the
RTL. The Murphi models of "Kelvin-SCE models" are checked by
``make model``, outside CI, and each counterexample becomes a run below.

The slice bench and the top bench are self-checking and are written from the
specification by someone other than the RTL's author. The top's runs cover the
slices as they stand. Each bench has the runs below, selected by ``+test=``.

===== ================ ================================================================================================
bench run              what it does
===== ================ ================================================================================================
slice ``hits``         hits on a warm cache, one request every second cycle, prints ``FIGURE slice_hit_latency_cycles``
slice ``first_writes`` full and partial first writes to committed and never-written lines, merge sources, log records
slice ``misses``       misses with clean and dirty victims, stall and replay, bypass within one set
slice ``commit_drain`` flush, then a drain with lines rewritten before and after their record drains
slice ``full_log``     fills the log and empties the FIFO, reservations and their release
slice ``backpressure`` credits held back, ``media_done`` delayed, walker, refill and drain handshakes stalled
slice ``reset``        ``rst_n`` and ``port_rst_n`` in mid-traffic, an access in the first cycle after release
slice ``random``       random mix of the above
top   ``workload``     sustained hits with uniform interleave, prints ``FIGURE hit_mbps``, activity for power
top   ``latency``      single hits on an idle engine to each slice, prints ``FIGURE hit_latency_cycles``
top   ``writes``       first, in-place and merge writes, read back through the media model
top   ``misses``       misses and write-backs, with a DRAM model that reorders reads and delays write responses
top   ``commit``       commits under traffic, a rewrite before the drain, one owner for every block
top   ``full``         log full and pool empty, then a commit that finishes
top   ``reset_core``   ``rst_n`` in mid-traffic, in a commit, a drain and the open epoch, then recovery
top   ``reset_csr``    ``csr_rst_n`` alone during an access while core traffic continues
top   ``random``       random mix of the above with commits
===== ================ ================================================================================================

A short Icarus run checks in four-state simulation that no control output is
unknown after reset, and a scan shift simulation drives a pattern through every
chain of the netlist (8 in the slice, 9 at the top). Mutants run in CI from the
first landing whose benches pass, and coverage from RTL freeze. The findings of
the review and the run that covers each are listed in "Design review".

RTL freeze
----------

The RTL of both levels is frozen at commit cb4741a, in which the register
port began to register its request on ``csr_clk``. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, and its
commit message gives that reason.

