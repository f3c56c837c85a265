# sgu_slice functional mode: sign-off's addition to the flow's constraints
# The flow's functional constraints leave scan_en free, so that the flow repairs the hold of the
# shift paths as well. In functional operation scan_en is held low, so sign-off's functional mode
# holds it at 0, as its shift mode holds it at 1.
set_case_analysis 0 [get_ports scan_en]
