"""Bit-exact reference model of the Athi-PIE inversion engine and its packet stream."""

ORDER = 16
ONE = 0x2000
ENTRY_MAX = 32767
ENTRY_MIN = -32768
ALL_ONES = (1 << 64) - 1

MARKER = 0xA5C3
TYPE_MATRIX = 0x01
TYPE_CONFIG = 0x02
PREAMBLE_BEATS = 9
MATRIX_BEATS = 128
COEF_BEATS = 64

STS_COMMIT = 0x1
STS_RANGE = 0x2
STS_UNCONFIGURED = 0x3
STS_HEADER = 0x4
STS_DISCARD = 0x5
STS_CONFIG_BAD = 0x6
STS_CONFIG_OK = 0x7


# arithmetic

def saturate(value):
    return max(ENTRY_MIN, min(ENTRY_MAX, value))


def round_q13(value):
    # ties away from zero: subtract one before the shift for negative sums
    if not -(1 << 39) <= value < (1 << 39):
        raise OverflowError("sum does not fit in 40 bits")
    return saturate((value + 4096 - (1 if value < 0 else 0)) >> 13)


def identity():
    return [[(ONE if r == c else 0, 0) for c in range(ORDER)] for r in range(ORDER)]


def multiply(a, b):
    result = []
    for i in range(ORDER):
        row = []
        for j in range(ORDER):
            real = 0
            imag = 0
            for k in range(ORDER):
                ar, ai = a[i][k]
                br, bi = b[k][j]
                real += ar * br - ai * bi
                imag += ar * bi + ai * br
            row.append((round_q13(real), round_q13(imag)))
        result.append(row)
    return result


def two_minus(m):
    """2I - M on rounded entries, each part saturated."""
    return [[(saturate((2 * ONE if r == c else 0) - m[r][c][0]), saturate(-m[r][c][1]))
             for c in range(ORDER)] for r in range(ORDER)]


def conjugate_transpose(m):
    return [[(m[c][r][0], saturate(-m[c][r][1])) for c in range(ORDER)] for r in range(ORDER)]


def newton_schulz(g, x0, iterations):
    x = x0
    for _ in range(iterations):
        t = two_minus(multiply(g, x))
        x = multiply(x, t)
    return x


# packing

def pack_entry(entry):
    real, imag = entry
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def unpack_entry(word):
    real = (word >> 16) & 0xFFFF
    imag = word & 0xFFFF
    return (real - 0x10000 if real & 0x8000 else real, imag - 0x10000 if imag & 0x8000 else imag)


def stream_beats(m):
    """128 beats, beat 8r + p = {column 2p + 1, column 2p}."""
    return [(pack_entry(m[r][2 * p + 1]) << 32) | pack_entry(m[r][2 * p])
            for r in range(ORDER) for p in range(8)]


def from_stream_beats(beats):
    m = [[None] * ORDER for _ in range(ORDER)]
    for index, beat in enumerate(beats):
        r, p = divmod(index, 8)
        m[r][2 * p] = unpack_entry(beat & 0xFFFFFFFF)
        m[r][2 * p + 1] = unpack_entry(beat >> 32)
    return m


def coef_beats(m):
    """64 beats, beat 4r + q holds columns 4q + e in bits 32e + 31 to 32e."""
    beats = []
    for r in range(ORDER):
        for q in range(4):
            beat = 0
            for e in range(4):
                beat |= pack_entry(m[r][4 * q + e]) << (32 * e)
            beats.append(beat)
    return beats


def from_coef_beats(beats):
    m = [[None] * ORDER for _ in range(ORDER)]
    for index, beat in enumerate(beats):
        r, q = divmod(index, 4)
        for e in range(4):
            m[r][4 * q + e] = unpack_entry((beat >> (32 * e)) & 0xFFFFFFFF)
    return m


def store_initial(tone):
    """The coefficient store's matrix for a tone that was never committed (the testbench uses the same rule)."""
    m = []
    for r in range(ORDER):
        row = []
        for c in range(ORDER):
            real = ((tone * 37 + r * 11 + c * 5) % 97 - 48) * 8
            imag = ((tone * 13 + r * 7 + c * 19) % 89 - 44) * 8
            if r == c:
                real += ONE
            row.append((real, imag))
        m.append(row)
    return m


# packets

def header(kind, tone=0, marker=MARKER, reserved=0):
    return (marker << 48) | (kind << 40) | ((reserved & 0xFFFFFFF) << 12) | (tone & 0xFFF)


def config_beat(iterations, warm_start, store_xh, first_tone, last_tone, reserved=0):
    return ((iterations & 0xF) | (int(warm_start) << 4) | (int(store_xh) << 5) | ((first_tone & 0xFFF) << 16)
            | ((last_tone & 0xFFF) << 32) | reserved)


def preamble(beats=PREAMBLE_BEATS):
    return [ALL_ONES] * beats


def matrix_packet(tone, g, preamble_beats=PREAMBLE_BEATS):
    return preamble(preamble_beats) + [header(TYPE_MATRIX, tone)] + stream_beats(g)


def config_packet(iterations, warm_start, store_xh, first_tone, last_tone, reserved=0):
    return preamble() + [header(TYPE_CONFIG)] + [config_beat(iterations, warm_start, store_xh, first_tone,
                                                             last_tone, reserved)]


def status(code, value=0):
    return (code << 28) | (value & 0xFFF)


def commit_status(tone, config):
    """Commit word of a tone, with the configuration that its matrix header was accepted with."""
    return (status(STS_COMMIT, tone) | (int(config.store_xh) << 17) | (int(config.warm_start) << 16)
            | (config.iterations << 12))


def config_status(config):
    """Configuration-good word, with the fields of the configuration that it accepts."""
    return (status(STS_CONFIG_OK) | (int(config.store_xh) << 5) | (int(config.warm_start) << 4)
            | config.iterations)


# configuration

class Config:
    def __init__(self, beat):
        self.iterations = beat & 0xF
        self.warm_start = bool((beat >> 4) & 1)
        self.store_xh = bool((beat >> 5) & 1)
        self.first_tone = (beat >> 16) & 0xFFF
        self.last_tone = (beat >> 32) & 0xFFF
        reserved = beat & ~((0xF) | (1 << 4) | (1 << 5) | (0xFFF << 16) | (0xFFF << 32))
        self.valid = self.iterations != 0 and self.first_tone <= self.last_tone and reserved == 0


# stream parser

class Parser:
    """Framing, configuration and status words of the parser, beat by beat."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.ones = 0
        self.discarded = 0
        self.state = "hunt"
        self.remaining = 0
        self.tone = 0
        self.payload = []
        self.config = None
        self.tone_config = None
        self.statuses = []
        self.tones = []

    def feed(self, beat):
        if self.state == "hunt":
            self._hunt(beat)
        elif self.state == "matrix":
            self.payload.append(beat)
            if len(self.payload) == MATRIX_BEATS:
                self.tones.append((self.tone, from_stream_beats(self.payload), self.tone_config))
                self.state = "hunt"
        elif self.state == "skip":
            self.remaining -= 1
            if self.remaining == 0:
                self.state = "hunt"
        elif self.state == "config":
            config = Config(beat)
            if config.valid:
                self.config = config
                self.statuses.append(config_status(config))
            else:
                self.statuses.append(status(STS_CONFIG_BAD))
            self.state = "hunt"

    def _hunt(self, beat):
        if beat == ALL_ONES:
            self.ones += 1
            return
        if self.ones < PREAMBLE_BEATS:
            self.ones = 0
            self.discarded += 1
            return
        self.ones = 0
        if self.discarded:
            self.statuses.append(status(STS_DISCARD, min(self.discarded, 4095)))
            self.discarded = 0
        marker = beat >> 48
        kind = (beat >> 40) & 0xFF
        reserved = (beat >> 12) & 0xFFFFFFF
        if marker != MARKER or kind not in (TYPE_MATRIX, TYPE_CONFIG) or reserved:
            self.statuses.append(status(STS_HEADER))
            return
        if kind == TYPE_CONFIG:
            self.state = "config"
            return
        tone = beat & 0xFFF
        if self.config is None:
            self.statuses.append(status(STS_UNCONFIGURED, tone))
        elif not self.config.first_tone <= tone <= self.config.last_tone:
            self.statuses.append(status(STS_RANGE, tone))
        else:
            self.state = "matrix"
            self.tone = tone
            self.tone_config = self.config
            self.payload = []
            return
        self.state = "skip"
        self.remaining = MATRIX_BEATS


# engine and store

def process_tone(g, config, stored):
    """Result of one tone as committed, given the store's matrix for the tone before its commit."""
    if config.warm_start:
        x0 = conjugate_transpose(stored) if config.store_xh else stored
    else:
        x0 = two_minus(g)
    x = newton_schulz(g, x0, config.iterations)
    return conjugate_transpose(x) if config.store_xh else x


def run_stream(beats, store=None):
    """Statuses of the parser and commits, (tone, matrix as stored, commit word), for a stream without resets."""
    parser = Parser()
    for beat in beats:
        parser.feed(beat)
    store = {} if store is None else store
    commits = []
    for tone, g, config in parser.tones:
        stored = store.get(tone, store_initial(tone))
        result = process_tone(g, config, stored)
        store[tone] = result
        commits.append((tone, result, commit_status(tone, config)))
    return parser.statuses, commits
