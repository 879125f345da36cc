# Layout targets of the specification
# Utilization counts cells, taps and macros over the core area.
set utilization_target 0.52
set utilization_tolerance 0.01
set slvt_share_limit 0.35
