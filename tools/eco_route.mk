# ECO ROUTING
# laypnr's detailed_route cures antenna violations by adding diodes over fill (ANTENNA_*,
# FILLER_ANT_*), which a metal-only ECO must not do; the ECO script hooks spare diodes instead.
export ECO_ROUTE_ARGS := -skip_antennas
