# Bare bank instances
# The front end copies the bank's local parameters and genvars onto each black-box
# instance, and OpenSTA can't read a parameter on a cell. We drop them all here.
set bank_parameters {}
foreach line [split [tee -q -s result.string dump t:smem_bank] "\n"] {
    if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
        dict set bank_parameters $name 1
    }
}
foreach name [dict keys $bank_parameters] {
    setparam -unset $name t:smem_bank
}
