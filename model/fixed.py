# Fixed-point helpers

def signed_range(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def saturate(value, width=16):
    low, high = signed_range(width)
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def check_signed(name, value, width):
    low, high = signed_range(width)
    if not isinstance(value, int) or not low <= value <= high:
        raise ValueError(f"{name} = {value!r} is not a {width}-bit signed value")
    return value


def check_unsigned(name, value, width):
    if not isinstance(value, int) or not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value!r} is not a {width}-bit unsigned value")
    return value


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def sign(value):
    return (value > 0) - (value < 0)
