# Functional mode case analysis

# Hold scan_en at 0 in sign-off's functional mode. The flow reads the
# functional constraints without this file, so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
