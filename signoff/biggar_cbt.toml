# ----------------------------------------------------------------------------
# biggar_cbt.toml - sign-off configuration of the top level
# ----------------------------------------------------------------------------

include  = ["signoff/biggar_cbt.limits.toml", "signoff/biggar_cbt.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/biggar_cbt/1_synth.v"
odb   = "build/biggar_cbt/11_final.odb"
gds   = "build/biggar_cbt/11_final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/model/fakeram7_64x256.sv"]

[[macro]]
name = "cbt_slice"
lef  = "build/cbt_slice/views/cbt_slice.lef"
gds  = "build/cbt_slice/11_final.gds"
lib  = { slow = "build/cbt_slice/views/cbt_slice_slow.lib", fast = "build/cbt_slice/views/cbt_slice_fast.lib", typical = "build/cbt_slice/views/cbt_slice_typical.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/biggar_cbt.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/biggar_cbt.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; the RTL ties scan_out low"

# Scan ports in functional mode, where no receiver samples them: timed with
# a tenth of the period outside, so that every endpoint stays constrained
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.1067]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.1067]
