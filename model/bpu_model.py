# Spoonsful-BPU reference model

from collections import Counter
from dataclasses import dataclass

FTQ_DEPTH = 16
AGE_MODULO = 128
HISTORY_BITS = 128
HISTORY_LENGTHS = (8, 16, 32, 64)
TAGGED_TABLES = len(HISTORY_LENGTHS)
COUNTER_MAX = 7
TAKEN_THRESHOLD = 4

BTB_BANKS = 4
BTB_ROWS = 256
BASE_COPIES = 2
DIRECTION_ROWS = 128
TAGGED_BANKS = 2

CONDITIONAL, JUMP, CALL, RETURN = 0, 1, 2, 3


# Address fields

def block_of(pc):
    return pc >> 3


def slot_of(pc):
    return pc & 7


def pc_of(block, slot):
    return (block << 3) | slot


def next_pc(block, slot):
    if slot == 7:
        return pc_of(block + 1, 0)
    return pc_of(block, slot + 1)


def fold(value, width):
    mask = (1 << width) - 1
    result = 0
    while value:
        result ^= value & mask
        value >>= width
    return result


def younger(age, reference):
    return 1 <= (age - reference) % AGE_MODULO <= 63


# History

def footprint(block, slot):
    return (slot ^ block) & 3


def shift_history(history, print_bits):
    return ((history << 2) | print_bits) & ((1 << HISTORY_BITS) - 1)


def table_history(history, table):
    return history & ((1 << (2 * HISTORY_LENGTHS[table])) - 1)


# Table indexing

def btb_bank(block):
    return block & 3


def btb_row(block):
    return (block >> 2) & 0xFF


def btb_tag(block):
    return (block >> 10) & 0xFF


def btb_target(pc, offset):
    return ((pc >> 18) << 18) | offset


def base_row(block):
    return (block >> 3) & 0x7F


def base_position(block, way):
    return ((block & 7) << 1) | way


def tagged_bank(block):
    return block & 1


def tagged_row(block, history, table):
    bits = table_history(history, table)
    return ((block >> 1) & 0x7F) ^ ((block >> 8) & 0x7F) ^ fold(bits, 7)


def tagged_tag(block, history, table):
    bits = table_history(history, table)
    return ((block >> 1) & 0xFFF) ^ ((block >> 13) & 0xFFF) ^ fold(bits, 12) ^ (fold(bits, 11) << 1)


def tagged_entry(block, way):
    return (((block >> 15) & 1) << 1) | way


def step_counter(counter, taken):
    if taken:
        return min(counter + 1, COUNTER_MAX)
    return max(counter - 1, 0)


# BTB entry format

@dataclass
class BtbEntry:
    valid: bool = False
    kind: int = 0
    slot: int = 0
    tag: int = 0
    offset: int = 0

    def encode(self):
        return (int(self.valid) << 31) | (self.kind << 29) | (self.slot << 26) | (self.tag << 18) | self.offset

    @classmethod
    def decode(cls, word):
        return cls(bool((word >> 31) & 1), (word >> 29) & 3, (word >> 26) & 7, (word >> 18) & 0xFF, word & 0x3FFFF)


# Lookup results held by a queue entry

@dataclass
class TaggedRead:
    tag: int
    counter: int
    useful: bool
    hit: bool


@dataclass
class WayRead:
    hit: bool
    kind: int
    slot: int
    target: int
    base_counter: int
    tagged: list
    provider: int
    counter: int
    taken: bool


@dataclass
class Lookup:
    pc: int
    history: int
    rows: list
    tags: list
    ways: list

    @property
    def block(self):
        return block_of(self.pc)


@dataclass
class Entry:
    serial: int
    stream: int
    ftq: int
    pc: int
    end: int
    taken: bool
    target: int
    age: int
    history: int
    lookup: Lookup
    predicted_end: int = 0
    predicted_taken: bool = False
    predicted_target: int = 0
    removed: bool = False
    retired: bool = False

    @property
    def block(self):
        return block_of(self.pc)

    @property
    def start(self):
        return slot_of(self.pc)

    def expected(self):
        return (self.stream, self.pc, self.predicted_end, int(self.predicted_taken), self.age, self.ftq)


class Queue:
    def __init__(self, depth):
        self.depth = depth
        self.entries = []
        self.tail = 0

    def full(self):
        return len(self.entries) >= self.depth

    def find(self, ftq):
        for entry in self.entries:
            if entry.ftq == ftq:
                return entry
        raise LookupError(f"queue index {ftq} is not in the queue")

    def allocate(self, entry):
        assert not self.full()
        self.entries.append(entry)
        self.tail = (self.tail + 1) % self.depth

    def cut_after(self, keep):
        removed = self.entries[keep:]
        if removed:
            self.tail = removed[0].ftq
        self.entries = self.entries[:keep]
        for entry in removed:
            entry.removed = True
        return removed

    def retire_through(self, ftq):
        self.find(ftq)
        retired = []
        while True:
            entry = self.entries.pop(0)
            entry.retired = True
            retired.append(entry)
            if entry.ftq == ftq:
                return retired


class Bpu:
    def __init__(self, depth=FTQ_DEPTH):
        self.depth = depth
        self.enable = True
        self.serial = 0
        self.events = Counter()
        self.writes = []
        self.reset()

    # Reset, flush and enable

    def reset(self):
        self.btb = [[0] * BTB_ROWS for _ in range(BTB_BANKS)]
        self.base = [[0] * DIRECTION_ROWS for _ in range(BASE_COPIES)]
        self.tagged = [[[0] * DIRECTION_ROWS for _ in range(TAGGED_BANKS)] for _ in range(TAGGED_TABLES)]
        self.queues = [Queue(self.depth), Queue(self.depth)]
        self.idle = True
        self.stream = 0
        self.pc = 0
        self.age = 0
        self.history = 0

    flush = reset

    def axi_reset(self):
        self.enable = True

    def set_enable(self, enable):
        self.enable = bool(enable)

    # Start and redirect

    def start(self, stream, target):
        assert self.idle
        self.idle = False
        self.stream = stream
        self.pc = target
        self.age = 0
        self.history = 0

    def redirect(self, stream, ftq, slot, taken, target):
        if self.idle:
            self.start(stream, target)
            return []

        entry = self.queues[stream].find(ftq)
        other = 1 - stream
        own_queue = self.queues[stream]
        removed = own_queue.cut_after(own_queue.entries.index(entry) + 1)

        # Remove younger segments from the other stream
        other_queue = self.queues[other]
        keep = len(other_queue.entries)
        for position, candidate in enumerate(other_queue.entries):
            if younger(candidate.age, entry.age):
                keep = position
                break
        removed += other_queue.cut_after(keep)

        # Cut the entry and restart from its checkpoint
        entry.end = slot
        entry.taken = bool(taken)
        entry.target = target if taken else 0
        self.history = entry.history
        if taken:
            self.history = shift_history(self.history, footprint(entry.block, slot))
            self.stream = other
            self.age = (entry.age + 1) % AGE_MODULO
            self.pc = target
        else:
            self.stream = stream
            self.age = entry.age
            self.pc = next_pc(entry.block, slot)
        return removed

    # Prediction

    def lookup(self, pc, history, stream):
        block = block_of(pc)
        start = slot_of(pc)
        btb_word = self.btb[btb_bank(block)][btb_row(block)]
        base_word = self.base[stream][base_row(block)]
        rows = [tagged_row(block, history, table) for table in range(TAGGED_TABLES)]
        tags = [tagged_tag(block, history, table) for table in range(TAGGED_TABLES)]
        tagged_words = [self.tagged[table][tagged_bank(block)][rows[table]] for table in range(TAGGED_TABLES)]

        ways = []
        for way in range(2):
            btb = BtbEntry.decode((btb_word >> (32 * way)) & 0xFFFFFFFF)
            hit = self.enable and btb.valid and btb.tag == btb_tag(block) and btb.slot >= start
            base_counter = (base_word >> (3 * base_position(block, way))) & 7

            reads = []
            for table in range(TAGGED_TABLES):
                bits = (tagged_words[table] >> (16 * tagged_entry(block, way))) & 0xFFFF
                entry_tag = bits >> 4
                hit_tag = entry_tag == tags[table] and tags[table] != 0
                reads.append(TaggedRead(entry_tag, (bits >> 1) & 7, bool(bits & 1), hit_tag))

            provider = 0
            counter = base_counter
            for table in range(TAGGED_TABLES):
                if reads[table].hit:
                    provider = table + 1
                    counter = reads[table].counter
            taken = btb.kind != CONDITIONAL or counter >= TAKEN_THRESHOLD
            target = btb_target(pc, btb.offset)
            ways.append(WayRead(hit, btb.kind, btb.slot, target, base_counter, reads, provider, counter, taken))
        return Lookup(pc, history, rows, tags, ways)

    def predict(self):
        lookup = self.lookup(self.pc, self.history, self.stream)
        end, taken, target = 7, False, 0
        hits = sorted((way.slot, index) for index, way in enumerate(lookup.ways) if way.hit)
        for slot, index in hits:
            if lookup.ways[index].taken:
                end, taken, target = slot, True, lookup.ways[index].target
                break

        for way in lookup.ways:
            if way.hit and way.kind == CONDITIONAL and way.slot <= end:
                self.events["conditional from " + (f"t{way.provider}" if way.provider else "base")] += 1
        queue = self.queues[self.stream]
        entry = Entry(self.serial, self.stream, queue.tail, self.pc, end, taken, target, self.age, self.history, lookup,
                      end, taken, target)
        self.serial += 1
        queue.allocate(entry)

        # Advance to the next block or segment
        if taken:
            self.history = shift_history(self.history, footprint(entry.block, end))
            self.stream = 1 - self.stream
            self.age = (self.age + 1) % AGE_MODULO
            self.pc = target
        else:
            self.pc = pc_of(entry.block + 1, 0)
        return entry

    def stalled(self):
        return self.idle or self.queues[self.stream].full()

    def run(self):
        predicted = []
        while not self.stalled():
            predicted.append(self.predict())
        return predicted

    # Update and retire

    def find(self, stream, ftq):
        return self.queues[stream].find(ftq)

    def update(self, stream, ftq, slot, branch, kind, taken, mispredict, target, last):
        entry = self.find(stream, ftq)
        self.writes = []
        if branch:
            self.train(entry, slot, kind, bool(taken), bool(mispredict), target)
        if last:
            return self.queues[stream].retire_through(ftq)
        return []

    def hit_way(self, entry, slot):
        for index, way in enumerate(entry.lookup.ways):
            if way.hit and way.slot == slot:
                return index
        return None

    def train(self, entry, slot, kind, taken, mispredict, target):
        way = self.hit_way(entry, slot)
        if kind == CONDITIONAL and way is not None:
            self.train_direction(entry.lookup, way, taken, mispredict)
        if taken and (way is None or mispredict):
            self.write_btb(entry.block, slot, kind, target)

    def train_direction(self, lookup, way, taken, mispredict):
        block = lookup.block
        read = lookup.ways[way]
        provider = read.provider
        direction = read.counter >= TAKEN_THRESHOLD

        # Move the provider
        if provider == 0:
            self.write_base_counter(block, way, step_counter(read.base_counter, taken))
        else:
            table = provider - 1
            self.write_tagged(lookup, way, table, counter=step_counter(read.tagged[table].counter, taken),
                              useful=direction == taken)
        if direction == taken:
            return

        # Move the other hitting tables
        for table in range(TAGGED_TABLES):
            if table != provider - 1 and read.tagged[table].hit:
                self.write_tagged(lookup, way, table, counter=step_counter(read.tagged[table].counter, taken))
        if not mispredict:
            return

        # Allocate above the provider, or age the useful bits
        above = range(provider, TAGGED_TABLES)
        for table in above:
            if not read.tagged[table].useful:
                self.write_tagged(lookup, way, table, tag=lookup.tags[table], counter=4 if taken else 3, useful=False)
                self.events[f"allocate t{table + 1}"] += 1
                return
        self.events["clear useful bits"] += 1
        for table in above:
            self.write_tagged(lookup, way, table, useful=False)

    def write_base_counter(self, block, way, counter):
        shift = 3 * base_position(block, way)
        row = base_row(block)
        self.writes.append(("base", 0, row))
        for copy in range(BASE_COPIES):
            word = self.base[copy][row]
            self.base[copy][row] = (word & ~(7 << shift)) | (counter << shift)

    def write_tagged(self, lookup, way, table, tag=None, counter=None, useful=None):
        block = lookup.block
        bank = tagged_bank(block)
        row = lookup.rows[table]
        base_bit = 16 * tagged_entry(block, way)
        self.writes.append((f"t{table + 1}", bank, row))
        word = self.tagged[table][bank][row]
        if tag is not None:
            word = (word & ~(0xFFF << (base_bit + 4))) | (tag << (base_bit + 4))
        if counter is not None:
            word = (word & ~(7 << (base_bit + 1))) | (counter << (base_bit + 1))
        if useful is not None:
            word = (word & ~(1 << base_bit)) | (int(useful) << base_bit)
        self.tagged[table][bank][row] = word

    def write_btb(self, block, slot, kind, target):
        bank = btb_bank(block)
        row = btb_row(block)
        word = self.btb[bank][row]
        ways = [BtbEntry.decode((word >> (32 * way)) & 0xFFFFFFFF) for way in range(2)]
        tag = btb_tag(block)

        # Choose the way
        own = [way for way in range(2) if ways[way].valid and ways[way].tag == tag and ways[way].slot == slot]
        empty = [way for way in range(2) if not ways[way].valid]
        if own:
            chosen = own[0]
            self.events["btb rewrite own way"] += 1
        elif empty:
            chosen = empty[0]
            self.events[f"btb allocate way {chosen}"] += 1
        else:
            chosen = 1
            self.events["btb replace way 1"] += 1
        self.writes.append(("btb", bank, row))

        ways[chosen] = BtbEntry(True, kind, slot, tag, target & 0x3FFFF)
        self.btb[bank][row] = ways[0].encode() | (ways[1].encode() << 32)
        if not own:
            self.write_base_counter(block, chosen, 4)

    # Inspection

    def dump(self):
        lines = []
        for bank in range(BTB_BANKS):
            for row in range(BTB_ROWS):
                if self.btb[bank][row]:
                    lines.append(f"btb bank {bank} row {row:02x}: {self.btb[bank][row]:016x}")
        for copy in range(BASE_COPIES):
            for row in range(DIRECTION_ROWS):
                if self.base[copy][row]:
                    lines.append(f"base copy {copy} row {row:02x}: {self.base[copy][row]:016x}")
        for table in range(TAGGED_TABLES):
            for bank in range(TAGGED_BANKS):
                for row in range(DIRECTION_ROWS):
                    if self.tagged[table][bank][row]:
                        lines.append(f"t{table + 1} bank {bank} row {row:02x}: {self.tagged[table][bank][row]:016x}")
        for stream, queue in enumerate(self.queues):
            for entry in queue.entries:
                lines.append(f"ftq{stream} {entry.ftq:2d}: pc {entry.pc:x} end {entry.end} taken {int(entry.taken)} "
                             f"age {entry.age:02x}")
        return "\n".join(lines)
