# Tile power grid: Metal1 rails, Metal4 and Metal5 straps, pins on Metal5

source flow/open.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Grid
# Metal5 runs east-west across the whole tile and carries the pins, so the
# top's TopMetal1 straps can land on it anywhere along the row. Nothing is
# drawn above Metal5.
set width $::env(PDN_STRAP_WIDTH)
set pitch $::env(PDN_STRAP_PITCH)
define_pdn_grid -name tile -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $width -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_stripe -grid tile -layer Metal5 -width $width -pitch $pitch -offset [expr {$pitch / 2}] -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen

write_db $::env(OUTPUT_NAME).odb
write_def $::env(OUTPUT_NAME).def
