# Flow only: the select loop timed with the ECO's reserve
# The specification keeps 150 ps of the select loop's slack at SS for the ECO revision (Timing budget).
# The placement, tree and global-route stages read this file after the flow's SDC and time the loop as
# a path of at most 1,020 ps, 230 ps short of the 1,250 ps period: the 150 ps reserve and the 78 ps by
# which r14's placement estimates read the loop better than sign-off's extraction of the routed block
# (209.3 ps against 131.1 ps). Timing-driven placement then weights the loop's nets and repair works on
# it as on a missed path. The constraint only tightens paths that the clock already times; sign-off's
# SDC does not read it, and the ECO script does not either.
set loop_state [get_cells {u_window/g_entry*.row_q* u_window/g_entry*.age_q* u_window/entry_valid* u_window/eligible_count* \
  u_window/waited* u_window/schedulable* u_window/g_entry*.mask_q*}]
# data pins only: an exception to a clock pin would make it an endpoint of the clock gates' enables
set loop_rows [get_pins -of_objects [get_cells {u_window/g_entry*.row_q* u_window/entry_valid*}] -filter "lib_pin_name == D"]
set_max_delay 1020 -from $loop_state -to $loop_rows
