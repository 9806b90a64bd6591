set corners {ss}
source flow/scripts/corners.tcl
source flow/scripts/clock_balance.tcl
source tests/cases/first_scan_leaf.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# DELAYED LEAF
# Eight BUFx2 go in front of the leaf buffer of the first scan flop in
# instance order, about 150 ps at SS, which no tree within the budget can
# absorb.
set leaf [first_scan_leaf $block]
if {$leaf eq ""} {
  utl::error FLW 291 "No buffer-driven register leaf in $::env(DB)."
}
set delay_index 0
insert_delay_chain [$leaf findITerm A] 8 [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
puts "case: [$leaf getName] delayed by 8 BUFx2"

set case_db [file join [file dirname $::env(DB)] clock_skew_case.odb]
write_db $case_db
set ::env(DB) $case_db
set ::env(CORNERS) ss
set ::env(MODES) "func constraints/func.sdc"
set status [catch {exec openroad -no_init -no_splash -exit scripts/check_clock_skew.tcl 2>@1} output]
puts $output
file delete $case_db
exit [expr {$status ? 1 : 0}]
