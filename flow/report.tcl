read_db $::env(REPORT_DB)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/parasitics.tcl
read_sdc $::env(REPORT_SDC)
estimate_parasitics -placement

set file $::env(REPORT_FILE)
report_wns -max > $file
report_tns -max >> $file
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $file
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full \
    -fields {slew capacitance fanout} >> $file
report_wns -max
report_tns -max
