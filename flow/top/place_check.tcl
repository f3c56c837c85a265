# Placement check of the top

# Attach the buffers that placement added to the supplies
global_connect

# Stop the flow on a constraint, macro or supply fault, the grid's reach included
set check_rails 1
source [file dirname [info script]]/../common/check_placed.tcl
