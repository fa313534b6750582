"""Checks of the reference model, its schedule and its vectors."""

import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import arm as armmod
from model import top
from model.cordic import cordic
from model.fixed import round_sat, to_q12
from model.program import evaluate, float_rnea, preload_entries, program
from model.schedule import LANES, ProgramWord, default_schedule
from model.tile_sim import Job, Round, TileSim, check

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


@pytest.fixture(scope="module")
def schedule():
    return default_schedule(LANES)


# number format

@pytest.mark.parametrize("acc, value, clipped", [
    (0x800, 0, False),                  # half rounds to even (0)
    (0x1800, 2, False),                 # half rounds to even (2)
    (0x17FF, 1, False),
    (0x1801, 2, False),
    (-0x800, 0, False),
    (-0x1800, -2, False),
    (-0x17FF, -1, False),
    (131071 << 12, 131071, False),
    ((131071 << 12) + 0x800, 131071, True),
    (-131072 << 12, -131072, False),
    ((-131072 << 12) - 0x801, -131072, True),
    (1 << 38, 131071, True),
    (-(1 << 39), -131072, True),
    ((1 << 40) + 0x3000, 3, False),     # the accumulator wraps at 40 bits
])
def test_round_sat(acc, value, clipped):
    assert round_sat(acc) == (value, clipped)


def test_cordic_accuracy():
    worst = 0.0
    for angle in range(-131072, 131072, 37):
        c, s = cordic(angle)
        worst = max(worst, abs(c / 4096 - math.cos(angle / 4096)), abs(s / 4096 - math.sin(angle / 4096)))
    assert worst <= 2.0 ** -11


def test_cordic_quadrants():
    assert cordic(0) == (4096, 0)
    assert cordic(to_q12(math.pi / 2)) == (0, 4096)
    assert cordic(to_q12(-math.pi / 2)) == (0, -4096)
    assert cordic(to_q12(math.pi)) == (-4096, 0)


# program against floating point

def random_arm(rng):
    arm = armmod.light_arm()
    arm.masses = [m * rng.uniform(0.5, 1.2) for m in arm.masses]
    arm.positions = [[v + rng.uniform(-0.03, 0.03) for v in p] for p in arm.positions]
    arm.centres = [[v + rng.uniform(-0.02, 0.02) for v in c] for c in arm.centres]
    return arm


def test_program_matches_float_rnea():
    rng = random.Random(5)
    instructions = program()
    for _ in range(40):
        image = random_arm(rng).image()
        stored = armmod.decode(image)
        state = [(to_q12(rng.uniform(-3, 3)), to_q12(rng.uniform(-2, 2)), to_q12(rng.uniform(-4, 4)))
                 for _ in range(7)]
        items = top.preload_items(state, [6] * 14)
        entries, _ = preload_entries(items, top.NOMINAL, 0, 6)
        result = evaluate(instructions, entries, image)
        assert not result.sat
        angles = [(e[0] / 4096, e[1] / 4096) for e in (entries[f"S{i}"] for i in range(7))]
        reference = float_rnea(stored, angles, [s[1] / 4096 for s in state], [s[2] / 4096 for s in state])
        scale = max(1.0, max(abs(t) for t in reference))
        for (value, _), want in zip(result.torques, reference):
            assert abs(value / 4096 - want) <= 3e-3 * scale


def test_heavy_arm_clips():
    instructions = program()
    image = armmod.heavy_arm().image()
    state = [(0, 0, 0)] * 7
    entries, _ = preload_entries(top.preload_items(state, [6] * 14), top.NOMINAL, 0, 6)
    assert evaluate(instructions, entries, image).sat


# schedule through the cycle simulator

def stream(rng, jobs):
    rounds = []
    slot = 0
    for valid, index, sign, gap in jobs:
        ktable = [rng.randint(1, 12) for _ in range(14)]
        k = ktable[index] if index < 14 else 5
        state = [(to_q12(rng.uniform(-3, 3)), to_q12(rng.uniform(-1.5, 1.5)), to_q12(rng.uniform(-4, 4)))
                 for _ in range(7)]
        rounds.append(Round(Job(valid, index, sign, k, slot), top.preload_items(state, ktable), gap))
        slot ^= 1
    return rounds


JOBS = [(0, 15, 0, 0), (1, 15, 0, 0), (1, 2, 1, 0), (1, 9, 0, 11), (0, 15, 0, 0),
        (1, 13, 1, 0), (1, 6, 0, 1), (0, 15, 0, 40), (1, 0, 0, 0), (0, 15, 0, 0)]


def simulate(schedule, image, rounds, words=None):
    sim = TileSim(words or schedule.packed_words(), schedule.const_table, schedule.units, schedule.ii, image)
    return sim.run(rounds)


@pytest.mark.parametrize("lanes", [6, 3])
def test_schedule_in_simulator(lanes):
    sched = default_schedule(lanes)
    image = armmod.light_arm().image()
    trace = simulate(sched, image, stream(random.Random(lanes), JOBS))
    assert check(sched, trace, image) == []
    assert len(trace.torques) == 7 * sum(job[0] for job in JOBS)
    joints = [t.joint for t in trace.torques]
    assert joints == [6, 5, 4, 3, 2, 1, 0] * (len(joints) // 7)


def test_corrupted_word_is_caught(schedule):
    image = armmod.light_arm().image()
    rounds = stream(random.Random(9), JOBS[:4])
    words = schedule.packed_words()
    busy = [c for c, w in enumerate(words) if ProgramWord.unpack(w, 2).unit[0].lanes[0][3]]
    bad = list(words)
    bad[busy[len(busy) // 2]] ^= 1 << (14 + 2)      # flip a b_sel bit of lane 0
    trace = simulate(schedule, image, rounds, bad)
    assert check(schedule, trace, image) != []


def test_schedule_rules(schedule):
    schedule.verify()
    assert schedule.max_live <= 30
    assert not schedule.chain_misses
    assert all(latency <= 7 for _, _, latency in schedule.chain_latencies())
    assert all(c >= 11 for c, (valid, _) in enumerate(schedule.const_table) if valid)


def test_package_is_current(schedule):
    from model.make_vectors import PACKAGE, package_text
    with open(PACKAGE) as handle:
        assert handle.read() == package_text(schedule)


# differencer

@pytest.mark.parametrize("plus, minus, k, value, clipped", [
    (100, 40, 1, 60, False),
    (100, 40, 4, 480, False),
    (-131072, 131071, 1, -131072, True),        # 19-bit difference saturates
    (131071, -131072, 1, 131071, True),
    (3, 0, 12, 6144, False),
    (100, 0, 12, 131071, True),
    (-100, 0, 12, -131072, True),
])
def test_difference(plus, minus, k, value, clipped):
    assert top.difference(plus, minus, k) == (value, clipped)


def test_knot_words_and_flags():
    image = armmod.light_arm().image()
    rng = random.Random(3)
    knot = [(to_q12(rng.uniform(-3, 3)), to_q12(rng.uniform(-1, 1)), to_q12(rng.uniform(-2, 2))) for _ in range(7)]
    words = top.knot_jacobian(knot, image, [6] * 14)
    assert len(words) == 16 and words[15] == 0
    assert all(word >> 126 == 0 for word in words)
    heavy = armmod.heavy_arm().image()
    words = top.knot_jacobian(knot, heavy, [6] * 14)
    assert words[15] >> 14 & 1
