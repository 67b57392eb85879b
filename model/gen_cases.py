#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dmr_model import (  # noqa: E402
    AVS2, CADENCE, H264, ModelError, RESET_MARKER, Instance, Job, bipred, codec_word,
    colloc_entry, colloc_half, distance_word, enumerate_word, expected_words, header,
    job_words, predict, swap_word, table_word, window_word,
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
