# =============================================================================
# cube_router.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/cube_router.limits.toml"
design  = "design.json"

# The shift mode's timing audit took 59 minutes of the 60 that the default
# allows at this size in run signoff-09, and ran out in run signoff-10 with
# other work on the machine; every time-out is doubled.
patience = 6

[files]
synth = "build/flow/cube_router/synth.v"
def   = "build/flow/cube_router/final.def"
gds   = "build/flow/cube_router/final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/cube_router_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cube_router_shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# In functional mode the chain ends carry no data, so only 50 ps are taken
# outside on core_clk.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]

# The tester drives every input between 1 and 3 ns after each scan_clk edge
# and samples every output within 3 ns before the next
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [1.0, 3.0]
output_ns = [0.0, 3.0]

# =============================================================================
# Power
# =============================================================================
# The workload keeps the macro clocks gated most of the time, so each macro
# also carries its full-rate basis, added to the workload's own power. The
# sum is at least the larger of the two, and at least the Liberty figure of
# either macro clocked every cycle.
[power]
macro_mw.fakeram_256x128    = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "cube_link"
lef  = "build/flow/cube_link/cube_link.lef"
gds  = "build/flow/cube_link/final.gds"

[macro.lib]
slow    = "build/flow/cube_link/cube_link_slow.lib"
typical = "build/flow/cube_link/cube_link_typical.lib"
fast    = "build/flow/cube_link/cube_link_fast.lib"

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "raw asynchronous reset pins, each released through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*register_port*request_level*", "*register_port*ack_level*", "*register_port*hold*"]
reason = "register port levels, and the address and data that they announce, each bit through cdc_sync with the data loaded a cycle before its level moves"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched during placement, and functional mode holds scan_en at 0"

# =============================================================================
# Coverage
# =============================================================================
[[coverage.exclude]]
module = "register_port"
text   = ["default: begin"]
reason = "both state machines reset to a named state and move only between named states, so no input reaches the unused codes"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
reason = "each receive reset pin goes straight to its partition, whose reset synchronizers on both sides of the rx FIFO pass the partition's own crossings check"
