# Release 1.1 keeps release 1.0's logic: the router sizes and buffers, but
# rebuilds no cone and swaps no pins. Slack beyond the target goes back as
# area and power.
set_opt_config -keep_logic 1 -spend_slack 1
