source [file join [file dirname [info script]] flat_design.tcl]

# worst setup and hold paths, and the figures that the report reads
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3 > $::env(PATHS)
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3 >> $::env(PATHS)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
