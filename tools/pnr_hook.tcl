# Crosstalk cures are off: no limit of the specification asks for them, and laypnr's repairs
# would otherwise buffer the long result buses over the SRAMs against their neighbours.
set_signoff_parts -noise_cures 0

# Every port keeps its own buffer: timing repair on the global routes otherwise took the input
# buffers of seven req_index pins out again.
set_opt_config -keep_port_buffers 1
