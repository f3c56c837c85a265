# Slice global placement hook

# Stitch the chains on the placed flops
source [file dirname [info script]]/../common/scan_stitch.tcl

# Attach the port buffers to the supplies
global_connect

# Report the timing with the chains in
report_worst_slack -max
report_tns

# Stop the flow on a constraint, macro or supply fault
# The cells are not on their rows yet, so the grid's reach is checked after detailed placement.
set check_rails 0
source [file dirname [info script]]/../common/check_placed.tcl
