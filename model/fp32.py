SIGN = 0x80000000
INFINITY = 0x7F800000
NAN = 0x7FC00000
ONE = 0x3F800000

_ZERO = 0
_FINITE = 1
_INFINITE = 2
_NOT_A_NUMBER = 3


def _unpack(a):
    sign = a >> 31
    exponent = (a >> 23) & 0xFF
    fraction = a & 0x7FFFFF
    if exponent == 0xFF:
        return sign, (_NOT_A_NUMBER if fraction else _INFINITE), 0, 0
    if exponent == 0:
        return sign, _ZERO, 0, 0
    return sign, _FINITE, fraction | 0x800000, exponent - 150


def _round(sign, magnitude, exponent, sticky=False):
    # value is (magnitude + a fraction that is nonzero when sticky) * 2**exponent
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or kept & 1)):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length

    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | INFINITY
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def add(a, b):
    sign_a, kind_a, mantissa_a, exponent_a = _unpack(a)
    sign_b, kind_b, mantissa_b, exponent_b = _unpack(b)
    if kind_a == _NOT_A_NUMBER or kind_b == _NOT_A_NUMBER:
        return NAN
    if kind_a == _INFINITE:
        if kind_b == _INFINITE and sign_a != sign_b:
            return NAN
        return (sign_a << 31) | INFINITY
    if kind_b == _INFINITE:
        return (sign_b << 31) | INFINITY
    if kind_a == _ZERO:
        if kind_b == _ZERO:
            return (sign_a & sign_b) << 31
        return b
    if kind_b == _ZERO:
        return a

    exponent = min(exponent_a, exponent_b)
    value_a = mantissa_a << (exponent_a - exponent)
    value_b = mantissa_b << (exponent_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    if total < 0:
        return _round(1, -total, exponent)
    return _round(0, total, exponent)


def sub(a, b):
    return add(a, b ^ SIGN)


def mul(a, b):
    sign_a, kind_a, mantissa_a, exponent_a = _unpack(a)
    sign_b, kind_b, mantissa_b, exponent_b = _unpack(b)
    if kind_a == _NOT_A_NUMBER or kind_b == _NOT_A_NUMBER:
        return NAN
    sign = sign_a ^ sign_b
    if kind_a == _INFINITE or kind_b == _INFINITE:
        if kind_a == _ZERO or kind_b == _ZERO:
            return NAN
        return (sign << 31) | INFINITY
    if kind_a == _ZERO or kind_b == _ZERO:
        return sign << 31
    return _round(sign, mantissa_a * mantissa_b, exponent_a + exponent_b)


def div(a, b):
    sign_a, kind_a, mantissa_a, exponent_a = _unpack(a)
    sign_b, kind_b, mantissa_b, exponent_b = _unpack(b)
    if kind_a == _NOT_A_NUMBER or kind_b == _NOT_A_NUMBER:
        return NAN
    sign = sign_a ^ sign_b
    if kind_a == _INFINITE:
        if kind_b == _INFINITE:
            return NAN
        return (sign << 31) | INFINITY
    if kind_b == _INFINITE:
        return sign << 31
    if kind_b == _ZERO:
        if kind_a == _ZERO:
            return NAN
        return (sign << 31) | INFINITY
    if kind_a == _ZERO:
        return sign << 31

    # 26 or 27 quotient bits, so the remainder only decides ties
    quotient, remainder = divmod(mantissa_a << 26, mantissa_b)
    return _round(sign, quotient, exponent_a - exponent_b - 26, remainder != 0)


def from_fixed(value, fraction_bits):
    """Exact FP32 of value * 2**-fraction_bits for 0 <= value < 2**24."""
    if value == 0:
        return 0
    return _round(0, value, -fraction_bits)


def to_float(a):
    sign, kind, mantissa, exponent = _unpack(a)
    if kind == _NOT_A_NUMBER:
        return float("nan")
    if kind == _INFINITE:
        return float("-inf") if sign else float("inf")
    value = 0.0 if kind == _ZERO else float(mantissa) * 2.0 ** exponent
    return -value if sign else value
