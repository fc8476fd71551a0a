Skid register enable without rep_ready (trial after release 1.0)
================================================================

Release 1.0 reads setup at SS as +99.7 ps, 0.7 ps below the third sign-off's +100.4 ps
(``hold-repair.rst``). Its worst paths run from ``rep_ready`` through the select of the ready
cell (review case S4) into the hold enable of the replication skid register,
``u_flood.skid[*]``, about 100 bits wide. Two attempts in the layout alone did not win the
margin back: the path was already on SLVT cells at useful sizes, and delaying the skid
register's clock leaves broke hold from the pin in the serial mode.

This third attempt removes the pin from the skid register's enable in the RTL. The skid register
loaded the queue's head only on a take without ``load_output``, the one case in which
``skid_valid`` is set. Its content counts only while ``skid_valid`` is 1, so it may as well take
every descriptor taken from the queue: on a take with ``load_output`` it is written but stays
invalid, and the output registers take the head directly as before. ``rep_ready`` then drives
only the valid flags and the output registers' enable. The change, in ``rtl/vgw_flood.sv``::

       always_ff @(posedge clk) begin
    -    if (!load_output && take) begin
    +    if (take) begin
           skid <= head;
         end
       end

Trial on a clean clone of ``9c29d81`` with this change, before it was committed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (``88a0851``)
     - Trial
   * - Bench, sign-off's lock, design and bench checks
     - 17 of 17 runs pass
     - 17 of 17 runs pass, figures equal (64 bytes a cycle, 2 cycles a packet, latency 15)
   * - Setup at SS, layout's own report
     - +105.2 ps
     - +112.4 ps
   * - Hold at FF, layout's own report
     - +12.0 ps
     - +12.0 ps
   * - Setup at SS, sign-off ``slack`` (partial run)
     - +99.7 ps
     - +118.3 ps, worst path now ``rep_ready`` to the output register ``u_flood.rep_bd[9]``
   * - Hold at FF, sign-off ``slack``, worst of five modes
     - +8.2 ps (serial)
     - +7.6 ps (serial; func +10.1)
   * - Cells placed and routed (``make layout-figures``)
     - 90,761
     - 88,530
   * - Hold cells; on scan paths
     - 4,498; 3,158
     - 3,549; 2,262
   * - SLVT share
     - 3.8%
     - 4.8%
   * - ``clk`` at SS: latency, skew
     - 418.5 to 439.4 ps, 20.9 ps
     - 392.4 to 419.0 ps, 26.6 ps

The trial meets the third sign-off's setup (+100.4 ps) with 17.9 ps to spare and its hold
(+6.1 ps) with 1.5 ps. It was not part of release 1.0: the change is an RTL change after freeze
and needs the whole sign-off and a release run of its own, with the mutants and coverage drawn
again on the changed RTL, the gate-level runs, the own checks on the final netlist and the power
and IR drop. Only the checks named above ran on it. The skid register now toggles on every
descriptor taken from the queue, which adds switching power that was not measured.

Committed as release 1.1
------------------------

The change is commit ``bd9d6e4``, a change after freeze whose reason is the setup margin that
review case S4 cost (Design review, row S4). Rebuilt from a clean clone, its layout came out byte
for byte equal to the trial's (``final.def`` SHA-256 ``84793415``). The whole sign-off then ended
SIGNOFF PASS with the same setup and hold as the trial's partial run, the mutants drawn again on
the changed RTL were all caught (30 of 30, control 17 of 20, the same three survivors), and the
own checks and the release run passed (``release-1.1.rst``). The workload's power at TT is
99.6 mW against 100.3 mW of release 1.0; the skid register's extra loads are inside that figure
and were not separated from the layout's other changes.
