# Remove the pin shape of deq_valid, which leaves the port unplaced

set block [ord::get_db_block]
set bterm [$block findBTerm deq_valid]
foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
puts "removed the pin shape of deq_valid"
