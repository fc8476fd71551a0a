import unittest

from vgw_model import *

LOCAL_MAC = mac("02:aa:00:00:00:01")
NEXT_HOP_MAC = mac("02:bb:00:00:00:01")
GATEWAY_IPV4 = ipv4("10.0.0.1")
GATEWAY_IPV6 = ipv6("2001:db8::1")
PEER_IPV4 = ipv4("10.0.0.2")
PEER_IPV6 = ipv6("2001:db8::2")
VNI_VXLAN = 0x123456
VNI_GENEVE = 0x00ABCD
BD_VXLAN = 5
BD_GENEVE = 6
FABRIC = 0xF0
DOMAIN_PORTS = 0xFFFF


def words_sum(data):
    total = 0
    for n in range(0, len(data), 2):
        total += data[n] * 256 + data[n + 1]
    return total % 0xFFFF


class Setup(unittest.TestCase):
    def setUp(self):
        self.config = Config(src_mac=LOCAL_MAC, src_ipv4=GATEWAY_IPV4, src_ipv6=GATEWAY_IPV6,
                             fabric_mask=FABRIC)
        self.tables = Tables()
        self.tables.install_vni(VNI_VXLAN, BD_VXLAN, allow_geneve=False)
        self.tables.install_vni(VNI_GENEVE, BD_GENEVE, allow_vxlan=False, src_check=True,
                                meter=True)
        self.tables.set_domain(BD_VXLAN, VNI_VXLAN)
        self.tables.set_domain(BD_GENEVE, VNI_GENEVE, template=3, geneve=True)
        self.tables.set_bitmap(BD_VXLAN, DOMAIN_PORTS)
        self.tables.set_bitmap(BD_GENEVE, DOMAIN_PORTS)
        self.tables.set_template(3, Option(0x0102, 0x03, bytes(range(8))).encode())
        self.peer4 = self.tables.install_endpoint(mapped(PEER_IPV4), NextHopRow(
            True, NEXT_HOP_MAC, df=True, ecn_copy=True))
        self.peer6 = self.tables.install_endpoint(PEER_IPV6, NextHopRow(
            True, NEXT_HOP_MAC, vlan_present=True, vlan_id=100))
        self.slice = Slice(self.config, self.tables)

    def decap(self, frame, port=8, meter_color=0):
        return self.slice.process(Packet(1, frame, port=port), meter_color)

    def encap(self, frame, bd=BD_VXLAN, dest=None, port=3, meter_color=0):
        dest = self.peer4 if dest is None else dest
        return self.slice.process(Packet(0, frame, port=port, bd=bd, dest=dest), meter_color)

    def geneve_frame(self, inner, **fields):
        fields.setdefault("source", PEER_IPV6)
        fields.setdefault("options", [Option(0x0102, 0x03, bytes(8))])
        fields.setdefault("outer", "ipv6")
        return tunnel_frame(inner, VNI_GENEVE, geneve=True, **fields)


class Arithmetic(unittest.TestCase):
    def test_ipv4_checksum_worked_example(self):
        header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
        self.assertEqual(checksum(header), 0xB861)
        built = ipv4_packet(ipv4("192.168.0.1"), ipv4("192.168.0.199"), 17, bytes(95),
                            flags=2)
        self.assertEqual(built[10:12], bytes.fromhex("b861"))
        self.assertEqual(words_sum(built[:20]), 0)

    def test_vni_hashes(self):
        self.assertEqual(vni_hash0(0x123456), 0x610)
        self.assertEqual(vni_hash1(0x123456), 0x184)
        self.assertEqual(vni_hash0(0xFFFFFF), 0x003)
        self.assertEqual(vni_hash1(0xFFFFFF), 0x600)

    def test_endpoint_set(self):
        self.assertEqual(endpoint_set(mapped(ipv4("10.0.0.2"))), 0x08)
        self.assertEqual(endpoint_set(ipv6("2001:db8::2")), 0x20 ^ 0x01 ^ 0x0D ^ 0xB8 ^ 0x02)

    def test_entropy(self):
        frame = inner_frame(ports=(0x0400, 0x0050))
        self.assertEqual(parse_inner(frame).entropy, 0x0C41)
        self.assertEqual(source_port(0xFFFF), 0xFFFF)
        self.assertEqual(source_port(0x0C41), 0xCC41)

    def test_beats(self):
        data = bytes(range(70))
        words = beats(data)
        self.assertEqual(len(words), 2)
        self.assertEqual(words[0] & 0xFF, 0)
        self.assertEqual(words[0] >> 8 * 63, 63)
        self.assertEqual(words[1], int.from_bytes(bytes(range(64, 70)), "little"))
        self.assertEqual(from_beats(words, 70), data)
        self.assertEqual(end_bytes(70), 6)
        self.assertEqual(end_bytes(128), 64)

    def test_rows(self):
        row = VniRow(True, 0x123456, 0x3FF, True, False, True, False)
        self.assertEqual(row.encode(), 1 << 38 | 0x123456 << 14 | 0x3FF << 4 | 0b1010)
        self.assertEqual(VniRow.decode(row.encode()), row)
        hop = NextHopRow(True, 0x0102030405FF, True, 0xABC, True, False)
        self.assertEqual(hop.encode() >> 55 & 0xFF, 0x01)
        self.assertEqual(NextHopRow.decode(hop.encode()), hop)
        self.assertEqual(TemplateRow(b"\x11\x22").encode(), 0x2211)

    def test_register_writes(self):
        config = Config(src_mac=0x0A0B0C0D0E0F, src_ipv6=ipv6("1:2:3:4:5:6:7:8"),
                        fabric_mask=1 << 63 | 1, hop_limit=9, meter_encap=True)
        writes = dict(config.register_writes())
        self.assertEqual(writes[0x010], 0x0A0B)
        self.assertEqual(writes[0x014], 0x0C0D0E0F)
        self.assertEqual(writes[0x020], 0x00010002)
        self.assertEqual(writes[0x02C], 0x00070008)
        self.assertEqual(writes[0x030], 6081 << 16 | 4789)
        self.assertEqual(writes[0x034], 1)
        self.assertEqual(writes[0x038], 1 << 31)
        self.assertEqual(writes[0x03C], 0x109)


class Forwarding(Setup):
    def test_vxlan_ipv4_round_trip(self):
        inner = inner_frame(ecn=3, size=80)
        result = self.encap(inner)
        egress = result.egress
        self.assertIsNone(result.drop)
        self.assertEqual(egress.len, 80 + 50)
        header = egress.data[:50]
        self.assertEqual(header[:6], to_bytes(NEXT_HOP_MAC, 6))
        self.assertEqual(header[6:12], to_bytes(LOCAL_MAC, 6))
        self.assertEqual(header[12:16], bytes.fromhex("08004503"))
        self.assertEqual(int.from_bytes(header[16:18], "big"), 80 + 36)
        self.assertEqual(header[20:24], bytes.fromhex("40004011"))
        self.assertEqual(words_sum(header[14:34]), 0)
        self.assertEqual(header[34:38], to_bytes(source_port(parse_inner(inner).entropy), 2)
                         + to_bytes(4789, 2))
        self.assertEqual(int.from_bytes(header[38:40], "big"), 80 + 16)
        self.assertEqual(header[42:50], bytes.fromhex("0800000012345600"))
        self.assertEqual((egress.bd, egress.dest, egress.exception), (BD_VXLAN, self.peer4, 0))

        self.config.src_ipv4 = PEER_IPV4
        back = self.decap(egress.data)
        self.assertEqual(back.egress.data, inner)
        self.assertEqual((back.egress.len, back.egress.bd, back.egress.dest), (80, BD_VXLAN, 1023))
        self.assertIsNone(back.replication)

    def test_geneve_ipv6_round_trip(self):
        inner = inner_frame(kind="ipv6", tags=((TPID_STAG, 5), 7), protocol=6, size=100)
        result = self.encap(inner, bd=BD_GENEVE, dest=self.peer6, meter_color=1)
        egress = result.egress
        header_length = 18 + 40 + 8 + 8 + 12
        self.assertEqual(egress.len, 100 + header_length)
        self.assertEqual(egress.data[12:16], bytes.fromhex("81000064"))
        self.assertEqual(egress.data[16:18], bytes.fromhex("86dd"))
        self.assertEqual(int.from_bytes(egress.data[22:24], "big"), 100 + 28)
        self.assertEqual(egress.data[66:74], bytes.fromhex("0300655800abcd00"))
        self.assertEqual(egress.data[74:86], Option(0x0102, 0x03, bytes(range(8))).encode())
        self.assertEqual(egress.color, 0)

        self.config.src_ipv6 = PEER_IPV6
        self.tables.install_endpoint(GATEWAY_IPV6, NextHopRow(True, NEXT_HOP_MAC))
        back = self.decap(egress.data, meter_color=1)
        self.assertEqual(back.egress.data, inner)
        self.assertEqual(back.meter_request, MeterRequest(BD_GENEVE, egress.len, 1))
        self.assertEqual(back.egress.color, 1)
        self.assertEqual(back.egress.dest, endpoint_set(GATEWAY_IPV6))

    def test_ecn_copy(self):
        for ecn_copy, expected in ((True, 2), (False, 0)):
            self.tables.set_next_hop(0, self.peer4 & 0xFF, NextHopRow(True, NEXT_HOP_MAC,
                                                                     ecn_copy=ecn_copy))
            egress = self.encap(inner_frame(kind="ipv6", ecn=2)).egress
            self.assertEqual(egress.data[15], expected)

    def test_decap_flood_pruning(self):
        inner = inner_frame(dmac=0xFFFFFFFFFFFF)
        result = self.decap(tunnel_frame(inner, VNI_VXLAN), port=2)
        self.assertEqual(result.replication, Replication(DOMAIN_PORTS & ~FABRIC & ~(1 << 2),
                                                         BD_VXLAN, 2, 64, 1))
        self.assertEqual(result.egress.data, inner)

    def test_encap_flood_pruning(self):
        inner = inner_frame(dmac=0x01005E000001)
        result = self.encap(inner, dest=FLOOD, port=4)
        self.assertEqual(result.replication, Replication(DOMAIN_PORTS & ~(1 << 4),
                                                         BD_VXLAN, 4, 64, 0))
        self.assertEqual(result.egress, Egress(inner, 0, 64, 4, BD_VXLAN, FLOOD, 0, 0))


class Drops(Setup):
    def assertDrop(self, result, reason):
        self.assertEqual(result.drop, reason)
        self.assertIsNone(result.egress)
        self.assertIsNone(result.replication)

    def test_vni_miss(self):
        self.assertDrop(self.decap(tunnel_frame(inner_frame(), 0x777777)), DROP_VNI_MISS)
        self.assertDrop(self.decap(tunnel_frame(inner_frame(), VNI_VXLAN, geneve=True)),
                        DROP_VNI_MISS)
        self.assertEqual(self.slice.counters[DROP_VNI_MISS], 2)

    def test_source_miss(self):
        frame = self.geneve_frame(inner_frame(), source=ipv6("2001:db8::99"))
        result = self.decap(frame)
        self.assertDrop(result, DROP_SRC_MISS)
        self.assertIsNone(result.meter_request)
        frame = self.geneve_frame(inner_frame(), outer="ipv4", source=PEER_IPV4)
        self.assertEqual(self.decap(frame).egress.dest, self.peer4)
        self.tables.set_next_hop(0, self.peer4 & 0xFF, NextHopRow(False, NEXT_HOP_MAC))
        self.assertDrop(self.decap(frame), DROP_SRC_MISS)

    def test_domain_invalid(self):
        self.tables.set_domain(BD_GENEVE, VNI_GENEVE, valid=False)
        frame = self.geneve_frame(inner_frame())
        result = self.decap(frame, meter_color=2)
        self.assertDrop(result, DROP_DOMAIN)
        self.assertEqual(result.meter_request, MeterRequest(BD_GENEVE, len(frame), 1))
        self.config.meter_encap = True
        for dest in (self.peer4, FLOOD):
            result = self.encap(inner_frame(), bd=7, dest=dest)
            self.assertDrop(result, DROP_DOMAIN)
            self.assertEqual(result.meter_request, MeterRequest(7, 64, 0))

    def test_next_hop_invalid(self):
        self.config.meter_encap = True
        for dest in (0x1FF, 0x200 | self.peer4):
            result = self.encap(inner_frame(), dest=dest)
            self.assertDrop(result, DROP_NEXT_HOP)
            self.assertIsNone(result.meter_request)

    def test_meter_red(self):
        for color in (2, 3):
            self.assertDrop(self.decap(self.geneve_frame(inner_frame()), meter_color=color),
                            DROP_METER_RED)
        self.assertIsNotNone(self.decap(tunnel_frame(inner_frame(), VNI_VXLAN),
                                        meter_color=2).egress)

    def test_malformed(self):
        inner = inner_frame()
        frames = [
            tunnel_frame(inner, VNI_VXLAN, ethertype=0x0806),
            tunnel_frame(inner, VNI_VXLAN, ip_fields={"version": 5}),
            tunnel_frame(inner, VNI_VXLAN, ip_fields={"fragment": 1}),
            tunnel_frame(inner, VNI_VXLAN, ip_fields={"flags": 1}),
            tunnel_frame(inner, VNI_VXLAN, ip_fields={"ihl": 6, "protocol": 6}),
            tunnel_frame(inner, VNI_VXLAN, outer="ipv6", ip_fields={"version": 4}),
            tunnel_frame(inner, VNI_VXLAN, vxlan_flags=0x00),
            tunnel_frame(inner, VNI_VXLAN, vxlan_flags=0xF7),
            tunnel_frame(inner, VNI_VXLAN, tags=(1, 2, 3)),
            tunnel_frame(inner, VNI_VXLAN)[:63],
            self.geneve_frame(inner, geneve_fields={"protocol": 0x0800}),
            self.geneve_frame(inner, options=[Option(1, 1, bytes(4), length=2)]),
            self.geneve_frame(inner, options=[Option(1, 0x81, bytes(4), length=3)]),
        ]
        for frame in frames:
            self.assertDrop(self.decap(frame), DROP_MALFORMED)
        self.assertEqual(self.slice.counters[DROP_MALFORMED], len(frames))
        self.assertIsNone(self.decap(tunnel_frame(inner, VNI_VXLAN)[:64]).drop)

    def test_flood_empty(self):
        self.tables.set_bitmap(BD_VXLAN, FABRIC | 1 << 8)
        self.assertDrop(self.decap(tunnel_frame(inner_frame(dmac=1 << 40), VNI_VXLAN)),
                        DROP_FLOOD_EMPTY)
        self.tables.set_bitmap(BD_VXLAN, 1 << 3)
        self.assertDrop(self.encap(inner_frame(), dest=FLOOD, port=3), DROP_FLOOD_EMPTY)
        self.assertEqual(self.slice.counters, [0, 0, 0, 0, 0, 0, 2])


class Exceptions(Setup):
    def assertException(self, result, code, frame):
        self.assertIsNone(result.drop)
        self.assertEqual(result.egress.exception, code)
        self.assertEqual(result.egress.data, frame)
        self.assertEqual(result.egress.len, len(frame))

    def test_ip_exception(self):
        for frame in (tunnel_frame(inner_frame(), VNI_VXLAN, ip_fields={"options": bytes(4)}),
                      tunnel_frame(inner_frame(), VNI_VXLAN, outer="ipv6",
                                   ip_fields={"next_header": 0})):
            result = self.decap(frame)
            self.assertException(result, EXCEPTION_IP, frame)
            self.assertEqual((result.egress.bd, result.egress.dest), (0, FLOOD))

    def test_tunnel_exception(self):
        for frame in (tunnel_frame(inner_frame(), VNI_VXLAN, destination_port=4790),
                      self.geneve_frame(inner_frame(), geneve_fields={"version": 1,
                                                                      "protocol": 0})):
            self.assertException(self.decap(frame), EXCEPTION_TUNNEL, frame)

    def test_options_exception(self):
        frame = self.geneve_frame(inner_frame(), options=[Option(1, 0x80, bytes(32))])
        self.assertException(self.decap(frame), EXCEPTION_OPTIONS, frame)

        self.tables.set_template(3, bytes(20), length=5)
        self.slice.opt_bytes = 16
        self.config.meter_encap = True
        inner = inner_frame()
        result = self.encap(inner, bd=BD_GENEVE, dest=self.peer6, meter_color=2)
        self.assertException(result, EXCEPTION_OPTIONS, inner)
        self.assertEqual(result.egress.color, 2)
        self.assertIsNotNone(result.meter_request)
        self.tables.set_template(3, bytes(32), length=9)
        self.slice.opt_bytes = 64
        self.assertException(self.encap(inner, bd=BD_GENEVE, dest=self.peer6),
                             EXCEPTION_OPTIONS, inner)

    def test_inner_window_exception(self):
        self.slice.opt_bytes = 64
        options = [Option(1, 0x80, bytes(36))]
        frame = self.geneve_frame(inner_frame(), options=options, tags=(1, 2))
        self.assertException(self.decap(frame), EXCEPTION_OPTIONS, frame)
        frame = self.geneve_frame(inner_frame(), options=options)
        self.assertException(self.decap(frame), EXCEPTION_CRITICAL, frame)

    def test_critical_exception(self):
        options = [Option(1, 0x01, bytes(4)), Option(2, 0x80)]
        frame = self.geneve_frame(inner_frame(), options=options)
        result = self.decap(frame)
        self.assertException(result, EXCEPTION_CRITICAL, frame)
        self.assertIsNone(result.meter_request)

    def test_early_stop_length(self):
        # cut one byte short of the inner ethernet header
        def cut(frame, strip):
            return frame[:strip + 13]

        options = [Option(1, 0x01, bytes(28)), Option(2, 0x80)]
        frame = self.geneve_frame(inner_frame(), options=options)
        short = cut(frame, 14 + 40 + 16 + 36)
        self.assertException(self.decap(short), EXCEPTION_OPTIONS, short)
        frame = tunnel_frame(inner_frame(), VNI_VXLAN, ip_fields={"options": bytes(4)})
        short = cut(frame, 14 + 20 + 16)
        self.assertException(self.decap(short), EXCEPTION_IP, short)
        frame = tunnel_frame(inner_frame(), VNI_VXLAN, destination_port=4790)
        short = cut(frame, 14 + 20 + 16)
        self.assertException(self.decap(short), EXCEPTION_TUNNEL, short)

        frame = self.geneve_frame(inner_frame(), options=[Option(2, 0x80)])
        self.assertEqual(self.decap(cut(frame, 14 + 40 + 16 + 4)).drop, DROP_MALFORMED)

    def test_exception_order(self):
        frame = tunnel_frame(inner_frame(), VNI_VXLAN, destination_port=1,
                             ip_fields={"options": bytes(4)})
        self.assertException(self.decap(frame), EXCEPTION_IP, frame)
        frame = self.geneve_frame(inner_frame(), geneve_fields={"version": 2, "opt_len": 63})
        self.assertException(self.decap(frame), EXCEPTION_TUNNEL, frame)


if __name__ == "__main__":
    unittest.main()
