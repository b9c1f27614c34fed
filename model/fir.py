# ============================================================================
# fir.py : bit-accurate model of the lane equalizer txeq_fir
# ============================================================================

import re
from pathlib import Path


# ---- Sizes ----------------------------------------------------------------

def _package_taps():
    text = (Path(__file__).resolve().parents[1] / "rtl" / "txeq_pkg.sv").read_text()
    return int(re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text).group(1))


TAPS          = _package_taps()
SLOTS         = 4
FRAME_SAMPLES = 2048
LATENCY       = 9

SAMPLE_BITS   = 14
WORD_BITS     = 2 * SAMPLE_BITS
COEF_BITS     = 10
COEF_FRAC     = 8
TAP_BITS      = 2 * COEF_BITS

SAMPLE_MIN    = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX    = (1 << (SAMPLE_BITS - 1)) - 1
UNITY         = 1 << COEF_FRAC

INPUT_NAMES   = ("din_valid", "din_slot", "din_data", "coef_we", "coef_addr",
                 "coef_data", "coef_swap", "clear_errors")
OUTPUT_NAMES  = ("dout_valid", "dout_slot", "dout_data", "dout_frame",
                 "bank", "swap_pending", "slot_error")


# ---- Word formats ---------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(sample):
    i, q = sample
    mask = (1 << SAMPLE_BITS) - 1
    return ((i & mask) << SAMPLE_BITS) | (q & mask)


def unpack_sample(word):
    return (to_signed(word >> SAMPLE_BITS, SAMPLE_BITS), to_signed(word, SAMPLE_BITS))


def pack_tap(tap):
    real, imag = tap
    mask = (1 << COEF_BITS) - 1
    return ((real & mask) << COEF_BITS) | (imag & mask)


def unpack_tap(word):
    return (to_signed(word >> COEF_BITS, COEF_BITS), to_signed(word, COEF_BITS))


def centre_taps(taps=TAPS):
    return [(UNITY, 0) if k == (taps - 1) // 2 else (0, 0) for k in range(taps)]


# ---- Arithmetic -----------------------------------------------------------

def round_saturate(total):
    value = (total + (1 << (COEF_FRAC - 1))) >> COEF_FRAC
    return min(max(value, SAMPLE_MIN), SAMPLE_MAX)


def fir_output(history, taps):
    """history[k] is x[n-k] and taps[k] is h[k], both as (real, imaginary)."""
    total_real = 0
    total_imag = 0
    for (x_real, x_imag), (h_real, h_imag) in zip(history, taps):
        total_real += h_real * x_real - h_imag * x_imag
        total_imag += h_real * x_imag + h_imag * x_real
    return (round_saturate(total_real), round_saturate(total_imag))


# ---- Cycle model ----------------------------------------------------------

IDLE = (0, 0, 0, 0)


class Equalizer:
    """One txeq_fir. step() takes the port values of one cycle and returns the
    outputs seen in that same cycle, then moves to the next clock edge."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.reset()

    def reset(self):
        self.frame_count  = 0
        self.slot_error   = 0
        self.bank         = [0] * SLOTS
        self.swap_pending = [0] * SLOTS
        self.coefficients = [[centre_taps(self.taps), centre_taps(self.taps)]
                             for slot in range(SLOTS)]
        self.history      = [(0, 0)] * (SLOTS * (self.taps - 1))
        self.registered   = {name: 0 for name in INPUT_NAMES}
        self.pipeline     = [IDLE] * (LATENCY - 1)

    def active_taps(self, slot):
        return list(self.coefficients[slot][self.bank[slot]])

    def outputs(self):
        valid, slot, word, frame = self.pipeline[-1]
        return {
            "dout_valid":   valid,
            "dout_slot":    slot,
            "dout_data":    word,
            "dout_frame":   frame,
            "bank":         sum(bit << slot for slot, bit in enumerate(self.bank)),
            "swap_pending": sum(bit << slot for slot, bit in enumerate(self.swap_pending)),
            "slot_error":   self.slot_error,
        }

    def step(self, inputs):
        outputs = self.outputs()
        port = {name: int(inputs.get(name, 0)) for name in INPUT_NAMES}

        # The din and coef ports act one cycle after they are driven, while
        # clear_errors acts at once.
        registered = self.registered
        self.registered = port
        valid = registered["din_valid"] & 1
        slot = registered["din_slot"] & 3

        # Frame and slot counters
        boundary = 0
        mismatch = 0
        if valid:
            count = (self.frame_count & ~3) | slot
            mismatch = int(count != self.frame_count)
            boundary = int(count == 0)
            self.frame_count = (count + 1) % FRAME_SAMPLES

        # A mismatch in the cycle of a clear is kept.
        if mismatch:
            self.slot_error = 1
        elif port["clear_errors"] & 1:
            self.slot_error = 0

        # The write takes the bank that is inactive before this cycle's swap.
        if registered["coef_we"] & 1:
            write_slot = (registered["coef_addr"] >> 3) & 3
            write_tap = registered["coef_addr"] & 7
            if write_tap < self.taps:
                inactive = 1 - self.bank[write_slot]
                tap = unpack_tap(registered["coef_data"])
                self.coefficients[write_slot][inactive][write_tap] = tap

        # A request in the cycle of a boundary waits for the next boundary,
        # unless one was already pending, in which case it is absorbed.
        swap = registered["coef_swap"]
        for swap_slot in range(SLOTS):
            if boundary and self.swap_pending[swap_slot]:
                self.bank[swap_slot] ^= 1
                self.swap_pending[swap_slot] = 0
            elif (swap >> swap_slot) & 1:
                self.swap_pending[swap_slot] = 1

        # Equalizer
        entry = IDLE
        if valid:
            line = [unpack_sample(registered["din_data"])] + self.history
            window = line[0::SLOTS][:self.taps]
            result = fir_output(window, self.active_taps(slot))
            entry = (1, slot, pack_sample(result), boundary)
            self.history = line[:len(self.history)]

        self.pipeline = [entry] + self.pipeline[:-1]
        return outputs
