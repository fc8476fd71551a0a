Static IR drop: the top mesh
============================

The third sign-off read 2.354% of static drop on VDD at the workload's 99.8 mW, against the
specification's 2.4% at the larger power, the figure with the least margin. The drop map and the
per-instance power of that run (layout of ``f2ef7f5``) were read with sign-off's own IR script,
rerun with edited layer resistances or instance powers to split the figure.

Where it sat
------------

The worst VDD point was at (79.4, 3.5) um on an M1 rail at the south edge of the south-west
quarter, among the egress port registers, their output buffers and six leaf clock buffers, and
20 um south of the realignment registers. It lies half-way between the VDD bumps at (25, 25) and
(125, 25), 72 um south of the one at (75, 75), on the edge, where current arrives from one side
only. The map was a broad bowl over the south-west quarter, not dimples round the bumps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Group or region
     - Power (mW, TT)
     - Note
   * - macros
     - 51.9
     - 1.85 mV of the worst point's 16.48
   * - registers
     - 27.5
     - 7.35 mV; 92% of it is clock-pin power
   * - clock network
     - 8.8
     - 3.00 mV
   * - combinational
     - 11.5
     - 4.27 mV
   * - south-west quarter, standard cells
     - 32.2
     - 1.83 W/mm2 on 42% of the row area, 3.5 W/mm2 over the worst point

Everything at M7 and below gave 2.9 mV of the 16.48 at the worst point (M8, V8 and M9 made
ideal), and the M8 and M9 mesh gave 13.6 mV. Halving the resistance of M5 to M7 and their vias
gained 1.9 mV, of M8 1.9, of M9 4.7, of both 6.1. Spreading the standard cells' power evenly over
every row gave 12.6 mV. The clock-gating candidates (9,741 registers that toggle in under 1% of
cycles, 12.4 mW) would have saved about 2.0 mV.

Cause and fix
-------------

The cause is the top mesh: the south-west datapath's current flows sideways for 50 to 72 um
through M8 and M9 straps that took 20% of each layer per net, though both layers carry only
power. The straps now take the widest metal that the rules allow, 2.0 um wide and 1.125 um apart
on a 6.25 um pitch, which divides the 50 um bump pitch, so that each 16 um pad lies over three
straps of its net instead of two. The signal routes and the placement do not change: the layouts
with and without the new mesh have the same timing at every stage. The bump feed points follow
the new straps (``make bumps``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Third sign-off (``f2ef7f5``)
     - New mesh (layout of ``cc3706f``)
   * - workload power at TT
     - 99.8 mW
     - 100.3 mW
   * - workload drop, VDD / VSS
     - 2.354% / 1.95%
     - 1.136% / 1.06%
   * - workload's worst point
     - (79.4, 3.5) um, south edge
     - (117.2, 150.4) um, a leaf clock buffer
   * - memory test power at TT
     - 84.6 mW
     - 85.1 mW
   * - memory test drop, VDD / VSS
     - 2.15%
     - 1.31% / 1.13%
   * - memory test's worst point
     -
     - (178.8, 112.6) um, beside the macro column of the south-east arm
   * - setup at SS, hold at FF (sign-off)
     - +100.4 / +6.1 ps
     - +99.7 / +8.2 ps

The new figures come from sign-off's power and IR checks in two partial runs on the layout that
the whole sign-off then judged (quick5 and ``make mbist-power``). Setup is 0.7 ps below the third
sign-off's; that loss is the select that review case S4 added on the rep_ready path, not the
mesh (Hold repair that spent the ready inputs' setup margin).

The memory test's drop is now above the workload's, where it was below before: its current is
mostly the macros' (52 of 85 mW), drawn at their own pins in the arms, which the wider top mesh
helps less than it helps the densely placed south-west datapath. Both stay below 2.2%.
Clock gating of the result queue and the realignment registers was not done: it would have saved
power but could not have brought the drop below 2.2% on its own, and it changes the RTL.
