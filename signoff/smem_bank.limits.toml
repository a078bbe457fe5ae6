# Haskovo-SMEM bank controller: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 28000                  # twice the planned 14,000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 1.5              # the bank's share of the 3% per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # the SRAM supply rings are reached only from met5

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# Controller outline, fixed at RTL freeze: 1:2 at 54% utilisation with both
# macros, 839.8 x 1679.6 um
[[goal]]
figure = "die_area_um2"
min = 1410000
max = 1411000
