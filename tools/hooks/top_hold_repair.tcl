# Hold repair pads only the ends that miss the margin; by default the router's
# repair also pads ends that meet it narrowly, which cost over a thousand
# buffers a stage here.
repair_timing -hold -hold_margin $::HOLD_SLACK_MARGIN -hold_missed_only
