# Parasitics of the routed top level smem for its ECO, from the kit's maximum
# extraction rules (for ss) and minimum rules (for ff, as sign-off reads hold)
#
# This runs in a session of its own: a detailed route after an extraction in
# the same session stopped on the routed wires (DRT-1010, non-orthogonal
# wires on nets that the ECO never touched).

read_db $::env(TOP_BUILD)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(TOP_BUILD)/5_2_eco_max.spef
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
write_spef $::env(TOP_BUILD)/5_2_eco_min.spef
