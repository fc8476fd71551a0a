=============
Specification
=============

vgw_slice is the VXLAN and Geneve tunnel gateway of one 400 Gb/s port of a
12.8 Tb/s leaf switch, which carries 32 such slices. At 1.06 GHz it
carries a 64-byte beat in every cycle (543 Gb/s) and can start a new packet
in every second cycle. Frames from a local port are encapsulated toward the fabric, and
packets from the fabric are decapsulated toward local ports. Flooded
packets also produce a replication descriptor with a pruned port bitmap.
The slice is built in ASAP7 as one flat level of standard cells around
nine SRAM macros. Ports, registers and packet formats are given in
Interfaces.

Function
========

Encapsulation
-------------

A frame from a local port arrives with its bridge domain (``ing_bd``) and
destination endpoint index (``ing_dest``). The parser walks the inner
Ethernet header, up to two VLAN tags and an IPv4 or IPv6 header, and
computes the entropy hash that becomes the outer UDP source port. The
lookup reads the domain's attribute word (VNI, template index, tunnel type)
and bitmap, the endpoint's outer address and its next-hop row (outer MAC,
VLAN, DF, ECN copy), and the option template with its length. The
encapsulation builder forms the outer Ethernet, IPv4 or IPv6, UDP and
VXLAN or Geneve headers, including the IPv4 checksum and every length, and
the realignment stage inserts them ahead of the frame. The outer header is
50 to 106 bytes.

Decapsulation
-------------

A packet from the fabric is parsed through its outer Ethernet, VLAN, IP,
UDP and tunnel headers, and Geneve options are walked within ``OPT_BYTES``
to find a critical option. The VNI is hashed into the two ways of the VNI
table, whose hit gives the bridge domain. The outer source address, with
IPv4 held as a mapped IPv6 address, is checked against the two ways of the
endpoint table. The realignment stage strips the outer header, and the
inner frame leaves on egress.

Floods and special cases
------------------------

A decapsulated packet with a multicast or broadcast inner destination is
flooded. Its domain bitmap is pruned of the fabric members and of the
ingress port, and the packet leaves on egress together with a replication
descriptor. An encapsulation frame with ``ing_dest`` 1023 is a local flood.
It leaves unmodified, without a next-hop check, and its descriptor carries
the domain bitmap less the ingress port. The replicator sends the fabric
copies back into a slice with a real endpoint index, so they are
encapsulated there.

Packets that the slice cannot handle inline are forwarded unmodified with
an exception code. These are IPv4 headers with options, IPv6 headers
followed by an extension header, UDP ports and tunnel versions that the
slice does not know, Geneve options beyond ``OPT_BYTES`` and critical
options. An option area longer than ``OPT_BYTES`` is not walked, and the
packet takes exception 1 wherever a critical option lies in it, even when
the packet ends before its inner Ethernet header. Other faults drop the
packet and count it by reason in one of seven 32-bit counters. Metering
sends a request for each eligible packet to the metering block in the
notch, and a red response drops the packet. The full rules and the decision
order are in Interfaces, section Packet processing.

Control
-------

The APB slave on ``pclk`` holds the identification, status, table staging
and table command registers. Configuration registers and drop counters sit
on the ``clk`` side and are reached over the handshake that table accesses
use, so the datapath never reads a ``pclk`` register. Table reads and writes take an idle cycle of their macro, so
they never stall traffic.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``vgw_ingress``
     - ingress port registers, ``ing_ready``, buffer space and credits
   * - ``vgw_parser``
     - outer and inner header parsing, option walk, entropy hash
   * - ``vgw_packet_buffer``
     - FIFO of 16 beats in flops, each entry clock-gated
   * - ``vgw_lookup``
     - hashes and way compares, dependent attribute and bitmap reads,
       source check, next hop and template reads, metering, decision,
       result queue of eight entries
   * - ``vgw_flood``
     - bitmap pruning, replication queue of eight descriptors, replication
       port
   * - ``vgw_encap``
     - outer header assembly
   * - ``vgw_realign``
     - funnel shifter over two input beats, moving data by any even
       number of bytes (32 positions) to insert or strip a header, with a
       copy of the select registers for each 64-bit lane group
   * - ``vgw_egress``
     - egress output and skid registers
   * - ``vgw_table_access``
     - ``clk`` side of the APB handshake, configuration registers, table
       access slots
   * - ``vgw_counters``
     - drop counters
   * - ``vgw_apb``
     - APB registers, 256-bit staging, ``pclk`` side of the handshake
   * - ``vgw_mbist``, ``vgw_mbist_collar``
     - March C- sequencer, collar per macro with local compare, first
       failure record
   * - ``vgw_wrapper_ctrl``
     - WIR, WBY, instruction decode, clock mux selects, scan enable, chain
       multiplexers
   * - ``vgw_sram_*``
     - one wrapper per macro type, with the memory-test multiplexer
   * - ``vgw_clock_gate``, ``vgw_clock_mux``, ``vgw_sync``,
       ``vgw_reset_sync``, ``vgw_keep_buffer``
     - cell wrappers

Level, clocks, resets and modes
===============================

The slice is one level. Its cells and nine macros fit one run of the
layout and of sign-off. Splitting it would only add abstract views and
boundary budgets to maintain.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 0.943 ns
     - datapath, lookups, macros, configuration, counters, memory test
   * - ``pclk``
     - 10 ns
     - APB registers and table staging
   * - ``wrck``
     - 20 ns
     - WIR, WBY and the memory-test result register

No two of the clocks are related. Signals pass between them only through
two-flop synchronizers, through a request and acknowledge handshake that
holds its data still until the other side has taken them, or through reset
synchronizers. A crossing path is held to one ``clk``
period (0.943 ns) without clock latency, and its hold check is dropped,
because the receiving side samples it only after the synchronized
qualifier.

Every clock carries 30 ps of setup and 10 ps of hold uncertainty. Setup is
checked at SS (0.63 V, 100 C, maximum RC) and hold at SS and at FF (minimum
RC), each with 5% on-chip variation. Power is taken at TT. SLVT cells make
up no more than a quarter of the cells.

Clock gating
------------

Registers that load rarely sit behind clock gates, because a flop on
``clk`` draws most of its power at its clock pin whether it loads or not.
Every gate is a ``vgw_clock_gate`` (the kit's integrated gate, a latch that
is open while the clock is low followed by an AND). Its enable is the
registers' own load condition in the RTL: a stage's valid flag, a queue
entry's write, a configuration write or the memory test's own state. It is
never a new comparison of data. A register with a synchronous reset has the
reset in its enable. The registers behind a gate have no hold multiplexer,
so the gate alone decides whether they load, and a capture in internal test
exercises the enable logic.

The test enable of every gate is the scan enable, so a gate is open while
the chains shift (``wpc_shift`` in the parallel instructions, ``shiftwr``
in the serial ones). In capture, in the memory test and in functional mode
the enable acts. The gates below the roots of the ``clk`` tree are all in
``clk``, their enables come from ``clk`` registers through logic, and none
takes a pin directly, so they add no crossing.

Three rules decide which registers are gated. An enable must serve at least
16 register bits, one gate or several, so that each branch of the tree pays
for its gate and its buffers. It must be off in most cycles of the
workload, as measured in ``runs/clock-gating-activity.rst``; registers that
load on every beat stay on the free clock. Registers whose load is reached
from ``egr_ready`` or ``rep_ready`` without a register in between (the
egress output and skid registers and the replication output registers) stay
on the free clock, because the gate sees the clock earlier than its
registers and those pins already have the design's tightest budgets. The
port registers stay on the free clock too, so that their arrival stays
within the port budgets' skew.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Module
     - Gates
     - Registers
     - Enables
   * - ``vgw_packet_buffer``
     - 16
     - 8,224
     - write of the entry
   * - ``vgw_lookup``
     - 15
     - 5,805
     - write of each of the result queue's seven stored entries, arrival
       of an entry at the queue head, valid flag of the stage before each
       of the registered edges 3 to 7, 9 and 10
   * - ``vgw_realign``
     - 3
     - 1,659
     - result taken with a header to insert, result taken, first two
       beats of a packet in the step stage
   * - ``vgw_parser``
     - 6
     - 998
     - first beat taken, early fields complete, valid flag of each option
       walk stage and of the late results
   * - ``vgw_flood``
     - 10
     - 889
     - write of each of the replication queue's seven stored entries,
       valid flags of the pruning and decision stages, descriptor taken
       into the skid register
   * - ``vgw_table_access``
     - 13
     - 855
     - access captured, row loaded, template length written, write of
       each configuration word
   * - ``vgw_counters``
     - 7
     - 224
     - drop pulse or clear of each counter
   * - ``vgw_mbist``, collars
     - 12
     - 219
     - sequencer running, command valid, first failure recorded, collar
       access

That is 82 gates over 18,873 of the 23,990 registers. The tree builder
builds each gated branch below its gate, which the placer puts among its
registers, and balances it against the free registers.

Table and configuration handshake
---------------------------------

The handshake has four phases. The ``pclk`` side holds the operation,
table, index, 256 bits of data and the strobes stable and raises a request.
The ``clk`` side sees the request through a two-flop synchronizer, captures
the held fields in the first cycle it sees it high, performs the access and
holds the response (256 bits of read data and an error bit) stable before it
raises its acknowledge. A table access first waits for an idle cycle of its
macro (see section Slot rule). The ``pclk`` side sees the acknowledge
through a two-flop synchronizer, takes the response and lowers the request,
and the ``clk`` side lowers the acknowledge once it sees the request low.

Two rules keep the handshake whole across a reset of one side. After
``rst_n`` the ``clk`` side carries out no request until the ``pclk`` side's
core reset has come and gone and the request has then been low once, so a
request from before the reset is never carried out. The ``pclk`` side
learns of ``rst_n`` through its own synchronizer, up to three ``pclk``
edges after the pin, which can be after a short pulse has already left the
``clk`` side's reset. The ``clk`` side therefore takes the ``pclk`` side's
core reset through a two-flop synchronizer and waits for it. After ``presetn`` the ``pclk`` side holds its request low until it
sees the acknowledge low, and the acknowledge synchronizer has no reset, so
an acknowledge left over from an abandoned access is never taken for a new
one.

Resets
------

Each reset pin is asserted asynchronously and released through a
``vgw_reset_sync`` of its domain. The synchronizer asserts its two
asynchronous flops at once, releases them over two clock edges, and ends in
two ordinary flops whose output is the synchronous reset of the domain. The
domain's reset therefore asserts and releases only at its own clock edges,
at the second edge after the pin falls and at the fourth after it rises. This keeps a staged APB access
or a macro write from seeing reset at some flops and not at others. The
ASAP7 scan flops lack an asynchronous clear, which is why the logic uses
synchronous resets. Only the WIR is cleared directly by its pin. Its flops
stay out of the scan chains, and ``wrstn`` clears them without a clock
edge, because the wrapper must decode WS_BYPASS whenever ``wrstn`` is low,
whether ``wrck`` runs or not.
``rst_n`` also passes through a reset synchronizer on ``pclk`` so that the
APB side knows that the core is in reset. No reset clears the macros.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Reset
     - Domain
     - Effect when asserted alone
   * - ``rst_n``
     - ``clk``
     - Datapath, lookups, queues, credits, counters and configuration
       registers are cleared and packets in flight are lost. ``ing_ready``
       is low and the egress, replication and meter outputs are not valid.
       APB accesses to the ``clk`` side end with an error, unless their
       acknowledge reached the APB side first. The APB side and
       the WIR are unaffected.
   * - ``presetn``
     - ``pclk``
     - The APB front end, staging registers and TABLE_CMD are cleared and an
       unfinished access is abandoned. Configuration, tables, counters and
       traffic are unchanged.
   * - ``wrstn``
     - ``wrck``
     - The WIR holds WS_BYPASS at once, which is the functional mode, and
       traffic continues. A memory test under way stops.

A port never takes a transfer while the logic behind it is held in reset.
``ing_ready`` is low while the core reset is asserted, the egress,
replication and meter inputs are ignored, and the APB side answers every
access to the ``clk`` side with an error while STATUS.core_reset is 1. An
APB access during the APB reset is held with ``apb_pready`` low. The
outcome at the ports of each reset and of the first access after it is
given in Interfaces, sections Requests that meet and Resets at the ports.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - clk 0.943 ns, pclk 10 ns, wrck 20 ns
     - WIR in WS_BYPASS, scan enable 0
   * - ``shift``
     - clk 10 ns, pclk 10 ns
     - WP_INTEST or WP_EXTEST, scan enable 1
   * - ``capture``
     - clk 10 ns, pclk 10 ns
     - WP_INTEST or WP_EXTEST, scan enable 0
   * - ``mbist``
     - clk 0.943 ns, pclk 10 ns, wrck 20 ns
     - WS_MBIST, macros on the memory-test path
   * - ``serial``
     - wrck 20 ns through the clock muxes to every register
     - WS_EXTEST or WS_INTEST_SCAN, clock muxes on ``wrck``

Pipeline
========

Every packet follows one schedule in both directions, so each macro, the
meter port and the result queue are used at one fixed offset per packet.

A packet's slot is counted from edge 1, the edge that loads its second
beat into the ingress port register, or for a one-beat packet the edge
after the one that loads its beat. Edge 0 is one edge earlier, and it is
the first beat's edge when the source leaves no gap. Because first beats
are at least two cycles apart (see Interfaces, section Streams), the slots
of two packets start at least two cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Both directions
   * - 0 to 2
     - beats 0 and 1 parsed, with the VNI, outer source address, inner
       headers, descriptor fields and hashes registered at edge 2
   * - 3
     - addresses of the VNI, endpoint and next-hop macros registered (from
       the hashes in decapsulation, from ``ing_dest`` in encapsulation)
   * - 4
     - macro read data
   * - 5
     - way compare and select, BD (from the VNI hit or ``ing_bd``) to the
       attribute and bitmap addresses
   * - 6
     - attribute and bitmap data, the parser's late results (exceptions,
       entropy, inner ECN) registered
   * - 7
     - meter request register loaded, template address registered, flood
       pruning
   * - 8
     - template row and template length entry read
   * - 9
     - template row registered, outer lengths
   * - 10
     - meter response in its port register, IPv4 checksum
   * - 11
     - decision taken, result queued, replication descriptor queued for a
       forwarded flood, drop counter pulse and unused replication credit
       registered
   * - 12
     - result taken from the queue head, first buffered beat read, outer
       header assembled
   * - 13 to 14
     - realignment
   * - 15
     - egress output register

The meter request waits for the parser's late results, because a packet
with a parser exception sends none.

Slot rule
---------

Each macro is read at most once per packet, at a fixed edge of the slot,
and slots start at least two cycles apart. Every macro therefore has an
idle cycle in every two, and a table access waits at most two cycles for
it. At most one meter request and one result enter per cycle. RTL
assertions check one access per macro per cycle, one meter request per
cycle and the two-cycle bound on table accesses.

The dependent read from the VNI hit to the attribute and bitmap addresses
(edges 4 to 5) is the chain that cannot be pipelined further within the
latency, and it sets the placement of the lookup hub at the inner corner.

Credits
-------

Every packet claims a result credit with its first beat, and a packet
that may flood claims a replication credit as well (every decapsulation packet, and encapsulation
with ``ing_dest`` 1023). The result queue and the replication queue have
eight entries each. A result credit returns when its result is dequeued. A
replication credit returns at edge 11 when the packet does not use it, and
otherwise when its descriptor leaves the replication queue for the port
register. The packet buffer holds 16 beats, and an entry is free again once its beat
has been read out. ``ing_ready`` is a register, so it falls while the
space or credits that might still be claimed before it takes effect could
run out. The queues never overflow, and the traffic of section Verification
runs at full rate. A dropped packet gives no descriptor.

Throughput
----------

The rate of one packet in two cycles applies when both the input and the
output of a packet fit in two beats. The minimum IPv4 VXLAN frame, a
64-byte inner frame under a 50-byte outer header, does so in either
direction. A packet whose output needs three beats or more, for example a
64-byte frame under an IPv6 header or under Geneve options, is limited by
egress at one beat per cycle.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - ``u_vni0``, ``u_vni1``
     - fakeram7_2048x39
     - 20.33 x 166.60
     - VNI to bridge domain, two ways
   * - ``u_ep0``, ``u_ep1``
     - fakeram_256x128
     - 16.72 x 84.00
     - endpoint addresses, two ways
   * - ``u_nh0``, ``u_nh1``
     - fakeram_256x64
     - 16.72 x 42.00
     - next hop per endpoint, two ways
   * - ``u_attr``
     - fakeram_256x128
     - 16.72 x 84.00
     - domain attributes, four domains a row
   * - ``u_bmap``
     - fakeram7_256x256
     - 33.25 x 84.00
     - replication bitmaps, four domains a row
   * - ``u_tmpl``
     - fakeram7_64x256
     - 33.25 x 46.80
     - Geneve option templates of 32 bytes

Template lengths are a 64 x 4-bit register array on the ``clk`` side. The
row formats are given in Interfaces, section Tables. The endpoint index is
``{way, set}``, and an endpoint exists when its next-hop row is valid.

The template length entry is read at edge 8, in the cycle in which the
macro reads the template row, and a table write changes the entry at the
edge at which the macro takes the new row. Row and length then travel
together in the result entry to the encapsulation builder, so the options
and the lengths of one header always come from the same template. Table
accesses use only idle cycles of their macro and software writes whole
rows, so no lookup sees a row half written.

The macro area is 16,741 um2. Only a typical Liberty view exists for the
macros, and their timing is derated by 10%, so every figure that depends on
them is an estimate. The clock reaches the macros about 50 ps before the
mean arrival at the registers. Their views ask for 50 ps of hold at every
corner, which this early clock provides without about 1,200 hold buffers,
and their read data gain the same time for setup.

Test
====

The slice is wrapped in IEEE 1500. The WIR and WBY sit on the serial port
from the chip's IEEE 1149.1 controller and are clocked by ``wrck``, and
they are not scanned. The instructions are WS_BYPASS, WS_EXTEST,
WS_INTEST_SCAN, WP_INTEST, WP_EXTEST and WS_MBIST. Their opcodes, the
serial and parallel protocol and the result register are given in
Interfaces, section Test access.

Boundary register
-----------------

The port registers are the boundary cells. ``egr_ready`` reaches the hold
enables of the egress output and skid registers and ``rep_ready`` those of
the replication output registers and valid flags, both without a register
(the replication skid register takes every descriptor taken from the queue
and counts only while its valid flag is set, so its enable needs no
``rep_ready``), so each has a dedicated control-and-observe
cell that captures the pin every cycle. In WP_INTEST and WS_INTEST_SCAN the
hold enables take the cell's value instead of the pin, because the pins of
the neighbouring blocks are unknown while the chip is tested. The select is
decoded from the WIR, which is static while the chains are loaded and
captured. There are 1,344 boundary cells: 564 on ingress, 569 on
egress, 97 on the replication port, 29 on the metering port and 85 on APB.

Because a port register serves as its own boundary cell, it must shift on
``wrck`` in the serial instructions. In WS_EXTEST and WS_INTEST_SCAN a
clock mux at the root of each of the ``clk`` and ``pclk`` trees selects
``wrck``. Behind each mux a clock gate lets ``wrck`` through only while
``shiftwr`` or ``capturewr`` is high and ``selectwir`` is low. A scan flop
cannot hold its value while clocked, and ``wrck`` runs on through the update
and idle states of the controller, so an ungated clock would overwrite the
shifted pattern. While ``selectwir`` is high only the WIR operates, so an
instruction load neither shifts nor captures the chains, and the boundary
outputs hold still. The gate is held open in every other instruction.

A mux select changes only while its gate is closed, since a select that
moves under an open gate can pass a partial or extra edge. An update that
enters or leaves WS_EXTEST or WS_INTEST_SCAN closes both gates at its own
edge. The select register, clocked on the falling edge of ``wrck``, follows
half a period later, while ``wrck`` is low, so the mux output can only fall
or stay low as it changes. On the way back to ``clk`` and ``pclk`` the gates
open again at the next rising edge of ``wrck``. Leaving by ``wrstn`` clears
the select at once without this sequence, which is harmless because every
flop holds test data after a test instruction and ``rst_n`` must follow
(Integration notes, section Resets).

Chains
------

There are 16 chains. The boundary cells, taken in their order along the
outline, are cut into 16 segments of 84. Chain i starts with segment i and
goes on through the core flops placed near it. WP_INTEST connects ``wpi[i]`` through chain i to
``wpo[i]``, WP_EXTEST uses the boundary segments alone, and
WS_INTEST_SCAN concatenates all 16 chains. A chain holds its 84 boundary
cells and about F/16 core flops, F being the number of scan flops in the
netlist outside the boundary register. The synthesized netlist's 23,943
scan flops give 1,496 or 1,497 cells a chain. The layout orders each chain by
placement and balances them so that none is more than 2% longer than the
shortest. A lockup latch is inserted at every step of a chain from one of
``clk`` and ``pclk`` to the other, and each core segment ends on the clock
with which the next chain begins, so no latch stands at a segment's end.
The scan cell has only an inverting output, so a chain of odd length
inverts; the chain description gives each chain's inversion. The reset
synchronizers' stages and the wrapper's own registers are not scanned.

The RTL holds the WIR, the instruction decode and the chain multiplexers.
Each segment end in the RTL is a kept buffer cell with a fixed instance
name, and the layout replaces the flops with scan flops, finds the segment
ends by name and stitches the flops between them after a first global
placement. Once the clock tree is built, the flops of each core segment
are reordered so that neighbours in the chain hang on one leaf of the
tree wherever possible, which keeps the shift path's hold without a delay
cell. Membership, lengths and lockup latches stay as stitched.

Memory BIST
-----------

The memory test is written in the RTL, so scan insertion treats it as
ordinary logic. WS_MBIST runs March C- (10N) once on all nine macros
together at speed on ``clk``. One address counter of 2048 steps serves
every macro, and a macro with fewer rows takes part only while the address
is below its depth. Each collar compares its own read data, and the macro
and address of the first failure are kept for the result register on
``wso``. Every collar registers the sequencer's commands on arrival, which
lets the macros far from the sequencer meet the 0.943 ns period. While
WS_MBIST is held, ``ing_ready`` is low and table accesses end with an
error. Configuration and counter accesses work as usual.

Floorplan
=========

The outline is an L, a square of side S from which the metering block
takes the north-east quarter (S/2 x S/2). The ingress pins lie on the west
edge and the egress pins on the south edge. APB, test, clock and reset pins
are on the north edge, the replication pins on the part of the east edge
below the notch, and the metering pins on both inner edges of the notch
close to the inner corner.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Contents
   * - west arm
     - the two VNI macros back to back in one 167 um column, hanging from
       the north strip into the south-west quarter, with the ingress and
       parser strip between it and the west edge, the endpoint and
       next-hop macros in columns east of it, and the lookup hub toward
       the inner corner
   * - north strip
     - APB, wrapper control and the memory-test sequencer
   * - south-west quarter, under the VNI column
     - parser, packet buffer and realignment, with the egress port
       registers along the south edge
   * - south-east quarter
     - a row of the attribute, bitmap and template macros along the notch,
       the encapsulation builder and flood logic south of them, and the
       replication port registers along the east edge

Every macro is oriented R0 or MY so that its pins, on its left edge in M4,
face a channel of logic. No macro stands at the north edge, at the notch
edges or at the inner corner, which are left to pins and logic. A channel
in front of a macro's pins is wide enough for three to five cells on each
input. Both streams pass the VNI column as they turn the corner of the L.

Pins on the west and east facing edges are on M4 and M6, and pins on the
north and south facing edges on M5 and M7. Signal routing stays on M1 to
M7 and leaves M8 and M9 to power. The delivered LEF draws the L outline on
its OVERLAP layer.

Power
=====

Power enters through bumps at a 50 um pitch across the L, VDD and VSS
alternating as on a checkerboard. Each bump drives the three M9 straps of
its net beneath its 16 um pad, and the grid continues down through the M8
mesh, the M7, M6 and M5 straps and the M2 and M1 rails to the
standard-cell rows. M8 and M9 carry only power, so their straps take the
widest metal that the rules allow, 2.0 um wide and 1.125 um apart on a
6.25 um pitch, which divides the bump pitch. The M5 straps stand on a
2.7 um pitch, half that of M6, so that the rails of each row reach a via
stack to M5 at least every 2.7 um for each supply. Most of the static drop
arises in this top mesh, where the current of the densely placed datapath
in the south-west quarter flows sideways from bumps up to 72 um away. The
static IR limit is given with the other margins in section Sizes and
margins.

Sizes and margins
=================

The outline follows from the synthesized netlist, and the other figures in
this section follow from the outline and from the schedule. The planned
size is the netlist that synthesis gives with the sizing parameter at its
smallest (``OPT_BYTES`` 16): about 75,000 cells, 24,000 of them flops, and
the nine macros. The outline was derived from it at RTL freeze, and it
serves as the worked example below.

Most of the flops lie in the packet buffer (16 entries of 512 bits), the
result queue (eight entries of about 515 bits) and the realignment
registers. The count stays well inside the ceiling of 100,000 cells.

Outline
-------

S is set at the floorplan stage for a starting utilization u of 50%. The
floorplan script reads the synthesized netlist, counts every flop at the
area of the scan flop that will replace it, and adds the macros. This
gives the area A of cells and macros, without the clock tree and later
repair buffers. The core keeps a margin m of 1.08 um inside the outline,
so the core of the L has the area (S - 2m)\ :sup:`2` - (S/2)\ :sup:`2`.
Setting this equal to A/u gives

.. code-block:: text

   S = (4m + sqrt(4m^2 + 3A/u)) / 1.5

which is rounded up to a multiple of 2.16 um, so that S and S/2 are both
whole numbers of standard-cell rows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item of the planned size
     - Count
     - Area each (um2)
     - Area (um2)
   * - scan flops (SDFHx1)
     - 24,000
     - 0.3645
     - 8,748
   * - other cells (average)
     - 51,000
     - 0.10
     - 5,100
   * - macros
     - 9
     -
     - 16,741
   * - A
     -
     -
     - 30,589

The average of 0.10 um2 for other cells lies between a two-input NAND
(0.058 um2) and an AO22 or XOR2 (0.131 um2), which suits a datapath of
multiplexers and XOR trees. A/u is then 61,178 um2 and the formula gives
288.49 um, so S is 289.44 um. Each quarter is 144.72 um on a side, the
core of the L is 61,586 um2, and the design started at 49.7%. The clock
gates of release 1.3 took the hold multiplexers of about 10,600 registers
out of the netlist (57,188 cells), which starts at 47.4% on the same
outline. The outline is kept for the chip's floorplan, so the start stays
under 50%, and the floorplan check lists this as a known miss.

The VNI pair is 40.7 um wide and 166.6 um tall. Under a north strip of
about 19 um it reaches 185.6 - S/2 um into the south-west quarter, which
is about 41 um. With its halo it takes about 50 um of that
quarter's width there and leaves the rest of the quarter to the parser,
buffer and realignment.

Port budgets
------------

The slice's share of a port path is the period less the external delay
and the 30 ps of setup uncertainty, measured to or from the port register
clocked at the mean arrival of the tree.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - Port
     - Period
     - External
     - Internal path to or from the port register
   * - ingress
     - 943 ps
     - 380 ps
     - 943 - 30 - 380 = 533 ps
   * - egress
     - 943 ps
     - 425 ps
     - 943 - 30 - 425 = 488 ps
   * - replication
     - 943 ps
     - 510 ps
     - 943 - 30 - 510 = 403 ps
   * - metering
     - 943 ps
     - 340 ps
     - 943 - 30 - 340 = 573 ps
   * - APB
     - 10 ns
     - 4 ns (40%)
     - 10 - 0.03 - 4 = 5.97 ns
   * - serial test port
     - 20 ns
     - 8 ns (40%)
     - 20 - 0.03 - 8 = 11.97 ns
   * - parallel test port
     - 10 ns
     - 4 ns (40%)
     - 10 - 0.03 - 4 = 5.97 ns

The tightest paths are ``egr_ready`` and ``rep_ready``, which are not
registered. ``egr_ready`` must reach the hold enables of about 1,150 egress
output and skid flops along the south edge within 488 ps, and ``rep_ready``
those of about 100 replication output flops and valid flags within 403 ps. Both need a buffer tree
placed from the pin.

Pins
----

Tracks are counted from the ASAP7 technology LEF and the platform's track
set-up, at a pitch of 48 nm on M4 and M5 and 64 nm on M6 and M7. Pins are
placed on every second track. The table is worked for the outline
(S = 289.44 um).

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 14 10 12

   * - Edge
     - Length (um)
     - Layers
     - Tracks
     - Pin places
     - Pins
     - Used
   * - west (ingress)
     - 289.44
     - M4, M6
     - 6,030 + 4,522
     - 5,276
     - 564
     - 11%
   * - south (egress)
     - 289.44
     - M5, M7
     - 6,030 + 4,522
     - 5,276
     - 569
     - 11%
   * - north (APB, test, clocks)
     - 144.72
     - M5, M7
     - 3,015 + 2,261
     - 2,638
     - 130
     - 5%
   * - east below the notch
     - 144.72
     - M4, M6
     - 3,015 + 2,261
     - 2,638
     - 97
     - 4%
   * - notch, both inner edges
     - 2 x 144.72
     - M4 to M7
     - 10,552
     - 5,276
     - 29
     - under 1%

The north edge carries 85 APB pins, 8 serial test pins, 33 parallel test
pins and 4 clock and reset pins. Even with all 564 ingress pins on the
south-west half of the west edge, 21% of the places are used.

Latency
-------

With the slice idle and egress ready, a first beat taken at edge 0 is in
the egress register at edge 15. Against the limit of 16 cycles the
schedule keeps 1 cycle in hand.

Credit loops
------------

The credit counters and ``ing_ready`` are both registers. A credit that
reaches its counter at edge x raises ``ing_ready`` at edge x + 1, and a
first beat can then be taken at edge x + 2. Packets start every two cycles
at full rate, so a loop of L cycles holds the credits of the packets that
start at edges 0, 2, and so on up to L - 1.

A replication credit taken by a first beat at edge 0 comes back when the
packet's descriptor leaves the replication queue for the port register, at
edge 12 at the earliest. The return is registered at that edge and reaches
the counter at edge 13, so a new first beat can take the credit at edge 15
and the loop is 15 cycles. The packets of edges 0, 2, 4, 6, 8, 10, 12 and
14 hold eight credits, and the packet of edge 16 takes the credit of the
packet of edge 0. Eight credits therefore sustain one packet every two
cycles, with none in hand. With six credits, six packets pass in every 15
cycles, which is 2.5 cycles per packet. An unused replication credit is
registered at edge 11 and comes back one cycle sooner.

A result credit comes back when its result is dequeued at edge 12, which
reaches the counter at that edge, so the loop is 14 cycles. It holds the
seven packets of edges 0 to 12, and the eight entries of the result queue
leave one in hand.

While the realignment stage keeps pace, a beat taken at edge t leaves the
packet buffer by edge t + 12. The first beat of a packet is read at the
packet's dequeue (edge 12), or earlier when it is read ahead, and the
following beats are read one a cycle. In the cycle before edge x,
``ing_ready`` counts the 11 beats of edges x - 12 to x - 2 in the buffer,
the beat of edge x - 1 in the port register and one beat that may be taken
at edge x. Against the 16 entries these 13 beats leave 3 in hand. A packet
whose output is longer than its input holds its beats longer, and the
buffer then fills until egress sets the rate.

Memory test
-----------

March C- makes ten accesses per address over 2048 addresses, which is
20,480 access cycles. The start synchronizer, the collar command registers
and the compare pipeline add a tail of under 100 cycles, so a run takes
about 20,600 cycles against the limit of 22,000, with about 1,400 cycles
in hand. At 0.943 ns a run lasts about 19.4 us, or about 1,000 ``wrck``
cycles of polling.

IR drop
-------

Each rail may drop 3% when the slice draws 1.25 times the power of the
heavier of two loads, encapsulation at full rate and the memory test on
all macros. Static drop is proportional to current, so the slice is held to 3% / 1.25 = 2.4% at the workload's
power. Each macro is charged its power at one access per cycle, although
the workload accesses it at most once in two cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Macro
     - Count
     - mW each
     - mW
   * - fakeram7_2048x39
     - 2
     - 4.0
     - 8.0
   * - fakeram7_256x256
     - 1
     - 4.0
     - 4.0
   * - fakeram_256x128
     - 3
     - 2.5
     - 7.5
   * - fakeram7_64x256
     - 1
     - 2.5
     - 2.5
   * - fakeram_256x64
     - 2
     - 1.5
     - 3.0
   * - total
     -
     -
     - 25.0

The memory test accesses each macro at most once per cycle, and macros
smaller than 2048 rows only in part of the run, while its logic toggles
far less than the datapath under traffic. All nine macros are read and
written together only over the first 64 addresses of each element, so the
memory test's power is taken over the first 110 cycles of the second
element (read 0, write 1), which the testbench marks with
``FIGURE mbist_window_start_ns`` and ``FIGURE mbist_window_end_ns``. The
same power and IR drop checks then run on that window and are held to the
same 2.4%. The slice is one level, so the whole 2.4% is its own.

Verification
============

A reference model in Python follows this specification, and the packet
cases that a generator writes carry the results the model expects. The
testbench checks itself against them while it inserts random gaps in
valid and ready, and compares egress beats, descriptors, meter requests
and counters. Three figures are printed, each measured with egress and
replication ready in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Traffic and measure
   * - ``FIGURE bytes_per_cycle``
     - egress bytes divided by cycles over a window of encapsulation
       traffic, with each inner frame 64N bytes less its outer header so
       that the output fills whole beats
   * - ``FIGURE cycles_per_packet``
     - cycles divided by packets for minimum IPv4 VXLAN traffic (64-byte
       inner frame, 50-byte outer header, 114 bytes on the fabric side),
       in a run for each direction, and in runs of flooded packets of the
       same size in both directions
   * - ``FIGURE latency_cycles``
     - largest count from edge 0 to the edge at which the first beat is in
       the egress register, over packets that enter an idle slice

The goals are at least 64 bytes per cycle, at most 2 cycles per packet and
at most 16 cycles of latency.

The memory-test run injects one stuck bit through the macro models (bit 17
of ``u_vni1`` address 1365 held at 0), and the bench expects the finished
test to report that macro and address.

Sign-off draws its mutants from the RTL, so the draw changes with it. Five
mutants of the draw on the present RTL survive the testbench. The project's
own tests catch three of them, and the other two cannot be told from the
design at the ports within this specification. A third mutant of that kind,
drawn for release 1.2, is kept in the table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Why the testbench does not see it, and what does
   * - test enable of ``u_lookup.u_edge4_gate`` inverted
     - The gate is then open in every functional cycle, so ``sum4`` loads
       in every cycle, and it is read only at the next stage's valid edge.
       ``make clock-gates`` requires every gate to pass exactly the edges
       that its enable asks for in the workload and memory-test runs, and
       fails on this mutant.
   * - ``~mem_we`` held at 0 in the read flag of the ``u_nh1`` collar
     - That collar then never compares, and the testbench's stuck bit is
       in ``u_vni1``. ``make mbist-macros`` runs the memory test with a
       stuck bit in each of the nine macros, and fails on this mutant.
   * - the clear of ``u_table_access.apb_reset_pending`` inverted, so that
       the flag toggles while the ``pclk`` side's reset is unseen
     - The ``clk`` side then leaves ARM one cycle after its own reset, as if
       it did not wait, which matters only for a request raised between the
       two sides' resets. The testbench's resets meet no access in that
       window. ``make tb-reset-access`` fails 301 of its 840 cases on this
       mutant.
   * - ``u_mbist.drain[2]`` stuck at 1
     - ``done`` rises four cycles earlier after the last read. A failure
       could arrive after it only from the last three reads of the last
       element, but any stuck bit fails an earlier read element first, and
       the specification bounds the tail only from above.
   * - ``u_lookup.valid6`` stuck at 1 in the logic of ``mtr_req_len``
     - ``mtr_req_len`` then loads in every cycle, but it holds the same
       value in every cycle in which ``mtr_req_valid`` is high, and the
       field is defined only with the valid.
   * - ``u_table_access`` strobe capture condition inverted (release 1.2's
       draw)
     - The strobe is then captured one ``clk`` edge earlier. It can differ
       only if ``access_strobe`` changes between two ``clk`` edges less
       than two ``pclk`` periods after the request fell, which needs a
       ``clk`` period longer than the ``pclk`` period, and no mode has one.

Sizing parameter
================

``OPT_BYTES`` is the inline Geneve option depth, from 16 to 64 bytes in
steps of 4, planned at 32. It sets the parser's option window and the range
of header lengths that the realignment stage and the encapsulation builder
handle, and it moves area more than any other choice. Options longer than
``OPT_BYTES`` take the exception path at the same throughput, and
encapsulation templates are limited to 32 bytes by their row whatever the
value.

``OPT_BYTES`` is 16. The first synthesis was run at every legal value, and
16 comes nearest the estimate of 50,000 cells, with 73,227 cells against
78,468 at 64. The parameter moves the count by only 7%; the rest is set by
the packet buffer, the result queue and the realignment registers. With 16
bytes inline, Geneve packets with more than four words of options, and
encapsulation templates longer than four words, take exception 1.

RTL freeze
==========

The RTL is frozen at commit ``ffc93a2``, the last change to ``rtl/``, after
the first whole sign-off run found nothing in the RTL to change. The bench,
equivalence and coverage (99.6% of lines and 99.1% of branches) passed, and
its misses lay in the bench's start-up checks on gate-level runs and in the
list of test-mode crossings. From freeze on, CI also runs sign-off's
coverage check, and any RTL change needs a reason from a report, a review or
a failing test, recorded in the run records. The outline, a square of
289.44 um side less its north-east quarter, was taken from the synthesized
netlist at freeze at 50% starting utilization. It is a fixed number in the
floorplan since then, so a netlist change no longer moves it, and its
bounding box of 83,776 um2 is a limit of sign-off.
