# Window engine

from . import ecc
from .fixed import sat16, to_signed
from .head import HEAD_TAPS

ONE = 16384


def profile(lo):
    # tones, N, log2 N, angle index step
    return (2048, 4096, 12, 2) if lo else (4096, 8192, 13, 1)


def split(half):
    return to_signed(half, 16), to_signed(half >> 16, 16)


def multiply(a, b):
    return (sat16((a[0] * b[0] - a[1] * b[1]) >> 14),
            sat16((a[0] * b[1] + a[1] * b[0]) >> 14))


def base_phasor(table, angle):
    coarse = split(table[(angle >> 5) & 0xFF] & 0xFFFFFFFF)
    fine = split(table[angle & 0x1F] >> 32)
    return multiply(coarse, fine)


def phasors(table, angle, taps=HEAD_TAPS):
    step = base_phasor(table, angle)
    chain = [(ONE, 0)]
    for _ in range(taps - 1):
        chain.append(multiply(chain[-1], step))
    return chain


def pass_a(coefficients, table, lo=False, taps=HEAD_TAPS, errors=()):
    tones, _, log2_n, angle_step = profile(lo)
    accumulators = [0] * taps

    # accumulate Re(C(k) * conj(p_m)) over the tones
    for k in range(tones):
        if k in errors:
            continue
        c_re, c_im = coefficients[k]
        for m, (p_re, p_im) in enumerate(phasors(table, k * angle_step, taps)):
            accumulators[m] += c_re * p_re + c_im * p_im

    return [sat16(value >> (13 + log2_n)) for value in accumulators]


def pass_b(window, table, lo=False):
    tones, _, _, angle_step = profile(lo)
    increments = []
    for k in range(tones):
        sum_re = 0
        sum_im = 0
        for g, (p_re, p_im) in zip(window, phasors(table, k * angle_step, len(window))):
            sum_re += g * p_re
            sum_im += g * p_im
        increments.append((sat16((-sum_re) >> 14), sat16((-sum_im) >> 14)))
    return increments


def visit(words, table, lo=False, taps=HEAD_TAPS):
    tones = profile(lo)[0]

    # pass A on the decoded words
    coefficients = []
    errors = set()
    for k in range(tones):
        data, status = ecc.decode(words[k])
        if status == ecc.UNCORRECTABLE:
            errors.add(k)
        coefficients.append(ecc.unpack(data))
    window = pass_a(coefficients, table, lo, taps, errors)

    # pass B through the store's saturating increment
    result = list(words)
    for k, (delta_re, delta_im) in enumerate(pass_b(window, table, lo)):
        word, _ = ecc.increment(result[k], delta_re, delta_im)
        if word is not None:
            result[k] = word
    return result, window


def visit_cycles(lo=False, taps=HEAD_TAPS):
    return 2 * profile(lo)[0] * taps
