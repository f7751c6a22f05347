# Antenna repair on the detailed routes
# The route itself bridges long wires to a higher layer. Gates that still
# collect too much metal get diodes, and the changed nets are routed again.
# Repeaters and spare gates are left out, since timing is closed by now.

set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -diode_only
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
  incr rounds
}
