from dataclasses import dataclass, field

H264 = 0
AVS2 = 1

CADENCE = 400
DIRECT_OFFSET = 64
RESULT_LIMIT = 464
FILL_DEPTH = 8
COMMAND_DEPTH = 8
QUEUE_WORDS = 6
RESET_MINIMUM = 4
DELTA_LIMIT = 16
MAX_COST = 32640
MAX_LAMBDA = 63
MAX_RATE = 4 * MAX_LAMBDA
MAX_SCORE = MAX_COST + MAX_RATE

# OPCODES
ENUMERATE = 0
CODEC = 1
DISTANCE = 2
TABLE = 3
SWAP = 4
JOB = 5
RATE = 6
PACKET_LENGTH = {CODEC: 1, DISTANCE: 1, TABLE: 1, SWAP: 1, JOB: 3, RATE: 1}

# FILL TARGETS
WINDOW_TARGETS = (0, 1, 2, 3)
SLOT_TARGETS = (4, 5)
COLLOC_TARGETS = (6, 7)

# RESULT WORD TYPES
WORD_CREDIT = 0
WORD_DIRECT = 1
WORD_BEST = 2

ALL_ONES = (1 << 64) - 1
CREDIT_BITS = 0xFF << 54
LATE_BIT = 1 << 37


class ModelError(Exception):
    pass


# HELPERS

def sign(value):
    return (value > 0) - (value < 0)


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def clip1(value):
    return 0 if value < 0 else 255 if value > 255 else value


def clip16(value):
    return clip3(-32768, 32767, value)


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# CONFIGURATION

@dataclass(frozen=True)
class TableEntry:
    tb: int = 0
    td: int = 0
    noscale: bool = False
    quotient: int = 0


def ratio_quotient(tb):
    return 16384 // abs(tb) if tb else 0


def table_entry(tb, td, noscale=False):
    return TableEntry(tb, td, bool(noscale), ratio_quotient(tb))


@dataclass
class Config:
    codec: int = H264
    dist1: int = 0
    table: list = field(default_factory=lambda: [TableEntry()] * 16)
    rate_lambda: int = 0

    def copy(self):
        return Config(self.codec, self.dist1, list(self.table), self.rate_lambda)


# TEMPORAL DIRECT SCALING

def h264_scale(mv_col, tb, td):
    # ITU-T Rec. H.264, clause 8.4.1.2.3, for td != 0 and a short-term reference
    tx = (16384 + (abs(td) >> 1)) // abs(td)
    if td < 0:
        tx = -tx
    scale_factor = clip3(-1024, 1023, (tb * tx + 32) >> 6)
    mv0 = tuple((scale_factor * m + 128) >> 8 for m in mv_col)
    mv1 = tuple(a - m for a, m in zip(mv0, mv_col))
    return mv0, mv1


def avs2_scale(mv_col, tb, td, dist1):
    # AVS2 video (GB/T 33475.2, IEEE 1857.4), temporal motion vector derivation for the
    # B-picture direct mode: the magnitude is scaled by the 14-bit reciprocal qd of the
    # collocated distance and rounded as (qd * (1 + |m| * |distance|) - 1) >> 14. Signed
    # distances enter through the sign product, which is this unit's own rule.
    reciprocal = 16384 // abs(td)

    def scaled(m, distance):
        magnitude = (reciprocal * (1 + abs(m) * abs(distance)) - 1) >> 14
        return sign(m) * sign(distance) * sign(td) * magnitude

    mv0 = tuple(scaled(m, tb) for m in mv_col)
    mv1 = tuple(-scaled(m, dist1) for m in mv_col)
    return mv0, mv1


def scale_vectors(codec, mv_col, entry, dist1):
    # The no-scaling flag stands for an H.264 long-term reference. Treating td = 0 as
    # a copy in AVS2 as well is this unit's own rule.
    direct = entry.noscale or entry.td == 0
    if direct:
        mv0, mv1 = tuple(mv_col), (0, 0)
    elif codec == H264:
        mv0, mv1 = h264_scale(mv_col, entry.tb, entry.td)
    else:
        mv0, mv1 = avs2_scale(mv_col, entry.tb, entry.td, dist1)

    # The clip to 16 bits is this unit's own rule for both codecs.
    return direct, tuple(clip16(v) for v in mv0), tuple(clip16(v) for v in mv1)


# LIST-1 DELTA COPY

def list1_deltas(direct, tb, dist1, quotient):
    # Own rule: list 1 moves by -d * dist1 / tb, rounded, and saturates at 16 quarter pels.
    if direct or tb == 0:
        return 0, 0, False
    ratio = abs(dist1) * quotient
    direction = -sign(dist1) * sign(tb)
    magnitude = [(d * ratio + 8192) >> 14 for d in (1, 2)]
    saturated = magnitude[1] > DELTA_LIMIT
    return (direction * min(magnitude[0], DELTA_LIMIT),
            direction * min(magnitude[1], DELTA_LIMIT),
            saturated)


def delta_copy(delta, delta1, delta2):
    table = {0: 0, 1: delta1, 2: delta2, -1: -delta1, -2: -delta2}
    return table[delta]


# CANDIDATES

def candidate_index(dx, dy):
    return 5 * (dy + 2) + (dx + 2)


def candidate_delta(index):
    return index % 5 - 2, index // 5 - 2


def evaluation_order():
    order = [12] + [candidate_index(0, dy) for dy in (-2, -1, 1, 2)]
    for dx in (-2, -1, 1, 2):
        order += [candidate_index(dx, dy) for dy in (-2, -1, 0, 1, 2)]
    return order


# PATCHES AND WINDOW FLAGS

def patch_origins(block_x, block_y, mv0, mv1):
    # Patches and window flags are this unit's own rules
    x = 8 * block_x
    y = 8 * block_y
    lane0 = (x + ((mv0[0] - 2) >> 2) - 3, y + ((mv0[1] - 2) >> 2) - 3)
    lane1 = (x + ((mv1[0] - 16) >> 2) - 3, y + ((mv1[1] - 16) >> 2) - 3)
    return lane0, lane1


def outside_window(patch, size, origin):
    left = 16 * origin[0]
    top = origin[1]
    return not (left <= patch[0] and patch[0] + size - 1 <= left + 63
                and top <= patch[1] and patch[1] + size - 1 <= top + 63)


# WINDOW STORAGE

def window_address(x, y):
    return 4 * (y & 63) + ((x & 63) >> 4)


def window_word(picture, address, x_base=0, y_base=0):
    # Word of a window buffer for a picture function, with the window's rows and
    # columns taken from the 64 x 64 tile at (x_base, y_base) in picture coordinates.
    row = address >> 2
    column = 16 * (address & 3)
    y = y_base + ((row - y_base) & 63)
    data = 0
    for i in range(16):
        x = x_base + ((column + i - x_base) & 63)
        data |= (picture(x, y) & 0xFF) << (8 * i)
    return data


class Storage:
    def __init__(self):
        self.windows = [bytearray(4096) for _ in range(4)]
        self.slots = [bytearray(64) for _ in range(2)]
        self.colloc = [[0] * 256 for _ in range(2)]
        self.uncertain = {target: set() for target in range(8)}

    def write(self, target, address, data):
        if target in WINDOW_TARGETS:
            memory = self.windows[target]
            base = 16 * (address & 255)
        elif target in SLOT_TARGETS:
            memory = self.slots[target - 4]
            address &= 3
            base = 16 * address
        else:
            address &= 255
            self.colloc[target - 6][address] = data & ((1 << 64) - 1)
            self.uncertain[target].discard(address)
            return
        for i in range(16):
            memory[base + i] = (data >> (8 * i)) & 0xFF
        self.uncertain[target].discard(address & 255)

    def check(self, target, addresses):
        lost = self.uncertain[target].intersection(addresses)
        if lost:
            raise ModelError(f"job reads target {target} words {sorted(lost)[:4]} "
                             "whose fill a reset may have dropped")


# INTERPOLATION

H264_TAPS = (1, -5, 20, 20, -5, 1)

# AVS2 video, luma sample interpolation: 8-tap filters over offsets -3..+4 for the
# quarter, half and three-quarter positions. Two-dimensional positions filter the
# unrounded horizontal sums and round once, (sum + 2048) >> 12.
AVS2_TAPS = {
    1: (-1, 4, -10, 57, 19, -7, 3, -1),
    2: (-1, 4, -11, 40, 40, -11, 4, -1),
    3: (-1, 3, -7, 19, 57, -10, 4, -1),
}


class Predictor:
    def __init__(self, codec, memory, track=False):
        self.codec = codec
        self.memory = memory
        self.cache = {}
        self.touched = set()
        if track:
            self.ref = self.tracked_ref

    def ref(self, x, y):
        return self.memory[((y & 63) << 6) | (x & 63)]

    def tracked_ref(self, x, y):
        self.touched.add(window_address(x, y))
        return self.memory[((y & 63) << 6) | (x & 63)]

    # H.264 intermediates, ITU-T Rec. H.264, clause 8.4.2.2.1

    def b1(self, x, y):
        key = ("b1", x, y)
        if key not in self.cache:
            ref = self.ref
            self.cache[key] = (ref(x - 2, y) - 5 * ref(x - 1, y) + 20 * ref(x, y)
                               + 20 * ref(x + 1, y) - 5 * ref(x + 2, y) + ref(x + 3, y))
        return self.cache[key]

    def h1(self, x, y):
        key = ("h1", x, y)
        if key not in self.cache:
            ref = self.ref
            self.cache[key] = (ref(x, y - 2) - 5 * ref(x, y - 1) + 20 * ref(x, y)
                               + 20 * ref(x, y + 1) - 5 * ref(x, y + 2) + ref(x, y + 3))
        return self.cache[key]

    def j1(self, x, y):
        key = ("j1", x, y)
        if key not in self.cache:
            b1 = self.b1
            self.cache[key] = (b1(x, y - 2) - 5 * b1(x, y - 1) + 20 * b1(x, y)
                               + 20 * b1(x, y + 1) - 5 * b1(x, y + 2) + b1(x, y + 3))
        return self.cache[key]

    def h264_sample(self, x, y, fx, fy):
        if fx == 0 and fy == 0:
            return self.ref(x, y)

        def avg(p, q):
            return (p + q + 1) >> 1

        def b():
            return clip1((self.b1(x, y) + 16) >> 5)

        def h():
            return clip1((self.h1(x, y) + 16) >> 5)

        def m():
            return clip1((self.h1(x + 1, y) + 16) >> 5)

        def s():
            return clip1((self.b1(x, y + 1) + 16) >> 5)

        def j():
            return clip1((self.j1(x, y) + 512) >> 10)

        position = (fx, fy)
        if position == (1, 0):
            return avg(self.ref(x, y), b())
        if position == (2, 0):
            return b()
        if position == (3, 0):
            return avg(self.ref(x + 1, y), b())
        if position == (0, 1):
            return avg(self.ref(x, y), h())
        if position == (0, 2):
            return h()
        if position == (0, 3):
            return avg(self.ref(x, y + 1), h())
        if position == (2, 2):
            return j()
        if position == (1, 1):
            return avg(b(), h())
        if position == (3, 1):
            return avg(b(), m())
        if position == (1, 3):
            return avg(h(), s())
        if position == (3, 3):
            return avg(m(), s())
        if position == (2, 1):
            return avg(b(), j())
        if position == (2, 3):
            return avg(j(), s())
        if position == (1, 2):
            return avg(h(), j())
        return avg(j(), m())

    # AVS2 intermediates

    def horizontal_sum(self, x, y, fx):
        key = ("t", x, y, fx)
        value = self.cache.get(key)
        if value is None:
            ref = self.ref
            taps = AVS2_TAPS[fx]
            value = sum(taps[k] * ref(x - 3 + k, y) for k in range(8))
            self.cache[key] = value
        return value

    def avs2_sample(self, x, y, fx, fy):
        if fx == 0 and fy == 0:
            return self.ref(x, y)
        if fy == 0:
            return clip1((self.horizontal_sum(x, y, fx) + 32) >> 6)
        taps = AVS2_TAPS[fy]
        if fx == 0:
            ref = self.ref
            total = sum(taps[k] * ref(x, y - 3 + k) for k in range(8))
            return clip1((total + 32) >> 6)
        total = sum(taps[k] * self.horizontal_sum(x, y - 3 + k, fx) for k in range(8))
        return clip1((total + 2048) >> 12)

    def block(self, block_x, block_y, vector):
        x0 = 8 * block_x + (vector[0] >> 2)
        y0 = 8 * block_y + (vector[1] >> 2)
        fx = vector[0] & 3
        fy = vector[1] & 3
        sample = self.h264_sample if self.codec == H264 else self.avs2_sample
        return [sample(x0 + i, y0 + j, fx, fy) for j in range(8) for i in range(8)]


def predict(codec, memory, block_x, block_y, vector):
    return Predictor(codec, memory).block(block_x, block_y, vector)


# BI-PREDICTION AND SATD

def bipred(pred0, pred1):
    # The average is the H.264 default weighted prediction. SATD and the select are the
    # encoder's own rules.
    return [(a + b + 1) >> 1 for a, b in zip(pred0, pred1)]


def hadamard4_abs_sum(block):
    rows = []
    for d0, d1, d2, d3 in block:
        a0 = d0 + d1
        a1 = d0 - d1
        a2 = d2 + d3
        a3 = d2 - d3
        rows.append((a0 + a2, a1 + a3, a0 - a2, a1 - a3))
    total = 0
    for c in range(4):
        a0 = rows[0][c] + rows[1][c]
        a1 = rows[0][c] - rows[1][c]
        a2 = rows[2][c] + rows[3][c]
        a3 = rows[2][c] - rows[3][c]
        total += abs(a0 + a2) + abs(a1 + a3) + abs(a0 - a2) + abs(a1 - a3)
    return total


def satd(source, prediction):
    difference = [s - p for s, p in zip(source, prediction)]
    total = 0
    for top in (0, 4):
        for left in (0, 4):
            block = [difference[8 * (top + r) + left:8 * (top + r) + left + 4] for r in range(4)]
            total += hadamard4_abs_sum(block)
    return (total + 1) >> 1


# RATE TERM

def delta_length(index):
    dx, dy = candidate_delta(index)
    return abs(dx) + abs(dy)


def rate_term(rate_lambda, index):
    return rate_lambda * delta_length(index)


def scores(costs, rate_lambda):
    return [cost + rate_term(rate_lambda, k) for k, cost in enumerate(costs)]


def select(costs, rate_lambda=0):
    # (J, k) as a pair, so a tie in J goes to the lower index whatever the costs
    score = scores(costs, rate_lambda)
    return min(range(25), key=lambda k: (score[k], k))


# BLOCK JOB

@dataclass(frozen=True)
class Job:
    block_x: int
    block_y: int
    colloc_buffer: int = 0
    ref0_buffer: int = 0
    ref1_buffer: int = 0
    slot: int = 0
    origin0: tuple = (0, 0)
    origin1: tuple = (0, 0)


@dataclass
class BlockResult:
    job: Job
    codec: int
    mv_col: tuple
    ref_index: int
    direct: bool
    mv0: tuple
    mv1: tuple
    delta1: int
    delta2: int
    saturated: bool
    window0: bool
    window1: bool
    costs: list
    best_index: int
    v0: tuple
    v1: tuple
    late: object = None
    sequence: int = 0
    rate_lambda: int = 0

    @property
    def direct_cost(self):
        return self.costs[12]

    @property
    def best_cost(self):
        return self.costs[self.best_index]

    @property
    def best_rate(self):
        return rate_term(self.rate_lambda, self.best_index)


def colloc_half(mv_x, mv_y, ref_index):
    return to_unsigned(mv_x, 14) | (to_unsigned(mv_y, 14) << 14) | ((ref_index & 15) << 28)


def colloc_entry(top, bottom):
    return top | (bottom << 32)


def unpack_colloc(entry, bottom):
    half = (entry >> (32 if bottom else 0)) & 0xFFFFFFFF
    return (to_signed(half, 14), to_signed(half >> 14, 14)), half >> 28


def evaluate_block(job, config, storage):
    storage.check(6 + job.colloc_buffer, {job.block_x})
    storage.check(4 + job.slot, {0, 1, 2, 3})
    entry_word = storage.colloc[job.colloc_buffer][job.block_x]
    mv_col, ref_index = unpack_colloc(entry_word, job.block_y & 1)
    entry = config.table[ref_index]

    direct, mv0, mv1 = scale_vectors(config.codec, mv_col, entry, config.dist1)
    delta1, delta2, saturated = list1_deltas(direct, entry.tb, config.dist1, entry.quotient)

    lane0, lane1 = patch_origins(job.block_x, job.block_y, mv0, mv1)
    window0 = outside_window(lane0, 16, job.origin0)
    window1 = outside_window(lane1, 23, job.origin1)

    # Candidates
    source = list(storage.slots[job.slot])
    predictor0 = Predictor(config.codec, storage.windows[job.ref0_buffer],
                           bool(storage.uncertain[job.ref0_buffer]))
    predictor1 = Predictor(config.codec, storage.windows[2 + job.ref1_buffer],
                           bool(storage.uncertain[2 + job.ref1_buffer]))
    costs = [0] * 25
    vectors = [None] * 25
    for k in range(25):
        dx, dy = candidate_delta(k)
        v0 = (wrap16(mv0[0] + dx), wrap16(mv0[1] + dy))
        v1 = (wrap16(mv1[0] + delta_copy(dx, delta1, delta2)),
              wrap16(mv1[1] + delta_copy(dy, delta1, delta2)))
        pred0 = predictor0.block(job.block_x, job.block_y, v0)
        pred1 = predictor1.block(job.block_x, job.block_y, v1)
        costs[k] = satd(source, bipred(pred0, pred1))
        vectors[k] = (v0, v1)
    storage.check(job.ref0_buffer, predictor0.touched)
    storage.check(2 + job.ref1_buffer, predictor1.touched)

    best = select(costs, config.rate_lambda)
    return BlockResult(job, config.codec, mv_col, ref_index, direct, mv0, mv1,
                       delta1, delta2, saturated, window0, window1, costs, best,
                       vectors[best][0], vectors[best][1], rate_lambda=config.rate_lambda)


# RESULT WORDS

def result_header(kind, result):
    job = result.job
    word = kind << 62
    word |= (job.block_x & 255) << 46
    word |= (job.block_y & 255) << 38
    word |= int(bool(result.late)) << 37
    word |= int(result.saturated) << 36
    word |= int(result.window0) << 35
    word |= int(result.window1) << 34
    return word


def direct_word(result):
    return result_header(WORD_DIRECT, result) | result.direct_cost


def best_word(result):
    word = result_header(WORD_BEST, result) | (result.best_rate << 20)
    return word | (result.best_index << 15) | result.best_cost


def vector_word(result):
    return ((to_unsigned(result.v0[0], 16) << 48) | (to_unsigned(result.v0[1], 16) << 32)
            | (to_unsigned(result.v1[0], 16) << 16) | to_unsigned(result.v1[1], 16))


def expected_words(result):
    # Late is masked when the timing leaves it open (late is None).
    header_mask = ALL_ONES & ~CREDIT_BITS
    if result.late is None:
        header_mask &= ~LATE_BIT
    return [(header_mask, direct_word(result)),
            (header_mask, best_word(result)),
            (ALL_ONES, vector_word(result))]


RESET_MARKER = (0, ALL_ONES)


# COMMAND WORDS

def header(opcode, instance, fields=0):
    return (1 << 31) | ((opcode & 7) << 28) | ((instance & 7) << 25) | (fields & 0x1FFFFFF)


def enumerate_word(identity):
    return header(ENUMERATE, identity)


def codec_word(instance, codec):
    return header(CODEC, instance, codec & 1)


def distance_word(instance, dist1):
    return header(DISTANCE, instance, to_unsigned(dist1, 8))


def table_word(instance, index, tb, td, noscale=False):
    fields = ((index & 15) << 20) | (int(bool(noscale)) << 16)
    fields |= (to_unsigned(tb, 8) << 8) | to_unsigned(td, 8)
    return header(TABLE, instance, fields)


def swap_word(instance):
    return header(SWAP, instance)


def rate_word(instance, rate_lambda):
    return header(RATE, instance, (rate_lambda & MAX_LAMBDA) << 19)


def origin_word(origin):
    return (to_unsigned(origin[0], 8) << 20) | to_unsigned(origin[1], 12)


def job_words(instance, job):
    fields = ((job.block_x & 255) << 16) | ((job.block_y & 255) << 8)
    fields |= (job.colloc_buffer << 7) | (job.ref0_buffer << 6)
    fields |= (job.ref1_buffer << 5) | (job.slot << 4)
    return [header(JOB, instance, fields), origin_word(job.origin0), origin_word(job.origin1)]


def decode_job(words):
    head, first, second = words
    return Job(block_x=(head >> 16) & 255, block_y=(head >> 8) & 255,
               colloc_buffer=(head >> 7) & 1, ref0_buffer=(head >> 6) & 1,
               ref1_buffer=(head >> 5) & 1, slot=(head >> 4) & 1,
               origin0=(to_signed(first >> 20, 8), to_signed(first, 12)),
               origin1=(to_signed(second >> 20, 8), to_signed(second, 12)))


def east_command(word):
    if word >> 31 and (word >> 28) & 7 == ENUMERATE:
        instance = ((word >> 25) + 1) & 7
        return (word & ~(7 << 25)) | (instance << 25)
    return word


# JOB TIMING
#
# Cycle estimates follow the stimulus, so they are lower bounds when the driver waits
# for credits. A start is tracked as an interval [low, high] relative to the unknown
# front-end delay, and a job is late exactly when its start passes its own arrival.

FRONT_MINIMUM = 3
FRONT_MAXIMUM = 20
INFINITE = float("inf")


@dataclass
class JobTiming:
    arrival: int
    low: float
    high: float
    targets: frozenset

    def best_low(self):
        return self.low + FRONT_MINIMUM + CADENCE

    def best_high(self):
        return self.high + RESULT_LIMIT


class Timing:
    def __init__(self):
        self.jobs = []
        self.fills = []
        self.commands = []
        self.tables = []
        self.swap_after_table = False
        self.ready = []
        self.ready_certain = []
        self.own_commands = []

    def epoch(self):
        self.jobs = []
        self.fills = []
        self.own_commands = []

    def drain(self, cycle):
        # The drain ends at an unknown cycle, so a ready stretch issued before it is kept
        # as possible for its whole length after it, and no longer as certain.
        finite = [job.best_high() for job in self.jobs if job.best_high() < INFINITE]
        cycle = max([cycle] + finite)
        self.ready = [(start, max(end, cycle + end - start), mode)
                      for start, end, mode in self.ready if end > cycle - 2 * RESULT_LIMIT]
        self.ready_certain = []
        self.epoch()
        return cycle

    def reset(self):
        self.epoch()
        self.commands = []
        self.tables = []
        self.swap_after_table = False
        self.ready_certain = []

    def ready_window(self, start, end, stretches=None):
        stretches = self.ready if stretches is None else stretches
        return [(s, e, mode) for s, e, mode in stretches if s < end and e > start]

    def best_bound(self, job):
        if self.ready_window(job.arrival, job.best_high() + 8):
            return INFINITE
        return job.best_high()

    def credits_last(self, start, end):
        # A certain delay needs the sender to have had credits for every own word up to
        # the job, since no credit comes back while result_ready is low or a fill is held.
        commands = sum(1 for cycle in self.own_commands if start <= cycle <= end)
        fills = sum(1 for cycle, target in self.fills if start <= cycle <= end)
        return commands <= COMMAND_DEPTH and fills <= FILL_DEPTH

    def stalled_since(self, arrival):
        # No credit returns while result_ready may be low
        starts = [start for start, end, mode in self.ready_window(arrival - 5 * CADENCE, arrival)]
        return min(starts + [arrival])

    def start_job(self, arrival, first_word, targets):
        low = arrival
        high = arrival

        # Cadence
        if self.jobs:
            previous = self.jobs[-1]
            low = max(low, previous.low + CADENCE)
            high = max(high, previous.high + CADENCE)

        # Result queue: the job needs the best word of the job two ahead to have left
        if len(self.jobs) >= 2:
            older = self.jobs[-2]
            low = max(low, older.low + CADENCE + 1)
            high = max(high, self.best_bound(older) + 2 - FRONT_MINIMUM)
            for start, end, mode in self.ready_window(older.arrival, arrival + 40, self.ready_certain):
                stuck = mode == 1 and start < older.best_low() and end >= arrival + 40
                if stuck and self.credits_last(start - 40, arrival):
                    low = max(low, end + 1 - FRONT_MAXIMUM)
        if self.ready_window(arrival - 2 * CADENCE, arrival + 40):
            high = INFINITE

        # Fills ahead of the job
        since = self.jobs[-1].arrival if self.jobs else -INFINITE
        for cycle, target in self.fills:
            if cycle <= since or cycle >= arrival:
                continue
            if cycle >= arrival - 16:
                high = max(high, arrival + 1)
            for holder in self.jobs:
                if holder.arrival >= cycle or target not in holder.targets:
                    continue
                if cycle < holder.best_low() and self.credits_last(cycle - 20, arrival):
                    low = max(low, holder.low + CADENCE + 1)
                if cycle <= self.best_bound(holder) + 2:
                    high = max(high, self.best_bound(holder) + 12)

        # Command backlog
        for cycle in self.commands:
            if first_word - 24 <= cycle < first_word:
                high = max(high, arrival + 1)

        # Swap behind divisions
        if self.swap_after_table and self.tables:
            recent = [cycle for cycle in self.tables if cycle > arrival - 2 * CADENCE]
            done = max(self.tables) + 8 * len(recent) + 16 + 40
            if done >= arrival:
                high = max(high, arrival + 1)

        job = JobTiming(arrival, low, high, frozenset(targets))
        self.jobs.append(job)
        if low > arrival and self.credits_last(self.stalled_since(arrival) - 40, arrival):
            return True
        if high == arrival:
            return False
        return None


# INSTANCE

class Instance:
    def __init__(self):
        self.storage = Storage()
        self.timing = Timing()
        self.results = []
        self.writes = []
        self.drains = [(0, -INFINITE)]
        self.clear()

    def clear(self):
        self.identity = None
        self.shadow = Config()
        self.active = Config()
        self.packet = None

    # Bus

    def fill(self, instance, target, address, data, cycle=0):
        if self.identity is None or instance != self.identity:
            return False
        self.storage.write(target, address, data)
        self.writes.append((target, address & (3 if target in SLOT_TARGETS else 255)))
        self.timing.fills.append((cycle, target))
        return True

    def command(self, word, cycle=0):
        if word >> 31:
            return self.header(word, cycle)
        if self.packet is None:
            return None
        self.timing.commands.append(cycle)
        self.timing.own_commands.append(cycle)
        words = self.packet["words"]
        length = PACKET_LENGTH.get(self.packet["opcode"])
        if length is None or len(words) >= length:
            return None
        words.append(word)
        if len(words) == length:
            return self.execute(self.packet["opcode"], words, cycle)
        return None

    def header(self, word, cycle):
        # A header closes any open packet, and an incomplete one is dropped.
        self.packet = None
        opcode = (word >> 28) & 7
        instance = (word >> 25) & 7
        if opcode == ENUMERATE:
            self.identity = instance
            return None
        if self.identity is None or instance != self.identity:
            return None
        self.timing.commands.append(cycle)
        self.timing.own_commands.append(cycle)
        self.packet = {"opcode": opcode, "words": [word], "first": cycle}
        if PACKET_LENGTH.get(opcode) == 1:
            return self.execute(opcode, [word], cycle)
        return None

    def execute(self, opcode, words, cycle):
        head = words[0]
        if opcode == CODEC:
            self.shadow.codec = head & 1
        elif opcode == DISTANCE:
            self.shadow.dist1 = to_signed(head, 8)
        elif opcode == TABLE:
            index = (head >> 20) & 15
            self.shadow.table[index] = table_entry(to_signed(head >> 8, 8), to_signed(head, 8),
                                                   (head >> 16) & 1)
            self.timing.tables.append(cycle)
            self.timing.swap_after_table = False
        elif opcode == RATE:
            self.shadow.rate_lambda = (head >> 19) & MAX_LAMBDA
        elif opcode == SWAP:
            self.active = self.shadow.copy()
            if self.timing.tables:
                self.timing.swap_after_table = True
        elif opcode == JOB:
            return self.start(decode_job(words), cycle)
        return None

    def start(self, job, cycle):
        result = evaluate_block(job, self.active, self.storage)
        first = self.packet["first"] if self.packet else cycle
        for _ in range(3):
            if self.timing.commands and self.timing.commands[-1] >= first:
                self.timing.commands.pop()
        targets = {job.ref0_buffer, 2 + job.ref1_buffer, 4 + job.slot, 6 + job.colloc_buffer}
        result.late = self.timing.start_job(cycle, first, targets)
        result.sequence = len(self.results)
        self.results.append(result)
        return result

    # Side channels

    def ready(self, mode, start, duration):
        if mode != 0:
            self.timing.ready.append((start, start + duration, mode))
            self.timing.ready_certain.append((start, start + duration, mode))

    def drain(self, cycle):
        cycle = self.timing.drain(cycle)
        self.drains.append((len(self.writes), cycle))
        return cycle

    def reset(self, cycle, length):
        if length < RESET_MINIMUM:
            raise ModelError("reset shorter than the minimum")

        # Fill words still queued when the reset came are lost, and the model cannot
        # tell which, so every word since the last drain well before it is in doubt.
        start = max(index for index, drained in self.drains if drained <= cycle - 24)
        for target, address in self.writes[start:]:
            self.storage.uncertain[target].add(address)
        self.writes = []
        self.drains = [(0, -INFINITE)]
        self.clear()
        self.timing.reset()
