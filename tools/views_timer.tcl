# Timer setting for the views' sessions (flow/views.tcl sources the file that VIEW_TIMER_TCL names).
# laypnr reads the inputs of one gate that carry one signal as switching together, and takes up to
# 15.3 ps off their early delay (AO32x1 A2 to Y falling at u_config._1039_, whose A2 and A3 share one
# net from cfg_out_ready; logs/views_joint_inputs.log). OpenSTA, which sign-off and the Liberty check
# time with, reads each input on its own. The models are written as sign-off reads the flat block,
# one input at a time.
set_joint_inputs 0
