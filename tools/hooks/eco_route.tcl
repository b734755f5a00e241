# Options of laypnr's detailed router for the ECO route. Its antenna cure may put a buffer into
# the fill, which a metal-only change cannot take, so antennas are cured by metal bridges alone.
set eco_route_options {-bridge_antennas}
