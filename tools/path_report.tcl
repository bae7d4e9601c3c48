# where the time of each failing register goes: logic, wire, buffers, skew
report_failing_paths -max_count 100 -file $path_report
