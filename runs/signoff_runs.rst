Whole sign-off runs
===================

Each level's layout is judged by the whole ``signoff run`` (``make signoff-LEVEL``), the partition first,
since the top's levels check needs the partition's own verdict on the same GDS and RTL. The partition runs
read the layout of run 13, the top runs that of run 19.

Partition
---------

The first whole run passed every layout, timing and deck check, with drc taking 22 of its 22 minutes:

::

    PASS  drc          3 of 3 items passed, 1337 s
    PASS  lvs          10 of 10 items passed, 440 s
    PASS  slack        84 of 84 items passed, 99 s
    ERROR power        0 of 1 items passed, 99 s
          error run: the bench does not build: %Error-MODMISSING: rtl/cre_sram.sv:61:5: Cannot find file
          containing module: 'RM_IHPSG13_1P_256x64_c2_bm_bist'

The partition is tested in place by the top's bench, which also instantiates the top's two table macros,
and the partition's configuration named only its own bank. With the tables named there too, the second
run built the bench, and bench, coverage, gate simulation, power (21.6 mW) and drop passed. Two checks
still failed, neither on the layout:

::

    FAIL  design       fail macros: 2 macros of the RTL are missing from "macros":
                       RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist
    FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught

The design description lists the macros of the partition's own RTL, while the check counts those of the
bench's RTL as well. Both are listed in the pending file with their reasons; the third run, with a later
bench (25 of 30 mutants caught), reads them as open.

======================  ===========  ===========  ===========  ===========
Check                   Run 1        Run 2        Run 3        Run 4
======================  ===========  ===========  ===========  ===========
Layout and decks        pass         pass         pass         pass
Timing                  pass         pass         pass         pass
bench, coverage         error        pass         pass         pass
gatesim, power, ir      error        pass         pass         pass
design                  pass         fail         open         pass
mutants                 error        fail (80%)   open (83%)   pass
record                  error        written      pass         pass
Verdict                 FAIL         FAIL         OPEN         PASS
======================  ===========  ===========  ===========  ===========

The third run ends ``SIGNOFF OPEN cre_antenna (not signed off): 27 passed; open: design, mutants``, in 20
minutes, of which drc took most. Its report records no GDS that the top could match (see below), so the
partition was signed off a fourth time, on the same layout rebuilt byte for byte in a second build folder
named inside the project, after the design description had taken in the table macros and the bench had
caught the mutants:

::

    SIGNOFF PASS cre_antenna: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Sign-off's figures of the partition: setup slack +0.520 ns, hold slack +0.046 ns, 259,642 um2 of cells,
1.21 m of signal wire, 21.6 mW on the workload.

Top
---

The first whole run of the top (layout of run 19) passed crossings with the new chain order, and structure,
placement, antenna, grid, bench, gate simulation, coverage, slack, electrical, clocks, the constraint
checks and routing. Parasitics, power and drop failed on four nets of the scan outputs:

::

    FAIL  parasitics   fail slow_1p08V_125C: 8 of 21896 loaded nets have no or partial parasitics
                       (unrouted or open?): net2913, net2957, net3021, net4972, net5595 and 3 more
    ERROR power        error run: the parasitics do not fit the layout (instance
                       scan_out\[12\]_scan_buffer:A not found)

The nets were routed and the routing check found no open. The buffers that the scan stitch puts ahead of
four scan outputs were named after the port, brackets and all (``scan_out[12]_scan_buffer``), which the
SPEF reader does not match with the netlist's escaped name. They are now named without brackets
(``scan_out_12_scan_buffer``). The run was stopped there, ahead of drc, and run again on run 20's layout.

The second run passed 24 checks, parasitics, power (5 of 5) and drop among them, and failed three:

::

    FAIL  equiv    fail macros: 16 of 1310 macro inputs differ from the synthesised netlist:
                   u_ant3/scan_in[0], u_ant3/scan_in[1], ...
    FAIL  rtl      fail registers: 35 of 2889 registers' next states differ from the RTL:
                   u_scheduler.ev_pass_done, u_scheduler.pass[0], ...
    ERROR lvs      error inside/cre_antenna: nothing shows that this macro is clean: give its SPICE as
                   netlist, or give its gds and sign that off first

* The RTL connects each partition's scan inputs straight to the top's scan inputs, and the layout had
  rewired them to the chains, so the function with ``scan_en`` low changed at 16 partition pins. Each
  partition scan input now takes the chain through a multiplexer on ``scan_en`` and keeps its
  synthesized net otherwise (runs 21 and 22). In run 21 the table clocks that the tree step pulls up
  had put ten loads on one clock buffer, so a pin now goes up only to a net with room under the fanout
  limit of 8, and the change stage keeps 35% of the slew and capacitance limits in hand. Run 22 passes
  equiv, structure, crossings, electrical, slack and clocks.
* The tap update was rebuilt in the RTL after the top's netlist had been synthesized, so the netlist no
  longer matched it (152 registers of the RTL without a partner). The top is synthesized again from the
  committed RTL for run 23.
* The partition's runs had been given the build folder by its absolute path, outside the project, so their
  reports record no GDS that the top's run could match. The partition is signed off again with the build
  folder named inside the project.

The second run was stopped during drc, to leave the cores to those runs; its drc and levels results are not
known.

The third run read run 25's layout and netlist. Equiv and rtl now pass, with the scan multiplexers and the
netlist synthesized again, and so do bench, mutants, gate simulation, crossings, slack, electrical,
clocks, routing and the constraint checks. Parasitics, power and drop failed once more on names, this time
on the three port buffers that the change stage put back (``net scan_in\[4\]_port8351 not found``). Run
26 names them without brackets and is otherwise run 25's netlist. Sign-off's parasitics, power (5 of 5),
equiv, slack, electrical and clocks checks pass on it:

=======  ================  ===============
Corner   Setup slack (ns)  Hold slack (ns)
=======  ================  ===============
slow     +0.276            +0.226
typ      +2.122            +0.126
fast     +2.859            +0.067
=======  ================  ===============

TNS is zero. Sign-off reads 337 ps of skew over the top's own registers, 2.49 ns of clock latency, 77 ps of
clock slew and 159 ps between the port registers.

The static drop of run 26 fails by far:

::

    fail drop/VDD: 8.9766 % (at most 0.8), 108 mV at u_ant0 (871.62, 886.419)
    fail drop/VSS: 4.4493 % (at most 0.8), 53.4 mV at u_ant3 (5996.22, 886.4)

The worst points sit half way up the partitions. The feeds are the plan's six taps per rail on the
outermost TopMetal2 straps, and over the partitions the top keeps its TopMetal1 straps off, so the
partitions' current comes in along the TopMetal2 straps and down through the partitions' own TopMetal1
straps. The drop analysis of run 26 counts 106 mW, the partitions' own 21.6 mW each among it, where the
second run's passing analysis had counted 19 mW, without the partitions. The top's grid over the
partitions has not been reworked yet; both rails are on the pending list. The third run's lvs passed (12
of 12); its drc and levels results were not in when this was written.

Top on the 5:1 outline (run 27)
-------------------------------

Run 27 rebuilt both levels in the default build folder. The partition came out byte for byte as in run 13,
and its whole run there passed again, in 21 minutes on four cores, so that the top's levels check finds
its report next to the GDS:

::

    SIGNOFF PASS cre_antenna: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's whole run (``make signoff-cre_top``, eight cores) read the 5:1 outline and the new grid
(``cre_top_grid.rst``). Ahead of drc it passed every check, drop and lvs included:

::

    PASS  ir           2 of 2 items passed, 1100 s
    PASS  slack        96 of 96 items passed, 548 s
    PASS  electrical   37 of 37 items passed, 539 s
    PASS  clocks       44 of 44 items passed, 918 s
    PASS  lvs          12 of 12 items passed, 1576 s

=======  ================  ===============
Corner   Setup slack (ns)  Hold slack (ns)
=======  ================  ===============
slow     +0.664            +0.231
typ      +2.156            +0.127
fast     +2.832            +0.066
=======  ================  ===============

TNS is zero at every corner. Sign-off reads 404 ps of skew over the top's own registers, 2.67 ns of clock
latency, 59 ps of clock slew and 132 ps between the port registers. The drop is 0.39% on VDD (4.69 mV) and
0.42% on VSS (5.02 mV), both at the east partition.

drc had not ended when this was written, 44 minutes after it started. Its front-end, back-end and well
rules had run (TopMetal1, TopMetal2 and their vias among them, TM2.bR too), and three of the six decks of
extra rules, with no marker in any; the other three extra decks were still running. The verdict, and the
levels and record checks that follow drc, are therefore still open.

At 21:50, an hour after drc started, the same six parts still held no marker (front, back, wells and extra
decks 1, 2 and 5), and extra decks 0, 3 and 4, which run on one core each, had not ended. The run could not
finish before this record was closed, so the top's drc, levels and record verdicts are unknown, and the top is
not signed off.

The same layout judged again (run 27, second attempt)
-----------------------------------------------------

At the start of the next working session the top's whole run was started again on run 27's layout, in a
folder of its own, with eight cores, to see the deck checks to their end. The working tree changed while it ran
(the TAP released straight from ``trst_n``, its constraints and the new bench runs), so the checks that read
the RTL, the bench or the constraints after those edits do not judge run 27; the sdc check, for one, failed on
the new ``trst_n`` budget that the configuration did not give yet. Its deck checks read only run 27's GDS:

::

    front, back, wells: no marker, 8 to 12 minutes each
    extra-rule parts 1, 2, 3 and 5: no marker, 11 to 35 minutes each
    extra-rule part 0 (front-end rules): no marker, 8,788 s
    extra-rule part 4 (latch-up, LU.c and LU.c1): no marker, 12,264 s
    PASS  drc          3 of 3 items passed, 13332 s

The run ended after 3 h 42 min in SIGNOFF FAIL, on checks that read the files edited meanwhile: sdc and
exceptions (the new ``trst_n`` constraint, which its configuration did not yet budget), record (22 exceptions
where 12 were recorded, from the same edit) and levels (the RTL had changed since the partition's run). On its
own layout, run 27 passed drc with the kit's extra rules, and every check that read only the layout passed.

Runs 28 to 30 without the decks
-------------------------------

Runs 28 to 30 were judged by every check but drc (``--only``), which leaves levels, rebuilt and faults out
too. Run 28 failed electrical on an SRAM input's slew and a delay cell's load at the slow corner (runs/README.rst),
which the change stage's repair rounds cured in run 29. Run 30, with the TopMetal2 straps out to the edges and the
drop judged at the feed points the chip can reach (``cre_top_grid.rst``), passed all 28 checks that ran, and its
figures were recorded in signoff.csv (``--record``):

::

    SIGNOFF PARTIAL cre_top (not signed off): 28 passed; not applicable: frozen, record; not run: drc, rebuilt,
    levels, faults

First release candidate: make signoff from a clean checkout of b51cdff
-----------------------------------------------------------------------

This candidate was withdrawn before its top's whole run had ended: the machine was replaced during the run, which
ended with it, and the pilot pattern was then found wrong in one bit (design review S7). Release 1.0 is built
from a later commit (section Release 1.0 at the end).

Commit b51cdff was cloned into an empty folder beside the project's lock, with an empty build folder and an
empty HOME, and ``make -j 2 signoff`` was run there on the machine's 15 cores, from 00:13:38. Both levels came
out byte for byte as in the build of run 30 (GDS, DEF, netlists, SPEF, abstracts, timing views and feed
points compared), so the release layout is run 30's top over run 13's partition.

Stage times from the build's stage_times.txt (wall time, four layout threads on cores 8 to 11):

=====================================================  ===========
Step                                                   Time
=====================================================  ===========
cre_antenna synthesis                                  2 s
cre_antenna layout, floorplan to GDS and three views   1 min 17 s
cre_antenna sign-off, whole run with the extra rules   23 min 57 s
cre_top synthesis                                      7 s
cre_top layout, floorplan to GDS                       2 min 55 s
cre_top views and constraints of the hand-off          about 1 min
cre_top sign-off, whole run with the extra rules       not ended (see below)
=====================================================  ===========

The partition's sign-off ran beside the top's synthesis and layout, which took four minutes together. The
partition's whole run passed:

::

    PASS  drc          3 of 3 items passed, 1135 s
    SIGNOFF PASS cre_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults

One fault of the procedure is recorded here. While the partition's run was going, the integration notes'
tables were generated by a make call from the working checkout with BUILD set to this build folder. Its stage
sums named the folder by its full path where the clean build's named it build/, so that call ran both layouts
again in this folder, between 00:19 and 00:25. Every output came out byte for byte the same (compared
afterwards), but the files were rewritten while the partition's run read them. The partition's release run
below started after that, on files that no longer changed, and passed as well. The stage sums now leave the
folder's name out, and the stage times above are those of the first pass.

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran at each level on the same build at 00:39, each into a folder of its own, beside
the top's whole run. At a release the kit's extra rules are left out for a design of over 10,000 cells, so
these drc runs hold the main rules only:

::

    SIGNOFF PASS cre_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults      (17 min)
    PASS  drc          3 of 3 items passed, 1893 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cre_top: 31 passed; not applicable: frozen, rebuilt, faults                  (35 min)

The top's figures in its release run:

============================  ===========  ===========  ===========
Figure                        slow         typ          fast
============================  ===========  ===========  ===========
Setup slack, worst mode (ns)  +0.640       +2.170       +2.886
Hold slack, worst mode (ns)   +0.236       +0.133       +0.072
============================  ===========  ===========  ===========

TNS is zero at every corner. Sign-off reads 242 ps of skew over the top's registers, 2.37 ns of clock latency,
56 ps of clock slew and 96 ps between the port registers. Power on the workload is 105.9 mW (the partitions'
21.6 mW each among it), and the static drop is 0.29% on VDD (3.43 mV) and 0.23% on VSS at the 57 feed points a
rail. Coverage is 97.8% of lines and 93.4% of branches, and 90% of the mutants (85% of the control mutants)
are caught; three survive, each listed in the run's notes.

The top's whole run inside ``make signoff`` started at 00:39 with the kit's extra rules, and every check
before drc passed. Its drc had not ended when the machine was replaced, and the run ended with it: the extra-rule parts take hours on this
die, as in the second attempt on run 27 above, where part 0 took 2 h 26 min and part 4 (latch-up) 3 h 24 min,
both without a marker. The own checks that ``make signoff`` runs after it were run by
hand on the same build meanwhile, and all passed:

::

    PASS  channels     3 channels of 49.92 to 49.92 um between u_ant0 u_ant1 u_ant2 u_ant3, at most 50.00
    PASS  chains       16 chains of 769 to 770 flops (0.13% apart), 36 lockup latches, 16 partition chains
                       each entered once, 16 through scan_en multiplexers
    XRESET PASS 7 control outputs known in 400 cycles after reset
    LATENCY PASS 29 cycles, limit 40
    utilization 52.92% is within the target 53 +- 1
    FLAT PASS: setup and hold met in 8 sessions      (setup +0.547 ns, hold +0.070 ns)

The hand-off records of ``make signoff`` hold the BIST run on the final netlists (5,155 cycles, all 19 macros
pass) and the shift through all 16 chains (SHIFT PASS 16 chains, and 4 in the partition).

Runs on the replacement machine
-------------------------------

The replacement machine has the same tool versions (tools/README.rst). Its build folders start empty.

Commit e49cd8d (bench and records after b51cdff, no change to the design or the flow) was cloned and ``make -j 2
signoff`` started at 02:21:35. Both levels came out byte for byte as in runs 13 and 30, and as in a rebuild of
b51cdff on this machine (GDS, DEF, netlists and SPEF compared). The partition's whole run passed in 863 s
(``SIGNOFF PASS cre_antenna: 30 passed``). A release run of the top, started by hand beside it at 02:28, ended
in an error on drc and lvs, because it started before the partition's whole run had written its report:

::

    ERROR drc          2 of 3 items passed, 390 s
            error run: macro.report: there is no file build/signoff/cre_antenna/report.json

Started again once the report was there, it passed (``SIGNOFF PASS cre_top: 31 passed``), as did the
partition's release run (30 passed). The top's whole run was stopped at 03:55 in its drc, when the pilot pattern
had been found wrong; every check before drc had passed.

Commit 6f9276e took the corrected pattern (layout run 31) with a thirteenth bench run, ``pilot_slots``. The
partition's whole run passed (850 s), but sign-off's design check allows the bench twelve runs, which CI's
function checks showed (``fail bench/runs: 13 runs (at most 12)``), so the top's runs were stopped. The pattern
of every slot is now covered by the fractional run instead. A run of the checks that give the recorded figures
(``--only ... --record``) on layout 31 read +0.036 ns of hold at the fast corner, under the margin of +0.04 ns
that closure keeps, which the change stage's hold repair of run 32 restores to +0.072 ns (runs/README.rst). The
figures of run 32 were then recorded in signoff.csv, and the second release candidate, 6a504d8, was built from
that commit.

Second release candidate: make signoff from a clean checkout of 6a504d8
-----------------------------------------------------------------------

This candidate passed every check of its whole and release runs at both levels. It was withdrawn afterwards,
because its sign-off fed the top's drop analysis at 57 points a rail (both ends of every TopMetal2 strap and
three points on the outermost strap of each long edge), where the specification feeds each rail at six taps,
three along each long edge. The layout was changed to give both rails six taps that the chip can reach, and
the drop is now judged there (cre_top_grid.rst, section Six taps a rail). Release 1.0 is built from a later
commit (section Release 1.0 below). The records of this candidate's run follow.

Commit 6a504d8 was cloned into an empty folder, with an empty build folder, and ``make -j 2 signoff`` was run
there on the machine's 15 cores, from 04:20:22. The top came out byte for byte as layout run 32 (built before in
another folder) and the partition as run 13. Stage times from the build's stage_times.txt (wall time, four layout
threads on cores 8 to 11):

=====================================================  ===========
Step                                                   Time
=====================================================  ===========
cre_antenna synthesis                                  2 s
cre_antenna layout, floorplan to GDS and three views   40 s
cre_antenna hand-off constraints, four modes           5 s
cre_top synthesis                                      3 s
cre_top layout, floorplan to GDS                       2 min 14 s
cre_top views and constraints of the hand-off          14 s
cre_antenna sign-off, whole run with the extra rules   12 min 49 s
cre_top sign-off, whole run with the extra rules       2 h 11 min 25 s
Own checks after the top's run                         28 s
=====================================================  ===========

The partition's whole run passed:

::

    PASS  drc          3 of 3 items passed, 617 s
    SIGNOFF PASS cre_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults

The partition's figures are those of run 13: setup +0.520 ns, hold +0.046 ns (shift, fast corner), 21.6 mW,
0.31% of static drop, coverage 98.7% of lines and 96.9% of branches, and now 90% of the mutants and 85% of the
control mutants caught (three and three survive, each argued in mutants.rst).

The top's whole run passed, its drc with the kit's extra rules in 7,870 s. The extra-rule parts 0 (front-end
rules) and 4 (latch-up) took 1 h 11 min and 2 h 0 min on one core each, the other parts 7 to 29 minutes, all
without a marker:

::

    PASS  lvs          12 of 12 items passed, 898 s
    PASS  drc          3 of 3 items passed, 7870 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cre_top: 31 passed; not applicable: frozen, rebuilt, faults

The own checks that ``make signoff`` runs after it all passed:

::

    PASS  channels     3 channels of 49.92 to 49.92 um between u_ant0 u_ant1 u_ant2 u_ant3, at most 50.00
    PASS  chains       16 chains of 769 to 770 flops (0.13% apart), 36 lockup latches, 16 partition chains
                       each entered once, 16 through scan_en multiplexers
    XRESET PASS 7 control outputs known in 400 cycles after reset
    LATENCY PASS 29 cycles, limit 40
    utilization 52.92% is within the target 53 +- 1
    FLAT PASS: setup and hold met in 8 sessions      (setup +0.547 ns, hold +0.072 ns)

``make -j 2 signoff`` ended at 06:45:49 with exit status 0, 2 h 25 min after it started. Its hand-off records
hold the BIST run on the final netlists (5,155 cycles, all 19 macros pass) and the shift through all 16 chains
(SHIFT PASS 16 chains, 2,432 captured bits unknown at shift-out, and 4 chains in the partition).

Those records are kept here as the release build wrote them: scan_report.rst (the chains and lockup latches of
the final netlists), bist_final.rst, shift_cre_top.rst and shift_cre_antenna.rst, each generated by the script
named in its first line. The hand-off's timing views of the top and its constraints per mode were compared
again on this build (cre_top_views.rst and handoff_constraints.rst).

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran at each level on the same build from 04:36, once the partition's whole run had
written its report, each into a folder of its own and beside the top's whole run. At a release the kit's extra
rules are left out for a design of over 10,000 cells, so these drc runs hold the main rules only:

::

    SIGNOFF PASS cre_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults      (11 min)
    PASS  drc          3 of 3 items passed, 1203 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cre_top: 31 passed; not applicable: frozen, rebuilt, faults                  (21 min)

The top's figures, the same in the whole run and the release run:

============================  ===========  ===========  ===========
Figure                        slow         typ          fast
============================  ===========  ===========  ===========
Setup slack, worst mode (ns)  +0.817       +2.171       +2.900
Hold slack, worst mode (ns)   +0.239       +0.134       +0.072
============================  ===========  ===========  ===========

TNS is zero at every corner. Sign-off reads 306 ps of skew over the top's registers, 2.40 ns of clock latency,
57 ps of clock slew and 136 ps between the port registers. Power on the workload is 105.5 mW (the partitions'
21.6 mW each among it), and the static drop is 0.34% on VDD (4.13 mV) and 0.22% on VSS (2.67 mV) at the 57 feed
points a rail. Coverage is 98.2% of lines and 94.3% of branches, and 90% of the mutants (85% of the control
mutants) are caught; the survivors are those of mutants.rst. The partition's release run caught 28 of its 30
mutants (93.3%), where its whole run caught 27: in the release run sign-off proved mutant 28 (term_valid without
reset) equivalent and drew another in its place, which the bench caught.

Release 1.0: make signoff from a clean checkout of 6edf773
----------------------------------------------------------

Commit 6edf773 was cloned into an empty folder, with an empty build folder and an empty HOME, and ``make -j 2
signoff`` was run there on the machine's 15 cores, from 08:30:20. The top came out byte for byte as layout run
36 (built before in another folder) and the partition as run 13. Stage times from the build's stage_times.txt
(wall time, four layout threads on cores 8 to 11):

=====================================================  ===========
Step                                                   Time
=====================================================  ===========
cre_antenna synthesis                                  2 s
cre_antenna layout, floorplan to GDS and three views   45 s
cre_antenna hand-off constraints, four modes           5 s
cre_top synthesis                                      3 s
cre_top layout, floorplan to GDS                       2 min 0 s
Scan report, BIST and shift on the final netlists      61 s
cre_top views and constraints of the hand-off          16 s
cre_antenna sign-off, whole run with the extra rules   14 min 0 s
cre_top sign-off, whole run with the extra rules       2 h 7 min 34 s
Own checks after the top's run                         18 s
=====================================================  ===========

The partition's whole run passed:

::

    PASS  drc          3 of 3 items passed, 684 s
    SIGNOFF PASS cre_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are those of run 13: setup +0.520 ns, hold +0.046 ns (shift, fast corner), 21.6 mW, 0.12% and
0.31% of static drop, coverage 98.7% of lines and 96.9% of branches, 90% of the mutants and 85% of the control
mutants caught (mutants.rst).

The top's whole run passed, its drc with the kit's extra rules in 7,644 s. Of the extra-rule parts, part 0
(front-end rules) took 1 h 17 min and part 4 (latch-up) 1 h 53 min on one core each, and the others 9 to 36
minutes, all without a marker:

::

    PASS  lvs          12 of 12 items passed, 1210 s
    PASS  drc          3 of 3 items passed, 7644 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cre_top: 31 passed; not applicable: frozen, rebuilt, faults

Its figures are those of the release run below. The own checks that ``make signoff`` runs after it all passed:

::

    PASS  channels     3 channels of 49.92 to 49.92 um between u_ant0 u_ant1 u_ant2 u_ant3, at most 50.00
    PASS  chains       16 chains of 769 to 770 flops (0.13% apart), 36 lockup latches, 16 partition chains
                       each entered once, 16 through scan_en multiplexers
    XRESET PASS 7 control outputs known in 400 cycles after reset
    LATENCY PASS 29 cycles, limit 40
    utilization 52.92% is within the target 53 +- 1
    FLAT PASS: setup and hold met in 8 sessions      (setup +0.547 ns, hold +0.065 ns)

``make -j 2 signoff`` ended at 10:52:59 with exit status 0, 2 h 23 min after it started. Its hand-off records
hold the BIST run on the final netlists (5,155 cycles, all 19 macros pass) and the shift through all 16 chains
(SHIFT PASS 16 chains, and 4 chains in the partition). They are kept in runs/ as bist_final.rst,
shift_cre_top.rst, shift_cre_antenna.rst and scan_report.rst, and the hand-off's timing views and constraints were
compared on this build (cre_top_views.rst, handoff_constraints.rst). Flat timing reads 65 ps of hold in shift at
the fast corner, 7 ps under sign-off's reading of the top through the partitions' views, and the same setup as
before (+0.547 ns, a path inside a partition).

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran at each level on the same build from 08:45, once the partition's whole run had
written its report, each into a folder of its own and beside the top's whole run (the partition's with three
jobs, the top's with four). At a release the kit's extra rules are left out for a design of over 10,000 cells,
so these drc runs hold the main rules only:

::

    SIGNOFF PASS cre_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults      (14 min)
    PASS  drc          3 of 3 items passed, 1668 s
    PASS  ir           2 of 2 items passed, 1310 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cre_top: 31 passed; not applicable: frozen, rebuilt, faults                  (29 min)

The top's figures:

============================  ===========  ===========  ===========
Figure                        slow         typ          fast
============================  ===========  ===========  ===========
Setup slack, worst mode (ns)  +0.762       +2.157       +2.885
Hold slack, worst mode (ns)   +0.239       +0.134       +0.072
============================  ===========  ===========  ===========

TNS is zero at every corner. The worst setup path is inside the tap update
(``u_tap_update.step[0]`` to ``u_tap_update.u_power.middle[11]``), and the worst hold is on the TAP's done
synchronizer. Sign-off reads 335 ps of skew over the top's registers, 2.54 ns of clock latency, 61 ps of clock
slew and 151 ps between the port registers. Power on the workload is 105.5 mW (the partitions' 21.6 mW each
among it). The static drop, fed at the six taps of each rail, is 0.50% on VDD (6.01 mV) and 0.49% on VSS (5.92
mV), both at u_ant0. Coverage is 98.2% of lines and 94.3% of branches, and 90% of the mutants (85% of the
control mutants) are caught, with the survivors of mutants.rst.

What the release runs left out, in sign-off's own notes:

* drc: the kit's extra rules (run in the whole runs instead) and the density rules. The partitions and the
  kit's SRAMs are black boxes at the top, the partition judged in its own run.
* lvs: the same black boxes.
* equiv and rtl: compared with scan_en = 0 only, the scan outputs not compared. One compare point of the top
  (``u_tap_update.u_power.middle[19]``) rests on 20,000 random cycles, not on a proof.
* crossings: shift mode not searched, the resets and scan_mode listed with a reason and not verified, and
  Gray coding, pulse widths and data stability left to the bench.
* routing: the router's checker skips some LEF58_ENCLOSURE rules.
* power: no glitch power, since the activity comes from a run without cell delays, and each partition counted
  with the figure of its own run.
* corners: the extraction rules are nominal only, the slow and fast corners taken as 1.12 and 0.88 times their
  capacitance.
* slack at the top: the partitions timed by their Liberty views, not flat (the project's flat timing check
  covers that).
* mutants: 111 control draws at the top and 14 and 96 at the partition set aside by rule and redrawn, each
  changing only a RAM's idle pins, unused reads, order of words or scan mode.

Candidate 1.1: make signoff from a clean checkout of a9956b2
------------------------------------------------------------

Candidate 1.1 takes sign-off's power over the workload run's pass and feeds the top from taps in the channels
(cre_top_grid.rst, section Sustained load and channel taps; design review S8). It is not released: its top's
whole run failed the kit's slit rule on the widened channel straps (below), which layout run 38 tried to correct
and did not keep.

A first attempt ran ``make -j 2 signoff`` on a clean checkout of a9956b2 from 12:35:32. Its partition's whole
run passed (drc 873 s), and so did both release runs (the partition's in 18 minutes, the top's in 28, with the
figures given below). The top's whole run had passed lvs and all other parts but the last of the kit's extra
rules when the machine was replaced, which ended the run; its build and logs went with the machine, and its
verdict is not known. Everything below is of the second attempt, on the replacement machine.

Commit a9956b2 was cloned again into an empty folder, with an empty build folder and an empty HOME, and ``make
-j 2 signoff`` was run there on the machine's 15 cores, from 15:06:14. The final netlists came out with the
sha256 recorded from the first attempt's build (bist_final.rst), and every figure of sign-off's reports below
equals the first attempt's, so the top is layout run 37 and the partition run 13. Stage times from the build's
stage_times.txt (wall time, four layout threads on cores 8 to 11):

=====================================================  ===========
Step                                                   Time
=====================================================  ===========
cre_antenna synthesis                                  2 s
cre_antenna layout, floorplan to GDS and three views   1 min 16 s
cre_antenna hand-off constraints, four modes           8 s
cre_top synthesis                                      6 s
cre_top layout, floorplan to GDS                       3 min 7 s
Scan report, BIST and shift on the final netlists      1 min 41 s
cre_top views and constraints of the hand-off          27 s
cre_antenna sign-off, whole run with the extra rules   24 min 28 s
cre_top sign-off, whole run with the extra rules       3 h 15 min 59 s
Own checks after the top's run                         not run (make stopped)
=====================================================  ===========

The partition's whole run passed:

::

    PASS  drc          3 of 3 items passed, 1179 s
    SIGNOFF PASS cre_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are those of run 13 with the pass's power: setup +0.520 ns, hold +0.046 ns (shift, fast corner),
63.8 mW, 0.16% and 0.33% of static drop, coverage 98.7% of lines and 96.9% of branches, 90% of the mutants and
85% of the control mutants caught, with survivors 7, 18 and 28 and control survivors 101, 105 and 114, as in
release 1.0 (mutants.rst).

The top's whole run failed one rule of the kit's extra set, with every other check passed:

::

    PASS  ir           2 of 2 items passed, 1286 s
    PASS  mutants      2 of 2 items passed, 1362 s
    PASS  lvs          12 of 12 items passed, 1914 s
    FAIL  drc          3 of 4 items passed, 11744 s
            fail rule/Slt.c.TM1: 6 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (3445.04,
            954.45) in cre_top, (5165.36, 954.45) in cre_top, (5127.76, 954.45) in cre_top and 3 more
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cre_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The markers are the six channel straps widened to 34 um (cre_top_grid.rst, section Slit rule and side straps).
The kit's extra rules ran in six parts on one core each; the slit rules are in the part that took about 10
minutes, and the longest parts took 7,068 s (front-end rules) and 10,449 s (latch-up), against 1 h 17 min and 1
h 53 min on the machine of release 1.0. ``make signoff`` stopped there, at 18:47 (3 h 41 min from its start), so
its own checks did not run in it. They were run by hand on the same build at 20:15 and passed: floorplan
(channels of 49.92 um, 16 chains of 769 to 770 flops through the partitions), four-state reset, latency (29
cycles), utilization (52.92%) and flat timing (setup +0.547 ns, hold +0.073 ns). The first attempt's top run
would have met the same markers, since its layout was the same.

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran at each level on the same build, each into a folder of its own and beside the
whole runs (the partition's with three jobs, the top's with four). They were started by hand with the same
commands as ``make release``, whose rule would have waited for the top's whole run. The top's was first started
at 15:14, before the partition's whole run had written its report, and its lvs, drc, power, ir and levels
checks stopped on that (``error run: macro.report: there is no file build/signoff/cre_antenna/report.json``),
with the record failing for the missing power figure. It was started again at 15:35, once that report was
there. At a release the kit's extra rules are left out for a design of over 10,000 cells, so these drc runs
hold the main rules only:

::

    PASS  drc          3 of 3 items passed, 497 s
    SIGNOFF PASS cre_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults      (21 min)
    PASS  power        5 of 5 items passed, 1020 s
    PASS  drc          3 of 3 items passed, 1924 s
    PASS  ir           2 of 2 items passed, 1983 s
    PASS  lvs          12 of 12 items passed, 2407 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cre_top: 31 passed; not applicable: frozen, rebuilt, faults                  (41 min)

The top's figures:

============================  ===========  ===========  ===========
Figure                        slow         typ          fast
============================  ===========  ===========  ===========
Setup slack, worst mode (ns)  +0.693       +2.166       +2.902
Hold slack, worst mode (ns)   +0.239       +0.134       +0.073
============================  ===========  ===========  ===========

TNS is zero at every corner. The worst setup path runs from scan_in[15], which keeps its shift budget in func
mode, into u_ant3; the worst inside the top is +0.836 ns in the tap update (``u_tap_update.step[2]`` to
``u_tap_update.coef[11][9]``). The worst hold is on the TAP's done
synchronizer. Sign-off reads 301 ps of skew over the top's registers, 2.41 ns of clock latency and 127 ps
between the port registers. Power on the pass is 275.2 mW (the partitions' 63.8 mW each among it). The static
drop, fed at the six taps of each rail, is 0.70% on VDD (8.42 mV, at u_ant0) and 0.75% on VSS (8.95 mV, at
u_ant3). Coverage is 98.2% of lines and 94.3% of branches, and 90% of the mutants (85% of the control mutants)
are caught, with survivors 3, 12 and 20 and control survivors 92, 102 and 104, as in release 1.0 (mutants.rst).

What the release runs left out, in sign-off's own notes, is the list of release 1.0 above, with two changes: the
power is now counted from 300,680 to 630,139 ns of the workload run's 940,998 ns, and the top's RTL equivalence
was proved at every compare point, where release 1.0's netlist left one on 20,000 random cycles.

Layout run 38: release run on the side straps
---------------------------------------------

Run 38 (commit 9dcc8c5, cre_top_grid.rst, section Slit rule and side straps) was built in a folder of its own
from the candidate's build, the partition byte for byte the same, and ``signoff run --release`` ran on it at
19:37. A first start on the same layout was stopped once its electrical check had failed. Two changes were then
tried and dropped: eight rounds of the change stage instead of five (the rounds went on changing two cells each
and left the failing net as it was) and a TopMetal1 obstruction over the 2 um gaps (the routing came out the
same). The layout was then rebuilt as committed, its netlist byte for byte as at the first start.

::

    PASS  slack        96 of 96 items passed, 451 s
    FAIL  electrical   25 of 37 items passed, 434 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_finger_table.u_sram0.depth_256.u_macro/A_ADDR[0]
            0.6125 ns (at most 0.5952), u_finger_table.u_sram1.depth_256.u_macro/A_ADDR[0] 0.6108 ns
            (the same two pins in every mode and corner; at the fast corner 0.4462 ns, at most 0.38)
    PASS  power        5 of 5 items passed, 710 s
    FAIL  ir           1 of 2 items passed, 1258 s
            fail drop/VDD: 0.80233 % (at most 0.8), 9.63 mV at u_ant0 (871.62, 954.459)
    PASS  lvs          12 of 12 items passed, 1785 s
    PASS  drc          3 of 3 items passed, 1892 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cre_top (not signed off): 29 passed; failed: ir, electrical; not applicable: frozen, rebuilt, faults

Run 38 is not kept. The top's own checks of ``make signoff`` were run on it by hand and passed: floorplan
(channels of 49.92 um, 16 chains through the partitions), four-state reset, latency (29 cycles), utilization and
flat timing (setup +0.547 ns, hold +0.073 ns).

