Release 1.0
===========

Release 1.0 is commit ``88a0851`` (tag ``v1.0``). Both runs below started from a clean clone of
that commit, with an empty ``build/`` folder, on one machine with 15 cores and 47 GB, one run
at a time at eight cores (two whole runs side by side do not fit in memory, ``signoff-4.rst``).
Later commits change only documents and run records, none an input of the layout.

Whole rebuild and sign-off
--------------------------

``make signoff`` rebuilt every result from the committed files (synthesis, floorplan, placement
with the scan chains, clock trees, routing, the ECO stage, fill, GDS and the hand-off views),
then ran ``signoff run signoff/vgw_slice.toml -j 8`` and the project's own checks on the final
netlist. The routed layout came out byte for byte equal to the one of the fourth sign-off
(``final.def`` SHA-256 ``e3317d23``).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Step
     - Start (UTC)
     - Time
     - Verdict
   * - synthesis to GDS and views
     - 22:41
     - 12 min
     - every stage passed its own checks
   * - ``signoff run`` (whole)
     - 22:53
     - 95 min
     - SIGNOFF PASS, 29 passed
   * - own checks and ``make mbist-power``
     - 00:29
     - 20 min
     - all PASS
   * - ``make signoff`` in all
     - 22:41
     - 127 min
     - exit 0

::

    PASS  lock, size, placement, structure, design, grid, bench, coverage, equiv, crossings,
          lvs, parasitics, electrical, corners, slack, power, rtl, ir, gatesim, macros,
          routing, drc, mutants, exceptions, clocks, constrained, sdc, goals, record
    N/A   rebuilt, frozen, antenna, levels, faults
    SIGNOFF PASS vgw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan shift PASS
    wrapper simulation PASS
    memory test simulation PASS        (20551 cycles; stuck bit in u_nh1 named: macro 7, address 173)
    four-state simulation PASS
    unknown-input capture simulation PASS   (619 input boundary cells unload X and 0 others)
    memory test power and IR drop: power 5 of 5, ir 2 of 2 passed; 85.1 mW, 1.31%

Release run
-----------

``signoff run signoff/vgw_slice.toml --release -j 8 --out build/signoff/release`` then judged
the same layout in the same clone, under the release bars (nothing may be open). Its gate-level
check ran the same 24 runs as the whole run, from two starting states each. It started at
00:49, took 89 minutes and ended SIGNOFF PASS; its report says ``release: true`` and lists no
check as not run.

::

    PASS  lock, size, placement, structure, design, grid, bench, coverage, crossings, lvs,
          equiv, rtl, power, parasitics, electrical, corners, slack, macros, ir, gatesim
          (24 of 24), routing, drc, mutants, exceptions, clocks, constrained, sdc, goals, record
    N/A   frozen, rebuilt, antenna, levels, faults
    SIGNOFF PASS vgw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff SIGNOFF_RUN=build/signoff/release`` packed this layout from the release run's
report (2 minutes; 27 files and the manifest, commit ``88a0851``, tree clean, SIGNOFF PASS
(release)), and ``make handoff-read`` read the folder back (2 minutes)::

    hand-off read PASS: 28 files, 1 not read by design, 0 misses

The file not read is ``wpc_shift``'s timing, which no model carries by design
(``handoff.rst``). Checksums of the main files of the package (SHA-256, first 16 digits):
``vgw_slice.def`` ``e3317d23d1b1ce6a``, ``vgw_slice.gds`` ``e4cf26f51b77b711``,
``vgw_slice.lef`` ``dd7dcd0fcfb87f15``, ``vgw_slice.v`` ``6fe3d6ac47363f85``.

``make layout-figures`` in the same clone gave the utilization, SLVT share, hold cells and
clock figures of the README unchanged.

Against the recorded figures
----------------------------

``record`` compares the main figures with ``signoff.csv`` (the fourth sign-off, ``c248bee``)
and allows 2%, or 2% of the period for a slack. Both runs passed it, and every figure came out
equal, since the layout is the same:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``signoff.csv`` (fourth sign-off)
     - Whole run, ``88a0851``
     - Release run, ``88a0851``
   * - Setup slack at SS (worst mode)
     - +99.7 ps
     - +99.7 ps
     - +99.7 ps
   * - Hold slack at FF (worst mode)
     - +8.2 ps
     - +8.2 ps
     - +8.2 ps
   * - Synthesized cells
     - 75,280
     - 75,280
     - 75,280
   * - Cell area
     - 15,171.3 um2
     - 15,171.3 um2
     - 15,171.3 um2
   * - Die and core area
     - 83,775.5 and 82,529.8 um2
     - equal
     - equal
   * - Wire length
     - 968,299 um
     - 968,299 um
     - 968,299 um
   * - Power at TT over the full-rate window
     - 100.302 mW
     - 100.302 mW
     - 100.302 mW
   * - Timed endpoints, exceptions, excepted endpoints
     - 273,406, 57, 2,684
     - equal
     - equal
   * - Bench: bytes a cycle, cycles a packet, latency
     - 64, 2, 15
     - equal
     - equal
   * - Bench windows (full rate; memory test), ns
     - 9,003.8 to 10,211.7; 11,421.6 to 11,525.3
     - equal
     - equal

Figures outside ``signoff.csv`` that moved against the fourth sign-off: mutants caught rose from
29 of 30 to 30 of 30, since the bench check added in ``151e30a`` catches mutant 13
(``egr_ready_observe`` stuck at 0) in the memory-test run; the control mutants stay at 17 of 20
(survivors 92, 103 and 115). The figures of the table were not recorded again (no
``--record``), since none moved.

Corrected in the run table: the row of ``808164b``, whose layout this is, gave 0 router markers;
the router's final check of this layout reports the 58 markers at the metering pins on the
notch's edges that earlier rows count (``first-route.rst``), and sign-off's ``drc`` passes with
0 violations.

Not met, as in the fourth sign-off: setup at SS is 0.7 ps below the third sign-off's +100.4 ps
(``hold-repair.rst``), and the memory test's drop (1.31%) is above the workload's (1.14%), both
under the specification's 2.4% (``ir-drop.rst``).
