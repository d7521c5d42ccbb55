# Taps and the cluster's own grid: rails in its rows, M6 and M7 straps over
# the whole die, supply pins on M7

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps tie the strip's rails up to M6. Over the slices they stay out,
# because the slices' own M5 straps are their supply pins.
define_pdn_grid -name cluster -voltage_domains CORE -pins M7
add_pdn_stripe -grid cluster -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
# The strip's M5 and the M7 straps stand at 5.4 um: at 10.8 um the spine's
# clock buffers under the slices and the vias that carry each slice's current
# up to M7 read 2.1% and 1.7% of static drop against the cluster's 1.0%.
add_pdn_stripe -grid cluster -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 5.4
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
# pdngen's default V6 arrays break the cut spacing rule, so the cuts get a wider pitch
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.34 0.08}
