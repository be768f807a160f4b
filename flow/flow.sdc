# Flow constraints

source $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc

# Release scan_en so that placement and hold repair also see the shift paths. Its
# input delay is zero because the shift clock leaves the enable tree ten times longer.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
