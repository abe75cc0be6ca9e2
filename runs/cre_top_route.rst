Top from placement to GDS (runs 14 to 26)
=========================================

The top places the four routed partitions in their row from the partition's abstract and timing views,
builds its tree against the partitions' insertion delay, routes on Metal2 to TopMetal1 and streams the
partitions' own GDS into its layout (``make gds-cre_top``). Between placement and route it puts 786
antenna diodes beside the partitions' inputs and beside the gates that their outputs drive, because the
abstract carries no antenna values.

Scan chains
-----------

Sign-off's crossing check had failed on a chain that ended on a ``clk_reg`` flop (``scan_out[15]`` driven by
``u_registers.host_wdata``), because the 83 ``clk_reg`` flops were ordered after every ``clk_core`` flop and
so landed at the end of the last chain. Each chain's two pieces of top flops now start and end on
``clk_core``, and the ``clk_reg`` flops go as two groups of at most half a piece into the middle of the first
pieces of chains 0 and 1. Chains 0 and 1 have four lockup latches each, the others two, 36 in all. Every
chain ends on a rising-edge ``clk_core`` flop of the top, none on a synchronizer's first stage, and the 16
chains hold 772 or 773 flops (0.13% apart). ``make scan-report`` lists them segment by segment.

Tree
----

The tree builder takes the partitions' insertion delay from their views (about 1.33 ns behind the clock pin
at the slow corner) and clocks them about 1.3 ns ahead of the top's registers, so that their flops and the
top's port registers are clocked together. The top's ``clk_core`` registers sit at 2.11 ns on average.

Run 15 passed setup but failed hold in the scan modes, where ``clk_reg`` and ``clk_core`` run as one clock
and their crossings have a hold check:

::

    fail hold/shift/slow_1p08V_125C: -0.94254 ns (at least 0), u_registers.host_req$_DFF_PP0_/Q to
         u_registers.u_req_sync.stage$_DFF_PP0_/D; 46 of 6593 endpoints miss, by 33.51 ns in all

``clk_reg`` drives only 83 flops and its tree was 1.3 ns shorter than ``clk_core``'s, which the partitions
lengthen. Two delay cells at its root now bring it to 2.00 ns against 2.08 (0.95 against 1.00 at the fast
corner), and hold repair lifts the functional exceptions between the two clocks, so that the scan modes'
crossings are repaired too.

The table strips came out 50 to 90 ps after the registers' mean once routed (run 17), against the plan's
rule that a table is clocked no later than its capture flops. Their clock pins now go up the tree at the
clock step wherever they are not 0.15 ns ahead. In run 18 the finger tables are 0.26 ns and the user table
0.08 ns ahead of the mean, and the worst path is no longer a table read.

Routing
-------

The table stack under the middle channel is the busiest place: Metal1 to Metal4 are closed over the strips,
so whatever crosses them runs on Metal5 between their straps or on TopMetal1. Global route ends with up to
1,877 gcell edges over the adjusted capacity (all with free tracks), the tightest spot at 138% beside the
upper finger table (run 16), and the detailed router starts with about 1,850 violations, mostly Metal5
shorts over the stack. It closed without violations in every run, in under a minute on four threads. Run 18
needs less: 616 edges over the adjusted capacity and 106% at the tightest spot.

On the extracted wires the route fell 0.7 ns short of its global-route estimate in run 14 (+0.10 ns): a
write-back enable fanned out through a long inverter chain into the finger tables' data inputs. The route
stage now repairs on the extracted wires and routes again (+0.51 ns in run 15), with 0.2 ns of setup
margin and 15% on slew and capacitance limits, since sign-off reads the slow corner with 12% more
capacitance than the nominal rules.

Sign-off still found two ``sg13g2_buf_1`` repeaters at 309 and 319 fF against their 300 fF limit (run 16).
The engineering change stage (``flow/cre_top/eco.tcl``) repairs limits on the routed database with a 25%
margin: in run 17 it resized 24 cells and added 23 buffers, moved only those, and routed their 90 nets
again. In run 18 sign-off still found six pins over the slew limit (3.0 ns against 2.5) on gates that
drive across the table stack:

::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst _14110_/A 3.008 ns (at most 2.507), _14109_/Y 2.985 ns

The repair had run with an incremental global route open, and then reads the global routes instead of the
extracted wires, which go round the strips. It now runs on the extracted wires, the touched nets get new
guides from a full global route (the router keeps the sound wires that stand), and rounds go on while the
extraction shows violators: run 19 needed two (63 and 24 cells, 123 and 42 nets).

Results
-------

==========================================  ========  ========  ========  ========  ========  ========
Figure                                      Run 14    Run 15    Run 16    Run 17    Run 18    Run 19
==========================================  ========  ========  ========  ========  ========  ========
Setup slack, flow, slow (ns)                +0.097    +0.514    +0.394    +0.389    +0.849    +1.041
Hold slack, flow, fast (ns)                 +0.073    +0.073    +0.073    +0.056    +0.073    +0.073
Setup slack, sign-off, worst (ns)           not run   met       +0.282    +0.275    met       +0.960
Hold slack, sign-off, worst (ns)            not run   -0.942    +0.060    +0.021    met       +0.063
Sign-off electrical, pins over              not run   10        2         0         7         0
Global route overflow (adjusted tracks)     659       659       1,877     1,877     616       616
Router violations                           0         0         0         0         0         0
Standard cells (no fill, partitions aside)  21,753    21,782    21,999    22,022    21,829    21,838
Standard-cell area (um2)                    362,550   362,909   364,751   364,965   364,092   364,252
==========================================  ========  ========  ========  ========  ========  ========

Sign-off's timing of run 19 at its three corners, the worst over the four modes:

=======  ================  ===============
Corner   Setup slack (ns)  Hold slack (ns)
=======  ================  ===============
slow     +0.960            +0.240
typ      +2.388            +0.122
fast     +2.901            +0.063
=======  ================  ===============

TNS is zero at every corner. Sign-off reads 271 ps of skew over the top's own registers, 2.29 ns of clock
latency, 52 ps of clock slew and 162 ps between the port registers. The tree has 575 buffers on
``clk_core``, 20 on ``clk_reg`` behind the two delay cells and 12 on ``tck``.

Utilization counts 9.3% of the core less the partitions and the strips; the top has no target.

Later runs
----------

Run 20 is run 19 with the scan output buffers renamed (the whole sign-off record has why). Runs 21 and 22
put a multiplexer on ``scan_en`` ahead of each partition scan input, so that the partitions' pins keep
their synthesized nets outside shift, and keep the pulled table clocks under the fanout limit. Run 23 is
the same flow on the top's netlist synthesized again from the committed RTL (15,376 cells after
synthesis), and reads its layout from a second build folder. Their overflow was kept for run 23 only.

==========================================  ========  ========  ========  ========  ========
Figure                                      Run 21    Run 22    Run 23    Run 24    Run 25
==========================================  ========  ========  ========  ========  ========
Setup slack, flow, slow (ns)                +0.442    +0.517    +0.316    -0.500    +0.597
Hold slack, flow, fast (ns)                 +0.073    +0.073    +0.067    +0.067    +0.067
Setup slack, sign-off, worst (ns)           met       +0.463    met       not run   see below
Hold slack, sign-off, worst (ns)            met       +0.073    met       not run   see below
Sign-off electrical                         fail      pass      fail      not run   see below
Global route overflow (adjusted tracks)     not kept  not kept  807       807       812
Router violations                           0         0         0         0         0
Standard cells (no fill, partitions aside)  21,662    21,740    20,741    20,739    20,908
Standard-cell area (um2)                    361,127   362,203   351,939   351,897   354,093
==========================================  ========  ========  ========  ========  ========

In run 21 sign-off found a clock buffer with ten loads, where two table clock pins had been pulled up,
and four pins over the slew limit. Run 22 passes sign-off's equiv, structure, crossings, electrical,
slack and clocks checks. In run 23 the table clocks are 0.27 to 0.48 ns ahead of the registers' mean,
the partitions' clock pins 1.33 to 1.40 ns ahead, and the change stage needed three rounds. Sign-off
passed equiv, structure, crossings, slack and rtl's partners there, but found two scan inputs straight on
logic again:

::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2]

The repairs after placement had taken the port buffers off the two nets that feed both a chain's first
flop and a partition's scan multiplexer. The change stage now gives every input port its buffer back
before it repairs (run 24). Run 24 then missed setup by 0.50 ns, on the write-back enable into the finger
tables' data inputs, because the tables' clocks, pulled up to 0.48 ns ahead, left the write paths that
much shorter, and the change stage repaired limits but not setup. In run 25 only table clock pins later
than the registers' mean go up the tree (none did; the tables are 75 to 125 ps ahead), and the change
stage repairs setup on the extracted wires as well. Run 26 only renames the three port buffers that the
change stage puts back (``scan_in_4_port`` for ``scan_in[4]_port``), whose brackets the SPEF reader did not
match; its netlist is run 25's but for those names.
