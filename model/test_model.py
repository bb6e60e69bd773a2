import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timd_model as model  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")
BUILD = os.path.join(ROOT, "build", "model")


def expect_equal(what, actual, expected):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual}, expected {expected}")


def flat_lines(value, w, h):
    return [value] * (w + h + 3), [value] * (w + h + 3)


def spike(length, index, value=1000):
    line = [0] * length
    line[index] = value
    return line


def smooth_env():
    return model.CtuEnv.from_function(lambda x, y: 300 + x + 2 * y)


# TABLES

def test_angle_and_inverse_tables():
    expect_equal("angles", len(model.ANGLE), 65)
    expect_equal("mode 18", model.ANGLE[18], 0)
    expect_equal("mode 34", model.ANGLE[34], -32)
    for magnitude, inverse in model.INVERSE_ANGLE.items():
        expect_equal(f"V for |A| {magnitude}", inverse, (2 * 16384 + magnitude) // (2 * magnitude))


def test_fg_table():
    expect_equal("fG phase 0", model.FG[0], (16, 32, 16, 0))
    expect_equal("fG phase 31", model.FG[31], (1, 17, 31, 15))
    assert all(sum(taps) == 64 for taps in model.FG)
    word = model.table_to_word(model.FG)
    expect_equal("fG through a load word", model.table_from_word(word), model.FG)


# PREDICTION

def test_mode_50_fg_flat_ramp_and_spike():
    flat = model.predict_block(flat_lines(700, 4, 4), 50, 4, 4, model.FG)
    expect_equal("flat", flat, [[700] * 4] * 4)

    ramp = [100 + 10 * k for k in range(11)]
    result = model.predict_block((ramp, [0] * 11), 50, 4, 4, model.FG)
    expect_equal("ramp", result, [[110, 120, 130, 140]] * 4)

    result = model.predict_block((spike(11, 2), [0] * 11), 50, 4, 4, model.FG)
    expect_equal("spike", result, [[250, 500, 250, 0]] * 4)


def test_mode_18_is_transposed():
    result = model.predict_block(([0] * 11, spike(11, 2)), 18, 4, 4, model.FG)
    expect_equal("mode 18", result, [[250] * 4, [500] * 4, [250] * 4, [0] * 4])


def test_mode_66_diagonal():
    result = model.predict_block((spike(11, 5), [0] * 11), 66, 4, 4, model.FG)
    expected = [[{3: 500, 2: 250, 4: 250}.get(x + y, 0) for x in range(4)] for y in range(4)]
    expect_equal("mode 66", result, expected)


def test_mode_34_projects_the_column():
    result = model.predict_block(([0] * 11, spike(11, 2)), 34, 4, 4, model.FG)
    expected = [[{-2: 500, -1: 250, -3: 250}.get(x - y, 0) for x in range(4)] for y in range(4)]
    expect_equal("mode 34", result, expected)


def test_fractional_phase_mode_51():
    result = model.predict_block((spike(11, 3), [0] * 11), 51, 4, 4, model.FG)
    expect_equal("(0, 0) phase 1", result[0][0], 0)
    expect_equal("(0, 1) phase 2", result[1][0], (1 * 1000 + 32) >> 6)
    expect_equal("(2, 1) phase 2", result[1][2], (31 * 1000 + 32) >> 6)


def test_projection_index_is_clamped():
    side = spike(11, 4)
    result = model.predict_block(([0] * 11, side), 49, 4, 4, model.FG)
    expect_equal("mode 49 (0, 0) from S[4]", result[0][0], (1 * 1000 + 32) >> 6)


def test_upper_clip():
    table = tuple((63, 63, 63, 63) for _ in range(32))
    result = model.predict_block(flat_lines(1000, 4, 4), 50, 4, 4, table)
    expect_equal("clip", result, [[1023] * 4] * 4)


def test_non_square_reach():
    for mode in (2, 66):
        for w, h in ((4, 32), (32, 4), (4, 16), (16, 4)):
            lines = ([k % 1024 for k in range(w + h + 3)], [(7 * k) % 1024 for k in range(w + h + 3)])
            result = model.predict_block(lines, mode, w, h, model.FG)
            expect_equal(f"mode {mode} {w}x{h} rows", len(result), h)


# COST AND SELECTION

def test_hadamard_known_blocks():
    ones = [[1] * 4 for _ in range(4)]
    expect_equal("DC", model.hadamard(ones), [[16, 0, 0, 0], [0] * 4, [0] * 4, [0] * 4])
    expect_equal("DC cost", model.block_cost(ones), 8)

    alternating = [[1, -1, 1, -1] for _ in range(4)]
    coefficients = model.hadamard(alternating)
    expect_equal("alternating (0, 3)", coefficients[0][3], 16)
    expect_equal("alternating sum", sum(abs(v) for row in coefficients for v in row), 16)

    impulse = [[0] * 4 for _ in range(4)]
    impulse[2][1] = 3
    expect_equal("impulse cost", model.block_cost(impulse), 24)


def test_template_cost_of_a_one_step():
    def sample(x, y):
        in_top = 60 <= y <= 63 and x >= 60
        in_left = 60 <= x <= 63 and y >= 60
        return 601 if in_top or in_left else 600
    env = model.CtuEnv.from_function(sample)
    cu = model.Cu.make(64, 64, 4, 4, [2, 18, 50], right_units=2, below_units=2)
    result = model.predict_cu(cu, env)
    expect_equal("costs", result.costs, [24, 24, 24])
    expect_equal("b1 b2", (result.selection.b1, result.selection.b2), (0, 1))
    expect_equal("output", result.output, [[601] * 4] * 4)


def test_select_ties_and_weights():
    chosen = model.select([5, 3, 3, 7])
    expect_equal("ties", (chosen.b1, chosen.b2, chosen.w1, chosen.blend), (1, 2, 32, True))
    chosen = model.select([4, 4, 4])
    expect_equal("all equal", (chosen.b1, chosen.b2), (0, 1))
    chosen = model.select([10, 15])
    expect_equal("10 15", (chosen.w1, chosen.w2, chosen.blend), (38, 26, True))
    chosen = model.select([20, 10])
    expect_equal("c2 = 2 c1", (chosen.b1, chosen.w1, chosen.blend), (1, 42, False))
    chosen = model.select([0, 0, 0])
    expect_equal("w1 for c1 = c2 = 0", (chosen.b1, chosen.w1, chosen.blend), (0, 32, False))
    chosen = model.select([0, 5])
    expect_equal("c1 = 0", (chosen.w1, chosen.blend), (64, False))
    chosen = model.select([9])
    expect_equal("one candidate", (chosen.b2, chosen.blend), (None, False))
    expect_equal("blend", model.blend([[100]], [[200]], 38, 26), [[(3800 + 5200 + 32) >> 6]])


def test_no_template_gives_candidate_zero():
    cu = model.Cu.make(0, 0, 8, 8, [66, 2, 34], top_rows=0, left_cols=0)
    result = model.predict_cu(cu, model.CtuEnv())
    expect_equal("costs", result.costs, [0, 0, 0])
    expect_equal("b1", result.selection.b1, 0)
    expect_equal("output", result.output, [[512] * 8] * 8)


# AVAILABILITY AND SUBSTITUTION

def test_substitution_from_the_column():
    cu = model.Cu.make(64, 64, 4, 4, [50], top_rows=0, left_cols=2, below_units=1)
    _, _, c_row, c_col = model.ref_lines(cu, smooth_env())
    expected_col = [491] + [489 + 2 * k for k in range(1, 9)] + [505, 505]
    expect_equal("c_col", c_col, expected_col)
    expect_equal("c_row", c_row, [491] * 11)


def test_substitution_from_the_row():
    cu = model.Cu.make(64, 64, 4, 4, [50], top_rows=1, left_cols=0, right_units=0)
    env = smooth_env()
    _, _, c_row, c_col = model.ref_lines(cu, env)
    above = [env.sample(64 + x, 63) for x in range(4)]
    expect_equal("c_row", c_row, [above[0]] + above + [above[3]] * 6)
    expect_equal("c_col", c_col, [above[0]] * 11)


def test_stored_clamp_on_the_right():
    cu = model.Cu.make(124, 64, 4, 4, [50], right_units=15)
    env = smooth_env()
    _, _, c_row, _ = model.ref_lines(cu, env)
    last = env.sample(127, 63)
    expect_equal("c_row beyond x 127", c_row[5:], [last] * 6)


def test_nothing_available():
    cu = model.Cu.make(0, 0, 4, 4, [50], top_rows=0, left_cols=0)
    lines = model.ref_lines(cu, model.CtuEnv())
    for line in lines:
        assert set(line) == {512}


def test_word_map_round_trip():
    for macro, word in model.LB_USED_WORDS:
        for j, (x, y) in enumerate(model.lb_word_positions(macro, word)):
            assert (macro, word, j) in model.lb_locations(x, y), (macro, word, j)
    expect_equal("used words", len(model.LB_USED_WORDS), 224 + 256)
    expect_equal("row -1 copies", len(model.lb_locations(100, -1)), 2)
    expect_equal("column -1 copies", len(model.lb_locations(-1, 100)), 2)
    expect_equal("row -3", model.lb_locations(-2, -3), [(model.LB_B, 38, 1)])


# ENVIRONMENT AND STREAMS

def test_missing_and_ambiguous_data_are_errors():
    cu = model.Cu.make(64, 64, 4, 4, [50])
    try:
        model.predict_cu(cu, model.CtuEnv())
    except model.ModelError:
        pass
    else:
        raise AssertionError("a CU read a block that was never written")

    env = smooth_env()
    env.write_block((15, 15), [0] * 16)
    try:
        model.predict_cu(cu, env)
    except model.ModelError:
        pass
    else:
        raise AssertionError("a block written with two contents was read")


def test_descriptor_round_trip_and_legality():
    cu = model.Cu.make(12, 40, 16, 8, [2, 66, 34], top_rows=3, left_cols=1, right_units=5,
                       below_units=15, reserved=0xDEADBEEF, spare=0xA5)
    first, second = cu.beats()
    expect_equal("kind", first >> 62, model.KIND_CU)
    expect_equal("decode", model.Cu.decode(first, second), cu)
    assert cu.illegal_reason() is None
    assert model.Cu.make(0, 0, 4, 4, [50], ncand=0).illegal_reason()
    assert model.Cu.make(0, 0, 4, 4, [50] * 8, ncand=9).illegal_reason()
    assert model.Cu.make(0, 0, 4, 4, [50, 67]).illegal_reason()
    assert model.Cu.make(0, 0, 4, 4, [50, 67], ncand=1).illegal_reason() is None
    assert model.Cu.make(120, 0, 16, 4, [50]).illegal_reason()


def test_pack_beats_order():
    samples = [[10 * y + x for x in range(8)] for y in range(4)]
    beats = model.pack_beats(samples)
    expect_equal("beats", len(beats), 4)
    unpacked = [[(data >> (10 * i)) & 1023 for i in range(8)] for _, data in beats]
    expect_equal("block 0 rows 0-1", unpacked[0], [0, 1, 2, 3, 10, 11, 12, 13])
    expect_equal("block 0 rows 2-3", unpacked[1], [20, 21, 22, 23, 30, 31, 32, 33])
    expect_equal("block 1 rows 0-1", unpacked[2], [4, 5, 6, 7, 14, 15, 16, 17])
    expect_equal("last", [last for last, _ in beats], [False, False, False, True])


def stream_for(cus, env_function, table_after=None):
    env = model.CtuEnv.from_function(env_function)
    desc = [model.KIND_CTU << 62]
    for index, cu in enumerate(cus):
        if index == table_after:
            desc.append(model.KIND_TABLE << 62)
            word = model.table_to_word(tuple((0, 64 - 1, 1, 0) for _ in range(32)))
            desc += [(word >> (64 * j)) & ((1 << 64) - 1) for j in range(12)]
        desc += list(cu.beats())
    recon = []
    for (bx, by), versions in sorted(env.blocks.items()):
        data = sum(value << (10 * i) for i, value in enumerate(versions[0]))
        recon.append((1 if not recon else 0, (by << 5) | bx, data))
    lb = []
    for macro, word in model.LB_USED_WORDS:
        data = sum(value << (10 * j) for j, value in enumerate(env.words[(macro, word)]))
        lb.append((0, (macro << 8) | word, data))
    lb[-1] = (1,) + lb[-1][1:]
    return desc, recon, lb, env


def test_streams_match_direct_prediction_and_table_order():
    function = lambda x, y: (37 * x + 11 * y + (x * y) % 97) % 1024  # noqa: E731
    cus = [model.Cu.make(0, 0, 8, 8, [18, 50, 2, 66], right_units=3, below_units=3),
           model.Cu.make(40, 16, 4, 16, [34, 40, 27]),
           model.Cu.make(40, 16, 4, 16, [34, 40, 27])]
    desc, recon, lb, env = stream_for(cus, function, table_after=2)
    events, beats = model.run_streams(desc, recon, lb)
    results = [event.result for event in events if event.kind == "cu"]
    expect_equal("CU count", len(results), 3)
    direct = model.predict_cu(cus[0], env).beats + model.predict_cu(cus[1], env).beats
    expect_equal("first two CUs with fG", beats[:len(direct)], direct)
    assert results[2].beats != results[1].beats, "the table load did not reach the third CU"
    assert results[1].table == model.FG and results[2].table != model.FG


# CHECKERS

def test_checker_catches_a_wrong_expectation():
    flat = model.predict_block(flat_lines(700, 4, 4), 50, 4, 4, model.FG)
    try:
        expect_equal("deliberately wrong", flat[0][0], 701)
    except AssertionError:
        return
    raise AssertionError("expect_equal passed a wrong expectation")


def test_case_check_catches_a_corrupt_pred_file():
    if not os.path.exists(os.path.join(CASES, "smoke.meta.hex")):
        raise AssertionError("tests/cases/smoke is missing: run model/gen_cases.py")
    os.makedirs(BUILD, exist_ok=True)
    for suffix in ("desc", "recon", "lb", "pred", "meta"):
        shutil.copy(os.path.join(CASES, f"smoke.{suffix}.hex"), os.path.join(BUILD, f"smoke.{suffix}.hex"))
    expect_equal("clean copy", model.check_case(BUILD, "smoke"), [])

    path = os.path.join(BUILD, "smoke.pred.hex")
    with open(path) as handle:
        lines = handle.read().splitlines()
    value = int(lines[3], 16) ^ (1 << 13)
    lines[3] = f"{value:0{model.PRED_DIGITS}x}"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    problems = model.check_case(BUILD, "smoke")
    expect_equal("mismatches found", len(problems), 1)
    assert "beat 3" in problems[0]


def test_focus_check_catches_a_hidden_part():
    import gen_cases
    cu = model.Cu.make(32, 32, 8, 8, [50, 18])
    result = model.predict_cu(cu, model.CtuEnv.from_function(lambda x, y: 600 + (x * 7 + y * 13) % 50))
    shown = {"name": "probe", "results": [result, result], "focus": [(("c_row", 1, 4),), (("c_row", 1, 4),)]}
    gen_cases.check_focus(shown)
    for focus in ([(("c_col", 13, 18),), (("c_col", 13, 18),)], [(("c_row", 1, 4),), ()]):
        try:
            gen_cases.check_focus({"name": "probe", "results": [result, result], "focus": focus})
        except SystemExit:
            continue
        raise AssertionError(f"check_focus passed {focus}")


def test_coefficient_part_follows_its_bank():
    import gen_cases
    cu = model.Cu.make(32, 32, 4, 4, [65])
    env = model.CtuEnv.from_function(lambda x, y: 100 + (x * 5 + y * 11) % 40)
    result = model.predict_cu(cu, env, gen_cases.INVERSE_FG)
    assert gen_cases.disturbed(result, ("coef", 0, 29, 2, 3))
    assert not gen_cases.disturbed(result, ("coef", 1, 29, 2, 3))
    assert not gen_cases.disturbed(result, ("coef", 0, 28, 2, 3))


def test_focus_check_holds_a_cu_to_its_slot():
    import gen_cases
    cu = model.Cu.make(32, 32, 8, 8, [50, 18])
    result = model.predict_cu(cu, model.CtuEnv.from_function(lambda x, y: 600 + (x * 7 + y * 13) % 50))
    stats = {"name": "probe", "results": [result, result], "focus": [(), ()], "slots": [0, 1]}
    gen_cases.check_focus(stats)
    stats["slots"] = [None, 0]
    try:
        gen_cases.check_focus(stats)
    except SystemExit:
        return
    raise AssertionError("check_focus passed a CU in the wrong slot")


def test_committed_cases_match_the_model():
    names = sorted(name[:-len(".meta.hex")] for name in os.listdir(CASES) if name.endswith(".meta.hex"))
    expect_equal("cases", len(names), 12)
    for name in names:
        expect_equal(name, model.check_case(CASES, name), [])


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
