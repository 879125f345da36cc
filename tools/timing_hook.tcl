# Timer settings of the reporting sessions

# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default), and OpenSTA in sign-off times
# them one by one. On final-23 that cost core_clk 6.2 ps of setup at SS and
# some ends up to 28 ps of hold, so the final stage's timing, the views, the
# model check and the clock and class reports turn it off.
set_joint_inputs 0
