import random

from model import MEM_TAPS
from model.engine import Engine
from model.make_engine_vectors import (CASES, COMPRESSION, LEFT_COUPLING, RIGHT_COUPLING, adapt,
                                       capture, generate, main, status_word)

PATH = 1
FITS = 6


def fitted_gains():
    rng = random.Random(21)
    engine = Engine(MEM_TAPS)
    engine.command(adapt(PATH, 5, restart=True))
    history = []
    for _ in range(FITS):
        engine.handover(status_word(PATH), capture(rng, PATH))
        engine.command(adapt(PATH, 5))
        history.append(engine.fitted(PATH))
    return history


def inverse_gain(power):
    """Gain that undoes x (1 - b |x|^2) at an observed power |o|^2, by bisection."""
    target = power ** 0.5
    low, high = target, 2 * target + 1e-9
    for _ in range(60):
        middle = (low + high) / 2
        if middle * (1 - COMPRESSION * middle * middle) < target:
            low = middle
        else:
            high = middle
    return low / target if target else 1.0


def curve_error(weights, bins=8):
    """Largest error of the tap-0 gain against the true inverse over the lower bins."""
    error = 0.0
    for entry in range(bins):
        power = (2 * entry + 1) / 32
        gain = weights[0] + weights[1] * power + weights[2] * power * power
        error = max(error, abs(gain - inverse_gain(power)))
    return error


def test_gains_move_towards_the_inverse():
    history = fitted_gains()
    left = 3 * MEM_TAPS
    identity = curve_error([1, 0, 0])
    errors = [curve_error(weights) for weights in history]
    assert errors[0] < identity / 4
    assert max(errors) < 0.01
    for weights in history:
        assert abs(weights[left] + LEFT_COUPLING) < 0.002
        assert abs(weights[left + 1] + RIGHT_COUPLING) < 0.002
        for tap in range(1, MEM_TAPS):
            assert abs(weights[3 * tap]) < 0.01


def test_committed_vectors_match_the_generator(tmp_path, monkeypatch):
    fits = (CASES / "fits.hex").read_text()
    captures = (CASES / "captures.hex").read_text()
    monkeypatch.setattr("model.make_engine_vectors.CASES", tmp_path)
    main()
    assert (tmp_path / "fits.hex").read_text() == fits
    assert (tmp_path / "captures.hex").read_text() == captures


def test_update_cycles_in_fit_done():
    records, _, _ = generate()
    done = [event for record in records for event in record[4:4 + record[3]] if event >> 28 == 0x5]
    assert done and all((event >> 12) & 0xFFFF == {1: 81, 2: 150, 3: 246}[MEM_TAPS] for event in done)
