"""Unit tests of the reference model against small independent computations."""

import math
import pathlib
import subprocess
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import des_model as model  # noqa: E402
import make_cases  # noqa: E402
from des_model import CTRL, FRAME, ID, LOG_TABLE, REGION_TABLE, STATUS  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent

# A patched copy under build/eco/NAME has no tests/ beside it, so it is
# compared with the cases of the checkout that it is run from.
ROOT = HERE.parent if (HERE.parent / "tests" / "cases").is_dir() else pathlib.Path.cwd()


# Helpers

def enabled_engine(width=64, height=64, regions=None, control=1, **options):
    engine = model.Engine(**options)
    for index, word in enumerate(model.log_table()):
        engine.write(LOG_TABLE + 4 * index, word)
    for index, word in enumerate(regions or [10 << 16 | 16384] * 256):
        engine.write(REGION_TABLE + 4 * index, word)
    engine.write(FRAME, ((height // 64 - 1) << 16) | (width // 64 - 1))
    engine.write(CTRL, control)
    return engine


def send(engine, tdest, beats, first=False):
    for m, data in enumerate(beats):
        engine.beat(int(first), int(m == len(beats) - 1), tdest, data)


def residuals(engine, packet):
    beats = engine.outputs[1][64 * packet:64 * packet + 64]
    return [model.to_signed(word, 16) for beat in beats for word in model.lanes(model.decode_output(beat)[3])]


def pair_beats(high, low):
    values = []
    for h, l in zip(high, low):
        values += [h, l]
    return model.pack(values)


# Arithmetic

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2),
    (5, 2, 1), (6, 2, 2), (10, 2, 2), (14, 2, 4), (-6, 2, -2), (-10, 2, -2), (-11, 2, -3),
    (7, 0, 7),
])
def test_rounding_half_to_even(value, shift, expected):
    assert model.rne_shift(value, shift) == expected


def test_rounding_matches_fraction_rounding():
    for value in range(-300, 300):
        for shift in (1, 3, 10, 14):
            assert model.rne_shift(value, shift) == round(value / 2 ** shift)


# Log conversion

@pytest.mark.parametrize("count", [1, 63, 64, 16383])
def test_log_conversion_against_log2(count):
    assert abs(model.log_convert(count, model.log_table()) - 4096 * math.log2(count)) <= 2


def test_log_conversion_of_zero_and_high_bits():
    table = model.log_table()
    assert model.log_convert(0, table) == 0
    assert model.log_convert(0xC000 | 64, table) == model.log_convert(64, table)


def test_log_table_words():
    table = model.log_table()
    assert table[0] == 23 << 16
    assert sum(word >> 16 for word in table) == 4096


def test_log_conversion_saturates():
    table = [0xFFFF_FFFF] * 256
    assert model.log_convert(16383, table) == 65535


# Block matching

def brute_force_vector(frame_high, frame_low, bx, by):
    height, width = frame_low.shape
    best = None
    for dy in range(-7, 8):
        for dx in range(-7, 8):
            if not (0 <= 16 * by + dy and 16 * by + dy + 15 < height and 0 <= 16 * bx + dx and 16 * bx + dx + 15 < width):
                continue
            sad = 0
            for i in range(16):
                for j in range(16):
                    sad += abs(int(frame_high[16 * by + i][16 * bx + j]) - int(frame_low[16 * by + i + dy][16 * bx + j + dx]))
            key = (sad, abs(dx) + abs(dy), 15 * (dy + 7) + dx + 7)
            if best is None or key < best[0]:
                best = (key, (dy, dx))
    return best[1]


def window_of(frame_low, bx, by, rng):
    height, width = frame_low.shape
    window = rng.integers(0, 65536, (30, 30))
    for y in range(30):
        for x in range(30):
            row, column = 16 * by + y - 7, 16 * bx + x - 7
            if 0 <= row < height and 0 <= column < width:
                window[y][x] = frame_low[row][column]
    return window


@pytest.mark.parametrize("bx, by", [(0, 0), (1, 2), (3, 3), (2, 0), (0, 3)])
def test_matcher_against_brute_force(bx, by):
    rng = np.random.default_rng(7)
    base = rng.integers(30000, 40000, (70, 70))
    frame_low = base[:64, :64]
    frame_high = base[3:67, 2:66] + rng.integers(-40, 41, (64, 64))
    window = window_of(frame_low, bx, by, rng)
    current = frame_high[16 * by:16 * by + 16, 16 * bx:16 * bx + 16]
    assert model.match_block(current, window, bx, by, 64, 64) == brute_force_vector(frame_high, frame_low, bx, by)


def test_flat_block_gives_zero_vector():
    current = np.full((16, 16), 1000)
    window = np.full((30, 30), 1000)
    assert model.match_block(current, window, 1, 1, 64, 64) == (0, 0)


def test_broken_tie_rule_differs():
    # exact copies at (0, 3) and (1, 1): the shorter vector must win over the smaller candidate number
    rng = np.random.default_rng(3)
    window = rng.integers(0, 1000, (30, 30))
    window[7:23, 10:26] = 500
    window[8:24, 8:24] = 500
    current = np.full((16, 16), 500)
    good = model.match_block(current, window, 1, 1, 64, 64)
    broken = model.match_block(current, window, 1, 1, 64, 64, tie="candidate")
    assert good == (1, 1)
    assert broken == (0, 3)


# Smoothing

def test_median_with_edge_replication():
    vectors = [[(0, 0)] * 4 for _ in range(4)]
    vectors[0][0] = (5, -5)
    assert model.smooth_vector(vectors, 0, 0) == (0, 0)
    vectors[0][1] = (5, -5)
    assert model.smooth_vector(vectors, 0, 0) == (5, -5)
    assert model.smooth_vector(vectors, 1, 1) == (0, 0)


# Weight loop

def test_lms_hand_example():
    high = [8192] * 256
    low = [4096] * 256
    out, weight, energy = model.subtract_packet(high, low, [True] * 256, 16384, 0, 4)
    assert out[:13] == [4096] * 6 + [3840, 3584, 3328, 3072, 2816, 2560, 2320]
    assert energy == sum(abs(r) >> 8 for r in out)


def reference_loop(high, low, valid, weight, energy, step, delay):
    """The same recurrence, written with a queue of pending corrections."""
    pending = [0] * (delay - 1)
    out = []
    for n in range(256 + delay):
        if n < 256:
            product = min(65535, max(0, round(weight * low[n] / 16384)))
            residual = min(32767, max(-32768, high[n] - product))
            correction = min(32767, max(-32768, round(residual * low[n] / 1024))) >> step
            if not valid[n]:
                correction = 0
            else:
                energy = min(4095, energy + (abs(residual) >> 8))
            out.append(residual)
        else:
            correction = 0
        pending.append(correction)
        weight = min(65535, max(0, weight + pending.pop(0)))
    return out, weight, energy


@pytest.mark.parametrize("step", [0, 3, 11, 15])
def test_loop_against_queue_form(step):
    rng = np.random.default_rng(step)
    high = [int(v) for v in rng.integers(0, 65536, 256)]
    low = [int(v) for v in rng.integers(0, 65536, 256)]
    valid = [True] * 200 + [False] * 56
    for n in range(200, 256):
        high[n] = low[n] = 0
    expected = reference_loop(high, low, valid, 20000, 100, step, 6)
    assert model.subtract_packet(high, low, valid, 20000, 100, step) == expected


def test_saturation_edges():
    out, weight, energy = model.subtract_packet([0] * 256, [65535] * 256, [True] * 256, 65535, 4000, 0)
    assert out[0] == -32768
    assert weight == 0
    assert energy == 4095
    out, weight, _ = model.subtract_packet([65535] * 256, [65535] * 256, [True] * 256, 0, 0, 0)
    assert out[0] == 32767
    assert weight == 65535


def test_broken_delay_differs():
    rng = np.random.default_rng(11)
    high = [int(v) for v in rng.integers(40000, 50000, 256)]
    low = [int(v) for v in rng.integers(40000, 50000, 256)]
    good = model.subtract_packet(high, low, [True] * 256, 16000, 0, 10)
    broken = model.subtract_packet(high, low, [True] * 256, 16000, 0, 10, delay=5)
    assert good[0] != broken[0]

    engine = enabled_engine()
    broken_engine = enabled_engine(delay=5)
    for target in (engine, broken_engine):
        send(target, 3, pair_beats(high, low), first=True)
    assert engine.outputs[1] != broken_engine.outputs[1]


def test_same_region_visits_chain_weight():
    # a frame one region wide: the second visit must start from the first one's write-back
    rng = np.random.default_rng(5)
    high = [int(v) for v in rng.integers(40000, 50000, 256)]
    low = [int(v) for v in rng.integers(40000, 50000, 256)]
    engine = enabled_engine(regions=[9 << 16 | 15000] * 256)
    weight, energy = 15000, 0
    for block in range(8):
        send(engine, 3, pair_beats(high, low), first=block == 0)
        _, weight, energy = model.subtract_packet(high, low, [True] * 256, weight, energy, 9)
    engine.sync()
    assert engine.region_words[0] == energy << 20 | 9 << 16 | weight


def test_energy_cleared_at_first_visit_only():
    engine = enabled_engine(width=64, height=128, regions=[0xABC << 20 | 15 << 16 | 16384] * 256)
    zero = [0] * 256
    for block in range(8):
        high = [2048] * 256 if block == 0 else zero
        send(engine, 3, pair_beats(high, zero), first=block == 0)
    assert engine.region_words[0] >> 20 == 8 * 256
    for block in range(8, 20):
        send(engine, 3, pair_beats(zero, zero))
    assert engine.region_words[0] >> 20 == 8 * 256
    assert engine.region_words[16] >> 20 == 0


def test_mid_visit_disable_reloads_entry():
    engine = enabled_engine(regions=[8 << 16 | 16384] * 256)
    high = [8192] * 256
    low = [4096] * 256
    send(engine, 3, pair_beats(high, low), first=True)
    engine.sync()
    written = engine.region_words[0]
    assert written & 0xFFFF != 16384
    engine.write(REGION_TABLE, 15 << 16 | 1000)
    engine.write(CTRL, 1)
    send(engine, 3, pair_beats(high, low))
    out = residuals(engine, 1)
    assert out[0] == 8192 - model.rne_shift(1000 * 4096, 14)


# Weight hold

def held_residuals(high, low, weight):
    """Residuals and energy terms at a fixed weight, from the formulas alone."""
    out = []
    for h, l in zip(high, low):
        product = min(65535, max(0, round(weight * l / 16384)))
        out.append(min(32767, max(-32768, h - product)))
    return out, [abs(r) >> 8 for r in out]


def random_pair(rng):
    high = [int(v) for v in rng.integers(40000, 52000, 256)]
    low = [int(v) for v in rng.integers(40000, 52000, 256)]
    return high, low


@pytest.mark.parametrize("step", [0, 4, 11])
def test_hold_keeps_weight(step):
    rng = np.random.default_rng(20 + step)
    high, low = random_pair(rng)
    out, weight, energy = model.subtract_packet(high, low, [True] * 256, 17000, 100, step, hold=True)
    expected, terms = held_residuals(high, low, 17000)
    assert out == expected
    assert weight == 17000
    assert energy == min(4095, 100 + sum(terms))

    # the same packet without the hold moves the weight
    _, free_weight, _ = model.subtract_packet(high, low, [True] * 256, 17000, 100, step)
    assert free_weight != 17000


def test_hold_over_a_frame_of_four_regions():
    rng = np.random.default_rng(31)
    regions = [int(v) for v in rng.integers(0, 1 << 32, 256)]
    for index, step in zip((0, 1, 16, 17), (4, 6, 8, 5)):
        regions[index] = int(rng.integers(0, 4096)) << 20 | step << 16 | int(rng.integers(15000, 17500))
    engine = enabled_engine(128, 128, regions, control=9)
    energies = {}
    for block in range(64):
        by, bx = divmod(block, 8)
        high, low = random_pair(rng)
        send(engine, 3, pair_beats(high, low), first=block == 0)
        region = 16 * (by // 4) + bx // 4
        expected, terms = held_residuals(high, low, regions[region] & 0xFFFF)
        assert residuals(engine, block) == expected
        energies[region] = energies.get(region, 0) + sum(terms)
    engine.sync()
    assert engine.read(CTRL) == (8, False)
    for index in range(256):
        word = engine.region_words[index]
        if index in energies:
            assert word & 0xFFFFF == regions[index] & 0xFFFFF
            assert word >> 20 == min(4095, energies[index])
        else:
            assert word == regions[index]


def test_hold_one_region_wide():
    # four visits in a row to region 0 keep its weight and carry its energy
    rng = np.random.default_rng(32)
    engine = enabled_engine(64, 128, [0xFFF << 20 | 7 << 16 | 16000] * 256, control=9)
    energy = 0
    for block in range(16):
        low = [int(v) for v in rng.integers(40000, 52000, 256)]
        high = [round(l * 16100 / 16384) + int(rng.integers(-300, 301)) for l in low]
        send(engine, 3, pair_beats(high, low), first=block == 0)
        expected, terms = held_residuals(high, low, 16000)
        assert residuals(engine, block) == expected
        energy += sum(terms)
    engine.sync()
    assert energy < 4095
    assert engine.region_words[0] == energy << 20 | 7 << 16 | 16000


def test_hold_written_only_while_idle():
    engine = enabled_engine()
    assert engine.write(CTRL, 9) is False
    assert engine.read(CTRL) == (1, False)
    engine.sync(8)
    assert engine.read(CTRL) == (0, False)
    engine.write(CTRL, 8)
    assert engine.read(CTRL) == (8, False)
    engine.write(CTRL, 1, strobe=0b1110)
    assert engine.read(CTRL) == (8, False)
    engine.write(CTRL, 9)
    engine.write(CTRL, 1)
    assert engine.read(CTRL) == (9, False)
    assert engine.write(CTRL, 0xB) is True
    assert engine.read(CTRL) == (9, False)
    engine.sync()
    assert engine.read(CTRL) == (8, False)
    engine.write(CTRL, 0xA)
    assert engine.read(CTRL) == (8, False)
    engine.write(CTRL, 0xC)
    assert engine.read(CTRL) == (0xC, False)
    engine.write(CTRL, 2)
    assert engine.read(CTRL) == (0, False)


def test_release_1_0_ignores_hold():
    rng = np.random.default_rng(33)
    high, low = random_pair(rng)
    old = enabled_engine(control=9, release="1.0")
    assert old.read(CTRL) == (1, False)
    plain = enabled_engine(control=1)
    held = enabled_engine(control=9)
    for engine in (old, plain, held):
        send(engine, 3, pair_beats(high, low), first=True)
    assert old.outputs == plain.outputs
    assert held.outputs != plain.outputs


@pytest.mark.parametrize("first, second", [(1, 9), (9, 1)])
def test_hold_changed_in_a_paused_visit(first, second):
    rng = np.random.default_rng(34)
    packets = [random_pair(rng) for _ in range(4)]
    engine = enabled_engine(regions=[9 << 16 | 16500] * 256, control=first)
    for block, (high, low) in enumerate(packets[:2]):
        send(engine, 3, pair_beats(high, low), first=block == 0)
    engine.sync()
    entry = engine.region_words[0]
    assert (entry & 0xFFFF == 16500) == (first == 9)

    engine.write(CTRL, second)
    weight, energy = entry & 0xFFFF, entry >> 20
    for high, low in packets[2:]:
        send(engine, 3, pair_beats(high, low))
        _, weight, energy = model.subtract_packet(high, low, [True] * 256, weight, energy, 9, hold=second == 9)
    assert engine.region_words[0] == energy << 20 | 9 << 16 | weight
    assert (weight == entry & 0xFFFF) == (second == 9)


# Vector zero

def send_unit(engine, current, window, first=False):
    padded = np.zeros((30, 32), dtype=np.int64)
    padded[:, :30] = window
    send(engine, 1, model.pack([int(v) for v in current.flatten()]), first)
    send(engine, 2, model.pack([int(v) for v in padded.flatten()]))


def shifted_frame_rows(control, **options):
    rng = np.random.default_rng(41)
    base = rng.integers(30000, 40000, (70, 70))
    frame_low = base[:64, :64]
    frame_high = base[3:67, 2:66] + rng.integers(-40, 41, (64, 64))
    engine = enabled_engine(control=control, **options)
    for block in range(16):
        by, bx = divmod(block, 4)
        current = frame_high[16 * by:16 * by + 16, 16 * bx:16 * bx + 16]
        send_unit(engine, current, window_of(frame_low, bx, by, rng), first=block == 0)
    words = [model.decode_output(beat) for beat in engine.outputs[2]]
    return engine, words


@pytest.mark.parametrize("control", [0x11, 0x15])
def test_vector_zero_sends_zero_rows(control):
    plain, plain_words = shifted_frame_rows(control & ~0x10)
    zero, zero_words = shifted_frame_rows(control)
    assert len(zero_words) == 4
    assert any(data for _, _, _, data in plain_words)
    assert all(data == 0 for _, _, _, data in zero_words)
    assert [word[:3] for word in zero_words] == [word[:3] for word in plain_words]

    # matching and the vector store run as before
    assert zero.vectors == plain.vectors
    assert any(vector != (0, 0) for vector in zero.vectors.values())


def test_vector_zero_written_only_while_idle():
    engine = enabled_engine(control=0x11)
    assert engine.read(CTRL) == (0x11, False)
    assert engine.write(CTRL, 1) is False
    assert engine.read(CTRL) == (0x11, False)
    assert engine.write(CTRL, 0x1D) is False
    assert engine.read(CTRL) == (0x11, False)
    assert engine.write(CTRL, 0x13) is True
    assert engine.read(CTRL) == (0x11, False)
    engine.sync()
    assert engine.read(CTRL) == (0x10, False)
    engine.write(CTRL, 0, strobe=0b1110)
    assert engine.read(CTRL) == (0x10, False)
    engine.write(CTRL, 0x12)
    assert engine.read(CTRL) == (0x10, False)
    engine.write(CTRL, 0x1C)
    assert engine.read(CTRL) == (0x1C, False)
    engine.write(CTRL, 0xFFFFFFF8)
    assert engine.read(CTRL) == (0x18, False)
    engine.write(CTRL, 2)
    assert engine.read(CTRL) == (0, False)


def test_release_1_1_ignores_vector_zero():
    old, old_words = shifted_frame_rows(0x11, release="1.1")
    _, plain_words = shifted_frame_rows(0x01)
    assert old.read(CTRL) == (1, False)
    assert old_words == plain_words
    old.sync()
    old.write(CTRL, 0xFFFFFFF8)
    assert old.read(CTRL) == (8, False)


# Packets and counters

def test_short_pair_is_padded():
    engine = enabled_engine()
    high = [30000] * 256
    low = [20000] * 256
    send(engine, 3, pair_beats(high, low)[:100], first=True)
    out = residuals(engine, 0)
    assert out[200:] == [0] * 56
    assert engine.length_error and not engine.order_error
    assert engine.pair == 1


def test_unit_rules():
    engine = enabled_engine()
    block = [0] * 64
    window = [0] * 240
    send(engine, 2, window)
    assert engine.order_error and engine.unit == 0
    send(engine, 1, block, first=True)
    send(engine, 1, block)
    assert engine.unit == 1 and engine.vectors[(0, 0)] == (0, 0)
    send(engine, 2, window[:239])
    assert engine.unit == 2 and engine.length_error


def test_tuser_mismatch_sets_order_error():
    engine = enabled_engine()
    send(engine, 0, [0] * 16, first=False)
    assert engine.order_error
    assert model.decode_output(engine.outputs[0][0])[0] == 1


# Registers

def test_register_map():
    engine = model.Engine()
    assert engine.read(STATUS) == (1, False)
    assert engine.read(ID) == (model.ID_VALUE, False)
    assert engine.read(0x010) == (0, True)
    assert engine.write(0xC00, 1)
    engine.write(CTRL, 1)
    assert engine.read(FRAME) == (0, True)
    assert engine.write(LOG_TABLE, 5)
    assert engine.write(CTRL, 3)
    assert engine.read(CTRL) == (1, False)
    engine.sync()
    engine.length_error = 1
    engine.order_error = 1
    engine.write(STATUS, 6, strobe=0b0010)
    assert engine.read(STATUS) == (7, False)
    engine.write(STATUS, 2, strobe=0b0001)
    assert engine.read(STATUS) == (5, False)
    engine.write(CTRL, 2)
    assert engine.read(STATUS) == (1, False)


def test_response_mismatch_is_reported():
    entries = [model.encode_read(ID, model.ID_VALUE, False), model.encode_read(ID, 0x1234, False),
               model.encode_write(0x010, 0, error=True), model.encode_write(0x010, 0, error=False)]
    _, mismatches = model.run_script(entries)
    assert [number for number, _ in mismatches] == [1, 3]


def test_cycle_estimate_of_workload_mix():
    entries = [model.encode_beat(0, m == 127, 0, 0) for m in range(128)]
    entries += [model.encode_beat(0, m == 63, 1, 0) for m in range(64)]
    entries += [model.encode_beat(0, m == 239, 2, 0) for m in range(240)]
    entries += [model.encode_beat(0, m == 127, 3, 0) for m in range(128)]
    assert model.cycle_estimate(entries)["estimate"] == 512 + 64 + 240 + 262


# Generated cases

@pytest.mark.parametrize("name, parts", [
    ("random128", (make_cases.case_hold_frame, make_cases.case_random128)),
    ("frame64x256", (make_cases.case_frame64x256, make_cases.case_hold_narrow)),
    ("interleave", (make_cases.case_interleave, make_cases.case_hold_switch)),
    ("tables", (make_cases.case_tables, make_cases.case_hold_pause)),
    ("hold_registers", (lambda: make_cases.case_registers("1.1"), make_cases.case_hold_writes)),
])
def test_joined_case_is_its_parts(name, parts):
    joined = make_cases.CASE_LIST[name]()
    alone = [part() for part in parts]
    assert joined.holds
    assert joined.entries == alone[0].entries + alone[1].entries
    for kind in range(3):
        assert joined.engine.outputs[kind] == alone[0].engine.outputs[kind] + alone[1].engine.outputs[kind]


def test_cases_are_up_to_date(tmp_path):
    subprocess.run([sys.executable, str(HERE / "make_cases.py"), "--output", str(tmp_path)], check=True,
                   stdout=subprocess.DEVNULL)
    committed = ROOT / "tests" / "cases"
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    assert generated
    for name in generated:
        assert (committed / name).read_bytes() == (tmp_path / name).read_bytes(), name
