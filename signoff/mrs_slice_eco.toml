# ==========================================================================
# mrs_slice_eco.toml
# Sign-off configuration of the slice after the late change
# ==========================================================================

include = "signoff/mrs_slice.limits.toml"
design  = "designs/mrs_slice_eco.json"

[files]
synth = "build/mrs_slice_eco/synth.v"
odb   = "build/mrs_slice_eco/final.odb"
gds   = "build/mrs_slice_eco/final.gds"

# --------------------------------------------------------------------------
# Start of the change
# --------------------------------------------------------------------------
# The change starts from the frozen slice's final database and keeps its
# outline and every pin in place and order. Placement is not kept whole:
# the patch removes dead gates and the repair resizes a few cells, so it is
# judged by the goal below instead.

[vars]
frozen = "build/mrs_slice"

[frozen]
start = "$frozen/final.odb"
keep  = ["pins", "pin_order", "outline"]

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------
# At least 95% of the frozen instances keep their place. The frozen count is
# the final one less the added cells and plus the removed ones.

[[goal]]
figure = "frozen_kept_pct"
value  = "100 * (1 - (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed))"
min    = 95.0

# The sustained workload and the reference latency stand as before the
# change.

[[goal]]
figure = "bench_throughput_pct"
min    = 99.5

[[goal]]
figure = "bench_ref_latency_cycles"
max    = 21

# --------------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mrs_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrs_slice.shift.sdc"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The slice keeps what the top leaves of each path after its stations and
# the north strip, as derived in the specification.

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["copy_valid", "copy_data", "copy_ready"]
input_ns  = [0.0, 0.43]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = ["spine_valid", "spine_data", "spine_credit", "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
input_ns  = [0.0, 0.49998]
output_ns = [0.0, 0.49998]

[[timing.port]]
name      = ["count_valid", "count_data"]
output_ns = [0.0, 0.49998]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.49998]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.41665]
output_ns = [0.0, 0.41665]

[[timing.port]]
name      = ["scan_in", "scan_out", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
