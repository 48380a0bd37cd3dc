import random
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
GROUP_LIMIT = 16
LANES = 4
COLUMNS = 4
MAX_ROWS = 8

ERR_GROUP_LONG = 1 << 8
ERR_DUP_INDEX = 1 << 9
ERR_FRAMING = 1 << 10


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


@dataclass
class Job:
    passes: int
    outputs: int
    blocks: int
    xbar: int
    weights: list
    vectors: list
    vector_beats: int = None
    note: str = ""

    def __post_init__(self):
        if self.vector_beats is None:
            self.vector_beats = len(self.vectors)

    @property
    def total_blocks(self):
        return self.passes * self.outputs * self.blocks

    def lane_of(self, column):
        return (self.xbar >> (2 * column)) & 3


@dataclass
class Result:
    sums: list
    totals: list
    errors: int
    groups: list = field(default_factory=list)
    dup_views: dict = field(default_factory=dict)


# beat encoding

def encode_weight_block(entries):
    """entries[r][c] = (value, index) for 8 rows; returns the block's two beats."""
    beats = [0, 0]
    for r in range(MAX_ROWS):
        word = 0
        for c in range(COLUMNS):
            value, index = entries[r][c]
            word |= (((value & 0xFF) << 8) | (index & 0xFF)) << (16 * c)
        beats[r // 4] |= word << (64 * (r % 4))
    return beats


def decode_weight_block(beat0, beat1):
    entries = []
    for r in range(MAX_ROWS):
        beat = beat0 if r < 4 else beat1
        word = (beat >> (64 * (r % 4))) & ((1 << 64) - 1)
        row = []
        for c in range(COLUMNS):
            entry = (word >> (16 * c)) & 0xFFFF
            row.append((signed8(entry >> 8), entry & 0xFF))
        entries.append(row)
    return entries


def lane_element(eog, index, value):
    return ((eog & 1) << 16) | ((index & 0xFF) << 8) | (value & 0xFF)


def vector_beat(elements):
    beat = 0
    for k, element in enumerate(elements):
        beat |= element << (17 * k)
    return beat


def split_vector_beat(beat):
    elements = []
    for k in range(LANES):
        element = (beat >> (17 * k)) & 0x1FFFF
        elements.append((element >> 16, (element >> 8) & 0xFF, signed8(element)))
    return elements


def frame_groups(blocks, padding="random", rng=None, drop_eog=()):
    """blocks[j][k] = list of (index, value) for lane k; returns the beats of the stream.

    Lanes that end early carry random or zero padding. drop_eog lists the
    (block, lane) pairs whose last element is sent without its eog bit."""
    rng = rng or random.Random(0)
    beats = []
    for j, groups in enumerate(blocks):
        length = max(len(group) for group in groups)
        for t in range(length):
            elements = []
            for k in range(LANES):
                group = groups[k]
                if t < len(group):
                    index, value = group[t]
                    eog = int(t == len(group) - 1 and (j, k) not in drop_eog)
                    elements.append(lane_element(eog, index, value))
                elif padding == "random":
                    elements.append(rng.getrandbits(17))
                else:
                    elements.append(0)
            beats.append(vector_beat(elements))
    return beats


def sum_beat(totals, rows):
    beat = 0
    for r in range(rows):
        beat |= (totals[r] & MASK32) << (32 * r)
    return beat


# vector stream framing

def form_blocks(job):
    """Cuts the job's vector stream into blocks of four lane groups."""
    errors = 0
    formed = []
    current = [[] for _ in range(LANES)]
    ended = [False] * LANES
    total = job.total_blocks
    beats = job.vectors[:job.vector_beats]
    for t, beat in enumerate(beats):
        if len(formed) == total:
            errors |= ERR_FRAMING
            continue
        for k, (eog, index, value) in enumerate(split_vector_beat(beat)):
            if ended[k]:
                continue
            current[k].append((index, value))
            if eog:
                ended[k] = True
            elif len(current[k]) == GROUP_LIMIT:
                ended[k] = True
                errors |= ERR_GROUP_LONG
        if t == len(beats) - 1 and not all(ended):
            errors |= ERR_FRAMING
            ended = [True] * LANES
        if all(ended):
            formed.append(current)
            current = [[] for _ in range(LANES)]
            ended = [False] * LANES
    if len(formed) < total:
        errors |= ERR_FRAMING
        formed.extend([[[] for _ in range(LANES)] for _ in range(total - len(formed))])
    return formed, errors


# the job

def first_match(group, index):
    for element_index, value in group:
        if element_index == index:
            return value
    return None


def count_index(group, index):
    return sum(1 for element_index, _ in group if element_index == index)


def run_job(job, rows=MAX_ROWS):
    if len(job.weights) != 2 * job.total_blocks:
        raise ValueError("weight stream length disagrees with the job")
    formed, errors = form_blocks(job)
    views = {"any_group": False, "selected_group": False}
    limits = sorted({rows, MAX_ROWS})
    for r_limit in limits:
        views[f"pe_full_{r_limit}"] = False
        views[f"pe_all_{r_limit}"] = False

    blocks_per_pass = job.outputs * job.blocks
    running = [[0] * MAX_ROWS for _ in range(job.outputs)]
    sums = []
    sequence = 0
    for p in range(job.passes):
        for o in range(job.outputs):
            for k in range(job.blocks):
                position = p * blocks_per_pass + o * job.blocks + k
                entries = decode_weight_block(job.weights[2 * position], job.weights[2 * position + 1])
                groups = formed[sequence]
                sequence += 1

                for group in groups:
                    if any(count_index(group, index) > 1 for index, _ in group):
                        views["any_group"] = True
                for c in range(COLUMNS):
                    group = groups[job.lane_of(c)]
                    if any(count_index(group, index) > 1 for index, _ in group):
                        views["selected_group"] = True

                block_sum = [0] * MAX_ROWS
                for r in range(MAX_ROWS):
                    for c in range(COLUMNS):
                        value, index = entries[r][c]
                        group = groups[job.lane_of(c)]
                        seen = count_index(group, index)
                        for r_limit in limits:
                            if r < r_limit and seen > 1:
                                views[f"pe_all_{r_limit}"] = True
                                if value != 0:
                                    views[f"pe_full_{r_limit}"] = True
                        if r >= rows or value == 0:
                            continue
                        x = first_match(group, index)
                        if x is None:
                            continue
                        if seen > 1:
                            errors |= ERR_DUP_INDEX
                        block_sum[r] += value * x

                # first block of a partition in the first pass writes, every other adds
                for r in range(MAX_ROWS):
                    if p == 0 and k == 0:
                        running[o][r] = block_sum[r] & MASK32
                    else:
                        running[o][r] = (running[o][r] + block_sum[r]) & MASK32

                if p == job.passes - 1 and k == job.blocks - 1:
                    sums.append(sum_beat(running[o], rows))

    totals = [[to_signed32(running[o][r]) for r in range(rows)] for o in range(job.outputs)]
    return Result(sums=sums, totals=totals, errors=errors, groups=formed, dup_views=views)


def dup_flag_settled(result):
    """True when every reading of the duplicate-index rule gives the same flag."""
    values = set(result.dup_views.values())
    values.add(bool(result.errors & ERR_DUP_INDEX))
    return len(values) == 1
