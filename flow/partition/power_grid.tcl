# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 straps, which are also the supply pins of the partition
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the Metal4 supply pins of each memory
define_pdn_grid -name memory -macro -cells $sram -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 3.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
