# ============================================================================
# irc_arith.py : bit-exact arithmetic of the Saker-IRC datapath
# ============================================================================

import math

# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def round_shift(value, shift):
    """Shift right by shift with rounding half away from zero (left if negative)."""
    if shift <= 0:
        return value << -shift
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def bit_length(value):
    return abs(value).bit_length()


def to_signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# Residual
# ----------------------------------------------------------------------------

def residual(tone, estimate, soft, resid_shift):
    """One antenna: e = r - h s, requantized to 8-bit I/Q. Returns (e, saturated)."""
    h_i, h_q = estimate
    s_i, s_q = soft
    r_i, r_q = tone
    product_i = h_i * s_i - h_q * s_q
    product_q = h_i * s_q + h_q * s_i
    difference_i = (r_i << 6) - product_i
    difference_q = (r_q << 6) - product_q
    rounded_i = round_shift(difference_i, resid_shift)
    rounded_q = round_shift(difference_q, resid_shift)
    e_i = saturate(rounded_i, 8)
    e_q = saturate(rounded_q, 8)
    return (e_i, e_q), (e_i != rounded_i or e_q != rounded_q)


# ----------------------------------------------------------------------------
# Covariance
# ----------------------------------------------------------------------------

# Accumulator order: the four diagonal entries, then for each pair (a, b)
# with a < b in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3) the real part
# followed by the imaginary part.
PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def covariance_terms(residuals):
    """The 16 accumulator increments of one tone: 32 products of 8x8 bits."""
    terms = []
    for a in range(4):
        e_i, e_q = residuals[a]
        terms.append(e_i * e_i + e_q * e_q)
    for a, b in PAIRS:
        a_i, a_q = residuals[a]
        b_i, b_q = residuals[b]
        terms.append(a_i * b_i + a_q * b_q)
        terms.append(a_q * b_i - a_i * b_q)
    return terms


def covariance(tone_residuals):
    sums = [0] * 16
    for residuals in tone_residuals:
        for index, term in enumerate(covariance_terms(residuals)):
            sums[index] += term
    for value in sums:
        assert -(1 << 23) <= value < (1 << 23)
    return sums


# ----------------------------------------------------------------------------
# Floating format of the inverter
# ----------------------------------------------------------------------------

# A complex value is (m_i, m_q, e): two 18-bit mantissas that share one
# exponent, value (m_i + j m_q) 2^e. It is normalized so that the larger
# mantissa magnitude lies in [2^16, 2^17). Zero is (0, 0, ZERO_EXPONENT).
MANTISSA_BITS = 18
ZERO_EXPONENT = -128
EXPONENT_LIMIT = 127


def normalize(value_i, value_q, exponent):
    """Round an exact complex integer times 2^exponent to the floating format."""
    if value_i == 0 and value_q == 0:
        return (0, 0, ZERO_EXPONENT)
    shift = max(bit_length(value_i), bit_length(value_q)) - 17
    m_i = round_shift(value_i, shift)
    m_q = round_shift(value_q, shift)
    if max(abs(m_i), abs(m_q)) >= (1 << 17):
        shift += 1
        m_i = round_shift(value_i, shift)
        m_q = round_shift(value_q, shift)
    result_exponent = exponent + shift
    assert -EXPONENT_LIMIT <= result_exponent <= EXPONENT_LIMIT, result_exponent
    return (m_i, m_q, result_exponent)


def floor_shift(value, shift):
    """Arithmetic shift right, capped at 63."""
    return value >> min(shift, 63)


def fma(accumulator, a, b, conjugate=False, negate=False):
    """accumulator + (or -) a * b (or a * conj(b)), aligned and rounded once.

    The exact product has up to 37 bits. The accumulator mantissa is moved up
    by 18 bits so that both operands have the same width. The operand with the
    smaller exponent is aligned to the larger one by an arithmetic shift right
    (rounding toward minus infinity), the two are added exactly and the sum is
    normalized.
    """
    a_i, a_q, a_e = a
    b_i, b_q, b_e = b
    if conjugate:
        b_q = -b_q
    product_i = a_i * b_i - a_q * b_q
    product_q = a_i * b_q + a_q * b_i
    if negate:
        product_i = -product_i
        product_q = -product_q
    product_zero = product_i == 0 and product_q == 0
    product_e = a_e + b_e
    c_i, c_q, c_e = accumulator
    c_i <<= 18
    c_q <<= 18
    c_e -= 18
    c_zero = c_i == 0 and c_q == 0
    if product_zero and c_zero:
        return (0, 0, ZERO_EXPONENT)
    if product_zero:
        top = c_e
    elif c_zero:
        top = product_e
    else:
        top = max(product_e, c_e)
    sum_i = 0
    sum_q = 0
    if not product_zero:
        sum_i += floor_shift(product_i, top - product_e)
        sum_q += floor_shift(product_q, top - product_e)
    if not c_zero:
        sum_i += floor_shift(c_i, top - c_e)
        sum_q += floor_shift(c_q, top - c_e)
    return normalize(sum_i, sum_q, top)


ZERO = (0, 0, ZERO_EXPONENT)


def from_integer(value_i, value_q=0):
    return normalize(value_i, value_q, 0)


def to_float(value):
    m_i, m_q, exponent = value
    return complex(m_i, m_q) * 2.0 ** exponent


# ----------------------------------------------------------------------------
# Reciprocal: table of 64 entries and one Newton step
# ----------------------------------------------------------------------------

RECIPROCAL_TABLE = [round((1 << 23) / (64 + index + 0.5)) for index in range(64)]


def reciprocal_mantissa(mantissa):
    """2^33 / m for m in [2^16, 2^17), as a 17-bit value below 2^17."""
    assert (1 << 16) <= mantissa < (1 << 17)
    first = RECIPROCAL_TABLE[(mantissa >> 10) & 63]
    error = (1 << 33) - mantissa * first
    error_rounded = round_shift(error, 9)
    assert -(1 << 17) <= error_rounded < (1 << 17)
    result = first + round_shift(first * error_rounded, 24)
    return min(result, (1 << 17) - 1)


def reciprocal(value):
    """1 / value for a positive real value in the floating format."""
    m_i, m_q, exponent = value
    assert m_q == 0 and m_i >= (1 << 16)
    return (reciprocal_mantissa(m_i), 0, -33 - exponent)


# ----------------------------------------------------------------------------
# Inverter
# ----------------------------------------------------------------------------

def lower_index(i, j):
    """Index of entry (i, j), i > j, in the order (1,0) (2,0) (3,0) (2,1) (3,1) (3,2)."""
    return {(1, 0): 0, (2, 0): 1, (3, 0): 2, (2, 1): 3, (3, 1): 4, (3, 2): 5}[(i, j)]


def load_and_normalize(sums, load_floor, irc_enable):
    """Diagonal loading and block normalization to 18-bit integers N.

    Returns (diagonal N, lower N as complex pairs, block shift).
    A(a, b) for a > b is conj(R(b, a)).
    """
    diagonal = [sums[a] + load_floor for a in range(4)]
    upper = {}
    for index, (a, b) in enumerate(PAIRS):
        if irc_enable:
            upper[(a, b)] = (sums[4 + 2 * index], sums[5 + 2 * index])
        else:
            upper[(a, b)] = (0, 0)
    shift = bit_length(max(diagonal)) - 17
    n_diagonal = [saturate(round_shift(value, shift), 18) for value in diagonal]
    n_lower = {}
    for (a, b), (real, imag) in upper.items():
        n_lower[(b, a)] = (saturate(round_shift(real, shift), 18),
                           saturate(round_shift(-imag, shift), 18))
    return n_diagonal, n_lower, shift


def invert(sums, load_floor, irc_enable):
    """LDL^H, L^-1 and R^-1 of the loaded covariance.

    Returns a dict with the block mantissas of R^-1 (16 values in accumulator
    order), its exponent, the clamp count and the intermediate values.
    """
    n_diagonal, n_lower, block_shift = load_and_normalize(sums, load_floor, irc_enable)
    clamps = 0

    # factor
    pivot = [None] * 4
    pivot_inverse = [None] * 4
    scaled = {}
    factor = {}
    for j in range(4):
        value = from_integer(n_diagonal[j])
        for k in range(j):
            value = fma(value, factor[(j, k)], scaled[(j, k)], conjugate=True, negate=True)
        value = normalize(value[0], 0, value[2])
        if value[0] <= 0:
            value = from_integer(1)
            clamps += 1
        pivot[j] = value
        pivot_inverse[j] = reciprocal(value)
        for i in range(j + 1, 4):
            value = from_integer(*n_lower[(i, j)])
            for k in range(j):
                value = fma(value, factor[(i, k)], scaled[(j, k)], conjugate=True, negate=True)
            scaled[(i, j)] = value
            factor[(i, j)] = fma(ZERO, value, pivot_inverse[j])

    # inverse factor, unit lower triangular
    inverse_factor = {}
    for j in range(3):
        for i in range(j + 1, 4):
            value = fma(ZERO, factor[(i, j)], from_integer(1), negate=True)
            for k in range(j + 1, i):
                value = fma(value, factor[(i, k)], inverse_factor[(k, j)], negate=True)
            inverse_factor[(i, j)] = value

    # rows scaled by the pivot reciprocals
    weighted = {}
    for j in range(3):
        for k in range(j + 1, 4):
            weighted[(k, j)] = fma(ZERO, pivot_inverse[k], inverse_factor[(k, j)])

    # R^-1 = L^-H D^-1 L^-1, upper triangle
    inverse = {}
    for a in range(4):
        value = pivot_inverse[a]
        for k in range(a + 1, 4):
            value = fma(value, inverse_factor[(k, a)], weighted[(k, a)], conjugate=True)
        inverse[(a, a)] = (value[0], 0, value[2])
    for a, b in PAIRS:
        value = (inverse_factor[(b, a)][0], -inverse_factor[(b, a)][1], inverse_factor[(b, a)][2])
        value = fma(ZERO, pivot_inverse[b], value)
        for k in range(b + 1, 4):
            value = fma(value, weighted[(k, b)], inverse_factor[(k, a)], conjugate=True)
        inverse[(a, b)] = value

    # block format with one exponent
    top = max(inverse[(a, a)][2] for a in range(4))
    block = []
    for a in range(4):
        m_i, _, exponent = inverse[(a, a)]
        block.append(saturate(round_shift(m_i, top - exponent), 18))
    for a, b in PAIRS:
        m_i, m_q, exponent = inverse[(a, b)]
        block.append(saturate(round_shift(m_i, top - exponent), 18))
        block.append(saturate(round_shift(m_q, top - exponent), 18))
    exponent = top - block_shift
    return {
        "block": block,
        "exponent": exponent,
        "clamps": clamps,
        "block_shift": block_shift,
        "pivot": pivot,
        "pivot_inverse": pivot_inverse,
        "factor": factor,
        "scaled": scaled,
        "inverse_factor": inverse_factor,
        "weighted": weighted,
        "inverse": inverse,
        "n_diagonal": n_diagonal,
        "n_lower": n_lower,
    }


def inverse_matrix(block):
    """The 4x4 complex matrix of block mantissas, filled from its upper triangle."""
    matrix = [[0j] * 4 for _ in range(4)]
    for a in range(4):
        matrix[a][a] = complex(block[a], 0)
    for index, (a, b) in enumerate(PAIRS):
        value = complex(block[4 + 2 * index], block[5 + 2 * index])
        matrix[a][b] = value
        matrix[b][a] = value.conjugate()
    return matrix


# ----------------------------------------------------------------------------
# Weight generator
# ----------------------------------------------------------------------------

LOG2_TABLE = [round(math.log2(1 + (index + 0.5) / 64) * 256) for index in range(64)]
LOG2_OF_72 = round(math.log2(72) * 256)
SINR_SCALE = 3083


def weights(block, inverse_exponent, estimates, resid_shift):
    """Weights, gain and SINR of one subcarrier. estimates: four (h_i, h_q).

    Returns a dict with the 18-bit weights, the gain mantissa and shift,
    the SINR code and the flag that forces a zero output.
    """
    products = []
    for a in range(4):
        sum_i = 0
        sum_q = 0
        for b in range(4):
            h_i, h_q = estimates[b]
            if a == b:
                r_i, r_q = block[a], 0
            elif a < b:
                index = PAIRS.index((a, b))
                r_i, r_q = block[4 + 2 * index], block[5 + 2 * index]
            else:
                index = PAIRS.index((b, a))
                r_i, r_q = block[4 + 2 * index], -block[5 + 2 * index]
            sum_i += r_i * h_i - r_q * h_q
            sum_q += r_i * h_q + r_q * h_i
        products.append((sum_i, sum_q))
    largest = max(max(bit_length(i), bit_length(q)) for i, q in products)
    weight_shift = max(largest - 17, 0)
    weight = [(saturate(round_shift(i, weight_shift), 18), saturate(round_shift(q, weight_shift), 18))
              for i, q in products]
    mu = 0
    for a in range(4):
        h_i, h_q = estimates[a]
        g_i, g_q = weight[a]
        mu += h_i * g_i + h_q * g_q
    if mu <= 0:
        return {"weight": weight, "gain": 0, "gain_shift": 0, "sinr": -128, "zero": 1,
                "mu": mu, "weight_shift": weight_shift}
    gain_shift = bit_length(mu) - 17
    mu_mantissa = round_shift(mu, gain_shift)
    if mu_mantissa >= (1 << 17):
        gain_shift += 1
        mu_mantissa = round_shift(mu, gain_shift)
    gain = reciprocal_mantissa(mu_mantissa)
    octave = gain_shift + 16 + weight_shift + inverse_exponent + 12 - 2 * resid_shift
    log2_q8 = octave * 256 + LOG2_TABLE[(mu_mantissa >> 10) & 63] + LOG2_OF_72
    sinr = saturate(round_shift(log2_q8 * SINR_SCALE, 16), 8)
    return {"weight": weight, "gain": gain, "gain_shift": gain_shift, "sinr": sinr, "zero": 0,
            "mu": mu, "weight_shift": weight_shift}


# ----------------------------------------------------------------------------
# Weight word layout (256 bits)
# ----------------------------------------------------------------------------

def pack_weight_word(entry):
    word = 0
    position = 0
    for g_i, g_q in entry["weight"]:
        word |= to_unsigned(g_i, 18) << position
        word |= to_unsigned(g_q, 18) << (position + 18)
        position += 36
    word |= to_unsigned(entry["gain"], 18) << 144
    word |= to_unsigned(entry["gain_shift"], 8) << 162
    word |= to_unsigned(entry["sinr"], 8) << 170
    word |= (entry["zero"] & 1) << 178
    return word


def unpack_weight_word(word):
    weight = []
    for a in range(4):
        weight.append((to_signed(word >> (36 * a), 18), to_signed(word >> (36 * a + 18), 18)))
    return {"weight": weight,
            "gain": to_signed(word >> 144, 18),
            "gain_shift": to_signed(word >> 162, 8),
            "sinr": to_signed(word >> 170, 8),
            "zero": (word >> 178) & 1}


# ----------------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------------

def apply(entry, tone):
    """Equalize one tone. tone: four (r_i, r_q). Returns ((y_i, y_q), saturated)."""
    if entry["zero"]:
        return (0, 0), False
    sum_i = 0
    sum_q = 0
    for a in range(4):
        g_i, g_q = entry["weight"][a]
        r_i, r_q = tone[a]
        sum_i += g_i * r_i + g_q * r_q
        sum_q += g_i * r_q - g_q * r_i
    shift = entry["gain_shift"] + 2
    rounded_i = round_shift(sum_i, shift)
    rounded_q = round_shift(sum_q, shift)
    z_i = saturate(rounded_i, 18)
    z_q = saturate(rounded_q, 18)
    scaled_i = round_shift(z_i * entry["gain"], 19)
    scaled_q = round_shift(z_q * entry["gain"], 19)
    y_i = saturate(scaled_i, 16)
    y_q = saturate(scaled_q, 16)
    saturated = z_i != rounded_i or z_q != rounded_q or y_i != scaled_i or y_q != scaled_q
    return (y_i, y_q), saturated
