from fractions import Fraction
from itertools import combinations
import random

import pytest

from mlu_model import (
    HSIAO_COLUMNS, KIND_BITMASK, KIND_RECTANGLE, TILES, WORD_MASK,
    Block, Cursor, Descriptor, DescriptorTable, Flit, RegisterMap,
    address_stream, bank_address, bank_of, check_bits, core_number, decode, encode,
    flit_bank_writes, landing_cycles, matrix_faults, rate_table, rectangle_route,
    replica_of, run_loops, selected_cores, steady_rate, syndrome,
)


def local_bitmask(register_map=None):
    register_map = register_map or RegisterMap.reset_value()
    return sum(1 << core_number(x, y) for x, y in register_map.coordinates)


def descriptor(base=0, stride=1, x_count=1, y_count=1, row_stride=0, spare=0):
    return Descriptor(base, stride, x_count, y_count, row_stride, spare).pack()


# FLIT FIELDS

def test_flit_fields_sit_at_their_bits():
    flit = Flit(words=(1, 2, 3, 4), route=0xABCD, index=0x9, kind=KIND_RECTANGLE, tag=0x5A5)
    value = flit.pack()
    assert value & WORD_MASK == 1
    assert value >> 192 & WORD_MASK == 4
    assert value >> 256 & WORD_MASK == 0xABCD
    assert value >> 320 & 0xF == 0x9
    assert value >> 324 & 1 == 1
    assert value >> 325 == 0x5A5
    assert value.bit_length() <= 336
    assert Flit.unpack(value) == flit


def test_land_data_carries_payload_and_sideband():
    flit = Flit(words=(0x11, 0x22, 0x33, 0x44), route=WORD_MASK, index=0x3, kind=KIND_BITMASK, tag=0x7FF)
    land = flit.land_data()
    assert land & ((1 << 256) - 1) == flit.pack() & ((1 << 256) - 1)
    assert land >> 256 == flit.pack() >> 320
    assert land.bit_length() <= 272


# MEMBERSHIP

def test_reset_map_places_tiles_on_two_rows():
    register_map = RegisterMap.reset_value()
    assert register_map.coordinates[5] == (1, 1)
    assert register_map.read(0x5) == 0x11
    assert register_map.read(0x8) == 0x1FF
    assert RegisterMap.core_reset_shadow().read(0x8) == 0x0FF


def test_register_writes_keep_only_defined_bits():
    register_map = RegisterMap.reset_value().write(0x2, 0xFFFF_FFFF).write(0x8, 0x0000_0155)
    assert register_map.coordinates[2] == (15, 3)
    assert register_map.read(0x2) == 0x3F
    assert register_map.read(0x8) == 0x155
    assert register_map.write(0xA, 0x1234) == register_map
    assert register_map.read(0xA) == 0


def test_bitmask_selects_core_16y_plus_x():
    assert selected_cores(1 << core_number(3, 1), KIND_BITMASK) == 1 << 19
    decoded = decode(Flit((0,) * 4, route=1 << 19), RegisterMap.reset_value())
    assert decoded.members == 1 << 7
    assert decoded.replica_route == 0
    assert not decoded.send_replica


def test_broadcast_to_local_tiles_sends_no_replica():
    decoded = decode(Flit((0,) * 4, route=local_bitmask()), RegisterMap.reset_value())
    assert decoded.members == 0xFF
    assert not decoded.send_replica


def test_rectangle_membership_and_rewrite():
    route = rectangle_route(x_min=2, x_max=5, y_min=1, y_max=2) | 0xFFFF << 40
    decoded = decode(Flit((0,) * 4, route=route, kind=KIND_RECTANGLE), RegisterMap.reset_value())
    assert decoded.members == 1 << 6 | 1 << 7
    expected = sum(1 << core_number(x, y) for x in range(2, 6) for y in (1, 2))
    expected &= ~local_bitmask()
    assert decoded.replica_route == expected
    assert decoded.send_replica


@pytest.mark.parametrize("bounds", [(5, 4, 0, 3), (0, 15, 2, 1), (15, 0, 3, 0)])
def test_empty_rectangle_selects_nothing(bounds):
    route = rectangle_route(*bounds)
    assert selected_cores(route, KIND_RECTANGLE) == 0
    decoded = decode(Flit((0,) * 4, route=route, kind=KIND_RECTANGLE), RegisterMap.reset_value())
    assert decoded.members == 0
    assert not decoded.send_replica


def test_disabled_tile_is_no_member_but_its_core_is_cleared():
    register_map = RegisterMap.reset_value().write(0x8, 0x1FF & ~(1 << 2))
    route = local_bitmask() | 1 << 63
    decoded = decode(Flit((0,) * 4, route=route), register_map)
    assert decoded.members == 0xFF & ~(1 << 2)
    assert decoded.replica_route == 1 << 63


def test_egress_disabled_sends_no_replica():
    decoded = decode(Flit((0,) * 4, route=1 << 63), RegisterMap.core_reset_shadow())
    assert decoded.replica_route == 1 << 63
    assert not decoded.send_replica


def test_rewrite_follows_moved_coordinates():
    register_map = RegisterMap.reset_value().write(0x0, 3 << 4 | 15)
    decoded = decode(Flit((0,) * 4, route=WORD_MASK), register_map)
    assert decoded.members == 0xFF
    assert decoded.replica_route == WORD_MASK & ~local_bitmask(register_map)
    assert decoded.replica_route >> core_number(0, 0) & 1


def test_replica_keeps_payload_index_and_tag():
    flit = Flit((5, 6, 7, 8), route=rectangle_route(0, 15, 0, 3), index=0xC, kind=KIND_RECTANGLE, tag=0x123)
    replica = replica_of(flit, decode(flit, RegisterMap.reset_value()))
    assert replica.words == flit.words
    assert (replica.index, replica.tag, replica.kind) == (0xC, 0x123, KIND_BITMASK)
    assert replica.route == WORD_MASK & ~local_bitmask()


# DESCRIPTORS AND CURSORS

def test_descriptor_fields():
    value = 0b101 << 61 | 0x1234 << 46 | 0x56 << 38 | 0x78 << 30 | 0x2ABC << 15 | 0x7DEF
    fields = Descriptor.unpack(value)
    assert (fields.base, fields.stride, fields.x_count, fields.y_count, fields.row_stride, fields.spare) == \
        (0x7DEF, 0x2ABC, 0x78, 0x56, 0x1234, 0b101)
    assert fields.pack() == value


def test_zero_counts_mean_256():
    fields = Descriptor.unpack(descriptor(x_count=0, y_count=0))
    assert (fields.flits_per_row, fields.rows) == (256, 256)
    stream = address_stream(descriptor(base=0, stride=1, x_count=0, y_count=1), 257)
    assert stream[255] == [1020, 1021, 1022, 1023]
    assert stream[256] == [0, 1, 2, 3]


def test_rows_and_return_to_base():
    stream = address_stream(descriptor(base=0x100, stride=1, x_count=2, y_count=2, row_stride=0x40), 5)
    assert stream == [
        [0x100, 0x101, 0x102, 0x103],
        [0x104, 0x105, 0x106, 0x107],
        [0x140, 0x141, 0x142, 0x143],
        [0x144, 0x145, 0x146, 0x147],
        [0x100, 0x101, 0x102, 0x103],
    ]


def test_counts_are_flits_per_row_and_rows():
    stream = address_stream(descriptor(base=0, stride=1, x_count=8, y_count=2, row_stride=64), 17)
    assert stream[2] == [8, 9, 10, 11]
    assert stream[8] == [64, 65, 66, 67]
    assert stream[16] == [0, 1, 2, 3]
    assert [(bank_of(address), bank_address(address)) for address in stream[2]] == [(0, 1), (1, 1), (2, 1), (3, 1)]
    assert [(bank_of(address), bank_address(address)) for address in stream[8]] == [(0, 8), (1, 8), (2, 8), (3, 8)]
    assert [(bank_of(address), bank_address(address)) for address in stream[16]] == [(0, 0), (1, 0), (2, 0), (3, 0)]


def test_x_count_zero_is_a_row_of_256_flits():
    stream = address_stream(descriptor(base=0x1000, stride=1, x_count=0, y_count=2, row_stride=0x2000), 257)
    assert stream[255] == [0x13FC, 0x13FD, 0x13FE, 0x13FF]
    assert stream[256] == [0x3000, 0x3001, 0x3002, 0x3003]
    assert (bank_of(stream[256][0]), bank_address(stream[256][0])) == (0, 0x600)


def test_y_count_zero_is_256_rows_then_base():
    stream = address_stream(descriptor(base=0x5000, stride=1, x_count=1, y_count=0, row_stride=4), 257)
    assert stream[255] == [0x53FC, 0x53FD, 0x53FE, 0x53FF]
    assert stream[256] == [0x5000, 0x5001, 0x5002, 0x5003]
    assert (bank_of(stream[255][0]), bank_address(stream[255][0])) == (4, 0xA7F)


def test_addresses_wrap_modulo_2_to_15():
    assert address_stream(descriptor(base=0x7FFE, stride=1), 1)[0] == [0x7FFE, 0x7FFF, 0x0000, 0x0001]
    stream = address_stream(descriptor(base=0x7000, stride=0x10, x_count=1, y_count=3, row_stride=0x800), 3)
    assert [row[0] for row in stream] == [0x7000, 0x7800, 0x0000]


def test_write_reloads_cursor():
    table = DescriptorTable()
    value = descriptor(base=0x20, stride=1, x_count=4, y_count=4, row_stride=0x100)
    table.write(3, value)
    table.land(3)
    table.land(3)
    assert table.cursors[3] == Cursor(0x20, 2, 0)
    table.write(3, value)
    assert table.land(3) == [0x20, 0x21, 0x22, 0x23]


def test_core_reset_descriptor_lands_at_zero():
    table = DescriptorTable()
    assert table.land(7) == [0, 0, 0, 0]
    assert table.cursors[7] == Cursor(0, 1, 0)


def test_write_before_core_reset_is_lost():
    table = DescriptorTable()
    table.write(7, descriptor(base=0x2468, stride=1))
    table.reset()
    assert table.land(7) == [0, 0, 0, 0]


# SEC-DED

def independent_columns():
    weight_three = sorted(sum(1 << bit for bit in bits) for bits in combinations(range(8), 3))
    weight_five = sorted(sum(1 << bit for bit in bits) for bits in combinations(range(8), 5))
    return weight_three + weight_five[:8]


def test_columns_match_the_specification_examples():
    assert HSIAO_COLUMNS[0] == 0x07
    assert HSIAO_COLUMNS[1] == 0x0B
    assert HSIAO_COLUMNS[55] == 0xE0
    assert HSIAO_COLUMNS[56] == 0x1F
    assert list(HSIAO_COLUMNS) == independent_columns()


def test_check_bits_are_row_parities():
    rows = [sum(1 << j for j, column in enumerate(independent_columns()) if column >> i & 1) for i in range(8)]
    rng = random.Random(7)
    for data in [0, WORD_MASK, 1, 1 << 63] + [rng.getrandbits(64) for _ in range(200)]:
        expected = sum(((data & row).bit_count() & 1) << i for i, row in enumerate(rows))
        assert check_bits(data) == expected
        assert encode(data) == expected << 64 | data


def test_single_errors_give_distinct_odd_syndromes():
    data = 0x0123_4567_89AB_CDEF
    word = encode(data)
    assert syndrome(word) == 0
    syndromes = [syndrome(word ^ 1 << bit) for bit in range(72)]
    assert all(value.bit_count() % 2 == 1 for value in syndromes)
    assert len(set(syndromes)) == 72


def test_double_errors_give_nonzero_even_syndromes():
    word = encode(0xFEDC_BA98_7654_3210)
    for first, second in combinations(range(72), 2):
        value = syndrome(word ^ 1 << first ^ 1 << second)
        assert value != 0 and value.bit_count() % 2 == 0


def test_specified_matrix_has_no_faults():
    assert matrix_faults(HSIAO_COLUMNS) == []


def test_checker_reports_a_wrong_column():
    swapped = list(HSIAO_COLUMNS)
    swapped[3] = HSIAO_COLUMNS[4]
    faults = matrix_faults(swapped)
    assert "H[3] = 0x13, expected 0x0E" in faults
    assert any("share syndrome 0x13" in fault for fault in faults)

    even = list(HSIAO_COLUMNS)
    even[60] = 0x03
    faults = matrix_faults(even)
    assert any("bit 60 gives even syndrome" in fault for fault in faults)
    assert encode(1 << 60, even) != encode(1 << 60)


# BANKS AND WRITE ORDER

def test_bank_is_low_three_bits():
    assert (bank_of(0x7FFD), bank_address(0x7FFD)) == (5, 0xFFF)


@pytest.mark.parametrize("stride,cycles", [(1, 1), (2, 1), (3, 1), (4, 2), (8, 4), (0, 4), (9, 1)])
def test_landing_cycles_by_stride(stride, cycles):
    addresses = address_stream(descriptor(base=0x10, stride=stride), 1)[0]
    assert landing_cycles(addresses) == cycles


def test_conflicting_words_land_in_word_order():
    words = (0xA0, 0xA1, 0xA2, 0xA3)
    addresses = address_stream(descriptor(base=0x13, stride=4), 1)[0]
    writes = flit_bank_writes(addresses, words)
    assert [write.word for write in writes[3]] == [0, 2]
    assert [write.word for write in writes[7]] == [1, 3]
    assert [write.address for write in writes[3]] == [0x13 >> 3, 0x1B >> 3]
    assert writes[3][1].code_word == encode(0xA2)


def test_shared_address_keeps_the_higher_word():
    block = Block()
    block.write_descriptor(0, 2, descriptor(base=0x45, stride=0))
    landed, replica = block.present(Flit((1, 2, 3, 4), route=1 << core_number(0, 0), index=2))
    assert list(landed) == [0]
    assert [write.word for write in landed[0][5]] == [0, 1, 2, 3]
    assert block.scratchpads[0].banks[5] == {0x45 >> 3: encode(4)}
    assert replica is None


def test_later_flit_overwrites_earlier_on_one_bank():
    block = Block()
    for tile in range(TILES):
        block.write_descriptor(tile, 0, descriptor(base=0x200, stride=1, x_count=1, y_count=1))
    block.present(Flit((1, 2, 3, 4), route=local_bitmask()))
    block.present(Flit((5, 6, 7, 8), route=local_bitmask()))
    assert all(block.scratchpads[tile].banks[2][0x40] == encode(7) for tile in range(TILES))


# CREDIT AND SLOT LOOPS

def test_credit_loop_is_six_cycles():
    trace = run_loops(1, 60)
    assert trace.pulses[:3] == [1, 7, 13]
    assert trace.captures[:3] == [5, 11, 17]
    first = trace.captures[0]
    assert trace.advances[0] == first + 2
    assert trace.pulses[1] == first + 2


@pytest.mark.parametrize("depth", [4, 5, 6, 7])
def test_sustained_rate_is_depth_over_six(depth):
    expected = min(Fraction(depth, 6), Fraction(1))
    assert steady_rate(depth) == expected
    assert steady_rate(depth, members=0x01) == expected


@pytest.mark.parametrize("depth,expected", [(4, Fraction(4, 5)), (5, 1), (6, 1), (7, 1)])
def test_slot_loop_alone_is_five_cycles(depth, expected):
    assert steady_rate(depth, members=0x01, backlog=True) == expected


@pytest.mark.parametrize("depth", [4, 5, 6, 7])
def test_router_holds_depth_credits_after_drain(depth):
    trace = run_loops(depth, 400, flits=150)
    assert len(trace.advances) == 150
    assert trace.router_credits == depth
    assert trace.lost_credits == 0


def test_one_bit_credit_register_loses_a_credit():
    trace = run_loops(7, 400, flits=150, owed_counter=False)
    assert trace.lost_credits == 1
    assert trace.router_credits == 6


def test_rate_table_latency_is_seven_cycles():
    rows = rate_table()
    assert [row["latency"] for row in rows] == [7, 7, 7, 7]
    assert [row["credits_after_drain"] for row in rows] == [4, 5, 6, 7]
