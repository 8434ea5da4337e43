import itertools
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import iecc_model as m  # noqa: E402

MASK64 = (1 << 64) - 1


def random_words(count, seed):
    generator = random.Random(seed)
    words = [0, MASK64, 0x5555555555555555, 0xAAAAAAAAAAAAAAAA]
    return words + [generator.getrandbits(64) for _ in range(count)]


# hsiao code

def test_columns_as_stated():
    assert len(m.COLUMNS) == 64
    assert len(set(m.COLUMNS)) == 64
    assert m.COLUMNS[:6] == (0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15)
    assert m.COLUMNS[55] == 0xE0
    assert m.COLUMNS[56:] == (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57)


@pytest.mark.parametrize("data, check", [
    (0, 0x00),
    (1, 0x07),
    (1 << 1, 0x0B),
    (1 << 55, 0xE0),
    (1 << 56, 0x1F),
    (1 << 63, 0x57),
    (0x3, 0x0C),
    # every check bit sees 21 weight-3 columns, and the weight-5 ones add 0x27
    (MASK64, 0xD8),
])
def test_encode_hand_worked(data, check):
    assert m.encode(data) == check


def test_clean_word_decodes_without_error():
    for word in random_words(200, 1):
        decoded = m.decode(word, m.encode(word))
        assert decoded == m.Decoded(word, 0, m.NO_ERROR, -1)


def test_every_single_bit_error_is_corrected():
    for word in random_words(40, 2):
        check = m.encode(word)
        for bit in range(72):
            if bit < 64:
                decoded = m.decode(word ^ (1 << bit), check)
            else:
                decoded = m.decode(word, check ^ (1 << (bit - 64)))
            assert decoded.status == m.CORRECTED, (hex(word), bit)
            assert decoded.data == word
            assert decoded.bit == bit


def test_every_double_bit_error_is_detected():
    for word in random_words(12, 3):
        check = m.encode(word)
        for first, second in itertools.combinations(range(72), 2):
            data, stored = word, check
            for bit in (first, second):
                if bit < 64:
                    data ^= 1 << bit
                else:
                    stored ^= 1 << (bit - 64)
            decoded = m.decode(data, stored)
            assert decoded.status == m.UNCORRECTABLE, (hex(word), first, second)
            assert decoded.data == data


def test_poisoned_check_is_uncorrectable():
    for word in random_words(100, 4):
        decoded = m.decode(word, m.poison(word))
        assert decoded.status == m.UNCORRECTABLE
        assert decoded.syndrome == 0x03


# tables and translation

def test_granule_fields():
    assert m.decode_granule(0x25) == m.Granule(5, True, False)
    assert m.decode_granule(0xDF) == m.Granule(31, False, True)
    assert m.granule_index(0x8040_0000) == 0x201


def test_descriptor_fields_and_bounds():
    descriptor = m.decode_descriptor(0x800F_8000, 0x9000_003F)
    assert descriptor.start == 0x8000_0000
    assert descriptor.end == 0x800F_FFFF
    assert descriptor.carve_addr == 0x9000_0000
    assert descriptor.contains(0x8000_0000) and descriptor.contains(0x800F_FFFF)
    assert not descriptor.contains(0x7FFF_FFFF) and not descriptor.contains(0x8010_0000)


def test_check_address_hand_worked():
    above = m.decode_descriptor(0x800F_8000, 0x9000_0000)
    assert m.check_address(0x8001_2348, above) == 0x9000_2469
    assert m.check_address(0x8001_234F, above) == 0x9000_2469
    below = m.decode_descriptor(0x800F_8000, 0x1000_0000)
    assert m.check_address(0x8000_0040, below) == 0x1000_0008
    assert m.check_address(0x800F_FFF8, below) == 0x1001_FFFF


def test_translator_matches_check_address():
    generator = random.Random(5)
    for _ in range(2000):
        base = generator.randrange(0x10000)
        limit = min(0xFFFF, base + generator.randrange(64))
        carve = generator.randrange(1 << 26)
        descriptor = m.Descriptor(base, limit, carve)
        addr = generator.randrange(descriptor.start, descriptor.end + 1) & ~63
        expected = m.check_address(addr, descriptor)
        assert m.translate(addr, descriptor.offset) == expected


# bursts and pieces

@pytest.mark.parametrize("addr, length, size, burst, kind", [
    (0x1000, 255, 4, m.INCR, m.CARRIED),
    (0x1008, 3, 4, m.INCR, m.CARRIED),
    (0x1040, 15, 4, m.WRAP, m.CARRIED),
    (0x1040, 1, 4, m.WRAP, m.CARRIED),
    (0x1048, 3, 4, m.WRAP, m.UNSUPPORTED),
    (0x1040, 2, 4, m.WRAP, m.UNSUPPORTED),
    (0x1004, 0, 2, m.FIXED, m.SINGLE),
    (0x1004, 0, 0, m.WRAP, m.SINGLE),
    (0x1000, 0, 4, m.FIXED, m.UNSUPPORTED),
    (0x1000, 3, 4, m.FIXED, m.UNSUPPORTED),
    (0x1000, 0, 5, m.INCR, m.UNSUPPORTED),
    (0x1000, 1, 3, m.INCR, m.UNSUPPORTED),
])
def test_burst_support(addr, length, size, burst, kind):
    assert m.classify_burst(addr, length, size, burst) == kind


@pytest.mark.parametrize("addr, length, burst, pieces", [
    (0x1030, 7, m.INCR, [(0x1030, 1, 0), (0x1040, 4, 1), (0x1080, 3, 5)]),
    (0x1008, 1, m.INCR, [(0x1000, 2, 0)]),
    (0x1020, 3, m.WRAP, [(0x1020, 2, 0), (0x1000, 2, 2)]),
    (0x1010, 1, m.WRAP, [(0x1010, 1, 0), (0x1000, 1, 1)]),
    (0x1060, 7, m.WRAP, [(0x1060, 2, 0), (0x1000, 4, 2), (0x1040, 2, 6)]),
    (0x1030, 15, m.WRAP, [(0x1030, 1, 0), (0x1040, 4, 1), (0x1080, 4, 5),
                          (0x10C0, 4, 9), (0x1000, 3, 13)]),
    (0x1000, 1, m.WRAP, [(0x1000, 2, 0)]),
])
def test_piece_cutting(addr, length, burst, pieces):
    assert [tuple(piece) for piece in m.cut_pieces(addr, length, 4, burst)] == pieces


def test_long_incr_burst_gives_64_pieces():
    pieces = m.cut_pieces(0x2000, 255, 4, m.INCR)
    assert len(pieces) == 64
    assert all(piece.beats == 4 and piece.addr == 0x2000 + 64 * i for i, piece in enumerate(pieces))
    assert not m.crosses_4k(0x2000, 255, 4, m.INCR)
    assert m.crosses_4k(0x2010, 255, 4, m.INCR)


def test_narrow_single_beat_is_one_full_beat():
    assert [tuple(p) for p in m.cut_pieces(0x1037, 0, 1, m.FIXED)] == [(0x1030, 1, 0)]
    assert m.cut_pieces(0x1000, 3, 4, m.FIXED) == []


def test_worst_response():
    assert m.worst([]) == m.OKAY
    assert m.worst([m.OKAY, m.SLVERR, m.OKAY]) == m.SLVERR
    assert m.worst([m.SLVERR, m.DECERR, m.OKAY]) == m.DECERR
    assert m.worst([m.DECERR, m.SLVERR]) == m.DECERR


# engine

REGION = 3
BASE = 0x8000_0000
CARVE = 0x9000_0000


def pattern(addr):
    return ((addr & ~7) * 0x9E3779B97F4A7C15) & MASK64


def fill_pattern(memory, start, count):
    for addr in range(start, start + count, 8):
        memory.write_word(addr, pattern(addr))


def beat_of(addr):
    return pattern(addr) | pattern(addr + 8) << 64


@pytest.fixture
def engine():
    memory = m.Memory()
    fill_pattern(memory, BASE, 0x10000)
    engine = m.Engine(memory)
    engine.setup_region(REGION, BASE >> 16, BASE >> 16, CARVE)
    engine.mark_private(CARVE)
    engine.reg_write(m.REG_IRQ_ENABLE, 0x1F)
    return engine


def protect(engine):
    engine.reg_write(m.REG_CTRL, 1)
    engine.reg_write(m.REG_REGION_ENABLE, 1 << REGION)
    engine.run_sweep()


def test_register_map_defaults(engine):
    assert engine.reg_read(m.REG_ID) == 0x1ECC0100
    assert engine.reg_read(0x00C) == 0
    assert engine.reg_read(m.REG_DESCRIPTOR + 8 * REGION) == 0x8000_8000
    assert engine.reg_read(m.REG_GRANULE + 0x200) == 0x20 | REGION
    assert engine.reg_read(m.REG_GRANULE + 0x240) == 0x40
    engine.reg_write(m.REG_CTRL, 3)
    assert engine.reg_read(m.REG_CTRL) == 1
    assert engine.reg_read(m.REG_IRQ_STATUS) == m.IRQ_DISABLE_DONE
    assert engine.irq
    engine.reg_write(m.REG_IRQ_STATUS, m.IRQ_DISABLE_DONE)
    assert engine.reg_read(m.REG_IRQ_STATUS) == 0
    assert not engine.irq


def test_region_waits_for_global_enable(engine):
    engine.reg_write(m.REG_REGION_ENABLE, 1 << REGION)
    assert engine.state[REGION] == m.QUEUED
    assert engine.reg_read(m.REG_STATUS) == 0
    engine.reg_write(m.REG_CTRL, 1)
    assert engine.state[REGION] == m.SWEEPING
    assert engine.reg_read(m.REG_STATUS) == 1 | REGION << 8
    assert engine.reg_read(m.REG_WATERMARK) == BASE


def test_sweep_writes_check_bytes_and_protects(engine):
    protect(engine)
    assert engine.state[REGION] == m.PROTECTED
    assert engine.reg_read(m.REG_REGION_PROTECTED) == 1 << REGION
    assert engine.reg_read(m.REG_IRQ_STATUS) == m.IRQ_SWEEP_DONE
    assert engine.reg_read(m.REG_WATERMARK) == BASE + 0x10000
    for addr in (BASE, BASE + 0x1238, BASE + 0xFFF8):
        assert engine.memory.read_bytes(CARVE + ((addr - BASE) >> 3), 1)[0] == m.encode(pattern(addr))


def test_pass_through_before_enable(engine):
    engine.memory.flip(BASE + 0x100, 0)
    data, resp = engine.read(BASE + 0x100, 0)[0]
    assert resp == m.OKAY
    assert data == beat_of(BASE + 0x100) ^ 1


def test_corrected_read(engine):
    protect(engine)
    engine.memory.flip(BASE + 0x1234, 5)
    beats = engine.read(BASE + 0x1200, 7)
    assert [resp for _, resp in beats] == [m.OKAY] * 8
    assert [data for data, _ in beats] == [beat_of(BASE + 0x1200 + 16 * i) for i in range(8)]
    assert engine.reg_read(m.REG_CE_COUNT) == 1
    assert engine.reg_read(m.REG_ERR_ADDR) == BASE + 0x1230
    info = engine.reg_read(m.REG_ERR_INFO)
    assert info & 0xFF == m.COLUMNS[37]
    assert info >> 16 == REGION
    assert engine.reg_read(m.REG_IRQ_STATUS) & m.IRQ_CORRECTED


def test_uncorrectable_read(engine):
    protect(engine)
    engine.memory.flip(BASE + 0x40, 0)
    engine.memory.flip(BASE + 0x41, 0)
    beats = engine.read(BASE + 0x40, 3)
    assert [resp for _, resp in beats] == [m.SLVERR, m.OKAY, m.OKAY, m.OKAY]
    assert beats[0][0] == beat_of(BASE + 0x40) ^ 0x101
    assert engine.reg_read(m.REG_UE_COUNT) == 1
    assert engine.reg_read(m.REG_ERR_INFO) & m.INFO_UNCORRECTED


def test_full_and_partial_writes(engine):
    protect(engine)
    value = 0x0123456789ABCDEF_FEDCBA9876543210
    assert engine.write(BASE + 0x80, 0, beats=[(value, 0xFFFF)]) == m.OKAY
    assert engine.write(BASE + 0x90, 0, beats=[(value, 0x00F0)]) == m.OKAY
    expected = beat_of(BASE + 0x90)
    expected = (expected & ~(0xFFFFFFFF << 32)) | (value & (0xFFFFFFFF << 32))
    assert engine.read(BASE + 0x80, 1) == [(value, m.OKAY), (expected, m.OKAY)]
    assert engine.reg_read(m.REG_CE_COUNT) == 0


def test_partial_write_over_uncorrectable_word_is_poisoned(engine):
    protect(engine)
    engine.memory.flip(BASE + 0x200, 1)
    engine.memory.flip(BASE + 0x203, 1)
    assert engine.write(BASE + 0x200, 0, beats=[(0xAA, 0x0001)]) == m.SLVERR
    assert engine.reg_read(m.REG_ERR_INFO) & (m.INFO_UNCORRECTED | m.INFO_FROM_WRITE) == \
        m.INFO_UNCORRECTED | m.INFO_FROM_WRITE
    word = engine.memory.read_word(BASE + 0x200)
    assert engine.memory.read_bytes(CARVE + 0x40, 1)[0] == m.poison(word)
    assert engine.read(BASE + 0x200, 0)[0][1] == m.SLVERR
    assert engine.write(BASE + 0x200, 0, beats=[(0x55, 0x00FF)]) == m.OKAY
    assert engine.read(BASE + 0x200, 0)[0][1] == m.OKAY


def test_private_granule(engine):
    engine.reg_write(m.REG_CTRL, 1)
    engine.memory.write_word(CARVE, 0x1234)
    assert engine.read(CARVE, 1) == [(0, m.SLVERR)] * 2
    assert engine.write(CARVE, 0, beats=[(0, 0xFFFF)]) == m.SLVERR
    assert engine.memory.read_word(CARVE) == 0x1234
    engine.reg_write(m.REG_CTRL, 0)
    assert engine.read(CARVE, 0) == [(0x1234, m.OKAY)]


def test_unsupported_bursts(engine):
    protect(engine)
    before = engine.memory.read_word(BASE)
    assert engine.read(BASE, 3, size=4, burst=m.FIXED) == [(0, m.SLVERR)] * 4
    assert engine.read(BASE + 8, 3, size=4, burst=m.WRAP) == [(0, m.SLVERR)] * 4
    assert engine.write(BASE, 1, size=2, burst=m.INCR, beats=[(1, 0xF), (2, 0xF)]) == m.SLVERR
    assert engine.memory.read_word(BASE) == before
    assert engine.reg_read(m.REG_UE_COUNT) == 0


def test_watermark_compare_while_sweeping(engine):
    engine.reg_write(m.REG_CTRL, 1)
    engine.reg_write(m.REG_REGION_ENABLE, 1 << REGION)
    engine.run_sweep(pieces=4)
    assert engine.reg_read(m.REG_WATERMARK) == BASE + 0x100
    engine.memory.flip(BASE + 0xC0, 2)
    engine.memory.flip(BASE + 0x100, 2)
    assert engine.read(BASE + 0xC0, 0)[0] == (beat_of(BASE + 0xC0), m.OKAY)
    assert engine.read(BASE + 0x100, 0)[0] == (beat_of(BASE + 0x100) ^ 4, m.OKAY)
    assert engine.reg_read(m.REG_CE_COUNT) == 1


def test_write_to_issued_sweep_piece_waits_and_is_checked(engine):
    engine.reg_write(m.REG_CTRL, 1)
    engine.reg_write(m.REG_REGION_ENABLE, 1 << REGION)
    assert engine.sweep_issue() and engine.sweep_issue()
    assert engine.piece_mode(engine.lookup(BASE + 0x40), BASE + 0x40, write=True) == m.WAIT
    assert engine.write(BASE + 0x40, 0, beats=[(7, 0xFFFF)]) == m.OKAY
    assert engine.reg_read(m.REG_WATERMARK) == BASE + 0x80
    assert engine.memory.read_bytes(CARVE + 8, 2) == bytes([m.encode(7), m.encode(0)])
    engine.run_sweep()
    engine.memory.flip(BASE + 0x40, 3)
    assert engine.read(BASE + 0x40, 0)[0] == (7, m.OKAY)
    assert engine.reg_read(m.REG_CE_COUNT) == 1


def test_disable_stops_sweep_and_passes_through(engine):
    engine.reg_write(m.REG_CTRL, 1)
    engine.reg_write(m.REG_REGION_ENABLE, 1 << REGION)
    engine.run_sweep(pieces=2)
    assert engine.sweep_issue()
    engine.reg_write(m.REG_REGION_ENABLE, 0)
    assert engine.memory.read_bytes(CARVE + 0x10, 1)[0] == m.encode(pattern(BASE + 0x80))
    assert engine.memory.read_bytes(CARVE + 0x18, 1)[0] == 0
    assert engine.state[REGION] == m.OFF
    assert engine.reg_read(m.REG_STATUS) == 0
    assert engine.reg_read(m.REG_IRQ_STATUS) == m.IRQ_DISABLE_DONE
    engine.memory.flip(BASE, 0)
    assert engine.read(BASE, 0)[0] == (beat_of(BASE) ^ 1, m.OKAY)


def test_regions_sweep_in_number_order(engine):
    engine.setup_region(1, 0x8010, 0x8010, 0x9100_0000, granules=[])
    engine.reg_write(m.REG_CTRL, 1)
    engine.reg_write(m.REG_REGION_ENABLE, 1 << REGION | 1 << 1)
    assert engine.sweep_region == 1
    assert engine.state[REGION] == m.QUEUED
    engine.run_sweep(pieces=1024)
    assert engine.sweep_region == REGION
    engine.run_sweep()
    assert engine.reg_read(m.REG_REGION_PROTECTED) == 1 << REGION | 1 << 1


def test_dram_errors(engine):
    protect(engine)
    engine.memory.read_errors[BASE + 0x310] = m.DECERR
    engine.memory.write_errors[BASE + 0x400] = m.SLVERR
    beats = engine.read(BASE + 0x300, 3)
    assert [resp for _, resp in beats] == [m.OKAY, m.DECERR, m.OKAY, m.OKAY]
    assert engine.reg_read(m.REG_ERR_ADDR) == BASE + 0x300
    assert engine.reg_read(m.REG_ERR_INFO) & m.INFO_DRAM_ERROR
    assert engine.write(BASE + 0x3C0, 7, beats=[(0, 0xFFFF)] * 8) == m.SLVERR
    assert engine.reg_read(m.REG_IRQ_STATUS) & m.IRQ_DRAM_ERROR


def test_fill_error_gives_slverr(engine):
    protect(engine)
    engine.memory.read_errors[CARVE + 0x10] = m.SLVERR
    beats = engine.read(BASE + 0x1C0, 3)
    assert [resp for _, resp in beats] == [m.SLVERR] * 4
    assert engine.read(BASE + 0x200, 0)[0][1] == m.OKAY


def test_counters_saturate(engine):
    protect(engine)
    engine.ce_count = 0xFFFE
    engine.memory.flip(BASE, 0)
    engine.memory.flip(BASE + 8, 0)
    engine.read(BASE, 0)
    assert engine.reg_read(m.REG_CE_COUNT) == 0xFFFF
    engine.reg_write(m.REG_CE_COUNT, 0)
    assert engine.reg_read(m.REG_CE_COUNT) == 0


def test_core_reset_keeps_tables(engine):
    protect(engine)
    engine.reset()
    assert engine.reg_read(m.REG_CTRL) == 0
    assert engine.reg_read(m.REG_REGION_PROTECTED) == 0
    assert engine.reg_read(m.REG_DESCRIPTOR + 8 * REGION) == 0x8000_8000


def test_wrap_read_returns_beats_in_burst_order(engine):
    protect(engine)
    beats = engine.read(BASE + 0x70, 3, burst=m.WRAP)
    assert [data for data, _ in beats] == [beat_of(BASE + a) for a in (0x70, 0x40, 0x50, 0x60)]


def test_generated_vectors_match_model():
    cases = pathlib.Path(__file__).resolve().parent / "cases"
    lines = (cases / "hsiao_vectors.hex").read_text().splitlines()
    assert lines[0].startswith("//") and "generated" in lines[0]
    vectors = [line.split() for line in lines[1:] if line and not line.startswith("//")]
    assert len(vectors) >= 256
    for data, check in vectors:
        assert len(data) == 16 and len(check) == 2
        assert m.encode(int(data, 16)) == int(check, 16)
    lines = (cases / "piece_vectors.txt").read_text().splitlines()
    assert lines[0].startswith("//") and "generated" in lines[0]
    bursts = {}
    for line in lines[1:]:
        if not line or line.startswith("//"):
            continue
        fields = [int(field, 16) for field in line.split()]
        assert len(fields) == 10
        bursts.setdefault(fields[0], []).append(fields[1:])
    assert len(bursts) >= 100
    for records in bursts.values():
        addr, length, size, burst, count = records[0][:5]
        pieces = m.cut_pieces(addr, length, size, burst)
        assert count == len(pieces)
        if not pieces:
            assert records == [[addr, length, size, burst, 0, 0, 0, 0, 0]]
            continue
        assert [record[5] for record in records] == list(range(count))
        assert [tuple(record[6:]) for record in records] == [tuple(p) for p in pieces]
