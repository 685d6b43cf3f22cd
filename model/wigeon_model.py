import math
import sys

import numpy as np

# FRAME AND CODE
CHANNELS = 16
BLOCK_SYMBOLS = 128
UW_SYMBOLS = 32
FRAME_DATA_SYMBOLS = CHANNELS * BLOCK_SYMBOLS
FRAME_SYMBOLS = UW_SYMBOLS + FRAME_DATA_SYMBOLS
UW_I = 0x1ACFFC1D
UW_Q = 0xB5E39A27
UW_THRESHOLD = 58
VERIFY_SCORE = 48                           # accepts a UW at the expected position
FLYWHEEL_FRAMES = 2                         # coasted frames in a row before UW_LOST

G1 = 0o171                                  # gives X
G2 = 0o133                                  # gives Y
TAIL_STEPS = 6
METRIC_MODULUS = 1024
INITIAL_METRIC = 128

RATE_NAMES = ("1/2", "2/3", "3/4", "5/6", "7/8")
RATE_STEPS = (128, 170, 192, 213, 224)
PUNCTURE = (
    ((1,), (1,)),
    ((1, 0), (1, 1)),
    ((1, 0, 1), (1, 1, 0)),
    ((1, 0, 1, 0, 1), (1, 1, 0, 1, 0)),
    ((1, 0, 0, 0, 1, 0, 1), (1, 1, 1, 1, 0, 1, 0)),
)


def rate_index(rate):
    """Rate code 0..7 to table index; codes 5..7 behave as 7/8."""
    return min(int(rate), 4)


def block_steps(rate):
    return RATE_STEPS[rate_index(rate)]


def payload_bytes(rate):
    return (block_steps(rate) - TAIL_STEPS) // 8


def parity(value):
    return bin(value).count("1") & 1


def stream_slots(rate):
    """Transmitted coded bits of a block in serial order, as (step, 0 for X or 1 for Y)."""
    x_pattern, y_pattern = PUNCTURE[rate_index(rate)]
    period = len(x_pattern)
    slots = []
    for step in range(block_steps(rate)):
        if x_pattern[step % period]:
            slots.append((step, 0))
        if y_pattern[step % period]:
            slots.append((step, 1))
    return slots


# ENCODER
def info_bits(payload, rate):
    steps = block_steps(rate)
    payload = bytes(payload)
    if len(payload) != payload_bytes(rate):
        raise ValueError("rate %s takes %d payload bytes, not %d"
                         % (RATE_NAMES[rate_index(rate)], payload_bytes(rate), len(payload)))
    bits = []
    for byte in payload:
        bits.extend((byte >> (7 - k)) & 1 for k in range(8))
    bits.extend([0] * (steps - len(bits)))
    return bits


def convolve(bits, state=0):
    """Rate-1/2 mother code: list of (X, Y) per step and the final state."""
    coded = []
    for u in bits:
        register = (u << 6) | state
        coded.append((parity(register & G1), parity(register & G2)))
        state = register >> 1
    return coded, state


def encode_block_bits(payload, rate):
    """Coded bits of one block as a (128, 2) array of (I bit, Q bit)."""
    coded, state = convolve(info_bits(payload, rate))
    assert state == 0
    stream = [coded[step][branch] for step, branch in stream_slots(rate)]
    # 2/3 leaves 255 bits, the last Q of the block is a filler sent as 0
    stream.extend([0] * (2 * BLOCK_SYMBOLS - len(stream)))
    return np.array(stream, dtype=np.int64).reshape(BLOCK_SYMBOLS, 2)


def encode_block(payload, rate):
    """Coded block as (128, 2) soft values, 0 for bit 0 and 15 for bit 1."""
    return 15 * encode_block_bits(payload, rate)


# DECODER
def _branch_tables():
    predecessor = np.zeros((2, 64), dtype=np.int64)
    branch_code = np.zeros((2, 64), dtype=np.int64)
    for state in range(64):
        u = state >> 5
        for j in range(2):
            previous = ((state & 31) << 1) | j
            register = (u << 6) | previous
            predecessor[j, state] = previous
            branch_code[j, state] = 2 * parity(register & G1) + parity(register & G2)
    return predecessor, branch_code


PREDECESSOR, BRANCH_CODE = _branch_tables()


def depuncture(soft, rate):
    """Per trellis step (a, a_valid, b, b_valid) for X and Y; erased values are 0."""
    steps = block_steps(rate)
    stream = np.asarray(soft, dtype=np.int64).reshape(-1)
    if stream.size != 2 * BLOCK_SYMBOLS:
        raise ValueError("a block holds %d soft pairs" % BLOCK_SYMBOLS)
    values = np.zeros((steps, 2), dtype=np.int64)
    valid = np.zeros((steps, 2), dtype=np.int64)
    for position, (step, branch) in enumerate(stream_slots(rate)):
        values[step, branch] = stream[position]
        valid[step, branch] = 1
    return [(int(values[t, 0]), int(valid[t, 0]), int(values[t, 1]), int(valid[t, 1]))
            for t in range(steps)]


def branch_metrics(a, a_valid, b, b_valid):
    """Metrics of the hypotheses (X, Y) = 00, 01, 10, 11."""
    def cost(bit, soft, valid):
        if not valid:
            return 0
        return 15 - soft if bit else soft
    return tuple(cost(code >> 1, a, a_valid) + cost(code & 1, b, b_valid) for code in range(4))


def acs_step(metrics, branch):
    """One trellis step: new 10-bit metrics and the 64 decisions (1 = from p1)."""
    branch = np.asarray(branch, dtype=np.int64)
    candidate0 = (metrics[PREDECESSOR[0]] + branch[BRANCH_CODE[0]]) % METRIC_MODULUS
    candidate1 = (metrics[PREDECESSOR[1]] + branch[BRANCH_CODE[1]]) % METRIC_MODULUS
    decision = ((candidate1 - candidate0) % METRIC_MODULUS) >= METRIC_MODULUS // 2
    return np.where(decision, candidate1, candidate0), decision.astype(np.int64)


def survivor_word(decision):
    """Decision of state n in bit n."""
    packed = np.packbits(np.asarray(decision, dtype=np.uint8), bitorder="little")
    return int.from_bytes(packed.tobytes(), "little")


def initial_metrics():
    metrics = np.full(64, INITIAL_METRIC, dtype=np.int64)
    metrics[0] = 0
    return metrics


def viterbi_trace(soft, rate):
    """Every step of the decoder: inputs, branch metrics, metrics after ACS, survivor word."""
    metrics = initial_metrics()
    trace = []
    for a, a_valid, b, b_valid in depuncture(soft, rate):
        branch = branch_metrics(a, a_valid, b, b_valid)
        metrics, decision = acs_step(metrics, branch)
        trace.append({"a": a, "a_valid": a_valid, "b": b, "b_valid": b_valid,
                      "branch": branch, "metrics": metrics.copy(),
                      "survivor": survivor_word(decision)})
    return trace


def traceback(survivors):
    """Information bits u_0.. from survivor words, starting in state 0 after the last step."""
    state = 0
    bits = [0] * len(survivors)
    for t in range(len(survivors) - 1, -1, -1):
        bits[t] = state >> 5
        decision = (survivors[t] >> state) & 1
        state = ((state & 31) << 1) | decision
    return bits


def bits_to_bytes(bits, count):
    return bytes(sum(bits[8 * k + j] << (7 - j) for j in range(8)) for k in range(count))


def decode_block(soft, rate):
    """Payload bytes of one block from its (128, 2) soft pairs (I, Q), bit exact with the RTL."""
    survivors = [step["survivor"] for step in viterbi_trace(soft, rate)]
    return bits_to_bytes(traceback(survivors), payload_bytes(rate))


# FRAME AND PACKETS
def channel_setting(config, channel):
    """(enable, rate code) of a channel from the 64-bit {CHANNEL_CFG1, CHANNEL_CFG0}."""
    nibble = (config >> (4 * channel)) & 0xF
    return nibble >> 3, nibble & 7


def channel_config(settings):
    """64-bit configuration from 16 (enable, rate code) pairs."""
    word = 0
    for channel, (enable, rate) in enumerate(settings):
        word |= ((enable << 3) | rate) << (4 * channel)
    return word


def uw_bits():
    return np.array([[(UW_I >> (31 - j)) & 1, (UW_Q >> (31 - j)) & 1]
                     for j in range(UW_SYMBOLS)], dtype=np.int64)


def interleave(blocks):
    """Channel c's symbol k is data symbol 16k + c."""
    return np.asarray(blocks).transpose(1, 0, 2).reshape(FRAME_DATA_SYMBOLS, 2)


def deinterleave(data):
    return np.asarray(data).reshape(BLOCK_SYMBOLS, CHANNELS, 2).transpose(1, 0, 2)


def packet_entries(channel, seq, gap, payload):
    """Output entries {sop, channel[3:0], data[7:0]} of one packet."""
    entries = [(1 << 12) | (channel << 8) | (gap << 7) | (seq & 0x7F)]
    entries.extend((channel << 8) | byte for byte in payload)
    return entries


def decode_frame(data_soft, config, seq, gap=0):
    """Packets of one frame from its 2048 soft pairs, channels in order, disabled ones skipped."""
    blocks = deinterleave(data_soft)
    entries = []
    for channel in range(CHANNELS):
        enable, rate = channel_setting(config, channel)
        if enable:
            entries.extend(packet_entries(channel, seq, gap, decode_block(blocks[channel], rate)))
    return entries


# RANDOM SOURCES
class Random:
    """Deterministic source on the PCG64 raw stream, whose output NumPy keeps stable."""

    def __init__(self, *key):
        self.generator = np.random.PCG64(np.random.SeedSequence(list(key)))

    def raw(self, count):
        return self.generator.random_raw(count)

    def bits(self, count):
        return (self.raw(count) >> np.uint64(63)).astype(np.int64)

    def bytes(self, count):
        return bytes((self.raw(count) >> np.uint64(56)).astype(np.uint8).tolist())

    def uniform(self, count):
        return ((self.raw(count) >> np.uint64(11)).astype(np.float64) + 1.0) * 2.0 ** -53

    def gaussian(self, count):
        radius = np.sqrt(-2.0 * np.log(self.uniform(count)))
        return radius * np.cos(2.0 * np.pi * self.uniform(count))


# TRANSMITTER AND CHANNEL
ROLL_OFF = 0.35
SAMPLES_PER_SYMBOL = 2
PULSE_HALF_SPAN = 8                         # symbols each side, 16-symbol span
SAMPLE_RATE_HZ = 14.4e6
SAMPLE_FULL_SCALE = 511


def rrc_pulse(t, alpha=ROLL_OFF):
    """Root-raised-cosine pulse, t in symbols, unit energy, zero beyond the span."""
    t = np.asarray(t, dtype=np.float64)
    pulse = np.zeros_like(t)
    centre = np.abs(t) < 1e-9
    edge = np.abs(np.abs(t) - 1.0 / (4.0 * alpha)) < 1e-9
    other = ~(centre | edge) & (np.abs(t) <= PULSE_HALF_SPAN)
    pulse[centre] = 1.0 - alpha + 4.0 * alpha / np.pi
    pulse[edge] = alpha / np.sqrt(2.0) * ((1.0 + 2.0 / np.pi) * np.sin(np.pi / (4.0 * alpha))
                                          + (1.0 - 2.0 / np.pi) * np.cos(np.pi / (4.0 * alpha)))
    x = t[other]
    pulse[other] = ((np.sin(np.pi * x * (1.0 - alpha)) + 4.0 * alpha * x * np.cos(np.pi * x * (1.0 + alpha)))
                    / (np.pi * x * (1.0 - (4.0 * alpha * x) ** 2)))
    return pulse


def sample_times(count, delay, rate_offset_ppm):
    """Transmitter time in symbols at which receiver sample n is taken."""
    return np.arange(count) * (1.0 + rate_offset_ppm * 1e-6) / SAMPLES_PER_SYMBOL - delay


def sample_of_symbol(symbol, delay, rate_offset_ppm):
    """Receiver sample nearest the peak of a transmitted symbol."""
    return int(round((symbol + delay) * SAMPLES_PER_SYMBOL / (1.0 + rate_offset_ppm * 1e-6)))


def transmit(symbol_bits, channel, rng, gain=None):
    """10-bit I and Q samples of a symbol stream through the channel.

    channel: delay (symbols), rate_offset_ppm, frequency_hz, phase (rad), es_n0_db, scale
    (LSB per unit symbol amplitude), and optionally a tone of tone_lsb at tone_hz added after scaling.
    gain scales each symbol before the pulse shaping (0 in a fade), and the noise stays as it is.
    """
    symbols = 1.0 - 2.0 * np.asarray(symbol_bits, dtype=np.float64)
    amplitude = symbols[:, 0] + 1j * symbols[:, 1]
    if gain is not None:
        amplitude = amplitude * np.asarray(gain, dtype=np.float64)
    count = SAMPLES_PER_SYMBOL * len(amplitude)
    times = sample_times(count, channel["delay"], channel["rate_offset_ppm"])

    # pulse train
    signal = np.zeros(count, dtype=np.complex128)
    first = np.floor(times).astype(np.int64)
    for offset in range(-PULSE_HALF_SPAN - 1, PULSE_HALF_SPAN + 2):
        index = first + offset
        inside = (index >= 0) & (index < len(amplitude))
        signal[inside] += amplitude[index[inside]] * rrc_pulse(times[inside] - index[inside])

    # carrier offset and phase
    cycles = channel["frequency_hz"] / SAMPLE_RATE_HZ
    signal *= np.exp(1j * (2.0 * np.pi * cycles * np.arange(count) + channel["phase"]))

    # Unit rails and unit-energy pulses give Es = 2, and the noise variance of each rail is N0
    noise_sigma = math.sqrt(2.0 / 10.0 ** (channel["es_n0_db"] / 10.0))
    noise = rng.gaussian(2 * count).reshape(2, count)
    signal += noise_sigma * (noise[0] + 1j * noise[1])

    scaled = channel["scale"] * signal
    if channel.get("tone_lsb"):
        scaled += channel["tone_lsb"] * np.exp(2j * np.pi * channel["tone_hz"] / SAMPLE_RATE_HZ * np.arange(count))
    i = np.rint(scaled.real).astype(np.int64)
    q = np.rint(scaled.imag).astype(np.int64)
    peak = int(max(np.abs(i).max(), np.abs(q).max()))
    if peak > SAMPLE_FULL_SCALE:
        raise ValueError("samples clip: peak %d" % peak)
    return i, q, peak


# CARRIER NCO AND DEROTATOR
NCO_TABLE_BITS = 10
NCO_AMPLITUDE = 2047
COS_TABLE = [int(round(NCO_AMPLITUDE * math.cos(2 * math.pi * k / (1 << NCO_TABLE_BITS))))
             for k in range(1 << NCO_TABLE_BITS)]
SIN_TABLE = [int(round(NCO_AMPLITUDE * math.sin(2 * math.pi * k / (1 << NCO_TABLE_BITS))))
             for k in range(1 << NCO_TABLE_BITS)]
DEROTATOR_SHIFT = 10                        # 10-bit in, 12-bit out, gain of 2

# MATCHED FILTER
# The filter is folded, so N taps take (N + 1) / 2 products. Two multipliers per rail over the 8 core
# cycles of a sample give 16 products, which allows 31 taps, two fewer than the transmitted pulse.
RRC_PRODUCTS = 2 * 8
RRC_TAPS = 2 * RRC_PRODUCTS - 1
RRC_COEFFICIENT_MAX = 511
RRC_COEFFICIENTS = [int(round(RRC_COEFFICIENT_MAX * value / rrc_pulse(0.0)))
                    for value in rrc_pulse((np.arange(RRC_TAPS) - RRC_TAPS // 2) / SAMPLES_PER_SYMBOL)]
RRC_ACCUMULATOR_BITS = 22
RRC_SHIFT = 10

# TIMING RECOVERY
MU_BITS = 12
PHASE_MODULUS = 1 << 32                     # one carrier turn, or one symbol of the timing NCO
HALF_SYMBOL = 1 << 31
TIMING_STEP_RESET = 0x80000000
THIRD_SCALE = 2731                          # 2^14 / 6, the Farrow sum is built at six times the sample
THIRD_SHIFT = 14

# LOOPS AND QUANTIZER
# The gains word has the LOOP_GAINS fields ([3:0] carrier Kp, [7:4] carrier Ki, [11:8] timing Kp,
# [15:12] timing Ki), each a right shift of the detector output after the fixed left shift below.
# These bases are the model's own, so its gains word need not equal the register's preset. They take
# in the matched filter's gain of about 1/2, once for the Costas error and twice for the Gardner
# error, which grows with the square of the amplitude.
CARRIER_PROPORTIONAL_BASE = 17
CARRIER_INTEGRAL_BASE = 9
TIMING_PROPORTIONAL_BASE = 12
TIMING_INTEGRAL_BASE = 2
MODEL_LOOP_GAINS = 0x7242
AMPLITUDE_SHIFT = 5                         # amplitude average over 32 symbols
SAMPLE_MAX = 2047


def saturate(value, limit=SAMPLE_MAX):
    return limit if value > limit else (-limit - 1 if value < -limit - 1 else value)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return (value + half) % (1 << bits) - half


def unpack_gains(loop_gains):
    return {"carrier_kp": loop_gains & 0xF, "carrier_ki": (loop_gains >> 4) & 0xF,
            "timing_kp": (loop_gains >> 8) & 0xF, "timing_ki": (loop_gains >> 12) & 0xF}


def farrow(xm1, x0, x1, x2, mu):
    """Cubic Lagrange interpolation between x0 and x1 at mu / 4096."""
    v3 = (x2 - xm1) + 3 * (x0 - x1)
    v2 = 3 * (x1 + xm1) - 6 * x0
    v1 = 6 * x1 - x2 - 3 * x0 - 2 * xm1
    total = (v3 * mu) >> MU_BITS
    total = ((total + v2) * mu) >> MU_BITS
    total = ((total + v1) * mu) >> MU_BITS
    total += 6 * x0
    return saturate((total * THIRD_SCALE + (1 << (THIRD_SHIFT - 1))) >> THIRD_SHIFT)


def soft_value(x, full_scale):
    """round(7.5 - 7.5 x / full_scale), clamped to 0..15."""
    value = (15 * (full_scale - x) + full_scale) // (2 * full_scale)
    return 0 if value < 0 else (15 if value > 15 else value)


class Demodulator:
    """Fixed-point front end from 10-bit samples to 4-bit soft symbols.

    push(i, q) takes one sample and returns the symbols it completes, as (soft_i, soft_q).
    With record set, sample_trace keeps (derotated, filtered) per sample and trace the loop
    state per symbol.
    """

    def __init__(self, carrier_freq=0, timing_step=TIMING_STEP_RESET, loop_gains=MODEL_LOOP_GAINS,
                 record=False):
        self.carrier_freq = carrier_freq
        self.timing_step = timing_step
        self.gains = unpack_gains(loop_gains)
        self.record = record
        self.trace = []
        self.sample_trace = []
        self.clear()

    def clear(self):
        self.carrier_phase = 0
        self.carrier_adjust = 0
        self.carrier_integral = 0
        self.filter_i = [0] * RRC_TAPS
        self.filter_q = [0] * RRC_TAPS
        self.window_i = [0] * 4
        self.window_q = [0] * 4
        self.timing_phase = 0
        self.timing_adjust = 0
        self.timing_integral = 0
        self.midpoint = None
        self.previous = None
        self.amplitude = 0
        self.samples = 0

    def derotate(self, i, q):
        index = self.carrier_phase >> (32 - NCO_TABLE_BITS)
        cosine = COS_TABLE[index]
        sine = SIN_TABLE[index]
        rounding = 1 << (DEROTATOR_SHIFT - 1)
        out_i = saturate((i * cosine + q * sine + rounding) >> DEROTATOR_SHIFT)
        out_q = saturate((q * cosine - i * sine + rounding) >> DEROTATOR_SHIFT)
        self.carrier_phase = (self.carrier_phase + self.carrier_freq + self.carrier_adjust) % PHASE_MODULUS
        return out_i, out_q

    def matched_filter(self, i, q):
        self.filter_i.pop()
        self.filter_i.insert(0, i)
        self.filter_q.pop()
        self.filter_q.insert(0, q)
        sum_i = sum(c * x for c, x in zip(RRC_COEFFICIENTS, self.filter_i))
        sum_q = sum(c * x for c, x in zip(RRC_COEFFICIENTS, self.filter_q))

        # The output is truncated, and the accumulator wraps as the RTL's does. The derotator's
        # peak of 1447 times the 1425 sum of absolute taps stays below 2^21.
        return wrap(sum_i, RRC_ACCUMULATOR_BITS) >> RRC_SHIFT, wrap(sum_q, RRC_ACCUMULATOR_BITS) >> RRC_SHIFT

    def timing_update(self, current):
        previous, midpoint = self.previous, self.midpoint
        error = ((previous[0] - current[0]) * midpoint[0] + (previous[1] - current[1]) * midpoint[1])
        self.timing_integral += (error << TIMING_INTEGRAL_BASE) >> self.gains["timing_ki"]
        proportional = (error << TIMING_PROPORTIONAL_BASE) >> self.gains["timing_kp"]
        self.timing_adjust = proportional + self.timing_integral
        return error

    def carrier_update(self, current):
        sign_i = 1 if current[0] >= 0 else -1
        sign_q = 1 if current[1] >= 0 else -1
        error = sign_i * current[1] - sign_q * current[0]
        self.carrier_integral += (error << CARRIER_INTEGRAL_BASE) >> self.gains["carrier_ki"]
        proportional = (error << CARRIER_PROPORTIONAL_BASE) >> self.gains["carrier_kp"]
        self.carrier_adjust = proportional + self.carrier_integral
        return error

    def quantize(self, current):
        self.amplitude += ((abs(current[0]) + abs(current[1])) >> 1) - (self.amplitude >> AMPLITUDE_SHIFT)
        mean = self.amplitude >> AMPLITUDE_SHIFT
        full_scale = max(mean + (mean >> 2), 1)
        return soft_value(current[0], full_scale), soft_value(current[1], full_scale)

    def push(self, i, q):
        self.samples += 1
        derotated = self.derotate(i, q)
        filtered = self.matched_filter(*derotated)
        if self.record:
            self.sample_trace.append((derotated, filtered))
        self.window_i = self.window_i[1:] + [filtered[0]]
        self.window_q = self.window_q[1:] + [filtered[1]]

        # Each sample advances the timing NCO, which counts symbols in 2^32 units. Every half-symbol
        # boundary it passes places one interpolant between window[1] and window[2]. Late sampling
        # gives a negative Gardner error, so the adjust is subtracted to advance the NCO.
        step = (self.timing_step - self.timing_adjust) % PHASE_MODULUS
        start = self.timing_phase
        end = start + step
        symbols = []
        boundary = (start // HALF_SYMBOL + 1) * HALF_SYMBOL
        while boundary <= end:
            mu = min((boundary - start) >> (31 - MU_BITS), (1 << MU_BITS) - 1)
            point = (farrow(*self.window_i, mu), farrow(*self.window_q, mu))
            if boundary % PHASE_MODULUS:
                self.midpoint = point
            else:
                timing_error = None
                if self.previous is not None and self.midpoint is not None:
                    timing_error = self.timing_update(point)
                carrier_error = self.carrier_update(point)
                soft = self.quantize(point)
                symbols.append(soft)
                if self.record:
                    self.trace.append({"sample": self.samples - 1, "mu": mu, "i": point[0], "q": point[1],
                                       "timing_error": timing_error, "carrier_error": carrier_error,
                                       "timing_adjust": self.timing_adjust,
                                       "carrier_adjust": self.carrier_adjust, "soft": soft})
                self.previous = point
            boundary += HALF_SYMBOL
        self.timing_phase = end % PHASE_MODULUS
        return symbols


# FRAME SYNCHRONIZER
def rotate_hard(hard_i, hard_q, rotation, mask=0xFFFFFFFF):
    """Bit words rotated by rotation * 90 degrees; +90 takes (I, Q) to (-Q, I)."""
    for _ in range(rotation):
        hard_i, hard_q = (~hard_q) & mask, hard_i
    return hard_i, hard_q


def rotate_soft(soft_i, soft_q, rotation):
    for _ in range(rotation):
        soft_i, soft_q = 15 - soft_q, soft_i
    return soft_i, soft_q


def uw_scores(history_i, history_q):
    scores = []
    for rotation in range(4):
        word_i, word_q = rotate_hard(history_i, history_q, rotation)
        scores.append(64 - bin(word_i ^ UW_I).count("1") - bin(word_q ^ UW_Q).count("1"))
    return scores


class FrameSync:
    """Unique-word search over four rotations, then 2048 data symbols a frame, with a flywheel of two
    coasted frames.

    push(soft_i, soft_q) returns events: ("start", seq, rotation, coasted), ("data", index, soft_i,
    soft_q), ("end",) when the open or held frame is released for decoding, ("abort",) when it is
    dropped, and ("lost",) for UW_LOST. halt() stands for an input gap, a stop or a clear.
    """

    def __init__(self, threshold=UW_THRESHOLD):
        self.threshold = threshold
        self.seq = 0
        self.rotation = 0
        self.open = False
        self.halt()

    def push(self, soft_i, soft_q):
        self.history_i = ((self.history_i << 1) | (soft_i >> 3)) & 0xFFFFFFFF
        self.history_q = ((self.history_q << 1) | (soft_q >> 3)) & 0xFFFFFFFF
        self.seen += 1
        events = []
        if self.state == "search":
            if self.seen >= UW_SYMBOLS:
                scores = uw_scores(self.history_i, self.history_q)
                if max(scores) >= self.threshold:
                    self.lock(scores, events)
            return events

        # While a coasted frame is open, every position but the expected one is searched as well.
        if self.coasting and not (self.state == "check" and self.count == UW_SYMBOLS - 1):
            scores = uw_scores(self.history_i, self.history_q)
            if max(scores) >= self.threshold:
                self.lock(scores, events)
                return events

        if self.state == "data":
            events.append(("data", self.count) + rotate_soft(soft_i, soft_q, self.rotation))
            self.count += 1
            if self.count == FRAME_DATA_SYMBOLS:
                # A coasted frame is held until the next UW is judged.
                if not self.coasting:
                    events.append(("end",))
                    self.open = False
                self.state = "check"
                self.count = 0
        else:
            self.count += 1
            if self.count == UW_SYMBOLS:
                self.decide(events)
        return events

    def decide(self, events):
        scores = uw_scores(self.history_i, self.history_q)
        best = max(scores)
        if best >= self.threshold or best >= VERIFY_SCORE:
            if self.open:
                events.append(("end",))
            self.misses = 0
            self.start(self.best_rotation(scores), False, events)
        elif self.misses < FLYWHEEL_FRAMES:
            self.drop(events)
            self.misses += 1
            self.start(self.rotation, True, events)
        else:
            self.drop(events)
            events.append(("lost",))
            self.misses = 0
            self.state = "search"
            self.coasting = False

    def best_rotation(self, scores):
        best = max(scores)
        return self.rotation if scores[self.rotation] == best else scores.index(best)

    def lock(self, scores, events):
        self.drop(events)
        self.misses = 0
        self.start(self.best_rotation(scores), False, events)

    def drop(self, events):
        if self.open:
            events.append(("abort",))
            self.open = False

    def start(self, rotation, coasted, events):
        self.rotation = rotation
        self.state = "data"
        self.count = 0
        self.coasting = coasted
        self.open = True
        events.append(("start", self.seq, rotation, coasted))
        self.seq = (self.seq + 1) & 0x7F

    def halt(self):
        events = []
        self.drop(events)
        self.history_i = 0
        self.history_q = 0
        self.seen = 0
        self.state = "search"
        self.count = 0
        self.misses = 0
        self.coasting = False
        self.open = False
        return events


# RECEIVER
def receive(samples_i, samples_q, frame_configs, carrier_freq=0, timing_step=TIMING_STEP_RESET,
            loop_gains=MODEL_LOOP_GAINS, threshold=UW_THRESHOLD, threshold_changes=(), record=False):
    """Demodulate, synchronize and decode a sample stream.

    Frame k opened uses frame_configs[k]. threshold_changes holds (sample index, UW_THRESHOLD) pairs,
    each taking effect from its sample. Returns a dict with the output entries, the frames opened
    (with their outcome and whether a loss comes before them), the sample indices of each UW_LOST,
    every soft symbol and the sample index at which each was produced.
    """
    demodulator = Demodulator(carrier_freq, timing_step, loop_gains, record)
    sync = FrameSync(threshold)
    changes = sorted(threshold_changes)
    symbols = []
    symbol_samples = []
    frames = []
    entries = []
    lost = []
    current = None
    loss = False
    for index in range(len(samples_i)):
        while changes and changes[0][0] <= index:
            sync.threshold = changes.pop(0)[1]
        for soft in demodulator.push(int(samples_i[index]), int(samples_q[index])):
            symbols.append(soft)
            symbol_samples.append(index)
            for event in sync.push(*soft):
                if event[0] == "start":
                    current = {"seq": event[1], "rotation": event[2], "coasted": event[3],
                               "uw_end_symbol": len(symbols) - 1, "uw_end_sample": index, "data": [],
                               "complete": False, "outcome": None, "loss_before": loss and bool(frames)}
                    frames.append(current)
                    loss = False
                elif event[0] == "data":
                    current["data"].append(event[2:])
                elif event[0] == "end":
                    current["complete"] = True
                    current["outcome"] = "released"
                    number = len(frames) - 1
                    if number < len(frame_configs):
                        current["config"] = frame_configs[number]
                        entries.extend(decode_frame(current["data"], frame_configs[number], current["seq"]))
                elif event[0] == "abort":
                    current["outcome"] = "aborted"
                    loss = True
                elif event[0] == "lost":
                    lost.append(index)
                    loss = True
    return {"entries": entries, "frames": frames, "lost": lost, "symbols": symbols,
            "symbol_samples": symbol_samples, "trace": demodulator.trace,
            "sample_trace": demodulator.sample_trace}


# TEST CASES
LEAD_IN_SYMBOLS = 320
TAIL_SYMBOLS = 48
CASE_FRAMES = 4
ES_N0_DB = 18.0
SAMPLE_SCALE = 150.0


def _uniform_config(nibble):
    return channel_config([(nibble >> 3, nibble & 7)] * CHANNELS)


def _case_configs(name):
    if name == "workload":
        return [_uniform_config(0xC)] * CASE_FRAMES
    if name == "rates":
        return [channel_config([(1, c % 5) for c in range(CHANNELS)])] * CASE_FRAMES
    if name == "stop":
        return [_uniform_config(0x8)] * CASE_FRAMES
    if name == "config":
        changed = channel_config([(0 if c in (5, 11) else 1, (c + 2) % 5) for c in range(CHANNELS)])
        return [_uniform_config(0xC)] * 2 + [changed] * 2
    if name == "reset":
        return [_uniform_config(0xA)] * CASE_FRAMES
    if name == "weak":
        return [_uniform_config(0x8)] * CASE_FRAMES
    if name == "blocker":
        return [_uniform_config(0x8)] * 2
    raise KeyError(name)


CASE_NAMES = ("workload", "rates", "stop", "config", "reset")

# A weak, noisy signal at rate 1/2. Its hard decisions have errors, so it stays out of CASE_NAMES
# and their symbol checks, and is written only if the model decodes it. The longer lead-in lets the
# loops settle before the first unique word at this level.
#
# The blocker case is a rate-1/2 signal at 5 LSB per unit amplitude, 300 kHz off the nominal carrier,
# beside a tone of 490 LSB (37 dB above the signal). The host writes CARRIER_FREQ for the 300 kHz,
# which puts the derotated tone at 5.4 MHz (0.375 of the sample rate), in the stop band of the
# matched filter. The tone slows the model's acquisition, so the lead-in is 640 symbols.
WEAK_CASES = {"weak": {"es_n0_db": 4.5, "scale": 12.0, "lead_in": 1280},
              "blocker": {"es_n0_db": 25.0, "scale": 5.0, "lead_in": 640, "carrier_hz": 300e3,
                          "frequency_hz": 300.5e3, "tone_hz": 5.7e6, "tone_lsb": 490.0}}


# Cases of the flywheel. A case with a base takes that case's channel, payloads and noise, and differs
# from it only as given. A case without one has "frames" frames of its own, at the rates of the rates
# case when "rates" is set. "scores" sets the best-rotation score of a frame's UW by inverting some of its
# bits, "rotations" turns the transmitted symbols by quarter turns from a frame's UW on, "fades" takes
# the signal away (the noise stays) from a symbol to another, each given as (frame, offset from its UW),
# and "tail" is the number of random symbols after the last frame. "thresholds" gives the host's
# UW_THRESHOLD writes as (frame, samples after the end of its UW, value). "expect" is the outcome that
# the 1.3 rules give: the sequence number of every frame that is decoded, None for one that is lost,
# and "lost" the number of UW_LOST reports.
#
# reset_coast: frame 1 coasts and is released by frame 2.
# config_coast: frame 2, the first with the new configuration, coasts. After the last frame the tail
#   coasts twice and reports UW_LOST on its third check.
# flywheel: frame 1 at 47 and frame 2 at 36 miss, frame 3 at 57 is accepted and releases frame 2. A fade
#   takes the UWs of frames 4 to 6 (UW_LOST on the third), search finds frame 7, frame 8 at 40 coasts
#   after that lock, and frame 9 at 48, turned by half a turn, releases it. With UW_THRESHOLD at 40
#   frame 10 is accepted at 44, and the tail coasts.
FLYWHEEL_CASES = {
    "reset_coast": {"base": "reset", "scores": {1: 40},
                    "expect": {0: 0, 1: 1, 2: 2, 3: 3}, "lost": 0},
    "config_coast": {"base": "config", "scores": {2: 40}, "tail": 2 * FRAME_SYMBOLS + 96,
                     "expect": {0: 0, 1: 1, 2: 2, 3: 3}, "lost": 1},
    "flywheel": {"frames": 11, "rates": True, "scores": {1: 47, 2: 36, 3: 57, 8: 40, 9: 48, 10: 44},
                 "rotations": {9: 2}, "fades": [((4, 0), (7, -400))],
                 "thresholds": [(9, 300, 40), (10, 300, UW_THRESHOLD)],
                 "expect": {0: 0, 1: None, 2: 2, 3: 3, 4: None, 5: None, 6: None, 7: 6, 8: 7, 9: 8, 10: 9},
                 "lost": 1},
}


def _uw_words(bits):
    """Hard-decision words of 32 symbols, the first symbol in bit 31."""
    word_i = word_q = 0
    for bit_i, bit_q in bits:
        word_i = (word_i << 1) | int(bit_i)
        word_q = (word_q << 1) | int(bit_q)
    return word_i, word_q


def scored_uw(score, key):
    """UW symbols with bits inverted so that the unrotated score is the best of the four."""
    if score == 2 * UW_SYMBOLS:
        return uw_bits()
    for attempt in range(256):
        order = np.argsort(Random(*key, attempt).raw(2 * UW_SYMBOLS))
        flat = uw_bits().reshape(-1)
        flat[order[:2 * UW_SYMBOLS - score]] ^= 1
        bits = flat.reshape(UW_SYMBOLS, 2)
        scores = uw_scores(*_uw_words(bits))
        if scores[0] == score and max(scores[1:]) < score:
            return bits
    raise ValueError("no UW of score %d" % score)


def rotate_bits(bits, rotation):
    """Symbol bits turned by rotation quarter turns, as rotate_hard turns words."""
    bits = np.array(bits)
    for _ in range(rotation % 4):
        bits = np.stack((1 - bits[:, 1], bits[:, 0]), axis=1)
    return bits


def generate_case(name):
    """Transmitted stream, samples and expected output of one vector case.

    The stream is a random lead-in (320 symbols, or the weak case's own), the case's frames and 48
    random tail symbols that flush the filters. The tail holds no unique word, so a testbench that
    replays the file sees the synchronizer coast at the end and find frame 0 again after the
    lead-in.
    """
    variant = FLYWHEEL_CASES.get(name, {})
    base = variant.get("base", name)
    key = (CASE_NAMES + tuple(WEAK_CASES) + tuple(FLYWHEEL_CASES)).index(base) + 1
    setting = {"es_n0_db": ES_N0_DB, "scale": SAMPLE_SCALE, "lead_in": LEAD_IN_SYMBOLS, "tail": TAIL_SYMBOLS}
    setting.update(WEAK_CASES.get(base, {}))
    setting.update(variant)
    if "frames" in variant:
        nibble_rates = channel_config([(1, c % 5) for c in range(CHANNELS)])
        configs = [nibble_rates if variant.get("rates") else _uniform_config(0x8)] * variant["frames"]
    else:
        configs = _case_configs(base)
    draw = Random(key, 0).uniform(2)
    channel = {
        "delay": 0.1 + 0.3 * float(draw[0]),
        "rate_offset_ppm": 20.0 if key % 2 else -20.0,
        "frequency_hz": setting.get("frequency_hz", 500.0 if key % 2 else -500.0),
        "phase": 2.0 * math.pi * float(draw[1]),
        "es_n0_db": setting["es_n0_db"],
        "scale": setting["scale"],
        "tone_hz": setting.get("tone_hz", 0.0),
        "tone_lsb": setting.get("tone_lsb", 0.0),
    }
    carrier_freq = int(round(setting.get("carrier_hz", 0.0) / SAMPLE_RATE_HZ * PHASE_MODULUS)) % PHASE_MODULUS

    lead_in = setting["lead_in"]
    tail = setting["tail"]
    scores = setting.get("scores", {})
    pieces = [Random(key, 1).bits(2 * lead_in).reshape(lead_in, 2)]
    payloads = []
    for frame in range(len(configs)):
        blocks = []
        frame_payloads = []
        for c in range(CHANNELS):
            enable, rate = channel_setting(configs[frame], c)
            payload = Random(key, 2, frame, c).bytes(payload_bytes(rate))
            frame_payloads.append(payload)
            blocks.append(encode_block_bits(payload, rate))
        payloads.append(frame_payloads)
        pieces.append(scored_uw(scores.get(frame, 2 * UW_SYMBOLS), (key, 5, frame)))
        pieces.append(interleave(blocks))
    pieces.append(Random(key, 3).bits(2 * tail).reshape(tail, 2))
    symbols = np.concatenate(pieces)

    uw_starts = [lead_in + frame * FRAME_SYMBOLS for frame in range(len(configs))]
    frames_end = lead_in + len(configs) * FRAME_SYMBOLS
    rotation = 0
    for frame in range(len(configs)):
        rotation += setting.get("rotations", {}).get(frame, 0)
        end = uw_starts[frame + 1] if frame + 1 < len(configs) else len(symbols)
        symbols[uw_starts[frame]:end] = rotate_bits(symbols[uw_starts[frame]:end], rotation)
    _check_no_false_uw(symbols, uw_starts)
    gain = np.ones(len(symbols))
    for (first_frame, first_offset), (last_frame, last_offset) in setting.get("fades", []):
        gain[uw_starts[first_frame] + first_offset:uw_starts[last_frame] + last_offset] = 0.0

    samples_i, samples_q, peak = transmit(symbols, channel, Random(key, 4), gain)
    uw_samples = [sample_of_symbol(start, channel["delay"], channel["rate_offset_ppm"])
                  for start in uw_starts]
    thresholds = [(uw_samples[frame] + 2 * UW_SYMBOLS + offset, value)
                  for frame, offset, value in setting.get("thresholds", [])]

    entries = []
    for frame, config in enumerate(configs):
        for c in range(CHANNELS):
            enable, rate = channel_setting(config, c)
            if enable:
                entries.extend(packet_entries(c, frame, 0, payloads[frame][c]))

    return {"name": name, "configs": configs, "channel": channel, "symbols": symbols,
            "uw_starts": uw_starts, "frames_end": frames_end, "uw_samples": uw_samples, "samples_i": samples_i,
            "samples_q": samples_q, "peak": peak, "entries": entries, "payloads": payloads,
            "carrier_freq": carrier_freq, "thresholds": thresholds, "gain": gain}


def flywheel_outcome(case, result):
    """Differences between a receive() result and a flywheel case's expected outcome."""
    variant = FLYWHEEL_CASES[case["name"]]
    problems = []
    released = {}
    for frame in result["frames"]:
        if frame["outcome"] != "released":
            continue
        matches = [k for k, start in enumerate(case["uw_samples"])
                   if 0 <= frame["uw_end_sample"] - start - 2 * UW_SYMBOLS + 2 <= 40]
        if len(matches) != 1:
            problems.append("frame seq %d released at sample %d, at no UW of the case"
                            % (frame["seq"], frame["uw_end_sample"]))
        else:
            released[matches[0]] = frame["seq"]
    for frame, seq in sorted(variant["expect"].items()):
        if released.get(frame) != seq:
            problems.append("frame %d: expected %s, the model gives %s"
                            % (frame, "seq %d" % seq if seq is not None else "lost",
                               "seq %d" % released[frame] if frame in released else "lost"))
    if len(result["lost"]) != variant["lost"]:
        problems.append("%d UW_LOST reports, expected %d" % (len(result["lost"]), variant["lost"]))

    # Released frames decode exactly, with their own sequence numbers.
    expected = []
    for frame, config in enumerate(case["configs"]):
        if released.get(frame) is None:
            continue
        for c in range(CHANNELS):
            enable, rate = channel_setting(config, c)
            if enable:
                expected.extend(packet_entries(c, released[frame], 0, case["payloads"][frame][c]))
    errors = sum(1 for got, want in zip(result["entries"], expected) if got != want)
    errors += abs(len(result["entries"]) - len(expected))
    if errors:
        problems.append("%d output bytes differ from the released frames' packets" % errors)
    return problems


def case_frame_soft(case, frame):
    """Noise-free soft values (0 or 15) of a generated case's frame, for decoder tests."""
    start = case["uw_starts"][frame] + UW_SYMBOLS
    return 15 * case["symbols"][start:start + FRAME_DATA_SYMBOLS]


def _check_no_false_uw(symbols, uw_starts):
    """The stream, replayed, must not hold a unique word in any rotation away from the real ones."""
    expected = {start + UW_SYMBOLS - 1 for start in uw_starts}
    history_i = history_q = 0
    for index, (bit_i, bit_q) in enumerate(np.concatenate((symbols, symbols[:UW_SYMBOLS - 1]))):
        history_i = ((history_i << 1) | int(bit_i)) & 0xFFFFFFFF
        history_q = ((history_q << 1) | int(bit_q)) & 0xFFFFFFFF
        if index >= UW_SYMBOLS - 1 and index not in expected:
            if max(uw_scores(history_i, history_q)) >= UW_THRESHOLD:
                raise ValueError("false unique word ending at symbol %d" % index)


# VECTOR FILES
def samples_lines(samples_i, samples_q):
    return ["%05x" % (((int(q) & 0x3FF) << 10) | (int(i) & 0x3FF)) for i, q in zip(samples_i, samples_q)]


def packets_lines(entries):
    return ["%04x" % entry for entry in entries]


def frames_lines(uw_samples, configs):
    return ["%08x %016x" % (sample, config) for sample, config in zip(uw_samples, configs)]


def read_hex(path, pattern_digits):
    """Data lines of a vector file; the first line must be a // comment, and every other line
    must hold exactly the given hex field widths."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not lines[0].startswith("//"):
        raise ValueError("%s: first line is not a // comment" % path)
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(" ")
        if len(fields) != len(pattern_digits) or any(
                len(field) != digits or any(ch not in "0123456789abcdef" for ch in field)
                for field, digits in zip(fields, pattern_digits)):
            raise ValueError("%s:%d: cannot parse '%s'" % (path, number, line))
        rows.append([int(field, 16) for field in fields])
    return rows


def read_case(directory, name):
    samples = read_hex("%s/%s.samples.hex" % (directory, name), (5,))
    packets = read_hex("%s/%s.packets.hex" % (directory, name), (4,))
    frames = read_hex("%s/%s.frames.hex" % (directory, name), (8, 16))

    def signed(value):
        return value - 1024 if value & 0x200 else value

    samples_i = np.array([signed(word & 0x3FF) for (word,) in samples], dtype=np.int64)
    samples_q = np.array([signed(word >> 10) for (word,) in samples], dtype=np.int64)
    return {"samples_i": samples_i, "samples_q": samples_q,
            "entries": [word for (word,) in packets],
            "uw_samples": [row[0] for row in frames], "configs": [row[1] for row in frames]}


def _main(arguments):
    if len(arguments) == 3 and arguments[0] == "receive":
        case = read_case(arguments[1], arguments[2])
        result = receive(case["samples_i"], case["samples_q"], case["configs"])
        for frame in result["frames"]:
            print("// frame seq %d rotation %d uw end sample %d%s"
                  % (frame["seq"], frame["rotation"], frame["uw_end_sample"],
                     "" if frame["complete"] else " incomplete"))
        print("\n".join(packets_lines(result["entries"])))
        return 0
    print("usage: wigeon_model.py receive CASE_DIRECTORY NAME", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(_main(sys.argv[1:]))
