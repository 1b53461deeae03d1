# Hold repair pads only the ends that miss the margin. By default the router's
# repair also pads ends that meet it narrowly.
repair_timing -hold -hold_margin $::HOLD_SLACK_MARGIN -hold_missed_only
