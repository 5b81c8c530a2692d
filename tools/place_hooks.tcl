# Placer commands beyond OpenROAD's, sourced by the layout flow's reports

# Worst late path of each failing register or port, with the shares of
# logic, wire and skew.
proc report_path_causes {path} {
  report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $path
}
