# Views and corner shared by the top's own stages

set platform $::env(PLATFORM_DIR)
set corner ss_100C_1v60
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(TOP_BANK_LEF)
read_liberty $cell_lib
foreach view $::env(TOP_BANK_LIB) {
    read_liberty $view
}

proc save_stage {name} {
    write_db $::env(TOP_BUILD)/$name.odb
    puts "saved $::env(TOP_BUILD)/$name.odb"
}
