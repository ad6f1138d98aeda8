# extracted parasitics straight into the timer
extract_parasitics -ext_model_file $extraction_rules -for_timing
