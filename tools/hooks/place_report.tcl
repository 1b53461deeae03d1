report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $::env(RESULTS_DIR)/reports/3_place_failing.tsv
report_failing_paths -format tsv -bits -slack_max 0 -max_count 500 -file $::env(RESULTS_DIR)/reports/3_place_failing_bits.tsv
