# supply connections
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VPWR$} -power
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VPB$}
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VGND$} -ground
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power $::env(POWER_NET) -ground $::env(GROUND_NET)

# rails and straps
# the met4 straps are the lane's supply pins, which the top reaches from its met5 straps
define_pdn_grid -name lane -voltage_domains CORE -starts_with POWER -pins met4
add_pdn_stripe -grid lane -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane -layer met4 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
    -offset $::env(PDN_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid lane -layers {met1 met4}
pdngen
