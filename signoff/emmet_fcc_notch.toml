include = "signoff/emmet_fcc.limits.toml"
design = "design.json"

# the flow's work folder; a trial layout is judged with -D work=build/NAME
[vars]
work = "build/flow"

# The revision keeps the base's synthesized netlist: its layout is the base's
# routed database with the notch edge moved (the steps of flow/notch.mk).
[files]
synth = "$work/results/asap7/emmet_fcc/base/1_2_yosys.v"
odb = "$work/results/asap7/emmet_fcc/notch/6_final.odb"
gds = "$work/results/asap7/emmet_fcc/notch/6_final.gds"

# The revision changes the base's routed database only where the strip is
# given away: ports and logic stay, and every signal pin keeps its shape and
# its place in the edge order except the lookup pins, which move to the new
# notch edge by design. Placement, the clock tree and the outline are not
# kept: the strip's cells, among them clock buffers and registers, move west
# of the new edge, and the die and core lose the strip. The supply pins (M7
# straps) lose the strap in the strip, which scripts/check_notch.py allows
# there only.
[frozen]
start = "$work/results/asap7/emmet_fcc/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["lookup_*"]
reason = "the lookup pins move to the new notch edge, in the committed order at the same pitch"

# At most a fifth of the base's instances move, are removed or are added.
[[goal]]
figure = "moved_share_pct"
value = "100.0 * (cells_moved + cells_removed + cells_added) / placed_cells"
max = 20

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/emmet_fcc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emmet_fcc.shift.sdc"]

# crossings and the asynchronous resets are bounded to one functional clk period
[timing]
max_delay_ns = 0.909

# The chain ends carry no functional data, so they take half the period of their
# clock outside the block in every mode, as the register port does in func.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

# In shift the neighbours and the tester run at 100 MHz as well, so every port
# takes half the shift period outside the block.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["bridge.enable", "bridge.request_toggle*", "control.acknowledge_toggle*"]
reason = "ENABLE and the request and acknowledge toggles each pass a two-stage sync_cell"

# qualified data
[[crossing]]
scheme = "qualified"
from = ["bridge.enabled_base*"]
reason = "The copy of RECORD_BASE is taken on the reg_clk edge that sets ENABLE and takes no reset, so it changes only when ENABLE is set again, at least two reg_clk cycles after ENABLE falls. The core copies it in the load state, one edge after it sees ENABLE set through its synchronizer."

[[crossing]]
scheme = "qualified"
from = ["bridge.request_address*"]
reason = "the address is held from before the request toggle rises until the acknowledge returns, and is loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["control.read_data*"]
reason = "Read data is loaded once a request, on the edge that raises the acknowledge toggle, and not again until the request falls, even after a core reset. The bridge loads it on the synchronized acknowledge and lowers the request on that edge."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset passes a reset_sync of two asynchronous-clear flip-flops, and both are held inactive in shift"

# scan
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into eight chains after placement, so scan_in drives nothing and scan_out is tied low until then"

# outputs and inputs that the interface fixes (doc/interface.rst, ports and
# "AXI4 read master")
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos"]
reason = "a record is 32 bytes at a multiple of 32 bytes and is read in one INCR beat of 32 bytes (ARLEN 0, ARSIZE 5, ARBURST 1), normal non-cacheable modifiable (ARCACHE 0x2), with no lock, protection or QoS"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is one beat, so RLAST carries nothing that the block needs and the interface ignores it"
