Correlator width 4
==================

The correlator takes ``CORR_CHIPS`` chips a cycle. The block is built and signed off at 8, and the
specification allows 4 to 8. At 4 a partition reads each of a finger's 193 rows over two cycles and the
scheduler issues a finger every 392 cycles (1,536 / 4 + 8) instead of every 200, so a pass no longer fits in
half a slot and only one refresh a slot is possible. The bench was run at 4 to see that the taps still match the
reference model bit for bit. The pass time is recorded, but it is not judged.

What was run
------------

``tools/width4.sh`` runs the workload and the runs that follow whole passes (workload, stall_early, fractional,
slots, tap_stall, host_writes, edges and resets) in the simulator, with its output in the folder that
``BENCH_OUT`` names. It sets ``CORR_CHIPS = 4`` on the top and on each of the four partitions, because the
partitions keep their own default. The script also passes ``+pass_limit_report``, which makes the workload
print a pass over 40,960 cycles as a figure instead of failing on it. Nothing else in the bench changes.

The model has no width setting, and needs none. The correlation is an exact integer sum over the same 1,536
chips at any width, so the cases of ``make vectors`` serve both widths unchanged.

The runs below were made on commit e90c178, whose RTL, bench and cases are those of release 1.0 (commit
6edf773), which hold the TAP released straight from ``trst_n`` and the corrected pilot pattern of slot 5
(design review S7). A first set of runs, on commit ebd4b0a before those two changes, had also passed at 4 in
every run but tap_reset, and is summed up at the end.

Results
-------

Every run passed at 4, with every tap and every table entry equal to the model's.

===========  ==========  ==========  =============================
Run          8 chips     4 chips     Checked at 4
===========  ==========  ==========  =============================
workload     pass        pass        192 taps, 320 table entries
stall_early  pass        pass        64 taps, 320 table entries
fractional   pass        pass        36 taps, 320 table entries
slots        pass        pass        32 taps, 320 table entries
tap_stall    pass        pass        63 taps, 320 table entries
host_writes  pass        pass        62 taps, 320 table entries
edges        pass        pass        64 taps, 320 table entries
resets       pass        pass        32 taps, 320 table entries
===========  ==========  ==========  =============================

The workload's pass, from its first window word to its last tap:

===========  ==========  ==========  =========
Figure       8 chips     4 chips     Limit
===========  ==========  ==========  =========
pass_cycles  40,484      77,349      40,960
===========  ==========  ==========  =========

The difference, 36,865 cycles, is the 192 extra cycles of issue gap for each of the 192 fingers (36,864) and
one more cycle of latency on the last finger. Lines from the width-4 log of the workload:

::

    FIGURE pass_cycles 77349
    pass_cycles 77349 is over the limit of 40960, reported only
    checked 192 taps, 320 table entries and 2962 register accesses
    BENCH PASS

No tap or entry differed from the model, so there is no mismatch to explain.

The script was also given the other four runs by name (``tools/width4.sh bist bist_midpass advance_race
tap_reset``). Width 4 does not touch the TAP, BIST or the table access, and all four pass at 4 as at 8, bist
in 5,155 cycles:

::

    test=bist          PASS     1.8 s  bist_cycles 5155
    test=bist_midpass  PASS     2.6 s
    test=tap_reset     PASS     0.2 s
    test=advance_race  PASS     2.0 s
    4 passed, 0 failed

On commit ebd4b0a the same twelve runs had given the same pass_cycles (77,349), and tap_reset had failed at 4
as it did at 8, on the release of ``trst_n`` through the TAP's reset synchronizer that design review S6 then
removed.

Not checked
-----------

* Only the RTL was simulated at 4. The partition is hardened at 8, so a width of 4 would need the partition
  synthesized and laid out again, and neither its timing nor its netlist was tried.
* The throughput target itself fails at 4, as expected: one pass takes 77,349 cycles against the 40,960 of
  half a slot.
