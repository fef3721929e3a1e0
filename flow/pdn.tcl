# icic power grid
source flow/setup.tcl
load_stage 2_floorplan

# Supply nets
# The macros' VDDARRAY! feeds the bit cell array and joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 straps, which are the block's pins
# The rails take stacked vias straight up to TopMetal1. Metal5 straps in the
# logic area would sit in the way of those stacks (PDN-0179), so Metal5 is
# kept for the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid: Metal5 across each macro's whole height
# VDDARRAY! stops 45.5 um short of the pin edge and VDD! serves the pin
# strip, so the straps cover the full height to reach both.
define_pdn_grid -name macros -macro -cells $macro_masters -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 2.2 -pitch 15.12 -offset 3.78 -starts_with POWER
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Check both supplies reach every cell and macro pin
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build_dir/3_pdn.odb
