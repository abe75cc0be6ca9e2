Directed runs of the design review
==================================

Design review rows S3, S5 and S6 rest on three bench runs. In ``advance_race`` a host commit of user 0 lands
while the scheduler advances that user's code state, in ``tap_stall`` commits land while a tap is held on the
port, and in ``tap_reset`` ``trst_n`` rises close to an edge of ``tck``. The runs below were made on commit
e90c178, whose rtl/, tb/ and tests/ are those of release 1.0 (commit 6edf773). The modified RTL was simulated
only in a scratch worktree of that commit, which was removed afterwards. The probe runs are the build of
``make bench`` (RTL_PROBES defined), run one case at a time with the output outside the repository::

    BENCH_OUT=/var/cache/rohtang-build/review_out/base tools/run_bench.sh advance_race tap_stall tap_reset

The plain runs are sign-off's bench check, which builds the same bench without RTL_PROBES and runs all twelve
cases::

    signoff run signoff/cre_top.toml --only bench --out /var/cache/rohtang-build/review_out/signoff_base

On the current RTL all three cases passed in the probe runs, and all twelve passed in sign-off's check. Cycles
below are rising edges of ``clk_core`` counted by the bench from time zero, as the table probes in
tb/cre_tb.sv number them.

S3, host commit during a slot advance
-------------------------------------

The probe run of ``advance_race`` on the current RTL printed these lines::

    advance race: user 0 read at cycle 39095, host commit seen by the engine in S_ADVANCE after 6 of 14 slot steps, landed at cycle 39119, user 0 read again at cycle 39121
    checked 32 taps, 320 table entries and 2997 register accesses
    BENCH PASS

The commit landed 24 cycles after the advance's read, and the entry was read again two cycles later. The run
fails on any scheduler write of user 0 and on any write-back whose read came before the last commit, so the
pass means that the cancelled write-back never reached the table. All 32 taps matched taps_p0.hex, which the
model computes from the host's entry. On the current RTL the cancelled write-back has no cycle of its own, so
it was taken from the copy with the cancel taken out (see below). There the read and the commit fall in the
same cycles, and the write-back came at cycle 39143, 24 cycles after the commit::

    BENCH FAIL user entry 0 written back at cycle 39143 from its read at cycle 39095, after the host commit at cycle 39119 [run advance_race, step 'waiting for 32 taps', 318543.035 ns]

The review's figures of 24 and 24 cycles are confirmed.

S5, commit while a tap is held
------------------------------

The committed bench prints only its summary for ``tap_stall``. Its tap monitor fails the run if ``tap_valid``
falls or ``tap_data`` changes while ``tap_ready`` is low, the tables are read back against final.hex, and
DISCARD_COUNT must read 3. The probe run on the current RTL passed::

    checked 63 taps, 320 table entries and 3004 register accesses
    BENCH PASS

To show the sequence itself, the run was repeated on a scratch copy of the bench with a trace added (display
statements only, under a define REVIEW_TRACE that BENCH_OPTIONS supplied). It reports the held taps, the
commits, the discard pulses and the finger write-backs of pass (9, 1) for fingers 9 and 20 to 23::

    trace: cycle 50257, tap of finger 9 held with tap_ready low (tap_data 4d42004400bff400003105104af77009)
    trace: cycle 50267, host commit of finger 9 written
    trace: cycle 50268, discard pulse
    trace: cycle 50301, tap of finger 9 accepted after 45 cycles on the port, tap_valid high and tap_data unchanged in all of them: yes
    trace: cycle 52458, finger 20 written back
    trace: cycle 52657, tap of finger 21 held with tap_ready low (tap_data 4c45007c00300e00eff602efb9009000)
    trace: cycle 52667, host commit of user 5 written
    trace: cycle 52668, discard pulse
    trace: cycle 52669, discard pulse
    trace: cycle 52700, tap of finger 21 accepted after 44 cycles on the port, tap_valid high and tap_data unchanged in all of them: yes
    trace: cycle 53059, finger 23 written back
    trace: DISCARD_COUNT reads 3 after the last pass
    trace: finger entry 9 reads 2000004b007ff9007ff9007ff9007ff9, final.hex gives 2000004b007ff9007ff9007ff9007ff9
    trace: finger entry 21 reads 2010007cfff00a00fff9033fbd007ffe, final.hex gives 2010007cfff00a00fff9033fbd007ffe
    BENCH PASS

Both held taps stayed on the port unchanged until acceptance. Neither they nor finger 22, dropped behind
finger 21, were written back, while fingers 20 and 23 were. The user 5 commit gave two discards (fingers 21 and
22), so DISCARD_COUNT ends at 3, as the review states.

S6, TAP reset release
---------------------

``tap_reset`` passed on the current RTL::

    checked 0 taps, 0 table entries and 5 register accesses
    BENCH PASS

The old form was taken from the parent of commit b82dd21 ("TAP released straight from trst_n"). That
rtl/cre_jtag.sv releases the controller, the instruction register, the run bit and ``tdo`` through
``cre_reset_sync`` (two stages on ``tck``) and has a ``scan_mode`` input. Its companion change is one line in
rtl/cre_top.sv, ``.scan_mode (scan_mode),`` in the port list of ``u_jtag``, which makes that file identical to
its form before b82dd21. On that copy the probe run and sign-off's check both failed at the first release::

    BENCH FAIL trst_n released between the edges of tck: instruction register shifted out 0000, expected 0001 (01 in the low bits) [run tap_reset, step 'TAP released between the edges of tck', 1813.030 ns]

The bench stops at its first failure, so the second release was run alone on a scratch bench with the first
check removed. It failed as well::

    BENCH FAIL trst_n released just after a rising edge of tck: instruction register shifted out 0000, expected 0001 (01 in the low bits) [run tap_reset, step 'TAP released just after a rising edge of tck', 1813.030 ns]

Cancel taken out
----------------

Two copies were made, each with one cancel taken out, and a third with both changes.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Copy
     - File and line
     - Before
     - After
   * - Advance cancel out
     - rtl/cre_sched_engine.sv, line 92
     - ``assign commit_hit = commit && working &&``
     - ``assign commit_hit = commit && working && !(state inside {S_CHECK, S_ADVANCE, S_STEP, S_WRITE}) &&``
   * - Tap write-back cancel out
     - rtl/cre_tap_update.sv, line 460
     - ``if (entries[0].discarded || entries[0].skip) begin``
     - ``if (entries[0].skip) begin``

In the first copy a commit to the user no longer restarts the engine while it advances that user's code state,
so the advance writes back the entry it read before the commit. In the second, a presented tap that a commit
has discarded is written back when it is accepted. Its discard is still counted. The probe runs failed on the
table probes::

    BENCH FAIL user entry 0 written back at cycle 39143 from its read at cycle 39095, after the host commit at cycle 39119 [run advance_race, step 'waiting for 32 taps', 318543.035 ns]
    BENCH FAIL finger 9 written back at cycle 50301 from its read at cycle 49831, after host commits at 50267 (finger) and 455 (user) [run tap_stall, step 'staging host commit 1', 409346.839 ns]

The plain runs of sign-off's check failed on the outcome alone. ``advance_race`` sent the first tap of user 0
from the stale entry, and ``tap_stall`` read back finger 9 with the held tap's values in place of the
committed entry::

    BENCH FAIL tap 0 of pass 0 differs: got 0100001a01d019f8efd603eff6fe0030 (user 0 finger 0 tag 00 delay 26 lock 1 nr 0 taps 01d019f8efd603eff6fe0030), expected 0100001a028022f8efcc045ffbfe302f (user 0 finger 0 tag 00 delay 26 lock 1 nr 0 taps 028022f8efcc045ffbfe302f) [run advance_race, step 'waiting for 32 taps', 320398.499 ns]
    BENCH FAIL finger entry 9 reads 3ff2004400bff400003105104af77009, final.hex gives 2000004b007ff9007ff9007ff9007ff9 [run tap_stall, step 'reading back the tables', 463823.082 ns]

The copy with both changes gave the same four lines. Each cancel is seen by one run only. ``tap_stall`` passed
with the advance cancel out, and ``advance_race`` with the write-back cancel out. The other ten runs of
sign-off's check, ``host_writes`` among them, passed on the copy with both changes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 34 23 23

   * - Run
     - RTL
     - Probe run
     - Sign-off's check
   * - advance_race
     - e90c178
     - pass
     - pass
   * - tap_stall
     - e90c178
     - pass
     - pass
   * - tap_reset
     - e90c178
     - pass
     - pass
   * - tap_reset
     - TAP of b82dd21's parent
     - fail
     - fail
   * - advance_race
     - advance cancel out
     - fail
     - fail
   * - tap_stall
     - advance cancel out
     - pass
     - pass
   * - advance_race
     - write-back cancel out
     - pass
     - pass
   * - tap_stall
     - write-back cancel out
     - fail
     - fail
   * - advance_race
     - both cancels out
     - fail
     - fail
   * - tap_stall
     - both cancels out
     - fail
     - fail

Nothing came out differently from the design review.

Not checked
-----------

* The held taps, the write-backs and the DISCARD_COUNT value of ``tap_stall`` are printed only by the scratch
  trace, which is not kept in the repository. The committed bench checks the same things but prints only its
  summary.
* The 24 cycles from the commit to the write-back were read on the copy with the advance cancel taken out,
  because on the current RTL that write-back never comes. That the copy keeps the current timing up to the
  write-back rests on its unchanged read and commit cycles.
* The plain runs were sign-off's bench check alone, not a whole sign-off run. It read the committed
  signoff/cre_top.toml of e90c178, not the working copy's uncommitted changes to that file.
* The old TAP was simulated in the RTL only, not in a netlist, and its second release only on the scratch bench
  with the first check removed.
