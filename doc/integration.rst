=================
Integration notes
=================

vgw_slice is delivered as a hard block with an L-shaped outline. The
metering block of the chip fills the notch in the north-east quarter and
connects to the slice on the notch's two inner edges. The ports, registers
and protocols are given in Interfaces, and the outline, budgets and margins
in the Specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Pin
     - Frequency
     - Source
   * - ``clk``
     - 1.06 GHz
     - The chip's core clock, shared with the ingress and egress logic, the
       replicator and the metering block. In WP_INTEST and WP_EXTEST the
       chip's test clock multiplexer drives the 100 MHz scan clock here.
   * - ``pclk``
     - 100 MHz
     - The chip's APB clock, asynchronous to ``clk``. In WP_INTEST and
       WP_EXTEST the same scan clock is driven here.
   * - ``wrck``
     - 50 MHz
     - TCK of the chip's IEEE 1149.1 controller. It may run freely, because
       the slice gates it itself.

No clock of the slice is divided from another, and the slice makes no
clock of its own. The constraints take every clock as ideal at its pin,
with 30 ps of setup and 10 ps of hold uncertainty, and the port budgets are
counted against the mean arrival of the slice's tree at its port
registers. The chip's tree must deliver ``clk`` to the neighbours of the
slice with their own insertion delay matched to that mean, and any jitter
or skew beyond the uncertainty is the chip's to budget. In the serial test
instructions the slice multiplexes ``wrck`` onto its own ``clk`` and
``pclk`` trees, and nothing is required of the chip for that.

Resets
======

The three resets are independent, active low and asserted asynchronously,
and the slice synchronizes their release. Each must be held low for at
least 8 cycles of its running clock, so that the synchronous reset behind
the synchronizer is seen by every flop. ``wrstn`` acts on the WIR without a
clock.

At power-up the chip should:

#. hold ``wrstn`` low until the 1149.1 controller leaves Test-Logic-Reset,
   so that the WIR holds WS_BYPASS;
#. start ``clk`` and ``pclk`` and release ``presetn`` and ``rst_n`` in
   either order;
#. poll STATUS until core_reset reads 0;
#. write the configuration registers;
#. write every row of ``vni0``, ``vni1``, ``nh0``, ``nh1`` and ``attr``,
   with the valid bit clear where a row is unused, and the rows of the
   other tables that the valid rows refer to.

No reset clears the macros, so their contents after power-up are
arbitrary. A memory test that completes leaves every tested row at zero,
which is an empty table, and the tables can then be filled row by row.

``rst_n`` alone clears the configuration registers and counters but keeps
the tables. ``presetn`` alone leaves traffic and configuration untouched.
After any test instruction other than WS_BYPASS and WS_MBIST, both
``rst_n`` and ``presetn`` must be asserted before functional use. After
WS_MBIST the tables must be written again.

IEEE 1500 serial port
=====================

The serial port connects to the chip's 1149.1 controller in the usual way.
A user instruction of the TAP selects the slice's wrapper, and the slice's
serial inputs follow the TAP states while it is selected.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Slice pin
     - Chip connection
   * - ``wrck``
     - TCK
   * - ``wrstn``
     - low in Test-Logic-Reset and at power-on
   * - ``selectwir``
     - high while the wrapper's instruction register is addressed (a bit
       of the TAP's instruction, or a TAP data register bit)
   * - ``capturewr``
     - Capture-DR decoded, with the slice selected
   * - ``shiftwr``
     - Shift-DR decoded, with the slice selected
   * - ``updatewr``
     - Update-DR decoded, with the slice selected
   * - ``wsi``
     - TDI, or the serial output of the previous core in the chain
   * - ``wso``
     - to the TDO multiplexer, or to the next core

The slice acts on the rising edge of ``wrck``. The TAP states change on the
rising edge of TCK, so their decodes arrive well within the 40% input
budget (8 ns). ``wso`` changes after the rising edge of ``wrck`` and is
retimed onto TDO by the chip on the falling edge of TCK, as 1149.1
requires.

The WIR has three bits and is shifted in bit 0 first. The instruction
opcodes, the data register of each instruction and the memory-test result
register are listed in Interfaces, section Test access. The boundary cells
have no update stage, so in WS_EXTEST and WS_INTEST_SCAN the output pins,
``ing_ready`` included, follow the pattern as it shifts, and the chip's
logic fed by them must tolerate that.

IEEE 1500 parallel port
=======================

The 16 scan inputs ``wpi`` and outputs ``wpo`` connect to the chip's test
access mechanism, and ``wpc_shift`` to its scan enable. The chip loads
WP_INTEST or WP_EXTEST through the serial port first and then switches
``clk`` and ``pclk`` to the scan clock (100 MHz). Shift and capture both
run on the scan clock. Each chain begins with its 84 boundary cells,
followed in WP_INTEST by a sixteenth of the core's scan flops (see the
Specification, section Chains). Inputs and outputs of the
parallel port each have 40% of the scan clock period outside the slice.
``wpo`` is 0 in the other instructions.

The chain description delivered with the layout gives, for each
instruction, the chain lengths, the order of the cells in each chain, the
lockup latches and the sequence that loads the instruction. The cells are
reordered after the clock tree is built, so only the description written
from the routed layout gives their order.

Metering block
==============

The metering block sits in the notch and is clocked by ``clk``. Its pins
face the slice's on both inner edges of the notch, next to the inner corner,
and each direction has 340 ps outside the slice. A request is a single
cycle with ``mtr_req_valid`` high, and the response must be captured by the
slice exactly three cycles after the request register was loaded (see
Interfaces, section Packet processing). A missing response counts as green, so a
meter held in reset passes traffic without dropping it.

Replication and egress
======================

The replicator on the east edge below the notch takes descriptors on a
valid and ready handshake, and the egress receiver on the south edge takes
beats the same way. ``rep_ready`` and ``egr_ready`` are not registered in
the slice. They drive the hold enables of wide register banks directly, so
they must come from a register close to the pins within the external
budget (510 ps and 425 ps). The replicator must send the fabric copies of
an encapsulation flood (``ing_dest`` 1023) back into a slice with a real
endpoint index.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Edge
     - Layers
     - Ports
   * - west
     - M4, M6
     - ``ing_*``
   * - south
     - M5, M7
     - ``egr_*``
   * - north (west half)
     - M5, M7
     - clocks, resets, ``apb_*``, 1500 serial and parallel ports
   * - east, below the notch
     - M4, M6
     - ``rep_*``
   * - notch, horizontal inner edge
     - M5, M7
     - ``mtr_*``
   * - notch, vertical inner edge
     - M4, M6
     - ``mtr_*``

The pin order file delivered with the layout lists each pin with its edge,
layer and position. The slice routes its signals on M1 to M7 and keeps M8
and M9 for power, so the chip may not cross the slice with signals on
those two layers.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - the routed layout, merged with the cells and macros
   * - LEF
     - the abstract, with the L outline on the OVERLAP layer, pins and
       blockages on M1 to M9
   * - Liberty
     - one timing model per corner (SS, FF and TT)
   * - netlist
     - the routed netlist with scan and the wrapper
   * - SPEF
     - parasitics at maximum and minimum RC
   * - SDC
     - one file per mode (func, shift, capture, mbist, serial)
   * - chain and instruction description
     - opcodes, data registers, chains and load sequences for each
       instruction
   * - pin order
     - edge, layer and position of each pin

The Makefile builds every view from the routed database. Every signal
pin but the three clocks meets a single buffer (BUFx4f) inside the slice,
so the pin capacitance and drive in the timing models are that buffer's.

Power
=====

The slice expects bumps at a 50 um pitch over the whole L, VDD and VSS
alternating as on a checkerboard. Each bump lands on the slice's M9 straps under its pad, so
the chip's bump map must follow the slice's grid. The static IR drop of
2.4% at the workload's power is the slice's own, from the bumps to the
cells. Drop in the package and bumps is outside it.

Estimates
=========

The SRAM macros have a typical Liberty view only. Their timing carries a
10% derate at every corner, and every figure that rests on them (macro
paths, macro power and the IR drop that includes it) is an estimate. The
outline is computed from the synthesized netlist and is fixed at RTL freeze
(see the Specification, section Sizes and margins).
