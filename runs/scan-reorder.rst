Scan chains reordered by clock leaf
===================================

The first routed layout carried 16,208 hold buffers, nearly all on scan hops. The record of
that run put them down to hops between clock-gate branches. A closer look at the clock-tree
stage of commit ``ff438a3`` showed otherwise. The hold repair there found 8,750 failing
endpoints, 8,705 of them scan inputs, and the design has only 18 clock gates. The failing
hops join flops on different leaves of one tree whose paths part high up::

    launch  clkbuf_leaf_321 ... u_lookup.u_result_queue.entries[755]/CLK   250.0 ps (FF, early)
    capture clkbuf_leaf_95  ... u_parser.early[1]/CLK                       288.1 ps (FF, late)
    clock reconvergence pessimism  -16.4 ps, uncertainty 10.0 ps, library hold time 7.1 ps
    clk to QN 36.5 ps

With 5% early and late derates on some 200 ps of unshared tree, the pessimism that remains
exceeds the flop's clock-to-output delay. Two flops on one leaf share all of the tree but the
last wire and pass with no delay cell.

Commit ``5d4311b`` reorders each core segment after the tree is built and before hold repair.
The flops are grouped by their leaf net, and the groups and their members are visited in
nearest-neighbour order. The first and last register of each run between lockup latches stay in
place, and synchronizer pairs stay together, so membership, lengths and lockups are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ff438a3``
     - ``5d4311b``
   * - Hold buffers placed by the clock-tree stage
     - 9,996
     - 2,867
   * - Scan hops within one leaf
     - 10,331
     - 19,774
   * - Core segments' scan wire (Manhattan)
     - 39.5 mm
     - 68.2 mm
   * - Hold buffers in the final netlist
     - 16,971
     - 6,275
   * - Cells in the final netlist
     - 110,220
     - 98,707
   * - Setup WNS at SS after the ECO stage
     - +44.0 ps
     - +95.3 ps
   * - Hold WNS at FF after the ECO stage
     - +6.2 ps
     - +6.1 ps

The figures are the layout tool's own, built with eight threads. The scan shift simulation
passes on the reordered final netlist in all four instructions and now also checks each cell's
place in its chain. About 2,000 hops between leaves still need a delay cell. Visiting the leaf
groups in the order of the tree, so that neighbouring groups share a parent buffer, would remove
more of them and was not tried.
