"""Tests of the reference model and of the committed bench cases."""
import filecmp
import math
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import arith  # noqa: E402
import generate  # noqa: E402
from ahb import WRITE_ERROR, Op, Program  # noqa: E402
from engine import CONTROL, Engine, Line  # noqa: E402
from tables import COS, RECIPROCAL, SIN  # noqa: E402


def random_pilot(seed):
    rng = random.Random(seed)
    return [rng.getrandbits(32) for _ in range(256)]


def missing_chips(lanes, start, count, candidate=5, pilot=None):
    """Chips of one burst that the fetched words do not hold or hold wrongly."""
    pilot = pilot or random_pilot(lanes)
    words = [pilot[address] for address in arith.pilot_window(candidate, start, count)]
    missing = []
    for k in range(16):
        for lane in range(lanes):
            expected = arith.pilot_chip(pilot, candidate, start + k + lane)
            try:
                if arith.window_chip(words, start, k + lane) != expected:
                    missing.append((k, lane))
            except IndexError:
                missing.append((k, lane))
    return missing


# pilot chip window

@pytest.mark.parametrize("lanes", [12, 14, 16, 18, 20])
def test_chip_window_covers_burst(lanes):
    count = arith.pilot_word_count(lanes)
    assert count == (4 if lanes == 20 else 3)
    for start in range(arith.CHIPS):
        assert missing_chips(lanes, start, count) == [], f"start {start}"


def test_chip_window_check_sees_a_short_fetch():
    short = {start % 16 for start in range(arith.CHIPS) if missing_chips(20, start, 3)}
    assert short == {14, 15}


def test_chip_window_wraps_within_candidate():
    assert arith.pilot_window(3, 112, 4) == [31, 24, 25, 26]


# arithmetic corner cases

def test_symmetric_clamp():
    assert arith.symmetric(-2048) == -2047
    for value in (-2047, -1, 0, 1, 2047):
        assert arith.symmetric(value) == value
    assert 16 * abs(arith.symmetric(-2048)) == 32752


def test_sample_packing():
    for i, q in ((-2048, 2047), (2047, -2048), (0, -1), (-1, 0)):
        assert arith.unpack_sample(arith.pack_sample(i, q)) == (i, q)


def test_log_metric():
    cases = {0: 0, 1: 0, 2: 8, 3: 12, 5: 18, 7: 22, 8: 24, 15: 31, 16: 32, 0x1F0: 71, 1 << 31: 248}
    for value, expected in cases.items():
        assert arith.log_metric(value) == expected, value


def test_despread_is_conjugate_chip():
    for code in range(4):
        product = complex(3, -5) * (1j ** code).conjugate()
        assert arith.despread(3, -5, code) == (round(product.real), round(product.imag))


def test_nco_tables():
    assert (COS[0], SIN[0]) == (2047, 0)
    assert (COS[64], SIN[64]) == (0, 2047)
    assert (COS[128], SIN[128]) == (-2047, 0)
    assert COS[32] == SIN[32] == 1447
    assert arith.derotate(100, 0, 0) == (99, 0)
    assert arith.derotate(-100, 0, 0) == (-100, 0)
    assert arith.derotate(0, 1000, 64 << 16) == (999, 0)


def sums(value):
    """Σ or Δ prompt sums whose >>> 4 gives the value."""
    return (16 * value[0], 16 * value[1])


@pytest.mark.parametrize("sigma, delta, expected", [
    ((1, 0), (2, 0), 2 * 512 << 4),
    ((1, 1), (1, 0), 1 * 512 << 3),
    ((2, 1), (3, -2), 4 * RECIPROCAL[64] << 2),
    ((3, 0), (1, 0), 3 * RECIPROCAL[32] << 1),
    ((4, 0), (1, 0), 4 * 512 >> 0),
    ((1, 0), (-3, 0), -3 * 512 << 4),
])
def test_monopulse_shifts_below_four(sigma, delta, expected):
    assert arith.monopulse_error(sums(sigma), sums(delta)) == arith.clamp(expected, -32768, 32767)


def test_monopulse_ratio_and_saturation():
    rng = random.Random(7)
    for _ in range(2000):
        sigma = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        delta = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        power = sigma[0] ** 2 + sigma[1] ** 2
        if power < 4096:
            continue
        ideal = (delta[0] * sigma[0] + delta[1] * sigma[1]) / power * 8192
        error = arith.monopulse_error(tuple(16 * v for v in sigma), tuple(16 * v for v in delta))
        assert abs(error - arith.clamp(ideal, -32768, 32767)) <= abs(ideal) / 128 + 1
    assert arith.monopulse_error(sums((1, 0)), sums((30000, 0))) == 32767
    assert arith.monopulse_error(sums((1, 0)), sums((-30000, 0))) == -32768
    assert RECIPROCAL[0] == 512 and RECIPROCAL[255] == 256


def test_loop_filter_saturation():
    rail = 1 << 23
    integrator, correction = arith.loop_filter(rail - 10, 32767, 255, 255, held=False)
    assert (integrator, correction) == (rail - 1, 32767)
    integrator, correction = arith.loop_filter(-rail + 10, -32768, 255, 255, held=False)
    assert (integrator, correction) == (-rail, -32768)
    assert arith.loop_filter(-rail, 5000, 255, 255, held=True) == (-rail, -32768)
    assert arith.loop_filter(-257, 0, 0, 0, held=False) == (-257, -2)
    assert arith.loop_filter(0, -1, 1, 0, held=False) == (0, -1)


def test_ephemeris_clamps():
    base = 1 << 40
    rows = arith.ephemeris_rows(base, 1000, 4000000, 0, 256 * 40, 0, 0)
    assert arith.evaluate_ephemeris(rows, base - 5000) == (1000, 256 * 40)
    doppler, _ = arith.evaluate_ephemeris(rows, base + (1 << 30))
    assert doppler == 1000 + ((4000000 * 65535) >> 16)
    rows = arith.ephemeris_rows(base, 8000000, 4000000, 0, -8000000, -4000000, 0)
    assert arith.evaluate_ephemeris(rows, base + (1 << 30)) == ((1 << 23) - 1, -(1 << 23))
    rows = arith.ephemeris_rows((1 << 48) - 2048, 0, 65536, 0, 0, 0, 0)
    assert arith.evaluate_ephemeris(rows, 1024)[0] == 3


def test_measurement_peak_and_clamps():
    lanes = [(0, 0)] * 16
    lanes[3] = lanes[11] = (1600, 0)
    sinr, delay, _ = arith.measure(lanes, (800, 0), 8)
    assert (sinr, delay) == (0, -5)
    lanes = [(0, 0)] * 16
    lanes[8] = (1 << 18, 0)
    assert arith.measure(lanes, (0, 0), 8)[0] == 127
    lanes = [(16, 0)] * 16
    lanes[8] = (0, 0)
    assert arith.measure(lanes, (0, 0), 8)[:2] == (-30, -8)
    lanes[8] = (0, -(1 << 19))
    assert arith.measure(lanes, (1 << 18, 0), 8)[2] == -32768
    assert arith.measure(lanes, (-(1 << 18), 0), 8)[2] == 32767


def test_lane_tie_moves_the_peak():
    tie = [(16000, 16000)] * 16
    assert arith.measure(tie, (8000, 8000), 8)[1] == -8
    lower = list(tie)
    lower[0] = (16000, 15999)
    assert arith.measure(lower, (8000, 8000), 8)[1] == -7
    tie = [(16015, 16015)] * 16
    higher = list(tie)
    higher[5] = (16016, 16015)
    assert arith.measure(tie, (8000, 8000), 8)[1] == -8
    assert arith.measure(higher, (8000, 8000), 8)[1] == -3


def test_strays_at_the_reset_release():
    engine = Engine()
    engine.add_core_reset(0, 24)
    engine.release_lines.update((25, 26))
    for cycle in range(40):
        engine.step(Line(int(cycle >= 24), valid=int(cycle in (25, 26)), timestamp=cycle))
    assert engine.counters["stray"] == 1


def test_ranker_ties_keep_candidate_order():
    best = []
    for candidate, value in ((4, 10), (2, 10), (9, 30), (1, 10), (3, -5), (5, 10), (6, 10), (7, 10), (8, 10)):
        arith.insert_ranked(best, candidate, value)
    assert best == [(9, 30), (4, 10), (2, 10), (1, 10), (5, 10), (6, 10), (7, 10), (8, 10)]
    assert arith.score(-128, -8, -32768, -16384, 0, 15) == -2048 - 16384 - 32768 - 120


# ephemeris request buffer

def started_evaluations(requests):
    """Table writes of (beam, edge) for requests given as (start edge if idle, beam)."""
    engine = Engine()
    written = []
    engine.evaluate = lambda beam, *rest: written.append((beam, engine.edge))
    for edge, beam in requests:
        engine.run_events(edge - 2)
        engine.request(edge, (beam, beam, 0, 0, edge - 1))
    engine.run_events(1000)
    return written


def test_request_waits_for_the_running_evaluation():
    assert started_evaluations([(100, 0), (101, 1)]) == [(0, 115), (1, 131)]
    assert started_evaluations([(100, 0), (115, 1)]) == [(0, 115), (1, 131)]
    assert started_evaluations([(100, 0), (116, 1)]) == [(0, 115), (1, 131)]
    assert started_evaluations([(100, 0), (101, 1), (117, 2)]) == [(0, 115), (1, 131), (2, 147)]


def test_later_request_replaces_the_waiting_one():
    assert started_evaluations([(100, 0), (101, 1), (102, 2)]) == [(0, 115), (2, 131)]
    assert started_evaluations([(100, 0), (101, 1), (116, 2)]) == [(0, 115), (2, 131)]


# AHB operations

def test_register_write_lands_on_a_known_edge():
    for wait, landing in ((100, 113), (101, 113), (102, 117), (105, 117), (106, 121)):
        op = Program(Engine()).register_write_at(wait, CONTROL, 1)
        assert (op.low, op.high) == (landing, landing)


def test_transfer_size_field():
    word = Op("write", address=0x804, data=0x1234, code=WRITE_ERROR)
    assert word.encode() == WRITE_ERROR << 88 | 0x804 << 76 | 0x1234 << 44
    for hsize in (0, 1, 3):
        narrow = Op("write", address=0x804, data=0x1234, code=WRITE_ERROR, hsize=hsize)
        assert narrow.encode() == word.encode() | (8 | hsize) << 40
    program = Program(Engine())
    program.wait(64)
    assert program.write(CONTROL, 1, hsize=0).code == WRITE_ERROR
    assert program.read(0x000, hsize=1).state == "error"
    assert program.read(0x000).state == "okay"


# the committed cases

def case_folders():
    """Bench run folders; other test data may share tests/cases."""
    return sorted(path for path in (ROOT / "tests" / "cases").iterdir() if (path / "counts.hex").exists())


def test_cases_regenerate_identically(tmp_path):
    assert generate.main(["--out", str(tmp_path)]) == 0
    committed = ROOT / "tests" / "cases"
    names = [path.name for path in case_folders()]
    assert names == sorted(generate.RUNS)
    for name in names:
        files = sorted(path.name for path in (committed / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(committed / name, tmp_path / name, files, shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors} differ"
        assert sorted(path.name for path in (tmp_path / name).iterdir()) == files


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


def test_case_files_are_consistent():
    for folder in case_folders():
        counts = read_hex(folder / "counts.hex")
        assert len(counts) == 16
        for index, name in enumerate(("core", "ahb", "steer", "handover", "resets")):
            text = (folder / f"{name}.hex").read_text()
            assert text.startswith("// Generated by model/generate.py")
            assert len(read_hex(folder / f"{name}.hex")) == counts[index], f"{folder.name}/{name}.hex"
        assert 0 <= counts[5] < 3200 and counts[6] > counts[0]


def test_workload_words_recomputed_independently():
    """Steering words of the workload from core.hex and ahb.hex, by a plain reading of the specification."""
    folder = ROOT / "tests" / "cases" / "workload"
    core, ahb, steer = (read_hex(folder / f"{name}.hex") for name in ("core", "ahb", "steer"))

    def signed(value, bits):
        value &= (1 << bits) - 1
        return value - (1 << bits) if value >> (bits - 1) else value

    pilot, ephemeris, registers, staging = {}, {}, {}, 0
    for op in ahb:
        code, address, data = op >> 88, (op >> 76) & 0xFFF, (op >> 44) & 0xFFFFFFFF
        if code != 0x01:
            continue
        if address >= 0x800:
            pilot[(address - 0x800) // 4] = data
        elif address >= 0x400:
            if address & 4:
                ephemeris[(address - 0x400) // 8] = staging | data << 32
            else:
                staging = data
        else:
            registers[address] = data

    def chip(candidate, index):
        position = 128 * candidate + index % 128
        return (pilot[position // 16] >> (2 * (position % 16))) & 3

    def predict(candidate, time):
        rows = [ephemeris[4 * candidate + k] for k in range(4)]
        dt = min(max(signed(time - rows[0], 48) // 1024, 0), 65535)
        values = []
        for low, high, square in ((rows[1], rows[1] >> 24, rows[3]), (rows[2], rows[2] >> 24, rows[3] >> 24)):
            h = math.floor((math.floor(signed(square, 24) * dt / 65536) + signed(high, 24)) * dt / 65536)
            values.append(min(max(signed(low, 24) + h, -(1 << 23)), (1 << 23) - 1))
        return values

    lanes = 12
    prompt = lanes // 2
    threshold = registers.get(0x008, 0x100)
    prediction, context = [None] * 8, [None] * 8
    segment, phase = [0] * 8, [0] * 8
    integrator = [[0, 0] for _ in range(8)]
    store = [[None] * 8 for _ in range(8)]
    words, burst = [], None
    for cycle, line in enumerate(core):
        if not (line >> 126) & 1:
            continue
        samples = []
        for shift in (98, 74, 50):
            value = line >> shift
            samples.append((max(signed(value >> 12, 12), -2047), max(signed(value, 12), -2047)))
        if (line >> 125) & 1:
            beam = (line >> 122) & 7
            if segment[beam] == 0:
                context[beam] = prediction[beam]
                prediction[beam] = [beam] + predict(beam, line & ((1 << 48) - 1))
            burst = [beam, segment[beam], 0, [[0, 0] for _ in range(lanes + 2)]]
        beam, seg, k, lane_sums = burst
        offset = ((context[beam][2] >> 8) & 0x7F) if context[beam] else 0
        candidate = context[beam][0] if context[beam] else 0
        for lane in range(lanes + 2):
            code = chip(candidate, offset + 16 * seg + k + (lane if lane < lanes else prompt))
            i, q = samples[0] if lane < lanes else samples[lane - lanes + 1]
            product = complex(i, q) * (1j ** code).conjugate()
            lane_sums[lane][0] += round(product.real)
            lane_sums[lane][1] += round(product.imag)
        burst[2] += 1
        if burst[2] < 16:
            continue
        store[beam][seg] = lane_sums
        segment[beam] = (seg + 1) % 8
        if seg < 7:
            continue
        step = context[beam][1] % (1 << 24) if context[beam] else 0
        totals = [[0, 0] for _ in range(lanes + 2)]
        for index, entry in enumerate(store[beam]):
            angle = ((phase[beam] + index * step) % (1 << 24)) >> 16
            cosine = round(2047 * math.cos(2 * math.pi * angle / 256))
            sine = round(2047 * math.sin(2 * math.pi * angle / 256))
            for lane, (i, q) in enumerate(entry):
                totals[lane][0] += math.floor((i * cosine + q * sine) / 2048)
                totals[lane][1] += math.floor((q * cosine - i * sine) / 2048)
        phase[beam] = (phase[beam] + 8 * step) % (1 << 24)
        s_i, s_q = totals[prompt][0] // 16, totals[prompt][1] // 16
        power = s_i * s_i + s_q * s_q
        held = context[beam] is None or power == 0 or power < threshold
        setting = registers.get(0x020 + 4 * beam, beam)
        kp, ki = (setting >> 8) & 0xFF, (setting >> 16) & 0xFF
        out = []
        for axis in range(2):
            d_i, d_q = totals[lanes + axis][0] // 16, totals[lanes + axis][1] // 16
            error = 0
            if not held:
                m = power.bit_length() - 1
                reciprocal = 131072 // (256 + (power * 2 ** (31 - m) // 2 ** 23) % 256)
                product = (d_i * s_i + d_q * s_q) * reciprocal
                error = math.floor(product / 2 ** (m - 4)) if m >= 4 else product * 2 ** (4 - m)
                error = min(max(error, -32768), 32767)
                integrator[beam][axis] = min(max(integrator[beam][axis] + error * ki, -(1 << 23)), (1 << 23) - 1)
            out.append(min(max(math.floor(error * kp / 64) + math.floor(integrator[beam][axis] / 256), -32768), 32767))
        words.append((beam, out[0] & 0xFFFF, out[1] & 0xFFFF, cycle + 1))
    expected = [((w >> 32) & 7, (w >> 16) & 0xFFFF, w & 0xFFFF, (w >> 64) & 0xFFFFFFFF) for w in steer]
    assert words == expected
