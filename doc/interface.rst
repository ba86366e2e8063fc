==================================
Sortie-SB interface specification
==================================

Sortie-SB sits between the GPU crossbar to the north and a row of eight L2
slices to the south. The crossbar sends stores, probes and fences on two
credit-based request ports and takes store acks and probe data on the two
response ports of the same numbers. Each of the eight banks drains its
buffered sectors to the L2 slice below it over a valid/ready port. A
register ring on its own clock enters at the west edge and leaves at the east
edge. This document gives everything that can be seen at these ports, at the
top (``sortie_sb``) and at the bank partition (``sb_bank``), fully enough for
you to build a checker from it.

Conventions
===========

All signals are active high except the two resets. Edges are rising edges of
the port's clock. An event "at edge *n*" is driven by a register clocked at
edge *n* and sampled by the receiver at edge *n* + 1. Edge 0 is the
crossbar's launch of a request, so the block samples it at edge 1. Latency is
counted from the edge at which the request is sampled at the port to the edge
at which the response is sampled at the port. Byte *i* of a 256-bit data
field is ``data[8i+7:8i]``, and bit *i* of a 32-bit mask belongs to byte *i*.

.. list-table:: Encodings
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Values
   * - kind
     - 0 store, 1 probe, 2 fence, 3 reserved and handled exactly as a probe.
   * - scope
     - 0 workgroup, 1 device, 2 system, 3 treated as system.
   * - address
     - Byte address. Bits 4:0 are ignored, bits 6:5 are the sector, bits 9:7
       the bank and bits 39:10 the tag.

Top ports
=========

In the tables, *P* is the port number (0 or 1) and *B* the bank number (0 to
7). Every port is on ``core_clk`` except the ring ports.

.. list-table:: Request port *P* (338 pins)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reqP_valid``
     - in
     - 1
     - One request in this cycle. It uses one credit.
   * - ``reqP_kind``
     - in
     - 2
     - Store, probe or fence.
   * - ``reqP_addr``
     - in
     - 40
     - Byte address of a store or probe. Ignored for a fence.
   * - ``reqP_data``
     - in
     - 256
     - Store data. Ignored for a probe or fence.
   * - ``reqP_mask``
     - in
     - 32
     - Byte enables of a store. Ignored for a probe or fence.
   * - ``reqP_source``
     - in
     - 4
     - Source of the request.
   * - ``reqP_scope``
     - in
     - 2
     - Scope of a store or fence. Ignored for a probe.
   * - ``reqP_credit``
     - out
     - 1
     - One pulse is one request credit returned to the crossbar.

.. list-table:: Response port *P* (311 pins)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rspP_valid``
     - out
     - 1
     - A store ack or probe data in this cycle.
   * - ``rspP_kind``
     - out
     - 1
     - 0 store ack, 1 probe data.
   * - ``rspP_source``
     - out
     - 4
     - Source of the request that is answered.
   * - ``rspP_data``
     - out
     - 256
     - Probe data. Zero for an ack.
   * - ``rspP_mask``
     - out
     - 32
     - Byte mask of the probe data. Zero for an ack.
   * - ``rspP_fence_done``
     - out
     - 16
     - Bit *s* is high for one cycle when a fence of source *s* that came on
       request port *P* completes. Needs no credit and does not depend on
       ``rspP_valid``.
   * - ``rspP_credit``
     - in
     - 1
     - One pulse is one response credit from the crossbar.

.. list-table:: Drain port *B* (325 pins)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``drainB_valid``
     - out
     - 1
     - A sector is offered to L2 slice *B*.
   * - ``drainB_ready``
     - in
     - 1
     - The L2 slice takes the offered sector at this edge.
   * - ``drainB_addr``
     - out
     - 35
     - Byte address bits 39:5 of the sector.
   * - ``drainB_data``
     - out
     - 256
     - Sector data.
   * - ``drainB_mask``
     - out
     - 32
     - Byte-valid mask of the sector.

.. list-table:: Register ring (46 pins each way, on ``ring_clk``)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - A packet in this ``ring_clk`` cycle.
   * - ``ring_in_write``
     - in
     - 1
     - 1 write, 0 read.
   * - ``ring_in_node``
     - in
     - 4
     - Node addressed.
   * - ``ring_in_addr``
     - in
     - 8
     - Register word address.
   * - ``ring_in_data``
     - in
     - 32
     - Write data, or any value for a read.
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_node``,
       ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 1, 4, 8, 32
     - The packet after it has passed every node.

.. list-table:: Clocks, resets, scan and test
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 GHz (10 ns in shift mode).
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 100 MHz, asynchronous to ``core_clk``. It may stop while
       neither reset is applied: the core keeps its copy of CONTROL, and both
       handshakes go on when the clock runs again.
   * - ``core_rst_n``
     - in
     - 1
     - Core domain reset, active low, asserted asynchronously.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring domain reset, active low, asserted asynchronously.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional operation.
   * - ``test_mode``
     - in
     - 1
     - Test mode. The resets then act directly on the registers. Held at 0 in
       functional operation.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, west edge.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, east edge.

Port timing
-----------

.. list-table:: Budgets at the top pins
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Input and output delay
     - Clock
   * - Request and response
     - 500 ps
     - ``core_clk``
   * - Drain
     - 350 ps
     - ``core_clk``
   * - Ring
     - 4 ns
     - ``ring_clk``
   * - Scan (shift mode)
     - 4 ns
     - both, at 10 ns

Every budget is taken against the mean clock arrival at the block's
registers. An input must be valid at the pin by the stated delay after the
edge, and an output is valid at the pin after the clock period less the
stated delay.

Request ports
=============

You may drive ``reqP_valid`` only while you hold a request credit of port
*P*. Each cycle with ``reqP_valid`` high is one request, uses one credit and
has its fields sampled with it. There is no ready. You start with no credits.
After the core reset ends the block sends 6 pulses on ``reqP_credit``, one a
cycle. The first is driven at the third ``core_clk`` edge after
``core_rst_n`` rises, and you sample it at the fourth. When the rise falls
inside the setup window of the block's reset synchronizer, every pulse comes
one edge later. The block then sends one pulse for each request that leaves
its input queue, at the edge the request is dispatched. A dispatch inside
the initial burst sends its pulse at its dispatch edge, and the initial pulses
still owed follow in the next cycles without a dispatch, one a cycle. You must
be counting credits before the block's reset is released, or the initial
credits are lost.

A request that goes straight on is dispatched at edge 2 and its credit is
driven at edge 2. You see it at edge 3 and can send the next request on it at
edge 4, a loop of 4 cycles. You may send a request at the edge at which you
sample its credit. The 6 credits cover that loop plus a turnaround of
2 cycles in the crossbar, which the block assumes. With a turnaround of
*t* cycles beyond the first, one port carries 6 / (4 + *t*) requests a cycle,
so full rate needs *t* of at most 2.

Response ports
==============

There is no ready on a response port, so you must take every response in the
cycle it is driven. The block dispatches a store or probe only after it has
reserved a response credit of its port for it. After a core reset you send
response credits on ``rspP_credit`` only after you have received the first
request credit of port *P*, so none arrives while the block is in reset. You
then grant at least 12 and at most 32 credits a port, and return one for each
response you take. A credit is reserved at dispatch (edge 2) and the
response leaves at edge 8. You sample the response at edge 9 and can drive
its credit at edge 10; the block samples the credit at edge 11 and spends it
on a dispatch at edge 12, a loop of 10 cycles. 12 credits keep the port at
full rate with a turnaround of up to 2 cycles beyond the first, as for
request credits: with each credit driven at edge 12, the two ports still
carry 2 operations a cycle.

Every store and probe that port *P* takes is answered on response port *P*,
in request order, exactly 6 cycles after its dispatch. That is 8 cycles after
the request is sampled when it does not wait, and one more cycle for each
cycle it waits in the input queue. The latency is the same for every bank.
Because a bank takes one operation a cycle, the order of the operations at
one bank is the order of their response cycles, so the response cycle tells
you where each store and probe stands in that bank's order.

``rspP_fence_done`` carries fence completions. Each bit is a one-cycle pulse,
one for each completed fence of that source that came on port *P*, and any
number of bits can be high in one cycle. It uses no credit and no response
slot, and it is independent of ``rspP_valid``. A fence is never answered on
``rspP_valid``.

Drain ports
===========

The block drives ``drainB_valid`` with the address, data and mask of one
sector, and holds all of them until it samples ``drainB_ready`` high. The
transfer takes place at the edge at which both are high. ``drainB_ready`` may
be high without ``drainB_valid``, may depend on nothing the block drives, and
may stay low for any time. ``drainB_valid`` never drops without a transfer,
except when a core reset is asserted. The L2 writes only the bytes whose mask
bit is set. The other bytes carry no defined value.

A bank offers at most one sector a cycle. While ``drainB_ready`` stays high
and no probe takes the bank's read port, sectors follow one a cycle, across
the end of one line and the start of the next. The one exception is a line
with a single valid sector, which is followed by one idle cycle. With ready
always high a bank drains full lines at 4 sectors in 4 cycles, 32 GB/s. A
store that writes the sector that the drain is about to read also costs the
drain a cycle, because that read is not sent in the cycle of the write and
is retried in the next one.

A sector can be sent more than once, when it was stored to while its earlier
copy waited for the L2. The copies of one sector are sent in the order they
were read, and each holds every byte buffered in the sector at its read, so
it may repeat bytes already sent. The order of different sectors, and of
different lines, is free. A transfer can carry an all-zero mask, which the L2
must accept.

What the results mean
=====================

Dispatch order
   Each port dispatches in arrival order. Requests of one source are
   dispatched in arrival order across both ports, port 0 first when two
   arrive in one cycle. The order of requests of different sources on
   different ports is free, and the response cycles show it (see Response
   ports).

Store ack
   The store is in the buffer, ordered after every earlier request of its
   source and before every later one. The ack says nothing about the L2.

Probe data
   For each byte of the sector, mask bit 1 means the data byte is that of the
   latest store to that byte dispatched before the probe. Mask bit 0 means the
   data byte is zero, and every store to that byte dispatched before the probe
   had been accepted by the L2 before the probe's response. A probe never
   returns a byte of a store dispatched after it, and it returns buffered
   bytes whatever their source.

L2 contents
   For each byte, the L2 receives the values of the stores to it in their
   dispatch order. It may miss values that were overwritten in the buffer, and
   it may receive one value more than once.

Fence done
   A device or system fence of source *s* and scope *S* completes only when
   every byte of every store of *s* dispatched before the fence, with a scope
   narrower than *S*, has been accepted by the L2, carrying that store's value
   or that of a later store to the byte. Stores of system scope are never
   waited for. A workgroup fence completes at dispatch.

Progress
   While you return response credits and every L2 port is ready again after
   any stretch of not ready, every request is answered and every fence
   completes.

.. list-table:: Fence completion latency
   :header-rows: 1
   :widths: 46 34 20

   * - Case
     - Fence-done bit driven at the pins
     - Measured
   * - Workgroup fence, or a device or system fence with nothing to drain,
       dispatched at once
     - edge 4
     - 4 cycles
   * - Device or system fence right behind a store of its source of a scope
       that the fence does not drain
     - edge 4
     - 4 cycles
   * - Fence that waits for a drain
     - edge *D* + 4, where *D* is the edge at which the L2 accepts the last
       sector that the fence waits for
     - 5 cycles
   * - Limit
     - 7 cycles after the later of the request and *D*
     -

Edge 0 is the crossbar's launch of the request. The bit is driven at the
stated edge and sampled by the crossbar one edge later. The measured column
counts from the later of the edge at which the request is sampled (edge 1)
and *D* to the edge at which the bit is sampled, as the testbench does.

A fence waits for a store of its source that is still in flight only when
the store's scope is one that the fence drains. A store is in flight from its
dispatch (edge 2) through edge 5, and only workgroup and device stores are
tracked. Such a store always leaves a line that the fence must drain, so a
fence never waits for the in-flight window alone and completes from
*D* + 4 of that line's last sector. Conflict records count until the end of
their sweep and stop counting at *D* of that sweep, all of them together, so a
fence that waits for a record also completes at *D* + 4. This holds for any
number of records of one line, and when the sweeps of two lines end in
consecutive cycles.

Where requests meet
===================

The table gives the outcome wherever requests can meet on one address or
resource. Where it says the order is free, either outcome is correct and the
response cycles show which one happened.

.. list-table:: Meeting cases
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Both port heads address one bank in one cycle, different sources
     - One is dispatched and the other waits at least one cycle. The ports
       take turns, so the order is free. Each answer comes 6 cycles after its
       own dispatch.
   * - Both port heads address one bank, same source
     - The older goes first, port 0 if they arrived in the same cycle.
   * - Stores or probes of one source at both port heads, different banks
     - They may leave in the same cycle when the older one is at the other
       port's head, and are then answered in the same cycle on the two
       ports.
   * - Store, then probe to the same sector, dispatched back to back
     - The probe returns the store's bytes. The store writes at edge 5 and the
       probe reads one cycle later.
   * - Probe, then store to the same sector, dispatched back to back
     - The probe returns the sector as it was before the store.
   * - Store and probe to one sector in the same cycle on the two ports,
       different sources
     - They meet on one bank and go one after the other. The order is free,
       so the probe returns the sector with or without the store's bytes.
   * - Store and probe to one sector in the same cycle on the two ports,
       same source
     - Port 0's request goes first.
   * - Store and probe to one sector of different sources on different ports,
       in different cycles
     - Usually dispatched in arrival order, but a hold or a missing credit on
       one port can reorder them. The order is free.
   * - Two stores to one byte
     - The later one in dispatch order wins, in the buffer and at the L2.
   * - Two stores of different sources to one sector in the same cycle
     - They go one after the other. The order is free, and the later one wins
       each byte that both write.
   * - Store to a sector that is in-drain (read, not yet accepted)
     - The store merges and sets the sector's rewritten bit. Probes see the
       new bytes. The L2 receives the earlier copy and then a later copy with
       the new bytes. The sweep does not free the line. The same holds for a
       store whose tag match (edge 4) falls in the cycle of the drain read,
       or in the cycle in which the L2 accepts the earlier copy.
   * - Store to a line in the cycle in which the L2 accepts the line's last
       sector
     - The line is not freed. It keeps the store's bytes, which reach the L2
       in a later drain of the line, and any fence mark that it held, so a
       fence that waits for the line waits for that drain.
   * - Store to a sector of a line being swept, before the drain reads it
     - The drain read carries the new bytes. No extra copy is sent.
   * - Drain read and store write to the same sector in the same cycle
     - The drain read is not sent and is tried again, and carries the store's
       bytes. The cycle counts as a refused drain cycle.
   * - Drain wanting a sector whose earlier copy waits for the L2
     - The sector is not read again until the L2 accepts the earlier copy, so
       two copies of one sector are never waiting together.
   * - Probe and drain on one bank's read port
     - A probe of a buffered sector goes first. A probe of a sector that is
       not buffered leaves the read port to the drain. After 4 refused drain
       cycles in a row the bank raises drain-wait, and the top dispatches no
       probe or store to that bank for one cycle, which reaches the read
       port in the fifth cycle after the fourth refused one and in which the
       drain reads. Under a probe of a buffered sector every cycle, the read
       port thus gives 8 probe reads and then one drain read, every 9
       cycles. A probe or store can therefore wait one cycle more. A device
       or system fence is still dispatched in that cycle, since it does not
       use the read port.
   * - Store of source *t* to a line owned by source *s*
     - The store merges and the line passes to *t*. A conflict record keeps
       the counts of *s*, and the line is drained next. A fence of *s*
       completes after the end of the first sweep of the line that starts
       after the store. A fence of *t* waits for the line by its own scopes.
   * - Two sources storing to one line in turn while a third source's fence
       waits on the same bank
     - Conflict lines and fence-marked lines take turns at the drain, so the
       fence completes.
   * - Fence while an earlier request of its source waits on the other port
     - The fence waits until that request is dispatched. A fence never leaves
       in the same cycle as another request of its source, so it completes
       after every earlier request of its source and before any later one.
   * - Requests of a source after its device or system fence, on either port
     - They wait at the head of their port until the fence completes, and
       block that port. The other port goes on. The next request of the
       source is dispatched at the edge at which the fence-done bit is
       driven at the pins.
   * - Device or system fence and a store, probe, device fence or system
       fence of another source at the other port's head
     - The fence goes alone, and the ports take turns, so the order is free.
       A fence does not cover other sources' stores.
   * - Workgroup fence and any request of another source at the other port's
       head
     - Both leave in the same cycle, because a workgroup fence goes to no
       bank. Response credits, store-hold and drain-wait never hold a
       workgroup fence back.
   * - Two fences of one source
     - The second waits until the first completes, also when they are at the
       two port heads in one cycle. Their fence-done pulses come in order,
       never in one cycle, each on the port that brought it.
   * - Fences of many sources completing in one cycle
     - Each sets its source's bit in that cycle on its own port's field.
       There is no limit and no credit.
   * - Fence-done and the responses to earlier stores and probes of its
       source
     - The fence-done pulse can come before the ack or probe data of an
       earlier request of its source. A fence that does not wait completes
       4 cycles after its request, and a response takes at least 8. The
       earlier responses still come at their fixed latency.
   * - Workgroup fence
     - Keeps its place in its source's order, completes at dispatch, goes to
       no bank and holds nothing.
   * - Store to a bank with store-hold set (full bank)
     - The store waits at the head of its port and blocks that port. The
       other port goes on, with its probes and fences to that bank, but its
       requests of the same source wait behind the store. The hold clears
       as the bank drains. Store-hold is set while the bank has 26 or more
       of its 30 lines valid or 12 or more of its 16 conflict records in use
       (``HOLD_MARGIN`` = 5 at ``LINES`` = 30). A released record stays in
       use until its table entry is freed, one entry a cycle. A stream of
       one store a cycle to new lines of one bank therefore fills it to
       exactly 30 lines before the stores wait.
   * - Response credits of port *P* exhausted
     - A store or probe at the head of port *P* waits for a credit. A fence at
       the head is still dispatched. The other port goes on unless
       per-source order ties it.
   * - L2 slice not ready
     - The offered sector is held. Sectors stay in-drain and visible to
       probes, stores are taken until the bank's store-hold, counts do not
       fall and fences of the affected sources wait. Nothing is lost, and the
       drain goes on when ready returns.
   * - Store with an all-zero mask
     - Acked like any store. It may allocate a line and set a scope-dirty
       bit, so a later fence may wait for a drain transfer with an all-zero
       mask.
   * - Ring write to CONTROL while traffic runs
     - Takes effect in the core within 8 ``ring_clk`` cycles after the packet
       passes the node. The point at which it applies among the requests is
       free.
   * - Two ring writes to one node's CONTROL less than 8 ``ring_clk``
       cycles apart
     - The later value takes effect in the core within 8 cycles of the later
       write. The core may act on the earlier value in between, or never.
   * - Ring read of STATUS
     - Returns a snapshot of the core state at most 8 ``ring_clk`` cycles
       old, counted in ``ring_clk`` cycles, so a stop of the clock does not
       count.
   * - Ring write and then read of one register, back to back
     - The read returns the written value.

Register ring
=============

A packet is the 46 bits of the ring port: valid, write, node (4 bits), word
address (8 bits) and data (32 bits). You may send one packet every
``ring_clk`` cycle. There is no flow control. Each node has one register
stage, so every packet leaves ``ring_out`` 9 ``ring_clk`` cycles after it
entered ``ring_in``, in order. A node that the packet addresses takes a write
and passes the packet on unchanged, and answers a read by replacing the data
with the register's value. Every other packet passes unchanged, including
packets for nodes 9 to 15. When ``ring_out_valid`` is 0 the other ring
outputs carry no meaning.

.. list-table:: Nodes, west to east
   :header-rows: 1

   * - Position
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Node
     - 0
     - 1
     - 2
     - 3
     - 8
     - 4
     - 5
     - 6
     - 7
   * - Level
     - bank 0
     - bank 1
     - bank 2
     - bank 3
     - top
     - bank 4
     - bank 5
     - bank 6
     - bank 7

.. list-table:: Registers of every node
   :header-rows: 1
   :widths: 12 16 10 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - RO
     - ``{16'h5342, 8'h01, 4'h0, node[3:0]}``, so bank 2 reads 0x53420102 and
       the top 0x53420108.
   * - 0x01
     - CONTROL
     - RW
     - See the tables below. Reset by the ring reset.
   * - 0x02
     - STATUS
     - RO
     - Snapshot of the core state, refreshed continuously.
   * - others
     - none
     - RO
     - Read 0.

Writes to read-only registers and to unknown addresses are ignored. Bits of
CONTROL and STATUS that are not listed read 0, and those of CONTROL ignore
writes.

.. list-table:: Bank CONTROL (nodes 0 to 7)
   :header-rows: 1
   :widths: 12 22 16 50

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 5:0
     - watermark
     - ``LINES`` / 2 (15)
     - The drain takes the oldest line while more lines than this are valid,
       not counting up to two lines being drained (one being read and one
       waiting for the L2 to accept its last sectors). The bank then keeps
       exactly this many lines once its drains end. The field saturates at
       25 (``LINES`` - ``HOLD_MARGIN``). A write of 26 to 63 is stored as 25
       and reads back as 25, so a bank that reaches store-hold drains back to
       25 lines, and its store-hold clears, once the L2 takes data.
   * - 8
     - flush
     - 0
     - Drain every valid line whatever the watermark, for as long as the bit
       is set.

Release 1.0 does not saturate the watermark field, so you must keep it at 25
or less there. With 26 or more, a source can fill a bank with 26 lines of
system scope, which no fence drains, and the bank raises store-hold. The
source's next store to that bank then waits at the head of port 0, a later
request of the same source waits at the head of port 1 behind it, and no
fence of any source can be dispatched until you set the bank's flush bit or
write a watermark of 25 or less.
Release 1.1 saturates the field as the table gives.

.. list-table:: Bank STATUS (nodes 0 to 7)
   :header-rows: 1
   :widths: 12 30 58

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - valid lines
     - Number of valid lines in the bank, 0 to 30.
   * - 8
     - store-hold
     - The bank holds stores, because it has 26 or more valid lines or 12 or
       more conflict records in use.
   * - 9
     - drain-wait
     - The bank's drain-wait bit. It is high for single cycles, so a read
       seldom sees it.
   * - 10
     - counts zero
     - Every workgroup and device count of the bank is zero, counting those
       that conflict records hold.
   * - 11
     - drained
     - Every system count of the bank is zero, counting those that conflict
       records hold.

After a core reset, once refreshed, a bank's STATUS reads 0x00000C00.

.. list-table:: Top CONTROL and STATUS (node 8)
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Meaning
   * - CONTROL
     - none
     - Nothing is writable. Reads 0.
   * - STATUS
     - 15:0
     - Bit *s* is set from the cycle after the dispatch of a device or system
       fence of source *s* until the fence completes. A fence that waits in
       an input queue does not set it.
   * - STATUS
     - 16
     - Every bank's system counts are zero on both sides.

After a core reset, once refreshed, the top's STATUS reads 0x00010000.

Resets
======

The two resets are active low and asserted asynchronously. Each is released
inside the block through a two-stage synchronizer on its own clock, so the
logic leaves reset on the second or third edge of its clock after the pin
rises. Assertion acts at once. Every valid, credit and fence-done output of a
port drops in the cycle the reset is asserted.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - ``core_rst_n`` low
     - ``ring_rst_n`` low
   * - Request
     - No credits are sent and requests are ignored. You clear your credit
       counter with the reset.
     - Goes on.
   * - Response
     - No responses or fence-done bits. Response credits are ignored. You
       clear your credit counts and forget every outstanding response and
       every fence that has not completed, whose fence-done bit never comes.
     - Goes on.
   * - Drain
     - ``drainB_valid`` drops at once. The L2 forgets a transfer that was
       offered and not taken. Every buffered store that the L2 has not
       accepted is lost.
     - Goes on.
   * - Ring
     - Goes on, and CONTROL keeps its value in the ring. The bank's core
       copy of CONTROL returns to its reset value and takes the ring's value
       again within about 4 ``ring_clk`` cycles after the reset ends, so in
       that time the bank drains by the reset watermark. The ring side
       clears STATUS once it has seen the reset through its synchronizer,
       within 4 ``ring_clk`` cycles of the assertion, and STATUS reads 0 from
       then until its first refresh, at most 10 ``ring_clk`` cycles after the
       reset ends.
     - ``ring_out_valid`` is 0, ``ring_in`` is ignored and packets on the
       ring are lost. CONTROL returns to its reset value, in the core as well.

Both sides of every ring handshake are reset while either domain is in reset,
and each domain passes the other's reset through a two-flop synchronizer, so
the domain that is not reset keeps running and never waits on the other.

No port accepts a transfer while the logic behind it is in reset. The
request port is protected by its credits, since you hold none until the
block sends them. The ring has no flow control, so you send ring packets only
from the fourth ``ring_clk`` edge after ``ring_rst_n`` rises. Packets sampled
earlier may be dropped.

Minimum reset length
   ``core_rst_n`` and ``ring_rst_n`` must each stay low for at least 4
   ``ring_clk`` periods, 40 ns, with both clocks running. The other domain's
   two-flop synchronizer needs up to 3 periods of the slower clock to see the
   reset and clear its side of the handshakes, and one more period covers the
   synchronizer's setup window. In the core domain 40 ns is 40 cycles, longer
   than every credit and response loop, so nothing in flight at the assertion
   arrives after the reset ends.

Crossbar at reset
   Your credit logic is reset with ``core_rst_n``. You must be counting
   request credits before the block's reset is released, and you send
   response credits only after you have received the first request credit of
   that port.

Partition ports
===============

``sb_bank`` is placed eight times. The top drives its lanes from lane
registers at edge 2, ties its ``bank_id`` strap to the bank's number, and
joins its response, zero and hold chains in series. On the west side bank *b*
feeds bank *b* + 1 and bank 3 feeds the top (0, 1, 2, 3, top). On the east
side bank *b* feeds bank *b* - 1 and bank 4 feeds the top (7, 6, 5, 4, top).
The top ties the inputs of banks 0 and 7 to their idle values: response 0,
zero all ones, hold 0.

.. list-table:: Lane *P* (332 pins each)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``laneP_valid``
     - in
     - 1
     - An operation on lane *P* in this cycle.
   * - ``laneP_kind``
     - in
     - 2
     - Store, probe or fence. The bank treats 3 as a probe.
   * - ``laneP_bank``
     - in
     - 3
     - Target bank. Ignored for a fence, which every bank on the side takes.
   * - ``laneP_tag``
     - in
     - 30
     - Address bits 39:10.
   * - ``laneP_sector``
     - in
     - 2
     - Address bits 6:5.
   * - ``laneP_data``
     - in
     - 256
     - Store data.
   * - ``laneP_mask``
     - in
     - 32
     - Store byte enables.
   * - ``laneP_source``
     - in
     - 4
     - Source.
   * - ``laneP_scope``
     - in
     - 2
     - Scope of a store or fence. A fence on a lane is always device or
       system.

.. list-table:: Chains
   :header-rows: 1
   :widths: 28 10 10 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rsp_inP_valid``, ``rsp_outP_valid``
     - in, out
     - 1
     - Probe data on response lane *P*.
   * - ``rsp_inP_data``, ``rsp_outP_data``
     - in, out
     - 256
     - Probe data, each byte ANDed with its mask bit.
   * - ``rsp_inP_mask``, ``rsp_outP_mask``
     - in, out
     - 32
     - Probe byte mask.
   * - ``zero_in``, ``zero_out``
     - in, out
     - 48
     - Bit 3 *s* + *k* is 1 while the count of source *s* and scope *k* is
       zero.
   * - ``hold_in``, ``hold_out``
     - in, out
     - 8
     - Bit 2 *p* is store-hold and bit 2 *p* + 1 drain-wait of position *p*
       (``bank_id[1:0]``).

.. list-table:: Other partition ports
   :header-rows: 1
   :widths: 28 10 10 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``bank_id``
     - in
     - 3
     - Bank number, a strap tied at the top.
   * - ``drain_valid``, ``drain_ready``, ``drain_addr``, ``drain_data``,
       ``drain_mask``
     - out, in, out, out, out
     - 1, 1, 35, 256, 32
     - Drain port, as ``drainB_*`` at the top.
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 46 each
     - Ring stage of this node, as at the top.
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - As at the top.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Scan chains. ``scan_out`` is tied low in the RTL and driven by the
       chains stitched in layout.

The chains pass combinationally through each bank:

* ``rsp_outP = rsp_inP | own response register for lane P``. The own register
  is all zero unless the bank answers a probe on lane *P* in that cycle.
* ``zero_out = zero_in & own zero register``.
* ``hold_out = hold_in | own hold bits``, with the bank's store-hold in bit
  2 *p* and its drain-wait in bit 2 *p* + 1.

A bank takes at most one operation a cycle, and the top guarantees it. It
takes lane *P* when ``laneP_valid`` is high and the lane carries a fence or
its ``laneP_bank`` equals ``bank_id``. A probe on the lane at edge 2 is
answered in the bank's own response register at edge 6, and the top captures
the chain outputs of banks 3 and 4 at edge 7. The zero register follows a
count change by one cycle. A bank whose registers are in reset
drives its store-hold and drain-wait bits set and its zero bits clear, so the
top dispatches no store or probe to it and completes no device or system
fence against it, and drives its response chain idle.

.. list-table:: Partition budgets (worst placed context)
   :header-rows: 1
   :widths: 44 56

   * - Path
     - Budget
   * - Lane inputs
     - arrive by 0.55 ns, change no sooner than 25 ps
   * - Own register to ``rsp_out``, ``zero_out``, ``hold_out``
     - out by 0.25 ns (outer context)
   * - ``rsp_in``, ``zero_in``, ``hold_in`` to their outputs
     - 0.15 ns combinational
   * - Drain ports
     - 410 ps input and output delay; ``drain_ready`` may change 20 ps
       before the clock
   * - Ring ports
     - 4.25 ns input and output delay; ``ring_out`` holds 30 ps
   * - Scan ports, functional mode
     - 500 ps (chains 0 to 2) and 4.25 ns (chain 3, ``ring_clk``); each
       ``scan_out`` holds 60 ps
   * - Scan ports, shift mode
     - 4.5 ns input and output delay; each ``scan_out`` holds 60 ps
   * - Drain ports, shift mode
     - 4.15 ns input and output delay
   * - Other ports, shift mode
     - 4 ns input and output delay

A single input and output delay cannot hold on the chains in every context,
because the arrival at a chain input grows by one partition crossing at each
bank. The outer context sets the own-register budget, and the feedthrough has
its own budget. With 0.02 ns for each channel, four banks give
0.25 + 3 x 0.17 = 0.76 ns at the center register.

The drain, ring and scan budgets are the top's budgets at its pins plus the
delay of the top's port buffer and its wire to the bank: 60 ps to a drain
port under the bank, 250 ps along the strip to an end bank's ring port and
500 ps from the west edge to a scan port of an inner bank. A hold figure is
how long after the bank's early mean clock arrival the output stays
unchanged. It covers the next register's clock, in the neighbouring bank or
the top, which at SS runs up to 70 ps behind that mean.
