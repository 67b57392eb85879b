import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dmr_model as m  # noqa: E402


# SCALING

def test_h264_scaling_by_hand():
    # td = 3: tx = 16385 / 3 = 5461, scale factor (5461 + 32) >> 6 = 85
    assert m.h264_scale((100, -37), 1, 3) == ((33, -12), (-67, 25))


def test_avs2_scaling_by_hand():
    # 16384 / 3 = 5461; (100 * 5461 + 8192) >> 14 = 33, (100 * 2 * 5461 + 8192) >> 14 = 67
    assert m.avs2_scale((100, -37), 1, 3, 2) == ((33, -12), (-67, 25))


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
