include = "signoff/cre_antenna.limits.toml"
design = "designs/cre_antenna.json"

# Layout runs may keep their databases under another build folder (-D build=PATH).
[vars]
build = "build"

[files]
synth = "$build/cre_antenna/synth/cre_antenna.v"
def = "$build/cre_antenna/final.def"
gds = "$build/cre_antenna/final.gds"

# Power on the workload run's pass alone, the block's sustained full-rate load, without the
# bring-up and table set-up around it
[power]
from_ns = "pass_start_ns"
to_ns = "pass_end_ns"

# Modes: one constraints file, which reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/cre_antenna.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cre_antenna.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_antenna.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cre_antenna.sdc"]

# Port budgets outside the partition
[[timing.port]]
name = "res_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["bc_*", "win_*", "corr_*", "mbist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.255]
output_ns = [0.0, 3.255]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Window banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's tables, which the top's bench instantiates around the partition
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and lockup latches are put in by the layout after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "core reset from the pin, asserted asynchronously and released by the partition's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift", "capture"]
reason = "in scan_mode the reset synchronizer passes the reset straight through, and the tester times it like data"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test mode select, set before the tester starts the clocks and held for the whole mode"
