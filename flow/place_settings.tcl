set placement_density 0.60
set placement_seed 1
