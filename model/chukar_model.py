# ----------------------------------------------------------------------------
# chukar_model.py : bit-exact transaction-level model of Chukar-BFN
# ----------------------------------------------------------------------------

from collections import namedtuple

# ----------------------------------------------------------------------------
# Stream constants
# ----------------------------------------------------------------------------

SAMPLE_BEAT = 0
PACKET_BEAT = 1

OP_WEIGHT  = 1
OP_CONTROL = 2
OP_SWAP    = 3
OP_STATUS  = 4

FEEDS          = 64
LANES          = 4
WEIGHT_WORDS   = 256
WEIGHT_BEATS   = 5
MAX_LENGTH     = 256
MAX_SHIFT      = 16
SAMPLE_BITS    = 12
ACC_BITS       = 32
OUT_BITS       = 16
COUNTER_MODULO = 1 << 16

COUNTER_NAMES = (
    "frames_accepted",
    "frames_issued",
    "frames_dropped",
    "malformed_packets",
    "bank_conflicts",
    "forced_ends",
    "acc_saturations",
    "out_saturations",
)

BeamBeat     = namedtuple("BeamBeat", ["beam", "last", "data"])
StatusRecord = namedtuple("StatusRecord", ["words", "beams_before", "frames_before"])
FrameRecord  = namedtuple("FrameRecord", ["beams_end", "counters"])


class UnknownWeightError(Exception):
    """A frame read a weight word that was not written since reset.

    It is raised before the frame changes any counter or output. The model
    is not meant to be used further after it.
    """


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_half_even_shift(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def complex_product(weight, sample):
    weight_i, weight_q = weight
    sample_i, sample_q = sample
    product_i = weight_i * sample_i - weight_q * sample_q
    product_q = weight_i * sample_q + weight_q * sample_i
    return product_i, product_q


# ----------------------------------------------------------------------------
# Beat and word packing
# ----------------------------------------------------------------------------

def _check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {low} to {high}")


def pack_sample(i, q):
    _check_range("sample I", i, -2048, 2047)
    _check_range("sample Q", q, -2048, 2047)
    return ((i & 0xfff) << 12) | (q & 0xfff)


def unpack_sample(data):
    return to_signed(data >> 12, SAMPLE_BITS), to_signed(data, SAMPLE_BITS)


def pack_beam(i, q):
    return ((i & 0xffff) << 16) | (q & 0xffff)


def unpack_beam(data):
    return to_signed(data >> 16, OUT_BITS), to_signed(data, OUT_BITS)


def pack_weight_word(terms, beam, end):
    # Missing terms are filled with zero weights on a bank that no given
    # term uses, as the weight compiler does for unused lanes.
    terms = list(terms)
    if not 1 <= len(terms) <= LANES:
        raise ValueError(f"{len(terms)} terms, expected 1 to {LANES}")
    used_banks = {feed % LANES for feed, _, _ in terms}
    free_banks = [bank for bank in range(LANES) if bank not in used_banks]
    while len(terms) < LANES:
        terms.append((free_banks.pop(0), 0, 0))

    _check_range("beam", beam, 0, 63)
    word = 0
    for k, (feed, weight_i, weight_q) in enumerate(terms):
        _check_range("feed", feed, 0, FEEDS - 1)
        _check_range("weight I", weight_i, -2048, 2047)
        _check_range("weight Q", weight_q, -2048, 2047)
        word |= feed << (30 * k + 24)
        word |= (weight_i & 0xfff) << (30 * k + 12)
        word |= (weight_q & 0xfff) << (30 * k)
    word |= beam << 120
    word |= (1 if end else 0) << 126
    return word


def unpack_weight_word(word):
    terms = []
    for k in range(LANES):
        feed = (word >> (30 * k + 24)) & 0x3f
        weight_i = to_signed(word >> (30 * k + 12), SAMPLE_BITS)
        weight_q = to_signed(word >> (30 * k), SAMPLE_BITS)
        terms.append((feed, weight_i, weight_q))
    beam = (word >> 120) & 0x3f
    end = (word >> 126) & 1
    return terms, beam, end


def weight_packet(address, word):
    _check_range("address", address, 0, WEIGHT_WORDS - 1)
    _check_range("word", word, 0, (1 << 128) - 1)
    beats = [(PACKET_BEAT, 0, (OP_WEIGHT << 28) | address)]
    for part in range(4):
        last = 1 if part == 3 else 0
        beats.append((PACKET_BEAT, last, (word >> (32 * part)) & 0xffffffff))
    return beats


def control_packet(length, shift):
    # Only the field widths are checked, so that a bench can send the
    # out-of-range values that the block must reject.
    _check_range("length", length, 0, 511)
    _check_range("shift", shift, 0, 31)
    return [(PACKET_BEAT, 1, (OP_CONTROL << 28) | (shift << 16) | length)]


def swap_packet():
    return [(PACKET_BEAT, 1, OP_SWAP << 28)]


def status_packet():
    return [(PACKET_BEAT, 1, OP_STATUS << 28)]


def frame_beats(samples):
    # The last flag goes on the final beat whatever the count, so a short
    # or long list gives a malformed frame.
    samples = list(samples)
    if not samples:
        raise ValueError("a frame needs at least one sample")
    beats = []
    for index, (i, q) in enumerate(samples):
        last = 1 if index == len(samples) - 1 else 0
        beats.append((SAMPLE_BEAT, last, pack_sample(i, q)))
    return beats


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class ChukarModel:
    # Every complete frame is processed at once, with the bank that is
    # active when its 64th beat arrives. The block holds WEIGHT, CONTROL
    # and SWAP after a SWAP until the old bank is idle, so this order gives
    # the same port results. Buffer occupancy and the swap pending flag
    # depend on pipeline timing and read as 0 here, so a bench must bound
    # them itself.

    def __init__(self):
        self.reset()

    def reset(self):
        # Reset also clears the records below, so a bench that still needs
        # them keeps its own copy first.
        self.beams = []
        self.status = []
        self.frame_log = []
        self.counters = {name: 0 for name in COUNTER_NAMES}

        self.active_bank = 0
        self.control = [(0, 0), (0, 0)]
        self.weights = [[None] * WEIGHT_WORDS for _ in range(2)]

        self._state = "idle"
        self._discard_type = None
        self._samples = []
        self._weight_address = 0
        self._weight_parts = []

    @property
    def shadow_bank(self):
        return 1 - self.active_bank

    def push_beats(self, beats):
        for beat_type, last, data in beats:
            self.push(beat_type, last, data)

    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) % COUNTER_MODULO

    # ------------------------------------------------------------------------
    # Ingest
    # ------------------------------------------------------------------------

    def push(self, beat_type, last, data):
        beat_type = int(beat_type)
        last = int(last)
        if beat_type not in (SAMPLE_BEAT, PACKET_BEAT):
            raise ValueError(f"beat type {beat_type}")
        if last not in (0, 1):
            raise ValueError(f"last {last}")
        _check_range("data", data, 0, 0xffffffff)

        # discarding
        if self._state == "discard":
            if beat_type == self._discard_type:
                if last:
                    self._state = "idle"
                return
            self._state = "idle"

        # frame or packet broken by the other type
        if self._state == "frame":
            if beat_type == SAMPLE_BEAT:
                self._frame_beat(last, data)
                return
            self._count("frames_dropped")
            self._state = "idle"
        elif self._state == "packet":
            if beat_type == PACKET_BEAT:
                self._weight_beat(last, data)
                return
            self._count("malformed_packets")
            self._state = "idle"

        # first beat of a frame or packet
        if beat_type == SAMPLE_BEAT:
            self._samples = []
            self._state = "frame"
            self._frame_beat(last, data)
        else:
            self._header(last, data)

    def _drop_frame(self, discard):
        self._count("frames_dropped")
        self._samples = []
        self._enter_discard(SAMPLE_BEAT, discard)

    def _drop_packet(self, discard):
        self._count("malformed_packets")
        self._weight_parts = []
        self._enter_discard(PACKET_BEAT, discard)

    def _enter_discard(self, beat_type, discard):
        if discard:
            self._state = "discard"
            self._discard_type = beat_type
        else:
            self._state = "idle"

    def _frame_beat(self, last, data):
        self._samples.append(unpack_sample(data))
        if len(self._samples) < FEEDS:
            if last:
                self._drop_frame(discard=False)
            return

        if not last:
            self._drop_frame(discard=True)
            return
        self._state = "idle"
        samples = self._samples
        self._samples = []
        self._run_frame(samples)

    def _header(self, last, data):
        opcode = data >> 28

        if opcode == OP_WEIGHT:
            if last:
                self._drop_packet(discard=False)
                return
            self._state = "packet"
            self._weight_address = data & 0xff
            self._weight_parts = []
            return

        if opcode not in (OP_CONTROL, OP_SWAP, OP_STATUS):
            self._drop_packet(discard=not last)
            return
        if not last:
            self._drop_packet(discard=True)
            return

        self._state = "idle"
        if opcode == OP_CONTROL:
            self._write_control(data)
        elif opcode == OP_SWAP:
            self.active_bank = self.shadow_bank
        else:
            self._report_status()

    def _weight_beat(self, last, data):
        self._weight_parts.append(data)
        if len(self._weight_parts) < WEIGHT_BEATS - 1:
            if last:
                self._drop_packet(discard=False)
            return

        if not last:
            self._drop_packet(discard=True)
            return
        word = 0
        for part, value in enumerate(self._weight_parts):
            word |= value << (32 * part)
        self.weights[self.shadow_bank][self._weight_address] = word
        self._weight_parts = []
        self._state = "idle"

    def _write_control(self, data):
        length = data & 0x1ff
        shift = (data >> 16) & 0x1f
        if length > MAX_LENGTH or shift > MAX_SHIFT:
            self._count("malformed_packets")
            return
        self.control[self.shadow_bank] = (length, shift)

    # ------------------------------------------------------------------------
    # Status
    # ------------------------------------------------------------------------

    def status_words(self):
        # Frames issued, conflicts, forced ends and saturations are the
        # stream-order values here, which are the upper bound of what the
        # block may report in the same packet.
        counters = self.counters
        occupancy = 0
        swap_pending = 0
        return [
            (counters["frames_accepted"] << 16) | counters["frames_issued"],
            (counters["frames_dropped"] << 16) | counters["malformed_packets"],
            (counters["bank_conflicts"] << 16) | counters["forced_ends"],
            (counters["acc_saturations"] << 16) | counters["out_saturations"],
            (swap_pending << 9) | (self.active_bank << 8) | occupancy,
        ]

    def _report_status(self):
        self.status.append(StatusRecord(
            words=self.status_words(),
            beams_before=len(self.beams),
            frames_before=len(self.frame_log),
        ))

    # ------------------------------------------------------------------------
    # Frame processing
    # ------------------------------------------------------------------------

    def _run_frame(self, samples):
        bank = self.active_bank
        length, shift = self.control[bank]
        words = self.weights[bank][:length]
        for address, word in enumerate(words):
            if word is None:
                raise UnknownWeightError(
                    f"bank {bank} word {address} read before it was written")

        self._count("frames_accepted")
        self._count("frames_issued")

        accumulator = None
        for address, word in enumerate(words):
            terms, beam, end = unpack_weight_word(word)
            group = self._group_sum(terms, samples)

            # accumulate
            if accumulator is None:
                accumulator = group
            else:
                total_i = accumulator[0] + group[0]
                total_q = accumulator[1] + group[1]
                accumulator = (saturate(total_i, ACC_BITS), saturate(total_q, ACC_BITS))
                if accumulator != (total_i, total_q):
                    self._count("acc_saturations")

            # cluster end
            list_end = address == length - 1
            if not (end or list_end):
                continue
            if list_end and not end:
                self._count("forced_ends")
            rounded_i = round_half_even_shift(accumulator[0], shift)
            rounded_q = round_half_even_shift(accumulator[1], shift)
            beam_i = saturate(rounded_i, OUT_BITS)
            beam_q = saturate(rounded_q, OUT_BITS)
            if (beam_i, beam_q) != (rounded_i, rounded_q):
                self._count("out_saturations")
            self.beams.append(BeamBeat(beam, int(list_end), pack_beam(beam_i, beam_q)))
            accumulator = None

        self.frame_log.append(FrameRecord(
            beams_end=len(self.beams),
            counters=dict(self.counters),
        ))

    def _group_sum(self, terms, samples):
        # A feed bank named by two terms is read at the address of the
        # lower-numbered one, and every such lane gets that sample.
        bank_feed = {}
        conflict = False
        for feed, _, _ in terms:
            bank = feed % LANES
            if bank in bank_feed:
                conflict = True
            else:
                bank_feed[bank] = feed
        if conflict:
            self._count("bank_conflicts")

        sum_i = 0
        sum_q = 0
        for feed, weight_i, weight_q in terms:
            sample = samples[bank_feed[feed % LANES]]
            product_i, product_q = complex_product((weight_i, weight_q), sample)
            sum_i += product_i
            sum_q += product_q
        return sum_i, sum_q
