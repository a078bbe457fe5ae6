# Bank controller partition
include = "signoff/smem_bank.limits.toml"
design = "designs/smem_bank.json"
patience = 3

[files]
synth = "build/bank/1_synth.v"
odb = "build/bank/6_final.odb"
gds = "build/bank/6_final.gds"

# Bank-level testbench, checks every controller output in every cycle
[[extra_bench]]
top = "smem_bank_tb"
files = ["tb/smem_bank_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=bist +seed=2", "+test=reset +seed=3"]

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
lef = "build/bank/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.sv"]

# Port budgets
# Every bank input and output is registered beside its pin and the wires to the
# die center run up to about 1 mm, so 60% of the period is left to the top.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.macro_pin]]
name = ["u_sram0/u_macro/addr0", "u_sram0/u_macro/addr1", "u_sram0/u_macro/wmask0",
        "u_sram1/u_macro/addr0", "u_sram1/u_macro/addr1", "u_sram1/u_macro/wmask0"]
reason = "the macro's typical view sets 0.04 ns on its address and mask pins, which no cell meets; held to the SDC's limit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds the test inputs at 0"
