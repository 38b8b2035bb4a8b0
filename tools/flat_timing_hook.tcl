# Where the time of each late register goes, on the flat design
report_failing_paths -format tsv -max_count 200 -file $reports/failing.tsv
