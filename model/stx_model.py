# ============================================================================
# stx_model.py  Omegna-STX bit-exact reference model
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

CHANNELS      = 8
STRIPS        = 4
WINDOW_CELLS  = 20
BASE_CELLS    = 4
TPL_POINTS    = 256
TPL_SPAN      = 4096
START_MIN     = -4096
START_MAX     = 8191
FULL_ROUNDS   = 3
CHI_MAX       = (1 << 32) - 1
COUNTER_MAX   = (1 << 32) - 1

COUNTER_NAMES = ("WINDOWS", "FRAME_ERRORS", "SHORT_WINDOWS", "NOISE_DROPS",
                 "PULSES", "RESULTS", "FIT_FAILS", "CHI_FLAGS")

DISABLE = "disable"


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def clamp(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Configuration and stream
# ----------------------------------------------------------------------------

@dataclass
class Config:
    noise_thr:   int = 0
    amp_thr:     int = 0
    cfd_frac:    int = 0x80
    cfd_offset:  int = 0
    chi_thr:     int = 0xFFFFFFFF
    velocity:    int = 0x100
    ring_period: int = 0x10000
    cal:         list[int] = field(default_factory=lambda: [0] * 2048)
    tpl:         list[int] = field(default_factory=lambda: [0] * TPL_POINTS)

    def registers(self):
        # Reduce every field to its register width, as a write over AXI would.
        return Config(noise_thr=self.noise_thr & 0x1FFF,
                      amp_thr=self.amp_thr & 0x1FFF,
                      cfd_frac=self.cfd_frac & 0xFF,
                      cfd_offset=signed(self.cfd_offset, 16),
                      chi_thr=self.chi_thr & 0xFFFFFFFF,
                      velocity=self.velocity & 0x7FFF,
                      ring_period=self.ring_period & 0xFFFFF,
                      cal=[word & 0xFFFFFFFF for word in self.cal],
                      tpl=[word & 0xFFFFFFFF for word in self.tpl])


@dataclass
class Transfer:
    first: bool
    cell:  int
    tag:   int
    data:  int


def raw_sample(data, channel):
    return (data >> (12 * channel)) & 0xFFF


def cal_fields(word):
    return word & 0xFFF, (word >> 12) & 0xFFFFF


def tpl_fields(word):
    return signed(word, 16), signed(word >> 16, 16)


# ----------------------------------------------------------------------------
# Calibration and correction
# ----------------------------------------------------------------------------

@dataclass
class Channel:
    samples:  list[int]
    times:    list[int]
    baseline: int
    peak:     int


def correct_channel(cells, channel, cal, ring_period):
    first_cell = cells[0][0]
    corrected = []
    times = []
    for cell, data in cells:
        pedestal, cell_time = cal_fields(cal[8 * cell + channel])
        corrected.append(raw_sample(data, channel) - pedestal)
        wrap = 1 if cell < first_cell else 0
        times.append(signed(cell_time + wrap * ring_period - 256 * first_cell, 16))

    baseline = sum(corrected[:BASE_CELLS]) >> 2
    samples = [value - baseline for value in corrected[BASE_CELLS:]]
    return Channel(samples, times[BASE_CELLS:], baseline, max(samples))


# ----------------------------------------------------------------------------
# Constant-fraction unit
# ----------------------------------------------------------------------------

def cfd_pulse(samples, times, peak, cfd_frac, cfd_offset):
    peak_index = samples.index(peak)
    threshold = (peak * cfd_frac) >> 8

    below = [j for j in range(peak_index) if samples[j] < threshold]
    if below:
        j = below[-1]
        cross = times[j] + trunc_div((threshold - samples[j]) * (times[j + 1] - times[j]),
                                     samples[j + 1] - samples[j])
        no_cross = False
    else:
        k = next(i for i, value in enumerate(samples) if value >= threshold)
        cross = times[k]
        no_cross = True

    return clamp(cross - cfd_offset, START_MIN, START_MAX), no_cross


# ----------------------------------------------------------------------------
# Fit arithmetic
# ----------------------------------------------------------------------------

@dataclass
class Round:
    t0_in: int
    SyF:   int
    SyD:   int
    SFF:   int
    SFD:   int
    SDD:   int
    nYF:   int
    nYD:   int
    nFF:   int
    nFD:   int
    nDD:   int
    det:   int
    numA:  int
    numB:  int
    a:     int
    b:     int
    s:     int
    failed: bool
    cause: str
    t0:    int

    @property
    def sums(self):
        return self.SyF, self.SyD, self.SFF, self.SFD, self.SDD

    @property
    def narrowed(self):
        return self.nYF, self.nYD, self.nFF, self.nFD, self.nDD


@dataclass
class FitResult:
    start:    int
    amp_only: bool
    Syy:      int
    rounds:   list[Round]
    t0:       int
    a:        int
    b:        int
    chi2:     int
    failed:   bool

    def chi_flag(self, chi_thr):
        return self.chi2 > chi_thr


def divide(numerator, divisor):
    # Returns (quotient, overflow) of DIV(N, M) for a positive divisor.
    overflow = abs(numerator) * (1 << 14) >= divisor * (1 << 20)
    return trunc_div(numerator * (1 << 14), divisor), overflow


def interpolate(u, tpl):
    if not 0 <= u <= TPL_SPAN - 1:
        return 0, 0
    grid, remainder = u >> 4, u & 15
    value, slope = tpl_fields(tpl[grid])
    return value + ((remainder * slope) >> 8), slope


def amplitude_only(nYF, nFF):
    if nFF <= 0:
        return 0
    a, overflow = divide(nYF, nFF)
    return 0 if overflow or a <= 0 else a


def fit_round(samples, times, t0, tpl, amp_only):
    SyF = SyD = SFF = SFD = SDD = 0
    for y, t in zip(samples, times):
        fi, di = interpolate(t - t0, tpl)
        SyF += y * fi
        SyD += y * di
        SFF += fi * fi
        SFD += fi * di
        SDD += di * di

    nYF, nYD = SyF >> 12, SyD >> 12
    nFF, nFD, nDD = SFF >> 16, SFD >> 16, SDD >> 16

    det  = nFF * nDD - nFD * nFD
    numA = nYF * nDD - nYD * nFD
    numB = nFF * nYD - nFD * nYF

    a_only = amplitude_only(nYF, nFF)
    a, b, s, t0_next, cause = a_only, 0, 0, t0, ""

    if amp_only:
        if a_only == 0:
            cause = "amplitude"
    elif det <= 0:
        cause = "det"
    else:
        a_fit, a_over = divide(numA, det)
        b_fit, b_over = divide(numB, det)
        if a_over or a_fit <= 0:
            cause = "a"
        elif b_over:
            cause = "b"
        elif abs(256 * b_fit) >= a_fit * (1 << 16):
            cause = "s"
        else:
            a, b = a_fit, b_fit
            s = trunc_div(256 * b_fit, a_fit)
            t0_next = clamp(t0 - s, START_MIN, START_MAX)

    return Round(t0, SyF, SyD, SFF, SFD, SDD, nYF, nYD, nFF, nFD, nDD,
                 det, numA, numB, a, b, s, bool(cause), cause, t0_next)


def chi_square(Syy, last):
    a, b = last.a, last.b
    x = ((Syy << 36) - (1 << 19) * (a * last.SyF + b * last.SyD)
         + a * a * last.SFF + 2 * a * b * last.SFD + b * b * last.SDD)
    return min(x >> 36, CHI_MAX)


def fit_pulse(samples, times, t0, tpl, amp_only):
    Syy = sum(y * y for y in samples)
    rounds = []
    start = t0
    for _ in range(1 if amp_only else FULL_ROUNDS):
        rounds.append(fit_round(samples, times, t0, tpl, amp_only))
        t0 = rounds[-1].t0

    last = rounds[-1]
    failed = any(item.failed for item in rounds)
    return FitResult(start, bool(amp_only), Syy, rounds, t0, last.a, last.b,
                     chi_square(Syy, last), failed)


# ----------------------------------------------------------------------------
# Result beats
# ----------------------------------------------------------------------------

FIRST_BEAT = (("tag", 48, 16), ("first_cell", 40, 8), ("strip", 38, 2),
              ("single", 37, 1), ("end", 36, 1),
              ("amp_only1", 35, 1), ("amp_only0", 34, 1),
              ("no_cross1", 33, 1), ("no_cross0", 32, 1),
              ("fit_failed1", 31, 1), ("fit_failed0", 30, 1),
              ("chi1", 29, 1), ("chi0", 28, 1),
              ("reserved", 16, 12), ("hit_time", 0, 16))

SECOND_BEAT = (("position", 40, 24), ("amp0", 20, 20), ("amp1", 0, 20))

SIGNED_FIELDS = ("hit_time", "position")


def encode_result(**fields):
    beats = []
    for layout in (FIRST_BEAT, SECOND_BEAT):
        beat = 0
        for name, low, width in layout:
            beat |= (int(fields.get(name, 0)) & ((1 << width) - 1)) << low
        beats.append(beat)
    return tuple(beats)


def decode_result(beat1, beat2):
    fields = {}
    for beat, layout in ((beat1, FIRST_BEAT), (beat2, SECOND_BEAT)):
        for name, low, width in layout:
            value = (beat >> low) & ((1 << width) - 1)
            fields[name] = signed(value, width) if name in SIGNED_FIELDS else value
    return fields


# ----------------------------------------------------------------------------
# Pairing
# ----------------------------------------------------------------------------

@dataclass
class Pulse:
    window:     int
    tag:        int
    first_cell: int
    channel:    int
    samples:    list[int]
    times:      list[int]
    peak:       int
    amp_only:   bool
    paired:     bool
    start:      int
    no_cross:   bool
    fit:        FitResult
    chi_flag:   bool

    @property
    def t0(self):
        return self.fit.t0

    @property
    def a(self):
        return self.fit.a

    @property
    def failed(self):
        return self.fit.failed


def end_flags(pulse, suffix):
    if pulse is None:
        return {}
    return {"amp_only" + suffix:   pulse.amp_only,
            "no_cross" + suffix:   pulse.no_cross,
            "fit_failed" + suffix: pulse.failed,
            "chi" + suffix:        pulse.chi_flag}


def pair_result(strip, even, odd, velocity):
    known = even or odd
    fields = {"tag": known.tag, "first_cell": known.first_cell, "strip": strip}
    fields.update(end_flags(even, "0"))
    fields.update(end_flags(odd, "1"))

    if even and odd:
        fields["hit_time"] = (even.t0 + odd.t0 + 1) >> 1
        fields["position"] = ((even.t0 - odd.t0) * velocity + 128) >> 8
        fields["amp0"], fields["amp1"] = even.a, odd.a
    else:
        fields["single"] = 1
        fields["end"] = 0 if even else 1
        fields["hit_time"] = known.t0
        fields["amp0" if even else "amp1"] = known.a

    return encode_result(**fields)


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

@dataclass
class Outcome:
    results:  list[tuple[int, int]]
    counters: dict[str, int]
    pulses:   list


def process_window(index, cells, tag, config, counters, pulses, results):
    channels = [correct_channel(cells, c, config.cal, config.ring_period)
                for c in range(CHANNELS)]
    kept = [item.peak > config.noise_thr for item in channels]
    counters["NOISE_DROPS"] += kept.count(False)

    strip_ends = {}
    for c, item in enumerate(channels):
        if not kept[c]:
            continue
        amp_only = item.peak < config.amp_thr
        start, no_cross = cfd_pulse(item.samples, item.times, item.peak,
                                    config.cfd_frac, config.cfd_offset)
        fit = fit_pulse(item.samples, item.times, start, config.tpl, amp_only)
        pulse = Pulse(index, tag, cells[0][0], c, item.samples, item.times, item.peak,
                      amp_only, kept[c ^ 1], start, no_cross, fit,
                      fit.chi_flag(config.chi_thr))
        pulses.append(pulse)
        strip_ends[c] = pulse

        counters["PULSES"]    += 1
        counters["FIT_FAILS"] += pulse.failed
        counters["CHI_FLAGS"] += pulse.chi_flag

    for strip in range(STRIPS):
        even, odd = strip_ends.get(2 * strip), strip_ends.get(2 * strip + 1)
        if even or odd:
            results.append(pair_result(strip, even, odd, config.velocity))
            counters["RESULTS"] += 1


def run(config, stream):
    config = config.registers()
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    pulses = []
    results = []

    discarding = True
    window = None
    tag = 0
    completed = 0

    for item in stream:
        if isinstance(item, str):
            if item != DISABLE:
                raise ValueError(f"unknown stream marker {item!r}")
            if window is not None:
                counters["SHORT_WINDOWS"] += 1
            window, discarding = None, True
            continue

        cell = (item.cell & 0xFF, item.data & ((1 << 96) - 1))
        if discarding and not item.first:
            continue

        if item.first:
            if window is not None:
                counters["SHORT_WINDOWS"] += 1
            window, tag, discarding = [cell], item.tag & 0xFFFF, False
        elif window is not None:
            window.append(cell)
            if len(window) == WINDOW_CELLS:
                counters["WINDOWS"] += 1
                process_window(completed, window, tag, config, counters, pulses, results)
                completed += 1
                window = None
        else:
            counters["FRAME_ERRORS"] += 1
            discarding = True

    counters = {name: min(value, COUNTER_MAX) for name, value in counters.items()}
    return Outcome(results, counters, pulses)
