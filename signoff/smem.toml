# Top level with the four bank controllers as hardened blocks
include = "signoff/smem.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smem.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/smem.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.sv"]

# The LEF is the flow's run-time copy of the bank abstract with antenna values
# on each pin, so that antenna checks see the nets into and out of the
# controllers: on an output, the gate area of the inputs and the diffusion
# area of the drivers and diodes behind it; on an input, a gate area that
# leaves room for the controller's own wires on the pin's net
# (flow/smem/bank_lef.py).
[[macro]]
name = "smem_bank"
lef = "build/top/bank/smem_bank.lef"
gds = "build/bank/6_final.gds"
lib = { slow = "build/bank/views/smem_bank_ss_100C_1v60.lib", typical = "build/bank/views/smem_bank_tt_025C_1v80.lib", fast = "build/bank/views/smem_bank_ff_n40C_1v95.lib" }
report = "build/signoff/smem_bank/report.json"

# Scan at the top
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]",
         "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage = "layout"
reason = "the top's four chains are stitched after placement; functional mode holds the test inputs at 0"

# Resets in shift
# test_mode takes every reset from its pin past the synchronisers, and the pins
# stay inactive while the chains shift.
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers in shift, and both reset pins are held inactive while shifting"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func", "bist"]
reason = "rst_n enters the two-flop core synchroniser on clk; rst_reg_n clears the clk_reg synchroniser pair, which releases it on clk_reg"

# Core reset into the clk_reg domain
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_sync.q"]
reason = "the synchronised core reset enters the clk_reg pair, which rst_reg_n also clears"

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.req_to_core", "u_regs.ack_to_reg"]
reason = "four-phase handshake: request and acknowledge levels through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hold_write", "u_reg_if.hold_addr", "u_reg_if.hold_wdata", "u_regs.read_data"]
reason = "held by the handshake: the hold registers load only while the crossing is idle, and read_data only in the access cycle before ack_to_reg rises, never while the core is in reset"
