Clock gating of the registers that load rarely
==============================================

Release 1.2 drew 99.69 mW at TT over the workload's full-rate window, and its flops took 27.40 mW
of that, 25.49 mW as internal power at the clock pin, while only the 16 packet-buffer entries
sat behind gates. The activity table of release 1.2 (``runs/clock-gating-activity.rst``)
counted how often each register group's own load condition is true in that window and in the
memory test's, and put the saving of gating every group that pays at 17.0 mW, an estimated
82.65 mW. That table is the reason for the RTL change: 66 gates on existing load conditions
(commits ``4b5345a``, ``7d39233`` and ``d361a4d``; Specification, section Clock gating), which
bring the gates below the clock roots to 82 over 18,873 of the 23,990 registers. The egress
skid register (about 1.0 mW of the estimate) stays ungated, because it loads on ``egr_ready``.

Synthesis then gave 57,188 cells where release 1.2 had 75,222, since the gated registers lose
their hold multiplexers. On the outline fixed at RTL freeze the floorplan starts at 47.4%, under
the specification's 50%, and the floorplan check, run in CI on the placed layout, now reports
that as a listed miss with its reason (``5552e03``): the outline is kept, as release 1.3 asks.

First layout of the gated RTL
-----------------------------

The whole sign-off of commit ``21ce67d`` was run from a clean clone with ``make signoff
SIGNOFF_ARGS=--record`` (layout ``final.def`` ``26fea933``, 27 minutes, identical to the trial
layout built beside it, GDS included). The layout's figures come from ``make layout-figures``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Gated, first layout
     - Gated, ports' hold repaired
   * - Workload power at TT
     - 99.69 mW
     - 82.76 mW
     - 82.76 mW
   * - clock network, registers, combinational, macros
     - 8.77, 27.40, 11.57, 51.95 mW
     - 5.48, 16.19, 9.14, 51.95 mW
     - 5.48, 16.19, 9.14, 51.95 mW
   * - Memory test's power at TT
     - 84.62 mW
     - 66.31 mW
     -
   * - clock network, registers, combinational, macros
     - 8.35, 20.84, 3.48, 51.96 mW
     - 4.21, 6.78, 3.35, 51.97 mW
     -
   * - Static drop, workload (worse rail)
     - 0.94%
     - 0.87%
     - 0.87%
   * - Static drop, memory test
     - 0.87%
     - 0.76%
     -
   * - Setup at SS, worst mode
     - +111.1 ps
     - +111.4 ps
     - +111.4 ps
   * - Hold at FF, worst mode
     - +7.4 ps
     - +5.2 ps (``ing_data[500]``)
     - +8.1 ps, every mode
   * - Cells placed
     - 88,085
     - 73,402
     - 73,403
   * - Hold cells (on scan hops)
     - 2,968 (1,702)
     - 5,517 (3,251)
     - 5,518 (3,250)
   * - Clock tree cells
     - 959
     - 2,020
     - 2,020
   * - Utilization at the floorplan, final
     - 49.7%, 51.5%
     - 47.4%, 49.6%
     - 47.4%, 49.6%
   * - ``clk`` insertion at SS, skew
     - 400.2 to 421.4 ps, 21.1 ps
     - 421.4 to 445.7 ps, 24.3 ps
     - the same
   * - ``clk`` insertion at FF, skew
     - 233.5 to 255.4 ps, 21.9 ps
     - 248.8 to 268.6 ps, 19.8 ps
     - the same
   * - Worst enable slack of a gate at SS
     - +276.3 ps (16 gates)
     - +199.6 ps (``u_flood.u_queue.g_entry[3]``)
     - the same
   * - SLVT share
     - 3.6%
     - 2.7%
     - 2.7%

The gated registers (18,873) and the free ones (4,656) arrive together: at SS their means are
433.4 and 432.4 ps, at FF 257.8 and 260.3 ps. Each gate stands among its registers, 2 to 82 um
from their centre (the parser's first-beat gate, whose 525 registers span the datapath, is the
farthest). The hold cells nearly doubled, most of them on scan hops between a gated branch and
the next one on the chain.

Every check of the first whole run passed (135 minutes at eight jobs), and ``make signoff``
went on to the own checks in the same clean clone, which passed (scan
shift and order in the four instructions, wrapper with the WIR reload, memory test with the
stuck bit in 20,551 cycles, four-state, and the unknown-input capture with 619 input boundary
cells and no other cell unloading X, while the copy with a collar gate's enable on ``ing_valid``
failed as required).

Hold at an input port
---------------------

That run read hold at FF as +5.2 ps on ``ing_data[500]`` into its port register, under the
+6 ps that release 1.3 is to keep, where the layout's own last report read at least +8.1 ps. The
port budgets count from the register nearest the mean clock arrival, and the ECO rounds read
their constraints before the extracted wires, so they ranked the registers on the placement's
estimate and took one clocked 5.5 ps later at FF than the one that sign-off took. Since
``c600da8`` each ECO round reads its constraints on the extracted wires, where the pick agrees
with sign-off's within 0.3 ps. The functional round then resized that port's input buffer to a
delay cell, and the layout's timer, reading the constraints as sign-off does, puts every hold
end at FF at +8.1 ps or more.

Sign-off's placement, routing, timing, power and IR checks on that layout (``final.def``
``555f0105``, ``signoff run --only placement,routing,slack,power,ir --record``, 45 minutes at
six jobs) all passed and read hold at FF of +8.1 ps in every mode (``u_egress.egr_data[401]`` to
``[402]`` on a scan hop), setup at SS of +111.4 ps, 82.76 mW and 0.87% of drop on VDD. Their
figures replaced those of the first layout in ``runs/signoff.csv``, where the rest come from the
whole run of ``21ce67d``.

.. code-block:: text

   SIGNOFF PASS vgw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=82.763 ... setup_slack_ns=0.11141 hold_slack_ns=0.005248 ...
   SIGNOFF PARTIAL vgw_slice (not signed off): 5 passed; not applicable: record; ...
   figures: ... power_mw=82.763 period_ns=0.943 setup_slack_ns=0.11141 hold_slack_ns=0.008103

The workload's power fell by 16.9 mW, of which the registers gave 11.2, the clock network 3.3
and the combinational logic 2.4. The activity table had put the saving in the flops and their
leaf buffers at 17.0 mW for every gate that pays, the egress skid register's 1.0 mW included,
against the 14.5 mW that the registers and the clock network gave; the combinational logic's
share comes from the hold multiplexers that the gated registers lost, which the table left out.
The memory test's power fell by 18.3 mW.

Not run on the second layout: the whole sign-off, its own checks, the release run and the
hand-off, which belong to the release of the gated RTL.
