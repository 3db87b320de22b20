#!/usr/bin/env python3
import argparse
import math
import sys
from decimal import Decimal, getcontext
from pathlib import Path

import numpy as np

ATSC = 0
P1 = 1

FFT_LENGTH = {ATSC: 2048, P1: 1024}
SYMBOL_END = {ATSC: 3071, P1: 2047}
A_START = {ATSC: 520, P1: 542}
ATSC_SYMBOL = 3072
ATSC_A_OFFSET = 1024

INT32_MAX = 2**31 - 1
UINT32_MAX = 2**32 - 1

DETECT_HOLD = 64
SEARCH_RANGE = 64
OFFSET_COUNT = 129
S1_PATTERNS = 8
S2_PATTERNS = 16


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def mag(zi, zq):
    big = max(abs(zi), abs(zq))
    small = min(abs(zi), abs(zq))
    return min(INT32_MAX, big + (small >> 1))


def mag_array(zi, zq):
    ai = np.abs(zi)
    aq = np.abs(zq)
    return np.minimum(INT32_MAX, np.maximum(ai, aq) + (np.minimum(ai, aq) >> 1))


def mag12(yi, yq):
    ai = np.abs(yi)
    aq = np.abs(yq)
    return np.minimum(2047, np.maximum(ai, aq) + (np.minimum(ai, aq) >> 1))


# rotation table

SINCOS_TABLE = [math.floor(2047 * math.cos(2 * math.pi * i / 2048) + 0.5) for i in range(513)]


def sincos(phase):
    phase &= 2047
    index = phase & 511
    near = SINCOS_TABLE[index]
    far = SINCOS_TABLE[512 - index]
    quadrant = phase >> 9
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return -far, near
    if quadrant == 2:
        return -near, -far
    return far, -near


COS_LOOKUP = np.array([sincos(p)[0] for p in range(2048)], dtype=np.int64)
SIN_LOOKUP = np.array([sincos(p)[1] for p in range(2048)], dtype=np.int64)


def rot(xi, xq, phase):
    c, s = sincos(phase)
    return (xi * c - xq * s + 1024) >> 11, (xi * s + xq * c + 1024) >> 11


def rot_array(xi, xq, phase):
    c = COS_LOOKUP[phase & 2047]
    s = SIN_LOOKUP[phase & 2047]
    return (xi * c - xq * s + 1024) >> 11, (xi * s + xq * c + 1024) >> 11


# guard correlator

GUARD = {
    ATSC: {"corr1": (2048, 520, 504, None), "corr2": (504, 504, 0, "later")},
    P1: {"corr1": (542, 542, 964, "earlier"), "corr2": (482, 482, 0, "later")},
}
HISTORY_PAD = 4096


def shift_removal_phase(index, std):
    length = FFT_LENGTH[std]
    return (-(index % length) * (2048 // length)) % 2048


def guard_products(padded_i, padded_q, std, lag, delay, rotated):
    count = len(padded_i) - HISTORY_PAD
    n = np.arange(count, dtype=np.int64)
    later = n - delay
    earlier = later - lag
    ai = padded_i[later + HISTORY_PAD]
    aq = padded_q[later + HISTORY_PAD]
    bi = padded_i[earlier + HISTORY_PAD]
    bq = padded_q[earlier + HISTORY_PAD]
    if rotated == "later":
        ai, aq = rot_array(ai, aq, shift_removal_phase(later, std))
    elif rotated == "earlier":
        bi, bq = rot_array(bi, bq, shift_removal_phase(earlier, std))
    return (ai * bi + aq * bq) >> 8, (aq * bi - ai * bq) >> 8


def moving_sum(values, window):
    total = np.cumsum(values)
    delayed = np.concatenate([np.zeros(window, dtype=np.int64), total[:-window]])
    return total - delayed


def guard_correlator(samples_i, samples_q, std):
    # samples before index 0 read as zero, as the fill count makes them
    pad = np.zeros(HISTORY_PAD, dtype=np.int64)
    padded_i = np.concatenate([pad, np.asarray(samples_i, dtype=np.int64)])
    padded_q = np.concatenate([pad, np.asarray(samples_q, dtype=np.int64)])
    result = {}
    for name, (lag, window, delay, rotated) in GUARD[std].items():
        qi, qq = guard_products(padded_i, padded_q, std, lag, delay, rotated)
        result[name] = (moving_sum(qi, window), moving_sum(qq, window))
    s1i, s1q = result["corr1"]
    s2i, s2q = result["corr2"]
    metric = np.minimum(UINT32_MAX, mag_array(s1i, s1q) + mag_array(s2i, s2q))
    return {"s1": result["corr1"], "s2": result["corr2"], "metric": metric}


def detect(metric, thresh, first):
    start = max(first, DETECT_HOLD)
    if start >= len(metric):
        return None
    above = np.nonzero(metric[start:] >= thresh)[0]
    if len(above) == 0:
        return None
    n_peak = start + int(above[0])
    peak = int(metric[n_peak])
    for n in range(n_peak + 1, len(metric)):
        value = int(metric[n])
        if value > peak:
            n_peak = n
            peak = value
        elif n == n_peak + DETECT_HOLD:
            return n_peak, n
    return None


# fractional offset

CORDIC_ANGLES = [math.floor(65536 * math.atan(2.0**-i) / (2 * math.pi) + 0.5) for i in range(16)]


def shift_into(zi, zq, bits):
    k = 0
    while not (fits(zi >> k, bits) and fits(zq >> k, bits)):
        k += 1
    return zi >> k, zq >> k


def cordic_angle(fi, fq):
    fi, fq = shift_into(fi, fq, 23)
    angle = 0
    if fi < 0:
        fi, fq = -fi, -fq
        angle = 32768
    for i in range(16):
        if fq >= 0:
            fi, fq = fi + (fq >> i), fq - (fi >> i)
            angle += CORDIC_ANGLES[i]
        else:
            fi, fq = fi - (fq >> i), fq + (fi >> i)
            angle -= CORDIC_ANGLES[i]
    return signed(angle, 16)


def offset_vector(s1, s2, std):
    if std == ATSC:
        return s1
    ai, aq = shift_into(s1[0], s1[1], 16)
    bi, bq = shift_into(s2[0], s2[1], 16)
    return ai * bi - aq * bq, ai * bq + aq * bi


def fractional_offset(s1, s2, std):
    return cordic_angle(*offset_vector(s1, s2, std))


# fft transmit

def transmit_phase(ffo, r, std):
    increment = (ffo * 65536 // FFT_LENGTH[std]) % 2**32
    return ((((-increment * r) % 2**32) + 2**20) >> 21) % 2048


def frame_first_sample(s0, std, symbol):
    if std == P1:
        return s0 + A_START[P1]
    if symbol == 0:
        return s0 + A_START[ATSC]
    return s0 + ATSC_SYMBOL * symbol + ATSC_A_OFFSET


def forward_frame(samples_i, samples_q, s0, ffo, std, symbol):
    length = FFT_LENGTH[std]
    first = frame_first_sample(s0, std, symbol)
    m = np.arange(first, first + length, dtype=np.int64)

    # a symbol that starts before the engine was enabled is sent with zeros in front
    valid = (m >= 0) & (m < len(samples_i))
    index = np.where(valid, m, 0)
    xi = np.where(valid, np.asarray(samples_i, dtype=np.int64)[index], 0)
    xq = np.where(valid, np.asarray(samples_q, dtype=np.int64)[index], 0)
    a0 = s0 + A_START[std]
    phase = np.array([transmit_phase(ffo, int(r), std) for r in (m - a0)], dtype=np.int64)
    return rot_array(xi, xq, phase)


def inverse_frame_values(products):
    pi, pq = products
    return sat_array(pi >> 2, 16), sat_array(pq >> 2, 16)


# fft engine

TIE_MARGIN = 1e-6
_twiddles = {}


def _decimal_pi():
    getcontext().prec = 60
    return Decimal("3.14159265358979323846264338327950288419716939937510582097494459")


def _decimal_twiddles(length):
    if length in _twiddles:
        return _twiddles[length]
    getcontext().prec = 60
    pi = _decimal_pi()
    table = []
    for r in range(length):
        angle = 2 * pi * r / length
        term = Decimal(1)
        cos_sum = Decimal(1)
        sin_term = angle
        sin_sum = angle
        square = angle * angle
        for k in range(1, 60):
            term = -term * square / ((2 * k - 1) * (2 * k))
            cos_sum += term
            sin_term = -sin_term * square / ((2 * k) * (2 * k + 1))
            sin_sum += sin_term
        table.append((cos_sum, sin_sum))
    _twiddles[length] = table
    return table


def _exact_bin(xi, xq, index, inverse):
    length = len(xi)
    sign = 1 if inverse else -1
    folded_i = [0] * length
    folded_q = [0] * length
    for m in range(length):
        r = (index * m) % length
        folded_i[r] += int(xi[m])
        folded_q[r] += int(xq[m])
    table = _decimal_twiddles(length)
    real = Decimal(0)
    imag = Decimal(0)
    for r in range(length):
        if folded_i[r] == 0 and folded_q[r] == 0:
            continue
        c, s = table[r]
        s = s * sign
        real += folded_i[r] * c - folded_q[r] * s
        imag += folded_i[r] * s + folded_q[r] * c
    return real, imag


def _round_half_even(values, exact_component, scale):
    rounded = np.rint(values).astype(np.int64)
    distance = np.abs(values - np.floor(values) - 0.5)
    for position in np.nonzero(distance < TIE_MARGIN)[0]:
        exact = exact_component(int(position)) / Decimal(scale)
        floor = int(exact.to_integral_value(rounding="ROUND_FLOOR"))
        excess = exact - floor - Decimal("0.5")
        if abs(excess) < Decimal("1e-30"):
            rounded[position] = floor + (floor & 1)
        else:
            rounded[position] = floor + 1 if excess > 0 else floor
    return rounded


def fft_engine(values_i, values_q, inverse):
    xi = np.asarray(values_i, dtype=np.int64)
    xq = np.asarray(values_q, dtype=np.int64)
    x = xi.astype(np.float64) + 1j * xq.astype(np.float64)
    if inverse:
        spectrum = np.conj(np.fft.fft(np.conj(x)))
    else:
        spectrum = np.fft.fft(x)
    cache = {}

    def exact(index):
        if index not in cache:
            cache[index] = _exact_bin(xi, xq, index, inverse)
        return cache[index]

    largest = max(np.max(np.abs(spectrum.real)), np.max(np.abs(spectrum.imag)), 1.0)
    exponent = max(0, int(math.floor(math.log2(largest / 32768.0))) - 1)
    while True:
        scale = 2**exponent
        mantissa_i = _round_half_even(spectrum.real / scale, lambda k: exact(k)[0], scale)
        mantissa_q = _round_half_even(spectrum.imag / scale, lambda k: exact(k)[1], scale)
        if (mantissa_i.min() >= -32768 and mantissa_i.max() <= 32767
                and mantissa_q.min() >= -32768 and mantissa_q.max() <= 32767):
            return mantissa_i, mantissa_q, exponent
        exponent += 1


# fft receive

def normalize(mantissa_i, mantissa_q, exponent):
    mi = np.asarray(mantissa_i, dtype=np.int64)
    mq = np.asarray(mantissa_q, dtype=np.int64)
    return (sat_array(((mi << exponent) + 8) >> 4, 12),
            sat_array(((mq << exponent) + 8) >> 4, 12))


# reference memory

REF_PN_WORD = 300
REF_S1_WORD = 372
REF_S2_WORD = 388
REF_MAP_WORD = 452
ZC_ENTRIES = 1500
P1_USED = 853
P1_ACTIVE = 384
S1_POSITIONS = list(range(0, 64)) + list(range(320, 384))
S2_POSITIONS = list(range(64, 320))


def ref_entry(image, u):
    field = (image[u // 5] >> (12 * (u % 5))) & 0xFFF
    return signed(field, 6), signed(field >> 6, 6)


def pn_negate(image, symbol, u):
    return (image[REF_PN_WORD + 24 * (symbol - 1) + u // 64] >> (u % 64)) & 1


def s1_chip(image, position, pattern):
    return (image[REF_S1_WORD + position // 8] >> (8 * (position % 8) + pattern)) & 1


def s2_chip(image, position, pattern):
    return (image[REF_S2_WORD + position // 4] >> (16 * (position % 4) + pattern)) & 1


def carrier_active(image, u):
    return (image[REF_MAP_WORD + u // 64] >> (u % 64)) & 1


def symbol_reference(image, symbol):
    ri = np.zeros(ZC_ENTRIES, dtype=np.int64)
    rq = np.zeros(ZC_ENTRIES, dtype=np.int64)
    for u in range(ZC_ENTRIES):
        i, q = ref_entry(image, u)
        # negating -32 saturates to 31 to stay inside the 6-bit lane operand
        if symbol >= 1 and pn_negate(image, symbol, u):
            i, q = sat(-i, 6), sat(-q, 6)
        ri[u] = i
        rq[u] = q
    return ri, rq


def active_carriers(image):
    return [u for u in range(P1_USED) if carrier_active(image, u)]


# lanes

def lane_accumulate(bi, bq, ri, rq):
    pi = bi * ri + bq * rq
    pq = bq * ri - bi * rq
    total_i = np.cumsum(pi)
    total_q = np.cumsum(pq)
    if max(np.abs(total_i).max(initial=0), np.abs(total_q).max(initial=0)) < 2**31 - 2**18:
        return int(total_i[-1]) if len(pi) else 0, int(total_q[-1]) if len(pq) else 0
    acc_i = 0
    acc_q = 0
    for term_i, term_q in zip(pi.tolist(), pq.tolist()):
        acc_i = sat(acc_i + term_i, 32)
        acc_q = sat(acc_q + term_q, 32)
    return acc_i, acc_q


def lane_product(bi, bq, ri, rq):
    return bi * ri + bq * rq, bq * ri - bi * rq


def dn(ci, cq, di, dq):
    return (sat_array((ci * di + cq * dq + 1024) >> 11, 12),
            sat_array((cq * di - ci * dq + 1024) >> 11, 12))


def dn6(ci, cq, di, dq):
    return (sat_array((ci * di + cq * dq + 16) >> 5, 6),
            sat_array((cq * di - ci * dq + 16) >> 5, 6))


def lane_reference(values, lane, length):
    shifted = np.zeros(length, dtype=np.int64)
    count = min(len(values), length - lane)
    if count > 0:
        shifted[lane:lane + count] = values[:count]
    return shifted


def atsc_offset_pass(bins, image, base, lanes):
    bins_i, bins_q = bins
    length = ZC_ENTRIES + lanes
    t = np.arange(length, dtype=np.int64)
    current = (-750 + base + t) % 2048
    previous = (-751 + base + t) % 2048
    di, dq = dn(bins_i[current], bins_q[current], bins_i[previous], bins_q[previous])
    ri, rq = symbol_reference(image, 0)
    pi = np.concatenate([[0], ri[:-1]])
    pq = np.concatenate([[0], rq[:-1]])
    dri, drq = dn6(ri, rq, pi, pq)
    values = []
    for lane in range(lanes):
        acc = lane_accumulate(di, dq, lane_reference(dri, lane, length), lane_reference(drq, lane, length))
        values.append(mag(*acc))
    return values


def atsc_product_pass(bins, image, symbol, offset):
    bins_i, bins_q = bins
    j = np.arange(2048, dtype=np.int64)
    index = (j + offset) % 2048
    ri, rq = symbol_reference(image, symbol)
    u = np.where(j <= 749, j + 750, np.where(j >= 1298, j - 1298, 0))
    inside = (j <= 749) | (j >= 1298)
    return lane_product(bins_i[index], bins_q[index], np.where(inside, ri[u], 0), np.where(inside, rq[u], 0))


def p1_offset_pass(magnitudes, image, base, lanes):
    length = P1_USED + lanes
    t = np.arange(length, dtype=np.int64)
    m = magnitudes[(-426 + base + t) % 1024]
    reference = np.array([31 if carrier_active(image, u) else -31 for u in range(P1_USED)], dtype=np.int64)
    zeros = np.zeros(length, dtype=np.int64)
    values = []
    for lane in range(lanes):
        acc = lane_accumulate(m, zeros, lane_reference(reference, lane, length), zeros)
        values.append(acc[0])
    return values


def p1_differential_pass(bins, image, offset):
    bins_i, bins_q = bins
    carriers = np.array(active_carriers(image), dtype=np.int64)
    if len(carriers) != P1_ACTIVE:
        raise ValueError(f"carrier map marks {len(carriers)} active carriers, not {P1_ACTIVE}")
    index = (carriers - 426 + offset) % 1024
    ci = bins_i[index]
    cq = bins_q[index]
    di, dq = dn(ci[1:], cq[1:], ci[:-1], cq[:-1])
    return np.concatenate([[0], di]), np.concatenate([[0], dq])


def p1_pattern_pass(differential, image, kind, base, lanes):
    positions = S1_POSITIONS if kind == 4 else S2_POSITIONS
    patterns = S1_PATTERNS if kind == 4 else S2_PATTERNS
    chip = s1_chip if kind == 4 else s2_chip
    di = differential[0][positions]
    dq = differential[1][positions]
    zeros = np.zeros(len(positions), dtype=np.int64)
    values = []
    for lane in range(lanes):
        pattern = base + lane
        if pattern < patterns:
            reference = np.array([-31 if chip(image, j, pattern) else 31 for j in range(len(positions))],
                                 dtype=np.int64)
        else:
            reference = zeros
        values.append(lane_accumulate(di, dq, reference, zeros)[0])
    return values


# peak and decode

def pass_count(items, lanes):
    return -(-items // lanes)


class Peak:
    def __init__(self):
        self.value = None
        self.index = None

    def offer(self, value, index):
        if self.value is None or value > self.value:
            self.value = value
            self.index = index


def gray_decode(code):
    value = code & 0x80
    for bit in range(6, -1, -1):
        value |= (((value >> (bit + 1)) ^ (code >> bit)) & 1) << bit
    return value


def signaling_value(tau, previous_tau):
    delta = (tau - previous_tau) % 2048
    return gray_decode(((delta + 4) >> 3) % 256)


def inverse_peak(power):
    tau = int(np.argmax(power))
    return tau, int(power[tau])


# records

def record_timing(std, ffo, s0):
    return (1 << 60) | (std << 59) | ((ffo & 0xFFFF) << 32) | (s0 & 0xFFFFFFFF)


def record_offset(value, offset):
    return (3 << 60) | ((value & 0xFFFFFFFF) << 16) | (offset & 0xFFFF)


def record_bsym(symbol, power, value, tau):
    return (4 << 60) | (symbol << 56) | ((power & 0xFFFFFFFF) << 24) | (value << 16) | tau


def record_p1sig(s2, s1, s2_value, s1_value):
    return ((5 << 60) | (s2 << 52) | (s1 << 48) | (((s2_value >> 16) & 0xFFFF) << 32)
            | (s1_value & 0xFFFFFFFF))


# acquisition

class Frame:
    def __init__(self, tuser, values_i, values_q):
        self.tuser = tuser
        self.values_i = np.asarray(values_i, dtype=np.int64)
        self.values_q = np.asarray(values_q, dtype=np.int64)


class Answer:
    def __init__(self, mantissa_i, mantissa_q, exponent):
        self.mantissa_i = mantissa_i
        self.mantissa_q = mantissa_q
        self.exponent = exponent


class Result:
    def __init__(self):
        self.out_frames = []
        self.in_frames = []
        self.records = []
        self.acquisitions = []
        self.last_metric = 0
        self.guard = None
        self.arm_points = [0]


def min_acquisition_cycles(std, lanes):
    # lower bound from transmit (one sample per 4 cycles), bins and passes, no pipeline latency
    length = FFT_LENGTH[std]
    if std == P1:
        return 4 * length + length + pass_count(OFFSET_COUNT, lanes) * P1_USED
    return 4 * length + 3 * length


def rearm_sample(acquisition, std, gap, lanes):
    ready = max(acquisition["n_detect"], acquisition["last_sample"])
    return ready + min_acquisition_cycles(std, lanes) // gap + 1


def transform(result, tuser, values, inverse, log):
    frame = Frame(tuser, *values)
    answer = Answer(*fft_engine(frame.values_i, frame.values_q, inverse))
    result.out_frames.append(frame)
    result.in_frames.append(answer)
    # inverse frames are normalized without their exponent, so that the peak keeps its shape
    exponent = 0 if inverse else answer.exponent
    bins_i, bins_q = normalize(answer.mantissa_i, answer.mantissa_q, exponent)
    saturated = int(np.sum((np.abs(bins_i) >= 2047) | (np.abs(bins_q) >= 2047)))
    log(f"    frame tuser {tuser} beats {len(frame.values_i)} exponent {answer.exponent} "
        f"values at 12-bit limit {saturated}")
    return bins_i, bins_q


def acquire(samples_i, samples_q, std, guard, n_peak, n_detect, image, lanes, result, log):
    length = FFT_LENGTH[std]
    s1 = (int(guard["s1"][0][n_peak]), int(guard["s1"][1][n_peak]))
    s2 = (int(guard["s2"][0][n_peak]), int(guard["s2"][1][n_peak]))
    metric = int(guard["metric"][n_peak])
    ffo = fractional_offset(s1, s2, std)
    s0 = n_peak - SYMBOL_END[std]
    acquisition = {"n_peak": n_peak, "n_detect": n_detect, "metric": metric, "s0": s0, "ffo": ffo,
                   "s1_sum": s1, "s2_sum": s2}
    result.last_metric = metric
    log(f"detect n_peak {n_peak} n_detect {n_detect} metric {metric} s1 {s1} s2 {s2}")
    log(f"  s0 {s0} ffo {ffo} ({ffo / 65536:+.5f} bin)")
    records = [record_timing(std, ffo, s0)]

    symbols = 4 if std == ATSC else 1
    acquisition["last_sample"] = frame_first_sample(s0, std, symbols - 1) + length - 1
    tuser = 0 if std == ATSC else 1

    # symbol 0 and offset search
    log("  forward frame symbol 0")
    bins = transform(result, tuser, forward_frame(samples_i, samples_q, s0, ffo, std, 0), False, log)
    peak = Peak()
    for number in range(pass_count(OFFSET_COUNT, lanes)):
        base = -SEARCH_RANGE + number * lanes
        if std == ATSC:
            values = atsc_offset_pass(bins, image, base, lanes)
        else:
            values = p1_offset_pass(mag12(*bins), image, base, lanes)
        log(f"  offset pass {number} base {base}: {values}")
        for lane, value in enumerate(values):
            if base + lane <= SEARCH_RANGE:
                peak.offer(value, base + lane)
    offset = peak.index
    acquisition["offset"] = offset
    acquisition["offset_value"] = peak.value
    log(f"  offset {offset} value {peak.value}")
    records.append(record_offset(peak.value, offset))

    if std == ATSC:
        taus = []
        values = []
        for symbol in range(4):
            if symbol > 0:
                log(f"  forward frame symbol {symbol}")
                bins = transform(result, tuser,
                                 forward_frame(samples_i, samples_q, s0, ffo, std, symbol), False, log)
            products = atsc_product_pass(bins, image, symbol, offset)
            power_i, power_q = transform(result, 2, inverse_frame_values(products), True, log)
            power = power_i * power_i + power_q * power_q
            tau, power_peak = inverse_peak(power)
            value = signaling_value(tau, taus[-1]) if symbol > 0 else 0
            taus.append(tau)
            values.append(value)
            log(f"  symbol {symbol} tau {tau} power {power_peak} value {value:#04x}")
            records.append(record_bsym(symbol, power_peak, value, tau))
        acquisition["taus"] = taus
        acquisition["values"] = values[1:]
    else:
        differential = p1_differential_pass(bins, image, offset)
        first_products = list(zip(differential[0][1:5].tolist(), differential[1][1:5].tolist()))
        log(f"  differential products 1 to 4: {first_products}")
        found = {}
        for kind, patterns in ((4, S1_PATTERNS), (5, S2_PATTERNS)):
            peak = Peak()
            for number in range(pass_count(patterns, lanes)):
                base = number * lanes
                values = p1_pattern_pass(differential, image, kind, base, lanes)
                log(f"  pattern pass kind {kind} base {base}: {values}")
                for lane, value in enumerate(values):
                    if base + lane < patterns:
                        peak.offer(value, base + lane)
            found[kind] = peak
        acquisition["s1"] = found[4].index
        acquisition["s2"] = found[5].index
        log(f"  s1 {found[4].index} value {found[4].value} s2 {found[5].index} value {found[5].value}")
        records.append(record_p1sig(found[5].index, found[4].index, found[5].value, found[4].value))

    result.records.extend((record, index == len(records) - 1) for index, record in enumerate(records))
    result.acquisitions.append(acquisition)
    return acquisition


def simulate(samples_i, samples_q, std, cont, thresh, image, gap, lanes=8, log=None):
    log = log or (lambda text: None)
    guard = guard_correlator(samples_i, samples_q, std)
    result = Result()
    result.guard = guard
    first = 0
    while True:
        found = detect(guard["metric"], thresh, first)
        if found is None:
            break
        acquisition = acquire(samples_i, samples_q, std, guard, found[0], found[1], image, lanes, result, log)
        if acquisition["last_sample"] >= len(samples_i):
            raise ValueError(f"acquisition at n_peak {found[0]} needs sample {acquisition['last_sample']}, "
                             f"stream ends at {len(samples_i) - 1}")
        if not cont:
            break
        first = rearm_sample(acquisition, std, gap, lanes)
        result.arm_points.append(first)
        log(f"re-arm at sample {first}")
    return result


# case files

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def load_case(stem):
    config = read_hex(f"{stem}.cfg")
    image = read_hex(f"{stem}.ref")
    beats = read_hex(f"{stem}.smp")
    samples_i = np.array([signed(beat, 12) for beat in beats], dtype=np.int64)
    samples_q = np.array([signed(beat >> 16, 12) for beat in beats], dtype=np.int64)
    return config, image, samples_i, samples_q


def main():
    parser = argparse.ArgumentParser(description="prd bit-exact model")
    parser.add_argument("--trace", metavar="CASE", required=True,
                        help="case path without suffix, e.g. tests/cases/atsc_work")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--metric", nargs=2, type=int, metavar=("FIRST", "LAST"),
                        help="also print S1, S2 and M for this sample range")
    arguments = parser.parse_args()

    config, image, samples_i, samples_q = load_case(arguments.trace)
    ctrl, thresh, gap = config[0], config[1], config[8]
    std = (ctrl >> 1) & 1
    cont = (ctrl >> 2) & 1
    print(f"std {std} cont {cont} thresh {thresh} samples {len(samples_i)} lanes {arguments.lanes}")
    result = simulate(samples_i, samples_q, std, cont, thresh, image, gap, arguments.lanes, print)

    if arguments.metric:
        guard = result.guard
        for n in range(arguments.metric[0], arguments.metric[1] + 1):
            print(f"n {n} s1 {guard['s1'][0][n]} {guard['s1'][1][n]} "
                  f"s2 {guard['s2'][0][n]} {guard['s2'][1][n]} m {guard['metric'][n]}")

    for record, last in result.records:
        print(f"record {record:016x}{' last' if last else ''}")
    print(f"last_metric {result.last_metric}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
