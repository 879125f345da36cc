# SLVT share of 1%, which the layout figures must refuse
source scripts/layout_targets.tcl
set slvt_share_limit 0.01
