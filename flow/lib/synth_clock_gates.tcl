# CLOCK GATES FROM REGISTER ENABLES
# SYNTH_CANONICALIZE_TCL of a level that sets CLOCK_GATE_MIN_FLOPS. The stock
# synthesis maps a register with an enable to a flop and a hold multiplexer.
# Here the coarse steps of synthesis run first, so that memories and enables
# are found as the stock script finds them, and Yosys's clockgate pass then
# moves every enable shared by CLOCK_GATE_MIN_FLOPS flops or more onto an
# integrated clock gate (CLOCK_GATE_CELL) in front of them. The gate's test
# enable is tied low here; flow/lib/scan_swap.tcl puts it on the scan enable,
# so that the chains shift through every gate. The stock script then goes on
# from this netlist, and its own coarse steps find nothing more to do.
yosys synth -top $::env(DESIGN_NAME) -flatten -run :fine
yosys opt -fast -full
yosys memory_map
yosys opt -full
yosys simplemap t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce
yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
