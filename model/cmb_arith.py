ZERO = "zero"
FINITE = "finite"
INFINITY = "infinity"
NAN = "nan"

BF16_NAN = 0x7FC0
FP32_NAN = 0x7FC00000
FP32_INFINITY = 0x7F800000
BF16_INFINITY = 0x7F80

FP32_MIN_EXPONENT = -126
FP32_MAX_EXPONENT = 127


# decoded values are (kind, sign, significand, exponent), worth significand * 2**exponent
def bf16_decode(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0:
        return (ZERO, sign, 0, 0)
    if exponent == 0xFF:
        return (INFINITY if fraction == 0 else NAN, sign, 0, 0)
    return (FINITE, sign, 0x80 | fraction, exponent - 127 - 7)


def fp32_decode(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    # the datapath never produces FP32 subnormals, so one given here is a zero
    if exponent == 0:
        return (ZERO, sign, 0, 0)
    if exponent == 0xFF:
        return (INFINITY if fraction == 0 else NAN, sign, 0, 0)
    return (FINITE, sign, 0x800000 | fraction, exponent - 127 - 23)


def product(element, gate):
    """Exact product of two BF16 values, stored unrounded."""
    kind_a, sign_a, significand_a, exponent_a = bf16_decode(element)
    kind_b, sign_b, significand_b, exponent_b = bf16_decode(gate)
    sign = sign_a ^ sign_b
    kinds = (kind_a, kind_b)
    if NAN in kinds or (INFINITY in kinds and ZERO in kinds):
        return (NAN, 0, 0, 0)
    if INFINITY in kinds:
        return (INFINITY, sign, 0, 0)
    if ZERO in kinds:
        return (ZERO, sign, 0, 0)
    return (FINITE, sign, significand_a * significand_b, exponent_a + exponent_b)


def magnitude_exponent(significand, exponent):
    """Exponent e of a positive value, with 2**e <= value < 2**(e+1)."""
    return exponent + significand.bit_length() - 1


def round_nearest_even(significand, exponent, precision):
    """Round a positive value to a significand of precision bits."""
    excess = significand.bit_length() - precision
    if excess <= 0:
        return significand << -excess, exponent + excess
    kept = significand >> excess
    remainder = significand & ((1 << excess) - 1)
    half = 1 << (excess - 1)
    if remainder > half or (remainder == half and kept & 1):
        kept += 1
    if kept >> precision:
        kept >>= 1
        excess += 1
    return kept, exponent + excess


def fp32_pack_finite(sign, significand, exponent):
    """Pack a value already held to 24 bits, or less, into FP32."""
    if significand == 0:
        return sign << 31
    significand, exponent = round_nearest_even(significand, exponent, 24)
    top = magnitude_exponent(significand, exponent)
    if top > FP32_MAX_EXPONENT:
        return (sign << 31) | FP32_INFINITY
    if top < FP32_MIN_EXPONENT:
        return sign << 31
    return (sign << 31) | ((top + 127) << 23) | (significand & 0x7FFFFF)


def product_to_fp32(stored):
    kind, sign, significand, exponent = stored
    if kind == NAN:
        return FP32_NAN
    if kind == INFINITY:
        return (sign << 31) | FP32_INFINITY
    if kind == ZERO:
        return sign << 31
    # a 16-bit significand always fits, so only the range can change the value
    return fp32_pack_finite(sign, significand, exponent)


def fp32_add(a, b):
    kind_a, sign_a, significand_a, exponent_a = fp32_decode(a)
    kind_b, sign_b, significand_b, exponent_b = fp32_decode(b)

    if kind_a == NAN or kind_b == NAN:
        return FP32_NAN
    if kind_a == INFINITY and kind_b == INFINITY:
        return FP32_NAN if sign_a != sign_b else a
    if kind_a == INFINITY:
        return a
    if kind_b == INFINITY:
        return b

    if kind_a == ZERO and kind_b == ZERO:
        return (sign_a & sign_b) << 31
    if kind_a == ZERO:
        return b
    if kind_b == ZERO:
        return a

    # exact sum on a common exponent
    exponent = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - exponent)
    value_b = significand_b << (exponent_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # below 2^-126 the exact result goes to zero with its own sign
    if magnitude_exponent(magnitude, exponent) < FP32_MIN_EXPONENT:
        return sign << 31
    return fp32_pack_finite(sign, magnitude, exponent)


def fp32_to_bf16(bits):
    kind, sign, significand, exponent = fp32_decode(bits)
    if kind == NAN:
        return BF16_NAN
    if kind == INFINITY:
        return (sign << 15) | BF16_INFINITY
    if kind == ZERO:
        return sign << 15
    significand, exponent = round_nearest_even(significand, exponent, 8)
    top = magnitude_exponent(significand, exponent)
    if top > FP32_MAX_EXPONENT:
        return (sign << 15) | BF16_INFINITY
    return (sign << 15) | ((top + 127) << 7) | (significand & 0x7F)


def pairwise_sum(values, add=fp32_add):
    """Sum by arrival position, (r1 + r2) + (r3 + r4) and so on."""
    if not 1 <= len(values) <= 8:
        raise ValueError(f"a segment holds 1 to 8 rows, not {len(values)}")
    level = list(values)
    while len(level) > 1:
        paired = [add(level[index], level[index + 1]) for index in range(0, len(level) - 1, 2)]
        if len(level) % 2:
            paired.append(level[-1])
        level = paired
    return level[0]


def column_sum(elements, gates, add=fp32_add):
    """BF16 sum of one column over the rows of a segment."""
    terms = [product_to_fp32(product(element, gate)) for element, gate in zip(elements, gates)]
    return fp32_to_bf16(pairwise_sum(terms, add))


def row_sum(rows, gates):
    """BF16 sums of every column, rows given as lists of BF16 elements."""
    return [column_sum([row[column] for row in rows], gates) for column in range(len(rows[0]))]
