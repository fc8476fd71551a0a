Fourth whole sign-off
=====================

A clean clone of commit ``544b7bb`` built every result (``make signoff``, synthesis to GDS and
the views), and its layout came out byte for byte equal to the one that the partial runs before
had judged (``final.def`` SHA-256 ``e3317d23``). A release run started beside a whole run on that
clone was stopped: the kernel killed the whole run for memory, since two runs at seven cores
each do not fit in 47 GB, and the release run's gate-level check then failed twelve runs from
one random start (the bench judged ``wpo`` before ``wrstn`` had cleared the WIR). Commit
``c248bee`` mends the bench. The clone was brought to ``c248bee`` (bench, documents and the
floorplan check script changed, none an input of the layout, so no stage was redone), and
``make signoff SIGNOFF_ARGS=--record`` ran ``signoff run signoff/vgw_slice.toml -j 8 --record``
on the same layout, in all five modes at SS, TT and FF. It took 101 minutes and ended SIGNOFF
PASS with ``signoff/pending`` empty; its figures are in ``signoff.csv``.

::

    PASS  lock, size, placement, design, structure, bench, grid, coverage, crossings, equiv,
          lvs, parasitics, electrical, corners, slack, rtl, gatesim, macros, power, routing,
          ir, drc, mutants, exceptions, clocks, constrained, sdc, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record (20 figures written, not compared)
    SIGNOFF PASS vgw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third sign-off (``f2ef7f5``)
     - This run (``c248bee``)
   * - Setup WNS at SS, func
     - +100.4 ps
     - +99.7 ps
   * - Hold WNS at FF, every mode
     - +6.1 ps
     - +8.2 ps (serial; func +8.8)
   * - Placed cells (sign-off's count)
     - 90,070
     - 90,761
   * - Synthesized cells
     - 75,140
     - 75,280
   * - Cell area
     - 15,089 um2
     - 15,171 um2
   * - Die area (limit 83,776 um2)
     - 83,776 um2
     - 83,776 um2
   * - Power at TT over the full-rate window
     - 99.8 mW
     - 100.3 mW
   * - Static IR drop, worse rail (limit 2.4%)
     - 2.35%
     - 1.14%
   * - Memory test power and drop (``make mbist-power``)
     - 84.6 mW, 2.15%
     - 85.1 mW, 1.31%
   * - Mutants caught
     - 30 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Coverage, lines and branches
     - 100%, 99.5%
     - 100% of lines, 99.5% of branches
   * - Port registers against the clock mean
     - 15.2 ps
     - 12.5 ps

The project's own checks pass on the final netlist of the same layout, run in the clone before
the bench was mended (they do not use the bench): the scan shift simulation (all four
instructions, 23,947 cells in their places), the wrapper simulation with the WIR reload, the
memory-test simulation (20,551 cycles; the stuck bit named as macro 7, address 173), the
four-state simulation, and the unknown-input simulation (619 input boundary cells unload X, no
other cell).

A new mutant survived, number 13 (``egr_ready_observe`` stuck at 0): no run drove the egress
while an internal test instruction was loaded. Commit ``151e30a`` adds a check to the memory-test
run that a held egress beat leaves under WP_INTEST once ``egr_ready`` rises; the mutated copy
fails it ("egress beat still held 8 cycles after egr_ready rose under instruction 011"), and the
RTL passes with the bench's figures unchanged. This run judged the bench before that check.

The other three control survivors are those of the third sign-off, argued in the
specification's Verification section. Setup is 0.7 ps below the third sign-off's (``hold-repair.rst``).
Not run in this session: the release run of this layout, which comes next.
