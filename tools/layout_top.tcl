# Repair at the top leaves out the cures for wires that switching neighbours could throw. Over the
# banks these took 14,872 buffers at global route, which then overflowed, and sign-off times no
# crosstalk.
set_signoff_parts -noise_cures 0

# The timer warns (STA-3792) where one net drives inputs of several copies of a hardened block,
# which the block's timing model cannot tell apart. It comes with the constraints read after the
# clock tree, and the stages take any warning there for a fault of the constraints.
suppress_message STA 3792
