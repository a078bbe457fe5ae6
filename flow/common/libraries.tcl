# Liberty for the slow and fast corners, SRAM from its run-time copy

set cell_libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_liberty build/bank/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# The SRAM's one view is read at both corners under the same library name
suppress_message STA 1140

define_corners ss_100C_1v60 ff_n40C_1v95
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_liberty -corner $corner $cell_libraries/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $sram_liberty
}

