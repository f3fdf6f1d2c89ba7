import math
import random
import shutil
import subprocess
import sys
import time
from dataclasses import replace
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import tsu_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


# window writer

def test_quantizer():
    assert model.quantize(1000, 3) == 125
    assert model.quantize(1023, 3) == 127
    assert model.quantize(1024, 3) == 127
    assert model.quantize(-1, 4) == -1
    assert model.quantize(-17, 4) == -2
    assert model.quantize(-32768, 8) == -127
    assert model.quantize(32767, 12) == 127
    assert model.quantize(-200, 15) == -1
    assert model.quantize(-129, 0) == -127


def test_sample_word():
    parts = [(1, -1), (-32768, 32767), (0x1234, -0x1234), (0, 5)]
    word = model.sample_word(parts)
    assert word == 0x00050000_edcc1234_7fff8000_ffff0001
    assert model.split_sample_word(word) == parts


def test_window_layout():
    assert model.window_location(0, 0) == (0, 0, 0)
    assert model.window_location(1, 517) == (5, 1, 1)
    assert model.window_location(3, 2047) == (15, 127, 3)
    assert model.window_location(2, 511) == (8, 127, 3)
    assert model.window_location(2, 512) == (9, 0, 0)

    words = [0] * 8
    words[5] = model.sample_word([(0, 0), (0, 0), (0x0140, -0x0140), (0, 0)])
    image = model.window_image(words, 4)
    assert image[8][1] == 0xEC14 << 16
    assert sum(map(sum, image)) == image[8][1]


# replica and correlator

def test_replica_chips():
    words = [0, 0xE4, 0x3]
    assert [model.replica_chip(words, 1, n) for n in range(5)] == [(1, 1), (-1, 1), (1, -1), (-1, -1), (1, 1)]
    assert model.replica_chip(words, 1, 32) == (-1, -1)
    chips_i, chips_q = model.replica_chips(words, 1, 64)
    assert model.replica_words(chips_i, chips_q) == [0xE4, 0x3]


def test_correlation_by_hand():
    # x * conj(c): (3 - j)(1 - j) = 2 - 4j, 5j(1 + j) = -5 + 5j, (-2 - 2j)(-1 - j) = 4j
    beam = ([1, 3, 0, -2], [2, -1, 5, -2])
    chips = ([1, 1, -1, -1], [1, -1, 1, -1])
    assert model.chip_multiply((3, -1), (1, 1)) == (2, -4)
    assert model.correlate(beam, chips, 1) == (-3, 5)
    assert model.power(-3, 5) == 34
    assert model.correlate(beam, chips, 3) == (-4, 0)


def test_correlation_matches_chip_products():
    rng = random.Random(3)
    beam = ([rng.randint(-127, 127) for _ in range(64)], [rng.randint(-127, 127) for _ in range(64)])
    chips = ([rng.choice((-1, 1)) for _ in range(64)], [rng.choice((-1, 1)) for _ in range(64)])
    for lag in (0, 1, 17, 63):
        products = [model.chip_multiply((beam[0][m], beam[1][m]), (chips[0][m - lag], chips[1][m - lag]))
                    for m in range(lag, 64)]
        assert model.correlate(beam, chips, lag) == (sum(p[0] for p in products), sum(p[1] for p in products))


def test_power_scaling():
    assert model.scaled_power(2**40 - 1, 0) == 2**32 - 1
    assert model.scaled_power(2**39, 8) == 2**31
    assert model.scaled_power(2**40 - 1, 8) == 2**32 - 1
    assert model.scaled_power(1000, 3) == 125
    full = ([127] * 2048, [127] * 2048)
    chips = ([1] * 2048, [1] * 2048)
    assert model.correlate(full, chips, 0) == (2 * 127 * 2048, 0)
    assert model.profile_entry([full] * 4, chips, 0, 15) == 4 * ((2 * 127 * 2048) ** 2 >> 15)
    assert model.profile_entry([full] * 4, chips, 0, 6) == 2**32 - 1


def test_peak_takes_smallest_lag_on_ties():
    assert model.peak([5, 9, 9, 3]) == (1, 9)
    assert model.peak([0, 0]) == (0, 0)


def test_lane_schedule():
    lags = list(model.lane_lags(100, 12))
    assert len(lags) == 9 * 12
    assert lags[-1] == (8, 11, 107, True)
    assert [lag for _, _, lag, masked in lags if masked] == list(range(101, 108))
    assert not any(masked for *_, masked in model.lane_lags(511, 16))
    assert [lag for _, _, lag, masked in model.lane_lags(511, 12) if masked] == [512, 513, 514, 515]


def load_case(name):
    directory = CASES / name
    return (gen_cases.read_hex(directory / "params.hex"), gen_cases.read_hex(directory / "replica.hex"),
            gen_cases.read_hex(directory / "samples.hex"))


def test_masking_partial_pass():
    params, replica, samples = load_case("search_partial")
    for lanes in (8, 10, 12, 13, 16):
        assert gen_cases.expected_search(params, replica, samples, lanes)[1] == 99
    profile, lag, _ = gen_cases.expected_search(params, replica, samples, 12, mask=False)
    assert lag == 104 and 107 in profile


def test_masking_wrap():
    params, replica, samples = load_case("search_wrap")
    profile, lag, power = gen_cases.expected_search(params, replica, samples, 12)
    assert (lag, power) == (300, params[6])
    assert max(profile) == 511
    assert gen_cases.expected_search(params, replica, samples, 12, mask=False)[1] == 1


# tracker

def test_farrow_by_hand():
    assert model.farrow(3, -7, 100, 55, 0) == -42
    for mu in (0, 1, 300, 512, 1023):
        assert model.farrow(-20, -20, -20, -20, mu) == -120
        assert model.farrow(-10, 0, 10, 20, mu) == (60 * mu) >> 10
    assert model.farrow(-10, 0, 10, 20, 512) == 30

    # k3 -155, k2 240, k1 215, k0 -120: h2 = -46 + 240, h1 = 56 + 215, y = 79 - 120
    assert model.farrow(10, -20, 30, 5, 300) == -41


def test_farrow_follows_lagrange():
    rng = random.Random(11)
    for _ in range(300):
        points = [rng.randint(-127, 127) for _ in range(4)]
        mu = rng.randrange(1024)
        t = mu / 1024
        weights = (-t * (t - 1) * (t - 2) / 6, (t + 1) * (t - 1) * (t - 2) / 2, -(t + 1) * t * (t - 2) / 2,
                   (t + 1) * t * (t - 1) / 6)
        exact = 6 * sum(w * p for w, p in zip(weights, points))
        assert abs(model.farrow(*points, mu) - exact) <= 3


def test_early_late_selection():
    samples = [(n * 10, -n) for n in range(10)]
    early, prompt, late = model.early_prompt_late(samples, 4, 600)
    assert early == model.interpolate(samples, 4, 88)
    assert late == model.interpolate(samples, 5, 88)
    early, prompt, late = model.early_prompt_late(samples, 4, 100)
    assert early == model.interpolate(samples, 3, 612)
    assert late == model.interpolate(samples, 4, 612)
    assert prompt == (245, -25)


def test_discriminator_by_hand():
    assert model.discriminator((1, 0), (3, 4), 0) == 24
    assert model.discriminator((1, 0), (3, 4), 3) == 3
    assert model.discriminator((3, 4), (1, 0), 3) == -3
    assert model.discriminator((5, 0), (0, 0), 3) == -4
    assert model.discriminator((0, 0), (2**20, 2**20), 0) == 2**31 - 1
    assert model.discriminator((2**20, 2**20), (0, 0), 9) == -(2**31)
    assert model.prompt_power((3, 4), 2) == 6
    assert model.prompt_power((2**22, 0), 0) == 2**32 - 1


def test_loop_filter_by_hand():
    assert model.loop_filter(0, 5, 4, 2, True) == (20, 100)
    assert model.loop_filter(0, 5, 4, 2, False) == (0, 80)
    assert model.loop_filter(100, -3, 1, 0, True) == (97, 91)
    top = 2**30 - 1
    assert model.loop_filter(top - 10, 2**31 - 1, 15, 15, True) == (top, top)
    assert model.loop_filter(-(2**30), -1, 0, 0, True) == (-(2**30), -(2**30))
    assert model.loop_filter(top, -(2**30), 0, 0, False) == (top, -1)
    assert model.loop_filter(top, -(2**31), 0, 0, False) == (top, -(2**30))
    assert model.loop_filter(0, 2**29, 1, 0, False) == (0, top)
    assert model.loop_filter(0, -(2**29), 1, 0, False) == (0, -(2**30))
    assert model.loop_filter(-(2**30), -(2**31), 15, 0, True) == (-(2**30), -(2**30))


def test_nco_by_hand():
    assert model.nco_step(5, 2**40 - 1, 1) == (6, 0)
    assert model.nco_step(5, 0, -1) == (4, 2**40 - 1)
    assert model.nco_step(1023, 2**40 - 2, 3) == (0, 1)
    assert model.nco_step(0, 2**38, -(2**39)) == (1023, 2**40 - 2**38)
    assert model.nco_step(7, 2**39, -(2**39)) == (7, 0)
    assert model.nco_step(7, 2**39, 2**39 - 1) == (7, 2**40 - 1)


def test_tag_by_hand():
    # t = 137 * 256 + 0x80 = 35200 and 35200 * 4996 / 256 = 686950
    frac = 0x80_0000_0001
    assert model.tag_fields(137, frac, 35000, 0x1384) == (200, 686950, False)
    assert model.tag(137, frac, 35000, 0x1384) == 200 << 32 | 686950
    assert model.tag(137, frac, 36000, 0x1384, 3, True) == 3 << 56 | 1 << 55 | 0x7FFCE0 << 32 | 686950
    assert model.tag_fields(1023, 2**40 - 1, -(2**31), 0xFFFF)[0:3:2] == (2**22 - 1, True)
    assert model.tag_fields(0, 0, 2**31 - 1, 0)[0:3:2] == (-(2**22), True)
    assert model.tag_fields(0, 0, 0xFFFFFFFF, 0)[0:3:2] == (1, False)
    assert model.tag_fields(1023, 2**40 - 1, 0, 0xFFFF)[1] == (262143 * 65535) >> 8
    assert model.tag(1023, 2**40 - 1, 0, 0xFFFF, 255, True, 3) >> 26 & 0x3F == 3
    assert model.tag(137, frac, 35000, 0x1384, 3, True, 2) == 3 << 56 | 1 << 55 | 200 << 32 | 2 << 26 | 686950


def test_tag_saturated():
    # the rails themselves are true differences; one step beyond them is clipped and flagged
    t = 1000 << 8
    cases = ((0x3FFFFF, 0x3FFFFF, False), (0x400000, 0x3FFFFF, True), (0x3FFFFE, 0x3FFFFE, False),
             (-0x400000, -0x400000, False), (-0x400001, -0x400000, True), (-0x3FFFFF, -0x3FFFFF, False))
    for difference, correction, saturated in cases:
        assert model.tag_fields(1000, 0, t - difference, 0x1384) == (correction, (t * 0x1384) >> 8, saturated)
        word = model.tag(1000, 0, t - difference, 0x1384, 9, True, 3)
        assert word == (9 << 56 | 1 << 55 | (correction & 0x7FFFFF) << 32 | int(saturated) << 28 | 3 << 26
                        | (t * 0x1384) >> 8)


def test_packet_by_hand():
    # check = C5 ^ A7 ^ 57 ^ 01 ^ 01 = 35
    word = model.write_packet(0x0001, 1)
    assert word == 0xC5A7_57_35_0000_0001_0000000000000001
    assert model.decode_packet(word) == (0x57, 1, 1)
    read = model.read_packet(0x1005)
    assert model.decode_packet(read) == (0x52, 0x1005, 0)
    assert model.packet_check(read) == 0xC5 ^ 0xA7 ^ 0x52 ^ 0x10 ^ 0x05
    assert model.decode_packet(word ^ 1 << 96) == "error"
    assert model.decode_packet(word ^ 1 << 70) == "error"
    assert model.decode_packet(model.packet(0x58, 1, 1)) == "error"
    assert model.decode_packet(word ^ 1 << 127) is None
    assert model.decode_packet(model.packet(0x57, 1, 1, 0xBEEF)) == (0x57, 1, 1)


def linear_stream(chips, delay, occasion_at, period, count, amplitude, rng):
    samples = []
    for s in range(count):
        k = max(0, (s - occasion_at) // period)
        t = s - occasion_at - k * period - delay
        n = math.floor(t)
        f = t - n
        parts = [(1 - f) * c[n % 2048] + f * c[(n + 1) % 2048] for c in chips]
        samples.append(tuple(round(amplitude * p + rng.gauss(0, 200)) for p in parts))
    return samples


def test_tracker_converges():
    rng = random.Random(5)
    chips = tuple([rng.choice((-1, 1)) for _ in range(2048)] for _ in range(2))
    config = model.TrackConfig(integ_len=512, kp_shift=7, disc_shift=16, qshift=6, occasion_at=200,
                               occasion_period=1024, baseline=37 << 8)
    samples = linear_stream(chips, 37.5, 200, 1024, 200 + 8 * 1024 + 64, 5000, rng)
    results = model.track([samples], chips, 37, config, 8, half_cycles_per_chip=Fraction(250, 123))
    delays = [r.delay_int + r.delay_frac / 2**40 for r in results]
    assert delays[0] == 37 and results[0].disc > 0
    assert abs(delays[-1] - 37.5) < 0.02
    for k, r in enumerate(results):
        assert r.tag == model.tag(r.delay_int, r.delay_frac, 37 << 8, 0x1384, k + 1, True)
        assert r.chip_cycles == sorted(set(r.chip_cycles))
    assert 100 < model.signed(results[-1].tag >> 32, 23) < 156


def test_tracker_single_occasion():
    rng = random.Random(6)
    chips = tuple([rng.choice((-1, 1)) for _ in range(2048)] for _ in range(2))
    config = model.TrackConfig(integ_len=16, occasion_at=100)
    samples = linear_stream(chips, 3.0, 100, 10**6, 200, 5000, rng)
    results = model.track([samples], chips, 3, config, 5)
    assert len(results) == 1 and results[0].tag >> 55 == 3
    assert model.integ_length(5) == 16 and model.integ_length(4095) == 2048


def test_tracker_beam_switch():
    # beam 1 carries nothing, so its occasions give zero powers. A write during occasion 2 is read at its end and
    # serves occasion 3, and a write between occasions 4 and 5 is read at the end of occasion 5.
    rng = random.Random(7)
    chips = tuple([rng.choice((-1, 1)) for _ in range(2048)] for _ in range(2))
    period = 600
    config = model.TrackConfig(integ_len=256, kp_shift=7, occasion_at=100, occasion_period=period,
                               beam_writes=((100 + period + 128, 1), (100 + 4 * period - 100, 0)))
    path = linear_stream(chips, 5.0, 100, period, 100 + 7 * period, 5000, rng)
    silent = [(0, 0)] * len(path)
    results = model.track([path, silent], chips, 5, config, 7)
    assert [r.beam for r in results] == [0, 0, 1, 1, 1, 0, 0]
    for r in results:
        assert r.tag >> 26 & 0x3F == r.beam
        assert (r.prompt_power == 0) == (r.beam == 1)
    assert results[0].tag == model.tag(5, 0, 0, 0x1384, 1, True, 0)

    # a write after the last sample of an occasion goes to the end of the next one
    last = 100 + 5 + 255 + 3
    early = model.track([path, silent], chips, 5, replace(config, beam_writes=((last - 1, 1),)), 3)
    late = model.track([path, silent], chips, 5, replace(config, beam_writes=((last, 1),)), 3)
    assert [r.beam for r in early] == [0, 1, 1] and [r.beam for r in late] == [0, 0, 1]


# vectors

def test_cases_match_model():
    assert gen_cases.verify_units(CASES / "unit") == []
    for case in gen_cases.CASES:
        assert gen_cases.verify_case(CASES / case.name) == []


def test_check_catches_a_wrong_expected_value(tmp_path):
    case = tmp_path / "search_lag0"
    shutil.copytree(CASES / "search_lag0", case)
    params = (case / "params.hex").read_text().splitlines()
    params[8] = f"{int(params[8], 16) + 1:08x}"
    (case / "params.hex").write_text("\n".join(params) + "\n")
    profile = (case / "profile.hex").read_text().splitlines()
    profile[12] = f"{int(profile[12], 16) ^ 4:08x}"
    (case / "profile.hex").write_text("\n".join(profile) + "\n")
    problems = gen_cases.verify_case(case)
    assert len(problems) == 2
    assert "peak" in problems[0] and "E(10)" in problems[1]

    units = tmp_path / "unit"
    shutil.copytree(CASES / "unit", units)
    lines = (units / "farrow.hex").read_text().splitlines()
    row = lines[50].split()
    row[5] = f"{(int(row[5], 16) + 1) & 0xFFFF:04x}"
    lines[50] = " ".join(row)
    (units / "farrow.hex").write_text("\n".join(lines) + "\n")
    problems = gen_cases.verify_units(units)
    assert len(problems) == 1 and problems[0].startswith("farrow.hex row 48")


def test_files_carry_the_notice():
    for path in sorted(CASES.rglob("*.hex")):
        assert path.read_text().split("\n", 1)[0] == gen_cases.NOTICE, path


def test_generator_is_deterministic(tmp_path):
    start = time.monotonic()
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    assert time.monotonic() - start < 30
    made = sorted(p.relative_to(tmp_path) for p in tmp_path.rglob("*.hex"))
    kept = sorted(p.relative_to(CASES) for p in CASES.rglob("*.hex"))
    assert made == kept and len(made) == 31
    for name in made:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name
