# Reference model checks

import cmath
import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import ecc, head, tone, twiddle, window  # noqa: E402
from model.fixed import sat16  # noqa: E402

SAMPLE_WORDS = [0x00000000, 0xFFFFFFFF, 0x7FFF8000, 0x12345678, 0xA5A55A5A, 0x00010001]


@pytest.mark.parametrize("data", SAMPLE_WORDS)
def test_ecc_corrects_single_errors(data):
    word = ecc.encode(data)
    assert ecc.decode(word) == (data, ecc.CLEAN)
    for bit in range(ecc.WORD_BITS):
        assert ecc.decode(word ^ (1 << bit)) == (data, ecc.CORRECTED), f"bit {bit}"


@pytest.mark.parametrize("data", SAMPLE_WORDS)
def test_ecc_flags_double_errors(data):
    word = ecc.encode(data)
    for first in range(ecc.WORD_BITS):
        for second in range(first + 1, ecc.WORD_BITS):
            _, status = ecc.decode(ecc.flip(word, first, second))
            assert status == ecc.UNCORRECTABLE, f"bits {first} and {second}"


def test_ecc_column_order():
    assert ecc.COLUMNS[:5] == [0x07, 0x0B, 0x0D, 0x0E, 0x13]
    assert len(set(ecc.COLUMNS)) == ecc.DATA_BITS


def test_store_increment_saturates_and_drops():
    word = ecc.encode_coefficient(32000, -32000)
    new_word, status = ecc.increment(word, 1000, -1000)
    assert status == ecc.CLEAN
    assert ecc.unpack(ecc.decode(new_word)[0]) == (32767, -32768)

    # a corrected word is written back clean
    new_word, status = ecc.increment(ecc.flip(word, 3), 1, 2)
    assert status == ecc.CORRECTED
    assert ecc.decode(new_word) == (ecc.pack(32001, -31998), ecc.CLEAN)

    # an uncorrectable word is never written
    assert ecc.increment(ecc.flip(word, 3, 4), 1, 2) == (None, ecc.UNCORRECTABLE)


def test_head_converges_on_echo():
    echo = [12000, -8000, 5000, 3000, -2000, 1500, -1000, 800][:head.HEAD_TAPS]
    generator = random.Random(7)
    history = [0] * len(echo)
    samples = []
    for _ in range(30000):
        tx_ref = generator.randint(-4000, 4000)
        history = [tx_ref] + history[:-1]
        rx_sample = sum(h * x for h, x in zip(echo, history)) >> 15
        samples.append((tx_ref, rx_sample))

    errors, state = head.run(samples, shift=7)

    echo_power = sum((rx << 2) ** 2 for _, rx in samples[-2000:])
    residual_power = sum(e * e for e in errors[-2000:])
    reduction_db = 10 * math.log10(echo_power / residual_power)
    print(f"head: residual {reduction_db:.1f} dB below the echo, taps {state.weights}")
    assert reduction_db > 30
    assert all(abs(w - h) < 400 for w, h in zip(state.weights, echo))


def test_head_update_is_three_samples_late():
    unit = head.Head()
    first = [unit.sample(1000, 1000, shift=0) for _ in range(3)]
    assert unit.weights == [0] * head.HEAD_TAPS

    # the fourth sample sees the first sample's update
    unit.sample(1000, 1000, shift=0)
    assert unit.weights[0] == 1000
    assert first == [4000, 4000, 4000]


def test_head_rejects_wide_sample():
    with pytest.raises(ValueError):
        head.Head().sample(8192, 0)


def test_tone_error_and_increment():
    error, increment = tone.tone((8192, 0), (1000, 0), (600, 0), shift=0)
    assert error == (100, 0)
    assert increment == ((100 * 1000) >> 16, 0)

    # an uncorrectable coefficient counts as zero and sends nothing
    error, increment = tone.tone((8192, 0), (1000, 0), (600, 0), coefficient_error=True)
    assert error == (600, 0)
    assert increment is None


def test_tone_converges():
    generator = random.Random(3)
    target = (5000, -3000)
    coefficient = (0, 0)
    for _ in range(3000):
        tx = (generator.randint(-20000, 20000), generator.randint(-20000, 20000))
        rx = ((target[0] * tx[0] - target[1] * tx[1]) >> 14, (target[0] * tx[1] + target[1] * tx[0]) >> 14)
        _, increment = tone.tone(coefficient, tx, rx, shift=0)
        coefficient = (sat16(coefficient[0] + increment[0]), sat16(coefficient[1] + increment[1]))
    print(f"tone: coefficient {coefficient}, target {target}")
    assert abs(coefficient[0] - target[0]) < 20
    assert abs(coefficient[1] - target[1]) < 20


def test_twiddle_table():
    table = twiddle.table()
    assert table[0] == (0x4000 << 32) | 0x4000
    assert window.split(table[64] & 0xFFFFFFFF) == (0, -16384)
    assert all(word >> 32 == 0 for word in table[twiddle.FINE_WORDS:])
    for angle in (1, 37, 1000, 4095, 8191):
        p_re, p_im = window.base_phasor(table, angle)
        exact = cmath.exp(-2j * math.pi * angle / 8192) * 16384
        assert abs(p_re - exact.real) <= 2 and abs(p_im - exact.imag) <= 2


def response(taps, tones, n):
    values = []
    for k in range(tones):
        total = sum(h * cmath.exp(-2j * math.pi * k * m / n) for m, h in taps.items())
        values.append((round(total.real), round(total.imag)))
    return values


@pytest.mark.parametrize("lo", [False, True], ids=["212", "106"])
def test_window_removes_head_taps(lo):
    tones, n, _, _ = window.profile(lo)
    inside = {0: 6000, 1: -4000, 2: 2500, 5: 1200, 7: -800}
    outside = {20: 3000}
    table = twiddle.table()

    # build C from taps inside and outside the window
    inner = response(inside, tones, n)
    outer = response(outside, tones, n)
    words = [ecc.encode_coefficient(a[0] + b[0], a[1] + b[1]) for a, b in zip(inner, outer)]

    result, measured = window.visit(words, table, lo)
    print(f"window {n}: g = {measured}, {window.visit_cycles(lo)} cycles")
    for m in range(head.HEAD_TAPS):
        assert abs(measured[m] - inside.get(m, 0)) <= 8, f"tap {m}"

    # only the outside tap is left, less the 2/N leakage of a one-sided sum
    worst = 0
    for k in range(tones):
        re, im = ecc.unpack(ecc.decode(result[k])[0])
        worst = max(worst, abs(re - outer[k][0]), abs(im - outer[k][1]))
    print(f"window {n}: largest residual {worst} LSB")
    assert worst <= 64


def test_window_skips_uncorrectable_tone():
    table = twiddle.table()
    words = [ecc.encode_coefficient(1000, 0)] * 4096
    words[10] = ecc.flip(words[10], 0, 1)
    result, _ = window.visit(words, table)
    assert result[10] == words[10]
    assert window.visit_cycles() == 2 * 4096 * head.HEAD_TAPS
