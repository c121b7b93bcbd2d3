# igualada-ipe reference model

from collections import deque

SLICES = 4
LEVELS = 8
BLOCKS = 256
FENCES = 1024
FENCE_BANKS = 4
MAX_COUNT = 256
ROB_ENTRIES = 256
ENGINES = 20

KEY_MASK = (1 << 128) - 1
WORD_MASK = (1 << 64) - 1

CRC32C_POLY = 0x82F63B78
CRC32_POLY = 0xEDB88320

# ID of each revision; revisions 2 and 3 refuse a run count above MAX_COUNT, and
# revision 3, the default (releases 2.1 and 3.0), gives older in bit 29 of the result word
ID_VALUES = {1: 0x1FE00001, 2: 0x1FE00002, 3: 0x1FE00003}
OLDER_FROM = 3
ADDR_ID = 0x000
ADDR_CONFIG = 0x004
ADDR_RUN_BASE = 0x100

OKAY = 0b00
SLVERR = 0b10


class UnfilledRead(Exception):
    pass


# Hash

def crc_reflected(data, poly):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ poly
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def crc32c(data):
    return crc_reflected(data, CRC32C_POLY)


def crc32(data):
    return crc_reflected(data, CRC32_POLY)


def key_bytes(key):
    return (key & KEY_MASK).to_bytes(16, "little")


def key_hash(key):
    data = key_bytes(key)
    return crc32c(data), crc32(data)


def shard(h1):
    return h1 & 0x3


def block_index(h1):
    return (h1 >> 2) & 0xFF


def probe_positions(h2):
    return [(h2 >> (6 * j)) & 0x3F for j in range(4)]


def probe_mask(h2):
    mask = 0
    for position in probe_positions(h2):
        mask |= 1 << position
    return mask


def bloom_positive(block_word, h2):
    mask = probe_mask(h2)
    return (block_word & mask) == mask


# Fence bank map

def fence_bank(index):
    bank = 0
    for shift in range(0, 10, 2):
        bank ^= (index >> shift) & 0x3
    return bank


def fence_row(index):
    return (index >> 2) & 0xFF


# Fence search

def fence_search(fence_at, base, count, key):
    """Return (page, nopage, steps) for one run."""
    lo = 0
    n = count
    steps = 0
    while n > 0:
        half = n >> 1
        mid = lo + half
        steps += 1
        if fence_at((base + mid) % FENCES) <= key:
            lo = mid + 1
            n = n - half - 1
        else:
            n = half
    nopage = lo == 0
    page = 0 if nopage else lo - 1
    return page, nopage, steps


# Result word

def older_runs(mask, run):
    """1 when a bit of mask above bit run is 1: an older run is also positive."""
    return int((mask & 0xFF) >> (run & 0x7) >> 1 != 0)


def pack_result(tag, page, run, hit, nopage, mask, seq, slice_index, older=0):
    word = tag & 0xFFFF
    word |= (page & 0xFF) << 16
    word |= (run & 0x7) << 24
    word |= int(bool(hit)) << 27
    word |= int(bool(nopage)) << 28
    word |= int(bool(older)) << 29
    word |= (mask & 0xFF) << 32
    word |= (seq & 0xFF) << 40
    word |= (slice_index & 0x3) << 48
    return word


def unpack_result(word):
    return {
        "tag": word & 0xFFFF,
        "page": (word >> 16) & 0xFF,
        "run": (word >> 24) & 0x7,
        "hit": (word >> 27) & 1,
        "nopage": (word >> 28) & 1,
        "older": (word >> 29) & 1,
        "reserved_low": (word >> 30) & 0x3,
        "mask": (word >> 32) & 0xFF,
        "seq": (word >> 40) & 0xFF,
        "slice": (word >> 48) & 0x3,
        "reserved_high": word >> 50,
    }


# Fill address

def decode_fill(addr):
    """Return None for a dropped word, else a tuple describing the write."""
    addr &= 0xFFFF
    if addr & 0x1800:
        return None
    slice_index = (addr >> 14) & 0x3
    if addr & 0x2000:
        fence = (addr >> 1) & 0x3FF
        half = addr & 1
        return ("fence", slice_index, fence, half)
    level = (addr >> 8) & 0x7
    block = addr & 0xFF
    return ("bloom", slice_index, level, block)


def bloom_fill_addr(slice_index, level, block):
    return (slice_index << 14) | (level << 8) | block


def fence_fill_addr(slice_index, fence, half):
    return (slice_index << 14) | 0x2000 | (fence << 1) | half


def run_reg_addr(slice_index, run):
    return ADDR_RUN_BASE + 0x20 * slice_index + 4 * run


def run_reg_value(base, count):
    return (base & 0x3FF) | ((count & 0x1FF) << 16)


# Slice state

class Slice:

    def __init__(self, index, strict=False):
        self.index = index
        self.strict = strict
        self.bloom = [[None] * BLOCKS for _ in range(LEVELS)]
        self.fence = [None] * FENCES
        self.base = [0] * LEVELS
        self.count = [0] * LEVELS
        self.staged = 0

    def core_reset(self):
        self.base = [0] * LEVELS
        self.count = [0] * LEVELS
        self.staged = 0

    def bloom_word(self, level, block):
        word = self.bloom[level][block]
        if word is None:
            if self.strict:
                raise UnfilledRead(f"slice {self.index} level {level} block {block}")
            return 0
        return word

    def fence_key(self, index):
        key = self.fence[index]
        if key is None:
            if self.strict:
                raise UnfilledRead(f"slice {self.index} fence {index}")
            return 0
        return key

    def probe(self, h1, h2):
        block = block_index(h1)
        mask = 0
        for level in range(LEVELS):
            if self.count[level] == 0:
                continue
            if bloom_positive(self.bloom_word(level, block), h2):
                mask |= 1 << level
        return mask

    def lookup(self, key, h1, h2):
        """Return (hit, run, page, nopage, mask, steps)."""
        mask = self.probe(h1, h2)
        if mask == 0:
            return 0, 0, 0, 0, 0, 0
        run = (mask & -mask).bit_length() - 1
        page, nopage, steps = fence_search(self.fence_key, self.base[run], self.count[run], key)
        return 1, run, page, int(nopage), mask, steps


# Engine

class IpeModel:

    def __init__(self, strict=False, engines=ENGINES, revision=3):
        if revision not in ID_VALUES:
            raise ValueError(f"no revision {revision}")
        self.revision = revision
        self.engines = engines
        self.slices = [Slice(s, strict) for s in range(SLICES)]
        self.next_seq = 0
        self.pending = deque()

    # Resets

    def core_reset(self):
        for slice_state in self.slices:
            slice_state.core_reset()
        self.next_seq = 0
        self.pending.clear()

    # Fill port

    def fill(self, addr, data):
        target = decode_fill(addr)
        if target is None:
            return False
        data &= WORD_MASK
        if target[0] == "bloom":
            _, slice_index, level, block = target
            self.slices[slice_index].bloom[level][block] = data
            return True
        _, slice_index, fence, half = target
        slice_state = self.slices[slice_index]
        if half == 0:
            slice_state.staged = data
        else:
            slice_state.fence[fence] = (data << 64) | slice_state.staged
        return True

    # AXI4-Lite registers

    def run_index(self, addr):
        offset = addr - ADDR_RUN_BASE
        if addr & 0x3 or offset < 0 or offset >= 0x20 * SLICES:
            return None
        return offset // 0x20, (offset % 0x20) // 4

    def axi_read(self, addr):
        addr &= 0xFFF
        if addr & 0x3:
            return SLVERR, 0
        if addr == ADDR_ID:
            return OKAY, ID_VALUES[self.revision]
        if addr == ADDR_CONFIG:
            return OKAY, (self.engines & 0xFF) | (SLICES << 8) | (LEVELS << 16)
        index = self.run_index(addr)
        if index is None:
            return SLVERR, 0
        slice_state = self.slices[index[0]]
        run = index[1]
        return OKAY, run_reg_value(slice_state.base[run], slice_state.count[run])

    def axi_write(self, addr, data, strobe=0xF):
        addr &= 0xFFF
        index = None if addr & 0x3 else self.run_index(addr)
        if index is None:
            return SLVERR
        slice_state = self.slices[index[0]]
        run = index[1]
        base = slice_state.base[run]
        count = slice_state.count[run]

        # apply byte strobes
        if strobe & 0x1:
            base = (base & 0x300) | (data & 0xFF)
        if strobe & 0x2:
            base = (base & 0x0FF) | (((data >> 8) & 0x3) << 8)
        if strobe & 0x4:
            count = (count & 0x100) | ((data >> 16) & 0xFF)
        if strobe & 0x8:
            count = (count & 0x0FF) | (((data >> 24) & 0x1) << 8)

        # revision 1 stores an oversized count as MAX_COUNT, revisions 2 and 3 refuse it
        if count > MAX_COUNT and self.revision >= 2:
            return SLVERR
        slice_state.base[run] = base
        slice_state.count[run] = min(count, MAX_COUNT)
        return OKAY

    # Lookup and result ports

    def evaluate(self, key, tag, seq):
        key &= KEY_MASK
        h1, h2 = key_hash(key)
        slice_index = shard(h1)
        hit, run, page, nopage, mask, steps = self.slices[slice_index].lookup(key, h1, h2)
        # revisions 1 and 2 keep bit 29 reserved at 0
        older = older_runs(mask, run) if self.revision >= OLDER_FROM else 0
        word = pack_result(tag, page, run, hit, nopage, mask, seq, slice_index, older)
        return word, steps

    def lookup_ready(self):
        return len(self.pending) < ROB_ENTRIES

    def accept(self, key, tag):
        """Accept one lookup; return its seq, or None while 256 are outstanding."""
        if not self.lookup_ready():
            return None
        seq = self.next_seq
        word, _ = self.evaluate(key, tag, seq)
        self.pending.append(word)
        self.next_seq = (seq + 1) % ROB_ENTRIES
        return seq

    def result_valid(self):
        return len(self.pending) > 0

    def take_result(self):
        return self.pending.popleft()
