# ==========================================================================
# mrs_eco.toml
# Sign-off configuration of the top with the late change slice
# ==========================================================================

include = ["signoff/mrs.limits.toml", "signoff/mrs.power.toml"]
design  = "design_eco.json"

# Views and GDS of the slice after the late change
[vars]
slice_views = "build/mrs_slice_eco/views"
slice_gds   = "build/mrs_slice_eco/final.gds"

[files]
synth = "build/mrs/synth.v"
odb   = "build/mrs/final.odb"
gds   = "build/mrs_eco/final.gds"   # the top's layout with the changed slice, make mrs_eco-gds

# --------------------------------------------------------------------------
# Memories and the hardened slice
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name   = "mrs_slice"
lef    = "$slice_views/mrs_slice.lef"
gds    = "$slice_gds"
lib    = { slow = "$slice_views/mrs_slice_slow.lib", fast = "$slice_views/mrs_slice_fast.lib", typical = "$slice_views/mrs_slice_typical.lib" }
report = "build/signoff/mrs_slice_eco/report.json"   # the changed slice's own run

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mrs.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrs.shift.sdc"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_slice_0/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis; the chains enter slice 0 from the top's last core flops instead of the scan_in ports, and with scan_en low the slice ignores its scan inputs"

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_csr_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each sampled by its own three-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.request", "u_csr_core.ack", "u_csr_core.busy"]
reason = "request, acknowledge and busy levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.request_write", "u_csr_port.request_addr", "u_csr_port.request_wdata", "u_csr_core.rdata"]
reason = "held by the handshake and loaded only after the synchronized request or acknowledge"
