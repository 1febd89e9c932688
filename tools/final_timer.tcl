# the router's timer in the final report: inputs of a gate that carry one signal switch one by one, as
# sign-off's timer takes them (runs/timer-1.rst)
set_joint_inputs 0
