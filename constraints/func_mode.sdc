# Functional mode at sign-off, read after either level's own constraints

# Test controls
# The flow leaves scan_en and test_mode free so that the shift paths get hold
# repair. Sign-off's functional mode holds them low, as the system does.
set_case_analysis 0 [get_ports {scan_en test_mode}]
