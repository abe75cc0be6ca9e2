Layout runs
===========

Each run went from the synthesized netlist through floorplan, scan swap, power grid, a first global placement,
scan stitching, timing-driven placement, repair and legalization (``make place-LEVEL``). Timing is read after
placement with ideal clocks at the real clock (8.138 ns), at the slow corner for setup and the fast corner for
hold, with the scan flops, the clock gates, 5% derates and 0.25 ns of setup uncertainty from the constraints.
Hold is not repaired before the clock tree, so that column is only a marker. Overflow is the total of the global
router's final congestion report, the DRC count is what ``check_placement`` finds, and area is the
standard-cell area. Runs 1 and 2 used throw-away netlists with the real ports, made only to bring up the
scripts. The commit is the one checked out at the time; the layout scripts were not yet committed in any run,
and runs 3 to 6 read RTL that was committed later.

===  =======  ============================  ========  ========  =========  ========  ===  ==========
Run  Commit   Level, stage reached          WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)
===  =======  ============================  ========  ========  =========  ========  ===  ==========
1    deafe2e  cre_antenna stand-in, place   -0.517    -3.315    -0.200     0         0    282,821
2    deafe2e  cre_top stand-in, place       +0.029    0.000     -0.250     0         0    94,757
3    7d9fd13  cre_antenna, place            -0.705    -2.208    -0.169     0         0    not kept
4    7d9fd13  cre_antenna, place            -0.512    -1.713    -0.167     0         0    not kept
5    7d9fd13  cre_top, place                -0.791    -0.791    -0.208     0         0    not kept
6    7d9fd13  cre_top, place                +0.587    0.000     -0.230     0         0    not kept
7    19352ea  cre_antenna, place            +0.455    0.000     -0.173     0         0    247,577
8    19352ea  cre_top, place                +0.216    0.000     -0.231     0         0    341,506
9    19352ea  cre_antenna, place            +0.601    0.000     -0.200     0         0    246,639
10   19352ea  cre_top, place                +0.993    0.000     -0.228     0         0    341,401
===  =======  ============================  ========  ========  =========  ========  ===  ==========

Run 3 missed by 0.70 ns on the memory test's compare: each bank's data output went straight into the 64-bit
equality of the March engine, after 6.79 ns of clock-to-output at the slow corner, and the compare spans the
784 um pin row. Letting repair swap commutative pins (run 4) gained 0.19 ns. The next RTL (10,922 cells, run 7)
no longer has that path, and the partition meets the clock with 0.45 ns to spare.

In run 5 the top missed by 0.79 ns on a scan path only. A chain went from ``clk_reg`` straight to ``tck``
through a lockup latch, and the constraints bound only the crossings to and from ``clk_core``:

::

    Startpoint: scan_lockup_15_1 (negative level-sensitive latch clocked by clk_reg)
    Endpoint: u_jtag.state[0]$_DFF_PP1_
              -0.79   slack (VIOLATED)

Ordering the domains through ``clk_core`` cured it (run 6). Runs 9 and 10 follow the plan's test section more
closely. The TAP's flops stay off the chains, every other flop is a scan flop (synchronizer stages too, each
first stage right ahead of the stage that it feeds), and each top chain runs through a first piece of the top's
flops, its partition chain and a second piece, with a lockup latch on both sides of the partition. The partition
outline now leaves the 15% growth of the tree and repairs, and at the top the user table sits back to back with
the second finger table: a 20 um channel between them had overflowed by 71 tracks.

========================  ==================  ===================
Figure (runs 9 and 10)    cre_antenna         cre_top
========================  ==================  ===================
Die (um)                  1,670.40 x 695.52   6,854.40 x 1,311.66
Core (um)                 1,649.28 x 672.84   6,833.28 x 1,288.98
Utilization, floorplan    45.5%               8.1%
Utilization, placed       48.4%               8.7%
Standard cells placed     13,109              19,585
Scan chains               4 of 583            16 of 772 to 773
Lockup latches            0                   33
Run time, all stages      16 s                30 s
========================  ==================  ===================

Utilization counts standard cells over the core less the macros (the SRAMs, and at the top the partitions).
The partition came out lower than the first outline of 745 um, because its netlist holds 232,000 um2 of cells
after the scan swap, where 30,000 cells had been allowed for. The run time of the partition includes its three
timing views. The top's placement is not repeatable to the picosecond: two runs of the same inputs gave
+1.17 and +0.99 ns.

Routed runs
-----------

From run 11 on, each level goes on through the clock tree, global route with repair and antenna diodes,
detailed route, an engineering change where sign-off asked for one, fill and the GDS merge (``make
gds-LEVEL``), and the partition's abstract and timing views come from its routed database. Setup and hold
are now the flow's own reading on extracted wires (nominal rules) at the slow and fast corners, hold after
repair. Overflow counts the global router's gcell edges over the capacity that its layer adjustments leave,
all of which still had free tracks; the DRC count is the detailed router's at the end, and area is the
standard-cell area without fill. Sign-off's own figures for the runs that decided something are in their
records: ``cre_antenna_route.rst``, ``cre_top_route.rst`` and ``signoff_runs.rst``.

===  =======  ================================  ========  ========  =========  ========  ===  ==========
Run  Commit   Level, stage reached              WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)
===  =======  ================================  ========  ========  =========  ========  ===  ==========
11   640916a  cre_antenna, route                +0.567    0.000     +0.060     69        0    258,360
12   640916a  cre_antenna, GDS                  +0.425    0.000     +0.076     not kept  0    258,017
13   952da67  cre_antenna, GDS and views        +0.547    0.000     +0.071     734       0    259,643
14   952da67  cre_top, route                    +0.097    0.000     +0.073     659       0    362,550
15   543c65d  cre_top, route                    +0.514    0.000     +0.073     659       0    362,909
16   543c65d  cre_top, GDS                      +0.394    0.000     +0.073     1,877     0    364,751
17   543c65d  cre_top, change and GDS           +0.389    0.000     +0.056     1,877     0    364,965
18   543c65d  cre_top, change and GDS           +0.849    0.000     +0.073     616       0    364,092
19   543c65d  cre_top, change and GDS           +1.041    0.000     +0.073     616       0    364,252
20   eb45fd9  cre_top, change and GDS           +1.041    0.000     +0.073     616       0    364,252
21   44baa77  cre_top, change and GDS           +0.442    0.000     +0.073     not kept  0    361,127
22   44baa77  cre_top, change and GDS           +0.517    0.000     +0.073     not kept  0    362,203
23   44baa77  cre_top, synthesis to GDS         +0.316    0.000     +0.067     807       0    351,939
24   62c0348  cre_top, change and GDS           -0.500    -0.500    +0.067     807       0    351,897
25   62c0348  cre_top, change and GDS           +0.597    0.000     +0.067     812       0    354,093
26   62c0348  cre_top, change and GDS           +0.597    0.000     +0.067     812       0    354,093
27   05497f6  cre_top, synthesis to GDS         +0.785    0.000     +0.069     472       0    356,805
28   b82dd21  cre_top, synthesis to GDS         +0.744    0.000     +0.071     not kept  0    356,922
29   c77a888  cre_top, change and GDS           +0.799    0.000     +0.071     625       0    357,134
30   aae2e5a  cre_top, grid to GDS              +0.799    0.000     +0.071     625       0    357,134
31   6f9276e  cre_top, synthesis to GDS         +0.898    0.000     +0.072     401       0    357,529
32   69bd7da  cre_top, change and GDS           +0.893    0.000     +0.072     401       0    357,742
33   36a8ba4  cre_top, grid to GDS              +0.893    0.000     +0.072     not kept  0    357,644
34   36a8ba4  cre_top, grid to GDS              +0.461    0.000     +0.072     not kept  0    358,531
35   36a8ba4  cre_top, grid to GDS              +0.584    0.000     +0.072     not kept  0    not kept
36   36a8ba4  cre_top, grid to GDS              +0.869    0.000     +0.072     327       0    358,656
37a  9f1c123  cre_top, grid to GDS              +0.611    0.000     +0.073     not kept  216  362,089
37b  9f1c123  cre_top, grid to GDS              +0.767    0.000     +0.073     not kept  0    361,782
37c  9f1c123  cre_top, grid to GDS              +0.842    0.000     +0.072     not kept  0    357,286
37d  9f1c123  cre_top, grid to GDS              +0.909    0.000     +0.073     not kept  0    361,790
37e  9f1c123  cre_top, grid to GDS              +0.927    0.000     +0.070     not kept  0    360,619
37   75b2de5  cre_top, grid to GDS              +0.861    0.000     +0.073     441       0    357,226
38   9dcc8c5  cre_top, grid to GDS              +0.884    0.000     +0.073     688       0    358,023
39   bce16a9  cre_top, grid to GDS              +0.906    0.000     +0.074     688       0    359,474
40a  402a712  cre_top, synthesis to GDS         +0.932    0.000     +0.071     706       0    362,247
40   ac24510  cre_top, grid to GDS              +0.906    0.000     +0.074     688       0    359,474
41a  5aa2639  cre_antenna, grid to views        +0.485    0.000     +0.071     734       0    259,069
41a  5aa2639  cre_top, synthesis to GDS         +0.823    0.000     +0.074     not kept  0    358,010
41   38ced87  cre_antenna, grid to views        +0.662    0.000     +0.053     734       0    258,057
41b  38ced87  cre_top, synthesis to GDS         +0.867    0.000     +0.072     2,069     0    362,281
41c  38ced87  cre_top, grid to GDS              +0.881    0.000     +0.072     708       0    357,270
41d  38ced87  cre_top, clock to GDS             +0.877    0.000     +0.109     not kept  0    357,765
41   6bfedfc  cre_top, clock to GDS             +0.883    0.000     +0.108     752       0    357,103
42a  f788407  cre_top_eco1, ECO global route    not read  not read  not read   1,350     none not kept
42b  571edc6  cre_top_eco1, ECO global route    not read  not read  not read   1,366     none not kept
42c  571edc6  cre_top_eco1, ECO detailed route  not read  not read  not read   allowed   69   not kept
42d  571edc6  cre_top_eco1, ECO detailed route  not read  not read  not read   2,587     274  not kept
42e  571edc6  cre_top_eco1, full route again    not read  not read  not read   1,964     121  not kept
43a  a96b40b  cre_top, synthesis to GDS         +0.067    0.000     +0.118     556       0    377,156
43   294cf76  cre_top, synthesis to route       not read  not read  not read   2,643     164  not kept
44a  02771b1  cre_top, synthesis to GDS         +0.304    0.000     +0.057     885       0    373,723
44   c738aaf  cre_top, synthesis to GDS         +0.136    0.000     +0.105     49        0    376,174
45a  ae1c0f0  cre_top, synthesis to GDS         +0.301    0.000     +0.057     174       0    375,082
45   4aed180  cre_top, synthesis to GDS         +0.134    0.000     +0.073     46        0    379,121
===  =======  ================================  ========  ========  =========  ========  ===  ==========

Runs 42a to 42e are ECO 1's attempts to route its edits on run 41's top. None reached an extracted database,
and the DRC column gives the detailed router's violations when the run was stopped (runs/cre_top_eco1.rst).

From run 43a the top is laid out anew from RTL that holds the take-out, with run 41's partition. Run 43a has
the take-out alone and routed clean, and sign-off's timing checks on it read setup +0.341 ns, on the new path
from res1_first to res1_ready, and hold +0.106 ns. Run 43 (an uncommitted first form of the tap rule of
294cf76, 16,768 cells) overflowed by 2,643 tracks at global route, almost all of it in the 20 um channel
between the table stack and the partitions (x 3,000 to 3,800 um, y 550 to 612 um), where the broadcast and the
correlation returns pass the stack. Detailed routing stalled at 164 violations there and was stopped. Run 44a
gives that channel 40 um (885 tracks of overflow, routed clean; sign-off setup +0.315 ns on a path from
u_ant2's win_tag into the tag rule, hold +0.098 ns), and run 44 also keeps placement out of it with a soft
blockage (49 tracks; setup +0.386 ns on the res1_first to res1_ready path, hold +0.114 ns). The flow's own
reading of run 44 is 0.25 ns below sign-off's. Run 44 is release 1.4's top.

Runs 45a and 45 lay the top out from RTL in which a core reset also clears the register port's acknowledge
synchronizer and the TAP's done synchronizer, with run 41's partition and run 44's flow and floorplan. Run 45a
(the first form, 5ed9e8e gave the same layout) read setup +0.573 ns and hold +0.072 ns in sign-off's timing
checks, but its constraints left rst_core_n's path to tck unbounded in shift and capture, which sign-off's
constrained check failed, and a bound of 24 ns, which its sdc check failed (at most 8 ns). Run 45 keeps the core
reset out of the TAP's synchronizer in scan_mode instead. One OR gate more moved the placement, so run 45 has
417 more cells after repair and reads setup +0.285 ns at sign-off, on the scan input path from scan_in[14] to
u_ant3's scan_in[2] (func mode, where the scan ports keep their shift budget), with res3_first to res3_ready at
+0.370 ns, and hold +0.073 ns. Global route overflows by 46 tracks. Run 45 is release 1.5's top.

Run 11 put the partition at 50.7% utilization, below the plan's 53%, so the outline now leaves 12% for the
tree and the repairs, and run 12 reached 52.6%. Sign-off then found 67 ports without a buffer and a removal
miss of 22 ps on the reset in the scan modes, which port buffers cured in run 13 (52.9%). The partition's
views, abstract and GDS of run 13 are what the top reads from run 14 on.

At the top, run 14 lost 0.7 ns from global route to the extracted wires, which repair on the routed wires
won back (run 15). Run 15 failed hold by 0.94 ns in the scan modes, between ``clk_reg`` and ``clk_core``,
whose trees differed by 1.3 ns; delay cells at ``clk_reg``'s root balance them from run 16. An
engineering change on the routed database mended two repeaters over their capacitance limit (run 17), and
from run 18 the table strips are clocked ahead of their capture flops, as the plan asks. In run 19 the
change repairs on the extracted wires, in rounds, and sign-off's slack, electrical and clocks checks pass.
Run 20 differs only in the names of four scan output buffers, whose brackets the SPEF reader could not
match (``signoff_runs.rst``). Its whole sign-off run found the partitions' scan inputs rewired against the
synthesized netlist, which a multiplexer on ``scan_en`` settles from run 21, and a netlist older than the
RTL: run 23 starts from the top synthesized again. Run 24 gave the ports their buffers back in the change
stage and lost setup on the table writes; run 25 pulls only late table clocks up the tree and repairs
setup in the change stage too. Run 26 is run 25 with the three port buffers of the change named without
brackets, for the same reason as in run 20, and was the top's layout at that point. Runs 21 to 26 were built in
build folders of their own (``make BUILD=...``), each with the partition rebuilt byte for byte.

========================  ==================  ==========================
Figure (runs 13 and 26)   cre_antenna         cre_top
========================  ==================  ==========================
Core (um)                 1,649.28 x 661.50   6,833.28 x 1,277.64
Utilization, routed       52.9%               9.0%
Standard cells (no fill)  13,990              20,908
Clock buffers             405                 555, and 2 delay cells
Antenna diodes            1                   794, 784 at the partitions
Scan chains               4 of 583            16 of 772 to 773
Lockup latches            0                   36
Scan multiplexers         0                   16, at the partitions
Run time, all stages      1 min 31 s          2 min 35 s
========================  ==================  ==========================

The run times are for four threads, from the synthesized netlist to the GDS, the partition's with its
views. Runs repeat exactly at a fixed thread count: the partition built again from scratch in another
folder gave the same DEF, GDS, abstract and timing views, byte for byte.

Run 27 puts the top on the specification's 5:1 outline (6,854.40 by 1,370.88 um, a south band of 601.02 um)
and on a new power grid: a TopMetal2 mesh over the whole die, partitions included, and 20 um TopMetal1
pairs in the bands and in the middle of each channel. Sign-off's static drop fell from 8.98% to 0.39% on
VDD and from 4.45% to 0.42% on VSS (``cre_top_grid.rst``). It was built in the default build folder from
the committed RTL, the partition rebuilt byte for byte and the top's netlist synthesized again (commit
26466af), equal to that of runs 25 and 26; the top's layout ran on commit 05497f6, with the layout changes
not yet committed. No commit since 26466af touches the RTL, the constraints, the flow or the sign-off
configuration. Sign-off reads +0.664 ns of setup and +0.066 ns of hold at the worst corners, and
passes its electrical and clocks checks.

Run 28 takes the TAP released straight from ``trst_n`` (the top synthesized again, 15,417 cells) and a
partition pitch rounded down to the site grid, so the three channels are 49.92 um where they were 50.40 um,
more than the specification's 50 um. The die is 6,852.96 by 1,370.59 um. Sign-off, without its deck checks,
passed it except for the electrical check at the slow corner:

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_finger_table.u_sram1.depth_256.u_macro/A_BIST_ADDR[5]
         0.6136 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer3138/X 324 fF (at most 300)

Both nets were rerouted by the change stage's repair and had not been repaired again. The stage stopped
after one round because it judged only the nominal limits on the extracted wires (297 fF on the delay cell,
under 300), and left macro pins out of that judgement, while sign-off reads 12% more capacitance. From run
29 the rounds go on until the repair, with its 35% margin, changes nothing on the extracted wires. Run 29
took five rounds (139, 39, 5, 1 and 0 cells) and passes the electrical check.

Run 30 runs the TopMetal2 straps out to the die's west and east edges and feeds the drop analysis only where
the chip can reach the straps (``cre_top_grid.rst``). Signals, timing and cells are those of run 29.

Runs 28 to 30 were built in a build folder of their own, with the partition rebuilt byte for byte. A first
release candidate was run 30's top over run 13's partition: ``make signoff`` on a clean checkout of commit
b51cdff rebuilt both from the RTL byte for byte. That candidate was withdrawn (signoff_runs.rst, section First
release candidate).


Run 31 takes the corrected pilot pattern (design review S7): one constant of u_long_code differs, and the top
was synthesized again (15,425 cells) and laid out from scratch. The partition, which does not hold the pattern,
came out byte for byte as in run 13. The new netlist placed differently: the ports of the south and west edges
moved along their edges, the wires grew by 1.8%, and setup gained 0.18 ns at sign-off (+0.817 ns). Sign-off's
hold fell to +0.036 ns at the fast corner, on a register-to-SRAM data input of the first finger table
(``u_registers.g_stage[0].stage_word[26]`` to ``u_finger_table.u_sram0`` A_DIN[26]), where the flow's own
extraction read +0.08 ns: its SRAM clock pin arrived 56 ps later in sign-off's extraction than in the flow's.
Hold was repaired only at the tree and at global route, with a wider margin into the macros' clock pins, and the
routing took that margin away. From run 32 the change stage repairs hold too, on the extracted wires with the same
margin, in its rounds: 145, 34, 11 and 0 cells. Sign-off then reads +0.072 ns of hold (the scan crossings) and
+0.817 ns of setup. The area column is sign-off's cell area. Runs 31 and 32 were built in build folders of their
own; run 32 is the layout of the second release candidate, rebuilt byte for byte by ``make signoff`` on a clean
checkout of 6a504d8 and withdrawn afterwards (signoff_runs.rst, section Second release candidate).

Runs 33 to 36 feed each rail at the specification's six taps, three along each long edge, where runs 30 to 32
let sign-off feed 57 points a rail (``cre_top_grid.rst``, section Six taps a rail). They were built from commit
36a8ba4 with the grid and change-stage settings not yet committed. Run 33 put TopMetal2 stubs of both rails out to
the long edges and cut the outermost strap around the other rail's stub, but left the pin that the grid had made
of that strap whole, and sign-off's routing check found it shorted to the stubs. Run 34 cuts the pin as well. Its
new pins placed the design differently, and repair left a 6 mm path from scan_in[13] to u_ant3 with small
repeaters: sign-off read +0.138 ns of setup on it, against +0.461 ns in the flow's own extraction. The change
stage's repair had kept a setup margin of 0.05 ns. With 0.6 ns (run 35) sign-off read +0.269 ns, and with 0.85
ns (run 36) the path's repeaters were sized up and sign-off's worst setup is +0.762 ns, on a path inside the tap
update, with hold at +0.072 ns. The area column of runs 32 to 36 is sign-off's cell area where sign-off was run,
else the flow's. Sign-off's figures of run 36 were recorded in runs/signoff.csv.

Run 37 and the trials 37a to 37e before it rebuild the top's power grid for the block's sustained load
(``cre_top_grid.rst``, section Sustained load and channel taps). Sign-off now counts power on the workload
run's pass alone, 275 mW against the 105.5 mW of the whole run, and on layout run 36 the top's drop at that
power was 1.43%. Each trial was built from commit 9f1c123 with the grid step not yet committed, in the same
build folder, and judged by sign-off's power, drop, timing and electrical checks (``--only``). Trial 37a ran
full-height TopMetal2 spines from the taps at one sixth, one half and five sixths, but left whole the pins that
the grid had made of every strap, and the router found 216 shorts and undrawn ports. Trial 37b cut the pins too.
Removing the other rail's TopVia2 cuts under each spine changed TopMetal1 where the placer reads it, so the
design placed differently, and sign-off read +0.488 ns of setup and +0.009 ns of hold (a reset removal in shift
mode). Trial 37c kept those cuts' TopMetal1 landings, which gave back the placement of run 36, setup +0.571 ns
and hold +0.072 ns, but drops of 0.83% and 0.81%: a spine cuts every strap of the other rail, so half of each
rail's strap pieces reach a spine from one end only. Trial 37d moved the taps into the channels with spines over
widened channel straps that should bridge the cuts. In sign-off's drop analysis the current did not cross a
wide vertical strap between the two sides of a cut but ran along its edge to the strap's end (45 mA along the
east edge of the last channel's strap), and it read 1.20% and 0.85%, with four SRAM address pins also over their
slew limit at the fast corner. Trial 37e fed each channel strap
from 200 um stubs instead, with no full-height spine (0.73% and 0.72%), but its straps widened over the whole
height took TopMetal1 from the south band's table strips, and one table write enable detoured to 1.8 mm and
broke the SRAMs' slew limit. Run 37 widens the channel straps only between the partitions: drop 0.70% (VDD)
and 0.75% (VSS), setup +0.693 ns, hold +0.073 ns, and every electrical check passes. It is the top's layout of
candidate 1.1, which ``make signoff`` rebuilt byte for byte from a clean checkout of a9956b2.

The top's whole sign-off run of run 37 then failed the kit's slit rule: each widened channel strap was one
TopMetal1 shape of 34 um, where the kit asks for slits above 30 um. Run 38 keeps the grid's 20 um strap and adds
a 12 um side strap 2 um beside it, joined through the rail's TopMetal2 rows (cre_top_grid.rst, section Slit rule
and side straps). Its placement is run 37's, cell for cell; the routing differs, and a table address net into
the finger table's two SRAMs now runs 1,410 um (1,193 um in run 37). The overflow of 688 is the global router's
final congestion total in this build; the same report of run 37, rebuilt on the replacement machine, reads 907,
and the 441 of the table above could not be traced again. Run 38 read 0.80% of drop on VDD in sign-off and two
table address pins 3% over their slew limit, and is not kept. Run 39 is run 38 with the top's extraction taking
the kit's via resistances, where the flow had read a tenth of them; sign-off's electrical check passes on it,
and it is not kept either until it has had a whole run (cre_top_grid.rst, section Slit rule and side straps).

Run 40 joins each side strap to its channel strap by TopMetal1 bridges of 10 um every 20 um, so that no part
of TopMetal1 is 30 um wide both ways, and keeps run 39's extraction at the top: its cells and signal routing
are run 39's, and sign-off reads 0.763% and 0.762% of drop with its clocks, electrical and slack checks passed
(cre_top_grid.rst, section Bridged side straps). Trial 40a took the kit's via resistances into the partition's
extraction as well; the partition's layout stayed the same, but its timing views moved, the top synthesized
against them came out another netlist, and one of its clock leaf nets broke sign-off's clock slew limit at the
typical corner (172 ps against 150). Run 40 is the top of release 1.2 (signoff_runs.rst).

Run 41 is the layout of release 1.3. Its partition extracts with the kit's via resistances, as the top did from run
40, has TopMetal1 straps of 10 um for 2.2, and clocks its banks 0.2 ns ahead of the registers' mean. With the
partition's layout unchanged, the kit's via resistances alone (a build of its own) move the views' clock
insertion by +33 ps and the clock-to-output arcs by up to +49 ps at the slow and fast corners; the old views were
that much optimistic. A few of the partition's boundary arcs (first table entry, rising, ns), from release 1.2's views, the
kit's via resistances alone on release 1.2's layout, and release 1.3 (scripts/view_arcs.py):

=================================  ==========  ==========  ==========  ==========  ==========  ==========
Arc                                1.2 slow    Via R slow  1.3 slow    1.2 fast    Via R fast  1.3 fast
=================================  ==========  ==========  ==========  ==========  ==========  ==========
clk_core max_clock_tree_path       1.270       1.302       1.339       0.540       0.578       0.587
clk_core min_clock_tree_path       1.140       1.164       0.930       0.482       0.509       0.410
res_valid setup                    0.118       0.103       0.081       0.027       0.007       -0.007
res_valid hold                     0.499       0.516       0.502       0.230       0.254       0.254
corr_valid clock to output         1.878       1.907       1.881       0.789       0.822       0.812
=================================  ==========  ==========  ==========  ==========  ==========  ==========

The minimum clock tree path of release 1.3 is the banks', which the lead pulls up the tree. On the new views the
top reads setup +0.686 ns and hold +0.107 ns at sign-off, and the flat timing check, which reads the partitions'
netlists and SPEF, +0.662 ns and +0.098 ns. Trial 41a had the wider straps and no bank lead, and sign-off read its setup at +0.458 ns
on a bank read path into u_read, below the 0.5 ns that release 1.2 kept; with the lead the partition's whole run
reads +0.638 ns (signoff_runs.rst, section Release 1.3). Its routing overflow stays at 734 and its wire length
falls by 0.4%.

The top of run 41 is synthesized against the new views (15,371 cells). Its clock tree aims at 0.1 ns of slew with
clusters of at most 60 um (clock_tree.rst). Run 41b read 0.716% of drop on VDD at a row of channel cells behind a
single rail stack, and run 41c gives each channel row three stacks (cre_top_grid.rst, section Where the drop
accumulates). Its global routing overflow of 2,069 came mostly from Metal3 at the middle channel's foot, and run
41c, placed anew, read 708; detailed routing ended without a violation in both. The two TopMetal2 stubs of each
channel stand 5 um apart from run 41 (cre_top_grid.rst, section Stub spacing). Run 41c's flat timing check read
+0.009 ns of hold, a removal check of the reset synchronizer in the scan modes: the flow times the func mode,
where the reset has no removal check, and sign-off reads the same path at the top through the views with a
mean arrival 0.04 ns or so apart. Run 41d repairs the registers behind the data inputs to 0.12 ns of hold, which
left that path as it was (+0.007 ns) because the flow still did not time it, and run 41 times the resets'
removal in the hold repair as the scan modes do.
Sign-off's checks on run 41 (``--only slack,clocks,electrical,corners,parasitics,power,ir,routing``, with the
partition's whole run) passed, with setup +0.686 ns and hold +0.107 ns, 70 ps of clock slew and 0.60% of drop on
both rails, and the flat timing check read +0.662 ns and +0.098 ns. Release 1.3 rebuilt it from a clean checkout
(signoff_runs.rst).

