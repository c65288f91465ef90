# Parasitics of a routed layout

read_db $::env(ODB_FILE)

# Extract the routed wires with the kit's rules, which hold one corner
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "wrote $::env(SPEF_FILE)"
