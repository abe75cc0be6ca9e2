Top outline and power grid (run 27)
===================================

Run 27 takes the top to the 5:1 outline of the specification's frozen outlines and rebuilds its power grid
around the current path, because the static drop of run 26 had failed sign-off by a factor of eleven.

Outline
-------

The die is 6,854.40 by 1,370.88 um, its height a fifth of its width. The core takes whole rows (356 of
3.78 um) and starts on a row boundary, so the margins are 11.34 um at the bottom and 13.86 um at the top.
The partitions' row and the 60.48 um north band are as before, and the south band takes the rest, 601.02
um (159 rows). The table strips, the pins and the feed points follow the new edges: six feed points a rail,
at one sixth, one half and five sixths of the length on the outermost TopMetal2 strap along each long edge.

Cause
-----

Sign-off feeds each rail only at its six points and counts each partition's 21.6 mW on its own supply pins,
the partition's TopMetal1 straps. In run 26 the top kept its TopMetal1 straps off the partitions and put one
5 um TopMetal2 strap a rail every 100 um. The only upright paths from the bands into the partitions' row
were then the 2.2 um TopMetal1 straps that happened to fall in the 50 um channels, at most one a rail in
each, and the partitions' current ran along them and the thin TopMetal2 straps. One channel strap carried
34 mA (a line of sign-off's current file, in amperes):

::

    TopMetal1,5132.4600,574.5600,TopMetal1,5132.4600,582.1200,3.376e-02
    fail drop/VDD: 8.9766 % (at most 0.8), 108 mV at u_ant0 (871.62, 886.419)
    fail drop/VSS: 4.4493 % (at most 0.8), 53.4 mV at u_ant3 (5996.22, 886.4)

Fix
---

The analysis counts 105.5 mW, so about 88 mA a rail, of which each partition draws 18 mA. The kit's sheet
resistances are 14.5 mOhm/sq on TopMetal2 and 21 mOhm/sq on TopMetal1, and a TopVia2 cut has 2.2 Ohm. The
grid is now:

* TopMetal2, which carries no signals, as a mesh of 15 um straps at a 50 um pitch a rail over the whole die,
  partitions included (59% of the layer). Each strap takes vias to every partition TopMetal1 strap and every
  top TopMetal1 strap that it crosses. Along a partition it behaves as a sheet of 48 mOhm/sq a rail, so
  spreading a partition's current from one side across its 1,670 um costs about 1 mV.
* TopMetal1 straps of 20 um in pairs (VSS and VDD, 3.6 um apart), at a pitch of a sixteenth of the partition
  step (107.55 um), placed so that one pair sits in the middle of each channel, 3.4 um clear of both
  partitions. The channel straps run the full core height. A channel strap has about 0.72 Ohm over the
  partitions' row, so one that feeds a partition and a half (27 mA) from both ends drops about 2.4 mV.
  The same pairs cover the south and north bands (37% of TopMetal1 there).
* The rails take two columns of cuts in their stacks to TopMetal1, so that Metal2 to Metal5 stay open under
  the wide straps. The table strips keep their Metal5 straps.

The top still keeps its TopMetal1 straps off the partitions, whose TopMetal1 is left to the top's signals
between their straps. The kit's rules were checked for these sizes: TopMetal1 at least 1.64 um wide and
apart (TM1.a, TM1.b), TopMetal2 at least 2.0 um (TM2.a, TM2.b) and 5.0 um apart beside lines wider than 5 um
over 50 um (TM2.bR), TopVia2 cuts of 0.9 um, 1.06 um apart, enclosed by 0.5 um (TV2.a to TV2.d). The global
density rules (25% to 70% on each top metal, TM1.c, TM1.d, TM2.c, TM2.d) are in the kit's density deck,
which sign-off does not run here ("density was not checked"). TopMetal2 comes out at 58.9% of the die and
TopMetal1 at 21.6%, below its 25% minimum, so TopMetal1 would need fill if density were checked.

Result
------

Run 27 was built in the default build folder (``make synth-top`` on commit 26466af, then ``make
gds-cre_top`` on 05497f6, with these layout changes not yet committed), in 2 min 55 s on four threads.

Sign-off's power and drop checks on run 27 (``--only power,ir``) ran while the partition's own sign-off in
the same folder was still going, so they read the partition's power (21.61 mW) from its earlier report on
the same GDS, byte for byte, in the folder of runs 21 to 26:

::

    PASS  power        5 of 5 items passed, 104 s
    drop/VDD: 0.39058 % (at most 0.8), 4.69 mV at u_ant3 (6034.02, 954.459)
    drop/VSS: 0.41808 % (at most 0.8), 5.02 mV at u_ant3 (5996.22, 954.44)

======  ========================  ========================
Rail    Run 26                    Run 27
======  ========================  ========================
VDD     8.98%, 108 mV at u_ant0   0.39%, 4.69 mV at u_ant3
VSS     4.45%, 53.4 mV at u_ant3  0.42%, 5.02 mV at u_ant3
======  ========================  ========================

Total power is 105.5 mW in both. The worst point is now in the east partition, which, like the west one, is
fed from one channel only, since the die's 10.56 um edge margins hold no strap. Current density was not
judged (sign-off writes it per segment, and no own check reads it yet).

Feed points the chip can reach (run 30)
---------------------------------------

The six feed points a rail of run 27 sat on the outermost TopMetal2 strap of each long edge, whichever rail
that strap belonged to. VSS has the outermost strap in the south and VDD in the north, so VDD's three
southern points and VSS's three northern ones lay on a strap behind the other rail's outermost strap. TopMetal2
is the kit's top metal and the abstract blocks it over the whole die, so the chip can reach such a strap only
from its ends, which stopped 10.56 um inside the west and east edges. Fed only at the points that the chip
can reach along the long edges, the layout of run 29 failed the drop limit on VDD (sign-off's ``--only
power,ir``, with the sources edited in a scratch copy of the configuration):

::

    Percentage drop  : 1.08 %     (VDD, three points on the northern strap)
    Percentage drop  : 0.77 %     (VSS, three points on the southern strap)

From run 30 the TopMetal2 straps run out to the die's west and east edges, so the chip can join every one of
them there, as a ring beside the block does with a short TopMetal2 stub per strap. The power grid step now
writes as feed points both ends of every strap (1 um inside each edge) and the three points on the outermost
strap of each long edge, 57 a rail, and sign-off reads them:

======  ================================  ========================  ===========================
Rail    Run 29, six points a rail         Run 29, reachable long-   Run 30, strap ends and
        (three unreachable)               edge points only          reachable long-edge points
======  ================================  ========================  ===========================
VDD     0.39%                             1.08%                     0.29%
VSS     0.42%                             0.77%                     0.23%
======  ================================  ========================  ===========================

The first and third columns are sign-off's ir check in the runs of runs/signoff_runs.rst. The second is the
scratch run above, and run 29's layout with run 30's feed points gave the third column's figures in a
scratch run too, before the straps were extended by 10.56 um. The chip's own drop from its supply to these
points comes on top, and the integration notes say how the block is to be joined.

Six taps a rail (runs 33 to 36)
-------------------------------

The specification feeds each rail at six taps, three along each long edge, and fixes the drop limit for that
feed. From run 30 sign-off had fed the drop analysis at 57 points a rail instead (both ends of every strap and
three points on the outermost strap of a long edge), so the drop it judged was not the one that the
specification asks for. Fed at the plan's six points a rail, run 29's layout had read 0.39% and 0.42%, but three
of each rail's points lay on the other rail's outermost strap, which the chip cannot reach through it.

From run 33 every tap is a place where the chip can join the rail at the die edge. At one sixth, one half and five
sixths of the length, each rail has a 15 um TopMetal2 stub from one of its straps out to the long edge, 20 um
either side of the point, with a pin 2 um deep at the edge. The outermost strap of the edge (VSS in the south,
VDD in the north) is cut 5 um clear of the other rail's stub, together with its TopVia2 cuts and the pin that
the grid had made of the whole strap. The power grid step writes the six stub ends, 1 um inside the edge, as the
feed points, and sign-off reads exactly those. The straps still run out to the west and east edges, but from
run 34 they are not pins there. The grid had made one pin of every strap of a rail, and that pin is replaced by
the pieces of the cut strap, so the abstract's supply pins are the six taps of each rail and the pieces of its
outermost strap.

Run 33 left the cut strap's full-length pin in place, and sign-off's routing check found it shorted to the other
rail's stubs:

::

    fail shorts: 1 shorts: VDD to VSS on TopMetal2 at 1162.160 21.340 um

With the pin cut too (run 34), sign-off's ir check in a release run on that build:

::

    Worstcase IR drop: 6.01e-03 V
    Percentage drop  : 0.50 %        (VDD)
    Worstcase IR drop: 5.92e-03 V
    Percentage drop  : 0.49 %        (VSS)

======  ================================  ==============================
Rail    Run 32, 57 feed points a rail     Run 34, six taps a rail
======  ================================  ==============================
VDD     0.34% (4.13 mV)                   0.50% (6.01 mV)
VSS     0.22% (2.67 mV)                   0.49% (5.92 mV)
======  ================================  ==============================

Both are within the top's 0.8% at the workload's power. The worst point of both rails is now in the west
partition (u_ant0, near x = 870 um and y = 954 um), which the strap ends on the west edge had fed before and
which now draws its current from the taps at one sixth of the length.

Runs 35 and 36 differ from run 34 only in the change stage's setup margin (runs/README.rst). The drop of the
release's own layout is given with its sign-off runs (signoff_runs.rst).

Sustained load and channel taps (run 37)
----------------------------------------

Cause
~~~~~

Sign-off's power check averaged the workload run from its start. Of its 941 us, the pass, from the first
residual word to the last tap, takes 329 us; before it come the bring-up and the table loading, which leave
the banks idle. Counted over the pass alone (the bench now prints its first and last times, and both
configurations read them as ``power.from_ns`` and ``power.to_ns``), each bank draws 7.9 mW, a read in 93% of
the cycles, and the levels draw:

===========  ==================  ==================
Level        Whole run           Pass alone
===========  ==================  ==================
cre_antenna  21.6 mW             63.8 mW
cre_top      105.5 mW            275.2 mW
===========  ==================  ==================

The partition's own drop on the pass is 0.16% (VDD) and 0.33% (VSS), inside its 0.8%. For the top, sign-off's
drop script of the release 1.0 run was run again on layout run 36 with each partition at 63.8 mW (the top's
own cells as counted on the pass): 17.1 mV (1.43%) on VDD and 16.8 mV on VSS, against 0.8%. Its map showed
4 to 6 mV right beside the taps and 15 to 17 mV at the partitions' centres. Each tap's 30 to 60 mA entered the
mesh through one 15 um TopMetal2 strap and spread from that point, and the only way across the height of the
partition row was TopMetal1: each partition's own 2.2 um straps and one pair of 20 um straps in each channel.

Trials
~~~~~~

The same script on copies of run 36's database, with shapes added in the session, gave these drops on the pass
(VDD, VSS; none of these layouts was built):

=====================================================================  ==============
Change to run 36                                                       Drop (mV)
=====================================================================  ==============
none                                                                   17.1, 16.8
partition straps 10 um wide instead of 2.2                             14.9, 14.3
TopMetal2 straps 20 um wide instead of 15                              15.3, 15.0
20 um TopMetal1 straps over the partitions, between their own          15.4, 15.0
full-height TopMetal2 spines at the taps, 30 um, other rail not cut    4.7, 5.1
taps fed into the channels' TopMetal1 straps, 20 um                    8.4, 8.4
the same with 200 um TopMetal2 stubs from the edge along the straps    8.2, 8.2
=====================================================================  ==============

A spine of one rail must cut every TopMetal2 strap of the other, which the spine row above leaves out. Built,
with the cuts (trials 37b and 37c, runs/README.rst), spines gave 0.83% and 0.81%: between two spines each
rail's strap pieces reach a spine from one end only. Bridging the cuts on a widened TopMetal1 strap under the
spine (trial 37d) did not help in sign-off's analysis. The channel straps, which cross the whole height
without cutting anything, became the way down instead.

Fix
~~~

The taps are in the three channels, one a rail on each long edge. Each rail's tap is the end of a 20 um
TopMetal2 stub that runs 200 um in along the rail's own channel strap (VSS on the west, VDD on the east), with
a TopVia2 array onto the strap at every row that it crosses; the other rail's straps are cut 2.5 um clear of it.
Between the partitions the channel straps are widened outwards from 20 to 34 um. This record first said that
34 um is below the width at which the kit asks for slits; it is not, since the kit's slit rule starts at 30 um,
and run 38 draws the widening as a strap of its own (section Slit rule and side straps). In the bands they stay at 20 um: widened there (trial 37e) they took TopMetal1 from the
table strips' routing, and a table write enable detoured over 1.8 mm.

Result
~~~~~~

Sign-off's checks on run 37 (``--only``), before the release run:

::

    PASS  power        5 of 5 items passed
            note: activity is counted from 300680 to 630139 ns of the run's 940998
            note: each cre_antenna counts with the 63.83 mW of its own run
    PASS  ir           2 of 2 items passed
    Worstcase IR drop: 8.42e-03 V    Percentage drop  : 0.70 %   (VDD)
    Worstcase IR drop: 8.95e-03 V    Percentage drop  : 0.75 %   (VSS)

======  =========================  =========================
Rail    Run 36, on the pass        Run 37, on the pass
======  =========================  =========================
VDD     1.43% (17.1 mV)            0.70% (8.42 mV) at u_ant0
VSS     1.40% (16.8 mV)            0.75% (8.95 mV) at u_ant3
======  =========================  =========================

The worst points are in the end partitions, which each channel feeds from one side only. The margin to 0.8% is
0.05% on VSS. The next step, if more is wanted, is in the partition: sign-off's analysis draws a partition's
current at the middle of its 22 TopMetal1 straps a rail, which are 2.2 um wide. The same script on run 37's
database, with those straps drawn 10 um wide in the session, gave 7.02 mV (0.59%) and 6.93 mV (0.58%); 20 um
TopMetal1 straps of the top's over the partitions, between their own, gave 7.58 and 7.56 mV. Setup is +0.693
ns and hold +0.073 ns at sign-off. This record first said that the kit's TopMetal1, TopVia2, TopMetal2 and slit
rules had been run on the GDS ahead of the whole run with nothing found; the whole run's slit rule then flagged
all six widened straps, so that earlier run did not hold the slit rule as the whole run does, and it is not
counted here.

Two stubs of a channel stand 3.6 um apart, over TopMetal2's 2 um minimum. The kit recommends 5 um between lines
wider than 5 um that run side by side for over 50 um (TM2.bR). The deck ran that rule and flagged nothing,
presumably because the strap pieces that join each stub break its facing edge every 25 um. This is listed as a
weakness: stubs of 18.6 um would keep the 5 um.

Slit rule and side straps (run 38)
----------------------------------

The top's whole sign-off run of run 37 (signoff_runs.rst, section Candidate 1.1) failed one rule of the kit's
extra set:

::

    FAIL  drc          3 of 4 items passed, 11744 s
            fail rule/Slt.c.TM1: 6 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (3445.04,
            954.45) in cre_top, (5165.36, 954.45) in cre_top, (5127.76, 954.45) in cre_top and 3 more

The six markers are the six widened channel straps, one of each rail in each channel, half way up the
partitions. The rule shrinks TopMetal1 by 15 um from every side and flags what is left, so no solid TopMetal1
may be over 30 um wide; run 37 drew each widened strap as one shape of 34 um.

Run 38 (commit 9dcc8c5) kept the grid's 20 um strap and drew the widening as a strap of its own, 12 um wide and
2 um outside it (TopMetal1's minimum spacing is 1.64 um), inside the same 34 um. TopVia2 arrays, sized from the
grid's own and cut to the side strap's width, joined each side strap to every TopMetal2 row of its rail that
crosses it between the partitions: 39 for VDD and 42 for VSS. The layout script stopped on a side strap over 30
um. The placement came out the same as run 37's, cell for cell (the DEF's components compared); routing and the
change stage differ, with the flow's setup at +0.884 ns (run 37: +0.861) and hold at +0.073 ns.

Sign-off's release run on run 38 (``--release``, the main rules only):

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

Setup is +0.833 ns and hold +0.073 ns; VSS drops 0.77% (9.28 mV at u_ant3), against 0.75% on run 37.

Run 38 is not kept. The side straps met their rail only through the TopMetal2 rows, one every 100 um, so they
carried less of the current than the merged strap of run 37, and the drop on VDD rose from 0.70% to 0.80%, at
the same point of u_ant0. Whether the kit's slit rules pass on run 38 was not learned: they run only in the
whole run, and a run of the kit's extra rule part that holds them, started by hand on run 38's GDS, had not
ended when this was written.

The electrical miss has a cause of its own. The routing changed in the south band, and a table address net into
both SRAMs of the finger table (driver at (3452, 202) um, pins at (3423, 421) and (3423, 473) um) runs 1,410 um,
where run 37's ran 1,193 um. The flow's own timing reads 0.26 ns of slew at those pins, where sign-off reads
0.61 ns, so the change stage saw nothing to mend. The flow sources the platform's estimation script for its
constraints, and that script sets each via layer's resistance to a tenth of what the kit's technology LEF gives
(2 against 20 ohms a cut on Via1 to Via4, 0.4 against 4 on TopVia1, 0.22 against 2.2 on TopVia2); the extraction
then reads those values, while sign-off's extraction uses the kit's. Run 39 (trial, not kept) took the LEF's cut
resistances back before every extraction of the top, the change stage's and the final one: sign-off's electrical
check (``--only electrical``) then passed, 37 of 37 items, the worst SRAM pin at 0.493 ns against 0.5952 at the
slow corner, with the flow's setup at +0.906 ns and hold at +0.074 ns. It changes the change stage's repairs and
the hand-off SPEF, so it needs a whole run of its own, and the partition's extraction is still the old one.

The next layout was to join each side strap to its channel strap by TopMetal1 bridges every few tens of um,
with gaps between them short enough that no solid TopMetal1 is 30 um across, and to extract with the kit's cut
resistances at both levels. The hand-off SPEF of both levels, written by the same extraction, carries the
lower via resistances too (README, open items). Run 40 below did the first, and the second at the top only.

Bridged side straps (run 40)
----------------------------

Run 40 keeps run 38's side straps and their TopVia2 arrays, and joins each side strap to its channel strap
across the 2 um gap by TopMetal1 bridges of 10 um along the channel at a 20 um pitch, 34 a strap and 204 in all
(``tm1_bridge_length`` and ``tm1_bridge_pitch`` in flow/cre_top/setup.tcl). The rule Slt.c.TM1 shrinks
TopMetal1 by 15 um from every side (3 um and then 12 um in the kit's deck) and flags what is left. Where a
bridge joins the two straps the metal is 34 um across but only 10 um along the channel, so the shrink removes
it; elsewhere the straps are 20 um and 12 um wide. No part of the joined shape therefore holds a 30 um square,
and the layout script stops on a bridge of 30 um or more, or one as long as its pitch. The gaps between the
bridges are 2 um by 10 um openings; TopMetal1's minimum space and notch is 1.64 um (TM1.b), and the kit's main
and extra rule lists hold no minimum enclosed area for TopMetal1.

The top's extraction takes the kit's per-cut via resistances (run 39), and so does nothing else: with the
partition's extraction changed the same way (trial 40a, commit 402a712), the partition's routed DEF came out
byte for byte the same, but its timing views moved (setup 5 ps and hold 3 ps less at the route stage), the top
synthesized against them came out another netlist, and its clock tree left one leaf net of 788 um, from a
clock buffer at y = 597 um to four BIST capture flops at y = 450 um and four correlator flops at 600 um.
Sign-off's clocks check then failed at the typical corner:

::

    FAIL  clocks       40 of 44 items passed, 460 s
            fail slew/func/typ_1p20V_25C: 171.94 ps (at most 150), u_mbist_top.u_finger_march.captured[30]$_DFF_P_/CLK; 3 of 3065 pins over

Run 40 (commit ac24510) leaves the partition's extraction as it was. Its cells and signal routing equal run
39's (the DEF's COMPONENTS and NETS sections compared), so only the supply straps differ, and the flow reads
setup +0.906 ns and hold +0.074 ns. Sign-off's checks on it (``--only ir,electrical,slack,clocks,corners,parasitics``,
with the partition's report of candidate 1.1, whose GDS is the same file):

::

    PASS  parasitics   3 of 3 items passed, 158 s
    PASS  electrical   37 of 37 items passed, 159 s
    PASS  slack        96 of 96 items passed, 161 s
    PASS  corners      18 of 18 items passed, 163 s
    PASS  clocks       44 of 44 items passed, 323 s
    PASS  ir           2 of 2 items passed, 344 s
    figures: period_ns=8.138 setup_slack_ns=0.7342 hold_slack_ns=0.07344

======  =========================  =========================  =========================
Rail    Run 37, one 34 um strap    Run 38, side straps        Run 40, bridged side straps
======  =========================  =========================  =========================
VDD     0.70% (8.42 mV) at u_ant0  0.80% (9.63 mV) at u_ant0  0.763% (9.16 mV) at u_ant0
VSS     0.75% (8.95 mV) at u_ant3  0.77% (9.28 mV) at u_ant3  0.762% (9.14 mV) at u_ant3
======  =========================  =========================  =========================

The bridges win back most of what run 38 lost on VDD, but not all of run 37's margin; where the remaining 0.06%
goes was not analysed. Both rails stand 0.04% under their 0.8%. The clock slew at the typical corner is 128 ps
against the limit of 150 (run 37: 63 ps), and the clock skew 377 ps (run 37: 301); the tree of run 40 is not
run 37's, and why it came out with longer leaf nets was not traced. Its whole run is recorded in
signoff_runs.rst, section Release 1.2.

Where the drop accumulates (run 41)
-----------------------------------

scripts/drop_map.py reads sign-off's per-instance voltages (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) and
gives the worst drop of the top's cells up each channel in 50 um bands, each partition's point, and a map.
Sign-off draws a partition's current at its point half way up the partition row, so the path from a tap to it
runs along the tap's stub, up the channel strap to the middle of the row, and across the mesh and the
partition's own straps. For release 1.2 (sign-off's whole run of layout run 40), VDD:

::

    VDD: worst 9.16 mV (0.763%) at (871.6, 954.5)
      channel 0 (x 1712 to 1752): 1.4 1.6 1.7 1.9 2.2 2.3 2.5 3.4 2.9 3.0 3.3 3.7 5.6 6.2 6.6 7.0 7.2 7.4 7.4 7.3
                                  6.8 6.4 5.3 4.2 3.0 2.0 0.8 0.6
      u_ant0 (9.16 mV) from its nearest channel: 0.79 mV (9%) at the row's nearer edge, 7.39 mV (81%) half way
      up the row beside it, 1.76 mV (19%) from there into the partition

The taps themselves cost little (0.6 to 1.4 mV at the die edge). Most of the drop, 81%, builds up along the
channel straps inside the partition row: from 3.7 mV at its south edge and 0.8 mV at its north edge, where the
northern stubs reach into the row, to 7.4 mV half way up. The remaining 19% is the way from the channel into
the partition. VSS at u_ant3 splits alike (76% and 24%). The 0.06% that run 40 lost against run 37's solid
straps fits this: its channel straps are 32 um of metal across instead of 34 (6% less), joined by bridges,
and the channel carries 81% of the drop. No trial measured that part on its own.

Two changes follow from the map. The channel straps cannot widen (the slit rule and the bands' routing bound
them), but the partitions' own TopMetal1 straps run up the same row beside them, 22 a rail in each partition.
At 2.2 um they added 48 um of TopMetal1 a rail to each partition's width; at 10 um they add 220 um, and they
carry part of the current up the row and spread the partition's own current from the middle. That is run 41's
partition (flow/cre_antenna/setup.tcl, ``tm1_strap_width``). Its whole sign-off passes, with 0.16% and 0.24%
of its own drop (0.16% and 0.33% before), the same routing overflow (734) and a 0.4% shorter wire length.

The top built on it (run 41b) read 7.17 mV at u_ant0, but its worst point moved to a row of the top's cells in
the middle channel, at 8.59 mV (0.716%), 0.004% inside 90% of the limit:

::

    VDD: worst 8.59 mV (0.716%) at (3406.6, 688.0)
      channel 1 (x 3428 to 3468): ... 5.2 8.6 6.2 ...

The whole rail row there was at 8.59 mV, with a level-2 clock buffer and flops on it, while the channel strap
above it read about 5.5 mV. A channel row's rail reaches its strap through one stack, two cuts wide on Via1 to
Via4 (``tm1_via_columns``, which keeps Metal2 to Metal5 open under the wide straps), 42 ohms from the rail to
TopMetal1 at the kit's 20 ohms a cut. The row drew 81 uA through it (sign-off's current file), 3.4 mV. Run 41c
gives every rail row of a channel strap between the partitions two more stacks of the same kind, 6.5 um either
side of the first (``channel_stack_offsets``, 1,080 stacks, their TopMetal1 landings cut to the array so that
they stay inside the strap). The bands keep one stack a row.

======  =========================  =========================  ===============================
Rail    Run 40 (release 1.2)       Run 41b, 10 um partition   Run 41c, and three stacks a
                                   straps                     channel row
======  =========================  =========================  ===============================
VDD     0.763% (9.16 mV) u_ant0    0.716% (8.59 mV) channel   0.605% (7.26 mV) u_ant0
VSS     0.762% (9.14 mV) u_ant3    0.682% (8.18 mV) channel   0.598% (7.18 mV) u_ant3
======  =========================  =========================  ===============================

The figures are sign-off's ir check (``--only``, with the partition's whole run of run 41). Run 41, whose hold
repair differs from run 41c's (runs/README.rst), reads the same drops. Its map splits as before, with less in
each part:

::

    VDD: worst 7.26 mV (0.605%) at (867.7, 954.5)
      u_ant0 (7.26 mV) from its nearest channel: 1.19 mV (16%) at the row's nearer edge, 6.45 mV (89%) half way
      up the row beside it, 0.81 mV (11%) from there into the partition
    VSS: worst 7.18 mV (0.598%) at (5990.9, 954.4)

Both rails keep 24% of the 0.8% limit in hand, and the partition's own drop is 0.16% and 0.24%. The channel straps
still carry most of the drop. A next step would be a second TopMetal2 stub a rail in each channel, reaching
further into the partition row, which was not tried. The maps below are drawn by scripts/drop_map.py from the two
sign-off runs' VDD files, both on one scale (red at 9.2 mV); the partitions are grey with their points as
squares.

.. image:: images/cre_top_drop_vdd_run40.png
   :width: 685
   :alt: VDD drop of release 1.2, red along the channels at mid-height and at u_ant0

.. image:: images/cre_top_drop_vdd_run41.png
   :width: 685
   :alt: VDD drop of run 41, on the same scale, lighter along the channels

Stub spacing (run 41)
---------------------

The two TopMetal2 stubs of a channel run side by side for 200 um from each long edge. They stood 3.6 um apart,
the spacing of their TopMetal1 straps, where the kit recommends 5 um between lines wider than 5 um that run side
by side for over 50 um (TM2.bR). From run 41 each stub is 0.7 um narrower on the side that faces the other rail's
(19.3 um, ``tap_stub_spacing`` in flow/cre_top/setup.tcl), so the two stand 5.0 um apart, and the layout script
stops if any two stubs of a channel stand closer. The feed points move to the stubs' new centres (0.35 um), and
the sign-off configuration lists them there.
