import random

import pytest

from model.bfc_model import (
    KEY_BITS,
    MEM_FILTER,
    MEM_NONE,
    MEM_TIER1,
    POLYNOMIAL_A,
    POLYNOMIAL_B,
    POLYNOMIAL_C,
    Tables,
    crc32,
    fields,
    hash_a,
    hash_b,
    hash_c,
    pack_entry,
    pack_request,
    row_with_entry,
    row_words,
    table_address,
    unpack_request,
)
from model.pipeline import CREDITS, LATENCY, Pipeline, run

ALL_ONES = 0xFFFFFFFF


# Independent references

def crc_bitwise(value, width, polynomial):
    register = [1] * 32
    taps = [(polynomial >> i) & 1 for i in range(32)]
    for i in range(width - 1, -1, -1):
        feedback = register[31] ^ ((value >> i) & 1)
        register = [0] + register[:31]
        if feedback:
            register = [bit ^ tap for bit, tap in zip(register, taps)]
    return sum(bit << i for i, bit in enumerate(register))


def crc_division(value, width, polynomial):
    """Remainder of (message with its first 32 bits inverted) * x^32 divided
    by the generator, which is what an all-ones preset amounts to."""
    message = value ^ (ALL_ONES << (width - 32))
    dividend = message << 32
    generator = (1 << 32) | polynomial
    for i in range(width + 31, 31, -1):
        if (dividend >> i) & 1:
            dividend ^= generator << (i - 32)
    return dividend


def slice_bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def key_in_bank(rng, bank, lanes=8, used=None):
    """A random key of bank, in a bucket not yet in used."""
    while True:
        key = rng.getrandbits(KEY_BITS)
        f = fields(key, lanes)
        if f.bank == bank and (used is None or f.bucket not in used):
            if used is not None:
                used.add(f.bucket)
            return key


def open_tier1(tables):
    for lane in range(tables.lanes):
        tables.tier1[lane] = [ALL_ONES] * 32


def install_by_commands(tables, lane, key, flow_id, slot, valid=True):
    """Installs an entry through table commands in the order software uses."""
    f = fields(key, tables.lanes)
    bank = f.bank

    word = tables.command(table_address(bank, MEM_FILTER, f.block, 0), False)
    word |= tables.command(table_address(bank, MEM_FILTER, f.block, 1), False) << 32
    for bit in f.block_bits:
        word |= 1 << bit
    tables.command(table_address(bank, MEM_FILTER, f.block), True, word)

    row = 0
    for sram in range(5):
        for part in range(4):
            data = tables.command(table_address(bank, 1 + sram, f.bucket, part), False)
            row |= data << (128 * sram + 32 * part)
    row = row_with_entry(row, slot, pack_entry(key, flow_id, valid))
    words = row_words(row)
    order = (0, 1, 2) if slot == 0 else (2, 3, 4)
    for sram in order:
        tables.command(table_address(bank, 1 + sram, f.bucket), True, words[sram])

    for index in f.tier1:
        address = table_address(lane, MEM_TIER1, index >> 5)
        data = tables.command(address, False)
        tables.command(address, True, data | 1 << (index & 31))


# Hashes

def test_hash_a_check_value():
    message = int.from_bytes(b"123456789", "big")
    assert crc32(message, 72, POLYNOMIAL_A) == 0x0376E6E7


@pytest.mark.parametrize("polynomial", [POLYNOMIAL_A, POLYNOMIAL_B, POLYNOMIAL_C])
def test_crc_matches_bitwise_and_division(polynomial):
    rng = random.Random(polynomial)
    keys = [0, (1 << KEY_BITS) - 1, 1, 1 << 295] + [rng.getrandbits(KEY_BITS) for _ in range(60)]
    for key in keys:
        expected = crc_bitwise(key, KEY_BITS, polynomial)
        assert crc32(key, KEY_BITS, polynomial) == expected
        assert crc_division(key, KEY_BITS, polynomial) == expected


def test_named_hashes_use_their_polynomials():
    key = random.Random(7).getrandbits(KEY_BITS)
    assert hash_a(key) == crc_bitwise(key, KEY_BITS, 0x04C11DB7)
    assert hash_b(key) == crc_bitwise(key, KEY_BITS, 0x1EDC6F41)
    assert hash_c(key) == crc_bitwise(key, KEY_BITS, 0x741B8CD7)


def test_crc_of_odd_width():
    rng = random.Random(3)
    for width in (33, 37, 70):
        value = rng.getrandbits(width)
        assert crc32(value, width, POLYNOMIAL_B) == crc_bitwise(value, width, POLYNOMIAL_B)


# Fields and layouts

@pytest.mark.parametrize("lanes", [5, 6, 7, 8])
def test_fields(lanes):
    rng = random.Random(lanes)
    seen = set()
    for _ in range(400):
        key = rng.getrandbits(KEY_BITS)
        a, b, c = hash_a(key), hash_b(key), hash_c(key)
        f = fields(key, lanes)
        assert f.bank == (slice_bits(a, 31, 16) * lanes) >> 16
        assert f.tier1 == (slice_bits(a, 9, 0), slice_bits(a, 19, 10), slice_bits(c, 9, 0))
        assert f.block == slice_bits(b, 31, 24)
        assert f.block_bits == (slice_bits(b, 23, 18), slice_bits(b, 17, 12), slice_bits(b, 11, 6))
        assert f.bucket == slice_bits(c, 31, 24)
        if lanes == 8:
            assert f.bank == slice_bits(a, 31, 29)
        seen.add(f.bank)
    assert seen == set(range(lanes))


def test_request_layout():
    key = random.Random(11).getrandbits(KEY_BITS)
    f = fields(key)
    request = pack_request(key)
    assert request < 1 << 330
    assert slice_bits(request, 295, 0) == key
    assert slice_bits(request, 303, 296) == f.bucket
    assert slice_bits(request, 311, 304) == f.block
    assert slice_bits(request, 317, 312) == f.block_bits[0]
    assert slice_bits(request, 323, 318) == f.block_bits[1]
    assert slice_bits(request, 329, 324) == f.block_bits[2]
    assert unpack_request(request) == (key, f.bucket, f.block, f.block_bits)


def test_entry_layout_in_srams():
    rng = random.Random(5)
    key0, key1 = rng.getrandbits(KEY_BITS), rng.getrandbits(KEY_BITS)
    row = row_with_entry(0, 0, pack_entry(key0, 0xABCDE))
    row = row_with_entry(row, 1, pack_entry(key1, 0x12345))
    sram = row_words(row)

    # Entry 0
    assert sram[0] == slice_bits(key0, 127, 0)
    assert sram[1] == slice_bits(key0, 255, 128)
    assert slice_bits(sram[2], 39, 0) == slice_bits(key0, 295, 256)
    assert slice_bits(sram[2], 59, 40) == 0xABCDE
    assert slice_bits(sram[2], 60, 60) == 1
    assert slice_bits(sram[2], 63, 61) == 0

    # Entry 1
    assert slice_bits(sram[2], 127, 64) == slice_bits(key1, 63, 0)
    assert sram[3] == slice_bits(key1, 191, 64)
    assert slice_bits(sram[4], 103, 0) == slice_bits(key1, 295, 192)
    assert slice_bits(sram[4], 123, 104) == 0x12345
    assert slice_bits(sram[4], 124, 124) == 1
    assert slice_bits(sram[4], 127, 125) == 0


# Table commands

def test_table_address_fields():
    assert table_address(5, 3, 0xA7, 2) == 5 << 20 | 3 << 16 | 0xA7 << 8 | 2


def test_table_write_and_read():
    tables = Tables()
    word = 0x0123456789ABCDEF_FEDCBA9876543210
    tables.command(table_address(2, 3, 17), True, word)
    assert [tables.command(table_address(2, 3, 17, part), False) for part in range(4)] == [
        0x76543210, 0xFEDCBA98, 0x89ABCDEF, 0x01234567]
    assert tables.bucket[2][2][17] == word

    tables.command(table_address(4, MEM_FILTER, 9), True, word)
    assert tables.filter[4][9] == word & ((1 << 64) - 1)
    assert tables.command(table_address(4, MEM_FILTER, 9, 1), False) == 0xFEDCBA98

    tables.command(table_address(1, MEM_TIER1, 0xE5), True, 0x1_DEADBEEF)
    assert tables.tier1[1][5] == 0xDEADBEEF
    assert tables.command(table_address(1, MEM_TIER1, 5, 3), False) == 0xDEADBEEF

    before = Tables()
    before.command(table_address(0, MEM_NONE, 1), True, ALL_ONES)
    assert before == Tables()
    assert before.command(table_address(0, MEM_NONE, 1), False) == 0


def test_commands_beyond_the_last_tile_do_nothing():
    tables = Tables(lanes=6)
    for tile in (6, 7):
        tables.command(table_address(tile, 1, 0), True, ALL_ONES)
        tables.command(table_address(tile, MEM_TIER1, 0), True, ALL_ONES)
        assert tables.command(table_address(tile, MEM_TIER1, 0), False) == 0
    assert tables == Tables(lanes=6)


# Lookup

@pytest.fixture
def two_keys_in_one_bucket():
    rng = random.Random(21)
    seen = {}
    while True:
        key = rng.getrandbits(KEY_BITS)
        f = fields(key)
        if (f.bank, f.bucket) in seen:
            return seen[(f.bank, f.bucket)], key
        seen[(f.bank, f.bucket)] = key


def test_lookup_hits_either_entry(two_keys_in_one_bucket):
    first, second = two_keys_in_one_bucket
    tables = Tables()
    install_by_commands(tables, 3, first, 0x11111, slot=0)
    install_by_commands(tables, 3, second, 0x22222, slot=1)
    assert tables.lookup(3, first) == (1, 0x11111)
    assert tables.lookup(3, second) == (1, 0x22222)


def test_lookup_entry_0_wins():
    key = random.Random(22).getrandbits(KEY_BITS)
    tables = Tables()
    install_by_commands(tables, 0, key, 0x0AAAA, slot=1)
    install_by_commands(tables, 0, key, 0x05555, slot=0)
    assert tables.lookup(0, key) == (1, 0x05555)


def test_lookup_invalid_entry_misses():
    key = random.Random(23).getrandbits(KEY_BITS)
    tables = Tables()
    install_by_commands(tables, 0, key, 0x0ABCD, slot=0, valid=False)
    assert tables.lookup(0, key) == (0, 0)


def test_lookup_filter_miss():
    key = random.Random(24).getrandbits(KEY_BITS)
    f = fields(key)
    tables = Tables()
    install_by_commands(tables, 2, key, 0x0ABCD, slot=0)
    assert tables.lookup(2, key) == (1, 0x0ABCD)
    for bit in f.block_bits:
        saved = tables.filter[f.bank][f.block]
        tables.command(table_address(f.bank, MEM_FILTER, f.block), True, saved & ~(1 << bit))
        assert tables.lookup(2, key) == (0, 0)
        tables.command(table_address(f.bank, MEM_FILTER, f.block), True, saved)


def test_lookup_first_tier_miss():
    key = random.Random(25).getrandbits(KEY_BITS)
    f = fields(key)
    tables = Tables()
    install_by_commands(tables, 6, key, 0x0ABCD, slot=1)
    assert tables.lookup(6, key) == (1, 0x0ABCD)
    assert tables.lookup(5, key) == (0, 0)
    for index in f.tier1:
        saved = [list(words) for words in tables.tier1]
        tables.tier1[6][index >> 5] &= ~(1 << (index & 31))
        assert tables.lookup(6, key) == (0, 0)
        tables.tier1 = saved


def test_lookup_other_key_in_bucket_misses(two_keys_in_one_bucket):
    first, second = two_keys_in_one_bucket
    tables = Tables()
    install_by_commands(tables, 1, first, 0x00777, slot=0)
    f = fields(second)
    for bit in f.block_bits:
        tables.filter[f.bank][f.block] |= 1 << bit
    for index in f.tier1:
        tables.tier1[1][index >> 5] |= 1 << (index & 31)
    assert tables.lookup(1, second) == (0, 0)


# Pipeline helpers

def all_lookups(lanes_lookups):
    return [lookup for lane in lanes_lookups for lookup in lane]


def check_rules(tables, lanes_lookups):
    """Rules that every run obeys, checked from the lookup records alone."""
    grants = set()
    for lane in lanes_lookups:
        for before, after in zip(lane, lane[1:]):
            assert after.accept > before.accept
            assert after.issue > before.issue
            assert after.result > before.result
        for lookup in lane:
            assert lookup.issue >= lookup.accept + 8
            assert lookup.result == lookup.issue + 15
            assert lookup.result == lookup.accept + LATENCY + lookup.wait
            assert (lookup.hit, lookup.flow_id) == tables.lookup(lookup.lane, lookup.key)
            if lookup.passed:
                assert (lookup.bank, lookup.issue) not in grants
                grants.add((lookup.bank, lookup.issue))


def expected_ready(lanes_lookups, lane, cycles):
    """key_ready of a lane in cycles 1 to cycles, from the count of keys
    accepted at or before edge k whose credit is not yet back at edge k."""
    ready = []
    for k in range(cycles - 1):
        counted = sum(1 for x in lanes_lookups[lane] if x.accept <= k < x.issue + 3)
        assert counted <= CREDITS
        ready.append(counted < CREDITS)
    return ready


# Latency

def test_latency_of_first_tier_misses():
    tables = Tables()
    rng = random.Random(30)
    streams = [[(0, rng.getrandbits(KEY_BITS)) for _ in range(200)] for _ in range(8)]
    lookups = run(tables, streams)
    check_rules(tables, lookups)
    for lane in lookups:
        assert [x.accept for x in lane] == list(range(200))
        assert all(x.result - x.accept == LATENCY and x.hit == 0 for x in lane)


@pytest.mark.parametrize("lanes", [5, 8])
def test_latency_without_conflicts(lanes):
    tables = Tables(lanes)
    open_tier1(tables)
    rng = random.Random(31)
    streams = []
    for lane in range(lanes):
        used = set()
        keys = [key_in_bank(rng, lane, lanes, used) for _ in range(6)]
        for flow, key in enumerate(keys):
            install_by_commands(tables, lane, key, lane << 8 | flow, slot=flow % 2)
        streams.append([(0, rng.choice(keys)) for _ in range(150)])
    lookups = run(tables, streams)
    check_rules(tables, lookups)
    for lane in lookups:
        assert [x.accept for x in lane] == list(range(150))
        assert all(x.wait == 0 and x.hit == 1 for x in lane)


def test_back_to_back_passes_to_different_banks():
    tables = Tables()
    rng = random.Random(32)
    keys = {}
    for bank in range(8):
        keys[bank] = key_in_bank(rng, bank)
        install_by_commands(tables, 0, keys[bank], 0x100 + bank, slot=bank % 2)
    banks = [2, 5, 2, 5, 0, 7, 1, 6, 3, 4, 4, 4, 1, 0]
    lookups = run(tables, [[(0, keys[bank]) for bank in banks]])
    check_rules(tables, lookups)
    assert [x.accept for x in lookups[0]] == list(range(len(banks)))
    assert [x.issue for x in lookups[0]] == [8 + i for i in range(len(banks))]
    assert [x.flow_id for x in lookups[0]] == [0x100 + bank for bank in banks]
    assert all(x.result == x.accept + LATENCY for x in lookups[0])


def test_key_behind_a_refused_key():
    tables = Tables()
    open_tier1(tables)
    rng = random.Random(33)
    crowded, free = 4, 6
    streams = [[] for _ in range(8)]
    for lane in range(1, 8):
        streams[lane] = [(0, key_in_bank(rng, crowded)) for _ in range(2)]
    key_a = key_in_bank(rng, crowded)
    key_b = key_in_bank(rng, free)
    streams[0] = [(1, key_a), (1, key_b)]
    lookups = run(tables, streams)
    check_rules(tables, lookups)

    a, b = lookups[0]
    assert (a.accept, b.accept) == (1, 2)
    assert a.wait >= 6
    assert b.issue == a.issue + 1
    assert b.result == a.result + 1
    assert b.result == b.accept + LATENCY + b.wait
    assert b.wait == a.wait


def test_key_behind_waits_only_while_the_head_does():
    tables = Tables()
    open_tier1(tables)
    rng = random.Random(34)
    streams = [[] for _ in range(8)]
    for lane in range(1, 8):
        streams[lane] = [(0, key_in_bank(rng, 3)) for _ in range(3)]
    streams[0] = [(1, key_in_bank(rng, 3))] + [(1 + i, key_in_bank(rng, 7)) for i in range(1, 12)]
    lookups = run(tables, streams)
    check_rules(tables, lookups)
    head = lookups[0][0]
    for x in lookups[0][1:]:
        assert x.issue == max(x.accept + 8, head.issue + 1 + (x.sequence - 1))
        assert x.result <= max(x.accept + LATENCY, head.result + x.sequence)


# Credits

def test_credits_and_key_ready():
    tables = Tables()
    open_tier1(tables)
    rng = random.Random(35)
    streams = [[(0, key_in_bank(rng, 1)) for _ in range(60)] for _ in range(8)]
    seen = [[] for _ in range(8)]
    pipeline_state = {}

    def trace(cycle, pipeline):
        for lane in range(8):
            seen[lane].append(cycle.key_ready[lane])
        pipeline_state["pipeline"] = pipeline

    lookups = run(tables, streams, trace=trace)
    check_rules(tables, lookups)
    pipeline = pipeline_state["pipeline"]
    assert pipeline.most_outstanding == CREDITS
    assert pipeline.deepest_mirror <= CREDITS
    for lane in range(8):
        assert not all(seen[lane][:400])
        cycles = len(seen[lane])
        assert seen[lane][1:cycles] == expected_ready(lookups, lane, cycles)


def test_eleven_credits_keep_one_key_a_cycle():
    tables = Tables()
    rng = random.Random(36)
    pipeline = Pipeline(tables)
    for _ in range(100):
        state = pipeline.step([rng.getrandbits(KEY_BITS)] * 8)
        assert all(state.key_ready)
        assert len(state.accepted) == 8
    assert pipeline.most_outstanding == CREDITS - 1


def test_credit_returns_three_edges_after_issue():
    tables = Tables()
    open_tier1(tables)
    rng = random.Random(37)
    streams = [[] for _ in range(8)]
    for lane in range(1, 8):
        streams[lane] = [(0, key_in_bank(rng, 0)) for _ in range(12)]
    streams[0] = [(0, key_in_bank(rng, 0)) for _ in range(30)]
    ready = []
    lookups = run(tables, streams, trace=lambda cycle, _: ready.append(cycle.key_ready[0]))
    lane = lookups[0]
    assert not all(ready[:40])
    for x in lane[12:]:
        previous_issue = lane[x.sequence - 12].issue
        assert x.accept >= previous_issue + 4
    stalled = [x for x in lane[12:] if x.accept > x.sequence]
    assert stalled
    first = stalled[0]
    assert first.accept == lane[first.sequence - 12].issue + 4


# Throughput

def accepted_rates(lookups, first, last):
    window = last - first + 1
    return [sum(1 for x in lane if first <= x.accept <= last) / window for lane in lookups]


def test_first_tier_misses_take_a_key_a_cycle():
    tables = Tables()
    rng = random.Random(40)
    streams = [[(0, rng.getrandbits(KEY_BITS)) for _ in range(1000)] for _ in range(8)]
    lookups = run(tables, streams)
    assert accepted_rates(lookups, 0, 999) == [1.0] * 8


@pytest.mark.parametrize("lanes", [5, 6, 7, 8])
def test_throughput_on_passing_keys(lanes):
    tables = Tables(lanes)
    open_tier1(tables)
    rng = random.Random(41 + lanes)
    cycles = 1500
    streams = [[(0, rng.getrandbits(KEY_BITS)) for _ in range(cycles)] for _ in range(lanes)]
    lookups = run(tables, streams)
    check_rules(tables, lookups)
    rates = accepted_rates(lookups, 0, cycles - 1)
    assert min(rates) >= 0.4
    assert 0.55 <= sum(rates) / lanes <= 0.70


# Table engine in the round robin

def test_table_engine_is_the_last_requester():
    tables = Tables()
    open_tier1(tables)
    rng = random.Random(50)
    key = key_in_bank(rng, 3)
    f = fields(key)
    pipeline = Pipeline(tables)
    for bit in f.block_bits:
        tables.filter[3][f.block] |= 1 << bit
    entry_row = row_words(row_with_entry(0, 0, pack_entry(key, 0x0BEEF)))
    tables.bucket[3][0][f.bucket] = entry_row[0]
    tables.bucket[3][1][f.bucket] = entry_row[1]
    pipeline.schedule_table_write(8, 3, 3, f.bucket, entry_row[2])

    lookups = []
    for cycle in range(40):
        state = pipeline.step([key] * 8 if cycle == 0 else [None] * 8)
        lookups += state.accepted
    command = pipeline.table_done[0]
    assert command.grant == 16
    assert sorted(x.issue for x in lookups) == list(range(8, 16))
    assert all(x.hit == 0 for x in lookups)

    later = Pipeline(tables)
    results = []
    for cycle in range(40):
        results += later.step([key] + [None] * 7 if cycle == 0 else [None] * 8).results
    assert [(x.hit, x.flow_id, x.result) for x in results] == [(1, 0x0BEEF, LATENCY)]


def test_lookup_and_table_write_ordered_by_grant():
    tables = Tables()
    open_tier1(tables)
    rng = random.Random(51)
    key = key_in_bank(rng, 2)
    install_by_commands(tables, 0, key, 0x00042, slot=0)
    f = fields(key)
    word = tables.bucket[2][2][f.bucket]
    cleared = word & ~(1 << 60)
    pipeline = Pipeline(tables)
    pipeline.schedule_table_write(10, 2, 3, f.bucket, cleared)

    lookups = []
    for cycle in range(60):
        state = pipeline.step([key] * 2 + [None] * 6 if cycle < 3 else [None] * 8)
        lookups += state.accepted
    grant = pipeline.table_done[0].grant
    for x in lookups:
        expected = (1, 0x00042) if x.issue < grant else (0, 0)
        assert (x.hit, x.flow_id) == expected
    assert any(x.issue < grant for x in lookups) and any(x.issue > grant for x in lookups)


def test_first_tier_write_takes_effect_after_its_edge():
    tables = Tables()
    rng = random.Random(52)
    key = key_in_bank(rng, 1)
    f = fields(key)
    install_by_commands(tables, 0, key, 0x00099, slot=0)
    index = f.tier1[0]
    word = tables.tier1[0][index >> 5]
    tables.tier1[0][index >> 5] = word & ~(1 << (index & 31))

    pipeline = Pipeline(tables)
    pipeline.schedule_table_write(10, 0, MEM_TIER1, index >> 5, word)
    lookups = []
    for cycle in range(40):
        state = pipeline.step([key] + [None] * 7 if cycle < 8 else [None] * 8)
        lookups += state.accepted
    assert [x.hit for x in lookups] == [0] * 6 + [1] * 2
