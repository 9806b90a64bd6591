source flow/scripts/clock_trunk_route.tcl
nets_in_violations tests/cases/trunk_drc_unnamed.rpt {}
