=================
Integration notes
=================

vgw_slice is delivered as a hard block with an L-shaped outline, a square
of 289.44 um from which the north-east quarter is cut away. The metering
block of the chip fills that notch and meets the slice on its two inner
edges. Ports, registers and protocols are given in Interfaces, and the
outline, budgets and margins in the Specification.

Figures that depend on the layout are those of release 1.2, the layout
built from commit ``732113a`` (tag ``v1.2``). It has the RTL and
constraints of release 1.1 (``716d18a``, tag ``v1.1``), whose replication
skid register no longer takes ``rep_ready`` in its enable, and a denser
M5 grid. Release 1.0 (``88a0851``, tag ``v1.0``) is the layout before
the skid register's change.
The RTL after release 1.2 gates the clocks of the registers that load rarely
(Specification, section Clock gating); the figures of its layout stand in
``runs/clock-gating.rst`` until it is released.
Each table names the run that made its figures. ``make layout-figures`` runs ``scripts/layout_figures.tcl``
on the final layout and writes ``figures.txt`` and ``figures.json``.

Placement beside the metering block
===================================

The origin of the block is its south-west corner. The notch spans x and y
from 144.72 um to 289.44 um, and the abstract LEF draws the L on its
OVERLAP layer. The metering pins stand on both inner edges of the notch,
next to the inner corner at (144.72, 144.72).

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 36 22

   * - Notch edge
     - Faces
     - Layers
     - Ports
     - Pin centres (um)
   * - lower edge, y = 144.72 um
     - north
     - M5, M7
     - ``mtr_req_valid``, ``mtr_req_dir``, ``mtr_req_id[9:0]``,
       ``mtr_req_len[13:0]``
     - x = 145.98 to 158.48
   * - left edge, x = 144.72 um
     - east
     - M4, M6
     - ``mtr_rsp_valid``, ``mtr_rsp_color[1:0]``
     - y = 145.98 to 146.99

Pin centres are from the pin order file of that layout. Each pin is 0.4 um
long and ends on the notch edge, so the metering block's wire must meet it
on the same layer from the notch side. Pins alternate between the two
layers of their edge, about 0.5 um apart.

The notch is free on every layer. The abstract obstructs M1 to M9 over the
L alone, and the slice places no cell, wire, strap or bump in the notch.
Its standard-cell rows end 1.08 um inside every edge of the outline, the
notch edges included, so the metering block may abut both inner edges
without a keep-out of its own. The chip may not route over the L on any
layer. The slice routes its signals there on M1 to M7 and carries its
supply meshes on M8 and M9.

The metering block is clocked by ``clk`` and has 340 ps outside the slice
in each direction. A request is a single cycle with ``mtr_req_valid``
high, and the response must be captured by the slice exactly three cycles
after the request register was loaded (Interfaces, section Packet
processing). A missing response counts as green, so a meter held in reset
passes traffic without dropping it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Pin
     - Frequency
     - Source
   * - ``clk``
     - 1.06 GHz
     - The chip's core clock, shared with the ingress and egress logic,
       the replicator and the metering block. In WP_INTEST and WP_EXTEST
       the chip's test clock multiplexer drives the 100 MHz scan clock here.
   * - ``pclk``
     - 100 MHz
     - The chip's APB clock. In WP_INTEST and WP_EXTEST the same scan clock
       is driven here, in phase with ``clk``.
   * - ``wrck``
     - 50 MHz
     - TCK of the chip's IEEE 1149.1 controller. It may run freely, because
       the slice gates it itself.

The three clocks are unrelated. No clock of the slice is divided from
another, the slice makes no clock of its own, and every signal between two
of them passes a two-flop synchronizer, a request and acknowledge handshake
whose data is held still, or a reset synchronizer. The one exception is the
decode of the WIR that selects the ready cells and blocks ingress in the
internal test instructions. It changes only at an instruction update,
before the chains are loaded, and the chains then overwrite every register
that it reaches. The chip may therefore
drive them from independent sources at any phase. Traffic needs ``clk``
alone, since the datapath never reads a ``pclk`` register. ``pclk`` is
needed for APB accesses and ``wrck`` for the serial test port. In the
parallel test instructions both ``clk`` and ``pclk`` must carry the same
scan clock in phase, because capture is timed with the two as one clock
and the chains cross between their trees through lockup latches. In the
serial test instructions the slice puts ``wrck`` on its own ``clk`` and
``pclk`` trees, and nothing is asked of the chip for that.

Insertion delay and skew
------------------------

The latency of a register is the arrival of the rising clock edge at its
clock pin, counted from the clock pin of the slice driven by a
BUFx4_ASAP7_75t_R, midway between the early and late arrival under the 5%
derates of the functional mode. Skew is the largest latency less the
smallest. Each corner was timed in a session of its own (``make
layout-figures``, functional mode, the layout's SPEF).

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 16 16 16 14

   * - Clock
     - Registers
     - Corner
     - Smallest (ps)
     - Largest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``clk``
     - 23,525
     - SS
     - 400.2
     - 421.4
     - 412.2
     - 21.1
   * - ``clk``
     -
     - FF
     - 233.5
     - 255.4
     - 244.9
     - 21.9
   * - ``pclk``
     - 430
     - SS
     - 401.5
     - 411.1
     - 408.6
     - 9.7
   * - ``pclk``
     -
     - FF
     - 232.1
     - 240.1
     - 237.1
     - 8.0
   * - ``wrck``
     - 31
     - SS
     - 394.8
     - 397.0
     - 396.2
     - 2.2
   * - ``wrck``
     -
     - FF
     - 231.8
     - 234.3
     - 233.4
     - 2.5

In the functional mode ``wrck`` clocks only the wrapper's own registers,
the WIR, WBY and the memory-test result register. The port budgets of the
slice are counted from the mean latency of its tree, so the chip must
clock the registers that face a port of the slice that much later than the
slice's clock pin, at both corners. Any difference between the chip's tree
and the slice's mean, and any jitter beyond the uncertainty of 30 ps for
setup and 10 ps for hold, is the chip's to budget.

The nine macros are clocked ahead of the registers. Their clock pins lead
the mean of the ``clk`` registers by 92.7 to 103.8 ps at SS and by 46.8 to 61.8 ps at FF. The lead gives the macros' inputs the 50 ps
of hold that their views ask for at every corner, and their read data the
same time for setup, so 0 hold cells stand in
front of a macro input.

Clock arcs of the timing models
-------------------------------

Each clock pin of the Liberty views carries a minimum and a maximum clock
tree path arc, which the layout tool wrote from the final layout in the
functional mode with propagated clocks and the parasitics that sign-off
also extracts (the kit's rules and a resistance for each via cut).
The minimum arc of ``clk`` is the earliest arrival at any of its clock
pins, which is a macro's, and the maximum arc the latest arrival at a
register. The arcs are tables over the slew at the clock pin and carry no
derate, so the chip's own derates apply to them. The setup, hold and
output arcs of the ports are pin timing against the clock pin, so they
already hold the tree's latency.

Timing models
=============

.. list-table::
   :header-rows: 1
   :widths: 10 22 38 30

   * - Corner
     - Conditions
     - Use
     - View
   * - SS
     - 0.63 V, 100 C
     - setup and hold, every mode
     - ``vgw_slice_ss.lib``
   * - FF
     - 0.77 V, 0 C
     - hold, every mode
     - ``vgw_slice_ff.lib``
   * - TT
     - 0.70 V, 25 C
     - power
     - ``vgw_slice_tt.lib``

The kit has one set of extraction rules, so one extraction of the final
layout serves every corner, and the SPEF view is that extraction. Cells
and nets carry 5% early and late derates, and the macros 10%. Each model
was written in a session of its own corner from the functional mode's
constraints without their driving cells. The models leave out the clock
crossings' exceptions, which can only make them tighter. A second model
for each corner (``vgw_slice_shift_ss.lib`` and the like) is written from
the shift mode's constraints and times the parallel test port in WP_INTEST
and WP_EXTEST: ``wpi[15]`` and ``wpo[14]`` against ``pclk``, ``wpo[15]``
against ``clk`` in WP_INTEST and ``pclk`` in WP_EXTEST, and the other bits
against ``clk``.

``wpc_shift`` has no arc in any model, because every mode holds it
constant. It must settle at least one scan clock period before the first
edge of a shift or a capture, which the tester's 100 MHz cycle gives.

The specification's port budgets give the delay outside the slice in the
functional and memory-test modes, counted from the rising clock edge at
the slice's registers at their mean latency, which the neighbouring
registers are taken to share. In the scan and serial modes every port
has 40% of its clock's period outside. The slice's share is the period
less the outside delay and 30 ps of uncertainty, measured from the mean
latency above (Specification, section Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 26 18 16 40

   * - Ports
     - Clock
     - Outside
     - Note
   * - ``ing_*``
     - ``clk``
     - 380 ps
     -
   * - ``egr_*``
     - ``clk``
     - 425 ps
     - ``egr_ready`` drives hold enables without a register
   * - ``rep_*``
     - ``clk``
     - 510 ps
     - ``rep_ready`` drives hold enables without a register
   * - ``mtr_*``
     - ``clk``
     - 340 ps
     -
   * - ``apb_*``
     - ``pclk``
     - 4 ns (40%)
     -
   * - serial test port
     - ``wrck``
     - 8 ns (40%)
     -
   * - ``wpi``, ``wpo``, ``wpc_shift``
     - scan clock
     - 4 ns (40%)
     -

Inputs are modelled with a BUFx4_ASAP7_75t_R driver and outputs with a
10 fF load. Every signal pin but the three clocks meets a single buffer
inside the slice, so the pin capacitance and drive in the models are that
buffer's. ``egr_ready`` and ``rep_ready`` reach the hold enables of wide
register banks directly, about 1,150 flops along the south edge and about
100 at the east edge, so the receivers must drive them from a register
close to the pins within their budgets.

Only a typical Liberty view exists for the macros. Their timing carries a
10% derate at every corner, and every figure that rests on them is an
estimate. These are the timing of paths into and out of the macros at SS
and FF, the hold that the macros' lead provides, the macros' share of the
power, which charges each macro one access in every cycle, and the static
drop that includes it. The port arcs of the models end at registers and
do not pass through a macro. Only the minimum clock arc of ``clk`` rests on
the macros, through their clock pins.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 26

   * - Load
     - Power at TT
     - Static drop, worse rail
     - Run
   * - encapsulation at full rate
     - 99.7 mW
     - 0.94%
     - sign-off's power and IR checks over the full-rate window
   * - memory test on all nine macros
     - 84.6 mW
     - 0.87% (VDD)
     - the same checks over the memory test's window (``make mbist-power``)

The limit is 3% on each rail at 1.25 times the larger of the two powers,
which is 2.4% at the larger power, since static drop scales with current.
The drop is the slice's own, from the bumps' landing on its M9 straps down
to the cells. The chip's package, bumps and any redistribution add their
own drop to it, and the chip's supply budget must hold the sum.

The slice expects bumps on a 50 um grid over the L, the first at (25, 25)
um from its south-west corner, VDD and VSS alternating as on a
checkerboard with VDD at that first place. A bump stands wherever its
16 um pad lies wholly inside the L, which gives 13 VDD and 14 VSS bumps,
and each lands on the M9 straps of its net under the pad. The chip's bump
map must follow this grid over the slice.

Resets
======

The three resets are independent and active low. Each is asserted
asynchronously and released through a synchronizer of its own domain, and
the domain's synchronous reset follows three to four edges of its clock
after the pin. ``rst_n`` and ``presetn`` therefore act only while their
clock runs, and ``wrstn`` acts at once without a clock.

.. list-table::
   :header-rows: 1
   :widths: 11 21 34 34

   * - Reset
     - Duration
     - Clears
     - Leaves in place
   * - ``rst_n``
     - at least 4 ``clk`` cycles, with ``clk`` running
     - datapath, queues, credits, counters, configuration registers and the
       memory-test sequencer, and packets in flight are lost
     - tables and template lengths, the APB registers STAGE0 to STAGE7 and
       TABLE_CMD, the WIR
   * - ``presetn``
     - at least 4 ``pclk`` cycles, with ``pclk`` running
     - the APB front end, STAGE0 to STAGE7 and TABLE_CMD, and an
       unfinished access is abandoned
     - configuration, counters, tables, traffic and the WIR
   * - ``wrstn``
     - asynchronous, no clock needed
     - the WIR, which holds WS_BYPASS while ``wrstn`` is low, and a memory
       test under way stops
     - everything else, and traffic continues

Until ``wrstn`` has been low once after power-up, the WIR holds an
arbitrary instruction, which may put ``wrck`` on the ``clk`` and ``pclk``
trees and keep ``rst_n`` and ``presetn`` from acting. At power-up the chip
must therefore:

#. hold ``rst_n`` and ``presetn`` low from power-on, and ``wrstn`` with
   them, which stays low while the 1149.1 controller is in
   Test-Logic-Reset,
#. start ``clk`` and ``pclk``, and after 4 cycles of each release
   ``presetn`` and ``rst_n`` in either order,
#. poll STATUS until core_reset reads 0, which happens at the fourth
   ``pclk`` edge after ``rst_n`` rises,
#. write the configuration registers,
#. write every row of ``vni0``, ``vni1``, ``nh0``, ``nh1`` and ``attr``,
   with the valid bit clear where a row is unused, and the rows of the
   other tables that the valid rows refer to.

No reset clears the macros, so their contents after power-up are
arbitrary. After WS_EXTEST, WS_INTEST_SCAN, WP_INTEST or WP_EXTEST every
flop holds test data, and shifting also clocks the macros with whatever
commands the chains hold, so ``rst_n`` and ``presetn`` must be asserted
and every table written again before functional use. A memory test that
completes leaves every row at zero and the template lengths unchanged, so
after WS_MBIST the tables must be written again too.

Test
====

The slice has an IEEE 1500 wrapper with a serial port on ``wrck`` and a
parallel port of 16 scan chains. The WIR has three bits and is shifted in
bit 0 first. Lengths in the table come from the chain description of the
layout (``make views``, ``chains.json``).

.. list-table::
   :header-rows: 1
   :widths: 16 8 30 14 32

   * - Instruction
     - Opcode
     - Register between ``wsi`` and ``wso``
     - Length
     - Clocking
   * - WS_BYPASS
     - 000
     - WBY
     - 1
     - WBY on ``wrck``, the core on ``clk`` and ``pclk`` as in functional
       use
   * - WS_EXTEST
     - 001
     - boundary segments 0 to 15, ``wsi`` to segment 0
     - 1,344
     - ``wrck`` on the ``clk`` and ``pclk`` trees through the clock muxes,
       passed only at edges with ``selectwir`` low and ``shiftwr`` or
       ``capturewr`` high, with ``shiftwr`` as scan enable
   * - WS_INTEST_SCAN
     - 010
     - chains 0 to 15, each boundary segment then core segment
     - 23,943, inverted
     - as WS_EXTEST
   * - WP_INTEST
     - 011
     - WBY, while chain i runs from ``wpi[i]`` to ``wpo[i]``
     - 1
     - the scan clock at the ``clk`` and ``pclk`` pins, with ``wpc_shift``
       as scan enable
   * - WP_EXTEST
     - 100
     - WBY, while boundary segment i runs from ``wpi[i]`` to ``wpo[i]``
     - 1
     - as WP_INTEST
   * - WS_MBIST
     - 101
     - memory-test result register
     - 17
     - the test at speed on ``clk``, the result register on ``wrck``
   * - (none)
     - 110, 111
     - decoded as WS_BYPASS
     -
     -

Serial port
-----------

The serial port connects to the chip's 1149.1 controller in the usual
way. A user instruction of the TAP selects the slice's wrapper, and the
slice's serial inputs follow the TAP states while it is selected.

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

The slice acts on the rising edge of ``wrck``. The TAP states change on
the rising edge of TCK, so their decodes arrive well within the 8 ns
budget. ``wso`` changes after the rising edge of ``wrck`` and is retimed
onto TDO by the chip on the falling edge of TCK, as 1149.1 requires.

While ``selectwir`` is high only the WIR operates. ``wrck`` then reaches
neither the ``clk`` nor the ``pclk`` tree, so loading an instruction never
shifts or captures the boundary register or the chains, and in the serial
test instructions the output pins hold still meanwhile. With ``selectwir``
low, WS_EXTEST
and WS_INTEST_SCAN clock the ``clk`` and ``pclk`` registers only at edges
with ``shiftwr`` or ``capturewr`` high, since a scan flop cannot hold its
value while clocked and ``wrck`` runs on through the update and idle
states. The boundary cells have no update stage, so in these two
instructions the output pins, ``ing_ready`` included, follow the pattern
as it shifts, and the chip's logic that they feed must tolerate that.

Ready pins
----------

``egr_ready`` reaches the hold enables of the egress output and skid
registers and ``rep_ready`` those of the replication output registers and
valid flags, both without a register. Each has a
control-and-observe boundary cell that captures its pin in every cycle.
In WP_INTEST and WS_INTEST_SCAN the hold enables take the cell's value in
place of the pin, so the tester sets the two ready inputs of the core
through the chains, and the pins, which the neighbouring blocks leave
unknown while the chip is tested, reach no flop but their own cells. The
same instructions block ingress from the WIR decode, so the ``ing_ready``
cell captures no value that depends on the ingress pins. In every other
instruction the pins act on the hold enables directly, as in functional
use.

Scan chains
-----------

The chip loads WP_INTEST or WP_EXTEST through the serial port first, then
switches ``clk`` and ``pclk`` to the scan clock (100 MHz) and drives
``wpc_shift`` as scan enable. Shift and capture both run on the scan
clock, and ``wpo`` is sampled in shift cycles only. ``wpo`` is 0 in the
other instructions. ``rst_n``, ``presetn`` and ``wrstn`` must stay high
throughout, because the stages of the reset synchronizers and the WIR are
not in the chains. Each chain begins with its 84 boundary cells, in order
counter-clockwise around the outline from the north-west corner, followed in WP_INTEST by
the core flops placed near them. The scan flop has an inverting output
only, so a chain of an odd number of inversions inverts.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 12 20 12

   * - Chain
     - Boundary cells
     - Length
     - Lockup latches
     - Clocks along the chain
     - Inverted
   * - 0
     - ``ing_data[511]`` to ``ing_data[428]``
     - 1,496
     - 0
     - ``clk``
     - no
   * - 1
     - ``ing_data[427]`` to ``ing_data[344]``
     - 1,497
     - 0
     - ``clk``
     - yes
   * - 2
     - ``ing_data[343]`` to ``ing_data[260]``
     - 1,496
     - 0
     - ``clk``
     - no
   * - 3
     - ``ing_data[259]`` to ``ing_data[176]``
     - 1,497
     - 0
     - ``clk``
     - yes
   * - 4
     - ``ing_data[175]`` to ``ing_data[92]``
     - 1,496
     - 0
     - ``clk``
     - no
   * - 5
     - ``ing_data[91]`` to ``ing_data[8]``
     - 1,497
     - 0
     - ``clk``
     - yes
   * - 6
     - ``ing_data[7]`` to ``egr_len[11]``
     - 1,496
     - 0
     - ``clk``
     - no
   * - 7
     - ``egr_len[12]`` to ``egr_data[50]``
     - 1,497
     - 0
     - ``clk``
     - yes
   * - 8
     - ``egr_data[51]`` to ``egr_data[134]``
     - 1,496
     - 0
     - ``clk``
     - no
   * - 9
     - ``egr_data[135]`` to ``egr_data[218]``
     - 1,496
     - 0
     - ``clk``
     - no
   * - 10
     - ``egr_data[219]`` to ``egr_data[302]``
     - 1,497
     - 0
     - ``clk``
     - yes
   * - 11
     - ``egr_data[303]`` to ``egr_data[386]``
     - 1,496
     - 0
     - ``clk``
     - no
   * - 12
     - ``egr_data[387]`` to ``egr_data[470]``
     - 1,497
     - 0
     - ``clk``
     - yes
   * - 13
     - ``egr_data[471]`` to ``rep_bitmap[40]``
     - 1,496
     - 0
     - ``clk``
     - no
   * - 14
     - ``rep_bitmap[41]`` to ``apb_pwrite``
     - 1,497
     - 3
     - ``clk``, ``pclk``, ``clk``, ``pclk``
     - yes
   * - 15
     - ``apb_pwdata[31]`` to ``apb_paddr[0]``
     - 1,496
     - 1
     - ``pclk``, ``clk``
     - no

A lockup latch stands at each step of a chain between the ``clk`` and
``pclk`` trees, 4 in all, and a core segment ends on
the clock with which the next chain begins. In WP_EXTEST each chain is its
boundary segment alone, of 84 cells, and only chain 14's segment holds a
lockup latch, where the boundary passes from the ``clk`` to the ``pclk``
tree. The cells of each core segment are
reordered by the clock tree's leaves after the tree is built, so only the
chain description written from the routed layout gives their order. It
also gives each chain's inversions and the sequence that loads each
instruction.

Cells to mask at capture
------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - Instructions
     - Cells
     - Reason
   * - WP_INTEST, WS_INTEST_SCAN
     - the 619 input boundary cells, which are 563 on ingress, the
       ``egr_ready`` and ``rep_ready`` cells, 3 on the metering responses
       and 51 on APB
     - They capture their pins, which the neighbouring blocks drive with
       unknown values while the chip is tested. No other flop takes a
       value from a functional input pin in these instructions.
   * - WP_INTEST, WS_INTEST_SCAN
     - the registers that take a macro's read data, which are the lookup's
       way compare, domain address and selected rows (``u_lookup.match5``,
       ``lookup_domain_addr``, ``address5``, ``hop5``), the attribute
       fields and template address (``attribute7``, ``lookup_tmpl_addr``),
       the template row (``options9``), the pruned bitmap
       (``u_flood.pruned7``), the table read row (``u_table_access.row``)
       and each collar's compare flag (``bist_fail``)
     - The macros are not in the chains, and shifting clocks them with
       whatever commands the chains hold, so their read data are unknown.
   * - WP_EXTEST, WS_EXTEST
     - the 725 output boundary cells
     - They capture the core's next value, which the external test does
       not model.

Memory test
-----------

The memory test runs March C- on all nine macros at once, at speed on
``clk``, and keeps the macro and address of the first failure. Traffic
must be drained first, and ``clk`` must run with ``rst_n`` released. The
chip runs it from the serial port:

#. Raise ``selectwir``, shift 101 with ``shiftwr`` high and ``wsi`` at 1,
   0 and 1 on three ``wrck`` edges, lower ``shiftwr``, give one edge with
   ``updatewr`` high and lower ``selectwir``. Loading WS_MBIST starts the
   run. ``ing_ready`` stays low and table writes end with an error while
   WS_MBIST is held.
#. Poll the result with ``selectwir`` low. Give one edge with
   ``capturewr`` high, then 17 edges with ``shiftwr`` high, and take
   ``wso`` before each of them, bit 0 first.
#. Repeat until bit 0 (done) reads 1. A run takes 20,551 ``clk`` cycles, about 19.4 us at 1.06 GHz or
   1,000 ``wrck`` cycles, and one poll takes at least 18 ``wrck``
   cycles.
#. Read bit 1 (fail). When it is 1, bits 5 to 2 give the failing macro and
   bits 16 to 6 the failing address of the first failure in time. When
   several macros fail in one cycle, the lowest index is kept.
#. Load WS_BYPASS, or assert ``wrstn``, and write every table again.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Index
     - Instance
     - Macro
   * - 0, 1
     - ``u_vni0``, ``u_vni1``
     - fakeram7_2048x39, VNI table
   * - 2, 3
     - ``u_ep0``, ``u_ep1``
     - fakeram_256x128, endpoint addresses
   * - 4
     - ``u_attr``
     - fakeram_256x128, domain attributes
   * - 5
     - ``u_bmap``
     - fakeram7_256x256, replication bitmaps
   * - 6, 7
     - ``u_nh0``, ``u_nh1``
     - fakeram_256x64, next hops
   * - 8
     - ``u_tmpl``
     - fakeram7_64x256, option templates

The run count is that of the memory-test simulation of the final netlist
(``make netsim-mbist``). Leaving WS_MBIST and loading it again starts a
new run and clears the failure record.

Replication and egress
======================

The replicator on the east edge below the notch takes descriptors on a
valid and ready handshake, and the egress receiver on the south edge takes
beats the same way. The replicator must send the fabric copies of an
encapsulation flood (``ing_dest`` 1023) back into a slice with a real
endpoint index, where they are encapsulated.

Views
=====

``make handoff`` packs the layout that sign-off judged into one folder with
a manifest, which lists every file with its SHA-256, the commit and the
sign-off run, and fails when the DEF or GDS is not the one that run read.
``make handoff-read`` reads the folder back as the chip team would.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``vgw_slice.odb``, ``.def``, ``.gds``
     - the routed database, its DEF, and the layout merged with the cells
       and macros
   * - ``vgw_slice.lef``
     - the abstract, with the L on the OVERLAP layer, every pin as placed,
       and obstructions over the L on M1 to M9
   * - ``vgw_slice_{ss,tt,ff}.lib``
     - timing models of the functional mode, one for each corner
   * - ``vgw_slice_shift_{ss,tt,ff}.lib``
     - timing models of the shift mode, for the parallel test port
   * - ``vgw_slice.v``
     - the routed netlist with scan and the wrapper, without fillers
   * - ``vgw_slice_{ss,tt,ff}.spef``
     - sign-off's extraction at each corner, as its timing read it
   * - ``func.sdc`` and the other modes
     - the signed-off constraints of each mode (func, shift, capture,
       mbist, serial), which call sign-off's helper for the mean clock
       arrival
   * - ``vgw_slice_<mode>.resolved.sdc``
     - the same constraints with every port delay resolved against a
       register near the mean arrival, readable by any timer; valid for the
       routed layout only, since they set every clock propagated
   * - ``chains.json``
     - opcodes, data registers, chains with their cells, inversions and
       lockup latches, and the load sequence of each instruction
   * - ``pin_order.csv``
     - edge, layer and centre of each signal pin
   * - ``manifest.json``
     - checksums, commit and sign-off run, written by
       ``scripts/manifest.py``

Layout figures
==============

The area and cells of the layout are given for the chip's floorplan and
power plan (``make layout-figures``). Utilization counts standard cells
without taps and fillers, with the macros, over the core of the L
(61,586 um2).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Cells
     - Area (um2)
     - Share of the core
   * - logic
     - 84,158
     - 14,517
     - 23.6%
   * - hold cells
     - 2,968
     - 221
     - 0.4%
   * - clock tree
     - 959
     - 231
     - 0.4%
   * - macros
     - 9
     - 16,741
     - 27.2%
   * - final layout
     - 88,085
     -
     - 51.5%
   * - floorplan, before the tree and repair
     -
     -
     - 49.7%

Hold cells are those that hold repair placed. 1,702
of them stand on scan paths, between a scan input and the output of the
cell before it, in 1,574 of the 23,953 scan hops, and 0 on macro
inputs. SLVT cells are 3.6% of the cells, against the
specification's limit of 25%.
