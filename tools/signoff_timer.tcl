# Timer settings that read as sign-off

# laypnr's timer takes the inputs of a gate that carry one signal as switching together
# (set_joint_inputs 1, its default), which sign-off's timer does not. That put 165 endpoints of
# the head and 704 of the lane 2 to 24 ps apart from sign-off. Time each input on its own.
set_joint_inputs 0
