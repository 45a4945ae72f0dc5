import random

import numpy as np

import bxid_model as model


def exact_track(rng):
    """A track whose drift distances are whole counts, with its true parameters."""
    while True:
        x0 = rng.randint(4 * 1024, 22 * 1024)
        slope = rng.randint(-150, 150)
        tau = rng.randint(2, 29)
        hits = []
        for layer in range(model.LAYERS):
            x = x0 + slope * model.Z[layer]
            stagger = 512 * (layer % 2)
            lw = (x - stagger + 512) // 1024
            wire_x = 1024 * lw + stagger
            drift = abs(x - wire_x)
            lat = 1 if x < wire_x else 0
            hits.append((1, lw, drift + tau, lat))
        if all(0 <= h[1] <= 27 for h in hits):
            return hits, (x0, slope, tau)


def float_fit(hits):
    rows, values = [], []
    for layer, (valid, lw, d, lat) in enumerate(hits):
        if not valid:
            continue
        s = -1 if lat else 1
        x = 1024 * lw + 512 * (layer % 2)
        rows.append([1.0, model.Z[layer], s])
        values.append(x + s * d)
    solution, *_ = np.linalg.lstsq(np.array(rows), np.array(values), rcond=None)
    return solution


def test_fit_matches_least_squares_on_exact_tracks():
    rng = random.Random(7)
    for _ in range(300):
        hits, truth = exact_track(rng)
        if rng.random() < 0.3:
            hits[rng.randrange(8)] = (0, 0, 0, 0)
        reference = float_fit(hits)
        assert np.allclose(reference, truth, atol=1e-6)
        result = model.fit_pass(hits)
        assert not result.singular
        p1, p2, p3 = (value / 16 for value in result.p)
        assert abs(p1 - reference[0]) < 0.5
        assert abs(p2 - reference[1]) < 0.1
        assert abs(p3 - reference[2]) < 0.2
        assert max(abs(r) for r in result.residuals) <= 24
        assert result.chi2 <= 8


def test_fit_finds_the_crossing_and_accepts():
    rng = random.Random(11)
    for _ in range(200):
        hits, (x0, slope, tau) = exact_track(rng)
        outcome = model.fit_candidate(123, 1, hits, 100)
        assert outcome.accepted and outcome.passes == 1
        fields = model.segment_fields(outcome.segment)
        assert fields["k"] == 123
        assert fields["fine"] in (tau - 1, tau)
        assert abs(fields["slope"] - slope) <= 1
        assert fields["n"] == 8 and fields["mask"] == 0xFF
        chamber_x = x0 + 1024 * (24 * 1 - 2)
        assert abs(fields["pos"] - chamber_x / 2) <= 1


def test_wrong_laterality_is_refitted():
    rng = random.Random(3)
    for _ in range(100):
        hits, _ = exact_track(rng)
        layer = rng.randrange(8)
        valid, lw, d, lat = hits[layer]
        if d < 40:
            continue
        hits[layer] = (valid, lw, d, lat ^ 1)
        outcome = model.fit_candidate(5, 0, hits, 100)
        assert outcome.passes >= 2
        assert outcome.results[0].worst == layer or outcome.results[0].chi2 <= 100


def test_singular_candidate_is_rejected():
    hits = [(0, 0, 0, 0)] * 8
    hits[0] = (1, 3, 100, 0)
    hits[1] = (1, 3, 200, 0)
    outcome = model.fit_candidate(0, 0, hits, 100)
    assert not outcome.accepted and outcome.passes == 1 and outcome.results[0].singular


def test_negative_values_use_floor():
    assert -17 >> 4 == -2
    hits, _ = exact_track(random.Random(1))
    result = model.fit_pass(hits)
    segment = model.make_segment(0, 0, model.PassResult(False, (-100, -33, -17), (), 0, 0, 8), hits)
    fields = model.segment_fields(segment)
    assert fields["fine"] == -2
    assert fields["slope"] == -3
    assert fields["pos"] == 0
    assert not result.singular
