"""FP32 arithmetic of the lanes, on bit patterns held in Python ints."""

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGNIFICAND_BITS = 24
MIN_EXPONENT = -126
MAX_EXPONENT = 127


def _fields(word):
    sign = (word >> 31) & 1
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    return sign, exponent, fraction


def _zero(sign):
    return sign << 31


def _infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def _is_nan(exponent, fraction):
    return exponent == 0xFF and fraction != 0


def _is_infinity(exponent, fraction):
    return exponent == 0xFF and fraction == 0


def _is_zero(exponent):
    # subnormal inputs read as zero of the same sign
    return exponent == 0


def _significand(exponent, fraction):
    """Integer significand and the power of two of its last bit, for a normal input."""
    return (1 << 23) | fraction, exponent - 127 - 23


def round_to_fp32(sign, significand, scale):
    """Round sign * significand * 2**scale (significand > 0) to an FP32 pattern.

    The value is rounded to 24 significant bits to nearest even as if the exponent were unbounded,
    then flushed to zero below 2**-126 and taken to infinity above the largest exponent.
    """
    width = significand.bit_length()
    if width > SIGNIFICAND_BITS:
        shift = width - SIGNIFICAND_BITS
        kept = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept >> SIGNIFICAND_BITS:
            kept >>= 1
            shift += 1
        significand = kept
        scale += shift
    else:
        significand <<= SIGNIFICAND_BITS - width
        scale -= SIGNIFICAND_BITS - width

    exponent = scale + SIGNIFICAND_BITS - 1
    if exponent < MIN_EXPONENT:
        return _zero(sign)
    if exponent > MAX_EXPONENT:
        return _infinity(sign)
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def fmul(bf16, fp32):
    """BF16 value times FP32 x entry, rounded to FP32."""
    a_sign, a_exponent, a_fraction = _fields((bf16 & 0xFFFF) << 16)
    b_sign, b_exponent, b_fraction = _fields(fp32 & 0xFFFFFFFF)
    sign = a_sign ^ b_sign

    if _is_nan(a_exponent, a_fraction) or _is_nan(b_exponent, b_fraction):
        return CANONICAL_NAN
    a_infinite = _is_infinity(a_exponent, a_fraction)
    b_infinite = _is_infinity(b_exponent, b_fraction)
    if (a_infinite and _is_zero(b_exponent)) or (b_infinite and _is_zero(a_exponent)):
        return CANONICAL_NAN
    if a_infinite or b_infinite:
        return _infinity(sign)
    if _is_zero(a_exponent) or _is_zero(b_exponent):
        return _zero(sign)

    a_significand, a_scale = _significand(a_exponent, a_fraction)
    b_significand, b_scale = _significand(b_exponent, b_fraction)
    return round_to_fp32(sign, a_significand * b_significand, a_scale + b_scale)


def fadd(a, b):
    """FP32 sum of two FP32 patterns."""
    a_sign, a_exponent, a_fraction = _fields(a & 0xFFFFFFFF)
    b_sign, b_exponent, b_fraction = _fields(b & 0xFFFFFFFF)

    if _is_nan(a_exponent, a_fraction) or _is_nan(b_exponent, b_fraction):
        return CANONICAL_NAN
    a_infinite = _is_infinity(a_exponent, a_fraction)
    b_infinite = _is_infinity(b_exponent, b_fraction)
    if a_infinite and b_infinite:
        return _infinity(a_sign) if a_sign == b_sign else CANONICAL_NAN
    if a_infinite:
        return _infinity(a_sign)
    if b_infinite:
        return _infinity(b_sign)

    # exact sum on a common scale
    terms = []
    for sign, exponent, fraction in ((a_sign, a_exponent, a_fraction), (b_sign, b_exponent, b_fraction)):
        if _is_zero(exponent):
            terms.append((0, 0))
        else:
            significand, scale = _significand(exponent, fraction)
            terms.append((-significand if sign else significand, scale))
    scale = min(term_scale for _, term_scale in terms)
    total = sum(value << (term_scale - scale) for value, term_scale in terms)

    if total == 0:
        # exact zero: -0 only when both operands are -0 (or read as -0)
        if a_sign and b_sign and _is_zero(a_exponent) and _is_zero(b_exponent):
            return _zero(1)
        return _zero(0)
    if total < 0:
        return round_to_fp32(1, -total, scale)
    return round_to_fp32(0, total, scale)
