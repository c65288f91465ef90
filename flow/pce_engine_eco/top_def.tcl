# Top layout with the ECO partition

# Link the frozen top with the ECO partition's abstract
foreach lef $::env(TOP_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_FROZEN_DEF)

# Write the ECO top's layout
write_def $::env(TOP_ECO_DEF)
