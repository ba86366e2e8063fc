=======================
Sortie-SB design review
=======================

The plan of the Sortie-SB store buffer was reviewed against its requirements
before design work, by working concrete cases through it: ordinary traffic,
then limits, errors and mode changes, then the area, wiring, timing and power
budgets. Every finding below was shown with a failing case, and the plan was
fixed. Findings 1 to 7 are serious. A second review of the fixed plan found
four more cases. Faults found later, by the protocol models, the testbench
and a simulation of the bank alone, are in the table of later findings. The
change to two sweeps in flight (later finding g) was reviewed again in the
same way, and its finding is in its own table. The larger bank outline was
worked through the top's budgets and power grid before the top is built on
it, and its findings are in their own table. The review of release 1.0 and
the review of its watermark change come last. The testbench runs
are those of the specification, section Verification, and the Murphi models
run with ``make model``. Each named run contains the case as a directed
sequence with a checked outcome unless the row says otherwise.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Source 5's store waits on port 1 behind a held bank. Its device fence on
       port 0 is dispatched, sees no store in flight and completes while the
       store is still queued. A probe can pass its own store the same way.
     - serious
     - Requests of one source are dispatched in arrival order across both
       ports, port 0 first for a pair that arrives in one cycle.
     - ``test=order`` (port 1 held behind a full bank with a store of
       source 5 queued, then a device fence, a probe and a store of source 5
       on port 0. The fence must wait, and the probe must return the store's
       bytes. Case ``order_probe_across_ports`` probes a sector on port 0 in
       the cycle after its store on port 1, which waits for a response
       credit. The probe must wait and return the store's bytes),
       ``test=fences`` (case ``fence_behind_store``. A fence follows a store
       or probe of its source, for every source on both ports, and must wait
       for the store only when it drains the store's scope), the message
       model
   * - 2
     - Port 0 carries an ack every cycle, so fence completions find no
       response slot, and eight fences whose counts reach zero in one cycle
       leave one a cycle, the last 10 cycles after zero.
     - serious
     - Each response port has a 16-bit fence-done field, one bit a source,
       that needs no credit and carries several completions in one cycle.
     - ``test=latency`` (eight device fences of eight sources whose drains
       are accepted in one cycle while acks run at full rate on both ports.
       Every bit must be set in one cycle, and ``FIGURE fence_latency_max``
       is 5 against 7), ``test=fences``
   * - 3
     - A drain read and a store write meet on one sector. The drain clears the
       sector and frees the line, so the acked store never reaches the L2.
       With L2 ready low, clearing at the read also lets a probe miss the data
       and a fence complete early.
     - serious
     - Valid, in-drain and rewritten bits for each sector. Counts, conflict
       records and freeing follow L2 acceptance. A drain read that meets a
       store write to its sector is not sent. The mask macro holds one sector
       a word. A conflict record is released at the end of the first sweep
       that starts after it was made.
     - the bank pipeline model, ``test=backpressure`` (random stores and
       probes to two lines a bank with L2 ready low for up to 300 cycles,
       then directed cases. In ``drain_read_meets_write`` 0 to 3 probes push
       a conflict line's first drain read into the cycle of the new owner's
       next store write, and in ``store_in_read_cycle`` a store meets a
       fence-marked sector around its drain read. The L2 must end with the
       last store. In ``probe_while_draining`` a probe of a sector waiting
       on the drain port must return it, and the fence must wait for the
       handshake.), ``test=holds`` (case ``allocation_order`` on every bank.
       Lines are freed by fences and by the watermark while their indices
       are reused, and each must reach the L2 exactly once),
       ``test=fences`` (case ``every_line`` on every bank. Every sector of
       every line index is stored again after an earlier drain of that line,
       and each store must reach the L2 exactly once), ``test=sharing``
       (cases ``conflict_release`` and ``every_record`` on every bank. A
       fence that waits for one conflict record, or for all 16, must wait
       until the L2 takes the lines)
   * - 4
     - A consumer polls a flag in bank 5 with a probe every cycle and takes the
       read port for ever, so a producer's line there never drains and its
       fence never completes. Two sources storing to one line in turn make it
       a conflict line at every pick, so a third source's fence-marked line in
       that bank is never picked.
     - serious
     - After 4 refused cycles the bank raises drain-wait and the top sends no
       probe to it for one cycle. Conflict lines and fence-marked lines take
       turns at the pick.
     - ``test=polling`` (a producer's six lines, device fence and flag in
       one bank while a consumer probes the flag every cycle. The flag must
       show, and the data must be in the L2 by then. In case
       ``probe_flood`` another source probes the fence's bank from both
       ports every cycle, the fence must complete within its bound, and
       STATUS must show drain-wait), ``test=sharing`` (sources 6 and 7
       store to one line of bank 3 in turn every 2 cycles while source 2's
       device fence waits on that bank, and the fence must complete while
       they run. Case ``conflict_rotation`` repeats this on every bank with
       three lines in conflict and the waiting record on the next line,
       placed from line index 0, 8, 16 and 22)
   * - 5
     - A credit used at edge 0 returns at edge 4 at the earliest. With 4 queue
       entries and one more crossbar stage a port carries 4 requests in 5
       cycles, 51 GB/s. Response credits were not sized.
     - serious
     - 6-entry input queues for the 4-cycle loop and 2 cycles of crossbar
       turnaround, and at least 12 response credits a port, both stated in
       the interface.
     - ``test=workload`` (``FIGURE sustained_gbps`` 64.00 against 64, with
       the crossbar model at 2 cycles of turnaround and 12 response credits),
       ``test=credits`` (credits withheld and returned slowly, and 32
       credits after a core reset)
   * - 6
     - With 0.20 ns from the own register, 0.14 ns a partition crossing and
       0.02 ns a channel, a chain input arrives at 0.22, 0.38 or 0.54 ns by
       position. No single input and output delay on the chain ports holds in
       all eight contexts.
     - serious
     - The own register to the chain output is budgeted for the outer context
       (0.25 ns), and the chain input to its output gets its own
       combinational budget (0.15 ns) with its reason.
     - flat timing at SS and FF in both modes, the budget check in all eight
       contexts (run r18. Every chain group met at SS and FF, the
       least by +23.8 ps early at ``rsp_out`` of ``u_bank3`` at SS. Flat
       timing met setup everywhere, the worst path lying inside a bank, and
       its one miss, 4.9 ps of hold at SS, lies on four request inputs of
       the top and off the chains. Run r17 met flat timing in every
       session.)
   * - 7
     - Each macro has 210 pins on M4 on one edge, and only M3 and M5 leave the
       pin channels, about 880 tracks. Reads going up to the response register
       and down to the drain skid need 794 to 1,018.
     - serious
     - The probe response register sits below the macro row beside the drain
       skid, so reads go down and writes come from above (about 500 tracks),
       with two rows of three and two if the first congestion map overflows.
     - first placement and global route of ``sb_bank`` (run r01, no
       overflow after placement with the macros in one row, and run r07,
       the first routed bank, no overflow at global route with M2 to M4 53%
       and M5 29% used)
   * - 8
     - Probe data was masked only by sector-valid, so a reused line returns
       the earlier owner's bytes, or X from random SRAM contents, with mask 0.
     - moderate
     - Each data byte is ANDed with its mask bit.
     - ``test=workload`` and ``test=model`` from random SRAM contents, on
       the RTL and on the netlists in sign-off. The scoreboard fails a probe
       byte that is not zero with its mask bit clear.
   * - 9
     - A workgroup fence held its source, so store, workgroup fence, store on
       one port gave about 2 requests in 5 cycles.
     - moderate
     - A workgroup fence completes at dispatch and holds nothing.
     - ``test=fences`` (200 workgroup fences on port 0 at full rate beside
       stores on port 1, and all 200 must complete)
   * - 10
     - Behind a synchronous two-flop reset, drain valid and credits ran for up
       to 3 edges after the reset fell, and a closed clock gate kept its
       registers' random state.
     - moderate
     - Reset synchronizers of ``DFFASRHQNx1`` cells off the scan chains,
       valid and credit outputs gated by the synchronizer's output, clock
       gates held open in reset.
     - ``test=resets`` (the scoreboard fails any credit, response,
       fence-done bit or drain valid while the core reset is low, and
       CONTROL is read in every bank after each reset in mid-traffic), the
       four-state reset simulation
   * - 11
     - The crossbar holds 3 credits when a core reset is asserted, and after
       the reset the block returns 6 more.
     - moderate
     - The interface states that a core reset clears the crossbar's credit
       counters and outstanding responses, and the L2 ports' state.
     - ``test=resets`` and ``test=credits``, with the crossbar model reset
       by ``core_rst_n``. Each idle point checks that the crossbar holds
       exactly 6 request credits, and ``test=credits`` also checks the
       response credits.
   * - 12
     - Mirroring maps x to 66 - x. An off-center clock pin unbalances the
       H-tree, the drain bit order reverses under banks 4 to 7, and ring pins
       at opposite ends make each east hop cross a whole bank.
     - moderate
     - Clock pin at the on-grid center, ring and scan pins symmetric about the
       center line, the drain order under banks 4 to 7 listed in the
       integration notes.
     - floorplan check script in CI, clock skew at the partitions' pins in
       the first clock tree run
   * - 13
     - 7,500 flops and 3,900 port buffers left 3,600 of the top's cells for
       repeaters, queue multiplexers and merges, and the macro row removes
       about 850 M4 tracks from the feedthroughs.
     - minor
     - The top is restated at about 19,000 cells, and the feedthroughs take a
       third of the remaining M4 in pin windows above the row.
     - first synthesis cell counts, first global route of ``sb_bank``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - a
     - A sector's first copy waits in the drain skid with L2 ready low. A store
       rewrites the sector and a new sweep reads it again, and a later store
       sets rewritten once more. Acceptance of the first copy uses up the
       rewritten bit, so acceptance of the second clears valid and the last
       store is lost.
     - serious
     - A drain never reads a sector whose in-drain bit is set.
     - the bank pipeline model, the message model, ``test=backpressure``
       (case ``two_copies_in_drain``. With L2 ready low a fenced sector waits
       on the drain port, another source's store makes it a conflict line,
       the L2 takes one copy, and the other source stores again 0 to 4
       cycles later while the line is swept again. Both fences must
       complete, and the L2 must end with the last store. Case
       ``rewrite_during_drain`` checks that a sector rewritten while it waits
       is sent again.), ``test=holds`` (case ``allocation_order``) and
       ``test=fences`` (case ``every_line``), which check that each sector
       reaches the L2 exactly once, and ``test=sharing`` (cases
       ``conflict_release`` and ``every_record``)
   * - b
     - A drain read dropped for a store collision still ended the sweep, so
       the line was counted as drained while the data was only buffered and a
       fence completed early. Another source storing to the sector every
       cycle kept the drain from reading at all, and since drain-wait stopped
       only probes, the fence never completed.
     - serious
     - A sweep ends only when the L2 has accepted every sector that was valid
       at its start. A collision counts as a refused drain cycle, and
       drain-wait stops stores as well as probes.
     - the bank pipeline model with its progress run, ``test=fences`` (case
       ``fence_against_store_stream``. Another source stores to the fenced
       sector every cycle, with L2 ready high and then one cycle in 3. The
       fence must complete within its bound and after the L2 took its
       store), ``test=polling`` (case ``store_flood``, stores to the sectors
       being drained alternating with probes), ``test=sharing`` (case
       ``sweep_end_waits_for_l2``, the fence must wait until the L2 has taken
       every sector of a sweep that a conflict store meets)
   * - c
     - The block leaves reset first and returns its 6 request credits while
       the crossbar is still in reset, so the port never carries traffic. In
       the other order, response credits sent to a block still in reset are
       lost.
     - serious
     - The interface requires the crossbar to count credits before the
       block's reset is released, and to send response credits only after
       it has received the first request credit of that port.
     - ``test=resets`` (case ``crossbar_reset_skew``. The crossbar model's
       own logic leaves reset 3 and 1 cycles before and 1, 4, 8 and 12
       cycles after the block, with its credit counters reset by
       ``core_rst_n``. The crossbar must hold all 6 request credits, the
       block must take every response credit, and each port must answer
       exactly as many requests as it has credits), ``test=credits`` (a core
       reset with 32 credits granted)
   * - d
     - A reset of one domain, taken straight into the other domain's side of a
       ring handshake, clears flops asynchronously while their clock runs.
       Its removal is not timed against that clock, so a flop can go
       metastable and a CONTROL or STATUS transfer can be lost or corrupted.
     - moderate
     - Each domain passes the other's reset through a plain two-flop
       synchronizer, and the minimum reset length of 40 ns covers its delay.
     - ``test=resets`` (case ``reset_before_core_edge``. A core or ring
       reset is asserted just before a core edge, at 14 phases after a ring
       edge, once CONTROL has reached the core. CONTROL in the ring, every
       STATUS and the lines that new stores leave under the watermark are
       checked after each. CONTROL is also read in every bank after each
       reset in mid-traffic), ``test=ring`` (a core or ring reset at 18
       offsets across a CONTROL write), the clock-domain crossing check in
       sign-off. Simulation shows no metastability, so the runs check the
       handshakes and the crossing check covers the synchronizers.

Later findings
==============

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - e
     - Source *s* stores to all four sectors of line L and fences, with L2
       ready low so that the skid fills. Source *t* stores to sector 3 of L
       before the sweep reads it, which makes a record of *s* during the
       sweep. The sweep drains all four sectors and frees the line. The
       record was made after the sweep started, so it is not armed, no later
       sweep of L comes, and the fence of *s* never completes.
     - serious
     - A sweep that frees its line releases every record of the line,
       including records made during that sweep. The records of one sweep
       end now stop counting together (review of the two-sweep drain,
       finding 1).
     - the message model (its variant without the rule deadlocks),
       ``test=sharing`` (case ``record_on_freed_line``, this sequence. The
       fence must complete within its bound, and STATUS must show the bank
       empty with its counts zero. Case ``conflict_during_sweep`` checks that
       a record made during a sweep that keeps the line waits for the next
       sweep.), ``test=sharing`` (cases ``conflict_release`` and
       ``every_record``, records released only after the L2 takes their
       lines), ``test=holds`` (case ``allocation_order``) and
       ``test=fences`` (case ``every_line``), in which every freed line must
       drain exactly once
   * - f
     - A device fence of source *s* waits at the head of port 1 behind a
       store of *s* that waits for a response credit, and a workgroup fence
       of *s* waits on port 0. When the credit comes and the store leaves,
       the device fence is the only earlier request of *s*, so the two
       fences leave in one cycle. The workgroup fence completes at dispatch,
       before the older device fence.
     - serious
     - A fence never leaves in the same cycle as another request of its
       source. Stores and probes of one source may still leave together.
     - ``test=fences`` (each round holds port 1 for response credits with
       stores and then a store and a device fence of the source, or a
       workgroup fence, and sends a workgroup fence and a probe of the
       source on port 0. The scoreboard fails a fence that completes before
       an earlier fence of its source, and two workgroup fences of one
       source must complete in different cycles.)
   * - g
     - The requirements ask for a drain engine that writes one 32-byte
       sector per cycle. A sweep ends only when the L2 accepts its last
       sector, and the next sweep starts then, so the drain port is idle for
       two cycles between lines. With the L2 always ready, 64 sectors of 16
       full lines take 94 cycles, about 22 GB/s a bank instead of 32 GB/s.
       A bank that takes a store to a new line every cycle fills and holds
       stores.
     - moderate
     - Fixed. Two sweeps overlap. A sweep hands over to a finishing sweep at
       its last read and the next sweep starts in that cycle, so a bank
       drains one sector a cycle across lines. The specification, section
       Drain, lists the hazards of two lines in flight.
     - ``test=latency`` (case ``drain_rate``, 22 full lines of bank 3 with
       the L2 always ready drain 88 sectors in 88 cycles, and
       ``FIGURE drain_sectors_per_cycle`` is 1.000), a simulation of the
       bank alone (64 sectors of 16 full lines in 64 cycles, against 94
       before), the bank pipeline model with both sweeps and its variant
       that lets the pick name the finishing line

Review of the two-sweep drain
=============================

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - One bank, workgroup stores with full masks, L2 ready low. Source 5
       stores sectors 0 to 3 of line X and source 6 then stores sector 0,
       so X is a conflict line whose sweep stalls with the skid full.
       Source 1 stores sectors 0 to 3 of line A, and sources 2, 1, 2 and 1
       then store sector 0, which makes four records. Source 3 stores
       sector 0 of line B and source 4 stores it after, which makes one
       record of source 3. Source 3 sends a device fence, and L2 ready then
       stays high. The sweeps of A and B end in consecutive cycles, and the
       table released one record a cycle, the older sweep end first, so the
       record of source 3 left four cycles after B's last sector was
       accepted. The fence completed 8 cycles after that acceptance, against
       the limit of 7. The delay grows by one cycle for each record queued
       ahead, up to about 15 cycles, and a fence that waits for the *k*-th
       record of one line was *k* - 1 cycles late.
     - moderate
     - Records no longer count in the counters. A conflict moves the
       earlier owner's counts to 48 held bits of the conflict table, which
       stay set until the record's sweep ends. Every record of a sweep end
       stops counting at the last acceptance *D*, and the zero bits rise at
       *D* + 1 as for the line itself. Table entries are still freed one a
       cycle, for capacity only, and store-hold counts them until they are
       freed.
     - ``test=fences`` (case ``record_release_order``, this sequence. The
       fence of source 3 must complete 5 cycles after B's last sector is
       accepted. Case ``record_position`` puts the fence's record at place 1
       to 4 of one line.) A simulation of the bank alone with this sequence,
       in which the zero bit of source 3 now rises three cycles earlier, one
       edge after that acceptance.

Review of the larger bank outline
=================================

The bank is redrawn so that its placed utilization meets 54%. Its core is
sized for the measured growth of 18%, 70.416 x 143.910 um at 1.08 um
margins in a die of 72.600 x 146.070 um (the outline of trial r19), against
the 70.584 x 142.020 um of runs r17 and r18. The top's floorplan derives the
strip from the bank's abstract, so the strip, the bank positions, every wire
between the banks and the bump columns follow from it. The strip below is
the floorplan's own arithmetic on the new size. The delays were measured in
OpenSTA sessions on the routed top of run r18 at SS, with the bank's views
and the extracted parasitics, and scaled to the added lengths, so the
margins at the new outline are estimates until the top is built on it.
Once you build the top on the new outline, ``make check-budgets`` and
``make check-ir-spread`` give the figures that replace them.

.. list-table:: Strip at the two bank outlines (um)
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Bank of run r17 (top of run r18)
     - New outline
   * - Bank
     - 70.584 x 142.020
     - 72.600 x 146.070
   * - Strip
     - 748.536 x 153.630 (114,998 um\ :sup:`2`, 4.87:1)
     - 764.664 x 157.680 (120,572 um\ :sup:`2`, 4.85:1)
   * - Banks 0 to 3, x
     - 6.000, 88.560, 171.120, 253.680
     - 6.000, 90.576, 175.152, 259.728
   * - Banks 4 to 7 (MY), x
     - 424.272, 506.832, 589.392, 671.952
     - 432.336, 516.912, 601.488, 686.064
   * - Bank row, y
     - 6.480 to 148.500
     - 6.480 to 152.550
   * - Channels
     - 11.976
     - 11.976
   * - Center
     - 100.008, from 324.264 to 424.272, center line 374.268
     - 100.008, from 332.328 to 432.336, center line 382.332

Every bank pitch grows by 2.016 um while the channels and the center keep
their widths, so the center line moves 8.064 um east and each outer bank
lies 8.064 um farther from the center. The bank row is 4.05 um taller, the
bands stay 6.48 um and 5.13 um, and every bank origin stays on the 48 nm
grid.

In run r18 each lane bit has a BUFx12f repeater at the center's edge and one
in each channel, 80.0 to 83.2 um apart, and each hop rises on M7 from the
bit's own height to its bank's pin. Over all 1,328 bits a stage (repeater,
M6 wire and rise) takes 55.7 ps on the west side and 56.8 ps on the east,
about 0.69 ps/um. Fitted over the 664 bits of each side, the unrepeated last
hop to an outer bank costs 0.47 ps/um (west) and 0.57 ps/um (east), and each
micron of rise to an inner bank's pin adds 0.15 ps to its stage. The added
M6 between repeaters is costed at the last hop's figure.

.. list-table:: Budgets at the new outline (SS unless noted, margins from
   ``make check-budgets`` of run r18 unless noted)
   :header-rows: 1
   :widths: 20 21 23 12 24

   * - Budget
     - Least in run r18
     - Added length
     - Run r18
     - New outline (estimate)
   * - Lanes, late (550 ps)
     - ``lane0_mask[29]`` into ``u_bank7``
     - 6.05 um of M6, 3.9 um of rise at each of four banks
     - +1.3 ps
     - about -6 ps (7 ps more)
   * - Lanes, late
     - ``lane1_bank[1]`` into ``u_bank0``
     - 6.05 um of M6, 3.0 um at each of four banks
     - +12.8 ps
     - about +7 ps
   * - Lanes, late, next bit into ``u_bank7``
     - ``lane0_mask[19]``
     - as the first row
     - +23.9 ps
     - about +17 ps
   * - Lanes, early at FF (25 ps)
     - ``lane1_mask[21]`` into ``u_bank4``
     - about 4 um of rise
     - +0.5 ps
     - no worse (about 1 ps later)
   * - Chain feedthrough (150 ps)
     - ``rsp_in1_mask[28]`` of ``u_bank3``
     - none at the top, 2.016 um inside each bank
     - +95.3 ps
     - holds, less the bank's own share
   * - Chain outputs, late (250 ps)
     - ``hold_out`` of ``u_bank7``
     - none at the top
     - +106.8 ps
     - holds
   * - Chain outputs, early
     - ``rsp_out1_mask[13]`` of ``u_bank3``
     - none at the top
     - +23.8 ps
     - unchanged
   * - Drain, late (60 ps at the top)
     - ``drain_ready`` into ``u_bank1``
     - none (6.5 um from the bank pin to the south pin)
     - +16.3 ps
     - unchanged
   * - Drain, early at FF
     - ``drain_addr[30]`` of ``u_bank1``
     - none
     - +11.7 ps
     - unchanged
   * - Ring input, late (250 ps)
     - ``ring_in_addr[5]`` into ``u_bank0``
     - 1.0 um (42.6 to 43.6 um)
     - +106.0 ps
     - about +106 ps
   * - Ring input, hold at FF in sign-off
     - ``ring_in_addr[0]`` into ``u_bank0``
     - 1.0 um of a 43.8 um wire (2.9 ps at FF)
     - -0.77 ps
     - about -0.6 ps, still pending
   * - Ring outputs, early (30 ps)
     - ``ring_out_data[0]`` of ``u_bank3``
     - 1.0 um to the top's ring node, 2.016 um on each hop between banks
     - +35.8 ps
     - no worse
   * - Scan input, late in shift (500 ps)
     - ``scan_in[3]`` of ``u_bank4``, from ``scan_in[7]``
     - 9.1 um (463.7 to 472.8 um)
     - +86.5 ps
     - about +71 ps (15.4 ps more)
   * - Scan output, late in shift
     - ``scan_out[1]`` of ``u_bank3``, to the east edge
     - 9.1 um (454.8 to 463.8 um)
     - +124.7 ps
     - about +118 ps
   * - Scan input, early in shift at FF
     - ``scan_in[3]`` of ``u_bank4``
     - 9.1 um
     - +2.9 ps
     - about +16 ps

Only one lane bit misses. ``lane0_mask[29]`` is the east lane whose
pin lies nearest the stops, so it takes the lowest height (17.1 um) and rises
131 um at every bank, and its last hop runs 142.6 um in 57.4 ps. Its lane
register's BUFx2 drives 62 um to an INVx1 beside the first repeater, and the
two take 101 ps from the register to that repeater. The bank side of the
same interface has no room to give, since the lane paths inside the bank
missed setup by 36.3 ps at this outline in trial r19.

The chains cross the same 11.976 um channels (1.4 ps a hop at SS) and reach
the same center, so the top's share of every chain path is unchanged. Each
feedthrough is 2.016 um longer inside the bank, which the bank's own
sign-off holds to its 150 ps (122 ps used in run r17). Each drain pin stands
on the M5 track under its bank's pin, and the bank row still starts 6.48 um
above the south edge, so the drain wires keep their 6.5 um. A single BUFx3
drives the 463.7 um scan wire into ``u_bank4`` (389.8 ps at SS), so its delay
grows with the square of the length. The ring and scan hops between banks
gain 2.016 um each and keep several nanoseconds of setup, and the added
length only helps their hold.

The top's grid places the bump columns from the die's center line, 40 um
apart, with an end column 8 M9 steps (22.857 um) beyond each outer column.
On the new strip the VDD columns stand at 19.475 um and 82.332 + 80 *i* um,
and the VSS columns at 42.332 + 80 *i* um and 745.189 um (*i* = 0 to 8), with
260 M9 straps from 12.332 to 752.295 um. The strip still holds 20 columns
and 30 pads of each rail, since another pair of main columns would stand
2.3 um from the edges. The end columns still lie over the outer banks, now
with their whole 16 um pads (13.4 um before), and each outer bank keeps pads
of both rails over both halves. Bank 0 has the VDD end column over its outer
half, the VSS column on its center line and 4.3 um of the next VDD pad at its
inner edge (10.3 um before), and bank 7 is its mirror image. The pad rows
stand 40 um apart about the strip's mid-height, which moves from 76.815 to
78.840 um, and the banks' mid-height, where the sign-off's IR model draws
each bank's current, moves from 77.49 to 79.515 um.

The new outline meets both locked ceilings. The bank's die is
10,604.7 um\ :sup:`2` against 10,650, and the strip 120,572.2 um\ :sup:`2`
against 120,700.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - On the new outline the lane to an outer bank gains 6.05 um of M6 and
       about 3.9 um of rise at each bank. ``lane0_mask[29]`` into
       ``u_bank7``, which met its 550 ps by 1.3 ps at SS in run r18, costs
       about 7 ps more and misses by about 6 ps. The next lanes keep about
       +7 ps (``lane1_bank[1]`` into ``u_bank0``) and +17 ps.
     - serious
     - The top's clock, route and ECO stages hold every lane to its
       550 ps budget, counted from the bank's late register mean, in place
       of the view's setup check, so that repair sizes the lane drivers.
     - ``make check-budgets`` on the top of run r21: every lane meets its
       budget, the least by +30.5 ps (``lane0_data[170]`` into
       ``u_bank7``). The estimate above is from run r18.
   * - 2
     - The bump point script, whose lists the top's sign-off configuration
       holds, keeps the strip of run r17 (748.536 x 153.630 um). On the new
       strip its first VDD points stand at x = 4.268 um, where the grid has
       no strap until 12.332 um, every point lies 8.064 um west of the strap
       meant for it, and the pad rows stay 2.025 um below the new
       mid-height. The IR checks would feed the grid where it has no M9.
     - serious
     - The script takes the strip's width and height from the floorplan
       (764.664 x 157.680 um), its lists are generated again, and the
       specification's power section and the integration notes give the new
       columns, rows and IR node height.
     - ``make check-ir-spread`` and the sign-off IR check on the top of
       run r21, fed at the new points (VDD 1.22% and 2.41%). The
       specification's power section and the integration notes give the
       new strip's columns, rows and node height from run r24 on.
   * - 3
     - With the end column 8 M9 steps beyond the outer column, the outer
       11.4 um of the strip on each side, the margin and 5.4 um of the outer
       bank, carry no M9 (3.4 um before). The end columns are no longer as
       near the edge as their six straps fit, as the specification's power
       section states.
     - moderate
     - End columns 11 steps (31.429 um) beyond, at 10.903 and 753.761 um,
       which is as near as their straps fit (2.9 um from the edges) and
       gives 266 straps, or the specification restates the rule at 8 steps.
       The grid script and the bump point script must change together.
     - The bump point script places the end columns as near the edges as
       their straps fit (11 steps on this strip, at 10.903 and
       753.761 um), and the grid script reads its M9 straps from that
       script, so the two cannot disagree. ``make check-bump-points``
       compares the sign-off configuration's lists with the script's.
       Run r24 is the first top built so.
   * - 4
     - The outline leaves 45.3 um\ :sup:`2` under the bank's ceiling and
       127.8 um\ :sup:`2` under the top's. One more row in the bank
       (146.340 um) makes the strip 157.950 um high and
       120,778.7 um\ :sup:`2`, and a bank two 96 nm width steps wider
       (72.792 um) makes it 120,814.4 um\ :sup:`2`, both over the top's
       ceiling.
     - minor
     - None needed at this outline. A later redraw of the bank keeps its
       height at 146.070 um and its width at 72.696 um or less.
     - the die-area goals of the sign-off command at both levels

Review of release 1.0
=====================

Release 1.0's RTL was read against the interface specification and the
requirements, with 15 random simulations of about 1,500 requests each and a
scoreboard written from the interface specification (conflicts, store-hold,
L2 stalls of 20 to 100 cycles, watermarks 0, 3, 15 and 25, and a flush
during traffic). No store was lost and every fence completed, on time. One
case stops the block, and release 1.1 fixes it as an ECO on the routed bank
(run r30).

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Source *s* fills bank *b* with 26 system-scope lines while CONTROL's
       watermark is 26 or more, so the bank raises store-hold. The next
       store of *s* to *b* waits at the head of port 0, and a later request
       of *s* at the head of port 1 waits behind it by per-source order, so
       neither port dispatches and no fence of any source can be sent.
       System-scope lines never drain by a fence, so only a flush or a
       lower watermark written over the ring frees the bank. The interface
       specification said instead that such stores wait until a fence or a
       flush drains the bank.
     - serious
     - The bank's watermark field saturates at ``LINES`` - ``HOLD_MARGIN``
       (25): a larger write is stored, and reads back, as 25. The limit is
       taken in the ring domain as the write is stored, so the core copy
       and the drain's pick keep their timing. No stored value then sets the
       field's bit 5, so its three registers are left out. Made as an ECO
       on release 1.0's routed bank, nine cells of saturation and then the
       removal of those registers (run r35), and the interface
       specification was corrected.
     - ``test=ring,watermark`` case ``watermark_hold`` (bank 0 at 26, bank 5
       at 63) stops on the bench's watchdog on release 1.0
       (``make eco-bench-release``, run r30) and completes on release 1.1.
       Cases ``watermark_saturation``, ``watermark_values``,
       ``watermark_in_traffic`` and ``watermark_handshake`` check that 26,
       40 and 63 read back 25 and that the bank then drains to 25 lines.

Review of the watermark change
==============================

The change was worked through by a review that had no part in it: the RTL
patch, the CONTROL handshake in both directions, reset values and read
back, the nine cells of the bank ECO against the RTL for all 64 written
values, and the changed tests. It found no fault in the RTL or the ECO
cells. The patched bench passed, the new case stopped on release 1.0 and
completed on release 1.1, and the added cells store the RTL's value for all
64 written values.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The interface specification said that a saturated bank drains to 25
       lines before it can reach store-hold. With the watermark at 25,
       background draining starts at the 26th line, which is also the
       store-hold point, and a line leaves only when the L2 takes its last
       sector. In ``test=ring,watermark`` store-hold rises on bank 0 with 26
       lines and the L2 ready.
     - minor
     - The interface specification and the specification now say that a
       bank at store-hold drains back to 25 lines, and store-hold clears,
       once the L2 takes data.
     - ``test=ring,watermark`` with a store-hold monitor bound in a copy of
       the bench
   * - 2
     - The specification's list of runs still described release 1.0's
       ``test=holds`` and ``age_reuse`` with background draining off, and
       had no entry for the new cases.
     - minor
     - The specification's Verification section gives the release 1.1
       changes and the ``watermark`` cases.
     - reading the specification
   * - 3
     - The note on release 1.0 said only a flush frees the stopped bank.
       Writing a watermark of 25 or less frees it too, as ``test=holds``
       already does on bank 5.
     - note
     - The interface specification names both.
     - 1.0's ``test=holds``, and the hold case on release 1.0 with its
       watermark at 25
   * - 4
     - The rounds of ``test=order`` that write a watermark of 63 while
       sources alternate ports never hold a bank, in release 1.0 or 1.1
       (0 bank-cycles of store-hold between cycles 702 and 8516 at seed 8).
       Only the directed first part holds bank 7.
     - note
     - Open. Each round should stop its bank's L2 so that it reaches
       store-hold. A first version of that change, which counts the held
       STATUS reads of each round and fails below 20 of 30, saw no
       store-hold on bank 0 in its first run and is not in the bench.
     - ``test=order`` (open)
   * - 5
     - ``make eco-bench-release`` passed when the 1.0 run stopped on the
       watchdog after the start of ``watermark_hold``, without showing that
       the stop came inside that case.
     - note
     - The check passes only when the last case started before the
       watchdog's stop is ``watermark_hold``.
     - ``make eco-bench-release``, and ``make eco-bench-release-bad`` on a
       saved log that stops in ``watermark_saturation``
   * - 6
     - Found by the top ECO's ``mutants`` check in run r30, not by the
       review: two mutants of ``sb_line_match``'s ``remove_position``
       (``remove_position[24]`` stuck at 1 in ``u_bank2``, and bit 0 of
       ``order_q[24]`` stuck at 0 in ``u_bank1``), which release 1.0's
       ``test=holds`` caught, survived the patched bench: its
       ``age_reuse`` no longer freed a line from places 24 to 26 of a bank
       holding more than 25 lines, so the top's mutants reached 25 of 30
       against 26.
     - serious
     - ``age_reuse`` begins with seven rounds that free one line each from a
       full bank with its L2 stopped: at age 13, then at ages 26, 27 and 28
       twice over, which leave from places 24, 25 and 26 of 28 with an even
       and an odd line index, before the lines left drain by age.
     - ``test=holds``; the top ECO's mutants, 27 of 30 and 16 of 20 with
       both mutants caught by ``test=holds`` (run r31)
   * - 7
     - Found with hand-made mutants in run r31, not by the review: bit 0 of
       ``order_q[23]``, ``[27]``, ``[28]`` or ``[29]`` cleared in the removal
       compare survived every bench run. With the L2 stopped, the two oldest
       lines wait in the drain and leave first, so a fence frees a line of a
       full bank from place 26 at most, and no round put an odd line at
       place 23.
     - note
     - ``age_reuse`` adds ``free_full_bank``: five rounds take the two oldest
       lines into the drain with a watermark of 0 and give each a second
       sector, so that their sweeps end without freeing them, fill the bank
       to 30 and free the line at place 23, 28, 27, 28 and 27 first, with
       odd and even indices. Bit 0 of ``order_q[29]`` still survives: place
       29 is the last valid place whenever it is valid, so the missed shift
       leaves the same list, and a scratch shadow list showed no valid place
       differing.
     - ``test=holds``; hand-made mutants ``[23]``, ``[27]`` and ``[28]``
       caught (run r34)
