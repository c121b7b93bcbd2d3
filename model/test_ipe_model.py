# Reference model tests

import random
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ipe_model as m


# CRC check values

def test_crc32c_check_value():
    assert m.crc32c(b"123456789") == 0xE3069283


def test_crc32_check_value():
    assert m.crc32(b"123456789") == 0xCBF43926


def test_crc32_matches_zlib():
    rng = random.Random(7)
    for _ in range(200):
        key = rng.getrandbits(128)
        data = m.key_bytes(key)
        assert m.crc32(data) == zlib.crc32(data)


def test_crc32c_known_vectors():
    # published iSCSI vectors for 32 bytes of zeros and of 0xFF
    assert m.crc32c(bytes(32)) == 0x8A9136AA
    assert m.crc32c(bytes([0xFF] * 32)) == 0x62A8AB43


def test_key_byte_order():
    assert m.key_bytes(0x0F)[0] == 0x0F
    assert m.key_bytes(1 << 120)[15] == 0x01


def test_hash_fields():
    h1 = 0b1011_0110_1110
    assert m.shard(h1) == 0b10
    assert m.block_index(h1) == 0b1101_1011
    h2 = (5 << 18) | (63 << 12) | (0 << 6) | 17
    assert m.probe_positions(h2) == [17, 0, 63, 5]


def test_bloom_repeated_probe():
    h2 = (9 << 18) | (9 << 12) | (9 << 6) | 9
    assert m.bloom_positive(1 << 9, h2)
    assert not m.bloom_positive(1 << 8, h2)


# Fence bank map

def test_fence_bank_map_is_one_to_one():
    places = {(m.fence_bank(f), m.fence_row(f)) for f in range(m.FENCES)}
    assert len(places) == m.FENCES


def test_fence_bank_spreads_aligned_run():
    for size in (128, 256):
        for base in range(0, m.FENCES, size):
            banks = [m.fence_bank(base + i) for i in range(size)]
            assert all(banks.count(b) == size // 4 for b in range(4))


# Fence search

def sorted_run(values):
    return lambda index: values[index]


def search(values, key, base=0, count=None):
    table = [0] * m.FENCES
    count = len(values) if count is None else count
    for i, value in enumerate(values):
        table[(base + i) % m.FENCES] = value
    return m.fence_search(sorted_run(table), base, count, key)


def test_search_below_first_fence():
    assert search([10, 20, 30], 9) == (0, True, 2)


def test_search_equal_first_fence():
    page, nopage, _ = search([10, 20, 30], 10)
    assert (page, nopage) == (0, False)


def test_search_equal_last_fence():
    page, nopage, _ = search([10, 20, 30], 30)
    assert (page, nopage) == (2, False)


def test_search_between_and_above():
    assert search([10, 20, 30], 25)[:2] == (1, False)
    assert search([10, 20, 30], 1 << 127)[:2] == (2, False)


def test_search_count_one():
    assert search([10], 10) == (0, False, 1)
    assert search([10], 9) == (0, True, 1)


def test_search_count_zero():
    assert search([], 5) == (0, True, 0)


@pytest.mark.parametrize("count", [1, 2, 3, 4, 7, 8, 9, 127, 128, 129, 255, 256])
def test_search_matches_linear_scan(count):
    rng = random.Random(count)
    values = sorted(rng.getrandbits(128) for _ in range(count))
    most = 0
    for _ in range(60):
        if rng.random() < 0.3:
            key = rng.choice(values)
        else:
            key = rng.getrandbits(128)
        page, nopage, steps = search(values, key)
        not_above = sum(1 for v in values if v <= key)
        assert nopage == (not_above == 0)
        assert page == (0 if nopage else not_above - 1)
        most = max(most, steps)
    assert most <= count.bit_length()


def test_search_steps_for_256():
    values = list(range(100, 356))
    assert max(search(values, k)[2] for k in range(90, 370)) == 9


def test_search_wraps_at_1024():
    values = [1000 + i for i in range(40)]
    assert search(values, 1030, base=1000) == search(values, 1030, base=0)


def test_search_unsigned_128_bit_compare():
    top = 1 << 127
    assert search([1, top], top - 1)[:2] == (0, False)
    assert search([1, top], m.KEY_MASK)[:2] == (1, False)
    assert search([top + 1], top)[:2] == (0, True)


def test_search_unsorted_follows_procedure():
    # mid is 2 first, which is below the key, so the search never sees index 0
    page, nopage, _ = search([50, 60, 5, 70], 6)
    assert (page, nopage) == (2, False)


# Fill map

def test_fill_decode_bloom():
    addr = m.bloom_fill_addr(3, 5, 0xA7)
    assert addr == 0xC5A7
    assert m.decode_fill(addr) == ("bloom", 3, 5, 0xA7)


def test_fill_decode_fence():
    addr = m.fence_fill_addr(2, 0x3FF, 1)
    assert m.decode_fill(addr) == ("fence", 2, 0x3FF, 1)


@pytest.mark.parametrize("extra", [0x0800, 0x1000, 0x1800])
def test_fill_dropped_words(extra):
    model = m.IpeModel()
    model.fill(m.fence_fill_addr(0, 3, 0), 0x1111)
    assert model.fill(m.bloom_fill_addr(0, 0, 1) | extra, m.WORD_MASK) is False
    assert model.fill(m.fence_fill_addr(0, 3, 0) | extra, m.WORD_MASK) is False
    model.fill(m.fence_fill_addr(0, 3, 1), 0x2222)
    assert model.slices[0].bloom[0][1] is None
    assert model.slices[0].fence[3] == (0x2222 << 64) | 0x1111


def test_fill_overwrites():
    model = m.IpeModel()
    model.fill(m.bloom_fill_addr(1, 2, 3), m.WORD_MASK)
    model.fill(m.bloom_fill_addr(1, 2, 3), 0x5)
    assert model.slices[1].bloom[2][3] == 0x5


def test_staging_is_per_slice_and_cleared_by_reset():
    model = m.IpeModel()
    model.fill(m.fence_fill_addr(0, 0, 0), 0xAAAA)
    model.fill(m.fence_fill_addr(1, 0, 0), 0xBBBB)
    model.fill(m.fence_fill_addr(0, 9, 1), 1)
    assert model.slices[0].fence[9] == (1 << 64) | 0xAAAA
    model.core_reset()
    model.fill(m.fence_fill_addr(1, 9, 1), 2)
    assert model.slices[1].fence[9] == 2 << 64


# AXI4-Lite registers

def test_id_and_config():
    model = m.IpeModel()
    assert model.revision == 3
    assert model.axi_read(m.ADDR_ID) == (m.OKAY, 0x1FE00003)
    assert model.axi_read(m.ADDR_CONFIG) == (m.OKAY, 0x00080414)


@pytest.mark.parametrize("revision, value", [(1, 0x1FE00001), (2, 0x1FE00002), (3, 0x1FE00003)])
def test_id_of_each_revision(revision, value):
    model = m.IpeModel(revision=revision)
    assert model.axi_read(m.ADDR_ID) == (m.OKAY, value)
    assert model.axi_write(m.ADDR_ID, 0) == m.SLVERR
    assert model.axi_read(m.ADDR_ID) == (m.OKAY, value)


def test_revision_1_run_register_round_trip():
    model = m.IpeModel(revision=1)
    addr = m.run_reg_addr(3, 7)
    assert addr == 0x17C
    assert model.axi_write(addr, 0xFFFF_FFFF) == m.OKAY
    assert model.axi_read(addr) == (m.OKAY, (256 << 16) | 0x3FF)


def test_run_register_round_trip():
    model = m.IpeModel()
    addr = m.run_reg_addr(3, 7)
    assert addr == 0x17C
    assert model.axi_write(addr, 0xFFFF_FFFF) == m.SLVERR
    assert model.axi_write(addr, 0x0100_03FF) == m.OKAY
    assert model.axi_read(addr) == (m.OKAY, (256 << 16) | 0x3FF)


@pytest.mark.parametrize("revision", [1, 2, 3])
def test_run_register_strobes(revision):
    model = m.IpeModel(revision=revision)
    addr = m.run_reg_addr(1, 2)
    model.axi_write(addr, 0x0000_0123, 0x3)
    model.axi_write(addr, 0x0042_0000, 0x4)
    assert model.axi_read(addr)[1] == 0x0042_0123
    model.axi_write(addr, 0xFF00_0000, 0x1)
    assert model.axi_read(addr)[1] == 0x0042_0100
    # byte 3 onto a count of 0x42 merges to 322: stored as 256, or refused
    response = model.axi_write(addr, 0x0100_0000, 0x8)
    if revision == 1:
        assert (response, model.axi_read(addr)[1]) == (m.OKAY, 0x0100_0100)
    else:
        assert (response, model.axi_read(addr)[1]) == (m.SLVERR, 0x0042_0100)


def test_revision_1_run_count_saturates_at_256():
    model = m.IpeModel(revision=1)
    addr = m.run_reg_addr(0, 0)
    model.axi_write(addr, 0x0100_0000, 0xC)
    model.axi_write(addr, 0x0005_0000, 0x4)
    assert model.axi_read(addr)[1] == 256 << 16
    model.axi_write(addr, 0x01FF_0000, 0xC)
    assert model.axi_read(addr)[1] == 256 << 16


def test_revision_1_id():
    assert m.IpeModel(revision=1).axi_read(m.ADDR_ID) == (m.OKAY, 0x1FE00001)


@pytest.mark.parametrize("revision", [2, 3])
def test_revision_2_refuses_count_above_256(revision):
    model = m.IpeModel(revision=revision)
    addr = m.run_reg_addr(2, 5)
    assert model.axi_write(addr, 0x0100_0155) == m.OKAY
    assert model.axi_read(addr)[1] == 0x0100_0155
    for data, strobe in ((0x0101_0000, 0xF), (0x01FF_0000, 0xF), (0x0001_0000, 0x4)):
        assert model.axi_write(addr, data, strobe) == m.SLVERR
        assert model.axi_read(addr)[1] == 0x0100_0155


@pytest.mark.parametrize("revision", [2, 3])
def test_revision_2_strobe_3_alone(revision):
    model = m.IpeModel(revision=revision)
    addr = m.run_reg_addr(0, 1)
    assert model.axi_write(addr, 0x0000_0007, 0xF) == m.OKAY
    assert model.axi_write(addr, 0x0100_0000, 0x8) == m.OKAY
    assert model.axi_read(addr)[1] == 0x0100_0007
    assert model.axi_write(addr, 0x0001_0007, 0xF) == m.OKAY
    assert model.axi_write(addr, 0x0100_0000, 0x8) == m.SLVERR
    assert model.axi_read(addr)[1] == 0x0001_0007


@pytest.mark.parametrize("revision", [0, 4])
def test_unknown_revision(revision):
    with pytest.raises(ValueError):
        m.IpeModel(revision=revision)


@pytest.mark.parametrize("addr", [0x008, 0x0FC, 0x180, 0xFFC, 0x101, 0x102])
def test_slverr_addresses(addr):
    model = m.IpeModel()
    assert model.axi_read(addr) == (m.SLVERR, 0)
    assert model.axi_write(addr, 0xFFFF_FFFF) == m.SLVERR


def test_slverr_on_read_only_writes():
    model = m.IpeModel()
    assert model.axi_write(m.ADDR_ID, 0) == m.SLVERR
    assert model.axi_write(m.ADDR_CONFIG, 0) == m.SLVERR
    assert model.axi_read(m.ADDR_ID)[1] == 0x1FE00003


# Lookups and results

def find_key(rng, want_slice):
    while True:
        key = rng.getrandbits(128)
        h1, h2 = m.key_hash(key)
        if m.shard(h1) == want_slice:
            return key, h1, h2


def test_result_word_layout():
    word = m.pack_result(0xBEEF, 0x12, 5, 1, 0, 0xA0, 0x34, 2)
    assert word == 0x0002_34A0_0D12_BEEF
    fields = m.unpack_result(word)
    assert fields["run"] == 5 and fields["hit"] == 1 and fields["slice"] == 2
    assert fields["older"] == 0 and fields["reserved_low"] == 0 and fields["reserved_high"] == 0


def test_result_word_older_bit():
    word = m.pack_result(0xBEEF, 0x12, 5, 1, 0, 0xA0, 0x34, 2, older=1)
    assert word == 0x0002_34A0_2D12_BEEF
    assert word ^ m.pack_result(0xBEEF, 0x12, 5, 1, 0, 0xA0, 0x34, 2) == 1 << 29
    fields = m.unpack_result(word)
    assert fields["older"] == 1 and fields["reserved_low"] == 0 and fields["nopage"] == 0


def test_retired_run_does_not_hide_older_run():
    rng = random.Random(3)
    model = m.IpeModel(strict=True)
    key, h1, h2 = find_key(rng, 1)
    block = m.block_index(h1)
    for level in range(m.LEVELS):
        word = m.probe_mask(h2) if level in (0, 4) else 0
        model.fill(m.bloom_fill_addr(1, level, block), word)
    model.fill(m.fence_fill_addr(1, 40, 0), 0)
    model.fill(m.fence_fill_addr(1, 40, 1), 0)
    model.axi_write(m.run_reg_addr(1, 0), m.run_reg_value(0, 0))
    model.axi_write(m.run_reg_addr(1, 4), m.run_reg_value(40, 1))
    fields = m.unpack_result(model.evaluate(key, 7, 0)[0])
    assert (fields["hit"], fields["run"], fields["mask"], fields["nopage"]) == (1, 4, 0x10, 0)


def test_false_positive_below_first_fence():
    rng = random.Random(4)
    model = m.IpeModel(strict=True)
    key, h1, h2 = find_key(rng, 0)
    block = m.block_index(h1)
    for level in range(m.LEVELS):
        model.fill(m.bloom_fill_addr(0, level, block), m.probe_mask(h2) if level == 2 else 0)
    model.fill(m.fence_fill_addr(0, 0, 0), m.WORD_MASK)
    model.fill(m.fence_fill_addr(0, 0, 1), m.WORD_MASK)
    model.axi_write(m.run_reg_addr(0, 2), m.run_reg_value(0, 1))
    fields = m.unpack_result(model.evaluate(key, 1, 0)[0])
    assert (fields["hit"], fields["nopage"], fields["page"], fields["run"]) == (1, 1, 0, 2)


def test_miss_returns_zero_fields():
    rng = random.Random(5)
    model = m.IpeModel()
    key, _, _ = find_key(rng, 3)
    fields = m.unpack_result(model.evaluate(key, 0xFFFF, 9)[0])
    assert fields["hit"] == 0 and fields["run"] == 0 and fields["page"] == 0
    assert fields["mask"] == 0 and fields["seq"] == 9 and fields["slice"] == 3


def test_strict_model_rejects_unfilled_read():
    rng = random.Random(6)
    model = m.IpeModel(strict=True)
    key, _, _ = find_key(rng, 2)
    model.axi_write(m.run_reg_addr(2, 0), m.run_reg_value(0, 4))
    with pytest.raises(m.UnfilledRead):
        model.evaluate(key, 0, 0)


def test_in_order_release_and_full_buffer():
    model = m.IpeModel()
    for i in range(m.ROB_ENTRIES):
        assert model.accept(i, i) == i % 256
    assert model.accept(1, 1) is None
    assert m.unpack_result(model.take_result())["seq"] == 0
    assert model.accept(2, 2) == 0
    seqs = [m.unpack_result(model.take_result())["seq"] for _ in range(m.ROB_ENTRIES)]
    assert seqs == list(range(1, 256)) + [0]


def test_core_reset_restarts_sequence():
    model = m.IpeModel()
    model.axi_write(m.run_reg_addr(0, 0), m.run_reg_value(5, 5))
    model.fill(m.bloom_fill_addr(0, 0, 0), 0x3)
    model.accept(1, 0)
    model.accept(2, 0)
    model.core_reset()
    assert not model.result_valid()
    assert model.accept(3, 0) == 0
    assert model.axi_read(m.run_reg_addr(0, 0))[1] == 0
    assert model.slices[0].bloom[0][0] == 0x3


# Revision 3: older in bit 29

def older_by_definition(mask, run):
    return int(any((mask >> bit) & 1 for bit in range(run + 1, m.LEVELS)))


def test_older_runs_every_mask_and_run():
    for mask in range(256):
        for run in range(m.LEVELS):
            assert m.older_runs(mask, run) == older_by_definition(mask, run)
    assert m.older_runs(0x80, 6) == 1 and m.older_runs(0x80, 7) == 0 and m.older_runs(0x7F, 7) == 0


def one_run_per_level(rng, slice_index, counts=None):
    """Models of revisions 1 to 3 with run r at fences 32 r to 32 r + count - 1, keys of fence i at (r + 1) << 120 | i << 100."""
    models = {revision: m.IpeModel(strict=True, revision=revision) for revision in (1, 2, 3)}
    counts = counts or [4] * m.LEVELS
    for model in models.values():
        for run in range(m.LEVELS):
            for i in range(32):
                value = ((run + 1) << 120) | ((i + 1) << 100)
                model.fill(m.fence_fill_addr(slice_index, 32 * run + i, 0), value & m.WORD_MASK)
                model.fill(m.fence_fill_addr(slice_index, 32 * run + i, 1), value >> 64)
            model.axi_write(m.run_reg_addr(slice_index, run), m.run_reg_value(32 * run, counts[run]))
    return models


def key_in_slice(rng, slice_index, low, high):
    while True:
        key = rng.randint(low, high)
        h1, h2 = m.key_hash(key)
        if m.shard(h1) == slice_index:
            return key, h1, h2


def set_levels(models, slice_index, h1, h2, levels):
    block = m.block_index(h1)
    for model in models.values():
        for level in range(m.LEVELS):
            word = m.probe_mask(h2) if level in levels else 0
            model.fill(m.bloom_fill_addr(slice_index, level, block), word)


@pytest.mark.parametrize("run", range(8))
def test_older_for_each_run(run):
    rng = random.Random(100 + run)
    slice_index = run % m.SLICES
    models = one_run_per_level(rng, slice_index)
    cases = set()
    for nopage in (0, 1):
        # below the first fence of the run, or between its first and second fence
        if nopage:
            low, high = 0, ((run + 1) << 120) + (1 << 100) - 1
        else:
            low, high = ((run + 1) << 120) + (1 << 100), ((run + 1) << 120) + (2 << 100) - 1
        for older_levels in [[]] + [[level] for level in range(run + 1, m.LEVELS)] + [list(range(run + 1, m.LEVELS))]:
            key, h1, h2 = key_in_slice(rng, slice_index, low, high)
            set_levels(models, slice_index, h1, h2, [run] + older_levels)
            words = {revision: model.evaluate(key, 0x1234, 5)[0] for revision, model in models.items()}
            fields = m.unpack_result(words[3])
            older = int(bool(older_levels))
            assert (fields["hit"], fields["run"], fields["nopage"]) == (1, run, nopage)
            assert fields["older"] == older and fields["reserved_low"] == 0
            assert fields["mask"] == sum(1 << level for level in [run] + older_levels)
            assert fields["page"] == 0
            # revisions 1 and 2 give the same word with bit 29 at 0
            assert words[1] == words[2] == words[3] & ~(1 << 29)
            cases.add((older, nopage))
    assert cases == ({(0, 0), (0, 1), (1, 0), (1, 1)} if run < 7 else {(0, 0), (0, 1)})


def test_older_ignores_retired_runs():
    rng = random.Random(11)
    slice_index = 2
    counts = [4, 4, 0, 4, 0, 4, 4, 0]
    models = one_run_per_level(rng, slice_index, counts)
    key, h1, h2 = key_in_slice(rng, slice_index, 0, (1 << 120) - 1)
    # positive in run 1 and in the retired runs 2, 4 and 7 above it
    set_levels(models, slice_index, h1, h2, [1, 2, 4, 7])
    fields = m.unpack_result(models[3].evaluate(key, 0, 0)[0])
    assert (fields["hit"], fields["run"], fields["mask"], fields["older"]) == (1, 1, 0x02, 0)
    # positive in the retired run 2 below run 3, and in run 6 above it
    set_levels(models, slice_index, h1, h2, [2, 3, 6])
    fields = m.unpack_result(models[3].evaluate(key, 0, 0)[0])
    assert (fields["hit"], fields["run"], fields["mask"], fields["older"]) == (1, 3, 0x48, 1)
    # positive in retired runs alone: a miss
    set_levels(models, slice_index, h1, h2, [2, 4, 7])
    fields = m.unpack_result(models[3].evaluate(key, 0, 0)[0])
    assert (fields["hit"], fields["run"], fields["mask"], fields["older"]) == (0, 0, 0, 0)


@pytest.mark.parametrize("revision", [1, 2, 3])
def test_miss_has_no_older(revision):
    rng = random.Random(12)
    model = m.IpeModel(revision=revision)
    key, _, _ = find_key(rng, 1)
    fields = m.unpack_result(model.evaluate(key, 0xFFFF, 9)[0])
    assert fields["hit"] == 0 and fields["older"] == 0 and fields["reserved_low"] == 0


def test_older_random_contents():
    rng = random.Random(13)
    models = {revision: m.IpeModel(revision=revision) for revision in (2, 3)}
    for model in models.values():
        state = random.Random(14)
        for s in range(m.SLICES):
            for level in range(m.LEVELS):
                count = state.choice([0, 1, 3, 40, 256])
                model.axi_write(m.run_reg_addr(s, level), m.run_reg_value(state.randrange(1024), count))
                for block in range(m.BLOCKS):
                    model.fill(m.bloom_fill_addr(s, level, block), state.getrandbits(64) | state.getrandbits(64))
            for fence in range(m.FENCES):
                model.fill(m.fence_fill_addr(s, fence, 0), state.getrandbits(64))
                model.fill(m.fence_fill_addr(s, fence, 1), state.getrandbits(64))
    seen = set()
    for _ in range(3000):
        key = rng.getrandbits(128)
        old = models[2].evaluate(key, 0, 0)[0]
        new = models[3].evaluate(key, 0, 0)[0]
        fields = m.unpack_result(new)
        assert old ^ new in (0, 1 << 29)
        assert m.unpack_result(old)["older"] == 0
        assert fields["older"] == older_by_definition(fields["mask"], fields["run"])
        assert fields["older"] <= fields["hit"]
        seen.add((fields["hit"], fields["older"]))
    assert seen == {(0, 0), (1, 0), (1, 1)}
