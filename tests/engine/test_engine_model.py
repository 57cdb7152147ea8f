import random

import pytest

from model import MEM_TAPS
from model.engine import Engine, PathState
from model.make_engine_vectors import (CASES, COMPRESSION, FLAG_LOST, LEFT_COUPLING, RIGHT_COUPLING, SEED,
                                       STOP_SHIFT, adapt, capture, generate, main, sequence, status_word)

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


def stopped_and_continued(stop, keep_exponent=True):
    rng = random.Random(22)
    engine = Engine(MEM_TAPS)
    engine.command(adapt(PATH, 5, restart=True))
    start = engine.paths[PATH].shift
    events, frame = engine.handover(status_word(PATH), capture(rng, PATH), stop)
    if not keep_exponent:
        engine.paths[PATH].shift = start
    engine.command(adapt(PATH, 6))
    return events, frame, engine.handover(status_word(PATH), capture(rng, PATH))[1]


def test_stop_at_the_last_step_keeps_the_whole_fit():
    rng = random.Random(23)
    memories = capture(rng, PATH)
    whole, stopped = Engine(MEM_TAPS), Engine(MEM_TAPS)
    whole.command(adapt(PATH, 5))
    whole.handover(status_word(PATH), memories)
    stopped.command(adapt(PATH, 5))
    events, frame = stopped.handover(status_word(PATH), memories, stop=255)
    assert frame is None and events[-1] == 0x62000000 | PATH
    assert vars(stopped.paths[PATH]) == vars(whole.paths[PATH])


def test_next_fit_takes_the_exponent_of_the_last_pass():
    events, frame, continued = stopped_and_continued(80)
    assert frame is None and events[-1] >> 24 == 0x62
    assert continued != stopped_and_continued(80, keep_exponent=False)[2]


def committed_frames(mem_taps, keep_start=False):
    """Frames of the vectors' sequence; with keep_start a stopped path keeps the sp of the fit's start."""
    rng = random.Random(SEED)
    engine = Engine(mem_taps)
    frames = []
    for parameters, adapt_word, status, flags in sequence(mem_taps):
        memories = capture(rng, (status >> 9) & 3)
        for word in (parameters, adapt_word):
            if word:
                engine.command(word)
        path = (status >> 9) & 3
        stop = (flags >> STOP_SHIFT) & 0xFF if flags & FLAG_LOST else None
        restart = engine.adapt is not None and engine.adapt[0] == path and engine.adapt[2]
        start = PathState(mem_taps, engine.exponent).shift if restart else engine.paths[path].shift
        frames.append(engine.handover(status, memories, stop)[1])
        if stop is not None and keep_start:
            engine.paths[path].shift = start
    return frames


@pytest.mark.parametrize("mem_taps", [2, 3])
def test_vectors_fail_a_stop_that_keeps_the_start_exponent(mem_taps):
    records, _, _ = generate(mem_taps)
    frames = committed_frames(mem_taps)
    assert frames == [record[8:] if record[7] else None for record in records]
    assert committed_frames(mem_taps, keep_start=True) != frames
