"""Bit-exact arithmetic of the engine, in Python integers and fractions.

FP32 values are passed as 32-bit patterns. Every operation that can overflow
returns ``(bits, bad)``, where ``bad`` is true when the result is not finite.
"""

import sys
from fractions import Fraction

FP32_POS_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000
FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0

F_BF16 = 134
F_FP32 = 150
C_FP4 = 1
C_FP8 = 9

# element formats

FP4_MAGNITUDE_X2 = (0, 1, 2, 3, 4, 6, 8, 12)


def k4(code):
    magnitude = FP4_MAGNITUDE_X2[code & 7]
    return -magnitude if code & 8 else magnitude


def fp8_is_nan(code):
    return (code & 0x7F) == 0x7F


def k8(code):
    """512 x value of an E4M3 code, or None for NaN."""
    if fp8_is_nan(code):
        return None
    exponent = (code >> 3) & 15
    mantissa = code & 7
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (8 + mantissa) << (exponent - 1)
    return -magnitude if code & 0x80 else magnitude


def e8m0(scale):
    """Power of two of an E8M0 scale, or None for NaN."""
    if scale == 255:
        return None
    return scale - 127


def bf16_fields(h):
    """(sign, biased exponent, significand with hidden bit); subnormals read as zero."""
    sign = h >> 15
    exponent = (h >> 7) & 0xFF
    if exponent == 0:
        return sign, 0, 0
    return sign, exponent, 0x80 | (h & 0x7F)


def fp32_fields(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return sign, 0, 0
    return sign, exponent, 0x800000 | (bits & 0x7FFFFF)


def bf16_is_special(h):
    return (h & 0x7F80) == 0x7F80


def fp32_is_special(bits):
    return (bits & 0x7F800000) == 0x7F800000


def fp32_is_nan(bits):
    return fp32_is_special(bits) and (bits & 0x7FFFFF) != 0


def bf16_value(h):
    """Exact value of a BF16 pattern as a Fraction; raises on infinity or NaN."""
    if bf16_is_special(h):
        raise ValueError("bf16 %04x is not finite" % h)
    sign, exponent, significand = bf16_fields(h)
    value = Fraction(significand) * Fraction(2) ** (exponent - F_BF16)
    return -value if sign else value


def fp32_value(bits):
    """Exact value of an FP32 pattern as a Fraction; raises on infinity or NaN."""
    if fp32_is_special(bits):
        raise ValueError("fp32 %08x is not finite" % bits)
    sign, exponent, significand = fp32_fields(bits)
    value = Fraction(significand) * Fraction(2) ** (exponent - F_FP32)
    return -value if sign else value


def fp32_dyadic(bits):
    """Finite FP32 as (signed integer, exponent) with value i x 2^e."""
    sign, exponent, significand = fp32_fields(bits)
    if significand == 0:
        return 0, 0
    return (-significand if sign else significand), exponent - F_FP32


# rounding to fp32


def rne_dyadic(sign, magnitude, exponent):
    """Round (-1)^sign x magnitude x 2^exponent to FP32, flush to zero, flag overflow."""
    if magnitude == 0:
        return sign << 31, False
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length
    biased = exponent + F_FP32
    if biased < 1:
        return sign << 31, False
    if biased > 254:
        return (sign << 31) | FP32_POS_INF, True
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF), False


def rne(x):
    """Round an exact rational (Fraction or int) to FP32."""
    x = Fraction(x)
    sign = 1 if x < 0 else 0
    numerator = abs(x.numerator)
    denominator = x.denominator
    if numerator == 0:
        return 0, False
    if denominator & (denominator - 1) == 0:
        return rne_dyadic(sign, numerator, 1 - denominator.bit_length())
    # keep at least 26 quotient bits and fold the remainder into a sticky bit
    shift = max(0, 26 + denominator.bit_length() - numerator.bit_length())
    quotient, remainder = divmod(numerator << shift, denominator)
    magnitude = (quotient << 1) | (1 if remainder else 0)
    return rne_dyadic(sign, magnitude, -shift - 1)


def fp32_from_int(i, e):
    """fp32(i, e) = rne(i x 2^e); zero gives +0."""
    if i == 0:
        return 0, False
    if i < 0:
        return rne_dyadic(1, -i, e)
    return rne_dyadic(0, i, e)


def fp32_exact_integer(i):
    """FP32 pattern of an integer that FP32 holds exactly."""
    bits, bad = fp32_from_int(i, 0)
    if bad or fp32_value(bits) != i:
        raise ValueError("integer %d is not an fp32 value" % i)
    return bits


# fp32 operations


def _special_add(a, b):
    a_nan = fp32_is_nan(a)
    b_nan = fp32_is_nan(b)
    if a_nan or b_nan:
        return FP32_NAN, True
    a_inf = fp32_is_special(a)
    b_inf = fp32_is_special(b)
    if a_inf and b_inf:
        return (a, True) if a == b else (FP32_NAN, True)
    return (a if a_inf else b), True


def fp32_add(a, b):
    """add(a, b) = rne(a + b); an exact zero sum is +0."""
    if fp32_is_special(a) or fp32_is_special(b):
        return _special_add(a, b)
    a_int, a_exp = fp32_dyadic(a)
    b_int, b_exp = fp32_dyadic(b)
    if a_int == 0 and b_int == 0:
        return 0, False
    if a_int == 0:
        return b, False
    if b_int == 0:
        return a, False
    low = min(a_exp, b_exp)
    total = (a_int << (a_exp - low)) + (b_int << (b_exp - low))
    return fp32_from_int(total, low)


def fp32_mul(a, b):
    """mul(a, b) = rne(a x b); a zero product takes the sign of a xor b."""
    sign = (a ^ b) >> 31
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN, True
    if fp32_is_special(a) or fp32_is_special(b):
        if fp32_dyadic(a if fp32_is_special(b) else b)[0] == 0:
            return FP32_NAN, True
        return (sign << 31) | FP32_POS_INF, True
    a_int, a_exp = fp32_dyadic(a)
    b_int, b_exp = fp32_dyadic(b)
    if a_int == 0 or b_int == 0:
        return sign << 31, False
    return rne_dyadic(sign, abs(a_int * b_int), a_exp + b_exp)


def fp32_scale2(a, k):
    """scale2(a, k) = a x 2^k, flushed below 2^-126; k None stands for -inf."""
    if fp32_is_special(a):
        return a, True
    if k is None:
        return 0, False
    a_int, a_exp = fp32_dyadic(a)
    if a_int == 0:
        return a & 0x80000000, False
    return rne_dyadic(a >> 31, abs(a_int), a_exp + k)


def fp32_ceil(a):
    """Ceiling of a finite FP32 value as a Python integer."""
    a_int, a_exp = fp32_dyadic(a)
    if a_exp >= 0:
        return a_int << a_exp
    return -((-a_int) >> -a_exp)


def fp32_negate(a):
    return a ^ 0x80000000


def fp32_reciprocal(l_bits):
    """r = rne(1 / l)."""
    if fp32_is_special(l_bits):
        return (FP32_NAN, True) if fp32_is_nan(l_bits) else (l_bits & 0x80000000, True)
    l_int, l_exp = fp32_dyadic(l_bits)
    if l_int == 0:
        return ((l_bits & 0x80000000) | FP32_POS_INF), True
    return rne(Fraction(1, l_int) / Fraction(2) ** l_exp)


# bf16 result


def bf16_from_fp32(bits):
    """Round FP32 to BF16, nearest even; an overflow gives infinity and NaN gives 0x7FC0."""
    if fp32_is_nan(bits):
        return BF16_NAN
    if fp32_is_special(bits):
        return bits >> 16
    if (bits & 0x7F800000) == 0:
        return (bits >> 16) & 0x8000
    rounded = bits + 0x7FFF + ((bits >> 16) & 1)
    return (rounded >> 16) & 0xFFFF


# block quantizer


def round_half_even(numerator, shift):
    """Nearest integer to numerator x 2^-shift (numerator >= 0), ties to even."""
    if shift <= 0:
        return numerator << -shift
    kept = numerator >> shift
    rest = numerator & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    return kept


def _quantize(fields, special, f_offset):
    if any(special):
        return 255, [0] * len(fields), True
    emax = max((exponent for _, exponent, significand in fields if significand), default=0)
    scale = max(emax - 6, 0)
    x = scale - 127
    values = []
    for sign, exponent, significand in fields:
        if significand == 0:
            values.append(0)
            continue
        magnitude = min(127, round_half_even(significand, f_offset + x - exponent))
        values.append(-magnitude if sign else magnitude)
    return scale, values, False


def quant_bf16(halves):
    """Block quantizer for 32 BF16 patterns: (scale, INT8 values, invalid)."""
    return _quantize([bf16_fields(h) for h in halves], [bf16_is_special(h) for h in halves], F_BF16)


def quant_fp32(words):
    """Block quantizer for 32 FP32 patterns: (scale, INT8 values, invalid)."""
    return _quantize([fp32_fields(w) for w in words], [fp32_is_special(w) for w in words], F_FP32)


# scores


def block_value(q_scale, q_values, k_scale, k_values, c):
    """v_b = fp32(sum(q x k), qs + ks - 254 - c)."""
    total = sum(q * k for q, k in zip(q_values, k_values))
    return fp32_from_int(total, q_scale + k_scale - 254 - c)


def block_value_from_sum(q_scale, k_scale, total, c):
    return fp32_from_int(total, q_scale + k_scale - 254 - c)


# exp2 step

def _exp2_table():
    # T[i] = floor(32768 x 2^(i/64) + 0.5), found exactly by integer search:
    # t is the largest integer with (t - 0.5)^64 <= 32768^64 x 2^i
    table = []
    for i in range(64):
        target = (32768 ** 64) * (2 ** i)
        low, high = 32768, 65536
        while high - low > 1:
            middle = (low + high) // 2
            if (2 * middle - 1) ** 64 <= target * 2 ** 64:
                low = middle
            else:
                high = middle
        table.append(low)
    table.append(65536)
    return tuple(table)


EXP2_TABLE = _exp2_table()
EXP2_MIN_F = -131072


def exp2_fixed(f):
    """(pm, xi) for F = floor(x x 4096), or None when p = 0."""
    if f < EXP2_MIN_F:
        return None
    xi = f >> 12
    fraction = f - 4096 * xi
    index = fraction >> 6
    low = EXP2_TABLE[index]
    high = EXP2_TABLE[index + 1]
    pm = low + (((high - low) * (fraction & 63)) >> 6)
    return pm, xi


def exp2_floor_f(x_bits):
    """F = floor(x x 4096) for a finite FP32 x."""
    x_int, x_exp = fp32_dyadic(x_bits)
    shift = x_exp + 12
    if shift >= 0:
        return x_int << shift
    return x_int >> -shift


def exp2_step(x_bits):
    """x (FP32, at most 0) to None (p = 0) or (pm, xi) with p = pm x 2^(xi - 15)."""
    return exp2_fixed(exp2_floor_f(x_bits))


def p_value(pm_xi):
    if pm_xi is None:
        return Fraction(0)
    pm, xi = pm_xi
    return Fraction(pm) * Fraction(2) ** (xi - 15)


# value alignment


def align_exponent(weights, scales):
    """E = max(ks + xi) over tokens with p > 0, or 0; weights are (pm, xi) or None."""
    terms = [scale + w[1] for w, scale in zip(weights, scales) if w is not None]
    return max(terms) if terms else 0


def value_partial(weights, scales, elements):
    """(E, P) for one head and one latent block of a tile.

    weights holds (pm, xi) or None for each token, scales holds ks(t, b) and
    elements holds the 32 k4 integers of block b of each token.
    """
    e = align_exponent(weights, scales)
    partial = [0] * 32
    for w, scale, values in zip(weights, scales, elements):
        if w is None:
            continue
        pm, xi = w
        shifted = pm >> (e - scale - xi)
        for i, k in enumerate(values):
            partial[i] += shifted * k
    return e, partial


def acc_term(partial, e):
    return fp32_from_int(partial, e - 143)


# command line


def _hex_args(args):
    return [int(a, 16) for a in args]


def _main(argv):
    if not argv:
        print("usage: python3 -m model.prawn_numerics OPERATION HEX...", file=sys.stderr)
        return 2
    operation, args = argv[0], _hex_args(argv[1:])
    if operation == "quant_bf16":
        scale, values, invalid = quant_bf16(args)
        print("%02x %s %d" % (scale, " ".join("%02x" % (v & 0xFF) for v in values), invalid))
    elif operation == "quant_fp32":
        scale, values, invalid = quant_fp32(args)
        print("%02x %s %d" % (scale, " ".join("%02x" % (v & 0xFF) for v in values), invalid))
    elif operation in ("add", "mul"):
        function = fp32_add if operation == "add" else fp32_mul
        bits, bad = function(args[0], args[1])
        print("%08x %d" % (bits, bad))
    elif operation == "bf16":
        print("%04x" % bf16_from_fp32(args[0]))
    elif operation == "exp2":
        result = exp2_step(args[0])
        print("zero" if result is None else "%04x %d" % result)
    elif operation == "recip":
        bits, bad = fp32_reciprocal(args[0])
        print("%08x %d" % (bits, bad))
    else:
        print("unknown operation %s" % operation, file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(_main(sys.argv[1:]))
