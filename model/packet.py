import ipaddress
import struct
from dataclasses import dataclass

BEAT_BYTES = 64

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
TPID_CTAG = 0x8100
TPID_STAG = 0x88A8
PROTOCOL_TCP = 6
PROTOCOL_UDP = 17
GENEVE_PROTOCOL = 0x6558


# addresses

def mac(text):
    return int(text.replace(":", "").replace("-", ""), 16)


def ipv4(text):
    return int(ipaddress.IPv4Address(text))


def ipv6(text):
    return int(ipaddress.IPv6Address(text))


def mapped(address):
    return 0xFFFF << 32 | address


def is_mapped(address):
    return address >> 32 == 0xFFFF


def endpoint_address(text):
    parsed = ipaddress.ip_address(text)
    if parsed.version == 4:
        return mapped(int(parsed))
    return int(parsed)


def to_bytes(value, size):
    return value.to_bytes(size, "big")


# reading with zero fill past the end

class Reader:
    def __init__(self, data):
        self.data = bytes(data)

    def byte(self, offset):
        return self.data[offset] if offset < len(self.data) else 0

    def field(self, offset, size):
        value = 0
        for n in range(size):
            value = value << 8 | self.byte(offset + n)
        return value

    def word(self, offset):
        return self.field(offset, 2)


def skip_tags(reader, offset=12):
    ethertype = reader.word(offset)
    tags = 0
    while tags < 2 and ethertype in (TPID_CTAG, TPID_STAG):
        offset += 4
        tags += 1
        ethertype = reader.word(offset)
    return offset, ethertype, tags


# checksum

def ones_complement_sum(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = 0
    for n in range(0, len(data), 2):
        total += data[n] << 8 | data[n + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(header):
    return ~ones_complement_sum(header) & 0xFFFF


# header builders

def ethernet(dmac, smac, ethertype, payload=b"", tags=()):
    header = to_bytes(dmac, 6) + to_bytes(smac, 6)
    for tag in tags:
        tpid, tci = (TPID_CTAG, tag) if isinstance(tag, int) else tag
        header += struct.pack(">HH", tpid, tci)
    return header + struct.pack(">H", ethertype) + bytes(payload)


def ipv4_packet(source, destination, protocol, payload=b"", tos=0, ttl=64,
                identification=0, flags=0, fragment=0, options=b"", version=4,
                ihl=None, total_length=None, header_checksum=None):
    if ihl is None:
        ihl = 5 + len(options) // 4
    if total_length is None:
        total_length = 20 + len(options) + len(payload)
    header = struct.pack(">BBHHHBBH", version << 4 | ihl, tos, total_length & 0xFFFF,
                         identification, flags << 13 | fragment, ttl, protocol, 0)
    header += to_bytes(source, 4) + to_bytes(destination, 4) + bytes(options)
    if header_checksum is None:
        header_checksum = checksum(header)
    header = header[:10] + struct.pack(">H", header_checksum) + header[12:]
    return header + bytes(payload)


def ipv6_packet(source, destination, next_header, payload=b"", traffic_class=0,
                flow=0, hop_limit=64, version=6, payload_length=None):
    if payload_length is None:
        payload_length = len(payload)
    first = version << 28 | traffic_class << 20 | flow
    header = struct.pack(">IHBB", first, payload_length & 0xFFFF, next_header, hop_limit)
    return header + to_bytes(source, 16) + to_bytes(destination, 16) + bytes(payload)


def udp_datagram(source_port, destination_port, payload=b"", length=None, udp_checksum=0):
    if length is None:
        length = 8 + len(payload)
    return struct.pack(">HHHH", source_port, destination_port, length & 0xFFFF,
                       udp_checksum) + bytes(payload)


def tcp_segment(source_port, destination_port, payload=b"", sequence=0, flags=0x02):
    return struct.pack(">HHIIBBHHH", source_port, destination_port, sequence, 0,
                       5 << 4, flags, 0xFFFF, 0, 0) + bytes(payload)


def vxlan_header(vni, flags=0x08):
    return bytes([flags, 0, 0, 0]) + to_bytes(vni, 3) + b"\x00"


@dataclass
class Option:
    option_class: int
    option_type: int
    data: bytes = b""
    length: int | None = None

    def encode(self):
        length = len(self.data) // 4 if self.length is None else self.length
        return struct.pack(">HBB", self.option_class, self.option_type, length & 0x1F) + self.data


def option_bytes(options):
    return b"".join(option if isinstance(option, bytes) else option.encode()
                    for option in options)


def geneve_header(vni, options=(), version=0, protocol=GENEVE_PROTOCOL, opt_len=None,
                  oam=False, critical=False):
    body = option_bytes(options)
    if opt_len is None:
        opt_len = len(body) // 4
    first = version << 6 | opt_len & 0x3F
    second = int(oam) << 7 | int(critical) << 6
    return bytes([first, second]) + struct.pack(">H", protocol) + to_bytes(vni, 3) + b"\x00" + body


# test frames

def inner_frame(dmac=0x020000000002, smac=0x020000000001, tags=(), kind="ipv4",
                protocol=PROTOCOL_UDP, ports=(1024, 80), ecn=0, size=64,
                source=None, destination=None, ethertype=0x88B5):
    if kind == "ipv4":
        source = ipv4("192.168.1.1") if source is None else source
        destination = ipv4("192.168.1.2") if destination is None else destination
        ethertype = ETHERTYPE_IPV4
        fixed = 14 + 4 * len(tags) + 20
    elif kind == "ipv6":
        source = ipv6("fd00::1") if source is None else source
        destination = ipv6("fd00::2") if destination is None else destination
        ethertype = ETHERTYPE_IPV6
        fixed = 14 + 4 * len(tags) + 40
    else:
        fixed = 14 + 4 * len(tags)

    if kind in ("ipv4", "ipv6") and protocol in (PROTOCOL_TCP, PROTOCOL_UDP):
        transport_header = 20 if protocol == PROTOCOL_TCP else 8
        fill = bytes(max(0, size - fixed - transport_header))
        if protocol == PROTOCOL_TCP:
            body = tcp_segment(ports[0], ports[1], fill)
        else:
            body = udp_datagram(ports[0], ports[1], fill)
    else:
        body = bytes(range(256)) * (max(0, size - fixed) // 256 + 1)
        body = body[:max(0, size - fixed)]

    if kind == "ipv4":
        payload = ipv4_packet(source, destination, protocol, body, tos=ecn & 3)
    elif kind == "ipv6":
        payload = ipv6_packet(source, destination, protocol, body, traffic_class=ecn & 3)
    else:
        payload = body
    return ethernet(dmac, smac, ethertype, payload, tags)


def tunnel_frame(inner, vni, geneve=False, outer="ipv4", dmac=0x02000000AA01,
                 smac=0x02000000BB01, tags=(), source=None, destination=None,
                 source_port=0xC123, destination_port=None, options=(),
                 vxlan_flags=0x08, geneve_fields=None, ip_fields=None,
                 ethertype=None, udp_length=None):
    if geneve:
        tunnel = geneve_header(vni, options, **(geneve_fields or {}))
        destination_port = 6081 if destination_port is None else destination_port
    else:
        tunnel = vxlan_header(vni, vxlan_flags)
        destination_port = 4789 if destination_port is None else destination_port
    datagram = udp_datagram(source_port, destination_port, tunnel + bytes(inner), udp_length)

    if outer == "ipv4":
        source = ipv4("10.0.0.2") if source is None else source
        destination = ipv4("10.0.0.1") if destination is None else destination
        fields = {"protocol": PROTOCOL_UDP, **(ip_fields or {})}
        network = ipv4_packet(source, destination, payload=datagram, **fields)
        default_ethertype = ETHERTYPE_IPV4
    else:
        source = ipv6("2001:db8::2") if source is None else source
        destination = ipv6("2001:db8::1") if destination is None else destination
        fields = {"next_header": PROTOCOL_UDP, **(ip_fields or {})}
        network = ipv6_packet(source, destination, payload=datagram, **fields)
        default_ethertype = ETHERTYPE_IPV6
    return ethernet(dmac, smac, default_ethertype if ethertype is None else ethertype,
                    network, tags)


# beats

def beats(data):
    data = bytes(data)
    result = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        result.append(int.from_bytes(chunk, "little"))
    return result


def from_beats(words, length):
    data = b"".join(word.to_bytes(BEAT_BYTES, "little") for word in words)
    return data[:length]


def end_bytes(length):
    return (length - 1) % BEAT_BYTES + 1
