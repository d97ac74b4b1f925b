# ROUTING OF A METAL FIX
# The layout tool keeps each fix net to the given layers and cures antennas with metal bridges alone,
# so that no diode or repeater is added. Sourced by the fix stage, which calls route_fix_nets after
# it has removed the touched nets' wires inside an incremental global route.
proc route_fix_nets {nets layers drc_report} {
  set_net_routing -layers $layers $nets
  global_route -end_incremental
  detailed_route -bridge_antennas -output_drc $drc_report -verbose 1
}
