# SETUP REPAIR AT PLACEMENT
# The placement repair fixes slew and capacitance only, and leaves the
# parser's gates of fanout 15 to 30 on one-fold drive, which costs up to
# 500 ps on its walker paths. Setup repair here rebuffers and resizes them in
# about two minutes. It keeps PLACE_SETUP_MARGIN ps in hand for the longer
# wires of the routed layout.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
report_worst_slack -max
report_tns
