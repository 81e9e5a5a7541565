include = "signoff/elmshorn_snf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/elmshorn_snf/synth/synth.v"
def = "build/elmshorn_snf/final/final.def"
gds = "build/elmshorn_snf/final/final.gds"

# The functional ports keep their budgets in shift mode.
[[timing.port]]
name = "sensor_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "spike_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports: 200 ps outside each way, pending a budget from the chip's
# test plan.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Port electrical of the specification's budgets table: every port is
# driven by a BUFx4 and loaded with 10 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/elmshorn_snf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elmshorn_snf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "snf_core"
lef = "build/snf_core/views/snf_core.lef"
gds = "build/snf_core/final/final.gds"
lib = { slow = "build/snf_core/views/snf_core_slow.lib", typical = "build/snf_core/views/snf_core_typical.lib", fast = "build/snf_core/views/snf_core_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is synchronised by two flops in its own domain, and the APB side also synchronises rst_n"
