# =============================================================================
# cube_link.toml : sign-off configuration of the link partition
# =============================================================================

include = "signoff/cube_link.limits.toml"
design  = "designs/cube_link.json"

[files]
synth = "build/flow/cube_link/synth.v"
def   = "build/flow/cube_link/final.def"
gds   = "build/flow/cube_link/final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/cube_link_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cube_link_shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# South ports: registered at the far end in the top, so the partition keeps
# 40% of the core_clk period and the delay outside is 0.6 x 0.9375 ns.
[[timing.port]]
name      = ["req_valid", "req_flit", "req_ready", "rsp_valid", "rsp_flit", "rsp_ready",
             "rb_*", "reg_*", "core_reset"]
modes     = ["func"]
input_ns  = [0.0, 0.5625]
output_ns = [0.0, 0.5625]

# The receive lanes face the top's own pins across the partition's north
# edge, so they keep the top's window. It counts from the edge at the rx_clk
# pin, which the SDC names as the reference.
[[timing.port]]
name       = ["rx_data"]
modes      = ["func"]
input_ns   = [0.200, 0.2687]
both_edges = true

# In functional mode the chain ends carry no data, so only 50 ps are taken
# outside on core_clk.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]

# The tester drives and samples every port on scan_clk
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# =============================================================================
# Macros
# =============================================================================
# The SRAMs stand at the top. They are named here for the top's testbench,
# which tests the partition where it stands.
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

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "reset"
from   = ["rx_rst_n", "*clear_request*", "*write_reset*"]
modes  = ["func"]
reason = "raw receive reset, and the FIFO clear carried from each side into the other, each through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*rx_fifo*gray*"]
reason = "receive FIFO write and read pointers, Gray-coded into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["*toggle*", "*slip_manual*", "*trained*"]
reason = "deskew control: train, slip and phase toggles, SLIP_MANUAL and the trained level, each through cdc_sync"

[[crossing]]
scheme = "static"
from   = ["*slip_stored*", "*offset_stored*"]
reason = "stored slips and boundary offset, static while the slip toggle that announces them settles"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_deskew.slip", "u_rx_deskew.offset"]
reason = "trained slips and boundary offset read back to the core side, each bit through a cdc_sync one flop longer than trained's and kept only while the synchronized trained level is high, so slips cleared with trained are never kept"

[[crossing]]
scheme = "qualified"
from   = ["*rx_fifo*entry*"]
reason = "receive FIFO words, read only once the synchronized write pointer shows them"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched during placement, and functional mode holds scan_en at 0"
