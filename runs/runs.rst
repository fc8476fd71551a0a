Runs
====

One row a run that reached a stage worth recording. Setup slack is at SS (0.63 V, 100 C) with
5% derates, 10% on the macros and 30 ps of uncertainty; hold is at SS with ideal clocks until a
clock tree exists. Area is standard cells without taps, macros apart (16,741 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - OPT_BYTES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - first placement
     - ``9873e39``
     - 32
     - placement
     - -9.8
     - -16.8
     - -9.5
     - not routed
     - not routed
     - 87,993
     - 15,478
   * - OPT_BYTES 16
     - ``17310b2``, OPT_BYTES set to 16
     - 16
     - placement
     - -474.4
     - -2,823.6
     - -9.3
     - not routed
     - not routed
     - 82,772
     - 14,391
   * - parser and checksum regrouped
     - ``fe1d595``
     - 16
     - placement
     - +23.5
     - 0.0
     - -9.4
     - not routed
     - not routed
     - 82,691
     - 14,459

   * - scan chains stitched
     - ``2ca5471``
     - 16
     - placement
     - -21.1
     - -34.2
     - -9.3
     - not routed
     - not routed
     - 83,168
     - 14,471
   * - first route
     - ``b98d1a3``
     - 16
     - GDS
     - +58.5 (sign-off: +60.6)
     - 0.0
     - +6.7 at FF (sign-off: +6.9 in func; -44.5 in serial)
     - none
     - 58
     - 108,392
     - not reported
   * - ports buffered, hold in every mode
     - ``ff438a3``
     - 16
     - GDS
     - +44.0 (sign-off: +44.7)
     - 0.0
     - +6.2 at FF (sign-off: +5.6, every mode)
     - none
     - 58
     - 101,583
     - 15,934
   * - chains reordered by clock leaf
     - ``f2ef7f5``
     - 16
     - GDS
     - +95.3 (sign-off: +100.4)
     - 0.0
     - +6.1 at FF (sign-off: +6.1, every mode)
     - none
     - 58
     - 90,070
     - 15,089
   * - ready cells and WIR clocking, old repair settings
     - ``1589bec``
     - 16
     - GDS
     - +25.3
     - 0.0
     - +7.1 at FF
     - none
     - 0
     - not counted
     - not counted
   * - hold repair on missing ends, wider M8 and M9 straps
     - ``808164b``
     - 16
     - GDS
     - +105.2 (sign-off: +99.7)
     - 0.0
     - +12.0 at FF (sign-off: +8.2, every mode)
     - none
     - 58
     - 90,761
     - 15,171
   * - rep_ready leaves behind a delay buffer (not kept)
     - ``808164b`` and a trial script
     - 16
     - GDS
     - +52.6
     - 0.0
     - +12.0 at FF
     - none
     - not counted
     - not counted
     - not counted
   * - release 1.0, clean checkout
     - ``88a0851``
     - 16
     - GDS (byte for byte that of ``808164b``)
     - +105.2 (sign-off: +99.7)
     - 0.0
     - +12.0 at FF (sign-off: +8.2, every mode)
     - none
     - 58
     - 90,761
     - 15,171
   * - skid register enable without rep_ready (trial, not in release 1.0)
     - ``9c29d81`` and an RTL change
     - 16
     - GDS
     - +112.4 (sign-off: +118.3)
     - 0.0
     - +12.0 at FF (sign-off: +7.6, every mode)
     - none
     - 58
     - 88,530
     - 14,991
   * - release 1.1, clean checkout
     - ``716d18a`` (RTL of ``bd9d6e4``)
     - 16
     - GDS (byte for byte the trial's)
     - +112.4 (sign-off: +118.3)
     - 0.0
     - +12.0 at FF (sign-off: +7.6, every mode)
     - none
     - 58
     - 88,530
     - 14,991
   * - M5 straps at half the pitch (trial, not in release 1.1)
     - ``a578ba4`` and a grid change
     - 16
     - GDS
     - +104.6 (sign-off: +112.4)
     - 0.0
     - +12.0 at FF (sign-off: +4.9, every mode)
     - none
     - 58
     - 88,674
     - 15,003
   * - M5 straps at half the pitch, ECO hold margin 16 ps (trial)
     - ``a578ba4``, grid and ECO changes
     - 16
     - GDS
     - +104.7 (sign-off: +110.9)
     - 0.0
     - +16.0 at FF (sign-off: +12.0, every mode)
     - none
     - 58
     - 98,663
     - 15,586
   * - Sign-off's extraction in the layout, ECO hold margin 8 ps, M5 straps at half the pitch (trial)
     - ``939b852`` and the changes of ``a48601e``
     - 16
     - GDS
     - +104.6 (sign-off: +111.1)
     - 0.0
     - +8.1 at FF (sign-off: +7.4, every mode)
     - none
     - 58
     - 88,085
     - 14,969
   * - release 1.2, clean checkout
     - ``732113a`` (layout of ``a48601e``)
     - 16
     - GDS (byte for byte the third trial's)
     - +104.6 (sign-off: +111.1)
     - 0.0
     - +8.1 at FF (sign-off: +7.4, every mode)
     - none
     - 58
     - 88,085
     - 14,969

   * - clock gating, first layout, clean checkout
     - ``21ce67d``
     - 16
     - GDS, whole sign-off (PASS)
     - +105.8 (sign-off: +111.4)
     - 0.0
     - +8.1 at FF (sign-off: +5.2, an input port)
     - none
     - 58
     - 73,402
     - 13,795
   * - clock gating, constraints read on extracted wires in the ECO
     - ``c600da8``
     - 16
     - GDS, sign-off's placement, routing, timing, power and IR checks
     - +105.8 (sign-off: +111.4)
     - 0.0
     - +8.1 at FF (sign-off: +8.1, every mode)
     - none
     - 58
     - 73,403
     - 13,795
   * - repairs, instruction bits free in shift and capture (first layout)
     - ``8d7b75e``
     - 16
     - ECO: shift and capture -7,409 ps on chain 15's end to wso; stopped
     - +109.0
     - -7,409 (shift, capture)
     - +8.1 at FF
     - none
     - 58
     - not finished
     - not finished
   * - repairs, chain paths to wso false in shift and capture
     - ``f3843b8``; whole sign-off from a clean clone of ``5262a08`` (PASS)
     - 16
     - GDS, whole sign-off (first run FAIL on crossings only, then PASS)
     - +109.0 (sign-off: +108.1)
     - 0.0
     - +8.1 at FF (sign-off: +8.0, every mode)
     - none
     - 58
     - 72,879
     - 13,720

From the clock tree on, hold is at FF with propagated clocks, and the first route's figures are
the layout tool's own, with sign-off's in brackets.

Records: ``opt-bytes-sizing.rst`` (the first synthesis at every OPT_BYTES),
``first-placement.rst`` (the placed design and the parser's long path), ``first-route.rst``
(clock trees, routing and the GDS), ``signoff-1.rst`` (the first whole sign-off),
``signoff-2.rst`` (the second, the first in which every check reported), ``scan-reorder.rst``
(the chains reordered by clock leaf), ``signoff-3.rst`` (the whole sign-off of the
reordered layout), ``review-fixes.rst`` (review cases S4 to S6), ``hold-repair.rst`` (hold
repair that spent the ready inputs' margin), ``ir-drop.rst`` (the top mesh) and
``signoff-4.rst`` (the fourth whole sign-off, from a clean clone), ``handoff.rst`` (the
hand-off package and its read), ``release-1.0.rst`` (the rebuild, whole sign-off and release
run of release 1.0), ``skid-enable.rst`` (the skid register's enable without rep_ready, a
trial after that release), ``release-1.1.rst`` (the rebuild, whole sign-off and release run
of release 1.1, with that change), ``m5-straps.rst`` (M5 straps at half the pitch, trials
after release 1.1, and the layout's extraction brought to sign-off's) and ``release-1.2.rst``
(the rebuild, whole sign-off and release run of release 1.2), ``clock-gating-activity.rst``
(the load enables of release 1.2's register groups, the reason for clock gating) and
``clock-gating.rst`` (the gated layouts and their sign-off runs) and ``repairs.rst`` (the
reset handshake, the serial clock switch and WP_EXTEST timing, laid out and signed off). From ``ff438a3``
on, cells are counted as sign-off counts placed cells, without fillers.
