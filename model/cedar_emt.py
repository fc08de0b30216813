"""Reference model of Cedar-EMT at the ports, one result per captured request beat."""

LATENCY = 28
MINIMUM_RESET = 300

LOOKUP = 1
WRITE_HEAD = 2
WRITE_KEY = 3
READ = 4
SEED = 5

WAY0 = 0
WAY1 = 1
OVERFLOW = 2

# error codes
UNKNOWN_OPCODE = 1
NOTHING_STAGED = 2
BAD_TABLE = 3
BAD_BUCKET = 4
BAD_SLOT = 5
BAD_SELECT = 6

DEFAULT_SEEDS = (
    0x6D5A56DA255B0EC24167253D43A38FB0,
    0xD0CA2BCBAE7B30B477CB2DA38030F20C,
    0x6A42B73BBEAC01FA9E3779B97F4A7C15,
)

KEY_MASK = (1 << 104) - 1
DATA_MASK = (1 << 120) - 1
VALID_BIT = 118
HINT_BIT = 119


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def parity(value):
    return value.bit_count() & 1


# SEC-DED code
DATA_POSITIONS = [position for position in range(1, 128) if position & (position - 1)]
DATA_INDEX = {position: index for index, position in enumerate(DATA_POSITIONS)}
CHECK_MASKS = [
    sum(1 << index for index, position in enumerate(DATA_POSITIONS) if position >> k & 1)
    for k in range(7)
]


def hamming_bits(data):
    return sum(parity(data & mask) << k for k, mask in enumerate(CHECK_MASKS))


def encode(data):
    data &= DATA_MASK
    check = hamming_bits(data)
    overall = parity(data) ^ parity(check)
    return data | check << 120 | overall << 127


def decode(word):
    """Return (data, corrected, uncorrectable) for a stored 128-bit word."""
    data = word & DATA_MASK
    syndrome = field(word, 126, 120) ^ hamming_bits(data)
    if parity(word) == 0:
        return data, False, syndrome != 0
    if syndrome in DATA_INDEX:
        data ^= 1 << DATA_INDEX[syndrome]
    return data, True, False


def toeplitz(key, seed, bits):
    return sum(parity(key & (seed >> j) & KEY_MASK) << j for j in range(bits))


def slot_word(key, index, valid, hint):
    return encode(key & KEY_MASK | (index & 0x3FFF) << 104 | int(valid) << VALID_BIT
                  | int(hint) << HINT_BIT)


class Sizing:
    def __init__(self, slots):
        if slots not in (2, 4):
            raise ValueError(f"SLOTS must be 4 or 2, not {slots}")
        self.slots = slots
        way_bits = 10 if slots == 4 else 11
        overflow_bits = way_bits - 2
        self.hash_bits = (way_bits, way_bits, overflow_bits)
        self.seed_bits = tuple(104 + bits - 1 for bits in self.hash_bits)
        self.buckets = tuple(1 << bits for bits in self.hash_bits)

    def default_seed(self, select):
        return DEFAULT_SEEDS[select] & ((1 << self.seed_bits[select]) - 1)

    def bucket(self, key, select, seed=None):
        if seed is None:
            seed = self.default_seed(select)
        seed &= (1 << self.seed_bits[select]) - 1
        return toeplitz(key, seed, self.hash_bits[select])


def result(op, payload=0, error=False, discarded=False, uncorrectable=False, corrected=False):
    return (op << 124 | int(error) << 123 | int(discarded) << 122 | int(uncorrectable) << 121
            | int(corrected) << 120 | payload)


def location(table, bucket, slot):
    return table << 116 | bucket << 104 | slot << 102


class CedarEmt:
    def __init__(self, slots=4):
        self.size = Sizing(slots)
        self.fault = None
        self.reset()

    def reset(self):
        self.staged = None
        self.seeds = [self.size.default_seed(select) for select in range(3)]
        slots = self.size.slots
        self.tables = [[0] * (buckets * slots) for buckets in self.size.buckets]

        # The clear writes go through the macro model too, so a fault armed on key 0 hits them.
        if self.fault and self.fault[0] == 0:
            self.tables = [[self.fault[1]] * len(table) for table in self.tables]

    def arm_fault(self, key, mask):
        self.fault = (key & KEY_MASK, mask)

    def disarm_fault(self):
        self.fault = None

    def store(self, table, bucket, slot, word):
        if self.fault and field(word, 103, 0) == self.fault[0]:
            word ^= self.fault[1]
        self.tables[table][bucket * self.size.slots + slot] = word

    def word(self, table, bucket, slot):
        return self.tables[table][bucket * self.size.slots + slot]

    def address_error(self, beat):
        table = field(beat, 123, 122)
        if table == 3:
            return BAD_TABLE
        if field(beat, 121, 110) >= self.size.buckets[table]:
            return BAD_BUCKET
        if field(beat, 109, 108) >= self.size.slots:
            return BAD_SLOT
        return 0

    def execute(self, beat):
        op = field(beat, 127, 124)
        if op == LOOKUP:
            return self.lookup(field(beat, 103, 0))

        if op == WRITE_HEAD:
            discarded = self.staged is not None
            self.staged = None
            code = self.address_error(beat)
            if code:
                return result(op, code, error=True, discarded=discarded)
            self.staged = (field(beat, 123, 122), field(beat, 121, 110), field(beat, 109, 108),
                           field(beat, 13, 0), field(beat, 14, 14), field(beat, 15, 15))
            return result(op, discarded=discarded)

        if op == WRITE_KEY:
            if self.staged is None:
                return result(op, NOTHING_STAGED, error=True)
            table, bucket, slot, index, valid, hint = self.staged
            self.staged = None
            self.store(table, bucket, slot, slot_word(field(beat, 103, 0), index, valid, hint))
            return result(op, location(table, bucket, slot))

        if op == READ:
            code = self.address_error(beat)
            if code:
                return result(op, code, error=True)
            data, corrected, uncorrectable = decode(
                self.word(field(beat, 123, 122), field(beat, 121, 110), field(beat, 109, 108)))
            return result(op, data, uncorrectable=uncorrectable, corrected=corrected)

        if op == SEED:
            select = field(beat, 123, 122)
            if select == 3:
                return result(op, BAD_SELECT, error=True)
            self.seeds[select] = beat & ((1 << self.size.seed_bits[select]) - 1)
            return result(op, select << 116)

        return result(op, UNKNOWN_OPCODE, error=True)

    def probe(self, key, tables):
        """Read and correct every slot of the tables' buckets for one key."""
        hit = None
        corrected = uncorrectable = hinted = False
        for table in tables:
            bucket = self.size.bucket(key, table, self.seeds[table])
            for slot in range(self.size.slots):
                data, fixed, broken = decode(self.word(table, bucket, slot))
                corrected |= fixed
                uncorrectable |= broken
                hinted |= broken or bool(data >> HINT_BIT & 1)
                matches = not broken and data >> VALID_BIT & 1 and data & KEY_MASK == key
                if matches and hit is None:
                    hit = location(table, bucket, slot) | field(data, 117, 104)
        return hit, corrected, uncorrectable, hinted

    def lookup(self, key):
        hit, corrected, uncorrectable, hinted = self.probe(key, (WAY0, WAY1))
        reissued = hit is None and hinted
        if reissued:
            hit, fixed, broken, _ = self.probe(key, (OVERFLOW,))
            corrected |= fixed
            uncorrectable |= broken
        payload = int(reissued) << 118
        if hit is not None:
            payload |= 1 << 119 | hit
        return result(LOOKUP, payload, uncorrectable=uncorrectable, corrected=corrected)


def run(events, slots=4):
    """Map timed events to timed results.

    Events are (cycle, kind, *args) with kind 'request' (beat), 'reset' (length),
    'fault' (key, mask) or 'unfault'. A request is captured at its cycle and its
    result is loaded at cycle + LATENCY. Returns [(load_cycle, capture_cycle, result)].
    """
    model = CedarEmt(slots)
    pending = []
    done = []
    reset_until = None
    for event in sorted(events, key=lambda item: item[0]):
        cycle, kind = event[0], event[1]
        while pending and pending[0][0] < cycle:
            done.append(pending.pop(0))
        if kind == "reset":
            if event[2] < MINIMUM_RESET:
                raise ValueError(f"reset of {event[2]} cycles at {cycle} is below the minimum")
            pending = []
            model.reset()
            reset_until = cycle + event[2]
        elif kind == "fault":
            model.arm_fault(event[2], event[3])
        elif kind == "unfault":
            model.disarm_fault()
        elif kind == "request":
            if reset_until is not None and cycle < reset_until:
                continue
            pending.append((cycle + LATENCY, cycle, model.execute(event[2])))
        else:
            raise ValueError(f"unknown event {kind}")
    return done + pending
