==========
Interfaces
==========

The slice has four packet ports on ``clk`` (ingress, egress, replication
descriptor and metering), an APB4 slave on ``pclk`` and an IEEE 1500 wrapper
with a serial port on ``wrck`` and a 16-chain parallel port. Every functional
input is captured in a port register and every functional output is driven
from a register, with two exceptions: ``egr_ready`` and ``rep_ready`` drive
the hold enables of their output registers directly (and ``egr_ready``
those of the egress skid register too). The port
registers are also the wrapper's boundary cells. The 1500 ports are not
registered.

Conventions
===========

Byte n of a 512-bit beat is ``data[8n+7:8n]``, and byte 0 is the first on
the wire. Header fields of more than one byte are in network order, so a
field in bytes 12 and 13 has the value ``{byte12, byte13}``.

Every beat but the last of a packet carries 64 valid bytes. On the end beat
``*_bytes`` gives the number of valid bytes, 1 to 64 (64 is ``7'd64``).
Bytes past that count are ignored on ingress and driven as zero on egress.
Descriptor fields are valid with ``*_sop``. The slice ignores ingress
descriptor inputs on other beats and drives the egress descriptor outputs to
zero on them.

A transfer takes place at a rising edge of ``clk`` at which valid and ready
are both high at the pins. A beat on offer with ready low must be held
unchanged, together with its sideband and descriptor, until it is taken.

Ports
=====

The budget column gives the external delay that the surroundings use in the
functional and memory-test modes, counted from the rising edge of the port's
clock at the slice's registers, at the mean latency of its tree (Integration
notes, section Insertion delay and skew). What is left of the period, less
30 ps of uncertainty, is the slice's own share (see the Specification,
section Port budgets). In the scan and serial modes every port has 40% of
its clock's period. Inputs are driven by a BUFx4_ASAP7_75t_R and outputs see
10 fF.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 6 6 8 16 52

   * - Name
     - Width
     - Dir
     - Edge
     - Timing
     - Meaning
   * - ``clk``
     - 1
     - in
     - north
     - 0.943 ns
     - Core clock. Carries the scan clock (10 ns) in the parallel test
       instructions.
   * - ``rst_n``
     - 1
     - in
     - north
     - asynchronous
     - Core reset, active low.
   * - ``pclk``
     - 1
     - in
     - north
     - 10 ns
     - APB clock. Carries the scan clock (10 ns) in the parallel test
       instructions.
   * - ``presetn``
     - 1
     - in
     - north
     - asynchronous
     - APB reset, active low.

No two of the three clocks are related. Each clock may run slower than its
period in the table, as long as the ``clk`` period stays at most a quarter
of the ``pclk`` period. Each reset is asserted asynchronously and released
through a synchronizer of its own domain. ``wrck`` and ``wrstn`` belong to
the serial test port.

Ingress
-------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 8 58

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``ing_data``
     - 512
     - in
     - west
     - 380 ps
     - Packet bytes.
   * - ``ing_valid``
     - 1
     - in
     - west
     - 380 ps
     - A beat is on offer.
   * - ``ing_ready``
     - 1
     - out
     - west
     - 380 ps
     - The slice takes a beat at the next edge.
   * - ``ing_sop``
     - 1
     - in
     - west
     - 380 ps
     - First beat of a packet. The descriptor fields are valid.
   * - ``ing_eop``
     - 1
     - in
     - west
     - 380 ps
     - Last beat of a packet.
   * - ``ing_bytes``
     - 7
     - in
     - west
     - 380 ps
     - Valid bytes of the end beat, 1 to 64.
   * - ``ing_dir``
     - 1
     - in
     - west
     - 380 ps
     - 0 encapsulation (from a local port), 1 decapsulation (from the
       fabric).
   * - ``ing_len``
     - 14
     - in
     - west
     - 380 ps
     - Packet length in bytes, 1 to 16383.
   * - ``ing_port``
     - 6
     - in
     - west
     - 380 ps
     - Ingress port of the switch.
   * - ``ing_bd``
     - 10
     - in
     - west
     - 380 ps
     - Bridge domain of the frame (encapsulation only).
   * - ``ing_dest``
     - 10
     - in
     - west
     - 380 ps
     - Destination endpoint index ``{way, set}`` in bits 8 to 0, or 1023
       for flood (encapsulation only).

Egress
------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 8 58

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``egr_data``
     - 512
     - out
     - south
     - 425 ps
     - Packet bytes.
   * - ``egr_valid``
     - 1
     - out
     - south
     - 425 ps
     - A beat is on offer.
   * - ``egr_ready``
     - 1
     - in
     - south
     - 425 ps
     - The receiver takes the beat at the next edge. Not registered.
   * - ``egr_sop``
     - 1
     - out
     - south
     - 425 ps
     - First beat of a packet. The descriptor fields are valid.
   * - ``egr_eop``
     - 1
     - out
     - south
     - 425 ps
     - Last beat of a packet.
   * - ``egr_bytes``
     - 7
     - out
     - south
     - 425 ps
     - Valid bytes of the end beat, 1 to 64. Not defined on other beats.
   * - ``egr_dir``
     - 1
     - out
     - south
     - 425 ps
     - ``ing_dir`` of the packet.
   * - ``egr_len``
     - 14
     - out
     - south
     - 425 ps
     - Length of the packet as it leaves, in bytes.
   * - ``egr_port``
     - 6
     - out
     - south
     - 425 ps
     - ``ing_port`` of the packet.
   * - ``egr_bd``
     - 10
     - out
     - south
     - 425 ps
     - Bridge domain (see Egress descriptor).
   * - ``egr_dest``
     - 10
     - out
     - south
     - 425 ps
     - Endpoint index, or 1023 (see Egress descriptor).
   * - ``egr_exception``
     - 3
     - out
     - south
     - 425 ps
     - 0, or the exception code of a packet forwarded unmodified.
   * - ``egr_color``
     - 2
     - out
     - south
     - 425 ps
     - Meter color (see Egress descriptor).

Replication descriptor
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 14 8 52

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``rep_valid``
     - 1
     - out
     - east, below the notch
     - 510 ps
     - A descriptor is on offer.
   * - ``rep_ready``
     - 1
     - in
     - east, below the notch
     - 510 ps
     - The replicator takes the descriptor at the next edge. Not
       registered.
   * - ``rep_bitmap``
     - 64
     - out
     - east, below the notch
     - 510 ps
     - Pruned port bitmap, bit p for port p.
   * - ``rep_bd``
     - 10
     - out
     - east, below the notch
     - 510 ps
     - Bridge domain.
   * - ``rep_port``
     - 6
     - out
     - east, below the notch
     - 510 ps
     - ``ing_port`` of the packet.
   * - ``rep_len``
     - 14
     - out
     - east, below the notch
     - 510 ps
     - ``egr_len`` of the packet.
   * - ``rep_dir``
     - 1
     - out
     - east, below the notch
     - 510 ps
     - ``ing_dir`` of the packet.

Metering
--------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 14 8 50

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``mtr_req_valid``
     - 1
     - out
     - notch, both inner edges
     - 340 ps
     - Request, high for one cycle.
   * - ``mtr_req_id``
     - 10
     - out
     - notch
     - 340 ps
     - Meter index, the packet's bridge domain.
   * - ``mtr_req_len``
     - 14
     - out
     - notch
     - 340 ps
     - ``ing_len`` of the packet.
   * - ``mtr_req_dir``
     - 1
     - out
     - notch
     - 340 ps
     - ``ing_dir`` of the packet.
   * - ``mtr_rsp_valid``
     - 1
     - in
     - notch
     - 340 ps
     - Response, three cycles after the request.
   * - ``mtr_rsp_color``
     - 2
     - in
     - notch
     - 340 ps
     - 0 green, 1 yellow, 2 red, 3 treated as red.

APB
---

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 14 52

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``apb_psel``
     - 1
     - in
     - north
     - 40% of pclk
     - Select.
   * - ``apb_penable``
     - 1
     - in
     - north
     - 40% of pclk
     - Access phase.
   * - ``apb_pwrite``
     - 1
     - in
     - north
     - 40% of pclk
     - 1 write, 0 read.
   * - ``apb_paddr``
     - 12
     - in
     - north
     - 40% of pclk
     - Byte address of a 32-bit register; bits 1 and 0 must be 0.
   * - ``apb_pwdata``
     - 32
     - in
     - north
     - 40% of pclk
     - Write data.
   * - ``apb_pstrb``
     - 4
     - in
     - north
     - 40% of pclk
     - Byte strobes of a write.
   * - ``apb_prdata``
     - 32
     - out
     - north
     - 40% of pclk
     - Read data, valid with ``apb_pready`` on a read.
   * - ``apb_pready``
     - 1
     - out
     - north
     - 40% of pclk
     - Ends the access, high for one cycle.
   * - ``apb_pslverr``
     - 1
     - out
     - north
     - 40% of pclk
     - Error response, valid with ``apb_pready``.

IEEE 1500 serial port
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 14 52

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``wrck``
     - 1
     - in
     - north
     - 20 ns
     - Wrapper clock.
   * - ``wrstn``
     - 1
     - in
     - north
     - asynchronous
     - Wrapper reset, active low.
   * - ``selectwir``
     - 1
     - in
     - north
     - 40% of wrck
     - 1 selects the WIR, 0 the data register of the instruction.
   * - ``shiftwr``
     - 1
     - in
     - north
     - 40% of wrck
     - Shift the selected register.
   * - ``capturewr``
     - 1
     - in
     - north
     - 40% of wrck
     - Capture into the selected register.
   * - ``updatewr``
     - 1
     - in
     - north
     - 40% of wrck
     - Update the WIR.
   * - ``wsi``
     - 1
     - in
     - north
     - 40% of wrck
     - Serial input.
   * - ``wso``
     - 1
     - out
     - north
     - 40% of wrck
     - Serial output, from the last bit of the selected register.

IEEE 1500 parallel port
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 14 52

   * - Name
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``wpi``
     - 16
     - in
     - north
     - 40% of the scan clock
     - Scan inputs, bit i for chain i.
   * - ``wpo``
     - 16
     - out
     - north
     - 40% of the scan clock
     - Scan outputs, bit i for chain i. 0 outside WP_INTEST and WP_EXTEST.
   * - ``wpc_shift``
     - 1
     - in
     - north
     - 40% of the scan clock
     - Scan enable in WP_INTEST and WP_EXTEST.

The module header lists the ports in the order of the tables above, with
``wrck`` and ``wrstn`` at the head of the serial port.

Streams
=======

Ingress
-------

``ing_ready`` is a register. In functional mode it is low while the core is
in reset and while buffer space or credits could run out before a change of
``ing_ready`` takes effect. It is also low for the cycle that follows an
edge at which a one-beat packet (with ``ing_sop`` and ``ing_eop`` both high)
is taken, so first beats are taken at least two cycles apart. Its value
under the test instructions is given in Test access. The source may leave
``ing_valid`` low between the beats of a packet, and such gaps delay the
packet's lookups by as many cycles.

``ing_len`` must agree with the beats (``ceil(ing_len/64)`` beats, the end
beat holding ``ing_len - 64 * (beats - 1)`` bytes). An encapsulation frame
must be at least 14 and at most 16,277 bytes long, which is 16,383 less
the longest outer header (106 bytes), so that ``egr_len`` fits in 14 bits.
The slice does not check this limit.

Egress and replication
----------------------

A beat on ``egr_*`` and a descriptor on ``rep_*`` are held while the
receiver's ready is low. Because ``egr_ready`` and ``rep_ready`` act on the
output registers in the same cycle, the receiver may lower ready in any
cycle, and no beat or descriptor is lost or repeated. ``egr_valid`` may be
low between the beats of a packet. Descriptors leave in the order of their
packets. Egress beats and descriptors are independent streams, and neither
waits for the other. While ``egr_valid`` or ``rep_valid`` is low, the other outputs
of that port carry no defined value, and the receiver must not use them.

When the slice is idle, egress is ready and the first three beats of a
packet (all of them in a shorter packet) come without a gap, its first beat
is in the egress register 15 cycles after the edge at which the first beat
was taken. The Specification, section Pipeline, gives the schedule.

Packet processing
=================

Each packet takes exactly one of three outcomes: forwarded with its tunnel
header inserted or removed, forwarded unmodified with an exception code, or
dropped and counted. Flooded packets that are forwarded also give a
replication descriptor. In both directions the parser reads every byte past
``ing_len`` as zero.

Encapsulation
-------------

The frame is an inner Ethernet frame from a local port. The slice parses
the destination and source MAC addresses, up to two VLAN tags (TPID 0x8100
or 0x88A8 at the ethertype position) and the final ethertype. An inner IPv4
header has ethertype 0x0800 and version 4, and its ECN is the low two bits
of its second byte. An inner IPv6 header has ethertype 0x86DD and version 6,
and its ECN is the low two bits of the traffic class. An encapsulation frame
is never malformed and takes no parser exception.

The bridge domain is ``ing_bd``. Its attribute word and bitmap are in row
``ing_bd[9:2]``, word ``ing_bd[1:0]``, of their tables. ``ing_dest`` selects
one of three cases.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - ``ing_dest``
     - Outcome
   * - 1023
     - Flood. No endpoint or next-hop row is read. The frame is forwarded
       unmodified with ``egr_exception`` 0 and ``egr_dest`` 1023, and with
       a replication descriptor whose bitmap is the domain bitmap with bit
       ``ing_port`` cleared. The fabric member mask is not applied. An
       empty bitmap drops the frame as empty flood bitmap.
   * - 512 to 1022
     - Dropped, next hop invalid.
   * - 0 to 511
     - Unicast to endpoint ``{way = ing_dest[8], set = ing_dest[7:0]}``.
       Rows ``ep{way}[set]`` and ``nh{way}[set]`` are read. A next-hop row
       whose valid bit is 0 drops the packet as next hop invalid.

A unicast frame leaves with an outer header of H bytes in front of it. The
header is IPv4 when the endpoint address has the mapped form
``::ffff:a.b.c.d`` (bytes 0 to 9 zero, bytes 10 and 11 0xFF), and IPv6
otherwise. The tunnel is Geneve when the attribute word's Geneve bit is set,
and VXLAN otherwise. L is ``ing_len`` and OPT is the option length in bytes
(0 for VXLAN, four times the template length for Geneve).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Header
     - Field
     - Value
   * - Ethernet
     - destination, source
     - next-hop MAC, SRC_MAC
   * - Ethernet
     - 802.1Q tag, only when the next hop's VLAN bit is set
     - 0x8100, PCP 0, DEI 0, VID from the next-hop row
   * - Ethernet
     - ethertype
     - 0x0800 or 0x86DD
   * - IPv4
     - version and IHL, TOS
     - 0x45, ``{6'b0, ECN}``
   * - IPv4
     - total length, identification
     - ``20 + 8 + 8 + OPT + L``, 0
   * - IPv4
     - flags and fragment offset
     - DF from the next-hop row, MF 0, offset 0
   * - IPv4
     - TTL, protocol, checksum
     - hop limit of TUNNEL_CTRL, 17, one's-complement header checksum
   * - IPv4
     - source, destination
     - SRC_IPV4, endpoint address bytes 12 to 15
   * - IPv6
     - version, traffic class, flow label
     - 6, ``{6'b0, ECN}``, 0
   * - IPv6
     - payload length, next header, hop limit
     - the UDP length, 17, hop limit of TUNNEL_CTRL
   * - IPv6
     - source, destination
     - SRC_IPV6, endpoint address
   * - UDP
     - source port
     - ``16'hC000 | H16[13:0]``
   * - UDP
     - destination port, length, checksum
     - VXLAN or Geneve port of UDP_PORTS, ``8 + 8 + OPT + L``, 0
   * - VXLAN
     - 8 bytes
     - 0x08, 0x00, 0x00, 0x00, VNI (3 bytes), 0x00
   * - Geneve
     - 8 bytes
     - ``{2'b00, opt_len[5:0]}``, 0x00, 0x65, 0x58, VNI (3 bytes), 0x00
   * - Geneve
     - options
     - template row bytes 0 to OPT - 1

The VNI is the attribute word's VNI, and the Geneve ``opt_len`` is the
template length in 4-byte words. The ECN field is the inner ECN when the
next hop's ECN-copy bit is set and the inner frame is IPv4 or IPv6, and 0
otherwise. H is ``14 + 4 * vlan + (20 or 40) + 8 + 8 + OPT``, from 50 to
106 bytes and always even, and ``egr_len`` is ``L + H``.

The entropy value H16 is the XOR of 16-bit words of the inner frame, each
taken in network order:

* the destination and source MAC addresses (six words) and the final
  ethertype;
* for IPv4 with version 4, the source and destination addresses (four
  words) and ``{8'h00, protocol}``, and when IHL is 5 and the protocol is 6
  or 17, the source and destination ports;
* for IPv6 with version 6, the source and destination addresses (sixteen
  words) and ``{8'h00, next header}``, and when the next header is 6 or 17,
  the ports at offset 40 of the IPv6 header.

In a Geneve domain a template length greater than 8 words or greater than
``OPT_BYTES/4`` sends the packet out unmodified with exception 1. A VXLAN
domain uses no template, so its template length is never checked.

Decapsulation
-------------

The packet comes from the fabric with an outer header. The slice parses
the outer MAC addresses, up to two VLAN tags (0x8100 or 0x88A8), the
ethertype, the IP header, UDP and the tunnel header, and judges them in the
order of the table below. An IPv4 header with options, an IPv6 next header
other than UDP, an unknown UDP port, a Geneve version other than 0 and
options longer than ``OPT_BYTES`` each end the parse, and no later row is
checked for the packet. The IPv4 checks of version, protocol and fragment
apply in every case. The two length rows at the end apply only to a packet
parsed up to its inner frame, that is VXLAN, or Geneve with OPT within
``OPT_BYTES``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Condition
     - Outcome
   * - ethertype neither 0x0800 nor 0x86DD
     - malformed
   * - IPv4 with version not 4, protocol not 17, MF set or a nonzero
       fragment offset
     - malformed
   * - IPv4 with IHL not 5
     - exception 2
   * - IPv6 with version not 6
     - malformed
   * - IPv6 with next header not 17
     - exception 2
   * - UDP destination port equal to neither port of UDP_PORTS
     - exception 3
   * - VXLAN with flag bit I (bit 3 of the first byte) clear
     - malformed
   * - Geneve with version (bits 7 and 6 of the first byte) not 0
     - exception 3
   * - Geneve with protocol type not 0x6558
     - malformed
   * - Geneve with OPT (``4 * opt_len``) greater than ``OPT_BYTES``
     - exception 1
   * - Geneve option that runs past OPT
     - malformed
   * - Geneve option with the critical bit (bit 7 of its type) set
     - exception 4
   * - ``ing_len`` less than ``S + 14``
     - malformed
   * - ``S + 14`` greater than 128
     - exception 1

When the two ports of UDP_PORTS are set equal, a packet to that port is
VXLAN. The option walk goes from option to option until it arrives at byte
OPT of the option area. It sees only the first 128 bytes of the packet, so
an option whose header starts at byte 126 or later is not judged, and the
packet takes exception 1 by the last row. An option is a 4-byte header of
class, type and a 5-bit length, followed by four times that length in
bytes. S is the outer header length,
``14 + 4 * tags + (20 or 40) + 8 + 8 + OPT``, and is always even. The last
row can only occur when ``OPT_BYTES`` is 40 or more.

The VNI table is read in both ways at the two hashes of the 24-bit VNI:

* ``h0 = vni[10:0] ^ vni[21:11] ^ {9'b0, vni[23:22]}`` into ``vni0``;
* ``h1 = vni[23:13] ^ vni[12:2] ^ {vni[1:0], 9'b0}`` into ``vni1``.

A way hits when its row is valid, its VNI matches and it allows the
packet's tunnel type. When both ways hit, way 0 wins. No hit drops the
packet as VNI miss. The hit row's bridge domain selects the attribute word
and bitmap as in encapsulation, and an attribute word whose valid bit is 0
drops the packet as domain invalid.

When the hit row's source-check bit is set, the outer source address (IPv4
in the mapped form) is checked. The set is the XOR of its 16 bytes, and way
w hits when ``ep{w}[set]`` equals the address and ``nh{w}[set]`` is valid.
Way 0 wins. No hit drops the packet as source endpoint miss.

A packet is flooded when its inner destination MAC (bytes S to S + 5) is
multicast or broadcast, that is, bit 0 of byte S is 1. Its bitmap is the
domain bitmap with the fabric member mask and bit ``ing_port`` cleared. An
empty bitmap drops the packet as empty flood bitmap. A packet with a bitmap left
leaves on egress and also gives a replication descriptor.

A forwarded packet leaves as its inner frame, bytes S onwards, and
``egr_len`` is ``ing_len - S``.

Decision
--------

One reason decides each packet, taken in this order:

#. malformed (dropped);
#. a parser exception (forwarded unmodified), and of several the first in
   the order 2, 3, 1, 4;
#. in decapsulation VNI miss, then source endpoint miss, then domain
   invalid, and in encapsulation next hop invalid, then domain invalid
   (dropped);
#. in encapsulation unicast to a Geneve domain, a template that is too long
   (exception 1, forwarded unmodified);
#. meter red (dropped);
#. an empty flood bitmap (dropped).

A packet forwarded unmodified leaves with its input bytes and ``egr_len``
equal to ``ing_len``. A dropped packet gives no egress beat and no
replication descriptor, and increments the counter of its reason.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Exception
   * - 1
     - Options longer than ``OPT_BYTES``, an inner header that ends beyond
       byte 128, or in a Geneve domain an encapsulation template longer than
       8 words or ``OPT_BYTES/4`` words.
   * - 2
     - IPv4 options, or an IPv6 next header other than UDP.
   * - 3
     - Unknown UDP destination port, or Geneve version not 0.
   * - 4
     - Geneve option with the critical bit set.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Reason
     - Name
     - Counter
   * - 0
     - VNI miss
     - DROP_CNT0
   * - 1
     - source endpoint miss
     - DROP_CNT1
   * - 2
     - domain invalid
     - DROP_CNT2
   * - 3
     - next hop invalid
     - DROP_CNT3
   * - 4
     - meter red
     - DROP_CNT4
   * - 5
     - malformed
     - DROP_CNT5
   * - 6
     - empty flood bitmap
     - DROP_CNT6

Egress descriptor
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Field
     - Encapsulation
     - Decapsulation
   * - ``egr_dir``
     - 0
     - 1
   * - ``egr_len``
     - ``L + H``, or ``ing_len`` when unmodified
     - ``ing_len - S``, or ``ing_len`` with an exception
   * - ``egr_port``
     - ``ing_port``
     - ``ing_port``
   * - ``egr_bd``
     - ``ing_bd``
     - BD of the VNI hit, 0 with an exception
   * - ``egr_dest``
     - ``ing_dest`` (1023 for a flood)
     - ``{1'b0, way, set}`` of the source hit, 1023 when the check is off
       or with an exception
   * - ``egr_exception``
     - exception code, 0 when encapsulated and for a flood
     - exception code, 0 when stripped
   * - ``egr_color``
     - response color when metered, else 0
     - response color when metered, else 0

An encapsulation packet keeps ``ing_bd`` and ``ing_dest`` whatever its
outcome. A decapsulation packet with a parser exception uses no lookup
result, sends no meter request and gives no replication descriptor.

A metered packet that is forwarded normally leaves with color 0 or 1,
because red drops it. A metered encapsulation packet that takes exception 1
leaves with the color as received, 0 to 3, because the template check comes
before meter red in the decision. Every other exception packet has color 0.

Metering
--------

A packet is metered when it is not malformed, has no parser exception, hit
the VNI table and passed the source check (decapsulation) or has a valid
next hop or floods (encapsulation), and has metering enabled. Decapsulation
packets use the meter bit of their VNI row, and encapsulation packets the
``meter_encap`` bit of TUNNEL_CTRL. A request is not withdrawn when the
packet is later dropped as domain invalid or sent out with exception 1.

The request register is loaded at an edge E (slot edge 7), so
``mtr_req_valid`` is high for the cycle after E with the request fields.
The response is captured in the input port register at edge E + 3 (slot
edge 10). A meter that registers the request at edge E + 1 drives its
response from edge E + 2. Requests are at least two cycles apart.
``mtr_rsp_valid`` low at edge E + 3 counts as green, and a response at any
edge that is not three cycles after a request is ignored. Red and 3 drop
the packet as meter red, unless it has taken exception 1 first.

Replication descriptor
----------------------

A descriptor is queued for every forwarded flood: an encapsulation packet
with ``ing_dest`` 1023, or a decapsulated packet whose inner destination
MAC is multicast or broadcast. ``rep_bitmap`` is the pruned bitmap,
``rep_bd`` the bridge domain, ``rep_port`` the ingress port, ``rep_len``
the egress length and ``rep_dir`` the direction. The replicator sends
fabric copies of an encapsulation flood back into a slice with a real
endpoint index in ``ing_dest``.

Tables
======

Software writes whole rows. An index is written ``table[index]`` below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - Table
     - Rows
     - Width
     - Row bits
   * - ``vni0``, ``vni1``
     - 2048
     - 39
     - [38] valid, [37:14] VNI, [13:4] BD, [3] allow VXLAN, [2] allow
       Geneve, [1] source check, [0] meter enable
   * - ``ep0``, ``ep1``
     - 256
     - 128
     - [127:0] IPv6 address as a big-endian number (address byte 0 in
       [127:120]), IPv4 as ``::ffff:a.b.c.d``
   * - ``nh0``, ``nh1``
     - 256
     - 64
     - [63] valid, [62:15] outer destination MAC (MAC byte 0 in [62:55]),
       [14] VLAN present, [13:2] VLAN ID, [1] DF, [0] ECN copy
   * - ``attr``
     - 256
     - 128
     - four 32-bit words, word k in [32k+31:32k] for ``BD[1:0] = k``. Word
       bits: [31:8] VNI, [7:2] template index, [1] Geneve, [0] valid
   * - ``bmap``
     - 256
     - 256
     - four 64-bit bitmaps, bitmap k in [64k+63:64k] for ``BD[1:0] = k``,
       bit p for port p
   * - ``tmpl``
     - 64
     - 256
     - 32 option bytes, row byte n in [8n+7:8n]
   * - template length
     - 64
     - 4
     - length in 4-byte words, 0 to 15 (see Encapsulation for the values
       that take exception 1)

The template row and its length are updated together, in one ``clk``
cycle. No reset clears the macros.

Registers
=========

Access
------

Addresses are byte addresses of 32-bit registers. Because the APB inputs
and outputs are registered, every access has at least one wait state. The
access ends with ``apb_pready`` high for one cycle, with ``apb_pslverr``
and, on a read, ``apb_prdata``. ``apb_pstrb`` applies byte by byte to every
writable register but the drop counters. Reserved bits read 0 and writes to
them are ignored. A write to ID or STATUS is ignored and ends without an
error. An unmapped address, which includes any address whose bits 1 and 0
are not both 0, ends with an error and has no effect. An access
that ends with an error leaves TABLE_CMD and STAGE0 to STAGE7 unchanged.

Local registers live on the ``pclk`` side and answer without the handshake.
Forwarded registers and table accesses cross to the ``clk`` side, and their
access waits until the ``clk`` side has completed it. While STATUS.core_reset
is 1, every forwarded access and every write to TABLE_CMD ends with an
error and has no effect. While the wrapper holds WS_MBIST, every write to
TABLE_CMD ends with an error and has no effect, and configuration and
counter accesses work as usual.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Side
   * - 0x000
     - ID
     - RO
     - 0x5647_0100
     - local
   * - 0x004
     - STATUS
     - RO
     - see fields
     - local
   * - 0x010
     - SRC_MAC_HI
     - RW
     - 0
     - forwarded
   * - 0x014
     - SRC_MAC_LO
     - RW
     - 0
     - forwarded
   * - 0x018
     - SRC_IPV4
     - RW
     - 0
     - forwarded
   * - 0x020 to 0x02C
     - SRC_IPV6_0 to SRC_IPV6_3
     - RW
     - 0
     - forwarded
   * - 0x030
     - UDP_PORTS
     - RW
     - 0x17C1_12B5
     - forwarded
   * - 0x034
     - FABRIC_MASK_LO
     - RW
     - 0
     - forwarded
   * - 0x038
     - FABRIC_MASK_HI
     - RW
     - 0
     - forwarded
   * - 0x03C
     - TUNNEL_CTRL
     - RW
     - 0x0000_0040
     - forwarded
   * - 0x040 to 0x058
     - DROP_CNT0 to DROP_CNT6
     - RO, write clears
     - 0
     - forwarded
   * - 0x100 to 0x11C
     - STAGE0 to STAGE7
     - RW
     - 0
     - local
   * - 0x120
     - TABLE_CMD
     - RW
     - 0
     - local, a write starts a table access

Forwarded registers are reset by ``rst_n``, local registers by
``presetn``.

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Field
   * - STATUS
     - [0]
     - core_reset: the core is in reset (``rst_n`` as seen on ``pclk``)
   * - STATUS
     - [1]
     - busy: a forwarded access or a table access is in progress, or its
       request and acknowledge have not both returned low yet
   * - SRC_MAC_HI
     - [15:0]
     - MAC bytes 0 and 1, byte 0 in [15:8]
   * - SRC_MAC_LO
     - [31:0]
     - MAC bytes 2 to 5, byte 2 in [31:24]
   * - SRC_IPV4
     - [31:0]
     - outer IPv4 source, first byte in [31:24]
   * - SRC_IPV6_n
     - [31:0]
     - outer IPv6 source bytes 4n to 4n + 3, byte 4n in [31:24]
   * - UDP_PORTS
     - [15:0]
     - VXLAN port, reset 4789
   * - UDP_PORTS
     - [31:16]
     - Geneve port, reset 6081
   * - FABRIC_MASK_LO
     - [31:0]
     - fabric member ports 31 to 0, bit p for port p
   * - FABRIC_MASK_HI
     - [31:0]
     - fabric member ports 63 to 32, bit p - 32 for port p
   * - TUNNEL_CTRL
     - [7:0]
     - hop limit (IPv4 TTL, IPv6 hop limit), reset 64
   * - TUNNEL_CTRL
     - [8]
     - meter_encap: meter encapsulation packets, reset 0
   * - DROP_CNT0 to 6
     - [31:0]
     - packets dropped for reasons 0 to 6, wrapping. A write clears the
       counter, whatever ``apb_pstrb`` holds.
   * - STAGE0 to 7
     - [31:0]
     - row bits ``[32k+31:32k]`` in STAGEk
   * - TABLE_CMD
     - [3:0]
     - table: 0 vni0, 1 vni1, 2 ep0, 3 ep1, 4 attr, 5 bmap, 6 nh0, 7 nh1,
       8 tmpl
   * - TABLE_CMD
     - [14:4]
     - row index
   * - TABLE_CMD
     - [19:16]
     - template length (table 8 only)
   * - TABLE_CMD
     - [24]
     - 1 write, 0 read

Table access
------------

A row is written by loading STAGE0 to STAGE7 with the row (bits above the
row width are ignored) and then writing TABLE_CMD with bit 24 set. For the
template table the length in TABLE_CMD[19:16] is written with the row. A row
is read by writing TABLE_CMD with bit 24 clear. The read fills STAGE0 to
STAGE7 with the row, bits above its width reading 0, and for the template
table also TABLE_CMD[19:16]. In both cases the write to TABLE_CMD ends only
when the ``clk`` side has done the access. A table number above 8, or an
index at or above the table's depth, ends with an error and makes no
access. Reading TABLE_CMD is local and returns its contents.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Table write and a lookup of the same row
     - The lookup reads the old row or the new row whole. Rows of
       different tables are independent, so a packet can see the new row of
       one table and the old row of another.
   * - Template rewrite and packets already queued
     - Every packet carries the old template row and length or the new ones
       whole, fixed when its template is read. A packet that read the old
       template leaves with it after the rewrite.
   * - Configuration write and packets in flight
     - Each packet uses the old or the new value of each register field
       throughout, and its IPv4 checksum matches the header it is sent
       with. Fields written by separate accesses, and the hop limit and
       meter_encap of TUNNEL_CTRL, can take effect between the samples of
       one packet.
   * - Counter read and an increment
     - The value read is the counter at one ``clk`` edge. An increment at
       that edge is either included or not, and is never lost.
   * - Counter clear and an increment
     - The clear takes effect first and the increment of that ``clk``
       cycle is added, so the counter reads 1. Earlier increments are
       cleared.
   * - Two APB accesses
     - Sequential by the protocol. A table access is complete when its
       access ends, so a following read of STAGE0 to STAGE7 returns its
       row.
   * - APB access and ``rst_n``
     - Local registers are unaffected. While STATUS.core_reset is 1,
       forwarded accesses and TABLE_CMD writes end with an error and no
       effect. If ``rst_n`` asserts during an access, that access ends with
       an error, unless its acknowledge reaches the ``pclk`` side before
       STATUS.core_reset rises, up to three ``pclk`` cycles after ``rst_n``
       falls; it then completes normally. A write it carried may have taken
       effect, whole, before the reset, and a table row written by it holds
       the old or the new contents whole.
   * - First access after ``rst_n`` ends
     - STATUS.core_reset falls at the fourth ``pclk`` edge after ``rst_n``
       rises.
       An access that starts before it falls either ends with an error and
       no effect, or is completed normally. A request from before the
       reset is never carried out after it. Software waits for
       STATUS.core_reset to read 0.
   * - APB access and ``presetn``
     - An access under way is abandoned without ``apb_pready``, and the
       local registers return to their reset values. The configuration,
       counters and tables are unchanged. A forwarded access or table
       access that had already crossed may still be completed on the
       ``clk`` side, whole, and its read data are discarded.
   * - First access after ``presetn`` ends
     - An access may start in the first ``pclk`` cycle after ``presetn``
       rises. It is held with ``apb_pready`` low until the APB logic has
       left reset and until any access left over from before the reset has
       finished (STATUS.busy), and then completes normally.
   * - APB access and ``wrstn``
     - No effect on the access. If the wrapper held a test instruction, the
       slice returns to functional mode (see Test access).
   * - First access after ``wrstn`` ends
     - No effect on the access.
   * - Table access and the memory test
     - A write to TABLE_CMD ends with an error and no effect while the
       wrapper holds WS_MBIST. Configuration and counter accesses are not
       affected.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - Packets in flight are lost. ``ing_ready`` is low, and ``egr_valid``,
       ``rep_valid`` and ``mtr_req_valid`` are low, so a packet on offer
       can be cut short and its receiver must discard it. Configuration
       registers and counters return to their reset values. The meter
       response to a request made before the reset is ignored. ``ing_ready``
       rises within six ``clk`` cycles of the release, and the first packet
       offered is then processed normally.
   * - ``presetn``
     - APB as described above. Traffic and the ``clk`` side are unaffected.
   * - ``wrstn``
     - The WIR holds WS_BYPASS at once, without a ``wrck`` edge. Traffic
       continues in WS_BYPASS.

Test access
===========

Instructions
------------

The wrapper instruction register (WIR) holds three bits.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Instruction
     - Opcode
     - Function
   * - WS_BYPASS
     - 000
     - Functional mode. Serial data register WBY.
   * - WS_EXTEST
     - 001
     - Boundary cells on ``wrck``. Serial data register: the 16 boundary
       segments in order, ``wsi`` to segment 0 and segment 15 to ``wso``.
   * - WS_INTEST_SCAN
     - 010
     - Every scan flop on ``wrck``. Serial data register: the 16 chains in
       order.
   * - WP_INTEST
     - 011
     - ``wpi[i]`` through chain i to ``wpo[i]``, on the scan clock at the
       ``clk`` and ``pclk`` pins. Serial data register WBY.
   * - WP_EXTEST
     - 100
     - ``wpi[i]`` through boundary segment i to ``wpo[i]``. Serial data
       register WBY.
   * - WS_MBIST
     - 101
     - Memory test at speed on ``clk``. Serial data register: the MBIST
       result register.
   * - (none)
     - 110, 111
     - Decoded as WS_BYPASS.

In WS_EXTEST and WS_INTEST_SCAN every functional output, ``ing_ready``
included, shows its boundary cell. WS_MBIST holds ``ing_ready`` low.
WP_INTEST and WP_EXTEST hold it low once three ``clk`` edges in a row have
had ``wpc_shift`` low, and for as long as ``wpc_shift`` stays low. While
``wpc_shift`` is high, ``ing_ready`` shows its scan cell as the chains
shift. Packets must be drained before a test instruction is
loaded. After WS_EXTEST, WS_INTEST_SCAN, WP_INTEST or WP_EXTEST the state
of every flop is undefined and a ``rst_n`` and ``presetn`` are needed.
After WS_MBIST the tables must be written again.

Serial protocol
---------------

All registers of the serial port act on the rising edge of ``wrck``. The
controller changes the inputs within 40% of the period after a rising edge.
``wso`` is the last bit of the selected register and changes after the
rising edge.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - At a rising ``wrck`` edge with
     - Action
   * - ``selectwir`` and ``shiftwr``
     - The WIR shift register moves one bit toward ``wso``. Bit 0 is the
       bit next to ``wso``, so an instruction is shifted in bit 0 first.
   * - ``selectwir`` and ``updatewr``
     - The instruction in the shift register takes effect. After an update
       that leaves WS_EXTEST or WS_INTEST_SCAN, ``clk`` and ``pclk`` reach
       their registers again from the next rising edge of ``wrck``.
   * - ``selectwir`` and ``capturewr``
     - No action. The boundary register and the chains hold, and so do the
       output pins, whatever the instruction.
   * - not ``selectwir``, and ``capturewr``
     - The selected data register captures.
   * - not ``selectwir``, and ``shiftwr``
     - The selected data register shifts one bit toward ``wso``.
   * - not ``selectwir``, and ``updatewr``
     - No action, because the boundary cells have no update stage.

To load an instruction, the controller raises ``selectwir``, shifts three
bits with ``shiftwr`` high, lowers ``shiftwr`` and gives one edge with
``updatewr`` high. Data registers are then reached with ``selectwir`` low.
``wrstn`` low clears both the WIR shift register and the instruction to
WS_BYPASS.

WBY is one flop. It captures 0 and shifts from ``wsi`` to ``wso``.

In WS_EXTEST and WS_INTEST_SCAN, ``wrck`` reaches the ``clk`` and ``pclk``
registers only at edges with ``selectwir`` low and ``shiftwr`` or
``capturewr`` high, so loading an instruction never moves the boundary
register. Scan enable is ``shiftwr``. At a capture edge the boundary cells
of inputs capture their pins and those of outputs capture the core's next
value. Output pins follow the boundary cells as they shift. The dedicated
cells of ``egr_ready`` and ``rep_ready`` capture their pins. In
WS_INTEST_SCAN and WP_INTEST the egress and replication output registers
take these two cells' values as their ready inputs, in place of the pins, so
no flop outside the input boundary cells captures a value that depends on
a functional input pin.

Parallel protocol
-----------------

In WP_INTEST and WP_EXTEST the scan clock is applied at the ``clk`` and
``pclk`` pins and scan enable is ``wpc_shift``. Chain i begins with boundary
segment i and continues with the core flops of segment i. WP_EXTEST uses the
boundary segments alone. The chain lengths and cell order are given in the
chain description delivered with the layout.

Memory test
-----------

Loading WS_MBIST starts one March C- run on all nine macros at once. The
run covers addresses 0 to 2047 with the elements up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), with data of all zeros and
all ones. A macro of depth D is tested at addresses 0 to D - 1 only. The
run takes 20,480 access cycles and a short tail, under 22,000 ``clk``
cycles. Leaving WS_MBIST and loading it again starts a new run, which
clears the failure record.

The result register has 17 bits. It captures the result at a capture
edge, taking done and fail through a two-flop synchronizer on ``wrck``, so
a capture shows them as they were two ``wrck`` edges before. It shifts
bit 0 out first.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [0]
     - done: the run has finished
   * - [1]
     - fail: a read returned a wrong value
   * - [5:2]
     - failing macro of the first failure (table numbers of TABLE_CMD: 0
       vni0 to 8 tmpl)
   * - [16:6]
     - failing address of the first failure

The first failure in time is kept, and when several macros fail in one
cycle the lowest index is kept. The macro and address fields are valid when
fail is 1. A result is read by capturing and then shifting 17 bits with
``selectwir`` low. The controller polls until done reads 1.
