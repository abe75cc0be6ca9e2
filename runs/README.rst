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

Not yet done or checked: clock tree, routing, hold repair, extracted parasitics and every sign-off check but the
early one. ``signoff run --early`` on the placed DEFs of runs 9 and 10 passed lock, sdc, constrained and
exceptions at both levels (SIGNOFF PARTIAL). The global router still reports local hot spots of up to 110%
(partition, at the foot of the north gap) and 120% (top, beside the table strips), which it cleared.
