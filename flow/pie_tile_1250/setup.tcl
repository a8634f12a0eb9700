# pie_tile at 1.25 GHz: the release's tile with the grade's settings, which are the level's own
