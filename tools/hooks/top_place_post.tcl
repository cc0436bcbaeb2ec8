# where the time of each late register goes: logic, wire or skew
report_failing_paths -format tsv -slack_max 50 -max_count 40 -file $reports/late_registers.tsv
