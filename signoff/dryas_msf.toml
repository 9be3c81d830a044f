# ==============================================================================
# dryas_msf.toml : sign-off configuration of the flat block
# ==============================================================================

include = "signoff/dryas_msf.limits.toml"
design  = "design.json"

# The flat block holds about 150,000 cells after the tree and repair, about
# three times the planned size, so every tool's time-out is tripled.
patience = 3

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name = "fakeram_256x128"

# The kit ships an empty stub for this one and register file models with
# other pin names, so these three use the project's behavioural models.
[[macro]]
name  = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

# ==============================================================================
# Clock domain crossings
# ==============================================================================

# Crossing FIFO pointers and the flush handshake. Synthesis keeps one flop
# for the top bit of each binary and Gray pointer pair, so the names cover both.
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.data_wptr*_reg", "u_fifo.addr_wptr*_reg", "u_fifo.flush_req_reg"]
reason = "Gray write pointers and the flush request, each into a two-flop synchronizer on clu_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.data_rptr*_reg", "u_fifo.addr_rptr*_reg", "u_fifo.flush_ack_reg"]
reason = "Gray read pointers and the flush acknowledge, each into a two-flop synchronizer on fab_clk"

# Cluster reset seen by the fabric side
[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_clu.stable_reg"]
reason = "the synchronized cluster reset, a level that the fabric side samples through two flops to start a flush"

# Register access handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.clu_req_reg", "u_clu_regs.ack_reg"]
reason = "four-phase request and acknowledge between the AHB slave and the cluster registers"

# Data held stable for the handshakes
[[crossing]]
scheme = "qualified"
from   = ["u_ahb.clu_write_reg", "u_ahb.clu_addr[*]_reg", "u_ahb.clu_wdata[*]_reg"]
reason = "access fields are loaded before the request rises and held until it falls, and are used only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_clu_regs.rdata[*]_reg"]
reason = "read data is loaded before the acknowledge rises, and the AHB slave takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.flush_line_rptr[*]_reg"]
reason = "the recorded line read pointer is written before the flush acknowledge rises and held until the next flush, and is read only on the synchronized acknowledge"

# Test controller inputs
[[crossing]]
scheme = "static"
from   = ["occ_two_pulse", "occ_clu_sel"]
reason = "capture settings from the test controller, set during shift and held through capture while the pulse counters are cleared"

# Resets
[[crossing]]
scheme = "reset"
from   = ["fab_rst_n", "clu_rst_n"]
modes  = ["func"]
reason = "each reset clears only the first flop of a two-flop synchronizer in its own domain, so the domain enters and leaves reset on its own clock edges"

# In test mode the reset synchronizers are bypassed by the raw reset ports,
# which the tester holds steady around every capture.
[[crossing]]
scheme = "other"
from   = ["fab_rst_n", "clu_rst_n"]
modes  = ["shift", "capture"]
reason = "test mode takes each domain reset straight from its port, held by the tester during shift and capture"

# ==============================================================================
# Inserted logic
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched in the placed database"

# ==============================================================================
# Structure
# ==============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and ignores IDLE and BUSY, which ahb_htrans[1] alone tells apart"

# ==============================================================================
# Power
# ==============================================================================

[power]
workload = "test=workload"

# ==============================================================================
# Coverage
# ==============================================================================

[[coverage.exclude]]
module = "msf_ahb"
text   = ["default: begin"]
reason = "the state register is reset to S_RESET and takes only the six assigned codes after it, so no input leads to codes 6 and 7"
