#!/usr/bin/env python3
# ============================================================================
# system.py : closed-loop scenarios and expected testbench data
# ============================================================================

import argparse
import math
import sys
from pathlib import Path

import numpy as np

MODEL = Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL))

import covacc  # noqa: E402
import fir     # noqa: E402
import lane    # noqa: E402
import solver  # noqa: E402

CASES = MODEL.parent / "tests" / "cases"


# ---- Sizes and file layout ----

CHAINS         = 16
SLOTS          = 4
WINDOW         = 512
TAPS           = fir.TAPS
CENTRE         = (TAPS - 1) // 2
FRAME_SAMPLES  = fir.FRAME_SAMPLES
LATENCY        = fir.LATENCY

OBS_OFFSET     = 6
TIMEOUT_CYCLES = 1 << 14
LOOP_TAPS      = 4
LOOP_SHIFT     = 14
GROUP          = 32

MAGIC          = 0x54584551

RECORD_UPDATE    = 1
RECORD_CORRELATE = 2
RECORD_ERROR     = 3
RECORD_LOOP      = 4
RECORD_PATTERN   = 5
RECORD_TRAFFIC   = 6

CORRELATE_LAGS = ([0, 17, 2, 19, 8, 25, 10, 27, 16, 1, 18, 3, 24, 9, 26, 11],
                  [4, 21, 6, 23, 12, 29, 14, 31, 20, 5, 22, 7, 28, 13, 30, 15])

BANKS_CHAIN    = 10
REVB_MISSING   = 2
RANGE_CHAIN    = 8
OPEN_CHAINS    = (10, 12)
OPEN_NOISE     = 3000
COMMAND_CHAIN  = 0
COMMAND_STEPS  = 20
NEAR_STEPS     = 6
COMMAND_OTHER  = 12
SLOW_LANE      = 0
SLOW_PERIODS   = (3,)
STOP_UPDATES   = (5, 9, 13, 6, 10, 14, 7, 11, 15, 4)
STOP_WAITING   = 5

PATTERN_ZERO   = 0
PATTERN_FULL   = CHAINS + 1
PATTERN_TONE   = CHAINS + 2
PATTERNS       = CHAINS + 3


# ---- Transmit patterns ----

def saturate(value, bits=14):
    limit = 1 << (bits - 1)
    return min(max(value, -limit), limit - 1)


def noise_pattern(rng, occupancy, rms, centre):
    """Band-limited complex noise, periodic in one window."""
    bins = np.fft.fftfreq(WINDOW)
    distance = np.abs(((bins - centre + 0.5) % 1.0) - 0.5)
    spectrum = (rng.standard_normal(WINDOW) + 1j * rng.standard_normal(WINDOW))
    spectrum *= distance <= occupancy / 2
    signal = np.fft.ifft(spectrum)
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2) / 2)
    return [(saturate(int(round(v.real)), 13), saturate(int(round(v.imag)), 13)) for v in signal]


def tone_pattern(cycles, amplitude):
    phase = [2 * math.pi * cycles * n / WINDOW for n in range(WINDOW)]
    return [(int(round(amplitude * math.cos(p))), int(round(amplitude * math.sin(p)))) for p in phase]


def make_patterns():
    rng = np.random.default_rng(20261224)
    patterns = [[(0, 0)] * WINDOW]
    for chain in range(CHAINS):
        occupancy = rng.uniform(0.5, 0.8)
        rms = rng.uniform(900, 1400)
        centre = rng.uniform(-0.1, 0.1)
        patterns.append(noise_pattern(rng, occupancy, rms, centre))
    patterns.append(tone_pattern(37, 8191))
    patterns.append(tone_pattern(53, 6000))
    return patterns


# ---- Observation loop ----

def lagrange(delay):
    """Cubic Lagrange weights of a delay of 1 + mu samples, mu from -0.8 to +0.5."""
    weights = []
    for j in range(LOOP_TAPS):
        w = 1.0
        for i in range(LOOP_TAPS):
            if i != j:
                w *= (delay - i) / (j - i)
        weights.append(w)
    return weights


class Loop:
    """dout to obs of one chain: gain, phase, fractional and integer delay."""

    def __init__(self, gain, degrees, mu, integer_delay, noise):
        rotation = gain * complex(math.cos(math.radians(degrees)), math.sin(math.radians(degrees)))
        scale = 1 << LOOP_SHIFT
        self.coefficients = [(int(round((rotation * w).real * scale)), int(round((rotation * w).imag * scale)))
                             for w in lagrange(1.0 + mu)]
        self.integer_delay = integer_delay
        self.noise = noise


def noise_value(chain, index, part, amplitude):
    if amplitude == 0:
        return 0
    x = (index % WINDOW) | (chain << 9) | (part << 13)
    x = (x * 0x9E3779B1) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x85EBCA77) & 0xFFFFFFFF
    x ^= x >> 13
    return x % (2 * amplitude + 1) - amplitude


def loop_output(loop, chain, dout, noise):
    """obs sample of every chain index of one window, dout periodic."""
    rounding = 1 << (LOOP_SHIFT - 1)
    out = []
    for m in range(WINDOW):
        total_re = 0
        total_im = 0
        for j, (c_re, c_im) in enumerate(loop.coefficients):
            d_re, d_im = dout[(m - loop.integer_delay - j) % WINDOW]
            total_re += c_re * d_re - c_im * d_im
            total_im += c_re * d_im + c_im * d_re
        re = ((total_re + rounding) >> LOOP_SHIFT) + noise_value(chain, m, 0, noise)
        im = ((total_im + rounding) >> LOOP_SHIFT) + noise_value(chain, m, 1, noise)
        out.append((saturate(re), saturate(im)))
    return out


def make_loops(seed):
    rng = np.random.default_rng(seed)
    loops = []
    for chain in range(CHAINS):
        loops.append(Loop(gain=rng.uniform(0.8, 0.95), degrees=rng.uniform(-25, 25),
                          mu=rng.uniform(-0.35, 0.35), integer_delay=int(rng.integers(0, 6)),
                          noise=2))
    return loops


# ---- Lane streams ----

def cycle_of(traffic, sample, period=1):
    """Cycle of a lane's valid sample, counted from the first one after reset.

    A lane with a period above 1 carries one valid sample in that many cycles.
    """
    if traffic == "b":
        return sample + sample // GROUP
    return sample * period


class System:
    """Chain state of one bench run and the records it expects."""

    def __init__(self, traffic, loops, patterns, pattern_of=None, obs_offset=OBS_OFFSET):
        self.traffic = traffic
        self.obs_offset = obs_offset
        self.initial_loops = list(loops)
        self.loops = list(loops)
        self.alternate_loop = list(loops)
        self.patterns = patterns
        self.pattern = pattern_of or [chain + 1 for chain in range(CHAINS)]
        self.initial_pattern = list(self.pattern)
        self.noise = [loop.noise for loop in loops]
        self.initial_noise = list(self.noise)
        self.alternate_pattern = [PATTERN_ZERO] * CHAINS
        self.alternate_noise = [0] * CHAINS
        self.taps = [fir.centre_taps() for _ in range(CHAINS)]
        self.count = [0] * CHAINS
        self.returned = [True] * CHAINS
        self.correlation = [(0, 0)] * CHAINS
        self.result = [0] * CHAINS
        self.records = []
        self.period = [1] * (CHAINS // SLOTS)
        self.delay = [self.correlate_model(chain)[0] for chain in range(CHAINS)]
        self.setting = list(self.delay)

    # Steady periodic streams of one chain
    def dout(self, chain):
        pattern = self.patterns[self.pattern[chain]]
        taps = self.taps[chain]
        return [fir.fir_output([pattern[(m - k) % WINDOW] for k in range(TAPS)], taps) for m in range(WINDOW)]

    def obs(self, chain):
        return loop_output(self.loops[chain], chain, self.dout(chain), self.noise[chain])

    def sequences(self, chain, length, previous=None):
        """dout and obs of one chain by chain index, from 0 to length - 1.

        With previous given, din carries that pattern up to the end of frame 0
        and the chain's own pattern from frame 1 on, so the equalizer and the
        loop mix the two patterns at the change. Otherwise the chain is steady.
        """
        loop = self.loops[chain]
        taps = self.taps[chain]
        after = self.patterns[self.pattern[chain]]
        before = after if previous is None else self.patterns[previous]
        span = loop.integer_delay + LOOP_TAPS + TAPS
        din = [(before if n < WINDOW else after)[n % WINDOW] for n in range(-span, length)]
        dout = [None] * (TAPS - 1)
        dout += [fir.fir_output([din[n - k] for k in range(TAPS)], taps) for n in range(TAPS - 1, len(din))]
        rounding = 1 << (LOOP_SHIFT - 1)
        noise = self.noise[chain]
        dout_seq = dout[span:]
        obs_seq = []
        for n in range(length):
            total_re = 0
            total_im = 0
            for j, (c_re, c_im) in enumerate(loop.coefficients):
                d_re, d_im = dout[span + n - loop.integer_delay - j]
                total_re += c_re * d_re - c_im * d_im
                total_im += c_re * d_im + c_im * d_re
            re = ((total_re + rounding) >> LOOP_SHIFT) + noise_value(chain, n, 0, noise)
            im = ((total_im + rounding) >> LOOP_SHIFT) + noise_value(chain, n, 1, noise)
            obs_seq.append((saturate(re), saturate(im)))
        return dout_seq, obs_seq

    def streams(self, chain, samples, probe=False, previous=None):
        """Cycle streams of the chain's lane as seen at its ports, from reset on.

        Only the chain's own slot carries data, since a window never takes a
        sample of another slot. With probe set, every sample is replaced by
        its chain index, so the windows show which samples a capture takes.
        """
        length = samples // SLOTS + 1
        dout_seq, obs_seq = self.sequences(chain, length, previous)
        period = self.period[chain // SLOTS]
        cycles = cycle_of(self.traffic, samples, period) + LATENCY + self.obs_offset + 1
        din = [(False, False, 0)] * cycles
        index = [0] * cycles
        for sample in range(samples):
            din[cycle_of(self.traffic, sample, period)] = (False, True, sample % SLOTS)
            index[cycle_of(self.traffic, sample, period)] = sample // SLOTS
        flags = lane.din_frames(din)
        dout = [(False, 0, (0, 0), False)] * cycles
        obs = [(False, 0, (0, 0))] * cycles
        for cycle in range(cycles - LATENCY - self.obs_offset):
            in_reset, valid, slot = din[cycle]
            if not valid:
                continue
            if probe:
                x_sample = o_sample = (index[cycle], 0)
            elif slot == chain % SLOTS:
                x_sample = dout_seq[index[cycle]]
                o_sample = obs_seq[index[cycle]]
            else:
                x_sample = o_sample = (0, 0)
            dout[cycle + LATENCY] = (True, slot, x_sample, flags[cycle][0])
            obs[cycle + LATENCY + self.obs_offset] = (True, slot, o_sample)
        return dout, obs

    def windows(self, chain, x_length, o_length, probe=False, previous=None):
        """x and o of a capture that starts on the boundary of frame 1."""
        samples = 2 * FRAME_SAMPLES + SLOTS * (x_length + o_length)
        dout, obs = self.streams(chain, samples, probe, previous)
        first = cycle_of(self.traffic, FRAME_SAMPLES, self.period[chain // SLOTS]) + LATENCY - 64
        return lane.select_windows(dout, obs, chain % SLOTS, first, x_length, o_length)

    def correlate_model(self, chain, previous=None):
        x, o, start = self.windows(chain, lane.CORR_SAMPLES, lane.CORR_OBS, previous=previous)
        return lane.correlate(x, o)

    def observation_start(self, chain):
        """Chain index of o[0] relative to x[0]."""
        x, o, start = self.windows(chain, 1, 1, probe=True)
        return o[0][0] - x[0][0]

    def alignment(self, chain):
        return self.observation_start(chain) + self.setting[chain] + CENTRE

    # Commands
    def update(self, chain):
        # Without its observation return the capture times out and the chain
        # keeps its taps, count and banks.
        if not self.returned[chain]:
            self.result[chain] = solver.RESULT_TIMED_OUT
            self.records.append([RECORD_UPDATE << 8 | chain, solver.RESULT_TIMED_OUT] + split_words([0, 0, 0]))
            return solver.RESULT_TIMED_OUT
        x, o, start = self.windows(chain, WINDOW, WINDOW + self.delay[chain])
        y = o[self.delay[chain]:]
        bank = covacc.accumulate(x, y, TAPS)
        result, taps, exponent = solver.solve(bank, TAPS)
        words = [0, 0, 0]
        if result == solver.RESULT_UPDATED:
            self.count[chain] += 1
            self.taps[chain] = list(taps)
            words = solver.store_words(taps, exponent, self.count[chain], TAPS)[:3]
        self.result[chain] = result
        self.records.append([RECORD_UPDATE << 8 | chain, result] + split_words(words))
        return result

    def sweep(self):
        for chain in covacc.SWEEP_ORDER:
            self.update(chain)

    def correlate(self, chain, pattern=None):
        """Correlation of the chain, or with pattern given, one whose window
        starts at the change to that pattern."""
        previous = None
        if pattern is not None:
            previous = self.pattern[chain]
            self.switch(chain, pattern=pattern)
        # A timed-out correlation keeps DELAY and CORRELATION and writes CHAIN
        if not self.returned[chain]:
            lag, peak = self.correlation[chain]
            self.result[chain] = solver.RESULT_TIMED_OUT
            self.records.append([RECORD_CORRELATE << 8 | chain, lag, peak, int(pattern is not None),
                                 solver.RESULT_TIMED_OUT, self.delay[chain], 0, 0])
            return
        lag, peak = self.correlate_model(chain, previous)
        self.delay[chain] = lag
        self.correlation[chain] = (lag, peak)
        self.records.append([RECORD_CORRELATE << 8 | chain, lag, peak, int(pattern is not None), 0, 0, 0, 0])

    def switch_pattern(self, chain, pattern):
        """The bench changes the pattern and waits until it is in use."""
        self.switch(chain, pattern=pattern)
        self.records.append([RECORD_PATTERN << 8 | chain, 0, 0, 0, 0, 0, 0, 0])

    def use_pattern(self, chain, pattern):
        """The bench changes the pattern, named in the record, and waits
        until it is in use. The alternate pattern of the header is kept."""
        self.pattern[chain] = pattern
        self.records.append([RECORD_PATTERN << 8 | chain, pattern, 0, 0, 0, 0, 0, 0])

    def hold_delay(self, chain, avoid):
        """The bench writes DELAY with a value unlike the current setting, the
        chain's own lag and the lags in avoid, so that a lag written by a
        timed-out correlation shows."""
        avoid = set(avoid) | {self.delay[chain], self.correlate_model(chain)[0]}
        self.delay[chain] = next(value for value in range(31, -1, -1) if value not in avoid)

    def slow_lane(self, lane_index, period):
        """The bench drives one valid sample in period cycles on the lane
        from here on, well before the lane's next capture."""
        self.period[lane_index] = period
        self.records.append([RECORD_TRAFFIC << 8 | lane_index, period, 0, 0, 0, 0, 0, 0])

    def lose_return(self, chain, lost=True):
        """The chain's observation return stops (or comes back)."""
        self.returned[chain] = not lost

    def switch_loop(self, chain, loop):
        """The bench changes the loop and its noise at the chain's next frame."""
        self.loops[chain] = loop
        self.alternate_loop[chain] = loop
        self.switch(chain, noise=loop.noise)
        self.records.append([RECORD_LOOP << 8 | chain, 0, 0, 0, 0, 0, 0, 0])

    def error(self, chain):
        """Error energy of obs against din over one steady window."""
        lag = self.alignment(chain)
        obs = self.obs(chain)
        pattern = self.patterns[self.pattern[chain]]
        total = 0
        for m in range(WINDOW):
            target = pattern[(m - lag) % WINDOW]
            total += (obs[m][0] - target[0]) ** 2 + (obs[m][1] - target[1]) ** 2
        return total

    def record_error(self, chain, before):
        after = self.error(chain)
        self.records.append([RECORD_ERROR << 8 | chain, 0, before & 0xFFFFFFFF, before >> 32,
                             after & 0xFFFFFFFF, after >> 32, 0, 0])
        return after

    def switch(self, chain, pattern=None, noise=None):
        if pattern is not None:
            self.pattern[chain] = pattern
            self.alternate_pattern[chain] = pattern
        if noise is not None:
            self.noise[chain] = noise
            self.alternate_noise[chain] = noise

    # Bench file
    def words(self):
        header = [MAGIC, 1 if self.traffic == "b" else 0, self.obs_offset, len(self.records)]
        body = []
        for chain, loop in enumerate(self.initial_loops):
            entry = [self.initial_pattern[chain], loop.integer_delay, self.initial_noise[chain], LOOP_SHIFT]
            entry += loop_words(loop)
            entry += [self.setting[chain], self.alternate_pattern[chain], self.alternate_noise[chain],
                      self.alignment(chain)]
            entry += [self.alternate_loop[chain].integer_delay] + loop_words(self.alternate_loop[chain])
            body += entry
        for record in self.records:
            body += record
        return header + body


# ---- Record words ----

def loop_words(loop):
    out = []
    for c_re, c_im in loop.coefficients:
        out += [c_re & 0xFFFFFFFF, c_im & 0xFFFFFFFF]
    return out


def split_words(words):
    out = []
    for word in words:
        out += [word & 0xFFFFFFFF, word >> 32]
    return out


# ---- Runs ----

def command_steps(system):
    """Updates of one chain whose COMMAND write ends at steps across its
    lane's frame boundary, then in single steps where the capture first
    misses it. The chain's pattern alternates, so that each set differs from
    the one it replaces and its swap shows on dout."""
    own = system.pattern[COMMAND_CHAIN]
    for step in range(COMMAND_STEPS + NEAR_STEPS):
        system.use_pattern(COMMAND_CHAIN, COMMAND_OTHER if step % 2 == 0 else own)
        system.update(COMMAND_CHAIN)


def run_workload(loops, patterns):
    system = System("a", loops, patterns)
    system.correlate(COMMAND_CHAIN)
    system.sweep()
    command_steps(system)
    return system


def run_revb(loops, patterns):
    pattern_of = [chain + 1 for chain in range(CHAINS)]
    pattern_of[14] = PATTERN_ZERO
    system = System("b", loops, patterns, pattern_of)
    system.lose_return(REVB_MISSING)
    system.sweep()
    system.lose_return(REVB_MISSING, lost=False)
    system.correlate(COMMAND_CHAIN)
    command_steps(system)
    return system


def run_slot(loops, patterns):
    return System("a", loops, patterns)


def run_phase(loops, patterns):
    loops = list(loops)
    loops[6] = Loop(gain=0.9, degrees=5.0, mu=0.2, integer_delay=2, noise=2)
    system = System("a", loops, patterns)
    before = system.error(6)
    system.update(6)
    system.record_error(6, before)

    # Two chains of one lane in turn, with different signals and loops
    system.update(9)
    system.update(10)
    return system


def run_tone(loops, patterns):
    # A weak loop on chain 8 needs a centre tap above 2, outside Q2.8.
    loops = list(loops)
    loops[RANGE_CHAIN] = Loop(gain=0.45, degrees=10.0, mu=0.1, integer_delay=2, noise=2)
    pattern_of = [chain + 1 for chain in range(CHAINS)]
    pattern_of[2] = PATTERN_FULL
    system = System("a", loops, patterns, pattern_of)
    system.update(2)
    system.update(3)
    system.switch(3, pattern=PATTERN_TONE)
    system.update(3)
    system.update(RANGE_CHAIN)
    return system


def run_rollback(loops, patterns):
    system = System("a", loops, patterns)
    system.update(5)
    # Another chain's signal makes the second set differ from the first.
    system.switch(5, pattern=12)
    system.update(5)
    return system


def correlate_loops(seed, lags, noises):
    """Loops whose correlation peaks sit at the given lags, for an
    observation offset of 2 cycles, where a peak lies near D + 1 + mu."""
    rng = np.random.default_rng(seed)
    loops = []
    for chain in range(CHAINS):
        lag = lags[chain]
        mu = -0.8 if lag == 0 else rng.uniform(-0.3, 0.3)
        loops.append(Loop(gain=rng.uniform(0.6, 0.95), degrees=rng.uniform(-170, 170),
                          mu=mu, integer_delay=max(lag - 1, 0), noise=noises[chain % SLOTS]))
    return loops


def run_correlate(loops, patterns):
    # Each lane meets eight positions of the lag sums, p and p + 16 in turn,
    # and the four lanes together meet all 32 lags. Peak sizes rise and fall
    # from one correlation of a lane to the next. Revision B traffic varies
    # the cycles between the steps of the correlator.
    first = correlate_loops(11, CORRELATE_LAGS[0], (0, 2500, 600, 3500))
    second = correlate_loops(12, CORRELATE_LAGS[1], (1200, 0, 3000, 300))
    order = [SLOTS * lane_index + slot for slot in range(SLOTS) for lane_index in range(CHAINS // SLOTS)]
    system = System("b", first, patterns, obs_offset=2)
    for chain in order:
        system.correlate(chain)
    for chain in order:
        system.switch_loop(chain, second[chain])
    for chain in order:
        system.correlate(chain)

    # A silent chain ties every lag at the largest peak. The next correlation
    # of its lane starts at a change of pattern.
    for chain in (5, 13):
        system.switch_pattern(chain, PATTERN_ZERO)
        system.correlate(chain)
        system.correlate(chain + 1, pattern=(chain + 8) % CHAINS + 1)
    return system


def run_banks(loops, patterns):
    # The noise lets the last vectors of a window move the taps.
    loops = list(loops)
    loops[BANKS_CHAIN] = Loop(gain=0.85, degrees=-20.0, mu=0.25, integer_delay=1, noise=800)
    system = System("a", loops, patterns)
    system.update(BANKS_CHAIN)
    system.update(BANKS_CHAIN)
    return system


def run_resets(loops, patterns):
    system = System("a", loops, patterns)
    system.update(1)
    return system


def run_quiet(loops, patterns):
    loops = list(loops)
    loops[13] = Loop(gain=0.88, degrees=-12.0, mu=-0.15, integer_delay=3, noise=3)
    system = System("a", loops, patterns)
    system.update(13)
    system.switch(13, pattern=PATTERN_ZERO)
    system.update(13)
    system.switch(13, noise=0)
    system.update(13)

    # Open returns carry noise alone, so the solved taps are small. These
    # chains are chosen for a centre tap with exactly one negative part, the
    # imaginary one on chain 10 and the real one on chain 12.
    # The run must reach both cases, or it no longer tests what it is for.
    negative = set()
    for chain in OPEN_CHAINS:
        system.switch_loop(chain, Loop(gain=0.0, degrees=0.0, mu=0.0,
                                       integer_delay=loops[chain].integer_delay, noise=OPEN_NOISE))
        result = system.update(chain)
        centre = solver.last_centre
        if result != solver.RESULT_NO_SIGNAL or centre is None:
            sys.exit(f"run quiet: chain {chain} gives result {result}, not the no-signal abort")
        parts = tuple(part < 0 for part in centre)
        if parts not in ((True, False), (False, True)):
            sys.exit(f"run quiet: chain {chain} has centre tap {centre}, not exactly one negative part")
        negative.add(parts)
    if len(negative) != 2:
        sys.exit("run quiet: the open chains do not give one centre tap with only the real part"
                 " negative and one with only the imaginary part negative")

    # Lane 0 with its return held off: a correlation and an update time out,
    # and the same command succeeds once the return is back.
    lag, peak = system.correlate_model(0)
    system.correlate(0)
    system.hold_delay(3, [lag])
    system.lose_return(3)
    system.correlate(3)
    system.lose_return(3, lost=False)
    system.correlate(3)
    system.update(1)
    system.lose_return(1)
    system.update(1)
    system.lose_return(1, lost=False)
    system.update(1)
    return system


def run_lanes_pause(loops, patterns):
    # Lane 1 starts late and lane 0 pauses inside the sweep. Neither gap
    # falls in a window, so every chain sees its steady streams.
    system = System("a", loops, patterns)
    system.sweep()
    return system


def run_lanes_slow(loops, patterns):
    system = System("a", loops, patterns)
    for period in SLOW_PERIODS:
        system.slow_lane(SLOW_LANE, period)
        system.sweep()
    return system


def run_lanes_stop(loops, patterns):
    # The load of the stopped chain is a host set, which no record holds.
    # Chain STOP_WAITING is updated again and waits for its swap on a
    # stopped lane while another lane updates. A second update of a chain
    # runs on another pattern, or its set equals the first and its swap
    # does not show on dout.
    system = System("a", loops, patterns)
    for chain in STOP_UPDATES:
        system.update(chain)
    for chain in (STOP_WAITING, 9, 15):
        system.use_pattern(chain, (chain + 8) % CHAINS + 1)
        system.update(chain)
    return system


def run_registers(loops, patterns):
    system = System("a", loops, patterns)
    system.update(7)
    return system


RUNS = {
    "workload":    run_workload,
    "revb":        run_revb,
    "slot":        run_slot,
    "phase":       run_phase,
    "tone":        run_tone,
    "rollback":    run_rollback,
    "resets":      run_resets,
    "quiet":       run_quiet,
    "registers":   run_registers,
    "correlate":   run_correlate,
    "banks":       run_banks,
    "lanes_pause": run_lanes_pause,
    "lanes_slow":  run_lanes_slow,
    "lanes_stop":  run_lanes_stop,
}


# ---- Output ----

def write_hex(path, title, words):
    lines = [f"// {path.name} : generated by model/system.py (python3 model/system.py), {title}"]
    lines += [f"{word & 0xFFFFFFFF:08x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args()

    patterns = make_patterns()
    loops = make_loops(7)
    args.out.mkdir(parents=True, exist_ok=True)

    words = [MAGIC, PATTERNS]
    for pattern in patterns:
        words += [fir.pack_sample(sample) for sample in pattern]
    write_hex(args.out / "patterns.hex", "transmit patterns, 512 samples each", words)

    for name in args.runs:
        system = RUNS[name](loops, patterns)
        write_hex(args.out / f"{name}.hex", f"loops and expected results of run {name}", system.words())
        for record in system.records:
            kind, chain = record[0] >> 8, record[0] & 0xFF
            print(f"{name:10s} kind {kind} chain {chain:2d} result {record[1]} "
                  + " ".join(f"{w:08x}" for w in record[2:]))


if __name__ == "__main__":
    main()
