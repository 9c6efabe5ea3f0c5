# supply connections, the SRAMs' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the vertical TopMetal1 straps, which carry the pins
# The rails reach TopMetal1 only where a strap crosses them, so the strap pitch
# sets the drop along the rails (75.6 um gave 4.0 % on VSS at placement).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over the whole core, each centred on a rail of its own net.
# In the rails' grid the generator takes every rail between two straps for an
# unconnected channel and refuses the grid, so the straps form a grid of their
# own. The rails' stacks to TopMetal1 pass through the strap above them and join it there.
set row_height 3.78
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -spacing [expr {$row_height - 2.0}] \
    -pitch [expr {8 * $row_height}] -offset $row_height
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAMs: the straps cross their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
