Release 1.1
===========

Release 1.1 is commit ``716d18a`` (tag ``v1.1``). It carries one RTL change against release 1.0,
the replication skid register's enable without ``rep_ready`` (commit ``bd9d6e4``,
``skid-enable.rst``), which wins back the setup margin that review case S4 cost. All runs below
started from one clean clone of ``bd9d6e4`` with an empty ``build/`` folder, on one machine with
15 cores and 47 GB, one sign-off run at a time at eight cores. The clone was then brought to
``b5c21ba`` (the chain description's fix, below) and ``716d18a`` (the recorded figures), neither
of which changes an input of the layout, so no layout stage was redone. Later commits change
only documents and run records.

Whole rebuild and sign-off
--------------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt every result from the committed files, then ran
``signoff run signoff/vgw_slice.toml -j 8 --record`` and the project's own checks on the final
netlist. Since the change moves the recorded figures, the run wrote them to ``signoff.csv``
(``record`` is not applicable in a recording run), and ``716d18a`` commits them. The routed
layout came out byte for byte equal to the trial's of ``skid-enable.rst`` (``final.def`` SHA-256
``84793415``).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Step
     - Start (UTC)
     - Time
     - Verdict
   * - synthesis to GDS and views
     - 03:16
     - 12 min
     - every stage passed its own checks
   * - ``signoff run`` (whole, ``--record``)
     - 03:28
     - 89 min
     - SIGNOFF PASS, 28 passed
   * - scan shift simulation (first own check)
     - 04:57
     - 2 min
     - FAIL, chain description, below
   * - own checks and ``make mbist-power`` at ``b5c21ba``
     - 05:04
     - 18 min
     - all PASS

::

    PASS  lock, size, placement, design, structure, coverage, grid, bench, crossings, equiv,
          lvs, parasitics, electrical, corners, slack, rtl, power, ir, macros, gatesim,
          routing, drc, mutants, exceptions, clocks, constrained, sdc, goals
    N/A   frozen, rebuilt, antenna, levels, faults, record
    SIGNOFF PASS vgw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan shift PASS
    wrapper simulation PASS
    memory test simulation PASS        (20551 cycles; stuck bit in u_nh1 named: macro 7, address 173)
    four-state simulation PASS
    unknown-input capture simulation PASS   (619 input boundary cells unload X and 0 others)
    memory test power and IR drop: power 5 of 5, ir 2 of 2 passed; 84.7 mW, 1.45% (VSS)

The mutants were drawn again on the changed RTL: 30 of 30 caught, control 17 of 20, the same
three survivors (92, 103 and 115) as in release 1.0.

The chain description stopped at a clock inverter
--------------------------------------------------

The first own check, the scan shift simulation of the final netlist, failed in every instruction
that uses chain 14::

    scan WP_INTEST  chain 14  length  1497  inverted 1  expected  1414 inverted 0  FAIL
    scan WP_EXTEST  chain 14  length    84  inverted 0  expected     1 inverted 1  FAIL
    scan shift FAIL: 15062 mismatches

The netlist's chain was whole; the description was short. The ECO stage's repair had put a
``CKINVDCx16_ASAP7_75t_R`` (a clock inverter, ``rebuffer12665``) on chain 14's boundary segment,
between the lockup latch ``scan_lockup_1`` and ``u_apb.pwrite_q``, and
``scripts/chain_description.tcl`` followed a scan path only through cells named BUF, HB or INV,
so it ended the segment after one cell. Commit ``b5c21ba`` makes the description, the hand-off
read and the layout figures follow clock inverters too, and counts them as inversions. The
description then gives chain 14 84 boundary and 1,413 core cells (1,497) and three lockup
latches, and the simulation passed in all four instructions. The layout scripts that stitch and
reorder the chains still match BUF, HB and INV only; a chain cut by that would fail the same
simulation (README, known weaknesses).

Release run
-----------

``signoff run signoff/vgw_slice.toml --release -j 8 --out build/signoff/release`` then judged
the same layout in the same clone at ``716d18a``, under the release bars (nothing may be open).
Its gate-level check ran the same 24 runs as the whole run, from the same starting states. It
started at 05:22, took 80 minutes and ended SIGNOFF PASS; its report says ``release: true`` and
lists no check as not run. ``record`` compared its figures with the ``signoff.csv`` of
``716d18a`` and passed 22 of 22.

::

    PASS  lock, size, placement, structure, grid, design, bench, coverage, crossings, lvs,
          equiv, parasitics, electrical, corners, slack, rtl, gatesim (24 of 24), power, ir,
          macros, routing, drc, mutants, exceptions, clocks, constrained, sdc, goals, record
    N/A   frozen, rebuilt, antenna, levels, faults
    SIGNOFF PASS vgw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff SIGNOFF_RUN=build/signoff/release`` packed this layout from the release run's
report (1 minute; 27 files and the manifest, 1,061 MB, commit ``716d18a``, tree clean, SIGNOFF
PASS (release)), and ``make handoff-read`` read the folder back (2 minutes)::

    chains.json   pass   16 chains traced through the DEF's scan connections ...
                         lengths 1496 to 1497 (0.07%), 4 lockups
    hand-off read PASS: 28 files, 1 not read by design, 0 misses

The file not read is ``wpc_shift``'s timing, which no model carries by design
(``handoff.rst``). Checksums of the main files of the package (SHA-256, first 16 digits):
``vgw_slice.def`` ``84793415cca7496b``, ``vgw_slice.gds`` ``e7b140efecac594b``,
``vgw_slice.lef`` ``dd7dcd0fcfb87f15`` (the abstract is that of release 1.0), ``vgw_slice.v``
``f2f35fcdb72f6a38``.

Against release 1.0
-------------------

``record`` compares the main figures with ``signoff.csv``. The table gives the figures of both
releases; those of release 1.1 are the whole run's and were recorded by it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (``88a0851``)
     - Whole run, release 1.1
     - Release run, release 1.1
   * - Setup slack at SS (worst mode)
     - +99.7 ps
     - +118.3 ps
     - +118.3 ps
   * - Hold slack at FF (worst mode)
     - +8.2 ps
     - +7.6 ps (serial; func +10.1)
     - +7.6 ps
   * - Synthesized cells
     - 75,280
     - 75,222
     - 75,222
   * - Cells placed and routed
     - 90,761
     - 88,530
     - 88,530
   * - Cell area
     - 15,171.3 um2
     - 14,990.7 um2
     - 14,990.7 um2
   * - Die and core area
     - 83,775.5 and 82,529.8 um2
     - equal
     - equal
   * - Wire length
     - 968,299 um
     - 960,878 um
     - 960,878 um
   * - Power at TT over the full-rate window
     - 100.302 mW
     - 99.614 mW
     - 99.614 mW
   * - Static drop, workload (worse rail)
     - 1.136% (VDD)
     - 1.261% (VDD), at the leaf clock buffer ``clkbuf_leaf_278__025089_``
     - 1.261% (VDD)
   * - Memory test: power, drop (worse rail)
     - 85.1 mW, 1.31%
     - 84.7 mW, 1.448% (VSS), beside the macro column of the south-east arm
     - not run (own check)
   * - Timed endpoints, exceptions, excepted endpoints
     - 273,406, 57, 2,684
     - equal
     - equal
   * - Bench: bytes a cycle, cycles a packet, latency
     - 64, 2, 15
     - equal
     - equal
   * - Mutants, control mutants
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20

From ``make layout-figures`` in the same clone: utilization over the L 49.7% at the floorplan
and 51.5% in the final layout (51.8% in release 1.0); hold cells 3,549 (4,498), 2,262 of them on
scan paths in 2,085 of 23,953 scan hops (3,158 in 3,043), none on macro inputs; SLVT cells 4.8%
(3.8%); ``clk`` at SS 392.4 to 419.0 ps, skew 26.6 ps (418.5 to 439.4 ps, 20.9 ps), at FF 226.4
to 245.7 ps, skew 19.4 ps; the macros lead the ``clk`` registers' mean by 86.9 to 99.9 ps at SS
and 50.4 to 60.3 ps at FF.

Where the memory test's drop sits
---------------------------------

The per-cell voltages of the memory test's IR run (``make mbist-power``, both rails) were binned
into squares of 20 um. The worst point, 10.1 mV on VSS and 9.5 mV on VDD, is a single dimple at
(178.8, 108.0) um: the east end of the standard-cell rows that stop at the west halo of the
bitmap macro ``u_bmap.u_ram`` (placed at x 181.3 to 214.6 um, y 48.9 to 132.9 um) in the
south-east arm. Its square reads 10.1 mV, where every other square of the map stays at or below
8.1 mV (VSS) and 8.6 mV (VDD). Without that dimple the memory test's drop would be about
1.23%, under the workload's 1.26%.

The VSS figure was split as in ``ir-drop.rst``: sign-off's IR script of that run was rerun
outside sign-off, one thread each, with one input changed at a time.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Change to the memory test's VSS run
     - Worst point (mV)
     - At (178.8, 108.0) (mV)
   * - none
     - 10.14
     - 10.14
   * - ``u_bmap.u_ram`` drawing no power
     - 9.50
     - 9.50
   * - no macro drawing power
     - 8.38
     - 8.38
   * - M1 to M5 and the vias up to V4 at 1% of their resistance
     - 2.68 (at ``u_nh1.u_ram``)
     - 2.36
   * - V5 to M9 at 1% of their resistance
     - 6.58
     - 6.58

The dimple is the standard cells' own current in the lower grid, not the macro's. Binned by
10 um, the standard cells' power in the memory test's window is highest in the two squares at
x 170 to 180 um, y 100 to 120 um (0.39 and 0.32 mW, against 0.07 mW on average): repair
buffers, a leaf clock buffer, the memory-test collars' data registers and small gates, gathered
at the rows' ends beside the bitmap macro. Their current runs along M1 and M2 rails to M5 straps
that are 0.12 um wide on a 5.4 um pitch. Denser M5 straps or wider via arrays over the rows
beside the macros, or spreading that cluster at placement, are the fixes this points to; each
changes the layout, and none was made in release 1.1.

Against the third sign-off, the layout before the review fixes (``signoff-3.rst``): setup at SS
+118.3 ps against +100.4 ps and hold at FF +7.6 ps against +6.1 ps, both better. The workload's
drop (1.26%) is within 2.2%; the memory test's (1.45%) is within 2.2% but above the workload's,
as in release 1.0 (``ir-drop.rst``).
