# Bad input for clock_report.tcl: constraints that define no clock
# VSD_SDC=tests/cases/checks/clock_none.sdc with any database must end in an ERROR line

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
