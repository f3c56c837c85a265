# sgu_top functional mode: sign-off's addition to the flow's constraints

# Hold scan enable low
# The flow's functional constraints leave scan_en free, so that the flow repairs the hold of the
# shift paths as well. In functional operation scan_en is held low, as sign-off's shift mode holds
# it high.
set_case_analysis 0 [get_ports scan_en]
