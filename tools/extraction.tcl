# EXTRACTION
# The layout tool's own setting of the extraction rules, which its timing repair reads, and its
# extraction with the nets merged for timing.
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}
