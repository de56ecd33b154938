# Margins of a level whose placement estimate and clock tree stage read optimistic

set timing_corners {SS FF}
set setup_corner SS

set setup_margin(placement) 5
set hold_margin(placement) 10
set setup_margin(clock_tree) 5
set hold_margin(clock_tree) 10
set setup_margin(global_route) 15
set hold_margin(global_route) 10
set setup_margin(detail_route) 5
set hold_margin(detail_route) 10

# Placement is judged by its estimate of the signed-off layout
set placement_margin_rule estimate
