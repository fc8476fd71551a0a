from dataclasses import dataclass

from packet import *
from tables import *

DROP_VNI_MISS = 0
DROP_SRC_MISS = 1
DROP_DOMAIN = 2
DROP_NEXT_HOP = 3
DROP_METER_RED = 4
DROP_MALFORMED = 5
DROP_FLOOD_EMPTY = 6
DROP_REASONS = 7
DROP_NAMES = ("vni miss", "source endpoint miss", "domain invalid", "next hop invalid",
              "meter red", "malformed", "empty flood bitmap")

EXCEPTION_NONE = 0
EXCEPTION_OPTIONS = 1
EXCEPTION_IP = 2
EXCEPTION_TUNNEL = 3
EXCEPTION_CRITICAL = 4
EXCEPTION_ORDER = (EXCEPTION_IP, EXCEPTION_TUNNEL, EXCEPTION_OPTIONS, EXCEPTION_CRITICAL)

MAX_LENGTH = 16383
INNER_WINDOW = 128
COLOR_RED = 2
PORT_MASK = (1 << 64) - 1


@dataclass
class Packet:
    dir: int
    data: bytes
    port: int = 0
    bd: int = 0
    dest: int = FLOOD

    @property
    def len(self):
        return len(self.data)


@dataclass
class Egress:
    data: bytes
    dir: int
    len: int
    port: int
    bd: int
    dest: int
    exception: int = EXCEPTION_NONE
    color: int = 0


@dataclass
class Replication:
    bitmap: int
    bd: int
    port: int
    len: int
    dir: int


@dataclass
class MeterRequest:
    id: int
    len: int
    dir: int


@dataclass
class Outcome:
    drop: int | None = None
    egress: Egress | None = None
    replication: Replication | None = None
    meter_request: MeterRequest | None = None


# parsing

@dataclass
class OuterHeaders:
    malformed: bool = False
    exception: int = EXCEPTION_NONE
    geneve: bool = False
    vni: int = 0
    source: int = 0
    strip: int = 0
    inner_mcast: bool = False


@dataclass
class InnerHeaders:
    entropy: int = 0
    inner_ip: bool = False
    ecn: int = 0


def first_exception(codes):
    for code in EXCEPTION_ORDER:
        if code in codes:
            return code
    return EXCEPTION_NONE


def walk_options(reader, start, size):
    malformed = False
    critical = False
    position = 0
    while position < size:
        option_type = reader.byte(start + position + 2)
        end = position + 4 + 4 * (reader.byte(start + position + 3) & 0x1F)
        if end > size:
            malformed = True
            break
        if option_type & 0x80:
            critical = True
        position = end
    return malformed, critical


def parse_outer(data, config, opt_bytes):
    reader = Reader(data)
    result = OuterHeaders()
    exceptions = set()

    # ethernet and ip
    offset, ethertype, _ = skip_tags(reader)
    ip = offset + 2
    if ethertype == ETHERTYPE_IPV4:
        first = reader.byte(ip)
        if first >> 4 != 4 or reader.byte(ip + 9) != PROTOCOL_UDP:
            result.malformed = True
        if reader.word(ip + 6) & 0x3FFF:
            result.malformed = True
        if first & 0xF != 5:
            exceptions.add(EXCEPTION_IP)
        result.source = mapped(reader.field(ip + 12, 4))
        udp = ip + 20
    elif ethertype == ETHERTYPE_IPV6:
        if reader.byte(ip) >> 4 != 6:
            result.malformed = True
        if reader.byte(ip + 6) != PROTOCOL_UDP:
            exceptions.add(EXCEPTION_IP)
        result.source = reader.field(ip + 8, 16)
        udp = ip + 40
    else:
        result.malformed = True
        return result

    # tunnel header
    tunnel = udp + 8
    options = 0
    if not exceptions:
        port = reader.word(udp + 2)
        result.vni = reader.field(tunnel + 4, 3)
        if port == config.vxlan_port:
            if not reader.byte(tunnel) & 0x08:
                result.malformed = True
        elif port == config.geneve_port:
            result.geneve = True
            if reader.byte(tunnel) >> 6:
                exceptions.add(EXCEPTION_TUNNEL)
            else:
                if reader.word(tunnel + 2) != GENEVE_PROTOCOL:
                    result.malformed = True
                options = 4 * (reader.byte(tunnel) & 0x3F)
                if options > opt_bytes:
                    exceptions.add(EXCEPTION_OPTIONS)
                else:
                    overrun, critical = walk_options(reader, tunnel + 8, options)
                    result.malformed |= overrun
                    if critical:
                        exceptions.add(EXCEPTION_CRITICAL)
        else:
            exceptions.add(EXCEPTION_TUNNEL)

    # lengths and inner destination
    result.strip = tunnel + 8 + options
    # Only a packet parsed up to its inner frame is judged by length, because a parse that
    # stopped early forwards the packet unmodified.
    if exceptions <= {EXCEPTION_CRITICAL}:
        if len(data) < result.strip + 14:
            result.malformed = True
        if result.strip + 14 > INNER_WINDOW:
            exceptions.add(EXCEPTION_OPTIONS)
    result.inner_mcast = bool(reader.byte(result.strip) & 1)
    result.exception = first_exception(exceptions)
    return result


def parse_inner(data):
    reader = Reader(data)
    words = [reader.word(offset) for offset in range(0, 12, 2)]
    offset, ethertype, _ = skip_tags(reader)
    words.append(ethertype)
    ip = offset + 2
    result = InnerHeaders()

    if ethertype == ETHERTYPE_IPV4 and reader.byte(ip) >> 4 == 4:
        protocol = reader.byte(ip + 9)
        words += [reader.word(ip + offset) for offset in range(12, 20, 2)]
        words.append(protocol)
        if reader.byte(ip) & 0xF == 5 and protocol in (PROTOCOL_TCP, PROTOCOL_UDP):
            words += [reader.word(ip + 20), reader.word(ip + 22)]
        result.inner_ip = True
        result.ecn = reader.byte(ip + 1) & 3
    elif ethertype == ETHERTYPE_IPV6 and reader.byte(ip) >> 4 == 6:
        next_header = reader.byte(ip + 6)
        words += [reader.word(ip + offset) for offset in range(8, 40, 2)]
        words.append(next_header)
        if next_header in (PROTOCOL_TCP, PROTOCOL_UDP):
            words += [reader.word(ip + 40), reader.word(ip + 42)]
        result.inner_ip = True
        result.ecn = reader.byte(ip + 1) >> 4 & 3

    for word in words:
        result.entropy ^= word
    return result


def source_port(entropy):
    return 0xC000 | entropy & 0x3FFF


def outer_header(config, next_hop, address, vni, template, ecn, entropy, inner_length):
    if template is None:
        tunnel = vxlan_header(vni)
        port = config.vxlan_port
    else:
        tunnel = geneve_header(vni, [template])
        port = config.geneve_port
    udp = udp_datagram(source_port(entropy), port, tunnel, length=8 + len(tunnel) + inner_length)

    if is_mapped(address):
        network = ipv4_packet(config.src_ipv4, address & 0xFFFFFFFF, PROTOCOL_UDP, udp,
                              tos=ecn, ttl=config.hop_limit, flags=int(next_hop.df) << 1,
                              total_length=20 + len(udp) + inner_length)
        ethertype = ETHERTYPE_IPV4
    else:
        network = ipv6_packet(config.src_ipv6, address, PROTOCOL_UDP, udp, traffic_class=ecn,
                              hop_limit=config.hop_limit, payload_length=len(udp) + inner_length)
        ethertype = ETHERTYPE_IPV6

    tags = (next_hop.vlan_id,) if next_hop.vlan_present else ()
    return ethernet(next_hop.dmac, config.src_mac, ethertype, network, tags)


# slice

@dataclass
class Decision:
    drop: int | None = None
    exception: int = EXCEPTION_NONE
    bd: int = 0
    dest: int = FLOOD
    metered: bool = False
    flood: bool = False
    bitmap: int = 0
    data: bytes | None = None


class Slice:
    def __init__(self, config, tables, opt_bytes=32):
        if opt_bytes % 4 or not 16 <= opt_bytes <= 64:
            raise ValueError("opt_bytes must be 16 to 64 in steps of 4")
        self.config = config
        self.tables = tables
        self.opt_bytes = opt_bytes
        self.counters = [0] * DROP_REASONS

    def clear_counter(self, reason):
        self.counters[reason] = 0

    def process(self, pkt, meter_color=0):
        if not 1 <= pkt.len <= MAX_LENGTH:
            raise ValueError(f"packet length {pkt.len} outside 1..{MAX_LENGTH}")
        if pkt.dir:
            decision = self.decapsulate(pkt)
        else:
            decision = self.encapsulate(pkt)

        outcome = Outcome()
        color = 0
        if decision.metered:
            outcome.meter_request = MeterRequest(decision.bd, pkt.len, pkt.dir)
            color = meter_color & 3

        # decision order after the lookup drops
        if decision.drop is None and not decision.exception and color >= COLOR_RED:
            decision.drop = DROP_METER_RED
        if decision.drop is None and decision.flood and not decision.bitmap:
            decision.drop = DROP_FLOOD_EMPTY

        if decision.drop is not None:
            outcome.drop = decision.drop
            self.counters[decision.drop] = (self.counters[decision.drop] + 1) & 0xFFFFFFFF
            return outcome

        data = pkt.data if decision.data is None else decision.data
        if len(data) > MAX_LENGTH:
            raise ValueError(f"egress length {len(data)} exceeds {MAX_LENGTH}")
        outcome.egress = Egress(data, pkt.dir, len(data), pkt.port, decision.bd, decision.dest,
                                decision.exception, color)
        if decision.flood:
            outcome.replication = Replication(decision.bitmap, decision.bd, pkt.port, len(data),
                                              pkt.dir)
        return outcome

    def decapsulate(self, pkt):
        decision = Decision()
        outer = parse_outer(pkt.data, self.config, self.opt_bytes)
        if outer.malformed:
            decision.drop = DROP_MALFORMED
            return decision
        if outer.exception:
            decision.exception = outer.exception
            return decision

        # vni lookup
        hit = None
        indices = (vni_hash0(outer.vni), vni_hash1(outer.vni))
        for way in (0, 1):
            row = self.tables.vni_row(way, indices[way])
            allowed = row.allow_geneve if outer.geneve else row.allow_vxlan
            if row.valid and row.vni == outer.vni and allowed:
                hit = row
                break
        if hit is None:
            decision.drop = DROP_VNI_MISS
            return decision
        decision.bd = hit.bd

        # source endpoint check
        if hit.src_check:
            set_index = endpoint_set(outer.source)
            for way in (0, 1):
                if (self.tables.endpoint(way, set_index) == outer.source
                        and self.tables.next_hop(way, set_index).valid):
                    decision.dest = way << 8 | set_index
                    break
            else:
                decision.drop = DROP_SRC_MISS
                return decision

        decision.metered = hit.meter
        if not self.tables.domain(hit.bd).valid:
            decision.drop = DROP_DOMAIN
            return decision

        decision.flood = outer.inner_mcast
        if decision.flood:
            pruned = self.tables.bitmap(hit.bd) & ~self.config.fabric_mask & ~(1 << pkt.port)
            decision.bitmap = pruned & PORT_MASK
        decision.data = pkt.data[outer.strip:]
        return decision

    def encapsulate(self, pkt):
        decision = Decision(bd=pkt.bd, dest=pkt.dest)
        domain = self.tables.domain(pkt.bd)

        # flood
        if pkt.dest == FLOOD:
            decision.metered = self.config.meter_encap
            if not domain.valid:
                decision.drop = DROP_DOMAIN
                return decision
            decision.flood = True
            decision.bitmap = self.tables.bitmap(pkt.bd) & ~(1 << pkt.port) & PORT_MASK
            return decision

        # unicast next hop
        if pkt.dest >> 9:
            decision.drop = DROP_NEXT_HOP
            return decision
        way = pkt.dest >> 8 & 1
        set_index = pkt.dest & 0xFF
        next_hop = self.tables.next_hop(way, set_index)
        if not next_hop.valid:
            decision.drop = DROP_NEXT_HOP
            return decision
        decision.metered = self.config.meter_encap
        if not domain.valid:
            decision.drop = DROP_DOMAIN
            return decision

        # template
        template = None
        if domain.geneve:
            row = self.tables.template(domain.template)
            if row.length > TEMPLATE_WORDS or 4 * row.length > self.opt_bytes:
                decision.exception = EXCEPTION_OPTIONS
                return decision
            template = row.options[:4 * row.length]

        inner = parse_inner(pkt.data)
        ecn = inner.ecn if next_hop.ecn_copy and inner.inner_ip else 0
        address = self.tables.endpoint(way, set_index)
        header = outer_header(self.config, next_hop, address, domain.vni, template, ecn,
                              inner.entropy, pkt.len)
        decision.data = header + pkt.data
        return decision
