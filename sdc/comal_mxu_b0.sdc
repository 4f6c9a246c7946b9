# Comal-MXU base revision B0 synthesis and layout constraints

source [file join [file dirname [info script]] comal_mxu_b0_func.sdc]

# free scan controls
# Scan enable and test mode are left free, so synthesis and layout also time and repair the shift paths, at the
# functional periods, which are tighter than the shift period. Paths from scan enable into hclk flops then fall under
# the crossing bound. Sign-off holds both controls in each mode by case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]

# scan enable into the fabric flops
# Scan enable is constant in both modes, and reaches the hclk flops only as a static select, so its clk-referenced
# budget does not apply to them. This path exists only in this file, where the control is left free.
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
