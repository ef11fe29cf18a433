# dfs ECO on the updated kit: settings, by stage

# Repair
#   The clock-pin target is 60 ps at SS. Resizing aims 3 ps under it, for
#   the detailed router's changes to the resized nets.
set clock_slew_target 57.0
set clock_slew_rounds 3
#   Hold had 7.7 ps at FF on the updated kit before any edit, and sign-off
#   read the frozen layout 0.6 ps under the flow, so repair keeps 2 ps.
set eco_setup_margin 0
set eco_hold_margin 2
