# setup repair before legalization at the 100 MHz grade; synthesis stays area-oriented, and the
# trial at speed left 683 endpoints failing after placement without it (runs/trial_100.rst)
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
estimate_parasitics -placement
report_worst_slack -max
report_tns
