# expect: leaves the core
set bank [$block findInst bank]
$bank setPlacementStatus PLACED
$bank setLocation 0 2112
$bank setPlacementStatus FIRM
