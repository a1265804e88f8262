include = ["signoff/bte.limits.toml", "signoff/bte.sources.toml"]
design = "design.json"

# The database under judgement; a stage name picks an earlier one while working
[vars]
stage = "6_1_final"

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

# Crossings, as the specification's section on clocks and resets gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_cross", "u_ahb.acknowledge_cross", "u_steer_port.write_pointer_gray_cross", "u_steer_port.read_pointer_gray_cross", "u_steer_port.read_pointer[3]"]
reason = "four-phase AHB handshake flags and the steering FIFO's Gray pointers, each into a two-stage synchroniser; the read pointer's Gray top bit equals its binary top bit, and synthesis keeps the one register read_pointer[3] for both"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "steer_rst_n"]
reason = "reset pins, asserted asynchronously and released through their own domain's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_ahb.ahb_running_cross", "u_core_reset.rst_n_out", "u_steer_port.u_reset_sync_steer.rst_n_out"]
reason = "each side's synchronised reset into its crossing partner's reset synchroniser, so that both sides of a crossing clear together"

[[crossing]]
scheme = "qualified"
from = ["u_steer_port.fifo_entry_cross"]
reason = "FIFO words, read only at entries that the synchronised write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.address_cross", "u_ahb.write_cross", "u_ahb.wdata_cross"]
reason = "AHB command held from request until acknowledge, taken in core_clk once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.response_cross"]
reason = "read data held from acknowledge until the next request, taken in hclk once the synchronised acknowledge is seen"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ, since every transfer is single and addressed in full"

[files]
synth = "build/orfs/results/asap7/bte/base/1_2_yosys.v"
odb = "build/bte/$stage.odb"
gds = "build/bte/$stage.gds"
