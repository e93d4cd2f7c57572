# ============================================================================
# test_model.py  Unit tests of the Omegna-STX reference model
# ============================================================================

import math
from fractions import Fraction
from types import SimpleNamespace

import pytest

from model import shapes
from model.stx_model import (DISABLE, Config, Transfer, cfd_pulse, chi_square,
                             decode_result, encode_result, fit_pulse, pair_result, run)

# ----------------------------------------------------------------------------
# Independent arithmetic
# ----------------------------------------------------------------------------

def trunc(numerator, denominator):
    return int(Fraction(numerator, denominator))


def floor(numerator, denominator):
    return math.floor(Fraction(numerator, denominator))


def half(word, upper):
    value = (word >> 16 if upper else word) & 0xFFFF
    return value - 65536 if value >= 32768 else value


def triangle(g):
    if g <= 32:
        return 750 * g
    if g <= 96:
        return 24000 - 375 * (g - 32)
    return 0


def triangle_slope(g):
    return 16 * (triangle(g + 1) - triangle(g))


def triangle_template():
    words = []
    for g in range(256):
        slope = triangle_slope(g)
        words.append((triangle(g) & 0xFFFF) | ((slope & 0xFFFF) << 16))
    return words


def reference_round(samples, times, t0, value, slope):
    # Written apart from the model: Fractions for every quotient.
    fi, di = [], []
    for t in times:
        u = t - t0
        if 0 <= u <= 4095:
            g, r = u // 16, u % 16
            fi.append(value(g) + floor(r * slope(g), 256))
            di.append(slope(g))
        else:
            fi.append(0)
            di.append(0)

    syf = sum(y * f for y, f in zip(samples, fi))
    syd = sum(y * d for y, d in zip(samples, di))
    sff = sum(f * f for f in fi)
    sfd = sum(f * d for f, d in zip(fi, di))
    sdd = sum(d * d for d in di)

    nyf, nyd = floor(syf, 4096), floor(syd, 4096)
    nff, nfd, ndd = floor(sff, 65536), floor(sfd, 65536), floor(sdd, 65536)
    det = nff * ndd - nfd ** 2
    a = trunc((nyf * ndd - nyd * nfd) * 16384, det)
    b = trunc((nff * nyd - nfd * nyf) * 16384, det)
    s = trunc(256 * b, a)
    return SimpleNamespace(fi=fi, di=di, a=a, b=b, s=s, t0=t0 - s)


def residual_chi(samples, fi, di, a, b):
    total = sum((y * 2 ** 18 - a * f - b * d) ** 2 for y, f, d in zip(samples, fi, di))
    return min(floor(total, 2 ** 36), 2 ** 32 - 1)


# ----------------------------------------------------------------------------
# Division order
# ----------------------------------------------------------------------------

QUIET       = [1, -2, 0, 3, -1, 0, 2, -3, 1, 0, -1]
WORKED_Y    = [0, 302, 668, 582, 398] + QUIET
WORKED_T    = [256, 512, 768, 1024, 1280] + [-3000] * 11
WORKED_T0   = 260


def test_division_order_full_fit():
    fit = fit_pulse(WORKED_Y, WORKED_T, WORKED_T0, triangle_template(), False)
    first = fit.rounds[0]

    # u = -4 (out), 252, 508, 764, 1020: grid 15, 31, 47, 63, remainder 12
    fi = [0, 11250 + (12 * 12000) // 256, 23250 + (12 * 12000) // 256,
          18375 + (12 * -6000) // 256, 12375 + (12 * -6000) // 256]
    di = [0, 12000, 12000, -6000, -6000]
    assert fi == [0, 11812, 23812, 18093, 12093]
    y = WORKED_Y[:5]

    # five sums
    syf = sum(y[i] * fi[i] for i in range(5))
    syd = sum(y[i] * di[i] for i in range(5))
    sff = sum(f * f for f in fi)
    sfd = sum(f * d for f, d in zip(fi, di))
    sdd = sum(d * d for d in di)
    assert (syf, syd, sff, sfd, sdd) == (34816780, 5760000, 1180131986, 246372000, 360000000)
    assert first.sums == (syf, syd, sff, sfd, sdd)

    # narrowing floors
    assert first.narrowed == (8500, 1406, 18007, 3759, 5493)

    # determinant and numerators
    det = 18007 * 5493 - 3759 * 3759
    num_a = 8500 * 5493 - 1406 * 3759
    num_b = 18007 * 1406 - 3759 * 8500
    assert (det, num_a, num_b) == (84782370, 41405346, -6633658)
    assert (first.det, first.numA, first.numB) == (det, num_a, num_b)

    # each quotient truncates, and s uses the truncated a and b
    a = 678385188864 // 84782370
    b = -(108685852672 // 84782370)
    s = -(327936 // 8001)
    assert (a, b, s) == (8001, -1281, -40)
    assert (first.a, first.b, first.s, first.t0) == (a, b, s, 260 + 40)
    assert floor(num_b * 16384, det) == -1282
    assert floor(256 * b, a) == -41
    assert trunc(256 * num_b, num_a) == -41

    # later rounds against the independent solver
    t0 = WORKED_T0
    for item in fit.rounds:
        expected = reference_round(WORKED_Y, WORKED_T, t0, triangle, triangle_slope)
        assert (item.a, item.b, item.s, item.t0) == (expected.a, expected.b, expected.s,
                                                     expected.t0)
        t0 = expected.t0

    assert (fit.t0, fit.a, fit.b, fit.failed) == (300, 8000, -30, False)
    assert fit.chi2 == residual_chi(WORKED_Y, expected.fi + [0] * 11,
                                    expected.di + [0] * 11, 8000, -30) == 30


def test_division_order_amplitude_only():
    fit = fit_pulse(WORKED_Y, WORKED_T, WORKED_T0, triangle_template(), True)
    assert len(fit.rounds) == 1

    a = 8500 * 16384 // 18007
    assert a == 7733
    assert (fit.t0, fit.a, fit.b, fit.failed) == (260, a, 0, False)

    fi = [0, 11812, 23812, 18093, 12093] + [0] * 11
    di = [0, 12000, 12000, -6000, -6000] + [0] * 11
    assert fit.chi2 == residual_chi(WORKED_Y, fi, di, a, 0) == 7405


# ----------------------------------------------------------------------------
# Division corner cases
# ----------------------------------------------------------------------------

CORNERS = {
    # one sample at u = 256, where F = D = 12000: det = 2197^2 - 2197^2 = 0
    "one sample":       ([500], [512], 256, "det", 10917),
    # nothing in range: every sum is 0, so the amplitude-only form gives 0
    "none in range":    (QUIET, [-3000] * 11, 0, "det", 0),
    # exact determinant positive, narrowed 1399*4394 - 2480^2 = -3194, a = DIV(330, 1399)
    "negative det":     ([100, 100], [144, 145], 0, "det", 3864),
    # numA = 13730, numB = -12095586: a = 7, b = -6569, |256 b| >= 7 * 2^16
    "tiny a":           ([-300, 151], [256, 512], 0, "s", 7),
    # numA = 4837726 >= det * 2^6 = 1091584, amplitude-only 2197 >= 10 * 2^6
    "a overflow":       ([8000, 8000], [16, 1520], 0, "a", 0),
    # one sample at u = 469: det = 53, numA = 1951 fits, |numB| = 3539 >= 53 * 2^6
    "b overflow":       ([500], [469], 0, "b", 5961),
}


@pytest.mark.parametrize("name", CORNERS)
def test_division_corners(name):
    samples, times, t0, cause, amplitude = CORNERS[name]
    fit = fit_pulse(samples, times, t0, triangle_template(), False)

    assert [item.cause for item in fit.rounds] == [cause] * 3
    assert fit.failed
    assert (fit.t0, fit.a, fit.b) == (t0, amplitude, 0)
    assert all(item.s == 0 and item.t0 == t0 for item in fit.rounds)


def test_corner_values_by_hand():
    one = fit_pulse([500], [512], 256, triangle_template(), False).rounds[0]
    assert one.narrowed == (500 * 12000 >> 12, 500 * 12000 >> 12) + (12000 ** 2 >> 16,) * 3
    assert one.det == 2197 * 2197 - 2197 * 2197 == 0
    assert (one.a, one.b, one.t0) == (1464 * 16384 // 2197, 0, 256)

    # F = 6750 and 6750 + floor(12000 / 256) = 6796, D = 12000 for both
    negative = fit_pulse([100, 100], [144, 145], 0, triangle_template(), False).rounds[0]
    exact = negative.SFF * negative.SDD - negative.SFD ** 2
    assert exact == 12000 ** 2 * 46 ** 2 > 0
    assert negative.narrowed[2:] == ((6750 ** 2 + 6796 ** 2) >> 16, 12000 * 13546 >> 16,
                                     2 * 12000 ** 2 >> 16) == (1399, 2480, 4394)
    assert negative.det == 1399 * 4394 - 2480 * 2480 == -3194

    # F = 12000, D = 12000 and F = 24000, D = -6000, so SFD = 0
    tiny = fit_pulse([-300, 151], [256, 512], 0, triangle_template(), False).rounds[0]
    assert tiny.narrowed == (24000 >> 12, -4506000 >> 12, 720000000 >> 16, 0,
                             180000000 >> 16) == (5, -1101, 10986, 0, 2746)
    assert (tiny.numA, tiny.numB, tiny.det) == (5 * 2746, 10986 * -1101, 10986 * 2746)
    assert trunc(13730 * 16384, 30167556) == 7
    assert abs(256 * trunc(-12095586 * 16384, 30167556)) >= 7 * 2 ** 16

    # grid 29, remainder 5: F = 21750 + floor(5 * 12000 / 256) = 21984
    wide = fit_pulse([500], [469], 0, triangle_template(), False).rounds[0]
    assert wide.narrowed == (500 * 21984 >> 12, 500 * 12000 >> 12, 21984 ** 2 >> 16,
                             21984 * 12000 >> 16, 12000 ** 2 >> 16)
    assert wide.narrowed == (2683, 1464, 7374, 4025, 2197)
    assert wide.det == 7374 * 2197 - 4025 * 4025 == 53
    assert (wide.numA, wide.numB) == (2683 * 2197 - 1464 * 4025, 7374 * 1464 - 4025 * 2683)
    assert 1951 * 2 ** 14 < 53 * 2 ** 20 <= 3539 * 2 ** 14


def test_one_sample_can_pass_narrowed_det():
    # F = 363, D = 444 at u = 0: the floors give det = 2*3 - 2^2 = 2, not 0.
    tpl = [363 | (444 << 16)] + [0] * 255
    first = fit_pulse([1000], [0], 0, tpl, False).rounds[0]

    assert first.narrowed == (363000 >> 12, 444000 >> 12, 131769 >> 16, 161172 >> 16,
                              197136 >> 16) == (88, 108, 2, 2, 3)
    assert (first.det, first.numA, first.numB) == (2, 88 * 3 - 108 * 2, 2 * 108 - 2 * 88)
    assert (first.a, first.b) == (48 * 16384 // 2, 40 * 16384 // 2)
    assert (first.s, first.t0, first.failed) == (trunc(256 * 327680, 393216), -213, False)


def test_empty_fit_chi_is_sum_of_squares():
    fit = fit_pulse(QUIET, [-3000] * 11, 0, triangle_template(), False)
    assert fit.chi2 == sum(y * y for y in QUIET)


def test_amplitude_only_zero_fails():
    fit = fit_pulse([-300, -200], [256, 512], 0, triangle_template(), True)
    assert (fit.a, fit.b, fit.t0, fit.failed) == (0, 0, 0, True)


# ----------------------------------------------------------------------------
# Interpolation remainder
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("amplitude", [700, 1500, 2900])
def test_remainder_settles_on_true_start(amplitude):
    table = shapes.make_calibration(pedestal=400)
    tpl = shapes.make_template()
    offset = shapes.crossing_offset(0x80)

    counts = shapes.synth_channel(table, 0, 10, amplitude=amplitude, start=1000)
    samples = [value - 400 for value in counts[4:]]
    times = [256 * i for i in range(4, 20)]
    start, no_cross = cfd_pulse(samples, times, max(samples), 0x80, offset)
    assert not no_cross and abs(start - 1000) <= 20

    fit = fit_pulse(samples, times, start, tpl, False)
    assert not fit.failed
    assert all(abs(item.t0 - 1000) <= 2 for item in fit.rounds[1:])


# ----------------------------------------------------------------------------
# Chi-square
# ----------------------------------------------------------------------------

def on_grid_pulse(amplitude, t0):
    tpl = shapes.make_template()
    times = [256 * i for i in range(4, 20)]
    samples = []
    for t in times:
        u = t - t0
        value = 0
        if 0 <= u <= 4095:
            word = tpl[u // 16]
            value = half(word, False) + floor((u % 16) * half(word, True), 256)
        samples.append(round(Fraction(amplitude * value, 2 ** 18)))
    return tpl, samples, times


def test_chi_square_small_for_perfect_pulse():
    tpl, samples, times = on_grid_pulse(12345, 700)
    fit = fit_pulse(samples, times, 700, tpl, False)
    assert not fit.failed and abs(fit.t0 - 700) <= 1
    assert abs(fit.a - 12345) <= 12
    assert fit.chi2 <= 4


def test_chi_square_large_for_wrong_shape():
    tpl = shapes.make_template()
    times = [256 * i for i in range(4, 20)]
    samples = [0, 0, 500, 500, 500, 500, 500, 500, 0, 0, 0, 0, 0, 0, 0, 0]
    fit = fit_pulse(samples, times, 1000, tpl, False)
    assert fit.chi2 > 100000
    assert fit.chi_flag(100000) and not fit.chi_flag(0xFFFFFFFF)


def test_chi_square_matches_residual_form():
    tpl, samples, times = on_grid_pulse(9999, 650)
    samples[5] += 37
    fit = fit_pulse(samples, times, 640, tpl, False)
    last = reference_round(samples, times, fit.rounds[-1].t0_in,
                           lambda g: half(tpl[g], False), lambda g: half(tpl[g], True))
    assert fit.chi2 == residual_chi(samples, last.fi, last.di, fit.a, fit.b)


def test_chi_square_saturates():
    last = SimpleNamespace(a=2 ** 20 - 1, b=0, SyF=0, SyD=0, SFF=16 * 63486 ** 2,
                           SFD=0, SDD=0)
    assert (2 ** 20 - 1) ** 2 * 16 * 63486 ** 2 >> 36 > 2 ** 32
    assert chi_square(0, last) == 2 ** 32 - 1


# ----------------------------------------------------------------------------
# Constant fraction
# ----------------------------------------------------------------------------

CFD_CASES = [
    # thr = 37, j = 1: 256 + trunc(27 * 256 / 40) = 428
    ([0, 10, 50, 100, 60], [0, 256, 512, 768, 1024], 0x60, -5, 433, False),
    # thr = 50, the dip at index 2 is the last sample below it
    ([0, 60, 30, 100, 20], [0, 256, 512, 768, 1024], 0x80, 0, 512 + trunc(20 * 256, 70), False),
    # peak first: no crossing, start at t_0 less the offset
    ([100, 60, 20, 5, 0], [1024, 1280, 1536, 1792, 2048], 0x80, 238, 1024 - 238, True),
    ([0, 10, 90, 100], [-700, -444, -188, 68], 0x80, 0, -444 + 128, False),
    ([0, 0, 40, 100], [7936, 8192, 8448, 8704], 0x80, 0, 8191, False),
    ([0, 0, 40, 100], [-3000, -2744, -2488, -2232], 0x80, 3000, -4096, False),
]


@pytest.mark.parametrize("samples, times, frac, offset, start, no_cross", CFD_CASES)
def test_constant_fraction(samples, times, frac, offset, start, no_cross):
    assert cfd_pulse(samples, times, max(samples), frac, offset) == (start, no_cross)


# ----------------------------------------------------------------------------
# Stream helpers
# ----------------------------------------------------------------------------

PEDESTAL = 400


def make_config(**fields):
    fields.setdefault("noise_thr", 40)
    fields.setdefault("cfd_offset", shapes.crossing_offset(0x80))
    fields.setdefault("cal", shapes.make_calibration(pedestal=PEDESTAL))
    fields.setdefault("tpl", shapes.make_template())
    return Config(**fields)


def window(config, first_cell, tag, pulses, cells=20, noise=0.0, seed=0):
    words = shapes.synth_window(config.cal, first_cell, pulses, noise=noise, seed=seed,
                                ring_period=config.ring_period)
    stream = shapes.transfers(first_cell, tag, words)[:cells]
    for i in range(20, cells):
        stream.append(Transfer(False, (first_cell + i) % 256, tag, words[-1]))
    return stream


def decoded(outcome):
    return [decode_result(*beats) for beats in outcome.results]


# ----------------------------------------------------------------------------
# Correction and calibration
# ----------------------------------------------------------------------------

def test_correction_by_hand():
    table = shapes.make_calibration(pedestal=PEDESTAL, deviation={(0, 0): 9, (255, 0): -7})
    shapes.set_cal(table, 254, 0, pedestal=403)
    config = make_config(cal=table, ring_period=0x10028)

    raw = [399, 398, 400, 400] + [PEDESTAL] * 16
    raw[4] = 403 + 5                       # cell 254, pedestal 403
    raw[6] = PEDESTAL + 300                # cell 0
    stream = shapes.transfers(250, 1, shapes.pack_cells({0: raw}, pedestal=PEDESTAL))
    pulse = run(config, stream).pulses[0]

    # baseline floor(-3 / 4) = -1
    assert pulse.samples == [6, 1, 301] + [1] * 13
    # cells 254, 255, 0, 1, ... 13, with 0x10028 added after the wrap
    expected = [1024, 1280 - 7, 1536 + 40 + 9] + [256 * i + 40 for i in range(7, 20)]
    assert pulse.times == expected


def test_first_cell_calibration_leaves_no_position():
    table = shapes.make_calibration(pedestal=PEDESTAL, pedestal_spread=20, seed=3)
    first_cells = [20, 77, 180, 250]
    for first_cell in first_cells:
        shapes.set_cal(table, first_cell, 1, pedestal=PEDESTAL + 90,
                       cell_time=256 * first_cell + 120)

    config = make_config(cal=table)
    stream = []
    for index, first_cell in enumerate(first_cells):
        stream += window(config, first_cell, index, {0: (1200, 900 + 37 * index),
                                                     1: (1200, 900 + 37 * index)})
    outcome = run(config, stream)

    results = decoded(outcome)
    assert len(results) == 4
    assert all(item["single"] == 0 and item["position"] == 0 for item in results)
    for even, odd in zip(outcome.pulses[::2], outcome.pulses[1::2]):
        assert even.times == odd.times and even.t0 == odd.t0


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

PULSE = {4: (900, 1100)}


def counts(outcome, *names):
    return tuple(outcome.counters[name] for name in names)


def test_short_window_dropped():
    config = make_config()
    stream = window(config, 10, 1, PULSE, cells=19) + window(config, 40, 2, PULSE)
    outcome = run(config, stream)
    assert counts(outcome, "WINDOWS", "SHORT_WINDOWS", "FRAME_ERRORS") == (1, 1, 0)
    assert [item["tag"] for item in decoded(outcome)] == [2]


def test_long_window_is_one_framing_error():
    config = make_config()
    stream = window(config, 10, 1, PULSE, cells=21)
    outcome = run(config, stream)
    assert counts(outcome, "WINDOWS", "SHORT_WINDOWS", "FRAME_ERRORS") == (1, 0, 1)
    assert len(outcome.results) == 1


def test_long_window_then_good_window():
    config = make_config()
    stream = window(config, 10, 1, PULSE, cells=21) + window(config, 31, 2, PULSE)
    outcome = run(config, stream)
    assert counts(outcome, "WINDOWS", "SHORT_WINDOWS", "FRAME_ERRORS") == (2, 0, 1)
    assert [item["tag"] for item in decoded(outcome)] == [1, 2]


def test_framing_error_counted_once_and_discards():
    config = make_config()
    stray = window(config, 60, 9, PULSE)[1:]
    stream = window(config, 10, 1, PULSE) + stray + window(config, 90, 3, PULSE)
    outcome = run(config, stream)
    assert counts(outcome, "WINDOWS", "SHORT_WINDOWS", "FRAME_ERRORS") == (2, 0, 1)
    assert [item["tag"] for item in decoded(outcome)] == [1, 3]


def test_cells_before_first_are_dropped():
    config = make_config()
    stream = window(config, 60, 9, PULSE)[5:] + window(config, 90, 3, PULSE)
    assert counts(run(config, stream), "WINDOWS", "FRAME_ERRORS") == (1, 0)


def test_ring_wrap_matches_unwrapped_window():
    config = make_config()
    plain = decoded(run(config, window(config, 100, 5, PULSE)))
    wrapped = decoded(run(config, window(config, 250, 5, PULSE)))
    assert wrapped[0]["first_cell"] == 250
    assert {**wrapped[0], "first_cell": 100} == plain[0]


def test_disable_drops_open_window():
    config = make_config()
    cells = window(config, 10, 1, PULSE)
    stream = cells[:12] + [DISABLE] + cells[12:] + window(config, 50, 2, PULSE)
    outcome = run(config, stream)
    assert counts(outcome, "WINDOWS", "SHORT_WINDOWS", "FRAME_ERRORS") == (1, 1, 0)
    assert [item["tag"] for item in decoded(outcome)] == [2]


def test_disable_after_complete_window_discards_quietly():
    config = make_config()
    stream = window(config, 10, 1, PULSE) + [DISABLE] + window(config, 60, 9, PULSE)[1:]
    outcome = run(config, stream)
    assert counts(outcome, "WINDOWS", "SHORT_WINDOWS", "FRAME_ERRORS") == (1, 0, 0)
    assert len(outcome.results) == 1


# ----------------------------------------------------------------------------
# Channel selection and pairing
# ----------------------------------------------------------------------------

def test_one_end_gives_single_results():
    config = make_config()
    stream = []
    for index in range(20):
        stream += window(config, (13 * index) % 256, index, {5: (600 + 50 * index, 1200)},
                         noise=1.5, seed=index)
    outcome = run(config, stream)
    assert counts(outcome, "WINDOWS", "NOISE_DROPS", "PULSES", "RESULTS") == (20, 140, 20, 20)

    for pulse, result in zip(outcome.pulses, decoded(outcome)):
        assert (result["strip"], result["single"], result["end"]) == (2, 1, 1)
        assert (result["position"], result["amp0"]) == (0, 0)
        assert (result["amp_only0"], result["no_cross0"], result["fit_failed0"],
                result["chi0"]) == (0, 0, 0, 0)
        assert (result["hit_time"], result["amp1"]) == (pulse.t0, pulse.a)


def test_partner_with_peak_first_is_still_paired():
    config = make_config()
    odd = [PEDESTAL] * 4 + [PEDESTAL + value for value in
                            (800, 610, 450, 320, 220, 150, 100, 60, 35, 20, 10, 5, 2, 1, 0, 0)]
    even = shapes.synth_channel(config.cal, 2, 30, amplitude=900, start=1100)
    stream = shapes.transfers(30, 77, shapes.pack_cells({2: even, 3: odd}, pedestal=PEDESTAL))
    outcome = run(config, stream)

    result, = decoded(outcome)
    assert (result["strip"], result["single"]) == (1, 0)
    assert (result["no_cross1"], result["no_cross0"]) == (1, 0)
    partner = [pulse for pulse in outcome.pulses if pulse.channel == 3][0]
    assert partner.paired and partner.start == 1024 - config.cfd_offset
    assert result["amp0"] > 0 and result["amp1"] == partner.a


def test_tag_wrap_and_repeated_tag():
    config = make_config()
    tags = [0xFFFE, 0xFFFF, 0x0000, 0x0001, 0x0001]
    pulses = [{0: (800, 1000), 1: (800, 1160)}, {0: (800, 1000), 1: (800, 1160)},
              {0: (800, 1000), 1: (800, 1160)}, {0: (800, 1200), 1: (800, 1000)},
              {0: (800, 1000), 1: (800, 1240)}]
    stream = []
    for index, (tag, window_pulses) in enumerate(zip(tags, pulses)):
        stream += window(config, 40 * index, tag, window_pulses)
    outcome = run(config, stream)
    results = decoded(outcome)

    assert [item["tag"] for item in results] == tags
    assert [item["first_cell"] for item in results] == [0, 40, 80, 120, 160]
    for item, pair in zip(results, zip(outcome.pulses[::2], outcome.pulses[1::2])):
        even, odd = pair
        assert item["hit_time"] == floor(even.t0 + odd.t0 + 1, 2)
        assert item["position"] == floor((even.t0 - odd.t0) * 256 + 128, 256)
    assert results[3]["position"] > 150 and results[4]["position"] < -200


def test_counters_for_flags():
    config = make_config(amp_thr=700, chi_thr=0)
    stream = window(config, 20, 4, {0: (500, 1000), 1: (900, 1000), 6: (1500, 800)},
                    noise=2.0, seed=5)
    outcome = run(config, stream)
    assert counts(outcome, "PULSES", "RESULTS", "CHI_FLAGS", "NOISE_DROPS") == (3, 2, 3, 5)

    amp_only = {pulse.channel: pulse.amp_only for pulse in outcome.pulses}
    assert amp_only == {0: True, 1: False, 6: False}
    assert [len(pulse.fit.rounds) for pulse in outcome.pulses] == [1, 3, 3]

    pair, single = decoded(outcome)
    assert (pair["amp_only0"], pair["amp_only1"], pair["chi0"], pair["chi1"]) == (1, 0, 1, 1)
    assert (single["strip"], single["end"], single["chi0"], single["chi1"]) == (3, 0, 1, 0)


@pytest.mark.parametrize("noise_thr, amp_thr, kept, amp_only", [
    (299, 0, True, False), (300, 0, False, False),
    (0, 300, True, False), (0, 301, True, True),
])
def test_threshold_edges(noise_thr, amp_thr, kept, amp_only):
    raw = [PEDESTAL] * 4 + [PEDESTAL + value for value in
                            (0, 20, 150, 300, 260, 180, 110, 60, 30, 10, 0, 0, 0, 0, 0, 0)]
    config = make_config(noise_thr=noise_thr, amp_thr=amp_thr)
    stream = shapes.transfers(8, 1, shapes.pack_cells({0: raw}, pedestal=PEDESTAL))
    outcome = run(config, stream)
    assert outcome.counters["NOISE_DROPS"] == (7 if kept else 8)
    assert [pulse.amp_only for pulse in outcome.pulses] == ([amp_only] if kept else [])


def test_chi_flag_edge():
    config = make_config()
    stream = window(config, 20, 4, {0: (900, 1000)}, noise=3.0, seed=2)
    chi2 = run(config, stream).pulses[0].fit.chi2
    assert chi2 > 0
    assert run(make_config(chi_thr=chi2), stream).counters["CHI_FLAGS"] == 0
    assert run(make_config(chi_thr=chi2 - 1), stream).counters["CHI_FLAGS"] == 1


def test_fit_fail_counter():
    config = make_config(tpl=[0] * 256)
    outcome = run(config, window(config, 20, 4, {0: (900, 1000), 1: (900, 1000)}))
    assert counts(outcome, "PULSES", "RESULTS", "FIT_FAILS") == (2, 1, 2)
    result, = decoded(outcome)
    assert (result["fit_failed0"], result["fit_failed1"], result["amp0"]) == (1, 1, 0)


# ----------------------------------------------------------------------------
# Result beats
# ----------------------------------------------------------------------------

def pulse_end(t0, a=100):
    return SimpleNamespace(tag=0x1234, first_cell=7, t0=t0, a=a, amp_only=False,
                           no_cross=False, failed=False, chi_flag=False)


@pytest.mark.parametrize("t_even, t_odd, velocity", [
    (-5, -2, 0x100), (-5, -3, 0x100), (3, 0, 0x155), (0, 3, 0x155),
    (3, 2, 384), (2, 3, 384), (8191, 8190, 0x7FFF), (-4096, 8191, 0x7FFF),
])
def test_hit_time_and_position_round_half_up(t_even, t_odd, velocity):
    result = decode_result(*pair_result(1, pulse_end(t_even), pulse_end(t_odd), velocity))
    mean = Fraction(t_even + t_odd, 2)
    offset = Fraction((t_even - t_odd) * velocity, 256)
    assert result["hit_time"] == math.floor(mean + Fraction(1, 2))
    assert result["position"] == math.floor(offset + Fraction(1, 2))


def test_single_result_fields():
    result = decode_result(*pair_result(2, None, pulse_end(-77, 555), 0x100))
    assert (result["single"], result["end"], result["hit_time"]) == (1, 1, -77)
    assert (result["position"], result["amp0"], result["amp1"]) == (0, 0, 555)


def test_beat_layout():
    beats = encode_result(tag=0xABCD, first_cell=0x12, strip=3, single=1, end=1,
                          amp_only1=1, chi0=1, hit_time=-2, position=-1,
                          amp0=0x12345, amp1=0xFEDCB)
    assert beats == (0xABCD12F81000FFFE, 0xFFFFFF12345FEDCB)

    fields = decode_result(*beats)
    assert fields["hit_time"] == -2 and fields["position"] == -1
    assert fields["reserved"] == 0
    for bit, name in enumerate(["chi0", "chi1", "fit_failed0", "fit_failed1", "no_cross0",
                                "no_cross1", "amp_only0", "amp_only1"]):
        single = decode_result(1 << (28 + bit), 0)
        assert single[name] == 1
        assert sum(single[other] for other in fields if other != name) == 0


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

def test_template_range():
    tpl = shapes.make_template()
    values = [half(word, False) for word in tpl]
    slopes = [half(word, True) for word in tpl]
    assert 0.88 * 32768 <= max(values) <= 0.92 * 32768
    assert all(abs(slopes[g] - 16 * (values[g + 1] - values[g])) <= 16 for g in range(255))
    assert any(slope % 16 for slope in slopes)
    interpolated = [v + floor(r * d, 256) for v, d in zip(values, slopes) for r in range(16)]
    assert all(-2 ** 16 <= value < 2 ** 16 for value in interpolated)


def test_synthesized_counts_clamp():
    table = shapes.make_calibration(pedestal=30)
    counts = shapes.synth_channel(table, 0, 0, amplitude=5000, start=600, baseline=-40)
    assert min(counts) == 0 and max(counts) == 4095
