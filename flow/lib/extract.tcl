source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DB)

# EXTRACTION
# The routed database's parasitics, in a session of their own: extraction
# rewrites the wires' encoding in the database, after which a detailed
# route in the same session broke the connectivity of hundreds of untouched
# nets and crashed (partition trial of the route ECO).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_SPEF)
puts "extract: done"
