Third whole sign-off
====================

``signoff run signoff/vgw_slice.toml -j 8 --record`` ran on the layout of commit ``f2ef7f5``,
whose chains are reordered by clock leaf and whose ECO stage opens and closes with a round
without constraints, in all five modes at SS, TT and FF. It took 85 minutes and ended SIGNOFF
PASS with ``signoff/pending`` empty. Its figures are in ``signoff.csv``.

::

    PASS  lock, size, design, placement, structure, bench, grid, coverage, crossings, equiv,
          lvs, rtl, parasitics, electrical, corners, slack, macros, gatesim, power, routing,
          ir, drc, mutants, exceptions, clocks, constrained, sdc, goals
    N/A   frozen, rebuilt, antenna, levels, faults, record (figures written, not compared)
    SIGNOFF PASS vgw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ff438a3`` (second run)
     - ``f2ef7f5``
   * - Setup WNS at SS, func
     - +44.7 ps
     - +100.4 ps
   * - Hold WNS at FF, every mode
     - +5.6 ps
     - +6.1 ps
   * - Pins over the slew limit
     - 26
     - 0
   * - Placed cells (sign-off's count)
     - 101,583
     - 90,070
   * - Cell area
     - 15,934 um2
     - 15,089 um2
   * - Power at TT over the full-rate window
     - 100.1 mW
     - 99.8 mW
   * - Static IR drop, worse rail
     - 2.34%
     - 2.35% (limit 2.4%)
   * - Mutants caught
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.1%
     - 100%, 99.5%
   * - Port registers against the clock mean
     - 16.4 ps
     - 15.2 ps

The memory test's power over its all-macro window, from the same power and IR checks on the
same layout (``make mbist-power``), is 84.6 mW with 2.15% drop on the worse rail. The project's
own checks pass on the final netlist: the scan shift simulation (all four instructions, 23,947
cells in their places), the wrapper instruction and memory-test simulations (the stuck bit
named as macro 7, address 173) and the four-state simulation. CI passed on a clean clone of
``3a4bec8`` in 15 minutes.

Three control mutants survive (``u_mbist.drain[2]``, ``u_lookup.valid6`` in the logic of
``mtr_req_len`` and the strobe capture condition of ``u_table_access``). The specification's
Verification section gives why no port test within the specification can see them.

The IR drop at the workload's power, 0.05 point under its limit, is the figure with the least
margin.

A release run, ``signoff run signoff/vgw_slice.toml -j 8 --release``, of commit ``5896c19``
on the same layout (the commits after ``f2ef7f5`` change documents, the scan shift bench and
the Makefile's memory-test power target only) took 89 minutes and ended::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS vgw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
