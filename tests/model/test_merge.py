import bxid_model as model


def segment(pos, slope, chi2=0, n=8, k=10):
    return k | pos << 19 | (slope & 0x3FF) << 35 | chi2 << 45 | n << 52 | 0xFF << 56


def test_duplicates_within_limits_are_cancelled():
    a = segment(1000, 20)
    b = segment(1008, 24, chi2=1)
    sent, cancelled = model.merge_crossing([(0, a), (1, b)], 8, 4)
    assert sent == [a] and cancelled == 1


def test_limits_are_inclusive_and_signed():
    a = segment(1000, -2)
    b = segment(1009, 2, chi2=1)
    c = segment(1000, 2, chi2=2)
    sent, cancelled = model.merge_crossing([(0, a), (1, b), (2, c)], 8, 4)
    assert sent == [a, b] and cancelled == 1


def test_cancelled_segment_cancels_nothing():
    a = segment(1000, 0)
    b = segment(1008, 0, chi2=1)
    c = segment(1016, 0, chi2=2)
    sent, cancelled = model.merge_crossing([(2, c), (1, b), (0, a)], 8, 4)
    assert sent == [a, c] and cancelled == 1


def test_order_key_and_best_two():
    few_hits = segment(500, 0, chi2=0, n=6)
    worse_chi2 = segment(3000, 0, chi2=9)
    best = segment(5000, 0, chi2=3)
    lower_position = segment(2000, 100, chi2=9)
    sent, cancelled = model.merge_crossing(
        [(0, few_hits), (1, worse_chi2), (2, best), (3, lower_position)], 8, 4)
    assert sent == [best, lower_position] and cancelled == 0


def test_equal_keys_go_in_slice_order():
    a = segment(1000, 0, k=1)
    b = segment(1000, 50, k=1)
    assert model.merge_crossing([(1, b), (0, a)], 8, 4)[0] == [a, b]
    assert model.merge_crossing([(1, b), (0, a)], 8, 4, reverse_ties=True)[0] == [b, a]
