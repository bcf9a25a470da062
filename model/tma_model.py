"""Reference model of the tile memory-access engine, one packet at a time in dispatch order."""

from dataclasses import dataclass, field

MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

LOAD, STORE, WRITE, READ = range(4)

REG_ASID = 0x000
REG_INVALIDATE = 0x008
REG_FAULT_CLEAR = 0x010
REG_ID = 0x018
REG_LINES = 0x020

DONE, FAULT, FLUSHED = range(3)
CAUSE_NONE, CAUSE_WALK, CAUSE_READ, CAUSE_WRITE = range(4)

PERM_READ = 0x1
PERM_WRITE = 0x2

LINE_BYTES = 64
PAGE_BYTES = 4096
TILE_REGISTERS = 8
TILE_ROWS = 16
TLB_WAYS = 4
TLB_SETS = 32


def memory_byte(address):
    product = (address * 0x9E3779B97F4A7C15) & MASK64
    return ((product >> 56) ^ address) & 0xFF


def memory_line(line):
    return bytes(memory_byte((line << 6) | k) for k in range(LINE_BYTES))


def tile_init(treg, row):
    data = bytearray(LINE_BYTES)
    for k in range(LINE_BYTES):
        product = ((0xA500000 + treg * 4096 + row * 64 + k) * 0xD6E8FEB86659FD93) & MASK64
        data[k] = product >> 56
    return bytes(data)


def default_ppn(asid, vpn):
    return (((asid & 0xF) << 36) | vpn) ^ 0x135000


@dataclass
class Page:
    ppn: int
    perm: int
    fault: bool = False


@dataclass
class Packet:
    op: int
    base: int = 0
    stride: int = 0
    rows: int = 1
    bytes: int = 64
    treg: int = 0
    start: int = 0
    wait_idle: bool = False
    gap: int = 0

    @classmethod
    def load(cls, base, stride, rows, size, treg, start=0, **options):
        return cls(LOAD, base & MASK48, stride & MASK48, rows, size, treg, start, **options)

    @classmethod
    def store(cls, base, stride, rows, size, treg, start=0, **options):
        return cls(STORE, base & MASK48, stride & MASK48, rows, size, treg, start, **options)

    @classmethod
    def write(cls, register, data=0, **options):
        return cls(WRITE, register, data & MASK48, **options)

    @classmethod
    def read(cls, register, **options):
        return cls(READ, register, **options)


@dataclass
class Completion:
    status: int
    cause: int = CAUSE_NONE
    row: int = 0
    addr: int = 0
    mask: int = 0
    data: int = 0
    data_known: bool = True


class PageTable:
    """Entries override a default mapping that gives every page read and write."""

    def __init__(self):
        self.entries = {}

    def lookup(self, asid, vpn):
        if (asid, vpn) in self.entries:
            return self.entries[(asid, vpn)]
        return Page(default_ppn(asid, vpn), ((vpn & 3) << 2) | PERM_READ | PERM_WRITE)

    def map(self, asid, vpn, ppn, perm):
        self.entries[(asid, vpn)] = Page(ppn, perm)

    def set_perm(self, asid, vpn, perm):
        page = self.lookup(asid, vpn)
        self.entries[(asid, vpn)] = Page(page.ppn, perm)

    def unmap(self, asid, vpn):
        self.entries[(asid, vpn)] = Page(0, 0, fault=True)

    def restore(self, asid, vpn):
        self.entries.pop((asid, vpn), None)


@dataclass
class TlbEntry:
    vpn: int
    asid: int
    ppn: int
    perm: int
    store_walked: bool


class Tlb:
    """Four ways in two banks of 32 sets, round-robin refill, walk faults not cached."""

    def __init__(self, page_table):
        self.page_table = page_table
        self.sets = {}
        self.pointers = {}
        self.walks = {}
        self.evicted = False

    def _ways(self, vpn):
        key = (vpn & 1, (vpn >> 1) & (TLB_SETS - 1))
        if key not in self.sets:
            self.sets[key] = [None] * TLB_WAYS
            self.pointers[key] = 0
        return key, self.sets[key]

    def _walk(self, asid, vpn, store):
        counts = self.walks.setdefault((asid, vpn), [0, 0])
        counts[1 if store else 0] += 1
        return self.page_table.lookup(asid, vpn)

    def translate(self, asid, vpn, store):
        key, ways = self._ways(vpn)
        hit = None
        for way, entry in enumerate(ways):
            if entry is not None and entry.vpn == vpn and entry.asid == asid:
                hit = way
        if hit is not None and (ways[hit].store_walked or not store):
            entry = ways[hit]
            return Page(entry.ppn, entry.perm)

        page = self._walk(asid, vpn, store)
        if page.fault:
            return page
        if hit is not None:
            way = hit
        else:
            way = self.pointers[key]
            self.pointers[key] = (way + 1) % TLB_WAYS
            if ways[way] is not None:
                self.evicted = True
        ways[way] = TlbEntry(vpn, asid, page.ppn, page.perm, store)
        return page

    def invalidate(self):
        for ways in self.sets.values():
            for way in range(TLB_WAYS):
                ways[way] = None


@dataclass
class Row:
    va: int
    split: bool
    first: int
    va1: int


def split_row(va, size):
    first = min(size, LINE_BYTES - (va & (LINE_BYTES - 1)))
    va1 = ((va | (LINE_BYTES - 1)) + 1) & MASK48
    return Row(va, size > first, first, va1)


def permission_cause(page, store):
    if page.fault:
        return CAUSE_WALK
    if store and not page.perm & PERM_WRITE:
        return CAUSE_WRITE
    if not store and not page.perm & PERM_READ:
        return CAUSE_READ
    return CAUSE_NONE


class Engine:
    def __init__(self, page_table=None, slots=None):
        self.page_table = page_table if page_table is not None else PageTable()
        self.slots = slots
        self.reset()

    def reset(self):
        self.memory = {}
        self.tiles = [[tile_init(t, r) for r in range(TILE_ROWS)] for t in range(TILE_REGISTERS)]
        self.tlb = Tlb(self.page_table)
        self.asid = 0
        self.flush = False
        self.faulted = False
        self.completions = []

    # memory
    def line(self, line):
        return self.memory.get(line, memory_line(line))

    def read_byte(self, address):
        return self.line(address >> 6)[address & 63]

    def write_byte(self, address, value):
        data = bytearray(self.line(address >> 6))
        data[address & 63] = value
        self.memory[address >> 6] = bytes(data)

    def touched_lines(self):
        return dict(self.memory)

    # packets
    def execute(self, packet, stale=False):
        """Run one packet. A stale packet was accepted before the fault completion that set the flush."""
        if self.flush:
            if packet.op == WRITE and packet.base & 0xFFF == REG_FAULT_CLEAR and not stale:
                self.flush = False
                completion = Completion(DONE)
            else:
                completion = Completion(FLUSHED)
        elif packet.op in (LOAD, STORE):
            completion = self._rows(packet)
        elif packet.op == WRITE:
            completion = self._write(packet)
        else:
            completion = self._read(packet)
        self.completions.append(completion)
        return completion

    def run(self, packets):
        """Packets sent back to back: one without wait_idle is stale while a fault is in flight."""
        results = []
        in_flight_fault = False
        for packet in packets:
            stale = in_flight_fault and not packet.wait_idle
            if packet.wait_idle:
                in_flight_fault = False
            completion = self.execute(packet, stale)
            if completion.status == FAULT:
                in_flight_fault = True
            results.append(completion)
        return results

    def _rows(self, packet):
        store = packet.op == STORE
        mask = 0
        for r in range(packet.start, packet.rows):
            row = split_row((packet.base + r * packet.stride) & MASK48, packet.bytes)
            page0 = self.tlb.translate(self.asid, row.va >> 12, store)
            page1 = self.tlb.translate(self.asid, row.va1 >> 12, store) if row.split else page0
            cause0 = permission_cause(page0, store)
            cause1 = permission_cause(page1, store) if row.split else CAUSE_NONE
            if cause0 != CAUSE_NONE or cause1 != CAUSE_NONE:
                self.flush = True
                self.faulted = True
                if cause0 != CAUSE_NONE:
                    return Completion(FAULT, cause0, r, row.va, mask)
                return Completion(FAULT, cause1, r, row.va1, mask)

            pa0 = (page0.ppn << 12) | (row.va & 0xFFF)
            pa1 = (page1.ppn << 12) | (row.va1 & 0xFFF)
            addresses = [pa0 + i if i < row.first else pa1 + i - row.first for i in range(packet.bytes)]
            if store:
                data = self.tiles[packet.treg][r]
                for i, address in enumerate(addresses):
                    self.write_byte(address, data[i])
            else:
                data = bytearray(LINE_BYTES)
                for i, address in enumerate(addresses):
                    data[i] = self.read_byte(address)
                self.tiles[packet.treg][r] = bytes(data)
            mask |= 1 << r
        return Completion(DONE, mask=mask)

    def _write(self, packet):
        register = packet.base & 0xFFF
        if register == REG_ASID:
            self.asid = packet.stride & 0xFFFF
        elif register == REG_INVALIDATE:
            self.tlb.invalidate()
        return Completion(DONE)

    def _read(self, packet):
        register = packet.base & 0xFFF
        if register == REG_ASID:
            return Completion(DONE, data=self.asid)
        if register == REG_ID:
            if self.slots is None:
                return Completion(DONE, data_known=False)
            return Completion(DONE, data=(self.slots << 8) | 0x01)
        if register == REG_LINES:
            return Completion(DONE, data_known=False)
        return Completion(DONE)


def expected_lines_per_kcycle(slots, round_trip):
    """Sustained L1 lines per 1000 cycles: SLOTS + 2 entries each held for the round trip plus two cycles."""
    return min(1000.0, (slots + 2) * 1000.0 / (round_trip + 2))
