r09: first full sign-off of the bank
====================================

The routed bank of r07 was finished without its ECO, because the ECO's
reroute of 456 changed nets was still at 4,509 markers after its first
iteration (8 minutes an iteration) and was stopped. The route database went
straight to the final stage (fill, extraction, netlist, GDS) and to its views,
one corner a session. Then every check ran:
``signoff run signoff/sb_bank.toml -j 8 --out build/bank_phys/signoff-full``
(about 25 minutes).

.. image:: images/sb_bank_final.png
   :width: 300

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
     fail slew/func/SS: 9 pins over; worst sram_clock_buffer4/A 0.3858 ns (at most 0.32)
     fail port_buffers: 153 ports meet logic with no buffer or pad between
   FAIL  slack        36 of 42 items passed
     fail setup/func/SS: -0.012161 ns, tap_tag[25]$_DFF_P_/QN to oldest_line[3]$_DFFE_PP_/D; 35 of 9414 endpoints miss
     fail output_setup/func/SS: -0.02319 ns, zero_in[42] to zero_out[42]; 13 of 1008 endpoints miss
     fail hold/func/TT: -0.006118 ns, lane0_data[108] to tap_data[108]$_DFF_P_/D; 16 of 9411 endpoints miss
     fail hold/func/FF: -0.002219 ns, lane1_data[116] to tap_data[116]$_DFF_P_/D; 5 of 9411 endpoints miss
   FAIL  ir           1 of 2 items passed
     fail drop/VDD: 1.1347 % (at most 1), 7.94 mV at place3533 (17.442, 40.23)

Every other check passed: size, structure, design, grid, placement, macros,
parasitics, corners, equivalence, LVS (metal and vias traced to the cells'
pins, since the kit has no LVS deck), routing (0 markers), bench (every bank
copy tested where it stands), crossings, DRC (36 of 120 windows, stock
classes not judged), power, coverage, gate-level simulation, the final
netlist against the RTL, mutants (the bank's own draw), clocks, constraints,
exceptions and the SDC checks. Antennas are N/A, as the kit has no antenna
rules. The record check stopped with an error, because ``runs/signoff.csv``
has no row yet; the run was not made with ``--record``.

.. code-block:: text

   SIGNOFF FAIL sb_bank (not signed off): 24 passed; failed: ir, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - flow's own timing (final stage)
     - sign-off
   * - setup WNS, func, SS
     - -23.2 ps (TNS -0.48 ns)
     - -12.2 ps on registers, -23.2 ps on output budgets
   * - hold WNS, func, SS / TT / FF
     - +7.9 ps / not run / +3.4 ps
     - met / -6.1 ps / -2.2 ps
   * - setup WNS, shift, SS
     - +128.3 ps
     - met
   * - hold WNS, shift, SS / FF
     - +1.8 ps / +1.5 ps
     - met / -2.2 ps (TT -6.1 ps)
   * - static IR drop, VDD
     - not run
     - 1.13% (7.94 mV) against the bank's 1.0%

Causes and next fixes, as read from the reports:

* Hold at TT. The flow repairs hold at SS and FF only, and the lane inputs
  have a 25 ps minimum input delay. Sign-off times TT too, so the flow must
  repair at TT as well, or keep more margin at FF.
* Setup. The worst register paths run from the lane tap's tag through the
  match into the age list's ``oldest_line``; the output misses are the
  count-zero and response chains, which pass through the bank from
  ``zero_in`` to ``zero_out``. The ECO stage (resizing and Vt swaps) reached
  -8.9 ps on these before its reroute was stopped.
* Slew at the register files' clock buffers. Each buffer drives a register
  file's clock pin over a long wire; the buffers must be larger or nearer.
* Port buffers. The bank's ports meet logic directly; the floorplan stage
  must buffer every port.
* IR drop. The worst point lies in the logic above register file 1, far from
  the M5 supply pins; more M5 straps or pins are needed there.

The top's floorplan stage was then run alone on the routed bank's abstract
(70.584 x 142.020 um), in a scratch build folder. With each later bank's
origin snapped down onto the 48 nm grid, the six plain channels are 11.976 um
wide (12.024 um before), the centre 100.008 um, and the strip 748.536 x
153.630 um, 4.9:1. This is the outline fixed at the RTL freeze.
