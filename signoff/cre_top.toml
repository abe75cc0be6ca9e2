include = "signoff/cre_top.limits.toml"
design = "designs/cre_top.json"
# The kit's extra DRC rules take up to two hours a part on one core on this 9.4 mm2 die, so every
# time-out is tripled.
patience = 3

# Layout runs may keep their databases under another build folder (-D build=PATH).
[vars]
build = "build"

[files]
synth = "$build/cre_top/synth/cre_top.v"
def = "$build/cre_top/final.def"
gds = "$build/cre_top/final.gds"

# Power on the workload run's pass alone, the block's sustained full-rate load, without the
# bring-up and table set-up around it. Feed points as the power grid step writes them: the six
# taps of each rail, three along each long edge, where the rail's TopMetal2 spines in the
# channels between the partitions meet the die edges.
[power]
from_ns = "pass_start_ns"
to_ns = "pass_end_ns"
sources.VDD = [
  ["TopMetal2", 1718.07, 1.00], ["TopMetal2", 3438.39, 1.00], ["TopMetal2", 5158.71, 1.00],
  ["TopMetal2", 1718.07, 1369.59], ["TopMetal2", 3438.39, 1369.59], ["TopMetal2", 5158.71, 1369.59]
]
sources.VSS = [
  ["TopMetal2", 1693.77, 1.00], ["TopMetal2", 3414.09, 1.00], ["TopMetal2", 5134.41, 1.00],
  ["TopMetal2", 1693.77, 1369.59], ["TopMetal2", 3414.09, 1369.59], ["TopMetal2", 5134.41, 1369.59]
]

# Modes: one constraints file, which reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/cre_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cre_top.sdc"]

[[allow]]
what = "constant_output"
names = ["tap_data[127]"]
reason = "bit 127 of the tap word is defined as 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk_core and clk_reg, or between a partition and the top"

# Scan ports in func and bist, which keep their shift share of the period
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.255]
output_ns = [0.0, 3.255]

# Partitions, hardened
[[macro]]
name = "cre_antenna"
lef = "$build/cre_antenna/abstract/cre_antenna.lef"
gds = "$build/cre_antenna/final.gds"
lib = { slow = "$build/cre_antenna/abstract/cre_antenna_slow.lib", typical = "$build/cre_antenna/abstract/cre_antenna_typ.lib", fast = "$build/cre_antenna/abstract/cre_antenna_fast.lib" }
report = "$build/signoff/cre_antenna/report.json"

# Window banks inside the partitions, user table and finger tables
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and lockup latches are put in by the layout after the floorplan"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_ant*.rst_core_n"]
reason = "each partition takes the raw core reset and synchronizes it itself, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "resets from the pins, asserted asynchronously and released by a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "in scan_mode the reset synchronizers pass each reset straight through, and the tester times it like data"

# Register port, clk_reg to clk_core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.host_req", "u_registers.core_ack"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_registers.host_write", "u_registers.host_addr", "u_registers.host_wdata", "u_registers.core_rdata"]
reason = "request fields held while the request is up, and read data held while the acknowledge is up"

# BIST handshake, tck to clk_core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag.bist_run", "u_mbist_top.bist_done"]
reason = "four-phase BIST run and done levels between the TAP and the BIST sequencer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_top.bist_fail"]
reason = "fail bits held with done, and read by the TAP only while its synchronized done is 1"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test mode select, set before the tester starts the clocks and held for the whole mode"
