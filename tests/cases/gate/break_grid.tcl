# expect: grid is not connected
# an M5 strap that touches no other shape
set strap [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M5] 27000 9000 27120 10500 STRIPE
