from collections import Counter, deque
from dataclasses import dataclass, field, replace
from fractions import Fraction
import sys

# FLIT FORMAT

WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1
PAYLOAD_WORDS = 4
ROUTE_LSB = 256
INDEX_LSB = 320
KIND_LSB = 324
TAG_LSB = 325
TAG_BITS = 11

KIND_BITMASK = 0
KIND_RECTANGLE = 1


@dataclass(frozen=True)
class Flit:
    words: tuple[int, int, int, int]
    route: int
    index: int = 0
    kind: int = KIND_BITMASK
    tag: int = 0

    def pack(self) -> int:
        value = 0
        for k, word in enumerate(self.words):
            value |= (word & WORD_MASK) << (WORD_BITS * k)
        value |= (self.route & WORD_MASK) << ROUTE_LSB
        value |= (self.index & 0xF) << INDEX_LSB
        value |= (self.kind & 1) << KIND_LSB
        value |= (self.tag & ((1 << TAG_BITS) - 1)) << TAG_LSB
        return value

    @classmethod
    def unpack(cls, value: int) -> "Flit":
        words = tuple(value >> (WORD_BITS * k) & WORD_MASK for k in range(PAYLOAD_WORDS))
        return cls(
            words=words,
            route=value >> ROUTE_LSB & WORD_MASK,
            index=value >> INDEX_LSB & 0xF,
            kind=value >> KIND_LSB & 1,
            tag=value >> TAG_LSB & ((1 << TAG_BITS) - 1),
        )

    def land_data(self) -> int:
        packed = self.pack()
        payload = packed & ((1 << ROUTE_LSB) - 1)
        sideband = packed >> INDEX_LSB
        return sideband << ROUTE_LSB | payload


# REGISTER MAP

TILES = 8
GRID_COLUMNS = 16

ADDRESS_COORD_LAST = 0x7
ADDRESS_ENABLE = 0x8
ADDRESS_STATUS = 0x9


@dataclass(frozen=True)
class RegisterMap:
    coordinates: tuple[tuple[int, int], ...]    # (x, y) of tile T's core
    tile_enable: int = 0xFF
    egress_enable: bool = True

    @classmethod
    def reset_value(cls) -> "RegisterMap":
        return cls(tuple((tile % 4, tile // 4) for tile in range(TILES)))

    @classmethod
    def core_reset_shadow(cls) -> "RegisterMap":
        return replace(cls.reset_value(), egress_enable=False)

    def read(self, address: int, pending: bool = False) -> int:
        if address <= ADDRESS_COORD_LAST:
            x, y = self.coordinates[address]
            return y << 4 | x
        if address == ADDRESS_ENABLE:
            return int(self.egress_enable) << 8 | self.tile_enable
        if address == ADDRESS_STATUS:
            return int(pending)
        return 0

    def write(self, address: int, data: int) -> "RegisterMap":
        if address <= ADDRESS_COORD_LAST:
            coordinates = list(self.coordinates)
            coordinates[address] = (data & 0xF, data >> 4 & 0x3)
            return replace(self, coordinates=tuple(coordinates))
        if address == ADDRESS_ENABLE:
            return replace(self, tile_enable=data & 0xFF, egress_enable=bool(data >> 8 & 1))
        return self


# MEMBERSHIP AND ROUTE REWRITE

def core_number(x: int, y: int) -> int:
    return GRID_COLUMNS * y + x


def rectangle_route(x_min: int, x_max: int, y_min: int, y_max: int) -> int:
    return (y_max & 3) << 10 | (y_min & 3) << 8 | (x_max & 0xF) << 4 | (x_min & 0xF)


def selected_cores(route: int, kind: int) -> int:
    if kind == KIND_BITMASK:
        return route & WORD_MASK

    x_min = route & 0xF
    x_max = route >> 4 & 0xF
    y_min = route >> 8 & 0x3
    y_max = route >> 10 & 0x3
    selected = 0
    for y in range(y_min, y_max + 1):
        for x in range(x_min, x_max + 1):
            selected |= 1 << core_number(x, y)
    return selected


@dataclass(frozen=True)
class Decode:
    members: int            # bit T: tile T lands the flit
    replica_route: int      # bitmask carried east
    send_replica: bool


def decode(flit: Flit, register_map: RegisterMap) -> Decode:
    selected = selected_cores(flit.route, flit.kind)

    members = 0
    local_cores = 0
    for tile, (x, y) in enumerate(register_map.coordinates):
        core_bit = 1 << core_number(x, y)
        local_cores |= core_bit
        if register_map.tile_enable >> tile & 1 and selected & core_bit:
            members |= 1 << tile

    replica_route = selected & ~local_cores & WORD_MASK
    send_replica = replica_route != 0 and register_map.egress_enable
    return Decode(members, replica_route, send_replica)


def replica_of(flit: Flit, decoded: Decode) -> Flit:
    return replace(flit, route=decoded.replica_route, kind=KIND_BITMASK)


# LANDING DESCRIPTORS

ADDRESS_BITS = 15
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
DESCRIPTORS = 16
BANKS = 8


@dataclass(frozen=True)
class Descriptor:
    base: int = 0
    stride: int = 0
    x_count: int = 0
    y_count: int = 0
    row_stride: int = 0
    spare: int = 0

    @classmethod
    def unpack(cls, value: int) -> "Descriptor":
        return cls(
            base=value & ADDRESS_MASK,
            stride=value >> 15 & ADDRESS_MASK,
            x_count=value >> 30 & 0xFF,
            y_count=value >> 38 & 0xFF,
            row_stride=value >> 46 & ADDRESS_MASK,
            spare=value >> 61 & 0x7,
        )

    def pack(self) -> int:
        return (
            (self.spare & 0x7) << 61
            | (self.row_stride & ADDRESS_MASK) << 46
            | (self.y_count & 0xFF) << 38
            | (self.x_count & 0xFF) << 30
            | (self.stride & ADDRESS_MASK) << 15
            | (self.base & ADDRESS_MASK)
        )

    @property
    def flits_per_row(self) -> int:
        return self.x_count or 256

    @property
    def rows(self) -> int:
        return self.y_count or 256


@dataclass
class Cursor:
    row_start: int = 0
    flit: int = 0
    row: int = 0


def word_addresses(descriptor: Descriptor, cursor: Cursor) -> list[int]:
    return [
        (cursor.row_start + (4 * cursor.flit + k) * descriptor.stride) & ADDRESS_MASK
        for k in range(PAYLOAD_WORDS)
    ]


def advance_cursor(descriptor: Descriptor, cursor: Cursor) -> Cursor:
    if cursor.flit + 1 < descriptor.flits_per_row:
        return Cursor(cursor.row_start, cursor.flit + 1, cursor.row)
    if cursor.row + 1 < descriptor.rows:
        return Cursor((cursor.row_start + descriptor.row_stride) & ADDRESS_MASK, 0, cursor.row + 1)
    return Cursor(descriptor.base, 0, 0)


class DescriptorTable:
    def __init__(self):
        self.reset()

    def reset(self):
        self.descriptors = [Descriptor() for _ in range(DESCRIPTORS)]
        self.cursors = [Cursor() for _ in range(DESCRIPTORS)]

    def write(self, index: int, value: int):
        descriptor = Descriptor.unpack(value)
        self.descriptors[index] = descriptor
        self.cursors[index] = Cursor(descriptor.base, 0, 0)

    def land(self, index: int) -> list[int]:
        descriptor = self.descriptors[index]
        addresses = word_addresses(descriptor, self.cursors[index])
        self.cursors[index] = advance_cursor(descriptor, self.cursors[index])
        return addresses


def address_stream(descriptor_value: int, flits: int) -> list[list[int]]:
    table = DescriptorTable()
    table.write(0, descriptor_value)
    return [table.land(0) for _ in range(flits)]


# SEC-DED CODE

CHECK_BITS = 8


def hsiao_columns() -> tuple[int, ...]:
    weight_three = [value for value in range(256) if value.bit_count() == 3]
    weight_five = [value for value in range(256) if value.bit_count() == 5]
    return tuple(weight_three + weight_five[:8])


HSIAO_COLUMNS = hsiao_columns()


def check_bits(data: int, columns=HSIAO_COLUMNS) -> int:
    check = 0
    for j in range(WORD_BITS):
        if data >> j & 1:
            check ^= columns[j]
    return check


def encode(data: int, columns=HSIAO_COLUMNS) -> int:
    return check_bits(data, columns) << WORD_BITS | (data & WORD_MASK)


def syndrome(code_word: int, columns=HSIAO_COLUMNS) -> int:
    return check_bits(code_word & WORD_MASK, columns) ^ (code_word >> WORD_BITS)


def matrix_faults(columns) -> list[str]:
    faults = []
    if len(columns) != WORD_BITS:
        return [f"{len(columns)} columns, expected {WORD_BITS}"]

    for j, (column, expected) in enumerate(zip(columns, HSIAO_COLUMNS)):
        if column != expected:
            faults.append(f"H[{j}] = 0x{column:02X}, expected 0x{expected:02X}")

    # Syndromes of every single and double error over all 72 bits
    singles = [syndrome(1 << bit, columns) for bit in range(WORD_BITS + CHECK_BITS)]
    for bit, value in enumerate(singles):
        if value.bit_count() % 2 == 0:
            faults.append(f"single error in bit {bit} gives even syndrome 0x{value:02X}")
    repeated = [value for value, count in Counter(singles).items() if count > 1]
    for value in repeated:
        bits = [bit for bit, single in enumerate(singles) if single == value]
        faults.append(f"single errors in bits {bits} share syndrome 0x{value:02X}")
    for first in range(len(singles)):
        for second in range(first + 1, len(singles)):
            value = singles[first] ^ singles[second]
            if value == 0 or value.bit_count() % 2:
                faults.append(f"double error in bits {first}, {second} gives syndrome 0x{value:02X}")
    return faults


# BANK PORTS

def bank_of(address: int) -> int:
    return address & (BANKS - 1)


def bank_address(address: int) -> int:
    return address >> 3


@dataclass(frozen=True)
class BankWrite:
    bank: int
    address: int        # bank_addr field, landing address [14:3]
    code_word: int
    word: int           # word index within the flit


def flit_bank_writes(addresses: list[int], words) -> list[list[BankWrite]]:
    writes = [[] for _ in range(BANKS)]
    for k, (address, data) in enumerate(zip(addresses, words)):
        writes[bank_of(address)].append(BankWrite(bank_of(address), bank_address(address), encode(data), k))
    return writes


def landing_cycles(addresses: list[int]) -> int:
    return max(Counter(bank_of(address) for address in addresses).values())


class Scratchpad:
    def __init__(self):
        self.banks = [dict() for _ in range(BANKS)]

    def write(self, bank_writes: list[list[BankWrite]]):
        for bank in bank_writes:
            for write in bank:
                self.banks[write.bank][write.address] = write.code_word


# FUNCTIONAL BLOCK

class Block:
    def __init__(self, register_map: RegisterMap | None = None):
        self.register_map = register_map or RegisterMap.reset_value()
        self.tables = [DescriptorTable() for _ in range(TILES)]
        self.scratchpads = [Scratchpad() for _ in range(TILES)]

    def write_descriptor(self, tile: int, index: int, value: int):
        self.tables[tile].write(index, value)

    def present(self, flit: Flit):
        decoded = decode(flit, self.register_map)
        landed = {}
        for tile in range(TILES):
            if decoded.members >> tile & 1:
                addresses = self.tables[tile].land(flit.index)
                writes = flit_bank_writes(addresses, flit.words)
                self.scratchpads[tile].write(writes)
                landed[tile] = writes
        replica = replica_of(flit, decoded) if decoded.send_replica else None
        return landed, replica


# CYCLE MODEL OF THE CREDIT AND SLOT LOOPS

BLOCK_CREDIT_SHARE = 2      # capture at E0 to credit launch at E2
ROUTER_CREDIT_SHARE = 4
SLOT_RETURN_EDGES = 4       # advance at t, land_free counted at t+4, usable at t+5
HEAD_TO_BANK_PORT = 5       # advance at E2, bank register loaded at E6


@dataclass
class LoopTrace:
    depth: int
    captures: list[int] = field(default_factory=list)
    advances: list[int] = field(default_factory=list)
    pulses: list[int] = field(default_factory=list)
    router_credits: int = 0
    lost_credits: int = 0

    def rate(self, first_edge: int, edges: int) -> Fraction:
        count = sum(1 for edge in self.advances if first_edge <= edge < first_edge + edges)
        return Fraction(count, edges)

    def latency(self) -> int:
        return max(advance + HEAD_TO_BANK_PORT - capture for capture, advance in zip(self.captures, self.advances))


def run_loops(
    depth: int,
    edges: int,
    members: int = 0xFF,
    router_share: int = ROUTER_CREDIT_SHARE,
    flits: int | None = None,
    backlog: bool = False,
    owed_counter: bool = True,
) -> LoopTrace:
    # Edge 0 loads the owed-credit counter with D, so pulses leave from edge 1.
    # A backlog keeps a flit at the queue head in every cycle, which isolates the slot loop.
    # Without the owed counter, ingress_credit is a one-bit register beside a count of
    # initial credits, and a credit that falls due with an initial one is lost.
    trace = LoopTrace(depth)
    slots = [depth] * TILES
    slot_returns = Counter()
    queue = deque()
    credit_arrivals = Counter()
    router_credits = 0
    owed = depth
    initial = depth
    sent = 0

    for edge in range(1, edges + 1):

        # Head decision, seen at this edge
        head_ready = backlog or (queue and queue[0] < edge)
        tiles = [tile for tile in range(TILES) if members >> tile & 1]
        advance = bool(head_ready) and all(slots[tile] > 0 for tile in tiles)
        if advance:
            if not backlog:
                queue.popleft()
            trace.advances.append(edge)
            for tile in tiles:
                slots[tile] -= 1
                slot_returns[edge + SLOT_RETURN_EDGES, tile] += 1
        for tile in range(TILES):
            slots[tile] += slot_returns.pop((edge, tile), 0)

        # Credit return
        if owed_counter:
            owed += int(advance)
            pulse = owed > 0
            owed -= int(pulse)
        else:
            pulse = advance or initial > 0
            if advance and initial > 0:
                trace.lost_credits += 1
            initial = max(initial - 1, 0)
        if pulse:
            trace.pulses.append(edge)
            credit_arrivals[edge + router_share] += 1

        # Router presents in the cycle ending at this edge
        router_credits += credit_arrivals.pop(edge, 0)
        if router_credits and (flits is None or sent < flits):
            router_credits -= 1
            sent += 1
            trace.captures.append(edge)
            queue.append(edge + 1)
            assert backlog or len(queue) <= depth, f"queue overflow at edge {edge}"

    trace.router_credits = router_credits + sum(credit_arrivals.values())
    return trace


def steady_rate(depth: int, members: int = 0xFF, backlog: bool = False,
                router_share: int = ROUTER_CREDIT_SHARE) -> Fraction:
    trace = run_loops(depth, 3000, members=members, router_share=router_share, backlog=backlog)
    return trace.rate(1000, 1800)


def first_kilocycle(trace: LoopTrace) -> int:
    first_cycle = trace.pulses[0] + 1
    return sum(1 for edge in trace.captures if first_cycle <= edge < first_cycle + 1000)


def rate_table(depths=range(4, 8), router_share: int = ROUTER_CREDIT_SHARE) -> list[dict]:
    rows = []
    for depth in depths:
        broadcast = run_loops(depth, 3000, router_share=router_share)
        drained = run_loops(depth, 400, router_share=router_share, flits=200)
        rows.append({
            "depth": depth,
            "broadcast": broadcast.rate(1000, 1800),
            "single_tile": steady_rate(depth, members=0x01, router_share=router_share),
            "slot_loop_alone": steady_rate(depth, members=0x01, backlog=True),
            "first_kilocycle": first_kilocycle(broadcast),
            "credits_after_drain": drained.router_credits,
            "latency": broadcast.latency(),
        })
    return rows


COLUMNS = [
    ("D", "depth"),
    ("broadcast", "broadcast"),
    ("single_tile", "single_tile"),
    ("slot_loop_alone", "slot_loop_alone"),
    ("flits_per_kcycle", None),
    ("first_1000_cycles", "first_kilocycle"),
    ("credits_after_drain", "credits_after_drain"),
    ("latency", "latency"),
]


def print_rate_table(router_share: int = ROUTER_CREDIT_SHARE, out=sys.stdout):
    print(f"credit loop {BLOCK_CREDIT_SHARE + router_share} cycles, slot loop {SLOT_RETURN_EDGES + 1} cycles", file=out)
    print("  ".join(title for title, _ in COLUMNS), file=out)
    for row in rate_table(router_share=router_share):
        cells = []
        for title, key in COLUMNS:
            value = f"{float(row['broadcast']) * 1000:.1f}" if key is None else str(row[key])
            cells.append(value.rjust(len(title)))
        print("  ".join(cells), file=out)


if __name__ == "__main__":
    print_rate_table(int(sys.argv[1]) if len(sys.argv) > 1 else ROUTER_CREDIT_SHARE)
