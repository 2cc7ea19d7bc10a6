include = ["signoff/cribyn_tex.limits.toml", "signoff/cribyn_tex.feed.toml"]
design = "design.json"
patience = 6

# the bank's views: the routed bank's, with its clock tree in the arcs
# (make -C flow bank-final-views); early runs before the bank is routed give
# -D BANK_VIEWS=build/tex_bank_views, the placed bank's
vars = { BANK_VIEWS = "build/tex_bank_final_views" }

[files]
synth = "build/cribyn_tex/results/asap7/cribyn_tex/base/1_2_yosys.v"
odb = "build/cribyn_tex/results/asap7/cribyn_tex/base/6_final.odb"
gds = "build/cribyn_tex/results/asap7/cribyn_tex/base/6_final.gds"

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
gds = "build/tex_bank/results/asap7/tex_bank/eco2/6_final.gds"
lib = { slow = "$BANK_VIEWS/tex_bank_slow.lib", typical = "$BANK_VIEWS/tex_bank_typical.lib", fast = "$BANK_VIEWS/tex_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after global placement"

[[crossing]]
scheme = "reset"
from = ["tex_rst_n", "cfg_rst_n"]
modes = ["func"]
stages = 2
reason = "each reset pin enters its own synchronizer, whose second stage closes the ports and whose third resets the logic"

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
