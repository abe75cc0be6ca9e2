Partition from placement to GDS (runs 11 to 13)
===============================================

The partition is taken through the clock tree, global route with repair and antenna diodes, detailed
route, fill and the GDS merge (``make gds-cre_antenna``), and its abstract and three timing views are
written from the routed database, one corner a session. The flow times the func mode at the slow corner
for setup and the fast corner for hold, on the kit's nominal extraction rules.

Tree
----

The kit's fanout limit of 8 holds on clock nets too, so the leaf clusters are 8 at most, and skew is
bounded at 0.15 ns. In run 13 the tree has 405 buffers in 7 levels over 2,340 sinks, with 1.16 to 1.28 ns
of insertion delay and 124 ps of skew on the placement's wires. The banks are clocked 40 to 80 ps ahead of the mean of
their capture flops at the slow corner, so the read paths keep their budget, and the step that would pull
a late bank clock up the tree found nothing to move. Hold is repaired to 0.05 ns, and to 0.1 ns into the
banks through extra hold uncertainty on their clock pins in the repair session only.

Routing
-------

Global route keeps back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5. It ends with 734
gcell edges over that adjusted capacity, every one with free tracks, and its tightest spot at 94% of
what the detailed router can fill:

::

    [INFO GRT-9010] 702 gcell edges exceed the adjusted capacity by 734 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1123.2, 302.4) (1152.0, 331.2) um: 94% of what detailed routing can fill

The south gap between the two lower strips is clear: five gcells at its mouth, where the south ports fan
out into the band, are over the adjusted capacity by six tracks in all, and none inside the gap. The
detailed router closed (608 violations after its first pass, none at the end) in 33 s on four threads. In run 13 repair on the global routes put in one diode, the router cured the rest of what
it found with metal bridges, and check_antennas finds nothing.

Outline and ports
-----------------

Run 11 used the first outline, which had left 15% for the tree and the repairs. The routed cells were
11.4% over the scan netlist, which put utilization at 50.7%, below the plan's 53% within a point. The
outline is now set with 12% growth (core 1,649.28 by 661.50 um), and run 12 came out at 52.6%.

Sign-off's slack, electrical and clocks checks on run 12 failed on two counts:

::

    fail port_buffers: 67 ports meet logic with no buffer or pad between: bc_release, bc_sample[10], ...
    fail removal/shift/fast_1p32V_m40C: -0.022322 ns (at least 0), rst_core_n to u_reset_sync.stage$_DFF_PN0_/RESET_B

Placement now puts a buffer on every port ahead of repair. The scan controls are under case analysis, which
the port buffering leaves out, so they get their buffers one at a time. The buffer on rst_core_n also
delays the reset into its synchronizer by enough for the removal check of the scan modes, where the
tester times the reset like data. Run 13 passes all three checks.

Results
-------

=============================================  ==========  ==========  ==========
Figure                                         Run 11      Run 12      Run 13
=============================================  ==========  ==========  ==========
Setup slack, flow, slow (ns)                   +0.567      +0.425      +0.547
Hold slack, flow, fast (ns)                    +0.060      +0.076      +0.071
Setup slack, sign-off, slow (ns)               not run     +0.409      +0.520
Hold slack, sign-off, worst corner (ns)        not run     -0.022      +0.046
Global route overflow (adjusted tracks)        69          not kept    734
Router violations                              0           0           0
Standard cells (no fill)                       13,930      13,850      13,990
Standard-cell area (um2)                       258,360     258,017     259,643
Utilization, core less macros                  50.7%       52.6%       52.9%
=============================================  ==========  ==========  ==========

Sign-off's timing of run 13 at its three corners, the worst over the four modes:

=======  ================  ===============
Corner   Setup slack (ns)  Hold slack (ns)
=======  ================  ===============
slow     +0.520            +0.174
typ      +1.806            +0.085
fast     +2.231            +0.046
=======  ================  ===============

TNS is zero at every corner. Sign-off reads 140 ps of skew, 1.33 ns of clock latency and 55 ps of clock
slew at the registers, and 82 ps between the port registers. The views, the abstract and the GDS of run
13 are what the top reads.

Not checked here: the whole sign-off, which ``cre_antenna_signoff.rst`` records.
