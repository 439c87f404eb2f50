# usage: REPORT_DB=... REPORT_SDC=... REPORT_LIBS="slow.lib ..." openroad -exit timing_report.tcl
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format end
