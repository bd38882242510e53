import math

CHANNELS = 512
WORDS = 8
PROFILES = 8
PROFILE_TERMS = 7
TABLE_WORDS = 1024

TWO_PI = 6588397
NEWTON_TWO = 1 << 23
AMPLITUDE_FLOOR = 256
AMPLITUDE_MAX = (1 << 23) - 1
LOCK_COUNT_MAX = 15
FREQUENCY_LOCK_COUNT = 4
PHASE_LOCK_COUNT = 12
RECIPROCAL_FLOOR = 256

DEFAULT_P00 = 1 << 33
DEFAULT_P11 = 1 << 36
DEFAULT_P22 = 1 << 36


def _round_div(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


QUARTER_SINE = [int(math.floor(32768.0 * math.sin(2.0 * math.pi * k / 256.0) + 0.5)) for k in range(65)]
SEED_BITS = 6
SEED = [_round_div(4096 * 128, 129 + 2 * j) for j in range(1 << SEED_BITS)]


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, width):
    return max(0, min((1 << width) - 1, value))


def wrap_unsigned(value, width):
    return value & ((1 << width) - 1)


def wrap_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_signed(value, width):
    return wrap_signed(value, width)


def view(value, shift):
    return saturate(value >> shift, 24)


def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


# register file of one update: width and how a result is stored
REGISTERS = {
    "channel": (9, "raw"),
    "corr_i": (20, "raw"),
    "corr_q": (20, "raw"),
    "tag": (15, "raw"),
    "profile": (3, "raw"),
    "lock_count": (4, "raw"),
    "amplitude": (23, "raw"),
    "phase": (16, "wrap"),
    "frequency": (32, "sat"),
    "rate": (16, "sat"),
    "p00": (40, "sat"),
    "p01": (40, "sat"),
    "p02": (40, "sat"),
    "p11": (40, "sat"),
    "p12": (40, "sat"),
    "p22": (40, "sat"),
    "q00": (24, "raw"),
    "q01": (24, "raw"),
    "q02": (24, "raw"),
    "q11": (24, "raw"),
    "q12": (24, "raw"),
    "q22": (24, "raw"),
    "noise_term": (24, "raw"),
    "magnitude": (23, "raw"),
    "amplitude_norm": (24, "raw"),
    "zi": (40, "raw"),
    "zq": (40, "raw"),
    "norm_shift": (4, "raw"),
    "noise": (40, "raw"),
    "amplitude_next": (23, "raw"),
    "phase_pred": (16, "wrap"),
    "frequency_pred": (32, "sat"),
    "residual": (16, "raw"),
    "cosine": (17, "raw"),
    "sine": (17, "raw"),
    "b00": (40, "sat"),
    "b01": (40, "sat"),
    "b02": (40, "sat"),
    "b11": (40, "sat"),
    "b12": (40, "sat"),
    "mc": (24, "sat"),
    "ms": (24, "sat"),
    "hi": (24, "sat"),
    "hq": (24, "sat"),
    "ni0": (40, "sat"),
    "nq0": (40, "sat"),
    "ni": (40, "sat"),
    "nq": (40, "sat"),
    "hhi": (24, "sat"),
    "hhq": (24, "sat"),
    "lock_p": (40, "sat"),
    "lock_q": (40, "sat"),
    "lock_count_next": (4, "raw"),
    "frequency_lock": (1, "raw"),
    "phase_lock": (1, "raw"),
    "s": (40, "sat"),
    "mantissa": (24, "raw"),
    "exponent": (6, "raw"),
    "seed": (24, "raw"),
    "t": (24, "sat"),
    "y": (24, "sat"),
    "g0": (24, "sat"),
    "g1": (24, "sat"),
    "g2": (24, "sat"),
    "k0": (24, "sat"),
    "k1": (24, "sat"),
    "k2": (24, "sat"),
    "phase_step": (24, "sat"),
    "residual_q": (24, "sat"),
    "frequency_word": (32, "sat"),
    "phase_correction": (16, "swrap"),
}


def store(name, value):
    width, mode = REGISTERS[name]
    if mode == "sat":
        return saturate(value, width)
    if mode == "wrap":
        return wrap_unsigned(value, width)
    if mode == "swrap":
        return wrap_signed(value, width)
    return value


class Operand:
    def __init__(self, register, shift=0):
        self.register = register
        self.shift = shift

    def value(self, regs):
        return view(regs[self.register], self.shift)


class Op:
    unit = ""
    latency = 1

    def __init__(self, name, dst):
        self.name = name
        self.dst = dst

    def reads(self):
        return []

    def late_reads(self):
        return []

    def writes(self):
        return list(self.dst)


class Lane(Op):
    """Multiply on a lane: dst = addend + round(+-a * b / 2^shift)."""

    unit = "lane"
    latency = 3

    def __init__(self, name, dst, a, b, shift, negate=False, addend=None, exponent_bias=None):
        super().__init__(name, (dst,))
        self.a = a
        self.b = b
        self.shift = shift
        self.negate = negate
        self.addend = addend
        self.exponent_bias = exponent_bias

    def reads(self):
        names = []
        for operand in (self.a, self.b):
            if isinstance(operand, Operand):
                names.append(operand.register)
        if self.exponent_bias is not None:
            names.append("exponent")
        return names

    def late_reads(self):
        if isinstance(self.addend, str):
            return [self.addend]
        return []

    def shift_amount(self, regs):
        if self.exponent_bias is None:
            return self.shift
        return regs["exponent"] - self.exponent_bias

    def execute(self, regs):
        a = self.a.value(regs) if isinstance(self.a, Operand) else self.a
        b = self.b.value(regs) if isinstance(self.b, Operand) else self.b
        product = a * b
        if self.negate:
            product = -product
        scaled = round_shift(product, self.shift_amount(regs))
        if isinstance(self.addend, str):
            addend = regs[self.addend]
        elif self.addend is None:
            addend = 0
        else:
            addend = self.addend
        regs[self.dst[0]] = store(self.dst[0], addend + scaled)


class Add(Op):
    """Adder: dst = round((sum of +-term << left) / 2^shift)."""

    unit = "add"

    def __init__(self, name, dst, terms, shift=0):
        super().__init__(name, (dst,))
        self.terms = terms
        self.shift = shift

    def reads(self):
        return [term[0] for term in self.terms]

    def execute(self, regs):
        total = 0
        for register, left, sign in self.terms:
            total += sign * (regs[register] << left)
        regs[self.dst[0]] = store(self.dst[0], round_shift(total, self.shift))


class Unit(Op):
    """A fixed-function unit of one cycle."""

    def __init__(self, name, unit, dst, srcs, function):
        super().__init__(name, dst)
        self.unit = unit
        self.srcs = srcs
        self.function = function

    def reads(self):
        return list(self.srcs)

    def execute(self, regs):
        results = self.function(*[regs[name] for name in self.srcs])
        for name, value in zip(self.dst, results):
            regs[name] = store(name, value)


class Read(Op):
    """State memory read: the port is used at the op's cycle, the fields are readable three cycles later."""

    unit = "mem"
    latency = 3

    def __init__(self, name, word, fields):
        super().__init__(name, tuple(field[0] for field in fields))
        self.word = word
        self.fields = fields

    def reads(self):
        return ["channel"]

    def execute(self, regs, words):
        data = words[self.word]
        for register, low, width, signed in self.fields:
            value = (data >> low) & ((1 << width) - 1)
            if signed:
                value = to_signed(value, width)
            regs[register] = value


class Write(Op):
    """State memory write: the data are taken one cycle before the port cycle."""

    unit = "mem"
    latency = 1

    def __init__(self, name, word, srcs, function):
        super().__init__(name, ())
        self.word = word
        self.srcs = srcs
        self.function = function

    def reads(self):
        return ["channel"] + list(self.srcs)

    def data(self, regs):
        return self.function(*[regs[name] for name in self.srcs]) & ((1 << 64) - 1)


class ProfileRead(Op):
    """Profile term read: prof_valid at the op's cycle, the term is readable two cycles later."""

    unit = "profile"
    latency = 2

    def __init__(self, name, term, dst):
        super().__init__(name, (dst,))
        self.term = term

    def reads(self):
        return ["profile"]

    def execute(self, regs, terms):
        value = terms[self.term] & 0xFFFFFF
        if self.dst[0] != "noise_term":
            value = to_signed(value, 24)
        regs[self.dst[0]] = value


class Output(Op):
    """Command or observation pulse, driven in the cycle after the op."""

    latency = 1

    def __init__(self, name, port, srcs, function):
        super().__init__(name, ())
        self.unit = port
        self.srcs = srcs
        self.function = function

    def reads(self):
        return list(self.srcs)

    def data(self, regs):
        return self.function(*[regs[name] for name in self.srcs])


def magnitude(in_phase, quadrature):
    larger = max(abs(in_phase), abs(quadrature))
    smaller = min(abs(in_phase), abs(quadrature))
    return (min(AMPLITUDE_MAX, 16 * larger + 6 * smaller),)


def normalize(amplitude, in_phase, quadrature):
    amplitude = max(amplitude, AMPLITUDE_FLOOR)
    shift = 22 - (amplitude.bit_length() - 1)
    return (amplitude << shift, in_phase << (shift + 4), quadrature << (shift + 4), shift)


def normalize_noise(noise, shift):
    return (saturate(round_shift(noise << (2 * shift), 2), 40),)


def amplitude_update(amplitude, measured):
    amplitude = max(amplitude, AMPLITUDE_FLOOR)
    updated = amplitude + ((measured - amplitude + 16) >> 5)
    return (max(AMPLITUDE_FLOOR, min(AMPLITUDE_MAX, updated)),)


def trig(phase):
    index = ((phase + 128) >> 8) & 255
    table_phase = (index << 8) & 0xFFFF
    residual = wrap_signed(phase - table_phase, 16)
    quadrant = index >> 6
    k = index & 63
    low = QUARTER_SINE[k]
    high = QUARTER_SINE[64 - k]
    sine, cosine = [(low, high), (high, -low), (-low, -high), (-high, low)][quadrant]
    return (residual, cosine, sine)


def reciprocal(variance):
    if variance <= 0:
        return (0, 8, 0)
    variance = max(variance, RECIPROCAL_FLOOR)
    exponent = variance.bit_length() - 1
    if exponent >= 22:
        mantissa = variance >> (exponent - 22)
    else:
        mantissa = variance << (22 - exponent)
    seed = SEED[(mantissa >> 16) & ((1 << SEED_BITS) - 1)] << 10
    return (mantissa, exponent, seed)


def lock_update(in_phase, quadrature, count):
    passed = in_phase > 0 and 2 * abs(quadrature) <= in_phase
    if passed:
        count = min(count + 1, LOCK_COUNT_MAX)
    else:
        count = max(count - 1, 0)
    return (count, int(count >= FREQUENCY_LOCK_COUNT), int(count >= PHASE_LOCK_COUNT))


def sign_extend_64(value):
    return value & ((1 << 64) - 1)


def state_word(phase, frequency, rate):
    return ((phase & 0xFFFF) << 48) | ((frequency & 0xFFFFFFFF) << 16) | (rate & 0xFFFF)


def amplitude_word(amplitude, count, profile):
    return (amplitude << 24) | (count << 8) | profile


def command_word(channel, frequency_word, correction, tag, frequency_lock, phase_lock):
    return ((channel << 55) | ((frequency_word & 0xFFFFFFFF) << 23) | ((correction & 0xFFFF) << 7)
            | ((tag & 0x1F) << 2) | (frequency_lock << 1) | phase_lock)


def variance_word(p00, p11, phase_lock, tag):
    phase_field = saturate_unsigned(p00 >> 8, 24)
    frequency_field = saturate_unsigned(p11 >> 6, 24)
    return (phase_field << 40) | (frequency_field << 16) | (phase_lock << 15) | tag


def _scalar_update(suffix, gradient, innovation):
    """Lane operations of one scalar update (I or Q), after its innovation."""
    hh = "hh" + suffix
    if suffix == "i":
        phase_correction = Lane("phase_step", "phase_step", Operand("k0"), Operand(innovation, 4), 23)
    else:
        phase_correction = Lane("phase_q", "phase", Operand("k0"), Operand(innovation, 4), 23, addend="phase")
    return [
        Lane("s_" + suffix, "s", Operand(hh), Operand("p00", 11), 14, addend="noise"),
        Unit("reciprocal_" + suffix, "reciprocal", ("mantissa", "exponent", "seed"), ("s",), reciprocal),
        Lane("t_" + suffix, "t", Operand("mantissa"), Operand("seed"), 22, negate=True, addend=NEWTON_TWO),
        Lane("y_" + suffix, "y", Operand("seed"), Operand("t"), 22),
        Lane("g0_" + suffix, "g0", Operand("p00", 11), Operand(gradient), 23),
        Lane("g1_" + suffix, "g1", Operand("p01", 12), Operand(gradient), 23),
        Lane("g2_" + suffix, "g2", Operand("p02", 12), Operand(gradient), 23),
        Lane("k0_" + suffix, "k0", Operand("g0"), Operand("y"), 0, exponent_bias=4),
        Lane("k1_" + suffix, "k1", Operand("g1"), Operand("y"), 0, exponent_bias=4),
        Lane("k2_" + suffix, "k2", Operand("g2"), Operand("y"), 0, exponent_bias=3),
        phase_correction,
        Lane("frequency_" + suffix, "frequency", Operand("k1"), Operand(innovation, 4), 16,
             addend="frequency_pred" if suffix == "i" else "frequency"),
        Lane("rate_" + suffix, "rate", Operand("k2"), Operand(innovation, 4), 21, addend="rate"),
        Lane("p00_" + suffix, "p00", Operand("k0"), Operand("g0"), 6, negate=True, addend="p00"),
        Lane("p01_" + suffix, "p01", Operand("k0"), Operand("g1"), 5, negate=True, addend="p01"),
        Lane("p02_" + suffix, "p02", Operand("k0"), Operand("g2"), 5, negate=True, addend="p02"),
        Lane("p11_" + suffix, "p11", Operand("k1"), Operand("g1"), 4, negate=True, addend="p11"),
        Lane("p12_" + suffix, "p12", Operand("k1"), Operand("g2"), 4, negate=True, addend="p12"),
        Lane("p22_" + suffix, "p22", Operand("k2"), Operand("g2"), 3, negate=True, addend="p22"),
    ]


def _build_ops():
    ops = [
        Read("read7", 7, [("profile", 0, 3, False), ("lock_count", 8, 4, False), ("amplitude", 24, 23, False)]),
        Read("read0", 0, [("phase", 48, 16, False), ("frequency", 16, 32, True), ("rate", 0, 16, True)]),
        Read("read1", 1, [("p00", 0, 40, True)]),
        Read("read2", 2, [("p01", 0, 40, True)]),
        Read("read3", 3, [("p02", 0, 40, True)]),
        Read("read4", 4, [("p11", 0, 40, True)]),
        Read("read5", 5, [("p12", 0, 40, True)]),
        Read("read6", 6, [("p22", 0, 40, True)]),
        Unit("magnitude", "magnitude", ("magnitude",), ("corr_i", "corr_q"), magnitude),
        Unit("normalize", "normalize", ("amplitude_norm", "zi", "zq", "norm_shift"), ("amplitude", "corr_i", "corr_q"), normalize),
        ProfileRead("profile0", 0, "q00"),
        ProfileRead("profile1", 1, "q01"),
        ProfileRead("profile2", 2, "q02"),
        ProfileRead("profile3", 3, "q11"),
        ProfileRead("profile4", 4, "q12"),
        ProfileRead("profile5", 5, "q22"),
        ProfileRead("profile6", 6, "noise_term"),
        Unit("normalize_noise", "normalize_noise", ("noise",), ("noise_term", "norm_shift"), normalize_noise),
        Unit("amplitude", "amplitude", ("amplitude_next",), ("amplitude", "magnitude"), amplitude_update),

        # prediction over one epoch
        Add("phase_pred", "phase_pred", [("phase", 9, 1), ("frequency", 1, 1), ("rate", 0, 1)], 9),
        Add("frequency_pred", "frequency_pred", [("frequency", 0, 1), ("rate", 0, 1)]),
        Unit("trig", "trig", ("residual", "cosine", "sine"), ("phase_pred",), trig),
        Add("b11", "b11", [("p11", 6, 1), ("p12", 0, 1)], 6),
        Add("b12", "b12", [("p12", 6, 1), ("p22", 0, 1)], 6),
        Add("b02", "b02", [("p02", 9, 1), ("p12", 7, 1), ("p22", 0, 1)], 9),
        Add("b01", "b01", [("p01", 9, 1), ("p11", 7, 1), ("p12", 0, 1)], 9),
        Add("b00", "b00", [("p00", 9, 1), ("p01", 7, 1), ("p02", 0, 1)], 9),
        Add("pred_p22", "p22", [("p22", 0, 1), ("q22", 4, 1)]),
        Add("pred_p12", "p12", [("b12", 0, 1), ("q12", 0, 1)]),
        Add("pred_p11", "p11", [("b11", 6, 1), ("b12", 0, 1), ("q11", 2, 1)], 6),
        Add("pred_p02", "p02", [("b02", 0, 1), ("q02", 2, 1)]),
        Add("pred_p01", "p01", [("b01", 6, 1), ("b02", 0, 1), ("q01", 4, 1)], 6),
        Add("pred_p00", "p00", [("b00", 9, 1), ("b01", 7, 1), ("b02", 0, 1), ("q00", 9, 1)], 9),

        # measurement prediction and innovations about the predicted phase
        Lane("mc", "mc", Operand("amplitude_norm"), Operand("cosine"), 15),
        Lane("ms", "ms", Operand("amplitude_norm"), Operand("sine"), 15),
        Lane("hi", "hi", Operand("ms"), TWO_PI, 23, negate=True),
        Lane("hq", "hq", Operand("mc"), TWO_PI, 23),
        Add("ni0", "ni0", [("zi", 0, 1), ("mc", 0, -1)]),
        Add("nq0", "nq0", [("zq", 0, 1), ("ms", 0, -1)]),
        Lane("ni", "ni", Operand("hi"), Operand("residual"), 13, negate=True, addend="ni0"),
        Lane("hhi", "hhi", Operand("hi"), Operand("hi"), 23),
        Lane("hhq", "hhq", Operand("hq"), Operand("hq"), 23),

        # lock test on the raw correlation
        Lane("lock_p_c", "lock_p", Operand("corr_i"), Operand("cosine"), 15),
        Lane("lock_p_s", "lock_p", Operand("corr_q"), Operand("sine"), 15, addend="lock_p"),
        Lane("lock_q_c", "lock_q", Operand("corr_q"), Operand("cosine"), 15),
        Lane("lock_q_s", "lock_q", Operand("corr_i"), Operand("sine"), 15, negate=True, addend="lock_q"),
        Unit("lock", "lock", ("lock_count_next", "frequency_lock", "phase_lock"), ("lock_p", "lock_q", "lock_count"), lock_update),
    ]
    ops += _scalar_update("i", "hi", "ni")
    ops += [
        Add("phase_i", "phase", [("phase_pred", 0, 1), ("phase_step", 0, 1)]),
        Add("residual_q", "residual_q", [("residual", 0, 1), ("phase_step", 0, 1)]),
        Lane("nq", "nq", Operand("hq"), Operand("residual_q"), 13, negate=True, addend="nq0"),
    ]
    ops += _scalar_update("q", "hq", "nq")
    ops += [
        Add("frequency_word", "frequency_word", [("frequency", 0, 1), ("rate", 0, 1)]),
        Add("phase_correction", "phase_correction", [("phase", 0, 1), ("phase_pred", 0, -1)]),
        Output("cmd", "cmd", ("channel", "frequency_word", "phase_correction", "tag", "frequency_lock", "phase_lock"), command_word),
        Output("obs0", "obs", ("phase", "frequency", "rate"), state_word),
        Output("obs1", "obs", ("p00", "p11", "phase_lock", "tag"), variance_word),
        Write("write7", 7, ("amplitude_next", "lock_count_next", "profile"), amplitude_word),
        Write("write0", 0, ("phase", "frequency", "rate"), state_word),
        Write("write1", 1, ("p00",), sign_extend_64),
        Write("write2", 2, ("p01",), sign_extend_64),
        Write("write3", 3, ("p02",), sign_extend_64),
        Write("write4", 4, ("p11",), sign_extend_64),
        Write("write5", 5, ("p12",), sign_extend_64),
        Write("write6", 6, ("p22",), sign_extend_64),
    ]
    return ops


OPS = _build_ops()


def parse_correlation(corr_word):
    channel = (corr_word >> 55) & 0x1FF
    in_phase = to_signed((corr_word >> 35) & 0xFFFFF, 20)
    quadrature = to_signed((corr_word >> 15) & 0xFFFFF, 20)
    tag = corr_word & 0x7FFF
    return channel, in_phase, quadrature, tag


def correlation_word(channel, in_phase, quadrature, tag):
    return (((channel & 0x1FF) << 55) | ((in_phase & 0xFFFFF) << 35) | ((quadrature & 0xFFFFF) << 15)
            | (tag & 0x7FFF))


def run_update(words, corr_word, profile_terms):
    """Execute every operation in program order; returns the register file and the port values."""
    channel, in_phase, quadrature, tag = parse_correlation(corr_word)
    regs = {"channel": channel, "corr_i": in_phase, "corr_q": quadrature, "tag": tag}
    new_words = list(words)
    outputs = {}
    for op in OPS:
        if isinstance(op, Read):
            op.execute(regs, words)
        elif isinstance(op, ProfileRead):
            op.execute(regs, profile_terms)
        elif isinstance(op, Write):
            new_words[op.word] = op.data(regs)
        elif isinstance(op, Output):
            outputs[op.name] = op.data(regs)
        else:
            op.execute(regs)
    return regs, new_words, outputs


def update(words, corr_word, profile_terms):
    """One filter update: (new_words[8], cmd_word, obs_word0, obs_word1)."""
    _, new_words, outputs = run_update(words, corr_word, profile_terms)
    return new_words, outputs["cmd"], outputs["obs0"], outputs["obs1"]


def default_words(word7):
    """The state that bulk initialization writes, with word 7 given by software."""
    return [0, DEFAULT_P00, 0, 0, DEFAULT_P11, 0, DEFAULT_P22, word7 & ((1 << 64) - 1)]


def observation_address(channel, beat):
    return (channel << 1) | beat


class TrackingArray:
    """Untimed model of trk_top: channel state, profiles, enables and the observation table."""

    def __init__(self):
        self.words = [[0] * WORDS for _ in range(CHANNELS)]
        self.enabled = [False] * CHANNELS
        self.active = [[0] * PROFILE_TERMS for _ in range(PROFILES)]
        self.shadow = [0] * PROFILE_TERMS
        self.buffers = [{}, {}]
        self.readable = 0
        self.drops = 0

    def bulk_init(self, word7):
        written = 0
        for channel in range(CHANNELS):
            if not self.enabled[channel]:
                self.words[channel] = default_words(word7)
                written += 1
        return written

    def write_word(self, ch, w, v):
        if self.enabled[ch]:
            return False
        self.words[ch][w] = v & ((1 << 64) - 1)
        return True

    def read_word(self, ch, w):
        return self.words[ch][w]

    def enable(self, ch):
        self.enabled[ch] = True

    def disable(self, ch):
        self.enabled[ch] = False

    def set_shadow(self, term, v):
        self.shadow[term] = v & 0xFFFFFF

    def commit(self, profile):
        self.active[profile] = list(self.shadow)

    def correlate(self, corr_word):
        channel = parse_correlation(corr_word)[0]
        if not self.enabled[channel]:
            self.drops += 1
            return [("drop",)]
        words = self.words[channel]
        profile = words[7] & 0x7
        new_words, cmd, obs0, obs1 = update(words, corr_word, self.active[profile])
        self.words[channel] = new_words
        fill = self.buffers[1 - self.readable]
        fill[observation_address(channel, 0)] = obs0
        fill[observation_address(channel, 1)] = obs1
        return [("cmd", cmd), ("obs", observation_address(channel, 0), obs0),
                ("obs", observation_address(channel, 1), obs1)]

    def strobe(self):
        self.readable = 1 - self.readable

    def table(self, addr):
        return self.buffers[self.readable].get(addr)
