# The layout tool's netlist update: the routed design takes on the logic of the new netlist. Cells
# that still serve keep their places and wires; new cells get a place near their pins, not yet a
# legal one, and the nets that change lose their detailed wires.
proc take_new_netlist {netlist} {
  set changed [update_netlist $netlist]
  utl::info FLW 95 "eco: the netlist update gave $changed nets other pins"
  return $changed
}
