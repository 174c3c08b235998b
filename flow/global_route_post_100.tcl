# no timing repair runs at global route, so no buffer is removed and the fanout repair of the
# release 1.1 hook has nothing to mend (it also stops on EST-0104 without that repair); the
# violators are reported for the repair on the extracted wires after routing
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_worst_slack -max
report_tns
