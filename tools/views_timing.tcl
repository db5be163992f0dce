# Timing settings of laypnr for the hand-off Liberty views, sourced by flow/views_liberty.tcl

# The sign-off times a gate's inputs one by one, also where several carry the same signal. laypnr by
# default lets them switch together, which gave AO332x1 a 5.9 ps shorter early delay on the rpt_ready
# path (16.1 against 21.9 ps) and left the model of rpt_ready 5.9 ps too pessimistic in hold.
set_joint_inputs 0
