# Outline B keeps outline A's logic: the router sizes and buffers, but
# rebuilds no cone and swaps no pins. Slack beyond the target goes back as
# area, which the narrower outline needs.
set_opt_config -keep_logic 1 -spend_slack 1
