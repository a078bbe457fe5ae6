# Bank controller partition
include = "signoff/smem_bank.limits.toml"
design = "designs/smem_bank.json"
patience = 3

[files]
synth = "build/bank/1_synth.v"
odb = "build/bank/6_final.odb"
gds = "build/bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smem_bank.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/smem_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_bank.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.sv"]
