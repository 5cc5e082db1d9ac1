# Sketch engine reference model

import dataclasses

WORD_MASK = 0xFFFFFFFF
COUNT_BITS = 20
COUNT_MAX = (1 << COUNT_BITS) - 1
TAG_MASK = 0xF
EPOCH_MASK = 0x7FF
WORDS = 256
LANES_PER_WORD = 4
LIST_ENTRIES = 32
DEFAULT_LANES = 16

# Mix constants
MIX_MULTIPLIERS = (0x9E3779B1, 0x85EBCA6B)
UNMIX_MULTIPLIERS = (0x0E8B2F51, 0xA5CB9243)
DEFAULT_MIX_KEYS = (0x243F6A88, 0x85A308D3)

# Hash masks (mask 0, mask 1) of rows 0 to 7
DEFAULT_MASKS = (
    (0xE43170F1, 0x64CD9478),
    (0x423CDE8E, 0xC370A794),
    (0x2BA9DACA, 0x4E95022B),
    (0x2B4986FE, 0xA378BE0B),
    (0x144F4FB1, 0x5965DCBE),
    (0x95E992EA, 0x413EAEBB),
    (0x6BDD1866, 0x73678F5C),
    (0xCA3FC189, 0x68723151),
)

# Sub-key fields, most significant first
FIELD_WIDTHS = (7, 7, 6, 6, 6)
FIELD_LOWS = (25, 18, 12, 6, 0)
LEVELS = len(FIELD_WIDTHS)

# Point query slot cost and scan length in cycles
QUERY_CYCLES = 64
SCAN_CYCLES = WORDS * QUERY_CYCLES

# Epoch timing in cycles
SLOT_CYCLES = 2
SWEEP_CYCLES = WORDS * SLOT_CYCLES
DEFAULT_EPOCH_LENGTH = 500000

# STATUS bits that the model keeps
STATUS_ENABLED = 0
STATUS_SWEEPING = 1
STATUS_WARMUP = 4
STATUS_LIST_OVERFLOW = 5
STATUS_OVERRUN = 6
STATUS_CLOSE_HELD = 7
STATUS_MASK_IGNORED = 9
STATUS_HEADER_SPACING = 12


def parity(value):
    return value.bit_count() & 1


def mix(key, mix_keys=DEFAULT_MIX_KEYS):
    x = key & WORD_MASK
    for r in (0, 1):
        x ^= mix_keys[r]
        x = (x * MIX_MULTIPLIERS[r]) & WORD_MASK
        x ^= x >> 16
    return x


def unmix(mixed, mix_keys=DEFAULT_MIX_KEYS):
    x = mixed & WORD_MASK
    for r in (1, 0):
        x ^= x >> 16
        x = (x * UNMIX_MULTIPLIERS[r]) & WORD_MASK
        x ^= mix_keys[r]
    return x


def check_mix_constants():
    for r in (0, 1):
        product = (MIX_MULTIPLIERS[r] * UNMIX_MULTIPLIERS[r]) & WORD_MASK
        if product != 1:
            raise AssertionError(f"round {r}: multiplier and inverse give {product:#010x}")
    for key in (0, 1, 0x80000000, 0x7FFFFFFF, WORD_MASK, 0x0A000001, 0xC0A80101):
        if unmix(mix(key)) != key:
            raise AssertionError(f"unmix(mix({key:#010x})) != {key:#010x}")


def subkey_hash(value, level, masks):
    low = FIELD_LOWS[level]
    bit0 = parity(value & (masks[0] >> low))
    bit1 = parity(value & (masks[1] >> low))
    return (bit1 << 1) | bit0


def row_index(mixed, masks):
    index = 0
    for level in range(LEVELS):
        field = (mixed >> FIELD_LOWS[level]) & ((1 << FIELD_WIDTHS[level]) - 1)
        index = (index << 2) | subkey_hash(field, level, masks)
    return index


def split_index(index):
    return index >> 2, index & 3


# Bucket {tag[3:0], open[19:0], last[19:0], prior[19:0]}
def pack_bucket(tag, open_count, last, prior):
    return ((tag & TAG_MASK) << 60) | ((open_count & COUNT_MAX) << 40) | ((last & COUNT_MAX) << 20) | (prior & COUNT_MAX)


def unpack_bucket(bucket):
    return (bucket >> 60) & TAG_MASK, (bucket >> 40) & COUNT_MAX, (bucket >> 20) & COUNT_MAX, bucket & COUNT_MAX


def pack_word(buckets):
    word = 0
    for lane, bucket in enumerate(buckets):
        word |= bucket << (64 * lane)
    return word


def unpack_word(word):
    return [(word >> (64 * lane)) & ((1 << 64) - 1) for lane in range(LANES_PER_WORD)]


def roll(bucket, epoch):
    tag, open_count, last, prior = unpack_bucket(bucket)
    now = epoch & TAG_MASK
    distance = (now - tag) & TAG_MASK
    if distance == 1:
        prior, last, open_count = last, open_count, 0
    elif distance == 2:
        prior, last, open_count = open_count, 0, 0
    elif distance >= 3:
        prior, last, open_count = 0, 0, 0
    return pack_bucket(now, open_count, last, prior)


def increment(bucket, epoch, count=1):
    tag, open_count, last, prior = unpack_bucket(roll(bucket, epoch))
    return pack_bucket(tag, min(open_count + count, COUNT_MAX), last, prior)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_list_entry(index, change):
    return (index & 0x3FF) | ((change & 0x1FFFFF) << 10)


def pack_report(epoch, change, key):
    return ((epoch & EPOCH_MASK) << 53) | ((change & 0x1FFFFF) << 32) | (key & WORD_MASK)


def unpack_report(word):
    return (word >> 53) & EPOCH_MASK, to_signed(word >> 32, 21), word & WORD_MASK


# Reverse hash
@dataclasses.dataclass
class Cycles:
    load: int = 0
    test: int = 0
    descend: int = 0
    ret: int = 0
    emit: int = 0

    @property
    def search(self):
        return self.test + self.descend + self.ret + self.emit

    @property
    def total(self):
        return self.load + self.search


def selection_vectors(entries):
    vectors = [[0] * 4 for _ in range(LEVELS)]
    for position, index in enumerate(entries):
        for level in range(LEVELS):
            vectors[level][(index >> (8 - 2 * level)) & 3] |= 1 << position
    return vectors


def group_count(level, lanes):
    return -(-(1 << FIELD_WIDTHS[level]) // lanes)


def enumerate_candidates(lists, masks, lanes=DEFAULT_LANES):
    rows = len(lists)
    cycles = Cycles(load=sum(len(entries) for entries in lists))
    if any(len(entries) == 0 for entries in lists):
        return [], cycles

    # Build selection vectors and value sets
    select = [selection_vectors(entries) for entries in lists]
    hashes = []
    allowed = []
    for r in range(rows):
        row_hashes = []
        row_allowed = []
        for level in range(LEVELS):
            level_hashes = [subkey_hash(v, level, masks[r]) for v in range(1 << FIELD_WIDTHS[level])]
            by_hash = [0] * 4
            for v, h in enumerate(level_hashes):
                by_hash[h] |= 1 << v
            subsets = [0] * 16
            for subset in range(16):
                for h in range(4):
                    if subset >> h & 1:
                        subsets[subset] |= by_hash[h]
            row_hashes.append(level_hashes)
            row_allowed.append(subsets)
        hashes.append(row_hashes)
        allowed.append(row_allowed)

    # Walk the prefix tree depth first, lowest value first
    all_values = [(1 << (1 << width)) - 1 for width in FIELD_WIDTHS]
    nodes = [0] * LEVELS
    candidates = []

    def visit(level, row_masks, prefix):
        nodes[level] += 1
        survivors = all_values[level]
        for r in range(rows):
            mask = row_masks[r]
            vectors = select[r][level]
            subset = 0
            for h in range(4):
                if mask & vectors[h]:
                    subset |= 1 << h
            survivors &= allowed[r][level][subset]
            if not survivors:
                return
        width = FIELD_WIDTHS[level]
        while survivors:
            lowest = survivors & -survivors
            survivors ^= lowest
            v = lowest.bit_length() - 1
            key = (prefix << width) | v
            if level == LEVELS - 1:
                candidates.append(key)
            else:
                visit(level + 1, [row_masks[r] & select[r][level][hashes[r][level][v]] for r in range(rows)], key)

    visit(0, [(1 << len(entries)) - 1 for entries in lists], 0)

    # Count steps
    cycles.test = sum(nodes[level] * group_count(level, lanes) for level in range(LEVELS))
    cycles.descend = sum(nodes[1:])
    cycles.ret = cycles.descend
    cycles.emit = len(candidates)
    return candidates, cycles


def enumerate_stepwise(lists, masks, lanes=DEFAULT_LANES):
    rows = len(lists)
    cycles = Cycles(load=sum(len(entries) for entries in lists))
    if any(len(entries) == 0 for entries in lists):
        return [], cycles
    select = [selection_vectors(entries) for entries in lists]

    level_masks = [None] * LEVELS
    level_masks[0] = [(1 << len(entries)) - 1 for entries in lists]
    prefix = [0] * LEVELS
    next_group = [0] * LEVELS
    bitmap = [0] * LEVELS
    bitmap_base = [0] * LEVELS
    candidates = []
    level = 0

    # Run one step a cycle until level 0 is exhausted
    while True:
        if bitmap[level]:
            lane = (bitmap[level] & -bitmap[level]).bit_length() - 1
            bitmap[level] &= bitmap[level] - 1
            v = bitmap_base[level] + lane
            key = (prefix[level - 1] << FIELD_WIDTHS[level] if level else 0) | v
            if level == LEVELS - 1:
                candidates.append(key)
                cycles.emit += 1
            else:
                prefix[level] = key
                level_masks[level + 1] = [
                    level_masks[level][r] & select[r][level][subkey_hash(v, level, masks[r])] for r in range(rows)
                ]
                level += 1
                next_group[level] = 0
                bitmap[level] = 0
                cycles.descend += 1
        elif next_group[level] < group_count(level, lanes):
            base = next_group[level] * lanes
            result = 0
            for lane in range(lanes):
                v = base + lane
                if v >> FIELD_WIDTHS[level]:
                    continue
                if all(level_masks[level][r] & select[r][level][subkey_hash(v, level, masks[r])] for r in range(rows)):
                    result |= 1 << lane
            bitmap[level] = result
            bitmap_base[level] = base
            next_group[level] += 1
            cycles.test += 1
        elif level == 0:
            break
        else:
            level -= 1
            cycles.ret += 1
    return candidates, cycles


# Sketch state at transaction level
@dataclasses.dataclass
class Decode:
    epoch: int
    lists: list
    candidates: list
    keys: list
    cycles: Cycles
    queried: int = 0


class Sketch:
    def __init__(self, rows=6, masks=None, mix_keys=DEFAULT_MIX_KEYS, threshold=1000,
                 lanes=DEFAULT_LANES, list_entries=LIST_ENTRIES, epoch_length=DEFAULT_EPOCH_LENGTH):
        if not 4 <= rows <= 8:
            raise ValueError("rows must be 4 to 8")
        self.rows = rows
        self.masks = [tuple(m) for m in (masks or DEFAULT_MASKS[:rows])]
        if len(self.masks) != rows:
            raise ValueError("one mask pair a row")
        self.mix_keys = tuple(mix_keys)
        self.threshold = threshold & COUNT_MAX
        self.pending_threshold = self.threshold
        self.epoch_length = epoch_length
        self.pending_epoch_length = epoch_length
        self.lanes = lanes
        self.list_entries = list_entries
        self.epoch = 0
        self.memory = [[[0] * LANES_PER_WORD for _ in range(WORDS)] for _ in range(rows)]

        # Status and counters
        self.enabled = True
        self.sweeping = False
        self.close_held = False
        self.list_overflow = False
        self.overrun = False
        self.mask_ignored = False
        self.header_spacing = False
        self.headers_applied = 0
        self.headers_dropped = 0
        self.reports_queued = 0
        self.list_dropped = 0
        self.overruns = 0
        self.candidates = 0
        self.closes_held = 0
        self.decodes_skipped = 0

        # Record of full epochs
        self.previous_full = False
        self.length_match = False
        self.open_held = False
        self.cycle = None
        self.close_log = []

        self.scan_cursor = WORDS
        self.list_enable = False
        self.lists = [[] for _ in range(rows)]
        self.decode = None
        self.last_cycles = None
        self.reports = []
        self.init_sweep()

    # Configuration and modes
    def init_sweep(self):
        # A sweep drops a scan or decode in progress without counting an overrun, because the counts
        # it was reading are gone.
        blank = pack_bucket(self.epoch, 0, 0, 0)
        for row in self.memory:
            for word in row:
                word[:] = [blank] * LANES_PER_WORD
        self._drop_work()
        self.end_sweep()

    def end_sweep(self):
        self.threshold = self.pending_threshold
        self.epoch_length = self.pending_epoch_length
        self.open_held = False

    def _drop_work(self):
        self.scan_cursor = WORDS
        self.list_enable = False
        self.decode = None
        self.close_held = False
        self.previous_full = False
        self.length_match = False

    @property
    def decode_ready(self):
        return self.previous_full and self.length_match and not self.open_held

    @property
    def warmup(self):
        return not self.decode_ready

    def set_threshold(self, threshold):
        self.pending_threshold = threshold & COUNT_MAX

    def set_epoch_length(self, epoch_length):
        if epoch_length < 32768:
            raise ValueError("EPOCH_LENGTH below 32768 is refused")
        self.pending_epoch_length = epoch_length & WORD_MASK

    def disable(self):
        self.enabled = False
        self._drop_work()

    def enable(self, masks=None, mix_keys=None):
        # Ignore new masks and keys while enabled, as a commit does
        if self.enabled:
            if masks is not None and [tuple(m) for m in masks] != self.masks:
                self.mask_ignored = True
            if mix_keys is not None and tuple(mix_keys) != self.mix_keys:
                self.mask_ignored = True
            return
        if masks is not None:
            self.masks = [tuple(m) for m in masks]
        if mix_keys is not None:
            self.mix_keys = tuple(mix_keys)
        self.init_sweep()
        self.enabled = True

    def clear(self):
        self.init_sweep()

    def clear_flags(self):
        self.list_overflow = False
        self.overrun = False
        self.mask_ignored = False
        self.header_spacing = False
        self.headers_applied = 0
        self.headers_dropped = 0
        self.reports_queued = 0
        self.list_dropped = 0
        self.overruns = 0
        self.candidates = 0
        self.closes_held = 0
        self.decodes_skipped = 0

    def status(self):
        bits = {
            STATUS_ENABLED: self.enabled and not self.sweeping,
            STATUS_SWEEPING: self.sweeping,
            STATUS_WARMUP: self.warmup,
            STATUS_LIST_OVERFLOW: self.list_overflow,
            STATUS_OVERRUN: self.overrun,
            STATUS_CLOSE_HELD: self.close_held,
            STATUS_MASK_IGNORED: self.mask_ignored,
            STATUS_HEADER_SPACING: self.header_spacing,
        }
        return (self.rows << 16) | sum(1 << bit for bit, value in bits.items() if value)

    # Headers and queries
    def locate(self, key):
        mixed = mix(key, self.mix_keys)
        return [split_index(row_index(mixed, self.masks[r])) for r in range(self.rows)]

    def update(self, key, count=1):
        if not self.enabled or self.sweeping:
            self.headers_dropped += count
            return
        self.headers_applied += count
        for r, (word, lane) in enumerate(self.locate(key)):
            buckets = self.memory[r][word]
            buckets[lane] = increment(buckets[lane], self.epoch, count)

    def point_query(self, key):
        lasts = []
        priors = []
        for r, (word, lane) in enumerate(self.locate(key)):
            buckets = self.memory[r][word]
            buckets[lane] = roll(buckets[lane], self.epoch)
            _, _, last, prior = unpack_bucket(buckets[lane])
            lasts.append(last)
            priors.append(prior)
        return min(lasts) - min(priors)

    # Epoch close
    def close(self, complete=True):
        if not self.enabled:
            return False
        if self.scan_cursor < WORDS:
            if not self.close_held:
                self.close_held = True
                self.open_held = True
                self.closes_held += 1
            return False
        self._close()
        if complete:
            self.finish_scan()
            self.finish_decode()
        return True

    def _close(self):
        if self.decode is not None:
            self.decode = None
            self.overruns += 1
            self.overrun = True

        # Decode only after two full epochs of the same length
        decoded = self.decode_ready
        if not decoded:
            self.decodes_skipped += 1
        self.close_log.append((self.cycle, self.epoch, decoded))
        self.previous_full = not self.open_held
        self.length_match = self.pending_epoch_length == self.epoch_length
        self.epoch_length = self.pending_epoch_length
        self.open_held = False

        self.epoch = (self.epoch + 1) & EPOCH_MASK
        self.threshold = self.pending_threshold
        self.list_enable = decoded
        self.scan_cursor = 0
        self.lists = [[] for _ in range(self.rows)]

    # Scan
    def scan_words(self, count):
        while count > 0 and self.scan_cursor < WORDS:
            self._scan_word(self.scan_cursor)
            self.scan_cursor += 1
            count -= 1
            if self.scan_cursor == WORDS:
                self._scan_end()

    def finish_scan(self):
        self.scan_words(WORDS)

    def _scan_word(self, word):
        for r in range(self.rows):
            buckets = self.memory[r][word]
            for lane in range(LANES_PER_WORD):
                buckets[lane] = roll(buckets[lane], self.epoch)
                if not self.list_enable:
                    continue
                _, _, last, prior = unpack_bucket(buckets[lane])
                change = last - prior
                if abs(change) < self.threshold:
                    continue
                if len(self.lists[r]) < self.list_entries:
                    self.lists[r].append((word * LANES_PER_WORD + lane, change))
                else:
                    self.list_dropped += 1
                    self.list_overflow = True

    def _scan_end(self):
        # Abandon the armed decode at a held close before it searches, so the overrun counts even
        # when the lists would give no candidate.
        if self.close_held:
            self.close_held = False
            if self.list_enable:
                self.overruns += 1
                self.overrun = True
            self._close()
            return

        if self.list_enable:
            entries = [[index for index, _ in row] for row in self.lists]
            candidates, cycles = enumerate_candidates(entries, self.masks, self.lanes)
            keys = [unmix(mixed, self.mix_keys) for mixed in candidates]
            self.candidates = len(candidates)
            self.last_cycles = cycles
            if candidates:
                self.decode = Decode((self.epoch - 1) & EPOCH_MASK, entries, candidates, keys, cycles)

    def list_words(self):
        words = {}
        for r, row in enumerate(self.lists):
            for entry, (index, change) in enumerate(row):
                words[(r << 5) | entry] = pack_list_entry(index, change)
        return words

    # Decode
    def finish_decode(self, max_queries=None):
        decode = self.decode
        if decode is None:
            return []
        reports = []
        while decode.queried < len(decode.keys):
            if max_queries is not None and max_queries <= 0:
                return reports
            key = decode.keys[decode.queried]
            decode.queried += 1
            change = self.point_query(key)
            if abs(change) >= self.threshold:
                reports.append((decode.epoch, change, key))
            if max_queries is not None:
                max_queries -= 1
        self.decode = None
        self.reports_queued += len(reports)
        self.reports.extend(reports)
        return reports

    # Memory views
    def bucket(self, row, index):
        word, lane = split_index(index)
        return self.memory[row][word][lane]

    def word(self, row, word):
        return pack_word(self.memory[row][word])


class Timeline:
    def __init__(self, sketch, start=0):
        self.sketch = sketch
        self.epoch_start = start
        self.scan_from = start
        self.sweep_end = None
        self.last_header = None
        self.spacing_cycle = None

    def _scan_left(self):
        return WORDS - self.sketch.scan_cursor

    def _scan_to(self, cycle):
        words = min(self._scan_left(), (cycle - self.scan_from) // SLOT_CYCLES)
        if words > 0:
            self.sketch.scan_words(words)
            self.scan_from += words * SLOT_CYCLES

    def _next_expiry(self):
        sketch = self.sketch
        if not sketch.enabled or self.sweep_end is not None or sketch.close_held:
            return None
        return self.epoch_start + sketch.epoch_length

    def _end_scan(self, cycle):
        sketch = self.sketch
        epoch = sketch.epoch
        sketch.cycle = cycle
        sketch.scan_words(self._scan_left())
        self.scan_from = cycle

        # A held close happens here and restarts the timer
        if sketch.epoch != epoch:
            self.epoch_start = cycle
        else:
            sketch.finish_decode()

    def _expire(self, cycle):
        sketch = self.sketch
        sketch.cycle = cycle
        self._scan_to(cycle)
        if sketch.close(complete=False):
            self.epoch_start = cycle
            self.scan_from = cycle

    def _start_sweep(self, cycle):
        self.sketch.sweeping = True
        self.sweep_end = cycle + SWEEP_CYCLES

    def advance(self, cycle):
        # Take sweep ends, scan ends and timer expiries in cycle order
        while True:
            if self.sweep_end is not None and self.sweep_end <= cycle:
                self.sketch.sweeping = False
                self.sketch.end_sweep()
                self.epoch_start = self.sweep_end
                self.sweep_end = None
                continue
            scan_end = None
            if self._scan_left():
                scan_end = self.scan_from + self._scan_left() * SLOT_CYCLES
            expiry = self._next_expiry()

            # A scan that ends in the cycle of the expiry lets the close happen unheld
            if scan_end is not None and scan_end <= cycle and (expiry is None or scan_end <= expiry):
                self._end_scan(scan_end)
            elif expiry is not None and expiry <= cycle:
                self._expire(expiry)
            else:
                break
        if self._scan_left():
            self._scan_to(cycle)

    def apply(self, cycle, item):
        sketch = self.sketch
        sketch.cycle = cycle
        if isinstance(item, tuple):
            name, value = item
            if name == "epoch_length":
                sketch.set_epoch_length(value)
            elif name == "threshold":
                sketch.set_threshold(value)
            else:
                raise ValueError(f"unknown setting {name}")
        elif item == "clear_flags":
            # A spacing event in the clearing cycle still sets the flag
            sketch.clear_flags()
            sketch.header_spacing = self.spacing_cycle == cycle
        elif item == "clear":
            if sketch.enabled:
                sketch.clear()
                self._start_sweep(cycle)
        elif item == "disable":
            sketch.disable()
            sketch.sweeping = False
            self.sweep_end = None
        elif item == "enable":
            # A commit during any sweep finds the core disabled, so it reloads and restarts the sweep
            if not sketch.enabled or self.sweep_end is not None:
                sketch.enabled = False
                sketch.enable()
                self._start_sweep(cycle)
        else:
            # Flag a header in the cycle after another. The hardware leaves the outcome of both headers
            # unspecified, and the model still counts both.
            if self.last_header == cycle - 1:
                sketch.header_spacing = True
                self.spacing_cycle = cycle
            self.last_header = cycle

            # Give the header its slot, so the scan waits for the next one
            if self._scan_left():
                self.scan_from = max(self.scan_from, cycle) + SLOT_CYCLES
            sketch.update(item)


def run_events(sketch, events, until=None, start=0):
    # Events are (cycle, key) for a header, (cycle, "clear"), (cycle, "clear_flags"), (cycle, "enable"),
    # (cycle, "disable"), (cycle, ("epoch_length", cycles)) and (cycle, ("threshold", count)) for
    # commits. A new Sketch stands for the core after its reset. The epoch
    # timer makes the closes. Every decode runs to its end at its scan end, which matches the
    # hardware only while each decode ends before the next close.
    timeline = Timeline(sketch, start)
    for cycle, item in sorted(events, key=lambda event: event[0]):
        timeline.advance(cycle)
        timeline.apply(cycle, item)
    if until is not None:
        timeline.advance(until)
    return list(sketch.reports)


if __name__ == "__main__":
    check_mix_constants()
    print("mix constants and inversion: ok")
