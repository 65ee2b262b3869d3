# Spare flop outside its name pattern

# Rename one spare flop, so that a plain flop stands outside the spare
# pattern, for the floorplan check to refuse.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set flop [$block findInst spare_00_flop_0]
if {$flop eq "NULL"} {
  error "spare_flop_renamed: the database has no spare_00_flop_0"
}
$flop rename extra_flop_0
write_db $::env(FAULT_ODB)
puts "spare_flop_renamed: spare_00_flop_0 renamed extra_flop_0 in $::env(FAULT_ODB)"
