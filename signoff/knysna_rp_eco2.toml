# Knysna-RP ECO 2 sign-off configuration
include = "signoff/knysna_rp.limits.toml"
name = "knysna_rp-$revision"

# the patched copy that eco/apply.sh writes, whose paths start at the root
design = "build/$revision/src/design.json"

# a flat block of about 95,000 cells with 12 macros
patience = 2

[vars]
revision = "eco2"

[files]
synth = "build/$revision/synth.v"
odb = "build/$revision/final.odb"
gds = "build/$revision/final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["build/$revision/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/$revision/src/constraints/shift.sdc"]

# own simulation models of the kit's memories, with the LEF's pins
[[macro]]
name = "fakeram_256x128"
model = ["build/$revision/src/rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/$revision/src/rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/$revision/src/rtl/macros/fakeregfile_128x64.v"]

# the routed ECO 1 database that the ECO 2 script starts from
# The script places new cells among locked ones and routes them on M2 to M7,
# so the ports, pins, outline, the supply layers above the signal layers and
# every clock tree cell stay as they were. The count's flops, and the two
# pulse flops that feed it, join existing clock leaves.
[frozen]
start = "build/eco1/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_regs.unmatched_count*", "u_matcher.unmatched_pulse*", "u_tokenizer.kind_mismatch_pulse*"]
reason = "ECO 2 adds the 16 flops of UNMATCHED_COUNT and the matcher's and tokenizer's pulse flops that count an unmatched name on existing clock leaves. Synthesis of the frozen RTL removed both pulse flops, because nothing read them. No clock tree cell is added, moved or resized."

# at most 2% of the instances move
[[goal]]
figure = "moved_pct"
value = "100 * cells_moved / placed_cells"
max = 2.0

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

# the scan lockup latch between the clk chain and the reg_clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_8"]
reason = "DLLx1 lockup latch ahead of the reg_clk flops at the end of chain 8, transparent while clk is low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.release_first", "u_core_reset_sync.release_second", "u_regs.u_front.core_caught"]
reason = "rst_n clears the core's release flops and sets the front's catch flop asynchronously; each is followed by clocked stages"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_front_reset_sync.release_first", "u_front_reset_sync.release_second"]
reason = "reg_rst_n clears the front's release flops asynchronously; two retiming flops follow"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level"]
reason = "four-phase request level from the front into the core's two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_level"]
reason = "four-phase acknowledge level from the core into the front's two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_write", "u_regs.request_address", "u_regs.request_data"]
reason = "transfer held by the front from the request until the acknowledge; the core takes it when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "response held by the core from the acknowledge until the next request; the front takes it when the synchronised acknowledge rises"
