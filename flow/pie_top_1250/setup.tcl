# pie_top at 1.25 GHz: the grade's tile

set tile_build [file dirname $build]/pie_tile_1250

# The ECO stage's margin: sign-off's 5 ps plus this top's worst flow-to-sign-off hold gap within 15 ps of slack
# (6.6 ps at FF on scan_in[32] into bank 3's address register, on the top with the engine's forward and copy),
# rounded up
set eco_hold_margin 12

# On the recovered tiles sign-off read 25 scan-enable pins of bank 3's registers at up to 331 ps against the 320 ps
# limit at SS, where the flow saw none over, so the ECO stage keeps the edges 20% under their limits, the scan enable's
# tree included.
set eco_slew_margin 20

# A stage of the tree is about 45 ps at SS, over this grade's 40 ps port window: tapped one stage up, the coefficient
# port's early registers came 41 to 51 ps before the registers' mean. Their buffers are sized down to leave them at
# most 28 ps before it in the tree's estimate, since the routed tree brought them up to 9 ps earlier still.
set early_clock_window 28
set early_clock_cells {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

