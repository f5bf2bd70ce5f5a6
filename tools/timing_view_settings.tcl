# Inputs of a gate that share one net are timed one by one, as sign-off's timer does.
# Timed as switching together, an AO32x1 with A2 and A3 on one input net fell 13.5 ps
# sooner, and the views asked up to 8.8 ps more hold of the message inputs.
set_joint_inputs 0
