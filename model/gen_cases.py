#!/usr/bin/env python3
import argparse
import os
import random
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timd_model as model  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")

FIXED_MODES = (2, 18, 34, 50, 66)
SHAPES = [(w, h) for h in (4, 8, 16, 32) for w in (4, 8, 16, 32)]


def require(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


# PICTURE CONTENT

class Picture:
    """Synthetic luma with margins, so that every line-buffer word has samples."""

    LEFT = 8
    TOP = 8
    RIGHT = 64
    BOTTOM = 8

    def __init__(self, rng, ctus_wide, ctus_high, random_share=0.06):
        self.rng = rng
        self.width = 128 * ctus_wide
        self.height = 128 * ctus_high
        self.columns = self.width + self.LEFT + self.RIGHT
        self.rows = self.height + self.TOP + self.BOTTOM
        self.samples = [[0] * self.columns for _ in range(self.rows)]
        self.patch_mode = {}
        for region_y in range(-64, self.height + 64, 64):
            for region_x in range(-64, self.width + 128, 64):
                if rng.randrange(10) < 3:
                    for sub_y in (0, 32):
                        for sub_x in (0, 32):
                            self.fill(region_x + sub_x, region_y + sub_y, 32, random_share)
                else:
                    self.fill(region_x, region_y, 64, random_share)

    def fill(self, x_start, y_start, size, random_share):
        rng = self.rng
        choice = rng.random()
        base = rng.randrange(150, 870)
        slope_x = rng.randrange(-40, 41)
        slope_y = rng.randrange(-40, 41)
        noise = rng.choice((0, 1, 2, 4, 8, 16))
        if choice < random_share:
            kind = "random"
        elif choice < random_share + 0.45:
            kind = "stripes"
        elif choice < random_share + 0.7:
            kind = "edges"
        elif choice < random_share + 0.9:
            kind = "gradient"
        else:
            kind = "flat"
            noise = rng.choice((0, 1, 2))

        mode = rng.randrange(2, 67)
        angle = model.ANGLE[mode]
        period = rng.choice((3, 4, 6, 8, 12, 16))
        amplitude = rng.randrange(100, 600)
        edges = []
        for _ in range(rng.randrange(1, 4)):
            normal = (rng.randrange(-8, 9), rng.randrange(-8, 9))
            if normal == (0, 0):
                normal = (1, 0)
            point = (x_start + rng.randrange(size), y_start + rng.randrange(size))
            ramp = rng.randrange(1, 4) * (abs(normal[0]) + abs(normal[1]))
            edges.append((normal, point, ramp, rng.randrange(-500, 501)))
        if kind == "stripes":
            for y in range(y_start, y_start + size, 4):
                for x in range(x_start, x_start + size, 4):
                    self.patch_mode[(x, y)] = mode

        for y in range(y_start, y_start + size):
            row_index = y + self.TOP
            if not 0 <= row_index < self.rows:
                continue
            row = self.samples[row_index]
            for x in range(x_start, x_start + size):
                column_index = x + self.LEFT
                if not 0 <= column_index < self.columns:
                    continue
                if kind == "random":
                    row[column_index] = rng.randrange(1024)
                    continue
                value = base
                if kind != "flat":
                    value += (slope_x * (x - x_start) + slope_y * (y - y_start)) // 16
                if kind == "stripes":
                    along = 32 * x + angle * y if model.is_vertical(mode) else 32 * y + angle * x
                    span = 32 * period
                    value += amplitude * abs(along % span - span // 2) // (span // 2) - amplitude // 2
                elif kind == "edges":
                    for normal, point, ramp, step in edges:
                        distance = normal[0] * (x - point[0]) + normal[1] * (y - point[1])
                        value += step * min(max(distance + ramp, 0), 2 * ramp) // (2 * ramp)
                if noise:
                    value += rng.randrange(-noise, noise + 1)
                row[column_index] = min(1023, max(0, value))

    def paint(self, x_start, y_start, x_end, y_end, mode, period, amplitude, base, noise):
        angle = model.ANGLE[mode]
        span = 32 * period
        for y in range(max(y_start, -self.TOP), min(y_end, self.height + self.BOTTOM)):
            row = self.samples[y + self.TOP]
            for x in range(max(x_start, -self.LEFT), min(x_end, self.width + self.RIGHT)):
                along = 32 * x + angle * y if model.is_vertical(mode) else 32 * y + angle * x
                value = base + amplitude * abs(along % span - span // 2) // (span // 2) - amplitude // 2
                if noise:
                    value += self.rng.randrange(-noise, noise + 1)
                row[x + self.LEFT] = min(1023, max(0, value))
                self.patch_mode[(x - x % 4, y - y % 4)] = mode

    def scatter_column(self, x, y_start, y_end, keep_y):
        """Random samples down one column, each at least 128 away from the one kept at keep_y."""
        kept = self.get(x, keep_y)
        for y in range(y_start, y_end):
            if y != keep_y:
                value = (kept + self.rng.randrange(128, 896)) % 1024
                self.samples[y + self.TOP][x + self.LEFT] = value

    def get(self, x, y):
        return self.samples[y + self.TOP][x + self.LEFT]

    def mode_near(self, x, y):
        return self.patch_mode.get((x - x % 4, y - y % 4))


# CTU PLAN

class Ctu:
    def __init__(self, picture, column, row, placeholder=False):
        self.picture = picture
        self.column = column
        self.row = row
        self.origin = (128 * column, 128 * row)
        self.placeholder = placeholder
        self.items = []
        self.rewrite_rounds = 0
        self.late_blocks_for = None
        self.lb_rewrites = 0
        self.start_bits = 0
        self.complete = False      # every block from block 0 on and all 512 line-buffer words

    def sample(self, x, y):
        return self.picture.get(self.origin[0] + x, self.origin[1] + y)

    def block_data(self, bx, by):
        data = 0
        for i in range(16):
            data |= self.sample(4 * bx + i % 4, 4 * by + i // 4) << (10 * i)
        return data

    def word_data(self, macro, word, filler=0):
        data = filler << 40
        for j, (x, y) in enumerate(model.lb_word_positions(macro, word) or []):
            data |= self.sample(x, y) << (10 * j)
        return data

    def legal_cus(self):
        return [item[1] for item in self.items if item[0] == "cu"]


def depth_code(rng, distance, allow_three=True):
    if distance <= 0:
        return 0
    if distance == 4:
        return 1
    return 3 if allow_three and rng.randrange(4) == 0 else 2


# CASE BUILDER

class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.ctus = []
        self.noisy_bits = False
        self.paint_share = 0.3
        self.focus = {}            # parts of the datapath a CU must show, by id of the CU
        self.slots = {}            # job slot a CU must take, by id of the CU

    def picture(self, ctus_wide, ctus_high, random_share=0.06):
        return Picture(self.rng, ctus_wide, ctus_high, random_share)

    def ctu(self, picture, column, row, placeholder=None):
        if placeholder is None:
            placeholder = column == 0 and row == 0
        ctu = Ctu(picture, column, row, placeholder)
        if self.noisy_bits:
            ctu.start_bits = self.rng.getrandbits(62)
        self.ctus.append(ctu)
        return ctu

    def modes(self, count, include=(), ctu=None, x0=0, y0=0, duplicates=False):
        rng = self.rng
        modes = list(include)
        if ctu is not None and rng.randrange(2):
            near = ctu.picture.mode_near(ctu.origin[0] + x0, ctu.origin[1] + y0)
            if near is not None and len(modes) < count:
                modes.append(near)
        while len(modes) < count:
            mode = rng.randrange(2, 67)
            if duplicates or mode not in modes:
                modes.append(mode)
        modes = modes[:count]
        rng.shuffle(modes)
        return modes

    def cu(self, ctu, x0, y0, w, h, modes=None, ncand=None, flags=0, paint=None, paint_mode=None,
           paint_base=None, focus=(), search=None, table=model.FG, slot=None, earlier=None, **fields):
        rng = self.rng
        picture = ctu.picture
        picture_x = ctu.origin[0] + x0
        picture_y = ctu.origin[1] + y0
        if paint is None:
            paint = paint_mode is not None or rng.random() < self.paint_share
        if modes is None:
            ncand = ncand or 8
            if paint:
                mode = rng.randrange(2, 67)
                others = [other for other in range(2, 67) if abs(other - mode) > 6]
                modes = [mode] + [rng.choice(others) for _ in range(ncand - 1)]
                rng.shuffle(modes)
            else:
                modes = self.modes(ncand, ctu=ctu, x0=x0, y0=y0)
        elif paint:
            mode = modes[rng.randrange(ncand or len(modes))]
        if paint_mode is not None:
            mode = paint_mode
        if paint:
            self.paint_area(picture, picture_x, picture_y, w, h, mode, paint_base)
        right_room = max(0, (picture.width - picture_x - w) // 4)
        below_room = max(0, (picture.height - picture_y - h) // 4)
        values = {
            "top_rows": depth_code(rng, picture_y),
            "left_cols": depth_code(rng, picture_x),
            "right_units": rng.randrange(min(15, right_room) + 1),
            "below_units": rng.randrange(min(15, below_room) + 1),
        }
        values.update(fields)
        if focus and search == "modes":
            modes = self.search_modes(ctu, x0, y0, w, h, ncand, values, focus, table, earlier)
        if focus and search == "paint":
            self.search_paint(ctu, x0, y0, w, h, modes, values, focus, mode, table)
        reserved = rng.getrandbits(32) if self.noisy_bits else 0
        spare = rng.getrandbits(8) if self.noisy_bits else 0
        cu = model.Cu.make(x0, y0, w, h, modes, ncand=ncand, reserved=reserved, spare=spare, **values)
        if self.noisy_bits and len(modes) < 8:
            for k in range(cu.ncand, 8):
                cu.modes[k] = rng.randrange(128)
        require(cu.illegal_reason() is None, f"{self.name}: CU {cu.describe()} is illegal")
        ctu.items.append(("cu", cu, flags))
        self.focus[id(cu)] = tuple(focus)
        if slot is not None:
            self.slots[id(cu)] = slot
        return cu

    def paint_area(self, picture, picture_x, picture_y, w, h, mode, base=None):
        rng = self.rng
        reach = w + h + 8
        period = rng.choice((16, 24, 32, 48))
        amplitude = rng.randrange(200, 500)
        level = rng.randrange(300, 700)
        noise = rng.choice((0, 1, 2))
        if base is not None:
            period, amplitude, level, noise = 8, 40, base, 6
        picture.paint(picture_x - 8, picture_y - 8, picture_x + reach, picture_y + reach, mode,
                      period, amplitude, level, noise)

    def search_paint(self, ctu, x0, y0, w, h, modes, values, focus, mode, table=model.FG, attempts=64):
        """Paint the CU's area again until the CU shows every focused part."""
        cu = model.Cu.make(x0, y0, w, h, modes, **values)
        for _ in range(attempts):
            result = model.predict_cu(cu, model.CtuEnv.from_function(ctu.sample), table)
            if all(disturbed(result, part) for part in focus):
                return
            self.paint_area(ctu.picture, ctu.origin[0] + x0, ctu.origin[1] + y0, w, h, mode)
        raise SystemExit(f"gen_cases: {self.name}: no painting of the {w}x{h} CU at ({x0}, {y0}) shows {focus}")

    def search_modes(self, ctu, x0, y0, w, h, ncand, values, focus, table=model.FG, earlier=None, attempts=64):
        """Candidate modes with which the CU shows every focused part, judged on the picture as it is
        painted so far and with the table given. A held block is compared with the earlier CU given."""
        env = model.CtuEnv.from_function(ctu.sample)
        before = model.predict_cu(earlier, env, table) if earlier is not None else None
        for _ in range(attempts):
            modes = self.modes(ncand)
            result = model.predict_cu(model.Cu.make(x0, y0, w, h, modes, **values), env, table)
            if all(disturbed(result, part, before) for part in focus):
                return modes
        raise SystemExit(f"gen_cases: {self.name}: no {ncand} modes of the {w}x{h} CU at ({x0}, {y0}) "
                         f"show {focus}")

    def focus_in_order(self):
        return [self.focus[id(cu)] for ctu in self.ctus for cu in ctu.legal_cus()]

    def slots_in_order(self):
        return [self.slots.get(id(cu)) for ctu in self.ctus for cu in ctu.legal_cus()]

    def next_slot(self):
        """Job slot of a CU added now to the last CTU. A run starts from reset with slot 0, and every
        legal CU takes the next slot."""
        return sum(len(ctu.legal_cus()) for ctu in self.ctus) % 2

    def illegal(self, ctu, cu):
        require(cu.illegal_reason() is not None, f"{self.name}: CU {cu.describe()} is legal")
        ctu.items.append(("illegal", cu, 0))

    def table(self, ctu, table):
        ctu.items.append(("table", table, 0))

    def unknown(self, ctu):
        ctu.items.append(("unknown", (3 << 62) | self.rng.getrandbits(62), 0))

    # STREAMS

    def streams(self):
        rng = self.rng
        desc = []
        recon = []
        lb = []
        for ctu in self.ctus:
            desc.append(((model.KIND_CTU << 62) | ctu.start_bits, 0))
            for kind, item, flags in ctu.items:
                if kind in ("cu", "illegal"):
                    first, second = item.beats()
                    desc += [(first, flags), (second, 0)]
                elif kind == "table":
                    header = (model.KIND_TABLE << 62) | (rng.getrandbits(62) if self.noisy_bits else 0)
                    word = model.table_to_word(item)
                    desc.append((header, flags))
                    desc += [((word >> (64 * j)) & ((1 << 64) - 1), 0) for j in range(12)]
                else:
                    desc.append((item, flags))

            blocks = set()
            for cu in ctu.legal_cus():
                for place in model.cu_reads(cu):
                    if place[0] == "bank":
                        blocks.add((place[1], place[2]))
                    else:
                        require(not ctu.placeholder,
                                f"{self.name}: CU {cu.describe()} reads a line buffer in a placeholder CTU")
            order = sorted(blocks)
            rng.shuffle(order)
            first = order[0] if order else (rng.randrange(32), rng.randrange(32))
            order = [first] + order[1:]
            if ctu.complete:
                order = [(bx, by) for by in range(32) for bx in range(32)]
                order = order[:1] + rng.sample(order[1:], len(order) - 1)
            if ctu.late_blocks_for is not None:
                late = {(place[1], place[2]) for cu in ctu.late_blocks_for.legal_cus()
                        for place in model.cu_reads(cu) if place[0] == "bank"}
                order += sorted(late - blocks - {first})
            for _ in range(ctu.rewrite_rounds):
                again = sorted(blocks)
                rng.shuffle(again)
                order += again
            for index, (bx, by) in enumerate(order):
                recon.append((1 if index == 0 else 0, (by << 5) | bx, ctu.block_data(bx, by)))

            if ctu.placeholder:
                macro, word = rng.choice(model.LB_USED_WORDS)
                lb.append((1, (macro << 8) | word, ctu.word_data(macro, word)))
                continue
            words = list(model.LB_USED_WORDS)
            if ctu.complete:
                words = [(macro, word) for macro in (model.LB_A, model.LB_B) for word in range(256)]
            rng.shuffle(words)
            for _ in range(ctu.lb_rewrites):
                words.insert(rng.randrange(len(words)), rng.choice(model.LB_USED_WORDS))
            for index, (macro, word) in enumerate(words):
                filler = rng.getrandbits(24) if self.noisy_bits else 0
                last = 1 if index == len(words) - 1 else 0
                lb.append((last, (macro << 8) | word, ctu.word_data(macro, word, filler)))
        return desc, recon, lb


# CASE FILES

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values or [0]:
            handle.write(f"{value:0{digits}x}\n")


def write_case(case, directory):
    desc, recon, lb = case.streams()
    desc_values = [beat | (flags << 64) for beat, flags in desc]
    recon_values = [(first << 170) | (addr << 160) | data for first, addr, data in recon]
    lb_values = [(last << 73) | (addr << 64) | data for last, addr, data in lb]

    events, beats = model.run_streams([beat for beat, _ in desc], recon, lb)
    pred_values = [(int(last) << 80) | data for last, data in beats]

    base = os.path.join(directory, case.name)
    write_lines(base + ".desc.hex", desc_values, model.DESC_DIGITS)
    write_lines(base + ".recon.hex", recon_values, model.RECON_DIGITS)
    write_lines(base + ".lb.hex", lb_values, model.LB_DIGITS)
    write_lines(base + ".pred.hex", pred_values, model.PRED_DIGITS)
    write_lines(base + ".meta.hex", [len(desc), len(recon), len(lb), len(beats)], 8)

    problems = model.check_case(directory, case.name)
    require(not problems, f"{case.name}: files do not read back: {problems[:3]}")

    results = [event.result for event in events if event.kind == "cu"]
    stats = {
        "name": case.name,
        "summary": case.summary,
        "ctus": len(case.ctus),
        "cus": len(results),
        "dropped": sum(1 for event in events if event.kind == "drop"),
        "tables": sum(1 for event in events if event.kind == "table"),
        "blended": sum(1 for result in results if result.selection.blend),
        "pairs": len({(r.selection.b1, r.selection.b2) for r in results}),
        "negative": sum(1 for r in results if min(model.ANGLE[r.cu.candidates[b]]
                                                   for b in (r.selection.b1, r.selection.b2)
                                                   if b is not None) < 0),
        "desc": len(desc),
        "recon": len(recon),
        "lb": len(lb),
        "beats": len(beats),
        "results": results,
        "events": events,
        "focus": case.focus_in_order(),
        "slots": case.slots_in_order(),
    }
    return stats


# SENSITIVITY
# A CU aimed at one part of the datapath must show that part in its output: the part is disturbed in a
# copy of the model's lines or template and the output has to change. Parts:
#   ("c_col", first, last), ("c_row", first, last)   samples of the CU's reference lines, mirrored
#   ("t_col_512",)                                    the template column as if nothing were available
#   ("block", name)                                   one reconstructed template block, mirrored
#   ("coef", bank, phase, tap, bit)                   one coefficient bit inverted in bank A (0) or B (1)
#   ("held", name)                                    one template block as the previous CU of the job slot
#                                                     left it in the template store

def banked_beats(cu, lines, blocks, tables):
    """Output beats with a table of its own for each predictor bank. Bank A predicts the template
    for candidates 0, 2, 4 and 6 and the CU with the best candidate, bank B the template for the odd
    candidates and the CU with the second best."""
    t_row, t_col, c_row, c_col = lines
    modes = cu.candidates
    cost_list = [0] * cu.ncand
    if blocks:
        for k, mode in enumerate(modes):
            prediction = model.predict_block((t_row, t_col), mode, cu.w + 4, cu.h + 4, tables[k % 2])
            cost_list[k] = model.candidate_cost(prediction, blocks)
    chosen = model.select(cost_list)
    p1 = model.predict_block((c_row, c_col), modes[chosen.b1], cu.w, cu.h, tables[0])
    if not chosen.blend:
        return model.pack_beats(p1)
    p2 = model.predict_block((c_row, c_col), modes[chosen.b2], cu.w, cu.h, tables[1])
    return model.pack_beats(model.blend(p1, p2, chosen.w1, chosen.w2))


def disturbed(result, part, earlier=None):
    t_row, t_col, c_row, c_col = (list(line) for line in result.lines)
    blocks = list(result.blocks)
    kind = part[0]
    if kind in ("c_col", "c_row"):
        line = c_col if kind == "c_col" else c_row
        require(part[2] < len(line), f"{part} is beyond a line of {len(line)} samples")
        for k in range(part[1], part[2] + 1):
            line[k] = 1023 - line[k]
    elif kind == "bit1":
        line = {"t_row": t_row, "t_col": t_col, "c_row": c_row, "c_col": c_col}[part[1]]
        line[part[2]] |= 2
    elif kind == "t_col_512":
        t_col[1:] = [512] * (len(t_col) - 1)
    elif kind == "coef":
        bank, phase, tap, bit = part[1:]
        tables = [result.table, result.table]
        require(banked_beats(result.cu, result.lines, blocks, tables) == result.beats,
                f"banked prediction differs from the model for {result.cu.describe()}")
        taps = list(result.table[phase])
        taps[tap] ^= 1 << bit
        tables[bank] = tuple(tuple(taps) if p == phase else result.table[p] for p in range(32))
        return banked_beats(result.cu, result.lines, blocks, tables) != result.beats
    elif kind == "held":
        require(earlier is not None, f"{part} needs an earlier CU in the job slot")
        names = [block[0] for block in blocks]
        held = {block[0]: block[3] for block in earlier.blocks}
        require(part[1] in names and part[1] in held, f"{part} is not a template block of both CUs")
        index = names.index(part[1])
        name, x, y, _ = blocks[index]
        blocks[index] = (name, x, y, held[part[1]])
    elif kind == "block":
        names = [block[0] for block in blocks]
        require(part[1] in names, f"{part} is not a used template block ({names})")
        index = names.index(part[1])
        name, x, y, rows = blocks[index]
        blocks[index] = (name, x, y, [[1023 - value for value in row] for row in rows])
    else:
        raise SystemExit(f"gen_cases: unknown part {part}")
    changed = model.predict_from(result.cu, (t_row, t_col, c_row, c_col), blocks, result.table)
    return changed.beats != result.beats


def check_focus(stats):
    """Every focused part shows in its CU's output, and each kind of part in both job slots. A run starts
    from reset with slot 0, and every legal CU takes the next slot."""
    name = stats["name"]
    results = stats["results"]
    focus = stats["focus"]
    require(len(focus) == len(results), f"{name}: {len(focus)} focus entries for {len(results)} CUs")
    for index, (result, slot) in enumerate(zip(results, stats.get("slots", []))):
        require(slot is None or slot == index % 2,
                f"{name}: CU {index} ({result.cu.describe()}) takes job slot {index % 2}, not {slot}")
    slots = {}
    for index, (result, parts) in enumerate(zip(results, focus)):
        earlier = results[index - 2] if index >= 2 else None
        for part in parts:
            require(disturbed(result, part, earlier),
                    f"{name}: CU {index} ({result.cu.describe()}) does not show {part} in its output")
            kind = part[:2] if part[0] == "block" else part[0]
            slots.setdefault(kind, set()).add(index % 2)
    for kind, seen in slots.items():
        require(seen == {0, 1}, f"{name}: {kind} is shown in job slot {sorted(seen)} only")


# CASES

def smoke():
    case = Case("smoke", 101, "One CTU with six legal CUs of mixed shapes, including edge CUs.")
    picture = case.picture(2, 2)
    ctu = case.ctu(picture, 1, 1)
    for x0, y0, w, h, ncand in ((32, 32, 8, 8, 4), (64, 16, 16, 16, 8), (0, 40, 4, 4, 3),
                                (24, 0, 8, 4, 5), (100, 60, 4, 8, 2), (48, 96, 16, 8, 6)):
        case.cu(ctu, x0, y0, w, h, ncand=ncand)
    return case


def random_position(rng, w, h, aligned=False):
    if aligned:
        return w * rng.randrange(128 // w), h * rng.randrange(128 // h)
    return 4 * rng.randrange((128 - w) // 4 + 1), 4 * rng.randrange((128 - h) // 4 + 1)


def shapes():
    case = Case("shapes", 102, "Every CU shape from 4x4 to 32x32 with modes 2, 18, 34, 50 and 66 "
                               "among eight candidates, pairs of fixed modes, and random CUs. Large CUs "
                               "painted along modes 2, 3, 65 and 66 read the far ends of their reference "
                               "lines, and tall or wide CUs along modes 32, 33, 35 and 36 the deep "
                               "projections of their side lines, in both job slots. Two 32x32 CUs "
                               "in job slot 0 read sample 65 of their column along mode 2.")
    rng = case.rng
    picture = case.picture(2, 2)
    slanted = case.ctu(picture, 1, 0)
    ctus = [case.ctu(picture, 0, 1), case.ctu(picture, 1, 1)]
    plan = []
    for index, (w, h) in enumerate(SHAPES):
        plan.append((w, h, case.modes(8, include=FIXED_MODES)))
        pair = [FIXED_MODES[(2 * index) % 5], FIXED_MODES[(2 * index + 1) % 5]]
        plan.append((w, h, pair))
    for _ in range(8):
        w, h = rng.choice(SHAPES)
        plan.append((w, h, case.modes(rng.randrange(1, 9))))
    for index, (w, h, modes) in enumerate(plan):
        x0, y0 = random_position(rng, w, h, aligned=rng.randrange(2) == 0)
        case.cu(ctus[index % 2], x0, y0, w, h, modes=modes)

    # Large CUs painted along a steep mode that only it and its neighbours among the candidates follow,
    # so that the far ends of the CU's reference lines reach the output. They alternate between the job
    # slots, and the corner CU and the CU at x0 = 0 take their lines from the line buffers. A later paint
    # may cover the far end of an earlier CU's line, never its template.
    across = [2, 3, 4, 5, 18, 50, 34, 10]
    down = [66, 65, 64, 63, 18, 50, 34, 58]
    for ctu, x0, y0, w, h, mode, part in ((0, 8, 0, 32, 32, 66, ("c_row", 61, 66)),
                                          (0, 80, 8, 16, 32, 2, ("c_col", 45, 50)),
                                          (0, 8, 56, 32, 32, 2, ("c_col", 61, 66)),
                                          (0, 64, 80, 16, 32, 65, ("c_row", 45, 50)),
                                          (1, 0, 0, 32, 32, 2, ("c_col", 61, 66)),
                                          (1, 64, 0, 32, 16, 66, ("c_row", 45, 50)),
                                          (1, 0, 56, 32, 16, 3, ("c_col", 45, 50)),
                                          (1, 64, 48, 32, 32, 2, ("c_col", 61, 66))):
        case.cu(ctus[ctu], x0, y0, w, h, modes=across if part[0] == "c_col" else down, paint_mode=mode,
                focus=[part], right_units=15, below_units=15)

    # Negative angles of 26 and 29 on CUs 32 samples tall or wide project side samples 20 to 31 deep.
    # The painted mode is candidate 0, which bank A predicts in the template phase. The area is painted
    # until a change of 2 in the side samples that positions 22 and 28 project from reaches the output.
    for x0, y0, w, h, modes, parts in (
            (8, 16, 16, 32, [35, 36, 37, 34, 50, 18, 66, 2],
             [("c_col", 20, 30), ("bit1", "c_col", 24), ("bit1", "c_col", 31)]),
            (72, 16, 16, 32, [36, 35, 37, 34, 50, 18, 66, 2], [("c_col", 20, 30), ("bit1", "c_col", 27)]),
            (8, 64, 32, 16, [33, 32, 31, 34, 18, 50, 2, 66],
             [("c_row", 20, 30), ("bit1", "c_row", 24), ("bit1", "c_row", 31)]),
            (72, 64, 32, 16, [32, 33, 31, 34, 18, 50, 2, 66], [("c_row", 20, 30), ("bit1", "c_row", 27)])):
        case.cu(slanted, x0, y0, w, h, modes=modes, paint_mode=modes[0], focus=parts, search="paint",
                right_units=15, below_units=15)

    # Sample 65 of the CU column, which only mode 2 on a 32x32 CU reads, in job slot 0 and available.
    # The column below the template is random and far from sample 65, so that a group of the column
    # written with samples of any other block shows.
    extra = case.ctu(case.picture(2, 2), 1, 1)
    if case.next_slot() != 0:
        case.cu(extra, 100, 100, 8, 8)
    far_ends = ((16, 48), (64, 8))
    for x0, y0 in far_ends:
        if case.next_slot() != 0:
            case.cu(extra, 104, 112, 16, 16)
        case.cu(extra, x0, y0, 32, 32, modes=across, paint_mode=2, focus=[("c_col", 65, 65)], slot=0,
                right_units=15, below_units=15)
    for x0, y0 in far_ends:
        extra.picture.scatter_column(128 + x0 - 1, 128 + y0 + 40, 128 + y0 + 72, 128 + y0 + 64)
    return case


def cands():
    case = Case("cands", 103, "One to eight candidates with odd counts and duplicates, CUs on the "
                              "picture's top and left edges and corner, and right_units and "
                              "below_units of 0 and 15. CUs at x0 = 0 with left_cols of 1 fill "
                              "their template column from the template row, CUs with top_rows of 1 "
                              "take their template corner from u_lb_a, and wide CUs at y0 = 0 their "
                              "top template blocks from u_lb_b, each with an output that depends "
                              "on it, in both job slots. An 8x4 CU at (4, 0) with top_rows of 1, "
                              "offered after QUIET with a 32x8 CU behind it, has an output that "
                              "differs if its last top template block is read as the job slot's "
                              "earlier CU left it.")
    case.noisy_bits = True
    picture = case.picture(2, 2)
    first = case.ctu(picture, 0, 0)
    top = case.ctu(picture, 1, 0)
    left = case.ctu(picture, 0, 1)
    dup = dict(duplicates=True)
    case.cu(first, 0, 0, 8, 8, modes=case.modes(1))
    case.cu(first, 4, 0, 4, 4, modes=case.modes(3, **dup))
    case.cu(first, 0, 4, 4, 8, modes=case.modes(5))
    case.cu(first, 4, 4, 8, 8, modes=case.modes(7, include=(50, 50)))
    case.cu(first, 8, 0, 8, 4, modes=[34, 34, 2, 66, 34, 18, 2, 66])
    case.cu(first, 0, 8, 4, 4, modes=case.modes(2))
    case.cu(first, 64, 64, 16, 16, modes=[10, 10, 10, 40, 40, 58, 58, 58], right_units=15, below_units=15)
    case.cu(first, 40, 40, 8, 8, modes=case.modes(6), right_units=0, below_units=0)
    case.cu(first, 96, 8, 32, 16, modes=case.modes(4), right_units=15, below_units=0)

    case.cu(top, 0, 0, 16, 8, modes=case.modes(8, include=(20, 20)), right_units=0, below_units=15)
    case.cu(top, 16, 0, 8, 8, modes=case.modes(3), right_units=15)
    case.cu(top, 32, 4, 4, 4, modes=case.modes(5, include=(27, 27, 27)), right_units=15, below_units=15)
    case.cu(top, 96, 4, 32, 4, modes=case.modes(1), right_units=15)
    case.cu(top, 0, 4, 8, 16, modes=case.modes(7), right_units=3, below_units=15)

    case.cu(left, 0, 0, 8, 8, modes=case.modes(8), right_units=15, below_units=15)
    case.cu(left, 4, 16, 4, 16, modes=case.modes(3, include=(2, 2)), right_units=15, below_units=15)
    case.cu(left, 0, 64, 16, 32, modes=case.modes(5), right_units=0, below_units=15)
    case.cu(left, 96, 0, 32, 4, modes=case.modes(6), right_units=15, below_units=0)
    case.cu(left, 0, 120, 8, 8, modes=case.modes(8, **dup), right_units=15, below_units=15)
    case.cu(left, 4, 4, 4, 4, modes=case.modes(2, include=(66, 66)), right_units=0, below_units=0)

    # left_cols = 1 at x0 = 0: the template column has nothing available and takes the first sample
    # of the template row, which comes from u_lb_a.
    for x0, y0, w, h, modes in ((0, 40, 8, 8, [18, 50]), (0, 64, 16, 8, [10, 18, 26, 50]),
                                (0, 88, 4, 8, [18, 34])):
        case.cu(top, x0, y0, w, h, modes=modes, paint_mode=18, paint_base=150, focus=[("t_col_512",)],
                left_cols=1, top_rows=2, right_units=15, below_units=15)

    # Template corner from u_lb_a with exactly four rows above, in both job slots. The three CUs share
    # one painted area.
    for x0, y0, w, h, paint in ((0, 4, 8, 8, True), (0, 4, 16, 16, False), (0, 4, 4, 8, False)):
        case.cu(top, x0, y0, w, h, ncand=2, paint=paint, paint_mode=case.rng.randrange(2, 67) if paint else None,
                focus=[("block", "corner")], search="modes", right_units=15, below_units=15)

    # Top template blocks from u_lb_b at y0 = 0, wide enough for a third top block.
    for x0, w, h in ((32, 16, 8), (64, 32, 8), (96, 16, 16)):
        case.cu(left, x0, 0, w, h, ncand=2, paint_mode=case.rng.randrange(2, 67), focus=[("block", "top2")],
                search="modes", right_units=15, below_units=15)

    # An 8x4 CU at (4, 0) with top_rows 1 is raised while u_lb_b still has to read nine of its template
    # words, which only the limits of that CU allow. It starts from QUIET, so the datapath reads its
    # top blocks at the earliest, and a wide 32x8 CU with larger limits waits behind it. Its second top
    # block is read last, and an early read finds the one that the CU two places ahead, in the same
    # job slot, left in the template store. This is done in both job slots.
    quiet = model.DESC_QUIET >> 64
    corner = case.ctu(picture, 1, 1)
    for slot, (x0, y0, w, h) in enumerate(((40, 40, 8, 8), (64, 72, 16, 8))):
        if case.next_slot() != slot:
            case.cu(corner, 100, 100, 4, 4, ncand=3, paint=False)
        earlier = case.cu(corner, x0, y0, w, h, ncand=4, paint=False, right_units=15, below_units=15)
        case.cu(corner, 16, 24, 4, 4, ncand=3, paint=False)
        case.cu(corner, 4, 0, 8, 4, ncand=2, paint=False, flags=quiet, focus=[("held", "top1")], search="modes",
                earlier=earlier, top_rows=1, left_cols=2, right_units=15, below_units=15, slot=slot)
        case.cu(corner, 32, 32 + 48 * slot, 32, 8, ncand=8, paint=False, right_units=15, below_units=15)
    return case


def ctu_case():
    case = Case("ctu", 104, "Ten CTUs across five pictures. The only CU of one CTU is its first, and "
                            "that CTU's stream then writes, with its own data, every block that the "
                            "next CTU's CUs read. Corner CUs come at CTU start, picture starts have "
                            "placeholder loads, and five CTUs in a row have no CUs.")
    picture_a = case.picture(2, 2)
    first = case.ctu(picture_a, 0, 0)
    case.cu(first, 0, 0, 8, 8, ncand=4)
    case.cu(first, 16, 16, 8, 8)
    case.cu(first, 40, 8, 4, 4, ncand=5)
    lonely = case.ctu(picture_a, 1, 0)
    case.cu(lonely, 64, 64, 16, 16)
    below = case.ctu(picture_a, 0, 1)
    case.cu(below, 0, 0, 16, 16, ncand=6)
    case.cu(below, 64, 64, 16, 16)
    case.cu(below, 60, 68, 4, 8, ncand=3)
    lonely.late_blocks_for = below
    case.ctu(picture_a, 1, 1)
    for wide in (1, 1, 2):
        picture = case.picture(wide, 1)
        for column in range(wide):
            case.ctu(picture, column, 0)
    picture_e = case.picture(2, 1)
    start = case.ctu(picture_e, 0, 0)
    case.cu(start, 0, 0, 8, 8)
    case.cu(start, 8, 8, 8, 8, ncand=7)
    second = case.ctu(picture_e, 1, 0)
    case.cu(second, 0, 0, 8, 8)
    case.cu(second, 0, 16, 4, 16, ncand=5)
    case.cu(second, 64, 64, 16, 16)
    return case


INVERSE_FG = tuple(tuple(63 - tap for tap in taps) for taps in model.FG)


def random_table(rng, normalized=True, near_fg=False):
    table = []
    for phase in range(32):
        if near_fg:
            taps = [min(63, max(0, tap + rng.randrange(-4, 5))) for tap in model.FG[phase]]
            taps[1] = min(63, max(0, 64 - taps[0] - taps[2] - taps[3]))
            taps = tuple(taps)
        elif normalized:
            while True:
                cuts = sorted(rng.randrange(65) for _ in range(3))
                taps = (cuts[0], cuts[1] - cuts[0], cuts[2] - cuts[1], 64 - cuts[2])
                if max(taps) <= 63:
                    break
        else:
            taps = tuple(rng.randrange(64) for _ in range(4))
        table.append(taps)
    return tuple(table)


def filter_case():
    case = Case("filter", 105, "Filter-table loads between CUs (random, clipping, zero and fG tables, "
                               "and fG with every bit inverted, whose every coefficient bit shows in "
                               "both banks), illegal descriptors and unknown packets.")
    case.noisy_bits = True
    rng = case.rng
    picture = case.picture(2, 2)
    one = case.ctu(picture, 0, 1)
    case.table(one, random_table(rng, near_fg=True))
    case.cu(one, 32, 32, 8, 8)
    case.cu(one, 0, 48, 16, 8, ncand=5)
    case.unknown(one)
    case.illegal(one, model.Cu.make(64, 64, 8, 8, [50], ncand=0))
    case.cu(one, 64, 0, 8, 16, ncand=3, top_rows=3, left_cols=3)
    case.table(one, random_table(rng, normalized=False))
    for ncand in (9, 12, 15):
        case.illegal(one, model.Cu.make(16, 16, 8, 8, case.modes(8), ncand=ncand))
    for bad in (0, 1, 67, 100, 127):
        modes = case.modes(6)
        modes[rng.randrange(6)] = bad
        case.illegal(one, model.Cu.make(16, 16, 4, 4, modes))
    case.cu(one, 16, 16, 4, 4)
    case.cu(one, 96, 96, 16, 16, ncand=6)
    case.unknown(one)
    case.cu(one, 40, 72, 8, 4, modes=case.modes(3) + [0, 1, 127, 67, 99], ncand=3)
    case.table(one, tuple((0, 0, 0, 0) for _ in range(32)))
    case.cu(one, 8, 8, 8, 8, ncand=4)
    case.table(one, tuple((63, 63, 63, 63) for _ in range(32)))
    case.table(one, random_table(rng))
    case.illegal(one, model.Cu.make(124, 0, 8, 4, [18, 50]))
    case.illegal(one, model.Cu.make(0, 120, 4, 16, [18, 50]))
    case.illegal(one, model.Cu.make(112, 112, 32, 32, [34]))
    case.cu(one, 100, 20, 16, 8)
    case.cu(one, 0, 0, 4, 4, ncand=2)

    two = case.ctu(picture, 1, 1)
    case.table(two, random_table(rng, normalized=False))
    case.cu(two, 48, 48, 16, 16)
    case.unknown(two)
    case.table(two, model.FG)
    case.cu(two, 0, 96, 8, 8, ncand=7)
    case.cu(two, 72, 0, 4, 8, ncand=5)

    # A table that differs from fG in every bit, so that a coefficient bit stuck at its fG value
    # shows. The taps of a phase add up to 188, and the area is painted at about 120 to keep the
    # predictions below the upper clip. Each CU shows bit 3 of c[29][2] in both banks, and the two
    # CUs along angles of 1 and -1 take every phase through both banks.
    three = case.ctu(case.picture(2, 2), 1, 1)
    case.table(three, INVERSE_FG)
    for x0, y0, w, h in ((32, 32, 16, 16), (80, 16, 8, 8), (16, 88, 16, 8)):
        case.cu(three, x0, y0, w, h, ncand=8, paint_mode=case.rng.randrange(2, 67), paint_base=120,
                table=INVERSE_FG, focus=[("coef", 0, 29, 2, 3), ("coef", 1, 29, 2, 3)], search="modes",
                right_units=15, below_units=15)
    four = case.ctu(case.picture(2, 2), 1, 1)
    case.cu(four, 96, 64, 16, 32, modes=[51, 49], paint_mode=51, paint_base=120, right_units=15,
            below_units=15)
    case.cu(four, 8, 8, 32, 16, modes=[19, 17], paint_mode=17, paint_base=120, right_units=15,
            below_units=15)
    return case


def stall():
    case = Case("stall", 106, "16x16 and 32x32 CUs for runs with long pred_ready stalls.")
    rng = case.rng
    picture = case.picture(2, 2)
    ctu = case.ctu(picture, 1, 1)
    for index, (x0, y0, w) in enumerate(((0, 0, 32), (32, 0, 16), (48, 16, 16), (64, 32, 32), (0, 64, 16),
                                         (96, 96, 32), (16, 96, 16), (32, 64, 32))):
        case.cu(ctu, x0, y0, w, w, ncand=rng.choice((8, 8, 6, 4)), paint=index % 3 == 1)
    return case


def collide():
    case = Case("collide", 107, "Two CTUs whose recon blocks are rewritten three more times and whose "
                                "loads rewrite 120 words, all with identical data.")
    rng = case.rng
    picture = case.picture(2, 2)
    for column in (0, 1):
        ctu = case.ctu(picture, column, 1)
        ctu.rewrite_rounds = 3
        ctu.lb_rewrites = 120
        for _ in range(8):
            w, h = rng.choice(SHAPES)
            x0, y0 = random_position(rng, w, h)
            case.cu(ctu, x0, y0, w, h, ncand=rng.randrange(2, 9))
    return case


# Availability codes of the latency case, described in the README of the cases. Every position takes full
# availability, edge positions every listed value and the others one short pair.
UNITS = (15, 0, 1, 2, 3)
EDGE_BLOCKS = (0, 1, 29, 30, 31)
SHORT_PAIRS = ((0, 15), (15, 0), (1, 15), (15, 1), (2, 15), (15, 2), (3, 15), (15, 3), (0, 0), (1, 1),
               (2, 2), (3, 3), (0, 3), (3, 0), (1, 2), (2, 1))


def depth_choices(offset, full):
    """top_rows or left_cols codes that a picture allows for a CU this far into its CTU, short ones first."""
    if offset == 0:
        return (0, full)
    if offset == 4:
        return (1, full)
    return (full,)


def latency_codes(bx0, by0):
    full = 3 if (bx0 + by0) % 4 == 3 else 2
    codes = [(full, full, 15, 15)]
    if bx0 in EDGE_BLOCKS or by0 in EDGE_BLOCKS:
        top = depth_choices(4 * by0, full)[0]
        left = depth_choices(4 * bx0, full)[0]
        depths = [(top, left), (top, full), (full, left)]
        turn = 1 + (bx0 + 2 * by0) % 4
        for j in range(5):
            right, below = UNITS[j], UNITS[(j + turn) % 5]
            if 15 in (right, below):
                codes.append((full, full, right, below))
            else:
                codes.append(depths.pop(0) + (right, below))
        if top != full:
            codes.append((top, full, 15, 15))
        if left != full:
            codes.append((full, left, 15, 15))
        if bx0 <= 1 and by0 <= 1:
            for short in UNITS[1:]:
                for pair in ((short, 15), (15, short)):
                    if (full, full) + pair not in codes:
                        codes.append((full, full) + pair)
    else:
        right, below = SHORT_PAIRS[(bx0 + 5 * by0) % len(SHORT_PAIRS)]
        codes.append((full, full, right, below))
    return codes


def latency():
    case = Case("latency", 108, "One CTU whose 1,024 blocks (block 0 first) and 512 line-buffer words "
                                "are sent back to back, then 4x4 CUs with eight candidates at all 1,024 "
                                "positions, each alone (QUIET and MEASURE), and the CU at (0, 4) once "
                                "more, measured with a CU at y0 = 0 and top_rows 0 queued behind it. The codes "
                                "are listed under Latency positions and codes.")
    picture = case.picture(2, 2)
    ctu = case.ctu(picture, 1, 1)
    ctu.complete = True
    flags = (model.DESC_QUIET | model.DESC_MEASURE) >> 64
    for by0 in range(32):
        for bx0 in range(32):
            for top_rows, left_cols, right_units, below_units in latency_codes(bx0, by0):
                case.cu(ctu, 4 * bx0, 4 * by0, 4, 4, ncand=8, flags=flags, paint=False, top_rows=top_rows,
                        left_cols=left_cols, right_units=right_units, below_units=below_units)
    # The CU at (0, 4) is raised when its u_lb_a template words fall to the limit of its own job. Here it
    # is measured with a CU queued behind it at y0 = 0 with top_rows 0, which has no top or corner
    # template block and a limit of two words: a fetch that took the limit from the queue's head
    # instead of the CU it loads would hold the raise past the latency bound.
    case.cu(ctu, 0, 4, 4, 4, ncand=8, flags=flags, paint=False, top_rows=2, left_cols=2, right_units=15,
            below_units=15)
    case.cu(ctu, 8, 0, 4, 4, ncand=8, paint=False, top_rows=0, left_cols=2, right_units=15, below_units=15)
    return case


def workload():
    case = Case("workload", 109, "Sixteen 16x16 CUs with eight candidates in z-order over a 64x64 area "
                                 "at the CTU's corner, with every block and word sent first.")
    rng = case.rng
    picture = case.picture(2, 2, random_share=0.05)
    ctu = case.ctu(picture, 1, 1)
    for index in range(16):
        x0 = 16 * ((index & 1) | ((index >> 1) & 2))
        y0 = 16 * (((index >> 1) & 1) | ((index >> 2) & 2))
        flags = (model.DESC_QUIET >> 64) if index == 0 else 0
        case.cu(ctu, x0, y0, 16, 16, ncand=8, flags=flags, paint=index % 4 == 2,
                right_units=rng.randrange(5), below_units=rng.randrange(5))
    return case


def reset_a():
    case = Case("reset_a", 110, "Two CTUs with twelve CUs, cut by a reset in mid-traffic.")
    rng = case.rng
    picture = case.picture(2, 2)
    for column in (0, 1):
        ctu = case.ctu(picture, column, 1)
        for _ in range(6):
            w, h = rng.choice(SHAPES[:12])
            x0, y0 = random_position(rng, w, h)
            case.cu(ctu, x0, y0, w, h, ncand=rng.randrange(1, 9))
    return case


def table_case(name, with_table):
    summary = ("A random filter table, then six CUs predicted with it." if with_table else
               "The CUs of table_a predicted with fG, which reset restores.")
    case = Case(name, 111, summary)
    rng = case.rng
    picture = case.picture(2, 2)
    ctu = case.ctu(picture, 1, 1)
    table = random_table(rng, near_fg=True)
    if with_table:
        case.table(ctu, table)
    for x0, y0, w, h, paint in ((8, 8, 8, 8, False), (32, 16, 16, 16, True), (0, 64, 4, 8, False),
                                (64, 0, 16, 4, False), (80, 80, 8, 16, True), (100, 40, 4, 4, False)):
        case.cu(ctu, x0, y0, w, h, ncand=8, paint=paint)
    return case


# CHECKS OF CASE CONTENT

def check_contents(stats):
    name = stats["name"]
    results = stats["results"]
    with_two = [r for r in results if r.cu.ncand >= 2]
    if with_two:
        require(any(r.selection.blend for r in with_two), f"{name}: no CU blends")
        require(any(not r.selection.blend for r in with_two), f"{name}: every CU blends")
    if name == "shapes":
        seen = {}
        for r in results:
            seen.setdefault((r.cu.w, r.cu.h), set()).update(r.cu.candidates)
        require(len(seen) == 16, f"shapes: {len(seen)} shapes")
        for shape, modes in seen.items():
            require(set(FIXED_MODES) <= modes, f"shapes: {shape} misses a fixed mode")
        require(stats["negative"] > 0, "shapes: no negative angle among the best two")
    if name == "cands":
        require({r.cu.ncand for r in results} == set(range(1, 9)), "cands: not every ncand from 1 to 8")
        require(any(len(set(r.cu.candidates)) < r.cu.ncand for r in results), "cands: no duplicates")
    if name == "filter":
        require(stats["dropped"] == 12, f"filter: {stats['dropped']} dropped descriptors")
        inverted = [r for r in results if r.table == INVERSE_FG]
        for bank in (0, 1):
            for phase in range(32):
                for tap in range(4):
                    for bit in range(6):
                        part = ("coef", bank, phase, tap, bit)
                        require(any(disturbed(r, part) for r in inverted),
                                f"filter: no CU with the inverted table shows {part}")
    if name == "latency":
        seen = {}
        for r in results:
            require(r.cu.w == 4 == r.cu.h and r.cu.ncand == 8, f"latency: {r.cu.describe()} is not a 4x4 CU of eight")
            seen.setdefault((r.cu.bx0, r.cu.by0), []).append(r.cu)
        require(len(seen) == 1024 and len(results) == 3382, f"latency: {len(results)} CUs at {len(seen)} positions")
        for (bx0, by0), cus in seen.items():
            require(len(cus) >= 2, f"latency: one code at ({4 * bx0}, {4 * by0})")
            if bx0 in EDGE_BLOCKS or by0 in EDGE_BLOCKS:
                depths = {(cu.top_depth, cu.left_depth) for cu in cus}
                require({top for top, _ in depths} == {model.DEPTH[c] for c in depth_choices(4 * by0, 2)}
                        and {left for _, left in depths} == {model.DEPTH[c] for c in depth_choices(4 * bx0, 2)},
                        f"latency: top_rows or left_cols missing at ({4 * bx0}, {4 * by0})")
                require({cu.right_units for cu in cus} == set(UNITS) and {cu.below_units for cu in cus} == set(UNITS),
                        f"latency: right_units or below_units missing at ({4 * bx0}, {4 * by0})")
    if name == "workload":
        require(len(results) >= 12 and all(r.cu.ncand == 8 and r.cu.w == 16 == r.cu.h for r in results),
                "workload: not twelve 16x16 CUs of eight candidates")
    require(stats["pairs"] > 1 or len(results) < 3, f"{name}: the same best two in every CU")


# README

README_HEAD = """Test cases
==========

Every ``.hex`` file in this folder is written by ``model/gen_cases.py`` from
fixed seeds and must not be edited. To change a case, change the generator and
run ``python3 model/gen_cases.py``, which rewrites the files and this page. The
expected output comes from the reference model ``model/timd_model.py`` run on
the case's own input streams, and ``python3 model/timd_model.py NAME --check``
compares the two again.

Files
-----

Each case ``NAME`` has five files with one beat a line, in hex digits only. The
testbench reads them with ``$readmemh``.

==============  ======  =======================================================
File            Digits  Bits of a line
==============  ======  =======================================================
``NAME.desc``   17      65 ``MEASURE``, 64 ``QUIET``, 63:0 the descriptor beat
``NAME.recon``  43      170 ``recon_first``, 169:160 ``recon_addr``, 159:0
                        ``recon_data``
``NAME.lb``     19      73 ``lb_last``, 72:64 ``lb_addr``, 63:0 ``lb_data``
``NAME.pred``   21      80 ``pred_last``, 79:0 ``pred_data``, the expected
                        output in order
``NAME.meta``   8       four lines: the numbers of desc, recon, lb and pred
                        lines
==============  ======  =======================================================

All higher bits are 0. An empty stream has a count of 0 and a file of one line
of zeros, which is not read. ``QUIET`` asks the testbench to wait, before it
offers the beat, until every earlier beat of the three input streams has been
taken and every expected output beat so far has arrived, and then 20 idle
cycles (2 in the ``latency`` run, to keep its 3,382 CUs within the time
budget). ``MEASURE`` marks a beat from which the latency is counted. Only the
first beat of a CU descriptor carries a flag, and ``MEASURE`` only in
single-CTU cases.

The expected output does not depend on the timing of the streams. A block or
word is never written twice with different data in one CTU, every block and
word that a CU reads is sent in its CTU's stream, and every load is complete
(words 0 to 223 of ``u_lb_a`` and all of ``u_lb_b``), except the one-word
placeholder of a CTU that starts a picture. The ``latency`` case also writes
the unused words 224 to 255 of ``u_lb_a``, with zeros. Ignored bits (reserved descriptor
fields, modes from ``ncand`` on, the upper bits of ``lb_data``) are random in
``cands`` and ``filter`` and 0 elsewhere.

Cases
-----

"""


README_LATENCY = """Latency positions and codes
---------------------------

The ``latency`` run holds a 4x4 CU with eight candidates at every one of the
1,024 positions of the CTU to ``26 + 192 / LANES`` cycles. Every block and
word of the CTU is written first and ``pred_ready`` stays high. Each CU is
offered after two idle cycles that follow the last output beat of the one before, so it is alone in the block.
At the end, the CU at (0, 4) with full availability is measured once more,
with the 4x4 CU at (8, 0) with ``top_rows`` 0 queued right behind it. The CU
behind has no top or corner template block, and its template limits are the
smallest of any CU.

Running every code at every position would take far longer than the bench's
time budget, so the case takes a fixed set. The codes are those that a picture
allows at the position. ``top_rows`` is 0 only at ``y0 = 0`` and 1 only at
``y0 = 4``, ``left_cols`` likewise with ``x0``, and ``right_units`` and
``below_units`` may take any value, since the picture may reach past the CTU.
Full availability is ``top_rows`` and ``left_cols`` of 2 (3 where
``bx0 + by0`` is 3 modulo 4) with ``right_units`` and ``below_units`` of 15.

Edge positions are those whose reference lines reach the line buffers or pass
the CTU's right or bottom border: ``bx0`` or ``by0`` of 0, 1, 29, 30 or 31, 295
positions. The short ``top_rows`` of a position is 0 at ``y0 = 0``, 1 at
``y0 = 4`` and the full code elsewhere, and the short ``left_cols`` likewise.
Each edge position takes these codes:

* full availability,
* five codes ``j = 0 .. 4`` with ``right_units = U[j]`` and
  ``below_units = U[(j + t) mod 5]``, where ``U = (15, 0, 1, 2, 3)`` and
  ``t = 1 + (bx0 + 2 by0) mod 4``. The two of them with a 15 take full
  ``top_rows`` and ``left_cols``. The other three take, in order of ``j``,
  short ``top_rows`` with short ``left_cols``, short ``top_rows`` with full
  ``left_cols`` and full ``top_rows`` with short ``left_cols``,
* where ``top_rows`` may be short, short ``top_rows`` with otherwise full
  availability, and the same for ``left_cols``,
* at the four positions with ``x0`` and ``y0`` of 0 or 4, where the line
  buffers serve the most reads, also every other pair of a short
  ``right_units`` with ``below_units`` of 15 or the other way round, with full
  ``top_rows`` and ``left_cols``.

Every edge position thus sees every ``top_rows`` and ``left_cols`` value that
it allows, every ``right_units`` and ``below_units`` value of 0, 1, 2, 3 and
15, and one short ``right_units`` with ``below_units`` of 15 and one the other
way round, both with full ``top_rows`` and ``left_cols``. Where both
``top_rows`` and ``left_cols`` may be short, all four combinations of short and
full come up.

The other 729 positions take full availability and one short pair
(``right_units``, ``below_units``), entry ``(bx0 + 5 by0) mod 16`` of
(0, 15), (15, 0), (1, 15), (15, 1), (2, 15), (15, 2), (3, 15), (15, 3),
(0, 0), (1, 1), (2, 2), (3, 3), (0, 3), (3, 0), (1, 2) and (2, 1).

The testbench prints the worst latency of each class of position (interior,
top edge, left edge, CTU corner, ``x0 = 4``, ``y0 = 4``, (4, 4), (0, 4) and
(4, 0)) with its CU and codes, and the worst of all as
``FIGURE latency4_cycles``.

The same run measures both write ports. The blocks are offered back to back
from the cycle after the CTU start is taken, and the words once the last block
has moved, with no CU descriptor before the last word. The beats after a
stream's first must move at one a cycle, with 4 cycles of allowance
(``FIGURE recon_blocks_per_cycle`` and ``FIGURE lb_words_per_cycle``). Only
the first beat may wait for the ordering rules.
"""


def write_readme(all_stats, directory):
    header = ("Case", "CTUs", "CUs", "Dropped", "Blended", "Beats", "Desc", "Recon", "LB")
    rows = [(s["name"], s["ctus"], s["cus"], s["dropped"], s["blended"], s["beats"], s["desc"],
             s["recon"], s["lb"]) for s in all_stats]
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(v).ljust(w) for v, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    text = README_HEAD + "\n".join(lines) + "\n\n"
    text += "Blended counts the CUs whose output fuses two predictions.\n\n"
    for s in all_stats:
        summary = textwrap.fill(s["summary"], width=75, initial_indent="    ", subsequent_indent="    ")
        text += f"``{s['name']}``\n{summary}\n\n"
    text += README_LATENCY
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(text.rstrip("\n") + "\n")


# MAIN

BUILDERS = [smoke, shapes, cands, ctu_case, filter_case, stall, collide, latency, workload, reset_a,
            lambda: table_case("table_a", True), lambda: table_case("table_b", False)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the timd test cases")
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)

    all_stats = []
    for builder in BUILDERS:
        stats = write_case(builder(), args.out)
        check_contents(stats)
        check_focus(stats)
        all_stats.append(stats)
        print(f"{stats['name']:9s} CTUs {stats['ctus']:2d}  CUs {stats['cus']:2d}  dropped {stats['dropped']:2d}"
              f"  blended {stats['blended']:2d}  best-two pairs {stats['pairs']:2d}"
              f"  negative angles {stats['negative']:2d}  beats {stats['beats']:4d}"
              f"  desc {stats['desc']:3d}  recon {stats['recon']:4d}  lb {stats['lb']:4d}")

    table_a = [r.beats for r in all_stats[-2]["results"]]
    table_b = [r.beats for r in all_stats[-1]["results"]]
    require(len(table_a) == len(table_b) and table_a != table_b,
            "table_a and table_b do not differ in their output")
    write_readme(all_stats, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
