# The top's targets with plain channels of at most 5 um, which its 8.9 um
# channels beside the lanes do not meet.
source scripts/targets/mdu_top.tcl
set target_max_channel_um 5
