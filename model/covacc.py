# ============================================================================
# covacc.py : bit-exact model of the covariance accumulator
# ============================================================================

# ---- Sizes ----

TAPS        = 5
WINDOW      = 512
SAMPLE_BITS = 14
MANT_BITS   = 23
EXP_BITS    = 6
WORD_BITS   = 2 * MANT_BITS

SAMPLE_MIN  = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX  = (1 << (SAMPLE_BITS - 1)) - 1
MANT_MIN    = -(1 << (MANT_BITS - 1))
MANT_MAX    = (1 << (MANT_BITS - 1)) - 1
MANT_MASK   = (1 << MANT_BITS) - 1

SWEEP_ORDER = [4 * (index % 4) + index // 4 for index in range(16)]


# ---- Layout ----

def centre(taps=TAPS):
    return (taps - 1) // 2


def r_entries(taps=TAPS):
    return taps * (taps + 1) // 2


def bank_entries(taps=TAPS):
    return r_entries(taps) + taps


def exponent_address(taps=TAPS):
    return bank_entries(taps)


def entry_order(taps=TAPS):
    """Operand pair of every bank address, with j = None for the target."""
    order = [(i, j) for i in range(taps) for j in range(i, taps)]
    order += [(i, None) for i in range(taps)]
    return order


# ---- Exact sums ----

def _check_window(window, name):
    if len(window) != WINDOW:
        raise ValueError(f"{name} holds {len(window)} samples, not {WINDOW}")
    for index, (re, im) in enumerate(window):
        for part in (re, im):
            if not SAMPLE_MIN <= part <= SAMPLE_MAX:
                raise ValueError(f"{name}[{index}] part {part} is out of range")


def conj_product(a, b):
    """conj(a) * b on (re, im) integer pairs."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def sums(x_window, y_window, taps=TAPS):
    """Exact R and p parts, as (re, im) pairs in bank address order."""
    _check_window(x_window, "x_window")
    _check_window(y_window, "y_window")
    order = entry_order(taps)
    totals = [[0, 0] for _ in order]
    for n in range(taps - 1, WINDOW):
        u = [y_window[n - i] for i in range(taps)]
        target = x_window[n - centre(taps)]
        for address, (i, j) in enumerate(order):
            re, im = conj_product(u[i], target if j is None else u[j])
            totals[address][0] += re
            totals[address][1] += im
    return [tuple(total) for total in totals]


# ---- Block floating point ----

def exponent(parts):
    """Least e >= 0 that brings every part into the mantissa range."""
    e = 0
    for value in parts:
        while not MANT_MIN <= (value >> e) <= MANT_MAX:
            e += 1
    return e


def mantissa(value, e):
    scaled = value >> e
    if not MANT_MIN <= scaled <= MANT_MAX:
        raise ValueError(f"{value} does not fit {MANT_BITS} bits at exponent {e}")
    return scaled


def pack_entry(re, im, e):
    return ((mantissa(re, e) & MANT_MASK) << MANT_BITS) | (mantissa(im, e) & MANT_MASK)


def signed(field, bits):
    return field - (1 << bits) if field >> (bits - 1) else field


def split_word(word):
    """Signed (I, Q) mantissas of a bank word."""
    return (signed((word >> MANT_BITS) & MANT_MASK, MANT_BITS), signed(word & MANT_MASK, MANT_BITS))


def normalize(entries):
    """Bank words of exact (re, im) entries, exponent word last."""
    e = exponent([part for entry in entries for part in entry])
    return [pack_entry(re, im, e) for re, im in entries] + [e]


def accumulate(x_window, y_window, taps=TAPS):
    """Bank words in address order for one chain's windows."""
    return normalize(sums(x_window, y_window, taps))


# ---- Reading a bank ----

def unpack(words, taps=TAPS):
    """R (full Hermitian matrix), p and e as mantissa pairs from bank words."""
    if len(words) != bank_entries(taps) + 1:
        raise ValueError(f"a bank holds {bank_entries(taps) + 1} words")
    e = words[exponent_address(taps)]
    if e >> EXP_BITS:
        raise ValueError(f"exponent word {e:#x} has bits above {EXP_BITS - 1}")
    r = [[None] * taps for _ in range(taps)]
    p = [None] * taps
    for address, (i, j) in enumerate(entry_order(taps)):
        re, im = split_word(words[address])
        if j is None:
            p[i] = (re, im)
        else:
            r[i][j] = (re, im)
            r[j][i] = (re, -im)
    return r, p, e
