# Scan chain check of the placed top

read_db $::env(SCAN_ODB)
source [file dirname [info script]]/../common/scan_stitch_domains.tcl
scan_check_domains $::env(TOP_SCAN_CHAINS)
