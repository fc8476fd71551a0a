OPT_BYTES sizing at the first synthesis
=======================================

The first synthesis of the whole design was run once for every legal value of ``OPT_BYTES``
(16 to 64 in steps of 4), at the slow corner and 943 ps, with LVT, RVT and SLVT cells, registers
kept by name and clock gates kept. The RTL was that of commit ``c46a6e5`` with the two
function fixes of ``9873e39`` (metering of encapsulation floods and the outer IPv4 header's
sampled fields), which change no register count. Counts are before scan replacement and
include the nine macros as one cell each.

.. list-table::
   :header-rows: 1

   * - OPT_BYTES
     - cells
     - registers
     - area (um2, macros included)
   * - 16
     - 73,227
     - 23,345
     - 28,289
   * - 20
     - 74,229
     - 23,620
     - 28,447
   * - 24
     - 75,321
     - 23,929
     - 28,620
   * - 28
     - 76,465
     - 24,251
     - 28,797
   * - 32
     - 78,186
     - 24,567
     - 29,003
   * - 36
     - 78,380
     - 24,547
     - 29,011
   * - 40
     - 78,435
     - 24,581
     - 29,023
   * - 44
     - 78,517
     - 24,609
     - 29,035
   * - 48
     - 78,782
     - 24,637
     - 29,061
   * - 52
     - 78,833
     - 24,623
     - 29,067
   * - 56
     - 78,473
     - 24,651
     - 29,067
   * - 60
     - 78,745
     - 24,679
     - 29,079
   * - 64
     - 78,468
     - 24,707
     - 29,087

Choice
------

``OPT_BYTES`` is set to 16, the value that comes nearest the estimate of 50,000 cells. Even
there the design is 46% over the estimate, and the parameter moves the count by only 7%. The
rest is fixed by the architecture: the packet buffer holds 16 beats of 512 bits (about 8,200
flops), the result queue eight entries of about 600 bits (about 4,800 flops) and the
realignment stage its two-beat window, header and shift stages (about 4,000 flops). The plan's
estimate of 15,000 flops did not count these in full. The count stays well inside the
specification's ceiling of 100,000 cells.

With 16 bytes inline, a Geneve packet with more than four words of options, and an
encapsulation template longer than four words, takes exception 1 at full rate.

Not checked here: timing of each value after placement (only 16 and 32 were placed).

Planned size
------------

Until release 1.2 the specification's section Sizes and margins worked its outline formula with
the plan's estimate of 50,000 cells and 15,000 flops (S = 270.00 um and 49.4% at the start), and
its pin table with that outline, noting that the synthesized netlist would give a larger S. The
outline was in fact fixed at RTL freeze from the synthesized netlist at ``OPT_BYTES`` 16, about
75,000 cells of which 24,000 are flops, which gives S = 289.44 um and 49.7% at the floorplan. The
specification now states that netlist as the planned size and works the formula and the pin
table with it.
