# ============================================================================
# rsq_slice.toml: sign-off configuration of the reorder slice
# ============================================================================

include  = "signoff/rsq_slice.limits.toml"
design   = "designs/rsq_slice.json"
patience = 2

[files]
synth = "build/rsq_slice/synth.v"
odb   = "build/rsq_slice/results/6_final.odb"
gds   = "build/rsq_slice/results/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["flow/rsq_slice/rsq_slice.sdc"]
vars = { RSQ_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/rsq_slice/rsq_slice.sdc"]
vars = { RSQ_MODE = "shift" }

# Memories

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Port budgets, derived from the top's stations (Haguenau-RSQ Specification,
# section 8.4)

[[timing.port]]
name      = ["rx_valid*", "rx_first*", "rx0_data*", "rx1_data*", "rx2_data*", "rx3_data*", "rx_credit*"]
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["out_*", "slot_*", "cfg_*", "rst_n"]
input_ns  = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name   = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["scan_en"]
modes    = ["func"]
input_ns = [0.0, 0.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [0.0, 5.0]
driver   = "BUFx4_ASAP7_75t_R"

# Slice bench, directed at the release loop's resynchronisation, timers and
# registers from the slice's own ports

[[extra_bench]]
top      = "rsq_slice_tb"
files    = ["tb/rsq_slice_tb.sv"]
plusargs = ["+test=resync_slice", "+test=timers_slice", "+test=config_slice"]
