"""(144,128) single-symbol-correcting code over GF(2^8)."""

POLYNOMIAL = 0x11D
CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


def gf_double(value):
    value <<= 1
    if value & 0x100:
        value ^= POLYNOMIAL
    return value & 0xFF


def gf_alpha_times(value, power):
    for _ in range(power):
        value = gf_double(value)
    return value


def symbols(data):
    return [(data >> (8 * i)) & 0xFF for i in range(16)]


def check_symbols(data):
    p0 = 0
    p1 = 0
    for i, symbol in enumerate(symbols(data)):
        p0 ^= symbol
        p1 ^= gf_alpha_times(symbol, i)
    return p0, p1


def encode(data):
    p0, p1 = check_symbols(data)
    return (p1 << 136) | (p0 << 128) | (data & ((1 << 128) - 1))


def decode(word):
    """Return (result, data) with result CLEAN, CORRECTED or UNCORRECTABLE."""
    data = word & ((1 << 128) - 1)
    p0, p1 = check_symbols(data)
    s0 = p0 ^ ((word >> 128) & 0xFF)
    s1 = p1 ^ ((word >> 136) & 0xFF)
    if s0 == 0 and s1 == 0:
        return CLEAN, data
    if s1 == 0 or s0 == 0:
        return CORRECTED, data
    for i in range(16):
        if gf_alpha_times(s0, i) == s1:
            return CORRECTED, data ^ (s0 << (8 * i))
    return UNCORRECTABLE, data


# data and p0 all ones, p1 zero: syndrome S0 = 0xFF, S1 = 0x6A, which no single
# symbol error gives, so the beat lies two symbols from every codeword
ABORT_BEAT = (1 << 136) - 1
