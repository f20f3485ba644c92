include = "signoff/bte.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bte/1_synth.v"
odb = "build/bte/6_final.odb"
gds = "build/bte/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bte.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bte.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis, and scan_en is 0 in functional mode"
