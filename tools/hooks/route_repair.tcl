# setup on the failing paths alone, keeping the buffers that are in place
repair_timing -setup -few_cells -skip_buffer_removal -setup_margin $::env(SETUP_SLACK_MARGIN)

# hold buffers only on the ends under the margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
