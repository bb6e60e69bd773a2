#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field


class ModelError(Exception):
    pass


# MODE TABLES

ANGLE_LIST = (
    [32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1]          # modes 2..17
    + [0]                                                                 # mode 18
    + [-1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29]  # 19..33
    + [-32]                                                               # mode 34
    + [-29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1]  # 35..49
    + [0]                                                                 # mode 50
    + [1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32]          # 51..66
)
ANGLE = {mode: angle for mode, angle in zip(range(2, 67), ANGLE_LIST)}

INVERSE_ANGLE = {
    32: 512, 29: 565, 26: 630, 23: 712, 20: 819, 18: 910, 16: 1024, 14: 1170,
    12: 1365, 10: 1638, 8: 2048, 6: 2731, 4: 4096, 3: 5461, 2: 8192, 1: 16384,
}


def is_vertical(mode):
    return mode >= 34


# FILTER TABLE

def fg_table():
    return tuple((16 - p // 2, 32 - p // 2, 16 + p // 2, p // 2) for p in range(32))


FG = fg_table()


def table_from_word(word):
    return tuple(tuple((word >> (6 * (4 * p + t))) & 63 for t in range(4)) for p in range(32))


def table_to_word(table):
    word = 0
    for p in range(32):
        for t in range(4):
            coefficient = table[p][t]
            if not 0 <= coefficient <= 63:
                raise ModelError(f"coefficient c[{p}][{t}] = {coefficient} out of range")
            word |= coefficient << (6 * (4 * p + t))
    return word


# DESCRIPTORS

KIND_CU = 0
KIND_TABLE = 1
KIND_CTU = 2
KIND_UNKNOWN = 3

DEPTH = (0, 4, 8, 8)   # top_rows or left_cols code to rows or columns


@dataclass
class Cu:
    bx0: int
    by0: int
    wcode: int
    hcode: int
    ncand: int
    top_rows: int
    left_cols: int
    right_units: int
    below_units: int
    modes: list
    reserved: int = 0          # first beat bits 61:30, ignored
    spare: int = 0             # second beat bits 63:56, ignored

    @property
    def x0(self):
        return 4 * self.bx0

    @property
    def y0(self):
        return 4 * self.by0

    @property
    def w(self):
        return 4 << self.wcode

    @property
    def h(self):
        return 4 << self.hcode

    @property
    def top_depth(self):
        return DEPTH[self.top_rows]

    @property
    def left_depth(self):
        return DEPTH[self.left_cols]

    @property
    def candidates(self):
        return list(self.modes[:self.ncand])

    @classmethod
    def make(cls, x0, y0, w, h, modes, top_rows=2, left_cols=2, right_units=0, below_units=0,
             ncand=None, reserved=0, spare=0):
        if x0 % 4 or y0 % 4 or w not in (4, 8, 16, 32) or h not in (4, 8, 16, 32):
            raise ModelError(f"no descriptor for a {w}x{h} CU at ({x0}, {y0})")
        modes = list(modes)
        if ncand is None:
            ncand = len(modes)
        modes = (modes + [0] * 8)[:8]
        return cls(x0 // 4, y0 // 4, (w // 4).bit_length() - 1, (h // 4).bit_length() - 1, ncand,
                   top_rows, left_cols, right_units, below_units, modes, reserved, spare)

    @classmethod
    def decode(cls, first, second):
        modes = [(second >> (7 * k)) & 127 for k in range(8)]
        return cls(first & 31, (first >> 5) & 31, (first >> 10) & 3, (first >> 12) & 3,
                   (first >> 14) & 15, (first >> 18) & 3, (first >> 20) & 3,
                   (first >> 22) & 15, (first >> 26) & 15, modes,
                   (first >> 30) & 0xFFFFFFFF, (second >> 56) & 0xFF)

    def beats(self):
        first = (self.bx0 | self.by0 << 5 | self.wcode << 10 | self.hcode << 12 | self.ncand << 14
                 | self.top_rows << 18 | self.left_cols << 20 | self.right_units << 22
                 | self.below_units << 26 | self.reserved << 30 | KIND_CU << 62)
        second = self.spare << 56
        for k, mode in enumerate(self.modes):
            second |= mode << (7 * k)
        return first, second

    def illegal_reason(self):
        if self.ncand == 0 or self.ncand > 8:
            return f"ncand {self.ncand}"
        for k in range(self.ncand):
            if not 2 <= self.modes[k] <= 66:
                return f"mode {self.modes[k]} at candidate {k}"
        if self.x0 + self.w > 128 or self.y0 + self.h > 128:
            return f"{self.w}x{self.h} at ({self.x0}, {self.y0}) crosses the CTU"
        return None

    def describe(self):
        return (f"{self.w}x{self.h} at ({self.x0},{self.y0}) ncand {self.ncand} modes {self.candidates} "
                f"top_rows {self.top_rows} left_cols {self.left_cols} right_units {self.right_units} "
                f"below_units {self.below_units}")


# AVAILABILITY

def stored(cu, x, y):
    ctu_x = cu.x0 + x
    ctu_y = cu.y0 + y
    if ctu_y < 0:
        return -8 <= ctu_x <= 183 and ctu_y >= -5
    if ctu_x < 0:
        return ctu_x >= -5 and ctu_y <= 127
    return ctu_x <= 127 and ctu_y <= 127


def available(cu, x, y):
    if y < 0:
        if -y > cu.top_depth:
            return False
        if x >= cu.w + 4 * cu.right_units:
            return False
    if x < 0:
        if -x > cu.left_depth:
            return False
        if y >= cu.h + 4 * cu.below_units:
            return False
    return stored(cu, x, y)


# LINE-BUFFER WORD MAP

LB_A = 0
LB_B = 1


def lb_locations(ctu_x, ctu_y):
    """Every (macro, word, sample) that holds a line-buffer position, in CTU coordinates."""
    places = []
    if -5 <= ctu_y <= -1 and -8 <= ctu_x <= 183:
        if ctu_y == -5:
            places.append((LB_A, (ctu_x + 8) >> 2, (ctu_x + 8) & 3))
        else:
            places.append((LB_B, ctu_x + 40, ctu_y + 4))
        if ctu_y == -1:
            places.append((LB_A, 176 + ((ctu_x + 8) >> 2), (ctu_x + 8) & 3))
    elif -5 <= ctu_x <= -1 and 0 <= ctu_y <= 127:
        if ctu_x == -5:
            places.append((LB_B, ctu_y >> 2, ctu_y & 3))
        else:
            places.append((LB_A, 48 + ctu_y, ctu_x + 4))
        if ctu_x == -1:
            places.append((LB_B, 224 + (ctu_y >> 2), ctu_y & 3))
    return places


def lb_word_positions(macro, word):
    """The CTU positions of samples 0..3 of a word, or None for an unused word."""
    if macro == LB_A:
        if word < 48:
            return [(4 * word - 8 + j, -5) for j in range(4)]
        if word < 176:
            return [(j - 4, word - 48) for j in range(4)]
        if word < 224:
            return [(4 * (word - 176) - 8 + j, -1) for j in range(4)]
        return None
    if word < 32:
        return [(-5, 4 * word + j) for j in range(4)]
    if word < 224:
        return [(word - 40, j - 4) for j in range(4)]
    return [(-1, 4 * (word - 224) + j) for j in range(4)]


LB_USED_WORDS = [(macro, word) for macro in (LB_A, LB_B) for word in range(256)
                 if lb_word_positions(macro, word) is not None]


# CTU ENVIRONMENT

class CtuEnv:
    """Banks and line buffers as a CU of one CTU sees them."""

    def __init__(self, blocks=None, words=None):
        self.blocks = {}
        self.words = {}
        for key, data in (blocks or {}).items():
            self.write_block(key, data)
        for key, data in (words or {}).items():
            self.words[key] = tuple(data)

    @classmethod
    def from_function(cls, sample):
        blocks = {}
        for by in range(32):
            for bx in range(32):
                blocks[(bx, by)] = [sample(4 * bx + i % 4, 4 * by + i // 4) for i in range(16)]
        words = {}
        for macro, word in LB_USED_WORDS:
            words[(macro, word)] = [sample(px, py) for px, py in lb_word_positions(macro, word)]
        return cls(blocks, words)

    def write_block(self, key, data):
        data = tuple(data)
        versions = self.blocks.setdefault(key, [])
        if data not in versions:
            versions.append(data)

    def block(self, bx, by):
        versions = self.blocks.get((bx, by))
        if not versions:
            raise ModelError(f"block ({bx}, {by}) is read but never written in this CTU")
        if len(versions) > 1:
            raise ModelError(f"block ({bx}, {by}) is read and written with different data in this CTU")
        return versions[0]

    def word(self, macro, word):
        data = self.words.get((macro, word))
        if data is None:
            raise ModelError(f"line-buffer word {'ab'[macro]}:{word} is read but not in this CTU's load")
        return data

    def sample(self, ctu_x, ctu_y):
        if ctu_x >= 0 and ctu_y >= 0:
            return self.block(ctu_x >> 2, ctu_y >> 2)[(ctu_x & 3) + 4 * (ctu_y & 3)]
        places = lb_locations(ctu_x, ctu_y)
        if not places:
            raise ModelError(f"({ctu_x}, {ctu_y}) is not stored")
        values = {self.word(macro, word)[j] for macro, word, j in places}
        if len(values) > 1:
            raise ModelError(f"the two copies of ({ctu_x}, {ctu_y}) differ: {sorted(values)}")
        return values.pop()


def sample_place(cu, x, y):
    ctu_x = cu.x0 + x
    ctu_y = cu.y0 + y
    if ctu_x >= 0 and ctu_y >= 0:
        return [("bank", ctu_x >> 2, ctu_y >> 2)]
    return [("lb", macro, word) for macro, word, _ in lb_locations(ctu_x, ctu_y)]


# REFERENCE LINES

def line_positions(cu, offset, length):
    row = [(offset + k, offset) for k in range(length)]
    col = [(offset, offset + k) for k in range(length)]
    return row, col


def substitute(row, col, row_ok, col_ok):
    """H.266 clause 8.4.5.2.8 over the column from its far end to the corner, then the row."""
    length = len(row)
    order = [("c", k) for k in range(length - 1, 0, -1)] + [("r", k) for k in range(length)]
    values = []
    flags = []
    for line, k in order:
        values.append(col[k] if line == "c" else row[k])
        flags.append(col_ok[k] if line == "c" else row_ok[k])
    if not any(flags):
        values = [512] * len(values)
    else:
        if not flags[0]:
            values[0] = values[flags.index(True)]
        for n in range(1, len(values)):
            if not flags[n]:
                values[n] = values[n - 1]
    new_col = [0] * length
    new_row = [0] * length
    for (line, k), value in zip(order, values):
        if line == "c":
            new_col[k] = value
        else:
            new_row[k] = value
    new_col[0] = new_row[0]
    return new_row, new_col


def read_line_pair(cu, env, offset, length):
    row_pos, col_pos = line_positions(cu, offset, length)
    row_ok = [available(cu, x, y) for x, y in row_pos]
    col_ok = [available(cu, x, y) for x, y in col_pos]
    row = [env.sample(cu.x0 + x, cu.y0 + y) if ok else 0 for (x, y), ok in zip(row_pos, row_ok)]
    col = [env.sample(cu.x0 + x, cu.y0 + y) if ok else 0 for (x, y), ok in zip(col_pos, col_ok)]
    return substitute(row, col, row_ok, col_ok)


def ref_lines(cu, env):
    """(t_row, t_col, c_row, c_col) after substitution."""
    t_row, t_col = read_line_pair(cu, env, -5, cu.w + cu.h + 11)
    c_row, c_col = read_line_pair(cu, env, -1, cu.w + cu.h + 3)
    return t_row, t_col, c_row, c_col


# TEMPLATE

def template_layout(cu):
    """Used template blocks as (name, x, y) with (x, y) the top-left sample relative to the CU."""
    layout = []
    if cu.top_depth >= 4 and cu.left_depth >= 4:
        layout.append(("corner", -4, -4))
    if cu.top_depth >= 4:
        layout += [(f"top{t}", 4 * t, -4) for t in range(cu.w // 4)]
    if cu.left_depth >= 4:
        layout += [(f"left{t}", -4, 4 * t) for t in range(cu.h // 4)]
    return layout


def template_blocks(cu, env):
    """Used template blocks as (name, x, y, rows of reconstructed samples)."""
    blocks = []
    for name, x, y in template_layout(cu):
        rows = [[env.sample(cu.x0 + x + i, cu.y0 + y + j) for i in range(4)] for j in range(4)]
        blocks.append((name, x, y, rows))
    return blocks


def cu_reads(cu):
    """Bank blocks ('bank', bx, by) and line-buffer words ('lb', macro, word) that hold a sample
    the CU uses. Row -1 and column -1 of the CTU list both copies."""
    places = set()
    for offset, length in ((-5, cu.w + cu.h + 11), (-1, cu.w + cu.h + 3)):
        row_pos, col_pos = line_positions(cu, offset, length)
        for x, y in row_pos + col_pos:
            if available(cu, x, y):
                places.update(sample_place(cu, x, y))
    for _, x, y in template_layout(cu):
        for j in range(4):
            for i in range(4):
                places.update(sample_place(cu, x + i, y + j))
    return places


# PREDICTION

def predict_block(lines, mode, w, h, table):
    """Rows of the w x h prediction from lines = (row, col), each of w + h + 3 samples."""
    row, col = lines
    if len(row) != w + h + 3 or len(col) != w + h + 3:
        raise ModelError(f"lines of {len(row)} and {len(col)} samples for a {w}x{h} block")
    angle = ANGLE[mode]
    if is_vertical(mode):
        main, side, n, s = row, col, w, h
    else:
        main, side, n, s = col, row, h, w

    extended = {k: main[k] for k in range(n + s + 3)}
    if angle < 0:
        inverse = INVERSE_ANGLE[-angle]
        for k in range(-s, 0):
            extended[k] = side[min((-k * inverse + 256) >> 9, s)]

    result = [[0] * n for _ in range(s)]
    for b in range(s):
        position = (b + 1) * angle
        integer = position >> 5
        phase = position & 31
        taps = table[phase]
        for a in range(n):
            base = a + integer
            total = sum(taps[t] * extended[base + t] for t in range(4))
            result[b][a] = min(1023, (total + 32) >> 6)

    if is_vertical(mode):
        return result
    return [[result[x][y] for x in range(w)] for y in range(h)]


# COST

HADAMARD = ((1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1), (1, -1, 1, -1))


def hadamard(block):
    left = [[sum(HADAMARD[r][k] * block[k][c] for k in range(4)) for c in range(4)] for r in range(4)]
    return [[sum(left[r][k] * HADAMARD[k][c] for k in range(4)) for c in range(4)] for r in range(4)]


def block_cost(residual):
    total = sum(abs(value) for row in hadamard(residual) for value in row)
    return (total + 1) >> 1


def candidate_cost(template_prediction, blocks):
    cost = 0
    for _, x, y, recon in blocks:
        residual = [[recon[j][i] - template_prediction[y + 4 + j][x + 4 + i] for i in range(4)]
                    for j in range(4)]
        cost = (cost + block_cost(residual)) & 0xFFFFFF
    return cost


def costs(cu, lines, blocks, table):
    """Cost of every candidate, from the template lines (t_row, t_col) and the used blocks."""
    if not blocks:
        return [0] * cu.ncand
    result = []
    for mode in cu.candidates:
        prediction = predict_block(lines, mode, cu.w + 4, cu.h + 4, table)
        result.append(candidate_cost(prediction, blocks))
    return result


@dataclass
class Selection:
    b1: int
    b2: object
    c1: int
    c2: object
    w1: int
    w2: int
    blend: bool


def select(cost_list):
    ranked = sorted(range(len(cost_list)), key=lambda k: (cost_list[k], k))
    b1 = ranked[0]
    c1 = cost_list[b1]
    if len(ranked) < 2:
        return Selection(b1, None, c1, None, 64, 0, False)
    b2 = ranked[1]
    c2 = cost_list[b2]
    w1 = 32 if c1 + c2 == 0 else (64 * c2) // (c1 + c2)
    return Selection(b1, b2, c1, c2, w1, 64 - w1, c2 < 2 * c1)


def blend(p1, p2, w1, w2):
    return [[(w1 * a + w2 * b + 32) >> 6 for a, b in zip(r1, r2)] for r1, r2 in zip(p1, p2)]


# OUTPUT

def pack_beats(samples):
    """Beats (last, data) of a CU's prediction, rows of samples in, 4x4 blocks in raster order."""
    h = len(samples)
    w = len(samples[0])
    beats = []
    for by in range(h // 4):
        for bx in range(w // 4):
            for half in range(2):
                data = 0
                for i in range(8):
                    value = samples[4 * by + 2 * half + i // 4][4 * bx + i % 4]
                    data |= value << (10 * i)
                beats.append([False, data])
    beats[-1][0] = True
    return [tuple(beat) for beat in beats]


# ONE CU

@dataclass
class CuResult:
    cu: Cu
    ctu: int
    lines: tuple
    blocks: list
    costs: list
    selection: Selection
    p1: list
    p2: object
    output: list
    beats: list
    table: tuple = field(repr=False, default=FG)


def predict_from(cu, lines, blocks, table=FG, ctu=0):
    """The CU's result from its substituted lines (t_row, t_col, c_row, c_col) and used template blocks."""
    t_row, t_col, c_row, c_col = lines
    cost_list = costs(cu, (t_row, t_col), blocks, table)
    chosen = select(cost_list)
    modes = cu.candidates
    p1 = predict_block((c_row, c_col), modes[chosen.b1], cu.w, cu.h, table)
    p2 = None
    if chosen.b2 is not None:
        p2 = predict_block((c_row, c_col), modes[chosen.b2], cu.w, cu.h, table)
    output = blend(p1, p2, chosen.w1, chosen.w2) if chosen.blend else p1
    return CuResult(cu, ctu, (t_row, t_col, c_row, c_col), blocks, cost_list, chosen, p1, p2,
                    output, pack_beats(output), table)


def predict_cu(cu, env, table=FG, ctu=0):
    reason = cu.illegal_reason()
    if reason:
        raise ModelError(f"illegal descriptor: {reason}")
    return predict_from(cu, ref_lines(cu, env), template_blocks(cu, env), table, ctu)


# STREAMS

@dataclass
class Event:
    kind: str
    ctu: int
    detail: str
    result: object = None


def split_recon(recon_beats):
    """Blocks of each CTU from (first, addr, data) beats."""
    per_ctu = {}
    count = 0
    for first, addr, data in recon_beats:
        if first:
            count += 1
        key = (addr & 31, (addr >> 5) & 31)
        samples = [(data >> (10 * i)) & 1023 for i in range(16)]
        per_ctu.setdefault(count, CtuEnv()).write_block(key, samples)
    return per_ctu


def split_lb(lb_beats):
    """Words of each CTU's load from (last, addr, data) beats. A later write replaces an earlier one."""
    per_ctu = {}
    count = 0
    for last, addr, data in lb_beats:
        words = per_ctu.setdefault(count + 1, {})
        words[((addr >> 8) & 1, addr & 255)] = tuple((data >> (10 * j)) & 1023 for j in range(4))
        if last:
            count += 1
    return per_ctu, count


def run_streams(desc_beats, recon_beats, lb_beats):
    """Events of a case in descriptor order and the expected prediction beats."""
    banks = split_recon(recon_beats)
    loads, complete_loads = split_lb(lb_beats)
    table = FG
    ctu = 0
    events = []
    beats = []
    n = 0
    while n < len(desc_beats):
        beat = desc_beats[n]
        kind = beat >> 62
        if kind == KIND_CU:
            if n + 1 >= len(desc_beats):
                raise ModelError("descriptor stream ends inside a CU descriptor")
            cu = Cu.decode(beat, desc_beats[n + 1])
            n += 2
            reason = cu.illegal_reason()
            if reason:
                events.append(Event("drop", ctu, reason))
                continue
            if ctu == 0:
                raise ModelError("a CU descriptor before the first CTU start")
            env = CtuEnv()
            env.blocks = banks.get(ctu, CtuEnv()).blocks
            if ctu <= complete_loads:
                env.words = loads.get(ctu, {})
            try:
                result = predict_cu(cu, env, table, ctu)
            except ModelError as error:
                raise ModelError(f"CU {len([e for e in events if e.kind == 'cu'])} "
                                 f"({cu.describe()}): {error}") from None
            events.append(Event("cu", ctu, cu.describe(), result))
            beats += result.beats
        elif kind == KIND_TABLE:
            if n + 13 > len(desc_beats):
                raise ModelError("descriptor stream ends inside a filter-table load")
            word = 0
            for j in range(12):
                word |= desc_beats[n + 1 + j] << (64 * j)
            table = table_from_word(word)
            events.append(Event("table", ctu, "filter table loaded"))
            n += 13
        elif kind == KIND_CTU:
            ctu += 1
            events.append(Event("ctu", ctu, f"CTU start {ctu}"))
            n += 1
        else:
            events.append(Event("unknown", ctu, "unknown packet dropped"))
            n += 1
    return events, beats


# CASE FILES

DESC_DIGITS = 17
RECON_DIGITS = 43
LB_DIGITS = 19
PRED_DIGITS = 21
DESC_QUIET = 1 << 64
DESC_MEASURE = 1 << 65


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise ModelError(f"{path}:{number}: expected {digits} hex digits, read {text!r}")
            values.append(int(text, 16))
    return values


def read_case(directory, name):
    """Streams of a case: desc beats with flags, recon, lb and expected pred beats."""
    base = os.path.join(directory, name)
    meta = read_hex(base + ".meta.hex", 8)
    if len(meta) != 4:
        raise ModelError(f"{base}.meta.hex: expected 4 lines, read {len(meta)}")
    streams = {}
    for index, (suffix, digits) in enumerate((("desc", DESC_DIGITS), ("recon", RECON_DIGITS),
                                              ("lb", LB_DIGITS), ("pred", PRED_DIGITS))):
        values = read_hex(f"{base}.{suffix}.hex", digits)
        expected_lines = max(meta[index], 1)
        if len(values) != expected_lines:
            raise ModelError(f"{base}.{suffix}.hex: {len(values)} lines against a count of {meta[index]}")
        streams[suffix] = values[:meta[index]]
    desc = [value & ((1 << 64) - 1) for value in streams["desc"]]
    recon = [((value >> 170) & 1, (value >> 160) & 1023, value & ((1 << 160) - 1)) for value in streams["recon"]]
    lb = [((value >> 73) & 1, (value >> 64) & 511, value & ((1 << 64) - 1)) for value in streams["lb"]]
    pred = [((value >> 80) & 1 == 1, value & ((1 << 80) - 1)) for value in streams["pred"]]
    return {"desc_flags": streams["desc"], "desc": desc, "recon": recon, "lb": lb, "pred": pred}


def check_case(directory, name):
    """Mismatches between a case's pred file and the model run on its input streams."""
    case = read_case(directory, name)
    _, beats = run_streams(case["desc"], case["recon"], case["lb"])
    problems = []
    if len(beats) != len(case["pred"]):
        problems.append(f"{name}: {len(case['pred'])} beats in the file, {len(beats)} from the model")
    for index, (expected, stored_beat) in enumerate(zip(beats, case["pred"])):
        if expected != stored_beat:
            problems.append(f"{name}: beat {index}: file {stored_beat[1]:020x} last {int(stored_beat[0])}, "
                            f"model {expected[1]:020x} last {int(expected[0])}")
    return problems


# COMMAND LINE

def format_line(values):
    return " ".join(f"{value:4d}" for value in values)


def print_cu(index, result, out=sys.stdout):
    cu = result.cu
    chosen = result.selection
    print(f"CU {index} CTU {result.ctu}: {cu.describe()}", file=out)
    names = ("t_row", "t_col", "c_row", "c_col")
    for name, line in zip(names, result.lines):
        print(f"  {name} {format_line(line)}", file=out)
    print(f"  template blocks {[name for name, _, _, _ in result.blocks]}", file=out)
    print(f"  costs {result.costs}", file=out)
    print(f"  b1 {chosen.b1} c1 {chosen.c1} b2 {chosen.b2} c2 {chosen.c2} "
          f"w1 {chosen.w1} w2 {chosen.w2} blend {int(chosen.blend)}", file=out)
    for row in result.output:
        print(f"  out {format_line(row)}", file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="timd reference model on a case's streams")
    parser.add_argument("case", help="case name, for example smoke")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "..", "tests", "cases"))
    parser.add_argument("--cu", type=int, action="append", help="print this CU (index among legal CUs)")
    parser.add_argument("--all", action="store_true", help="print every CU")
    parser.add_argument("--check", action="store_true", help="compare the case's pred file with the model")
    args = parser.parse_args(argv)

    if args.check:
        problems = check_case(args.cases, args.case)
        for problem in problems[:20]:
            print(problem)
        print(f"{args.case}: {'MISMATCH' if problems else 'match'}")
        return 1 if problems else 0

    case = read_case(args.cases, args.case)
    events, beats = run_streams(case["desc"], case["recon"], case["lb"])
    index = 0
    for event in events:
        if event.kind != "cu":
            print(f"[{event.kind}] CTU {event.ctu}: {event.detail}")
            continue
        if args.all or (args.cu and index in args.cu):
            print_cu(index, event.result)
        else:
            chosen = event.result.selection
            print(f"CU {index} CTU {event.ctu}: {event.detail} b1 {chosen.b1} b2 {chosen.b2} "
                  f"w1 {chosen.w1} blend {int(chosen.blend)}")
        index += 1
    print(f"{index} CUs, {len(beats)} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
