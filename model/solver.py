# ============================================================================
# solver.py : bit-exact model of the TXEQ tap solver
# ============================================================================

import argparse
import sys

import numpy as np

# ---- Formats ----------------------------------------------------------------

MANT_BITS   = 23
WORD_BITS   = 26           # working array word, signed
U_FRAC      = 20           # fraction bits of U, w and h
V_FRAC      = 2            # fraction bits of V (R, p and their updates)
ACC_BITS    = 53           # accumulator, signed, wraps
RECIP_BITS  = WORD_BITS - 1
RECIP_NUM   = (1 << (2 * RECIP_BITS - 1)) - 1
PIVOT_SHIFT = 16
COEF_BITS   = 10
COEF_FRAC   = 8
CENTRE_MIN  = 32

RESULT_UPDATED   = 1
RESULT_PIVOT     = 2
RESULT_RANGE     = 3
RESULT_NO_SIGNAL = 4
RESULT_TIMED_OUT = 8

# The centre tap of the last solve that reached the no-signal check, or None.
last_centre = None


def centre_of(taps):
    return (taps - 1) // 2


def r_entries(taps):
    return taps * (taps + 1) // 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def round_shift(acc, shift):
    return (acc + (1 << (shift - 1))) >> shift


def address_of(i, j, taps):
    # (i, j) with i <= j < taps is R, j == taps is p
    if j == taps:
        return r_entries(taps) + i
    return i * taps - i * (i - 1) // 2 + (j - i)


def wrap(acc):
    return signed(acc, ACC_BITS)


# ---- Solver -----------------------------------------------------------------

def solve(words, taps=5):
    """Solve one covariance bank exactly as txeq_solver does.

    words holds the bank's 46-bit words in address order, the exponent word
    last. Returns (result_code, taps_list, exponent), where taps_list holds
    (hr, hi) pairs in Q2.8 on success and is empty after an abort.
    """
    global last_centre
    last_centre = None
    n = taps
    exponent = words[r_entries(n) + n] & 0x3F

    # Unpack into the working array
    a = {}
    for i in range(n):
        for j in range(i, n + 1):
            word = words[address_of(i, j, n)]
            re = signed(word >> MANT_BITS, MANT_BITS) << V_FRAC
            im = signed(word, MANT_BITS) << V_FRAC
            a[i, j] = [re, 0 if i == j else im]

    r00 = a[0, 0][0] >> V_FRAC
    if r00 <= 0:
        return RESULT_NO_SIGNAL, [], exponent
    threshold = ((r00 << V_FRAC) + (1 << PIVOT_SHIFT) - 1) >> PIVOT_SHIFT

    overflow = False
    half = 1 << (U_FRAC - 1)

    # Factorization with p as column n
    for k in range(n):
        d = a[k, k][0]
        if d < threshold:
            return RESULT_PIVOT, [], exponent

        lz = RECIP_BITS - d.bit_length()
        recip = RECIP_NUM // (d << lz)
        shift = 2 * RECIP_BITS - 1 - U_FRAC - lz

        def convert(v):
            nonlocal overflow
            out = []
            for part in v:
                value, hit = saturate(
                    wrap(part * recip + (1 << (shift - 1))) >> shift,
                    WORD_BITS)
                overflow |= hit
                out.append(value)
            return out

        a[k, n] = convert(a[k, n])
        for i in range(n - 1, k, -1):
            v = list(a[k, i])
            a[k, i] = convert(v)
            for j in range(n, i - 1, -1):
                u = a[k, j]
                acc_re = (a[i, j][0] << U_FRAC) + half
                acc_re -= v[0] * u[0]
                acc_re -= v[1] * u[1]
                re, hit_re = saturate(wrap(acc_re) >> U_FRAC, WORD_BITS)
                im, hit_im = 0, False
                if j != i:
                    acc_im = (a[i, j][1] << U_FRAC) + half
                    acc_im -= v[0] * u[1]
                    acc_im += v[1] * u[0]
                    im, hit_im = saturate(wrap(acc_im) >> U_FRAC,
                                          WORD_BITS)
                overflow |= hit_re | hit_im
                a[i, j] = [re, im]

    # Back substitution, taps rounded to Q2.8
    out_of_range = False
    tap_list = [None] * n
    tap_max = (1 << (COEF_BITS - 1)) - 1
    tap_min = -(1 << (COEF_BITS - 1))
    for i in range(n - 1, -1, -1):
        acc_re = (a[i, n][0] << U_FRAC) + half
        acc_im = (a[i, n][1] << U_FRAC) + half
        for k in range(i + 1, n):
            u = a[i, k]
            h = a[k, n]
            acc_re -= u[0] * h[0]
            acc_re += u[1] * h[1]
            acc_im -= u[0] * h[1]
            acc_im -= u[1] * h[0]
        parts = []
        stored = []
        for acc in (wrap(acc_re), wrap(acc_im)):
            h_full = acc >> U_FRAC
            tap = round_shift(h_full, U_FRAC - COEF_FRAC)
            out_of_range |= tap < tap_min or tap > tap_max
            parts.append(tap)
            value, hit = saturate(h_full, WORD_BITS)
            overflow |= hit
            stored.append(value)
        a[i, n] = stored
        tap_list[i] = tuple(parts)

    if overflow or out_of_range:
        return RESULT_RANGE, [], exponent
    hr, hi = tap_list[centre_of(n)]
    # The centre tap that the no-signal check judged, for the generators'
    # own checks that a run reaches the case it is written for.
    last_centre = (hr, hi)
    if abs(hr) + abs(hi) < CENTRE_MIN:
        return RESULT_NO_SIGNAL, [], exponent
    return RESULT_UPDATED, tap_list, exponent


# ---- Covariance bank --------------------------------------------------------

def covariance_sums(x, y, taps=5):
    """Exact R (upper triangle) and p of one 512-sample window pair."""
    n = taps
    c = centre_of(n)
    xr = np.real(x).astype(np.int64)
    xi = np.imag(x).astype(np.int64)
    yr = np.real(y).astype(np.int64)
    yi = np.imag(y).astype(np.int64)
    count = len(yr) - (n - 1)
    ur = np.stack([yr[n - 1 - i:n - 1 - i + count] for i in range(n)])
    ui = np.stack([yi[n - 1 - i:n - 1 - i + count] for i in range(n)])
    tr = xr[n - 1 - c:n - 1 - c + count]
    ti = xi[n - 1 - c:n - 1 - c + count]
    r = {}
    for i in range(n):
        for j in range(i, n):
            re = int(np.sum(ur[i] * ur[j] + ui[i] * ui[j]))
            im = int(np.sum(ur[i] * ui[j] - ui[i] * ur[j]))
            r[i, j] = (re, im)
    p = []
    for i in range(n):
        re = int(np.sum(ur[i] * tr + ui[i] * ti))
        im = int(np.sum(ur[i] * ti - ui[i] * tr))
        p.append((re, im))
    return r, p


def bank_words(r, p, taps=5):
    """Normalize exact sums to the bank's mantissas and shared exponent."""
    n = taps
    entries = [r[i, j] for i in range(n) for j in range(i, n)] + list(p)
    limit = 1 << (MANT_BITS - 1)
    exponent = 0
    while any(not (-limit <= part >> exponent < limit)
              for entry in entries for part in entry):
        exponent += 1
    mask = (1 << MANT_BITS) - 1
    words = []
    for re, im in entries:
        words.append((((re >> exponent) & mask) << MANT_BITS)
                     | ((im >> exponent) & mask))
    words.append(exponent)
    return words


def float_taps(r, p, taps=5):
    n = taps
    rm = np.zeros((n, n), dtype=complex)
    for i in range(n):
        for j in range(i, n):
            rm[i, j] = complex(*r[i, j])
            rm[j, i] = np.conj(rm[i, j])
    pv = np.array([complex(*v) for v in p])
    return np.linalg.solve(rm, pv), np.linalg.cond(rm)


# ---- Test signals -----------------------------------------------------------

def band_noise(rng, length, occupancy):
    spectrum = np.zeros(length, dtype=complex)
    bins = np.fft.fftfreq(length)
    band = np.abs(bins) < occupancy / 2
    spectrum[band] = (rng.standard_normal(band.sum())
                      + 1j * rng.standard_normal(band.sum()))
    return np.fft.ifft(spectrum), spectrum


def quantize(signal, full_scale=8191):
    re = np.clip(np.round(signal.real), -full_scale - 1, full_scale)
    im = np.clip(np.round(signal.imag), -full_scale - 1, full_scale)
    return (re + 1j * im).astype(complex)


def loop_case(rng, gain, phase_deg, delay, occupancy=0.8, level_db=-18.0,
              noise_db=-70.0, length=4096):
    """Transmit window x and delay-aligned observation window y."""
    base, spectrum = band_noise(rng, length, occupancy)
    scale = 8192 * 10 ** (level_db / 20) / np.sqrt(np.mean(np.abs(base) ** 2))
    x = base * scale
    bins = np.fft.fftfreq(length)
    rotate = np.exp(-2j * np.pi * bins * delay)
    looped = np.fft.ifft(spectrum * rotate) * scale
    looped *= gain * np.exp(1j * np.deg2rad(phase_deg))
    sigma = 8192 * 10 ** ((level_db + noise_db) / 20) / np.sqrt(2)
    looped += sigma * (rng.standard_normal(length)
                       + 1j * rng.standard_normal(length))
    start = int(rng.integers(0, length - 512))
    xq = quantize(x)[start:start + 512]
    yq = quantize(looped)[start:start + 512]
    return xq, yq


def tone_case(rng, level=4000.0, length=512):
    """Single tone on x and y: R has rank one."""
    w = rng.uniform(0.05, 0.45) * 2 * np.pi
    n = np.arange(length)
    x = quantize(level * np.exp(1j * w * n))
    y = quantize(0.9 * level * np.exp(1j * (w * n + 0.3)))
    return x, y


# ---- Tap store words -------------------------------------------------------

def store_words(tap_list, exponent, count, taps=5):
    """Tap store words 0 to 3 written by a successful update."""
    assert len(tap_list) == taps
    fields = [((hr & 0x3FF) << 10) | (hi & 0x3FF) for hr, hi in tap_list]
    fields += [0] * (6 - len(fields))
    word0 = fields[0] | (fields[1] << 20) | (fields[2] << 40)
    word1 = fields[3] | (fields[4] << 20) | (fields[5] << 40)
    word2 = ((exponent & 0x3F) | (RESULT_UPDATED << 8)
             | ((count & 0xFFFF) << 16))
    return [word0, word1, word2, 0]


# ---- Accuracy study ---------------------------------------------------------

def study(cases, taps, occupancy, seed):
    rng = np.random.default_rng(seed)
    codes = {}
    errors = []
    exact_rounded = 0
    parts = 0
    worst = (0.0, None)
    conds = []
    for index in range(cases):
        gain = rng.uniform(0.5, 1.5)
        phase = rng.uniform(-180.0, 180.0)
        delay = rng.uniform(-0.5, 0.5)
        x, y = loop_case(rng, gain, phase, delay, occupancy=occupancy)
        r, p = covariance_sums(x, y, taps)
        words = bank_words(r, p, taps)
        code, tap_list, _ = solve(words, taps)
        codes[code] = codes.get(code, 0) + 1
        exact, cond = float_taps(r, p, taps)
        conds.append(cond)
        if code != RESULT_UPDATED:
            continue
        for k, (hr, hi) in enumerate(tap_list):
            for got, want in ((hr, exact[k].real * 256),
                              (hi, exact[k].imag * 256)):
                err = got - want
                errors.append(err)
                parts += 1
                exact_rounded += got == np.floor(want + 0.5)
                if abs(err) > worst[0]:
                    worst = (abs(err), (index, gain, phase, delay))
    errors = np.abs(np.array(errors))
    print(f"taps {taps}  occupancy {occupancy}  cases {cases}  seed {seed}")
    print("results  " + "  ".join(f"{k}:{v}" for k, v in sorted(codes.items())))
    print(f"cond(R)  median {np.median(conds):.3g}  max {np.max(conds):.3g}")
    if parts:
        print(f"tap parts {parts}  max |err| {errors.max():.4f} LSB  "
              f"rms {np.sqrt(np.mean(errors ** 2)):.4f} LSB  "
              f"p99.9 {np.quantile(errors, 0.999):.4f} LSB")
        print(f"equal to float taps rounded: {exact_rounded / parts:.5f}")
        print(f"over 0.5 LSB: {np.sum(errors > 0.5)}  "
              f"over 1 LSB: {np.sum(errors > 1.0)}")
        print(f"worst case (index, gain, phase, delay): {worst[1]}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=2000)
    parser.add_argument("--taps", type=int, default=5)
    parser.add_argument("--occupancy", type=float, default=0.8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    study(args.cases, args.taps, args.occupancy, args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
