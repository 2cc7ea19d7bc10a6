include = "signoff/tex_bank.limits.toml"
design = "designs/tex_bank.json"
patience = 3

[files]
synth = "build/tex_bank/results/asap7/tex_bank/base/1_2_yosys.v"
odb = "build/tex_bank/results/asap7/tex_bank/base/6_final.odb"
gds = "build/tex_bank/results/asap7/tex_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/tex_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tex_bank/shift.sdc"]

# the bank's own port budgets: the top keeps 30% of the period on the lookup
# set and valid, 40% on other inputs and 50% on outputs
[[timing.port]]
name = ["lkp_valid", "lkp_set"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after global placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# the requirements' macro power for the drop
[power]
macro_mw.fakeram_256x128 = 3.0

# the bank's outline, held from the first full pass on: core 88.56 x 133.92 um inside a
# 90.72 x 136.08 um die (flow/tex_bank/config.mk)
[[goal]]
figure = "core_area_um2"
min = 11859.0
max = 11861.0
