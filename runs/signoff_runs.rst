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
