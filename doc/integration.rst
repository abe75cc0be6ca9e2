Integration notes for rohtang-cre
=================================

``cre_top`` is the channel re-estimator of a four-antenna WCDMA uplink sector, built in IHP SG13G2 for 122.88 MHz
and delivered as one hard block that sits between the canceller and the regenerator. It holds four copies of the
partition ``cre_antenna`` (u_ant0 to u_ant3) in a row. The ports and registers are specified in Interfaces of
rohtang-cre, and the architecture in the rohtang-cre specification. These notes give what the chip needs to place,
clock, power, fill and test the block.

The tables that depend on the layout are written from the routed build by ``make integration-tables`` into
doc/generated/, and each says in its first line which script wrote it and from which file. The present tables
come from the build of release 1.5 (layout run 45 of the top over run 41 of the partition).

Release 1.5 is signed off: sign-off's whole runs at both levels, the kit's extra DRC rules among them, and its
release runs at both levels gave SIGNOFF PASS on one ``make signoff`` build of a clean checkout (README, Release
1.5, and runs/signoff_runs.rst). The hand-off SPEF and the timing
views of both levels carry the kit's per-cut via resistances, as sign-off's own extraction does.

Hand-off views
--------------

``make handoff`` collects the views of each level in build/handoff/LEVEL/, puts the test records of the final
netlists beside them and writes an index (README) with the checksum of every file. The chip needs only the views
of ``cre_top``. The partition's are there for flat timing, where the partition's netlist and SPEF are read under
each of the four instances.

=========================  ===========================================================================
File                       Use
=========================  ===========================================================================
cre_top.gds                layout for the chip's GDS merge, DRC and LVS, with the cells, SRAMs and
                           partitions merged in and no metal fill
cre_top.lef                abstract for floorplanning and routing, with the signal pins, the supply taps
                           and outermost TopMetal2 straps as pins, and every metal blocked over the whole
                           die
cre_top.v                  routed netlist for LVS, timing and gate-level simulation, in which the
                           partitions are instances of cre_antenna (netlist cre_antenna/cre_antenna.v)
cre_top_CORNER.spef        wires of the top at slow, typ and fast, all three the same because the kit's
                           extraction rules hold one model
cre_top_CORNER.lib         timing model of the block at each corner, for the chip's timing with the block
                           as a macro
cre_top_MODE.sdc           constraints of one mode (func, bist, shift, capture), written from the routed
                           database with the port delays as numbers, which stand alone and are the ones
                           the chip should read
cre_top.sdc                the constraints that the layout flow and sign-off read, all four modes in one
                           file selected by SIGNOFF_MODE, which source the sign-off installation's
                           port-arrival procedure and can't be read without it
scan_report.rst            the 16 scan chains of the final netlists, segment by segment, with their
                           lockup latches
bist_final.rst             the testbench's BIST run on the final netlist, with bist_cycles and the result
                           of each of the 19 macros
shift_cre_top.rst          shift, capture and shift-out through the 16 chains of the final netlist
shift_cre_antenna.rst      the same through the 4 chains of one partition
=========================  ===========================================================================

The index says how the timing models and the mode files were made and checked. Sign-off reads the slow corner
with the extracted capacitance scaled by 1.12 and the fast corner with it scaled by 0.88, so a chip timing run
must do the same to reproduce sign-off's figures.

Placement and pins
------------------

The block is 5:1, so it lies along the canceller with the residual ports on its north edge, each res<a> group
straight above partition a. The tap port, clk_core and rst_core_n are at the centre of the south edge, facing the
regenerator. The register port, the TAP, the scan ports, clk_reg and rst_reg_n are on the west edge. The abstract
blocks Metal1 to TopMetal2 over the whole die, so the chip routes nothing across the block.

.. include:: generated/cre_top_pins.rst

Every pin is listed one by one, edge by edge, in `Pin list of cre_top`_ at the end. The chip does not place the
partition, but its pins are given here for reading its views and the flat timing:

.. include:: generated/cre_antenna_pins.rst

Clocks
------

clk_core (122.88 MHz), clk_reg (30.72 MHz) and tck (20 MHz) are asynchronous to each other in func and bist mode.
Each drives its own tree from its pin. The chip's tree should bring each clock to the block's pin earlier than to
the neighbours' flops by the block's insertion delay, so that both are clocked together.

.. include:: generated/clock_insertion.rst

The figures come from the routed databases with their SPEF, one session of the layout tool a corner
(scripts/clock_insertion.tcl). The top's own registers are measured on the top. The partitions' registers are
the arrival at each partition's clk_core pin, where the top sees the partition through its abstract, plus the
partition's own insertion, so those rows and the clk_core totals are estimates. On the release build the flat
timing check, which links the partitions' netlists into the top, reads clk_core at 2.18 to 2.68 ns (mean 2.33 ns)
at the slow corner and 1.02 to 1.27 ns (mean 1.09 ns) at the fast corner, within 30 ps of the table. SRAMs and clock
gates are not counted as registers.

Port budgets
------------

Every port delay counts from the clock edge as the block's own registers see it. The reference is the register
of the top that is nearest the mean arrival of the top's own registers, which is the ``cre_top, own`` row of the
clock table for clk_core and the clk_reg and tck rows for the others. The budgets therefore hold as written when
the neighbours' flops are clocked at that mean insertion. For example, at the slow corner a residual word must
reach res0_data within 2.54 + 3.3 = 5.84 ns of the clk_core edge at the block's pin, and tap_data is
stable from 3.7 ns before the next edge at the block's registers.

The table gives the share outside the block and the share left inside, in ns, as constraints/cre_top.sdc sets
them. The budgets are the same for
inputs and outputs of a group. bist has the budgets of func, and capture those of shift, because the constraints
give them the same. The 0.25 ns of setup uncertainty comes out of the inside share. Every minimum delay is 0, so
the block takes an input that changes right at the clock edge, and an output changes no earlier than the edge.

==================  ==================================  ========  ====================  ====================
Group               Ports                               Clock     func, bist:           shift, capture:
                                                                  period, outside,      period, outside,
                                                                  inside                inside
==================  ==================================  ========  ====================  ====================
Residual streams    res<a>_valid, _first, _tag, _data   clk_core  8.138, 3.3, 4.838     40, 16.0, 24.0
                    in, res<a>_ready out
Tap port            tap_ready in, tap_valid and         clk_core  8.138, 3.7, 4.438     40, 16.0, 24.0
                    tap_data out
Register port       reg_req, reg_write, reg_addr,       clk_reg   32.552, 16.0, 16.552  40, 16.0, 24.0
                    reg_wdata in, reg_ack and
                    reg_rdata out
Scan                scan_mode, scan_en, scan_in in,     clk_core  8.138, 3.255, 4.883   40, 16.0, 24.0
                    scan_out out
TAP                 tms, tdi, trst_n in, tdo out        tck       50, 25.0, 25.0        50, 25.0, 25.0
Resets              rst_core_n, rst_reg_n               none      8.0 ns to the         40, 16.0, 24.0
                                                                  synchronizers, no     against clk_core,
                                                                  removal check         clk_reg
==================  ==================================  ========  ====================  ====================

The scan ports carry nothing in func and bist, so they keep their shift share (0.4 of the period) there. In shift
and capture the reset synchronizers pass rst_core_n and rst_reg_n straight through, so these are timed like data
against clk_core and clk_reg. trst_n releases the TAP directly and is timed against tck in every mode, with its
recovery and removal checked. The inputs are taken as driven by sg13g2_buf_2, and the outputs load 20 fF (50 fF
on the tap port).

Power
-----

The block has one supply, VDD at 1.2 V, with VDDARRAY of every SRAM joined to it inside the block. Each rail (VDD
and VSS) carries the block's whole current. The sign-off figures are for the testbench's workload run at the
typical corner, counted over its pass alone, from the first residual word to the last tap. That is the block's
sustained load, since passes follow each other back to back in operation. The bring-up and table loading around
the pass are left out, and with them the whole run's average came to 105.5 mW (release 1.0).

=================================  ==========  =========  ===================================================
Level                              Power (mW)  Rail (mA)  Source
=================================  ==========  =========  ===================================================
cre_antenna, each                  63.3        52.8       sign-off's power check, partition, release 1.5
                                                          (layout run 41)
cre_top, own cells                 19.6        16.3       sign-off's power check, top, release 1.5 (layout
                                                          run 45)
block                              272.9       227.4      the same run, the top's own cells and four
                                                          partitions
=================================  ==========  =========  ===================================================

On the pass each bank draws 7.9 mW in sign-off's count, which at the 68.9 pJ that a read costs in the kit's
typical SRAM model is a read in 93% of the cycles, as back-to-back passes with all 192 fingers need.

Memory BIST and scan shift have no sign-off figure, so they are estimated with the layout tool's report_power on
the routed databases at the typical corner (scripts/power_modes.tcl, one session a level and mode). In BIST every
SRAM does one March C- operation a cycle at 122.88 MHz, half of them writes, the BIST engines' registers move
on a tenth of the cycles and every other register holds. In shift every scan flop moves on half of the 40 ns
cycles, as with a random pattern, the clock gates are open, and the SRAMs are off. All three clocks run in both.
The partitions are measured on their own database and counted four times.

.. include:: generated/power_modes.rst

The power analysis takes the enables of a macro as independent of each other. For BIST the read enable is
therefore set high throughout, so each write counts as a read and write, and the SRAMs' share is about 7% high.
BIST draws less than the pass, so the pass is the load to size the supply for.

Every power figure here rests on the kit's SRAM power model, which gives one energy per access at the typical
corner, and the activity of the workload comes from a simulation without cell delays, so glitches are left out.
All of them are estimates.

Static drop
-----------

The requirement is a static drop within 2% of the supply on each rail at 1.25 times the workload's power. The
drops of the two levels add, so the 2% is shared equally, 1.0% to the top's grid and 1.0% to the partition's.
Drop scales with current, so each level's limit at the workload's own power is 0.8%, which is what sign-off
checks at each level. Sign-off feeds each rail from ideal sources at the feed points given below.

=====  ===============  ===============  =================  ===================
Rail   cre_antenna      cre_top          Sum, at workload   Sum, at 1.25 times
=====  ===============  ===============  =================  ===================
VDD    0.16% (1.87 mV)  0.60% (7.26 mV)  0.76%              0.95% of 2%
VSS    0.24% (2.89 mV)  0.60% (7.18 mV)  0.84%              1.05% of 2%
=====  ===============  ===============  =================  ===================

Both levels' figures come from the ir checks of the release runs (layout run 41), at the pass's power
and with the top fed at its six taps a rail. They rest on the power above, so they are estimates as well. The
worst point of both rails at the top is in an end partition (u_ant0 or u_ant3), which is fed from one channel
only. The 2% belongs to the block. The chip's own drop from its supply to the taps comes on top and must be
budgeted by the chip. Scaled by current, BIST takes the top to about 0.53% and the partition to about 0.19%,
below the pass's figures.

The supply straps are horizontal TopMetal2 straps, 15 um wide, alternating VSS and VDD with centres 25 um apart,
that run the whole length of the die. TopMetal2 is the kit's top metal and the abstract blocks it everywhere but
at the pins, so the chip joins the block at its edges. Each rail has six taps, one on each long edge in each of
the three channels between the partitions. A tap is the end of a 19.3 um TopMetal2 stub that runs 200 um in from
the edge along the rail's own TopMetal1 strap in the channel (VSS on the west, VDD on the east, 24.3 um apart
centre to centre and 5 um apart edge to edge), and is a pin 2 um deep at the edge. The chip must join all six taps of each rail, for example
with a TopMetal2 stub from each to a supply ring or strap along the long edges. Sign-off feeds each rail at
exactly these six points, 1 um inside the edge (the pin table lists them), and the drop above holds for that
feed. The abstract's supply pins are these taps and the pieces of the outermost strap of each long edge. The
other straps also run out to the west and east edges, but they are not pins there.

Metal fill
----------

The block is delivered without metal fill. The flow places only filler cells, so the chip's fill must cover the
block as it covers the rest of the die. The coverage of the block's own metal, from the final GDS of the top:

.. include:: generated/metal_density.rst

Every layer but TopMetal2 is below the kit's global minimum, so the chip's fill must add metal over the block on
Metal1 to TopMetal1. No area of the block asks to be kept clear. The kit's SRAM layouts (libs.ref/sg13g2_sram/gds)
carry no no-fill or NoMetFiller shapes, their datasheets (libs.ref/sg13g2_sram/doc, Physical Layout) say only that
the macros use metal up to Metal4, and the kit's metal fill scripts
(libs.tech/klayout/tech/macros/sg13g2_filler_Metal.lym and sg13g2_filler_TopMetal.lym) exclude the no-fill, slit,
TRANS and NoMetFiller layers but not the SRAM marker. If the chip's flow keeps fill off the macros, SRAM.drawing
marks them. The block's timing was extracted without fill, so it must be timed again with the chip's fill in place.

Changes in release 1.5
----------------------

Release 1.5 changes how the register port and the TAP see a core reset, and its top is laid out again from its
RTL (layout run 45). The partitions are release 1.3's. What the chip sees:

* A register request that has not been acknowledged when ``rst_core_n`` asserts is performed again after the
  release, and ``reg_ack`` stays low until then (Interfaces of rohtang-cre, section Resets). In release 1.4
  ``reg_ack`` could rise during the core reset for a request that the reset had cut, and the request was not
  performed again, so a CONTROL write was lost and a cut table write left the staged entry in the table.
* MBIST_STAT reads done as 0 from the assertion of ``rst_core_n``. In release 1.4 a Capture-DR within two tck
  edges of the assertion could read done as 1 with the fail bits already cleared.
* ``rst_core_n`` also reaches a reset synchronizer on clk_reg and, outside scan_mode, one on tck. Its recovery
  keeps the 8 ns bound in func and bist, and in shift and capture it is timed like data, as before.
* The pin placement follows the new netlist, so the pins of the south edge's middle group (tap port, clk_core,
  rst_core_n) and of the west edge (register port, scan, TAP) sit at new positions within their groups, on the
  same edges and layers (doc/generated/cre_top_pins.rst). The outline, supply taps, clocks, modes and port
  budgets do not change.

Changes in release 1.4
----------------------

Release 1.4 adds antenna take-out (Interfaces of rohtang-cre, section Antenna take-out), makes the refined tap
the path's gain at its delay (rohtang-cre specification, section Tap update) and gives trst_n half a TCK period
outside in every mode. Its top is laid out anew, and its partitions are release 1.3's. What the chip sees:

* CONTROL (0x004) bits 7:4 are ``antenna_off[3:0]``, read-write, cleared by core reset. Software that writes
  0x1 sees no change.
* ``res<a>_ready`` of an antenna that is out is held high by a top register outside core reset, during BIST
  too, and the port takes every word. An antenna put back holds ``res<a>_ready`` low while ``res<a>_first`` is
  high, until it comes back in. That makes one combinational path through the block, from ``res<a>_first`` to
  ``res<a>_ready``, within the two 3.3 ns budgets of the residual port; release 1.3 has no such path.
* A refined tap at tau mod 4 = 1 or 3 is 128/125 of release 1.3's, and at tau mod 4 = 2 it is 128/115 of it, so
  a regenerator that uses the tap at tau removes the whole path.
* trst_n has 25 ns outside in every mode (16 ns in shift and capture in release 1.3).
* Pins, outline, supply taps, clocks and modes do not change. The partitions and their views are release 1.3's,
  and an antenna that is out still draws its power.

Test modes
----------

=======  =========  =======  =====================================================================
Mode     scan_mode  scan_en  Clocks
=======  =========  =======  =====================================================================
func     0          0        clk_core 122.88 MHz, clk_reg 30.72 MHz, tck 20 MHz, all asynchronous
bist     0          0        as func, with BIST started through the TAP
shift    1          1        one tester clock at 40 ns (25 MHz) on both clk_core and clk_reg, in
                             phase, and tck at 50 ns, asynchronous
capture  1          0        as shift
=======  =========  =======  =====================================================================

Scan
~~~~

Every flop on clk_core and clk_reg is a scan flop, in 16 chains from scan_in[i] to scan_out[i] on the west edge.
Chain i runs through a first segment of the top's flops, partition i div 4 and a second segment of the top's
flops, and starts and ends on a rising-edge clk_core flop. The chains hold 772 or 773 flops and 36 lockup latches
in all (the scan chain report). The TAP's flops are not on the chains, so the TAP works in every
mode.

In shift and capture the tester's one clock must reach clk_core and clk_reg in phase, because the two domains
are timed as one synchronous pair. The chains cross between them through lockup latches, which hold by about half
a tester period (20.0 ns at the fast corner). In capture the functional paths between the domains are live, and
they hold by 0.22 ns and 0.30 ns at the fast corner, so the skew between the two pins must stay well inside 0.22 ns. tck may keep running. The table below gives these figures at both
corners, from the release build.

scan_mode is static. It passes rst_core_n and rst_reg_n straight through their synchronizers, so the tester
controls the resets directly, and it turns the SRAMs off (both enables low, A_BIST_EN low). scan_en is 1 while
shifting and 0 for the capture cycle, and the clock gates are open while it is 1. The constraints hold scan_en
constant within each mode, so its switching is not covered by sign-off. At the slow corner it reaches the
top's last scan enable 5.6 ns after it changes at the pin, and a partition's about 10.6 ns after (an estimate:
5.1 ns to the partition's pin in the top, 5.5 ns inside it from the partition's own database). One tester period
of 40 ns between the last shift edge and the capture edge is therefore ample.

.. include:: generated/test_timing.rst

The SRAMs are off in capture, so the flops behind their outputs capture unknown values. The shift check on the
final netlist found 2,240 unknown bits at shift-out after its capture (release 1.5), and the tester must mask
them.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all 19 SRAMs at once (the 16 banks and the three tables), at clk_core's full rate, and is
started and read through the TAP. The TAP follows IEEE Standard Test Access Port and Boundary-Scan Architecture
(IEEE 1149.1) with a 4-bit instruction register that captures
0001.

===========  ====  ==========================================================================
Instruction  Code  Data register
===========  ====  ==========================================================================
IDCODE       0001  32 bits, 0x00000001 until the chip assigns a number (a constant of the TAP)
MBIST_CTRL   1000  1 bit, run, written at Update-DR
MBIST_STAT   1001  20 bits: bit 0 done, bits 19:1 fail per macro, valid while done is 1
BYPASS       1111  1 bit, also selected by every other code
===========  ====  ==========================================================================

==========  ==========================================================
MBIST_STAT  Macro
==========  ==========================================================
1 to 4      partition 0, banks 0 to 3
5 to 8      partition 1, banks 0 to 3
9 to 12     partition 2, banks 0 to 3
13 to 16    partition 3, banks 0 to 3
17          user table
18          first finger SRAM (finger entry bits 63:0)
19          second finger SRAM (finger entry bits 127:64)
==========  ==========================================================

A BIST run goes as follows:

1. Reset the TAP, with trst_n or with five tck edges with tms high, and keep clk_core running. BIST may be asked
   for in a pass. The scheduler then issues no further finger, sends the taps in flight (the regenerator must
   take them) and abandons the pass. res_ready stays low while BIST runs.
2. Load MBIST_CTRL into the instruction register, shift a 1 into its data register and pass Update-DR. The
   request crosses into clk_core.
3. Wait. With no pass running, done rises within 5,320 clk_core cycles of that Update-DR (43.3 us, 866 tck
   periods at 20 MHz). The testbench's BIST run takes 5,155 cycles on the RTL and on the final netlists of
   release 1.5.
4. Load MBIST_STAT and read its 20 bits, done first. Read again until done is 1. The fail bits are then valid.
5. Load MBIST_CTRL and write run = 0. done falls.
6. BIST has overwritten every macro and emptied the windows. The host rewrites the tables through the register
   port and clears STATUS.invalid before the next pass.

TAP reset and TDO
~~~~~~~~~~~~~~~~~

trst_n releases the TAP's controller, instruction register and run bit directly, with no synchronizer. As IEEE
1149.1 asks, tms must be high while trst_n rises. Test-Logic-Reset is then its own next state, so it makes no
difference which tck edge first sees the release, and the TAP takes an access from the first rising edge of tck
after trst_n rises. No further tck edges are needed, and the earlier rule that asked the driver for two more
edges is withdrawn. trst_n alone clears the run bit. A BIST already running finishes, but its result is not kept.

tdo leaves a rising-edge flop at the west edge and settles 3.25 ns after the rising edge of tck at the block's pin
(slow corner, release build; the table under Scan). It carries the bit that a standard TAP drives after the
following falling edge, half a period early, because half a TCK period outside leaves no room inside for a
falling-edge TDO. A standard TAP changes TDO on the falling edge, so the chip must retime the block's tdo where it
leaves the chip. A flop on the falling edge of the chip's TCK takes tdo and drives the TDO pad, whose enable comes
from the chip's own TAP (Shift-IR and Shift-DR). That flop samples 25 ns after the rising edge, about 21.7 ns
after tdo has settled. Inside the chip, a TAP that follows the block in the chain may take tdo straight, on its next
rising edge.

Tables from the build
---------------------

``make integration-tables`` writes every generated table from the routed build named by BUILD (build/ by
default). The clock, power and test-timing tables run the layout tool, one session a corner or mode, with their
logs in build/integration/.

=========================================  ===================================  ====================================
Table in doc/generated/                    Script                               Read from
=========================================  ===================================  ====================================
cre_top_pins.rst, cre_top_pin_list.rst     scripts/pin_table.py                 the top's abstract LEF and the power
                                                                                grid's feed points
cre_antenna_pins.rst                       scripts/pin_table.py                 the partition's abstract LEF
clock_insertion.rst                        scripts/clock_insertion.tcl          final databases and SPEF of both
                                                                                levels, every corner
power_modes.rst                            scripts/power_modes.tcl              final databases and typical SPEF of
                                                                                both levels
metal_density.rst                          scripts/metal_density.py             the top's final GDS, with the kit's
                                                                                layer table and density rules
test_timing.rst                            scripts/test_timing.tcl              final databases and SPEF of both
                                                                                levels, slow and fast, and the
                                                                                constraints written out per mode
=========================================  ===================================  ====================================

Pin list of cre_top
-------------------

.. include:: generated/cre_top_pin_list.rst
