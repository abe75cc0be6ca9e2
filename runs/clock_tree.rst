Top clock tree (run 41)
=======================

Release 1.2 passed sign-off's clock slew limit (150 ps at the typical corner) at 128 ps, and trial 40a, whose top
was synthesized against the partition's views with the kit's via resistances, failed it at 172 ps on one leaf net
of 788 um. We traced both to the tree builder's settings and fixed them in flow/cre_top/clock.tcl.

Leaf nets
---------

scripts/clock_leaves.tcl lists every net that reaches the clock pin of a register, a macro or a partition, with
its driver, its sinks, its routed length and the worst slew at its clock pins, from the router's extraction of the
final wires at one corner. The three builds, at each corner:

===================  ======  =========  ==============  ==============  ==============  ====================
Build                Leaves  Longest    Over 200 / 300  Worst slew,     Worst slew,     Worst slew, fast
                             (um)       / 500 um        slow (ps)       typical (ps)    (ps)
===================  ======  =========  ==============  ==============  ==============  ====================
Release 1.2, run 40  430     1,036.5    14 / 7 / 2      288.9           187.5           121.9
Trial 40a            459     787.7      18 / 9 / 2      215.0           180.5           161.9
Run 41               650     308.9      4 / 1 / 0       108.0           72.0            48.5
===================  ======  =========  ==============  ==============  ==============  ====================

In release 1.2 the worst pin is the user table's A_CLK, alone on a net of 766 um from a buf_4 at (3417, 216) um
that also takes the A_BIST_CLK pins of the user table and of the second finger table. The two pins are 190 um
apart across the second finger table, whose Metal1 to Metal4 are blocked, so the router went round on TopMetal1
between the supply straps, out to x = 3146 um and back. The longest net, 1,036 um, drives eight BIST capture
flops of the finger march from a buf_16. Its sinks span 151 by 242 um, above and below the same table, where the
pins' bounding box would take 392 um. Sign-off reads the registers only (128 ps on that net), and the macro pins
fall under the Liberty limit of the electrical check, which is why release 1.2 passed.

Trial 40a shows the same pattern one netlist away: eight capture flops, four at y = 450 um and four at y = 600 um,
on one net of 788 um from a buf_8 at y = 597 um. The partitions' clock pins were driven from 300 to 370 um away,
from leaf buffers down in the south band rather than under the pins.

Cause
-----

``clock_tree_synthesis`` ran with ``-sink_clustering_size 8``, ``-max_skew`` and ``-apply_ndr none`` only.
Two settings were left at their defaults:

* the slew aim, which then comes from the libraries: their ``default_max_transition`` of 2.507 ns, so no leaf
  was ever too long or too loaded for the builder;
* the span of a sink cluster, so clusters were filled by count alone, up to eight sinks wherever they lay,
  across the table strips between the BIST capture flops above and below the tables.

Fix
---

The tree now aims at 0.1 ns of slew at the slow corner (``cts_max_slew``), and a cluster spans at most 60 um
(``cts_cluster_diameter``, ``-sink_clustering_max_diameter``). A 60 um cluster cannot reach across a finger
table (119 um high) or the user table (70 um), so the capture flops on either side get leaves of their own.
The tree has more and smaller leaves: 650 leaf nets against 430, most of them driven by buf_2 and buf_4. Sign-off
reads its clock slew at 70 ps at the typical corner (128 in release 1.2), its skew over the top's registers at
281 ps (377) and the port registers within 119 ps of their mean (181), and its insertion delay at 2.65 ns (2.19),
in the ``--only`` run on run 41; the release's own figures are in signoff_runs.rst.

Limit on a leaf's length
------------------------

scripts/clock_leaf_check.py derives, for each leaf net, the longest wire that its driver may drive. It takes the
driver's output transition from the library's table at the net's pin load plus the wire's capacitance (100 ps at
the driver's input), and the wire's own RC slew as ln 9 times the Elmore delay of a lumped line, and adds the two
in quadrature. The wire is the clock estimate of the layout flow (2.486 ohm/um and 0.1448 fF/um), which is close
to Metal2 and so overstates the upper layers that the long clock wires take. The target is 120 ps, 80% of
sign-off's limit, at each corner. At the typical corner, with eight flops (about 24 fF), the limits are 208 um for
a buf_2, 323 um for a buf_4, 381 um for a buf_8 and 397 um for a buf_16. At the slow corner they are 91, 226,
406 um and so on, by the driver and its load.

The check fails on release 1.2 (two nets over their limit at each corner, and 187.5 ps at the typical corner) and
on trial 40a (five nets over), and passes on run 41:

::

    clock_leaf_check: longest leaf 309 um (clknet_leaf_0_clk_core), worst slew 108.0 ps
      (u_mbist_top.u_finger_march.captured[26]$_DFF_P_/CLK); 0 over their length limit, 0 over the slew target
                                                                                 (slow; typical 72.0, fast 48.5)

The longest leaves of run 41 are the four that drive the partitions' clock pins, 246 to 309 um from a buf_8 each
with one pin of 12 fF, against a limit of 406 um at the slow corner; they read 57 to 66 ps there. In trial
41b, an earlier placement of the same netlist, the same buffers sat 5 to 13 um from the pins, so where they land
still varies with the placement.

It runs as ``make check-clock-leaves`` among the own checks of ``make signoff``.

What was not done
-----------------

The limit takes a lumped wire and the flow's clock wire estimate, so it is an upper bound on slew, not a
prediction. The sign-off figure is the one that counts, and the tables give it beside. The tree of run 41 was
not built on run 37's netlist, which had read 63 ps, so it is not known whether run 37's short leaves came from
its placement or by chance.
