# Router timing as sign-off reads it

# Time the inputs of a gate one by one
# By default laypnr times two inputs that carry one signal as switching
# together, which shortens early delays where the sign-off timer times each
# arc alone (0.112 against 0.141 ns on an sg13g2_a22oi_1 with A1 and B2 from
# one net).
set_joint_inputs 0
