Kelvin-SCE interface
====================

Kelvin-SCE translates every host line address to a media address through a
remap table and never overwrites persistent media in place. This page gives
what is seen at the ports and registers of the top (``kelvin_sce``) and of the
hardened slice (``kelvin_slice``), and the outcome wherever two requests meet on
one line, set or resource. The benches and the reference model are written
from it.

All signals are active high unless the name ends in ``_n``. Every port of the
core domain is sampled on the rising edge of ``clk``, and every port of the
register port on the rising edge of ``csr_clk``.

Data formats
------------

Remap entry
~~~~~~~~~~~

One 64-bit entry per host line, kept in the slice's remap cache and in the
DRAM copy.

================ ======= ===================================================
field            bits    meaning
================ ======= ===================================================
``live``         27:0    media block of the last committed data
``shadow``       55:28   media block written in epoch ``shadow_epoch``
``shadow_valid`` 56      a shadow exists
``shadow_epoch`` 57      parity of the epoch in which the shadow was written
``valid``        58      the line holds data (it has a live or a shadow block)
``live_valid``   59      ``live`` names a block
spare            63:60   zero
================ ======= ===================================================

``live`` without ``live_valid``, and ``shadow`` and ``shadow_epoch`` without
``shadow_valid``, hold any value. A line whose entry is all zero has never been
written. Firmware must zero the remap table in DRAM before it starts the engine
for the first time.

With ``E0`` the parity of the open epoch ``E``, an entry holds an *open shadow*
when ``shadow_valid`` is set and ``shadow_epoch`` equals ``E0``, and a *closed
shadow* when ``shadow_valid`` is set and ``shadow_epoch`` differs from ``E0``.
A closed shadow is committed data. The *newest block* of a line is ``shadow``
when ``shadow_valid`` is set, else ``live`` when ``live_valid`` is set, else the
zero block. The *committed block* ``C`` is ``shadow`` for a closed shadow, else
``live`` when ``live_valid`` is set, else none.

Zero block
~~~~~~~~~~

Block ``28'hFFF_FFFF`` is the zero block. It is never allocated. The media
controller returns zeros when it is read and never writes it. The engine uses it
as the address of a read of a never-written line, and as the source of a merge
write to a line that has no committed block.

Epoch log record
~~~~~~~~~~~~~~~~

============== ======= ===================================================
field          bits    meaning
============== ======= ===================================================
``line``       26:0    slice-local line index
``block``      54:27   block that the epoch's commit supersedes (``C``)
``no_block``   55      the line had no committed block, so nothing is freed
spare          63:56   zero
============== ======= ===================================================

Media address
~~~~~~~~~~~~~

A media block is one 64-byte line. The 40-bit media address of block ``B`` is
``{6'b0, B, 6'b0}``.

Operation
---------

Reads
~~~~~

A read is looked up in its slice and passed on to the media port as a read of
the line's newest block, with the host tag. The engine never sees read data.
The media controller returns it to the transaction layer by the tag.

Writes
~~~~~~

With ``e`` the line's entry at the merge stage:

* **In place.** When ``e`` holds an open shadow, the write goes to ``shadow``
  as a plain write with the host's byte enables. The entry is unchanged.
* **First write in the epoch.** Otherwise a fresh block ``F`` is taken from the
  slice's free-block FIFO, and the entry becomes ``live = C`` (``live_valid``
  set when ``C`` exists), ``shadow = F``, ``shadow_valid = 1``,
  ``shadow_epoch = E0``, ``valid = 1``. The record (line, ``C``) is appended to
  the open epoch's log, with ``no_block`` set and ``block = 0`` when there is
  no ``C``. A write with all 64 byte enables is a plain write of ``F``. A
  write with fewer is a merge write of ``F`` whose source is ``C``, or the zero
  block when there is no ``C``.

A write that a later write to the same line follows is issued to the media port
first. Requests to different lines of one slice leave its media port in the
order in which they were accepted. Requests to different slices are not ordered
against one another.

Remap cache
~~~~~~~~~~~

Each slice caches remap entries in 256 sets of four ways, and the set of a
line is ``line[7:0]``. An entry is written back to DRAM only when it is dirty,
either on eviction or by the flush of a commit. On a miss the victim is the
lowest-numbered invalid way of the set. When every way is valid, the victim is
the way named by a slice-wide counter, which starts at 0 after reset and
advances by one (wrapping after way 3) at every such eviction. A request that
misses stalls the slice until its entry has been fetched and filled, so the
engine never holds two fetches of one slice.

Commit
~~~~~~

A commit is requested by writing ``CTRL.COMMIT``, which is ignored unless
``STATUS.RUNNING`` is set. The commit sequencer then:

1. waits for any drain of the previous commit to finish, including the write
   response of its last slice header word,
2. closes the host port and waits until the router, the spine's repeaters and
   every slice are empty, and every media write has its ``media_done``,
3. has every slice write back its dirty remap entries, and waits for all their
   write responses,
4. writes each slice's header word with its open log count, ``drain_log =
   E0`` and ``progress = 0``, and once all four have their write responses
   writes ``E + 1`` to the header's epoch word and waits for its write
   response,
5. increments ``E``, reopens the host port and starts the drain of the closed
   log in every slice.

``STATUS.COMMIT_BUSY`` is set from the ``CTRL.COMMIT`` write until step 5. A
second ``CTRL.COMMIT`` while it is set is merged into the first, and one that
meets step 5 is either merged or starts the next commit. Writes that left the
router's buffer before step 2 are part of the closed epoch, and writes that
leave it after step 5 are part of the new one. A write held in the buffer when
the port closes is part of the new epoch ("Reservation at the host port").

Drain
~~~~~

After a commit each slice reads its closed log in order and passes every
record (line, ``B``) through its pipeline as a drain request:

1. The line is looked up, and fetched on a miss like any other request.
2. If the entry holds a closed shadow, it is rewritten to the canonical form
   (``live = shadow``, ``live_valid = 1``, ``shadow_valid = 0``).
3. If the entry changed or is dirty, it is written through to the DRAM copy and
   the slice waits for the walker's response. The cache entry is then clean.
4. The record goes to the spine on the ``free_*`` port. Once the write-through
   and every entry write that the slice sent before it are durable, the spine
   raises the slice's drain progress past the record in its header word. It
   frees ``B`` (unless ``no_block`` is set) by pushing it onto the channel's
   free-block stack in DRAM and raising the stack top over it once the push is
   durable, or by handing it to the slice's refill ("Free pool and refill").

The walker of release 1.0 answers a write-through when it is durable, pushes
``B``, writes the progress and the stack top in one header word after the
push's response, and only then gives ``free_ready``. The walker of release
1.1 answers a write-through as soon as it has queued it, takes the record at
once, and raises the progress in a later header word. It may push ``B``
before that word, and then raises the stack top over ``B`` in the same word as
the progress or in a later one, or it hands ``B`` to the refill once that word
is durable.

If the line was written again in the new epoch before its record drained, its
entry holds the new epoch's shadow, step 2 leaves it alone, and only ``B`` is
freed. ``STATUS.DRAINING`` is set while any slice is draining. The next commit
waits until every drain has finished.

Free pool and refill
~~~~~~~~~~~~~~~~~~~~

The spine keeps each slice's free-block FIFO topped up. The walker of release
1.1 first offers a block that a drain of the same channel has freed, once the
header word that raised the drain progress past its record is durable. Such a
recycled block never reaches the stack. Otherwise a refill takes the top of the
channel's free-block stack in DRAM when the stack is not empty: it reads the
entry, writes the slice's header word with the lowered stack top, and offers
the block only after that write's response, so a block is never both on the
stack in DRAM and in a FIFO. Otherwise it takes the next block of the bump
pointer, which runs from ``BLOCK_START_c`` up to but not including
``BLOCK_END_c``. The bump pointer is made durable in chunks of 16 blocks,
counted from ``BLOCK_START_c`` or from the bump word that a recover start
finds, and the last chunk ends at ``BLOCK_END_c``. The header's bump word is
written with the end of a chunk before the chunk's first block is used. When
the stack and the bump range are exhausted and the spine holds no freed block
of the channel, ``STATUS.POOL_EMPTY`` is set until a block is freed.

Reservation at the host port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router takes lines into a buffer of three entries and counts, for each
slice, the log records and the fresh blocks that are free. A write reserves one
of each in its slice when its first beat leaves the buffer. One record and one
block of every slice stay spare, so a log takes 255 first writes and a write is
held while its slice has fewer than two records or two blocks free. The merge
stage releases both when the write turns out to be in place. A write that its
slice cannot reserve for waits at the head of the buffer until a record or block
is freed, and the lines behind it wait with it, since the buffer keeps the
host's order. ``host_req_ready`` depends only on the space in the buffer and on
the port being open, so reads are accepted whatever the pools hold, and a write
is never sent to a slice that could not complete it. ``STATUS.LOG_FULL`` is set
while any slice has fewer than 32 records free, and firmware should then commit.

A commit closes the host port and then waits until the router is empty. A write
held at the head for want of a record or a block counts as empty: the buffer
then stops, and sends nothing until the port opens again after the epoch flip,
so no line reaches a slice during the flush. The held write and the lines
behind it enter the new epoch, as lines accepted after the commit would. The
commit returns every record, and the drain that follows it frees blocks, so a
write held for either is sent once the port has reopened. A channel that no
drain can refill, because every block is named by an entry and no record that
frees one is left to drain, holds the port at its next write until a core
reset.

DRAM copy
---------

The engine keeps the remap table, the epoch header, two logs per slice and one
free-block stack per channel in a DRAM region that survives a power failure,
and reaches them through its AXI4 port (``dram_*``, 64-bit data, 3-bit IDs). A
recovery reads this copy as a power failure or a core reset leaves it, at any
instant, so the rules of the port are stated in terms of what DRAM may hold.

A write is *issued* at its address handshake and is *outstanding* until its
write response handshake. After an ``OKAY`` response it is *durable*, and
after an error response it may or may not have landed. An outstanding write
may land in DRAM at any time before its response, or not at all if power fails
or ``rst_n`` falls. A read is outstanding from its address handshake until the
handshake of its last data beat. At any moment a word of DRAM *may hold* the
value of its last durable write and the value of every write to it that is
outstanding.

Transfers
~~~~~~~~~

The engine uses this subset of AXI4:

.. list-table::
   :header-rows: 1
   :widths: 4 14 60

   * - id
     - item
     - rule
   * - A1
     - burst
     - ``INCR`` bursts of 8-byte beats (``burst = 1``, ``size = 3``) with 1 to
       16 beats (``len`` 0 to 15), starting at an address aligned to 8 bytes
   * - A2
     - 4 KB boundary
     - no burst crosses one
   * - A3
     - write strobes
     - all eight set on every beat
   * - A4
     - write data
     - sent in the order of the write addresses, exactly ``len + 1`` beats a
       burst, with ``wlast`` on the last beat only. The data may come before
       its address.
   * - A5
     - handshakes
     - a valid stays high until its ready, and the ID, address, length, size,
       burst type, data, strobes and ``wlast`` that it qualifies do not change
       meanwhile
   * - A6
     - IDs
     - a read of slice ``c``'s remap entries carries ID ``c``, and every other
       read and every write an ID from 4 to 7
   * - A7
     - outstanding
     - at most 16 writes and 16 reads. A write counts from its first address
       or data handshake until its response.

The four fetch IDs let the controller answer one slice's fetch without
waiting for another's, and the engine may spread its other streams over IDs 4
to 7. The walker of release 1.0 uses single beats, ID 4 for everything but
the fetches, and one transaction at a time. The walker of release 1.1 keeps
up to 16 writes and 16 reads in flight, with ID 4 for log records, 5 for
stack entries, 6 for remap entry writes and 7 for the header. It writes
stack entries in bursts of up to three beats and log records as single beats,
reads single beats, and may send a write's data before its address. Its RTL
takes the depths of its record and free buffers as parameters, and bursts of
two records need a record buffer of two.

DRAM controller
~~~~~~~~~~~~~~~

The engine requires of the DRAM controller:

.. list-table::
   :header-rows: 1
   :widths: 4 74

   * - id
     - requirement
   * - C1
     - Write responses of one ID come in the order of their write addresses,
       and the read data of one ID in the order of its read addresses, as
       AXI4 requires. Two writes of one ID to one address take effect in the
       order of their write addresses, so DRAM keeps the later value. Reads
       and writes are not ordered against each other,
       even with the same ID value, and responses of different IDs may come
       in any order. The data beats of reads with different IDs may be
       interleaved. A read returns exactly ``len + 1`` beats with ``rlast``
       on the last, and a write gets one response, after its address and all
       of its data.
   * - C2
     - An ``OKAY`` write response is given only when the write is durable.
       A durable write survives a power failure and a reset of the core
       domain.
   * - C3
     - A read of an address that no outstanding write covers returns the value
       of the last durable write to it, or the power-up contents when it was
       never written.
   * - C4
     - A write that has no response when ``rst_n`` falls lands before
       ``rst_n`` rises or never.
   * - C5
     - A write answered with an error has landed by its response or never
       lands. Each word that it covers then holds its old value or the value
       sent.

The controller may hold any ready low for as long as it needs, and is reset
with the core domain ("Reset of the core domain alone"). C4 keeps a write of
an abandoned walker job from landing after the recovery has read its word,
and C5 does the same for a write answered with an error.

An error response (``SLVERR`` or ``DECERR``) tells the engine neither
whether a write landed nor whether a read's data is right. The engine sets the
sticky ``STATUS.AXI_ERROR`` and gives the DRAM copy up for recovery, with one
write that makes the header fail the header check ("Header check"), the
*copy-lost mark*:

======== ===================================================
field    value
======== ===================================================
ID       7
address  header word 5, the bump word of channel 0
length   one beat (``awlen = 0``)
data     ``64'hFFFF_FFFF_FFFF_FFFF``
======== ===================================================

The check fails on the lost mark because bits 63:28 of a bump word must be
zero. Word 5 and ID 7 are also those of channel 0's bump word, so a bump word
of channel 0 that is still outstanding takes effect before the mark (C1) and
never lands over it.

Every error response, on B or on R, to any transaction, a lost mark's own
included, makes a lost mark due. While one is due, no write but the lost mark
is issued, apart from the few that the walker granted before it saw the
response (rule D11). At most one mark made due by an error is outstanding,
and while it is, only the writes that D11 allows go out. An error response in
that time makes another mark due, which goes out after the first one's
response. Other writes resume once no mark is due and none made due is
outstanding. Reads go on throughout, and a read's data is used as returned.

Apart from those few, the engine never writes header word 0 after an error
response, and writes nothing but the lost mark to word 5, until the next core
reset. A write that would go to either word (a commit's epoch word, channel 0's
bump word, or word 0 or 5 of an initialise) goes out as a lost mark instead,
and its response counts as the response of the write that it replaces. Such a
mark holds nothing back, so other writes and a due mark can go out while it is
outstanding. Commits, drains and the refill otherwise go on as if every
response had been ``OKAY``, so a commit still finishes and ``EPOCH`` still
counts, but nothing the engine writes can make the header pass the check again.
``STATUS.AXI_ERROR`` stays set until the core reset. "Error responses" below
gives what the engine can and can't promise after an error, and the window in
which a reset can still find a header that passes.

Addresses
~~~~~~~~~

====================== ==================================================
item                   byte address
====================== ==================================================
remap entry            ``{REMAP_BASE[7:0], slice[1:0], line[26:0], 3'b0}``
header word ``w``      ``{META_BASE[7:0], 32'h0} + 8 * w``
log record             ``{META_BASE[7:0], 32'h0} + 32'h1000 + slice * 32'h1000 + parity * 32'h800 + 8 * index``
free-block stack entry ``{STACK_BASE[6:0], channel[1:0], index[27:0], 3'b0}``
====================== ==================================================

A stack entry holds its block in bits 27:0, the other bits zero.

Header
~~~~~~

====== ===================================================================
word   contents
====== ===================================================================
0      epoch ``E`` in bits 31:0
1 to 4 slice ``c`` = word - 1: ``count0`` 8:0, ``count1`` 17:9,
       ``progress`` 26:18, ``drain_log`` 27, stack top 55:28
5 to 8 channel ``c`` = word - 5: durable bump pointer in bits 27:0
====== ===================================================================

Bits that the table does not name are zero. ``count0`` and ``count1`` are the
record counts of the two logs at their last close. ``progress`` is the number
of records of log ``drain_log`` that have drained. A drain is finished when
``drain_log`` differs from the closed log (``!E0``) or ``progress`` equals that
log's count.

Ordering in DRAM
~~~~~~~~~~~~~~~~

An entry of slice ``c`` *names* block ``B`` when ``live_valid`` is set and
``live`` = ``B``, or when ``shadow_valid`` is set and ``shadow`` = ``B``.
Slice ``c``'s entries, log records, stack and bump word all refer to blocks of
channel ``c``, so the rules below compare blocks within one channel only. A
record *frees* its block when ``no_block`` is clear.

For a value of the epoch word with parity ``e`` and a value of slice ``c``'s
header word, a recovery *drains* the records of log ``!e`` at indices
``progress`` up to one below that log's count when ``drain_log`` = ``!e``, and
no record otherwise. A record is *uncovered* when a recovery drains it for some
pair of values that the two words may hold. An *append of the open epoch* is a
record write of slice ``c``'s log region ``E0``, issued after the epoch word
that opened the epoch (or after the start, for the epoch that the start found),
at an index below the open log's count.

A recovery finds a copy that it can use only if, at every instant and for
every choice among the values that the words may hold:

* every entry with an open shadow is named by an append of the open epoch in
  its slice's log region ``E0``, so that the recovery reverts it,
* every entry with a closed shadow is named by a record of its slice's closed
  log that the recovery drains, so that the drain makes it canonical,
* no entry has a shadow of the open epoch as its live block, so no write of
  an aborted epoch is live,
* no block of a channel has two owners among the channel's stack below its
  top, its bump range at and above the bump word, the entries of its slice
  that name the block and the records that the recovery drains and that free
  it (a record's block that the record's own entry still names as ``live``
  has one owner),
* the header passes the header check only once words 0 to 4 are valid.

Each write may land at any instant while it is outstanding. The rules below
keep these conditions across every such instant. Each names the writes that
must be durable, or must not be outstanding, when another transaction is
issued. A write whose response comes in the cycle of another transaction's
address handshake counts as outstanding at that handshake.

.. list-table::
   :header-rows: 1
   :widths: 4 44 30

   * - id
     - rule
     - reason
   * - D1
     - A read and a write that cover a common address are never outstanding
       together. Two writes that do are outstanding together only when they
       carry the same ID.
     - AXI orders neither a read against a write nor writes of different IDs,
       so the read could return either value and DRAM could keep the older
       write (design review DR-4).
   * - D2
     - An entry write whose value holds a shadow of parity ``p`` is issued
       only while an append of the open epoch that names its line is durable
       in its slice's log region ``p`` and no write to that record is
       outstanding. A log record is written only when, for every line that a
       value it may hold names, no value that the line's entry may hold has a
       shadow of the region's parity, or another such append of the line is
       durable in the region.
     - A shadow that reaches DRAM without its record is never reverted. A
       stale record of an earlier epoch can be overwritten by a later append
       and lies outside the count that the commit drains (design review
       R3-1).
   * - D3
     - An entry write whose value holds a shadow is issued only when the
       shadow's parity equals that of every value that the epoch word may
       hold.
     - No shadow is written while the epoch word is outstanding. A shadow of
       the new epoch that landed before the epoch word would be committed
       without a commit, and a shadow of the old epoch that landed after it
       would miss the flush.
   * - D4
     - An entry write that makes the shadow of the entry's previous value its
       live block, with no shadow left, is issued only when that shadow's
       parity differs from that of every value that the epoch word may hold.
     - A drain's rewrite that landed before the epoch word would make an open
       shadow live.
   * - D5
     - The epoch word of a commit is issued only when no write to a remap
       entry, a log record or a slice header word is outstanding, and after
       the write response of every slice's commit header word (the open log's
       count, ``drain_log`` = ``E0``, ``progress`` = 0).
     - Once it lands, every flushed entry, every record below the new counts
       and the commit's slice header words must be in DRAM. A slice word
       that landed after it would leave the old ``drain_log``, and the closed
       log would never drain (design review R3-3).
   * - D6
     - A slice header word is issued only when no record that it takes out of
       a recovery's drain has an entry that may hold a shadow of the record's
       log parity. A record leaves the drain when, for some value of the
       epoch word, it is drained under a value that the header word may hold
       and not under the new one, by a higher ``progress``, a new
       ``drain_log`` or a lower count. Within one ``drain_log``, no slice
       header word has a lower ``progress`` than a value that the word may
       hold.
     - A record out of the drain is not drained again, so its entry must
       already be canonical in DRAM. A lower progress puts a drained record
       back, and its block may have an owner again (design review R3-4,
       R3-5).
   * - D7
     - A stack entry is written only at an index at or above every stack top
       that its slice header word may hold. A slice header word raises the
       stack top over an index, from the lowest top that the word may hold,
       only when the last write to that index is durable, none is
       outstanding, and that write was issued after the last slice header
       word that lowered the top from above the index to at or below it.
     - An entry below the top belongs to the stack. A top raised over an
       entry that has not landed offers a stale block, and a top raised over
       the old entry of a popped block offers that block twice (design review
       R3-6).
   * - D8
     - A slice header word raises the stack top over a block only when no
       value that an entry of its slice may hold names the block, no record
       that a recovery may drain under the new word frees it, no other index
       below the new top holds it, and it lies below every value of its
       channel's bump word.
     - The block must have lost every other owner in DRAM first: the drain's
       rewrite or the recovery's revert of its entry, and its record's
       progress.
   * - D9
     - An entry write that names a block is issued only when the block lies
       below every value that its channel's bump word may hold, no index
       below any stack top that the slice header word may hold may hold the
       block, and no uncovered record frees it, unless that record names the
       entry's own line and the block as ``live``.
     - A block handed out by the bump pointer or by a stack pop must have left
       the pool and the drain in DRAM before an entry names it (design review
       M-1, R3-5).
   * - D10
     - An initialise issues each of its four bump words only after the write
       responses of header words 0 to 4.
     - The bump words make the header pass the header check. One that landed
       before an old slice word was replaced would offer the old stack's
       blocks again from ``BLOCK_START_c`` (design review R3-2).
   * - D11
     - After an error response, no write but a lost mark is issued until a
       lost mark issued after that response has its response, apart from at
       most N = 3 writes that the walker granted before it saw the response,
       counted from the cycle of the response's handshake (of the read
       data's, for a read). Once a lost mark has been issued, no write to
       header word 0, and none to word 5 but a lost mark, is issued until the
       next core reset.
     - D2 to D10 count an answered write as durable, but a write answered
       with an error may not have landed. The writes that they would then
       release must not land while the header can still pass the check. The
       N writes granted earlier rely on nothing that the response released,
       because every rule that waits for a response waits until the walker
       sees it. A later epoch word or bump word could make the header pass
       again (design review R3-11). N follows from the walker's pipeline
       ("Kelvin-SCE plan", section "Release 1.2").

The lost mark is exempt from D10, because it makes the header fail the
check whatever words 0 to 4 hold. A lost mark is still a write to word 5 under
D1, so it waits for a read of word 5 that is outstanding, and such a read
waits for it.

Once a lost mark has an ``OKAY`` response, every value that word 5 may hold is
the mark, because every later write to the word is a lost mark too and C1
keeps older ones behind it. A lost mark answered with an error makes the next
one due, so the first ``OKAY`` response is the one that counts. No recovery will use the copy again, so D2 to D10, which
protect that recovery, no longer bind from then until the next core reset.
D1, D11 and the A and C rules still bind, because the engine still fetches the
entries and pops the blocks that it has written back.

The rules order transactions once they are issued. A walker that takes
requests into a queue and issues them out of order must also keep a fetch
behind a write of the same entry that it has taken but not issued, and issue
the writes of one entry in the order in which it took them.

The rules relate only the transactions named in them, so everything else may
be in flight together: appends of different slices, fetches of different
lines, a refill's pop and an unrelated flush write. A drain step, for example,
can issue the rewrite of its entry and the push of its block together, and
write the slice header word with the new progress and stack top once both have
their responses. The push itself may land at any time, because an index at or
above the top belongs to nobody.

The orders of the operation sections bind a walker with several transactions
in flight only where a rule states them: a first write's record before its
entry (D2), the commit's slice header words before its epoch word (D5) and the
initialise's bump words after words 0 to 4 (D10). The other orders there are
how the walker of release 1.0 meets the rules with one transaction at a
time: a refill that offers a popped block only after the response of the
header word, a drain that pushes only after its rewrite's response, and a
commit that waits for the response of the last drain header word before it
writes its own. The walker of release 1.1 keeps the first and the last of
these, and departs from the operation sections in four places: it answers a
write-through when it queues it, it may raise the drain progress in an
earlier header word than the stack top over the record's block, it recycles
freed blocks without the stack, and it writes the commit's slice header words
while the flush runs.

The top testbench checks A1 to A7, C1 to C4 and D1 to D11 in every run and
names the rule in each error. It sees whether writes have landed only through
the engine's reads. A read that returns a value that its word held before its
last answered write is a C2 error. At a core reset the bench's DRAM model
lands each beat of every write without a response on a seeded random draw, one
draw a beat, and never lands a beat that it did not receive. Each word that
such a beat reaches may then hold its old value or any value sent to it, and
the first read after the reset settles which. A later read that returns a
value that the first read ruled out, or a cut write's value over a later
durable write, is a C4 error. Any other value that the word cannot hold is a
C3 error. A lost write that is never read again goes unseen, and a write that
lands late but before the first read of its word cannot be told from one that
landed before ``rst_n`` rose.

The counts of D2 and D5 are checked when the epoch word is issued, because
only the commit's slice header words give the open log a count in DRAM. The
count of each slice must equal the number of record indices written in its
region since the epoch opened, and every entry write of the epoch that holds a
shadow must rely on a record below that count.

D11 is checked at the port. From the cycle of each error response that its DRAM
model gives, the bench counts the address handshakes of writes that are not
lost marks, and fails at the fourth before a lost mark. It takes the first lost
mark issued after an error response as the mark made due by it, and goes on
counting the writes other than lost marks while that mark is outstanding,
failing at the fourth since the response. A mark that replaces another write
can be that first mark, with the writes granted before the walker saw the
response still to follow. It also
fails a lost mark issued while a read of word 5 is outstanding, and, from the
first lost mark until ``rst_n``, any write to word 0 and any write to word 5
that is not a lost mark (ID 7, one beat, all ones). It checks D2 to D10 up to
the first response to a lost mark and not after it. When that response is an
error, the rules still bind until the next mark's ``OKAY``, and the bench
leaves that round trip unchecked. A recover start after the first response,
with or without a core reset between, must end with ``STATUS.HEADER_ERROR`` and
write nothing but lost marks.

Error responses
~~~~~~~~~~~~~~~

After an error response the engine keeps serving the host port. Commits,
drains and the refill go on, and every request that the host port accepts is
passed on once. The engine then works from what it reads back, so its results
are only as good as DRAM's. When every write answered with an error has
landed and every read answered with an error returned the word's value, as a
controller that reports a corrected fault may do, the engine goes on as
without the error and hands out no block twice. Otherwise it can go wrong
without noticing. For example, a write-back of line ``x`` that holds the
shadow ``S`` of a first write over ``L`` is answered with an error and does
not land. A later fetch of ``x`` in the same epoch returns the entry without
``S``, the host's data in ``S`` is lost, and the next write to ``x`` is a first
write again, whose record frees ``L`` a second time. The drain after the
commit then hands ``L`` out twice. A push that did not land, or a pop whose
data is wrong, can likewise give out a block that a line still owns. After an
error response the engine therefore keeps one owner for every block only
while DRAM keeps every write and returns right data, which falls short of
release 1.2's aim of no block handed out twice. A refill that takes no block
from the stack or from drained records once the copy is lost would meet it,
and needs a walker change beyond release 1.2 (design review R5-2).

The lost mark gives up the whole DRAM copy, so every epoch committed since the
last initialise is lost with it, not only the open one. This holds for an
error on a read whose data was right too, because the engine can't tell such
an error from one that lost data. A commit is durable only until the next
error response.

The lost mark is not always the engine's next write after an error response.
Up to N = 3 writes that the walker granted before it saw the response go out
first (D11), and one of them can be a commit's epoch word or a bump word,
which then lands ahead of the mark. This departs from release 1.2's aim that
the mark be the next write and that no epoch word follow the error. The
walker sees a response a cycle after its handshake, and by then these writes
are in the port stage or about to load into it. Their data can be on the W
channel already, a valid address or data beat can't be withdrawn (A5), and
the data must keep the order of the addresses (A4), so none of them can be
dropped or passed by the mark. They rely on nothing that the response
released (D11), so a reset after them leaves the copy that a reset with the
failed write still outstanding would leave.

The *window* runs from the error response to the first ``OKAY`` response to a
lost mark issued after it. It takes at most N = 3 writes (D11) and the mark's
own round trip, about 40 cycles behind the loaded controller of "First-write
rate" (an estimate from the pipeline, not a measurement). A core reset or a
power loss in the window can leave a header that passes the check, because
the mark may not have been issued, and an outstanding one lands before
``rst_n`` rises or never (C4). A recover start then uses a copy that may lack
the failed write. D11 has kept back every write that the response released,
and the failed write has landed or never will (C5), so that copy is the one
that a core reset with the failed write still outstanding would have left,
which the recovery handles. The error model of "Kelvin-SCE models" checks
this at its size.

A read answered with an error is covered only in part. A pop's block is
offered after its lowering word, which D11 holds past the window, and a
recovery's reads act only through writes. A fetched entry, however, goes to
its slice as returned. When a fetch answered with an error returns wrong data,
such as an older value of the entry, the slice can send a host write in place
to a block that the copy names as another line's committed block, about ten
cycles after the response and long before the mark lands. A recovery in the
window then finds that block overwritten. Handing such an entry to the slice
only after the mark's ``OKAY`` response would close this, and needs a walker
change beyond release 1.2 (design review R5-3). The engine can't check the
controller, so firmware decides from its own record and not from the header
("Integration notes", section "After a DRAM error").

A reset of the register port alone in the window resets nothing in the core.
The lost mark goes out as usual, and ``STATUS.AXI_ERROR`` still reads 1
afterwards.

A controller that answers every write with an error gets nothing but lost marks
once the writes that D11 lets go ahead of the first one have gone out. The
marks made due go out one at a time, since each answer makes the next one due.
The walker's queues fill, the slices stall at their merge stage, the host port
stops taking requests once the router's buffer is full, and a commit started in
that time does not finish. Once a lost mark is answered ``OKAY`` with no error
due, the held writes go out and the engine goes on. A fault that fails every
write to header word 5 alone, such as a bad DRAM row, therefore stalls the
engine until a core reset, and an initialise after that reset stalls at its own
word 5 with ``STATUS.STARTING`` set. Release 1.2 does not meet its aim of no
hang in that case. Sending the next mark to another bump word after a failed
one, since all ones fails the check in any of words 5 to 8, would cost a bad
word one round trip, and needs a walker change beyond release 1.2 (design
review R5-1). Firmware's steps for a stall are in "Integration notes", section
"After a DRAM error".

Without an error response none of this applies. No lost mark is written, and
the engine issues the same transactions in the same cycles as the engine of
release 1.1, so every figure of this page stands.

Start, reset and recovery
-------------------------

After ``rst_n`` the engine is stopped: the host port is closed and nothing is
sent to DRAM or media. Firmware programs ``REMAP_BASE``, ``META_BASE``,
``STACK_BASE`` and the block ranges, then writes ``CTRL.START`` with
``START_MODE``:

* **Initialise** (``START_MODE = 0``): the header is written with ``E = 0``, both
  log counts zero, ``drain_log = 1``, ``progress = 0``, stack tops zero and the
  bump words at ``BLOCK_START_c``. The words are written in order from word 0,
  and each bump word only after the write responses of words 0 to 4 (rule D10
  of "Ordering in DRAM").
* **Recover** (``START_MODE = 1``): the header is read and checked (see below).
  For each slice, any unfinished drain of the closed log is completed from the
  DRAM log as in steps 2 to 4 of the drain. Then all 256 records of the open
  log region are read, and every entry that holds an open shadow is reverted
  (``shadow_valid = 0``, ``valid = live_valid``) and written back, after which
  its shadow block is pushed onto the stack. Stale records in the region are
  harmless, because the revert acts only on an entry that holds an open
  shadow.

An error response during either start makes a lost mark due like any other.
During an initialise the mark goes out before the next header word, and the
initialise then goes on and sends its own word 5 as a lost mark, so the header
that it leaves fails the check. During a recover start's header reads it
fails the check (see below). Later in a recovery, in the drain completion,
the reads of the open log or the reverts, the recovery goes on once the mark
is answered and the engine starts running, on a copy that no later recover
start accepts.

``STATUS.STARTING`` is set while either runs. The host port then opens and
``STATUS.RUNNING`` is set, with the open log empty and appends beginning at
index 0. A start fills no remap cache. ``CTRL.START`` is ignored while
``STATUS.STARTING`` or ``STATUS.RUNNING`` is set. Firmware must zero the remap
table before every initialise, and must program the same bases and ranges for a
recover start as for the initialise before it.

Header check
~~~~~~~~~~~~

A recover start uses the header only if every bit that the header table does
not name is zero and each channel's bump word lies within ``BLOCK_START_c`` to
``BLOCK_END_c``, both included. The bump words mark the header valid, because
an initialise writes them last, and the power-up contents of a new device
almost never put all four in range. For example, an initialise cut off by a
core reset after three words leaves the bump words as they were, and the
recover start that follows fails the check. A bump word of zero passes only
for a range that starts at block 0, and where the other words are zero too the
header is a valid empty one.

The check also fails when any of the nine header reads gets an error
response, or when an error response since the last core reset has already
given the copy up ("DRAM controller"), and it fails on a header whose word 5
holds the copy-lost mark.

When the check fails, the engine sets ``STATUS.HEADER_ERROR``, clears
``STATUS.STARTING`` and stops. It writes nothing to DRAM but the lost mark,
when one is due, and hands out no block. Firmware can then zero the remap
table and initialise. After an error response the engine keeps sending words
0 and 5 as lost marks until the core reset, so firmware must reset the core
before that initialise, or the new header fails the check too.

An initialise cut off on a device that already held a valid header can leave
a header that passes the check, with some words new and some old. Recovery
from it is still safe: the remap table was zeroed before the initialise, so
no entry owns a block, and because every bump word is issued after the
responses of words 0 to 4 (rule D10), the header's drain progress, stack tops
and bump pointers never offer one block twice. Blocks on the old stacks and below the
old bump pointers may be leaked.

Reset of the core domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. It resets the whole core clock domain: any commit, drain,
recovery or DRAM transaction in progress is abandoned, and the remap caches,
FIFOs and on-chip logs are cleared. The peers on the host, media and DRAM ports
are reset by the same signal, so media credits return to eight and both sides
of the AXI port go idle. A DRAM write that had no response when ``rst_n`` fell
has landed by the time ``rst_n`` rises or never lands (C4 of "DRAM
controller"). ``host_req_ready`` and the DRAM port's valid and
ready outputs fall in the cycle in which ``rst_n`` falls. ``csr_ack`` belongs to
the register port's domain and is not gated by ``rst_n``. The
registers of the core domain return to their reset values, so firmware must
program them again and write ``CTRL.START`` with ``START_MODE = 1``.

A register access that is in progress on the register port when ``rst_n``
falls is acknowledged exactly once, while ``rst_n`` is low or after it rises.
A write in progress has no effect after the reset, so a ``CTRL.START`` or
``CTRL.COMMIT`` held on the port across a core reset never starts the engine
or a commit. Its ``csr_rdata`` is zero, as for any write. A read returns the
register's value from before or after the reset.

The core takes no register access while it is in reset. Because ``csr_clk``
samples ``csr_req`` up to one period after it rises, a write raised before
``rst_n`` fell can reach the core after a short reset has ended: up to 7.8 ns
after the shortest reset for the sampling, 6.1 ns for the crossing into
``clk`` (the bound in the SDC) and three cycles for the synchronizer and the
capture, 17.2 ns or 16 cycles in all. The core therefore acknowledges every
write that reaches it in its first 18 cycles (20 ns) out of reset without
performing it. A write raised 20 ns or more after ``rst_n`` rises is
performed. A write raised while ``rst_n`` is low, or less than 20 ns after it
rises, is either performed or acknowledged without effect.

``rst_n`` must stay low for at least two periods of ``clk`` (2.22 ns). The pulse
is asynchronous to ``clk``, so a pulse of one period can put its only rising
edge inside the setup or hold window of both synchronizer stages, and the
engine can then miss a reset that its peers see. Two periods always hold one
edge at least half a period inside the pulse.

A core reset also ends the copy-lost state of an error response, and clears
``STATUS.AXI_ERROR``. A lost mark that was outstanding lands before ``rst_n``
rises or never (C4), and one that was due but not issued is never written, so
firmware must note ``STATUS.AXI_ERROR`` before it resets the core ("Error
responses").

Without an error response, a core reset keeps the DRAM copy consistent. Every
open-epoch shadow that reached DRAM has its record in the DRAM log and is
reverted by the recovery, and every committed shadow is either canonical or
still covered by the drain progress. The following blocks are leaked, which
means that no owner holds them any more and they are never allocated again:

* blocks in a slice's FIFO or in the spine's refill registers, up to 131 for
  each channel (128 FIFO entries, the FIFO's two head slots and the spine's
  refill register),
* shadow blocks of the open epoch whose entry had not reached DRAM, up to 255
  for each channel,
* up to 16 blocks of each channel's current bump chunk, since the bump word
  is durable before the chunk's first block is taken,
* a reverted shadow whose stack push had not completed,
* with the walker of release 1.1, up to 15 blocks of each channel that a
  drain had freed after their progress was durable: up to three held in the
  spine, waiting to be recycled or being pushed, and up to 12 pushed but not
  yet under the stack top.

No block is ever owned twice, and no write of an aborted epoch becomes live.
No register counts the leaked blocks. Firmware can find what is left of a
channel's pool in the DRAM header, as the stack top and the distance from the
bump word to ``BLOCK_END_c``, and ``STATUS.POOL_EMPTY`` rises only when a
channel has no block left. A short pool holds only the writes to its own
channel and the lines behind them in the host's order; reads are accepted
("Reservation at the host port"; "Design review", row T-4).

Reset of the register port alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``csr_rst_n`` resets the register port's own handshake logic and is released
through its own synchronizer. For the same reason as ``rst_n`` it must stay low
for at least two periods of ``csr_clk`` (20 ns). The core keeps running, and the
registers keep their values. ``csr_ack`` falls in the cycle in which
``csr_rst_n`` falls. An access that the core had already started is completed
in the core domain, and its acknowledge is dropped. A request raised while
``csr_rst_n`` is low is not taken: the register port registers ``csr_req`` on
``csr_clk`` and holds that register low until the port's reset has been
released through its synchronizer; a request still high then is taken on the
next rising edge of ``csr_clk``. A lost mark that is due or outstanding goes
out and is answered as usual, and ``STATUS.AXI_ERROR`` keeps its value.

Top ports
---------

================== ===== ====== =================================================
port               width dir    meaning
================== ===== ====== =================================================
``clk``            1     in     core clock, 900 MHz
``rst_n``          1     in     core reset, asserted asynchronously
``csr_clk``        1     in     register port clock, 100 MHz, asynchronous
``csr_rst_n``      1     in     register port reset
``scan_en``        1     in     scan shift enable
``test_mode``      1     in     scan test mode, bypasses the reset synchronizers
``scan_in``        9     in     scan chain inputs, 8 core chains and chain 8 on ``csr_clk``
``scan_out``       9     out    scan chain outputs
``host_req_valid`` 1     in     host request valid
``host_req_ready`` 1     out    host request accepted when both are high
``host_req_write`` 1     in     write (1) or read (0)
``host_req_addr``  29    in     line address, bits 34:6 of the byte address
``host_req_tag``   12    in     host tag, passed to the media port
``host_req_data``  512   in     write data, byte ``i`` in bits ``8i+7:8i``
``host_req_strb``  64    in     byte enables of a write
``mediaN_*``       \     \      media port of channel ``N`` (0 to 3), as the slice's media group
``dram_aw*``       \     \      AXI4 write address: ``awid[2:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awvalid``, ``awready``
``dram_w*``        \     \      AXI4 write data: ``wdata[63:0]``, ``wstrb[7:0]``, ``wlast``, ``wvalid``, ``wready``
``dram_b*``        \     \      AXI4 write response: ``bid[2:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``
``dram_ar*``       \     \      AXI4 read address, as the write address
``dram_r*``        \     \      AXI4 read data: ``rid[2:0]``, ``rdata[63:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``, ``rready``
``csr_req``        1     in     register request, 4-phase
``csr_ack``        1     out    register acknowledge
``csr_write``      1     in     write (1) or read (0)
``csr_addr``       10    in     word address, bits 11:2
``csr_wdata``      32    in     write data
``csr_rdata``      32    out    read data, valid while ``csr_ack`` is high
================== ===== ====== =================================================

Host port
~~~~~~~~~

A line is accepted in a cycle in which ``host_req_valid`` and
``host_req_ready`` are both high. ``host_req_ready`` is registered and is low
while the engine is stopped, starting, or closed for a commit. Slice ``c`` =
``host_req_addr[7:6]`` serves the line, and its slice-local line index is
``host_req_addr[34:8]``. The data and byte enables of a read are ignored.
``host_req_valid`` may fall before the handshake.

Register port
~~~~~~~~~~~~~

A 4-phase handshake on ``csr_clk``. The requester sets ``csr_write``,
``csr_addr`` and ``csr_wdata`` and then raises ``csr_req``, and holds them until
``csr_ack`` rises. The engine performs the access in the core domain and raises
``csr_ack``, with ``csr_rdata`` valid for a read. The requester then drops
``csr_req``, and the engine drops ``csr_ack``. ``csr_rdata`` is zero for a
write. ``csr_clk`` may stop between register accesses.

Media ports
~~~~~~~~~~~

One per slice, on its outer edge. The top's ``mediaN_*`` are the slice's
``media_*`` of ``u_sliceN``.

====================== ===== ===== ============================================
port                   width dir   meaning
====================== ===== ===== ============================================
``media_req_valid``    1     out   a command beat is valid
``media_req_op``       2     out   0 read, 1 write, 2 merge write (3 is not used)
``media_req_addr``     40    out   media address of the target block
``media_req_src_addr`` 40    out   source block of a merge write, else zero
``media_req_tag``      12    out   host tag
``media_req_data``     256   out   write data of this beat
``media_req_strb``     32    out   byte enables of this beat
``media_credit``       1     in    pulse: one command slot freed
``media_done``         1     in    pulse: one write is durable
====================== ===== ===== ============================================

A read is one beat. A write or merge write is two beats in consecutive cycles,
bytes 0 to 31 of the line first, with the same op, addresses and tag on both.
Each command takes one credit. The slice starts with eight credits after reset
and issues a command only while it holds one. ``media_done`` returns once for
every write and merge write when its data is durable. The slice keeps at most 63
writes waiting for ``media_done``, and a commit waits for all of them. A
merge write fills the bytes whose enables are low from the source block.

Slice ports
-----------

========================= ===== ===== ============================================
port                      width dir   meaning
========================= ===== ===== ============================================
``clk``                   1     in    core clock
``rst_n``                 1     in    core reset, synchronous, synchronized and registered by the spine
``port_rst_n``            1     in    raw core reset, gates ``media_req_valid`` only
``scan_en``               1     in    scan shift enable
``test_mode``             1     in    scan test mode
``scan_in``               8     in    scan chain inputs
``scan_out``              8     out   scan chain outputs
``req_valid``             1     in    request beat valid
``req_ready``             1     out   see below
``req_write``             1     in    write (1) or read (0)
``req_line``              27    in    slice-local line index
``req_tag``               12    in    host tag
``req_data``              256   in    beat data
``req_strb``              32    in    beat byte enables
``req_last``              1     in    0 on beat 0, 1 on beat 1
``walk_req_valid``        1     out   table walker request
``walk_req_ready``        1     in    request accepted when both are high
``walk_req_op``           2     out   0 fetch, 1 write-back, 2 log append, 3 write-through
``walk_req_line``         27    out   line of a fetch, write-back or write-through
``walk_req_index``        8     out   log index of a log append
``walk_req_data``         64    out   entry, or the log record of a log append
``walk_rsp_valid``        1     in    pulse: response to a fetch, or to a write-through once queued
``walk_rsp_data``         64    in    fetched entry
``refill_valid``          1     in    fresh block offered
``refill_ready``          1     out   the FIFO has room
``refill_block``          28    in    the block
``free_valid``            1     out   drained record
``free_ready``            1     in    record taken
``free_line``             27    out   line of the record
``free_block``            28    out   block of the record
``free_no_block``         1     out   the record frees nothing
``cmt_epoch``             1     in    parity ``E0`` of the open epoch
``cmt_flush``             1     in    pulse: write back every dirty entry
``cmt_done``              1     out   pulse: the last write-back of the flush has been handed to the walker
``cmt_drain``             1     in    pulse: drain the closed log
``cmt_draining``          1     out   the drain has records left
``cmt_idle``              1     out   no request or miss in progress, walk queue empty, no write awaiting ``media_done``
``cmt_log_count``         9     out   records in the open log
``cmt_release``           1     out   pulse: a write was in place, its reservation is returned
``media_*``               \     \     as in the table above
========================= ===== ===== ============================================

Every output is a register output, with ``media_req_valid`` also gated by
``port_rst_n`` and ``rst_n``, so that it is low from the start of a core reset
until the first command after it, however short the reset. Every input is registered before it is used.

Request beats
~~~~~~~~~~~~~

Every request is two beats in consecutive cycles: beat 0 (``req_last = 0``)
with the request, the line, the tag and bytes 0 to 31, and beat 1
(``req_last = 1``) with bytes 32 to 63. A read carries two beats too, and its
data is ignored. ``req_ready`` is registered. A beat 0 may arrive in cycle
``t`` when ``req_ready`` was high in any of the cycles ``t - 2`` to ``t``,
because the spine's router sees ``req_ready`` two register stages late. The
slice takes every such request. Beat 1 always follows beat 0, and beat 0 never
arrives in the cycle of a beat 1.

Walker, refill and drain handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are valid and ready handshakes: the sender holds valid and data until the
cycle in which both are high. The slice sends walker requests in program order
and has at most one fetch or write-through waiting for ``walk_rsp_valid``. The
spine takes a slice's ``free_*`` record only after every walker request that
the slice sent earlier has been taken by the spine for issue to DRAM or, for a
log append, into the spine's record buffer (the walker of release 1.0 only
after each is complete). It raises the drain progress past the record only once
the entry writes among those requests are durable.

Hit latency
~~~~~~~~~~~

A hit on an idle slice leaves ``media_req_valid`` in the sixth cycle after
its beat 0 at the slice port, and in the eighth cycle after the host
handshake. The sustained rate is one line per cycle at the host port with
uniform interleave.

First-write rate
~~~~~~~~~~~~~~~~

A first write costs DRAM transactions, and the table walker of release 1.0
serves them one at a time, so first writes run far below the line rate. When every record drains
before its line is written again, a first write takes seven single-beat
transactions in five walker jobs:

=================================== ============ ============================
job                                 transactions when
=================================== ============ ============================
log append                          1            merge stage
write-back of the dirty entry       1            commit flush
write-through of the canonical form 1            drain
push of the superseded block        2            drain, with the header word
pop of a fresh block                2            refill, with the header word
=================================== ============ ============================

With a DRAM that answers in the cycle after each transfer, a transaction takes
four cycles (the walker's request is registered, the address and data are
sent, the response returns and is registered), and the walker needs one more
cycle to grant each job. A first write then takes 33 cycles, which gives
64 B x 900 MHz / 33 = 1.75 GB/s, one thirty-third of the line rate. Every
cycle of DRAM latency adds seven cycles, so a response that comes ``L``
cycles later than that gives 64 B x 900 MHz / (33 + 7L). A line that is
written again before its record drains is written through by the drain and
then found clean by the flush, which saves its write-back.

The top testbench's ``writes`` run offers first writes to cached lines at one
line per cycle and reports ``first_write_mbps``. Over six epochs it measured
4.74 cycles a transaction and 6.47 transactions a line, 1,881 MB/s. The count
is below seven because about a third of its lines were written again before
their records drained, and a tenth of its refills took blocks from the bump
pointer. While the walker is saturated, a slice's walk queue fills and its
pipeline stalls, and reads behind the first writes wait at the in-order host
port.

The ``writes`` run has a second phase for a loaded DRAM controller, which
answers about 36 ns after a transaction's last transfer. Its DRAM model then
lets every response be taken 32 cycles after the last transfer, which is
``L`` = 31, and the formula gives 64 B x 900 MHz / (33 + 7 x 31) = 57,600 MB/s / 250 = 230 MB/s.
In this phase each epoch takes 32 first writes a slice, offered when the epoch
before it flips, so every record drains before its line is written again and
every first write costs all seven transactions. Over two epochs the run
measured 7.04 transactions a line at 35.86 cycles each, 252 cycles a line, and
reports 228 MB/s as ``first_write_loaded_mbps``. At this latency the walker
spends seven eighths of its time waiting for responses, which is the time that
several transactions in flight, as "Ordering in DRAM" allows, would recover.

========================== ============ ============ ============ ==========
DRAM answers               transactions cycles each  predicted    measured
========================== ============ ============ ============ ==========
in the cycle after         6.47 a line  4.74         1,750 MB/s   1,881 MB/s
32 cycles after            7.04 a line  35.86        230 MB/s     228 MB/s
========================== ============ ============ ============ ==========

The predictions assume seven transactions a line. Both measurements come
from the ``writes`` run of the top testbench on the RTL of release 1.0.1, as
the sign-off command's bench check ran it.

The walker of release 1.1 keeps several transactions in flight. In the loaded
phase a first write then costs about three writes (half an append burst, a
write-back, a write-through, a share of the header words and, while the
slice's FIFO is full, a quarter of a push burst), and up to four when its
block comes back through a pop. The port would carry 6,700 to 9,700 MB/s of
that. The figures are set instead by the slice, which drains its records one
at a time and sweeps all 256 sets at each commit. Behind the loaded
controller this keeps the prediction below one eighth of the line rate. With
the fast controller the prediction takes a third of the lines as written
again before their records drain, as release 1.0.1 measured, and moves by at
most 3% for any share up to half.

The walker as built keeps a record buffer of one record and a free buffer of
three blocks a slice, the plan's two fallbacks for the spine's cell limit
("Kelvin-SCE plan", subsection "Walker as built"), for which the plan
predicts 4,140 MB/s behind the loaded controller instead of 4,470:

========================== ============ ============ ============= ============= ============
DRAM answers               1.0          1.0.1        1.1 plan      1.1 plan,     1.1
                           predicted    measured                   fallbacks     measured
========================== ============ ============ ============= ============= ============
in the cycle after         1,750 MB/s   1,881 MB/s   8,000 MB/s    \             7,542 MB/s
32 cycles after            230 MB/s     228 MB/s     4,470 MB/s    4,140 MB/s    3,813 MB/s
========================== ============ ============ ============= ============= ============

The derivations are in "Kelvin-SCE plan", section "Walker budgets". The 1.1
measurements come from the ``writes`` run of the top testbench on the RTL of
release 1.1, as the sign-off command's bench check ran it. The loaded figure
meets the goal of 3,600 MB/s for ``first_write_loaded_mbps`` by 6%, and lies
8% below the prediction with the fallbacks; the fast one lies 6% below its
prediction. Each has a cause in "Kelvin-SCE plan", subsection "Walker as
built": the deep eligibility checks are registered a cycle after the grants
that change them, a drained record waits for its slice's earlier walker
requests, and the data queue of two beats lets the issue stage grant a write
at most every second cycle.

Registers
---------

Word addresses are given as byte offsets. Unlisted addresses read zero and
ignore writes.

======= ================= ==== ================================================
offset  name              type contents
======= ================= ==== ================================================
0x000   ``ID``            RO   ``32'h4B53_4345``
0x004   ``CTRL``          WO   bit 0 ``START``, bit 1 ``START_MODE`` (1 recover), bit 2 ``COMMIT``, reads zero
0x008   ``STATUS``        RO   bit 0 ``RUNNING``, 1 ``STARTING``, 2 ``COMMIT_BUSY``, 3 ``DRAINING``,
                               4 ``LOG_FULL``, 5 ``POOL_EMPTY``, 6 ``AXI_ERROR`` (sticky),
                               7 ``HEADER_ERROR``
0x00C   ``EPOCH``         RO   ``E``
0x010   ``REMAP_BASE``    RW   bits 7:0, byte address bits 39:32 of the remap table
0x014   ``META_BASE``     RW   bits 7:0, byte address bits 39:32 of the header and logs
0x018   ``STACK_BASE``    RW   bits 6:0, byte address bits 39:33 of the free-block stacks
0x020   ``BLOCK_START_c`` RW   bits 27:0, first block of channel ``c``, at 0x020 + 4c
0x030   ``BLOCK_END_c``   RW   bits 27:0, end of channel ``c``'s range (exclusive), at 0x030 + 4c
0x040   ``REQUESTS_c``    RO   host requests routed to slice ``c``, at 0x040 + 4c
0x050   ``FETCHES_c``     RO   slice ``c``'s fetches for misses and drains, counted when the walker takes them (a start's entry reads are not), at 0x050 + 4c
0x060   ``LOG_COUNT_c``   RO   records in slice ``c``'s open log, at 0x060 + 4c
======= ================= ==== ================================================

All registers reset to zero with ``rst_n``. The bases and ranges are read at
``CTRL.START``. A block range must not contain the zero block.
``STATUS.HEADER_ERROR`` is set when a recover start finds the header invalid
(see "Header check") and is cleared by the next ``CTRL.START``.
``STATUS.AXI_ERROR`` is set by any error response on the DRAM port and is
cleared only by ``rst_n``.

Where requests meet
-------------------

========================================== =======================================================
case                                       outcome
========================================== =======================================================
two requests to one line in one slice      served in acceptance order, the second sees the first's entry
two requests to one set                    the later one sees the earlier one's update (bypass)
a request that misses                      the slice stalls every stage until the fill, then replays it
a drain request and a host write           in pipeline order, the drain sees the write's entry and frees only ``B``, and its write-through carries the entry as its lookup left it and can reach DRAM after a later host write to the line, which then stays dirty
a miss and the same line's write-back      the fetch waits for the write's response
a commit and traffic                       lines sent from the router before the port closes belong to the closed epoch, a held write and the lines behind it to the new one
a write with no reservation left           held at the head of the router's buffer until the pool or a commit frees one, with the lines behind it
two slices' walker requests                served round robin, in any order between slices that "Ordering in DRAM" allows
a refill and a drain on one slice          both go through the walker, in any order
a register write during a commit           applied at once, bases and ranges take effect at the next start
a register access and a core reset         acknowledged once, a write in progress has no effect after the reset
a core reset during an initialise          the next recover start fails the header check unless every bump word was written
an error response and the next write       a lost mark, after at most three writes granted before the walker saw the response, and no other write until its response (D11)
an error response to a lost mark           another lost mark after its response, and the other writes wait for the new mark's response too
an error during a due mark's round trip    another lost mark after the first one's response, the other writes held until the new mark's response
an error during an initialise              a lost mark before the next header word, then the rest of words 0 to 8 with word 5 as a lost mark, so the header fails the check (D10 does not hold the mark)
a header read answered with an error       the check fails, ``HEADER_ERROR`` is set, ``STARTING`` clears and the engine stops, and the lost mark is its only write
an error later in a recovery               a lost mark, then the recovery and the run go on with a copy that no later recover start accepts
an error and a commit's epoch word         one granted before the walker saw the error goes out ahead of the lost mark, a later one goes out as a lost mark, and the commit finishes at its response either way
an error and a bump word of channel 0      a bump word already issued takes effect before the lost mark, which has its ID and address (C1)
an error and another header word           a word 1 to 4 or 6 to 8 lands or not, and can't make the header pass while word 5 holds the mark
an error and a read of header word 5       the lost mark waits for the read's data, and a read of word 5 waits for an outstanding lost mark (D1)
a core reset or power loss in the window   the mark may be missing, so a recover start can find a header that passes on a copy that may lack the failed write ("Error responses")
a fetch answered with an error             its entry goes to the slice as returned, in the window too, so wrong data can send a host write in place to a committed block ("Error responses")
a pop answered with an error               its block is offered as read, after its lowering word, which waits for the lost mark's response
a core reset after a lost mark is durable  every recover start fails the header check until an initialise
a register-port reset in the window        the core goes on, the lost mark goes out, and ``STATUS.AXI_ERROR`` still reads 1
a controller that fails every write        after at most three writes (D11), lost marks only, one made due at a time, while the errors last, the host port stalls once the walker's queues fill, and the engine goes on after a mark's ``OKAY`` ("Error responses")
every write to header word 5 fails         lost marks to word 5 without end, so the engine stalls until a core reset, and an initialise then stalls at its word 5 ("Error responses")
========================================== =======================================================
