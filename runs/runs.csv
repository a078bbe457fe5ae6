run,level,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC count,area um2,record
r01,smem_bank,synthesis (depth 8 and 12),,,,,,135256,r01_queue_depth.rst
r02,smem_bank,detailed placement,+2.367,0,+0.055,not run,not run,799374,r02_bank_place.rst
r03,smem,detailed placement,+1.42,0,+0.23,not run,not run,5828794,r03_top_place.rst
r04,smem_bank,GDS and sign-off,+0.983,0,+0.114,0 (global route),202 router markers; 113 KLayout DRC,1410528 (die),r04_bank_route.rst
r05,smem,global route (congested); final without detailed route,-0.111 (placed),-0.11 (placed),-0.82 ff before hold repair,congested,not run,7138384 (die),r05_top_first_pass.rst
