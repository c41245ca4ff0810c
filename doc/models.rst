Kelvin-SCE models
=================

We check the commit protocol and the slice pipeline with four Murphi models
before the RTL is written. All are explicit-state models for Rumur and sit in
``formal/``. They are run at the smallest size at which requests collide: two
or three lines in one cache set, a few media blocks, and one core reset or two.
The message model checks the engine's protocol between the slice, the table
walker, the DRAM copy, the free pool, the commit sequencer and the drain across
core resets, with the walker of release 1.0, which keeps one DRAM transaction
in flight. The walker model checks the same protocol with a walker that keeps
several transactions in flight and is held only to the ordering rules of the
DRAM port, as release 1.1's walker will be. The pipeline model checks that the
slice's cycle-by-cycle pipeline gives the same result as handling one request
at a time, which is how both message models treat the slice. The error model
is the walker model with error responses on the DRAM port and the copy-lost
mark of release 1.2.

Message model
-------------

``formal/kelvin_messages.m`` has one slice with two host lines that map to one
set of a one-way remap cache, so a request to one line evicts the other. Each
rule is one atomic step of one actor:

============== ================================================================
actor          contents
============== ================================================================
host port      reads and writes to both lines, a one-entry router that reserves
               a record and a block when it sends a write, and holds the write
               (stopping for a commit) when it cannot
slice          the cache entry with its dirty bit, one request at a time
               (lookup, miss, write-through), a walk queue of three requests,
               the ping-pong log on chip, the free-block FIFO, the ``free_*``
               port, media writes waiting for ``media_done``
table walker   one DRAM transaction at a time. A write first lands in DRAM and
               its response comes in a later step, so a reset can fall between.
DRAM copy      both remap entries, the epoch word, the slice's header word
               (``count0``, ``count1``, ``progress``, ``drain_log``, stack top),
               the bump word, both log regions and the free-block stack
free pool      pushes from the drain and from recovery, refills from the stack
               or from the bump pointer, one at a time
sequencer      the five commit steps of "Kelvin-SCE interface", section "Commit"
reset          ``rst_n`` at any step, then ``CTRL.START`` with recover
============== ================================================================

Lines and blocks are scalarsets, so states that differ only in the naming of
blocks are stored once. Idle fields (empty queue slots, stack entries above the
top, log records already drained, block fields of records in the open log
region) are undefined, because otherwise they multiply the state count without
changing what can happen next.

The model checks:

* Ownership. Every block has exactly one owner as the running engine sees it
  (the stack below the spine's top, the bump range, the FIFO, a line's
  committed block or open shadow, a closed record not yet freed, or a reverted
  shadow waiting for its push), except blocks leaked by a reset, which have
  none and are never handed out again. At every step, no block has two owners
  in the DRAM copy as a recovery would read it. At a reset, every block that
  loses its last owner must be one that "Kelvin-SCE interface" lists as leaked.
* Data. Each line's entry gives the newest and the committed block of the
  reference, a read goes to the newest block, a write never goes to a committed
  block, and a merge write takes the committed block (or the zero block) as its
  source. The epoch word lands only after every media write is durable. After
  recovery every DRAM entry holds exactly the block committed before the reset
  and no shadow. Every open shadow in DRAM has its record in the DRAM log.
* Order. A fetch is never issued while a write to the same entry is queued or
  in flight, and no request is left in the router or the slice once the flush
  has started.
* Deadlock. No state is stuck, and from every state the commit and the drain
  can finish (liveness).

Cover statements show that the cases of "Design review" are reached: a first
write to a never-written line (``no_block``), a first write before the line's
record drained, a drain that finds the new epoch's shadow and only frees, a
host miss that fetches a line whose drain rewrite is pending, the host port
closing with a write in the router, and a reset after a drain rewrite held only
in the cache, after the epoch write landed, during the flush and during
recovery.

Walker model
------------

``formal/kelvin_walker.m`` is the message model with its table walker replaced
by one that keeps several DRAM transactions in flight. The slice, the router,
the free pool, the sequencer and the recovery are those of the message model,
and so are its checks. What changes is that no job waits for a write response
unless it needs the response's data or a rule makes it wait. The walker issues
a transaction whenever rules D1 to D10 of "Kelvin-SCE interface", section
"Ordering in DRAM", allow it, and each rule is evaluated as written, on the
model's record of the transactions in flight and of the values that each DRAM
word may hold. Within the model's size and its jobs, every order that the
rules allow is explored, not one walker's choice among them.

The AXI port and the DRAM controller behave as follows:

=========== ====================================================================
item        model
=========== ====================================================================
port        two transactions in flight, reads and writes mixed, kept in issue
            order
IDs         the walker gives every write either of two write IDs
writes      a write lands at any step while it is outstanding, after any
            earlier write to the same word with the same ID (see below)
responses   only for a write that has landed (C2), in issue order within an ID
            and in any order across IDs (C1)
reads       answered in any order, with the word's value at the answer
core reset  a write that has not landed never lands (C4), and every
            transaction is dropped
=========== ====================================================================

A word may hold its last durable value and the value of every outstanding
write to it, as "Kelvin-SCE interface", section "DRAM copy", defines. The model
keeps the durable value of a word only while a write to it is outstanding,
because it equals the word's DRAM value otherwise.

The jobs issue their transactions as follows:

=========== ====================================================================
job         transactions
=========== ====================================================================
walk queue  any queued request in any order, except that a fetch never passes
            a queued write of its line and the writes of one entry leave in
            queue order
drain       the slice hands the record to the ``free_*`` port once its
            write-through is queued. The push and the header word with the new
            progress and stack top follow as the rules allow, and
            ``free_ready`` comes with the header word's issue.
refill      a pop offers its block with the read data and then issues the
            header word that lowers the top. A bump block is offered once the
            bump word is issued.
commit      waits until the drain has issued its last header word, closes the
            port, queues the flush, issues the slice header word once the
            flush has left the walk queue, and issues the epoch word when D5
            allows. The flip and the reopening of the port follow the epoch
            word's response.
recovery    one record at a time. The record and its entry are read in one
            step, and the rewrite or revert and the push are issued without
            waiting for responses. The recovery ends without waiting for its
            writes.
initialise  one atomic step, or with ``OLD_HEADER`` the epoch word, the slice
            header word and the bump word as transactions over a header left
            by an earlier initialise
=========== ====================================================================

The three orders that the interface names as those of release 1.0 alone are
all relaxed: a popped block is offered before its header word is durable, a
drain pushes and writes its header word without waiting for its rewrite, and a
commit writes its header word while the last drain header word is
outstanding. Rules D9, D6, D7 and D8 then hold the writes that depend on them.
The free pool still handles one push or refill at a time, and the slice and
router are unchanged.

Every rule has a constant that drops its guard: ``D1_READS``, ``D1_WRITES``,
``D2_ENTRY``, ``D2_RECORD`` and ``D3`` to ``D10``. D1 and D2 have one constant
per sentence, because their two sentences guard different transactions. With
``EARLY_FLIP`` the sequencer flips the epoch and reopens the host port when it
issues the epoch word rather than at its response, so first writes of the new
epoch and the drain meet an outstanding epoch word.

Besides the checks of the message model, the model checks that a fetch
returns the entry that the engine last wrote, and that every stack entry below
the top in DRAM holds a block pushed since its index was last popped. The
recovery's final check looks at the entries as they will be once its own
writes have landed. New covers show two writes of the slice in flight
together, writes that land and are answered out of issue order, a read
answered while a write is outstanding, a first write that takes a popped block
before its header word is durable or a bump block before its bump word is, a
commit that starts while the last drain header word is outstanding, and core
resets with a write in flight that has not landed and between two writes of
which only one has landed.

The rules rely on one property of the controller that "DRAM controller" does
not state: two writes of one ID to one address take effect in issue order, so
DRAM keeps the later value. AXI4 requires this of a subordinate, and D1's
reason assumes it, but C1 gives only the order of the responses. With
``SAME_ID_IN_ORDER = false`` such writes may land in either order, and run
``walker_same_id`` finds the drain's write-through and the next write-back of
line 0, both with one ID, landing in reverse, after which DRAM keeps the entry
without the new shadow. C1 should state the order of same-ID writes to one
address as a requirement.

The model runs at two lines in one set, two blocks, logs of two records, a
FIFO of one block, one media write, two transactions in flight and one reset.
That is the smallest size at which two transactions of one slice collide on a
word, a block or a record. With three blocks the model finishes without a
reset but not with one (see "Running").

Removing each rule
~~~~~~~~~~~~~~~~~~

Each rule was removed once. Without D1, D2's first sentence, D5, D6, D7, D8,
D9 or D10 the model finds a counterexample, and those runs pass only when it
still does. D2's second sentence is implied by the other rules in this model,
and D3 and D4 are implied by the flip at the epoch word's response, so their
runs remove them and must find nothing. With ``EARLY_FLIP`` the model finds a
counterexample without D3 and without D4.

============== ================================= ==================================================================
rule           run                               first failure
============== ================================= ==================================================================
D1, reads      ``walker_d1_reads``               fetch returns a stale entry
D1, writes     ``walker_d1_writes``              every block has exactly one owner unless leaked
D2, entry      ``walker_d2_entry``               open shadow in DRAM has its record in the DRAM log
D2, record     ``walker_d2_record``              none, implied
D3 and D4      ``walker_d3_d4``                  none, implied by the flip at the epoch word's response
D3             ``walker_d3`` (``EARLY_FLIP``)    recovery lost or resurrected data
D4             ``walker_d4`` (``EARLY_FLIP``)    recovery lost or resurrected data
D5             ``walker_d5``                     core reset leaks a block that the specification does not list
D6             ``walker_d6``                     recovery left a shadow
D7             ``walker_d7``                     free stack in DRAM holds a pushed block below its top
D8             ``walker_d8``                     no block is owned twice in the DRAM copy
D9             ``walker_d9``                     no block is owned twice in the DRAM copy
D10            ``walker_d10`` (``OLD_HEADER``)   no block is owned twice in the DRAM copy
============== ================================= ==================================================================

The counterexamples are short:

* D1, reads. The walker fetches a line while the write-back that evicted it
  is still outstanding, and the fetch returns the entry without the
  write-back's shadow. The slice would write that stale entry back later.
* D1, writes. The drain's write-through of line 0 and the write-back after
  line 0's next first write go out with different IDs, and the write-back
  lands and is answered first. The write-through lands last, so DRAM keeps
  the entry without the new shadow while the cache holds it clean, and the
  next commit would commit the line without it. The model stops as soon as
  the engine's copy of the entry falls back to the older write.
* D2, entry. A write-back that holds an open shadow lands before the line's
  append, so a reset there leaves a shadow that no recovery reverts.
* D2, record. An append overwrites a record of two epochs before or of an
  epoch cut off by a reset. That record's entry can hold a shadow of the
  region's parity only through an entry write of the open epoch, which D2's
  first sentence has held until the line's own append was durable, so the
  rule's exception applies. A closed shadow was made canonical before the
  commit (D6 and commit step 1), and a reverted one before the recovery's
  push raised the top (D8).
* D3 and D4. While the epoch word is outstanding the host port is closed, the
  flush has left the walk queue and no drain runs, so no entry write is
  issued. With ``EARLY_FLIP`` both are needed. Without D3, a commit with an
  empty log issues its epoch word, a first write of the new epoch is written
  back and lands before it, and a reset drops the epoch word. The recovery
  then finds a shadow of the aborted epoch that reads as committed. Without
  D4, the drain's rewrite of line 0 lands before the epoch word, and after the
  reset the shadow of the uncommitted epoch is live.
* D5. The epoch word is issued while the flush write-back of line 0 is
  outstanding, and lands and is answered, and a reset drops the write-back.
  The committed block of line 0 is then named by nothing in DRAM, and the
  recovery would give the line no data.
* D6. The header word that moves ``progress`` past line 0's record (a first
  write to a never-written line, so nothing is pushed) lands before the drain's
  write-through is issued, and a reset drops the write-through. The recovery
  does not drain the record again and leaves line 0 with a closed shadow. For
  a record that frees a block, D8 holds the same header word.
* D7. During recovery, the header word that raises the top over a reverted
  shadow lands before the push is issued, and the DRAM stack offers an entry
  that holds no pushed block.
* D8. During recovery, the header word that raises the top over a reverted
  shadow lands before the revert, and the block is both on the stack and the
  open shadow of its entry.
* D9. A bump block offered when its bump word is issued becomes line 0's
  shadow, and the write-back lands before the bump word, so the block is both
  in the bump range and named by the entry.
* D10. An initialise's bump word lands while the slice header word still
  holds the old stack top, so the old stack's block is also in the bump range.

A removal drops the whole rule, so the counterexample shows one part of it.
Some parts hold in the model by construction and were not removed on their
own. D6's last sentence holds because every header word carries the spine's
copy, whose ``progress`` only rises within one ``drain_log``, and D1 keeps two
header words in flight on one ID. D7's first sentence holds because the free
pool's jobs do not overlap, so a push never meets a header word of another
job. D8's parts on a second index and on the bump range would need a block
that already has two owners.

Error model
-----------

``formal/kelvin_errors.m`` is the walker model with error responses added, and
with the copy-lost mark, the hold and the substitution of words 0 and 5 of
rule D11 ("Kelvin-SCE interface", sections "DRAM controller" and "Ordering in
DRAM"). The message model already runs past five minutes, so the errors got a
model of their own. It runs at one line, because with two lines it did not
finish without a reset in 300 s on two threads (8.1 million states explored).
One line is enough for an error to meet a drain and a commit: the flush
write-back, the commit's slice header word and epoch word, the drain's
write-through and its header words, pushes, pops and bump words all go
through the same two transaction slots.

The model adds the following to the walker model:

============== ==============================================================
item           model
============== ==============================================================
write errors   any write may be answered with an error once it has landed,
               or with ``LOST_WRITES`` also before, and then it never lands.
               The walker sees the response in a later step, and writes that
               it issues in between still go out (one at most with two slots)
read errors    fetches, pops, a recover start's header reads and the
               recovery's record and entry reads, with the right data
lost mark      a write of the bump word with its own ID rule (D1) and C1's
               order of same-ID writes, issued whenever one is due, and
               while it is due or outstanding no other write is issued
substitution   after an error the commit's epoch word, the refill's bump word
               and the initialise's epoch and bump words go out as lost
               marks, and their responses count as those of the words they
               replace. They hold nothing back
header check   a recover start fails on a mark in the bump word or on an
               error response to its header reads, and the engine stops
               (``STATUS.HEADER_ERROR``)
errors         at most ``ERRORS`` in a run
============== ==============================================================

A write that did not land is kept as DRAM as the engine wrote it, plus the one
word that differs and the value that DRAM really holds there. A core reset
puts that value back, so the recovery and the checks on the DRAM copy see
DRAM as it is. Until then the engine's fetches and pops return what it wrote,
unless ``STALE_READS`` is set.

The model keeps every check of the walker model, except that the checks on
the DRAM copy apply only while its header passes the header check. It adds an
invariant that once a lost mark has had an ``OKAY`` response, every value
that the bump word may hold is a mark, and an assertion that no recover start
after that response passes the check. The recovery that follows a core reset
in the window, before any mark is durable, must give every line its committed
block as after any other reset. The liveness properties allow an engine that
has stopped on a failed check. ``HOLD`` and ``SUBSTITUTE`` remove the two
parts of D11. The model issues a lost mark whenever one is due, so two can be
in flight, while the RTL of release 1.2 issues one only while none is
outstanding, which is one of the orders that the model allows.

The runs gave the figures below on two threads for the passing runs and one
for the others, with the verifier's peak resident memory. Every cover is hit
except those that need more than the run allows (a second reset, two lines,
two errors, a lost write or an old header).

=================== =================================== ========= ========== ==== ======= ============================================================
run                 constants changed from the file     states    rules      time MiB     result
=================== =================================== ========= ========== ==== ======= ============================================================
``errors``          none (one error, one reset)         821,919   3,347,150  35   92      no error
``errors_lost``     ``LOST_WRITES = true``              2,145,711 8,805,883  93   215     no error
``errors_twice``    ``ERRORS = 2``                      2,505,554 10,477,274 111  245     no error, an error on a lost mark and two marks in flight
``errors_init``     ``OLD_HEADER = true``               946,420   3,831,264  42   98      no error, an initialise sends its words as lost marks
``errors_resets``   ``RESETS = 2``                      1,497,676 6,496,860  69   144     no error, a core reset during recovery
``errors_no_hold``  ``HOLD = false``, ``LOST_WRITES``   40,792    172,719    4    6       no block is owned twice in the DRAM copy
``errors_no_subst`` ``SUBSTITUTE = false``              712       2,320      0    2       no recover start after the lost mark's response passes the header check
``errors_stale``    ``LOST_WRITES``, ``STALE_READS``    158,087   671,018    15   17      refill pops a stack entry that was never written
=================== =================================== ========= ========== ==== ======= ============================================================

The three runs that must fail give these traces. The release 1.2 bench's
DRAM model lands every write that it answers with an error and returns right
data with a read error, so none of the three is a bench case as it stands.
Each part of D11 that the traces need is checked at the port instead:

* ``errors_no_hold``. The refill's bump word for the chunk of blocks 0 and 1
  is answered with an error and does not land. A first write to line 0 takes
  block 0, and without the hold the commit's flush writes the entry back while
  the lost mark is still due. The write-back lands, and a core reset leaves
  block 0 both in line 0's entry and in the bump range of a header that still
  passes the check. The bench checks the hold in every run, and the negative
  cases ``mark_behind_writes`` and ``writes_during_mark`` of
  ``make dram-rules-eco-negative``, which let writes out while a mark is due
  or outstanding, fail with D11.
* ``errors_no_subst``. After a core reset, the recovery's read of the open log
  gets an error, the lost mark is answered, and the refill then writes the
  bump word as usual over the mark, so the header passes again. The bench's
  ``reset_core`` run has an error on a recovery's record read, runs on, and
  after a core reset needs the recover start to end with
  ``STATUS.HEADER_ERROR``. The negative cases ``bump_after_mark`` and
  ``epoch_after_mark``, which send word 5 or the epoch word as usual after
  the mark, fail with D11.
* ``errors_stale``. Line 0 takes block 0 and its flush write-back lands, and a
  core reset comes before the epoch word. The recovery reverts line 0 and
  pushes block 0. The push is answered with an error and does not land, the
  lost mark is answered, the header word raises the stack top over the push,
  and the refill pops an entry that DRAM never received. This is the outcome
  that "Error responses" states for a controller that drops a write, and the
  engine does not meet the promise of one owner for every block there. No
  bench case drops the push, and the fault stays open as design review R5-2.

The model leaves out the following. It has one line, so no eviction and no
host miss during a drain. With two slots, at most one write goes out between
the error response and the walker seeing it, where the interface allows
three. A read answered with an error returns the right value, because wrong
data is the same fault as a write that did not land and ``errors_stale``
shows where it leads. Errors are bounded, so a controller that answers every
write with an error is not modelled. At most one word differs from what the
engine wrote, and a burst's words land as one. A power loss is taken as a
core reset, and the register port is not modelled. After the mark the model
keeps the walker's checks of D2 to D10, as the walker does, so it does not
check a walker that drops them. The initialise over an old header has the
walker model's three words.

Pipeline model
--------------

``formal/kelvin_pipeline.m`` has one rule per clock cycle. In each cycle the
environment chooses whether a request arrives at the spine edge (read, write,
drain record or none), whether the spine writes a refill block into the FIFO,
and whether the table walker finishes its next transaction. The slice follows
the stage table of "Kelvin-SCE plan", section "Slice":

===== =====================================================================
stage model
===== =====================================================================
0     spine-edge register, taken when the registered ready was high
1     set index to the tag and data memories
2     memory output latch, captured into the stage 3 register
3     tag compare on the registered outputs
4     way select, epoch select, FIFO head, merged entry, write-back register
5     outer-edge register, the request leaves in acceptance order
===== =====================================================================

The set has two ways and three lines map to it. The tag memory holds the tag,
valid and dirty bits of both ways in one word, which is always written whole.
The data memory has one entry per way. A request is accepted at most every
second cycle, and lookup reads take the memory port first. An update leaves
stage 4 in the write-back register and is written in the next cycle without a
lookup read. The two bypasses are the plan's bypass of updates in flight to the
same set:

* when the memory outputs are captured in the cycle in which the write-back
  register is written, the captured set takes the register's content,
* tag compare applies the write-back register while it is still waiting.

The miss handler is blocking. The missed request leaves stage 3, the stages
behind it hold, a dirty victim goes to the walker ahead of the fetch, and the
fill waits until the write-back register is empty. The request then re-enters
stage 3 with the filled set. The FIFO is the two-port memory with two slots
that returns the old word when a slot is read and written in one cycle. Its
head register is read again from the memory in the cycle of a pop. Lines 0
and 2 start with closed shadows whose drain records are pending, lines 0 and 1
are cached, and three fresh blocks can be refilled.

The model checks:

* Data. The merge stage sees exactly the entry that handling the requests one
  at a time in acceptance order gives, and every fetch returns that entry.
* Order. Requests leave stage 5 in acceptance order.
* Ownership. A first write always finds a block at the FIFO head, the head is
  the oldest block refilled and not yet taken, no block is the shadow of two
  lines, a line sits in one way only, and no update overwrites a write-back
  that has not been written.
* Deadlock. No state is stuck, and from every state the pipeline can empty.

Running
-------

``formal/run_models.sh`` is the ``make model`` target and runs outside CI. It
needs ``rumur``, a C compiler and ``/usr/bin/time`` and fails when one is
missing. For each run it sets the model's constants, generates the verifier,
compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it with a limit of 300 s
(``MODEL_TIME_LIMIT``) and of 20 GiB of address space (``MODEL_MEMORY_GB``).
A run that hits either limit fails, and so does a run that ends without the
verifier's summary. Runs that put back a known fault or remove a rule pass
only when the model still finds the expected counterexample, so we know the
checks can fail. They use one thread, so that the first counterexample found
is always the same, and the others use ``MODEL_THREADS`` (four by default). A
run may name covers that it does not need to hit, and every other cover must
be hit. Run names given as arguments select runs. The verifiers, their logs
and their peak memory go to ``build/models/``.

Runs of ``formal/run_models.sh`` gave the figures below (times in seconds,
with the verifier's own count of states and fired rules). The table is of the
message model with the reservation at the host handshake. With the router's
reservation of review case T-4 (a write reserves when the router sends it, and
a held write stops the router for a commit), ``messages`` passed with
6,989,447 states and 23,008,831 rules in 380 s with three threads, and
``messages_reset`` passed with 34,324,965 states and 116,943,961 rules in
1,329 s with four threads and a limit of 7,200 s (``MODEL_TIME_LIMIT=7200``).
Its one unhit cover, a core reset during recovery, needs a second reset.
``messages_resets`` then passed with 26,023,244 states and 90,500,046 rules in
1,672 s, every cover hit, under the same settings. The runs with a known fault
were not repeated with the new router. ``make model`` keeps
its 300 s limit, which ``messages_reset`` now exceeds, and ``messages`` took
380 s on three threads, so both runs above were made outside it.

===================== =================================================== ========= ========== ==== =============================================================
run                   constants changed from the file                     states    rules      time result
===================== =================================================== ========= ========== ==== =============================================================
``messages``          ``RESETS = 0``                                      1,164,335 3,244,273  25   no error
``messages_reset``    none (``RESETS = 1``, four blocks)                  5,512,341 15,917,783 118  no error
``messages_resets``   ``RESETS = 2``, ``BLOCKS = 3``                      3,482,212 9,951,342  112  no error, every cover hit
``pipeline``          none                                                2,125,922 9,047,022  169  no error, every cover hit
``messages_pop``      ``POP_WRITES_TOP = false``                          68,676    201,964    6    no block is owned twice in the DRAM copy
``messages_reserve``  ``RESERVE = false``, ``RESETS = 0``, ``BLOCKS = 3`` 306,531   1,051,254  25   deadlock
``messages_progress`` ``COMMIT_CLEARS_PROGRESS = false``                  78,424    233,120    8    core reset leaks a block that the specification does not list
``pipeline_spacing``  ``INGRESS_SPACING = false``                         123,384   406,362    4    merge stage sees a stale entry
``pipeline_capture``  ``CAPTURE_BYPASS = false``                          30,958    73,538     1    merge stage sees a stale entry
``pipeline_pending``  ``PENDING_BYPASS = false``                          16,572    44,514     1    merge stage sees a stale entry
===================== =================================================== ========= ========== ==== =============================================================

The state counts of the last six runs are those explored up to the first
counterexample. A larger message configuration (five blocks, a FIFO of two
blocks, two media writes outstanding, one reset) was run once for 290 s with
four threads. It explored about 32.6 million states without a violation but
did not finish, so it is not one of the runs above.

Runs of the walker model on this machine gave the figures below, with the
verifier's peak resident memory. Runs that remove a rule use one thread, and
their counts are those explored up to the first counterexample.
``walker_reset``, ``walker_early``, ``walker_init``, ``walker_d2_record`` and
``walker_d3_d4`` take longer than 300 s on four threads and were run with
``MODEL_TIME_LIMIT=3600``.

====================== =========================================== ========== ========== ==== ======= ====== ==============================================================
run                    constants changed from the file             states     rules      time threads MiB    result
====================== =========================================== ========== ========== ==== ======= ====== ==============================================================
``walker``             ``RESETS = 0``                              1,530,647  6,198,025  59   4       147    no error
``walker_reset``       none (``RESETS = 1``)                       13,221,865 56,451,160 573  4       1,446  no error, every cover hit but a reset during recovery
``walker_early``       ``EARLY_FLIP = true``                       16,779,171 71,033,282 704  4       1,678  no error
``walker_init``        ``OLD_HEADER = true``                       12,893,182 54,995,154 543  4       1,444  no error
``walker_d2_record``   ``D2_RECORD = false``                       13,221,865 56,451,160 556  4       1,446  no error
``walker_d3_d4``       ``D3 = false``, ``D4 = false``              13,221,865 56,451,160 544  4       1,446  no error
``walker_d1_reads``    ``D1_READS = false``                        80,161     349,430    14   1       9      fetch returns a stale entry
``walker_d1_writes``   ``D1_WRITES = false``                       477,428    2,059,081  80   1       50     every block has exactly one owner unless leaked
``walker_d2_entry``    ``D2_ENTRY = false``                        10,792     42,857     2    1       3      open shadow in DRAM has its record in the DRAM log
``walker_d3``          ``D3 = false``, ``EARLY_FLIP = true``       229,559    992,463    39   1       25     recovery lost or resurrected data
``walker_d4``          ``D4 = false``, ``EARLY_FLIP = true``       302,728    1,304,516  50   1       31     recovery lost or resurrected data
``walker_d5``          ``D5 = false``                              110,185    476,138    18   1       13     core reset leaks a block that the specification does not list
``walker_d6``          ``D6 = false``                              317,214    1,368,433  53   1       33     recovery left a shadow
``walker_d7``          ``D7 = false``                              93,117     406,830    15   1       11     free stack in DRAM holds a pushed block below its top
``walker_d8``          ``D8 = false``                              138,095    607,555    23   1       16     no block is owned twice in the DRAM copy
``walker_d9``          ``D9 = false``                              14,382     59,531     3    1       3      no block is owned twice in the DRAM copy
``walker_d10``         ``D10 = false``, ``OLD_HEADER = true``      20         26         0    1       2      no block is owned twice in the DRAM copy
``walker_same_id``     ``SAME_ID_IN_ORDER = false``                554,686    2,396,850  87   1       57     every block has exactly one owner unless leaked
====================== =========================================== ========== ========== ==== ======= ====== ==============================================================

``walker_d2_record`` and ``walker_d3_d4`` explore exactly the states of
``walker_reset``, so in this model the removed guards never hold a transaction
back. ``walker_reset`` hits every cover but a core reset during recovery, which
needs a second reset (see ``walker_resets_safety`` below), and the script fails
a run whose other covers are not hit (seen once with the same cover list on the
model without a reset, which failed with six covers unhit). The memory limit
was seen to fail a run once: ``walker_reset``'s configuration on one thread
with ``MODEL_MEMORY_GB=1`` ran out of memory after about 10.6 million states
and 1,739 s. Through the script with the memory limit, ``messages_pop`` now
finds its counterexample after 252,577 states and 930,867 rules in 33 s (the
table's figure predates the router of review case T-4), and ``pipeline_capture``
gives the figures of the table above.

Four runs are larger and run only when named. ``walker_blocks3``
(``BLOCKS = 3``, ``RESETS = 0``) passed with 26,356,499 states and 112,651,323
rules in 2,811 s with two threads and a peak of 2,887 MiB
(``MODEL_TIME_LIMIT=3600``). With one reset, three blocks did not finish.
``walker_blocks3_reset`` had explored about 34.2 million states by 3,693 s on
two threads, the last progress line read, and hit its limit of 4,200 s with a
peak of 3,838 MiB. Its log was overwritten by a second start of the run, so
the count at the limit is not recorded. ``walker_resets`` (``RESETS = 2``)
explored about 34.8 million states in about 2,020 s on three threads, with
every cover hit and no error, but the liveness check that follows had proved
only about 1.9 million of its 28.8 million constraints when we stopped it at
2,497 s (peak 3,445 MiB), so it did not complete. ``walker_resets_safety`` is
the same run with the liveness properties left out. It passed with 34,793,232
states and 158,147,714 rules in 2,016 s on three threads with a peak of 3,014
MiB and every cover hit, the core reset during recovery included.

The message model without a reset (``messages``) and the walker model without
one (``walker``) are what prove the liveness properties, because a reset
always lets the engine reach an idle state and would hide a deadlock. Once the last allowed reset has been used, the later states are
again free of that help.

Decisions
---------

The models needed these choices, and each is a rule of the specification:

* A refill that pops the free-block stack writes the slice's header word with
  the new stack top, and waits for its response, before the block enters the
  FIFO. Otherwise the block is still on the stack in DRAM while it is already a
  shadow, and a recovery pushes it a second time (run ``messages_pop``).
* The commit's write of a slice's header word in step 4 sets ``progress`` to
  zero. The step names only the count and ``drain_log``, and a ``progress``
  left from the previous drain can equal the new count (run
  ``messages_progress``).
* Every write of a slice's header word carries the spine's copy of all its
  fields. Pool and commit writes go through the one walker, so neither loses
  the other's fields.
* The free pool handles one push or one refill at a time.
* Recovery reads and writes the DRAM copy through the walker with the remap
  cache empty, and refills may run while it does.
* The drain sends its next record only after the previous one has been taken on
  the ``free_*`` port, so the slice never has two write-throughs outstanding and
  its walk queue needs three places (a write-through, a victim write-back and a
  fetch).
* A DRAM write that has left the walker may or may not have landed at a reset,
  and a media write without its ``media_done`` is lost.
* The pipeline's stage 0 passes its request to stage 1 only when stage 1 is
  empty. Because ``req_ready`` is registered, a request can arrive in the cycle
  in which a miss is found, and without this rule it follows its predecessor by
  one cycle after the fill, out of reach of both bypasses (run
  ``pipeline_spacing``).
* Stage 1 does not read while the miss handler stalls the pipeline, so the fill
  and the write-back have the memory port to themselves.
* The router's reservation counts every write up to and including the merge
  stage. A write in stage 4 has not yet taken its block.
* The FIFO head is read only from slots written in an earlier cycle, so the
  two-port memory never returns the old word of a slot being refilled.

The walker model needed two more choices that the specification does not
state:

* A walker may take its queued requests in any order, but a fetch never
  passes a queued write of its line, and the writes of one entry leave in
  queue order. D1 orders only transactions in flight, and a walker that
  reordered these would fetch a stale entry or leave an older value in DRAM.
* Two writes of one ID to one address take effect in issue order (run
  ``walker_same_id`` above).

The leak list of "Kelvin-SCE interface", section "Reset of the core domain
alone", names a block whose drain advanced the progress before its push
completed. With the stack entry written before the header word that carries
both the progress and the stack top, this never happens in the model. The
item is harmless in the list.

Counterexamples
---------------

``messages_pop``: with the stack top kept only on chip, a block popped by a
refill stays below the top in the DRAM header. In the trace, a commit is
requested while line 0, never written, takes its first shadow from the bump
pointer. The commit's flush writes the entry back, and a reset comes before the
header words. Recovery reverts line 0 and pushes the block, so the DRAM stack
holds it with top 1. A refill pops it with the top changed on chip only, line 0
is written again and takes the same block, and the next commit's flush writes
the entry back. The block is now on the DRAM stack and the open shadow of
line 0 in the DRAM copy, and another reset would have recovery push it twice.
It becomes a case of the top bench's ``reset_core`` run: a refill from the
stack, a first write that takes the popped block, a write-back of that entry,
then ``rst_n`` and recovery, and a check that every block has one owner.

``messages_progress``: the commit's header write keeps ``progress`` from the
previous drain. Line 0 is written and committed, and written again before its
record drains. The drain of that record then leaves ``progress`` at 1, and the
next commit writes the header with a count of 1 and a ``progress`` of 1 for
the closed log. A reset just after the epoch word lands finds that drain
already finished, so the block superseded by the commit is owned by nobody and
the closed shadow is never made canonical, which two epochs later would read as
an open shadow. It becomes a case of the top bench's ``reset_core`` run: two
commits with a first write to one line before each, the second write before
the first drain reaches the line, then ``rst_n`` right after the second epoch
write, and a check of the recovered entries and of every block's owner.

``pipeline_spacing``: the first search that found this fault gave the
following trace. A read of line 2 is accepted and misses with a clean victim.
A first write to line 1 follows two cycles later and is in stage 1 when the
miss is found, and a read of line 1 arrives at the spine edge in that cycle.
After the fill the write and the read move on together, one cycle apart, and
the read's tag compare runs in the write's merge cycle. It sees the entry
without the write's shadow and reads the committed block instead of the new
one. The one-thread run in the table finds the same fault with a drain record
of line 2 in place of the write, so the read after it sees the closed shadow
that the drain has just rewritten. Searches with more threads also find it as a
request held in stage 2 through a fill, which then compares tags read before
the fill, and as two updates in consecutive cycles, where the second
overwrites a write-back that has not been written. It becomes a case of the
slice bench's ``misses`` run with the first sequence, checked against the
media address of the read.

``messages_reserve``, ``pipeline_capture`` and ``pipeline_pending`` put back
faults that the plan already rules out: a write accepted without a reserved
block (design review DR-3), which deadlocks the commit with the pool empty, and
each of the two bypasses removed, after which a request two or four cycles
behind an update of its line sees the entry without that update. They are
covered by the slice bench's ``full_log``, ``misses`` and ``hits`` runs.

What the models leave out
-------------------------

The message model has one slice. The other slices add only contention for the
walker, which serves one transaction at a time in any case, and the router's
wait for every slice. It leaves out the register port and ``csr_rst_n``, a
reset during the initialise step, media credits, byte enables and write data,
the 32-bit epoch beyond its parity, the spine's refill register (a refill goes
straight into the FIFO), and DRAM errors. Its sizes are cut so that each run
stays within five minutes: one cache way, a FIFO of one block, four
media blocks (three with two resets), logs of two records, so the log-full
reservation is never the limit, one media write awaiting ``media_done``, and at
most two resets in a run.

The walker of the message model keeps one DRAM transaction in flight, and a
write lands in a step of its own before its response, so a reset can fall
between the two. Of the conditions from which "Kelvin-SCE interface", section
"Ordering in DRAM", derives its rules, both message models check two in every
state: no block is owned twice in the DRAM copy (the fourth), and every open
shadow in DRAM is named by a record of the DRAM log region of its parity (the
first, with any record of the region in place of an append of the open
epoch). The second and third, a closed shadow left undrained and an open
shadow made live, are checked only where a recovery ends, as "recovery lost
or resurrected data" and "recovery left a shadow", so they are seen only in
runs that reset the engine after the fault. In the message model the fifth is
outside the model, because the initialise is one atomic step.

The walker model checks the rules as written for a walker with several
transactions in flight, at a size that leaves these out:

* the other slices, so the epoch word waits for one slice header word, and
  no two slices' words or appends meet,
* more than two transactions in flight and more than two write IDs,
* bursts, because every write is one word with its own response, and a
  burst's words land in any order as separate writes do,
* the record buffers, batched header words, fence counts and recycled blocks
  of "Kelvin-SCE plan", section "Table walker with several transactions in
  flight", so a drained block always goes through a push and a pop,
* reads of the recovery and of the start that overlap a write, because they
  are taken in one step and only when D1 allows them,
* a reset during an initialise of a new device (with ``OLD_HEADER`` the old
  header holds one block on the stack and is valid throughout), and
* the items that the message model leaves out, with the media blocks cut to two.

The pipeline model has one open epoch, because the sequencer flips the epoch
only when the slice is empty. It leaves out the skid buffer at the spine edge
(a request arrives only when the registered ready allows it), the two beats and
the write-data pipe, media credits and ``media_done``, the log appends and the
``free_*`` port, and the second set. A walker transaction finishes in any later
cycle, one at a time.
