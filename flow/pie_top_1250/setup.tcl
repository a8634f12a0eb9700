# pie_top at 1.25 GHz: the grade's tile

set tile_build [file dirname $build]/pie_tile_1250

# On the rebuilt tiles the grade's first route reached 100% at the strip's north neck (seed 1, y = 181 um), where
# the read selects of bank row 1 sit among the loader's and the port's write words, about 10 signal pins per um2.
# A routing estimate of 0.70 took seed 1 to 92% but seed 2 to 100%, and turning the north bank rows over gave 101%.
# Global placement therefore keeps the neck at 60% cell density as well (92 to 95% at seeds 1 to 3); a 50% cap left
# a register over a tile at seed 1.
set routability_target 0.70
set placement_density_cap {92 166 106 194 60}
