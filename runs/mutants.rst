Surviving mutants
=================

Sign-off draws mutants in a netlist elaborated from the RTL and runs the bench against each, two-state and from
random initial values. The first release sign-off left 6 survivors in the top and 8 in the partition. Each was
made by hand in a scratch copy of the RTL and the 12 runs of the bench were run on it in the simulator. For every
mutant that passed, the port traces of all 12 runs were also compared with those of the real RTL: every accepted
tap with its cycle, every change of res<a>_ready, every register read and every TDO bit.

A mutant of one instance (3, 20, 92 and 102) was made in the module, so that it acts in every instance. The
partition's BIST engine mutants (18, 19 and 103) were made in a renamed copy of the engine that only the
partition uses, which leaves the top's two table engines intact as in the partition's sign-off. A flop that
"is never reset" became a plain flop that goes on sampling its input during reset, as a netlist flop without its
reset pin does.

Results
-------

===========  ======  ====================================  ==========  =============================================
Level        Mutant  Change                                Observable  Caught by, or why nothing can catch it
===========  ======  ====================================  ==========  =============================================
cre_top      3       pilot of u_ant2 loaded in every       power-up    only the power-up value of the broadcast
                     cycle but the start cycle             only        pilot register differs (see below), and
                                                                       the four-state bench fails on X taps
cre_top      12      long code word counter held at 0      no          the code runs on after word 191, which no
                                                                       partition reads
cre_top      20      start_q of u_ant3's BIST without      no          the top holds mbist_start low through its
                     reset                                             own reset
cre_top      92      A_MEN of u_ant0 bank 3 tied high      no          no access without A_WEN or A_REN, and the
                                                                       wrapper's assertion fails in the RTL bench
cre_top      102     u_ant1's aligner activity inverted    no          the gate enable becomes constant 1, as 101
cre_top      104     engine's wait_user cleared while the  no          decides one cycle sooner in a rare case,
                     user entry is still on its way                    same data (see below)
cre_antenna  7       BIST hold follows start_q only        no          the top never lowers mbist_start before
                                                                       every engine is done
cre_antenna  18      DRAIN match stuck at 1 for bist_men   no          equivalent, as bist_men is already 0 in
                                                                       states where the DRAIN value now applies
cre_antenna  19      March C- ends after its first         yes         bist run, done read before 5,120 cycles
                     element
cre_antenna  28      term_valid without reset              no          samples a flag that reset holds low
cre_antenna  101     correlator clock gate always on       no          power only (see below)
cre_antenna  103     engine stays in its finished state    yes         bist run, BIST repeated without a reset
cre_antenna  105     second_beat without reset             no          samples a flag that reset holds low
cre_antenna  114     bit 2 of rows_left flipped            no          equivalent at 8 chips a cycle (see below)
===========  ======  ====================================  ==========  =============================================

The ten mutants without a test that pass the bench changed no line of the port traces in any run.

New checks
----------

Both checks are in the bist run, which sign-off runs at both levels. A read of MBIST_STAT that is captured fewer
than 5,120 clk_core cycles after the Update-DR of run = 1 must show done at 0. March C- makes 10 operations on
each of the 512 words of a bank, one a cycle, so no complete march can report sooner. The run also does a second
BIST straight after the first, with no reset between, and checks it as the first. On the real RTL the bench
passes all 12 runs, and bist_cycles stays at 5,155.

Mutant 19 ends the march after the first element, so the partitions finish after 512 cycles and the top's
finger table engine (2,560 cycles) sets the time. Mutant 103 leaves the engine finished with done high, so the
next BIST starts and ends at once in every partition:

::

    BENCH FAIL MBIST_STAT done reads 1 only 2698 cycles after the Update-DR of run = 1, March C- takes 5120
      [run bist, step 'memory BIST', 41613.030 ns]
    BENCH FAIL MBIST_STAT done reads 1 only 2697 cycles after the Update-DR of run = 1, March C- takes 5120
      [run bist, step 'BIST repeated without a reset', 400013.030 ns]

Why the others cannot be caught
-------------------------------

Mutant 3 loads u_ant2's pilot register one cycle late at each start, so the first code word of a finger is
descrambled with bit 0 of the previous bc_pilot. The top loads bc_pilot with each issued finger, and bit 0 (the
first symbol) is 1 in all 15 slot patterns, so from the second finger after power-up on nothing differs. The first
finger uses the power-up value of bc_pilot, which has no reset and which no input can set. The bench fails on
it, because that value is X in four-state simulation:

::

    BENCH FAIL tap 0 of pass 0 differs: got 01000005xxxxxxxxxxxxxxxxxxxxxxxx (user 0 finger 0 tag 00 delay 5
      lock 1 nr 0 taps xxxxxxxxxxxxxxxxxxxxxxxx), expected 01000005fd401701c01dfe502d012008 (...)
      [run workload, step 'first tap', 319267.317 ns]

Sign-off's random start value happened to be 1. Only a reset on bc_pilot, or a bench that can choose the
power-up state, would close this.

Mutant 104 clears the engine's wait for the user entry one cycle after the grant instead of when the entry
arrives. The finger entry is read at the same time and still holds the engine in its fetch state. The two reads
can start apart only when the host wins the user port for one cycle, and the arbiter then grants the engine the
next cycle. In that case the user entry arrives in the last fetch cycle and is still taken, and the engine
decides one cycle sooner. The data are the same. The specification gives no exact issue cycle (only the
200-cycle finger period), so no check can be written against that one cycle.

Mutants 101 and 102 leave the correlator's clock gate open. At 8 chips a cycle aligned_valid implies
previous_valid, so 102's term is constant 1 as well. A value read under a valid flag was always loaded at an edge
where the real gate was open too. The extra edges load only pipeline registers whose contents nobody uses, and
the accumulators and corr_data keep their own load enables.

Mutants 20, 28 and 105 remove a reset from a flop that samples a reset-held signal (mbist_start from the top,
aligned_valid and finished). The partition's reset is released at the second edge after rst_core_n rises, the
top's at the same edge, so each flop has been cleared by its input before either reset ends. A one-cycle
difference during reset can only open the clock gate, and corr_data is never read without corr_valid.

Mutant 7 differs only if mbist_start falls before the engine is done. The top's sequencer keeps mbist_start high
until all engines report done, also after run = 0 or trst_n, because a started BIST always runs to its end.

Mutant 114 turns the row count 192, 191, 190 into 192, 187, 190, 185 and so on, which still first reaches 0
after 192 steps, so a finger still reads 193 rows and the last-row flag comes in the same cycle. Outside a read
the count is not used, and the next start reloads it. At 4 chips a cycle the count would change in every other
cycle and the mutant would show, but only 8 is built.

Mutant 92 keeps A_MEN of one bank high. The macro does nothing with A_MEN high unless A_WEN or A_REN is high,
and it ignores A_MEN while A_BIST_EN is high. What changes is the datasheet's idle cycle on each side of an
A_BIST_EN edge (the kit's SRAM datasheet, section Operation Tables), which the model does not model. The wrapper's assertion (rtl/cre_sram.sv line 35) fails on it in
the bist and bist_midpass runs of the RTL bench. Sign-off leaves assertions out, and the ports show nothing.

Sign-off
--------

Mutants lines of the release sign-off, and of the runs with these checks (``signoff run ... --only
design,bench,coverage,mutants -j 4``):

===========  =======  ===========================  ===========================
Level        Draw     Before                       After
===========  =======  ===========================  ===========================
cre_top      all      90 %, 27 of 30 caught        90 %, 27 of 30 caught
cre_top      control  85 %, 17 of 20 caught        85 %, 17 of 20 caught
cre_antenna  all      86.667 %, 26 of 30 caught    90 %, 27 of 30 caught
cre_antenna  control  80 %, 16 of 20 caught        85 %, 17 of 20 caught
===========  =======  ===========================  ===========================

The top's survivors are the same six as before. In the partition, mutants 19 and 103 are now caught, both by
the bist run, and its all draw rises from 26 to 27 of 30 and its control draw from 16 to 17 of 20. The lines of
the partition's run:

::

    PASS  mutants      2 of 2 items passed, 339 s
    all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control 85 % (at least 70), 17 of 20 caught (4 others proved equivalent, 1 set aside)
    19,all,caught,test=bist,"rtl/cre_march.sv:58: 'element_end && (element == 3'd5)' inverted in ..."
    103,control,caught,test=bist,"rtl/cre_march.sv:126: u_mbist.u_march.done inverted in 'FINISHED: begin', ..."

Design, bench and coverage passed in both runs, with bench_bist_cycles at 5,155.

Not checked
-----------

* The datasheet rule of mutant 92 is checked only by the wrapper's assertion, in RTL simulation.
* The first finger after power-up (mutant 3) depends on a register without reset.
* The port traces compare whole runs of the bench. They show that no run of the bench tells these mutants apart,
  and only the arguments above show that no input can.

The runs of the withdrawn candidate 6a504d8 (whole and release runs at both levels) left the same survivors,
with one exception: in the partition's release run sign-off proved mutant 28 (term_valid without reset)
equivalent and drew another in its place, which the bench caught, so that run read 93.3% (28 of 30).

The partition's whole and release runs of release 1.0 (commit 6edf773) leave 7, 18 and 28 with 101, 105 and 114,
90% and 85%, with mutant 28 a survivor in both. The top's runs are given in runs/signoff_runs.rst, section
Release 1.0. The whole and release runs of candidate 1.1 (commit a9956b2), whose bench differs only in printing
the pass's first and last times, leave the same survivors at both levels (3, 12 and 20 with 92, 102 and 104 at
the top), 90% and 85% (runs/signoff_runs.rst, section Candidate 1.1).

The partition's whole and release runs of release 1.2 (commit ac24510) and the top's release run leave the
same survivors again, 90% and 85% at each level (runs/signoff_runs.rst, section Release 1.2); the top's whole
run is given there too.

The release runs of release 1.4 (commit 29b1b40) leave the same survivors at both levels, 90% and 85% at each:
3, 13 and 20 with 92, 102 and 104 at the top, where 13 is the long code's word counter held at 0 (numbered 12
before), and 7, 18 and 28 with 101, 105 and 114 in the partition.

The release runs of release 1.5 (commit c367112) leave the same survivors at both levels, 90% and 85% at each:
3, 13 and 19 with 92, 102 and 104 at the top, where 19 is start_q of u_ant3's BIST without reset (numbered 20
before), and 7, 18 and 28 with 101, 105 and 114 in the
partition.
