# ==============================================================================
# func_case.sdc : functional sign-off mode, scan enable held low
# ==============================================================================

# Read after func.sdc. Scan is off in functional operation, so scan_en is held
# at 0; the flow leaves it free instead, to give the shift paths through gated
# registers hold repair. Every clock gate still passes its clock with scan_en
# at 0, so the reference pins that func.sdc chose stay clocked.
set_case_analysis 0 [get_ports scan_en]
