# ----------------------------------------------------------------------------
# test_chukar_model.py : unit tests of the reference model
# ----------------------------------------------------------------------------

import pytest

from chukar_model import (
    BeamBeat,
    ChukarModel,
    UnknownWeightError,
    control_packet,
    frame_beats,
    pack_sample,
    pack_weight_word,
    unpack_beam,
    round_half_even_shift,
    saturate,
    status_packet,
    swap_packet,
    weight_packet,
)


# ----------------------------------------------------------------------------
# Stimulus helpers
# ----------------------------------------------------------------------------

def beam_word(i, q):
    return ((i & 0xffff) << 16) | (q & 0xffff)


def load_shadow(model, words, length=None, shift=0):
    for address, word in enumerate(words):
        model.push_beats(weight_packet(address, word))
    if length is None:
        length = len(words)
    model.push_beats(control_packet(length, shift))


def load_and_swap(model, words, length=None, shift=0):
    load_shadow(model, words, length, shift)
    model.push_beats(swap_packet())


def samples_with(values):
    samples = [(0, 0)] * 64
    for feed, sample in values.items():
        samples[feed] = sample
    return samples


def uniform_samples(i, q):
    return [(i, q)] * 64


def ramp_samples():
    return [(10 + feed, feed) for feed in range(64)]


def one_term(feed, weight_i, weight_q, beam, end=1):
    return pack_weight_word([(feed, weight_i, weight_q)], beam, end)


def four_terms(weight_i, weight_q, beam=0, end=0):
    terms = [(feed, weight_i, weight_q) for feed in range(4)]
    return pack_weight_word(terms, beam, end)


def cluster(word_count, weight_i, weight_q):
    words = [four_terms(weight_i, weight_q) for _ in range(word_count - 1)]
    words.append(four_terms(weight_i, weight_q, beam=1, end=1))
    return words


def counter_values(model, *names):
    return [model.counters[name] for name in names]


# ----------------------------------------------------------------------------
# Plain functions
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 2),
    (7, 1, 4),
    (-5, 1, -2),
    (-7, 1, -4),
    (6, 2, 2),
    (10, 2, 2),
    (-6, 2, -2),
    (-10, 2, -2),
    (9, 2, 2),
    (11, 2, 3),
    (-9, 2, -2),
    (-11, 2, -3),
    (-2, 2, 0),
    (2, 2, 0),
    (29, 0, 29),
    (-29, 0, -29),
    (0x18000, 16, 2),
    (0x28000, 16, 2),
    (-0x8000, 16, 0),
    (-0x18000, 16, -2),
    (0x17fff, 16, 1),
    (0x18001, 16, 2),
])
def test_round_half_even_shift(value, shift, expected):
    assert round_half_even_shift(value, shift) == expected


@pytest.mark.parametrize("value, bits, expected", [
    (2**31, 32, 2**31 - 1),
    (2**31 - 1, 32, 2**31 - 1),
    (-2**31, 32, -2**31),
    (-2**31 - 1, 32, -2**31),
    (32768, 16, 32767),
    (-32769, 16, -32768),
    (-32768, 16, -32768),
    (1234, 16, 1234),
])
def test_saturate(value, bits, expected):
    assert saturate(value, bits) == expected


def test_pack_sample():
    assert pack_sample(-1, 1) == 0xfff001
    assert pack_sample(-2048, 2047) == 0x8007ff
    with pytest.raises(ValueError):
        pack_sample(2048, 0)


def test_unpack_beam():
    assert unpack_beam(0x001dfffe) == (29, -2)
    assert unpack_beam(0x80007fff) == (-32768, 32767)


def test_pack_weight_word():
    word = pack_weight_word([(63, -1, 0), (0, 0, 0), (1, 0, 0), (2, 0, 0)], 5, 1)
    assert word == 0x3ffff000 | (1 << 84) | (2 << 114) | (5 << 120) | (1 << 126)

    # padded terms take the free banks in order
    padded = pack_weight_word([(6, 1, -1)], 0, 0)
    assert padded == (6 << 24) | (1 << 12) | 0xfff | (1 << 84) | (3 << 114)


def test_packet_helpers():
    word = 0x44443333_22221111_00000000_ffffffff
    assert weight_packet(0x12, word) == [
        (1, 0, 0x10000012),
        (1, 0, 0xffffffff),
        (1, 0, 0x00000000),
        (1, 0, 0x22221111),
        (1, 1, 0x44443333),
    ]
    assert control_packet(256, 16) == [(1, 1, 0x20100100)]
    assert control_packet(300, 20) == [(1, 1, 0x2014012c)]
    assert swap_packet() == [(1, 1, 0x30000000)]
    assert status_packet() == [(1, 1, 0x40000000)]

    beats = frame_beats(uniform_samples(-1, 1))
    assert len(beats) == 64
    assert beats[0] == (0, 0, 0xfff001)
    assert beats[63] == (0, 1, 0xfff001)
    assert all(last == 0 for _, last, _ in beats[:63])


def test_push_rejects_bad_beats():
    model = ChukarModel()
    with pytest.raises(ValueError):
        model.push(2, 0, 0)
    with pytest.raises(ValueError):
        model.push(0, 2, 0)
    with pytest.raises(ValueError):
        model.push(0, 0, 1 << 32)


# ----------------------------------------------------------------------------
# Arithmetic through the model
# ----------------------------------------------------------------------------

def test_single_term_product():
    model = ChukarModel()
    load_and_swap(model, [one_term(5, 3, -2, beam=9)])
    model.push_beats(frame_beats(samples_with({5: (7, 4)})))

    # I = 3*7 - (-2)*4, Q = 3*4 + (-2)*7
    assert model.beams == [BeamBeat(9, 1, beam_word(29, -2))]
    assert model.beams[0].data == 0x001dfffe


def test_four_term_group():
    model = ChukarModel()
    terms = [(0, 1, 0), (1, 2, 0), (2, 0, 1), (3, 1, 1)]
    load_and_swap(model, [pack_weight_word(terms, 33, 1)])
    model.push_beats(frame_beats(ramp_samples()))

    # products (10, 0), (22, 2), (-2, 12), (10, 16)
    assert model.beams == [BeamBeat(33, 1, beam_word(40, 30))]


def test_clusters_and_beam_numbers():
    model = ChukarModel()
    words = [
        one_term(0, 1, 0, beam=7, end=0),
        one_term(1, 1, 0, beam=2, end=1),
        one_term(2, -1, 0, beam=4, end=1),
    ]
    load_and_swap(model, words)
    model.push_beats(frame_beats(ramp_samples()))

    assert model.beams == [
        BeamBeat(2, 0, beam_word(21, 1)),
        BeamBeat(4, 1, beam_word(-12, -2)),
    ]
    assert model.counters["forced_ends"] == 0


def test_ignored_bits():
    model = ChukarModel()
    word = one_term(0, 1, 0, beam=1) | (1 << 127)
    load_and_swap(model, [word])
    beats = frame_beats(samples_with({0: (100, -100)}))
    beats = [(kind, last, data | 0xab000000) for kind, last, data in beats]
    model.push_beats(beats)
    assert model.beams == [BeamBeat(1, 1, beam_word(100, -100))]

    # unnamed header bits
    assert model.active_bank == 1
    model.push(1, 1, 0x3ffffff0)
    assert model.active_bank == 0
    model.push(1, 1, 0x2fe0fe00 | (2 << 16) | 1)
    assert model.control[1] == (1, 2)


def test_rounding_ties_in_model():
    model = ChukarModel()
    words = [one_term(feed, 1, 0, beam=feed) for feed in range(6)]
    load_and_swap(model, words, shift=2)
    samples = samples_with({
        0: (6, 2),
        1: (10, -2),
        2: (-6, 14),
        3: (-10, -14),
        4: (9, -9),
        5: (11, -11),
    })
    model.push_beats(frame_beats(samples))

    expected = [(2, 0), (2, 0), (-2, 4), (-2, -4), (2, -2), (3, -3)]
    assert [beat.data for beat in model.beams] == [beam_word(i, q) for i, q in expected]
    assert model.counters["out_saturations"] == 0


def test_shift_16_ties():
    model = ChukarModel()
    words = [
        one_term(0, -48, 0, beam=0),
        one_term(0, -80, 0, beam=1),
        one_term(0, 16, 0, beam=2),
    ]
    load_and_swap(model, words, shift=16)
    model.push_beats(frame_beats(samples_with({0: (-2048, 0)})))

    # 98304, 163840 and -32768 over 65536
    assert [beat.data for beat in model.beams] == [
        beam_word(2, 0),
        beam_word(2, 0),
        beam_word(0, 0),
    ]


def test_largest_product_shift_16():
    model = ChukarModel()
    load_and_swap(model, [four_terms(-2048, -2048, beam=3, end=1)], shift=16)
    model.push_beats(frame_beats(uniform_samples(-2048, -2048)))

    # each term gives (0, 2**23), four terms 2**25
    assert model.beams == [BeamBeat(3, 1, beam_word(0, 512))]
    assert model.counters["out_saturations"] == 0


def test_largest_product_shift_0_saturates():
    model = ChukarModel()
    load_and_swap(model, [one_term(0, -2048, 0, beam=0)])
    model.push_beats(frame_beats(samples_with({0: (-2048, 0)})))

    assert model.beams[0].data == beam_word(32767, 0)
    assert model.counters["out_saturations"] == 1


def test_output_saturation_negative():
    model = ChukarModel()
    load_and_swap(model, [one_term(0, -2048, 0, beam=0)])
    model.push_beats(frame_beats(samples_with({0: (2047, 0)})))
    assert model.beams[-1].data == beam_word(-32768, 0)
    assert model.counters["out_saturations"] == 1

    # -4192256 / 128 is exactly -32752
    load_and_swap(model, [one_term(0, -2048, 0, beam=0)], shift=7)
    model.push_beats(frame_beats(samples_with({0: (2047, 0)})))
    assert model.beams[-1].data == beam_word(-32752, 0)
    assert model.counters["out_saturations"] == 1


def test_output_saturation_both_rails_counted_once():
    model = ChukarModel()
    load_and_swap(model, [one_term(0, -2048, -2048, beam=0)])
    model.push_beats(frame_beats(samples_with({0: (-2048, 0)})))

    # I = Q = 4194304
    assert model.beams[0].data == beam_word(32767, 32767)
    assert model.counters["out_saturations"] == 1


@pytest.mark.parametrize("word_count, acc_saturations, expected_q, out_saturations", [
    (63, 0, 32256, 0),
    (64, 1, 32767, 1),
    (65, 2, 32767, 1),
])
def test_accumulator_saturation_positive(word_count, acc_saturations, expected_q,
                                         out_saturations):
    # Every group is (0, 2**25), so word 64 reaches 2**31.
    model = ChukarModel()
    load_and_swap(model, cluster(word_count, -2048, -2048), shift=16)
    model.push_beats(frame_beats(uniform_samples(-2048, -2048)))

    assert model.beams == [BeamBeat(1, 1, beam_word(0, expected_q))]
    assert model.counters["acc_saturations"] == acc_saturations
    assert model.counters["out_saturations"] == out_saturations


def test_accumulator_saturation_negative():
    # Every group is (-33546240, 8192), so word 65 passes -2**31.
    model = ChukarModel()
    load_and_swap(model, cluster(66, -2048, -2048), shift=16)
    model.push_beats(frame_beats(uniform_samples(2047, -2048)))

    # Q = 66 * 8192 = 540672, 8.25 after the shift
    assert model.beams == [BeamBeat(1, 1, beam_word(-32768, 8))]
    assert model.counters["acc_saturations"] == 2
    assert model.counters["out_saturations"] == 0


def test_accumulator_saturation_both_rails_counted_once():
    # Every group is (2**24, 2**24), so word 128 reaches 2**31 on both rails.
    model = ChukarModel()
    load_and_swap(model, cluster(130, -2048, -2048), shift=16)
    model.push_beats(frame_beats(uniform_samples(-2048, 0)))

    assert model.beams == [BeamBeat(1, 1, beam_word(32767, 32767))]
    assert model.counters["acc_saturations"] == 3
    assert model.counters["out_saturations"] == 1


# ----------------------------------------------------------------------------
# Cluster ends and bank conflicts
# ----------------------------------------------------------------------------

def test_forced_cluster_end():
    model = ChukarModel()
    words = [
        one_term(0, 1, 0, beam=5, end=1),
        one_term(1, 1, 0, beam=6, end=0),
        one_term(2, 1, 0, beam=7, end=0),
    ]
    load_and_swap(model, words)
    model.push_beats(frame_beats(ramp_samples()))

    expected = [
        BeamBeat(5, 0, beam_word(10, 0)),
        BeamBeat(7, 1, beam_word(23, 3)),
    ]
    assert model.beams == expected
    assert model.counters["forced_ends"] == 1

    # next frame starts a new cluster
    model.push_beats(frame_beats(ramp_samples()))
    assert model.beams == expected + expected
    assert model.counters["forced_ends"] == 2


def test_list_shorter_than_written_words():
    model = ChukarModel()
    words = [
        one_term(0, 1, 0, beam=1, end=0),
        one_term(1, 1, 0, beam=2, end=0),
        one_term(2, 1, 0, beam=3, end=1),
    ]
    load_and_swap(model, words, length=2)
    model.push_beats(frame_beats(ramp_samples()))

    assert model.beams == [BeamBeat(2, 1, beam_word(21, 1))]
    assert model.counters["forced_ends"] == 1


def test_end_flag_on_list_end_is_not_forced():
    model = ChukarModel()
    load_and_swap(model, [one_term(0, 1, 0, beam=1, end=1)])
    model.push_beats(frame_beats(ramp_samples()))
    assert model.counters["forced_ends"] == 0


def test_bank_conflicts():
    model = ChukarModel()
    feed_lists = [
        (1, 5, 2, 3),
        (5, 1, 2, 3),
        (0, 4, 1, 5),
        (0, 1, 2, 3),
        (3, 2, 7, 11),
    ]
    words = []
    for beam, feeds in enumerate(feed_lists):
        terms = [(feed, 1, 0) for feed in feeds]
        words.append(pack_weight_word(terms, beam, 1))
    load_and_swap(model, words)
    model.push_beats(frame_beats([(feed + 1, 0) for feed in range(64)]))

    # the lowest term of a shared bank sets the sample for all of them
    expected_i = [2 + 2 + 3 + 4, 6 + 6 + 3 + 4, 1 + 1 + 2 + 2, 1 + 2 + 3 + 4, 4 + 3 + 4 + 4]
    assert [beat.data for beat in model.beams] == [beam_word(i, 0) for i in expected_i]
    assert model.counters["bank_conflicts"] == 4


# ----------------------------------------------------------------------------
# Banks and swaps
# ----------------------------------------------------------------------------

def test_swap_selects_bank_per_frame():
    model = ChukarModel()
    samples = samples_with({0: (5, 6)})
    load_and_swap(model, [one_term(0, 1, 0, beam=1)])
    assert model.active_bank == 1

    model.push_beats(frame_beats(samples))
    assert model.beams[-1] == BeamBeat(1, 1, beam_word(5, 6))

    # WEIGHT and CONTROL after the swap go to the new shadow, bank A
    load_shadow(model, [one_term(0, 2, 0, beam=2)], shift=1)
    assert model.weights[1][0] == one_term(0, 1, 0, beam=1)
    assert model.control == [(1, 1), (1, 0)]
    model.push_beats(frame_beats(samples))
    assert model.beams[-1] == BeamBeat(1, 1, beam_word(5, 6))

    model.push_beats(swap_packet())
    assert model.active_bank == 0
    model.push_beats(frame_beats(samples))
    assert model.beams[-1] == BeamBeat(2, 1, beam_word(5, 6))

    model.push_beats(status_packet())
    assert model.status[-1].words[4] == 0x000
    model.push_beats(swap_packet())
    model.push_beats(status_packet())
    assert model.status[-1].words[4] == 0x100


# ----------------------------------------------------------------------------
# Malformed frames and packets
# ----------------------------------------------------------------------------

def loaded_model():
    # Bank B reads feed 0 into beam 3 and is active, bank A reads feed 1
    # into beam 10 and waits as the shadow.
    model = ChukarModel()
    load_and_swap(model, [one_term(0, 1, 0, beam=3)])
    load_shadow(model, [one_term(1, 1, 0, beam=10)])
    return model


def good_frame(value):
    return frame_beats(samples_with({0: (value, -value), 1: (2 * value, 0)}))


def bank_b_beam(value):
    return BeamBeat(3, 1, beam_word(value, -value))


def bank_a_beam(value):
    return BeamBeat(10, 1, beam_word(2 * value, 0))


def sample_run(count, last_at_end):
    beats = [(0, 0, 0)] * count
    if last_at_end:
        beats[-1] = (0, 1, 0)
    return beats


def test_short_frame_dropped():
    model = loaded_model()
    model.push_beats(sample_run(10, True))
    model.push_beats(sample_run(63, True))
    model.push_beats(sample_run(1, True))
    model.push_beats(good_frame(1))

    assert model.beams == [bank_b_beam(1)]
    assert counter_values(model, "frames_dropped", "frames_accepted") == [3, 1]


def test_long_frame_dropped():
    model = loaded_model()
    model.push_beats(sample_run(70, True))
    model.push_beats(good_frame(2))

    assert model.beams == [bank_b_beam(2)]
    assert counter_values(model, "frames_dropped", "frames_accepted") == [1, 1]


def test_beat_64_without_last_discards_next_frame():
    # The discard runs to the next sample with last, so a good frame sent
    # straight after is swallowed.
    model = loaded_model()
    model.push_beats(sample_run(64, False))
    model.push_beats(good_frame(3))
    model.push_beats(good_frame(4))

    assert model.beams == [bank_b_beam(4)]
    assert counter_values(model, "frames_dropped", "frames_accepted") == [1, 1]


def test_status_inside_frame():
    model = loaded_model()
    model.push_beats(good_frame(1))
    model.push_beats(sample_run(30, False))
    model.push_beats(status_packet())
    model.push_beats(good_frame(2))

    assert model.beams == [bank_b_beam(1), bank_b_beam(2)]
    record = model.status[0]
    assert record.words[:4] == [0x00010001, 0x00010000, 0, 0]
    assert record.words[4] == 0x100
    assert record.beams_before == 1
    assert record.frames_before == 1


def test_status_after_beat_64_without_last():
    model = loaded_model()
    model.push_beats(sample_run(64, False))
    model.push_beats(status_packet())
    model.push_beats(good_frame(5))

    assert len(model.status) == 1
    assert model.status[0].words[1] == 0x00010000
    assert model.beams == [bank_b_beam(5)]


def test_swap_inside_frame():
    model = loaded_model()
    model.push_beats(sample_run(20, False))
    model.push_beats(swap_packet())
    model.push_beats(good_frame(6))

    assert model.active_bank == 0
    assert model.beams == [bank_a_beam(6)]
    assert model.counters["frames_dropped"] == 1


def test_weight_inside_frame():
    model = loaded_model()
    model.push_beats(sample_run(40, False))
    model.push_beats(weight_packet(0, one_term(1, 3, 0, beam=11)))
    model.push_beats(swap_packet())
    model.push_beats(good_frame(7))

    assert model.beams == [BeamBeat(11, 1, beam_word(42, 0))]
    assert counter_values(model, "frames_dropped", "malformed_packets") == [1, 0]


def test_malformed_header_inside_frame():
    model = loaded_model()
    model.push_beats(sample_run(10, False))
    model.push(1, 0, 0x30000000)
    model.push(1, 1, 0x30000000)
    model.push_beats(good_frame(8))

    # the SWAP with last only ended the discard
    assert model.active_bank == 1
    assert model.beams == [bank_b_beam(8)]
    assert counter_values(model, "frames_dropped", "malformed_packets") == [1, 1]


@pytest.mark.parametrize("opcode", [0, 5, 15])
def test_unknown_opcode_with_last(opcode):
    model = loaded_model()
    model.push(1, 1, opcode << 28)
    model.push_beats(swap_packet())
    model.push_beats(good_frame(9))

    assert model.counters["malformed_packets"] == 1
    assert model.beams == [bank_a_beam(9)]


def test_unknown_opcode_without_last():
    model = loaded_model()
    model.push(1, 0, 0x70000000)
    model.push(1, 0, 0x12345678)
    model.push_beats(swap_packet())
    assert model.active_bank == 1

    model.push_beats(swap_packet())
    model.push_beats(good_frame(9))
    assert model.counters["malformed_packets"] == 1
    assert model.beams == [bank_a_beam(9)]


def test_control_without_last():
    model = loaded_model()
    model.push(1, 0, 0x20000000 | 5)
    model.push_beats(control_packet(7, 0))
    assert model.control[0] == (1, 0)
    assert model.counters["malformed_packets"] == 1

    model.push_beats(swap_packet())
    model.push_beats(good_frame(10))
    assert model.beams == [bank_a_beam(10)]


def test_swap_without_last_then_frame():
    model = loaded_model()
    model.push(1, 0, 0x30000000)
    model.push_beats(good_frame(11))

    assert model.active_bank == 1
    assert model.beams == [bank_b_beam(11)]
    assert counter_values(model, "malformed_packets", "frames_dropped") == [1, 0]


def test_status_without_last():
    model = loaded_model()
    model.push(1, 0, 0x40000000)
    model.push_beats(good_frame(12))
    model.push_beats(status_packet())

    assert len(model.status) == 1
    assert model.status[0].words[1] == 0x00000001
    assert model.beams == [bank_b_beam(12)]


@pytest.mark.parametrize("beat_count", [1, 2, 3, 4])
def test_weight_with_early_last(beat_count):
    model = loaded_model()
    beats = weight_packet(0, one_term(1, 5, 0, beam=12))[:beat_count]
    beats[-1] = (1, 1, beats[-1][2])
    model.push_beats(beats)

    # idle again, so the SWAP is executed
    model.push_beats(swap_packet())
    model.push_beats(good_frame(13))
    assert model.counters["malformed_packets"] == 1
    assert model.beams == [bank_a_beam(13)]


def test_weight_beat_5_without_last():
    model = loaded_model()
    beats = weight_packet(0, one_term(1, 5, 0, beam=12))
    beats[-1] = (1, 0, beats[-1][2])
    model.push_beats(beats)
    model.push_beats(status_packet())
    assert model.status == []

    model.push_beats(status_packet())
    model.push_beats(swap_packet())
    model.push_beats(good_frame(14))
    assert len(model.status) == 1
    assert model.counters["malformed_packets"] == 1
    assert model.beams == [bank_a_beam(14)]


def test_weight_with_six_beats():
    model = loaded_model()
    beats = weight_packet(0, one_term(1, 5, 0, beam=12))
    beats[-1] = (1, 0, beats[-1][2])
    model.push_beats(beats + [(1, 1, 0)])
    model.push_beats(swap_packet())
    model.push_beats(good_frame(15))

    assert model.counters["malformed_packets"] == 1
    assert model.beams == [bank_a_beam(15)]


def test_sample_inside_weight_packet():
    model = loaded_model()
    model.push_beats(weight_packet(0, one_term(1, 5, 0, beam=12))[:3])
    model.push_beats(good_frame(16))
    model.push_beats(swap_packet())
    model.push_beats(good_frame(17))

    assert model.counters["malformed_packets"] == 1
    assert model.beams == [bank_b_beam(16), bank_a_beam(17)]


@pytest.mark.parametrize("length, shift", [(257, 0), (300, 0), (511, 0), (1, 17), (1, 20), (1, 31)])
def test_control_out_of_range(length, shift):
    model = loaded_model()
    model.push_beats(control_packet(length, shift))
    assert model.control[0] == (1, 0)
    assert model.counters["malformed_packets"] == 1

    model.push_beats(swap_packet())
    model.push_beats(good_frame(18))
    assert model.beams == [bank_a_beam(18)]


def test_control_limits_accepted():
    model = ChukarModel()
    model.push_beats(control_packet(256, 16))
    assert model.control[1] == (256, 16)
    assert model.counters["malformed_packets"] == 0


# ----------------------------------------------------------------------------
# Empty list, status, reset and counters
# ----------------------------------------------------------------------------

def test_empty_list_after_reset():
    model = ChukarModel()
    model.push_beats(frame_beats(ramp_samples()))

    assert model.beams == []
    assert counter_values(model, "frames_accepted", "frames_issued") == [1, 1]
    assert model.frame_log[0].beams_end == 0
    assert model.frame_log[0].counters["frames_issued"] == 1


def test_empty_list_between_frames():
    model = loaded_model()
    model.push_beats(good_frame(1))
    model.push_beats(control_packet(0, 3))
    model.push_beats(swap_packet())
    model.push_beats(good_frame(2))

    assert model.beams == [bank_b_beam(1)]
    assert [record.beams_end for record in model.frame_log] == [1, 1]
    assert counter_values(model, "frames_accepted", "frames_issued") == [2, 2]


def test_status_words():
    model = loaded_model()
    words = [
        pack_weight_word([(0, 1, 0), (4, 1, 0), (1, 0, 0), (2, 0, 0)], 1, 0),
        one_term(0, -2048, 0, beam=2, end=0),
    ]
    load_and_swap(model, words)
    model.push_beats(sample_run(5, True))
    model.push(1, 1, 0x90000000)
    model.push_beats(frame_beats(uniform_samples(-2048, 0)))
    model.push_beats(status_packet())

    # one conflict, one forced end, one output saturation
    assert model.status[0] == (
        [0x00010001, 0x00010001, 0x00010001, 0x00000001, 0x000],
        1,
        1,
    )


def test_unknown_weight_raises():
    model = ChukarModel()
    model.push_beats(control_packet(1, 0))
    model.push_beats(swap_packet())
    with pytest.raises(UnknownWeightError):
        model.push_beats(frame_beats(ramp_samples()))

    model = ChukarModel()
    load_shadow(model, [one_term(0, 1, 0, beam=0)], length=2)
    model.push_beats(swap_packet())
    with pytest.raises(UnknownWeightError):
        model.push_beats(frame_beats(ramp_samples()))


def test_reset_clears_state():
    model = loaded_model()
    model.push_beats(good_frame(1))
    model.push_beats(sample_run(3, True))
    model.push_beats(status_packet())
    model.push_beats(sample_run(10, False))
    model.reset()

    assert model.beams == []
    assert model.status == []
    assert model.frame_log == []
    assert set(model.counters.values()) == {0}
    assert model.active_bank == 0
    assert model.control == [(0, 0), (0, 0)]
    assert model.weights[0][0] is None
    assert model.weights[1][0] is None

    # the interrupted frame is lost, not dropped
    model.push_beats(frame_beats(ramp_samples()))
    assert counter_values(model, "frames_accepted", "frames_dropped") == [1, 0]


def test_reset_inside_weight_packet():
    model = loaded_model()
    model.push_beats(weight_packet(0, one_term(1, 5, 0, beam=12))[:3])
    model.reset()
    model.push_beats(status_packet())

    assert model.status == [([0, 0, 0, 0, 0], 0, 0)]


def test_counter_wrap():
    model = ChukarModel()
    for _ in range(65536):
        model.push(1, 1, 0)
        model.push(0, 1, 0)
    assert counter_values(model, "malformed_packets", "frames_dropped") == [0, 0]

    model.push(1, 1, 0)
    model.push(0, 1, 0)
    assert counter_values(model, "malformed_packets", "frames_dropped") == [1, 1]


def test_conflict_counter_wrap_in_status():
    model = ChukarModel()
    word = pack_weight_word([(0, 0, 0), (4, 0, 0), (1, 0, 0), (2, 0, 0)], 0, 0)
    words = [word] * 256
    load_and_swap(model, words)
    samples = frame_beats(uniform_samples(0, 0))
    for _ in range(256):
        model.push_beats(samples)
    model.push_beats(status_packet())
    model.push_beats(samples)
    model.push_beats(status_packet())

    assert model.status[0].words[:3] == [0x01000100, 0, 0x00000100]
    assert model.status[1].words[:3] == [0x01010101, 0, 0x01000101]
    assert model.status[1].frames_before == 257
