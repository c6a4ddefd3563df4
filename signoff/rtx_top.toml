include = ["signoff/rtx_top.limits.toml", "signoff/rtx_top.power.toml"]
design = "designs/rtx_top.json"
# The constraints audit takes about two hours a mode on one thread at this size, at
# the edge of a doubled time-out, so every time-out is multiplied by four
patience = 4

# Netlist and layout of the flow
[files]
synth = "build/rtx_top/synth.v"
def = "build/rtx_top/finish.def"
gds = "build/rtx_top/rtx_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rtx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtx_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rtx_top_mbist.sdc"]

# Port budgets beyond the specification's
# Scan data in the functional modes carries nothing and has no outside delay; in scan
# shift at 100 MHz every port keeps at least the intake's functional budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains, the scan enable's buffer tree and the inferred clock gates' test enables are added after the floorplan"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave decodes every beat of a burst as a single word transfer, so the burst, protection and lock qualifiers are ignored, and htrans[0] only tells BUSY from IDLE and SEQ from NONSEQ, which are served alike"

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request", "u_cfg_bridge.acknowledge", "u_cfg_bridge.core_ready", "u_clock_ctrl.clock_on", "u_ahb_regs.sleep_enable"]
reason = "handshake and status bits, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice*.irq"]
reason = "each slice's interrupt is a level from a register in the slice, brought to hclk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.fabric_addr", "u_ahb_regs.fabric_region", "u_ahb_regs.fabric_write", "u_ahb_regs.fabric_wdata", "u_cfg_bridge.result_rdata", "u_cfg_bridge.result_error"]
gated_by = ["u_cfg_bridge.request", "u_cfg_bridge.acknowledge"]
reason = "four-phase handshake. The access is registered at least two fabric cycles before the request rises and is held until the acknowledgment has come back, and the result is registered with the acknowledgment and held until the request falls. Each side samples the other's bus only while the synchronized request or acknowledgment is high"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.hreadyout"]
modes = ["func", "mbist"]
reason = "the register port's hreadyout register is set from the hresetn pin, as AMBA 3 AHB-Lite asks of every slave in reset, and leaves the set state at the first hclk edge with the pin high; a transfer offered then pulls hreadyout low, and the port's other registers, which leave reset two cycles later, decode it from that register"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "mbist"]
reason = "the asynchronous reset pins reach only the reset synchronizers and, for hresetn, the register port's hreadyout register (the crossing above)"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in scan shift every chain flop takes its scan input, and the reset synchronizers and the hreadyout register are in no chain, so the reset pins move no shifted data"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "mbist"]
reason = "the slices' scan inputs reach only the scan inputs of their chains' first flops, which scan_en selects, and scan_en is held low outside scan shift, so no scan data is captured in these modes"

# Slices and memories
[[macro]]
name = "rtx_slice"
lef = "build/rtx_slice/abstract/rtx_slice.lef"
gds = "build/rtx_slice/rtx_slice.gds"
lib = { slow = "build/rtx_slice/abstract/rtx_slice_ss.lib", typical = "build/rtx_slice/abstract/rtx_slice_tt.lib", fast = "build/rtx_slice/abstract/rtx_slice_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Coverage exclusions
[[coverage.exclude]]
module = "rtx_mbist"
text = ["if (mismatch[m]) begin", "end else if (!fail && (mismatch != '0)) begin"]
reason = "a mismatch needs a defective macro: the macro models hold every write, and the bench may not reach inside the design to force a read, so FAIL and the failing macro number stay at their reset values in simulation"

[[coverage.exclude]]
module = "rtx_replay"
text = ["default: begin"]
reason = "the reader's state register holds one of its five encoded states from reset on, no assignment writes codes 5 to 7, and this arm only returns such a code to IDLE"
