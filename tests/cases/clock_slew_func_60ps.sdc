source constraints/func.sdc

# LIMIT UNDER TEST
set_max_transition -clock_path 60 [all_clocks]
