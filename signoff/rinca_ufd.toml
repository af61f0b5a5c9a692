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

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field sits on these write-data bits; unlisted fields ignore writes, as the interface description's register section states"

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

[[coverage.exclude]]
module = "ufd_sequencer"
text = ["default: begin"]
reason = "the phase register is reset to idle and every arm of the case moves it to one of the six phase codes, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "ufd_engine"
text = ["assign sample_hop = (sample_cycles > STAMP_BITS'(15))"]
reason = "the hop monitor samples only requests granted in the cycle they were issued, and from the address register to the result register such a request passes a fixed pipeline of five cycles, so sample_cycles never exceeds 15"

[[coverage.exclude]]
module = "ufd_peel_dispatch"
text = ["if (same_cluster) begin"]
reason = "the start state is entered only from the check state with parent_taken low and the vertex its own parent, and a lane turns busy or takes a new root only through lane_start, which only the start state raises, so same_cluster is low wherever it is tested"

[[coverage.exclude]]
module = "ufd_vertex_bank"
text = ["if (!root) begin"]
reason = "an engine sends COMPRESS only for a vertex that its find stepped through, whose parent was another vertex, and LINK and COMPRESS move a parent only to another vertex until the next load clears the banks, so a COMPRESS never finds a root"

[[coverage.exclude]]
module = "ufd_regs"
text = ["end else if (grow_cap) begin", "last_rounds <= (capped | grow_cap) ? GROWTH_LIMIT"]
reason = "grow_cap needs 64 growth rounds, but every check lies at most eight edges from a north or south boundary edge (rows 1 to 16), and an odd cluster contains one that was odd in every earlier round and grew half an edge in each, so it reaches the boundary within 16 rounds and stops growing"

# half the engines must take about twice as long on the workload stream (specification, section Slide time)
[[goal]]
figure = "bench_half_engine_slide_ratio"
min = 1.8

# own checks on damaged copies of the built files
# -o keeps make from remaking the damaged file, and so the flow stages before it, in the copy
# hand-off views, committed by make views-commit from the run that the README reports
[[rebuilt]]
committed = "views/rinca_ufd.lef"
built = "build/rinca_ufd/views/rinca_ufd.lef"

[[rebuilt]]
committed = "views/rinca_ufd_ss.lib"
built = "build/rinca_ufd/views/rinca_ufd_ss.lib"

[[rebuilt]]
committed = "views/rinca_ufd_ff.lib"
built = "build/rinca_ufd/views/rinca_ufd_ff.lib"

[[rebuilt]]
committed = "views/rinca_ufd_func.sdc"
built = "build/rinca_ufd/views/rinca_ufd_func.sdc"

[[rebuilt]]
committed = "views/rinca_ufd_shift.sdc"
built = "build/rinca_ufd/views/rinca_ufd_shift.sdc"

[[fault]]
name = "floorplan_ring_turned"
build = "openroad -no_init -threads 1 -exit tests/faults/turn_macro.tcl"
command = "make THREADS=1 -o build/rinca_ufd/placed.odb floorplan-check"
says = "u_ingest.u_ring.u_macro is placed R180"
needs = ["build/rinca_ufd/floorplan.odb", "build/rinca_ufd/placed.odb"]

# the target check fails on the clean copy too, on the rows of signoff/pending, so the listed-misses check
# decides, as in make signoff
[[fault]]
name = "targets_port_moved"
build = "openroad -no_init -threads 1 -exit tests/faults/move_port.tcl"
command = """make THREADS=1 -o build/rinca_ufd/floorplan.odb -o build/rinca_ufd/final.odb targets \
  || python3 scripts/listed_misses.py build/rinca_ufd/targets.rpt"""
says = "target_ports_cor: NOT LISTED"
needs = ["build/rinca_ufd/floorplan.odb", "build/rinca_ufd/final.odb", "build/rinca_ufd/final.spef"]

# a target check that stops after a listed miss, as a crash or a kill leaves its report
[[fault]]
name = "targets_report_cut"
build = "grep -q '^clk skew at ss, srams aside .*FAIL$' build/rinca_ufd/targets.rpt && sed -i '/^clk skew at ss, srams aside .*FAIL$/q' build/rinca_ufd/targets.rpt"
command = "python3 scripts/listed_misses.py build/rinca_ufd/targets.rpt"
says = "ends before the target check's closing line"
needs = ["build/rinca_ufd/targets.rpt"]

[[fault]]
name = "pending_hop_row_dropped"
build = "grep -q '^target_hop_4_5_response_station_to_result ' signoff/pending && sed -i '/^target_hop_4_5_response_station_to_result /d' signoff/pending"
command = "python3 scripts/listed_misses.py build/rinca_ufd/targets.rpt"
says = "target_hop_4_5_response_station_to_result: NOT LISTED"
needs = ["build/rinca_ufd/targets.rpt"]

[[fault]]
name = "scan_input_moved"
build = "python3 tests/faults/plant_netlist.py si build/netsim/final.v"
command = "make -o build/netsim/final.v scan-shift"
says = "problems in the chains"
needs = ["build/netsim/final.v"]

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/plant_netlist.py se build/netsim/final.v"
command = "make -o build/netsim/final.v scan-shift"
says = "chains disagree with the trace"
needs = ["build/netsim/final.v"]

[[fault]]
name = "core_reset_tied"
build = "python3 tests/faults/plant_netlist.py reset build/netsim/final.v"
command = "make -o build/netsim/final.v four-state"
says = "unknown samples by output"
needs = ["build/netsim/final.v"]

[[fault]]
name = "lef_pin_moved"
build = "python3 tests/faults/move_lef_pin.py build/rinca_ufd/views/rinca_ufd.lef"
command = "make -o build/rinca_ufd/views/done lef-check"
says = "mismatch: cor_flip[0]"
needs = ["build/rinca_ufd/views/rinca_ufd.lef", "build/rinca_ufd/views/rinca_ufd.gds"]
