Second whole sign-off
=====================

``signoff run signoff/vgw_slice.toml -j 8 --record`` ran on the layout of commit ``ff438a3``,
which buffers every port and repairs hold in all five modes, in all five modes at SS, TT and
FF. It took 85 minutes, of which the serial mode's constraint audit at SS took about 45 alone.
It is the first whole run in which every check reported.

::

    PASS  lock, size, placement, design, structure, grid, bench, coverage, equiv, lvs,
          parasitics, corners, power, macros, routing, ir, drc, mutants, exceptions,
          clocks, constrained, sdc, goals
    FAIL  crossings    16 of 17 items passed
    FAIL  electrical   26 of 32 items passed
    FAIL  slack        105 of 107 items passed
    FAIL  rtl          7 of 8 items passed
    OPEN  gatesim      22 of 24 items passed
    FAIL  record       0 of 1 items passed
    SIGNOFF FAIL vgw_slice (not signed off): 23 passed; failed: rtl, crossings, slack, electrical, record; open: gatesim

Crossings, slack, RTL comparison and record failed only on their rows in ``signoff/pending``,
under which nothing failed any longer: the capture-mode crossing at chain 14's end, hold in the
mbist and serial modes, the option-walk registers and the missing run record are closed. The port
buffers are closed too.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``b98d1a3`` (first run)
     - ``ff438a3``
   * - Setup WNS at SS, func
     - +60.6 ps
     - +44.7 ps
   * - Hold WNS at FF, every mode
     - -44.5 ps (serial)
     - +5.6 ps
   * - Ports without a buffer
     - 46
     - 0
   * - Power at TT
     - whole workload run
     - 100.1 mW over the full-rate window
   * - Static IR drop
     - 1.80% (whole run)
     - 2.34% (full-rate window), limit 2.4%
   * - Mutants, coverage
     - not reported
     - 29 of 30, 17 of 20; 99.6% lines, 99.1% branches

Misses and causes
-----------------

Scan-enable slew::

    fail slew/func/SS: 26 pins over; worst u_realign.window_cur[181]$_DFFE_PP_/SE 0.4025 ns (at most 0.32)

An INVx1 that setup repair at the clock-tree stage put on a scan-enable branch drives 27 fF. The
layout's timer gives a net that the mode holds constant no real slew (53 ps at this pin against
402 ps without the constraints), so no stage saw it. Commit ``83bbd0a`` adds an ECO round that
reads no constraints, at the start and the end of the ECO stage, which repairs slew and load on
such nets.

Gate-level memory test. From random and all-ones starts the template row read back after the
test held the random length of a row never written, and on the final netlist the bench loaded
WP_INTEST with ``wpc_shift`` at its last random value, so the ``ing_ready`` port register, a
scan cell, shifted chain data under the check that it stays low. Commits ``8664106`` and
``f067450`` mend the case and the bench, and the interface now says that the parallel
instructions hold ``ing_ready`` low only while ``wpc_shift`` is low. All 48 gate-level runs then
passed on both netlists.

The IR drop came within 0.06 points of its limit once power was averaged over the full-rate
window instead of the whole run, which includes setup and idle time.
