# pie_tile at 1.25 GHz: the release's tile with the grade's settings

# Release 1.3's core, 242 rows of 1,208 sites (65.232 x 65.34 um), so that the outline stays 67.392 x 67.5 um
set core_rows_sites {242 1208}
