# ==============================================================================
# func_case.sdc : functional sign-off mode, scan enable held low
# ==============================================================================

# Scan is off in functional operation, so scan_en is held at 0. The flow leaves
# it free instead, to give the shift paths through gated registers hold repair.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] func.sdc]
