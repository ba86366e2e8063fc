=======================
Sortie-SB specification
=======================

Sortie-SB is the release-consistency store buffer of one GPU memory
partition. It takes weak stores, load probes and release fences from the GPU
crossbar on two request ports, holds store data in eight bank partitions until
it is drained to the L2 slices below, and answers every operation on the
response port of the same number. A release fence makes the earlier stores of
its source visible at the fence's scope by draining the lines of that source
whose recorded scope is narrower than the fence's.

The block is built in ASAP7 at 1.0 GHz. One hardened partition, ``sb_bank``,
is placed eight times in one row, four on each side of the top level,
``sortie_sb``, which holds the crossbar, the fence sequencer and the top node
of the register ring. The GPU carries twelve of these blocks, one per HBM3E
memory partition, and the core clock is the 1:2 DFI clock of the 8.0 Gb/s
interface. The pins, their protocols and the outcome of every case where
requests meet are given in the Sortie-SB interface specification.

Operations
==========

A request carries a kind, a 40-bit byte address, 32 data bytes, a 32-bit byte
mask, a 4-bit source and a 2-bit scope. Stores and probes address one 32-byte
sector, so address bits 4:0 are ignored. A line is 128 bytes. Bits 9:7 of the
address select the bank, bits 6:5 the sector, and bits 39:10 form the 30-bit
tag kept in the bank, so consecutive lines go to consecutive banks.

.. list-table:: Operations
   :header-rows: 1
   :widths: 12 10 78

   * - Operation
     - Kind
     - Effect
   * - Store
     - 0
     - Merges its masked bytes into the bank's line for the address and
       allocates a line on a miss. The line records the store's source and
       sets the scope-dirty bit of the store's scope. The store is acked on
       the response port.
   * - Probe
     - 1
     - Returns the sector's buffered bytes and their byte mask. A byte that
       is not buffered reads as zero with mask bit 0.
   * - Fence
     - 2
     - A release fence of source *s* and scope *S* drains every line of *s*
       that has a scope-dirty bit narrower than *S*, and completes when the
       counts of *s* for those scopes are zero in all eight banks.

Kind 3 is reserved and handled exactly as a probe. Scopes are ordered
workgroup (0), device (1) and system (2), and scope 3 is treated as system. A
workgroup fence has nothing narrower to drain, so it completes at dispatch. No
fence reads the system-scope counts. Lines that are dirty at system scope
drain by the watermark, by the flush control or through a conflict, and their
counts feed the drained status on the register ring.

Store acks and probe data return in request order on each response port at one
fixed latency, with the request's source. Fence completions do not use these
slots. Each response port has a 16-bit fence-done field, one bit a source,
which needs no credit and can carry several completions in one cycle. A fence
completes on the response port of the port that brought it.

Each port takes one operation a cycle and an operation carries 32 bytes, so
when no two requests meet on one bank the block sustains
2 x 32 B x 1.0 GHz = 64 GB/s. A bank drains one sector a cycle, from one line
to the next without a gap (see Drain), so each drain port carries up to
32 GB/s and the eight together 256 GB/s, four times the request rate.

Dispatch and ordering
=====================

The top decodes the bank from the address and dispatches at most one
operation to each bank in each cycle. The rules are:

* Each port dispatches its requests in arrival order from its 6-entry input
  queue.
* Requests of one source are dispatched in the order they arrived, across
  both ports. A request waits while an earlier request of its source waits in
  the other port's queue, and two that arrive in one cycle go port 0 first.
* Two stores or probes of one source may leave in the same cycle, one from
  each port, when the older one is the other port's head. If they meet on one
  bank the older goes first. A fence never leaves in the same cycle as
  another request of its source, so a fence completes after every earlier
  request of its source has left and before any later one leaves.
* While a source has a device or system fence outstanding, its later requests
  wait at the head of their port. This blocks the other sources behind them
  on that port, which is accepted because a source normally waits for its
  fence.
* A device or system fence meets every bank, so it is dispatched alone, and
  the other port's head waits that cycle unless it is a workgroup fence of
  another source. A workgroup fence completes at dispatch, is not sent to the
  banks, meets no other request and holds nothing.
* When the two heads meet on one bank, or one of them is a device or system
  fence, the ports take turns, unless per-source order decides.
* A store or probe is dispatched only when a response credit of its port can
  be reserved for it, so a response never waits for credit. Fences use no
  response credit.
* A store is not dispatched to a bank whose store-hold bit is set. Probes and
  fences are not held by store-hold. A bank's drain-wait bit stops stores and
  probes to that bank for one cycle.

Pipeline
========

No bank pipeline ever stalls. Every operation that the top dispatches
completes at a fixed latency, so all eight banks answer alike and the
response lanes never collide. Edges are counted from the crossbar's launch of
the request at edge 0. The block samples the request at edge 1 and drives the
response from edge 8, and the crossbar samples it at edge 9.

.. list-table:: Pipeline without queueing or contention
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Where
     - Stage
   * - 0
     - port pins
     - Request valid at the north pins.
   * - 1
     - top, ``sb_req_port``
     - Input register. The request is written into the queue if it cannot go
       on.
   * - 2
     - top, ``sb_dispatch``
     - Bank decode, bank conflict, holds, fence hold and response credit. The
       decision is registered into the lane registers (west lane 0 and 1, east
       lane 0 and 1), the request credit is returned, and a store's ack enters
       the ack delay line.
   * - 3
     - bank
     - Lane tap register. At most one operation a bank, from lane 0 or lane 1,
       with its lane number kept. The lanes cross the inner banks on M6.
   * - 4
     - bank
     - Tag match over the lines, hit select, allocation and conflict decision,
       line state and count update for stores, fence marking.
   * - 5
     - bank
     - SRAM write (store) or read address (probe) taken at the macro.
   * - 6
     - bank
     - SRAM read data, each byte ANDed with its mask bit and with the sector's
       valid bit, into the bank's response register for the operation's lane.
   * - 7
     - top, center
     - West and east response lane registers, which capture the response
       chain outputs of banks 3 and 4. The chain crosses the inner banks
       inside the partitions.
   * - 8
     - top, center
     - Merge of the west and east lanes, ack insert, response register at the
       north pins.

A store or probe is therefore answered 8 cycles port to port, against the
limit of 13, and 6 cycles after it is dispatched. Up to 5 stages may be added
where placed timing shows the need (a split match, an M6 repeater stage or a
response queue stage). A stage must be added for every bank alike, and this
table changes with it. A store's ack is made at dispatch and delayed in the
top to the slot that probe data would take.

A device or system fence is dispatched on its port's lane of both sides and
reaches every bank at edge 4, where it marks the in-scope lines of its source
for draining. A fence needs nothing from the response lanes.

Units
=====

.. list-table:: Units
   :header-rows: 1
   :widths: 30 10 60

   * - Unit
     - Level
     - Function
   * - ``sb_req_port`` (2)
     - top
     - Credit return, input register, 6-entry input queue.
   * - ``sb_dispatch``
     - top
     - Bank decode, per-source order across ports, conflict between ports,
       bank holds, fence hold, response credit reservation, four lane
       registers.
   * - ``sb_rsp_port`` (2)
     - top
     - Lane merge, ack delay line, response credits, fence-done field.
   * - ``sb_fence_seq``
     - top
     - Per-source fence state, in-flight store window, count-zero reduction,
       completion.
   * - ``sb_ring_node``
     - both
     - Ring stop, ring-domain registers, handshake crossings to the core.
   * - ``sb_line_match``
     - bank
     - Tag array of ``LINES`` entries in flops, per-line source, scope-dirty
       and sector state, allocation.
   * - ``sb_conflict_table``
     - bank
     - Records of earlier owners of lines that another source has written.
   * - ``sb_scope_count``
     - bank
     - 48 counters and their count-zero register.
   * - ``sb_drain``
     - bank
     - Pick of the next line in one cycle, a reading and a finishing sweep,
       sector sequencing, L2 valid/ready port with skid.
   * - ``sb_bank_data``
     - bank
     - The five SRAM wrappers, write data and mask, probe and drain reads.
   * - ``sb_sram_128x64``
     - bank
     - Wrapper of ``fakeregfile_128x64`` with both clocks on ``core_clk``.
   * - ``sb_clock_gate``, ``sb_sync``, ``sb_reset_sync``
     - both
     - Wrappers of the ICG cell, the two-flop synchronizer and the reset
       synchronizer.

The hardest part is the bank's match, allocation and drain loop
(``sb_line_match``, ``sb_conflict_table``, ``sb_scope_count`` and
``sb_drain``), and it is written first.

Bank state
==========

A bank holds ``LINES`` = 30 lines of 128 bytes, 3,840 bytes, so the eight
banks buffer 30,720 bytes. Each line holds the state below in flops, and the
tag array takes 30 x 30 = 900 flops.

.. list-table:: Line state
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - The line is allocated.
   * - tag
     - 30
     - Address bits 39:10.
   * - source
     - 4
     - Source that owns the line, the last one to store to it.
   * - scope-dirty
     - 3
     - One bit for each scope that the owner has stored with.
   * - sector valid
     - 4
     - The sector holds buffered bytes.
   * - in-drain
     - 4
     - The sector has been read by the drain and not yet accepted by the L2.
   * - rewritten
     - 4
     - The sector was stored to while it was in-drain.
   * - fence-marked
     - 1
     - A fence of the owner has marked the line for draining.
   * - conflict
     - 1
     - The line has a conflict record that no sweep has armed yet, and is
       drained next.

A bank keeps 16 conflict records (``CONFLICTS``). A record holds the earlier
owner's source, its scope-dirty bits and the line number, with an armed bit
that is set when a sweep of that line starts. A record is written one cycle
after its conflict, and a sweep of the line that starts in that cycle arms
it. The records that a sweep end releases stop counting together, and their
table entries are freed later, one a cycle (see Drain).

The 48 counters of ``sb_scope_count`` hold, for each source *s* and scope *k*,
the number of lines owned by *s* with scope-dirty bit *k* set. When a store
passes a line to another source, the earlier owner's counts fall by the
line's scope-dirty bits, and its conflict record holds them instead. The
table drives 48 held bits, in the same order as the counters. Held bit
(*s*, *k*) is set while a record of *s* with scope-dirty bit *k* is being
written or waits for the end of its sweep. A counter can reach 30, one for
each line. It has 6 bits, as the bank's valid line and record counts have,
and the counters take 48 x 6 = 288 flops and their zero register 48 more.
Bit (*s*, *k*) of the zero register, at position 3 *s* + *k*, is 1 while the
count is zero and the held bit is clear. It is registered one cycle
after the count or the held bit changes. The held bit rises in the cycle the
count falls for the conflict, so the zero bit never rises between them.

Memories
========

Each bank has five ``fakeregfile_128x64`` macros, 128 words of 64 bits with
one write port, one read port and a write mask for each bit. The four data
macros hold a line's 16 words as 4 sectors. Macro *m* holds bytes 8 *m* to
8 *m* + 7 of each sector, so one sector is written or read in one cycle. The
fifth macro holds the byte-valid masks, one sector to a word in bits 31:0.
All five use the word address 4 x line + sector. At ``LINES`` = 30 the bank
uses words 0 to 119 of the 128, and the 8 words of lines 30 and 31 are never
addressed.

.. list-table:: Word layout of one sector
   :header-rows: 1
   :widths: 20 20 60

   * - Macro
     - Bits
     - Content
   * - data 0
     - 63:0
     - Sector bytes 0 to 7 (byte *i* in bits 8 *i* + 7 to 8 *i*).
   * - data 1
     - 63:0
     - Sector bytes 8 to 15.
   * - data 2
     - 63:0
     - Sector bytes 16 to 23.
   * - data 3
     - 63:0
     - Sector bytes 24 to 31.
   * - mask
     - 31:0
     - Byte-valid mask, bit *i* for byte *i*.
   * - mask
     - 61:32
     - The line's tag, address bits 39:10.
   * - mask
     - 63:62
     - Not used and never written.

A store writes its bytes with its byte mask expanded to bits as the write
enable. A store to a sector whose valid bit is clear writes the whole mask
word with its own mask, and a later store sets its mask bits with the mask as
write enable. Every store also writes the line's tag into bits 61:32 of the
mask word, so a drain read returns the sector's own address with its data and
the drain skid needs no lookup in the tag array. No read-modify-write is
needed, stale masks are never read and the SRAM contents need no reset.
Probe data is ANDed with the mask bits and the sector's valid bit, so bytes
that are not buffered read as zero even from random SRAM contents.

A probe and a drain that want the read port in one cycle are served probe
first. A probe whose sector is not valid at the match does not read the
macros, so it leaves the read port to the drain, and it answers with zero
data and mask. The macros are never read and written at one address in one
cycle. A probe and a store never meet at edge 5 because a bank takes one
operation a cycle, and a drain read that meets a store write to the same
sector is not sent (see Drain). The behavioural model shipped with the kit
has the wrong ports, so the project keeps its own model of the macro. It
returns X when one address is read and written in the same cycle, so a
violation shows in simulation.

Flow control
============

Request credits
   The block returns a credit each time a request leaves its input queue, at
   the edge the request is dispatched. A request that goes straight on
   returns its credit at edge 2, the crossbar sees it at edge 3 and can send
   the next request on it at edge 4, so the loop is 4 cycles. The 6 queue
   entries cover that loop plus 2 cycles of turnaround in the crossbar. After
   a core reset the block returns 6 credits, one a cycle.

Response credits
   The crossbar returns a credit for each response it takes. A credit is
   reserved at dispatch (edge 2), the response leaves at edge 8, and the
   credit can be back for a dispatch at edge 12, a loop of 10 cycles. With 2
   cycles of turnaround in the crossbar, it must grant at least 12 response
   credits a port for full rate.

Store-hold
   A bank sets its store-hold bit while its free lines or its free conflict
   records are fewer than ``HOLD_MARGIN`` = 5. At ``LINES`` = 30 the bit rises
   at 26 valid lines, more than ``LINES`` - ``HOLD_MARGIN`` = 25, or at 12
   record entries in use, more than ``CONFLICTS`` - ``HOLD_MARGIN`` = 11. A
   released record stays in use until its entry is freed. The margin follows
   from the pipeline. A store allocates at edge 4, the bank registers
   store-hold from that state one edge later, and the top registers the hold
   chain one edge after that. The dispatch registered at the next edge sees the
   hold, so the stores that allocate in the 4 edges after the one that reached
   26 lines were already dispatched. One store a cycle then fills the bank to
   exactly 30 lines (or 16 records), and a margin of 4 would overrun it.
   Background draining starts above the watermark, so at most at the
   store-hold point itself. From release 1.1 the bank stores a watermark
   above 25 as 25, so a bank that holds only system-scope lines, which no
   fence drains, drains back below store-hold once the L2 takes data. In
   release 1.0 a watermark of 26 or more could stop both request ports, as
   the interface specification describes under Bank CONTROL.

Drain-wait
   A bank raises its drain-wait bit for one cycle on the fourth cycle in a row
   in which its drain was refused, by a probe that took the read port or by a
   store to the sector it was about to read, and again on every eighth refused
   cycle after that. Any other cycle restarts the count. The top dispatches no
   probe or store to that bank in the cycle in which it sees the bit, so
   probes cannot starve a fence. The free cycle reaches the bank's read port
   in the fifth cycle after the fourth refused one, 4 edges after the edge
   that registers drain-wait, so a probe every cycle leaves the drain one
   read in every 9 cycles.

Hold chain
   The bits travel inward on an 8-bit OR chain, two for each position on a
   side. Position *p* is ``bank_id[1:0]``, so bank 0 and bank 4 are position
   0. Bit 2 *p* is store-hold and bit 2 *p* + 1 is drain-wait.

Drain
=====

Different sources on one line
   A store whose line belongs to another source merges into it and the line
   passes to the new source. The earlier owner's set scope-dirty bits go into
   a new conflict record, and the line becomes a conflict line that is
   drained next. The record keeps the earlier owner's counts until the end of
   the first sweep of the line that starts after the record was made, or
   until the line is freed, whichever comes first.

Pick
   The drain picks the next line in one cycle and registers the pick for the
   next. Conflict lines and lines marked by a fence take turns when both
   wait, so repeated conflicts on one line cannot starve a fence. Otherwise
   it takes the oldest line while the number of valid lines, not counting the
   lines of the two sweeps in flight, is above the watermark, so background
   draining leaves exactly the watermark's number of lines. While the flush
   control is set it takes any valid line. You set both through the bank's
   CONTROL register.

Sweep
   A drain is one sweep over the line's sectors that are valid at its start,
   one sector a cycle on the read port that it shares with probes. A sector is
   read only while its in-drain bit is clear, so two copies of one sector are
   never in the drain skid. A drain read that meets a store write to the same
   sector in the same cycle is not sent and is tried again, and the cycle
   counts as a refused drain cycle.

Two sweeps in flight
   A sweep first reads its sectors and then waits for the L2 to accept them.
   In the cycle of its last read it hands over to a finishing sweep, which
   only waits for the acceptances, and the next sweep starts in that same
   cycle, so its first read follows the last read of the previous line. Only
   one sweep can be finishing. A sweep that has sent its last read while the
   finishing sweep still waits keeps its line with nothing left to read, and
   hands over in the cycle in which the finishing sweep ends. No new sweep
   starts in the meantime.

Drain rate
   A read is issued every cycle while the two-entry skid and the read in flight
   have room for its data, and the skid counts an entry that the L2 takes in
   the same cycle as free. The L2 port therefore carries one sector a cycle
   across lines while ready stays high. With the L2 always ready, 88 sectors of
   22 full lines drain in 88 cycles in ``test=latency`` (case ``drain_rate``),
   and a simulation of one bank alone drained 64 sectors of 16 full lines in 64
   cycles, against 94 with one sweep at a time. A pick made in the cycle that
   starts a sweep is made again in the next cycle, so a line with a single
   valid sector is followed by one idle cycle. Lines of two or more sectors
   follow each other without a gap.

Acceptance
   When the L2 accepts a sector, its in-drain bit clears, its valid bit takes
   the rewritten bit, and the rewritten bit clears. A sector stays visible to
   probes while it is in-drain.

Sector state at one edge
   A store at the match, a drain read and an L2 acceptance can fall on one
   sector at one edge, and the next state takes all three. In the table,
   *store* is the match of a store to the sector, *read* the drain read of
   the sector at the SRAM and *accept* its drain handshake. A store matched in
   the cycle of the read therefore sets rewritten, and a store wins over an
   acceptance at the same edge.

.. list-table:: Next sector state
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Next value
   * - in-drain
     - (in-drain and not *accept*) or *read*
   * - rewritten
     - 0 if *accept*, else rewritten or (*store* and (in-drain or *read*))
   * - valid
     - *store* or (rewritten if *accept*, else valid)

End of sweep
   A sweep ends only when the L2 has accepted every sector that was valid at
   its start. Only the finishing sweep ends, so at most one line is freed in
   a cycle. The conflict records of the line that were made before the
   sweep started, and so armed by it, are then released and their counts
   fall. If no sector of the line is valid after that cycle, counting a store
   that hits the line in the same cycle, the line is freed, its owner's counts
   fall and every record of the line is released, including records made
   during this last sweep. The line then holds no byte of any earlier owner,
   and no later sweep would come to release a kept record, so the earlier
   owner's fences would never complete. If a sector is still valid, the line
   stays, keeps its fence mark and is swept again, and records made during
   the sweep wait for the next one.

Hazards of two sweeps
   Two lines in flight meet the rules above in these cases.

   * The pick leaves out the lines of both sweeps, and a pick made in a cycle
     that starts a sweep is dropped, so the two sweeps always hold different
     lines and no line is swept twice at once. Every sector of a line that is
     picked has its in-drain bit clear. If the pick could name the finishing
     line, the end of the first sweep would release a record that the start
     of the second had armed, while the record owner's bytes still wait for
     the L2.
   * The finishing sweep's sectors entered the skid before any of the reading
     sweep's, so the head of the skid belongs to the finishing sweep while it
     runs and to the reading sweep otherwise. An acceptance updates the
     sector state of the head's line.
   * The finishing line stays valid and visible to probes until its sweep
     ends. A store to one of its sectors in drain sets rewritten, and any
     store to the line in the cycle of the last acceptance keeps the line, as
     for a single sweep. Only the reading sweep reads, so a store write is
     compared with the reading line alone for a collision.
   * A fence that marks the finishing line keeps the mark if the line stays
     after the sweep, so the line is swept again. If the line is freed the
     mark goes with it, and the owner's counts fall at the free.
   * Conflict records are armed by the start of their own line's sweep and
     released at its end. A record made while the line is finishing waits for
     the next sweep of the line, or leaves when the line is freed.
   * Both sweeps' lines count as drained for the watermark, so background
     draining does not pass the watermark while two lines are in flight.
   * Only the reading sweep can be refused. The finishing sweep waits for L2
     ready, which is not a refused cycle, so drain-wait rises only when
     probes or store collisions hold back a read.
   * The freed line leaves the allocation order list in the cycle of the
     free. Its place is found in that cycle, because a sweep that waited can
     end one cycle after it takes over, right after the previous line's free
     has moved the list.

Record release
   A sweep end releases all the records that it ends in one cycle. Their held
   bits clear at the edge of the last acceptance, and the zero bits rise one
   edge later, with the same timing as the line itself. This holds however
   many records end together, and when two sweeps end in consecutive cycles.
   The table entries of released records are freed one a cycle, entries of an
   earlier sweep end first, and the order matters only for capacity.
   Store-hold counts an entry as used from the conflict until the entry is
   freed, so a late free can hold stores a few cycles longer but never lets
   a store find the table full.

Counts, conflict records and the freeing of lines follow L2 acceptance, never
the drain read, so a fence cannot complete while its data waits in the drain
skid. A store to a sector that is in-drain sets the rewritten bit, and its
bytes reach the L2 in a later copy of the sector.

Fence completion
================

Each bank ANDs its 48 zero bits with those of its outer neighbour, so the top
receives 48 bits from each side one cycle after any count changes. Because
latency is fixed, the top knows which stores of each source are still between
dispatch and their count change. A store is in flight from its lane register
at edge 2 through edge 5. Its count changes at edge 5 in the bank, and the
top's zero registers show it from edge 6. Only workgroup and device stores
are tracked, because no fence reads the system counts.

A device or system fence of source *s* and scope *S* completes when no store
of *s* with a scope below *S* is in flight and zero bit (*s*, *k*) is 1 on
both sides for every *k* below *S*. A device fence therefore waits only for
workgroup stores in flight, and a system fence for workgroup and device
stores. Its bit *s* is then set for one cycle in the fence-done field of the
response port of the port that brought it.

.. list-table:: Completion after the last drain
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - *D*
     - The L2 accepts the last sector that the fence waits for, and the count
       reaches zero.
   * - *D* + 1
     - The bank's zero register.
   * - *D* + 2
     - The top's zero register for that side.
   * - *D* + 3
     - The fence sequencer's done register.
   * - *D* + 4
     - The fence-done bit at the pins, sampled by the crossbar at *D* + 5.

The fence-done bit is at the pins by *D* + 4, against the limit of 7 cycles
after the last bank's count reaches zero. The crossbar samples it at *D* + 5,
5 cycles after it sampled the last drain handshake. A fence with nothing to
drain, dispatched at edge 2, has its done register at edge 3 and its bit at
the pins from edge 4. The crossbar samples it at edge 5, 4 cycles after the
block sampled the request. A workgroup fence completes at dispatch, sets its
done register in the next cycle and so also has its bit at the pins from
edge 4 when it does not wait.

A store in flight that a fence waits for never sets the fence's latency by
itself. Such a store is of a scope that the fence drains, so its count change
leaves a count of the fence's source above zero, and the fence then waits for
that line's drain and completes from *D* + 4. A store of a scope that the
fence does not drain is not waited for, so a device fence right behind a
system store of its source completes 4 cycles after its request. However many
fences complete together, each has its own bit, so none waits for another.

Register ring
=============

The ring is a 46-bit parallel ring of valid, write, node (4 bits), register
address (8 bits) and data (32 bits), on its own 100 MHz clock ``ring_clk``.
Each node has one register stage. The ring runs from the west edge through
banks 0 to 3, the top (node 8) and banks 4 to 7 to the east edge, so a packet
takes 9 ``ring_clk`` cycles from ``ring_in`` to ``ring_out``. A node answers
a read addressed to it by replacing the data, takes a write addressed to it,
and passes every packet on.

Each node keeps its registers in the ring domain. CONTROL is copied to the
core, and STATUS from the core, by request and acknowledge handshakes on held
data that repeat continuously. A bank's node limits the watermark field to
25 as it takes a write (release 1.1), in the ring domain. No value of 25
or less sets the field's bit 5, so the bank has no register for that bit
in the ring domain, the held copy or the core copy, and it reads 0. The
drain's pick is as in release 1.0. Each side passes the other domain's reset
through a plain two-flop synchronizer, and each handshake is reset on both
sides while either domain is in reset, so a reset of one domain alone cannot
leave the other waiting. The register map is in the interface specification,
section Register ring.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - func
     - shift
     - Use
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - Everything but the ring registers, including both clocks of every
       SRAM.
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Ring stages, ring-domain registers and their side of the handshakes.

The two clocks are asynchronous. Every path between them passes through a
two-flop synchronizer on a held value, and the constraints bound each such
path to one ``core_clk`` period without a hold check. In shift mode both run
at 10 ns, since scan shift runs at 100 MHz, and the paths between them are
timed as synchronous, because chains 3 and 7 cross from one clock to the
other. Hold is not checked into the synchronizers' first stages in shift
mode, since they are in no chain and every scan register behind them takes
its scan input while the chains shift. The tester holds both resets steady
during shift, so removal is not checked at the reset synchronizers either.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously.
Each level synchronizes each reset locally in ``sb_reset_sync``, two
``DFFASRHQNx1_ASAP7_75t_R`` stages that assert at once and release on the
second clock edge. They are kept off the scan chains, so recovery and removal
are timed inside one level. In test mode the synchronizer's output is the
reset pin itself. All other registers use synchronous reset from the
synchronizer, because no ASAP7 scan flop has an asynchronous reset. In the
bank they take it from a registered copy of the synchronizer's output, so
they enter and leave reset one cycle after it. Every port's valid, credit and
fence-done outputs are ANDed with the synchronizer's output itself, so they
drop in the cycle the reset is asserted. Registers whose contents are read
only under a valid bit (queue entries, lane data, skid data) have no reset.
Every clock gate in front of a register with a reset is held open during
reset so that the register sees it.

The local synchronizers of one reset can release one cycle apart in different
levels. This is harmless because the first request reaches a bank at least 4
cycles after the top has returned its first credit. A bank whose registers
are in reset drives its store-hold and drain-wait bits set and its zero bits
clear, so the top sends it no store or probe and completes no device or
system fence against it until it has left reset. Its response chain bits are
idle. After a core reset the first request credit is driven at the third
``core_clk`` edge after ``core_rst_n`` rises, or the fourth when the rise
falls inside the synchronizer's setup window, and the 6 credits follow one a
cycle.

Core reset alone
   Clears everything in the core domain: input queues, lanes, line state,
   conflict records, counts, drain skids, fence state and response credits.
   Stores that the L2 has not accepted are lost. The crossbar's credit counters
   and outstanding responses, and the L2 ports' state, are cleared with it. The
   ring keeps running and the ring-side registers keep their values. The bank's
   core copy of CONTROL returns to its reset value (watermark ``LINES`` / 2 =
   15, flush 0) and is refreshed from the ring within about 4 ``ring_clk``
   cycles after the reset ends, so in that time the bank drains by the reset
   watermark. STATUS reads 0 until its first refresh after the reset.

Ring reset alone
   Clears the ring stages, so packets on the ring are lost, and the CONTROL
   registers, and resets both sides of every ring handshake. The core's copy
   of CONTROL returns to its reset value. Traffic on the request, response
   and drain ports goes on.

While a domain is in reset its ports accept nothing: no request credits, no
response, no fence-done bit, no drain valid and no ring output, and the
inputs behind those ports are ignored.

Minimum reset length
   Each reset must stay low for at least 4 ``ring_clk`` periods, 40 ns, with
   both clocks running. The other domain sees a reset through its two-flop
   synchronizer. Because the assertion is asynchronous, the first stage
   samples it up to one period late, the second stage follows one period
   later, and the handshake registers behind it clear at the next edge, so
   the slower clock needs up to 3 periods to clear its side. The fourth
   period covers the synchronizer's setup window, so neither side leaves reset
   before the other has entered it. In ``core_clk`` cycles 40 ns is 40 cycles.
   That is longer than the 4-cycle request credit loop, the 10-cycle response
   credit loop and the 6 cycles in which the block returns its initial
   credits, so every credit and response in flight at the assertion has
   arrived, and has been cleared, before the crossbar or the block leaves
   reset.

Scan and clock gating
=====================

Every register is a scan flop except the two stages of each reset
synchronizer (``u_first`` and ``u_second`` in ``sb_reset_sync``) and the
first stage of each two-flop synchronizer (``first_stage`` in ``sb_sync``).
Chains are stitched by location after placement.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 50 28

   * - Chains
     - Contents
     - Flops
   * - Bank chains 0 to 2
     - Core-domain flops of the bank, in thirds from west to east
     - about 1,477 each
   * - Bank chain 3
     - The bank's ring-domain flops
     - 75
   * - Top chains 0 to 2
     - Chain *i* of banks 0, 1, 2 and 3 in turn
     - about 5,900 each
   * - Top chains 4 to 6
     - Chain *i* - 4 of banks 4, 5, 6 and 7 in turn
     - about 5,900 each
   * - Top chain 3
     - Chain 3 of banks 0 to 3, then the top's ring-domain flops and the
       western half of its core-domain flops
     - about 4,600
   * - Top chain 7
     - Chain 3 of banks 4 to 7, then the eastern half of the top's
       core-domain flops
     - about 4,500

No bank chain changes clock, because the ring-domain flops have a chain of
their own. The bank's chain 3 is far shorter than the others, so the top's
own flops, about 8,500, go into top chains 3 and 7 to even the lengths. Each
of those two chains changes clock once, at the top. Every chain stays within
the limit of about 6,000 flops. The chains run from ``scan_in[7:0]`` on the
west edge to ``scan_out[7:0]`` on the east edge. Inside the partition the
chain inputs and outputs are placed in pairs symmetric about its center
line.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``sb_clock_gate``, with
``scan_en`` on the test enable. They gate the wide data registers (queue
entries, lane data, response data and drain skid data). In ``shift`` mode
``scan_en`` and ``test_mode`` are held at 1 by case analysis.

Floorplan
=========

Partition size
--------------

The partition outline follows from 54% utilization of its cells, taps and
macros as placed. Synthesis and the scan swap give the bank 3,449 um\ :sup:`2`
of cells, and taps, port buffers and timing repair grow that by a factor of
1.18 once placed (4,078 um\ :sup:`2` in run r17). Five macros of
8.36 x 33.6 um take 5 x 281 = about 1,400 um\ :sup:`2`. The core is therefore
sized for (1.18 x 3,449 + 1,400) / 0.54 = about 10,140 um\ :sup:`2`, with
the plan's ratio of height to width of 135 to 66, which gives
70.416 x 143.910 um. A margin of 1.08 um
on each side, with the width rounded up to 24 nm past a multiple of 96 nm so
that the M5 pins stay on track under MY, makes the die 72.600 x 146.070 um
(10,604.7 um\ :sup:`2`, against the ceiling of 10,650 um\ :sup:`2`). Run r20
placed the bank on this outline at 53.41%, 48.47% at the floorplan and
56.27% routed.

The plan first drew the partition as 66 x 135 um for 24,000 cells, and run
r17's outline of 70.584 x 142.020 um, sized for a growth of 1.09, placed at
57.34%, outside the floorplan check's 54 +- 2%.

Strip
-----

The block is a strip between the GPU crossbar to the north and the row of L2
slices to the south, with the banks in one row and each bank above its own
L2 slice. The top's floorplan derives the strip from the bank's abstract.

.. list-table:: Regions
   :header-rows: 1
   :widths: 24 20 56

   * - Region
     - Size
     - Contents
   * - West and east margins
     - 6 um each
     - Ring and scan ports, tie cells for the outer banks' chain inputs.
   * - Banks, four a side
     - 72.600 x 146.070 um each
     - Banks 4 to 7 mirrored (MY), so every bank's inner edge faces the
       center.
   * - Channels
     - 11.976 um between neighbouring banks
     - Clock branch points, M6 repeaters of the request lanes.
   * - Center
     - 100.008 um wide
     - Crossbar, fence sequencer, response ports, top ring node.
   * - North band
     - 5.130 um
     - Port pins and their buffers, the core clock's trunks.
   * - South band
     - 6.480 um
     - Drain port buffers under each bank, the ring clock's feed and
       trunks.

Each bank's origin lies on a 48 nm grid across, the M5 pitch of the bank's
north and south pins, and on a 2,160 nm grid up, the least common multiple of
the M4 pitch and the 270 nm period of the M2 tracks of its side pins. Each
later bank of a side snaps down onto the grid, so the channels are 11.976 um
and none exceeds 12 um. The strip is
2 x 6 + 8 x 72.600 + 6 x 11.976 + 100.008 = 764.664 um wide and
6.480 + 146.070 + 5.130 = 157.680 um high, 584 rows of 270 nm, of which the
core holds 582. That is 4.85:1 and 120,572 um\ :sup:`2`, against the ceiling
of 120,700 um\ :sup:`2`. Run r21 built the top on this strip.

.. list-table:: Bank positions (lower left corner, um)
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - x
     - 6.000
     - 90.576
     - 175.152
     - 259.728
     - 432.336
     - 516.912
     - 601.488
     - 686.064
   * - y
     - 6.480
     - 6.480
     - 6.480
     - 6.480
     - 6.480
     - 6.480
     - 6.480
     - 6.480
   * - Orientation
     - R0
     - R0
     - R0
     - R0
     - MY
     - MY
     - MY
     - MY

The center runs from x = 332.328 to 432.336 um, and the strip's center line
is at x = 382.332 um. The banks' mid-height is at y = 79.515 um.

Pins
----

The north edge holds 2 x 338 request pins and 2 x 311 response pins (with the
16-bit fence-done fields), ``core_clk`` and ``core_rst_n``, 1,300 in all, in
the crossbar's order on M5 and M7 over the center. Each drain port's 325 pins
lie on the south edge under its bank. The ring and scan inputs are on the west
edge and their outputs on the east edge. The Sortie-SB integration notes
give the order.

In the partition, the lanes (2 x 332 pins) and ``core_clk`` enter at the
north edge. The response chain, the ``zero`` chain and the ``hold`` chain
(2 x 289 + 48 + 8 = 634 pins each way) cross from the outer to the inner edge
on M2 and M4, in pin windows above the macro row on both side edges. The
drain, ring and scan pins lie on the south edge. Mirroring moves a pin at x to
72.600 - x, so ``core_clk`` sits at the partition's on-grid center for the
H-tree to stay balanced, and the ring and scan pins are placed in pairs
symmetric about the center line. Every ring hop is then about one bank pitch
(84.576 um) on both sides of the center. The drain bit order under banks 4
to 7 is the mirror of that under banks 0 to 3.

Wiring across the inner banks
-----------------------------

The outer banks lie half the strip's length from the crossbar. The request
lanes are broadcast on each side, 2 x 332 = 664 wires on M6, with repeaters in
the channels. At the M6 pitch of 64 nm, the bank's 146.070 um give about
2,280 tracks, so the lanes take 29% of them.

The response lanes (2 x 289), the count-zero chain (48) and the hold chain (8)
pass through each partition as feedthroughs, 634 wires on M4. At the M4 pitch
of 48 nm, 146.070 um give about 3,040 tracks. The macro row with its halo
blocks M1 to M4 over about 41 um of the height, about 850 tracks, so about
2,190 remain and the feedthroughs take 29% of them. The bank ORs its own
response, ANDs its own zero bits and ORs its hold bits into the chains. The
outer banks' chain inputs are tied at the top. Each chain path is one cycle
from bank 0 (or 7) to the center register. These track counts are estimates
from the layer pitches, and the global routes of ``sb_bank`` check them.

Inside the partition
--------------------

The five macros stand in a row about 8 um above the south edge, in pairs that
face a common pin channel (R0 and MY only), which gives three channels. All
210 signal pins of each macro are on its left edge on M4, and only M3 and M5
can leave the channels vertically, about 880 usable tracks across the three
channels. The probe response register therefore sits below the row beside the
drain skid, so read nets leave downward and write nets come from above on the
same tracks, about 500 tracks in all. If the first placement's congestion map
still shows overflow at the channel mouths, the macros go in two rows of three
and two. The tag array and the counters sit in the upper half near the lane
pins. Signals route M1 to M5 in the partition and M1 to M7 at the top, and M8
and M9 carry power only.

Clock distribution
==================

``core_clk`` enters at the north edge on the M7 track nearest the strip's
center line (x = 382.352 um), beside the ports, and its root buffer stands in
the north band beside the pin. On each side a balanced H-tree reaches the
four partitions' clock pins. A trunk runs along the north band, with a
repeater halfway, to the first branch point in the channel between banks 1
and 2 (x = 169.164 um on the west side, 213.168 um from the center line). The
second branch points are in the channels between banks 0 and 1
(x = 84.588 um) and between banks 2 and 3 (x = 253.740 um). Each is
84.576 um from the first and 42.288 um from the two clock pins that it feeds,
at the banks' centers (x = 42.300, 126.876, 211.452 and 296.028 um). Every
pin has a buffer of its own in the north band beside it, so the long wires of
the tree reach no register's clock pin. The east side is the mirror image
about x = 382.332 um, so all eight pins see the same wires and buffers. Each
partition builds its own tree from its pin.

The top's own registers are clocked at the mean arrival of the partitions'
registers, at SS and at FF alike. A partition pin's path is mostly long wire
and the top's tree mostly cells, and the two scale apart between corners, so
the top's register tree is fed through a copy of one pin's branch, drawn in
the north band just above the bank row. The copy starts with a buffer beside
the root, has the same buffers as the branch, each driving the same length of
wire as its hop of the branch, and ends on a port buffer like the
partition's own. Delay buffers are then added one at a time ahead of the
banks' trunks, or else ahead of the copy, as long as each narrows the
difference between the two corners' offsets by 0.5 ps or more. Last, the
copy's wire is stretched or shrunk, in at most five rounds, until the mean
of the two offsets is within 1 ps of zero. The top's ring registers are fed the same way from the
ring's root.

Once the top is routed, the timing ECO reads both clocks' arrivals on the
extracted wires and adds a delay buffer ahead of the banks' trunks, or ahead
of the top's registers, for each 12.5 ps of the mean offset over SS and FF.
Its detailed route can then take the copy's wires on longer ways: in run r26
it added a third to the capacitance of three of the copy's nets, and the
top's core registers came out 18 ps after the banks' at SS. The hold ECO
therefore takes the same step again on the extracted wires of that route
(run r27).

``ring_clk`` and ``ring_rst_n`` enter at the west edge with the ring input.
The ring clock runs along the south band through repeaters about every 90 um
to its root on the center line, which feeds an H-tree to the partitions'
ring clock pins, with its branch points in the same channels as the core's,
and the copy of a branch for the top's ring registers. The ring data travels
west to east from node to node, one bank pitch a hop, and the H-tree gives
every node's clock pin the same delay, so no hop is planned to see a later
capture clock.

.. list-table:: Clock arrival in the flow's final timing (run r28)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - ``core_clk`` skew at the eight partitions' pins
     - 8.6 ps
     - 5.2 ps
   * - ``ring_clk`` skew at the eight partitions' pins
     - 17.2 ps
     - 14.0 ps
   * - Top's core registers against the banks' mean
     - +0.8 ps
     - -0.6 ps
   * - Top's ring registers against the banks' mean
     - -6.1 ps
     - +1.2 ps

Power
=====

The top's grid is on M8 and M9, which carry power only, and each partition
has its own grid up to M5. The static IR-drop limit of 3% a rail is divided
between the levels because their drops add, with 0.5% inside the partition
and 2.5% at the top. Each SRAM macro is assumed to draw 3 mW, 15 mW a bank
and 120 mW for the 40 macros. The Liberty power of the fake register file is
not that figure, so the top's IR analysis counts each bank at its 8.4 mW of
logic plus 15 mW, 23.4 mW in all, in place of the 51.1 mW of the bank's own
run.

Power enters at 16 um square bump pads on M9, three to a column, on the
strip's mid-height and 40 um above and below it (y = 38.840, 78.840 and
118.840 um). The main columns stand 40 um apart, symmetric about the center
line, with a VDD column 20 um east of it, so VDD and VSS alternate outward
on each side, as many as leave at least 20 um to the nearest place of an end
column. An end column of the other rail stands a whole number of M9 strap
steps beyond each outer column, as near the edge as its six straps fit, one
strap spacing inside the die, so that banks 0 and 7 also have pads of both
rails on both sides. ``scripts/bump_points.py`` places the columns from the
die's size, and both the grid script and the sign-off configuration's feed
points take them from it. ``make check-bump-points`` compares the
configuration's lists with the script's for the built floorplan. On the
764.664 um strip there are 18 main columns, the end columns stand 11 strap
steps (31.429 um) beyond the outer ones, and the pads lie as follows.

.. list-table:: Bump pads
   :header-rows: 1
   :widths: 10 60 15 15

   * - Rail
     - Column centers (x, um)
     - Columns
     - Pads
   * - VDD
     - 10.903, and 82.332 + 80 *i* for *i* = 0 to 8
     - 10
     - 30
   * - VSS
     - 42.332 + 80 *i* for *i* = 0 to 8, and 753.761
     - 10
     - 30

Each pad sits on six M9 straps of its own rail. The static IR analysis feeds
each pad on those six straps, at 8 points 1.8 um apart on each, which
together cover the pad.

.. list-table:: Top power grid
   :header-rows: 1
   :widths: 10 50 40

   * - Layer
     - Straps
     - Width and spacing
   * - M9
     - Vertical, 266 from x = 3.761 to 760.903 um at a step of 2.857 um
       (40 / 14). The 6 under a column's pads are of the column's rail, and
       those between two columns alternate.
     - 1.8 um, 1.057 um apart
   * - M8
     - Horizontal, VSS and VDD alternating. A pair lies in each band above
       and below the banks. The bank row's straps stand at a 3 um pitch,
       placed so that the banks' mid-height falls in the middle of the gap
       between a VSS strap below and a VDD strap above.
     - 1.2 um in the bands and 2 um in the bank row, 1 um apart. The bank
       row keeps at least 3 um from the band straps.
   * - M5
     - The banks' supply pins, and the top's own straps in the center,
       channels and bands, which run to the die's edge
     - 0.12 um, pairs 0.6 um apart at a 5.4 um pitch
   * - M3
     - Short straps under the north pins, from the rail on the core's upper
       edge to the rail of the same net two rows below
     - 0.018 um
   * - M1, M2
     - Rails of the top's rows
     - 0.018 um

Every M5 strap and bank pin is joined to each M8 strap that crosses it by a
stack of one column of at most 8 cuts, whose M6 and M7 pads are 0.6 um tall,
under the 640 nm width limit of both layers. On the two straps of each rail
nearest the banks' mid-height, every bank pin has two more stacks, 0.68 um
above and below that one, so three stacks share each of those straps. M8
joins M9 at a cut pitch of 0.114 um. In trial r23, on run r18's bank of
142.020 um, the stacks blocked 585 of a bank's 2,219 M6 tracks and 52 of its
1,102 M7 tracks.

Under the north pin field the M5 pins stand 144 nm apart, so the center's
straps of the rail on the core's upper edge stop 0.3 um short of it, and the
M3 straps feed that rail from the rail of the same net below. Which net the
upper rail is follows from the row count, VSS for an even count and VDD for
an odd one. The grid script reads it from the rail's own wire and stops the
stage if it feeds none. On the present strip of 582 rows the rail is VSS.

The IR analysis models each bank as one node tied to the middle of each of
its M5 supply pins, at y = 79.515 um, and draws the bank's whole current
there. In the bank, the rows feed the pins along their whole height, which
the bank's own IR check covers.

Under this model most of the top's drop at a bank lies on the bank's own pins
and the stacks nearest that height. An M5 pin 0.12 um wide costs 3.9 ohm/um,
and a stack of 8 cuts about 3.5 ohm, so both rails' straps stand 0.5 um from
that height and carry three stacks on every bank pin there.

The project's own IR check (``make check-ir-spread``) spreads each bank's
23.4 mW evenly along its VDD and VSS pins, in 1 um sinks, and feeds the
same bump points. It counts the top's own cells at the timer's power with
default activity, which is higher than the workload's, and it is judged
against the same 2.5%.

Run r24 first built the grid above on the present strip, and run r28, the
release build, repeated it. Before it, run r21 had built the strip with the
grid script of commit 13e99bd, which laid a 0.64 um VSS strap on the banks'
mid-height between two VDD straps, 1.8 um straps in the rest of the bank
row with one stack a crossing, end columns 8 strap steps beyond the outer
ones, and the north feed for VDD alone, which left the strip's VSS rail
unfed.

.. list-table:: Static IR drop in the sign-off command
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r21
     - Run r28
   * - Bank, VDD and VSS (limit 0.5%)
     - 0.37% and 0.40%
     - 0.37% and 0.40%
   * - Top, VDD (limit 2.5%)
     - 2.41%
     - 1.85%, 13.0 mV at ``u_bank1``
   * - Top, VSS (limit 2.5%)
     - 2.905% on the unfed north rail, at most 2.06% elsewhere
     - 2.07%, 14.5 mV at ``u_bank6``
   * - ``make check-ir-spread``, VDD and VSS
     - 1.22% and 1.64%
     - 0.92% and 1.08%

Timing budgets
==============

.. list-table:: Port budgets at the top
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Input and output delay
     - Reason
   * - Request and response
     - 500 ps
     - The crossbar is far away.
   * - Drain
     - 350 ps
     - The L2 slice abuts.
   * - Ring
     - 4 ns
     - 100 MHz ring clock.

All budgets are taken against the mean clock arrival at the registers, with
30 ps setup and 8 ps hold uncertainty and 5% OCV. Setup and hold close at SS,
0.63 V, 100 C, and hold also at FF.

The partition's ports are budgeted for their worst placed context. The lanes
arrive by 0.55 ns. On the chains a single input and output delay cannot hold
in every context, because the arrival grows by one partition crossing at each
bank. The bank's own register to ``rsp_out``, ``zero_out`` and ``hold_out``
is therefore budgeted for the outer context, out by 0.25 ns. The path from
each chain input to its output gets its own combinational budget of 0.15 ns,
because a chain input is not launched in the bank and its arrival depends on
the bank's position. With 0.02 ns for each channel, four banks give
0.25 + 3 x 0.17 = 0.76 ns at the center register. The project's flat timing
checks each budget in all eight contexts.

The bank's drain, ring and scan budgets add the top's port buffer and wire
to the top's own budgets: 60 ps for a drain port, 250 ps for a ring port at
an end bank and 500 ps for a scan port in shift mode. Outputs whose next
register is clocked on another tree, the ring and scan outputs, hold for a
stated time after the bank's early mean arrival (30 ps and 60 ps), since that
register's late clock runs up to 70 ps behind it at SS. The interface
specification lists every partition budget.

Threshold voltage
=================

SLVT cells are at most 25% of the cells in each level, for the GPU's leakage
budget. LVT is not restricted. SLVT goes first to the address fanout into the
tag match and to the counter update loop, the paths that the requirements
name as the risk.

Sizes
=====

The plan estimated 24,000 cells a bank, 15,000 of the top's own and 207,000
in all. The figures below are those of the built design at ``LINES`` = 30,
and replace the estimates. No logic was added or removed to move them
toward the estimates.

The synthesis figures come from the flow's synthesis script run as each
level's make file runs it, with its outputs in a build folder of its own, on
commit 7871d69, whose RTL is that of the RTL freeze. The bank is synthesized
whole, and the top with ``sb_bank`` and the register file as black boxes.
The flops include the two stages of each of a level's two reset
synchronizers.

.. list-table:: Sizes from synthesis (``LINES`` = 30, commit 7871d69)
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Macros
   * - ``sb_bank``
     - 24,080
     - 4,367
     - 6
     - 5
   * - ``sortie_sb`` own
     - 20,232
     - 8,491
     - 24
     - 0
   * - All levels
     - 212,872
     - 43,427
     - 72
     - 40

Placement adds port buffers and timing repair, and the clock trees, hold
repair and the ECOs add more by the final database. The placed and final
figures are those of the last recorded runs, with taps and end caps not
counted: the bank of run r20 (run r21 repeated its ECO on the same routed
database) and the top of run r21, built on that bank.

.. list-table:: Sizes as placed and as built (runs r20 and r21)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Cells as placed
     - Cells in the final database
     - Macros
   * - ``sb_bank``
     - 27,201 (r20)
     - 28,994 (r21)
     - 5
   * - ``sortie_sb`` own
     - 30,495 (r21)
     - 37,006 (r21)
     - 0
   * - All levels
     - 248,103
     - 268,958
     - 40

Lines per bank (``LINES``) may be 24 to 32, and it is set to bring
``sb_bank`` nearest 24,000 cells. It is 30, chosen from the first synthesis
sweep, which synthesized the bank at 28 to 32 lines with the flow's synthesis
script (run r04, lines per bank from synthesis). The counts of that sweep
include the bank's 5 macros.

.. list-table:: Bank cells from synthesis, macros included (run r04)
   :header-rows: 1
   :widths: 20 40 40

   * - ``LINES``
     - Cells
     - From 24,000
   * - 28
     - 23,419
     - -581
   * - 29
     - 23,738
     - -262
   * - 30
     - 24,085
     - +85
   * - 31
     - 24,398
     - +398
   * - 32
     - 24,772
     - +772

Each line adds about 340 cells of tag, line state, match and drain pick.

Protocol models
===============

The ordering rules are model-checked in two Murphi models, which ``make
model`` runs, and a Python reference model gives the testbench run
``test=model`` its requests and expected results. Each Murphi model is at the
smallest size at which requests collide.

The message model has two sources, two ports and two banks of one line, with
one sector of two bytes, one byte for each source. It carries up to 5
requests (stores of workgroup and device scope, probes and fences of every
scope) through the input queues, lanes, line table, conflict records, drain
path and fence sequencer, and treats a message that a state does not expect
as an error. The bank pipeline model is one bank, one rule for each
``core_clk`` edge, with the lane tap at edge 3, the match and table update at
edge 4 and the SRAM access at edge 5. It has 2 lines, 2 tags, 2 sectors of
one byte, 2 sources and 2 conflict records, with the sector bits, the
records and their arming, the counts and their zero register, the drain
pick, the reading and finishing sweeps, the read in flight, the 2-entry skid,
the refused-cycle counter and drain-wait, and the SRAM contents. Its inputs at
each edge are free (the operation entering the lane tap, and L2 ready). Both
models check ownership (every store that the L2 has not accepted is covered by
a count of its source and scope), data, order and deadlock.

.. list-table:: Model runs (one ``make model`` on 4 threads)
   :header-rows: 1
   :widths: 34 12 18 16

   * - Run
     - Outcome
     - States
     - Time
   * - Message model, 5 requests
     - pass
     - 5,724,145
     - 66 s
   * - Message model, liveness, 4 requests
     - pass
     - 580,413
     - 31 s
   * - Bank pipeline model
     - pass
     - 3,326,920
     - 152 s
   * - Bank pipeline model, progress of one fence
     - pass
     - 1,287,348
     - 23 s

Each rule below was dropped in turn in a variant run, and every variant
fails, so the checks can see each fault. The models fixed these decisions,
which the sections above state:

* A store at the match, a drain read and an L2 acceptance can fall on one
  sector in one edge, and the next state takes all three. A store matched in
  the cycle of the drain read sets rewritten, and a store wins over an
  acceptance in the same edge. Otherwise the store is lost.
* A line is freed only when no sector is valid after the edge, counting a
  store that hits the line in that edge.
* A sweep arms the line's records when it starts and releases the armed ones
  at its end. A sweep that frees the line releases every record of the line,
  or a record made during the last sweep is never released and its owner's
  fence deadlocks.
* A sweep reads only the sectors valid after its pick, and ends only when the
  L2 has accepted all of them. The pick leaves out the lines of both sweeps in
  flight, or the end of the finishing sweep releases a record armed by a
  second sweep of its line too early (ownership). With these rules no sector
  is ever in drain when a sweep reads it, so the in-drain check on the read is
  kept as a guard and an assertion.
* Drain-wait is needed against a probe every cycle, and store collisions must
  count as refused cycles against stores that alternate with probes.
* The skid counts an entry that the L2 accepts in the same edge as free, so
  two entries carry one sector a cycle.
* A store is in flight for fences until the top's zero registers include it,
  requests behind a fence of their source are held, and per-source order
  holds across the ports.
* Probes take the sector-valid bit at the match. A sector accepted between
  the match and the read still returns its bytes, which are then the same as
  in the L2.
* Store-hold covers free conflict records as well as free lines.

The progress run shows that a fence completes within 47 cycles of entering
the lane tap while another source sends probes and stores at will and L2
ready is low for at most 2 cycles in a row, with 1 tag. That bound holds only
at the model's size.

The message model leaves out response credits and the order of responses on
a port, background drains above the watermark (a flush after the last request
takes their place), system-scope stores, the delay of the count-zero chain
(the top reads the counts at once), lines of several sectors, and two
sources writing one byte. The bank pipeline model leaves out the byte-mask
word (a sector holds one byte), the response register and chain, the top's
dispatch beyond the hold bits, the arithmetic of ``HOLD_MARGIN`` (the top
sees the exact numbers of free lines and records), system-scope stores, the
age order of the watermark pick, and the register of the pick (the model
starts a sweep on the flags of the same edge and never drops a pick). With 2
lines only conflict and fence picks overlap two sweeps. The model keeps a
record's counts in its owner's counter and releases every record of a sweep
end in that edge, which gives the same zero bits as the RTL's counters and
held bits. It leaves out the freeing of table entries one a cycle, since it
sees the exact number of free records. Its drain-wait counter also differs from
the RTL in two details. The model restarts the count after each drain-wait
and keeps it through a cycle in which the skid is full, while the RTL raises
drain-wait again every eighth refused cycle and restarts the count on any
cycle that is not refused. A run of refused cycles ends only with a read,
because the skid only empties while the drain is refused, and that read
comes in the free cycle that the first drain-wait makes. Neither detail
therefore changes when the drain reads.

The reference model is transaction level. It drains at once (a conflict line
right after its store, the oldest line above the watermark after each store,
and a fence's marked lines at the fence) and checks the fence rule against
the counts. Its trace binds each source to one port and writes each byte from
one source only, so the results do not depend on timing.

Each counterexample found while the models were written is listed with its
sequence and expected outcome in the notes of the models (Sortie-SB models,
section Testbench cases). Each is a directed case of the testbench under
the same name, run at the end of the run listed below, together with two
cases for the second design review (``fence_against_store_stream`` and
``two_copies_in_drain``) and two for the review of the two-sweep drain
(``record_release_order`` and ``record_position``).

.. list-table:: Directed cases of the testbench
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Cases
   * - ``test=fences``
     - ``fence_store_in_flight``, ``fence_hold_then_store``,
       ``fence_against_store_stream``, ``record_release_order``,
       ``record_position``
   * - ``test=sharing``
     - ``record_on_freed_line``, ``conflict_during_sweep``,
       ``store_at_sweep_end``, ``sweep_end_waits_for_l2``
   * - ``test=backpressure``
     - ``probe_while_draining``, ``rewrite_during_drain``,
       ``drain_read_meets_write``, ``store_in_read_cycle``,
       ``store_in_accept_cycle``, ``two_copies_in_drain``
   * - ``test=order``
     - ``order_probe_across_ports``
   * - ``test=polling``
     - ``probe_flood``, ``store_flood``

Verification
============

The self-checking testbench drives the top from a crossbar model and eight L2
slice models. Its scoreboard checks every response, drain transfer and fence
completion against the stores it has seen, keeps an image of the L2 and
compares it with the stores after a flush at the end of each run. It takes a
second copy of a sector only when a store reached the sector after the
earlier copy was read, which it tells from the bytes that the earlier copy
carried. The
crossbar model uses the 2-cycle turnaround and the 12 response credits that
the interface specification states, and is reset with ``core_rst_n``. Each
run is selected by ``+test=NAME``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it covers
   * - ``test=workload``
     - Sustained traffic without bank conflicts. Prints
       ``FIGURE sustained_gbps`` and gives the activity for power.
   * - ``test=latency``
     - Case ``power_on_lines`` comes first, right after the power-on reset.
       It stores twice, in two sectors, to every line index of every bank
       before any drain, the five highest indices behind 25 lines of
       another source that a fence frees first. Each sector must reach the
       L2 exactly once. Then probes without contention at every bank and
       both ports, and fences with acks at full rate, several completing in
       one cycle. Prints
       ``FIGURE probe_latency_max``, ``FIGURE probe_latency_spread`` and
       ``FIGURE fence_latency_max``. Then the directed case below.

       * ``drain_rate`` flushes 22 whole lines of bank 3 with the L2 always
         ready. The bank must hand the L2 one sector every cycle from the
         first transfer to the last, and the run prints
         ``FIGURE drain_sectors_per_cycle``.
   * - ``test=fences``
     - Fences of every scope in random traffic, workgroup fences at full
       rate, fences of one source across the two ports behind a waiting
       device fence and behind a port held for response credits, fences
       that must drain only narrower scopes while the L2 is stopped, and the
       directed fence cases of the protocol models. Then the directed cases
       below.

       * ``fence_scopes`` runs on every bank. A device fence must drain only
         the lines with a workgroup bit, a system fence only those with a
         device bit, and a line dirty at system scope alone waits for the
         flush.
       * ``every_line`` runs on every bank. In three rounds it stores twice,
         with two scopes, to every line index and fences, and it reaches the
         five highest indices in the burst that fills the bank to 30 lines
         behind its store-hold.
       * ``fence_behind_store`` sends a fence right behind a store or probe
         of its source, for every source on both ports. The fence must wait
         for the store only when it drains the store's scope, and otherwise
         completes 4 cycles after its request.
       * ``record_release_order`` runs the sequence of the review of the
         two-sweep drain on banks 0, 3 and 6. The fence of source 3 must
         complete 5 cycles after the last sector of its line is accepted.
       * ``record_position`` puts the fence's conflict record at place 1 to
         4 of one line, on banks 3, 5, 7 and 1. The fence must complete 5
         cycles after the line's last sector is accepted.
   * - ``test=sharing``
     - Two sources on one line with its L2 stopped, both ports on one bank,
       two sources storing to one line in turn while a third source's fence
       waits on the same bank, every source on a few lines, and the
       directed cases of conflict records and sweep ends from the protocol
       models. Then the directed cases below, each on every bank.

       * ``conflict_release`` passes a line of source 6 to source 7 with the
         L2 stopped. The fence of source 6 must wait until the L2 takes the
         line, and the fence of source 7 then finds nothing to drain.
       * ``every_record`` fills all 16 conflict records of the bank with the
         L2 stopped, eight of an owner that stored at workgroup scope and
         eight of one that stored at device scope. A device fence of the
         first and a system fence of the second must each wait for their
         own records and complete once the L2 takes the lines.
       * ``conflict_rotation`` has two sources store in turn to three lines
         while a third source's record waits on the next line, with the
         lines placed from index 0, 8, 16 and 22. The third source's fence
         must complete while the stores go on.

       Case ``record_owners`` then runs on bank 2. In 32 rounds, record *r*
       holds the counts of source (*r* + *n*) mod 16 alone, for each *n*
       and for workgroup and device scope, with the lines at indices 0 to
       15 or at 15 to 29 and 0. No fence may complete while the L2 is
       stopped, and each must complete 4 edges after the L2 takes its
       line.
   * - ``test=holds``
     - A bank filled with background draining off (it takes exactly 30
       stores to new lines), probes to the held bank, conflict records filled
       to store-hold, and traffic near the hold point. Then the directed cases
       below.

       * ``allocation_order`` runs on every bank. It fills the bank to its
         watermark of 25 lines, then frees each even index from 22 down,
         reuses it for a new line and frees that line too. Each line must
         reach the L2 exactly once, and the lines left must drain oldest
         first when the watermark drops.
       * ``age_reuse`` runs on every bank. It fills the bank to all 30 lines
         with background draining off, frees lines at the young end and in
         the middle of the age order through fences of their own sources,
         and lets new lines take the freed indices at the tail. Some of
         those lines are freed in turn, with the oldest line. When the
         watermark drops to 0, the lines left must reach the L2 in exactly
         their allocation order. A full bank of 30 lines, of one to four
         sectors below the store-hold, is then drained by age, and its
         lines must reach the L2 in exact allocation order as well.
   * - ``test=backpressure``
     - Stores and probes to draining lines while L2 ready is held low for
       long stretches, then the directed drain cases.
   * - ``test=credits``
     - Response credits exhausted, the stated credit counts and turnaround.
   * - ``test=order``
     - Sources alternating ports while banks are held and L2 ready is low,
       and a probe that follows its store on the other port.
   * - ``test=polling``
     - A producer and a consumer that polls one bank with a probe every
       cycle, and fences under floods of probes and of stores to the sectors
       being drained. Then case ``drain_wait_period`` runs on every bank. A
       fenced line of four sectors drains while the bank takes a probe of
       another buffered line every cycle, and its sectors must reach the L2
       exactly 9 cycles apart. Drain-wait is registered at the end of the
       fourth refused cycle and the free cycle reaches the read port 4 edges
       later, so the drain reads in every ninth cycle.
   * - ``test=resets``
     - Each reset alone and both together, in mid-traffic and on a quiet
       block, at the minimum length, with requests and a ring write driven
       during the reset and a probe as the first request after a core reset.
       CONTROL is read in every bank after each reset in mid-traffic, and it
       must hold its reset value after a ring reset and the written value
       after a core reset alone. The core's watermark and STATUS are checked
       after each reset.
       The crossbar model's own logic is then released up to 3 cycles before
       and up to 12 cycles after the block, and each reset is asserted just
       before a core edge at 14 phases of the ring clock. Stores that arrive
       during each of those ring resets must stay buffered under the reset
       watermark after the release, since the core's copy of CONTROL must
       not return to its value from before the reset. Both resets are
       last applied in test mode, where the synchronizers pass the reset
       pins straight through. The first request credit must then come 2
       edges after the release instead of 4, and a store, its probe and a
       device fence must behave as after any other reset (case
       ``reset_in_test_mode``).
   * - ``test=ring``
     - Register reads and writes at every node, STATUS against buffered
       lines and an outstanding fence, the time a watermark or flush write
       takes to act, and a reset of each domain at 18 offsets across a
       CONTROL transfer.
   * - ``test=model``
     - Requests and expected results from the reference model.

The table gives release 1.0's bench. Release 1.1 stores a watermark above 25
as 25, so its bench holds lines above 25 by stopping the bank's L2 slice
where release 1.0 wrote a watermark of 63. This changes ``test=holds`` (the
full bank and ``every_line``, ``power_on_lines`` and ``age_reuse``, in which
the two oldest lines and the next leave by the watermark) and
``test=sharing`` (``record_owners`` and ``conflict_rotation``). Since a fence
can then free a line from a full bank only after the two oldest lines have
left, ``age_reuse`` begins with seven rounds that each fill the bank to 30
lines with its L2 stopped and free one line by a fence: first the line at
age 13, then those at ages 26, 27 and 28 twice over, which leave from places
24, 25 and 26 of 28, with an even index in one pass and an odd one in the
other. The lines left must then drain in exactly their allocation order. The
ring run becomes ``test=ring,watermark``, with these cases after it:

* ``watermark_hold`` is the stop of release 1.0 that the interface
  specification describes under Bank CONTROL, on bank 0 at a watermark of
  26 and on bank 5 at 63. Every fence must complete, exactly the six oldest
  lines drain in order, 25 lines stay and CONTROL reads 25. On release 1.0
  the run stops on the bench's watchdog, which ``make eco-bench-release``
  checks.
* ``watermark_saturation`` writes 26, 40 and 63 to a full bank with its L2
  stopped. Each must read back 25 and exactly the five oldest lines drain
  in order once the L2 takes data.
* ``watermark_values`` writes all 64 values to node 0 and the values around
  25 to the other banks, with the unlisted bits and the top's node, and
  reads CONTROL after a core reset (it keeps 25) and after a ring reset
  (15).
* ``watermark_in_traffic`` writes 40, 63, 26 and 63 during traffic, and the
  bank must end with exactly 25 lines.
* ``watermark_handshake`` writes 63 at six consecutive offsets across the
  3 ``ring_clk`` cycles of a CONTROL transfer, and the core must take 25.

Every run starts from a power-on reset with random register and SRAM
contents. Latency is counted in ``core_clk`` cycles from the edge at which
the request is sampled at the port to the edge at which the response is
sampled at the port. Short scripts of the project cover a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, and flat timing across both levels.

.. list-table:: Targets
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Planned
     - Measured
   * - Sustained throughput
     - at least 64 GB/s
     - 64 GB/s
     - 64.00 GB/s
   * - Probe latency, farthest bank
     - at most 13 cycles
     - 8 cycles
     - 8 cycles
   * - Probe latency spread between banks
     - 0
     - 0
     - 0
   * - Fence completion after the last drain
     - at most 7 cycles
     - 5 cycles, 4 with nothing to drain
     - 5 cycles

The measured figures are from the RTL runs ``test=workload`` and
``test=latency``. The Sortie-SB latency measurements give the run and the log
line of each latency figure. The figures have not been printed from a
netlist.
