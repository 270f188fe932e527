# Worst late path of each failing register, with its split into logic,
# buffers and wire, for the run record.
estimate_parasitics -placement
report_failing_paths -format tsv -slack_max 50 -file $::build/reports/5_place_failing.tsv
