# Inputs of one gate that carry one signal are timed one at a time, as sign-off times them. By
# default laypnr times them as switching together, which put 6.3 ps on the rst_n setup arc and
# 3.6 ps on the rec_out_ready hold arc of the timing model (run 030).
set_joint_inputs 0
