# Wire parasitics for estimates before extraction

# Per-layer values correlated by ORFS for sky130hd
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
