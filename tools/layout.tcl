# ==============================================================================
# layout.tcl    laypnr settings that each layout stage takes again
# ==============================================================================

# Repairs would also buffer nets against crosstalk, which no limit asks for
# and which once crowded a block until it overflowed. The setting lives in
# the database, not in DEF, so every stage sets it.
set_signoff_parts -noise_cures 0
