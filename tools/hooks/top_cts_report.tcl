report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $::env(RESULTS_DIR)/reports/4_cts_failing.tsv
