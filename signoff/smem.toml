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

[[macro]]
name = "smem_bank"
lef = "build/top/views/smem_bank.lef"
gds = "build/bank/6_final.gds"
lib = { slow = "build/top/views/smem_bank_ss_100C_1v60.lib", typical = "build/top/views/smem_bank_tt_025C_1v80.lib", fast = "build/top/views/smem_bank_ff_n40C_1v95.lib" }
report = "build/signoff/smem_bank/report.json"

# Both clock inputs are asynchronous to each other; the register unit crosses
# them with its four-phase handshake.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_reg_n"]
reason = "outside reset pins, synchronised in each domain"
