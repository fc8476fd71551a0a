M5 straps at half the pitch (trial after release 1.1)
=====================================================

Release 1.1 reads the memory test's static drop as 1.45% (VSS) against the workload's 1.26%
(VDD), both under 2.2%, with the memory test's worst point a single dimple beside the bitmap
macro. Splitting that point (``release-1.1.rst``, section Where the memory test's drop sits)
put 7.8 of its 10.1 mV in M1 to M5 and the vias up to V4: the rows' rails reach the M5 straps
only where a strap crosses them, once every 5.4 um for each supply, through a stack of three
vias. Halving the M5 pitch halves both the rail length to the next strap and the number of rail
segments that share a via stack, where the cells' current is densest, and it does so over the
whole core, so the workload's drop falls too.

The change, in ``flow/pdn.tcl``::

    -add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    +add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

Trial on a clone of ``a578ba4`` (release 1.1's RTL) with this change, not committed to the
flow. The layout was rebuilt from the floorplan, since the grid is drawn there, with the same
netlist; the figures below come from three partial sign-off runs on it, at four threads each:
``--only power,ir`` (the workload), ``make mbist-power`` (the memory test) and ``--only slack``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (``716d18a``)
     - Trial
   * - Workload: power at TT, static drop (worse rail)
     - 99.6 mW, 1.261% (VDD)
     - 99.7 mW, 0.944% (VDD), at a leaf clock buffer at (80.9, 5.1) um
   * - Memory test: power at TT, static drop (worse rail)
     - 84.7 mW, 1.448% (VSS)
     - 84.6 mW, 0.874% (VDD), at (178.8, 118.0) um beside the bitmap macro
   * - Setup at SS, sign-off ``slack``
     - +118.3 ps
     - +112.4 ps, ``rep_ready`` to ``u_flood.rep_len[9]``
   * - Hold at FF, sign-off ``slack``, worst of five modes
     - +7.6 ps (serial)
     - +4.9 ps (serial), ``u_apb.hold_data[19]`` to ``u_table_access.template_length[3]``;
       shift and capture +6.1, func and mbist +8.6
   * - Setup and hold at SS and FF, layout's own report
     - +112.4 and +12.0 ps
     - +104.6 and +12.0 ps
   * - Router markers, overflow
     - 58 (the notch's known markers), none
     - 58, none
   * - Cells placed and routed, SLVT share
     - 88,530, 4.8%
     - 88,674, 3.6%
   * - Hold cells on scan paths
     - 2,262 in 2,085 hops
     - 2,241 in 2,016 hops
   * - ``clk`` at SS: latency, skew
     - 392.4 to 419.0 ps, 26.6 ps
     - 394.7 to 421.0 ps, 26.4 ps

The denser straps take the memory test's drop below the workload's (0.87% against 0.94%) and
both well under 2.2%, and setup at SS stays above the third sign-off's +100.4 ps. Hold does not:
+4.9 ps in the serial mode is 1.2 ps below the third sign-off's +6.1 ps, on a path from an APB
staging register on the ``pclk`` tree to a table-access register on the ``clk`` tree, both of
which the serial mode clocks from ``wrck``. The layout's own timer reads its worst hold at FF
as +12.0 ps, so the ECO stage found nothing to repair; to close the gap it would have to repair
hold with a margin in the serial mode's fast session. Only the checks named above ran on the trial; it needs a whole
sign-off and a release run of its own before it can replace release 1.1's grid.

A second trial on the same grid raised the ECO stage's hold margin from 12 to 16 ps in every
mode (a one-line change in ``flow/eco.tcl``, also not committed), redoing the layout from the
ECO stage on. Sign-off's ``slack`` (partial run, eight threads) then read setup +110.9 ps at SS
(``rep_ready`` to ``u_flood.rep_len[9]``) and hold +12.0 ps at FF (serial; +12.4 ps in the
other modes), both better than the third sign-off's. The cost is in the cells: ``make
layout-figures`` counts 98,663 cells (10,000 more), 12,104 hold cells on scan paths in 11,503
of the 23,953 scan hops (2,241 before), and 52.5% utilization over the L, since the shift and
capture rounds pad the scan hops to the new margin too. Its power and drop were not measured.
A margin that reaches only the paths where sign-off and the layout's timer disagree, such as
the serial mode's ``pclk`` to ``clk`` paths, or the cause of that 7 ps disagreement, would avoid
that cost; neither was tried.

The cause of the disagreement
-----------------------------

Timing the serial mode's worst path in the layout's own timer on the final layout of the first
trial, once with the layout's parasitics and once with sign-off's (``parasitics/FF.spef`` of the
partial run), gave +12.5 ps and +5.1 ps; sign-off read +4.9 ps. The timer agrees, the
parasitics do not. The capture clock accounts for 6.6 ps of the 7.4 ps: on one net of its branch,
``clknet_leaf_0__025089_``, the layout's file had 58 resistors and 20.8 fF and sign-off's 35
resistors, one of 1.16 kohm, and 22.8 fF, and the buffer that it drives took 4.3 ps longer with
sign-off's. The layout's stages took their parasitics from the router's own extraction; sign-off
reads the layout's DEF back and runs OpenROAD's extractor with the kit's rules and a resistance
for each via cut. Run the same way on the trial's DEF, OpenROAD's extractor wrote a file equal
byte for byte to sign-off's, its date aside.

The flow now extracts that way at the route, ECO and finish stages (``flow/extract.tcl``,
``extract_routes`` in ``flow/settings.tcl``, commit ``904a561``), and, with sign-off's parasitics
in the ECO rounds, their hold margin returns from 12 ps to the 8 ps of the earlier stages. The
denser M5 grid went into the flow with it (``f750856``), and so did the chain scripts' CKINV
patterns (``cef2da4``), which change nothing on a layout without such a cell on a chain.

Third trial: the committed flow
-------------------------------

A clone of ``939b852`` with the three changes, uncommitted then and equal to commit ``a48601e``,
rebuilt from synthesis (the settings file is an input of every stage) in about 20 minutes on
eight threads. The same three partial runs, at four threads each:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (``716d18a``)
     - Third trial (``a48601e``)
   * - Workload: power at TT, static drop (worse rail)
     - 99.6 mW, 1.261% (VDD)
     - 99.7 mW, 0.943% (VDD), at a leaf clock buffer at (80.9, 5.1) um
   * - Memory test: power at TT, static drop (worse rail)
     - 84.7 mW, 1.448% (VSS)
     - 84.6 mW, 0.874% (VDD), at (178.8, 118.0) um beside the bitmap macro
   * - Setup at SS, sign-off ``slack``
     - +118.3 ps
     - +111.1 ps, ``rep_ready`` to ``u_flood.rep_len[9]``
   * - Hold at FF, sign-off ``slack``, worst of five modes
     - +7.6 ps (serial)
     - +7.4 ps (func, shift, capture, mbist), ``ing_port[5]`` to
       ``u_ingress.beat_desc[25]``; serial +8.1
   * - Setup and hold at SS and FF, layout's own report
     - +112.4 and +12.0 ps
     - +104.6 and +8.1 ps
   * - Cells placed and routed, SLVT share
     - 88,530, 4.8%
     - 88,085, 3.6%
   * - Hold cells, of them on scan paths
     - 3,549; 2,262 in 2,085 hops
     - 2,968; 1,702 in 1,574 hops
   * - ``clk`` at SS: latency, skew
     - 392.4 to 419.0 ps, 26.6 ps
     - 400.2 to 421.4 ps, 21.1 ps

Both drops are well under 2.2% and the memory test's is below the workload's; setup and hold are
above the third sign-off's +100.4 ps and +6.1 ps, and the layout's own hold figure now lies
0.7 ps above sign-off's instead of up to 7.6 ps. The ECO stage takes longer, since each
extraction now reads the DEF in a session of its own (about a minute each).
