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
sdc = ["constraints/rinca_ufd_shift.sdc", "constraints/rinca_ufd_crossings.sdc"]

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

[[crossing]]
scheme = "synchroniser"
from = ["reg_req", "reg_ack", "irq_level"]
reason = "register request and acknowledge levels and the interrupt level, each through ufd_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_n_sync"]
reason = "the core's reset state, synchronized into pclk so that the APB side ends accesses with an error"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata", "reg_rdata", "reg_error"]
reason = "request fields held while the request level is high, read data and error held while the acknowledge is high"
