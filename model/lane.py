# ============================================================================
# lane.py : capture and correlator model of the TXEQ lane
# ============================================================================

LATENCY       = 9
FRAME_SAMPLES = 2048
WINDOW        = 512
WORDS         = WINDOW // 2
CORR_LAGS     = 32
CORR_SAMPLES  = 1024
CORR_OBS      = CORR_SAMPLES + CORR_LAGS - 1
SIGN_DEPTH    = 32
SEARCH_CYCLES = 38

OP_CAPTURE    = 0
OP_CORRELATE  = 1
OP_CLEAR      = 2
OP_ABORT      = 3


# ---- Sample and word formats ----

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(sample):
    i, q = sample
    return ((i & 0x3FFF) << 14) | (q & 0x3FFF)


def unpack_sample(word):
    return (to_signed(word >> 14, 14), to_signed(word, 14))


def pack_words(samples):
    """Two 28-bit samples to a 64-bit word, the earlier one in bits 27:0."""
    return [pack_sample(samples[2 * w]) | (pack_sample(samples[2 * w + 1]) << 28)
            for w in range(len(samples) // 2)]


def word_sample(word, half):
    return (word >> (28 * half)) & 0xFFFFFFF


# ---- Frame counting on din ----

def din_frames(din):
    """Boundary flag and slot mismatch of every cycle's din sample.

    din holds (in_reset, valid, slot) for each cycle. A mismatch keeps the
    upper bits of the frame count and takes the sample's slot, and that
    corrected count decides the boundary.
    """
    flags = []
    count = 0
    for in_reset, valid, slot in din:
        if in_reset:
            count = 0
        if in_reset or not valid:
            flags.append((False, False))
            continue
        mismatch = slot != (count & 3)
        count = (count & ~3) | slot
        flags.append((count == 0, mismatch))
        count = (count + 1) % FRAME_SAMPLES
    return flags


# ---- Window selection ----

def select_windows(dout, obs, slot, first_cycle, x_length, o_length):
    """Transmit samples x and observation samples o of one chain.

    dout holds (valid, slot, sample, boundary) and obs (valid, slot, sample)
    for each cycle, both as seen at the lane's ports. x[0] is the first
    sample of the slot at or after the first boundary sample on dout in a
    cycle from first_cycle on. o[0] is the first observation sample of the
    slot in the cycle of x[0] or later.
    """
    cycle = first_cycle
    while not (dout[cycle][0] and dout[cycle][3]):
        cycle += 1
    while not (dout[cycle][0] and dout[cycle][1] == slot):
        cycle += 1
    start = cycle

    x = []
    for valid, sample_slot, sample, _ in dout[start:]:
        if valid and sample_slot == slot:
            x.append(sample)
            if len(x) == x_length:
                break

    o = []
    for valid, sample_slot, sample in obs[start:]:
        if valid and sample_slot == slot:
            o.append(sample)
            if len(o) == o_length:
                break

    return x, o, start


def capture_windows(dout, obs, slot, delay, first_cycle):
    x, o, start = select_windows(dout, obs, slot, first_cycle, WINDOW, WINDOW + delay)
    return x, o[delay:], start


# ---- Sign-bit correlation ----

def complex_sign(sample):
    i, q = sample
    return (-1 if i < 0 else 1, -1 if q < 0 else 1)


def correlation_sums(x, o):
    """P(l) as (re, im) for l = 0 to 31 over 1,024 transmit samples."""
    sx = [complex_sign(s) for s in x[:CORR_SAMPLES]]
    sy = [complex_sign(s) for s in o[:CORR_OBS]]
    sums = []
    for lag in range(CORR_LAGS):
        re = 0
        im = 0
        for m in range(CORR_SAMPLES):
            a, b = sx[m]
            c, d = sy[m + lag]
            re += a * c + b * d
            im += b * c - a * d
        sums.append((re, im))
    return sums


def correlate(x, o):
    """Smallest lag of the largest |Re P| + |Im P|, and that peak."""
    best_lag = 0
    best_peak = -1
    for lag, (re, im) in enumerate(correlation_sums(x, o)):
        peak = abs(re) + abs(im)
        if peak > best_peak:
            best_lag = lag
            best_peak = peak
    return best_lag, best_peak


def sign_term(x_sign, y_sign):
    """Half of sx * conj(sy) for sign bits (1 for negative), as (re, im)."""
    xr, xi = x_sign
    yr, yi = y_sign
    re = (1 if (xr == yr and xi == yi) else -1 if (xr != yr and xi != yi) else 0)
    im = (1 if (xi == yr and xr != yi) else -1 if (xi != yr and xr == yi) else 0)
    return re, im


def sign_bits(sample):
    i, q = sample
    return (1 if i < 0 else 0, 1 if q < 0 else 0)


# ---- Cycle model of the lane ----

class Capture:
    def __init__(self):
        self.memory = [[0] * WORDS, [0] * WORDS]
        self.reset()

    def reset(self):
        self.busy = False
        self.armed = False
        self.seek = False
        self.open = False
        self.slot = 0
        self.skip = 0
        self.index = [0, 0]
        self.low = [0, 0]
        self.word = [0, 0]
        self.address = [0, 0]
        self.pending = [False, False]
        self.count = [0, 0]

    def step(self, accept, slot, delay, dout, obs, reads, abort=False):
        """One cycle. Returns True when a held word was lost."""
        lost = self.run(accept, slot, delay, dout, obs, reads)
        if abort and self.busy:
            self.busy = False
            self.pending = [False, False]
        return lost

    def run(self, accept, slot, delay, dout, obs, reads):
        if accept:
            self.busy = True
            self.armed = True
            self.seek = False
            self.open = False
            self.slot = slot
            self.skip = delay
            self.index = [0, 0]
            self.pending = [False, False]
            self.count = [0, 0]
            return False
        if not self.busy:
            return False

        tx_valid, tx_slot, tx_data, tx_frame = dout
        obs_valid, obs_slot, obs_data = obs

        boundary = self.armed and tx_valid and tx_frame
        match = tx_valid and tx_slot == self.slot
        first = (boundary or self.seek) and match
        take = [match and (self.open or first) and self.index[0] < WINDOW, False]
        obs_match = self.open and obs_valid and obs_slot == self.slot and self.index[1] < WINDOW
        if obs_match and self.skip:
            self.skip -= 1
        elif obs_match:
            take[1] = True

        self.armed = self.armed and not boundary
        self.seek = (self.seek or boundary) and not first
        self.open = self.open or first

        lost = False
        samples = (tx_data, obs_data)
        for w in range(2):
            complete = take[w] and self.index[w] & 1
            post = self.pending[w] and not reads[w]
            if post:
                self.memory[w][self.address[w]] = self.word[w]
            if self.pending[w] and reads[w] and complete:
                lost = True
                post = True
            if post:
                self.count[w] += 2
            self.pending[w] = complete or (self.pending[w] and reads[w])
            if take[w]:
                if complete:
                    self.word[w] = self.low[w] | (samples[w] << 28)
                    self.address[w] = self.index[w] >> 1
                else:
                    self.low[w] = samples[w]
                self.index[w] += 1

        if self.count == [WINDOW, WINDOW]:
            self.busy = False
        return lost


class Correlator:
    def __init__(self):
        self.lag = 0
        self.peak = 0
        self.reset()

    def reset(self):
        self.busy = False
        self.done = False
        self.lag = 0
        self.peak = 0
        self.armed = False
        self.seek = False
        self.open = False
        self.slot = 0
        self.x_count = 0
        self.o_count = 0
        self.step_index = 0
        self.x_ring = [(0, 0)] * SIGN_DEPTH
        self.o_ring = [(0, 0)] * SIGN_DEPTH
        self.window = [None] * CORR_LAGS
        self.update = None
        self.fired = False
        self.sums = [[0, 0] for _ in range(CORR_LAGS)]
        self.finish_in = None

    def step(self, accept, slot, dout, obs, abort=False):
        """One cycle. Returns True when a sign buffer overran."""
        # An abort keeps the last result and gives no done
        lag, peak = self.lag, self.peak
        busy = self.busy
        overrun = self.run(accept, slot, dout, obs)
        if abort and busy:
            self.lag, self.peak = lag, peak
            self.busy = False
            self.done = False
            self.finish_in = None
        return overrun

    def run(self, accept, slot, dout, obs):
        self.done = False
        if accept:
            self.reset_run(slot)
            return False
        if not self.busy:
            return False

        if self.finish_in is not None:
            self.finish_in -= 1
            if self.finish_in == 0:
                self.finish()
            return False

        tx_valid, tx_slot, tx_data, tx_frame = dout
        obs_valid, obs_slot, obs_data = obs

        boundary = self.armed and tx_valid and tx_frame
        match = tx_valid and tx_slot == self.slot
        first = (boundary or self.seek) and match
        x_take = match and (self.open or first) and self.x_count < CORR_SAMPLES
        o_take = self.open and obs_valid and obs_slot == self.slot and self.o_count < CORR_OBS

        # one step in two cycles at most
        j = self.step_index
        fire = (not self.fired and j < CORR_OBS and self.o_count > j
                 and (self.x_count > j or j >= CORR_SAMPLES))
        self.fired = fire

        overrun = False
        if x_take and self.x_count - j >= SIGN_DEPTH + fire:
            overrun = True
        if o_take and self.o_count - j >= SIGN_DEPTH + fire:
            overrun = True

        # accumulate the step fired in the previous cycle
        if self.update is not None:
            for lag in range(CORR_LAGS):
                if self.window[lag] is not None:
                    re, im = sign_term(self.window[lag], self.update)
                    self.sums[lag][0] += re
                    self.sums[lag][1] += im
            self.update = None

        if fire:
            x_sign = self.x_ring[j % SIGN_DEPTH] if j < CORR_SAMPLES else None
            self.window = [x_sign] + self.window[:-1]
            self.update = self.o_ring[j % SIGN_DEPTH]
            self.step_index += 1

        if x_take:
            self.x_ring[self.x_count % SIGN_DEPTH] = sign_bits(unpack_sample(tx_data))
            self.x_count += 1
        if o_take:
            self.o_ring[self.o_count % SIGN_DEPTH] = sign_bits(unpack_sample(obs_data))
            self.o_count += 1

        self.armed = self.armed and not boundary
        self.seek = (self.seek or boundary) and not first
        self.open = self.open or first

        if j == CORR_OBS:
            self.finish_in = SEARCH_CYCLES
        return overrun

    def reset_run(self, slot):
        lag = self.lag
        peak = self.peak
        self.reset()
        self.lag = lag
        self.peak = peak
        self.busy = True
        self.armed = True
        self.slot = slot

    def finish(self):
        best_lag = 0
        best = 0
        for lag, (re, im) in enumerate(self.sums):
            if abs(re) + abs(im) > best:
                best = abs(re) + abs(im)
                best_lag = lag
        self.lag = best_lag
        self.peak = 2 * best
        self.busy = False
        self.done = True
        self.finish_in = None


class LaneModel:
    """Registered outputs of the lane, one cycle at a time.

    step() takes the values on the lane's ports in one cycle (dout as the
    equalizer drives it) and returns the outputs in that cycle. The
    equalizer's own outputs (dout, sts_bank, sts_swap_pending) are modelled
    only as far as the frame boundary, the slot error and the bank swap.
    """

    def __init__(self, slot_error_delay=1):
        self.capture = Capture()
        self.correlator = Correlator()
        self.rst_q = False
        self.cmd = None
        self.obs = (False, 0, 0)
        self.read_return = [None, None]
        self.rd_data = 0
        self.err_refused = False
        self.err_overrun = False
        self.slot_error = False
        self.slot_error_pipe = [False] * (slot_error_delay - 1)
        self.frame_count = 0
        self.boundary_pipe = [False] * LATENCY
        self.bank = 0
        self.swap_pending = 0

    def outputs(self):
        capture = self.capture
        correlator = self.correlator
        return {
            "sts_cap_busy":      int(capture.busy),
            "sts_cap_tx_count":  capture.count[0],
            "sts_cap_obs_count": capture.count[1],
            "sts_cor_busy":      int(correlator.busy),
            "sts_cor_done":      int(correlator.done),
            "sts_cor_lag":       correlator.lag,
            "sts_cor_peak":      correlator.peak,
            "sts_bank":          self.bank,
            "sts_swap_pending":  self.swap_pending,
            "sts_err":           (int(self.err_overrun) << 2) | (int(self.err_refused) << 1)
                                 | int(self.slot_error),
            "cap_rd_data":       self.rd_data,
        }

    def step(self, ports):
        out = self.outputs()
        rst_q = self.rst_q

        # frame boundary of the din sample, seen on dout 9 cycles later
        boundary = False
        mismatch = False
        din_taken = rst_q and ports["din_valid"]
        if din_taken:
            mismatch = ports["din_slot"] != (self.frame_count & 3)
            self.frame_count = (self.frame_count & ~3) | ports["din_slot"]
            boundary = self.frame_count == 0
            self.frame_count = (self.frame_count + 1) % FRAME_SAMPLES
        dout_frame = self.boundary_pipe[-1]
        self.boundary_pipe = [boundary] + self.boundary_pipe[:-1]

        # bank swap requests
        if rst_q:
            if boundary:
                self.bank ^= self.swap_pending
                self.swap_pending = 0
            self.swap_pending |= ports["coef_swap"]

        # command decode
        cmd = self.cmd if rst_q else None
        capture_cmd = cmd is not None and cmd[0] == OP_CAPTURE
        correlate_cmd = cmd is not None and cmd[0] == OP_CORRELATE
        clear = cmd is not None and cmd[0] == OP_CLEAR
        abort = cmd is not None and cmd[0] == OP_ABORT
        capture_accept = capture_cmd and not self.capture.busy
        correlate_accept = correlate_cmd and not self.correlator.busy
        refused = (capture_cmd and self.capture.busy) or (correlate_cmd and self.correlator.busy)

        # capture reads, served with priority
        read_en = rst_q and ports["cap_rd_en"]
        window = ports["cap_rd_addr"] >> 9
        reads = [read_en and window == 0, read_en and window == 1]
        returned = self.read_return
        if read_en:
            address = (ports["cap_rd_addr"] >> 1) & 0xFF
            self.read_return = [window, self.capture.memory[window][address], ports["cap_rd_addr"] & 1]
        else:
            self.read_return = None
        if rst_q and returned:
            self.rd_data = word_sample(returned[1], returned[2])
        else:
            self.rd_data = 0

        dout = (bool(ports["dout_valid"]), ports["dout_slot"], ports["dout_data"], dout_frame)
        if rst_q:
            slot = cmd[1] if cmd else 0
            delay = cmd[2] if cmd else 0
            lost = self.capture.step(capture_accept, slot, delay, dout, self.obs, reads, abort)
            overrun = self.correlator.step(correlate_accept, slot, dout, self.obs, abort)
            self.err_refused = (self.err_refused and not clear) or refused
            self.err_overrun = (self.err_overrun and not clear) or lost or overrun
            arriving = ([mismatch] + self.slot_error_pipe)[-1]
            self.slot_error_pipe = ([mismatch] + self.slot_error_pipe)[:-1]
            slot_error = (self.slot_error and not clear) or arriving
        else:
            self.capture.reset()
            self.correlator.reset()
            self.err_refused = False
            self.err_overrun = False
            slot_error = False
            self.frame_count = 0
            self.bank = 0
            self.swap_pending = 0
            self.boundary_pipe = [False] * LATENCY
            self.slot_error_pipe = [False] * len(self.slot_error_pipe)

        self.slot_error = slot_error

        # lane edge registers
        if rst_q and ports["obs_valid"]:
            self.obs = (True, ports["obs_slot"], ports["obs_data"])
        else:
            self.obs = (False, 0, 0)
        if rst_q and ports["cmd_valid"]:
            self.cmd = (ports["cmd_op"], ports["cmd_slot"], ports["cmd_delay"])
        else:
            self.cmd = None
        self.rst_q = bool(ports["dfe_rst_n"])
        return out
