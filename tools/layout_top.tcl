# Router settings of the top's own, sourced by its clock-tree hook and kept in
# the database for the later stages

# The repair on global routes otherwise buffers wires over and into the tiles
# against crosstalk, which no sign-off check asks for: it added 18,483 buffers
# and left the global routes 5,141 tracks over.
set_signoff_parts -noise_cures 0

# Every port keeps its buffer: the clock-tree stage's repair otherwise took
# the buffer off rst_n and drove a NAND2 from the port, which the sign-off's
# electrical check refuses.
set_opt_config -keep_port_buffers 1
