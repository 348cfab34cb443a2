source $::env(FLOW_ROOT)/scripts/top_constraints.tcl
estimate_parasitics -placement

# setup repair
# scan_en is bounded by its shift budget here, so repair leaves the enable tree alone.
repair_timing_helper -setup
report_worst_slack -max
report_tns
