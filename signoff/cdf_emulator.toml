include = "signoff/cdf_emulator.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/cdf_emulator.v"
odb = "build/flow/final/cdf_emulator.odb"
gds = "build/flow/final/cdf_emulator.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
