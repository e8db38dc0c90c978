# Release 1.3's change on release 1.2's routed top

# Beside each SRAM's clock gate, an inverter takes the scan_en leaf that
# reaches the gate, and an AND of the bank's enable with it drives the gate.
# Spares cannot do this in metal alone: from the hub, the wire to alternate
# 2's bank 0 and back missed setup at SS by 62 ps.
set eco_gates *u_sram.u_gate.icg
set eco_inverter INVx1_ASAP7_75t_R
set eco_and AND2x2_ASAP7_75t_R

# the new cells' wires stay on the lower layers, under the long routes
set eco_wire_layers M2-M4
