read_sdc $::env(TOP_CONSTRAINTS)
