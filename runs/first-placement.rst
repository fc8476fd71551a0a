First placement
===============

The first flow through placement ran on the whole RTL at OPT_BYTES 32: synthesis at SS and
943 ps, the L floorplan sized from the scan-replaced netlist at 50%, macros and pins placed by
query, the M1 to M9 grid, scan flop replacement, global and detailed placement with repair,
then timing at SS with ideal clocks, 5% derates, 10% on the macros and 30 ps of uncertainty.

::

    outline: cells 14586 um2, macros 16741 um2, side 293.76 um, utilization 49.4%
    scan flops: 25082, plain flops on the wrapper clock: 22
    place: worst setup slack -9.8 ps, total -16.8 ps, worst hold slack -9.5 ps
    place: 87993 cells, LVT 29067, RVT 57115, SLVT 1811 (2.1%)

After OPT_BYTES was set to 16 (see ``opt-bytes-sizing.rst``) the same flow missed by far more::

    place: worst setup slack -474.4 ps, total -2823.6 ps, worst hold slack -9.3 ps

Cause
-----

Every failing path started at ``u_ingress.beat_eop`` and ended in the parser, at the first
option-walk stage (``walk[0]``, -474 ps) and at the early fields (``early[0]``, -270 ps). The
second beat's bytes are masked by the end-of-packet byte count, and synthesis built that mask
as one shared chain of about 280 ps. The UDP port compare, the Geneve checks, the strip and
inner-end adders and the length compare all hung behind it in one cycle. Synthesis's own
estimate then missed the clock by about a nanosecond, and it relaxed the whole clock, so the
IPv4 checksum's partial sums came out as ripple adders too (-162 ps). At OPT_BYTES 32 the same
cone had happened to map faster, which is why the first run looked nearly closed.

Fix
---

The header place (VLAN tags and IP version) is decoded from beat 0 and registered a cycle
earlier, the early fields are selected from per-place values computed in parallel, and the late
checks spread over slot edges 3 to 5, which the schedule allows since the late flags are due at
edge 6. The checksum's adds are regrouped over edges 6 to 9. A scratch comparison of the old and
new parser over 200,000 random packets at OPT_BYTES 16, and 60,000 each at 32 and 64, showed no
difference, and all twelve bench runs pass.

.. list-table::
   :header-rows: 1

   * - OPT_BYTES 16
     - before
     - after
   * - placed setup WNS
     - -474.4 ps
     - +23.5 ps
   * - placed setup TNS
     - -2,823.6 ps
     - 0.0 ps
   * - hold WNS, ideal clocks
     - -9.3 ps
     - -9.4 ps
   * - cells after placement
     - 82,772
     - 82,691

The worst paths left are ``u_buffer.filled`` to ``u_ingress.beats_used`` (+23.5 ps), the
realignment's packet counter (+27.9 ps) and the template macro's BIST compare (+28.2 ps).

Floorplan check
---------------

The project's floorplan check passed on both placed designs. It was seen to fail on two bad
inputs, a copy of the placed DEF with one macro turned and one with a pin moved::

    u_attr.u_ram is R180
    pin rep_valid ... not on the east edge from 0.0 to 146.9 um

Not checked
-----------

Hold is judged with ideal clocks and a zero minimum input delay, so the six misses of about
9 ps at the ingress port registers say nothing yet; hold is repaired after the clock tree.
Scan chains are not stitched, so their inputs are open and excluded from the unconstrained
check. The layout picture of this run is ``place.png``.
