set corners {ss}
source flow/scripts/corners.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# DELAYED LEAF
# Eight BUFx2 go in front of the leaf buffer of the first scan flop in
# instance order, about 150 ps at SS, which no tree within the budget can
# absorb.
set leaf ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set leaf [$driver getInst]
      break
    }
  }
}
if {$leaf eq ""} {
  utl::error FLW 291 "No buffer-driven register leaf in $::env(DB)."
}
set input [$leaf findITerm A]
set net [$input getNet]
$input disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$leaf getLocation] x y
for {set step 0} {$step < 8} {incr step} {
  set buffer [odb::dbInst_create $block $master case_delay_$step]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block case_delay_$step]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
$input connect $net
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
