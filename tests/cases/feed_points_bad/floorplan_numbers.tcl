set die_width 40.000
set die_height 250.000
set bump_pitch 50.0
set bump_x0 18.648
