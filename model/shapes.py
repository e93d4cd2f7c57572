# ============================================================================
# shapes.py  Pulse template, calibration and window synthesis
# ============================================================================

import math
import random

from .stx_model import TPL_POINTS, Transfer, WINDOW_CELLS

# ----------------------------------------------------------------------------
# Template
# ----------------------------------------------------------------------------

GRID_STEP   = 16
RISE_UNITS  = 512
SHAPE_POWER = 3
TPL_PEAK    = 0.9


def pulse_shape(u):
    # gamma-like MCP pulse, peak 1.0 at RISE_UNITS
    if u <= 0:
        return 0.0
    x = u / RISE_UNITS
    return x ** SHAPE_POWER * math.exp(SHAPE_POWER * (1.0 - x))


def make_template(shape=pulse_shape, peak=TPL_PEAK):
    exact = [peak * 32768 * shape(GRID_STEP * g) for g in range(TPL_POINTS + 1)]
    values = [round(value) for value in exact]
    words = []
    for g in range(TPL_POINTS):
        # slope per cell, from the unrounded points so that every bit is used
        value, slope = values[g], round(16 * (exact[g + 1] - exact[g]))
        if not (-32768 <= value < 32768 and -32768 <= slope < 32768):
            raise ValueError(f"template point {g} out of range")
        words.append((value & 0xFFFF) | ((slope & 0xFFFF) << 16))
    return words


def crossing_offset(cfd_frac, shape=pulse_shape):
    # Time from the template origin to its constant-fraction crossing.
    peak_at = max(range(0, 4096, 4), key=shape)
    level = cfd_frac / 256 * shape(peak_at)
    low, high = 0.0, float(peak_at)
    for _ in range(60):
        middle = 0.5 * (low + high)
        low, high = (middle, high) if shape(middle) < level else (low, middle)
    return round(low)


# ----------------------------------------------------------------------------
# Calibration
# ----------------------------------------------------------------------------

def cal_word(pedestal, cell_time):
    if not (0 <= pedestal < 1 << 12 and 0 <= cell_time < 1 << 20):
        raise ValueError(f"calibration out of range: {pedestal}, {cell_time}")
    return pedestal | (cell_time << 12)


def make_calibration(pedestal=400, pedestal_spread=0, time_spread=0, deviation=None,
                     origin=0, seed=0):
    """Cell time of cell n is origin + 256 n plus a random and a chosen deviation.

    deviation maps (cell, channel) to extra time units, or is a callable of both.
    """
    rng = random.Random(seed)
    if deviation is None:
        extra = lambda cell, channel: 0
    elif callable(deviation):
        extra = deviation
    else:
        extra = lambda cell, channel: deviation.get((cell, channel), 0)

    table = []
    for cell in range(256):
        for channel in range(8):
            level = pedestal + rng.randint(-pedestal_spread, pedestal_spread)
            cell_time = (origin + 256 * cell + rng.randint(-time_spread, time_spread)
                         + extra(cell, channel))
            table.append(cal_word(level, cell_time))
    return table


def set_cal(table, cell, channel, pedestal=None, cell_time=None):
    old_pedestal = table[8 * cell + channel] & 0xFFF
    old_time = table[8 * cell + channel] >> 12
    table[8 * cell + channel] = cal_word(old_pedestal if pedestal is None else pedestal,
                                         old_time if cell_time is None else cell_time)


# ----------------------------------------------------------------------------
# Window synthesis
# ----------------------------------------------------------------------------

def window_cells(first_cell):
    return [(first_cell + i) % 256 for i in range(WINDOW_CELLS)]


def sample_time(table, cell, channel, first_cell, ring_period=0x10000):
    # True time of a cell from the nominal time of the window's first cell
    cell_time = table[8 * cell + channel] >> 12
    wrap = ring_period if cell < first_cell else 0
    return cell_time + wrap - 256 * first_cell


def synth_channel(table, channel, first_cell, amplitude=0.0, start=0.0, baseline=0.0,
                  noise=0.0, seed=0, ring_period=0x10000, shape=pulse_shape):
    """Raw ADC counts of one channel over the 20 cells of a window.

    amplitude is the pulse peak in counts, start the true start time in time
    units, and baseline a level added on top of the calibrated pedestal.
    """
    rng = random.Random(seed)
    counts = []
    for cell in window_cells(first_cell):
        pedestal = table[8 * cell + channel] & 0xFFF
        time = sample_time(table, cell, channel, first_cell, ring_period)
        level = pedestal + baseline + amplitude * shape(time - start)
        if noise:
            level += rng.gauss(0.0, noise)
        counts.append(max(0, min(4095, round(level))))
    return counts


def pack_cells(counts_by_channel, pedestal=0):
    """96-bit words of 20 cells from per-channel raw counts.

    Channels missing from the mapping are given the constant pedestal.
    """
    words = []
    for i in range(WINDOW_CELLS):
        word = 0
        for channel in range(8):
            counts = counts_by_channel.get(channel)
            value = pedestal if counts is None else counts[i]
            word |= (value & 0xFFF) << (12 * channel)
        words.append(word)
    return words


def synth_window(table, first_cell, pulses, baseline=0.0, noise=0.0, seed=0,
                 ring_period=0x10000, shape=pulse_shape):
    """Sample words of one window. pulses maps channel to (amplitude, start)."""
    counts = {}
    for channel in range(8):
        amplitude, start = pulses.get(channel, (0.0, 0.0))
        counts[channel] = synth_channel(table, channel, first_cell, amplitude, start,
                                        baseline, noise, seed * 8 + channel,
                                        ring_period, shape)
    return pack_cells(counts)


def transfers(first_cell, tag, words):
    cells = window_cells(first_cell)
    return [Transfer(first=(i == 0), cell=cells[i], tag=tag, data=word)
            for i, word in enumerate(words)]
