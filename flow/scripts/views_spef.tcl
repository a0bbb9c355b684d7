# Hand-off parasitics

read_db $::env(VIEWS_DESIGN)

# Extract as the final stage does
# The platform has one set of extraction rules, so one SPEF serves every
# timing corner.
puts "views: extracting with [file tail $::env(RCX_RULES)]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_FILE)
file delete $::env(DESIGN_NAME).totCap
