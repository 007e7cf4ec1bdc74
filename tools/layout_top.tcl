# Repair at the top leaves out the cures for wires that switching neighbours could throw. Over the
# banks these took 14,872 buffers at global route, which then overflowed, and sign-off times no
# crosstalk.
set_signoff_parts -noise_cures 0
