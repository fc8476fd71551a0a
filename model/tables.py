from dataclasses import dataclass

TABLE_VNI0 = 0
TABLE_VNI1 = 1
TABLE_EP0 = 2
TABLE_EP1 = 3
TABLE_ATTR = 4
TABLE_BMAP = 5
TABLE_NH0 = 6
TABLE_NH1 = 7
TABLE_TMPL = 8
TABLE_NAMES = ("vni0", "vni1", "ep0", "ep1", "attr", "bmap", "nh0", "nh1", "tmpl")
TABLE_DEPTHS = (2048, 2048, 256, 256, 256, 256, 256, 256, 64)
TABLE_WIDTHS = (39, 39, 128, 128, 128, 256, 64, 64, 256)

TEMPLATE_BYTES = 32
TEMPLATE_WORDS = 8
FLOOD = 1023

# apb register map
ADDRESS_ID = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_SRC_MAC_HI = 0x010
ADDRESS_SRC_MAC_LO = 0x014
ADDRESS_SRC_IPV4 = 0x018
ADDRESS_SRC_IPV6 = 0x020
ADDRESS_UDP_PORTS = 0x030
ADDRESS_FABRIC_MASK_LO = 0x034
ADDRESS_FABRIC_MASK_HI = 0x038
ADDRESS_TUNNEL_CTRL = 0x03C
ADDRESS_DROP_COUNT = 0x040
ADDRESS_STAGE = 0x100
ADDRESS_TABLE_CMD = 0x120
ID_VALUE = 0x56470100


def bit(value, position):
    return value >> position & 1


def bits(value, high, low):
    return value >> low & ((1 << (high - low + 1)) - 1)


@dataclass
class Config:
    src_mac: int = 0
    src_ipv4: int = 0
    src_ipv6: int = 0
    vxlan_port: int = 4789
    geneve_port: int = 6081
    fabric_mask: int = 0
    hop_limit: int = 64
    meter_encap: bool = False

    def register_writes(self):
        writes = [
            (ADDRESS_SRC_MAC_HI, self.src_mac >> 32 & 0xFFFF),
            (ADDRESS_SRC_MAC_LO, self.src_mac & 0xFFFFFFFF),
            (ADDRESS_SRC_IPV4, self.src_ipv4 & 0xFFFFFFFF),
        ]
        for n in range(4):
            writes.append((ADDRESS_SRC_IPV6 + 4 * n, self.src_ipv6 >> (96 - 32 * n) & 0xFFFFFFFF))
        writes += [
            (ADDRESS_UDP_PORTS, (self.geneve_port & 0xFFFF) << 16 | self.vxlan_port & 0xFFFF),
            (ADDRESS_FABRIC_MASK_LO, self.fabric_mask & 0xFFFFFFFF),
            (ADDRESS_FABRIC_MASK_HI, self.fabric_mask >> 32 & 0xFFFFFFFF),
            (ADDRESS_TUNNEL_CTRL, int(self.meter_encap) << 8 | self.hop_limit & 0xFF),
        ]
        return writes


# vni hash

def vni_hash0(vni):
    return bits(vni, 10, 0) ^ bits(vni, 21, 11) ^ bits(vni, 23, 22)


def vni_hash1(vni):
    return bits(vni, 23, 13) ^ bits(vni, 12, 2) ^ bits(vni, 1, 0) << 9


def endpoint_set(address):
    result = 0
    for n in range(16):
        result ^= address >> (8 * n) & 0xFF
    return result


# rows

@dataclass
class VniRow:
    valid: bool = False
    vni: int = 0
    bd: int = 0
    allow_vxlan: bool = False
    allow_geneve: bool = False
    src_check: bool = False
    meter: bool = False

    def encode(self):
        return (int(self.valid) << 38 | (self.vni & 0xFFFFFF) << 14 | (self.bd & 0x3FF) << 4
                | int(self.allow_vxlan) << 3 | int(self.allow_geneve) << 2
                | int(self.src_check) << 1 | int(self.meter))

    @classmethod
    def decode(cls, value):
        return cls(bool(bit(value, 38)), bits(value, 37, 14), bits(value, 13, 4),
                   bool(bit(value, 3)), bool(bit(value, 2)), bool(bit(value, 1)),
                   bool(bit(value, 0)))


@dataclass
class EndpointAddress:
    address: int = 0

    def encode(self):
        return self.address & ((1 << 128) - 1)

    @classmethod
    def decode(cls, value):
        return cls(value & ((1 << 128) - 1))


@dataclass
class NextHopRow:
    valid: bool = False
    dmac: int = 0
    vlan_present: bool = False
    vlan_id: int = 0
    df: bool = False
    ecn_copy: bool = False

    def encode(self):
        return (int(self.valid) << 63 | (self.dmac & 0xFFFFFFFFFFFF) << 15
                | int(self.vlan_present) << 14 | (self.vlan_id & 0xFFF) << 2
                | int(self.df) << 1 | int(self.ecn_copy))

    @classmethod
    def decode(cls, value):
        return cls(bool(bit(value, 63)), bits(value, 62, 15), bool(bit(value, 14)),
                   bits(value, 13, 2), bool(bit(value, 1)), bool(bit(value, 0)))


@dataclass
class AttrWord:
    valid: bool = False
    vni: int = 0
    template: int = 0
    geneve: bool = False

    def encode(self):
        return ((self.vni & 0xFFFFFF) << 8 | (self.template & 0x3F) << 2
                | int(self.geneve) << 1 | int(self.valid))

    @classmethod
    def decode(cls, value):
        return cls(bool(bit(value, 0)), bits(value, 31, 8), bits(value, 7, 2), bool(bit(value, 1)))


def pack_words(words, width):
    value = 0
    for k, word in enumerate(words):
        value |= (word & ((1 << width) - 1)) << (width * k)
    return value


def unpack_words(value, width, count=4):
    return [value >> (width * k) & ((1 << width) - 1) for k in range(count)]


def attr_row(words):
    return pack_words([word.encode() for word in words], 32)


def bitmap_row(bitmaps):
    return pack_words(bitmaps, 64)


@dataclass
class TemplateRow:
    options: bytes = b""
    length: int | None = None

    def words(self):
        return len(self.options) // 4 if self.length is None else self.length

    def encode(self):
        return int.from_bytes(bytes(self.options[:TEMPLATE_BYTES]), "little")

    @classmethod
    def decode(cls, value, length=0):
        return cls(value.to_bytes(TEMPLATE_BYTES, "little"), length)


# apb access of one row

def table_command(table, index, template_length=0, write=True):
    return int(write) << 24 | (template_length & 0xF) << 16 | (index & 0x7FF) << 4 | table & 0xF


def stage_writes(row):
    return [(ADDRESS_STAGE + 4 * n, row >> (32 * n) & 0xFFFFFFFF) for n in range(8)]


def row_access_writes(table, index, row, template_length=0):
    return stage_writes(row) + [(ADDRESS_TABLE_CMD,
                                 table_command(table, index, template_length))]


class Tables:
    def __init__(self):
        self.rows = [dict() for _ in TABLE_NAMES]
        self.template_length = [0] * TABLE_DEPTHS[TABLE_TMPL]
        for name, rows in zip(TABLE_NAMES, self.rows):
            setattr(self, name, rows)

    def read(self, table, index):
        return self.rows[table].get(index, 0)

    def write(self, table, index, row, template_length=0):
        if not 0 <= index < TABLE_DEPTHS[table]:
            raise ValueError(f"index {index} outside {TABLE_NAMES[table]}")
        self.rows[table][index] = row & ((1 << TABLE_WIDTHS[table]) - 1)
        if table == TABLE_TMPL:
            self.template_length[index] = template_length & 0xF

    # typed reads

    def vni_row(self, way, index):
        return VniRow.decode(self.read(TABLE_VNI0 + way, index))

    def endpoint(self, way, index):
        return self.read(TABLE_EP0 + way, index)

    def next_hop(self, way, index):
        return NextHopRow.decode(self.read(TABLE_NH0 + way, index))

    def domain(self, bd):
        return AttrWord.decode(unpack_words(self.read(TABLE_ATTR, bd >> 2), 32)[bd & 3])

    def bitmap(self, bd):
        return unpack_words(self.read(TABLE_BMAP, bd >> 2), 64)[bd & 3]

    def template(self, index):
        return TemplateRow.decode(self.read(TABLE_TMPL, index), self.template_length[index])

    # installation

    def install_vni(self, vni, bd, allow_vxlan=True, allow_geneve=True, src_check=False,
                    meter=False, way=None):
        row = VniRow(True, vni, bd, allow_vxlan, allow_geneve, src_check, meter)
        indices = (vni_hash0(vni), vni_hash1(vni))
        if way is None:
            for candidate in (0, 1):
                present = self.vni_row(candidate, indices[candidate])
                if not present.valid or present.vni == vni:
                    way = candidate
                    break
            else:
                raise ValueError(f"both ways taken for vni {vni:#x}")
        self.write(TABLE_VNI0 + way, indices[way], row.encode())
        return way, indices[way]

    def install_endpoint(self, address, next_hop, way=None, set_index=None):
        if set_index is None:
            set_index = endpoint_set(address)
        if way is None:
            for candidate in (0, 1):
                present = self.endpoint(candidate, set_index)
                if not self.next_hop(candidate, set_index).valid or present == address:
                    way = candidate
                    break
            else:
                raise ValueError(f"both ways taken for endpoint set {set_index}")
        self.write(TABLE_EP0 + way, set_index, address)
        self.write(TABLE_NH0 + way, set_index, next_hop.encode())
        return way << 8 | set_index

    def set_next_hop(self, way, set_index, next_hop):
        self.write(TABLE_NH0 + way, set_index, next_hop.encode())

    def set_domain(self, bd, vni, template=0, geneve=False, valid=True):
        words = unpack_words(self.read(TABLE_ATTR, bd >> 2), 32)
        words[bd & 3] = AttrWord(valid, vni, template, geneve).encode()
        self.write(TABLE_ATTR, bd >> 2, pack_words(words, 32))

    def set_bitmap(self, bd, bitmap):
        words = unpack_words(self.read(TABLE_BMAP, bd >> 2), 64)
        words[bd & 3] = bitmap
        self.write(TABLE_BMAP, bd >> 2, pack_words(words, 64))

    def set_template(self, index, options, length=None):
        row = TemplateRow(bytes(options), length)
        self.write(TABLE_TMPL, index, row.encode(), row.words())

    # programming through apb

    def table_writes(self):
        writes = []
        for table, rows in enumerate(self.rows):
            for index in sorted(rows):
                length = self.template_length[index] if table == TABLE_TMPL else 0
                writes.append((table, index, rows[index], length))
        return writes

    def apb_writes(self):
        writes = []
        for table, index, row, length in self.table_writes():
            writes += row_access_writes(table, index, row, length)
        return writes
