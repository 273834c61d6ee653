# Post-route ECO settings of laypnr

# Leave out repair's cures of nets that neighbours throw (inputs of blocks,
# wires over hardened blocks). No limit of the sign-off asks for them, and on
# the routed top they were most of the ECO's new buffers.
set_signoff_parts -noise_cures 0
