# Before global routing of the low-power partition

# Repair at global route only the hold that misses outright. The margin is
# kept for the hold stage after detailed routing, which times the routed
# extraction. A margin just under zero also keeps the repair from padding
# ends that meet hold narrowly (1,790 buffers at a margin of 0 in a trial).
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
