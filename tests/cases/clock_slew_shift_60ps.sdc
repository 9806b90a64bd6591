source constraints/shift.sdc

# LIMIT UNDER TEST
set_max_transition -clock_path 60 [all_clocks]
