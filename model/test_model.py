import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dmr_model as m  # noqa: E402


# SCALING

def test_h264_scaling_by_hand():
    # td = 3: tx = 16385 / 3 = 5461, scale factor (5461 + 32) >> 6 = 85
    assert m.h264_scale((100, -37), 1, 3) == ((33, -12), (-67, 25))


def test_avs2_scaling_by_hand():
    # qd = 16384 / 3 = 5461; (101 qd - 1) >> 14 = 33, (38 qd - 1) >> 14 = 12,
    # (201 qd - 1) >> 14 = 66, (75 qd - 1) >> 14 = 24
    assert m.avs2_scale((100, -37), 1, 3, 2) == ((33, -12), (-66, 24))


def test_avs2_direct_rounding_of_small_vectors():
    # qd = 5461: (3 qd - 1) >> 14 = 0 for every component, where 2 qd + 8192 gave 1
    assert m.scale_vectors(m.AVS2, (2, -2), m.table_entry(1, 3), 1) == (False, (0, 0), (0, 0))

    # qd = 8192: (2 qd - 1) >> 14 = 0 and (4 qd - 1) >> 14 = 1, where rounding with 8192 gave 1 and 2
    assert m.scale_vectors(m.AVS2, (1, 3), m.table_entry(1, 2), 1) == (False, (0, 1), (0, -1))

    # qd = 16384 / 117 = 140: 97 qd - 1 = 13579, so list-0 x is 0, where 96 qd + 8192 = 21632
    # gave -1 with the sign of td; 21 qd, 49 qd and 11 qd are also below 16384
    assert m.scale_vectors(m.AVS2, (24, 5), m.table_entry(4, -117), 2) == (False, (0, 0), (0, 0))


def test_copy_for_long_term_and_zero_td():
    for codec in (m.H264, m.AVS2):
        for entry in (m.table_entry(2, 5, noscale=True), m.table_entry(2, 0)):
            assert m.scale_vectors(codec, (40, -9), entry, 3) == (True, (40, -9), (0, 0))


def test_h264_scale_factor_clips():
    # tb = -128, td = 1 gives -1024; -1024 * -8192 overflows 16 bits and clips
    direct, mv0, mv1 = m.scale_vectors(m.H264, (-8192, 0), m.table_entry(-128, 1), 1)
    assert mv0 == (32767, 0) and mv1 == (32767, 0)


def test_list1_copy_ratios():
    # dist0 = 1, dist1 = 3: delta +2 moves list 1 by -6
    assert m.list1_deltas(False, 1, 3, m.ratio_quotient(1)) == (-3, -6, False)
    assert m.list1_deltas(False, 3, 1, m.ratio_quotient(3)) == (0, -1, False)
    assert m.list1_deltas(False, 1, 8, m.ratio_quotient(1)) == (-8, -16, False)
    assert m.list1_deltas(False, 1, 9, m.ratio_quotient(1)) == (-9, -16, True)
    assert m.list1_deltas(False, 0, 9, 0) == (0, 0, False)


# INTERPOLATION

def impulse_memory(value=32, x=20, y=20):
    memory = bytearray(4096)
    memory[64 * y + x] = value
    return memory


def test_h264_half_and_centre_impulse():
    predictor = m.Predictor(m.H264, impulse_memory())
    # b between x = 20 and 21: 20 * 32 = 640, (640 + 16) >> 5 = 20
    assert predictor.h264_sample(20, 20, 2, 0) == 20
    # b one pixel further left sees the -5 tap and clips to 0
    assert predictor.h264_sample(21, 20, 2, 0) == 0
    # j: 20 * 20 * 32 = 12800, (12800 + 512) >> 10 = 13
    assert predictor.h264_sample(20, 20, 2, 2) == 13
    # a = (G + b + 1) >> 1 = (32 + 20 + 1) >> 1
    assert predictor.h264_sample(20, 20, 1, 0) == 26


def test_avs2_impulse():
    predictor = m.Predictor(m.AVS2, impulse_memory())
    # tap 3 of the quarter filter is 57: (57 * 32 + 32) >> 6 = 29
    assert predictor.avs2_sample(20, 20, 1, 0) == 29
    assert predictor.avs2_sample(20, 20, 0, 3) == 10
    # half-half: 40 * 40 * 32 = 51200, (51200 + 2048) >> 12 = 13
    assert predictor.avs2_sample(20, 20, 2, 2) == 13


def test_filters_pass_flat_input():
    memory = bytearray([77] * 4096)
    for codec in (m.H264, m.AVS2):
        predictor = m.Predictor(codec, memory)
        for fx in range(4):
            for fy in range(4):
                assert predictor.block(3, 3, (fx, fy)) == [77] * 64


def test_vertical_half_sample_ties_round_up():
    # Rows alternating 100, 101: every vertical half-sample sum is 100.5 before rounding
    memory = bytearray(100 + ((i >> 6) & 1) for i in range(4096))
    for codec in (m.H264, m.AVS2):
        predictor = m.Predictor(codec, memory)
        for fx in range(4):
            assert predictor.block(3, 3, (fx, 2)) == [101] * 64


# SATD AND SELECT

def test_satd_of_constant_difference():
    # Only the DC term survives: 16 * 5 per 4 x 4, 64 * 5 in total, halved
    assert m.satd([105] * 64, [100] * 64) == 160


def test_largest_cost():
    # (-1) ** popcount(r & c) has every 4 x 4 Hadamard coefficient at magnitude 4
    block = [[-1 if bin(r & c).count("1") & 1 else 1 for c in range(4)] for r in range(4)]
    assert m.hadamard4_abs_sum(block) == 64
    source = [255 if block[j & 3][i & 3] > 0 else 0 for j in range(8) for i in range(8)]
    prediction = [255 - value for value in source]
    assert m.satd(source, prediction) == m.MAX_COST == 32640


def test_ties_go_to_lower_index():
    costs = [9] * 25
    costs[7] = 3
    costs[19] = 3
    assert m.select(costs) == 7
    assert m.evaluation_order()[0] == 12
    assert sorted(m.evaluation_order()) == list(range(25))


# RATE TERM

def test_rate_term_range():
    assert [m.delta_length(k) for k in (12, 13, 7, 18, 14, 19, 24, 0)] == [0, 1, 1, 2, 2, 3, 4, 4]
    assert m.rate_term(63, 24) == m.MAX_RATE == 252
    costs = [m.MAX_COST] * 25
    assert max(m.scores(costs, 63)) == m.MAX_SCORE == 32892
    assert m.MAX_SCORE < 1 << 16


def test_lambda_zero_keeps_the_choice():
    costs = [500 - 7 * k for k in range(25)]
    assert m.select(costs, 0) == m.select(costs) == 24


def test_rate_moves_the_choice():
    # (+2, +2) at cost 0 against (0, 0) at 128: J(24) = 4 lambda
    costs = [128] * 25
    costs[24] = 0
    assert m.select(costs, 31) == 24
    assert m.select(costs, 33) == 12


def test_equal_score_with_different_costs_goes_to_the_lower_index():
    # J(12) = 32 + 0 and J(13) = 0 + 32: the lower index wins although its cost is higher
    costs = [1000] * 25
    costs[12] = 32
    costs[13] = 0
    assert m.select(costs, 32) == 12
    # J(7) = 0 + 32 ties J(12) = 32 + 0, and 7 is scored after 12
    costs[13] = 1000
    costs[7] = 0
    assert m.select(costs, 32) == 7
    assert m.evaluation_order().index(7) > m.evaluation_order().index(12)


def test_rate_packet_field():
    word = m.rate_word(5, 63)
    assert word >> 28 == 0xE and (word >> 25) & 7 == 5 and (word >> 19) & 63 == 63
    assert word & ((1 << 19) - 1) == 0
    # The field is zero in the opcode-6 header that release 1.1's framing test sends
    assert (m.header(6, 6, 0x12345) >> 19) & 63 == 0


def configured(identity=2):
    instance = m.Instance()
    instance.command(m.enumerate_word(identity))
    return instance


def test_rate_writes_the_shadow_and_swap_activates_it():
    instance = configured()
    instance.command(m.rate_word(2, 17))
    assert (instance.shadow.rate_lambda, instance.active.rate_lambda) == (17, 0)
    instance.command(m.rate_word(2, 9))
    instance.command(m.swap_word(2))
    instance.command(m.rate_word(2, 40))
    assert (instance.shadow.rate_lambda, instance.active.rate_lambda) == (40, 9)


def test_rate_framing():
    instance = configured()
    # Every other field bit is ignored, and payload words are discarded
    instance.command(m.header(m.RATE, 2, 0x1FFFFFF & ~(63 << 19) | (11 << 19)))
    instance.command(0x7FFFFFFF)
    assert instance.shadow.rate_lambda == 11
    # Opcode 7 and another instance's RATE write nothing
    instance.command(m.header(7, 2, 21 << 19))
    instance.command(m.rate_word(3, 30))
    assert instance.shadow.rate_lambda == 11
    # A RATE header ends an open job, which is never executed
    words = m.job_words(2, m.Job(block_x=1, block_y=1))
    instance.command(words[0])
    instance.command(words[1])
    instance.command(m.rate_word(2, 5))
    instance.command(words[2])
    assert instance.results == [] and instance.shadow.rate_lambda == 5


def test_reset_clears_both_lambdas():
    instance = configured()
    instance.command(m.rate_word(2, 21))
    instance.command(m.swap_word(2))
    instance.command(m.rate_word(2, 11))
    instance.reset(0, m.RESET_MINIMUM)
    assert (instance.shadow.rate_lambda, instance.active.rate_lambda) == (0, 0)


def test_job_keeps_the_lambda_it_started_with():
    instance = configured()
    instance.command(m.rate_word(2, 6))
    instance.command(m.swap_word(2))
    for word in m.job_words(2, m.Job(block_x=2, block_y=2)):
        instance.command(word)
    instance.command(m.rate_word(2, 50))
    instance.command(m.swap_word(2))
    result = instance.results[0]
    assert result.rate_lambda == 6
    assert result.best_index == m.select(result.costs, 6)


def test_result_words_carry_the_rate_term():
    result = m.BlockResult(m.Job(block_x=3, block_y=4), m.H264, (0, 0), 0, True, (0, 0), (0, 0),
                           0, 0, False, False, False, [m.MAX_COST] * 25, 24, (2, 2), (0, 0),
                           late=False, rate_lambda=63)
    best = m.best_word(result)
    assert (best >> 20) & 0xFF == 252 and (best >> 28) & 63 == 0
    assert (best >> 15) & 31 == 24 and best & 0x7FFF == m.MAX_COST
    assert m.direct_word(result) & ((1 << 34) - 1) == m.MAX_COST
    result.rate_lambda = 0
    assert (m.best_word(result) >> 20) & 0x3FFF == 0


def test_ramp_scene_costs():
    import gen_cases

    memory = bytearray(gen_cases.ramp(x, y) for y in range(64) for x in range(64))
    for codec in (m.H264, m.AVS2):
        for offset in (-4, -1, 2, 4):
            source = gen_cases.ramp_source(4, 2, offset)
            flat1 = m.predict(codec, memory, 4, 2, (0, 0))
            costs = [m.satd(source, m.bipred(m.predict(codec, memory, 4, 2, m.candidate_delta(k)), flat1))
                     for k in range(25)]
            assert costs == gen_cases.ramp_costs(offset)


# WORDS AND INSTANCE

def test_enumerate_rewrite_wraps():
    word = m.enumerate_word(7)
    assert (m.east_command(word) >> 25) & 7 == 0
    assert m.east_command(m.swap_word(7)) == m.swap_word(7)


def test_job_words_round_trip():
    job = m.Job(block_x=255, block_y=1, colloc_buffer=1, ref0_buffer=0, ref1_buffer=1,
                slot=1, origin0=(-128, -2048), origin1=(127, 2047))
    assert m.decode_job(m.job_words(3, job)) == job


def test_truncated_job_is_dropped():
    instance = m.Instance()
    instance.command(m.enumerate_word(2))
    words = m.job_words(2, m.Job(block_x=1, block_y=1))
    instance.command(words[0])
    instance.command(words[1])
    instance.command(m.swap_word(2))
    instance.command(words[2])
    assert instance.results == []
    for word in words:
        instance.command(word)
    assert len(instance.results) == 1


def test_no_fill_or_packet_before_enumeration():
    instance = m.Instance()
    for identity in range(8):
        assert not instance.fill(identity, 4, 0, (1 << 128) - 1)
        for word in m.job_words(identity, m.Job(block_x=1, block_y=1)):
            instance.command(word)
    assert instance.results == [] and instance.storage.slots[0] == bytearray(64)
    instance.command(m.enumerate_word(3))
    assert instance.fill(3, 4, 0, (1 << 128) - 1)


# GENERATED CASES

def test_committed_cases_match_the_generator(tmp_path):
    import gen_cases

    committed = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for name, case in gen_cases.CASES.items():
        case().write(tmp_path)
        for suffix in (".stim.hex", ".expect.hex", ".info.txt"):
            fresh = (tmp_path / (name + suffix)).read_text()
            assert (committed / (name + suffix)).read_text() == fresh, name + suffix
