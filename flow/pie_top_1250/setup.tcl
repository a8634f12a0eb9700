# pie_top at 1.25 GHz: the grade's tile

set tile_build [file dirname $build]/pie_tile_1250

# The ECO stage's margin: sign-off's 5 ps plus this top's worst flow-to-sign-off hold gap within 15 ps of slack
# (1.73 ps on the recovered tiles), rounded up
set eco_hold_margin 7

# On the recovered tiles sign-off read 25 scan-enable pins of bank 3's registers at up to 331 ps against the 320 ps
# limit at SS, where the flow saw none over, so the ECO stage keeps the edges 20% under their limits, the scan enable's
# tree included.
set eco_slew_margin 20
