# ------------------------------------------------------------------------------
# cre_model.py
# Bit-exact reference model of the reduction engine
# ------------------------------------------------------------------------------

import numpy as np

MASK32 = (1 << 32) - 1
MASK38 = (1 << 38) - 1
MASK64 = (1 << 64) - 1

ELEMENTS = 32
SLOTS = 128
JOBS = 64
PEER_ENTRIES = 256
WINDOWS = 8

OKAY = 0
SLVERR = 2

# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------
COUNT_ISOLATION = 0x0000
COUNT_DUPLICATE = 0x0004
COUNT_CONFLICT = 0x0008
COUNT_WINDOW = 0x000C
COUNT_DISCARD = 0x0010
RELEASE_CHUNK = 0x0020
RELEASE = 0x0024
WINDOW_BASE = 0x0100
WINDOW_STRIDE = 0x20
DESCRIPTOR_BASE = 0x1000
PEER_BASE = 0x2000

COUNTERS = ("isolation", "duplicate", "conflict", "window", "discard")


def window_address(window, offset):
    return WINDOW_BASE + WINDOW_STRIDE * window + offset


def descriptor_address(job, word):
    return DESCRIPTOR_BASE + 0x20 * job + 4 * word


def peer_address(entry, high):
    return PEER_BASE + 8 * entry + (4 if high else 0)


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------
NAN32 = 0x7FC00000
NAN16 = 0x7FC0


def widen(bf16):
    """BF16 elements (uint32 array) to FP32 bit patterns, flushed and canonical."""
    bits = (bf16.astype(np.uint32) & 0xFFFF) << 16
    exponent = bits & 0x7F800000
    mantissa = bits & 0x007FFFFF
    bits = np.where(exponent == 0, bits & 0x80000000, bits)
    return np.where((exponent == 0x7F800000) & (mantissa != 0), np.uint32(NAN32), bits).astype(np.uint32)


def add32(left, right):
    """FP32 sum of two arrays of bit patterns: RNE, subnormal results flushed, canonical NaN."""
    with np.errstate(all="ignore"):
        total = (left.astype(np.uint32).view(np.float32) + right.astype(np.uint32).view(np.float32)).view(np.uint32)
    exponent = total & 0x7F800000
    mantissa = total & 0x007FFFFF
    total = np.where(exponent == 0, total & 0x80000000, total)
    return np.where((exponent == 0x7F800000) & (mantissa != 0), np.uint32(NAN32), total).astype(np.uint32)


def to_bf16(fp32):
    """FP32 bit patterns to BF16, round to nearest even, canonical NaN."""
    bits = fp32.astype(np.uint64)
    is_nan = ((bits & 0x7F800000) == 0x7F800000) & ((bits & 0x007FFFFF) != 0)
    rounded = ((bits + 0x7FFF + ((bits >> 16) & 1)) >> 16) & 0xFFFF
    return np.where(is_nan, np.uint64(NAN16), rounded).astype(np.uint32)


def pack(elements):
    value = 0
    for index, element in enumerate(elements):
        value |= (int(element) & 0xFFFF) << (16 * index)
    return value


def unpack(value):
    return np.array([(value >> (16 * index)) & 0xFFFF for index in range(ELEMENTS)], dtype=np.uint32)


# ------------------------------------------------------------------------------
# Header
# ------------------------------------------------------------------------------
def make_header(tenant, job, peer, slot, chunk):
    return ((tenant & 0xFF) << 56) | ((job & 0x3F) << 50) | ((peer & 0x1F) << 45) | ((slot & 0x7F) << 38) | (chunk & MASK38)


def split_header(header):
    return ((header >> 56) & 0xFF, (header >> 50) & 0x3F, (header >> 45) & 0x1F, (header >> 38) & 0x7F, header & MASK38)


# ------------------------------------------------------------------------------
# Engine state
# ------------------------------------------------------------------------------
class Slot:
    def __init__(self):
        self.state = "free"
        self.job = 0
        self.chunk = 0
        self.peers = 0
        self.count = 0
        self.mask = 0
        self.sum = None


class Window:
    def __init__(self):
        self.enable = 0
        self.tenant = 0
        self.base = 0
        self.limit = 0


class Chunk:
    def __init__(self, job, result, source):
        self.job = job
        self.result = result
        self.source = source


class Engine:
    """The engine as seen at its ports, one event at a time.

    Events are taken in the order in which they reach the match pipeline. Completed
    chunks go to egress at once unless egress is held, which stands for a result
    link without credits. Each output is (address, data, chunk, peer) in port
    order.
    """

    def __init__(self):
        self.descriptor = [[None] * 8 for _ in range(JOBS)]
        self.peer = [None] * PEER_ENTRIES
        self.outputs = []
        self.egress_held = False
        self.core_reset()
        self.axi_reset()

    # --------------------------------------------------------------------------
    # Resets
    # --------------------------------------------------------------------------
    def core_reset(self):
        self.enable = [0] * JOBS
        self.slots = [Slot() for _ in range(SLOTS)]
        if not hasattr(self, "windows"):
            self.windows = [Window() for _ in range(WINDOWS)]
        for window in self.windows:
            window.enable = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.queue = []

    def axi_reset(self):
        self.staged_descriptor = [0] * 7
        self.staged_peer = 0
        self.staged_base = 0
        self.staged_limit = 0
        self.release_chunk = 0

    # --------------------------------------------------------------------------
    # Descriptor fields
    # --------------------------------------------------------------------------
    def field(self, job, name):
        words = self.descriptor[job]
        table = {
            "tenant": lambda: (words[0] >> 8) & 0xFF,
            "peers": lambda: (words[0] >> 16) & 0x3F,
            "base": lambda: (words[0] >> 24) & 0xFF,
            "slot_first": lambda: words[1] & 0x7F,
            "slot_last": lambda: (words[1] >> 8) & 0x7F,
            "window_mask": lambda: (words[1] >> 16) & 0xFF,
            "stride": lambda: words[2] | (words[3] << 32),
            "last": lambda: words[4] | (words[5] << 32),
        }
        return table[name]()

    # --------------------------------------------------------------------------
    # Contributions
    # --------------------------------------------------------------------------
    def isolated(self, tenant, job, peer, slot):
        if not self.enable[job]:
            return True
        if tenant != self.field(job, "tenant"):
            return True
        if not self.field(job, "slot_first") <= slot <= self.field(job, "slot_last"):
            return True
        return peer >= self.field(job, "peers")

    def flit(self, header, data, source=None):
        """One contribution. Returns the outcome as a word."""
        tenant, job, peer, slot_index, chunk = split_header(header)
        if self.isolated(tenant, job, peer, slot_index):
            self.counters["isolation"] += 1
            return "isolation"
        slot = self.slots[slot_index]
        value = widen(unpack(data))

        # slot rules
        if slot.state == "retired" and slot.job == job and chunk <= slot.chunk:
            self.counters["duplicate"] += 1
            return "duplicate"
        if slot.state in ("free", "retired"):
            slot.state = "busy"
            slot.job = job
            slot.chunk = chunk
            slot.peers = self.field(job, "peers")
            slot.count = 1
            slot.mask = 1 << peer
            slot.sum = value
            return "allocate"
        if slot.job == job and chunk == slot.chunk:
            if slot.mask >> peer & 1:
                self.counters["duplicate"] += 1
                return "duplicate"
            slot.mask |= 1 << peer
            slot.count += 1
            slot.sum = add32(slot.sum, value)
        elif slot.job == job and chunk < slot.chunk:
            self.counters["duplicate"] += 1
            return "duplicate"
        else:
            self.counters["conflict"] += 1
            return "conflict"

        # last arrival
        if slot.count < slot.peers:
            return "merge"
        slot.state = "retired"
        result = pack(to_bf16(slot.sum))
        self.queue.append(Chunk(job, result, source))
        self.run_egress()
        return "last"

    def release(self, slot_index, job, chunk):
        """Slot release. Returns True where it retires the slot with the named chunk."""
        if not self.enable[job]:
            return False
        if not self.field(job, "slot_first") <= slot_index <= self.field(job, "slot_last"):
            return False
        slot = self.slots[slot_index]
        if slot.state == "busy":
            taken = slot.job == job and slot.chunk == chunk
        elif slot.state == "retired":
            taken = slot.job != job or slot.chunk < chunk
        else:
            taken = True
        if taken:
            slot.state = "retired"
            slot.job = job
            slot.chunk = chunk
        return taken

    # --------------------------------------------------------------------------
    # Egress
    # --------------------------------------------------------------------------
    def hold_egress(self, held):
        self.egress_held = held
        self.run_egress()

    def run_egress(self):
        while self.queue and not self.egress_held:
            self.send(self.queue.pop(0))

    def window_passes(self, job, address):
        tenant = self.field(job, "tenant")
        mask = self.field(job, "window_mask")
        for index, window in enumerate(self.windows):
            if mask >> index & 1 and window.enable and window.tenant == tenant:
                if window.base <= address <= window.limit:
                    return True
        return False

    def send(self, chunk):
        job = chunk.job
        words = self.descriptor[job]
        last = (self.field(job, "last") + self.field(job, "stride")) & MASK64
        words[4] = last & MASK32
        words[5] = last >> 32
        base = self.field(job, "base")
        for peer in range(self.field(job, "peers")):
            address = (self.peer[(base + peer) % PEER_ENTRIES] + last) & MASK64
            if self.window_passes(job, address):
                self.outputs.append((address, chunk.result, chunk, peer))
            else:
                self.counters["window"] += 1

    # --------------------------------------------------------------------------
    # Register access
    # --------------------------------------------------------------------------
    def commit_descriptor(self, job, words):
        enable = words[0] & 1
        peers = (words[0] >> 16) & 0x3F
        if enable and (not 2 <= peers <= 32 or (words[1] & 0x7F) > ((words[1] >> 8) & 0x7F)):
            return SLVERR

        # job end
        if self.enable[job] and (not enable or ((words[0] >> 8) & 0xFF) != self.field(job, "tenant")):
            for slot in range(self.field(job, "slot_first"), self.field(job, "slot_last") + 1):
                self.slots[slot].state = "free"
            kept = []
            for chunk in self.queue:
                if chunk.job == job:
                    self.counters["discard"] += 1
                else:
                    kept.append(chunk)
            self.queue = kept

        self.descriptor[job] = list(words)
        self.enable[job] = enable
        return OKAY

    def write(self, address, data, strobe=0xF):
        """AXI write. Returns the response code."""
        data &= MASK32
        if strobe != 0xF or address & 3:
            return SLVERR
        if address == RELEASE_CHUNK:
            self.release_chunk = data
            return OKAY
        if address == RELEASE:
            chunk = ((data >> 16 & 0x3F) << 32) | self.release_chunk
            self.release(data & 0x7F, (data >> 8) & 0x3F, chunk)
            return OKAY
        if WINDOW_BASE <= address < WINDOW_BASE + WINDOW_STRIDE * WINDOWS:
            window, offset = divmod(address - WINDOW_BASE, WINDOW_STRIDE)
            if offset == 0x00:
                self.staged_base = (self.staged_base & ~MASK32) | data
            elif offset == 0x04:
                self.staged_base = (self.staged_base & MASK32) | (data << 32)
            elif offset == 0x08:
                self.staged_limit = (self.staged_limit & ~MASK32) | data
            elif offset == 0x0C:
                self.staged_limit = (self.staged_limit & MASK32) | (data << 32)
            elif offset == 0x10:
                entry = self.windows[window]
                entry.enable = data & 1 if self.staged_limit >= 63 else 0
                entry.tenant = (data >> 8) & 0xFF
                entry.base = self.staged_base
                entry.limit = (self.staged_limit - 63) & MASK64
            else:
                return SLVERR
            return OKAY
        if DESCRIPTOR_BASE <= address < DESCRIPTOR_BASE + 0x20 * JOBS:
            job, word = divmod((address - DESCRIPTOR_BASE) // 4, 8)
            if word < 7:
                self.staged_descriptor[word] = data
                return OKAY
            return self.commit_descriptor(job, self.staged_descriptor + [data])
        if PEER_BASE <= address < PEER_BASE + 8 * PEER_ENTRIES:
            entry, high = divmod((address - PEER_BASE) // 4, 2)
            if not high:
                self.staged_peer = data
            else:
                self.peer[entry] = (data << 32) | self.staged_peer
            return OKAY
        return SLVERR

    def read(self, address):
        """AXI read. Returns (data, response); data None where it is not known."""
        if address & 3:
            return 0, SLVERR
        if address in (COUNT_ISOLATION, COUNT_DUPLICATE, COUNT_CONFLICT, COUNT_WINDOW, COUNT_DISCARD):
            return self.counters[COUNTERS[address // 4]] & MASK32, OKAY
        if address == RELEASE_CHUNK:
            return self.release_chunk, OKAY
        if WINDOW_BASE <= address < WINDOW_BASE + WINDOW_STRIDE * WINDOWS:
            window, offset = divmod(address - WINDOW_BASE, WINDOW_STRIDE)
            entry = self.windows[window]
            values = {0x00: entry.base & MASK32, 0x04: entry.base >> 32, 0x08: entry.limit & MASK32,
                      0x0C: entry.limit >> 32, 0x10: entry.enable | (entry.tenant << 8)}
            if offset in values:
                return values[offset], OKAY
            return 0, SLVERR
        if DESCRIPTOR_BASE <= address < DESCRIPTOR_BASE + 0x20 * JOBS:
            job, word = divmod((address - DESCRIPTOR_BASE) // 4, 8)
            value = self.descriptor[job][word]
            if value is None:
                return None, OKAY
            if word == 0:
                value = (value & ~1) | self.enable[job]
            return value, OKAY
        if PEER_BASE <= address < PEER_BASE + 8 * PEER_ENTRIES:
            entry, high = divmod((address - PEER_BASE) // 4, 2)
            if self.peer[entry] is None:
                return None, OKAY
            return (self.peer[entry] >> (32 * high)) & MASK32, OKAY
        return 0, SLVERR
