# Coefficient store word and SEC-DED code

from .fixed import check_signed, check_unsigned, sat16, to_signed

DATA_BITS = 32
CHECK_BITS = 7
WORD_BITS = DATA_BITS + CHECK_BITS

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"

# Data bit j has the j-th smallest 7-bit column with three bits set.
COLUMNS = [value for value in range(1 << CHECK_BITS) if bin(value).count("1") == 3][:DATA_BITS]
BIT_OF_SYNDROME = {column: bit for bit, column in enumerate(COLUMNS)}


def pack(re, im):
    check_signed("re", re, 16)
    check_signed("im", im, 16)
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack(data):
    check_unsigned("data", data, DATA_BITS)
    return to_signed(data, 16), to_signed(data >> 16, 16)


def check_of(data):
    check = 0
    for bit, column in enumerate(COLUMNS):
        if (data >> bit) & 1:
            check ^= column
    return check


def encode(data):
    check_unsigned("data", data, DATA_BITS)
    return (check_of(data) << DATA_BITS) | data


def decode(word):
    check_unsigned("word", word, WORD_BITS)
    data = word & ((1 << DATA_BITS) - 1)
    syndrome = (word >> DATA_BITS) ^ check_of(data)

    # classify the syndrome
    if syndrome == 0:
        return data, CLEAN
    if syndrome in BIT_OF_SYNDROME:
        return data ^ (1 << BIT_OF_SYNDROME[syndrome]), CORRECTED
    if bin(syndrome).count("1") == 1:
        return data, CORRECTED
    return data, UNCORRECTABLE


def encode_coefficient(re, im):
    return encode(pack(re, im))


def flip(word, *bits):
    for bit in bits:
        check_unsigned("bit", bit, 6)
        if bit < WORD_BITS:
            word ^= 1 << bit
    return word


def increment(word, delta_re, delta_im):
    check_signed("delta_re", delta_re, 16)
    check_signed("delta_im", delta_im, 16)
    data, status = decode(word)

    # drop the increment on an uncorrectable word
    if status == UNCORRECTABLE:
        return None, status

    re, im = unpack(data)
    return encode_coefficient(sat16(re + delta_re), sat16(im + delta_im)), status
