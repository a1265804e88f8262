include = "signoff/bte.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/bte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bte_shift.sdc"]

# The kit's views, with the project's own models of the macros
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after synthesis"

[files]
synth = "build/orfs/results/asap7/bte/base/1_2_yosys.v"
odb = "build/bte/final.odb"
gds = "build/bte/final.gds"
