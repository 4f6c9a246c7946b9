# Comal-MXU synthesis and layout constraints

source [file join [file dirname [info script]] comal_mxu_func.sdc]

# free scan controls
# Scan enable and test mode are left free, so synthesis and layout also time and repair the shift paths, at the
# functional periods, which are tighter than the shift period. Sign-off and the ECO stage read the functional
# constraints, which hold both controls at 0, and the shift constraints, which hold test mode at 1 and time scan
# enable as an input.
unset_case_analysis [get_ports {scan_en scan_mode}]

# scan enable into the fabric flops
# Cut, because this file times scan enable at the functional periods with a clk-referenced budget, and in functional
# mode it is held at 0, so no path from it to an hclk flop is real. Its shift paths into the hclk chain's scan flops
# are timed at the shift period by the shift constraints, which the ECO stage and sign-off read.
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
