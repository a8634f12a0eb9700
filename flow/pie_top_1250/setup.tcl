# pie_top at 1.25 GHz: the grade's tile

set tile_build [file dirname $build]/pie_tile_1250
