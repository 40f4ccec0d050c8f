# expect: is not on the grid
[[$block findInst capture] findITerm VDD] disconnect
