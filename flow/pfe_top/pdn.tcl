# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails in the strips, channels and spine
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add M7 straps at 2.7 um so that every 8 um row segment in a channel meets both rails
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0

# Add the M8 and M9 meshes, one rail strap each 4 um
set mesh_width 1.6
set mesh_pitch 8.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 2.0

# Join the layers
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the engines' M6 pins from the M7 straps
# The V6 arrays take a 78 nm cut pitch because the default 66 nm breaks the deck's cut spacing.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells pfe_engine -halo {0 0 0 0}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
