include = "signoff/elmshorn_snf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/elmshorn_snf/synth/synth.v"
def = "build/elmshorn_snf/final/final.def"
gds = "build/elmshorn_snf/final/final.gds"

# Power is taken over the workload's steps, the window that the port
# monitor prints for the workload run (Specification, section Power
# windows); make power-windows holds these times to it.
[power]
from_ns = 623409
to_ns = 626496

# Power over the steps at least 15% below release 1.2's 359.484 mW, from the
# first revision's power run over the same window on release 1.2's layout
# (elmshorn_snf_fix, with each partition's run of that window). Run record
# 2026-12-23, release 1.3 power.
[[goal]]
figure = "power_mw"
max = 305.56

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

# Ports that the interface leaves unread or fixed (Interface, sections
# Sensor stream, Spike stream and APB port).
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address of a word register: bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["sensor_tdata[14]", "sensor_tdata[30]"]
reason = "each sensor event is {valid, 1'b0, source[13:0]}: the zero bit of each event slot is not read"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts on apb_psel in the setup phase and apb_pready rises three pclk cycles later at the earliest, always in the access phase, so the phase is known without apb_penable"

[[allow]]
what = "constant_output"
names = ["spike_tdata[10]", "spike_tdata[11]", "spike_tdata[12]", "spike_tdata[13]", "spike_tdata[14]"]
reason = "a spike word is the 10-bit neuron number and the no-spike flag in bit 15; bits 14:10 are zero"

# The APB bridge's four-phase handshake (Specification, section Clocking and test).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_apb_target.acknowledge"]
reason = "request and acknowledge are levels, each taken by two flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_address", "u_apb_slave.request_data"]
reason = "held from before the request rises until the acknowledge has fallen; the core side takes them on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_target.response_error", "u_apb_target.response_data"]
reason = "held from before the acknowledge rises until the next request; the pclk side takes them on its synchronised acknowledge"

# STATUS.DROPPED faults, which the bench catches at its STATUS reads
[[fault]]
patch = "tests/faults/dropped_overflow_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dropped_drop_beats_clear.patch"
fails = "bench"

# The committed views equal those that make handoff-views writes from this
# build.
[[rebuilt]]
committed = "views/elmshorn_snf/*"
built = "build/handoff_views/elmshorn_snf/*"
