# where the time of each late register goes: logic, wire or skew
report_failing_paths -format tsv -slack_max 20 -max_count 200 -file $reports/late_registers.tsv
