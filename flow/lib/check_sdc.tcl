# One mode's constraints on the placed design: names that match nothing and unconstrained endpoints fail

source $::env(FLOW_DIR)/lib/openroad.tcl

load_stage 3_place
read_constraints $::env(MODE)
estimate_parasitics -placement
check_constraints $::env(MODE)
report_checks -path_delay max -digits 1 -format end > $reports/check_sdc_$::env(MODE)_worst.txt
puts "$::env(MODE): worst setup slack [format %.1f [slack_ps [sta::worst_slack_cmd max]]] ps, hold [format %.1f [slack_ps [sta::worst_slack_cmd min]]] ps"
