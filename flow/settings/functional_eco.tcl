source flow/settings/spares.tcl

# rounds of repair after the change, each routed and extracted again
set functional_eco_rounds 4

# fillers put into the gaps that the new cells leave
set functional_eco_fill_prefix FILLER_ECO_
