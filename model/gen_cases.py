#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dmr_model import (  # noqa: E402
    AVS2, AVS2_TAPS, CADENCE, DELTA_LIMIT, H264, MAX_COST, MAX_LAMBDA, MAX_RATE, MAX_SCORE,
    ModelError, RESET_MARKER, Instance, Job, bipred, candidate_delta, candidate_index, codec_word,
    colloc_entry, colloc_half, delta_copy, delta_length, distance_word, enumerate_word,
    evaluation_order, expected_words, header, evaluate_block, job_words, list1_deltas, predict,
    rate_term, rate_word, scale_vectors, swap_word, table_entry, table_word, unpack_colloc,
    window_word,
)

KIND_FILL = 0x01
KIND_COMMAND = 0x02
KIND_READY = 0x04
KIND_RESET = 0x05
KIND_DRAIN = 0x06
KIND_END = 0xFF

READY_LOW = 1
READY_RANDOM = 2

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


# PICTURES

def mix(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x7FEB352D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x846CA68B) & 0xFFFFFFFF
    value ^= value >> 16
    return value


def picture(seed):
    # Blocky texture with fine noise, so that sub-pel candidates differ clearly
    def pixel(x, y):
        coarse = mix((x >> 2) * 0x9E3779B1 + (y >> 2) * 0x85EBCA77 + seed * 0xC2B2AE3D) & 0xFF
        fine = mix(x * 0x27D4EB2F + y * 0x165667B1 + seed * 0x61C88647) & 0x3F
        return (coarse * 3 // 4 + fine) & 0xFF
    return pixel


def flat(value):
    return lambda x, y: value


def pack_bytes(values):
    data = 0
    for i, value in enumerate(values):
        data |= (value & 0xFF) << (8 * i)
    return data


def slot_words(pixels):
    return [pack_bytes(pixels[16 * a:16 * a + 16]) for a in range(4)]


# STIMULUS

class Stimulus:
    def __init__(self, name, identity, seed, summary):
        self.name = name
        self.identity = identity
        self.rng = random.Random(seed)
        self.summary = summary
        self.records = []
        self.expect = []
        self.cycle = -1
        self.model = Instance()
        self.results = []
        self.resets = 0
        self.drains = 0
        self.late_override = {}
        self.others = [i for i in range(8) if i != identity]
        self.rate_lines = False

    # Record issue

    def issue(self, gap):
        if gap < 0 or gap > 0xFFFF:
            raise ValueError(f"{self.name}: gap {gap} out of range at cycle {self.cycle}")
        self.cycle += gap + 1
        return self.cycle

    def gap_to(self, cycle):
        return cycle - self.cycle - 1

    def fill(self, instance, target, address, data, gap=0):
        cycle = self.issue(gap)
        self.records.append((KIND_FILL, gap, instance, target, address, data, 0))
        self.model.fill(instance, target, address, data, cycle)

    def command(self, word, gap=0):
        cycle = self.issue(gap)
        self.records.append((KIND_COMMAND, gap, 0, 0, 0, word, 0))
        result = self.model.command(word, cycle)
        if result is not None:
            self.record_result(result)
        return result

    def words(self, words, gap=0):
        result = None
        for i, word in enumerate(words):
            outcome = self.command(word, gap if i == 0 else 0)
            result = outcome or result
        return result

    def ready(self, mode, duration, gap=0):
        units = (duration + 15) // 16
        if units > 0xFFF:
            raise ValueError("ready duration too long")
        cycle = self.issue(gap)
        self.records.append((KIND_READY, gap, 0, 0, 0, 0, (mode << 12) | units))
        self.model.ready(mode, cycle, 16 * units)

    def reset(self, length, gap=0):
        cycle = self.issue(gap)
        self.records.append((KIND_RESET, gap, 0, 0, 0, 0, length))
        self.model.reset(cycle, length)
        self.cycle = cycle + length - 1
        self.expect.append(RESET_MARKER)
        self.resets += 1

    def drain(self, gap=0):
        cycle = self.issue(gap)
        self.records.append((KIND_DRAIN, gap, 0, 0, 0, 0, 0))
        self.cycle = int(self.model.drain(cycle))
        self.drains += 1

    def record_result(self, result):
        forced = self.late_override.pop(len(self.results), "none")
        if forced != "none":
            if result.late is not None and forced is not None and result.late != forced:
                raise ModelError(f"{self.name}: job {len(self.results)} timing says late = "
                                 f"{result.late}, the case expects {forced}")
            result.late = forced
        self.results.append(result)
        self.expect.extend(expected_words(result))

    def expect_late(self, late):
        self.late_override[len(self.results)] = late

    # Traffic helpers

    def own_fill(self, target, address, data, gap=0):
        self.fill(self.identity, target, address, data, gap)

    def other_fill(self, gap=0):
        instance = self.rng.choice(self.others)
        self.fill(instance, self.rng.randrange(8), self.rng.randrange(256),
                  self.rng.getrandbits(128), gap)

    def enumerate(self, gap=0):
        self.command(enumerate_word(self.identity), gap)

    def configure(self, codec, dist1, entries, swap=True, gap=0):
        self.command(codec_word(self.identity, codec), gap)
        self.command(distance_word(self.identity, dist1))
        for index, (tb, td, noscale) in entries.items():
            self.command(table_word(self.identity, index, tb, td, noscale))
        if swap:
            self.command(swap_word(self.identity))

    def job(self, job, gap=0, late="auto"):
        if late != "auto":
            self.expect_late(late)
        return self.words(job_words(self.identity, job), gap)

    def job_at(self, cycle, job, late="auto"):
        return self.job(job, gap=self.gap_to(cycle - 2), late=late)

    def fill_window(self, target, pixel, origin, addresses=range(256), gap=0):
        x_base = 16 * origin[0]
        y_base = origin[1]
        for i, address in enumerate(addresses):
            data = window_word(pixel, address, x_base, y_base)
            self.own_fill(target, address, data, gap if i == 0 else 0)

    def fill_slot(self, slot, pixels, gap=0):
        for a, data in enumerate(slot_words(pixels)):
            self.own_fill(4 + slot, a, data, gap if a == 0 else 0)

    def fill_colloc(self, buffer, address, top, bottom, gap=0):
        entry = colloc_entry(colloc_half(*top), colloc_half(*bottom))
        self.own_fill(6 + buffer, address, entry, gap)

    def traffic_until(self, cycle, density=0.5):
        while self.cycle + 2 < cycle:
            gap = 0 if self.rng.random() < density else self.rng.randrange(1, 4)
            if self.cycle + 1 + gap >= cycle - 1:
                break
            self.other_fill(gap)

    def refill_uncertain(self):
        storage = self.model.storage
        for target in range(8):
            for address in sorted(storage.uncertain[target]):
                if target < 4:
                    data = int.from_bytes(storage.windows[target][16 * address:16 * address + 16], "little")
                elif target < 6:
                    data = int.from_bytes(storage.slots[target - 4][16 * address:16 * address + 16], "little")
                else:
                    data = storage.colloc[target - 6][address]
                self.own_fill(target, address, data)

    # Output

    def finish(self):
        self.records.append((KIND_END, 0, 0, 0, 0, 0, 0))

    def record_hex(self, record):
        kind, gap, instance, target, address, data, low = record
        value = (kind << 184) | (gap << 168)
        if kind == KIND_FILL:
            value |= (instance << 160) | (target << 152) | (address << 144) | (data << 16)
        elif kind == KIND_COMMAND:
            value |= data << 16
        else:
            value |= low
        return f"{value:048x}"

    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        stim = "\n".join(self.record_hex(record) for record in self.records) + "\n"
        expect = "\n".join(f"{mask:016x}{value:016x}" for mask, value in self.expect) + "\n"
        (directory / f"{self.name}.stim.hex").write_text(stim)
        (directory / f"{self.name}.expect.hex").write_text(expect)
        (directory / f"{self.name}.info.txt").write_text(self.info())

    def info(self):
        jobs = len(self.results)
        late = sum(1 for r in self.results if r.late is True)
        masked = sum(1 for r in self.results if r.late is None)
        codecs = sorted({"H.264" if r.codec == H264 else "AVS2" for r in self.results})
        lines = [
            f"{self.name}: generated by model/gen_cases.py, do not edit",
            "",
            self.summary.strip(),
            "",
            f"DUT instance ID: {self.identity}",
            f"stimulus records: {len(self.records)}",
            f"estimated cycles: {self.cycle + 1} (without credit waits and drain waits)",
            f"block jobs: {jobs} ({', '.join(codecs) if codecs else 'none'})",
            f"late flag expected set: {late}, masked: {masked}, expected clear: {jobs - late - masked}",
            f"resets: {self.resets}, drain points: {self.drains}",
            f"expected result words: {3 * jobs}, reset markers: {self.resets}",
            f"saturated blocks: {sum(r.saturated for r in self.results)}, "
            f"window0 flags: {sum(r.window0 for r in self.results)}, "
            f"window1 flags: {sum(r.window1 for r in self.results)}",
            f"direct costs: min {min((r.direct_cost for r in self.results), default=0)}, "
            f"max {max((r.direct_cost for r in self.results), default=0)}",
            f"best indices used: {len({r.best_index for r in self.results})} of 25",
        ]
        if self.rate_lines:
            lambdas = sorted({r.rate_lambda for r in self.results})
            ties = sum(1 for r in self.results if tied(r.costs, r.rate_lambda) > 1)
            lines += [
                f"lambdas: {', '.join(str(value) for value in lambdas)}",
                f"best rate terms: min {min((r.best_rate for r in self.results), default=0)}, "
                f"max {max((r.best_rate for r in self.results), default=0)}",
                f"largest best J: {max((r.best_cost + r.best_rate for r in self.results), default=0)}, "
                f"largest J scored: {max((max(scores_of(r)) for r in self.results), default=0)}",
                f"blocks whose best J is tied: {ties}",
            ]
        return "\n".join(lines) + "\n"


# COMMON SETUP

def start(stimulus, reset_length=8):
    stimulus.reset(reset_length)
    stimulus.enumerate()


def fill_all_windows(stimulus, pixels, origins):
    for target in range(4):
        stimulus.fill_window(target, pixels[target], origins[target])


def source_near(pixel0, pixel1, block_x, block_y, shift, rng, noise=6):
    # Source close to the average of both references at a small integer shift
    pixels = []
    for j in range(8):
        for i in range(8):
            x = 8 * block_x + i + shift[0]
            y = 8 * block_y + j + shift[1]
            value = (pixel0(x, y) + pixel1(x - shift[0], y - shift[1]) + 1) >> 1
            pixels.append(max(0, min(255, value + rng.randint(-noise, noise))))
    return pixels


def random_source(rng):
    return [rng.randrange(256) for _ in range(64)]


# WORKLOAD

def case_workload():
    s = Stimulus("workload", 1, 101, """
Sustained run: 40 block jobs whose last command words are exactly 400 cycles apart, along
one macroblock row, with windows that advance one macroblock per four blocks. Each
window buffer is stored modulo 64, so only the two word columns that changed since its last
use are rewritten (128 words per reference per macroblock). The three other instance IDs
get the same share of the fill bus and their own job packets. Blocks 0 to 19 are H.264
(collocated buffer 0) and blocks 20 to 39 AVS2 (collocated buffer 1), switched by a codec,
distance and table update with a swap between jobs 19 and 20. Every job expects late = 0.
""")
    rng = s.rng
    row = 3
    y_origin = 16 * row - 24
    pixel0 = picture(11)
    pixel1 = picture(12)
    macroblocks = 10
    jobs_total = 4 * macroblocks

    def origin(m):
        return (m - 2, y_origin)

    def columns(m):
        return {(m - 2 + c) & 3: m - 2 + c for c in range(4)}

    def column_addresses(word_column):
        return [4 * r + word_column for r in range(64)]

    start(s)
    table_a = {0: (1, 2, 0), 1: (1, 3, 0), 2: (2, 3, 0), 3: (1, 1, 1)}
    table_b = {0: (1, 2, 0), 1: (2, 4, 0), 2: (1, 3, 0), 3: (3, 4, 0)}
    s.configure(H264, 1, table_a)

    # Collocated vectors for both pictures
    for buffer in range(2):
        for bx in range(2 * macroblocks):
            top = (rng.randint(-24, 24), rng.randint(-16, 16), rng.randrange(4))
            bottom = (rng.randint(-24, 24), rng.randint(-16, 16), rng.randrange(4))
            s.fill_colloc(buffer, bx, top, bottom)

    # Windows of macroblocks 0 and 1, written whole
    for m in (0, 1):
        s.fill_window(m & 1, pixel0, origin(m))
        s.fill_window(2 + (m & 1), pixel1, origin(m))

    def source(j):
        m = j // 4
        bx = 2 * m + (j & 1)
        by = 2 * row + ((j >> 1) & 1)
        shift = (rng.randint(-1, 1), rng.randint(-1, 1))
        return source_near(pixel0, pixel1, bx, by, shift, rng)

    for j in (0, 1):
        s.fill_slot(j & 1, source(j))

    # Sustained phase as a cycle schedule
    first = s.cycle + 400
    schedule = {}

    def place(low, high, item, avoid=()):
        for cycle in range(low, high + 1):
            if cycle in schedule or any(a <= cycle < b for a, b in avoid):
                continue
            schedule[cycle] = item
            return cycle
        raise ValueError(f"workload: no free cycle in {low}..{high}")

    arrivals = [first + CADENCE * j for j in range(jobs_total)]
    quiet = [(c - 18, c + 1) for c in arrivals]
    for j, c in enumerate(arrivals):
        m = j // 4
        job = Job(block_x=2 * m + (j & 1), block_y=2 * row + ((j >> 1) & 1),
                  colloc_buffer=0 if j < 20 else 1, ref0_buffer=m & 1, ref1_buffer=m & 1,
                  slot=j & 1, origin0=origin(m), origin1=origin(m))
        for offset, word in zip((-2, -1, 0), job_words(s.identity, job)):
            schedule[c + offset] = ("command", word)

    # Own fills: sources, window updates, codec switch
    for j in range(2, jobs_total):
        c = arrivals[j]
        for a, data in enumerate(slot_words(source(j))):
            place(c - 280 + 20 * a, c - 20, ("fill", s.identity, 4 + (j & 1), a, data), quiet)
    for m in range(1, macroblocks - 1):
        # buffer (m + 1) & 1 goes from macroblock m - 1 to m + 1
        begin = arrivals[4 * m] + 100
        end = arrivals[4 * m + 4] - 30
        old = columns(m - 1)
        new = columns(m + 1)
        changed = [wc for wc in range(4) if old[wc] != new[wc]]
        items = []
        for wc in changed:
            for address in column_addresses(wc):
                for list_index, pixel in ((0, pixel0), (1, pixel1)):
                    target = 2 * list_index + ((m + 1) & 1)
                    data = window_word(pixel, address, 16 * origin(m + 1)[0], y_origin)
                    items.append(("fill", s.identity, target, address, data))
        step = (end - begin) / len(items)
        for i, item in enumerate(items):
            place(int(begin + i * step), end, item, quiet)

    switch = arrivals[19]
    for i, (index, (tb, td, noscale)) in enumerate(sorted(table_b.items())):
        place(switch - 300 + 6 * i, switch - 40, ("command", table_word(s.identity, index, tb, td, noscale)), quiet)
    place(switch - 250, switch - 40, ("command", codec_word(s.identity, AVS2)), quiet)
    place(switch - 240, switch - 40, ("command", distance_word(s.identity, 2)), quiet)
    place(switch + 40, switch + 200, ("command", swap_word(s.identity)), quiet)

    # Other instances: the same share of fill words, and their own job packets
    share = 274 / 400
    for frame in range(jobs_total + 1):
        base = first - 300 + CADENCE * frame
        for other_index, other in enumerate((0, 2, 3)):
            c = base + 120 + 90 * other_index
            while any(k in schedule for k in (c - 2, c - 1, c)):
                c += 3
            words = job_words(other, Job(block_x=rng.randrange(256), block_y=rng.randrange(256),
                                         origin0=(1, 2), origin1=(3, 4)))
            for offset, word in zip((-2, -1, 0), words):
                schedule[c + offset] = ("command", word)
        free = [cycle for cycle in range(base, base + CADENCE) if cycle not in schedule]
        wanted = int(round(share * CADENCE)) - sum(
            1 for cycle in range(base, base + CADENCE)
            if cycle in schedule and schedule[cycle][0] == "fill")
        picked = free[::max(1, len(free) // max(1, wanted))][:max(0, wanted)]
        for i, cycle in enumerate(picked):
            other = (0, 2, 3)[i % 3]
            schedule[cycle] = ("fill", other, rng.randrange(8), rng.randrange(256), rng.getrandbits(128))

    for cycle in sorted(schedule):
        if cycle <= s.cycle:
            raise ValueError("workload: schedule overlaps the prologue")
        item = schedule[cycle]
        gap = s.gap_to(cycle)
        if item[0] == "command":
            s.command(item[1], gap)
        else:
            s.fill(*item[1:], gap)

    bad = [r.sequence for r in s.results if r.late is not False or r.window0 or r.window1]
    if len(s.results) != jobs_total or bad:
        raise ModelError(f"workload: jobs {bad} are not clean (late unknown or window flag)")
    s.drain(gap=100)
    s.finish()
    return s


# CODECS AND SCALING

def case_codecs():
    s = Stimulus("codecs", 0, 202, """
Scaling in both codecs. The list-1 delta ratio dist1 / tb takes 1/3, 1, 2, 3, 7, 8 and 9
(9 saturates and sets the flag), plus 5/2 and negative distances. At -16 the one-step delta
saturates as well, so the second dx = 0 candidate reaches the bottom row of the lane-1 patch
while the dx = 0 column is still being read. Table entries with td = 0, td = 1, tb = 0 and
the no-scaling flag (long-term reference) give the copy and the edge cases of the scale
factor. Each picture is a codec, distance and table update followed by a swap, at least 300
cycles ahead of its first job. Jobs are 400 cycles apart. Last, both references are filled
with rows that alternate between two values, so that every vertical half-sample sum lies
exactly half way between two outputs, and four blocks with both vectors at a vertical
half-sample position check the rounding at that tie in both codecs.
A final H.264 block at a ratio of 8 takes as its source the prediction of candidate
(0, +2), whose list-1 copy moves up four pixels into the top rows of the lane-1 patch. The
list-1 integer sample under pixel (6, 0) is odd and the bi-prediction sum there is odd, so
its lowest bit decides the best cost of 0.
""")
    rng = s.rng
    pixels = [picture(21), picture(22), picture(23), picture(24)]
    start(s)
    origins = [(0, 0)] * 4
    fill_all_windows(s, pixels, origins)

    # Block (2 + r, 2) reads table entry r, block (2 + r, 3) entry r + 2 (mod 4)
    vectors = [(37, -21), (-50, 18), (9, 44), (-13, -7), (60, 3), (-2, 58), (25, 25), (-41, -33)]
    for r in range(4):
        s.fill_colloc(0, 2 + r, vectors[r] + (r,), vectors[7 - r] + ((r + 2) % 4,))
    s.drain()

    # Codec, dist1, table entries (tb, td, no-scaling) and the entries that blocks use
    pictures = []
    for codec in (H264, AVS2):
        pictures += [
            (codec, 1, {0: (3, 4, 0), 1: (1, 2, 0), 2: (1, 1, 1), 3: (0, 2, 0)}, [0, 1, 2, 3]),
            (codec, 2, {0: (1, 3, 0), 1: (2, 0, 0), 2: (1, 1, 0), 3: (-1, 1, 0)}, [0, 1, 2, 3]),
            (codec, 3, {0: (1, 4, 0), 2: (3, 5, 0)}, [0, 2]),
            (codec, 7, {0: (1, 8, 0), 3: (1, -1, 0)}, [0, 3]),
            (codec, 8, {0: (1, 9, 0), 3: (-8, 2, 0)}, [0, 3]),
            (codec, 9, {0: (1, 10, 0), 1: (3, 12, 0)}, [0, 1]),
            (codec, 5, {0: (2, 3, 0), 1: (-2, -4, 0)}, [0, 1]),
            (codec, -3, {0: (-1, -4, 0), 3: (0, 0, 1)}, [0, 3]),
            (codec, -16, {0: (1, 17, 0)}, [0]),
        ]
    slot = 0
    c = s.cycle + 400
    for codec, dist1, entries, used in pictures:
        s.configure(codec, dist1, entries, gap=s.gap_to(c - 360))
        for entry in used:
            bx, by = 2 + entry, 2
            source = source_near(pixels[0], pixels[2], bx, by, (rng.randint(-1, 1), 0), rng)
            s.fill_slot(slot, source, gap=s.gap_to(c - 200))
            result = s.job_at(c, Job(block_x=bx, block_y=by, ref0_buffer=rng.randrange(2),
                                     ref1_buffer=rng.randrange(2), slot=slot))
            if result.ref_index != entry:
                raise ModelError(f"codecs: block ({bx}, {by}) read entry {result.ref_index}")
            slot ^= 1
            c += CADENCE

    s.drain(gap=200)

    # Rounding ties. With rows alternating between two values, every vertical half-sample
    # sum lies exactly half way between two outputs, for any horizontal fraction.
    def stripes(base):
        return lambda x, y: base + (y & 1)

    s.fill_window(0, stripes(100), (0, 0))
    s.fill_window(2, stripes(61), (0, 0))
    s.fill_colloc(1, 3, (6, 4, 0), (-6, -4, 0))
    for tie_slot in range(2):
        s.fill_slot(tie_slot, random_source(rng))
    s.configure(H264, 1, {0: (1, 2, 0)})
    c = s.cycle + 400
    for codec in (H264, AVS2):
        if codec == AVS2:
            s.command(codec_word(s.identity, AVS2), gap=s.gap_to(c - 300))
            s.command(swap_word(s.identity), gap=2)
        for by in (2, 3):
            result = s.job_at(c, Job(block_x=3, block_y=by, colloc_buffer=1, slot=by & 1))
            if (result.mv0[1] & 3, result.mv1[1] & 3) != (2, 2):
                raise ModelError("codecs: the tie blocks need both vectors at a vertical half sample")
            c += CADENCE

    s.drain(gap=200)

    # Top rows of the lane-1 patch. With tb = 1, td = 2 and mvCol = 0 both vectors are 0, and
    # candidate (0, +2) reads list 0 at (0, 2) and list 1 at (0, -16). Patch row 3 then holds
    # the integer samples of its first row. The list-1 sample under pixel (6, 0) is forced
    # odd, and the block is chosen where the list-0 sample there is even.
    top_candidate = 22
    texture0 = picture(25)
    texture1 = picture(26)
    memory0 = bytes(texture0(x, y) for y in range(64) for x in range(64))
    by = 3
    for bx in range(1, 7):
        if predict(H264, memory0, bx, by, (0, 2))[6] % 2 == 0:
            break
    else:
        raise ModelError("codecs: no block with an even list-0 sample at pixel (6, 0)")
    odd_pixel = (8 * bx + 6, 8 * by - 4)

    def texture1_odd(x, y):
        value = texture1(x, y)
        return value | 1 if (x, y) == odd_pixel else value

    memory1 = bytes(texture1_odd(x, y) for y in range(64) for x in range(64))
    source = bipred(predict(H264, memory0, bx, by, (0, 2)),
                    predict(H264, memory1, bx, by, (0, -16)))

    s.fill_window(0, texture0, (0, 0))
    s.fill_window(2, texture1_odd, (0, 0))
    s.fill_colloc(0, bx, (0, 0, 0), (0, 0, 0))
    s.fill_slot(0, source)
    s.configure(H264, 8, {0: (1, 2, 0)})
    c = s.cycle + 400
    result = s.job_at(c, Job(block_x=bx, block_y=by, colloc_buffer=0, slot=0))
    if (result.best_index, result.best_cost, result.v1) != (top_candidate, 0, (0, -16)):
        raise ModelError("codecs: the top-row block must select candidate (0, +2) at cost 0")
    if sorted(result.costs)[1] == 0:
        raise ModelError("codecs: the top-row block needs a single candidate at cost 0")

    s.drain(gap=200)
    s.finish()
    return s


# EARLY JOBS

def case_early():
    s = Stimulus("early", 2, 303, """
Early jobs. Job spacings (last word to last word) are 400, 399, 401, 200, 300, 900, 3, 1200
and 400. The late flag is set on the job sent one cycle early, on the job sent 200 cycles
after the one before and on the one sent right behind its predecessor (3 cycles, the least
that a 3-word job allows), and on the job that queues behind a delayed start. It is clear
on the jobs that arrive exactly 400 cycles after the delayed start of the job before them.
The expected flags follow from the start rule alone.
""")
    rng = s.rng
    pixels = [picture(31), picture(32), picture(33), picture(34)]
    start(s)
    fill_all_windows(s, pixels, [(0, 0)] * 4)
    for bx in range(8):
        s.fill_colloc(0, bx, (rng.randint(-20, 20), rng.randint(-20, 20), 0),
                      (rng.randint(-20, 20), rng.randint(-20, 20), 1))
    s.configure(H264, 2, {0: (1, 3, 0), 1: (2, 3, 0)})
    for slot in range(2):
        s.fill_slot(slot, random_source(rng))
    s.drain()

    spacings = [None, 400, 399, 401, 200, 300, 900, 3, 1200, 400]
    expected = [False, False, True, False, True, True, False, True, False, False]
    c = s.cycle + 300
    for i, spacing in enumerate(spacings):
        if spacing is not None:
            c += spacing
        job = Job(block_x=2 + i % 4, block_y=2 + (i // 4) % 3, slot=0, origin0=(0, 0), origin1=(0, 0))
        s.job_at(c, job, late=expected[i])
    s.drain(gap=100)
    s.finish()
    return s


# CONFIGURATION DURING BLOCKS

def case_config():
    s = Stimulus("config", 3, 404, """
Configuration packets during a block's life. After each of eight jobs, 470 consecutive
cycles carry distance, codec and swap packets, rotated so that every kind lands at every
offset from 1 to 470 cycles after the job's last word. The active configuration therefore
changes many times while the block runs, and the next job must take the state after the
last swap ahead of it. Two further pictures change table entry 0 from tb = 4 to tb = 2 and
the list-1 distance from 2 to 1, once with the table packet first and once with the
distance packet first, before their swap. Both must give the ratio 1/2. Last, eight jobs
each follow a table packet and a swap without a gap, so that the job waits behind the swap
for the ratio division. Its late flag must agree with the time of its direct word.
""")
    rng = s.rng
    pixels = [picture(41), picture(42), picture(43), picture(44)]
    start(s)
    fill_all_windows(s, pixels, [(0, 0)] * 4)
    for bx in range(8):
        s.fill_colloc(0, bx, (rng.randint(-30, 30), rng.randint(-30, 30), rng.randrange(2)),
                      (rng.randint(-30, 30), rng.randint(-30, 30), rng.randrange(2)))
    s.configure(H264, 3, {0: (1, 2, 0), 1: (2, 3, 0)})
    for slot in range(2):
        s.fill_slot(slot, random_source(rng))
    s.drain()

    kinds = ["distance", "swap", "codec", "swap"]
    c = s.cycle + 100
    for trial in range(8):
        job = Job(block_x=2 + trial % 3, block_y=2 + trial % 2, slot=trial & 1,
                  ref0_buffer=trial & 1, ref1_buffer=(trial >> 1) & 1)
        s.job_at(c, job)
        for offset in range(1, 471):
            kind = kinds[(offset + trial) % 4]
            if kind == "distance":
                word = distance_word(s.identity, rng.choice([1, 2, 3, -2, 7, 9]))
            elif kind == "codec":
                word = codec_word(s.identity, rng.randrange(2))
            else:
                word = swap_word(s.identity)
            s.command(word)
        c = s.cycle + 30 + 2

    # Table entry and list-1 distance in both orders. The entry's ratio must follow the
    # distance in force at the swap: tb = 2 with dist1 = 1 moves list 1 by (-1, -1), while a
    # ratio left from dist1 = 2 would give (-1, -2).
    s.fill_colloc(1, 3, (22, -14, 0), (-18, 10, 0), gap=10)
    last = c - 32
    for order in ("table first", "distance first"):
        s.command(distance_word(s.identity, 2), gap=10)
        s.command(table_word(s.identity, 0, 4, 5), gap=5)
        s.command(swap_word(s.identity), gap=150)
        if order == "table first":
            s.command(table_word(s.identity, 0, 2, 3), gap=5)
            s.command(distance_word(s.identity, 1), gap=5)
        else:
            s.command(distance_word(s.identity, 1), gap=5)
            s.command(table_word(s.identity, 0, 2, 3), gap=5)
        s.command(codec_word(s.identity, H264), gap=5)
        s.command(swap_word(s.identity), gap=150)
        for codec in (H264, AVS2):
            c = max(s.cycle + 300, last + CADENCE + 10)
            if codec == AVS2:
                s.command(codec_word(s.identity, AVS2), gap=20)
                s.command(swap_word(s.identity), gap=2)
            result = s.job_at(c, Job(block_x=3, block_y=3, colloc_buffer=1, slot=0))
            if (result.ref_index, result.delta1, result.delta2) != (0, -1, -1):
                raise ModelError("config: the swap after both writes must give ratio 1/2")
            last = c
            s.command(codec_word(s.identity, H264), gap=20)
        s.drain(gap=100)

    # Job right behind a swap that waits for a ratio division. The job waits in the command
    # FIFO, and its late flag must agree with the time of its direct word. A trial is five
    # own words, so over eight trials the job's last word takes every FIFO entry.
    c = s.cycle + 100
    for trial in range(8):
        s.command(table_word(s.identity, 1, 1 + trial % 3, 3), gap=s.gap_to(c - 4))
        s.command(swap_word(s.identity))
        s.job_at(c, Job(block_x=2 + trial % 4, block_y=2 + trial // 4, slot=trial & 1))
        c += CADENCE + 10
    s.drain(gap=100)
    s.finish()
    return s


# RESULT BACK-PRESSURE

def case_stall():
    s = Stimulus("stall", 4, 505, """
result_ready held low for long and random stretches while jobs keep arriving 400 cycles
apart. A low stretch of 2,400 cycles that begins between the first job's direct and best
words fills the six-word result queue, so the third job cannot start and carries the late
flag. Later jobs wait for command credits, which cannot return while result_ready is low.
Random stretches (50% low) of 4,000 cycles, short low pulses around the direct-word offset,
and a 4,000-cycle low stretch from before the first job follow. Every word must arrive
once, in order. The late flag is checked where the start rule fixes it and masked elsewhere.
""")
    rng = s.rng
    pixels = [picture(51), picture(52), picture(53), picture(54)]
    start(s)
    fill_all_windows(s, pixels, [(0, 0)] * 4)
    for bx in range(8):
        s.fill_colloc(0, bx, (rng.randint(-20, 20), rng.randint(-20, 20), 0),
                      (rng.randint(-20, 20), rng.randint(-20, 20), 1))
    s.configure(AVS2, 2, {0: (1, 3, 0), 1: (2, 3, 0)})
    for slot in range(2):
        s.fill_slot(slot, random_source(rng))
    s.drain()

    def jobs(count, c, expected=None):
        for i in range(count):
            job = Job(block_x=2 + i % 5, block_y=2 + i % 3, slot=i & 1,
                      ref0_buffer=(i >> 1) & 1, ref1_buffer=i & 1)
            s.job_at(c, job, late=expected[i] if expected else "auto")
            c += CADENCE
        return c

    # Long low stretch from between the first job's direct and best words. The sender
    # runs out of command credits at the fourth job, so only the third is surely late.
    c = s.cycle + 100
    s.job_at(c, Job(block_x=2, block_y=2, slot=0), late=False)
    s.ready(READY_LOW, 2400, gap=s.gap_to(c + 100))
    c = jobs(5, c + CADENCE, [False, True, None, None, None])
    s.drain(gap=300)

    # Random stretch
    c = s.cycle + 100
    s.ready(READY_RANDOM, 4000, gap=s.gap_to(c - 20))
    c = jobs(10, c)
    s.drain(gap=300)

    # Short low pulses at and around the direct-word offset
    c = s.cycle + 100
    for i, offset in enumerate((60, 63, 64, 65, 200, 400)):
        s.job_at(c, Job(block_x=3, block_y=2 + i % 3, slot=i & 1))
        s.ready(READY_LOW, 16 * (1 + i), gap=s.gap_to(c + offset))
        c += CADENCE
    s.drain(gap=300)

    # A very long low stretch from before the first job
    c = s.cycle + 100
    s.ready(READY_LOW, 4000, gap=s.gap_to(c - 20))
    c = jobs(4, c, [False, False, None, None])
    s.drain(gap=300)
    s.finish()
    return s


# RESET

def case_reset():
    s = Stimulus("reset", 5, 606, """
Reset of this instance alone. The first reset is the minimum of 4 cycles from the
testbench's random start state, and the enumerate packet follows in the first cycle after
it. A 4-cycle reset then cuts a block in mid-run while other IDs' words pass, again with the
enumerate packet in the first cycle after it. The next job runs on the reset
configuration (H.264, dist1 = 0, every table entry zero, so the collocated vector is copied)
and on window, source and collocated contents written before the reset, which a reset keeps.
A longer reset with result_ready low follows, and after it, before the enumerate, fill words
and job packets for every ID, which the instance must not take. Two minimum resets one cycle
apart and a reset one cycle after enumeration come last. Words that a reset cuts are dropped
at the reset markers, and fill words that it may have cut are written again before any job
reads them.
""")
    rng = s.rng
    pixels = [picture(61), picture(62), picture(63), picture(64)]
    start(s, reset_length=4)
    fill_all_windows(s, pixels, [(0, 0)] * 4)
    for bx in range(8):
        s.fill_colloc(0, bx, (rng.randint(-20, 20), rng.randint(-20, 20), 0),
                      (rng.randint(-20, 20), rng.randint(-20, 20), 1))
        s.fill_colloc(1, bx, (rng.randint(-20, 20), rng.randint(-20, 20), 1),
                      (rng.randint(-20, 20), rng.randint(-20, 20), 0))
    s.configure(H264, 2, {0: (1, 3, 0), 1: (2, 3, 0)})
    for slot in range(2):
        s.fill_slot(slot, random_source(rng))
    s.drain()

    # Reset in mid-traffic
    c = s.cycle + 100
    s.traffic_until(c - 2)
    s.job_at(c, Job(block_x=2, block_y=2, slot=0))
    s.traffic_until(c + 400 - 2)
    s.job_at(c + 400, Job(block_x=3, block_y=2, slot=1, colloc_buffer=1))
    s.traffic_until(c + 450)
    s.fill_slot(0, random_source(rng))
    s.fill_window(1, picture(65), (0, 0), addresses=range(0, 256, 5))
    s.traffic_until(c + 600)
    s.reset(4)
    s.enumerate()
    s.other_fill()
    s.other_fill()

    # Reset configuration, kept memories
    c = s.cycle + 60
    s.job_at(c, Job(block_x=4, block_y=3, slot=1, colloc_buffer=1, ref0_buffer=0, ref1_buffer=1))
    s.command(swap_word(s.identity), gap=30)
    c += CADENCE
    s.job_at(c, Job(block_x=5, block_y=2, slot=1, ref0_buffer=0, ref1_buffer=0))

    # Configure again and write back what the reset may have cut
    s.configure(AVS2, 3, {0: (1, 2, 0), 1: (3, 4, 0)}, gap=20)
    s.refill_uncertain()
    c = max(s.cycle + 250, c + CADENCE)
    s.job_at(c, Job(block_x=2, block_y=3, slot=0, ref0_buffer=1, ref1_buffer=0))
    s.drain(gap=200)

    # Longer reset with words waiting in the result queue
    c = s.cycle + 100
    s.ready(READY_LOW, 1200, gap=s.gap_to(c - 10))
    s.job_at(c, Job(block_x=3, block_y=3, slot=0))
    s.job_at(c + 400, Job(block_x=4, block_y=4, slot=1))
    s.traffic_until(c + 700)
    s.reset(23)

    # Before the enumerate the instance has no ID and takes nothing. Every ID, its former one
    # included, gets a source word and a collocated entry that the next job would read.
    for identity in range(8):
        s.fill(identity, 5, identity & 3, rng.getrandbits(128))
        s.fill(identity, 7, 2, colloc_entry(colloc_half(17, -9, 1), colloc_half(-5, 3, 0)))
    s.words(job_words(0, Job(block_x=6, block_y=6)))
    s.words(job_words(s.identity, Job(block_x=7, block_y=6)))
    s.other_fill()
    s.enumerate()
    s.configure(H264, 1, {0: (1, 2, 0), 1: (1, 1, 1)}, gap=0)
    s.refill_uncertain()
    c = s.cycle + 250
    s.job_at(c, Job(block_x=2, block_y=4, slot=1, colloc_buffer=1))
    s.traffic_until(c + 200)

    # Minimum resets one cycle apart, then a reset right after enumeration
    s.reset(4)
    s.reset(4, gap=1)
    s.enumerate()
    s.reset(4, gap=1)
    s.enumerate()
    s.configure(H264, 2, {0: (2, 3, 0), 1: (1, 3, 0)})
    s.refill_uncertain()
    c = s.cycle + 250
    s.job_at(c, Job(block_x=5, block_y=5, slot=0, colloc_buffer=1, ref0_buffer=1, ref1_buffer=1))
    s.job_at(c + 400, Job(block_x=3, block_y=5, slot=1))
    s.drain(gap=100)
    s.finish()
    return s


# COMMAND FRAMING

def case_framing():
    s = Stimulus("framing", 6, 707, """
Command framing. Own packets with the unknown opcodes 6 and 7 (with payload words), a job
cut short by a new own header, a job cut short by another ID's header, a job with five extra
payload words, payload words that belong to another ID's packet, other IDs' packets of every
opcode, a repeated enumerate with the same ID that cuts an own job, a lone job header right
before a job, and a job whose three words are spread over 150 cycles with other IDs' fill
words between them. Each valid job must run exactly once, and the cut jobs must produce
nothing. The source words sent after the extra payload words must be written at once, so
the next job is on time.
""")
    rng = s.rng
    pixels = [picture(71), picture(72), picture(73), picture(74)]
    start(s)
    fill_all_windows(s, pixels, [(0, 0)] * 4)
    for bx in range(8):
        s.fill_colloc(0, bx, (rng.randint(-20, 20), rng.randint(-20, 20), 0),
                      (rng.randint(-20, 20), rng.randint(-20, 20), 1))
    s.configure(H264, 2, {0: (1, 3, 0), 1: (2, 3, 0)})
    for slot in range(2):
        s.fill_slot(slot, random_source(rng))
    s.drain()

    me = s.identity
    other = 2
    c = s.cycle + 50
    valid = [Job(block_x=2 + i % 4, block_y=2 + i % 3, slot=i & 1) for i in range(9)]

    def next_job(i, gap=20):
        nonlocal c
        c = max(c + CADENCE, s.cycle + gap + 3)
        s.job_at(c, valid[i])

    # Unknown opcodes with payload
    s.command(header(6, me, 0x12345), gap=10)
    s.command(0x7FFFFFFF)
    s.command(0x00000000)
    s.command(header(7, me, 0x1FFFFFF))
    s.command(0x55555555)
    next_job(0)

    # A job cut by a new own header
    cut = job_words(me, Job(block_x=7, block_y=7, slot=1))
    s.command(cut[0], gap=30)
    s.command(cut[1])
    s.command(codec_word(me, AVS2))
    s.command(swap_word(me), gap=3)
    next_job(1)

    # A job cut by another ID's header
    cut = job_words(me, Job(block_x=6, block_y=6, slot=0))
    s.command(cut[0], gap=30)
    s.command(header(3, other, 0x12))
    s.command(cut[1])
    s.command(cut[2])
    next_job(2)

    # Extra payload words after a complete job, then orphan payload words
    c = max(c + CADENCE, s.cycle + 30)
    s.job_at(c, valid[3])
    for word in (0x0ABCDEF0, 0x00000000, 0x7FFFFFFF, 0x0ABCDEF0, 0x12345678):
        s.command(word)
    s.command(header(5, other, 0x10203))
    s.command(0x1111111)
    s.command(0x2222222)
    s.command(0x3333333, gap=4)
    s.command(0x4444444)

    # New source for the next job, after the extra words. No job holds the slot, so the
    # words are written at once and the job starts on time.
    s.fill_slot(valid[4].slot, random_source(rng), gap=100)
    c = max(c + CADENCE, s.cycle + 23)
    if s.job_at(c, valid[4]).late is not False:
        raise ModelError("framing: the job after the extra payload words must be on time")

    # Other IDs' packets of every opcode, mixed with own configuration
    for opcode in range(1, 8):
        s.command(header(opcode, other, rng.getrandbits(25)), gap=2)
        for _ in range(rng.randrange(4)):
            s.command(rng.getrandbits(31))
    s.command(distance_word(me, 3), gap=2)
    s.command(header(6, me, 0))
    s.command(swap_word(me))
    s.command(header(4, other, 0))
    next_job(5)

    # Enumerate again with the same ID, in the middle of an own packet
    cut = job_words(me, Job(block_x=1, block_y=1, slot=0))
    s.command(cut[0], gap=30)
    s.command(cut[1])
    s.enumerate()
    next_job(6)

    # Truncated packet right before a job header
    c += CADENCE
    s.command(header(5, me, 0), gap=s.gap_to(c - 3))
    s.job_at(c, valid[7])

    # A job whose words are spread out, with fill words of other IDs in between
    c += CADENCE + 30
    spread = job_words(me, valid[8])
    s.command(spread[0], gap=s.gap_to(c - 150))
    s.traffic_until(c - 100)
    s.command(spread[1], gap=20)
    s.traffic_until(c - 1)
    s.command(spread[2], gap=s.gap_to(c))
    s.drain(gap=100)
    s.finish()
    return s


# HOLD WINDOW

def case_hold():
    s = Stimulus("hold", 1, 808, """
Fills during the hold window. Each trial starts a job, then sends new data to one of its
targets (source slot, list-0 buffer, list-1 buffer or collocated buffer) at an offset of
1 to 463 cycles after the job's last word, while the job still holds that target. The job
must see the old data. A second job, 400 cycles after the first or just after the held
word, either reads the same target (and must see the new data) or reads another source slot whose words were sent behind the
held word, so that it has to wait for them. A last phase holds result_ready low so that a
job cannot start, sends a fill to its list-0 buffer after its command, and checks that the
job still sees the old window while the next job sees the new one. Because a held word
blocks the in-order fill FIFO, one run covers one arrival offset per hold window, so the
offsets are spread over the window with most of them near its start and its end.
""")
    rng = s.rng
    pixels = [picture(81), picture(82), picture(83), picture(84)]
    start(s)
    fill_all_windows(s, pixels, [(0, 0)] * 4)
    for buffer in range(2):
        for bx in range(8):
            s.fill_colloc(buffer, bx, (rng.randint(-20, 20), rng.randint(-20, 20), 0),
                          (rng.randint(-20, 20), rng.randint(-20, 20), 1))
    s.configure(H264, 2, {0: (1, 3, 0), 1: (2, 3, 0)})
    for slot in range(2):
        s.fill_slot(slot, random_source(rng))
    s.drain()

    def hit_addresses(job):
        # Six words of rows that the block's patch reads, so that a word written too early
        # changes the result; more would run the sender out of credits behind the held word.
        y = 8 * job.block_y
        rows = [y - 2, y + 1, y + 3, y + 5, y + 7, y + 9]
        return [4 * (row & 63) + ((8 * job.block_x) >> 4) for row in rows]

    offsets = [1, 2, 3, 4, 6, 9, 14, 20, 33, 64, 150, 300, 398, 405, 425, 445, 458, 463]
    kinds = ["slot", "ref0", "ref1", "colloc", "case1"]
    c = s.cycle + 100
    for trial, offset in enumerate(offsets):
        kind = kinds[trial % len(kinds)]
        slot = trial & 1
        buffers = (rng.randrange(2), rng.randrange(2), rng.randrange(2))
        first = Job(block_x=2 + trial % 5, block_y=2 + trial % 3, slot=slot,
                    ref0_buffer=buffers[0], ref1_buffer=buffers[1], colloc_buffer=buffers[2])
        s.job_at(c, first)
        s.traffic_until(c + offset - 1, density=0.3)
        gap = s.gap_to(c + offset)
        if kind == "slot" or kind == "case1":
            if kind == "slot":
                s.fill_slot(slot, random_source(rng), gap=gap)
            else:
                s.fill_window(first.ref0_buffer, picture(900 + trial), (0, 0),
                              addresses=hit_addresses(first)[:1], gap=gap)
                s.fill_slot(slot ^ 1, random_source(rng))
        elif kind == "ref0":
            s.fill_window(first.ref0_buffer, picture(900 + trial), (0, 0),
                          addresses=hit_addresses(first), gap=gap)
        elif kind == "ref1":
            s.fill_window(2 + first.ref1_buffer, picture(900 + trial), (0, 0),
                          addresses=hit_addresses(first), gap=gap)
        else:
            for bx in range(2, 7):
                s.fill_colloc(first.colloc_buffer, bx,
                              (rng.randint(-20, 20), rng.randint(-20, 20), 1),
                              (rng.randint(-20, 20), rng.randint(-20, 20), 0), gap=gap if bx == 2 else 0)
        second_at = max(c + CADENCE, s.cycle + 4)
        if kind == "case1":
            second = Job(block_x=first.block_x, block_y=first.block_y, slot=slot ^ 1,
                         ref0_buffer=first.ref0_buffer ^ 1, ref1_buffer=first.ref1_buffer,
                         colloc_buffer=first.colloc_buffer)
        else:
            second = first
        s.job_at(second_at, second)
        c = second_at + 520

    # A job that cannot start keeps its buffers
    s.drain(gap=100)
    c = s.cycle + 100
    s.job_at(c, Job(block_x=2, block_y=2, slot=0, ref0_buffer=0), late=False)
    s.ready(READY_LOW, 1600, gap=s.gap_to(c + 100))
    s.job_at(c + 400, Job(block_x=3, block_y=2, slot=1, ref0_buffer=0), late=False)
    waiting = Job(block_x=4, block_y=2, slot=0, ref0_buffer=1)
    s.job_at(c + 800, waiting, late=True)
    s.fill_window(1, picture(999), (0, 0), addresses=hit_addresses(waiting), gap=10)
    s.job_at(c + 1200, Job(block_x=4, block_y=2, slot=1, ref0_buffer=1))
    s.drain(gap=100)
    s.finish()
    return s


# WINDOW EDGES

def case_window():
    s = Stimulus("window", 2, 909, """
Patch origins at and one pixel past each window edge, for list 0 (16 x 16 patch) and list 1
(23 x 23 patch), on the left, right, top and bottom edges, all in H.264 and half of them
again in AVS2, and the example of a list-0 vector of +30 pixels for a block at x = 32 in a
window over x = 0 to 63. The collocated vector is chosen so that the scaled vectors put the
patch exactly where wanted. Further blocks sit at the largest block coordinates with windows
at the largest origins, at negative origins, and with the largest collocated vectors, whose
scaled vectors clip to 16 bits and whose candidates wrap. Flagged blocks are still computed
from the window contents with modulo-64 addressing.
""")
    rng = s.rng
    pixels = [picture(91), picture(92), picture(93), picture(94)]
    start(s)
    fill_all_windows(s, pixels, [(0, 0)] * 4)

    # tb = 1, td = 2 gives mvL0 = -k and mvL1 = +k for mvCol = -2k in both codecs
    entries = {0: (1, 2, 0), 1: (1, 1, 1), 2: (-128, 1, 0), 3: (127, 1, 0)}
    for slot in range(2):
        s.fill_slot(slot, random_source(rng))
    s.drain()

    cases = []
    for codec in (H264, AVS2):
        for lane, size, margin in ((0, 16, 2), (1, 23, 16)):
            for axis in (0, 1):
                if codec == AVS2 and axis != lane:
                    continue
                for edge in ("low", "high"):
                    for past in (False, True):
                        cases.append((codec, lane, size, margin, axis, edge, past))

    c = s.cycle + 400
    s.configure(H264, 1, entries, gap=s.gap_to(c - 380))
    current = H264
    bx, by = 3, 2
    window = (1, 8)
    for number, (codec, lane, size, margin, axis, edge, past) in enumerate(cases):
        if codec != current:
            s.command(codec_word(s.identity, codec), gap=s.gap_to(c - 380))
            s.command(swap_word(s.identity), gap=2)
            current = codec

        # Lane 0 patch starts at X + ((mvL0 - 2) >> 2) - 3, lane 1 at X + ((mvL1 - 16) >> 2) - 3
        block_origin = 8 * (bx if axis == 0 else by)
        window_low = 16 * window[0] if axis == 0 else window[1]
        if edge == "low":
            wanted = window_low - (1 if past else 0)
        else:
            wanted = window_low + 64 - size + (1 if past else 0)
        quarter = 4 * (wanted - block_origin + 3) + margin + rng.randrange(4)
        k = quarter if lane == 1 else -quarter
        mv_col = [0, 0]
        mv_col[axis] = -2 * k
        colloc = number & 1
        s.fill_colloc(colloc, bx, (mv_col[0], mv_col[1], 0), (0, 0, 0), gap=s.gap_to(c - 100))
        job = Job(block_x=bx, block_y=by, colloc_buffer=colloc, ref0_buffer=rng.randrange(2),
                  ref1_buffer=rng.randrange(2), slot=rng.randrange(2), origin0=window, origin1=window)
        result = s.job_at(c, job)
        flag = result.window0 if lane == 0 else result.window1
        if flag != past:
            raise ModelError(f"window: lane {lane} axis {axis} {edge} past={past} gave flag {flag}")
        c += CADENCE

    # Block at x = 32 with a list-0 vector of +30 pixels in a window over x = 0..63
    s.configure(H264, 1, {0: (1, 1, 1)}, gap=s.gap_to(c - 380))
    s.fill_colloc(0, 4, (120, 8, 0), (0, 0, 0), gap=s.gap_to(c - 100))
    result = s.job_at(c, Job(block_x=4, block_y=4, colloc_buffer=0, origin0=(0, 0), origin1=(0, 0)))
    if not result.window0:
        raise ModelError("window: the +30 pixel example must set window0")
    c += CADENCE

    # Extremes of coordinates and vectors
    s.configure(H264, 1, entries, gap=s.gap_to(c - 380))
    extremes = [
        (Job(block_x=255, block_y=255, origin0=(127, 2020), origin1=(127, 2020)), (0, 0, 1)),
        (Job(block_x=0, block_y=0, origin0=(-1, -20), origin1=(-2, -30)), (4, -6, 1)),
        (Job(block_x=255, block_y=0, origin0=(-128, -2048), origin1=(127, 2047)), (8191, -8192, 2)),
        (Job(block_x=17, block_y=9, origin0=(0, 0), origin1=(0, 0)), (-8192, 8191, 2)),
        (Job(block_x=17, block_y=9, origin0=(0, 0), origin1=(0, 0)), (-8192, -8192, 3)),
        (Job(block_x=100, block_y=200, origin0=(49, 1590), origin1=(49, 1590)), (-8, 12, 0)),
    ]
    runs = [(H264, extremes), (AVS2, extremes[2:5])]
    number = 0
    for codec, blocks in runs:
        if codec == AVS2:
            s.command(codec_word(s.identity, codec), gap=s.gap_to(c - 380))
            s.command(swap_word(s.identity), gap=2)
        for job, (mx, my, ref_index) in blocks:
            colloc = 1 - (number & 1)
            number += 1
            halves = [(0, 0, 0), (0, 0, 0)]
            halves[job.block_y & 1] = (mx, my, ref_index)
            s.fill_colloc(colloc, job.block_x, halves[0], halves[1], gap=s.gap_to(c - 100))
            s.job_at(c, Job(**{**job.__dict__, "colloc_buffer": colloc}))
            c += CADENCE
    s.drain(gap=100)
    s.finish()
    return s


# REFILL

def case_refill():
    s = Stimulus("refill", 0, 1010, """
Two different fills of every memory. Each of the four window buffers, both collocated
buffers and both source slots is written twice, the second time with the bitwise complement
of the first, so that a model which ORs a write into the old word, or a write that is lost,
changes the result. A job reads each memory after each fill, and a partial rewrite of one
window buffer follows.
""")
    rng = s.rng
    start(s)
    s.configure(H264, 2, {0: (1, 3, 0), 1: (2, 3, 0), 2: (1, 1, 1)})
    first = [picture(101 + t) for t in range(4)]
    second = [(lambda p: (lambda x, y: 255 - p(x, y)))(p) for p in first]
    sources = [random_source(rng) for _ in range(2)]
    collocs = [[((rng.randint(-20, 20), rng.randint(-20, 20), rng.randrange(3)),
                 (rng.randint(-20, 20), rng.randint(-20, 20), rng.randrange(3))) for _ in range(8)]
               for _ in range(2)]

    def complement_half(half):
        mx, my, r = half
        return (-mx - 1, -my - 1, r ^ 1)

    c = s.cycle + 100
    for round_index, pixels in enumerate((first, second)):
        fill_all_windows(s, pixels, [(0, 0)] * 4)
        for buffer in range(2):
            for bx in range(8):
                top, bottom = collocs[buffer][bx]
                if round_index:
                    top, bottom = complement_half(top), complement_half(bottom)
                s.fill_colloc(buffer, bx, top, bottom)
        for slot in range(2):
            pixels_slot = sources[slot] if not round_index else [255 - p for p in sources[slot]]
            s.fill_slot(slot, pixels_slot)
        c = s.cycle + 100
        for i in range(4):
            job = Job(block_x=2 + i, block_y=2 + (i & 1), colloc_buffer=i & 1,
                      ref0_buffer=i & 1, ref1_buffer=(i >> 1) & 1, slot=i & 1)
            s.job_at(c, job)
            c += CADENCE
        s.drain(gap=100)

    # Partial rewrite
    s.fill_window(0, picture(150), (0, 0), addresses=range(1, 256, 2), gap=10)
    c = s.cycle + 100
    s.job_at(c, Job(block_x=3, block_y=3, ref0_buffer=0, ref1_buffer=0))
    s.drain(gap=100)
    s.finish()
    return s


# LARGEST COST

def bent_pattern():
    # (-1) ** popcount(r & c) has every 4 x 4 Hadamard coefficient at magnitude 4
    return [[-1 if bin(r & c).count("1") & 1 else 1 for c in range(4)] for r in range(4)]


def case_maxcost():
    s = Stimulus("maxcost", 3, 1111, """
The largest cost. The source block is 255 and 0 in a 4 x 4 sign pattern whose Hadamard
coefficients all have the same magnitude, and both references hold the opposite pattern at
the integer positions of the direct vectors, so every difference is +255 or -255 and the
direct cost is 32,640, in both codecs. Another block uses flat references, so all 25
candidates tie and the best index must be 0.
""")
    start(s)
    pattern = bent_pattern()

    def source_pixel(x, y):
        return 255 if pattern[y & 3][x & 3] > 0 else 0

    def opposite(x, y):
        return 255 - source_pixel(x, y)

    s.configure(H264, 2, {0: (1, 1, 1), 1: (2, 4, 0), 2: (0, 0, 0)})
    for target in range(4):
        s.fill_window(target, opposite, (0, 0))
    source = [source_pixel(i, j) for j in range(8) for i in range(8)]
    s.fill_slot(0, source)
    s.fill_slot(1, source)
    # Vectors in whole multiples of 4 pixels keep the pattern aligned: a copy, a zero
    # vector, and a scaled pair that comes out at (-32, 16) and (32, -16) in both codecs
    s.fill_colloc(0, 2, (16, -16, 0), (0, 0, 2))
    s.fill_colloc(0, 3, (-64, 32, 1), (8, 8, 1))
    s.drain()

    c = s.cycle + 100
    for codec in (H264, AVS2):
        if codec == AVS2:
            s.command(codec_word(s.identity, AVS2), gap=s.gap_to(c - 300))
            s.command(swap_word(s.identity), gap=2)
        for bx, by in ((2, 2), (2, 3), (3, 2)):
            result = s.job_at(c, Job(block_x=bx, block_y=by, slot=by & 1))
            if result.direct_cost != 32640:
                raise ModelError(f"maxcost: direct cost {result.direct_cost}")
            c += CADENCE

    # Flat references: every candidate ties
    s.drain(gap=50)
    for target in range(4):
        s.fill_window(target, flat(128), (0, 0))
    c = s.cycle + 100
    result = s.job_at(c, Job(block_x=3, block_y=3, slot=1))
    if result.best_index != 0 or len(set(result.costs)) != 1:
        raise ModelError("maxcost: flat references must tie every candidate")
    s.drain(gap=100)
    s.finish()
    return s


# PASS-THROUGH

def case_passthrough():
    s = Stimulus("passthrough", 7, 1212, """
Pass-through. The DUT is enumerated as instance 7, so its east copy of the enumerate packet
carries instance 0. Other IDs' fill and command words, with random data in every bit and
every target and address, fill almost every cycle in long bursts, on both buses in turn.
A few own jobs run in between, and the testbench compares every east word with the west
word one cycle earlier.
""")
    rng = s.rng
    start(s)
    pixels = [picture(121), picture(122), picture(123), picture(124)]
    fill_all_windows(s, pixels, [(0, 0)] * 4)
    for bx in range(8):
        s.fill_colloc(0, bx, (rng.randint(-20, 20), rng.randint(-20, 20), 0),
                      (rng.randint(-20, 20), rng.randint(-20, 20), 0))
    s.configure(AVS2, 2, {0: (1, 3, 0)})
    s.fill_slot(0, random_source(rng))
    s.fill_slot(1, random_source(rng))
    s.drain()

    def other_command():
        other = rng.choice(s.others)
        opcode = rng.randrange(1, 8)
        s.command(header(opcode, other, rng.getrandbits(25)))
        for _ in range(rng.randrange(4)):
            s.command(rng.getrandbits(31))

    c = s.cycle + 100
    for block in range(6):
        s.job_at(c, Job(block_x=2 + block, block_y=2, slot=block & 1))
        end = c + CADENCE - 40
        while s.cycle < end:
            if rng.random() < 0.7:
                s.other_fill()
            else:
                other_command()
        c += CADENCE
    s.drain(gap=100)
    s.finish()
    return s


# RATE TERM SCENES

def ramp(x, y):
    # One plane of slope 8 per pixel in x and y over each 16 x 16 tile starting 4 pixels left
    # of and above a block at even coordinates, which holds every sample that a candidate of
    # such a block reads. Against the ramp plus an offset t, candidate (dx, dy) then costs
    # exactly 32 |t - dx - dy| in both codecs.
    return 7 + 8 * ((x - 12) & 15) + 8 * ((y - 12) & 15)


def ramp_source(block_x, block_y, offset):
    return [ramp(8 * block_x + i, 8 * block_y + j) + offset for j in range(8) for i in range(8)]


def ramp_costs(offset):
    return [32 * abs(offset - sum(candidate_delta(k))) for k in range(25)]


def choice(costs, lambdas):
    # lambdas[k] scores candidate k, so a per-candidate list models a lambda taken from
    # the wrong block for part of the loop
    score = [costs[k] + rate_term(lambdas[k], k) for k in range(25)]
    best = min(range(25), key=lambda k: (score[k], k))
    return best, rate_term(lambdas[best], best)


def uniform(rate_lambda):
    return [rate_lambda] * 25


def mixed(rate_lambda, other, candidates):
    lambdas = uniform(rate_lambda)
    for k in candidates:
        lambdas[k] = other
    return lambdas


def tied(costs, rate_lambda):
    score = [cost + rate_term(rate_lambda, k) for k, cost in enumerate(costs)]
    return score.count(min(score))


def scores_of(result):
    return [cost + rate_term(result.rate_lambda, k) for k, cost in enumerate(result.costs)]


def outcome(result):
    return result.best_index, result.best_rate


def require_distinct(name, result, lambdas):
    for other in lambdas:
        if other != result.rate_lambda and choice(result.costs, uniform(other)) == outcome(result):
            raise ModelError(f"{name}: job {result.sequence} gives the same best word with "
                             f"lambda {other} as with its own {result.rate_lambda}")


def require_ramp(name, result, offset):
    if result.costs != ramp_costs(offset) or result.window0 or result.window1:
        raise ModelError(f"{name}: job {result.sequence} is not a clean ramp block")


RAMP_BLOCKS = ((2, 2), (4, 2), (2, 4), (4, 4), (6, 6), (6, 2), (2, 6))
TAIL = evaluation_order()[-3:]
HEAD = evaluation_order()[:3]


def rate_scene(s, codec=H264, seeds=(131, 132)):
    # Buffers 0 hold the ramp for both lists and buffers 1 a texture. Ramp blocks read
    # collocated buffer 0 (zero vectors, no-scaling entry 0), texture blocks buffer 1
    # (scaled entry 1, list-1 ratio 2).
    start(s)
    s.fill_window(0, ramp, (0, 0))
    s.fill_window(2, ramp, (0, 0))
    s.fill_window(1, picture(seeds[0]), (0, 0))
    s.fill_window(3, picture(seeds[1]), (0, 0))
    for bx in (2, 4, 6):
        s.fill_colloc(0, bx, (0, 0, 0), (0, 0, 0))
    for bx in range(2, 6):
        s.fill_colloc(1, bx, (s.rng.randint(-12, 12), s.rng.randint(-12, 12), 1),
                      (s.rng.randint(-12, 12), s.rng.randint(-12, 12), 1))
    s.configure(codec, 2, {0: (1, 1, 1), 1: (1, 3, 0)})


def ramp_job(block, slot):
    return Job(block_x=block[0], block_y=block[1], slot=slot)


def texture_job(block, slot):
    return Job(block_x=block[0], block_y=block[1], colloc_buffer=1, ref0_buffer=1,
               ref1_buffer=1, slot=slot)


def candidate_source(s, job, index):
    # The bi-prediction of one candidate under the active configuration, so that its cost is 0
    config = s.model.active
    storage = s.model.storage
    mv_col, ref_index = unpack_colloc(storage.colloc[job.colloc_buffer][job.block_x], job.block_y & 1)
    entry = config.table[ref_index]
    direct, mv0, mv1 = scale_vectors(config.codec, mv_col, entry, config.dist1)
    delta1, delta2, _ = list1_deltas(direct, entry.tb, config.dist1, entry.quotient)
    dx, dy = candidate_delta(index)
    v0 = (mv0[0] + dx, mv0[1] + dy)
    v1 = (mv1[0] + delta_copy(dx, delta1, delta2), mv1[1] + delta_copy(dy, delta1, delta2))
    pred0 = predict(config.codec, storage.windows[job.ref0_buffer], job.block_x, job.block_y, v0)
    pred1 = predict(config.codec, storage.windows[2 + job.ref1_buffer], job.block_x, job.block_y, v1)
    return bipred(pred0, pred1)


def require_fixed(name, result, index):
    # A texture block whose chosen candidate is index for every lambda, so its rate field
    # is lambda x (|dx| + |dy|) over the whole range
    others = min(cost for k, cost in enumerate(result.costs) if k != index)
    if result.costs[index] != 0 or others <= MAX_RATE or result.window0 or result.window1:
        raise ModelError(f"{name}: job {result.sequence} does not fix candidate {index}")


def run_schedule(s, events):
    # events are (cycle, action), each action issuing its records from a gap
    for cycle, action in sorted(events, key=lambda event: event[0]):
        action(s.gap_to(cycle))


# RATE AGAINST SWAP

def case_rate_swap():
    s = Stimulus("rate_swap", 3, 1301, """
RATE and SWAP at every offset of a block's life. After each of six ramp-block jobs, 470
consecutive cycles carry RATE, RATE and SWAP packets, rotated so that each kind lands at
every offset from 1 to 470 cycles after the job's last word: between the last word and the
start, in the candidate loop, around the best word and after it. Every RATE in the loop
carries a lambda other than the running job's, so a job that took a lambda from any packet
behind it reports another best word. Each next job must take the lambda of the last RATE
ahead of the last SWAP before it, while a RATE after that SWAP leaves a different shadow
lambda. In every other trial the RATE and SWAP for the next job arrive in the two cycles
right before its header. The ramp blocks choose candidate (+2, +2) or (-2, -2) with a rate
term of 4 lambda for lambda below 32, and (0, 0) or the tie at 32 above it, so every wrong
lambda is visible.
""")
    s.rate_lines = True
    rng = s.rng
    rate_scene(s)
    offsets = {0: 4, 1: -4}
    jobs = [ramp_job((2, 2), 0), ramp_job((4, 4), 1)]
    s.fill_slot(0, ramp_source(2, 2, offsets[0]))
    s.fill_slot(1, ramp_source(4, 4, offsets[1]))
    s.command(rate_word(s.identity, 9))
    s.command(swap_word(s.identity))
    s.drain()

    kinds = ["rate", "rate", "swap"]
    trials = 6
    c = s.cycle + 100
    results = []
    for trial in range(trials + 1):
        slot = trial & 1
        result = s.job_at(c, jobs[slot])
        results.append((result, slot))
        if trial == trials:
            break
        current = result.rate_lambda
        stretch = [kinds[(offset + trial) % 3] for offset in range(1, 471)]
        last_swap = max(i for i, kind in enumerate(stretch) if kind == "swap")
        decisive = max(i for i, kind in enumerate(stretch[:last_swap]) if kind == "rate")
        following = rng.choice([v for v in range(32) if v != current])
        for i, kind in enumerate(stretch):
            if kind == "swap":
                s.command(swap_word(s.identity))
                continue
            if i == decisive:
                value = following
            else:
                value = rng.choice([v for v in range(MAX_LAMBDA + 1) if v not in (current, following)])
            s.command(rate_word(s.identity, value))
        if trial & 1:
            # The lambda for the next job arrives right before its header instead
            following = rng.choice([v for v in range(32) if v not in (current, following)])
            s.command(rate_word(s.identity, following))
            s.command(swap_word(s.identity))
            c = s.cycle + 3
        else:
            c = s.cycle + 30 + 2

    for result, slot in results:
        require_ramp(s.name, result, offsets[slot])
        require_distinct(s.name, result, range(MAX_LAMBDA + 1))
    s.drain(gap=100)
    s.finish()
    return s


# OVERLAPPING BLOCKS

def case_rate_overlap():
    s = Stimulus("rate_overlap", 5, 1302, """
Overlapping blocks with different lambdas. Fourteen ramp-block jobs arrive exactly 400
cycles apart, and a RATE and SWAP between each two jobs give every job a lambda other than
its neighbours', so block n's last candidates are scored while block n+1 has started
with its own lambda. The pair arrives 3 to 370 cycles after the earlier job's last word
(390 for the last pair, right before the next header), and the next block's source is
written in the same gap. The blocks choose (+2, 0), (+2, +1) and (+2, +2), which are
scored last, or (0, -2) and (0, -1), which are scored first after (0, 0). Each lambda is chosen so that scoring the last three candidates of a
block with the next block's lambda, or the first three with the previous block's lambda,
changes its best word. Last, result_ready is held low for 1,000 cycles from before the
first block's best word, so that both result contexts hold a finished block with its own
rate term until the words leave.
""")
    s.rate_lines = True
    rng = s.rng
    rate_scene(s)
    offsets = [4, 3, 2, -2, -1, 4, -4, 3, -2, 4, 2, -1, 3, 4]
    pair_offsets = [3, 40, 120, 250, 330, 370]

    # Lambdas: each neighbour must show in the tail of a block that ends in the last column
    # and in the head of a block that chooses from the first column
    lambdas = [rng.randrange(32)]
    for n in range(1, len(offsets)):
        for _ in range(1000):
            value = rng.randrange(MAX_LAMBDA + 1)
            previous = lambdas[-1]
            costs_previous = ramp_costs(offsets[n - 1])
            costs_next = ramp_costs(offsets[n])
            tail = (choice(costs_previous, uniform(previous))
                    != choice(costs_previous, mixed(previous, value, TAIL)))
            head = (choice(costs_next, uniform(value))
                    != choice(costs_next, mixed(value, previous, HEAD)))
            apart = (choice(costs_previous, uniform(previous)) != choice(costs_previous, uniform(value))
                     and choice(costs_next, uniform(previous)) != choice(costs_next, uniform(value)))
            if apart and (tail or offsets[n - 1] not in (2, 3, 4)) and (head or offsets[n] not in (-2, -1)):
                lambdas.append(value)
                break
        else:
            raise ModelError("rate_overlap: no lambda separates the neighbours")

    blocks = [RAMP_BLOCKS[n % len(RAMP_BLOCKS)] for n in range(len(offsets))]
    for slot in (0, 1):
        s.fill_slot(slot, ramp_source(*blocks[slot], offsets[slot]))
    s.command(rate_word(s.identity, lambdas[0]))
    s.command(swap_word(s.identity))
    s.drain()

    c = s.cycle + 100
    results = []
    for n in range(len(offsets)):
        results.append(s.job_at(c, ramp_job(blocks[n], n & 1)))
        if n + 1 == len(offsets):
            break
        events = []
        pair = pair_offsets[n % len(pair_offsets)]
        if n + 2 == len(offsets):
            # Last pair right before the header, so the start may slip and late is left open
            pair = 390

        def send_pair(gap, value=lambdas[n + 1]):
            s.command(rate_word(s.identity, value), gap)
            s.command(swap_word(s.identity))

        events.append((c + pair, send_pair))
        if n >= 1:
            # The slot of block n+1 is free once block n-1's best word has left
            fill_at = c + 180 if pair < 180 else c + 150
            source = ramp_source(*blocks[n + 1], offsets[n + 1])
            events.append((fill_at, lambda gap, slot=(n + 1) & 1, source=source: s.fill_slot(slot, source, gap)))
        run_schedule(s, events)
        c += CADENCE

    for n, result in enumerate(results):
        require_ramp(s.name, result, offsets[n])
        if result.rate_lambda != lambdas[n]:
            raise ModelError(f"rate_overlap: job {n} has lambda {result.rate_lambda}")
        require_distinct(s.name, result, lambdas[max(0, n - 1):n + 2])

    # Both result contexts hold a finished block while result_ready is low
    s.drain(gap=100)
    stalled = [5, 18, 2]
    s.fill_slot(0, ramp_source(2, 2, 4))
    s.fill_slot(1, ramp_source(4, 4, 4))
    c = s.cycle + 400
    s.command(rate_word(s.identity, stalled[0]), gap=s.gap_to(c - 300))
    s.command(swap_word(s.identity))
    first = s.job_at(c, ramp_job((2, 2), 0), late=False)
    s.ready(READY_LOW, 1000, gap=s.gap_to(c + 100))
    s.command(rate_word(s.identity, stalled[1]), gap=s.gap_to(c + 200))
    s.command(swap_word(s.identity))
    second = s.job_at(c + CADENCE, ramp_job((4, 4), 1))
    s.command(rate_word(s.identity, stalled[2]), gap=s.gap_to(c + 1300))
    s.command(swap_word(s.identity))
    third = s.job_at(c + 1600, ramp_job((2, 2), 0))
    for result, rate_lambda in zip((first, second, third), stalled):
        require_ramp(s.name, result, 4)
        if result.rate_lambda != rate_lambda:
            raise ModelError(f"rate_overlap: stalled job {result.sequence} has lambda {result.rate_lambda}")
        require_distinct(s.name, result, stalled)
    s.drain(gap=100)
    s.finish()
    return s


# LARGEST COST AND SCORE

def case_rate_maxcost():
    s = Stimulus("rate_maxcost", 6, 1303, """
The largest cost and score with lambda 63. Windows and source are the sign pattern of the
maxcost case. With the no-scaling entry, a collocated vector of (-2, -2) or (14, 14)
quarter pels puts candidate (+2, +2) on whole pixels in step with the pattern, so its cost is
32,640 and its J 32,892, the largest that the arithmetic gives, while every other candidate
scores less. A J held in 15 bits, or compared as signed, would wrap and make that candidate
the best. A zero vector gives a direct cost of 32,640, which no lambda changes. Both codecs
are run, and the codec change reuses the shadow lambda 63. Texture blocks whose source is
the bi-prediction of one corner candidate then report the largest rate term, 252, and the
other corners and edges report 189 and 126.
""")
    s.rate_lines = True
    rng = s.rng
    start(s)
    pattern = bent_pattern()

    def source_pixel(x, y):
        return 255 if pattern[y & 3][x & 3] > 0 else 0

    def opposite(x, y):
        return 255 - source_pixel(x, y)

    s.configure(H264, 2, {0: (1, 1, 1), 1: (1, 3, 0)}, swap=False)
    s.command(rate_word(s.identity, MAX_LAMBDA))
    s.command(swap_word(s.identity))
    s.fill_window(0, opposite, (0, 0))
    s.fill_window(2, opposite, (0, 0))
    s.fill_window(1, picture(133), (0, 0))
    s.fill_window(3, picture(134), (0, 0))
    source = [source_pixel(i, j) for j in range(8) for i in range(8)]
    s.fill_slot(0, source)
    s.fill_colloc(0, 2, (-2, -2, 0), (14, 14, 0))
    s.fill_colloc(0, 3, (0, 0, 0), (-2, -2, 0))
    for bx in range(2, 6):
        s.fill_colloc(1, bx, (rng.randint(-12, 12), rng.randint(-12, 12), 1),
                      (rng.randint(-12, 12), rng.randint(-12, 12), 1))
    s.drain()

    c = s.cycle + 100
    for codec in (H264, AVS2):
        if codec == AVS2:
            s.command(codec_word(s.identity, AVS2), gap=s.gap_to(c - 300))
            s.command(swap_word(s.identity), gap=2)
        for bx, by in ((2, 2), (2, 3), (3, 2), (3, 3)):
            result = s.job_at(c, Job(block_x=bx, block_y=by, slot=0))
            if (bx, by) == (3, 2):
                if result.direct_cost != MAX_COST:
                    raise ModelError(f"rate_maxcost: direct cost {result.direct_cost}")
            else:
                scores = scores_of(result)
                wrapped = [score & 0x7FFF for score in scores]
                signed = [score - 0x10000 if score & 0x8000 else score for score in scores]
                if scores[24] != MAX_SCORE or result.best_index == 24:
                    raise ModelError(f"rate_maxcost: block ({bx}, {by}) scores {scores[24]}")
                for bad in (wrapped, signed):
                    if min(range(25), key=lambda k: (bad[k], k)) != 24:
                        raise ModelError(f"rate_maxcost: block ({bx}, {by}) misses a wrap")
            c += CADENCE

    # Rate terms of 252, 189 and 126 from texture blocks
    s.command(codec_word(s.identity, H264), gap=s.gap_to(c - 300))
    s.command(swap_word(s.identity), gap=2)
    corners = [(0, (3, 3)), (4, (2, 4)), (20, (4, 2)), (24, (5, 5)), (19, (3, 4)), (3, (4, 3)), (14, (2, 2))]
    for n, (index, block) in enumerate(corners):
        job = texture_job(block, (n + 1) & 1)
        s.fill_slot((n + 1) & 1, candidate_source(s, job, index), gap=s.gap_to(c - 250))
        result = s.job_at(c, job)
        require_fixed(s.name, result, index)
        if result.best_rate != MAX_LAMBDA * delta_length(index):
            raise ModelError(f"rate_maxcost: rate term {result.best_rate} for candidate {index}")
        c += CADENCE
    s.drain(gap=100)
    s.finish()
    return s


# TIES IN J

def case_rate_ties():
    s = Stimulus("rate_ties", 0, 1304, """
Ties in J. On the ramp blocks, candidate (dx, dy) costs 32 |t - dx - dy|, so each pair of
source offset t and lambda below gives a known set of candidates with equal J. Equal J with
equal costs at different indices: (0, -1) against (-1, 0), (+1, 0) against (0, +1), and
three-way and two-way ties in the first and last columns, where the lower index is scored
after the higher one. Equal J with different costs at lambda 32: nine candidates tie with
costs from 0 to 128, and the lowest index wins whether it has the highest cost, (0, 0), or
the lowest, (-2, -2). With lambda 0 the five candidates on the anti-diagonal tie at cost 0,
as in release 1.1. The first half runs in H.264, the second in AVS2.
""")
    s.rate_lines = True
    rate_scene(s)
    plan = [
        (-4, 32, 0), (4, 32, 12), (1, 32, 12), (-1, 32, 7), (1, 17, 13), (2, 9, 14),
        (3, 25, 19), (-3, 11, 1), (-2, 30, 2), (-1, 1, 7), (0, 0, 4), (0, 63, 12),
        (-4, 32, 0), (4, 32, 12), (1, 32, 12), (-1, 32, 7), (1, 28, 13), (2, 4, 14),
    ]
    blocks = [RAMP_BLOCKS[n % len(RAMP_BLOCKS)] for n in range(len(plan))]
    for slot in (0, 1):
        s.fill_slot(slot, ramp_source(*blocks[slot], plan[slot][0]))
    s.drain()

    c = s.cycle + 400
    half = len(plan) // 2
    for n, (offset, rate_lambda, winner) in enumerate(plan):
        if n == half:
            s.command(codec_word(s.identity, AVS2), gap=s.gap_to(c - 330))
        s.command(rate_word(s.identity, rate_lambda), gap=s.gap_to(c - 300))
        s.command(swap_word(s.identity), gap=3)
        if n >= 2:
            s.fill_slot(n & 1, ramp_source(*blocks[n], offset), gap=s.gap_to(c - 250))
        result = s.job_at(c, ramp_job(blocks[n], n & 1))
        require_ramp(s.name, result, offset)
        if result.best_index != winner or (rate_lambda != MAX_LAMBDA and tied(result.costs, rate_lambda) < 2):
            raise ModelError(f"rate_ties: job {n} chose {result.best_index} without the planned tie")
        c += CADENCE
    s.drain(gap=100)
    s.finish()
    return s


# RATE FRAMING

def case_rate_framing():
    s = Stimulus("rate_framing", 4, 1305, """
RATE framing. A RATE with three payload words, one of them with every lambda bit set; a
RATE header with every other field bit set; a job cut after its first payload word by an
own RATE, and a job header cut by an own RATE, each followed by the job's stray words; an
own job cut by another ID's RATE; another ID's RATE and SWAP; opcode 7 with a lambda-like
field and payload, followed by a SWAP; a RATE without a SWAP; two RATEs before one SWAP,
and a RATE behind that SWAP. Each valid job runs once with the lambda that the packets
ahead of it activate, the cut jobs produce nothing, and every discarded word returns its
credit. Last, a TABLE packet, a RATE and a job arrive in three consecutive cycles twice,
and the job must be on time because a RATE does not wait for a ratio division. The ramp
blocks report 4 lambda as their rate term for lambda below 32.
""")
    s.rate_lines = True
    rate_scene(s)
    me = s.identity
    other = 1
    s.fill_slot(0, ramp_source(2, 2, 4))
    s.fill_slot(1, ramp_source(4, 4, -4))
    s.drain()

    expected = []
    c = s.cycle + 50

    def job(n, gap=20, late="auto"):
        nonlocal c
        c = max(c + CADENCE, s.cycle + gap + 3)
        result = s.job_at(c, ramp_job(((2, 2), (4, 4))[n & 1], n & 1), late=late)
        expected.append(result)
        return result

    # Payload words after a RATE
    s.command(rate_word(me, 5), gap=10)
    for word in (0x7FFFFFFF, 0x01F80000, 0x00000000):
        s.command(word)
    s.command(swap_word(me))
    job(0)

    # Every field bit set besides lambda
    s.command(header(6, me, (0x1FFFFFF & ~(MAX_LAMBDA << 19)) | (9 << 19)), gap=30)
    s.command(swap_word(me))
    job(1)

    # A job cut by an own RATE after its first payload word, then the stray word
    cut = job_words(me, Job(block_x=6, block_y=6, slot=0))
    s.command(cut[0], gap=30)
    s.command(cut[1])
    s.command(rate_word(me, 13))
    s.command(swap_word(me))
    s.command(cut[2])
    job(2)

    # A job header cut by an own RATE, then both stray words
    cut = job_words(me, Job(block_x=2, block_y=6, slot=1))
    s.command(cut[0], gap=30)
    s.command(rate_word(me, 17))
    s.command(cut[1])
    s.command(cut[2])
    s.command(swap_word(me))
    job(3)

    # Another ID's RATE cuts an own job, and another ID's RATE and SWAP change nothing here
    cut = job_words(me, Job(block_x=6, block_y=2, slot=0))
    s.command(cut[0], gap=30)
    s.command(rate_word(other, 40))
    s.command(cut[1])
    s.command(cut[2])
    s.command(swap_word(other))
    s.command(rate_word(other, 22), gap=5)
    s.command(swap_word(me))
    job(4)

    # Opcode 7 with a lambda-like field and payload, then a SWAP
    s.command(header(7, me, 21 << 19), gap=30)
    s.command(0x00A80000)
    s.command(0x7FFFFFFF)
    s.command(swap_word(me))
    job(5)

    # RATE without a SWAP, then the SWAP
    s.command(rate_word(me, 25), gap=30)
    job(6)
    s.command(swap_word(me), gap=30)
    job(7)

    # Two RATEs before a SWAP, and one behind it
    s.command(rate_word(me, 3), gap=30)
    s.command(rate_word(me, 29))
    s.command(swap_word(me))
    s.command(rate_word(me, 30))
    job(8)
    s.command(swap_word(me), gap=30)
    job(9)

    # RATE of lambda 0 right before a job header
    s.command(rate_word(me, 0), gap=s.gap_to(c + CADENCE - 4))
    s.command(swap_word(me))
    job(10, gap=0)

    # A RATE right behind a TABLE packet does not wait for its ratio division, so the job
    # right behind the RATE starts on time. Entries 9 and 10 are read by no job.
    s.drain(gap=100)
    c = s.cycle
    for n, value in enumerate((14, 27)):
        s.command(table_word(me, 9 + n, 1 + n, 3), gap=s.gap_to(c + CADENCE - 4))
        s.command(rate_word(me, value))
        job(11 + 2 * n, gap=0, late=False)
        s.command(swap_word(me), gap=30)
        job(12 + 2 * n)

    plan = [5, 9, 13, 17, 17, 17, 17, 25, 29, 30, 0, 0, 14, 14, 27]
    got = [result.rate_lambda for result in expected]
    if got != plan:
        raise ModelError(f"rate_framing: lambdas {got}, planned {plan}")
    for n, result in enumerate(expected):
        require_ramp(s.name, result, (4, -4)[n & 1])
        require_distinct(s.name, result, plan + [40, 21, 22, 3, 63])
    s.drain(gap=100)
    s.finish()
    return s


# RESET WITH A LAMBDA

def case_rate_reset():
    s = Stimulus("rate_reset", 2, 1306, """
Reset with a non-zero lambda. Active lambda 21 and shadow lambda 11 are set, two jobs run
with other IDs' words passing, and a RATE of 45 with its SWAP arrives just before a 4-cycle
reset that cuts the second block. The instance is enumerated in the first cycle after the
reset. Its next job, with no SWAP ahead of it, must run with an active lambda of 0, and the
job after a lone SWAP with a shadow lambda of 0. The testbench's own words during each reset
include RATE headers for every ID, which must not be taken. A RATE and SWAP then show the
term working again, a second reset with result_ready low follows, and two minimum resets one
cycle apart end with a job on lambda 0. The reset configuration (every table entry zero)
copies the zero collocated vector, so the ramp blocks keep their costs.
""")
    s.rate_lines = True
    rng = s.rng
    rate_scene(s)
    s.fill_slot(0, ramp_source(2, 2, 4))
    s.fill_slot(1, ramp_source(4, 4, -4))
    s.command(rate_word(s.identity, 21))
    s.command(swap_word(s.identity))
    s.command(rate_word(s.identity, 11))
    s.drain()
    jobs = [ramp_job((2, 2), 0), ramp_job((4, 4), 1)]
    wrong = [21, 11, 45, 7, 33]
    checked = []

    # Reset in mid-traffic, with a RATE and SWAP just before it
    c = s.cycle + 100
    s.traffic_until(c - 2)
    checked.append((s.job_at(c, jobs[0]), 21))
    s.traffic_until(c + 400 - 2)
    s.job_at(c + 400, jobs[1])
    s.traffic_until(c + 560)
    s.command(rate_word(s.identity, 45))
    s.command(swap_word(s.identity))
    s.other_fill()
    s.reset(4)
    s.enumerate()
    s.other_fill()

    # Active lambda after reset, then the shadow one through a lone SWAP
    c = s.cycle + 60
    checked.append((s.job_at(c, jobs[0]), 0))
    s.command(swap_word(s.identity), gap=30)
    c += CADENCE
    checked.append((s.job_at(c, jobs[1]), 0))

    # The term again, then a reset with words waiting in the result queue
    s.command(rate_word(s.identity, 7), gap=30)
    s.command(swap_word(s.identity))
    c += CADENCE
    checked.append((s.job_at(c, jobs[0]), 7))
    s.drain(gap=100)
    c = s.cycle + 100
    s.ready(READY_LOW, 1200, gap=s.gap_to(c - 10))
    s.job_at(c, jobs[1])
    s.command(rate_word(s.identity, 33), gap=20)
    s.command(swap_word(s.identity))
    s.job_at(c + 400, jobs[0])
    s.traffic_until(c + 700)
    s.reset(23)
    s.enumerate()
    s.refill_uncertain()
    c = s.cycle + 250
    checked.append((s.job_at(c, jobs[1]), 0))
    s.traffic_until(c + 200)

    # Minimum resets one cycle apart
    s.command(rate_word(s.identity, 7), gap=5)
    s.command(swap_word(s.identity))
    s.reset(4)
    s.reset(4, gap=1)
    s.enumerate()
    s.command(swap_word(s.identity), gap=rng.randrange(4))
    s.refill_uncertain()
    c = s.cycle + 250
    checked.append((s.job_at(c, jobs[0]), 0))

    for result, rate_lambda in checked:
        if result.rate_lambda != rate_lambda:
            raise ModelError(f"rate_reset: job {result.sequence} has lambda {result.rate_lambda}")
        require_ramp(s.name, result, (4, -4)[result.job.slot])
        require_distinct(s.name, result, wrong + [0])
    s.drain(gap=100)
    s.finish()
    return s


# LAMBDA RANGE

def case_rate_lambdas():
    s = Stimulus("rate_lambdas", 1, 1307, """
Lambda over its range. Texture blocks whose source is the bi-prediction of one candidate,
with every other candidate more than 252 above it, choose that candidate for any lambda, so
the rate term is lambda times its length 1 to 4. Lambda takes 0, every single bit, 63 and
mixed values, with the scaled entry (list-1 ratio 2) in both codecs. Ramp blocks then check
the change of choice between lambda 31, 32 and 33, and a RATE of 63 is followed by one of
0 before their SWAP.
""")
    s.rate_lines = True
    rng = s.rng
    rate_scene(s)
    s.drain()

    indices = [13, 18, 19, 24, 0, 6, 21, 3, 11, 22, 9, 15]
    lambdas = [1, 2, 4, 8, 16, 32, 63, 0, 42, 21, 55, 38]
    blocks = [(3, 3), (4, 3), (3, 4), (4, 4), (2, 3), (5, 4)]
    c = s.cycle + 400
    for n, (index, rate_lambda) in enumerate(zip(indices, lambdas)):
        if n == len(indices) // 2:
            s.command(codec_word(s.identity, AVS2), gap=s.gap_to(c - 340))
        s.command(rate_word(s.identity, rate_lambda), gap=s.gap_to(c - 300))
        s.command(swap_word(s.identity), gap=2)
        job = texture_job(blocks[n % len(blocks)], n & 1)
        s.fill_slot(n & 1, candidate_source(s, job, index), gap=s.gap_to(c - 250))
        result = s.job_at(c, job)
        require_fixed(s.name, result, index)
        if result.best_rate != rate_lambda * delta_length(index):
            raise ModelError(f"rate_lambdas: job {n} rate term {result.best_rate}")
        c += CADENCE

    # Threshold on the ramp
    s.command(codec_word(s.identity, H264), gap=s.gap_to(c - 340))
    for n, (rate_lambda, winner) in enumerate(((31, 24), (32, 12), (33, 12), (0, 24))):
        if rate_lambda == 0:
            s.command(rate_word(s.identity, MAX_LAMBDA), gap=s.gap_to(c - 302))
        s.command(rate_word(s.identity, rate_lambda), gap=s.gap_to(c - 300))
        s.command(swap_word(s.identity), gap=2)
        block = RAMP_BLOCKS[n]
        s.fill_slot(n & 1, ramp_source(*block, 4), gap=s.gap_to(c - 250))
        result = s.job_at(c, ramp_job(block, n & 1))
        require_ramp(s.name, result, 4)
        if result.best_index != winner:
            raise ModelError(f"rate_lambdas: ramp job with lambda {rate_lambda} chose {result.best_index}")
        c += CADENCE
    s.drain(gap=100)
    s.finish()
    return s


# SHADOW WRITES WITHOUT A SWAP

def case_rate_shadow():
    s = Stimulus("rate_shadow", 7, 1308, """
Shadow writes without a SWAP. All 16 table entries are made active with tb values that set
every magnitude bit of the ratio division (1 to 127, both signs) and a list-1 distance of
60, so the list-1 copies depend on each bit of q. Before each of 16 jobs, one for every
entry, that entry's shadow copy is rewritten, and the shadow codec, distance and lambda
change as well, with no SWAP. Each job must still run on the active copy, which gives
other vectors, list-1 copies or best word than the shadow copy would. A SWAP then makes
the shadow copy active, and four jobs read the rewritten entries.
""")
    s.rate_lines = True
    rng = s.rng
    start(s)
    s.fill_window(1, picture(141), (0, 0))
    s.fill_window(3, picture(142), (0, 0))
    for slot in (0, 1):
        s.fill_slot(slot, random_source(rng))

    magnitudes = [1, 2, 3, 5, 9, 17, 33, 65, 127, 7, 19, 48, 100, 12, 24, 6]
    signs = [1, -1] * 8
    active = {r: (signs[r] * magnitudes[r], min(127, 2 * magnitudes[r] + 1), 0) for r in range(16)}
    shadow = {r: (signs[r] * rng.randint(1, 4), rng.randint(5, 9), 0) for r in range(16)}
    s.configure(H264, 60, active, swap=False)
    s.command(rate_word(s.identity, 20))
    s.command(swap_word(s.identity))

    # Entry 8 b + 2 (bx - 2) + half of collocated buffer b
    placements = []
    for buffer in (0, 1):
        for bx in range(2, 6):
            halves = []
            for half in (0, 1):
                placements.append((buffer, bx, half))
                halves.append((rng.choice([-11, -7, 9, 13]), rng.choice([-10, -6, 8, 12]),
                               8 * buffer + 2 * (bx - 2) + half))
            s.fill_colloc(buffer, bx, halves[0], halves[1])
    s.drain()

    def job_for(entry, slot):
        buffer, bx, half = placements[entry]
        return Job(block_x=bx, block_y=2 + half, colloc_buffer=buffer, ref0_buffer=1,
                   ref1_buffer=1, slot=slot)

    c = s.cycle + 400
    for n, entry in enumerate(rng.sample(range(16), 16)):
        tb, td, noscale = shadow[entry]
        s.command(table_word(s.identity, entry, tb, td, noscale), gap=s.gap_to(c - 300))
        if n % 4 == 1:
            s.command(codec_word(s.identity, AVS2 if n % 8 == 1 else H264), gap=3)
        if n % 4 == 2:
            s.command(distance_word(s.identity, rng.choice([-3, 2, 5])), gap=3)
        if n % 4 == 3:
            s.command(rate_word(s.identity, rng.randrange(MAX_LAMBDA + 1)), gap=3)
        job = job_for(entry, n & 1)
        entry_only = s.model.active.copy()
        entry_only.table[entry] = s.model.shadow.table[entry]
        wrong = [evaluate_block(job, config, s.model.storage) for config in (entry_only, s.model.shadow)]
        result = s.job_at(c, job)
        if result.window0 or result.window1 or result.ref_index != entry:
            raise ModelError(f"rate_shadow: job for entry {entry} is not clean")
        for other in wrong:
            if [value for _, value in expected_words(other)] == [value for _, value in expected_words(result)]:
                raise ModelError(f"rate_shadow: a shadow copy for entry {entry} gives the same words")
        c += CADENCE

    s.command(codec_word(s.identity, H264), gap=s.gap_to(c - 300))
    s.command(swap_word(s.identity), gap=3)
    for n, entry in enumerate((0, 5, 10, 15)):
        s.job_at(c, job_for(entry, n & 1))
        c += CADENCE
    s.drain(gap=100)
    s.finish()
    return s


# BOTTOM ROW OF THE LANE-1 PATCH

def case_rate_patch_bottom():
    s = Stimulus("rate_patch_bottom", 6, 1309, """
AVS2 blocks at a list-1 ratio of 8 (tb = 1, dist1 = 8, then -8), so the list-1 copy of
dy = -2 (or of dy = +2 for the negative distance) is +16 quarter pels. The collocated vectors
give a list-1 vector with a vertical fraction, so output row 7 of that candidate takes its
last filter tap from row 22, the bottom row of the 23-row lane-1 patch. Each block's source
is the bi-prediction of one such candidate: (0, -2) in the column dx = 0, then (-1, -2) and
(+2, +2) in later columns. The bottom patch row is bright, so its tap of -1 moves row 7 by
several levels, and only the right samples there give the single cost of 0.
""")
    start(s)
    texture0 = picture(161)
    texture1 = picture(162)
    entry = table_entry(1, 3)
    blocks = [(2, 2, 8, candidate_index(0, -2)), (4, 2, 8, candidate_index(-1, -2)),
              (3, 5, -8, candidate_index(2, 2))]

    # Collocated vectors whose list-1 vector has a vertical fraction
    vectors = []
    bright_rows = set()
    for bx, by, dist1, index in blocks:
        _, dy = candidate_delta(index)
        for mv_col in ((s.rng.randint(-6, 6), m) for m in (3, -5, 7, -1, 5, 1)):
            _, _, mv1 = scale_vectors(AVS2, mv_col, entry, dist1)
            delta1, delta2, _ = list1_deltas(False, entry.tb, dist1, entry.quotient)
            v1y = mv1[1] + delta_copy(dy, delta1, delta2)
            bottom = 8 * by + ((mv1[1] - DELTA_LIMIT) >> 2) - 3 + 22
            if v1y - mv1[1] == DELTA_LIMIT and v1y & 3 and 8 * by + 7 + (v1y >> 2) + 4 == bottom:
                break
        else:
            raise ModelError(f"rate_patch_bottom: no vector reaches the bottom row for block ({bx}, {by})")
        vectors.append(mv_col)
        bright_rows.add(bottom)

    def list1_picture(x, y):
        return 230 if y in bright_rows else texture1(x, y)

    s.fill_window(0, texture0, (0, 0))
    s.fill_window(2, list1_picture, (0, 0))
    for (bx, by, _, _), mv_col in zip(blocks, vectors):
        half = colloc_half(*mv_col, 0)
        s.own_fill(6, bx, colloc_entry(0, half) if by & 1 else colloc_entry(half, 0))
    s.drain()

    c = s.cycle + 400
    for n, ((bx, by, dist1, index), mv_col) in enumerate(zip(blocks, vectors)):
        s.configure(AVS2, dist1, {0: (entry.tb, entry.td, 0)}, gap=s.gap_to(c - 360))
        job = Job(block_x=bx, block_y=by, slot=n & 1)
        s.fill_slot(n & 1, candidate_source(s, job, index), gap=s.gap_to(c - 200))
        result = s.job_at(c, job)
        if (result.best_index, result.best_cost, result.mv_col) != (index, 0, mv_col):
            raise ModelError(f"rate_patch_bottom: block ({bx}, {by}) must select {index} at cost 0")
        if sorted(result.costs)[1] == 0 or result.window0 or result.window1 or result.saturated:
            raise ModelError(f"rate_patch_bottom: block ({bx}, {by}) is not clean")
        c += CADENCE

    s.drain(gap=100)
    s.finish()
    return s


# AVS2 QUARTER-SAMPLE TIES

def tie_rows(rng, fraction):
    # Half-pixel steps on 15 rows, chosen so that an odd number of them falls on the odd
    # coefficients of every output row's eight taps
    odd_taps = [k for k, tap in enumerate(AVS2_TAPS[fraction]) if tap & 1]
    while True:
        steps = [rng.getrandbits(1) for _ in range(15)]
        if all(sum(steps[j + k] for k in odd_taps) & 1 for j in range(8)):
            return steps


def case_rate_quarter_ties():
    s = Stimulus("rate_quarter_ties", 2, 1310, """
AVS2 rounding ties at the vertical quarter and three-quarter positions, in each lane. For
each of four blocks one list is read at a vertical fraction of 1 or 3 with an integer
horizontal position, and the other at an integer position. The tapped samples of the
fractional list are 64 a + 32 b, with b chosen so that every filter sum lies exactly half
way between two outputs, and the integer list is made odd or even so that every
bi-prediction sum is odd. The source is that bi-prediction, so only a correctly rounded
tie at all 64 pixels gives the single cost of 0. List 0 takes candidates (0, -1) and
(0, +1) with the no-scaling entry. List 1 takes (0, 0) with an entry of tb = 0, td = 1
and dist1 = 1, where the list-1 vector is the negated collocated vector.
""")
    rng = s.rng
    start(s)
    textures = [picture(171), picture(172)]
    overrides = [{}, {}]
    # Block, collocated buffer and vector, fractional lane, candidate
    blocks = [((1, 1), 0, (0, 0), 0, candidate_index(0, -1)),
              ((5, 1), 0, (0, 0), 0, candidate_index(0, 1)),
              ((1, 5), 1, (0, 1), 1, 12),
              ((5, 5), 1, (0, -1), 1, 12)]
    config = {0: (1, 1, 1), 1: (0, 1, 0)}

    def memory(lane):
        return bytes(overrides[lane].get((x, y), textures[lane](x, y)) for y in range(64) for x in range(64))

    for (bx, by), buffer, mv_col, lane, index in blocks:
        tb, td, noscale = config[buffer]
        _, mv0, mv1 = scale_vectors(AVS2, mv_col, table_entry(tb, td, noscale), 1)
        dx, dy = candidate_delta(index)
        vectors = [(mv0[0] + dx, mv0[1] + dy), mv1]
        fractional = vectors[lane]
        integer = vectors[1 - lane]
        fraction = fractional[1] & 3
        if fractional[0] & 3 or fraction not in (1, 3) or integer[0] & 3 or integer[1] & 3:
            raise ModelError(f"rate_quarter_ties: block ({bx}, {by}) has the wrong fractions")

        # Tapped rows of the fractional list
        first_row = 8 * by + (fractional[1] >> 2) - 3
        for i in range(8):
            x = 8 * bx + i + (fractional[0] >> 2)
            for r, step in enumerate(tie_rows(rng, fraction)):
                overrides[lane][(x, first_row + r)] = 64 * rng.randint(1, 2) + 32 * step
        samples = memory(lane)
        taps = AVS2_TAPS[fraction]
        for j in range(8):
            for i in range(8):
                x = 8 * bx + i + (fractional[0] >> 2)
                total = sum(taps[k] * samples[64 * (first_row + j + k) + x] for k in range(8))
                if (total + 32) % 64 or not 0 < (total + 32) >> 6 < 255:
                    raise ModelError(f"rate_quarter_ties: pixel ({i}, {j}) of block ({bx}, {by}) is no tie")

        # Integer list, odd against the tie
        tie = predict(AVS2, samples, bx, by, fractional)
        for j in range(8):
            for i in range(8):
                x = 8 * bx + i + (integer[0] >> 2)
                y = 8 * by + j + (integer[1] >> 2)
                value = textures[1 - lane](x, y)
                overrides[1 - lane][(x, y)] = value ^ 1 if (value + tie[8 * j + i]) % 2 == 0 else value

    for lane in (0, 1):
        samples = memory(lane)
        s.fill_window(2 * lane, lambda x, y, samples=samples: samples[64 * (y & 63) + (x & 63)], (0, 0))
    for (bx, by), buffer, mv_col, lane, index in blocks:
        half = colloc_half(*mv_col, buffer)
        s.own_fill(6 + buffer, bx, colloc_entry(0, half) if by & 1 else colloc_entry(half, 0))
    s.drain()

    s.configure(AVS2, 1, config)
    c = s.cycle + 400
    for n, ((bx, by), buffer, mv_col, lane, index) in enumerate(blocks):
        job = Job(block_x=bx, block_y=by, colloc_buffer=buffer, slot=n & 1)
        s.fill_slot(n & 1, candidate_source(s, job, index), gap=s.gap_to(c - 200))
        result = s.job_at(c, job)
        if (result.best_index, result.best_cost) != (index, 0) or sorted(result.costs)[1] == 0:
            raise ModelError(f"rate_quarter_ties: block ({bx}, {by}) must select {index} alone at cost 0")
        if result.window0 or result.window1:
            raise ModelError(f"rate_quarter_ties: block ({bx}, {by}) leaves its window")
        c += CADENCE

    s.drain(gap=100)
    s.finish()
    return s


# AVS2 DIRECT ROUNDING

def case_avs2_direct():
    s = Stimulus("avs2_direct", 3, 1401, """
AVS2 direct vectors with the rounding of the B-picture direct mode,
(qd x (1 + |m| x |distance|) - 1) >> 14. Three blocks each follow their own codec, distance,
table and swap packets and read one collocated vector through table entry 5. The vector
(2, -2) with tb = 1, td = 3 and dist1 = 1 scales to (0, 0) in both lists, (1, 3) with tb = 1,
td = 2 and dist1 = 1 to (0, 1) and (0, -1), and (24, 5) with tb = 4, td = -117 and dist1 = 2
to (0, 0) in both lists. Rounding the product with 8192 instead moves at least one component
of each block by a quarter pel. The other half of each collocated entry holds another vector,
windows and sources are random, and both patches lie inside their windows.
""")
    rng = s.rng
    start(s)

    # mvCol, tb, td, dist1, and mvL0 and mvL1 worked by hand
    blocks = [
        ((2, -2), 1, 3, 1, (0, 0), (0, 0)),
        ((1, 3), 1, 2, 1, (0, 1), (0, -1)),
        ((24, 5), 4, -117, 2, (0, 0), (0, 0)),
    ]
    positions = [(4, 4), (37, 21), (118, 66)]
    entry = 5

    c = None
    for n, ((mv_col, tb, td, dist1, mv0, mv1), (bx, by)) in enumerate(zip(blocks, positions)):
        s.command(codec_word(s.identity, AVS2), gap=20)
        s.command(distance_word(s.identity, dist1))
        s.command(table_word(s.identity, entry, tb, td))
        s.command(swap_word(s.identity), gap=30)

        # Collocated entry, windows and source
        buffer = n & 1
        other = (rng.choice((-1, 1)) * rng.randint(20, 40),
                 rng.choice((-1, 1)) * rng.randint(20, 40), entry)
        halves = [other, other]
        halves[by & 1] = mv_col + (entry,)
        s.fill_colloc(buffer, bx, halves[0], halves[1])
        origin = ((8 * bx - 16) >> 4, 8 * by - 24)
        s.fill_window(buffer, picture(1402 + 2 * n), origin)
        s.fill_window(2 + buffer, picture(1403 + 2 * n), origin)
        s.fill_slot(buffer, random_source(rng))

        c = s.cycle + 20 if c is None else max(c + CADENCE, s.cycle + 20)
        job = Job(block_x=bx, block_y=by, colloc_buffer=buffer, ref0_buffer=buffer,
                  ref1_buffer=buffer, slot=buffer, origin0=origin, origin1=origin)
        result = s.job_at(c, job)
        if (result.codec, result.mv_col, result.ref_index, result.direct) != (AVS2, mv_col, entry, False):
            raise ModelError(f"avs2_direct: block ({bx}, {by}) does not read its scaled AVS2 entry")
        if (result.mv0, result.mv1) != (mv0, mv1):
            raise ModelError(f"avs2_direct: block ({bx}, {by}) scales to {result.mv0} and {result.mv1}, "
                             f"not {mv0} and {mv1}")
        if result.late is not False or result.window0 or result.window1:
            raise ModelError(f"avs2_direct: block ({bx}, {by}) is not clean")

    s.drain(gap=100)
    s.finish()
    return s


CASES = {
    "workload": case_workload,
    "codecs": case_codecs,
    "early": case_early,
    "config": case_config,
    "stall": case_stall,
    "reset": case_reset,
    "framing": case_framing,
    "hold": case_hold,
    "window": case_window,
    "refill": case_refill,
    "maxcost": case_maxcost,
    "passthrough": case_passthrough,
    "rate_swap": case_rate_swap,
    "rate_overlap": case_rate_overlap,
    "rate_maxcost": case_rate_maxcost,
    "rate_ties": case_rate_ties,
    "rate_framing": case_rate_framing,
    "rate_reset": case_rate_reset,
    "rate_lambdas": case_rate_lambdas,
    "rate_shadow": case_rate_shadow,
    "rate_patch_bottom": case_rate_patch_bottom,
    "rate_quarter_ties": case_rate_quarter_ties,
    "avs2_direct": case_avs2_direct,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", type=Path, default=CASES_DIRECTORY)
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        stimulus = CASES[name]()
        stimulus.write(arguments.output)
        print(f"{name}: {len(stimulus.results)} jobs, {len(stimulus.records)} records, "
              f"about {stimulus.cycle + 1} cycles")


if __name__ == "__main__":
    main()
