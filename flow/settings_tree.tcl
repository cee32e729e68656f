# hold repair after the tree
# route-05 found the placement estimate of fast-corner hold 46 ps above extraction at the 5th
# percentile, so a margin of 0.05 ns leaves about one endpoint in twenty to the eco stages,
# which repair on the extracted database. the flow's 0.10 ns covers the 1st percentile and
# cost the designed tree 1,675 delay cells, 700 of them between 0.05 and 0.10 ns.
set repair_hold_margin 0.05
