# Power grid

# Connect the cell and SRAM supply pins (the SRAM array supply joins VDD)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid, whose TopMetal1 straps are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# Run TopMetal1 straps north to south, 2.2 um wide with a VDD and a VSS strap every 75.6 um. At an assumed
# 100 mW (83 mA, 0.06 uA/um2 over the core), a strap fed only at its two ends drops 0.3% of 1.2 V at its middle
# (0.021 ohm/sq over 880 um), and the Metal1 rails drop under 0.01% between straps, which leaves most of the 3%
# to the top level. A denser pitch would cost Metal2 to Metal5 tracks at every stacked via.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 35.6

# Join the rails to the straps by stacked vias
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Cross each SRAM's Metal4 supply pins with Metal5 straps running east to west. A VDD strap every 12 um reaches
# both the periphery supply (VDD!, 38.8 um of the height) and the array supply (VDDARRAY!, 18.9 um) in either
# orientation. Metal5 stays off the cell area, where it would run parallel to the rails and join none.
define_pdn_grid -name sram_grid -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
  -halo [lrepeat 4 $::env(VEQ_MACRO_HALO)]
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 2.0 -spacing 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
