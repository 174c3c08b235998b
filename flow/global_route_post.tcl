# timing repair removes buffers and so leaves a few nets over the fanout limit of 8, so the
# design is repaired once more and the nets that changed are routed again
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
report_check_types -max_fanout -max_slew -max_capacitance -violators
