# ============================================================================
# rsq_top.toml: sign-off configuration of the top level
# ============================================================================

include  = "signoff/rsq_top.limits.toml"
design   = "design.json"
patience = 4

# The slice's hand-off views; the early run in CI takes its placed views
[vars]
slice_views = "build/rsq_slice/views"

[files]
synth = "build/rsq_top/synth.v"
odb   = "build/rsq_top/results/6_final.odb"
gds   = "build/rsq_top/results/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["flow/rsq_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rsq_top/shift.sdc"]

# Memories and the hardened slice

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "rsq_slice"
lef  = "$slice_views/rsq_slice.lef"
gds  = "build/rsq_slice/results/6_final.gds"
lib  = { slow = "$slice_views/rsq_slice_slow.lib", typical = "$slice_views/rsq_slice_typical.lib", fast = "$slice_views/rsq_slice_fast.lib" }

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

# Port budgets that the specification leaves to the project

[[timing.port]]
name      = ["rx*", "tx*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["ingress_*", "egress_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name     = ["rst_n"]
input_ns = [0.0, 0.2]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0
