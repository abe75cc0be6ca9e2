include = "signoff/cre_top.limits.toml"
design = "designs/cre_top.json"
patience = 3

# Layout runs may keep their databases under another build folder (-D build=PATH).
[vars]
build = "build"

[files]
synth = "$build/cre_top/synth/cre_top.v"
def = "$build/cre_top/final.def"
gds = "$build/cre_top/final.gds"

# Feed points as the power grid step writes them: both ends of every TopMetal2 strap on the west and east
# edges, and the outermost strap of each long edge (VSS south, VDD north) along its length
[power]
sources.VDD = [
  ["TopMetal2", 1.00, 46.34], ["TopMetal2", 6851.96, 46.34], ["TopMetal2", 1.00, 96.34],
  ["TopMetal2", 6851.96, 96.34], ["TopMetal2", 1.00, 146.34], ["TopMetal2", 6851.96, 146.34],
  ["TopMetal2", 1.00, 196.34], ["TopMetal2", 6851.96, 196.34], ["TopMetal2", 1.00, 246.34],
  ["TopMetal2", 6851.96, 246.34], ["TopMetal2", 1.00, 296.34], ["TopMetal2", 6851.96, 296.34],
  ["TopMetal2", 1.00, 346.34], ["TopMetal2", 6851.96, 346.34], ["TopMetal2", 1.00, 396.34],
  ["TopMetal2", 6851.96, 396.34], ["TopMetal2", 1.00, 446.34], ["TopMetal2", 6851.96, 446.34],
  ["TopMetal2", 1.00, 496.34], ["TopMetal2", 6851.96, 496.34], ["TopMetal2", 1.00, 546.34],
  ["TopMetal2", 6851.96, 546.34], ["TopMetal2", 1.00, 596.34], ["TopMetal2", 6851.96, 596.34],
  ["TopMetal2", 1.00, 646.34], ["TopMetal2", 6851.96, 646.34], ["TopMetal2", 1.00, 696.34],
  ["TopMetal2", 6851.96, 696.34], ["TopMetal2", 1.00, 746.34], ["TopMetal2", 6851.96, 746.34],
  ["TopMetal2", 1.00, 796.34], ["TopMetal2", 6851.96, 796.34], ["TopMetal2", 1.00, 846.34],
  ["TopMetal2", 6851.96, 846.34], ["TopMetal2", 1.00, 896.34], ["TopMetal2", 6851.96, 896.34],
  ["TopMetal2", 1.00, 946.34], ["TopMetal2", 6851.96, 946.34], ["TopMetal2", 1.00, 996.34],
  ["TopMetal2", 6851.96, 996.34], ["TopMetal2", 1.00, 1046.34], ["TopMetal2", 6851.96, 1046.34],
  ["TopMetal2", 1.00, 1096.34], ["TopMetal2", 6851.96, 1096.34], ["TopMetal2", 1.00, 1146.34],
  ["TopMetal2", 6851.96, 1146.34], ["TopMetal2", 1.00, 1196.34], ["TopMetal2", 6851.96, 1196.34],
  ["TopMetal2", 1.00, 1246.34], ["TopMetal2", 6851.96, 1246.34], ["TopMetal2", 1.00, 1296.34],
  ["TopMetal2", 6851.96, 1296.34], ["TopMetal2", 1142.16, 1346.34], ["TopMetal2", 3426.48, 1346.34],
  ["TopMetal2", 5710.80, 1346.34], ["TopMetal2", 1.00, 1346.34], ["TopMetal2", 6851.96, 1346.34]
]
sources.VSS = [
  ["TopMetal2", 1142.16, 21.34], ["TopMetal2", 3426.48, 21.34], ["TopMetal2", 5710.80, 21.34],
  ["TopMetal2", 1.00, 21.34], ["TopMetal2", 6851.96, 21.34], ["TopMetal2", 1.00, 71.34],
  ["TopMetal2", 6851.96, 71.34], ["TopMetal2", 1.00, 121.34], ["TopMetal2", 6851.96, 121.34],
  ["TopMetal2", 1.00, 171.34], ["TopMetal2", 6851.96, 171.34], ["TopMetal2", 1.00, 221.34],
  ["TopMetal2", 6851.96, 221.34], ["TopMetal2", 1.00, 271.34], ["TopMetal2", 6851.96, 271.34],
  ["TopMetal2", 1.00, 321.34], ["TopMetal2", 6851.96, 321.34], ["TopMetal2", 1.00, 371.34],
  ["TopMetal2", 6851.96, 371.34], ["TopMetal2", 1.00, 421.34], ["TopMetal2", 6851.96, 421.34],
  ["TopMetal2", 1.00, 471.34], ["TopMetal2", 6851.96, 471.34], ["TopMetal2", 1.00, 521.34],
  ["TopMetal2", 6851.96, 521.34], ["TopMetal2", 1.00, 571.34], ["TopMetal2", 6851.96, 571.34],
  ["TopMetal2", 1.00, 621.34], ["TopMetal2", 6851.96, 621.34], ["TopMetal2", 1.00, 671.34],
  ["TopMetal2", 6851.96, 671.34], ["TopMetal2", 1.00, 721.34], ["TopMetal2", 6851.96, 721.34],
  ["TopMetal2", 1.00, 771.34], ["TopMetal2", 6851.96, 771.34], ["TopMetal2", 1.00, 821.34],
  ["TopMetal2", 6851.96, 821.34], ["TopMetal2", 1.00, 871.34], ["TopMetal2", 6851.96, 871.34],
  ["TopMetal2", 1.00, 921.34], ["TopMetal2", 6851.96, 921.34], ["TopMetal2", 1.00, 971.34],
  ["TopMetal2", 6851.96, 971.34], ["TopMetal2", 1.00, 1021.34], ["TopMetal2", 6851.96, 1021.34],
  ["TopMetal2", 1.00, 1071.34], ["TopMetal2", 6851.96, 1071.34], ["TopMetal2", 1.00, 1121.34],
  ["TopMetal2", 6851.96, 1121.34], ["TopMetal2", 1.00, 1171.34], ["TopMetal2", 6851.96, 1171.34],
  ["TopMetal2", 1.00, 1221.34], ["TopMetal2", 6851.96, 1221.34], ["TopMetal2", 1.00, 1271.34],
  ["TopMetal2", 6851.96, 1271.34], ["TopMetal2", 1.00, 1321.34], ["TopMetal2", 6851.96, 1321.34]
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

# TAP reset outside the scan modes: the TAP's driver raises it between tck edges with TMS high, as it
# changes TMS
[[timing.port]]
name = "trst_n"
modes = ["func", "bist"]
input_ns = [0.0, 25.0]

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
