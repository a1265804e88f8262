include = "signoff/bte.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]
