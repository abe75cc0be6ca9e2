"""Bit-exact reference model of the rohtang-cre signal processing and scheduler."""

from dataclasses import dataclass, replace

import numpy as np

PILOT_CHIPS = 1536
SYMBOL_CHIPS = 256
SYMBOLS = 6
SLOT_CHIPS = 2560
FRAME_SLOTS = 15
FRAME_CHIPS = SLOT_CHIPS * FRAME_SLOTS
WINDOW_SAMPLES = 8192
WINDOW_WORDS = 2048
BANKS = 4
SCHEDULED_USERS = 48
SCHEDULED_FINGERS = 4 * SCHEDULED_USERS
USER_ENTRIES = 64
FINGER_ENTRIES = 256

STATE_BITS = 25
STATE_MASK = (1 << STATE_BITS) - 1
X_PERIOD = (1 << STATE_BITS) - 1
SECOND_CODE_SHIFT = 16777232

PULSE = (128, 125, 115, 100, 81, 59, 37)
# 2^22 / R(|d|) rounded, for the on-time arm at |d| = 0, 1 and 2
TAP_GAIN = (32768, 33554, 36472)

# pilot bits per slot, bit 0 first
PILOT_TABLE = (
    "111110", "100110", "101101", "100100", "110101",
    "111110", "111100", "110100", "101110", "111111",
    "101101", "110111", "110100", "100111", "100111",
)


def pilot_bits(slot):
    return [int(character) for character in PILOT_TABLE[slot]]


def pilot_word(slot):
    return sum(bit << index for index, bit in enumerate(pilot_bits(slot)))


# fixed-width arithmetic

def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def sat12(value):
    return max(-2048, min(2047, value))


# long code registers

def step_x(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 24)


def step_y(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 24)


def frame_start_x(code_number):
    return (code_number & 0xFFFFFF) | (1 << 24)


FRAME_START_Y = STATE_MASK


def z1_bit(x_state, y_state):
    return (x_state ^ y_state) & 1


def z2_bit(x_state, y_state):
    x_part = (x_state >> 4) ^ (x_state >> 7) ^ (x_state >> 18)
    y_part = (y_state >> 4) ^ (y_state >> 6) ^ (y_state >> 17)
    return (x_part ^ y_part) & 1


def code_bits_stepped(x_state, y_state, chips):
    """a(k), b(k) by stepping the registers one chip at a time."""
    z1 = []
    z2 = []
    for _ in range(chips):
        z1.append(z1_bit(x_state, y_state))
        z2.append(z2_bit(x_state, y_state))
        x_state = step_x(x_state)
        y_state = step_y(y_state)
    a = list(z1)
    b = [z1[k] ^ (k & 1) ^ z2[k & ~1] for k in range(chips)]
    return a, b


# GF(2) matrices, stored as the images of the 25 unit vectors

def gf2_apply(matrix, vector):
    result = 0
    column = 0
    while vector:
        if vector & 1:
            result ^= matrix[column]
        vector >>= 1
        column += 1
    return result


def gf2_multiply(left, right):
    return tuple(gf2_apply(left, column) for column in right)


def gf2_power(matrix, exponent):
    result = tuple(1 << j for j in range(STATE_BITS))
    square = matrix
    while exponent:
        if exponent & 1:
            result = gf2_multiply(square, result)
        square = gf2_multiply(square, square)
        exponent >>= 1
    return result


X_STEP_MATRIX = tuple(step_x(1 << j) for j in range(STATE_BITS))
Y_STEP_MATRIX = tuple(step_y(1 << j) for j in range(STATE_BITS))
SLOT_ADVANCE = gf2_power(X_STEP_MATRIX, SLOT_CHIPS)
FRAME_WRAP = gf2_power(X_STEP_MATRIX, X_PERIOD - (FRAME_SLOTS - 1) * SLOT_CHIPS)


def _slot_y_constants():
    constants = []
    state = FRAME_START_Y
    for _ in range(FRAME_SLOTS):
        constants.append(state)
        for _ in range(SLOT_CHIPS):
            state = step_y(state)
    return tuple(constants)


SLOT_Y = _slot_y_constants()


def advance_slot(x_state, slot):
    if slot == FRAME_SLOTS - 1:
        return gf2_apply(FRAME_WRAP, x_state), 0
    return gf2_apply(SLOT_ADVANCE, x_state), (slot + 1) & 0xF


def slot_start_x(code_number, slot):
    state = frame_start_x(code_number)
    for _ in range(slot):
        state = gf2_apply(SLOT_ADVANCE, state)
    return state


# long code sequences with NumPy

X_TAPS = (0, 3)
Y_TAPS = (0, 1, 2, 3)


def sequence_basis(taps, length):
    """Row j is the sequence whose first 25 terms are the unit vector e_j."""
    basis = np.zeros((STATE_BITS, length), dtype=np.uint8)
    basis[np.arange(STATE_BITS), np.arange(STATE_BITS)] = 1
    start = 0
    while STATE_BITS + start < length:
        count = min(STATE_BITS - max(taps), length - STATE_BITS - start)
        block = basis[:, start:start + count].copy()
        for tap in taps[1:]:
            block ^= basis[:, start + tap:start + tap + count]
        basis[:, STATE_BITS + start:STATE_BITS + start + count] = block
        start += count
    return basis


BASIS_LENGTH = FRAME_CHIPS + 32
X_BASIS = sequence_basis(X_TAPS, BASIS_LENGTH)
Y_BASIS = sequence_basis(Y_TAPS, BASIS_LENGTH)


def state_sequence(basis, state, length):
    rows = [j for j in range(STATE_BITS) if (state >> j) & 1]
    if not rows:
        return np.zeros(length, dtype=np.uint8)
    return np.bitwise_xor.reduce(basis[rows, :length], axis=0)


def code_from_sequences(x_sequence, y_sequence, chips):
    z1 = x_sequence[:chips] ^ y_sequence[:chips]
    z2 = (x_sequence[4:4 + chips] ^ x_sequence[7:7 + chips] ^ x_sequence[18:18 + chips]
          ^ y_sequence[4:4 + chips] ^ y_sequence[6:6 + chips] ^ y_sequence[17:17 + chips])
    k = np.arange(chips)
    a = z1
    b = z1 ^ (k & 1).astype(np.uint8) ^ z2[k & ~1]
    return a.astype(np.uint8), b.astype(np.uint8)


def code_bits(x_state, y_state, chips=PILOT_CHIPS):
    x_sequence = state_sequence(X_BASIS, x_state, chips + STATE_BITS)
    y_sequence = state_sequence(Y_BASIS, y_state, chips + STATE_BITS)
    return code_from_sequences(x_sequence, y_sequence, chips)


def code_words(a, b, chips_per_word=8):
    """Broadcast code words: bits 2i and 2i+1 hold a and b of chip 8j+i."""
    words = []
    for start in range(0, len(a), chips_per_word):
        word = 0
        for i in range(chips_per_word):
            word |= (int(a[start + i]) << (2 * i)) | (int(b[start + i]) << (2 * i + 1))
        words.append(word)
    return words


# window layout

def sample_place(sample):
    word = sample // 4
    return {"word": word, "lane": sample % 4, "bank": word % BANKS, "row": word // BANKS}


def window_to_words(samples_i, samples_q):
    lanes_i = (np.asarray(samples_i, dtype=np.int64) & 0xFF).reshape(WINDOW_WORDS, 4)
    lanes_q = (np.asarray(samples_q, dtype=np.int64) & 0xFF).reshape(WINDOW_WORDS, 4)
    lanes = lanes_i | (lanes_q << 8)
    words = []
    for row in lanes.tolist():
        words.append(row[0] | (row[1] << 16) | (row[2] << 32) | (row[3] << 48))
    return words


def words_to_window(words):
    samples_i = np.zeros(WINDOW_SAMPLES, dtype=np.int64)
    samples_q = np.zeros(WINDOW_SAMPLES, dtype=np.int64)
    for w, word in enumerate(words):
        for lane in range(4):
            field = (word >> (16 * lane)) & 0xFFFF
            samples_i[4 * w + lane] = to_signed(field & 0xFF, 8)
            samples_q[4 * w + lane] = to_signed(field >> 8, 8)
    return samples_i, samples_q


def finger_position(tau, offset):
    s = (tau + 2) >> 2
    d = tau - 4 * s
    m = 2 * offset + s
    return s, d, m


def span_inside(m):
    return m - 1 >= 0 and m + 2 * PILOT_CHIPS - 1 <= WINDOW_SAMPLES - 1


def span_rows(m):
    first = (m - 1) // 16
    last = (m + 2 * PILOT_CHIPS - 1) // 16
    return list(range(first, last + 1))


def tau_limit(offset):
    return 4 * (5120 - 2 * offset) + 1


# correlation

def correlate(samples_i, samples_q, m, a, b, pilots):
    """Early, on-time and late correlation (I, Q) of one antenna, 20-bit each."""
    code_i = 1 - 2 * np.asarray(a, dtype=np.int64)
    code_q = 1 - 2 * np.asarray(b, dtype=np.int64)
    signs = 1 - 2 * np.asarray(pilots, dtype=np.int64)
    chips = np.arange(PILOT_CHIPS, dtype=np.int64)
    result = []
    for shift in (-1, 0, 1):
        index = m + 2 * chips + shift
        r_i = np.asarray(samples_i, dtype=np.int64)[index]
        r_q = np.asarray(samples_q, dtype=np.int64)[index]
        u = r_i * code_i + r_q * code_q
        v = r_q * code_i - r_i * code_q
        u_symbols = u.reshape(SYMBOLS, SYMBOL_CHIPS).sum(axis=1)
        v_symbols = v.reshape(SYMBOLS, SYMBOL_CHIPS).sum(axis=1)
        part_i = int((signs * v_symbols).sum())
        part_q = -int((signs * u_symbols).sum())
        assert fits_signed(part_i, 20) and fits_signed(part_q, 20)
        result.extend([part_i, part_q])
    return tuple(result)


# table entries and tap word

@dataclass(frozen=True)
class UserEntry:
    x: int
    slot: int
    offset: int
    active: int

    def pack(self):
        return ((self.x & STATE_MASK) | ((self.slot & 0xF) << 25)
                | ((self.offset & 0xFFF) << 29) | ((self.active & 1) << 41))

    @staticmethod
    def unpack(value):
        return UserEntry(value & STATE_MASK, (value >> 25) & 0xF, (value >> 29) & 0xFFF, (value >> 41) & 1)


@dataclass(frozen=True)
class FingerEntry:
    taps: tuple
    tau: int
    nu: int
    lock: int
    enable: int

    def pack(self):
        value = pack_taps(self.taps)
        value |= (self.tau & 0xFFFF) << 96
        value |= (self.nu & 0xFFF) << 112
        value |= (self.lock & 1) << 124
        value |= (self.enable & 1) << 125
        return value

    @staticmethod
    def unpack(value):
        return FingerEntry(unpack_taps(value), (value >> 96) & 0xFFFF, to_signed(value >> 112, 12),
                           (value >> 124) & 1, (value >> 125) & 1)


def pack_taps(taps):
    value = 0
    for index, tap in enumerate(taps):
        value |= (tap & 0xFFF) << (12 * index)
    return value


def unpack_taps(value):
    return tuple(to_signed(value >> (12 * index), 12) for index in range(8))


def tap_word(taps, tau, finger, lock, not_refreshed, tag):
    value = pack_taps(taps)
    value |= (tau & 0xFFFF) << 96
    value |= (finger >> 2 & 0x3F) << 112
    value |= (finger & 3) << 118
    value |= (lock & 1) << 120
    value |= (not_refreshed & 1) << 121
    value |= (tag & 0x1F) << 122
    return value


def tap_finger(word):
    return 4 * ((word >> 112) & 0x3F) + ((word >> 118) & 3)


def finger_field(finger):
    """Value of tap word bits 119:112 for a finger index."""
    return ((finger & 3) << 6) | (finger >> 2)


# antenna sets, a bit per antenna

ALL_ANTENNAS = 0b1111


def antenna_in(antennas, antenna):
    return (antennas >> antenna) & 1 == 1


def antenna_list(antennas):
    return [antenna for antenna in range(4) if antenna_in(antennas, antenna)]


# tap update

@dataclass(frozen=True)
class TapUpdate:
    entry: FingerEntry
    restored: tuple
    power_early: int
    power_late: int
    error_norm: int
    error: int
    tau_unclamped: int
    tau_max: int


def normalized_error(power_early, power_late):
    total = power_early + power_late
    if total == 0:
        return 0
    difference = power_late - power_early
    magnitude = abs(difference) * 256 // total
    return magnitude if difference >= 0 else -magnitude


def tap_quotient(restored, distance):
    """Restored on-time arm over 2 R(distance), rounded, before saturation."""
    return (restored * TAP_GAIN[distance] + (1 << 22)) >> 23


def refined_tap(restored, distance):
    return sat12(tap_quotient(restored, distance))


def tap_update(entry, offset, correlations, antennas=ALL_ANTENNAS):
    """New finger entry from the stored entry and the correlations of the antennas in the pass's set."""
    s, d, _ = finger_position(entry.tau, offset)
    arm_offsets = (-4 - d, -d, 4 - d)

    restored = []
    power_early = 0
    power_late = 0
    for antenna in range(4):
        # outside the set both the correlation and the restore factor are zero
        inside = antenna_in(antennas, antenna)
        h_i = entry.taps[2 * antenna] if inside else 0
        h_q = entry.taps[2 * antenna + 1] if inside else 0
        correlation = correlations[antenna] if inside else (0,) * 6
        arms = []
        for arm, arm_offset in enumerate(arm_offsets):
            weight = PULSE[abs(arm_offset)]
            part_i = correlation[2 * arm] + 2 * h_i * weight
            part_q = correlation[2 * arm + 1] + 2 * h_q * weight
            assert fits_signed(part_i, 21) and fits_signed(part_q, 21)
            arms.append((part_i, part_q))
        restored.append(tuple(arms))
        early_i, early_q = arms[0][0] >> 9, arms[0][1] >> 9
        late_i, late_q = arms[2][0] >> 9, arms[2][1] >> 9
        power_early += early_i * early_i + early_q * early_q
        power_late += late_i * late_i + late_q * late_q

    error_norm = normalized_error(power_early, power_late)
    error = 16 * (4 * s - entry.tau) + ((48 * error_norm) >> 8)
    nu = sat12(entry.nu + (error >> 3))
    tau_max = tau_limit(offset)
    tau_unclamped = entry.tau + ((error + nu + 16) >> 5)
    tau = max(2, min(tau_unclamped, tau_max))
    lock = 1 if -8 <= error <= 8 else 0

    taps = []
    for antenna in range(4):
        for part in restored[antenna][1]:
            taps.append(refined_tap(part, abs(d)))

    new_entry = FingerEntry(tuple(taps), tau, nu, lock, entry.enable)
    return TapUpdate(new_entry, tuple(restored), power_early, power_late, error_norm, error, tau_unclamped, tau_max)


# scheduler

@dataclass
class Tables:
    users: list
    fingers: list

    def copy(self):
        return Tables(list(self.users), list(self.fingers))

    def final_lines(self):
        return list(self.fingers) + list(self.users)


@dataclass(frozen=True)
class Commit:
    trigger: int
    operation: int
    index: int
    data: int


@dataclass
class FingerRecord:
    finger: int
    kind: str
    position: tuple
    update: object = None
    advanced: int = 0


def apply_commit(tables, commit):
    if commit.operation == 0:
        tables.users[commit.index] = commit.data & ((1 << 64) - 1)
    elif commit.operation == 1:
        tables.fingers[commit.index] = commit.data & ((1 << 128) - 1)
    else:
        raise ValueError("only table writes are modelled as commits")


def commit_hits(commit, finger):
    if commit.operation == 1:
        return commit.index == finger
    return commit.index == finger // 4


def run_pass(tables, windows, tag, commits=(), records=None, antennas=ALL_ANTENNAS):
    """One pass over the finger table against the windows of the antennas in its set.

    windows[a] is (samples_i, samples_q), and is not read for an antenna outside the set.
    Returns the tap words in output order and updates the tables in place.
    """
    assert antennas & ALL_ANTENNAS and not antennas & ~ALL_ANTENNAS, "a pass needs an antenna in its set"
    window_slot = tag >> 1
    taps = []
    pending = {}
    for commit in commits:
        pending.setdefault(commit.trigger, []).append(commit)
    landing = []

    for finger in range(SCHEDULED_FINGERS):
        user = finger // 4
        user_entry = UserEntry.unpack(tables.users[user])
        finger_entry = FingerEntry.unpack(tables.fingers[finger])
        if not user_entry.active or not finger_entry.enable:
            continue

        # commits landing while this finger is in flight
        in_flight = landing
        landing = []
        if in_flight:
            s, d, m = finger_position(finger_entry.tau, user_entry.offset)
            assert span_inside(m), "a commit must land on an issued finger"

        # slot advance
        advances = 0
        if user_entry.slot != window_slot:
            x_state, slot = user_entry.x, user_entry.slot
            while slot != window_slot:
                x_state, slot = advance_slot(x_state, slot)
                advances += 1
                assert advances <= FRAME_SLOTS, "slot number out of range"
            user_entry = replace(user_entry, x=x_state, slot=slot)
            tables.users[user] = user_entry.pack()

        s, d, m = finger_position(finger_entry.tau, user_entry.offset)
        if not span_inside(m):
            taps.append(tap_word(finger_entry.taps, finger_entry.tau, finger, finger_entry.lock, 1, tag))
            if records is not None:
                records.append(FingerRecord(finger, "skipped", (s, d, m), None, advances))
        else:
            a, b = code_bits(user_entry.x, SLOT_Y[user_entry.slot])
            pilots = pilot_bits(user_entry.slot)
            correlations = [correlate(windows[antenna][0], windows[antenna][1], m, a, b, pilots)
                            if antenna_in(antennas, antenna) else None for antenna in range(4)]
            update = tap_update(finger_entry, user_entry.offset, correlations, antennas)

            dropped = False
            for commit in in_flight:
                apply_commit(tables, commit)
                if commit_hits(commit, finger):
                    dropped = True
            if dropped:
                if records is not None:
                    records.append(FingerRecord(finger, "dropped", (s, d, m), update, advances))
            else:
                new = update.entry
                taps.append(tap_word(new.taps, new.tau, finger, new.lock, 0, tag))
                tables.fingers[finger] = new.pack()
                if records is not None:
                    records.append(FingerRecord(finger, "refreshed", (s, d, m), update, advances))

        if taps and tap_finger(taps[-1]) == finger:
            landing = pending.pop(finger, [])

    # a commit triggered by the last tap lands after the pass
    for commit in landing:
        apply_commit(tables, commit)
    assert not pending, "commit trigger never sent a tap"
    return taps


# scheduler decisions among the antennas in

TAGS = 2 * FRAME_SLOTS


def tag_not_older(tag, other):
    """Tag is at most 14 windows ahead of other, modulo the 30 windows of a frame."""
    return (tag - other) % TAGS < FRAME_SLOTS


def pass_tag(tags, antennas):
    """Tag of a pass: that of the lowest-numbered antenna in its set."""
    members = antenna_list(antennas)
    return tags[members[0]] if members else None


def newest_tag(tags, antennas):
    """Newest tag among the antennas in, or the lowest-numbered antenna's where none is newer than all."""
    members = antenna_list(antennas)
    if not members:
        return None
    for antenna in members:
        if all(tag_not_older(tags[antenna], tags[other]) for other in members):
            return tags[antenna]
    return tags[members[0]]


def idle_decision(tags, full, antennas):
    """What the idle scheduler does with the windows of the antennas in.

    Returns ("pass", tag, set), ("release", [(tag, mask), ...]) with the groups in release order, or None
    while an antenna in has no full window or none is in.
    """
    members = antenna_list(antennas)
    if not members or any(not antenna_in(full, antenna) for antenna in members):
        return None
    if len({tags[antenna] for antenna in members}) == 1:
        return ("pass", pass_tag(tags, antennas), antennas)
    newest = newest_tag(tags, antennas)
    pending = [antenna for antenna in members if tags[antenna] != newest]
    groups = []
    while pending:
        tag = tags[pending[0]]
        group = [antenna for antenna in pending if tags[antenna] == tag]
        groups.append((tag, sum(1 << antenna for antenna in group)))
        pending = [antenna for antenna in pending if antenna not in group]
    return ("release", groups)


def abandon_status(groups, abandoned=0, tag=0, mask=0):
    """STATUS.abandoned, aband_tag and aband_mask after the releases of the tag rule."""
    for group_tag, group_mask in groups:
        if abandoned and group_tag == tag:
            mask |= group_mask
        else:
            tag, mask = group_tag, group_mask
        abandoned = 1
    return abandoned, tag, mask
