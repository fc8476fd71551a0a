First routed layout
===================

Commit ``b98d1a3`` was built from a clean checkout with ``make all`` (eight threads, 11 minutes
to the GDS and pictures): synthesis, the L floorplan, placement with the 16 scan chains stitched
after global placement, the clock trees, global routing, detailed routing, the ECO stage in the
functional, capture and shift modes, finishing and the GDS merge. Figures are the layout tool's
own, with parasitics extracted from the routed wires at both corners; sign-off's figures are in
``signoff-1.rst``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - placement
     - -163.5 (one endpoint)
     - -9.4 (ideal clocks)
     - 83,062 cells, 49.7% at the floorplan
   * - clock tree
     - +29.2
     - +5.4
     - clk insertion 456 ps at SS, 271 ps at FF
   * - global route
     - +62.6
     - +5.5
     - no overflow; 41 gcell edges one track over the adjusted capacity
   * - detailed route
     - +58.5
     - +2.3
     - 58 router markers
   * - finish (after ECO)
     - +58.5
     - +6.7
     - no slew, capacitance or fanout violation

::

    finish: clk at slow: 23525 registers, mean 444.5 ps, from 428.0 to 454.7 ps; 1924 port registers within 11.1 ps of the mean
    finish: pclk at slow: 430 registers, mean 453.7 ps, from 449.6 to 456.0 ps; 85 port registers within 4.2 ps of the mean
    scan chains: 23943 registers, 1344 boundary cells, lengths 1496 to 1497 (0.07%), 4 lockup latches, 6 registers left out, 46196 um
    apb tree: 13 delay buffers, 6.4 ps from the core tree's mean at the slow corner

The macros lead the register tree by 86 to 96 ps at SS and 52 to 58 ps at FF, and no hold buffer
stands at a macro input (review R9). The congestion picture (``congestion.png``) shows the
channel between the VNI and endpoint columns, the inner corner and the channels beside
``u_attr`` as the busiest places, where the two streams turn past the VNI column.

Findings
--------

Hold cells. The final netlist holds 16,208 hold buffers (HB cells) of 108,392 cells. Nearly all
sit on scan paths that hop between flops on different clock-gate branches, for example from one
packet-buffer entry to the next, where the tree's skew with 5% derates misses hold by 20 to
40 ps. Ordering each chain within a clock-gate branch would remove most of them; that is open.

Router markers. The 58 markers are end-of-line spacing at the 29 metering pins on the notch's
inner edges: the router counts the region outside the L as an obstruction that touches each
pin. Two further markers at ``u_ep0`` and ``u_nh0``, where stacked macros abutted, went away once
the floorplan left a 1.08 um gap between them.

Placement slack. The placed estimate of -163.5 ps is one endpoint, repaired by the clock tree
stage; setup holds from the tree on.
