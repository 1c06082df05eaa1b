# Nampula-DRU mode constraints

# Load every corner, since the budgets' reference register is chosen over all
set corners [dict keys $::env(HANDOFF_CORNER_LIBS)]
define_corners {*}$corners
dict for {corner libs} $::env(HANDOFF_CORNER_LIBS) {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_DIR)/nampula_dru_$corner.spef
}

# Resolve the budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write the mode
puts "Writing $::env(HANDOFF_OUT)"
write_sdc -no_timestamp $::env(HANDOFF_OUT)
