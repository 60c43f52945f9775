# cell delays from the kit's tables alone: the router's timer times inputs of a gate that carry one signal one
# by one, as the open timer and sign-off do, instead of adding a term for their switching together
set_joint_inputs 0
