Hand-off views of rohtang-cre
=============================

``cre_top`` is the channel re-estimator as one hard block, holding four copies of the partition
``cre_antenna`` (u_ant0 to u_ant3). The chip needs only the files in cre_top/. Those in cre_antenna/ are there
for flat timing across the hierarchy, where the partition's netlist and SPEF go in for each of the four
instances. Pins, clocks, port budgets and power feeds are given in Integration notes for rohtang-cre.

Views of each level
-------------------

Each level has its own folder with the same set of files, named after the level. The list below is for
cre_top/.

====================  ===================================================================================
File                  Use
====================  ===================================================================================
cre_top.gds           layout, with the cells, SRAMs and partitions merged in
cre_top.lef           abstract for placing and routing the block
cre_top.v             routed netlist, in which the partitions are instances of cre_antenna
cre_top_CORNER.spef   parasitics of the level's own wires (CORNER slow, typ or fast)
cre_top_CORNER.lib    timing model of the block
cre_top_MODE.sdc      constraints of one mode (MODE func, bist, shift or capture), for the netlist and the
                      libraries alone
cre_top.sdc           the level's own constraints, all four modes in one file
====================  ===================================================================================

The corners are those of the kit's cell libraries: slow at 1.08 V and 125 C, typical at 1.20 V and 25 C, and
fast at 1.32 V and -40 C. The kit's SRAM views of the fast corner are at 1.32 V and -55 C, the coldest that it
gives, and the flow and sign-off read them with the cells' fast views. The extraction has one set of rules, so
the three SPEF files carry the same wires, and the corners differ only in their libraries.

The top's timing models and every timing figure of the top read each partition through its own timing view (the
cre_antenna files here), not through its netlist, so they are estimates in that sense. The project's flat timing
check reads the partitions' netlists and SPEF instead, and its slacks are given with the release's figures.

Each timing model was written from the routed layout and its SPEF at one corner, in func mode, with no driving
cell on the inputs. Its setup and hold arcs already hold the level's 5% on-chip derate, while its delay arcs
(clock to output) do not and take the chip's own derate. The model leaves out the exceptions between clocks,
so a port path that crosses into another clock is timed in it as a plain path.

Constraints
-----------

The mode files give the port budgets as numbers. Each input and output delay counts from the clock pin of one
named register (``-reference_pin``), the one nearest the mean clock arrival of the built tree, and the clocks
are propagated. Each file was read back alone on the netlist, the libraries and the SPEF, and gave the same
worst setup and hold slack as the level's own SDC at the slow and fast corners.

=======  =========  =======  ===================================================
Mode     scan_mode  scan_en  Clocks
=======  =========  =======  ===================================================
func     0          0        clk_core 8.138 ns, clk_reg 32.552 ns, tck 50 ns
bist     0          0        as func, with BIST started through the TAP
shift    1          1        clk_core and clk_reg in phase at 40 ns, tck 50 ns
capture  1          0        as shift
=======  =========  =======  ===================================================

cre_top.sdc is the file that the layout flow and sign-off read. It takes the mode from the environment
variable SIGNOFF_MODE and sources the sign-off installation's port-arrival procedure, so it can't be read
without that installation.

Test records
------------

These cover the final netlists of both levels, the same as cre_top.v and cre_antenna.v here.

=====================  =======================================================================================
File                   Contents
=====================  =======================================================================================
scan_report.rst        the 16 scan chains traced through both netlists, with their segments, lengths and
                       lockup latches
bist_final.rst         the testbench's BIST run: bist_cycles, and the result of each of the 19 macros by its
                       fail bit in MBIST_STAT
shift_cre_top.rst      shift, capture and shift-out through the 16 chains of the top
shift_cre_antenna.rst  the same through the 4 chains of one partition
=====================  =======================================================================================

Checksums
---------

The sha256 of every file in this folder, as make handoff wrote it::

