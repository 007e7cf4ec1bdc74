# Inputs of one gate that carry one signal are timed one by one, as the sign-off's timer times
# them. With the tool's default, which times them as switching together, the top's reset arcs came
# out 2.3 to 5.1 ps over flat timing of the same netlist (an OA222 of the core reset pipe takes
# rst_n on two of its inputs).
set_joint_inputs 0
