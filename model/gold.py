"""NRS scrambling bits from the Gold sequence of 3GPP TS 36.211, sections 7.2 and 10.2.6.

We jump both registers ahead over GF(2) instead of clocking them, so each bit is
a parity of c_init under a constant mask, xor a constant from x1, as in the fill logic.
"""

# Offset N_C of section 7.2, and the first bit the engine needs:
# c(2m') with m' = m + 109 for NB-IoT (section 10.2.6), m = 0 and 1.
SEQUENCE_OFFSET = 1600
FIRST_BIT = 218
BITS_PER_SYMBOL = 4
REGISTER_BITS = 31
REGISTER_MASK = (1 << REGISTER_BITS) - 1


def c_init(slot, symbol, pci):
    """Section 10.2.6: slot 0..19, symbol 5 or 6, pci 0..503."""
    return (1 << 10) * (7 * (slot + 1) + symbol + 1) * (2 * pci + 1) + 2 * pci + 1


def _step_matrix(taps):
    """Rows of the one-step state matrix; row i gives x(n+1+i) as a mask of x(n..n+30)."""
    rows = [1 << (i + 1) for i in range(REGISTER_BITS - 1)]
    feedback = 0
    for tap in taps:
        feedback |= 1 << tap
    rows.append(feedback)
    return rows


def _multiply(left, right):
    product = []
    for row in left:
        result = 0
        bit = 0
        while row:
            if row & 1:
                result ^= right[bit]
            row >>= 1
            bit += 1
        product.append(result)
    return product


def _power(matrix, exponent):
    result = [1 << i for i in range(REGISTER_BITS)]
    while exponent:
        if exponent & 1:
            result = _multiply(result, matrix)
        matrix = _multiply(matrix, matrix)
        exponent >>= 1
    return result


def _parity(value):
    return bin(value).count("1") & 1


# x1(n+31) = x1(n+3) + x1(n), x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n)
_X1_JUMP = _power(_step_matrix((0, 3)), SEQUENCE_OFFSET + FIRST_BIT)
_X2_JUMP = _power(_step_matrix((0, 1, 2, 3)), SEQUENCE_OFFSET + FIRST_BIT)

# Masks on c_init and the x1 constants for c(218) .. c(221)
X2_MASKS = [_X2_JUMP[b] for b in range(BITS_PER_SYMBOL)]
X1_BITS = [_parity(_X1_JUMP[b] & 1) for b in range(BITS_PER_SYMBOL)]


def gold_bits(init):
    """c(218) .. c(221) for one c_init, as a list of four bits."""
    init &= REGISTER_MASK
    return [X1_BITS[b] ^ _parity(X2_MASKS[b] & init) for b in range(BITS_PER_SYMBOL)]


def nrs_bits(pci, slot, symbol):
    return gold_bits(c_init(slot, symbol, pci))


def store_word(pci, word):
    """One 32-bit word of a cell's NRS store, word = slot // 4."""
    value = 0
    for slot in range(4 * word, 4 * word + 4):
        for symbol in (5, 6):
            for b, bit in enumerate(nrs_bits(pci, slot, symbol)):
                value |= bit << ((slot % 4) * 8 + (symbol - 5) * 4 + b)
    return value
