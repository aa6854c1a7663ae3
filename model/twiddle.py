# Twiddle table content

import math

from .fixed import check_unsigned

WORDS = 256
FINE_WORDS = 32
ONE = 16384


def round_nearest(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def factor(index, count):
    angle = 2.0 * math.pi * index / count
    re = round_nearest(ONE * math.cos(angle))
    im = round_nearest(-ONE * math.sin(angle))
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def table():
    words = []
    for index in range(WORDS):
        coarse = factor(index, 256)
        fine = factor(index, 8192) if index < FINE_WORDS else 0
        words.append((fine << 32) | coarse)
    return words


def halves(word):
    check_unsigned("word", word, 64)
    return word & 0xFFFFFFFF, word >> 32
