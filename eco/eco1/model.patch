diff -ruN a/model/cre_model.py b/model/cre_model.py
--- a/model/cre_model.py
+++ b/model/cre_model.py
@@ -363,6 +363,19 @@
     return ((finger & 3) << 6) | (finger >> 2)
 
 
+# antenna sets, a bit per antenna
+
+ALL_ANTENNAS = 0b1111
+
+
+def antenna_in(antennas, antenna):
+    return (antennas >> antenna) & 1 == 1
+
+
+def antenna_list(antennas):
+    return [antenna for antenna in range(4) if antenna_in(antennas, antenna)]
+
+
 # tap update
 
 @dataclass(frozen=True)
@@ -386,8 +399,8 @@
     return magnitude if difference >= 0 else -magnitude
 
 
-def tap_update(entry, offset, correlations):
-    """New finger entry from the stored entry and the four antennas' correlations."""
+def tap_update(entry, offset, correlations, antennas=ALL_ANTENNAS):
+    """New finger entry from the stored entry and the correlations of the antennas in the pass's set."""
     s, d, _ = finger_position(entry.tau, offset)
     arm_offsets = (-4 - d, -d, 4 - d)
 
@@ -395,13 +408,16 @@
     power_early = 0
     power_late = 0
     for antenna in range(4):
-        h_i = entry.taps[2 * antenna]
-        h_q = entry.taps[2 * antenna + 1]
+        # outside the set both the correlation and the restore factor are zero
+        inside = antenna_in(antennas, antenna)
+        h_i = entry.taps[2 * antenna] if inside else 0
+        h_q = entry.taps[2 * antenna + 1] if inside else 0
+        correlation = correlations[antenna] if inside else (0,) * 6
         arms = []
         for arm, arm_offset in enumerate(arm_offsets):
             weight = PULSE[abs(arm_offset)]
-            part_i = correlations[antenna][2 * arm] + 2 * h_i * weight
-            part_q = correlations[antenna][2 * arm + 1] + 2 * h_q * weight
+            part_i = correlation[2 * arm] + 2 * h_i * weight
+            part_q = correlation[2 * arm + 1] + 2 * h_q * weight
             assert fits_signed(part_i, 21) and fits_signed(part_q, 21)
             arms.append((part_i, part_q))
         restored.append(tuple(arms))
@@ -474,12 +490,13 @@
     return commit.index == finger // 4
 
 
-def run_pass(tables, windows, tag, commits=(), records=None):
-    """One pass over the finger table against the four antennas' windows.
+def run_pass(tables, windows, tag, commits=(), records=None, antennas=ALL_ANTENNAS):
+    """One pass over the finger table against the windows of the antennas in its set.
 
-    windows[a] is (samples_i, samples_q). Returns the tap words in output order
-    and updates the tables in place.
+    windows[a] is (samples_i, samples_q), and is not read for an antenna outside the set.
+    Returns the tap words in output order and updates the tables in place.
     """
+    assert antennas & ALL_ANTENNAS and not antennas & ~ALL_ANTENNAS, "a pass needs an antenna in its set"
     window_slot = tag >> 1
     taps = []
     pending = {}
@@ -521,8 +538,8 @@
             a, b = code_bits(user_entry.x, SLOT_Y[user_entry.slot])
             pilots = pilot_bits(user_entry.slot)
             correlations = [correlate(windows[antenna][0], windows[antenna][1], m, a, b, pilots)
-                            for antenna in range(4)]
-            update = tap_update(finger_entry, user_entry.offset, correlations)
+                            if antenna_in(antennas, antenna) else None for antenna in range(4)]
+            update = tap_update(finger_entry, user_entry.offset, correlations, antennas)
 
             dropped = False
             for commit in in_flight:
@@ -547,3 +564,63 @@
         apply_commit(tables, commit)
     assert not pending, "commit trigger never sent a tap"
     return taps
+
+
+# scheduler decisions among the antennas in
+
+TAGS = 2 * FRAME_SLOTS
+
+
+def tag_not_older(tag, other):
+    """Tag is at most 14 windows ahead of other, modulo the 30 windows of a frame."""
+    return (tag - other) % TAGS < FRAME_SLOTS
+
+
+def pass_tag(tags, antennas):
+    """Tag of a pass: that of the lowest-numbered antenna in its set."""
+    members = antenna_list(antennas)
+    return tags[members[0]] if members else None
+
+
+def newest_tag(tags, antennas):
+    """Newest tag among the antennas in, or the lowest-numbered antenna's where none is newer than all."""
+    members = antenna_list(antennas)
+    if not members:
+        return None
+    for antenna in members:
+        if all(tag_not_older(tags[antenna], tags[other]) for other in members):
+            return tags[antenna]
+    return tags[members[0]]
+
+
+def idle_decision(tags, full, antennas):
+    """What the idle scheduler does with the windows of the antennas in.
+
+    Returns ("pass", tag, set), ("release", [(tag, mask), ...]) with the groups in release order, or None
+    while an antenna in has no full window or none is in.
+    """
+    members = antenna_list(antennas)
+    if not members or any(not antenna_in(full, antenna) for antenna in members):
+        return None
+    if len({tags[antenna] for antenna in members}) == 1:
+        return ("pass", pass_tag(tags, antennas), antennas)
+    newest = newest_tag(tags, antennas)
+    pending = [antenna for antenna in members if tags[antenna] != newest]
+    groups = []
+    while pending:
+        tag = tags[pending[0]]
+        group = [antenna for antenna in pending if tags[antenna] == tag]
+        groups.append((tag, sum(1 << antenna for antenna in group)))
+        pending = [antenna for antenna in pending if antenna not in group]
+    return ("release", groups)
+
+
+def abandon_status(groups, abandoned=0, tag=0, mask=0):
+    """STATUS.abandoned, aband_tag and aband_mask after the releases of the tag rule."""
+    for group_tag, group_mask in groups:
+        if abandoned and group_tag == tag:
+            mask |= group_mask
+        else:
+            tag, mask = group_tag, group_mask
+        abandoned = 1
+    return abandoned, tag, mask
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Writes the testbench cases under tests/cases from the reference model (make vectors)."""
+"""Writes the testbench cases under tests/cases from the reference model (make vectors, make vectors-eco1)."""
 
 import argparse
 import sys
@@ -211,6 +211,7 @@
     tag: int
     windows: list
     taps: list
+    antennas: int = cm.ALL_ANTENNAS
 
 
 @dataclass
@@ -243,9 +244,11 @@
     return slots
 
 
-def run_sequence(case, scene, tags, rng, scene_updates=None, cancel=True):
+def run_sequence(case, scene, tags, rng, scene_updates=None, cancel=True, sets=None):
     """Runs the passes in order, each against windows made from the tables at its start."""
     tables = case.initial.copy()
+    if sets is None:
+        sets = [cm.ALL_ANTENNAS] * len(tags)
     for index, (tag, slot_abs) in enumerate(zip(tags, absolute_slots(tags))):
         if scene_updates and index in scene_updates:
             scene_updates[index](scene)
@@ -253,8 +256,8 @@
         windows, clipped = make_windows(scene, tables, slot_abs, rng, cancel)
         case.clipped += clipped
         records = []
-        taps = cm.run_pass(tables, windows, tag, case.commits.get(index, ()), records)
-        case.passes.append(PassResult(tag, windows, taps))
+        taps = cm.run_pass(tables, windows, tag, case.commits.get(index, ()), records, sets[index])
+        case.passes.append(PassResult(tag, windows, taps, sets[index]))
         case.records.append(records)
     case.final = tables
     return case
@@ -545,6 +548,142 @@
     return case
 
 
+# ECO 1 runs, antenna take-out
+
+def eco1_scene(seed, slot, users, fingers=2):
+    rng = np.random.default_rng(seed)
+    scene = Scene(seed, noise=8.0)
+    tables = empty_tables()
+    users = list(users)
+    for user, offset in zip(users, spread_offsets(rng, len(users), 2480)):
+        add_standard_user(scene, tables, rng, user, offset, slot, 8.0, fingers=fingers)
+    return rng, scene, tables
+
+
+def check_sets(case, *, in_taps=True):
+    # a tap word carries zero taps exactly for the antennas outside its pass's set, unless skipped
+    for result in case.passes:
+        for word in result.taps:
+            if (word >> 121) & 1:
+                continue
+            for antenna in range(4):
+                field = (word >> (24 * antenna)) & 0xFFFFFF
+                if not cm.antenna_in(result.antennas, antenna):
+                    assert field == 0, f"antenna {antenna} outside the set has taps"
+                elif in_taps:
+                    assert field != 0, f"antenna {antenna} in the set has zero taps"
+
+
+def eco1_tag_wrap_case():
+    rng, scene, tables = eco1_scene(2101, 13, range(3))
+
+    # Antenna 0 is out from the core reset and keeps tag 0. Passes run on antennas 1 to 3 across the slot and
+    # frame boundaries, and antenna 1 goes out too ahead of the last two.
+    tags = [tag_of(13, 0), tag_of(13, 1), tag_of(14, 0), tag_of(14, 1), tag_of(0, 0), tag_of(0, 1), tag_of(1, 0)]
+    sets = [0b1110] * 5 + [0b1100] * 2
+    case = run_sequence(Case("tag_wrap", tables.copy()), scene, tags, rng, sets=sets)
+    check_sets(case)
+
+    # Windows 7 and 8 go to antennas 2 and 3 ahead of the first pass's, with tags 10 and 20 windows on, so that
+    # no tag is newer than all others and antenna 1 gives the default
+    first = case.passes[0]
+    junk = [(first.tag + 10) % cm.TAGS, (first.tag + 20) % cm.TAGS]
+    for tag in junk:
+        case.passes.append(PassResult(tag, first.windows, [], 0))
+    decision = cm.idle_decision([0, first.tag] + junk, 0b1110, 0b1110)
+    assert decision == ("release", [(junk[0], 0b0100), (junk[1], 0b1000)])
+    assert cm.abandon_status(decision[1]) == (1, junk[1], 0b1000)
+    assert cm.idle_decision([0, first.tag] + junk, 0b1110, 0b1111) is None
+    assert [cm.pass_tag([0, tag, tag, tag], antennas) for tag, antennas in zip(tags, sets)] == tags
+    assert [record.advanced for record in case.records[4] if record.finger == 0] == [1]
+    return case
+
+
+def eco1_in_step_case():
+    rng, scene, tables = eco1_scene(2202, 5, range(2))
+
+    # Antenna 2 goes out during window 1 and is put back during window 17, so it comes in at the release of
+    # pass 17. Antenna 1 goes out during window 5 and is put back after its port drained word 0 of window 10,
+    # so it comes in at the release of pass 10 with word 0 of window 11.
+    tags = [tag_of(5 + index // 2, index % 2) for index in range(20)]
+    sets = [cm.ALL_ANTENNAS] + [0b1011] * 4 + [0b1001] * 6 + [0b1011] * 7 + [cm.ALL_ANTENNAS] * 2
+    case = run_sequence(Case("in_step", tables.copy()), scene, tags, rng, sets=sets)
+    check_sets(case)
+    return case
+
+
+SWEEP_OFFSETS = range(-10, 11)
+
+
+def eco1_sweep_case():
+    rng, scene, tables = eco1_scene(2303, 7, range(2))
+
+    # Antenna 3 goes out in pass 0. Step i puts it back at offset SWEEP_OFFSETS[i] from the release of pass
+    # 2i + 1, after its port drained word 0 of window 2i + 2, so it comes in with word 0 of window 2i + 3 and
+    # is taken out again during that pass.
+    sets = [cm.ALL_ANTENNAS, 0b0111] + [0b0111, cm.ALL_ANTENNAS] * len(SWEEP_OFFSETS)
+    tags = [tag_of(7, index % 2) for index in range(len(sets))]
+    case = run_sequence(Case("sweep", tables.copy()), scene, tags, rng, sets=sets)
+    check_sets(case)
+    return case
+
+
+def eco1_bist_case():
+    rng, scene, tables = eight_user_scene(2404, 6)
+    case = Case("bist", tables.copy())
+
+    # Pass 0 on antennas 0 to 2 is cut by BIST after the tap of finger 9, and the host rewrites the tables, so
+    # pass 1 on all four starts from them again
+    windows, clipped = make_windows(scene, tables, 6, rng)
+    cut = tables.copy()
+    taps = cm.run_pass(cut, windows, tag_of(6, 0), antennas=0b0111)
+    case.passes.append(PassResult(tag_of(6, 0), windows, taps, 0b0111))
+    assert any(cm.tap_finger(word) == 9 for word in taps)
+
+    final = tables.copy()
+    windows_after, clipped_after = make_windows(scene, tables, 6, rng)
+    taps_after = cm.run_pass(final, windows_after, tag_of(6, 1))
+    case.passes.append(PassResult(tag_of(6, 1), windows_after, taps_after))
+    case.clipped = clipped + clipped_after
+    case.final = final
+    check_sets(case)
+    return case
+
+
+def eco1_all_out_case():
+    rng, scene, tables = eco1_scene(2505, 4, range(2))
+
+    # Antenna 1 holds a stale copy of its window of pass 0 while it waits, so pass 0 runs without it. Then all
+    # four go out, and pass 1 runs on antenna 1 alone.
+    tags = [tag_of(4, 0), tag_of(4, 1)]
+    sets = [0b1101, 0b0010]
+    case = run_sequence(Case("all_out", tables.copy()), scene, tags, rng, sets=sets)
+    check_sets(case)
+    assert cm.idle_decision(tags[:1] * 4, 0b1111, 0b1101) == ("pass", tags[0], 0b1101)
+    return case
+
+
+def eco1_resets_case():
+    rng, scene, tables = eco1_scene(2606, 2, range(1))
+
+    # no pass: a window on each antenna fills its partition, so that the drains show on res<a>_ready
+    windows, clipped = make_windows(scene, tables, 2, rng)
+    case = Case("resets", empty_tables(), clipped=clipped)
+    case.passes.append(PassResult(tag_of(2, 0), windows, [], 0))
+    case.final = empty_tables()
+    return case
+
+
+ECO1_BUILDERS = [
+    eco1_tag_wrap_case,
+    eco1_in_step_case,
+    eco1_sweep_case,
+    eco1_bist_case,
+    eco1_all_out_case,
+    eco1_resets_case,
+]
+
+
 # files
 
 def hex_line(value, digits):
@@ -555,21 +694,26 @@
     path.write_text("".join(line + "\n" for line in lines))
 
 
-def write_case(folder, case):
+def write_case(folder, case, eco1=False):
     folder.mkdir(parents=True, exist_ok=True)
     for old in folder.glob("*.hex"):
         old.unlink()
 
+    # The ECO 1 runs write the active users and their fingers only, and the bench clears the rest
     lines = []
     if case.passes:
         for user, value in enumerate(case.initial.users):
-            lines.append(hex_line((0x00 << 136) | (user << 128) | value, 36))
+            if not eco1 or cm.UserEntry.unpack(value).active:
+                lines.append(hex_line((0x00 << 136) | (user << 128) | value, 36))
         for finger, value in enumerate(case.initial.fingers):
-            lines.append(hex_line((0x01 << 136) | (finger << 128) | value, 36))
+            if not eco1 or cm.UserEntry.unpack(case.initial.users[finger // 4]).active:
+                lines.append(hex_line((0x01 << 136) | (finger << 128) | value, 36))
     lines.append(hex_line(0xFF << 136, 36))
     write_lines(folder / "tables.hex", lines)
 
     write_lines(folder / "passes.hex", [hex_line(result.tag, 2) for result in case.passes] + ["ff"])
+    if eco1:
+        write_lines(folder / "sets.hex", [hex_line(result.antennas, 2) for result in case.passes] + ["ff"])
 
     for index, result in enumerate(case.passes):
         for antenna, (samples_i, samples_q) in enumerate(result.windows):
@@ -621,6 +765,7 @@
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
+    parser.add_argument("--eco1-only", action="store_true", help="write only the ECO 1 runs, under OUT/eco1")
     arguments = parser.parse_args()
 
     if not __debug__:
@@ -628,15 +773,18 @@
         return 1
     started = time.monotonic()
     check_generator_code()
+    builders = [] if arguments.eco1_only else [(builder, False) for builder in BUILDERS]
+    builders += [(builder, True) for builder in ECO1_BUILDERS]
     total = 0
-    for builder in BUILDERS:
+    for builder, eco1 in builders:
         case = builder()
-        folder = arguments.out / case.name
-        write_case(folder, case)
+        folder = arguments.out / "eco1" / case.name if eco1 else arguments.out / case.name
+        write_case(folder, case, eco1)
         size = sum(path.stat().st_size for path in folder.glob("*.hex"))
         total += size
         taps = sum(len(result.taps) for result in case.passes)
-        print(f"{case.name:13s} passes {len(case.passes)}  taps {taps:4d}  clipped samples {case.clipped:5d}  "
+        name = f"eco1/{case.name}" if eco1 else case.name
+        print(f"{name:13s} passes {len(case.passes)}  taps {taps:4d}  clipped samples {case.clipped:5d}  "
               f"{size / 1024:7.1f} KiB")
     print(f"total {total / 1024:.1f} KiB in {time.monotonic() - started:.1f} s")
     return 0
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,6 +3,7 @@
 
 import sys
 import traceback
+from dataclasses import replace
 
 import numpy as np
 
@@ -269,6 +270,95 @@
     assert tables.fingers[1] == replacement
 
 
+# antenna sets
+
+def check_set_update_hand_case():
+    # the entry and correlations of check_tap_update_hand_case, with antenna 0 outside the set
+    entry = cm.FingerEntry((10, -4, 0, 0, 0, 0, 0, 0), 81, 5, 0, 1)
+    correlations = [(4096, 0, 25600, -1000, 8192, 512), (0, 0, 128, -129, 0, 0)] + [(0,) * 6] * 2
+    update = cm.tap_update(entry, 300, correlations, 0b1110)
+    assert update.restored[0] == ((0, 0),) * 3 and update.restored[1] == ((0, 0), (128, -129), (0, 0))
+    # no power in the set: e = 0, err = -16, nu = 5 - 2 = 3, step (-16 + 3 + 16) >> 5 = 0
+    assert (update.power_early, update.power_late, update.error_norm, update.error) == (0, 0, 0, -16)
+    assert update.entry.nu == 3 and update.entry.tau == 81 and update.entry.lock == 0
+    assert update.entry.taps == (0, 0, 1, -1, 0, 0, 0, 0)
+
+
+def check_set_update_sums():
+    rng = np.random.default_rng(5)
+    taps = tuple(int(value) for value in rng.integers(-900, 900, 8))
+    entry = cm.FingerEntry(taps, 140, -30, 1, 1)
+    correlations = [tuple(int(value) for value in rng.integers(-200000, 200000, 6)) for _ in range(4)]
+    single = [cm.tap_update(entry, 700, correlations, 1 << antenna) for antenna in range(4)]
+    for antennas in (0b0101, 0b1110, 0b0001, 0b1111):
+        update = cm.tap_update(entry, 700, correlations, antennas)
+        members = cm.antenna_list(antennas)
+        assert update.power_early == sum(single[antenna].power_early for antenna in members)
+        assert update.power_late == sum(single[antenna].power_late for antenna in members)
+        # the same as all four with the taps and correlations of the others zeroed
+        zeroed = list(taps)
+        for antenna in range(4):
+            if antenna not in members:
+                zeroed[2 * antenna:2 * antenna + 2] = [0, 0]
+        others = [correlations[antenna] if antenna in members else (0,) * 6 for antenna in range(4)]
+        assert cm.tap_update(replace(entry, taps=tuple(zeroed)), 700, others).entry == update.entry
+        for antenna in range(4):
+            if antenna not in members:
+                assert update.entry.taps[2 * antenna:2 * antenna + 2] == (0, 0)
+    assert cm.tap_update(entry, 700, correlations, 0b1111) == cm.tap_update(entry, 700, correlations)
+
+
+def check_pass_set():
+    users = [0] * cm.USER_ENTRIES
+    fingers = [0] * cm.FINGER_ENTRIES
+    users[0] = cm.UserEntry(cm.slot_start_x(11, 14), 14, 300, 1).pack()
+    fingers[0] = cm.FingerEntry((50, -20, 7, 7, -9, 3, 11, 0), 40, 0, 0, 1).pack()
+    fingers[1] = cm.FingerEntry((60, 60, 5, 5, 5, 5, 5, 5), 30000, 0, 1, 1).pack()
+    tables = cm.Tables(list(users), list(fingers))
+    rng = np.random.default_rng(9)
+    windows = [(rng.integers(-60, 60, cm.WINDOW_SAMPLES), rng.integers(-60, 60, cm.WINDOW_SAMPLES))
+               for _ in range(4)]
+    windows[0] = (np.full(cm.WINDOW_SAMPLES, 127), np.full(cm.WINDOW_SAMPLES, -128))
+    tag = cm.pass_tag([0, 1, 1, 1], 0b1110)
+    assert tag == 1
+    taps = cm.run_pass(tables, windows, tag, antennas=0b1110)
+
+    # the refreshed finger sends and keeps zero on antenna 0, the skipped one its stored taps
+    assert [cm.tap_finger(word) for word in taps] == [0, 1] and all(word >> 122 == tag for word in taps)
+    assert taps[0] & 0xFFFFFF == 0 and (taps[0] >> 24) & ((1 << 72) - 1) != 0
+    assert cm.FingerEntry.unpack(tables.fingers[0]).taps[:2] == (0, 0)
+    assert (taps[1] >> 121) & 1 == 1 and taps[1] & ((1 << 96) - 1) == cm.pack_taps((60, 60, 5, 5, 5, 5, 5, 5))
+    assert cm.UserEntry.unpack(tables.users[0]).slot == 0
+
+    # antenna 0's window is not read: any other window gives the same taps
+    again = cm.Tables(list(users), list(fingers))
+    quiet = [(np.zeros(cm.WINDOW_SAMPLES, dtype=np.int64),) * 2] + windows[1:]
+    assert cm.run_pass(again, quiet, tag, antennas=0b1110) == taps
+    assert again.fingers == tables.fingers
+
+
+def check_tag_rule():
+    # after a core reset antenna 0 holds tag 0 and is out; antennas 1 to 3 hold slot 4
+    assert cm.idle_decision([0, 9, 9, 9], 0b1110, 0b1110) == ("pass", 9, 0b1110)
+    assert cm.idle_decision([0, 9, 9, 9], 0b1110, 0b1111) is None
+    assert cm.idle_decision([0, 9, 9, 9], 0b1111, 0b1111) == ("release", [(0, 0b0001)])
+    assert cm.idle_decision([9, 9, 9, 9], 0b1111, 0) is None and cm.pass_tag([9] * 4, 0) is None
+    assert cm.pass_tag([3, 28, 0, 1], 0b1100) == 0
+
+    # across the frame wrap the newest is 1, released in antenna order
+    assert cm.idle_decision([28, 29, 0, 1], 0b1111, 0b1111) == ("release", [(28, 0b0001), (29, 0b0010),
+                                                                            (0, 0b0100)])
+
+    # no tag is newer than all others: the lowest-numbered antenna in gives the default
+    assert cm.newest_tag([5, 2, 12, 22], 0b1110) == 2
+    assert cm.newest_tag([5, 2, 12, 22], 0b1111) == 5
+    decision = cm.idle_decision([5, 2, 12, 22], 0b1110, 0b1110)
+    assert decision == ("release", [(12, 0b0100), (22, 0b1000)])
+    assert cm.abandon_status(decision[1]) == (1, 22, 0b1000)
+    assert cm.abandon_status([(12, 0b0100), (12, 0b0001)]) == (1, 12, 0b0101)
+    assert cm.abandon_status([(3, 0b0001)], 1, 3, 0b0100) == (1, 3, 0b0101)
+
+
 # Frame synchronization words of the pilot pattern for six bits, as published with it: bits 1, 2, 4 and 5
 # of the fifteen slots, slot 0 first (Pilot signals for synchronization and/or channel estimation,
 # US 7,848,393, claim 1, words C1 to C4). Bits 0 and 3 are 1 in every slot.
@@ -321,6 +411,10 @@
     check_scheduler,
     check_commit_drop,
     check_pilot_table,
+    check_set_update_hand_case,
+    check_set_update_sums,
+    check_pass_set,
+    check_tag_rule,
 ]
 
 
