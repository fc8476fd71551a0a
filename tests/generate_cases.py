#!/usr/bin/env python3
"""Write the testbench's case files from the reference model.

For every bench run NAME the script writes tests/cases/NAME.in (what the bench
does) and tests/cases/NAME.out (what it must see). Lines starting with # are
comments. Numbers are decimal unless marked hex.

NAME.in
  op KIND WAIT ARGS...       control step, run in file order once WAIT packets
                             have had their first beat taken; ARGS are hex
    w ADDR DATA STRB ERR     APB write; ERR 0 okay, 1 pslverr, 2 either,
                             3 repeat until okay, 4 any outcome
    wbg ADDR DATA STRB ERR   the same write, left running in the background
    r ADDR DATA MASK ERR     APB read, (prdata & MASK) must equal DATA
    tw TABLE INDEX LEN ERR ROW   table row write through STAGE0-7 and TABLE_CMD
    tr TABLE INDEX LEN ROW [LEN2 ROW2]   table row read, either version
    rst core|apb|wrap LEVEL  drive rst_n, presetn or wrstn
    wait clk|pclk|wrck N     wait N cycles
    wait mbist N             wait until N clk cycles after WS_MBIST took effect
    drain                    wait until every expected output has been seen
    ready egr|rep PERCENT    chance of ready in a cycle
    gap PERCENT              chance of a cycle without valid inside a packet
    spurious PERCENT         chance of a meter response with no request
    stall egr|rep N MIN      hold ready low N cycles; ingress must be held
                             back in at least MIN of them
    clock wrck LEVEL         stop (0) or restart (1) wrck
    wir CODE OLD             load an instruction; OLD is the expected
                             content of the shift register (8: unchecked)
    wirshift CODE OLD        shift without the update
    wby [HELD]               check the bypass register after a capture, or
                             without one that it still holds bit HELD
    mbist DATA MASK          capture and shift the memory test result
    dr N [BIT]               capture and shift N bits of the selected data
                             register, unchecked, with wsi random or BIT
    wp N                     N clk cycles of parallel scan shift, unchecked
    chains BOUND WINDOW      on one scan clock at clk and pclk, shift a
                             random pattern through every parallel chain;
                             it must reach wpo after at most BOUND cycles,
                             inverted after an odd number, compared over
                             BOUND + WINDOW cycles
    blocked N                ing_ready must stay low N cycles
    unblocked N              ing_ready must rise within N cycles
    taken N                  a beat must be on offer with egr_ready low; ready
                             rises for good and the beat must leave within N
                             cycles, judged at the pins only
    figure NAME              print FIGURE NAME
  pkt WAIT FLAGS GAP SEG DIR LEN PORT BD DEST
                             ingress packet, offered once WAIT steps are done
                             and GAP idle cycles have passed; FLAGS bit 0:
                             enter an idle slice and count its latency, bit 1:
                             in the measurement window; SEG counts core resets
  b DATA                     one beat, 512 bits hex, byte 0 in the low byte

NAME.out
  e SEG ID N                 egress packet of ingress packet ID, N versions
  ev DIR LEN PORT BD DEST EXCEPTION COLOR   one version, its beats follow
  b DATA                     one beat with zero past the end
  r SEG ID N                 replication descriptor, N versions
  rv BITMAP(hex) BD PORT LEN DIR
  m SEG ID BD LEN DIR COLOR  meter request and the color to answer (4: no
                             response)
"""

import copy
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from vgw_model import *  # noqa: E402,F403

CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = "tests/generate_cases.py"

COLOR_SILENT = 4
FLAG_IDLE = 1
FLAG_WINDOW = 2
ERR_NONE = 0
ERR_ERROR = 1
ERR_RETRY = 3
ERR_ANY = 4

WS_BYPASS = 0
WS_EXTEST = 1
WS_INTEST_SCAN = 2
WP_INTEST = 3
WP_EXTEST = 4
WS_MBIST = 5

UDP_PORTS_RESET = 0x17C112B5
TUNNEL_CTRL_RESET = 0x40
DEFAULT_OPT_BYTES = 32

# parallel chains: empty in the RTL, under 2,048 cells each on the netlist, under 256 for the boundary
CHAIN_BOUND = {WP_INTEST: 2048, WP_EXTEST: 256}
CHAIN_WINDOW = 48


def opt_bytes_of_design():
    # the cases follow the default of the top's parameter
    path = os.path.join(ROOT, "rtl", "vgw_slice.sv")
    if os.path.exists(path):
        with open(path) as source:
            found = re.search(r"parameter\s+(?:int\s+)?OPT_BYTES\s*=\s*(\d+)", source.read())
        if found:
            return int(found.group(1))
    return DEFAULT_OPT_BYTES


OPT_BYTES = opt_bytes_of_design()

# addresses and domains of the fixture

LOCAL_MAC = mac("02:aa:00:00:00:01")
LOCAL_IPV4 = ipv4("10.0.0.1")
LOCAL_IPV6 = ipv6("2001:db8::1")
FABRIC_MASK = 0xFF000000000000F0
HOP_LIMIT = 61

BD_VXLAN = 5
BD_GENEVE = 6
BD_GENEVE_FULL = 7
BD_METERED = 9
BD_INVALID = 10
BD_TEMPLATE_LONG = 13
BD_GENEVE_ODD = (14, 15, 16, 17)
BD_SPARSE = 300
BD_SINGLE = 301
BD_LAST = 1023

VNI_VXLAN = 0x123456
VNI_GENEVE = 0x00ABCD
VNI_GENEVE_FULL = 0x0F0F0F
VNI_METERED = 0x7E0001
VNI_INVALID = 0x000777
VNI_LAST = 0xFFFFFF
VNI_MISSING = 0x555555
VNI_SPARSE = 0x00012C

TEMPLATE_SHORT = 3
TEMPLATE_FULL = 4
TEMPLATE_LONG = 5
TEMPLATE_ODD = (6, 7, 8, 9)

PEER_IPV4 = mapped(ipv4("10.0.0.2"))
PEER_IPV6 = ipv6("2001:db8::2")
PEER_UNKNOWN = mapped(ipv4("10.9.9.9"))


def colliding_vni(vni, start):
    target = vni_hash0(vni)
    candidate = start
    while vni_hash0(candidate) != target or candidate == vni:
        candidate += 1
    return candidate


def colliding_address(address, start):
    target = endpoint_set(address)
    candidate = start
    while endpoint_set(candidate) != target or candidate == address:
        candidate += 1
    return candidate


class Fixture:
    def __init__(self, meter_encap=False):
        self.config = Config(src_mac=LOCAL_MAC, src_ipv4=LOCAL_IPV4, src_ipv6=LOCAL_IPV6,
                             fabric_mask=FABRIC_MASK, hop_limit=HOP_LIMIT,
                             meter_encap=meter_encap)
        tables = Tables()
        self.tables = tables

        # domains and their templates
        tables.set_domain(BD_VXLAN, VNI_VXLAN)
        tables.set_domain(BD_GENEVE, VNI_GENEVE, template=TEMPLATE_SHORT, geneve=True)
        tables.set_domain(BD_GENEVE_FULL, VNI_GENEVE_FULL, template=TEMPLATE_FULL, geneve=True)
        tables.set_domain(BD_METERED, VNI_METERED)
        tables.set_domain(BD_INVALID, VNI_INVALID, valid=False)
        tables.set_domain(BD_TEMPLATE_LONG, 0x000D0D, template=TEMPLATE_LONG, geneve=True)
        tables.set_domain(BD_SPARSE, VNI_SPARSE)
        tables.set_domain(BD_SINGLE, 0x00012D)
        tables.set_domain(BD_LAST, VNI_LAST, template=TEMPLATE_SHORT, geneve=True)
        tables.set_template(TEMPLATE_SHORT, Option(0x0102, 0x03, bytes(range(1, 5))).encode())
        # the longest template that stays inline: two options filling min(OPT_BYTES, 32)
        half = min(OPT_BYTES, 32) // 2
        full = (Option(0x0105, 0x11, bytes(range(0x20, 0x20 + half - 4))).encode()
                + Option(0xFFFF, 0x7F, bytes(range(0x40, 0x40 + half - 4))).encode())
        tables.set_template(TEMPLATE_FULL, full)
        long_row = bytes(range(0x80, 0xA0))
        tables.set_template(TEMPLATE_LONG, long_row, length=9)

        # geneve templates of an odd number of words
        for n, (bd, template) in enumerate(zip(BD_GENEVE_ODD, TEMPLATE_ODD)):
            words = 2 * n + 1
            tables.set_domain(bd, 0x0D1000 + bd, template=template, geneve=True)
            tables.set_template(template, Option(0x0110 + n, 0x20 + n, bytes(
                range(0x30 + 16 * n, 0x30 + 16 * n + 4 * (words - 1)))).encode())

        # bitmaps, fabric ports included so that pruning shows
        tables.set_bitmap(BD_VXLAN, 0x00FF00FF00FF00FF)
        tables.set_bitmap(BD_GENEVE, 0xFFFFFFFFFFFFFFFF)
        tables.set_bitmap(BD_GENEVE_FULL, 0x8000000000000F0F)
        tables.set_bitmap(BD_METERED, 0x0000FFFF0000FFFF)
        tables.set_bitmap(BD_SPARSE, 0x00000000000000F0)
        tables.set_bitmap(BD_SINGLE, 1 << 5)
        tables.set_bitmap(BD_LAST, 0x0123456789ABCDEF)

        # vni rows, one pushed into way 1
        tables.install_vni(VNI_VXLAN, BD_VXLAN)
        tables.install_vni(VNI_GENEVE, BD_GENEVE, allow_vxlan=False, src_check=True, meter=True)
        tables.install_vni(VNI_GENEVE_FULL, BD_GENEVE_FULL, src_check=True)
        tables.install_vni(VNI_METERED, BD_METERED, allow_geneve=False, meter=True)
        tables.install_vni(VNI_INVALID, BD_INVALID)
        tables.install_vni(VNI_LAST, BD_LAST)
        tables.install_vni(VNI_SPARSE, BD_SPARSE)
        self.vni_way1 = colliding_vni(VNI_VXLAN, 0x200000)
        tables.install_vni(self.vni_way1, BD_GENEVE_FULL, allow_vxlan=True, allow_geneve=False)

        # endpoints, one pushed into way 1
        self.peer4 = tables.install_endpoint(PEER_IPV4, NextHopRow(
            True, mac("02:bb:00:00:00:01"), df=True, ecn_copy=True))
        self.peer6 = tables.install_endpoint(PEER_IPV6, NextHopRow(
            True, mac("02:bb:00:00:00:02"), vlan_present=True, vlan_id=100, ecn_copy=True))
        self.peer4_way1_address = colliding_address(PEER_IPV4, mapped(ipv4("10.1.0.0")))
        self.peer4_way1 = tables.install_endpoint(self.peer4_way1_address, NextHopRow(
            True, mac("02:bb:00:00:00:03"), vlan_present=True, vlan_id=0xFFF))
        self.peer6_way1_address = colliding_address(PEER_IPV6, ipv6("2001:db8::1:0"))
        self.peer6_way1 = tables.install_endpoint(self.peer6_way1_address, NextHopRow(
            True, mac("02:bb:00:00:00:04"), df=True))

        # an endpoint whose next hop is not valid
        self.stale_address = mapped(ipv4("10.0.0.77"))
        stale_set = endpoint_set(self.stale_address)
        tables.write(TABLE_EP0, stale_set, self.stale_address)
        tables.write(TABLE_NH0, stale_set, NextHopRow(False, mac("02:bb:00:00:00:09")).encode())
        self.stale = stale_set
        sets = [endpoint & 0xFF for endpoint in (self.peer4, self.peer6, self.peer4_way1, self.peer6_way1)]
        assert stale_set not in sets
        self.unicast = [self.peer4, self.peer6, self.peer4_way1, self.peer6_way1]


def lookup_rows(pkt, config, tables):
    rows = set()
    if pkt.dir:
        outer = parse_outer(pkt.data, config, OPT_BYTES)
        h0 = vni_hash0(outer.vni)
        h1 = vni_hash1(outer.vni)
        rows.update({(TABLE_VNI0, h0), (TABLE_VNI1, h1)})
        bds = [row.bd for row in (tables.vni_row(0, h0), tables.vni_row(1, h1)) if row.valid]
        set_index = endpoint_set(outer.source)
        rows.update({(TABLE_EP0, set_index), (TABLE_EP1, set_index), (TABLE_NH0, set_index),
                     (TABLE_NH1, set_index)})
    else:
        bds = [pkt.bd]
        if pkt.dest < 512:
            way = pkt.dest >> 8
            rows.update({(TABLE_EP0 + way, pkt.dest & 0xFF), (TABLE_NH0 + way, pkt.dest & 0xFF)})
    for bd in bds:
        rows.update({(TABLE_ATTR, bd >> 2), (TABLE_BMAP, bd >> 2)})
        rows.add((TABLE_TMPL, tables.domain(bd).template))
    return rows


def complete_tables(tables, rows):
    # rows that a lookup reads are written even when zero, because memories start random
    for table, index in sorted(rows):
        if index not in tables.rows[table]:
            tables.write(table, index, 0, 0)


def same_decision(first, second):
    return (first.drop == second.drop and first.meter_request == second.meter_request
            and (first.replication is None) == (second.replication is None))


class Case:
    def __init__(self, name, fixture, seed):
        self.name = name
        self.config = fixture.config
        self.tables = fixture.tables
        self.fixture = fixture
        self.rng = random.Random(seed)
        self.inputs = []
        self.outputs = []
        self.steps = 0
        self.packets = 0
        self.segment = 0
        self.counters = [0] * DROP_REASONS
        self.summary = {"egress": 0, "replication": 0, "meter": 0, "drop": 0}

    # control steps

    def step(self, kind, *values, wait=0, target=None):
        fields = ["op", kind, str(wait)]
        if target is not None:
            fields.append(target)
        fields += [f"{value:x}" for value in values]
        self.inputs.append(" ".join(fields))
        self.steps += 1
        return self.steps - 1

    def write(self, address, data, strobe=0xF, error=ERR_NONE, wait=0):
        return self.step("w", address, data & 0xFFFFFFFF, strobe, error, wait=wait)

    def read(self, address, data, mask=0xFFFFFFFF, error=ERR_NONE, wait=0):
        return self.step("r", address, data & mask, mask, error, wait=wait)

    def table_write(self, table, index, row, length=0, error=ERR_NONE, wait=0):
        return self.step("tw", table, index, length, error, row, wait=wait)

    def table_read(self, table, index, other=None, wait=0):
        row = self.tables.read(table, index)
        length = self.tables.template_length[index] if table == TABLE_TMPL else 0
        return self.table_read_value(table, index, row, length, other, wait)

    def table_read_value(self, table, index, row, length=0, other=None, wait=0):
        values = [table, index, length, row]
        if other is not None:
            values += [other[1], other[0]]
        return self.step("tr", *values, wait=wait)

    def program(self, wait=0):
        for table, index, row, length in self.tables.table_writes():
            self.table_write(table, index, row, length, wait=wait)

    def configure(self, wait=0):
        for address, data in self.config.register_writes():
            self.write(address, data, wait=wait)

    def check_config(self, config=None, wait=0):
        for address, data in (config or self.config).register_writes():
            self.read(address, data, wait=wait)

    def check_counters(self, wait=0):
        for reason in range(DROP_REASONS):
            self.read(ADDRESS_DROP_COUNT + 4 * reason, self.counters[reason], wait=wait)

    def drain(self, wait=0):
        return self.step("drain", wait=wait)

    def setup(self, traffic):
        rows = set()
        for item in traffic:
            rows |= lookup_rows(item["pkt"], self.config, self.tables)
        complete_tables(self.tables, rows)
        self.program()
        self.configure()

    # packets

    def packet(self, pkt, color=0, flags=0, gap=0, wait=None, states=None):
        wait = self.steps if wait is None else wait
        identity = self.packets
        self.packets += 1
        self.inputs.append(f"pkt {wait} {flags} {gap} {self.segment} {pkt.dir} {pkt.len} {pkt.port} "
                           f"{pkt.bd} {pkt.dest}")
        for beat in beats(pkt.data):
            self.inputs.append(f"b {beat:0128x}")

        if states is None:
            states = [(self.config, self.tables)]
        model_color = 0 if color == COLOR_SILENT else color
        outcomes = [Slice(config, tables, OPT_BYTES).process(pkt, model_color)
                    for config, tables in states]
        first = outcomes[0]
        for other in outcomes[1:]:
            if not same_decision(first, other):
                raise ValueError(f"{self.name}: versions of packet {identity} differ in their decision")

        if first.drop is not None:
            self.counters[first.drop] = self.counters[first.drop] + 1 & 0xFFFFFFFF
            self.summary["drop"] += 1
        if first.meter_request is not None:
            request = first.meter_request
            self.outputs.append(f"m {self.segment} {identity} {request.id} {request.len} "
                                f"{request.dir} {color}")
            self.summary["meter"] += 1
        if first.egress is not None:
            versions = []
            for outcome in outcomes:
                if outcome.egress not in versions:
                    versions.append(outcome.egress)
            self.outputs.append(f"e {self.segment} {identity} {len(versions)}")
            for egress in versions:
                self.outputs.append(f"ev {egress.dir} {egress.len} {egress.port} {egress.bd} "
                                    f"{egress.dest} {egress.exception} {egress.color}")
                for beat in beats(egress.data):
                    self.outputs.append(f"b {beat:0128x}")
            self.summary["egress"] += 1
        if first.replication is not None:
            versions = []
            for outcome in outcomes:
                if outcome.replication not in versions:
                    versions.append(outcome.replication)
            self.outputs.append(f"r {self.segment} {identity} {len(versions)}")
            for rep in versions:
                self.outputs.append(f"rv {rep.bitmap:016x} {rep.bd} {rep.port} {rep.len} {rep.dir}")
            self.summary["replication"] += 1
        return identity

    def save(self):
        head = (f"# generated by {SCRIPT} from the reference model (OPT_BYTES {OPT_BYTES}); "
                f"do not edit, run the script again")
        formats = {
            ".in": "# records: op KIND WAIT ARGS (control step), pkt WAIT FLAGS GAP SEG DIR LEN PORT BD DEST "
                   "(ingress packet), b DATA (beat, 512-bit hex, byte 0 lowest)",
            ".out": "# records: e SEG ID N, ev DIR LEN PORT BD DEST EXCEPTION COLOR, b DATA (egress "
                    "packet and its versions), r SEG ID N, rv BITMAP BD PORT LEN DIR (replication), "
                    "m SEG ID BD LEN DIR COLOR (meter request)",
        }
        os.makedirs(CASES, exist_ok=True)
        for suffix, lines in ((".in", self.inputs), (".out", self.outputs)):
            with open(os.path.join(CASES, self.name + suffix), "w") as out:
                out.write(head + "\n")
                out.write(formats[suffix] + "\n")
                out.write("\n".join(lines) + "\n")
        print(f"{self.name}: {self.steps} steps, {self.packets} packets, "
              f"{self.summary['egress']} egress, {self.summary['replication']} descriptors, "
              f"{self.summary['meter']} meter requests, {self.summary['drop']} drops")


# frames

def random_mac(rng, multicast=False):
    value = rng.getrandbits(48) & ~(1 << 40) | 0x020000000000
    if multicast:
        value |= 1 << 40
    return value


def random_inner(rng, size, multicast=False, kind=None, tags=None):
    kind = kind or rng.choice(["ipv4", "ipv4", "ipv6", "raw"])
    if tags is None:
        tags = rng.choice([(), (), (), (11,), ((TPID_STAG, 20), 30)])
    protocol = rng.choice([PROTOCOL_UDP, PROTOCOL_TCP, 47])
    frame = inner_frame(dmac=random_mac(rng, multicast), smac=random_mac(rng), tags=tags, kind=kind,
                        protocol=protocol, ports=(rng.getrandbits(16), rng.getrandbits(16)),
                        ecn=rng.getrandbits(2), size=size)
    frame = bytearray(frame[:max(size, 14)])
    # a payload that differs from packet to packet
    start = min(len(frame), 14 + 4 * len(tags) + 48)
    for n in range(start, len(frame)):
        frame[n] = rng.getrandbits(8)
    return bytes(frame)


def decap_frame(rng, inner, vni, geneve=False, outer="ipv4", source=None, tags=(), options=None,
                **fields):
    if source is None:
        source = PEER_IPV4 if outer == "ipv4" else PEER_IPV6
    address = source & 0xFFFFFFFF if outer == "ipv4" else source
    if geneve and options is None:
        options = [Option(0x0101, 0x05, bytes(4 * rng.randrange(0, 3)))]
    return tunnel_frame(inner, vni, geneve=geneve, outer=outer, source=address, tags=tags,
                        source_port=0xC000 | rng.getrandbits(14), options=options or (), **fields)


def traffic_item(pkt, color=0, flags=0, gap=0):
    return {"pkt": pkt, "color": color, "flags": flags, "gap": gap}


def encap(rng, fixture, size, bd=BD_VXLAN, dest=None, port=None, **inner):
    dest = rng.choice(fixture.unicast) if dest is None else dest
    port = rng.choice([1, 2, 3, 9, 17, 33, 40]) if port is None else port
    return Packet(0, random_inner(rng, size, **inner), port=port, bd=bd, dest=dest)


def decap(rng, frame, port=None):
    port = rng.choice([4, 5, 6, 7, 56, 63]) if port is None else port
    return Packet(1, frame, port=port, bd=rng.getrandbits(10), dest=rng.getrandbits(10))


def header_length(fixture, bd, dest):
    tables = fixture.tables
    domain = tables.domain(bd)
    way = dest >> 8
    next_hop = tables.next_hop(way, dest & 0xFF)
    address = tables.endpoint(way, dest & 0xFF)
    options = 4 * tables.template(domain.template).length if domain.geneve else 0
    return 14 + 4 * next_hop.vlan_present + (20 if is_mapped(address) else 40) + 16 + options


def metered_color(rng, red=10):
    roll = rng.randrange(100)
    if roll < red:
        return rng.choice([2, 3])
    if roll < red + 10:
        return COLOR_SILENT
    return rng.choice([0, 0, 1])


def mixed_packet(rng, fixture, exceptions=True):
    kind = rng.randrange(100)
    size = rng.choice([rng.randrange(14, 128), rng.randrange(60, 400), rng.randrange(60, 1600)])
    if kind < 30:
        bd = rng.choice([BD_VXLAN, BD_VXLAN, BD_GENEVE, BD_GENEVE_FULL, BD_LAST])
        return encap(rng, fixture, size, bd=bd)
    if kind < 42:
        bd = rng.choice([BD_VXLAN, BD_GENEVE, BD_GENEVE_FULL, BD_SPARSE, BD_LAST])
        port = rng.choice([0, 4, 7, 8, 40, 63])
        return encap(rng, fixture, size, bd=bd, dest=FLOOD, port=port,
                     multicast=rng.random() < 0.5)
    if kind < 46:
        dest = rng.choice([600, 1022, fixture.stale, 0x1FF])
        bd = rng.choice([BD_VXLAN, BD_INVALID, BD_TEMPLATE_LONG])
        return encap(rng, fixture, size, bd=bd, dest=dest)
    if kind < 48:
        return encap(rng, fixture, size, bd=rng.choice([BD_INVALID, BD_TEMPLATE_LONG]))

    # decapsulation
    inner = random_inner(rng, max(size, 14), multicast=rng.random() < 0.3)
    tags = rng.choice([(), (), (), (200,), ((TPID_STAG, 7), 8)])
    choice = rng.randrange(100)
    if choice < 30:
        frame = decap_frame(rng, inner, VNI_VXLAN, outer=rng.choice(["ipv4", "ipv6"]), tags=tags)
    elif choice < 45:
        source = rng.choice([PEER_IPV6, fixture.peer6_way1_address])
        frame = decap_frame(rng, inner, VNI_GENEVE, geneve=True, outer="ipv6", source=source,
                            tags=tags)
    elif choice < 60:
        source = rng.choice([PEER_IPV4, fixture.peer4_way1_address])
        options = [Option(0x0101, 0x01, bytes(4 * rng.randrange(0, 3))) for _ in
                   range(rng.randrange(0, 3))]
        frame = decap_frame(rng, inner, VNI_GENEVE_FULL, geneve=rng.random() < 0.5, source=source,
                            tags=tags, options=options)
    elif choice < 72:
        frame = decap_frame(rng, inner, VNI_METERED, tags=tags)
    elif choice < 80:
        frame = decap_frame(rng, inner, rng.choice([VNI_LAST, fixture.vni_way1]),
                            outer=rng.choice(["ipv4", "ipv6"]))
    elif choice < 86:
        frame = decap_frame(rng, inner, rng.choice([VNI_MISSING, VNI_INVALID]))
    elif choice < 90:
        frame = decap_frame(rng, inner, VNI_GENEVE_FULL, source=PEER_UNKNOWN)
    elif exceptions and choice < 95:
        frame = decap_frame(rng, inner, VNI_VXLAN, destination_port=9999)
    elif exceptions:
        frame = decap_frame(rng, inner, VNI_VXLAN, vxlan_flags=0x00)
    else:
        frame = decap_frame(rng, inner, VNI_VXLAN)
    return decap(rng, frame)


# runs

def run_workload():
    # encapsulated output in whole beats, back to back, egress always ready
    fixture = Fixture(meter_encap=True)
    case = Case("workload", fixture, 11)
    rng = case.rng
    choices = [(bd, dest) for bd in (BD_VXLAN, BD_GENEVE, BD_GENEVE_FULL) for dest in fixture.unicast]
    traffic = []
    for n in range(12):
        bd, dest = choices[n % len(choices)]
        size = 64 * rng.randrange(2, 4) - header_length(fixture, bd, dest)
        traffic.append(traffic_item(encap(rng, fixture, size, bd=bd, dest=dest), flags=FLAG_IDLE))
    for n in range(320):
        bd, dest = rng.choice(choices)
        size = 64 * rng.randrange(3, 7) - header_length(fixture, bd, dest)
        flags = FLAG_WINDOW if 20 <= n < 300 else 0
        traffic.append(traffic_item(encap(rng, fixture, size, bd=bd, dest=dest),
                                    color=rng.choice([0, 1]), flags=flags))
    case.setup(traffic)
    for item in traffic:
        case.packet(**item)
    case.drain()
    case.check_counters()
    case.step("figure", target="bytes_per_cycle")
    case.step("figure", target="latency_cycles")
    case.save()


def minimum_traffic(case, direction):
    fixture = case.fixture
    rng = case.rng
    traffic = []

    def minimum(flood, flags=0):
        if direction == 0:
            if flood:
                return encap(rng, fixture, 64, bd=BD_VXLAN, dest=FLOOD, port=rng.choice([1, 2, 3]),
                             kind="ipv4", tags=())
            return encap(rng, fixture, 64, bd=BD_VXLAN, dest=fixture.peer4, kind="ipv4", tags=())
        inner = random_inner(rng, 64, multicast=flood, kind="ipv4", tags=())
        return decap(rng, decap_frame(rng, inner, VNI_VXLAN), port=rng.choice([8, 9, 10]))

    for n in range(6):
        traffic.append(traffic_item(minimum(n % 2 == 1), flags=FLAG_IDLE))
    for n in range(260):
        flags = FLAG_WINDOW if 20 <= n < 240 else 0
        traffic.append(traffic_item(minimum(rng.random() < 0.3), flags=flags))
    case.setup(traffic)
    for item in traffic:
        case.packet(**item)
    case.drain()
    case.check_counters()
    case.step("figure", target="cycles_per_packet")
    case.step("figure", target="latency_cycles")
    case.save()


def run_min_encap():
    case = Case("min_encap", Fixture(), 21)
    minimum_traffic(case, 0)


def run_min_decap():
    case = Case("min_decap", Fixture(), 22)
    minimum_traffic(case, 1)


def run_mixed():
    fixture = Fixture(meter_encap=True)
    case = Case("mixed", fixture, 31)
    rng = case.rng
    traffic = []
    for n in range(480):
        gap = rng.choice([0, 0, 0, 0, 1, 2, 5])
        if 120 <= n < 200:
            gap = 0
        traffic.append(traffic_item(mixed_packet(rng, fixture), color=metered_color(rng), gap=gap))
    case.setup(traffic)
    case.step("ready", 60, target="egr")
    case.step("ready", 55, target="rep")
    case.step("gap", 15)
    for item in traffic:
        case.packet(**item)
    case.drain()
    case.step("ready", 100, target="egr")
    case.step("ready", 100, target="rep")
    case.check_counters()
    case.save()


def geneve_options(rng, total, critical=False):
    # options that fill exactly `total` bytes
    options = []
    left = total
    while left:
        words = min(left // 4 - 1, rng.randrange(0, 4))
        options.append(Option(rng.getrandbits(16), rng.getrandbits(7), bytes(
            rng.getrandbits(8) for _ in range(4 * words))))
        left -= 4 + 4 * words
    if critical:
        options[-1].option_type |= 0x80
    return options


def walk_option_list(rng, start, length, total, critical_last):
    # data words read as critical or overlong option headers, so that a walk step that lands
    # inside an option's data changes the outcome
    def data_word():
        if critical_last:
            return bytes([rng.getrandbits(8), rng.getrandbits(8), rng.getrandbits(7), 0x1F])
        return bytes([rng.getrandbits(8), rng.getrandbits(8), 0x80 | rng.getrandbits(7),
                      rng.randrange(0, 4)])

    def filler(words):
        options = []
        while words:
            size = rng.randrange(0, min(words, 4))
            options.append(Option(rng.getrandbits(16), rng.getrandbits(7),
                                  b"".join(data_word() for _ in range(size))))
            words -= size + 1
        return options

    options = filler(start)
    options.append(Option(rng.getrandbits(16), rng.getrandbits(7),
                          b"".join(data_word() for _ in range(length))))
    options += filler(total - start - 1 - length)
    if critical_last:
        options[-1].option_type |= 0x80
    return options


def add_address_pairs(fixture, rng):
    # endpoint and next-hop rows at sets that differ in one address bit, in both ways
    tables = fixture.tables
    used = set()
    for table in (TABLE_EP0, TABLE_EP1, TABLE_NH0, TABLE_NH1):
        used |= set(tables.rows[table])
    used |= {endpoint_set(PEER_UNKNOWN), endpoint_set(PEER_UNKNOWN ^ 1 << 100)}
    candidates = list(range(256))
    rng.shuffle(candidates)
    destinations = []
    for way in (0, 1):
        for position in range(8):
            for high in candidates:
                low = high ^ 1 << position
                if high >> position & 1 and not {high, low} & used:
                    break
            for set_index in (high, low):
                if rng.random() < 0.5:
                    address = mapped(rng.getrandbits(32))
                else:
                    address = rng.getrandbits(128) | 1 << 127
                tables.install_endpoint(address, NextHopRow(
                    True, random_mac(rng), vlan_present=rng.random() < 0.5, vlan_id=rng.getrandbits(12),
                    df=rng.random() < 0.5, ecn_copy=rng.random() < 0.5), way=way, set_index=set_index)
                used.add(set_index)
                destinations.append(way << 8 | set_index)
    return destinations


def run_exceptions():
    fixture = Fixture()
    case = Case("exceptions", fixture, 41)
    rng = case.rng
    traffic = []

    def add(pkt, color=0):
        traffic.append(traffic_item(pkt, color=color, gap=rng.choice([0, 0, 3])))

    def inner(size=96, multicast=False):
        return random_inner(rng, size, multicast=multicast, kind="ipv4", tags=())

    def geneve(total, critical=False):
        options = geneve_options(rng, total, critical)
        return decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, geneve=True, options=options))

    # option depth at, under and over OPT_BYTES
    for total in (0, 4, 16, OPT_BYTES - 4, OPT_BYTES):
        add(geneve(total))
    for total in (OPT_BYTES + 4, OPT_BYTES + 8, min(OPT_BYTES + 32, 252)):
        add(geneve(total))
    add(geneve(OPT_BYTES, critical=True))
    add(geneve(8, critical=True))
    add(geneve(OPT_BYTES + 4, critical=True))

    # option that runs past the option length
    overrun = [Option(0x0101, 0x01, bytes(8), length=4)]
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, geneve=True, options=overrun,
                               geneve_fields={"opt_len": 3})))

    # ip and tunnel exceptions
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, ip_fields={"options": bytes(4)})))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, ip_fields={"options": bytes(8)},
                               destination_port=1234)))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, outer="ipv6", ip_fields={"next_header": 0})))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, outer="ipv6", ip_fields={"next_header": 6})))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, destination_port=4790)))
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, geneve=True,
                               geneve_fields={"version": 1})))
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, geneve=True,
                               geneve_fields={"version": 2}, options=geneve_options(rng, 40))))

    # malformed
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, ethertype=0x88B5)))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, ip_fields={"version": 5})))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, ip_fields={"protocol": 6})))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, ip_fields={"flags": 1})))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, ip_fields={"fragment": 3})))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, ip_fields={"flags": 2})))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, outer="ipv6", ip_fields={"version": 4})))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, vxlan_flags=0x00)))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, vxlan_flags=0xF7)))
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, geneve=True,
                               geneve_fields={"protocol": 0x0800})))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN)[:60]))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN)[:63]))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN)[:64]))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, outer="ipv6", tags=(5, 6))[:100]))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN)[:1]))
    add(decap(rng, decap_frame(rng, inner(), VNI_VXLAN)[:13]))

    # every drop reason
    add(decap(rng, decap_frame(rng, inner(), VNI_MISSING)))
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE, outer="ipv6")))
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE, geneve=True, outer="ipv6",
                               source=PEER_UNKNOWN ^ 1 << 100)))
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, source=PEER_UNKNOWN)))
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, source=fixture.stale_address)))
    add(decap(rng, decap_frame(rng, inner(), VNI_INVALID)))
    add(encap(rng, fixture, 80, bd=BD_INVALID))
    add(encap(rng, fixture, 80, bd=BD_INVALID, dest=FLOOD))
    add(encap(rng, fixture, 80, dest=600))
    add(encap(rng, fixture, 80, dest=1022))
    add(encap(rng, fixture, 80, dest=512))
    add(encap(rng, fixture, 80, dest=fixture.stale))
    add(decap(rng, decap_frame(rng, inner(), VNI_METERED)), color=2)
    add(decap(rng, decap_frame(rng, inner(), VNI_METERED)), color=3)
    add(decap(rng, decap_frame(rng, inner(), VNI_METERED)), color=1)
    add(decap(rng, decap_frame(rng, inner(), VNI_METERED)), color=COLOR_SILENT)
    add(decap(rng, decap_frame(rng, inner(multicast=True), VNI_METERED)), color=2)
    add(decap(rng, decap_frame(rng, inner(multicast=True), VNI_SPARSE), port=4))
    add(encap(rng, fixture, 80, bd=BD_SPARSE, dest=FLOOD, port=4))
    add(encap(rng, fixture, 80, bd=BD_SINGLE, dest=FLOOD, port=5))
    add(encap(rng, fixture, 80, bd=BD_SINGLE, dest=FLOOD, port=6))

    # template longer than the option depth
    add(encap(rng, fixture, 80, bd=BD_TEMPLATE_LONG))
    add(encap(rng, fixture, 80, bd=BD_TEMPLATE_LONG, dest=FLOOD))

    # encapsulation variants
    for dest in fixture.unicast:
        for kind in ("ipv4", "ipv6", "raw"):
            add(encap(rng, fixture, rng.randrange(14, 200), bd=rng.choice(
                [BD_VXLAN, BD_GENEVE, BD_GENEVE_FULL, BD_LAST]), dest=dest, kind=kind))
    add(encap(rng, fixture, 14, dest=fixture.peer4, kind="raw", tags=()))
    add(encap(rng, fixture, 15, dest=fixture.peer6, kind="raw", tags=()))
    add(encap(rng, fixture, 1, dest=FLOOD, kind="raw", tags=()))
    add(encap(rng, fixture, 64, dest=fixture.peer4, kind="ipv4", tags=(1, 2)))
    add(encap(rng, fixture, 64, dest=fixture.peer4, kind="ipv6", tags=((TPID_STAG, 3),)))

    # geneve templates of an odd number of words
    for bd in BD_GENEVE_ODD:
        for dest in fixture.unicast:
            add(encap(rng, fixture, rng.randrange(14, 200), bd=bd, dest=dest))

    # rows at endpoint sets that differ in one address bit
    for dest in add_address_pairs(fixture, rng):
        add(encap(rng, fixture, rng.randrange(40, 120), bd=rng.choice([BD_VXLAN, BD_GENEVE]), dest=dest))

    # every option length at every start word of the inline option walk
    words = OPT_BYTES // 4
    for critical_last in (False, True):
        for start in range(words):
            for length in range(words - start):
                total = rng.randrange(start + 1 + length, words + 1)
                options = walk_option_list(rng, start, length, total, critical_last)
                add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, geneve=True, options=options)))

    # longest packets
    add(decap(rng, decap_frame(rng, inner(16383 - 50), VNI_VXLAN)))
    longest = 16383 - header_length(fixture, BD_GENEVE_FULL, fixture.peer6)
    add(encap(rng, fixture, longest, bd=BD_GENEVE_FULL, dest=fixture.peer6, kind="ipv6"))
    add(encap(rng, fixture, 9000, dest=FLOOD, kind="ipv4"))

    # a critical option against every lookup drop, which it beats
    def critical(total):
        return geneve_options(rng, total, critical=True)

    add(decap(rng, decap_frame(rng, inner(), VNI_MISSING, geneve=True, options=critical(8))))
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, geneve=True, source=PEER_UNKNOWN,
                               options=critical(12))))
    add(decap(rng, decap_frame(rng, inner(), VNI_INVALID, geneve=True, options=critical(OPT_BYTES))))
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE, geneve=True, outer="ipv6",
                               options=critical(8))), color=2)
    add(decap(rng, decap_frame(rng, inner(multicast=True), VNI_SPARSE, geneve=True,
                               options=critical(4)), port=4))

    # a critical option in a malformed packet
    overrun = [Option(0x0102, 0x81, bytes(4)), Option(0x0101, 0x01, bytes(8), length=31)]
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, geneve=True, options=overrun,
                               geneve_fields={"opt_len": OPT_BYTES // 4})))
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, geneve=True, options=critical(8),
                               geneve_fields={"protocol": 0x0800})))
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, geneve=True, options=critical(8),
                               ip_fields={"fragment": 3})))
    outer = 14 + 20 + 16
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, geneve=True,
                               options=critical(OPT_BYTES))[:outer + OPT_BYTES + 13]))

    # a critical option beyond the option depth, and such a packet cut short of its inner frame
    first = [Option(0x0102, 0x85, bytes(4))] + geneve_options(rng, OPT_BYTES)
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, geneve=True, options=first)))
    add(decap(rng, decap_frame(rng, inner(), VNI_GENEVE_FULL, geneve=True,
                               options=critical(OPT_BYTES + 4))[:outer + OPT_BYTES + 4 + 13]))

    case.setup(traffic)

    # registers
    case.read(ADDRESS_ID, ID_VALUE)
    case.read(ADDRESS_ID | 3, 0, mask=0, error=ERR_ERROR)
    case.read(ADDRESS_ID | 1, 0, mask=0, error=ERR_ERROR)
    case.write(ADDRESS_SRC_MAC_HI | 2, 0x1234, error=ERR_ERROR)
    case.read(ADDRESS_STATUS, 0, mask=0x1)
    case.write(0x008, 0x12345678, error=ERR_ERROR)
    case.read(0x05C, 0, mask=0, error=ERR_ERROR)
    case.read(0x200, 0, mask=0, error=ERR_ERROR)
    case.write(0xFFC, 0, error=ERR_ERROR)
    case.check_config()
    case.write(ADDRESS_SRC_MAC_HI, 0xFFFF0000 | LOCAL_MAC >> 32)
    case.read(ADDRESS_SRC_MAC_HI, LOCAL_MAC >> 32)
    case.write(ADDRESS_SRC_MAC_LO, 0xDEADBEEF, strobe=0x6)
    case.read(ADDRESS_SRC_MAC_LO, LOCAL_MAC & 0xFF0000FF | 0x00ADBE00)
    case.write(ADDRESS_SRC_MAC_LO, LOCAL_MAC & 0xFFFFFFFF)
    case.write(ADDRESS_TUNNEL_CTRL, 0xFFFFFE00 | HOP_LIMIT)
    case.read(ADDRESS_TUNNEL_CTRL, HOP_LIMIT)
    case.write(ADDRESS_TUNNEL_CTRL, 0x77, strobe=0x2)
    case.read(ADDRESS_TUNNEL_CTRL, HOP_LIMIT)
    case.write(ADDRESS_STAGE + 8, 0xA5A5A5A5, strobe=0x9)
    case.read(ADDRESS_STAGE + 8, 0xA50000A5, mask=0xFF0000FF)

    # staging registers keep their contents through writes that end with an error
    for pattern in (0x5A5A5A5A, 0xA5A5A5A5):
        staged = [pattern ^ 0x01010101 * word for word in range(8)]
        for word, value in enumerate(staged):
            case.write(ADDRESS_STAGE + 4 * word, value)
        case.write(0x008, ~pattern, error=ERR_ERROR)
        case.write(ADDRESS_TABLE_CMD, table_command(9, 0), error=ERR_ERROR)
        case.write(ADDRESS_TABLE_CMD, table_command(TABLE_NH1, 256), error=ERR_ERROR)
        case.write(ADDRESS_SRC_IPV4 + 0x400, pattern, error=ERR_ERROR)
        for word, value in enumerate(staged):
            case.read(ADDRESS_STAGE + 4 * word, value)
    for table, index in ((TABLE_VNI0, vni_hash0(VNI_VXLAN)), (TABLE_EP1, fixture.peer6_way1 & 0xFF),
                         (TABLE_NH0, fixture.peer4 & 0xFF), (TABLE_ATTR, BD_VXLAN >> 2),
                         (TABLE_BMAP, BD_LAST >> 2), (TABLE_TMPL, TEMPLATE_LONG),
                         (TABLE_TMPL, TEMPLATE_FULL)):
        case.table_read(table, index)
    full_length = fixture.tables.template_length[TEMPLATE_FULL]
    case.read(ADDRESS_TABLE_CMD, table_command(TABLE_TMPL, TEMPLATE_FULL, full_length, write=False),
              mask=0x010FFFFF)
    case.table_write(9, 0, 0, error=ERR_ERROR)
    case.table_write(15, 0, 0, error=ERR_ERROR)
    case.table_write(TABLE_EP0, 256, 0, error=ERR_ERROR)
    case.table_write(TABLE_TMPL, 64, 0, error=ERR_ERROR)
    case.table_write(TABLE_ATTR, 2047, 0, error=ERR_ERROR)
    case.table_read(TABLE_ATTR, BD_VXLAN >> 2)

    for item in traffic:
        case.packet(**item)
    case.drain()
    case.check_counters()

    # write clears a counter
    case.write(ADDRESS_DROP_COUNT + 4 * DROP_MALFORMED, 0x1234)
    case.write(ADDRESS_DROP_COUNT + 4 * DROP_VNI_MISS, 0)
    case.counters[DROP_MALFORMED] = 0
    case.counters[DROP_VNI_MISS] = 0
    case.check_counters()
    case.packet(decap(rng, decap_frame(rng, inner(), VNI_VXLAN, ethertype=0x0806)))
    case.drain()
    case.counters[DROP_MALFORMED] = 1
    case.read(ADDRESS_DROP_COUNT + 4 * DROP_MALFORMED, 1)
    case.save()


def run_rewrite():
    fixture = Fixture()
    case = Case("rewrite", fixture, 51)
    rng = case.rng

    def item():
        roll = rng.random()
        if roll < 0.45:
            bd = rng.choice([BD_GENEVE, BD_GENEVE_FULL, BD_VXLAN])
            return encap(rng, fixture, rng.randrange(60, 200), bd=bd,
                         dest=rng.choice(fixture.unicast))
        if roll < 0.6:
            return encap(rng, fixture, rng.randrange(60, 200), bd=BD_GENEVE, dest=FLOOD)
        inner = random_inner(rng, rng.randrange(64, 200), multicast=rng.random() < 0.5)
        return decap(rng, decap_frame(rng, inner, rng.choice([VNI_VXLAN, VNI_GENEVE_FULL])))

    # rewrites: (table, index, new row, length) or a configuration register
    tables = fixture.tables
    attr_word = unpack_words(tables.read(TABLE_ATTR, BD_GENEVE >> 2), 32)
    attr_word[BD_GENEVE & 3] = AttrWord(True, VNI_GENEVE, TEMPLATE_FULL, True).encode()
    rewrites = [
        ("table", TABLE_TMPL, TEMPLATE_SHORT,
         TemplateRow(Option(0x0203, 0x04, bytes(range(0x60, 0x74))).encode()).encode(), 6),
        ("table", TABLE_TMPL, TEMPLATE_FULL, int.from_bytes(bytes(range(0xC0, 0xE0)), "little"), 2),
        ("table", TABLE_NH0 + (fixture.peer4 >> 8), fixture.peer4 & 0xFF,
         NextHopRow(True, mac("02:cc:00:00:00:01"), vlan_present=True, vlan_id=7).encode(), 0),
        ("table", TABLE_EP0 + (fixture.peer6 >> 8), fixture.peer6 & 0xFF,
         ipv6("2001:db8::9:2"), 0),
        ("config", ADDRESS_TUNNEL_CTRL, None, 0x3F, None),
        ("table", TABLE_BMAP, BD_GENEVE >> 2,
         bitmap_row([0, 0x1234, 0x0F0F, 0xFFFF0000]), 0),
        ("table", TABLE_ATTR, BD_GENEVE >> 2, pack_words(attr_word, 32), 0),
        ("config", ADDRESS_SRC_IPV4, None, ipv4("10.200.0.1"), None),
        ("table", TABLE_TMPL, TEMPLATE_FULL, int.from_bytes(bytes(range(0x10, 0x30)), "little"), 8),
        ("table", TABLE_TMPL, TEMPLATE_SHORT, 0, 0),
    ]

    traffic = [item() for _ in range(60)]
    case.setup([traffic_item(pkt) for pkt in traffic])

    # each rewrite's last access starts once packet `start` is in; packets from `window` before
    # it up to `settle` after it may see either version, and later ones wait for its end
    rewrite_starts = [30 + 40 * n for n in range(len(rewrites))]
    settle = 24
    window = 6
    packets = traffic + [item() for _ in range(rewrite_starts[-1] + 60 - len(traffic))]
    for pkt in packets[len(traffic):]:
        complete_tables(case.tables, lookup_rows(pkt, case.config, case.tables))
    states = [(copy.deepcopy(case.config), copy.deepcopy(case.tables))]
    for kind, first, second, value, length in rewrites:
        config, tables_copy = copy.deepcopy(states[-1])
        if kind == "table":
            tables_copy.write(first, second, value, length)
        elif first == ADDRESS_TUNNEL_CTRL:
            config.hop_limit = value & 0xFF
            config.meter_encap = bool(value >> 8 & 1)
        else:
            config.src_ipv4 = value
        states.append((config, tables_copy))

    index = 0
    released = case.steps
    for n, (kind, first, second, value, length) in enumerate(rewrites):
        start = rewrite_starts[n]
        if n == len(rewrites) // 2:
            # the first half at full rate, the rest under backpressure
            case.step("ready", 70, target="egr", wait=start - 2 * window)
            case.step("ready", 70, target="rep", wait=start - 2 * window)
        if kind == "table":
            for word in range(8):
                case.write(ADDRESS_STAGE + 4 * word, value >> (32 * word) & 0xFFFFFFFF)
            final = case.write(ADDRESS_TABLE_CMD, table_command(first, second, length), wait=start)
        else:
            final = case.write(first, value, wait=start)
        while index < start + settle:
            allowed = states[n:n + 2] if index >= start - window else states[n:n + 1]
            case.packet(packets[index], wait=released, states=allowed, gap=rng.choice([0, 0, 0, 2]))
            index += 1
        released = final + 1
    while index < len(packets):
        case.packet(packets[index], wait=released, states=states[-1:])
        index += 1
    case.config, case.tables = states[-1]
    case.drain()
    case.step("ready", 100, target="egr")
    case.step("ready", 100, target="rep")
    for kind, first, second, value, length in rewrites:
        if kind == "table":
            case.table_read(first, second)
    case.check_config()
    case.check_counters()
    case.save()


def run_reset_core():
    fixture = Fixture(meter_encap=True)
    case = Case("reset_core", fixture, 61)
    rng = case.rng
    before = [mixed_packet(rng, fixture, exceptions=False) for _ in range(40)]
    during = [mixed_packet(rng, fixture, exceptions=False) for _ in range(60)]

    # after the reset the configuration is at its reset values until written again
    plain = []
    for _ in range(6):
        inner = random_inner(rng, rng.randrange(64, 300), kind="ipv4")
        plain.append(decap(rng, decap_frame(rng, inner, VNI_VXLAN)))
        plain.append(encap(rng, fixture, rng.randrange(60, 300), bd=BD_GENEVE_FULL, dest=FLOOD,
                           port=rng.choice([1, 2, 3])))
    after = [mixed_packet(rng, fixture, exceptions=False) for _ in range(60)]
    case.setup([traffic_item(pkt) for pkt in before + during + plain + after])
    spare_template = 40
    case.table_write(TABLE_TMPL, spare_template, 0x1111, 1)
    case.tables.write(TABLE_TMPL, spare_template, 0x1111, 1)
    case.step("ready", 80, target="egr")
    case.step("ready", 80, target="rep")

    for pkt in before:
        case.packet(pkt, color=metered_color(rng))
    case.drain()
    case.check_counters()

    start = case.steps
    for pkt in during:
        case.packet(pkt, color=metered_color(rng), wait=start)
    mark = len(before) + 20

    # an access under way when rst_n falls
    case.step("wbg", ADDRESS_TABLE_CMD, table_command(TABLE_TMPL, spare_template, 2), 0xF, ERR_ERROR,
              wait=mark)
    case.step("rst", 0, target="core", wait=mark)
    case.step("wait", 6, target="pclk")
    case.read(ADDRESS_STATUS, 1, mask=1, error=ERR_NONE)
    case.read(ADDRESS_ID, ID_VALUE)
    case.write(ADDRESS_SRC_IPV4, 0xC0A80001, error=ERR_ERROR)
    case.read(ADDRESS_DROP_COUNT, 0, mask=0, error=ERR_ERROR)
    case.table_write(TABLE_TMPL, spare_template, 0x2222, 3, error=ERR_ERROR)
    case.step("wait", 2, target="pclk")
    release = case.step("rst", 1, target="core")
    case.segment += 1
    case.counters = [0] * DROP_REASONS

    # first access and first packets just after the release
    reset_config = Config()
    case.write(ADDRESS_SRC_MAC_HI, 0x0000BEEF, error=ERR_RETRY)
    reset_config.src_mac = 0xBEEF << 32
    saved = case.config
    case.config = reset_config
    for pkt in plain:
        case.packet(pkt, wait=release + 1)
    case.read(ADDRESS_SRC_IPV4, 0)
    case.read(ADDRESS_UDP_PORTS, UDP_PORTS_RESET)
    case.read(ADDRESS_TUNNEL_CTRL, TUNNEL_CTRL_RESET)
    case.read(ADDRESS_FABRIC_MASK_LO, 0)
    case.read(ADDRESS_SRC_MAC_HI, 0xBEEF)
    case.drain()
    case.check_counters()
    case.table_read(TABLE_TMPL, spare_template, other=(0x1111, 2))

    # configuration written again, then traffic that uses it
    case.config = saved
    case.configure()
    for pkt in after:
        case.packet(pkt, color=metered_color(rng))
    case.drain()
    case.check_counters()
    case.check_config()
    case.save()


def run_reset_apb():
    fixture = Fixture(meter_encap=True)
    case = Case("reset_apb", fixture, 71)
    rng = case.rng
    traffic = [mixed_packet(rng, fixture, exceptions=False) for _ in range(200)]
    case.setup([traffic_item(pkt) for pkt in traffic])
    case.step("ready", 85, target="egr")
    start = case.steps
    for pkt in traffic:
        case.packet(pkt, color=metered_color(rng), wait=start, gap=rng.choice([0, 0, 1]))

    # a forwarded write abandoned by presetn
    case.step("wbg", ADDRESS_SRC_IPV4, LOCAL_IPV4, 0xF, ERR_ANY, wait=30)
    case.step("rst", 0, target="apb", wait=30)
    case.step("wait", 3, target="pclk")
    case.step("rst", 1, target="apb")
    case.read(ADDRESS_ID, ID_VALUE)
    case.check_config()
    case.read(ADDRESS_STAGE, 0)
    case.read(ADDRESS_TABLE_CMD, 0)

    # a table write abandoned by presetn, the row rewritten with its own contents
    index = BD_VXLAN >> 2
    row = case.tables.read(TABLE_ATTR, index)
    for word in range(4):
        case.write(ADDRESS_STAGE + 4 * word, row >> (32 * word) & 0xFFFFFFFF, wait=90)
    case.step("wbg", ADDRESS_TABLE_CMD, table_command(TABLE_ATTR, index), 0xF, ERR_ANY, wait=90)
    case.step("rst", 0, target="apb")
    case.step("wait", 2, target="pclk")
    case.step("rst", 1, target="apb")
    case.write(ADDRESS_TUNNEL_CTRL, 1 << 8 | HOP_LIMIT)
    case.read(ADDRESS_STATUS, 0, mask=0x3)
    case.table_read(TABLE_ATTR, index)
    case.table_read(TABLE_VNI0, vni_hash0(VNI_VXLAN))
    case.check_config()
    case.drain()
    case.check_counters()
    case.save()


def run_reset_wrapper():
    fixture = Fixture()
    case = Case("reset_wrapper", fixture, 81)
    rng = case.rng
    traffic = [mixed_packet(rng, fixture, exceptions=False) for _ in range(180)]
    case.setup([traffic_item(pkt) for pkt in traffic])
    case.step("ready", 90, target="egr")
    start = case.steps
    for pkt in traffic:
        case.packet(pkt, color=metered_color(rng), wait=start)

    # instruction shifted in but not updated, then wrstn with wrck running
    case.step("wirshift", WS_MBIST, WS_BYPASS, wait=20)
    case.step("rst", 0, target="wrap")
    case.step("wait", 40, target="clk")
    case.step("rst", 1, target="wrap")
    case.step("wir", WS_BYPASS, WS_BYPASS)
    case.step("wby")

    # wrstn with wrck stopped
    case.step("wirshift", 3, WS_BYPASS, wait=90)
    case.step("clock", 0, target="wrck")
    case.step("rst", 0, target="wrap")
    case.step("wait", 50, target="clk")
    case.step("clock", 1, target="wrck")
    case.step("rst", 1, target="wrap")
    case.step("wir", 6, WS_BYPASS)
    case.step("wby")
    case.step("wir", WS_BYPASS, 6)
    case.drain()
    case.check_counters()
    case.save()


def run_flood_stall():
    fixture = Fixture()
    case = Case("flood_stall", fixture, 91)
    rng = case.rng
    traffic = []
    for n in range(220):
        if rng.random() < 0.5:
            pkt = encap(rng, fixture, rng.randrange(60, 260), bd=rng.choice(
                [BD_VXLAN, BD_GENEVE, BD_LAST]), dest=FLOOD, port=rng.choice([0, 1, 2, 9]))
        else:
            inner = random_inner(rng, rng.randrange(60, 260), multicast=rng.random() < 0.8)
            pkt = decap(rng, decap_frame(rng, inner, rng.choice([VNI_VXLAN, VNI_LAST])))
        traffic.append(pkt)
    case.setup([traffic_item(pkt) for pkt in traffic])
    start = case.steps
    for pkt in traffic:
        case.packet(pkt, wait=start)
    case.step("stall", 1000, 600, target="rep", wait=30)
    case.step("stall", 300, 0, target="egr", wait=120)
    case.drain()
    case.check_counters()
    case.save()


def run_meter_red():
    fixture = Fixture(meter_encap=True)
    case = Case("meter_red", fixture, 101)
    rng = case.rng
    traffic = []
    for n in range(240):
        roll = rng.random()
        if roll < 0.4:
            pkt = encap(rng, fixture, rng.randrange(60, 200), bd=rng.choice([BD_VXLAN, BD_GENEVE]),
                        dest=FLOOD, port=rng.choice([1, 2, 3]))
        elif roll < 0.8:
            inner = random_inner(rng, rng.randrange(60, 200), multicast=True)
            pkt = decap(rng, decap_frame(rng, inner, VNI_METERED))
        elif roll < 0.9:
            pkt = encap(rng, fixture, rng.randrange(60, 200), bd=BD_VXLAN)
        else:
            inner = random_inner(rng, rng.randrange(60, 200))
            pkt = decap(rng, decap_frame(rng, inner, VNI_METERED))
        traffic.append(traffic_item(pkt, color=metered_color(rng, red=45),
                                    gap=rng.choice([0, 0, 0, 4])))
    case.setup(traffic)
    case.step("spurious", 20)
    case.step("ready", 75, target="rep")
    for item in traffic:
        case.packet(**item)
    case.drain()
    case.check_counters()
    case.save()


def run_mbist():
    fixture = Fixture()
    case = Case("mbist", fixture, 111)
    rng = case.rng
    traffic = [mixed_packet(rng, fixture, exceptions=False) for _ in range(30)]
    case.setup([traffic_item(pkt) for pkt in traffic])
    for pkt in traffic[:15]:
        case.packet(pkt)
    case.drain()

    # template lengths have no reset, so the last template row gets one before the test, to be read after it
    last_template = TABLE_DEPTHS[TABLE_TMPL] - 1
    case.table_write(TABLE_TMPL, last_template, 0, 5)
    case.tables.write(TABLE_TMPL, last_template, 0, 5)

    # one whole run
    case.step("wir", WS_MBIST, WS_BYPASS)
    case.step("blocked", 300)
    case.table_write(TABLE_VNI0, 1, 0, error=ERR_ERROR)
    case.step("wait", 1500, target="mbist")
    case.step("mbist", 0, 0x3)
    case.step("wait", 22000, target="mbist")
    case.step("mbist", 1, 0x3)
    case.step("wir", WS_BYPASS, WS_MBIST)
    case.step("wby")

    # the last write element leaves zeros in every macro row; template lengths are not in a
    # macro, so either length is accepted
    for table in range(TABLE_TMPL + 1):
        written = [index for index, row in sorted(case.tables.rows[table].items()) if row]
        for index in sorted({written[-1], TABLE_DEPTHS[table] - 1}):
            length = case.tables.template_length[index] if table == TABLE_TMPL else 0
            case.table_read_value(table, index, 0, length, other=(0, 0))

    # a second run cut short by wrstn with wrck stopped, after which WBY is the serial register
    case.step("wir", WS_MBIST, WS_BYPASS)
    case.step("blocked", 100)
    case.step("clock", 0, target="wrck")
    case.step("rst", 0, target="wrap")
    case.step("unblocked", 40)
    case.step("rst", 1, target="wrap")
    case.step("clock", 1, target="wrck")
    case.step("wby")
    case.step("wir", WS_BYPASS, WS_BYPASS)

    # tables written again after the memory test
    case.program()
    case.check_config()
    for pkt in traffic[15:]:
        case.packet(pkt)
    case.drain()
    case.check_counters()

    # a beat held on egress when WP_INTEST takes effect. The egress now sees egr_ready through its boundary
    # cell, a cycle late, and the beat must still leave once ready rises. The packet is not drained first,
    # which the interface forbids, but nothing is scored from the load until the resets below.
    held = next(pkt for pkt in traffic
                if len(pkt.data) > 64 and (outcome := Slice(case.config, case.tables, OPT_BYTES).process(pkt, 0))
                and outcome.egress is not None and outcome.replication is None and outcome.meter_request is None)
    case.step("ready", 0, target="egr")
    case.packet(held)
    case.step("wait", 200, target="clk", wait=case.packets)
    case.step("wir", WP_INTEST, WS_BYPASS)
    case.step("taken", 8)
    case.step("wir", WS_BYPASS, WP_INTEST)

    # the scan instructions leave every flop undefined, so both resets and a new setup follow;
    # WBY is not selected in the serial ones and keeps the last bit of the bypass check
    case.step("wby")
    previous = WS_BYPASS
    for code in (WS_EXTEST, WS_INTEST_SCAN, WP_INTEST, WP_EXTEST):
        case.step("wir", code, previous)
        if code == WS_EXTEST:
            # output pins follow the boundary cells here
            case.step("dr", 40)
        elif code == WS_INTEST_SCAN:
            case.step("dr", 40, 0)
        else:
            if code == WP_INTEST:
                case.step("wby", 1)
            case.step("blocked", 20)
            case.step("chains", CHAIN_BOUND[code], CHAIN_WINDOW)
            case.step("wp", 64)
            case.step("wby")
        previous = code

    # wrstn with wrck stopped returns WP_EXTEST to WS_BYPASS at once, and wpo falls to zero
    case.step("clock", 0, target="wrck")
    case.step("rst", 0, target="wrap")
    case.step("wait", 20, target="clk")
    case.step("rst", 1, target="wrap")
    case.step("clock", 1, target="wrck")
    case.step("wby")
    case.step("wir", WS_BYPASS, WS_BYPASS)
    case.step("rst", 0, target="core")
    case.step("rst", 0, target="apb")
    case.step("wait", 4, target="pclk")
    case.step("rst", 1, target="apb")
    case.step("rst", 1, target="core")
    case.segment += 1
    case.counters = [0] * DROP_REASONS
    case.write(ADDRESS_SRC_MAC_HI, LOCAL_MAC >> 32, error=ERR_RETRY)
    case.read(ADDRESS_TUNNEL_CTRL, TUNNEL_CTRL_RESET)
    case.program()
    case.configure()
    for pkt in traffic[:10]:
        case.packet(pkt)
    case.drain()
    case.check_counters()
    case.save()


RUNS = {
    "workload": run_workload,
    "mixed": run_mixed,
    "min_encap": run_min_encap,
    "min_decap": run_min_decap,
    "exceptions": run_exceptions,
    "rewrite": run_rewrite,
    "reset_core": run_reset_core,
    "reset_apb": run_reset_apb,
    "reset_wrapper": run_reset_wrapper,
    "flood_stall": run_flood_stall,
    "meter_red": run_meter_red,
    "mbist": run_mbist,
}


def main():
    names = sys.argv[1:] or list(RUNS)
    for name in names:
        RUNS[name]()


if __name__ == "__main__":
    main()
