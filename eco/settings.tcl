# Metal-only change settings

# spares
# A change may use a spare only within spare_reach of the flow settings,
# or within this distance where they give none. Distances are taken from
# cell centre to cell centre, along x plus along y.
set eco_default_reach 40.0
set eco_spare_pattern spare_c*
set eco_spare_tie_pattern spare_c*_tie_*
set eco_revision_pattern u_apb_regs.u_revision.g_bit*

# new nets on spare outputs
set eco_net_prefix eco_net_

# routing
# Antennas are mended with metal alone, since the router's other cure puts
# in cells, which a metal-only change must not.
set eco_route_options {-bridge_antennas}

# timing
# An end that the start already has below zero may lose this much, in ps,
# before the change is refused.
set eco_slack_tolerance 0.1
