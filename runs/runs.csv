run,level,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC count,area um2,record
r01,smem_bank,synthesis (depth 8 and 12),,,,,,135256,r01_queue_depth.rst
r02,smem_bank,detailed placement,+2.367,0,+0.055,not run,not run,799374,r02_bank_place.rst
r03,smem,detailed placement,+1.42,0,+0.23,not run,not run,5828794,r03_top_place.rst
r04,smem_bank,GDS and sign-off,+0.983,0,+0.114,0 (global route),202 router markers; 113 KLayout DRC,1410528 (die),r04_bank_route.rst
r05,smem,global route (congested); final without detailed route,-0.111 (placed),-0.11 (placed),-0.82 ff before hold repair,congested,not run,7138384 (die),r05_top_first_pass.rst
r06,smem_bank,global route (macros R0 and MX),+2.542 (placed),0,,7165 (one macro at each end); 111 to 155 (both at the south end),not run,1410528 (die),r06_bank_macros.rst
r07,smem,global route (1000 um column),-0.185 (global route),-0.47,-0.281 ff (global route),68,detailed route not finished,9185998 (die),r07_top_column.rst
r08,smem_bank,GDS and sign-off after the ECO stage,+1.187,0,+0.109,0,0 router markers; DRC clean,1410528 (die),r08_bank_route_eco.rst
r10,smem_bank,GDS and sign-off (PASS),+1.230,0,+0.094,0,0 router markers; DRC clean,1410528 (die),r10_bank_rebuild.rst
r09a,smem,GDS and sign-off (first routed top),-1.791 (sign-off; reset-pin bound),-2.0,-0.077 (removal in shift),0,0 router markers; DRC clean,9185998 (die),r09_top_routed.rst
r09,smem,GDS and sign-off (27 passed; clocks and electrical failed; antenna open),+0.021,0,+0.036,0,0 router markers; DRC and LVS clean,9185998 (die),r09_top_routed.rst
r11,smem,GDS and sign-off (27 passed; clocks failed; antenna and electrical open),+0.168,0,+0.005,0,0 router markers; DRC and LVS clean,8504500 (die),r11_top_closure.rst
r12,smem,GDS and sign-off (26 passed; slack and clocks failed),-0.028,-0.038,+0.040,0,0 router markers; DRC and LVS clean,8504500 (die),r11_top_closure.rst
r13,smem,GDS and sign-off (27 passed; clock slew at tt failed; antenna and electrical open),+0.160,0,+0.025,0,0 router markers; DRC and LVS clean,8504500 (die),r11_top_closure.rst
r14,smem,ECO with a clock-leaf split (sign-off stopped before DRC; 5 clock pins at 194.7 ps),,,,0,0 router markers,8504500 (die),r11_top_closure.rst
r15,smem,ECO on r13: GDS and sign-off (27 passed; clock slew at tt open),+0.151,0,+0.027,0,0 router markers; DRC and LVS clean,8504500 (die),r11_top_closure.rst
r16,smem,"far clock sinks re-homed, ECO hold pass: GDS and sign-off (31 passed)",+0.241,0,+0.033,0,0 router markers; DRC and LVS clean,8504506 (die),r16_release.rst
r17,smem_bank and smem,"release run, make signoff from a clean checkout of 019254c (SIGNOFF PASS at both levels, release bars; own checks pass)",+1.230 (bank) / +0.241 (top),0,+0.094 (bank) / +0.033 (top),0,0 router markers; DRC and LVS clean,1410528 (bank die) / 8504506 (top die),r16_release.rst
r18,smem_bank and smem,"1.1 build: spare cells, decap fill, revision straps; record runs (SIGNOFF PASS at both levels); top rebuilt with the input-budget ECO: flat timing 96 of 96, antenna rule missed on 3 nets",+1.198 (bank) / +0.053 (top; +0.189 rebuilt),0,+0.070 (bank) / +0.066 (top),0,0 router markers; DRC and LVS clean (record runs),1410528 (bank die) / 8504506 (top die),r18_spares_decap.rst
r19,smem_bank and smem,"top antenna stage and single-driver check; record of the top (SIGNOFF PASS, 30 passed); release run, make signoff from a clean checkout of 0a54baf (SIGNOFF PASS at both levels, release bars; own checks pass)",+1.198 (bank) / +0.134 (top),0,+0.070 (bank) / +0.057 (top),0,0 router markers; DRC and LVS clean,1410528 (bank die) / 8504506 (top die),r19_release_1_1.rst
r20,smem,"release 1.2 width trials at global route (800 um dense, 640 um, 600 um); 640 um development build to GDS with the tree-stage and ECO changes; signoff --record SIGNOFF PASS (30 passed, not committed); own checks pass except flat timing (u_bank3/scan_out[2] 8.034 of 8.0 ns)",+0.144 (top),0,+0.061 (top),0,0 router markers; DRC and LVS clean,7958057 (top die),r20_column_width.rst
r21,smem_bank and smem,"register read data held through a core reset (smem_regs); top rebuilt on the 800 um column with the tree stage of b341ae2 (shift-mode port skew 1.274 to 1.022 ns); checks restored (every testbench run gated, reset runs at other clock ratios, scan shift on the final layouts); record of the top; release run: layout from a clean checkout of 7314206, make signoff at 3ffbefc (SIGNOFF PASS at both levels, release bars; own checks pass)",+1.198 (bank) / +0.217 (top),0,+0.070 (bank) / +0.072 (top),0,0 router markers; DRC and LVS clean,1410528 (bank die) / 8504506 (top die),r21_release_1_2.rst
r22,smem_bank and smem,"antenna ratio at the controller pins with the controllers' own wires: controller inputs state room for those wires in the top's copy of the abstract; own check pin-antenna (1 net over on c3fe922's top rebuilt, 0 on r22); release run: make signoff from a clean checkout of 76e8dc5 (SIGNOFF PASS at both levels, release bars; own checks pass; hand-off stopped on the top's abstract), hand-off views, pin-antenna and the controller's sign-off again at 28b44b9",+1.198 (bank) / +0.181 (top),0,+0.070 (bank) / +0.065 (top),0,0 router markers; DRC and LVS clean,1410528 (bank die) / 8504506 (top die),r22_antenna_controller_pins.rst
