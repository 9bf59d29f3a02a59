# Knysna-RP sign-off configuration
include = "signoff/knysna_rp.limits.toml"
name = "knysna_rp-$revision"
design = "design.json"

[vars]
revision = "base"

[files]
synth = "build/$revision/synth.v"
odb = "build/$revision/final.odb"
gds = "build/$revision/final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# own simulation models of the kit's memories, with the LEF's pins
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# scan ports in the functional mode
# The specification budgets the scan ports only in shift. In func they carry
# no data (scan_en is held low), so they are timed within the core cycle with
# a nominal 0.1 ns outside delay, which is what this entry states.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latch are added by the flow after the floorplan"
