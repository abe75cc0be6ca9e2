#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases from the reference model (make vectors)."""

import argparse
import sys
import time
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

import cre_model as cm

ROLL_OFF = 0.22
PULSE_SPAN = 16
HALF_WINDOW_CHIPS = cm.WINDOW_SAMPLES // 2


# signal generator

def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    argument = 2 * ROLL_OFF * t
    singular = np.abs(np.abs(argument) - 1) < 1e-9
    denominator = np.where(singular, 1.0, 1 - argument * argument)
    value = np.sinc(t) * np.cos(np.pi * ROLL_OFF * t) / denominator
    return np.where(singular, np.pi / 4 * np.sinc(1 / (2 * ROLL_OFF)), value)


_frame_codes = {}


def frame_code(code_number):
    if code_number not in _frame_codes:
        length = cm.FRAME_CHIPS + cm.STATE_BITS
        x_sequence = cm.state_sequence(cm.X_BASIS, cm.frame_start_x(code_number), length)
        y_sequence = cm.state_sequence(cm.Y_BASIS, cm.FRAME_START_Y, length)
        _frame_codes[code_number] = cm.code_from_sequences(x_sequence, y_sequence, cm.FRAME_CHIPS)
    return _frame_codes[code_number]


@dataclass
class Scene:
    seed: int
    noise: float
    codes: dict = field(default_factory=dict)
    offsets: dict = field(default_factory=dict)
    paths: dict = field(default_factory=dict)
    bursts: list = field(default_factory=list)


def dpcch_bits(scene, user, slot_abs):
    # pilots, then random TFCI and TPC (slot format 0)
    rng = np.random.default_rng([scene.seed, user, slot_abs + 1000])
    frame_slot = slot_abs % cm.FRAME_SLOTS
    return np.array(cm.pilot_bits(frame_slot) + list(rng.integers(0, 2, 4)), dtype=np.int64)


def chip_stream(scene, user, offset, slot_abs, first, last):
    """Transmitted DPCCH chips j*d*(A + jB) over window chips first..last-1."""
    a_frame, b_frame = frame_code(scene.codes[user])
    t = np.arange(first, last)
    chip = t - offset
    slot_rel = np.floor_divide(chip, cm.SLOT_CHIPS)
    chip_in_slot = chip - slot_rel * cm.SLOT_CHIPS
    stream = np.zeros(len(t), dtype=complex)
    for rel in np.unique(slot_rel):
        select = slot_rel == rel
        frame_slot = (slot_abs + rel) % cm.FRAME_SLOTS
        bits = dpcch_bits(scene, user, slot_abs + int(rel))
        k = chip_in_slot[select]
        sign_a = 1 - 2 * a_frame[frame_slot * cm.SLOT_CHIPS + k].astype(np.int64)
        sign_b = 1 - 2 * b_frame[frame_slot * cm.SLOT_CHIPS + k].astype(np.int64)
        data = 1 - 2 * bits[k // cm.SYMBOL_CHIPS]
        stream[select] = data * (-sign_b + 1j * sign_a)
    return stream


def shaped_path(stream, first, delay_chips):
    """Samples 0..8191 of the chip stream delayed and shaped by the raised cosine."""
    samples = np.zeros(cm.WINDOW_SAMPLES, dtype=complex)
    taps_index = np.arange(-PULSE_SPAN, PULSE_SPAN + 1)
    chips = np.arange(HALF_WINDOW_CHIPS)
    for phase in (0, 1):
        shift = phase / 2 - delay_chips
        whole = int(np.floor(shift))
        pulse = raised_cosine(taps_index + (shift - whole))
        full = np.convolve(stream, pulse)
        index = chips + whole - first + PULSE_SPAN
        assert index[0] - 2 * PULSE_SPAN >= 0 and index[-1] < len(stream)
        samples[phase::2] = full[index]
    return samples


def make_windows(scene, tables, slot_abs, rng, cancel=True):
    """Four antennas' windows: paths, minus the paths regenerated from the tables, plus noise."""
    sources = []
    for finger, (delay, gains) in sorted(scene.paths.items()):
        user = finger // 4
        sources.append((user, scene.offsets[user], delay / 8, np.asarray(gains)))
    if cancel:
        for finger in range(cm.SCHEDULED_FINGERS):
            user = finger // 4
            user_entry = cm.UserEntry.unpack(tables.users[user])
            finger_entry = cm.FingerEntry.unpack(tables.fingers[finger])
            if not (user_entry.active and finger_entry.enable) or user not in scene.codes:
                continue
            taps = finger_entry.taps
            estimate = np.array([complex(taps[2 * a], taps[2 * a + 1]) for a in range(4)]) / 12
            if finger_entry.tau > 8 * 300 or not estimate.any():
                continue
            sources.append((user, user_entry.offset, finger_entry.tau / 8, -estimate))

    longest = max([source[2] for source in sources] + [0])
    first = -int(np.ceil(longest)) - PULSE_SPAN - 4
    last = HALF_WINDOW_CHIPS + PULSE_SPAN + 4
    streams = {}
    total = np.zeros((4, cm.WINDOW_SAMPLES), dtype=complex)
    for user, offset, delay, gains in sources:
        key = (user, offset)
        if key not in streams:
            streams[key] = chip_stream(scene, user, offset, slot_abs, first, last)
        total += gains[:, None] * shaped_path(streams[key], first, delay)[None, :]

    noise = rng.normal(0.0, scene.noise, (2, 4, cm.WINDOW_SAMPLES))
    for start, length, sigma in scene.bursts:
        noise[:, :, start:start + length] += rng.normal(0.0, sigma, (2, 4, length))
    windows = []
    clipped = 0
    for antenna in range(4):
        parts = []
        for part, noise_part in ((total[antenna].real, noise[0, antenna]), (total[antenna].imag, noise[1, antenna])):
            rounded = np.floor(part + noise_part + 0.5)
            clipped += int(np.count_nonzero((rounded > 127) | (rounded < -128)))
            parts.append(np.clip(rounded, -128, 127).astype(np.int64))
        windows.append((parts[0], parts[1]))
    return windows, clipped


# scenes and tables

def random_gains(rng, rms):
    return rms * (rng.normal(size=4) + 1j * rng.normal(size=4)) / np.sqrt(2)


def initial_finger(rng, delay, gains, tau=None, spread=2, nu=None, error=0.15, limit=None):
    if tau is None:
        tau = int(round(delay)) + int(rng.integers(-spread, spread + 1))
        tau = max(2, tau if limit is None else min(tau, limit))
    estimate = 12 * np.asarray(gains) * (1 + error * (rng.normal() + 1j * rng.normal()))
    taps = []
    for value in estimate:
        taps.append(cm.sat12(int(np.floor(value.real + 0.5))))
        taps.append(cm.sat12(int(np.floor(value.imag + 0.5))))
    if nu is None:
        nu = int(rng.integers(-24, 25))
    lock = 1 if abs(tau - delay) <= 1.5 else 0
    return cm.FingerEntry(tuple(taps), tau, nu, lock, 1)


def random_delays(rng, count, low, high, spacing):
    while True:
        delays = np.sort(rng.uniform(low, high, count))
        if np.all(np.diff(delays) >= spacing):
            return [float(value) for value in delays]


def empty_tables():
    return cm.Tables([0] * cm.USER_ENTRIES, [0] * cm.FINGER_ENTRIES)


def add_user(scene, tables, rng, user, offset, slot, active=1):
    code = int(rng.integers(1, 1 << 24))
    scene.codes[user] = code
    scene.offsets[user] = offset
    tables.users[user] = cm.UserEntry(cm.slot_start_x(code, slot), slot, offset, active).pack()


def add_finger(scene, tables, rng, finger, delay, gains, **options):
    scene.paths[finger] = (delay, gains)
    options.setdefault("limit", cm.tau_limit(scene.offsets[finger // 4]))
    tables.fingers[finger] = initial_finger(rng, delay, gains, **options).pack()


def add_standard_user(scene, tables, rng, user, offset, slot, rms, max_delay=50.0, fingers=4):
    add_user(scene, tables, rng, user, offset, slot)
    delays = random_delays(rng, fingers, 0.5, max_delay, 2.5)
    for k, delay in enumerate(delays):
        add_finger(scene, tables, rng, 4 * user + k, 8 * delay, random_gains(rng, rms))


def add_unscheduled_entries(tables, rng, slot):
    # users 48 to 63 look active and enabled, and must never be read
    for user in range(cm.SCHEDULED_USERS, cm.USER_ENTRIES):
        code = int(rng.integers(1, 1 << 24))
        tables.users[user] = cm.UserEntry(cm.slot_start_x(code, slot), slot, 500 + 7 * user, 1).pack()
    for finger in range(cm.SCHEDULED_FINGERS, cm.FINGER_ENTRIES):
        taps = tuple(int(value) for value in rng.integers(-300, 300, 8))
        tables.fingers[finger] = cm.FingerEntry(taps, int(rng.integers(8, 300)), 0, 0, 1).pack()


def spread_offsets(rng, count, high):
    base = np.linspace(20, high, count)
    return [int(value) for value in base + rng.integers(-15, 16, count)]


# runs

@dataclass
class PassResult:
    tag: int
    windows: list
    taps: list
    antennas: int = cm.ALL_ANTENNAS


@dataclass
class Case:
    name: str
    initial: cm.Tables
    passes: list = field(default_factory=list)
    commits: dict = field(default_factory=dict)
    truth: list = field(default_factory=list)
    final: cm.Tables = None
    clipped: int = 0
    records: list = field(default_factory=list)
    starts: list = field(default_factory=list)


def tag_of(slot, pass_in_slot):
    return (slot << 1) | pass_in_slot


def absolute_slots(tags):
    slots = []
    current = None
    for tag in tags:
        slot = tag >> 1
        if current is None:
            current = slot
        else:
            current += (slot - current) % cm.FRAME_SLOTS
        slots.append(current)
    return slots


def run_sequence(case, scene, tags, rng, scene_updates=None, cancel=True, sets=None):
    """Runs the passes in order, each against windows made from the tables at its start."""
    tables = case.initial.copy()
    if sets is None:
        sets = [cm.ALL_ANTENNAS] * len(tags)
    for index, (tag, slot_abs) in enumerate(zip(tags, absolute_slots(tags))):
        if scene_updates and index in scene_updates:
            scene_updates[index](scene)
        case.starts.append(tables.copy())
        windows, clipped = make_windows(scene, tables, slot_abs, rng, cancel)
        case.clipped += clipped
        records = []
        taps = cm.run_pass(tables, windows, tag, case.commits.get(index, ()), records, sets[index])
        case.passes.append(PassResult(tag, windows, taps, sets[index]))
        case.records.append(records)
    case.final = tables
    return case


def workload_case():
    rng = np.random.default_rng(101)
    scene = Scene(101, noise=10.0)
    tables = empty_tables()
    offsets = [int(round(user * 2510 / 47)) for user in range(cm.SCHEDULED_USERS)]
    for user, offset in enumerate(offsets):
        add_user(scene, tables, rng, user, offset, 0)
        delays = random_delays(rng, 4, 0.5, 50.0, 2.5)
        if user == 0:
            delays[0] = 0.5
        if user == cm.SCHEDULED_USERS - 1:
            delays[-1] = 50.0
        for k, delay in enumerate(delays):
            finger = 4 * user + k
            exact = (user == 0 and k == 0) or (user == cm.SCHEDULED_USERS - 1 and k == 3)
            add_finger(scene, tables, rng, finger, 8 * delay, random_gains(rng, 3.5),
                       tau=int(8 * delay) if exact else None)
    case = run_sequence(Case("workload", tables.copy()), scene, [tag_of(0, 0)], rng)

    positions = [record.position[2] for record in case.records[0]]
    kinds = {record.kind for record in case.records[0]}
    assert len(case.passes[0].taps) == cm.SCHEDULED_FINGERS and kinds == {"refreshed"}
    assert min(positions) - 1 == 0 and max(positions) + 3071 == cm.WINDOW_SAMPLES - 1
    return case


def eight_user_scene(seed, slot, users=range(8), rms=7.0, noise=8.0):
    rng = np.random.default_rng(seed)
    scene = Scene(seed, noise)
    tables = empty_tables()
    users = list(users)
    for user, offset in zip(users, spread_offsets(rng, len(users), 2480)):
        add_standard_user(scene, tables, rng, user, offset, slot, rms)
    return rng, scene, tables


def bist_case():
    case = Case("bist", empty_tables())
    case.final = empty_tables()
    return case


def bist_midpass_case():
    rng, scene, tables = eight_user_scene(303, 6)
    case = run_sequence(Case("bist_midpass", tables.copy()), scene, [tag_of(6, 0)], rng)

    # BIST clears the tables, the host rewrites them and the same windows run again
    repeat = case.initial.copy()
    first = case.passes[0]
    taps = cm.run_pass(repeat, first.windows, first.tag)
    assert taps == first.taps
    case.passes.append(PassResult(first.tag, first.windows, taps))
    case.final = repeat
    assert any(cm.tap_finger(word) == 9 for word in first.taps)
    return case


def resets_case():
    rng, scene, tables = eight_user_scene(404, 0)
    case = Case("resets", tables.copy())
    windows_a, clipped_a = make_windows(scene, tables, 0, rng)
    windows_b, clipped_b = make_windows(scene, tables, 0, rng)
    case.clipped = clipped_a + clipped_b

    # window A is abandoned, pass B runs from the tables as written
    final = tables.copy()
    taps = cm.run_pass(final, windows_b, tag_of(0, 1))
    case.passes = [PassResult(tag_of(0, 0), windows_a, []), PassResult(tag_of(0, 1), windows_b, taps)]
    case.final = final
    return case


def stall_early_case():
    rng, scene, tables = eight_user_scene(505, 0)
    return run_sequence(Case("stall_early", tables.copy()), scene, [tag_of(0, 0), tag_of(0, 1)], rng)


def fractional_case():
    rng = np.random.default_rng(606)
    scene = Scene(606, noise=10.0)
    tables = empty_tables()
    setups = [(0, 300, 10.6, 81), (1, 1800, 23.1, 189)]
    for user, offset, delay_chips, start in setups:
        add_user(scene, tables, rng, user, offset, 0)
        scene.paths[4 * user] = (8 * delay_chips, random_gains(rng, 20.0))
        tables.fingers[4 * user] = cm.FingerEntry((0,) * 8, start, 0, 0, 1).pack()
        for k in range(1, 4):
            tables.fingers[4 * user + k] = cm.FingerEntry((0,) * 8, start + 16 * k, 0, 0, 0).pack()
    # Both passes of slots 0 to 2, then one pass in each further slot of the frame, so that the pilot pattern of
    # every slot is correlated
    tags = [tag_of(slot, half) for slot in range(3) for half in range(2)]
    tags += [tag_of(slot, 0) for slot in range(3, cm.FRAME_SLOTS)]
    case = run_sequence(Case("fractional", tables.copy()), scene, tags, rng)
    assert {tag >> 1 for tag in tags} == set(range(cm.FRAME_SLOTS))
    for records in case.records:
        assert [record.kind for record in records if record.finger in (0, 4)] == ["refreshed", "refreshed"]

    for user, _, delay_chips, _ in setups:
        finger = 4 * user
        truth = int(np.floor(8 * delay_chips + 0.5))
        case.truth.append((finger, truth))
        last = [word for word in case.passes[-1].taps if cm.tap_finger(word) == finger][-1]
        delay = (last >> 96) & 0xFFFF
        assert abs(delay - truth) <= 1, f"finger {finger} ends at {delay}, truth {truth}"
    return case


def slots_case():
    rng = np.random.default_rng(707)
    scene = Scene(707, noise=8.0)
    tables = empty_tables()
    entry_slots = [13, 13, 12, 11]
    for user, (offset, slot) in enumerate(zip(spread_offsets(rng, 4, 2400), entry_slots)):
        add_user(scene, tables, rng, user, offset, slot)
        delays = random_delays(rng, 2, 0.5, 50.0, 3.0)
        for k, delay in enumerate(delays):
            add_finger(scene, tables, rng, 4 * user + k, 8 * delay, random_gains(rng, 10.0))
        for k in range(2, 4):
            tables.fingers[4 * user + k] = cm.FingerEntry((5,) * 8, 100, 0, 0, 0).pack()
    add_unscheduled_entries(tables, rng, 13)
    tags = [tag_of(13, 0), tag_of(13, 1), tag_of(14, 0), tag_of(0, 0)]
    case = run_sequence(Case("slots", tables.copy()), scene, tags, rng)

    advances = [[record.advanced for record in records if record.finger % 4 == 0] for records in case.records]
    assert advances == [[0, 0, 1, 2], [0, 0, 0, 0], [1, 1, 1, 1], [1, 1, 1, 1]], advances
    for user in range(4):
        entry = cm.UserEntry.unpack(case.final.users[user])
        assert entry.slot == 0 and entry.x == cm.frame_start_x(scene.codes[user])
    return case


def tap_stall_case():
    rng, scene, tables = eight_user_scene(808, 9)
    add_user(scene, tables, rng, 8, 1000, 8, active=0)
    for k in range(4):
        add_finger(scene, tables, rng, 32 + k, 8 * (3 + 9 * k), random_gains(rng, 7.0))
    add_unscheduled_entries(tables, rng, 8)

    # Commits in the second pass, each landing while the bench holds its trigger tap on the port: finger 9 is
    # rewritten under its own tap, and user 5 (one slot behind, offset one chip later) under the tap of finger 21.
    # The model lands a commit at the next finger, which for finger 9 changes nothing, and for user 5 drops
    # finger 22 and gives finger 23 the new entry, as in the block.
    old_finger = cm.FingerEntry.unpack(tables.fingers[9])
    new_finger = cm.FingerEntry((-7, 7) * 4, old_finger.tau + 5, 0, 0, 1)
    old_user = cm.UserEntry.unpack(tables.users[5])
    new_user = cm.UserEntry(cm.slot_start_x(scene.codes[5], 8), 8, old_user.offset + 1, 1)
    commits = [cm.Commit(9, 1, 9, new_finger.pack()), cm.Commit(21, 0, 5, new_user.pack())]
    case = Case("tap_stall", tables.copy(), commits={1: commits})
    run_sequence(case, scene, [tag_of(9, 0), tag_of(9, 1)], rng)

    # A held tap is sent but never written back.
    case.final.fingers[21] = case.starts[1].fingers[21]

    kinds = {record.finger: record.kind for record in case.records[1]}
    order = [record.finger for record in case.records[1]]
    assert [kinds[finger] for finger in (9, 10, 21, 22, 23)] == ["refreshed", "refreshed", "refreshed", "dropped",
                                                                 "refreshed"]
    assert order[order.index(9) + 1] == 10 and order[order.index(21):order.index(21) + 4] == [21, 22, 23, 24]
    assert [record.advanced for record in case.records[1] if record.finger == 23] == [1]
    assert case.final.fingers[9] == new_finger.pack()
    assert case.final.users[8] == case.initial.users[8]
    return case


def host_writes_case():
    users = [0, 3, 9, 14, 21, 28, 35, 42]
    rng, scene, tables = eight_user_scene(909, 3, users)

    # active user without enabled fingers, inactive user with enabled fingers
    add_user(scene, tables, rng, 1, 700, 2)
    for k in range(4):
        tables.fingers[4 + k] = cm.FingerEntry((40,) * 8, 80 + 40 * k, 0, 1, 0).pack()
    add_user(scene, tables, rng, 2, 1300, 3, active=0)
    for k in range(4):
        add_finger(scene, tables, rng, 8 + k, 8 * (4 + 10 * k), random_gains(rng, 7.0))

    # user commit triggered by finger 0, finger commit triggered by finger 85
    old_user = cm.UserEntry.unpack(tables.users[0])
    new_user = cm.UserEntry(cm.slot_start_x(scene.codes[0], 2), 2, old_user.offset + 1, 1)
    old_finger = cm.FingerEntry.unpack(tables.fingers[86])
    new_finger = cm.FingerEntry((0,) * 8, old_finger.tau + 3, 0, 0, 1)
    commits = [cm.Commit(0, 0, 0, new_user.pack()), cm.Commit(85, 1, 86, new_finger.pack())]
    for commit in commits:
        assert cm.finger_field(commit.trigger) == commit.trigger

    def move_user(scene_now):
        scene_now.offsets[0] = new_user.offset

    case = Case("host_writes", tables.copy(), commits={0: commits})
    run_sequence(case, scene, [tag_of(3, 1), tag_of(4, 0)], rng, {1: move_user})

    first = case.records[0]
    kinds = {record.finger: record.kind for record in first}
    assert kinds[1] == "dropped" and kinds[86] == "dropped"
    assert kinds[2] == "refreshed" and kinds[87] == "refreshed"
    order = [record.finger for record in first]
    assert order[order.index(0) + 1] == 1 and order[order.index(85) + 1] == 86
    assert [record.advanced for record in first if record.finger in (2, 3)] == [1, 0]
    assert cm.UserEntry.unpack(case.final.users[1]).slot == 2
    assert case.final.users[2] == case.initial.users[2]
    return case


def edges_case():
    rng = np.random.default_rng(1010)
    # an impulsive interferer drives some samples into the 8-bit rails
    scene = Scene(1010, noise=8.0, bursts=[(4000, 300, 120.0)])
    tables = empty_tables()
    slot = 11
    far = 2540

    def edge_user(user, offset, delay, tau, normal_delays, nu=None, gains=None):
        add_user(scene, tables, rng, user, offset, slot)
        add_finger(scene, tables, rng, 4 * user, delay, random_gains(rng, 8.0) if gains is None else gains,
                   tau=tau, nu=nu)
        for k, delay_chips in enumerate(normal_delays, start=1):
            add_finger(scene, tables, rng, 4 * user + k, 8 * delay_chips, random_gains(rng, 8.0))

    edge_user(0, 0, 4.0, 4, [12.0, 28.3, 45.6])
    edge_user(1, 0, 1.0, 1, [9.4, 24.9, 40.2])
    edge_user(2, far, 160.0, 160, [4.2, 9.7, 15.1])
    edge_user(3, far, 162.0, 162, [3.1, 8.8, 14.4])
    edge_user(4, far, 166.0, cm.tau_limit(far), [2.6, 7.9, 12.7], nu=2046)
    edge_user(5, 0, 0.0, 2, [14.1, 30.5, 47.9], nu=-2047)
    edge_user(6, 1200, 8 * 17.0, 136, [6.4, 27.0, 38.8], gains=np.array([180 - 182j, 6 + 3j, -5 + 4j, 2 - 7j]))
    tables.fingers[24] = replace(cm.FingerEntry.unpack(tables.fingers[24]),
                                 taps=(2047, -2048, 72, 36, -60, 48, 24, -84)).pack()
    add_standard_user(scene, tables, rng, 7, 1800, slot, 8.0)
    case = run_sequence(Case("edges", tables.copy()), scene, [tag_of(slot, 0), tag_of(slot, 1)], rng)

    records = {record.finger: record for record in case.records[0]}
    assert records[0].kind == "refreshed" and records[0].position[2] - 1 == 0
    assert records[8].kind == "refreshed" and records[8].position[2] + 3071 == cm.WINDOW_SAMPLES - 1
    assert records[12].kind == "skipped" and records[12].position[2] + 3071 == cm.WINDOW_SAMPLES
    assert records[4].kind == "skipped" and records[4].position[2] - 1 == -1
    top = records[16].update
    assert top.tau_unclamped > top.tau_max and top.entry.tau == top.tau_max
    assert top.entry.nu == 2047
    bottom = records[20].update
    assert bottom.tau_unclamped < 2 and bottom.entry.tau == 2 and bottom.entry.nu == -2048
    strong = records[24].update
    distance = abs(records[24].position[1])
    assert strong.entry.taps[:2] == (2047, -2048)
    assert cm.tap_quotient(strong.restored[0][1][0], distance) > 2047
    assert cm.tap_quotient(strong.restored[0][1][1], distance) < -2048
    for result in case.passes:
        for samples_i, samples_q in result.windows:
            assert samples_i.min() == -128 and samples_q.max() == 127
    return case


def tap_reset_case():
    case = Case("tap_reset", empty_tables())
    case.final = empty_tables()
    return case


def reset_cut_case():
    case = Case("reset_cut", empty_tables())
    case.final = empty_tables()
    return case


def advance_race_case():
    rng, scene, tables = eight_user_scene(1111, 0)

    # User 0 is loaded at slot 1, so its first finger waits on an advance of fourteen slots through the frame
    # wrap. The host commits user 0 at the window's slot, one chip later, while that advance runs. The block
    # must drop the write-back and read the entry again, so the pass sees only the host's entry.
    code = scene.codes[0]
    old_user = cm.UserEntry.unpack(tables.users[0])
    stale = cm.UserEntry(cm.slot_start_x(code, 1), 1, old_user.offset, 1)
    new_user = cm.UserEntry(cm.slot_start_x(code, 0), 0, old_user.offset + 1, 1)
    committed = tables.copy()
    committed.users[0] = new_user.pack()
    scene.offsets[0] = new_user.offset

    case = run_sequence(Case("advance_race", committed.copy()), scene, [tag_of(0, 0)], rng)
    case.initial = committed.copy()
    case.initial.users[0] = stale.pack()
    case.commits = {0: [cm.Commit(0, 0, 0, new_user.pack())]}

    x_state, slot, steps = stale.x, stale.slot, 0
    while slot != 0:
        x_state, slot = cm.advance_slot(x_state, slot)
        steps += 1
    assert steps == 14 and cm.UserEntry(x_state, slot, stale.offset, 1).pack() != new_user.pack()
    first = case.records[0][0]
    assert first.finger == 0 and first.kind == "refreshed" and first.advanced == 0
    assert case.final.users[0] == new_user.pack()
    return case


GAIN_TAUS = (1084, 1085, 1086, 1087)
# antenna 0 of fingers 1 to 3, whose refined taps are easy to follow by hand
GAIN_EXAMPLES = {1: (1697, -521), 2: (1294, -1278), 3: (1085, -1444)}


def tap_gain_case():
    rng = np.random.default_rng(1212)
    scene = Scene(1212, noise=0.0)
    tables = empty_tables()
    slot = 5
    add_user(scene, tables, rng, 0, 400, slot)
    for finger, tau in enumerate(GAIN_TAUS):
        taps = []
        for antenna in range(4):
            parts = GAIN_EXAMPLES.get(finger) if antenna == 0 else None
            while parts is None or parts[0] == parts[1]:
                parts = tuple(int(value) for value in rng.integers(200, 900, 2) * rng.choice([-1, 1], 2))
            taps.extend(parts)
        tables.fingers[finger] = cm.FingerEntry(tuple(taps), tau, 0, 0, 1).pack()

    # Zero residual on every antenna: the regenerator removed each path exactly
    zero = np.zeros(cm.WINDOW_SAMPLES, dtype=np.int64)
    windows = [(zero, zero)] * 4
    tag = tag_of(slot, 0)
    case = Case("tap_gain", tables.copy())
    final = tables.copy()
    records = []
    taps = cm.run_pass(final, windows, tag, records=records)
    case.passes.append(PassResult(tag, windows, taps))
    case.records.append(records)
    case.final = final

    assert sorted(record.position[1] for record in records) == [-2, -1, 0, 1]
    for record in records:
        entry = cm.FingerEntry.unpack(case.initial.fingers[record.finger])
        new = record.update.entry
        assert record.kind == "refreshed" and 0 not in entry.taps
        assert new.taps == entry.taps and new.tau == entry.tau and new.lock == 1, (record.finger, new)
    return case


# ECO 1 runs, antenna take-out

def eco1_scene(seed, slot, users, fingers=2):
    rng = np.random.default_rng(seed)
    scene = Scene(seed, noise=8.0)
    tables = empty_tables()
    users = list(users)
    for user, offset in zip(users, spread_offsets(rng, len(users), 2480)):
        add_standard_user(scene, tables, rng, user, offset, slot, 8.0, fingers=fingers)
    return rng, scene, tables


def check_sets(case, *, in_taps=True):
    # a tap word carries zero taps exactly for the antennas outside its pass's set, unless skipped
    for result in case.passes:
        for word in result.taps:
            if (word >> 121) & 1:
                continue
            for antenna in range(4):
                field = (word >> (24 * antenna)) & 0xFFFFFF
                if not cm.antenna_in(result.antennas, antenna):
                    assert field == 0, f"antenna {antenna} outside the set has taps"
                elif in_taps:
                    assert field != 0, f"antenna {antenna} in the set has zero taps"


def eco1_tag_wrap_case():
    rng, scene, tables = eco1_scene(2101, 13, range(3))

    # Antenna 0 is out from the core reset and keeps tag 0. Passes run on antennas 1 to 3 across the slot and
    # frame boundaries, and antenna 1 goes out too ahead of the last two.
    tags = [tag_of(13, 0), tag_of(13, 1), tag_of(14, 0), tag_of(14, 1), tag_of(0, 0), tag_of(0, 1), tag_of(1, 0)]
    sets = [0b1110] * 5 + [0b1100] * 2
    case = run_sequence(Case("tag_wrap", tables.copy()), scene, tags, rng, sets=sets)
    check_sets(case)

    # Windows 7 and 8 go to antennas 2 and 3 ahead of the first pass's, with tags 10 and 20 windows on, so that
    # no tag is newer than all others and antenna 1 gives the default
    first = case.passes[0]
    junk = [(first.tag + 10) % cm.TAGS, (first.tag + 20) % cm.TAGS]
    for tag in junk:
        case.passes.append(PassResult(tag, first.windows, [], 0))
    decision = cm.idle_decision([0, first.tag] + junk, 0b1110, 0b1110)
    assert decision == ("release", [(junk[0], 0b0100), (junk[1], 0b1000)])
    assert cm.abandon_status(decision[1]) == (1, junk[1], 0b1000)
    assert cm.idle_decision([0, first.tag] + junk, 0b1110, 0b1111) is None
    assert [cm.pass_tag([0, tag, tag, tag], antennas) for tag, antennas in zip(tags, sets)] == tags
    assert [record.advanced for record in case.records[4] if record.finger == 0] == [1]
    return case


def eco1_in_step_case():
    rng, scene, tables = eco1_scene(2202, 5, range(2))

    # Antenna 2 goes out during window 1 and is put back during window 17, so it comes in at the release of
    # pass 17. Antenna 1 goes out during window 5 and is put back after its port drained word 0 of window 10,
    # so it comes in at the release of pass 10 with word 0 of window 11.
    tags = [tag_of(5 + index // 2, index % 2) for index in range(20)]
    sets = [cm.ALL_ANTENNAS] + [0b1011] * 4 + [0b1001] * 6 + [0b1011] * 7 + [cm.ALL_ANTENNAS] * 2
    case = run_sequence(Case("in_step", tables.copy()), scene, tags, rng, sets=sets)
    check_sets(case)
    return case


SWEEP_OFFSETS = range(-10, 11)


def eco1_sweep_case():
    rng, scene, tables = eco1_scene(2303, 7, range(2))

    # Antenna 3 goes out in pass 0. Step i puts it back at offset SWEEP_OFFSETS[i] from the release of pass
    # 2i + 1, after its port drained word 0 of window 2i + 2, so it comes in with word 0 of window 2i + 3 and
    # is taken out again during that pass.
    sets = [cm.ALL_ANTENNAS, 0b0111] + [0b0111, cm.ALL_ANTENNAS] * len(SWEEP_OFFSETS)
    tags = [tag_of(7, index % 2) for index in range(len(sets))]
    case = run_sequence(Case("sweep", tables.copy()), scene, tags, rng, sets=sets)
    check_sets(case)
    return case


def eco1_bist_case():
    rng, scene, tables = eight_user_scene(2404, 6)
    case = Case("bist", tables.copy())

    # Pass 0 on antennas 0 to 2 is cut by BIST after the tap of finger 9, and the host rewrites the tables, so
    # pass 1 on all four starts from them again
    windows, clipped = make_windows(scene, tables, 6, rng)
    cut = tables.copy()
    taps = cm.run_pass(cut, windows, tag_of(6, 0), antennas=0b0111)
    case.passes.append(PassResult(tag_of(6, 0), windows, taps, 0b0111))
    assert any(cm.tap_finger(word) == 9 for word in taps)

    final = tables.copy()
    windows_after, clipped_after = make_windows(scene, tables, 6, rng)
    taps_after = cm.run_pass(final, windows_after, tag_of(6, 1))
    case.passes.append(PassResult(tag_of(6, 1), windows_after, taps_after))
    case.clipped = clipped + clipped_after
    case.final = final
    check_sets(case)
    return case


def eco1_all_out_case():
    rng, scene, tables = eco1_scene(2505, 4, range(2))

    # Antenna 1 holds a stale copy of its window of pass 0 while it waits, so pass 0 runs without it. Then all
    # four go out, and pass 1 runs on antenna 1 alone.
    tags = [tag_of(4, 0), tag_of(4, 1)]
    sets = [0b1101, 0b0010]
    case = run_sequence(Case("all_out", tables.copy()), scene, tags, rng, sets=sets)
    check_sets(case)
    assert cm.idle_decision(tags[:1] * 4, 0b1111, 0b1101) == ("pass", tags[0], 0b1101)
    return case


def eco1_resets_case():
    rng, scene, tables = eco1_scene(2606, 2, range(1))

    # no pass: a window on each antenna fills its partition, so that the drains show on res<a>_ready
    windows, clipped = make_windows(scene, tables, 2, rng)
    case = Case("resets", empty_tables(), clipped=clipped)
    case.passes.append(PassResult(tag_of(2, 0), windows, [], 0))
    case.final = empty_tables()
    return case


ECO1_BUILDERS = [
    eco1_tag_wrap_case,
    eco1_in_step_case,
    eco1_sweep_case,
    eco1_bist_case,
    eco1_all_out_case,
    eco1_resets_case,
]


# files

def hex_line(value, digits):
    return format(value, f"0{digits}x")


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(folder, case, eco1=False):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()

    # The ECO 1 runs write the active users and their fingers only, and the bench clears the rest
    lines = []
    if case.passes:
        for user, value in enumerate(case.initial.users):
            if not eco1 or cm.UserEntry.unpack(value).active:
                lines.append(hex_line((0x00 << 136) | (user << 128) | value, 36))
        for finger, value in enumerate(case.initial.fingers):
            if not eco1 or cm.UserEntry.unpack(case.initial.users[finger // 4]).active:
                lines.append(hex_line((0x01 << 136) | (finger << 128) | value, 36))
    lines.append(hex_line(0xFF << 136, 36))
    write_lines(folder / "tables.hex", lines)

    write_lines(folder / "passes.hex", [hex_line(result.tag, 2) for result in case.passes] + ["ff"])
    if eco1:
        write_lines(folder / "sets.hex", [hex_line(result.antennas, 2) for result in case.passes] + ["ff"])

    for index, result in enumerate(case.passes):
        for antenna, (samples_i, samples_q) in enumerate(result.windows):
            words = cm.window_to_words(samples_i, samples_q)
            write_lines(folder / f"win_p{index}_a{antenna}.hex", [hex_line(word, 16) for word in words])
        write_lines(folder / f"taps_p{index}.hex", [hex_line(word, 32) for word in result.taps] + ["f" * 32])

    write_lines(folder / "final.hex", [hex_line(value, 32) for value in case.final.final_lines()])

    lines = []
    for index, commits in sorted(case.commits.items()):
        for commit in commits:
            value = (index << 152) | (cm.finger_field(commit.trigger) << 144)
            value |= (commit.operation << 136) | (commit.index << 128) | commit.data
            lines.append(hex_line(value, 40))
    lines.append(hex_line(0xFF << 152, 40))
    write_lines(folder / "events.hex", lines)

    lines = [hex_line((finger << 16) | tau, 6) for finger, tau in case.truth]
    write_lines(folder / "truth.hex", lines + ["ff0000"])


BUILDERS = [
    workload_case,
    bist_case,
    bist_midpass_case,
    resets_case,
    stall_early_case,
    fractional_case,
    slots_case,
    tap_stall_case,
    host_writes_case,
    edges_case,
    tap_reset_case,
    advance_race_case,
    tap_gain_case,
    reset_cut_case,
]


def check_generator_code():
    # the generator's frame code and the model's slot code must agree
    for code, slot in ((0x123456, 0), (0xABCDEF, 9), (0x000001, 14)):
        a_frame, b_frame = frame_code(code)
        a, b = cm.code_bits(cm.slot_start_x(code, slot), cm.SLOT_Y[slot])
        start = slot * cm.SLOT_CHIPS
        assert np.array_equal(a, a_frame[start:start + cm.PILOT_CHIPS])
        assert np.array_equal(b, b_frame[start:start + cm.PILOT_CHIPS])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--eco1-only", action="store_true", help="write only the ECO 1 runs, under OUT/eco1")
    arguments = parser.parse_args()

    if not __debug__:
        print("the model's checks need assertions, run without -O")
        return 1
    started = time.monotonic()
    check_generator_code()
    builders = [] if arguments.eco1_only else [(builder, False) for builder in BUILDERS]
    builders += [(builder, True) for builder in ECO1_BUILDERS]
    total = 0
    for builder, eco1 in builders:
        case = builder()
        folder = arguments.out / "eco1" / case.name if eco1 else arguments.out / case.name
        write_case(folder, case, eco1)
        size = sum(path.stat().st_size for path in folder.glob("*.hex"))
        total += size
        taps = sum(len(result.taps) for result in case.passes)
        name = f"eco1/{case.name}" if eco1 else case.name
        print(f"{name:13s} passes {len(case.passes)}  taps {taps:4d}  clipped samples {case.clipped:5d}  "
              f"{size / 1024:7.1f} KiB")
    print(f"total {total / 1024:.1f} KiB in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
