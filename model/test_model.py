#!/usr/bin/env python3
import random
import sys
from fractions import Fraction
from math import floor

import rxeq_model as model
import make_vectors


def fold(value, m):
    half = 1 << (m + 8)
    return (value + half) % (2 * half) - half


def random_samples(rng, count, spread):
    return [(rng.randint(-spread, spread), rng.randint(-spread, spread)) for _ in range(count)]


def test_wrap_and_slice():
    rng = random.Random(1)
    values = list(range(-32768, -32700)) + list(range(-600, 600)) + list(range(32700, 32768))
    values += [rng.randint(-32768, 32767) for _ in range(4000)]
    for m in range(1, 6):
        for y in values:
            soft, index, extended = model.slice_component(y, m)
            assert soft == fold(y, m)
            assert model.wrap(soft, m) == soft
            assert -(1 << (m - 1)) <= index < (1 << (m - 1))
            assert soft - (index << 9) in range(512)
            assert (extended - (2 * index + 1)) * 256 == y - soft
            assert (extended - (2 * index + 1)) % (1 << (m + 1)) == 0
            assert model.wrap(extended << 8, m) == (2 * index + 1) << 8


def test_shift_floor():
    assert model.shift(-3, -1) == -2
    assert model.shift(3, -1) == 1
    assert model.shift(-3, 2) == -12
    assert model.sign_update((1, -1), (5, 3), -1) == (1, -4)


def test_replica_matches_far_end():
    rng = random.Random(2)
    taps = [(rng.randint(-600, 600), rng.randint(-600, 600)) for _ in range(model.FB_TAPS)]
    far_end = model.FarEnd(taps)
    past = [model.ZERO] * model.FB_TAPS
    sent = []
    profile = 4
    for k in range(3000):
        if k % 50 == 0:
            profile = rng.choice([2, 3, 4, 5, 6, 7, 8, 9, 10])
        m_i, m_q = model.profile_range(profile)
        symbol = (rng.choice(model.symbol_values(m_i)), rng.choice(model.symbol_values(m_q)))
        x = far_end.send(symbol, profile)

        # ideal post-cursor channel, then slice and rebuild
        p = model.dot(taps, past)
        y = (x[0] + (p[0] >> 13) + rng.randint(-200, 200), x[1] + (p[1] >> 13) + rng.randint(-200, 200))
        assert model.sat16(y[0]) == y[0] and model.sat16(y[1]) == y[1]
        slice_i, slice_q = model.slice_symbol(y, profile)
        assert (2 * slice_i[1] + 1, 2 * slice_q[1] + 1) == symbol
        rebuilt = model.replica_output((slice_i[2], slice_q[2]), past, taps, profile)
        assert rebuilt == x
        sent.append(x)
        past = [x] + past[:-1]
    assert any(v != model.ZERO for v in sent)


def test_reciprocal():
    assert model.reciprocal(256) == 256
    assert model.reciprocal(1) == 65536
    for n in range(1, 257):
        exact = Fraction(1 << 16, n)
        assert model.reciprocal(n) == floor(exact + Fraction(1, 2))


def test_average_of_constant():
    rng = random.Random(3)
    values = [-32768, -32767, -1, 0, 1, 32767] + [rng.randint(-32768, 32767) for _ in range(300)]
    for n in range(1, 257):
        for c in values:
            result = model.average(c * n, n)
            if n & (n - 1) == 0 or abs(c) <= 256:
                assert result == c
            assert abs(result - c) <= abs(c) * n / (1 << 17) + 1
    assert model.average(12345, 0) == 0


def test_history_running_sum():
    rng = random.Random(4)
    history = model.History()
    written = []
    for count in range(1, 301):
        taps = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.FB_TAPS)]
        history.add(taps)
        written.append(taps)
        kept = written[-model.HISTORY_DEPTH:]
        assert history.count == len(kept)
        for tap in range(model.FB_TAPS):
            for part in range(2):
                total = sum(entry[tap][part] for entry in kept)
                assert history.sums[tap][part] == total
                assert -(1 << 23) <= total < (1 << 23)
                if count >= model.HISTORY_DEPTH:
                    expected = floor(Fraction(total, 256) + Fraction(1, 2))
                    assert history.averages()[tap][part] == max(-32768, min(32767, expected))


def test_quantize():
    rng = random.Random(5)
    for profile in range(2, 11):
        k = 10 - profile
        for value in [-32768, -32767, -129, -128, -127, 127, 128, 32767] + \
                [rng.randint(-32768, 32767) for _ in range(500)]:
            result = model.quantize(value, profile)
            if k == 0:
                assert result == value
                continue
            exact = floor(Fraction(value, 1 << k) + Fraction(1, 2)) << k
            assert result == max(-32768, min(32767, exact))
            assert result % (1 << k) == 0 or result == 32767
    assert model.quantize(127, 2) == 0
    assert model.quantize(128, 2) == 256
    assert model.quantize(-128, 2) == 0
    assert model.quantize(-129, 2) == -256
    assert model.quantize(32767, 4) == 32767


def test_reset_equalizer():
    rng = random.Random(6)
    receiver = model.Receiver(control=0)
    samples = random_samples(rng, 400, 2047)
    for k in range(200):
        receiver.symbol(samples[2 * k], samples[2 * k + 1], False)
        n = 2 * k + 1 - model.REF_TAP
        expected = samples[n] if n >= 0 else model.ZERO
        assert receiver.trace[k]["y"] == (model.sat16(expected[0] * 8), model.sat16(expected[1] * 8))


def test_lms_delay():
    delay = 3
    rng = random.Random(7)
    receiver = model.Receiver()
    receiver.handoff.state = model.ADAPTING
    samples = random_samples(rng, 1200, 400)
    reset = (list(receiver.ffe.acc), list(receiver.estimate.acc))
    working = []
    for k in range(600):
        receiver.symbol(samples[2 * k], samples[2 * k + 1], False)
        working.append((list(receiver.ffe.acc), list(receiver.estimate.acc)))

    def at(k):
        return working[k] if k >= 0 else reset

    def sample(n):
        return samples[n] if n >= 0 else (0, 0)

    def xs(k):
        return receiver.trace[k]["x"] if k >= 0 else (0, 0)

    def limit(value):
        return max(-(1 << 23), min((1 << 23) - 1, value))

    for k in range(600):
        ffe_acc, fb_acc = at(k - delay)

        # output from the delayed set
        real = imag = 0
        for i in range(model.FFE_TAPS):
            ci, cq = ffe_acc[i][0] >> 8, ffe_acc[i][1] >> 8
            ri, rq = sample(2 * k + 1 - i)
            real += ci * ri - cq * rq
            imag += ci * rq + cq * ri
        y = (max(-32768, min(32767, real >> 10)), max(-32768, min(32767, imag >> 10)))
        assert receiver.trace[k]["y"] == y

        # error against the delayed estimate
        x = xs(k)
        qi = qq = 0
        for j in range(1, model.FB_TAPS + 1):
            bi, bq = fb_acc[j - 1][0] >> 8, fb_acc[j - 1][1] >> 8
            xi, xq = xs(k - j)
            qi += bi * xi - bq * xq
            qq += bi * xq + bq * xi
        sr = 1 if y[0] - x[0] - (qi >> 13) >= 0 else -1
        si = 1 if y[1] - x[1] - (qq >> 13) >= 0 else -1

        # update on the newest working set
        before = at(k - 1)
        for i in range(model.FFE_TAPS):
            ri, rq = sample(2 * k + 1 - i)
            expected = (limit(before[0][i][0] - ((sr * ri + si * rq) << 4)),
                        limit(before[0][i][1] - ((si * ri - sr * rq) << 4)))
            assert working[k][0][i] == expected
        for j in range(1, model.FB_TAPS + 1):
            xi, xq = xs(k - j)
            expected = (limit(before[1][j - 1][0] + ((sr * xi + si * xq) << 1)),
                        limit(before[1][j - 1][1] + ((si * xi - sr * xq) << 1)))
            assert working[k][1][j - 1] == expected
    assert working[-1][0] != reset[0]


def run_frames(versions, profiles, length=20, symbols=None):
    rng = random.Random(8)
    receiver = model.Receiver()
    count = symbols or length * len(profiles)
    samples = random_samples(rng, 2 * count, 600)
    decisions = []
    for k in range(count):
        frame, offset = divmod(k, length)
        sof = offset == 0 and frame < len(profiles)
        if sof:
            receiver.header(profiles[frame], versions[frame])
        decisions.append(receiver.symbol(samples[2 * k], samples[2 * k + 1], sof))
    return receiver, decisions


def test_frames_and_range():
    profiles = [4, 6, 2, 10, 5]
    receiver, decisions = run_frames([2, 7, 0, 0, 0], profiles)
    starts = [decision[0] for decision in decisions]
    assert [k for k, sof in enumerate(starts) if sof] == [4, 24, 44, 64, 84]
    for k, (sof, index, soft) in enumerate(decisions):
        profile = profiles[(k - 4) // 20] if k >= 4 else model.RESET_PROFILE
        m_i, m_q = model.profile_range(profile)
        y = receiver.trace[k]["y"]
        assert soft == (fold(y[0], m_i), fold(y[1], m_q))
        assert index == (soft[0] >> 9, soft[1] >> 9)


def test_adaptation_start():
    receiver, _ = run_frames([2, 7, 5, 7, 0, 0], [4, 4, 4, 4, 4, 6])
    adapting = [t["adapting"] for t in receiver.trace]
    assert adapting == [False] * 80 + [True] * 40
    assert receiver.handoff.messages[0] == (0, 4, [model.ZERO] * model.FB_TAPS)
    assert receiver.handoff.messages[1][:2] == (1, 6)

    # the far end applies version 4, held from before the reset, at the
    # third header, so the start-up set is numbered past it
    receiver, _ = run_frames([2, 3, 4, 4, 5], [4, 4, 4, 4, 4])
    assert [m[0] for m in receiver.handoff.messages] == [5]
    assert receiver.handoff.state == model.ADAPTING
    assert not any(t["adapting"] for t in receiver.trace[:80])

    receiver, _ = run_frames([2, 7, 0, 0], [4, 4, 4, 4])
    assert receiver.handoff.state == model.STARTING
    assert receiver.handoff.messages == [(1, 4, [model.ZERO] * model.FB_TAPS)]

    receiver, _ = run_frames([2, 7, 5, 5, 5, 5], [4, 4, 4, 4, 4, 4])
    assert not any(t["adapting"] for t in receiver.trace)
    assert receiver.ffe.taps()[model.REF_TAP] == (model.UNIT_TAP, 0)


def test_nothing_issued_while_starting():
    # a profile change in STARTING only re-sends the start-up set
    receiver, _ = run_frames([2, 7, 5, 7, 7, 7], [4, 4, 4, 4, 6, 8])
    handoff = receiver.handoff
    assert handoff.state == model.STARTING and handoff.newest == 0
    assert handoff.messages == [(0, 4, [model.ZERO] * model.FB_TAPS)] * 3

    # the confirming header changes the profile and still issues nothing
    receiver, _ = run_frames([2, 7, 5, 7, 0, 0], [4, 4, 4, 4, 6, 6])
    handoff = receiver.handoff
    assert handoff.state == model.ADAPTING and handoff.newest == 0
    assert handoff.messages == [(0, 4, [model.ZERO] * model.FB_TAPS)]
    assert receiver.header_profile == 6


def test_issued_profile():
    handoff = model.Handoff()
    averages = [(1000 + 37 * j, -700 - 11 * j) for j in range(model.FB_TAPS)]
    for version in [2, 7, 5, 7, 0]:
        handoff.header(version, 4, False, averages)
    assert handoff.state == model.ADAPTING

    # seven profile changes with nothing confirmed, each set quantized for its header's profile
    for profile in range(3, 10):
        handoff.header(0, profile, True, averages)
        assert handoff.messages[-1] == (handoff.newest, profile, model.quantize_set(averages, profile))
    assert handoff.newest == 7 and handoff.unconfirmed() == 7
    assert len({tuple(m[2]) for m in handoff.messages[1:]}) == 7

    # the refused change re-sends version 7 as issued, for profile 9
    handoff.header(0, 10, True, averages)
    assert handoff.window_full_count == 1
    assert handoff.messages[-1] == (7, 9, model.quantize_set(averages, 9))


def test_vectors_current():
    frames, starts, sent, samples, decisions, receiver = make_vectors.build()
    files = make_vectors.render(frames, starts, samples, decisions, receiver)
    for name, lines in files.items():
        path = make_vectors.CASES / name
        assert path.read_text() == "\n".join(lines) + "\n", f"{name} is stale"


if __name__ == "__main__":
    failed = 0
    tests = [(name, function) for name, function in list(globals().items()) if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
            print(f"pass  {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
