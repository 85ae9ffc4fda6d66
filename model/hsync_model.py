"""HSYNC reference model: beats in, 64-bit report words out, sample by sample."""

CARRIERS = 40
SRAM_ROWS = 256
TURN_BEATS = 32
CONFIG_BEATS = 4
READBACK_BEATS = 1
WARMUP_TURNS = 6
MIN_FRAME = 64
REFINE_SAMPLES = 16
WINDOW = 2
HIT_LIMIT = 3
MISS_LIMIT = 4
MAGNITUDE_MAX = 4095
FACTOR_ONE = 256
COUNT_MASK = 0xFFFFFFFF

TURN, CONFIG, READBACK, RESERVED = 0, 1, 2, 3
PACKET_BEATS = {TURN: TURN_BEATS, CONFIG: CONFIG_BEATS, READBACK: READBACK_BEATS}

DETECTION, READBACK_REPORT, ERROR = 0, 1, 2

SEARCH, VERIFY, LOCKED = 0, 1, 2

CAUSE_CARRIER = 1 << 0
CAUSE_TYPE = 1 << 1
CAUSE_LENGTH = 1 << 2
CAUSE_UNCONFIGURED = 1 << 3
CAUSE_FRAME = 1 << 4


class ModelError(Exception):
    """Raised for input whose result the interface leaves undefined."""


# Memory variants

class Variant:
    """Carriers and SRAM rows of one memory variant, and the rows of each carrier.

    free_row lies above the engine's rows, so the testbenches' BIST accesses may write it at
    any time without touching a carrier.
    """

    def __init__(self, name, carriers, sram_rows, free_row):
        self.name = name
        self.carriers = carriers
        self.sram_rows = sram_rows
        self.free_row = free_row

    @property
    def address_bits(self):
        return (self.sram_rows - 1).bit_length()

    @property
    def engine_rows(self):
        return 6 * self.carriers

    def in_range(self, carrier):
        return carrier < self.carriers

    def history_row(self, carrier, word):
        return self.carriers * word + carrier

    def state_row(self, carrier):
        return 4 * self.carriers + carrier

    def config_row(self, carrier):
        return 5 * self.carriers + carrier

    def rows(self, carrier):
        return [self.history_row(carrier, word) for word in range(4)] + [self.state_row(carrier),
                                                                         self.config_row(carrier)]


HSYNC = Variant("hsync", CARRIERS, SRAM_ROWS, 250)
HSYNC64 = Variant("hsync64", 64, 512, 500)
VARIANTS = {variant.name: variant for variant in (HSYNC, HSYNC64)}


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed32(value):
    return signed(value, 32)


# Samples

def unpack_samples(tdata):
    first = (signed(field(tdata, 0, 10), 10), signed(field(tdata, 10, 10), 10))
    second = (signed(field(tdata, 20, 10), 10), signed(field(tdata, 30, 10), 10))
    return first, second


def pack_samples(first, second):
    word = 0
    for position, value in enumerate((first[0], first[1], second[0], second[1])):
        if not -512 <= value <= 511:
            raise ValueError("sample component out of range: %d" % value)
        word |= (value & 0x3FF) << (10 * position)
    return word


# Correlation and magnitude

def conjugate_term(sample, code):
    """x * conj(j^code), exact."""
    i, q = sample
    if code == 0:
        return i, q
    if code == 1:
        return q, -i
    if code == 2:
        return -i, -q
    return -q, i


def segment_sum(taps, codes):
    real = 0
    imag = 0
    for sample, code in zip(taps, codes):
        term_real, term_imag = conjugate_term(sample, code)
        real += term_real
        imag += term_imag
    return real, imag


def magnitude(real, imag):
    larger = max(abs(real), abs(imag))
    smaller = min(abs(real), abs(imag))
    return min(MAGNITUDE_MAX, larger + smaller // 4)


def average_step(average, metric):
    return average + metric - (-(-average // 64))


def is_detected(metric, factor, threshold_average, warm):
    # A factor below 1.0 turns detection off. Its threshold would lie under the carrier's
    # own mean metric.
    if factor < FACTOR_ONE:
        return False
    return warm and metric * 16384 > factor * threshold_average


# Configuration

class Configuration:
    def __init__(self, frame_length=0, factor=0, patterns=0, enable=0, start_turn=0):
        self.frame_length = frame_length
        self.factor = factor
        self.patterns = patterns
        self.enable = enable
        self.start_turn = start_turn

    @classmethod
    def from_word(cls, word):
        return cls(frame_length=field(word, 0, 20),
                   factor=field(word, 20, 16),
                   patterns=field(word, 36, 64),
                   enable=field(word, 100, 1),
                   start_turn=field(word, 101, 26))

    def to_word(self):
        return (self.frame_length
                | self.factor << 20
                | self.patterns << 36
                | self.enable << 100
                | self.start_turn << 101)

    def code(self, segment, symbol):
        return field(self.patterns, 16 * segment + 2 * symbol, 2)

    def segment_codes(self):
        return [[self.code(segment, symbol) for symbol in range(8)] for segment in range(4)]

    def start_count(self):
        return 64 * self.start_turn


def patterns_from_codes(codes):
    """Pack 32 UW symbol codes (symbol 0 first) into the 64-bit pattern field."""
    patterns = 0
    for position, code in enumerate(codes):
        patterns |= (code & 3) << (2 * position)
    return patterns


# Lock tracker

class LockTracker:
    def __init__(self):
        self.state = SEARCH
        self.hits = 0
        self.misses = 0
        self.expected = 0
        self.anchor = 0
        self.refine = 0

    def enter_search(self):
        self.state = SEARCH
        self.hits = 0
        self.misses = 0
        self.refine = 0

    def start(self, index, metric, frame_length):
        self.state = VERIFY
        self.hits = 1
        self.misses = 0
        self.expected = (index + frame_length) & COUNT_MASK
        self.anchor = metric
        self.refine = REFINE_SAMPLES

    def refine_step(self, index, metric, detected, frame_length):
        self.refine -= 1
        if detected and metric > self.anchor:
            self.expected = (index + frame_length) & COUNT_MASK
            self.anchor = metric

    def hit(self, index, metric, frame_length):
        self.expected = (index + frame_length) & COUNT_MASK
        self.anchor = metric
        self.refine = REFINE_SAMPLES
        self.misses = 0
        self.hits = min(HIT_LIMIT, self.hits + 1)
        if self.state == VERIFY and self.hits == HIT_LIMIT:
            self.state = LOCKED

    def window_passed(self, frame_length):
        if self.state == VERIFY:
            self.enter_search()
            return
        self.misses += 1
        self.expected = (self.expected + frame_length) & COUNT_MASK
        if self.misses == MISS_LIMIT:
            self.enter_search()

    def step(self, index, metric, detected, frame_length):
        if self.state == SEARCH:
            if detected:
                self.start(index, metric, frame_length)
            return
        if self.refine > 0:
            self.refine_step(index, metric, detected, frame_length)
            return
        distance = signed32(index - self.expected)
        if detected and -WINDOW <= distance <= WINDOW:
            self.hit(index, metric, frame_length)
        elif distance > WINDOW:
            self.window_passed(frame_length)


# Carrier context

class CarrierContext:
    """The unbroken stream of one carrier since its context was cleared."""

    def __init__(self, start_count):
        self.start_count = start_count
        self.samples = []
        self.magnitudes = []
        self.averages = []
        self.turns = 0
        self.tracker = LockTracker()

    @property
    def count(self):
        return (self.start_count + len(self.samples)) & COUNT_MASK

    @property
    def average(self):
        return self.averages[-1] if self.averages else 0

    def warm(self):
        return self.turns >= WARMUP_TURNS

    def threshold_average(self):
        """A(b-2) for the beat about to be taken."""
        return self.averages[-2] if len(self.averages) >= 2 else 0

    def past_sample(self, position):
        return self.samples[position] if position >= 0 else (0, 0)

    def past_magnitude(self, position, segment):
        return self.magnitudes[position][segment] if position >= 0 else 0

    def take_sample(self, sample, segment_codes):
        """Append one sample and return its metric."""
        position = len(self.samples)
        self.samples.append(sample)

        segment_magnitudes = []
        for codes in segment_codes:
            taps = [self.past_sample(position - 14 + 2 * k) for k in range(8)]
            segment_magnitudes.append(magnitude(*segment_sum(taps, codes)))
        self.magnitudes.append(segment_magnitudes)

        return (self.past_magnitude(position, 3)
                + self.past_magnitude(position - 16, 2)
                + self.past_magnitude(position - 32, 1)
                + self.past_magnitude(position - 48, 0))

    def take_beat(self, tdata, configuration, segment_codes):
        """Both samples of one beat. Returns [(index, metric, detected)] and the lock state."""
        threshold_average = self.threshold_average()
        warm = self.warm()
        average = self.average
        results = []
        for sample in unpack_samples(tdata):
            index = self.count
            metric = self.take_sample(sample, segment_codes)
            average = average_step(average, metric)
            detected = is_detected(metric, configuration.factor, threshold_average, warm)
            self.tracker.step(index, metric, detected, configuration.frame_length)
            results.append((index, metric, detected))
        self.averages.append(average)
        return results, self.tracker.state


def select_report(results):
    """The detected sample with the larger metric, the first on a tie."""
    chosen = None
    for index, metric, detected in results:
        if detected and (chosen is None or metric > chosen[1]):
            chosen = (index, metric)
    return chosen


class Carrier:
    def __init__(self):
        self.configuration = None
        self.codes = None
        self.valid = False
        self.context = None

    def clear(self):
        self.context = None

    def unconfigure(self):
        """Reset or BIST: flags cleared, and the configuration row no longer known."""
        self.configuration = None
        self.codes = None
        self.valid = False
        self.context = None


# Report words

def detection_word(carrier, index, metric, lock_state):
    return (DETECTION << 62 | carrier << 56 | (index & COUNT_MASK) << 24
            | metric << 10 | lock_state << 8)


def readback_word(carrier, word, payload):
    return READBACK_REPORT << 62 | carrier << 56 | word << 54 | payload


def error_word(tuser, beats, causes):
    beats_field = beats if beats < 64 else 0
    return (ERROR << 62 | field(tuser, 0, 6) << 56 | field(tuser, 6, 2) << 54
            | beats_field << 48 | causes)


def decode_report(word):
    kind = field(word, 62, 2)
    report = {"kind": kind, "carrier": field(word, 56, 6)}
    if kind == DETECTION:
        report.update(index=field(word, 24, 32), metric=field(word, 10, 14),
                      lock=field(word, 8, 2))
    elif kind == READBACK_REPORT:
        report.update(word=field(word, 54, 2), payload=field(word, 0, 48))
    elif kind == ERROR:
        report.update(type=field(word, 54, 2), beats=field(word, 48, 6),
                      causes=field(word, 0, 5))
    return report


def readback_words(number, carrier):
    if not carrier.valid:
        return [readback_word(number, word, 0) for word in range(4)]
    configuration = carrier.configuration
    context = carrier.context
    if context is None:
        average, lock_state, count = 0, SEARCH, configuration.start_count()
    else:
        average, lock_state, count = context.average, context.tracker.state, context.count

    payloads = [
        configuration.frame_length | configuration.factor << 20 | configuration.enable << 36
        | int(carrier.valid) << 37 | int(context is not None) << 38,
        field(configuration.patterns, 0, 48),
        field(configuration.patterns, 48, 16) | average << 16 | lock_state << 36,
        count,
    ]
    return [readback_word(number, word, payload) for word, payload in enumerate(payloads)]


# Packet rules

def packet_causes(carrier, packet_type, length_error, configured, frame_error, variant=HSYNC):
    causes = 0
    if not variant.in_range(carrier):
        causes |= CAUSE_CARRIER
    if packet_type == RESERVED:
        causes |= CAUSE_TYPE
    if length_error:
        causes |= CAUSE_LENGTH
    if packet_type == TURN and variant.in_range(carrier) and not configured:
        causes |= CAUSE_UNCONFIGURED
    if frame_error:
        causes |= CAUSE_FRAME
    return causes


def frame_error(configuration):
    return configuration.enable == 1 and configuration.frame_length < MIN_FRAME


class Packet:
    def __init__(self, tuser):
        self.tuser = tuser
        self.carrier = field(tuser, 0, 6)
        self.type = field(tuser, 6, 2)
        self.beats = 0
        self.data = []
        self.processed = False


class HsyncModel:
    def __init__(self, observer=None, variant=HSYNC):
        self.variant = variant
        self.carriers = [Carrier() for _ in range(variant.carriers)]
        self.packet = None
        self.observer = observer

    # block-level events

    def reset(self):
        for carrier in self.carriers:
            carrier.unconfigure()
        self.packet = None

    def bist(self):
        """The grant of the SRAMs to the BIST bus.

        The block grants only between packets. A packet whose first beat has been taken
        completes first, and one that has taken none is called off and comes whole after the
        grant, so to the model it is simply the next packet. A bist_en pulse too short for a
        grant is no event here. A grant inside a packet was fault E3 of release 2.1 and earlier.
        """
        if self.packet is not None:
            raise ModelError("BIST entered inside a packet")
        for carrier in self.carriers:
            carrier.unconfigure()

    # queries

    def lock_state(self, number):
        context = self.carriers[number].context
        return SEARCH if context is None else context.tracker.state

    def context(self, number):
        return self.carriers[number].context

    # stream

    def run(self, beats):
        reports = []
        for tuser, tlast, tdata in beats:
            reports.extend(self.beat(tuser, tlast, tdata))
        return reports

    def beat(self, tuser, tlast, tdata):
        if self.packet is None:
            self.packet = Packet(tuser)
            self.begin_packet(self.packet)
        packet = self.packet
        packet.beats += 1
        packet.data.append(tdata)

        reports = []
        if packet.type == TURN and packet.processed:
            reports.extend(self.turn_beat(packet, tdata))

        if tlast or packet.beats == PACKET_BEATS.get(packet.type, -1):
            reports.extend(self.end_packet(packet, tlast))
            self.packet = None
        return reports

    def begin_packet(self, packet):
        if packet.type != TURN or not self.variant.in_range(packet.carrier):
            return
        carrier = self.carriers[packet.carrier]
        if not carrier.valid:
            return
        packet.processed = True
        if carrier.context is None:
            carrier.context = CarrierContext(carrier.configuration.start_count())

    def turn_beat(self, packet, tdata):
        carrier = self.carriers[packet.carrier]
        configuration = carrier.configuration
        results, lock_state = carrier.context.take_beat(tdata, configuration, carrier.codes)
        if self.observer is not None:
            self.observer(packet.carrier, results, lock_state)
        chosen = select_report(results)
        if chosen is None:
            return []
        return [detection_word(packet.carrier, chosen[0], chosen[1], lock_state)]

    def end_packet(self, packet, tlast):
        full_length = PACKET_BEATS.get(packet.type)
        length_error = full_length is not None and not (tlast and packet.beats == full_length)

        if packet.type == TURN:
            return self.end_turn(packet, length_error)
        if packet.type == CONFIG:
            return self.end_configuration(packet, length_error)
        if packet.type == READBACK:
            return self.end_readback(packet, length_error)
        return [error_word(packet.tuser, packet.beats,
                           packet_causes(packet.carrier, packet.type, False, False, False, self.variant))]

    def end_turn(self, packet, length_error):
        configured = self.variant.in_range(packet.carrier) and self.carriers[packet.carrier].valid
        if packet.processed:
            context = self.carriers[packet.carrier].context
            if packet.beats < TURN_BEATS:
                self.carriers[packet.carrier].clear()
            else:
                context.turns += 1
        causes = packet_causes(packet.carrier, TURN, length_error, configured, False, self.variant)
        return [error_word(packet.tuser, packet.beats, causes)] if causes else []

    def end_configuration(self, packet, length_error):
        word = 0
        for position, tdata in enumerate(packet.data):
            word |= tdata << (40 * position)
        configuration = Configuration.from_word(word)
        bad_frame = packet.beats == CONFIG_BEATS and frame_error(configuration)
        causes = packet_causes(packet.carrier, CONFIG, length_error, True, bad_frame, self.variant)
        if causes:
            return [error_word(packet.tuser, packet.beats, causes)]

        carrier = self.carriers[packet.carrier]
        carrier.configuration = configuration
        carrier.codes = configuration.segment_codes()
        carrier.valid = configuration.enable == 1
        carrier.clear()
        return []

    def end_readback(self, packet, length_error):
        causes = packet_causes(packet.carrier, READBACK, length_error, True, False, self.variant)
        if causes:
            return [error_word(packet.tuser, packet.beats, causes)]
        return readback_words(packet.carrier, self.carriers[packet.carrier])


# Beat builders

def tuser_of(carrier, packet_type):
    return (packet_type & 3) << 6 | (carrier & 63)


def turn_beats(carrier, samples, tlast_beat=TURN_BEATS - 1):
    """A sample turn from a list of (I, Q) samples, two a beat."""
    beats = []
    for number in range(len(samples) // 2):
        tdata = pack_samples(samples[2 * number], samples[2 * number + 1])
        beats.append((tuser_of(carrier, TURN), int(number == tlast_beat), tdata))
    return beats


def configuration_beats(carrier, configuration, tlast_beat=CONFIG_BEATS - 1, word=None):
    if word is None:
        word = configuration.to_word()
    return [(tuser_of(carrier, CONFIG), int(number == tlast_beat), field(word, 40 * number, 40))
            for number in range(CONFIG_BEATS)]


def readback_beats(carrier, tlast=1):
    return [(tuser_of(carrier, READBACK), tlast, 0)]
