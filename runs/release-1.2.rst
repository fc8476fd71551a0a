Release 1.2
===========

Release 1.2 is commit ``732113a`` (tag ``v1.2``). Its RTL and constraints are those of release
1.1 (``716d18a``); its layout differs in three flow changes, each tried first on a trial layout
(``m5-straps.rst``): the M5 straps at 2.7 um, half the pitch (``f750856``); the parasitics of
the route, ECO and finish stages taken from OpenROAD's extractor on the DEF that each stage wrote,
as sign-off extracts, with the ECO stage's hold margin back at 8 ps (``904a561``, ``a48601e``);
and the scripts that stitch and reorder the chains following clock inverters too
(``cef2da4``). ``732113a`` adds sign-off's patience and the recorded figures, below.

All runs below started from one clean clone of ``3f333a6`` with an empty ``build/`` folder, on
one machine with 15 cores and 47 GB. The clone was then brought to ``732113a``, which changes no
input of the layout, so no layout stage was redone. Later commits change only documents and run
records.

Whole rebuild and sign-off
--------------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt every result from the committed files, then ran
``signoff run signoff/vgw_slice.toml -j 8 --record``. The routed layout came out byte for byte
equal to that of the third trial in ``m5-straps.rst`` (``final.def`` SHA-256
``7bc52fc71cbeed90``), so the trial's partial sign-off runs and layout figures hold for it.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Step
     - Start (UTC)
     - Time
     - Verdict
   * - synthesis to GDS and views
     - 10:13
     - 39 min (ECO stage 21)
     - every stage passed its own checks
   * - ``signoff run`` (whole, ``--record``, eight jobs)
     - 10:52
     - 149 min
     - SIGNOFF FAIL: 23 passed; clocks, sdc, constrained and exceptions failed on one time-out
   * - ``signoff run --release`` (twelve jobs, patience 3)
     - 13:22
     - 148 min
     - SIGNOFF PASS, 29 passed, ``release: true``, nothing not run
   * - own checks and ``make mbist-power`` (three jobs), beside the release run
     - 13:23
     - 54 min
     - all PASS

::

    PASS  size, structure, placement, design, grid, coverage, crossings, bench, lvs, equiv, rtl,
          parasitics, electrical, corners, slack, macros, gatesim, power, routing, ir, drc,
          mutants, goals
    ERROR sdc, exceptions, constrained, clocks
          error run: openroad had not finished after 60 minutes (patience = 3 triples every
          time-out); see .../timing/serial/SS/audit.log
    N/A   lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL vgw_slice (not signed off): 23 passed; failed: clocks, sdc, constrained,
          exceptions; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the clone had no copy of the locked files beside it; the
release run, which had one, passed it.

The audit that did not finish
-----------------------------

The four failed checks read one script a mode and corner that sign-off runs on the timer: it
writes back the constraints, lists the unconstrained pins, and counts the paths between each
two clocks and from and to each port before and after the exceptions. In four modes it lists
about 625 paths between different clocks; in the serial mode, where the wrapper's instruction
register on ``wrck`` drives the scan enables and modes of every register on ``wrck_core``,
26,269, of them 24,790 from ``wrck`` into ``wrck_core``, and 71,898 active data pins against
about 47,900. The other four modes' audits took 46 to 50 minutes each at SS; the serial
mode's, which could start only when a job slot came free (at 12:14, 82 minutes into the run),
was stopped at the hour, 82% through its second count of the port paths (1,136 of 1,391
ports).
Nothing was wrong with the constraints; the design's serial mode is the costliest to audit.

Commit ``732113a`` sets ``patience = 3`` in ``signoff/vgw_slice.toml``, the configuration key
that multiplies every tool's time-out, and leaves the checks, the constraints and the design as
they were.

Recorded figures
----------------

A recording run writes the figures that its checks made into ``signoff.csv``. This one made 16
of the 20: the four that the audit makes (``exceptions`` 57, ``max_delays_ns`` 0.943,
``timed_endpoints`` 273,406, ``excepted_endpoints`` 2,684) were missing, and ``record`` fails a
run whose figures are not all in the file. ``732113a`` commits the 16 new figures and keeps
release 1.1's recorded values of those four, since the RTL, the constraints and the netlist's
registers are those of release 1.1. The release run measured them equal (57, 0.943 ns, 273,406 and 2,684), and its
``record`` compared all 20 with the file.

Release run
-----------

``signoff run signoff/vgw_slice.toml --release -j 12 --out build/signoff/release`` then judged
the same layout in the same clone at ``732113a``, under the release bars (nothing may be open),
at twelve jobs so that the five modes' audits could run side by side.

::

    PASS  lock, size, placement, structure, design, bench, coverage, grid, crossings, equiv,
          lvs, parasitics, electrical, corners, slack, rtl, gatesim (24 of 24), macros, power,
          routing, drc, mutants, ir, exceptions, constrained, clocks, sdc, goals, record (22 of 22)
    N/A   frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vgw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five modes' exception audits at SS started at 13:56 (four at once) and 14:42 (serial, when
a slot came free); the serial mode's took 70 minutes, within the new limit of three hours, and
the run ended at 15:51. Its other figures equal the whole run's: setup +111.1 ps at SS, hold
+7.4 ps at FF, 99.69 mW, static drop 0.943% (VDD) and 0.839% (VSS), 88,085 cells,
14,969.1 um2; the ports' registers lie within 12.0 ps of their clock's mean arrival (``clk``
at SS) and the clock slew is at most 35.5 ps.

``make handoff SIGNOFF_RUN=build/signoff/release`` packed this layout from the release run's
report (4 minutes; 27 files and the manifest, 1,085 MB, commit ``732113a``, tree clean,
SIGNOFF PASS (release)), and ``make handoff-read`` read the folder back (5 minutes)::

    chains.json   pass   16 chains traced through the DEF's scan connections ...
                         lengths 1496 to 1497 (0.07%), 4 lockups
    hand-off read PASS: 28 files, 1 not read by design, 0 misses

Checksums of the main files of the package (SHA-256, first 16 digits): ``vgw_slice.def``
``7bc52fc71cbeed90``, ``vgw_slice.gds`` ``f11b731ea58b0891``, ``vgw_slice.lef``
``dd7dcd0fcfb87f15`` (the abstract is that of releases 1.0 and 1.1: outline, pins and
obstructions did not change), ``vgw_slice.v`` ``a6a6b9c472a0d08f``.

Own checks
----------

::

    scan shift PASS                     (16 chains, 1,496 to 1,497 cells, 23,947 cells in their
                                         places in WP_INTEST, WP_EXTEST, WS_EXTEST and WS_INTEST_SCAN)
    wrapper simulation PASS             (WS_EXTEST reload: output pins held, no tree pulse,
                                         1344 captured bits as predicted)
    memory test simulation PASS        (20551 cycles; stuck bit in u_nh1 named: macro 7, address 173)
    four-state simulation PASS
    unknown-input capture simulation PASS   (619 input boundary cells unload X and 0 others,
                                             in WP_INTEST and WS_INTEST_SCAN)
    memory test power and IR drop: power 5 of 5, ir 2 of 2 passed; 84.6 mW, 0.874% (VDD),
                                   0.810% (VSS)

Against release 1.1 and the third sign-off
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Third sign-off (``f2ef7f5``)
     - Release 1.1 (``716d18a``)
     - Release 1.2, release run
   * - Setup slack at SS (worst mode)
     - +100.4 ps
     - +118.3 ps
     - +111.1 ps in func and mbist (``rep_ready`` to ``u_flood.rep_len[9]``)
   * - Hold slack at FF (worst mode)
     - +6.1 ps
     - +7.6 ps (serial)
     - +7.4 ps in func, shift, capture and mbist (serial +8.1)
   * - Power at TT over the full-rate window
     - 99.8 mW
     - 99.614 mW
     - 99.688 mW
   * - Static drop, workload (worse rail)
     - 2.35%
     - 1.261% (VDD)
     - 0.943% (VDD), at the leaf clock buffer ``clkbuf_leaf_329__025089_``; VSS 0.839%
   * - Memory test: power, drop (worse rail)
     - 84.6 mW, 2.15%
     - 84.7 mW, 1.448% (VSS)
     - 84.6 mW, 0.874% (VDD), at (178.8, 118.0) um beside the bitmap macro; VSS 0.810%
   * - Cells placed and routed, cell area
     - 90,070, 15,089 um2
     - 88,530, 14,990.7 um2
     - 88,085, 14,969.1 um2
   * - Port registers against the clock mean
     - 15.2 ps
     - 13.5 ps
     - 12.0 ps
   * - Mutants, control mutants
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20 (survivors 92, 103, 115)

From ``make layout-figures`` in the same clone: utilization over the L 49.7% at the floorplan
and 51.5% in the final layout; ``clk`` at SS 400.2 to 421.4 ps, skew 21.1 ps, at FF 233.5 to
255.4 ps, skew 21.9 ps; ``pclk`` at SS 401.5 to 411.1 ps (9.7 ps), at FF 232.1 to 240.1 ps
(8.0 ps); ``wrck`` at SS 394.8 to 397.0 ps (2.2 ps), at FF 231.8 to 234.3 ps (2.5 ps); the
macros lead the ``clk`` registers' mean by 92.7 to 103.8 ps at SS and 46.8 to 61.8 ps at FF;
2,968 hold cells (3,549 in release 1.1), 1,702 of them on scan paths in 1,574 of 23,953 scan
hops (2,262 in 2,085), none on a macro input; SLVT cells 3.6% (4.8%); wire length 960,303 um
(960,878 um).
