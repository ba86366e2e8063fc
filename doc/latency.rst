==============================
Sortie-SB latency measurements
==============================

Sortie-SB answers every store and probe at one fixed latency and completes
each fence a fixed number of cycles after its last drain. The requirements
limit a probe to the farthest bank to 13 cycles port to port, with every bank
answering in the same number of cycles, and a fence to 7 cycles after the
last bank's count reaches zero. The pipeline that sets these figures is in
the Sortie-SB specification, sections Pipeline and Fence completion.

How the testbench measures
==========================

The testbench's latency run (``+test=latency``) measures both figures on the
RTL. Latency is counted in ``core_clk`` cycles, from the edge at which the
block samples the request at its port to the edge at which the crossbar
model samples the response or the fence-done bit.

For the probes, the run sends a store, a probe of the stored sector and a
probe of a sector that holds nothing, to every bank from each request port
in turn. It waits until the block is idle before each request, so no request
meets another. The scoreboard fails the run if any of these stores or probes
is answered in other than the port latency of 8 cycles, and the run prints
the fastest and slowest probe answer of each port and bank pair.

For the fences, the run counts from the later of two edges: the edge at
which the block samples the fence, and the edge at which the L2 accepts the
last sector that the fence waits for. At that acceptance edge the last count
of the fence's source reaches zero. The run measures fences with nothing to
drain, fences that wait for drains in one bank or in three, and eight fences
of eight sources whose counts reach zero in one cycle while store acks run
at full rate on both ports.

The run
=======

The figures below come from one run of the project's latency check on commit
2192899, whose RTL is that of the RTL freeze (commit d034095):

.. code-block:: text

   make check-latency LATENCY_OUT=/var/cache/docs-build/latency-2192899

The check runs the testbench through the sign-off command at 2 threads
(``signoff run signoff/sortie_sb.toml -j 2 --only bench``), reads the log of
``test=latency,seed=2`` and prints the table below with the log line of each
figure. Every one of the twelve testbench runs passed. The sign-off command
reported:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 189 s
   figures: bench_sustained_gbps=64 bench_cycles=8083 bench_probe_latency_max=8
            bench_probe_latency_spread=0 bench_fence_latency_max=5 bench_drain_sectors_per_cycle=1

The latency check ended with ``latency: PASS``. The log lines cited below are
lines of ``bench/run.test=latency,seed=2.log`` in the check's output folder.

Probe latency
=============

Every probe was answered in 8 cycles at every bank from both request ports,
so the spread between the fastest and the slowest bank is 0 cycles. The limit
is 13 cycles. Each cell gives the fastest and slowest answer of that pair,
which were equal everywhere, and the log line that printed it.

.. list-table:: Probe latency in cycles, port to port (``test=latency``, commit 2192899)
   :header-rows: 1

   * - Bank
     - Port 0
     - Log line
     - Port 1
     - Log line
   * - 0
     - 8
     - 4
     - 8
     - 12
   * - 1
     - 8
     - 5
     - 8
     - 13
   * - 2
     - 8
     - 6
     - 8
     - 14
   * - 3
     - 8
     - 7
     - 8
     - 15
   * - 4
     - 8
     - 8
     - 8
     - 16
   * - 5
     - 8
     - 9
     - 8
     - 17
   * - 6
     - 8
     - 10
     - 8
     - 18
   * - 7
     - 8
     - 11
     - 8
     - 19

The run prints ``FIGURE probe_latency_max 8`` on line 20 and
``FIGURE probe_latency_spread 0`` on line 21. Store acks took the same
8 cycles.

Fence completion
================

A fence that waits for a drain completes 5 cycles after the L2 accepts its
last sector, against the limit of 7. The fence-done bit is at the pins at
*D* + 4, where *D* is the acceptance edge, and the crossbar samples it at
*D* + 5. A fence with nothing to drain completes 4 cycles after its request.

.. list-table:: Fence completion (``test=latency``, commit 2192899)
   :header-rows: 1
   :widths: 46 20 14 20

   * - Case
     - Counted from
     - Cycles
     - Log line
   * - Device fence over lines in three banks
     - last drain
     - 5
     - 25
   * - Device fence right behind a workgroup store of its source
     - last drain
     - 5
     - 26
   * - System fence over workgroup, device and system stores in three banks
     - last drain
     - 5
     - 28
   * - Eight fences of sources 0 to 7, whose counts reach zero in one cycle
       while acks run at full rate, each done at cycle 2784
     - last drain
     - 5 each
     - 30 to 37
   * - Workgroup fence
     - request
     - 4
     - 22
   * - Device fence with nothing to drain
     - request
     - 4
     - 23
   * - System fence with nothing to drain
     - request
     - 4
     - 24
   * - Device fence with nothing to drain, right behind a system store of its
       source
     - request
     - 4
     - 27

The run prints ``FIGURE fence_latency_max 5`` on line 38, the largest of the
15 cases.

What was not measured
=====================

These figures are from RTL simulation. The sign-off of run r21 passed its
gate-level simulation, which repeats every testbench run on the top's
netlists without delays. Since the latency run fails on a store or probe
answered in other than 8 cycles and on a fence above 7 cycles, the netlists
of run r21 keep both limits, but their fence figures were not printed.
