include = ["signoff/cribyn_tex.limits.toml", "signoff/cribyn_tex.feed.toml"]
design = "design.json"
patience = 6

# the bank's views: the routed bank's, with its clock tree in the arcs
# (make -C flow bank-final-views); early runs before the bank is routed give
# -D BANK_VIEWS=build/tex_bank_views, the placed bank's
# The routed top after its ECO stage (make -C flow top-eco); -D
# TOP_VARIANT=base judges the routed top before it.
vars = { BANK_VIEWS = "build/tex_bank_final_views", TOP_VARIANT = "eco" }

[files]
synth = "build/cribyn_tex/results/asap7/cribyn_tex/base/1_2_yosys.v"
odb = "build/cribyn_tex/results/asap7/cribyn_tex/$TOP_VARIANT/6_final.odb"
gds = "build/cribyn_tex/results/asap7/cribyn_tex/$TOP_VARIANT/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/cribyn_tex/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cribyn_tex/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "tex_bank"
lef = "$BANK_VIEWS/tex_bank.lef"
gds = "build/tex_bank/results/asap7/tex_bank/eco/6_final.gds"
lib = { slow = "$BANK_VIEWS/tex_bank_slow.lib", typical = "$BANK_VIEWS/tex_bank_typical.lib", fast = "$BANK_VIEWS/tex_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after global placement"

[[crossing]]
scheme = "reset"
from = ["tex_rst_n", "cfg_rst_n"]
stages = 2
reason = "each reset pin enters its own synchronizer, whose second stage closes the ports and whose third resets the logic, in both modes"

# The register port's four-phase handshake (Specification, register port):
# the request, the acknowledge and the tex_clk side's settled flag each enter
# a two-flop synchronizer in the other domain, and the words beside them are
# held until the synchronized request (tex_clk side) or acknowledge (cfg_clk
# side) takes them.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_cfg_side.request", "u_regs.u_sequencer.ack", "u_regs.u_sequencer.settled"]
reason = "request, acknowledge and settled flag of the register port's handshake, each into tex_sync in the other domain (rtl/regs_sequencer.sv u_request_sync, rtl/regs_cfg_side.sv u_ack_sync and u_settled_sync); settled stays low for at least eight tex_clk cycles at every reset, longer than a cfg_clk cycle, and the cfg_clk side drops the issue on either order of arrival of settled and the acknowledge"

# The cfg_clk flops close one of the top's scan chains behind a lockup latch
# (flow/cribyn_tex/scan_stitch.tcl), so that chain's scan output comes from a
# cfg_clk flop while the constraints time every scan output against tex_clk.
# It carries no functional data, and the shift through it is simulated by
# make scan-flush-final. Listed before the handshake's data, which the same
# flop also carries.
[[crossing]]
scheme = "other"
from = ["u_regs.u_cfg_side.request_wdata"]
to = ["scan_out"]
reason = "scan output of the chain whose tail is the cfg_clk flops; not functional, and its shift is simulated (scan_flush on the final netlist)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cfg_side.request_write", "u_regs.u_cfg_side.request_addr", "u_regs.u_cfg_side.request_wdata"]
to = ["u_regs.u_sequencer.op_write", "u_regs.u_sequencer.op_addr", "u_regs.u_sequencer.desc_wdata"]
reason = "the request's words load only as request rises after at least one cfg_clk cycle low, and a tex_clk reset leaves them as they are; the tex_clk side takes them only at a capture, which needs the synchronized request in IDLE, its port open and the request seen low since its last reset (rtl/regs_sequencer.sv armed)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_sequencer.rdata"]
to = ["u_regs.u_cfg_side.cfg_rdata"]
reason = "the read word has no reset and is written only after a capture, before the acknowledge rises, and not again until the request has been seen low; the cfg_clk side takes it on the first cycle of this issue's synchronized acknowledge and raises cfg_ack two cycles later only if the synchronized settled flag stayed high, so a word taken at a tex_clk reset is dropped and the access issued again (rtl/regs_cfg_side.sv)"

# The scan chain that passes from tex_clk to cfg_clk flops does so through a
# latch (flow/cribyn_tex/scan_stitch.tcl), as the requirements ask of a chain
# that mixes clocks.
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch of the scan chain that passes from the tex_clk flops to the cfg_clk flops, open while tex_clk is low"

# scan ports carry no functional data; their delays in func only keep check_setup clean
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# the requirements' macro powers for the drop; the banks bring their own run's
# power, and the feed points stand for the chip grid above the top
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x256 = 3.0

# the top's outline, held from the first full pass on: core 267.84 x 300.24 um inside a
# 272.16 x 304.56 um die (flow/cribyn_tex/config.mk)
[[goal]]
figure = "core_area_um2"
min = 80415.0
max = 80418.0
