#!/usr/bin/env python3
"""Self-checks of the reference model. Exits with 1 on any failure."""

import sys
import traceback
from dataclasses import replace

import numpy as np

import cre_model as cm


def long_sequence(taps, state, length, lag=1024):
    """Brute-force LFSR sequence, using s(i + 25L) = XOR of s(i + tL) for L a power of two."""
    sequence = np.zeros(length, dtype=np.uint8)
    for j in range(cm.STATE_BITS):
        sequence[j] = (state >> j) & 1
    head = min(length, cm.STATE_BITS * lag)
    for i in range(cm.STATE_BITS, head):
        value = 0
        for tap in taps:
            value ^= sequence[i - cm.STATE_BITS + tap]
        sequence[i] = value
    span = (cm.STATE_BITS - max(taps)) * lag
    start = 0
    while cm.STATE_BITS * lag + start < length:
        count = min(span, length - cm.STATE_BITS * lag - start)
        block = sequence[start:start + count].copy()
        for tap in taps[1:]:
            block ^= sequence[start + tap * lag:start + tap * lag + count]
        sequence[cm.STATE_BITS * lag + start:cm.STATE_BITS * lag + start + count] = block
        start += count
    return sequence


def state_at(sequence, index):
    return sum(int(sequence[index + j]) << j for j in range(cm.STATE_BITS))


CODE_NUMBER = 0x5A3C96

# long code

def check_code_against_stepping():
    x_state = cm.slot_start_x(CODE_NUMBER, 7)
    y_state = cm.SLOT_Y[7]
    a, b = cm.code_bits(x_state, y_state, 400)
    a_ref, b_ref = cm.code_bits_stepped(x_state, y_state, 400)
    assert list(a) == a_ref and list(b) == b_ref


def check_second_code_shift():
    chips = 300
    length = cm.SECOND_CODE_SHIFT + chips + cm.STATE_BITS
    x_sequence = long_sequence(cm.X_TAPS, cm.frame_start_x(CODE_NUMBER), length)
    y_sequence = long_sequence(cm.Y_TAPS, cm.FRAME_START_Y, length)
    x_state = cm.frame_start_x(CODE_NUMBER)
    y_state = cm.FRAME_START_Y
    for k in range(chips):
        shifted = int(x_sequence[k + cm.SECOND_CODE_SHIFT] ^ y_sequence[k + cm.SECOND_CODE_SHIFT])
        assert cm.z2_bit(x_state, y_state) == shifted, f"z2 differs at chip {k}"
        x_state = cm.step_x(x_state)
        y_state = cm.step_y(y_state)


def check_slot_advance():
    x_state = cm.frame_start_x(CODE_NUMBER)
    for _ in range(cm.SLOT_CHIPS):
        x_state = cm.step_x(x_state)
    assert cm.gf2_apply(cm.SLOT_ADVANCE, cm.frame_start_x(CODE_NUMBER)) == x_state

    y_state = cm.FRAME_START_Y
    for slot in range(cm.FRAME_SLOTS):
        assert cm.SLOT_Y[slot] == y_state
        for _ in range(cm.SLOT_CHIPS):
            y_state = cm.step_y(y_state)


def check_frame_wrap():
    start = cm.frame_start_x(CODE_NUMBER)
    x_sequence = long_sequence(cm.X_TAPS, start, cm.X_PERIOD + cm.STATE_BITS)
    slot14 = (cm.FRAME_SLOTS - 1) * cm.SLOT_CHIPS
    assert state_at(x_sequence, cm.X_PERIOD) == start
    assert cm.gf2_apply(cm.FRAME_WRAP, state_at(x_sequence, slot14)) == state_at(x_sequence, cm.X_PERIOD)

    x_state, slot = start, 0
    for step in range(cm.FRAME_SLOTS):
        assert x_state == state_at(x_sequence, slot * cm.SLOT_CHIPS), f"slot {slot}"
        x_state, slot = cm.advance_slot(x_state, slot)
    assert (x_state, slot) == (start, 0)


# window layout and positions

def check_window_layout():
    samples_i = np.zeros(cm.WINDOW_SAMPLES, dtype=np.int64)
    samples_q = np.zeros(cm.WINDOW_SAMPLES, dtype=np.int64)
    samples_i[4 * 5 + 2] = -3
    samples_q[4 * 5 + 2] = 17
    words = cm.window_to_words(samples_i, samples_q)
    assert words[5] == 0x11FD << 32
    back_i, back_q = cm.words_to_window(words)
    assert back_i[22] == -3 and back_q[22] == 17
    assert cm.sample_place(22) == {"word": 5, "lane": 2, "bank": 1, "row": 1}


def check_positions():
    assert cm.finger_position(2, 0) == (1, -2, 1)
    assert cm.finger_position(5, 0) == (1, 1, 1)
    assert cm.finger_position(161, 2540) == (40, 1, 5120)
    assert cm.span_inside(1) and cm.span_inside(5120)
    assert not cm.span_inside(0) and not cm.span_inside(5121)
    assert all(len(cm.span_rows(m)) == 193 for m in range(1, 200))
    assert cm.tau_limit(2540) == 161


# correlation

def check_correlation_hand_case():
    samples_i = np.zeros(cm.WINDOW_SAMPLES, dtype=np.int64)
    samples_q = np.zeros(cm.WINDOW_SAMPLES, dtype=np.int64)
    a = np.zeros(cm.PILOT_CHIPS, dtype=np.uint8)
    b = np.zeros(cm.PILOT_CHIPS, dtype=np.uint8)
    m = 101
    pilots = cm.pilot_bits(0)

    # on-time sample of chip 300 (symbol 1, pilot bit 1): A = -1, B = +1
    samples_i[m + 600], samples_q[m + 600] = 5, 7
    a[300] = 1
    # sample m + 2*1000 + 1: late of chip 1000 (symbol 3), early of chip 1001 (symbol 3)
    samples_i[m + 2001], samples_q[m + 2001] = -4, 9
    b[1000] = 1
    a[1001], b[1001] = 1, 1

    # chip 300: u = -5 + 7 = 2, v = -7 - 5 = -12, P = -1: I = 12, Q = 2
    # chip 1000 late (A = 1, B = -1): u = -4 - 9 = -13, v = 9 - 4 = 5, P = -1: I = -5, Q = -13
    # chip 1001 early (A = B = -1): u = 4 - 9 = -5, v = -9 - 4 = -13, P = -1: I = 13, Q = -5
    result = cm.correlate(samples_i, samples_q, m, a, b, pilots)
    assert result == (13, -5, 12, 2, -5, -13), result


def check_correlation_constant():
    samples_i = np.full(cm.WINDOW_SAMPLES, 3, dtype=np.int64)
    samples_q = np.full(cm.WINDOW_SAMPLES, -2, dtype=np.int64)
    a = np.zeros(cm.PILOT_CHIPS, dtype=np.uint8)
    b = np.zeros(cm.PILOT_CHIPS, dtype=np.uint8)
    # u = 1, v = -5 per chip, pilot signs of slot 0 sum to -4
    result = cm.correlate(samples_i, samples_q, 500, a, b, cm.pilot_bits(0))
    assert result == (5120, 1024) * 3, result


def check_correlation_extremes():
    samples_i = np.full(cm.WINDOW_SAMPLES, -128, dtype=np.int64)
    samples_q = np.full(cm.WINDOW_SAMPLES, -128, dtype=np.int64)
    a = np.ones(cm.PILOT_CHIPS, dtype=np.uint8)
    b = np.ones(cm.PILOT_CHIPS, dtype=np.uint8)
    result = cm.correlate(samples_i, samples_q, 1, a, b, cm.pilot_bits(9))
    assert result[1] == 393216 and result[0] == 0


# tap update

def check_divider():
    assert cm.normalized_error(1, 2) == 85
    assert cm.normalized_error(2, 1) == -85
    assert cm.normalized_error(0, 0) == 0
    assert cm.normalized_error(0, 7) == 256
    assert cm.normalized_error(7, 0) == -256
    assert cm.normalized_error(1000, 1001) == 0
    assert cm.normalized_error(1001, 1000) == 0
    assert cm.normalized_error(3, 5) == 64


def check_tap_update_hand_case():
    # tau = 81: s = 20, d = 1, arm offsets -5, -1, 3 use R = 59, 125, 100
    entry = cm.FingerEntry((10, -4, 0, 0, 0, 0, 0, 0), 81, 5, 0, 1)
    correlations = [(4096, 0, 25600, -1000, 8192, 512), (0, 0, 128, -129, 0, 0)] + [(0,) * 6] * 2
    update = cm.tap_update(entry, 300, correlations)
    # early 4096 + 1180, -472; on-time 25600 + 2500, -1000 - 1000; late 8192 + 2000, 512 - 800
    assert update.restored[0] == ((5276, -472), (28100, -2000), (10192, -288))
    # q: early (10, -1), late (19, -1): PE = 101, PL = 362, e = floor(261 * 256 / 463) = 144
    assert (update.power_early, update.power_late, update.error_norm) == (101, 362, 144)
    # err = 16 * (80 - 81) + (6912 >> 8) = -16 + 27 = 11, nu = 5 + 1 = 6, step = 33 >> 5 = 1
    assert update.error == 11
    assert update.entry.nu == 6 and update.entry.tau == 82 and update.entry.lock == 0
    # taps with K(1) = 33554: (28100 K + 2^22) >> 23 = 112, (-2000 K + 2^22) >> 23 = -8, 128 gives 1, -129 gives -1
    assert update.entry.taps == (112, -8, 1, -1, 0, 0, 0, 0)


def check_tap_gain_removed_path():
    # Zero residual: the on-time arm holds only the restore, 2 h R(|d|), and the tap must come back as h
    zero = [(0,) * 6] * 4
    for tau in (1084, 1085, 1086, 1087):
        _, d, _ = cm.finger_position(tau, 0)
        weight = cm.PULSE[abs(d)]
        for h in range(-2048, 2048):
            taps = (h, -1 - h) * 4
            update = cm.tap_update(cm.FingerEntry(taps, tau, 0, 0, 1), 0, zero)
            assert update.restored[0][1] == (2 * h * weight, 2 * (-1 - h) * weight)
            assert update.entry.taps == taps, f"tau {tau}, h {h}: {update.entry.taps[:2]}"


def check_tap_rounding():
    assert cm.TAP_GAIN == tuple(round(2 ** 22 / cm.PULSE[distance]) for distance in range(3))

    # K(0) is (O' + 128) >>> 8, ties up. K(1) and K(2) lie just under 2^22 / R, so O' = R, half a unit, rounds down.
    corners = {
        0: [(127, 0), (128, 1), (-128, 0), (-129, -1)],
        1: [(125, 0), (126, 1), (-125, 0), (-126, -1)],
        2: [(115, 0), (116, 1), (-115, 0), (-116, -1)],
    }
    for distance, pairs in corners.items():
        for restored, tap in pairs:
            assert cm.refined_tap(restored, distance) == tap, (distance, restored)

    # first arm values past either rail, then the 21-bit extremes
    rails = {0: (524160, -524417), 1: (511882, -512132), 2: (470928, -471158)}
    for distance, (top, bottom) in rails.items():
        assert cm.tap_quotient(top - 1, distance) == 2047 and cm.tap_quotient(top, distance) == 2048
        assert cm.tap_quotient(bottom + 1, distance) == -2048 and cm.tap_quotient(bottom, distance) == -2049
        assert cm.refined_tap(top, distance) == 2047 and cm.refined_tap(bottom, distance) == -2048
        assert cm.refined_tap((1 << 20) - 1, distance) == 2047 and cm.refined_tap(-(1 << 20), distance) == -2048


def check_clamp():
    strong_late = [(0, 0, 0, 0, 60000, 0)] * 4
    strong_early = [(60000, 0, 0, 0, 0, 0)] * 4
    top = cm.tau_limit(2540)
    update = cm.tap_update(cm.FingerEntry((0,) * 8, top, 0, 0, 1), 2540, strong_late)
    assert update.tau_unclamped > top and update.entry.tau == top
    update = cm.tap_update(cm.FingerEntry((0,) * 8, 2, -40, 0, 1), 0, strong_early)
    assert update.tau_unclamped < 2 and update.entry.tau == 2
    # negative limit for a late offset: the floor of 2 wins
    update = cm.tap_update(cm.FingerEntry((0,) * 8, 3, 0, 0, 1), 3000, strong_early)
    assert update.tau_max < 2 and update.entry.tau == 2


def check_saturation():
    assert (cm.sat12(2048), cm.sat12(-2049), cm.sat12(2047), cm.sat12(-2048)) == (2047, -2048, 2047, -2048)
    correlations = [(0, 0, 300000, -300000, 200000, 0)] * 4
    entry = cm.FingerEntry((2000, -2000) * 4, 40, 2047, 0, 1)
    update = cm.tap_update(entry, 100, correlations)
    # on-time 300000 + 2 * 2000 * 128 = 812000, (812000 + 128) >> 8 = 3172
    assert update.entry.taps == (2047, -2048) * 4
    assert update.entry.nu == 2047
    entry = cm.FingerEntry((0,) * 8, 40, -2045, 0, 1)
    update = cm.tap_update(entry, 100, [(60000, 0, 0, 0, 0, 0)] * 4)
    assert update.entry.nu == -2048


# entries and scheduler

def check_entries():
    user = cm.UserEntry(0x1ABCDEF, 14, 4095, 1)
    assert cm.UserEntry.unpack(user.pack()) == user
    assert user.pack() >> 42 == 0
    finger = cm.FingerEntry((-2048, 2047, -1, 1, 0, 5, -7, 100), 65535, -2048, 1, 1)
    assert cm.FingerEntry.unpack(finger.pack()) == finger
    assert finger.pack() >> 126 == 0
    word = cm.tap_word(finger.taps, 1234, 4 * 47 + 3, 1, 1, 0x1F)
    assert (word >> 96) & 0xFFFF == 1234 and (word >> 112) & 0x3F == 47 and (word >> 118) & 3 == 3
    assert (word >> 120) & 3 == 3 and (word >> 122) == 0x1F
    assert cm.tap_finger(word) == 191 and cm.finger_field(191) == (word >> 112) & 0xFF
    assert [cm.finger_field(finger) for finger in (0, 85, 170, 9)] == [0, 85, 170, 66]


def check_scheduler():
    users = [0] * cm.USER_ENTRIES
    fingers = [0] * cm.FINGER_ENTRIES
    users[0] = cm.UserEntry(cm.slot_start_x(7, 3), 3, 100, 1).pack()
    users[1] = cm.UserEntry(cm.slot_start_x(8, 4), 4, 100, 0).pack()
    users[48] = cm.UserEntry(cm.slot_start_x(9, 4), 4, 100, 1).pack()
    fingers[0] = cm.FingerEntry((1,) * 8, 40, 0, 0, 1).pack()
    fingers[1] = cm.FingerEntry((1,) * 8, 40, 0, 0, 0).pack()
    fingers[2] = cm.FingerEntry((3,) * 8, 20000, 7, 1, 1).pack()
    fingers[3] = cm.FingerEntry((1,) * 8, 48, 0, 0, 1).pack()
    fingers[4] = cm.FingerEntry((1,) * 8, 40, 0, 0, 1).pack()
    fingers[192] = cm.FingerEntry((1,) * 8, 40, 0, 0, 1).pack()
    tables = cm.Tables(users, fingers)
    zero = np.zeros(cm.WINDOW_SAMPLES, dtype=np.int64)
    windows = [(zero, zero)] * 4
    tag = (5 << 1) | 1
    taps = cm.run_pass(tables, windows, tag)

    assert [cm.tap_finger(word) for word in taps] == [0, 2, 3]
    assert (taps[1] >> 121) & 1 == 1 and taps[1] & ((1 << 96) - 1) == cm.pack_taps((3,) * 8)
    assert (taps[1] >> 96) & 0xFFFF == 20000 and (taps[1] >> 120) & 1 == 1 and taps[1] >> 122 == tag
    assert tables.fingers[2] == fingers[2]
    assert cm.UserEntry.unpack(tables.users[0]) == cm.UserEntry(cm.slot_start_x(7, 5), 5, 100, 1)
    assert tables.users[1] == users[1] and tables.users[48] == users[48]
    assert tables.fingers[4] == fingers[4] and tables.fingers[192] == fingers[192]


def check_commit_drop():
    users = [0] * cm.USER_ENTRIES
    fingers = [0] * cm.FINGER_ENTRIES
    users[0] = cm.UserEntry(cm.slot_start_x(7, 0), 0, 100, 1).pack()
    for finger in range(4):
        fingers[finger] = cm.FingerEntry((0,) * 8, 40 + finger, 0, 0, 1).pack()
    replacement = cm.FingerEntry((9,) * 8, 60, 0, 0, 1).pack()
    tables = cm.Tables(users, fingers)
    zero = np.zeros(cm.WINDOW_SAMPLES, dtype=np.int64)
    taps = cm.run_pass(tables, [(zero, zero)] * 4, 0, [cm.Commit(0, 1, 1, replacement)])
    assert [cm.tap_finger(word) for word in taps] == [0, 2, 3]
    assert tables.fingers[1] == replacement


# antenna sets

def check_set_update_hand_case():
    # the entry and correlations of check_tap_update_hand_case, with antenna 0 outside the set
    entry = cm.FingerEntry((10, -4, 0, 0, 0, 0, 0, 0), 81, 5, 0, 1)
    correlations = [(4096, 0, 25600, -1000, 8192, 512), (0, 0, 128, -129, 0, 0)] + [(0,) * 6] * 2
    update = cm.tap_update(entry, 300, correlations, 0b1110)
    assert update.restored[0] == ((0, 0),) * 3 and update.restored[1] == ((0, 0), (128, -129), (0, 0))
    # no power in the set: e = 0, err = -16, nu = 5 - 2 = 3, step (-16 + 3 + 16) >> 5 = 0
    assert (update.power_early, update.power_late, update.error_norm, update.error) == (0, 0, 0, -16)
    assert update.entry.nu == 3 and update.entry.tau == 81 and update.entry.lock == 0
    assert update.entry.taps == (0, 0, 1, -1, 0, 0, 0, 0)


def check_set_update_sums():
    rng = np.random.default_rng(5)
    taps = tuple(int(value) for value in rng.integers(-900, 900, 8))
    entry = cm.FingerEntry(taps, 140, -30, 1, 1)
    correlations = [tuple(int(value) for value in rng.integers(-200000, 200000, 6)) for _ in range(4)]
    single = [cm.tap_update(entry, 700, correlations, 1 << antenna) for antenna in range(4)]
    for antennas in (0b0101, 0b1110, 0b0001, 0b1111):
        update = cm.tap_update(entry, 700, correlations, antennas)
        members = cm.antenna_list(antennas)
        assert update.power_early == sum(single[antenna].power_early for antenna in members)
        assert update.power_late == sum(single[antenna].power_late for antenna in members)
        # the same as all four with the taps and correlations of the others zeroed
        zeroed = list(taps)
        for antenna in range(4):
            if antenna not in members:
                zeroed[2 * antenna:2 * antenna + 2] = [0, 0]
        others = [correlations[antenna] if antenna in members else (0,) * 6 for antenna in range(4)]
        assert cm.tap_update(replace(entry, taps=tuple(zeroed)), 700, others).entry == update.entry
        for antenna in range(4):
            if antenna not in members:
                assert update.entry.taps[2 * antenna:2 * antenna + 2] == (0, 0)
    assert cm.tap_update(entry, 700, correlations, 0b1111) == cm.tap_update(entry, 700, correlations)


def check_pass_set():
    users = [0] * cm.USER_ENTRIES
    fingers = [0] * cm.FINGER_ENTRIES
    users[0] = cm.UserEntry(cm.slot_start_x(11, 14), 14, 300, 1).pack()
    fingers[0] = cm.FingerEntry((50, -20, 7, 7, -9, 3, 11, 0), 40, 0, 0, 1).pack()
    fingers[1] = cm.FingerEntry((60, 60, 5, 5, 5, 5, 5, 5), 30000, 0, 1, 1).pack()
    tables = cm.Tables(list(users), list(fingers))
    rng = np.random.default_rng(9)
    windows = [(rng.integers(-60, 60, cm.WINDOW_SAMPLES), rng.integers(-60, 60, cm.WINDOW_SAMPLES))
               for _ in range(4)]
    windows[0] = (np.full(cm.WINDOW_SAMPLES, 127), np.full(cm.WINDOW_SAMPLES, -128))
    tag = cm.pass_tag([0, 1, 1, 1], 0b1110)
    assert tag == 1
    taps = cm.run_pass(tables, windows, tag, antennas=0b1110)

    # the refreshed finger sends and keeps zero on antenna 0, the skipped one its stored taps
    assert [cm.tap_finger(word) for word in taps] == [0, 1] and all(word >> 122 == tag for word in taps)
    assert taps[0] & 0xFFFFFF == 0 and (taps[0] >> 24) & ((1 << 72) - 1) != 0
    assert cm.FingerEntry.unpack(tables.fingers[0]).taps[:2] == (0, 0)
    assert (taps[1] >> 121) & 1 == 1 and taps[1] & ((1 << 96) - 1) == cm.pack_taps((60, 60, 5, 5, 5, 5, 5, 5))
    assert cm.UserEntry.unpack(tables.users[0]).slot == 0

    # antenna 0's window is not read: any other window gives the same taps
    again = cm.Tables(list(users), list(fingers))
    quiet = [(np.zeros(cm.WINDOW_SAMPLES, dtype=np.int64),) * 2] + windows[1:]
    assert cm.run_pass(again, quiet, tag, antennas=0b1110) == taps
    assert again.fingers == tables.fingers


def check_tag_rule():
    # after a core reset antenna 0 holds tag 0 and is out; antennas 1 to 3 hold slot 4
    assert cm.idle_decision([0, 9, 9, 9], 0b1110, 0b1110) == ("pass", 9, 0b1110)
    assert cm.idle_decision([0, 9, 9, 9], 0b1110, 0b1111) is None
    assert cm.idle_decision([0, 9, 9, 9], 0b1111, 0b1111) == ("release", [(0, 0b0001)])
    assert cm.idle_decision([9, 9, 9, 9], 0b1111, 0) is None and cm.pass_tag([9] * 4, 0) is None
    assert cm.pass_tag([3, 28, 0, 1], 0b1100) == 0

    # across the frame wrap the newest is 1, released in antenna order
    assert cm.idle_decision([28, 29, 0, 1], 0b1111, 0b1111) == ("release", [(28, 0b0001), (29, 0b0010),
                                                                            (0, 0b0100)])

    # no tag is newer than all others: the lowest-numbered antenna in gives the default
    assert cm.newest_tag([5, 2, 12, 22], 0b1110) == 2
    assert cm.newest_tag([5, 2, 12, 22], 0b1111) == 5
    decision = cm.idle_decision([5, 2, 12, 22], 0b1110, 0b1110)
    assert decision == ("release", [(12, 0b0100), (22, 0b1000)])
    assert cm.abandon_status(decision[1]) == (1, 22, 0b1000)
    assert cm.abandon_status([(12, 0b0100), (12, 0b0001)]) == (1, 12, 0b0101)
    assert cm.abandon_status([(3, 0b0001)], 1, 3, 0b0100) == (1, 3, 0b0101)


# Frame synchronization words of the pilot pattern for six bits, as published with it: bits 1, 2, 4 and 5
# of the fifteen slots, slot 0 first (Pilot signals for synchronization and/or channel estimation,
# US 7,848,393, claim 1, words C1 to C4). Bits 0 and 3 are 1 in every slot.
FRAME_SYNC_WORDS = {1: "100011110101100", 2: "101001101110000", 4: "110001001101011", 5: "001010000111011"}


def m_sequences():
    """Every cyclic shift of both binary m-sequences of length 15, and their complements."""
    words = set()
    for taps in ((4, 1), (4, 3)):
        state = [1, 0, 0, 0]
        bits = []
        for _ in range(15):
            bits.append(state[-1])
            feedback = state[taps[0] - 1] ^ state[taps[1] - 1]
            state = [feedback] + state[:-1]
        for shift in range(15):
            word = bits[shift:] + bits[:shift]
            words.add("".join(map(str, word)))
            words.add("".join(str(1 - bit) for bit in word))
    return words


def check_pilot_table():
    assert len(cm.PILOT_TABLE) == 15
    columns = ["".join(cm.PILOT_TABLE[slot][bit] for slot in range(15)) for bit in range(6)]
    assert columns[0] == columns[3] == "1" * 15, columns
    sequences = m_sequences()
    assert len(sequences) == 60
    for bit, word in FRAME_SYNC_WORDS.items():
        assert columns[bit] in sequences, f"bit {bit} ({columns[bit]}) is no m-sequence or complement"
        assert columns[bit] == word, f"bit {bit}: {columns[bit]}, published {word}"


CHECKS = [
    check_code_against_stepping,
    check_second_code_shift,
    check_slot_advance,
    check_frame_wrap,
    check_window_layout,
    check_positions,
    check_correlation_hand_case,
    check_correlation_constant,
    check_correlation_extremes,
    check_divider,
    check_tap_update_hand_case,
    check_tap_gain_removed_path,
    check_tap_rounding,
    check_clamp,
    check_saturation,
    check_entries,
    check_scheduler,
    check_commit_drop,
    check_pilot_table,
    check_set_update_hand_case,
    check_set_update_sums,
    check_pass_set,
    check_tag_rule,
]


def main():
    if not __debug__:
        print("FAIL the checks need assertions, run without -O")
        return 1
    failures = 0
    for check in CHECKS:
        try:
            check()
        except Exception:
            failures += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc()
        else:
            print(f"pass {check.__name__}")
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
