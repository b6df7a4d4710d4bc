# laypnr's own breakdown of each failing register into logic, wire and skew
report_failing_paths -format tsv -file [file join $::reports_dir failing_paths_place.tsv]
