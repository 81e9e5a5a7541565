include = "signoff/snf_core.limits.toml"
design = "designs/snf_core.json"
patience = 2

[files]
synth = "build/snf_core/synth/synth.v"
def = "build/snf_core/final/final.def"
gds = "build/snf_core/final/final.gds"

# Power is taken over the workload's steps, the window that the port
# monitor prints for the workload run (Specification, section Power
# windows); make power-windows holds these times to it.
[power]
from_ns = 623409
to_ns = 626496

# Power over the steps at least 15% below release 1.2's 86.296 mW, from the
# partition's power run over the same window on release 1.2's layout. Run
# record 2026-12-23, release 1.3 power.
[[goal]]
figure = "power_mw"
max = 73.35

# Partition port budgets, derived in the specification's Budgets section from
# the top's timing. A partition's budgets are its own, so they stand here.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/snf_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snf_core_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# The committed views equal those that make handoff-views writes from this
# build.
[[rebuilt]]
committed = "views/snf_core/*"
built = "build/handoff_views/snf_core/*"

# starved match queue, caught by the arbitration run
[[fault]]
patch = "tests/faults/starved_queue_17.patch"
fails = "bench"

# arbiter that passes over every lower queue while queue 19 requests, caught
# by the arbitration run's steps with a flood from one queue
[[fault]]
patch = "tests/faults/passed_over_below_19.patch"
fails = "bench"

# the same arbiter fault in bank 1 alone, caught only by bank 1's
# single-queue flood pair of the arbitration run
[[fault]]
patch = "tests/faults/passed_over_below_19_bank1.patch"
fails = "bench"
