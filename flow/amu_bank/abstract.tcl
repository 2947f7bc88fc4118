# Bank abstract

set_thread_count 4
read_db $::env(BANK_DB)

# Write the abstract for the top
# Occupied layers are blocked whole, so the top routes over the bank only on M7.
set abstract $::env(ABSTRACT_DIR)/amu_bank.lef
write_abstract_lef -bloat_occupied_layers $abstract

set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "abstract: amu_bank %.3f x %.3f um, %d pins, written to %s" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength [$block getBTerms]] $abstract]
