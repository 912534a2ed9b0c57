# setup repair on the placed design, then legal again
# the synthesized adders leave the butterfly and twiddle sums about 140 ps short at placement; sizing and vt swap close them
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 200
detailed_placement
check_placement

# cells added since the power grid join their supplies by the grid's own rules
global_connect

estimate_parasitics -placement
puts "placed after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
