Integration notes for rohtang-cre
=================================

These notes are for the chip team that places ``cre_top`` between the canceller and the regenerator. The ports
and registers are specified in Interfaces of rohtang-cre, and the architecture in the rohtang-cre specification.

Hand-off views
--------------

``make handoff`` builds, for each level, the GDS, the abstract LEF, the netlist, the SPEF of each corner and the
constraints, and for the partition its Liberty views at the slow, typical and fast corners. The views land in
build/handoff/LEVEL/. The chip needs only those of ``cre_top``; the partition's are there for flat timing.

Placement and pins
------------------

The block is 5:1, so it lies along the canceller with the residual ports on its north edge and the tap port at
the centre of its south edge, facing the regenerator. The register port, the TAP, the scan ports, clk_reg and
rst_reg_n are on the west edge; clk_core and rst_core_n at the centre of the south edge. Each res<a> group sits
straight above partition a.

Clocks and resets
-----------------

clk_core (122.88 MHz), clk_reg (30.72 MHz) and tck (20 MHz) are asynchronous to each other in functional use. In
scan shift and capture the tester must drive clk_core and clk_reg in phase from one source at 25 MHz, because
the chains cross between them through lockup latches that are timed as synchronous. Each reset is asynchronous
and is synchronized inside; in scan_mode the synchronizers pass the reset straight through.

Port budgets
------------

The block's constraints leave outside: 3.3 ns on the residual streams in both directions, 3.7 ns on the tap
port in both directions (ready comes back from the same neighbour), 16 ns on the register port, half a TCK
period (25 ns) on the TAP, and 16 ns on every port in shift and capture. Port drivers are taken as sg13g2_buf_2
with 20 fF of load, and 50 fF on the tap port.

TAP and the chip's JTAG chain
-----------------------------

tdo leaves a rising-edge flop at the west edge and is timed against the rising edge of tck, because half a TCK
period outside leaves no room inside with a falling-edge TDO. The chip's own TDO pin stage must therefore retime
the chain's output to the falling edge of TCK, as IEEE 1149.1 requires at the chip's pins. After trst_n rises the
controller stays in Test-Logic-Reset for two tck edges, which a standard driver covers by holding TMS high.

Scan and BIST
-------------

There are 16 scan chains, scan_in[i] to scan_out[i]. Each starts and ends on the top's rising-edge flops and
passes through partition i div 4; their lengths and lockup latches are listed in the chain report that the
layout flow writes. The TAP's flops are not on the chains, so the TAP works in every mode.

Memory BIST is started through the TAP (instruction MBIST_CTRL, run = 1) from idle, takes about 5,200 clk_core
cycles, and gives one fail bit per macro in MBIST_STAT. It overwrites all 19 macros, so the host must rewrite the
tables and clear STATUS.invalid afterwards.

Power
-----

Each rail (VDD and VSS) is fed by six taps on TopMetal2, three along each long edge at one sixth, one half and
five sixths of the length. VDDARRAY of every SRAM is joined to VDD inside the block. The static drop budget is
0.8% of the supply for each level at the workload's power, so the chip's grid must feed the taps with its own
drop kept apart.
