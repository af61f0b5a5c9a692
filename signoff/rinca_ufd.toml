include = "signoff/rinca_ufd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rinca_ufd/synth.v"
odb = "build/rinca_ufd/final.odb"
gds = "build/rinca_ufd/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]
