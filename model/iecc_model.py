"""The check cache is not modelled: check bytes are read from and written to the
carve-out of the DRAM image at once, which is what the DRAM holds after a
flush. Compare the carve-out with the design only after CTRL.FLUSH or a
region disable has completed.
"""

from typing import NamedTuple

OKAY, EXOKAY, SLVERR, DECERR = 0, 1, 2, 3
FIXED, INCR, WRAP = 0, 1, 2

BEAT_BYTES = 16
PIECE_BYTES = 64
LINE_BYTES = 64
POISON = 0x03
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


# hsiao (72,64)

def _weight(value):
    return bin(value).count("1")


COLUMNS = tuple([c for c in range(256) if _weight(c) == 3]
                + [c for c in range(256) if _weight(c) == 5][:8])

CHECK_MASKS = tuple(sum(1 << bit for bit, column in enumerate(COLUMNS) if column >> j & 1)
                    for j in range(8))

_SYNDROME_TO_BIT = {column: bit for bit, column in enumerate(COLUMNS)}
_SYNDROME_TO_BIT.update({1 << j: 64 + j for j in range(8)})

NO_ERROR, CORRECTED, UNCORRECTABLE = "none", "corrected", "uncorrectable"


class Decoded(NamedTuple):
    data: int
    syndrome: int
    status: str
    bit: int


def encode(data):
    check = 0
    for j, mask in enumerate(CHECK_MASKS):
        check |= (_weight(data & mask) & 1) << j
    return check


def poison(data):
    return encode(data) ^ POISON


def decode(data, check):
    """Returns the corrected word, the syndrome, the status and the bit in error
    (0 to 63 data, 64 to 71 check, -1 for none or uncorrectable)."""
    syndrome = encode(data) ^ check
    if syndrome == 0:
        return Decoded(data, 0, NO_ERROR, -1)
    bit = _SYNDROME_TO_BIT.get(syndrome)
    if bit is None:
        return Decoded(data, syndrome, UNCORRECTABLE, -1)
    if bit < 64:
        data ^= 1 << bit
    return Decoded(data, syndrome, CORRECTED, bit)


# tables

class Granule(NamedTuple):
    region: int
    mapped: bool
    private: bool


def decode_granule(entry):
    return Granule(entry & 0x1F, bool(entry >> 5 & 1), bool(entry >> 6 & 1))


def granule_index(addr):
    return addr >> 22 & 0x3FF


class Descriptor(NamedTuple):
    base: int
    limit: int
    carve: int

    @property
    def start(self):
        return self.base << 16

    @property
    def end(self):
        return (self.limit << 16) | 0xFFFF

    @property
    def carve_addr(self):
        return self.carve << 6

    def contains(self, addr):
        return self.start <= addr <= self.end

    @property
    def offset(self):
        # C - B / 8, so that the translator adds piece_addr / 8 modulo 2**32;
        # (C - B) / 8 would scale the carve-out base as well
        return ((self.carve << 6) - (self.base << 13)) & MASK32


def decode_descriptor(word0, word1):
    return Descriptor(word0 & 0xFFFF, word0 >> 16 & 0xFFFF, word1 >> 6 & 0x3FFFFFF)


def check_address(addr, descriptor):
    """Address of the check byte of the 64-bit word at addr."""
    word = addr & ~7 & MASK32
    return (descriptor.carve_addr + ((word - descriptor.start) >> 3)) & MASK32


def translate(piece_addr, offset):
    """Check byte address of the first word of a piece, as the translator forms it."""
    return ((piece_addr & ~63 & MASK32) >> 3) + offset & MASK32


# bursts and pieces

CARRIED, SINGLE, UNSUPPORTED = "carried", "single", "unsupported"


def classify_burst(addr, length, size, burst):
    if size < 4 and length == 0:
        return SINGLE
    if size != 4:
        return UNSUPPORTED
    if burst == INCR:
        return CARRIED
    if burst == WRAP and length in (1, 3, 7, 15) and addr % BEAT_BYTES == 0:
        return CARRIED
    return UNSUPPORTED


def crosses_4k(addr, length, size, burst):
    if classify_burst(addr, length, size, burst) != CARRIED or burst != INCR:
        return False
    first = addr & ~15
    return first >> 12 != (first + BEAT_BYTES * length) >> 12


def beat_addresses(addr, length, size, burst):
    kind = classify_burst(addr, length, size, burst)
    if kind == UNSUPPORTED:
        return []
    first = addr & ~15 & MASK32
    if kind == SINGLE:
        return [first]
    if burst == INCR:
        return [(first + BEAT_BYTES * beat) & MASK32 for beat in range(length + 1)]
    total = BEAT_BYTES * (length + 1)
    lower = first & ~(total - 1)
    return [lower + (first - lower + BEAT_BYTES * beat) % total for beat in range(length + 1)]


class Piece(NamedTuple):
    addr: int
    beats: int
    first_beat: int

    @property
    def block(self):
        return self.addr & ~63

    def beat_addresses(self):
        return [self.addr + BEAT_BYTES * beat for beat in range(self.beats)]


def cut_pieces(addr, length, size, burst):
    """Pieces of a burst in beat order; none for an unsupported burst."""
    pieces = []
    previous = None
    for index, beat_addr in enumerate(beat_addresses(addr, length, size, burst)):
        if (previous is not None and beat_addr == previous + BEAT_BYTES
                and beat_addr & ~63 == previous & ~63):
            last = pieces[-1]
            pieces[-1] = last._replace(beats=last.beats + 1)
        else:
            pieces.append(Piece(beat_addr, 1, index))
        previous = beat_addr
    return pieces


def worst(codes):
    result = OKAY
    for code in codes:
        if code == DECERR or (code == SLVERR and result != DECERR):
            result = code
    return result


# dram image

class Memory:
    """Sparse byte image. Unwritten bytes read as fill. Error maps give the
    code returned for a read beat (by 16-byte address) or a write (by the
    manager burst's address)."""

    def __init__(self, fill=0):
        self.image = {}
        self.fill = fill
        self.read_errors = {}
        self.write_errors = {}

    def read_bytes(self, addr, count):
        return bytes(self.image.get(addr + i, self.fill) for i in range(count))

    def write_bytes(self, addr, data, strobes=None):
        for i, value in enumerate(data):
            if strobes is None or strobes >> i & 1:
                self.image[addr + i] = value

    def read_word(self, addr):
        return int.from_bytes(self.read_bytes(addr & ~7, 8), "little")

    def write_word(self, addr, value):
        self.write_bytes(addr & ~7, value.to_bytes(8, "little"))

    def read_beat(self, addr):
        addr &= ~15
        data = int.from_bytes(self.read_bytes(addr, 16), "little")
        return data, self.read_errors.get(addr, OKAY)

    def write_beat(self, addr, data, strobes):
        self.write_bytes(addr & ~15, data.to_bytes(16, "little"), strobes)

    def flip(self, addr, bit):
        """Flips one bit of the byte at addr (error injection)."""
        self.image[addr] = self.image.get(addr, self.fill) ^ (1 << bit)


# registers

REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE = 0x000, 0x001, 0x002, 0x003, 0x004
REG_REGION_ENABLE, REG_REGION_PROTECTED, REG_WATERMARK = 0x005, 0x006, 0x007
REG_CE_COUNT, REG_UE_COUNT, REG_ERR_ADDR, REG_ERR_INFO = 0x008, 0x009, 0x00A, 0x00B
REG_DESCRIPTOR, REG_GRANULE = 0x400, 0x800
ID_VALUE = 0x1ECC0100

IRQ_CORRECTED, IRQ_UNCORRECTED, IRQ_DRAM_ERROR, IRQ_SWEEP_DONE, IRQ_DISABLE_DONE = 1, 2, 4, 8, 16

INFO_UNCORRECTED, INFO_DRAM_ERROR, INFO_FROM_WRITE, INFO_FROM_SWEEP = 1 << 8, 1 << 9, 1 << 10, 1 << 11

OFF, QUEUED, SWEEPING, PROTECTED = "off", "queued", "sweeping", "protected"

PASS, CHECKED, ERROR, WAIT = "pass", "checked", "error", "wait"


class Lookup(NamedTuple):
    region: int
    in_region: bool
    private: bool
    descriptor: Descriptor


class Engine:
    def __init__(self, memory=None):
        self.memory = memory if memory is not None else Memory()
        self.granules = bytearray(1024)
        self.descriptors = [0] * 256
        self.reset()

    # reset and registers

    def reset(self):
        """Core reset. The tables keep their contents."""
        self.enable = False
        self.irq_status = 0
        self.irq_enable = 0
        self.region_enable = 0
        self.state = [OFF] * 32
        self.sweep_region = None
        self.sweep_next = 0
        self.watermark = 0
        self.sweep_flight = []
        self.ce_count = 0
        self.ue_count = 0
        self.err_addr = 0
        self.err_info = 0

    def descriptor(self, region):
        return decode_descriptor(self.descriptors[8 * region], self.descriptors[8 * region + 1])

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def reg_read(self, addr):
        addr &= 0xFFF
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CTRL:
            return int(self.enable)
        if addr == REG_STATUS:
            sweeping = self.sweep_region is not None
            region = self.sweep_region if sweeping else 0
            return int(sweeping) | region << 8
        if addr == REG_IRQ_STATUS:
            return self.irq_status
        if addr == REG_IRQ_ENABLE:
            return self.irq_enable
        if addr == REG_REGION_ENABLE:
            return self.region_enable
        if addr == REG_REGION_PROTECTED:
            return sum(1 << r for r in range(32) if self.state[r] == PROTECTED)
        if addr == REG_WATERMARK:
            return self.watermark & MASK32 & ~63
        if addr == REG_CE_COUNT:
            return self.ce_count
        if addr == REG_UE_COUNT:
            return self.ue_count
        if addr == REG_ERR_ADDR:
            return self.err_addr
        if addr == REG_ERR_INFO:
            return self.err_info
        if REG_DESCRIPTOR <= addr < REG_DESCRIPTOR + 256:
            return self.descriptors[addr - REG_DESCRIPTOR]
        if REG_GRANULE <= addr < REG_GRANULE + 1024:
            return self.granules[addr - REG_GRANULE]
        return 0

    def reg_write(self, addr, value):
        addr &= 0xFFF
        value &= MASK32
        if addr == REG_CTRL:
            self.enable = bool(value & 1)
            if value & 2:
                self.flush()
            self._start_sweep()
        elif addr == REG_IRQ_STATUS:
            self.irq_status &= ~value & 0x1F
        elif addr == REG_IRQ_ENABLE:
            self.irq_enable = value & 0x1F
        elif addr == REG_REGION_ENABLE:
            self._write_region_enable(value)
        elif addr == REG_CE_COUNT:
            self.ce_count = 0
        elif addr == REG_UE_COUNT:
            self.ue_count = 0
        elif REG_DESCRIPTOR <= addr < REG_DESCRIPTOR + 256:
            self.descriptors[addr - REG_DESCRIPTOR] = value
        elif REG_GRANULE <= addr < REG_GRANULE + 1024:
            self.granules[addr - REG_GRANULE] = value & 0xFF

    def _write_region_enable(self, value):
        self.region_enable = value
        for region in range(32):
            if not value >> region & 1 and self.state[region] != OFF:
                self.disable(region)
        for region in range(32):
            if value >> region & 1 and self.state[region] == OFF:
                self.state[region] = QUEUED
        self._start_sweep()

    # region state and sweep

    def disable(self, region):
        """Drain, stop the region's sweep, write back and invalidate, set off.
        Sweep pieces already issued complete and merge before the flush."""
        if self.sweep_region == region:
            descriptor = self.descriptor(region)
            for piece, checks in self.sweep_flight:
                self.memory.write_bytes(check_address(piece, descriptor), bytes(checks))
            self.sweep_region = None
            self.sweep_flight = []
        self.state[region] = OFF
        self.irq_status |= IRQ_DISABLE_DONE
        self._start_sweep()

    def flush(self):
        self.irq_status |= IRQ_DISABLE_DONE

    def _start_sweep(self):
        if self.sweep_region is not None or not self.enable:
            return
        for region in range(32):
            if self.state[region] == QUEUED:
                self.state[region] = SWEEPING
                self.sweep_region = region
                self.sweep_next = self.watermark = self.descriptor(region).start
                self.sweep_flight = []
                return

    def sweep_issue(self):
        """Reads the next piece of the sweeping region; False when none is left."""
        if self.sweep_region is None:
            return False
        descriptor = self.descriptor(self.sweep_region)
        if self.sweep_next > descriptor.end:
            return False
        piece = self.sweep_next
        checks = []
        for beat in range(4):
            data, code = self.memory.read_beat(piece + BEAT_BYTES * beat)
            if code != OKAY:
                self._log_dram(piece, self.sweep_region, from_sweep=True)
            for half in range(2):
                word = data >> (64 * half) & MASK64
                checks.append(encode(word) if code == OKAY else poison(word))
        self.sweep_flight.append((piece, checks))
        self.sweep_next = piece + PIECE_BYTES
        return True

    def sweep_merge(self):
        """Merges the oldest issued piece; False when none is in flight."""
        if self.sweep_region is None:
            return False
        if self.sweep_flight:
            piece, checks = self.sweep_flight.pop(0)
            descriptor = self.descriptor(self.sweep_region)
            self.memory.write_bytes(check_address(piece, descriptor), bytes(checks))
        self.watermark = self.sweep_flight[0][0] if self.sweep_flight else self.sweep_next
        if not self.sweep_flight and self.sweep_next > self.descriptor(self.sweep_region).end:
            self.state[self.sweep_region] = PROTECTED
            self.sweep_region = None
            self.irq_status |= IRQ_SWEEP_DONE
            self._start_sweep()
        return True

    def run_sweep(self, pieces=None):
        """Issues and merges pieces one at a time until no sweep is left, or for
        the given number of pieces."""
        done = 0
        while self.sweep_region is not None and (pieces is None or done < pieces):
            self.sweep_issue()
            self.sweep_merge()
            done += 1
        return done

    # lookup

    def lookup(self, addr):
        granule = decode_granule(self.granules[granule_index(addr)])
        descriptor = self.descriptor(granule.region)
        in_region = self.enable and granule.mapped and descriptor.contains(addr)
        return Lookup(granule.region, in_region, self.enable and granule.private, descriptor)

    def piece_mode(self, found, piece_addr, write):
        if found.private:
            return ERROR
        if not found.in_region:
            return PASS
        state = self.state[found.region]
        if state == PROTECTED:
            return CHECKED
        if state != SWEEPING or self.sweep_region != found.region:
            return PASS
        block = piece_addr & ~63
        if block < self.watermark:
            return CHECKED
        if write and block < self.sweep_next:
            return WAIT
        return PASS

    # logging

    def _log(self, addr, info):
        self.err_addr = addr & MASK32 & ~7
        self.err_info = info

    def _log_decode(self, addr, decoded, region, from_write=False):
        flags = INFO_FROM_WRITE if from_write else 0
        if decoded.status == CORRECTED:
            self.ce_count = min(self.ce_count + 1, 0xFFFF)
            self.irq_status |= IRQ_CORRECTED
            self._log(addr, decoded.syndrome | flags | region << 16)
        elif decoded.status == UNCORRECTABLE:
            self.ue_count = min(self.ue_count + 1, 0xFFFF)
            self.irq_status |= IRQ_UNCORRECTED
            self._log(addr, decoded.syndrome | INFO_UNCORRECTED | flags | region << 16)

    def _log_dram(self, addr, region, from_write=False, from_sweep=False):
        self.irq_status |= IRQ_DRAM_ERROR
        flags = INFO_DRAM_ERROR | (INFO_FROM_WRITE if from_write else 0)
        flags |= INFO_FROM_SWEEP if from_sweep else 0
        self._log(addr, flags | region << 16)

    def _check_line(self, check_addr, region):
        """Reads the check bytes of one piece. Returns None when the fill of the
        line returned an error, after logging it."""
        line = check_addr & ~(LINE_BYTES - 1)
        for beat in range(4):
            if self.memory.read_errors.get(line + BEAT_BYTES * beat, OKAY) != OKAY:
                self._log_dram(line, region)
                return None
        return list(self.memory.read_bytes(check_addr, 8))

    # reads

    def read(self, addr, length, size=4, burst=INCR):
        """Returns one (data, resp) pair per read beat."""
        beats = length + 1
        if classify_burst(addr, length, size, burst) == UNSUPPORTED:
            return [(0, SLVERR)] * beats
        found = self.lookup(addr)
        result = []
        for piece in cut_pieces(addr, length, size, burst):
            result.extend(self._read_piece(piece, found))
        return result

    def _read_piece(self, piece, found):
        mode = self.piece_mode(found, piece.addr, write=False)
        if mode == ERROR:
            return [(0, SLVERR)] * piece.beats
        region = found.region if found.in_region else 0
        checks = None
        if mode == CHECKED:
            checks = self._check_line(translate(piece.addr, found.descriptor.offset), region)
        result = []
        for beat_addr in piece.beat_addresses():
            data, code = self.memory.read_beat(beat_addr)
            if code != OKAY:
                self._log_dram(piece.addr, region)
                result.append((data, code))
                continue
            if mode == PASS:
                result.append((data, OKAY))
                continue
            if checks is None:
                result.append((data, SLVERR))
                continue
            out, resp = 0, OKAY
            for half in range(2):
                word_addr = beat_addr + 8 * half
                decoded = decode(data >> (64 * half) & MASK64, checks[(word_addr & 63) >> 3])
                self._log_decode(word_addr, decoded, region)
                if decoded.status == UNCORRECTABLE:
                    resp = SLVERR
                out |= decoded.data << (64 * half)
            result.append((out, resp))
        return result

    # writes

    def write(self, addr, length, size=4, burst=INCR, beats=()):
        """beats: one (data, strobes) pair per write beat. Returns the write response."""
        beats = list(beats)
        if len(beats) != length + 1:
            raise ValueError("write needs AxLEN + 1 beats")
        if classify_burst(addr, length, size, burst) == UNSUPPORTED:
            return SLVERR
        found = self.lookup(addr)
        codes = []
        for piece in cut_pieces(addr, length, size, burst):
            codes.append(self._write_piece(piece, found,
                                           beats[piece.first_beat:piece.first_beat + piece.beats]))
        return worst(codes)

    def _write_piece(self, piece, found, beats):
        mode = self.piece_mode(found, piece.addr, write=True)
        if mode == ERROR:
            return SLVERR
        if mode == WAIT:
            while self.watermark <= piece.block and self.sweep_merge():
                pass
            mode = self.piece_mode(found, piece.addr, write=True)
        region = found.region if found.in_region else 0
        if mode == PASS:
            for beat_addr, (data, strobes) in zip(piece.beat_addresses(), beats):
                self.memory.write_beat(beat_addr, data, strobes & 0xFFFF)
            return self.memory.write_errors.get(piece.addr, OKAY)
        return self._write_checked(piece, found, beats, region)

    def _write_checked(self, piece, found, beats, region):
        check_addr = translate(piece.addr, found.descriptor.offset)
        words = []
        for beat_addr, (data, strobes) in zip(piece.beat_addresses(), beats):
            for half in range(2):
                words.append((beat_addr + 8 * half, data >> (64 * half) & MASK64,
                              strobes >> (8 * half) & 0xFF))
        mixed = any(0 < mask < 0xFF for _, _, mask in words)
        resp = OKAY
        old_checks = None
        old_codes = {}
        if mixed:
            old_checks = self._check_line(check_addr, region)
            for beat_addr in piece.beat_addresses():
                _, code = self.memory.read_beat(beat_addr)
                old_codes[beat_addr] = code
                if code != OKAY:
                    self._log_dram(piece.addr, region, from_write=True)
                    resp = worst([resp, code])

        new_checks = {}
        for word_addr, data, mask in words:
            if mask == 0:
                continue
            if mask == 0xFF:
                self.memory.write_word(word_addr, data)
                new_checks[word_addr] = encode(data)
                continue
            old = self.memory.read_word(word_addr)
            beat_code = old_codes[word_addr & ~15]
            if beat_code != OKAY:
                bad = True
            elif old_checks is None:
                bad = True
                resp = worst([resp, SLVERR])
            else:
                decoded = decode(old, old_checks[(word_addr & 63) >> 3])
                self._log_decode(word_addr, decoded, region, from_write=True)
                bad = decoded.status == UNCORRECTABLE
                old = decoded.data
                if bad:
                    resp = worst([resp, SLVERR])
            merged = 0
            for byte in range(8):
                source = data if mask >> byte & 1 else old
                merged |= source & (0xFF << (8 * byte))
            self.memory.write_word(word_addr, merged)
            new_checks[word_addr] = poison(merged) if bad else encode(merged)

        resp = worst([resp, self.memory.write_errors.get(piece.addr, OKAY)])
        for word_addr, check in new_checks.items():
            self.memory.write_bytes(check_address(word_addr, found.descriptor), bytes([check]))
        return resp

    # helpers for tests and the testbench

    def setup_region(self, region, base, limit, carve_addr, granules=None):
        """Writes a descriptor and maps the granules that the region covers."""
        self.reg_write(REG_DESCRIPTOR + 8 * region, (limit & 0xFFFF) << 16 | (base & 0xFFFF))
        self.reg_write(REG_DESCRIPTOR + 8 * region + 1, carve_addr & ~63 & MASK32)
        if granules is None:
            granules = range((base << 16) >> 22, ((limit << 16) >> 22) + 1)
        for granule in granules:
            self.reg_write(REG_GRANULE + granule, 0x20 | region)

    def mark_private(self, addr):
        self.reg_write(REG_GRANULE + granule_index(addr), 0x40)
