# Global routing end

# Hold the test pins again for the saved constraints
set_case_analysis 0 [get_ports {scan_en test_mode}]
