set corners {ss}
source flow/scripts/corners.tcl
source tests/cases/first_scan_leaf.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# MOVED LEAF
# The leaf buffer of the first scan flop in instance order goes 80 um
# away from its registers, across the core, so that its leaf net runs long
# and its register clock pins read far over the limit.
set leaf [first_scan_leaf $block]
if {$leaf eq ""} {
  utl::error FLW 292 "No buffer-driven register leaf in $::env(DB)."
}
set core [$block getCoreArea]
lassign [$leaf getLocation] x y
set shift [ord::microns_to_dbu 80.0]
set x [expr {$x - [$core xMin] > $shift ? $x - $shift : $x + $shift}]
$leaf setLocation $x $y
puts "case: [$leaf getName] moved by 80 um"

set case_db [file normalize [file join [file dirname $::env(DB)] clock_slew_case.odb]]
write_db $case_db

# The check runs in a folder of its own that holds no signoff/pending,
# because the clock_path_limit row there would turn the miss into an open
# item and let the check pass.
set folder [file normalize [file join [file dirname $::env(DB)] clock_slew_case]]
file delete -force $folder
file mkdir $folder
foreach item {flow scripts constraints} {
  file link -symbolic [file join $folder $item] [file normalize $item]
}
set ::env(DB) $case_db
set ::env(PLATFORM_DIR) [file normalize $platform_dir]
set ::env(CORNERS) ss
set ::env(MODES) "func constraints/func.sdc"
cd $folder
set status [catch {exec openroad -no_init -no_splash -exit scripts/check_clock_slew.tcl 2>@1} output]
puts $output
file delete -force $folder $case_db
exit [expr {$status ? 1 : 0}]
