# the router's rule check over the region of the edit
read_db $::env(MARKER_DB)
set file [open $::env(ECO3_REGION)]
set region [string trim [read $file]]
close $file
drt::check_drc -box $region -output_file $::env(MARKER_REPORT)
