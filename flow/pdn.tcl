# supplies: VDDARRAY! of the SRAMs runs at the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Sized for 150 mW at 155 MHz, an estimate until the workload gives the real
# power: the Metal1 rails then drop under 1 mV between TopMetal1 straps, and
# a TopMetal1 strap fed at its two ends alone carries about 7 mA (limit 60 mA)
# and drops about 11 mV, against 24 mV (2%) on each rail. Metal5 straps over
# the logic rows left rails without vias to TopMetal1 (PDN-0179), so Metal5
# carries supply only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 100.8 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across the Metal4 supply pins, joined to TopMetal1 above
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -halo {2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
