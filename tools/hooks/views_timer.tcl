# laypnr times the inputs of one gate that carry one signal as switching together, by default. The top's views are
# written as sign-off's timer reads the top, which times each input on its own.
set_joint_inputs 0
