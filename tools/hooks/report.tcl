# laypnr's breakdown of each register that misses setup, by stage and mode
report_failing_paths -format tsv -file [file join $::reports_dir failing_paths_${::report_stage}_$::mode.tsv]
