# The lane's constraints with scan_en held at 1 by case analysis in shift, as
# in release 2.1, which leaves the gated registers unclocked in the timer
source constraints/rce_lane.sdc
set_case_analysis 1 [get_ports scan_en]
