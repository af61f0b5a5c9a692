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

[[mode]]
name = "func"
sdc = ["constraints/rinca_ufd_func.sdc", "constraints/rinca_ufd_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rinca_ufd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset ports into their two-flop reset synchronizers"
