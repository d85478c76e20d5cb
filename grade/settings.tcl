# Speed grade meerane_bse_1g2, read after the released settings

# the two-port block's outline, which the speed grade keeps as a drop-in
set frozen_rows 630
set frozen_sites 3796

# The port registers must stay within 5% of 833 ps of their mean (41.65 ps),
# so the antenna input registers are built 33 ps ahead instead of 40, and
# hold at FF on the antenna inputs is paid with hold cells.
set input_clock_lead 33
