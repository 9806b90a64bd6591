FLOW_HOME ?= /opt/orfs/flow
BUILD := build/balta_frm
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
PLATFORM_DIR := build/platform/asap7

# THREADS AND STAGE TIMES
# THREADS serves synthesis and the checks. The OpenROAD stages set their own
# counts from flow/stages/common.tcl, whatever -threads gives, so that a
# rerun repeats their databases. Every stage's wall time in seconds goes to
# one line of stage_times.txt.
THREADS := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
TIMED = flow/scripts/stage_time.sh $(REPORTS)/stage_times.txt

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all synth platform floorplan pdn scan place image cts route eco final views signoff signoff-run own-checks \
  own-floorplan own-conformance own-slvt own-clock-slew own-clock-skew own-scan-shift own-reset-x own-inside own-mutant-proofs own-cases own-view-cases route-image conformance-doc model test early check ci FORCE
all: place

# STAGE STAMPS
# A stage reruns when the content of its inputs changes, never on a date.
# The stamp holds the hashes of the input files and the settings, and is
# rewritten only when they differ, so make sees it as new only then. Each
# make process writes its own temporary file, since the parallel parts of
# make signoff resolve the same stamps at once.
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@t=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$t; \
	  if cmp -s $$t $@; then rm $$t; else mv $$t $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 is kept out because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DIR := $(BUILD)/synth
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(SYNTH_DIR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
SYNTH_RESULTS = $(SYNTH_DIR)/results/asap7/balta_frm/base

synth: $(BUILD)/synth.v

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL) design.json flow/config.mk,$(DONT_USE) $(FLOW_HOME) $(NUM_CARRIERS))

$(BUILD)/synth.v: $(STAMPS)/synth.sum
	rm -rf $@ $(SYNTH_DIR)
	TMPDIR=/tmp $(TIMED) synth $(ORFS) synth
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@
	cp $(SYNTH_DIR)/reports/asap7/balta_frm/base/synth_stat.txt $(REPORTS)/synth_stat.txt

# RESTRICTED PLATFORM
platform: $(STAMPS)/platform.done

$(STAMPS)/platform.sum: FORCE
	$(call stamp,flow/platform/make_platform.py,$(FLOW_HOME))

$(STAMPS)/platform.done: $(STAMPS)/platform.sum
	rm -f $@
	python3 flow/platform/make_platform.py --out $(PLATFORM_DIR)
	cp $< $@

# FLOORPLAN
FLOORPLAN_INPUTS := flow/stages/load.tcl flow/stages/common.tcl flow/stages/floorplan.tcl constraints/func.sdc \
  flow/scripts/floorplan.tcl flow/pins/west_order.txt flow/pins/north_order.txt

floorplan: $(BUILD)/1_floorplan.odb

$(STAMPS)/floorplan.sum: $(BUILD)/synth.v $(STAMPS)/platform.done FORCE
	$(call stamp,$(BUILD)/synth.v $(STAMPS)/platform.done $(FLOORPLAN_INPUTS),)

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	rm -f $@
	$(TIMED) floorplan $(OPENROAD) -log $(LOGS)/floorplan.log flow/stages/floorplan.tcl

# POWER GRID
pdn: $(BUILD)/2_pdn.odb

$(STAMPS)/pdn.sum: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.odb flow/stages/load.tcl flow/stages/common.tcl flow/stages/pdn.tcl flow/scripts/pdn.tcl,)

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn.sum
	rm -f $@
	$(TIMED) pdn $(OPENROAD) -log $(LOGS)/pdn.log flow/stages/pdn.tcl

# SCAN FLOPS
scan: $(BUILD)/3_scan.odb

$(STAMPS)/scan.sum: $(BUILD)/2_pdn.odb FORCE
	$(call stamp,$(BUILD)/2_pdn.odb flow/stages/load.tcl flow/stages/common.tcl flow/stages/scan.tcl,)

$(BUILD)/3_scan.odb: $(STAMPS)/scan.sum
	rm -f $@
	$(TIMED) scan $(OPENROAD) -log $(LOGS)/scan.log flow/stages/scan.tcl

# PLACEMENT
place: $(BUILD)/4_place.odb $(REPORTS)/place.rpt

$(STAMPS)/place.sum: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$(BUILD)/3_scan.odb $(STAMPS)/platform.done flow/stages/load.tcl flow/stages/common.tcl flow/stages/place.tcl flow/scripts/port_buffers.tcl flow/stages/stitch.tcl flow/stages/scan_enable_tree.tcl constraints/func.sdc,)

$(BUILD)/4_place.odb: $(STAMPS)/place.sum
	rm -f $@
	$(TIMED) place $(OPENROAD) -log $(LOGS)/place.log flow/stages/place.tcl

$(REPORTS)/place.rpt: $(BUILD)/4_place.odb flow/stages/report.tcl
	$(OPENROAD) -log $(LOGS)/report.log flow/stages/report.tcl

image: $(REPORTS)/place.png

$(REPORTS)/place.png: $(BUILD)/4_place.odb flow/stages/image.tcl flow/stages/image.py
	$(OPENROAD) -log $(LOGS)/image.log flow/stages/image.tcl
	klayout -zz -r flow/stages/image.py -rd boxes=$(REPORTS)/place_boxes.txt -rd out=$@

# CLOCK TREE
cts: $(BUILD)/5_cts.odb

$(STAMPS)/cts.sum: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb $(STAMPS)/platform.done flow/scripts/corners.tcl flow/stages/common.tcl flow/scripts/stage_figures.tcl flow/scripts/repair.tcl flow/stages/cts.tcl flow/scripts/clock_gate_clones.tcl flow/stages/scan_enable_tree.tcl flow/scripts/split_clock_leaves.tcl flow/scripts/clock_balance.tcl flow/scripts/restitch_by_leaf.tcl flow/scripts/clock_arrivals.tcl flow/scripts/clock_network.tcl constraints/func.sdc,)

$(BUILD)/5_cts.odb: $(STAMPS)/cts.sum
	rm -f $@
	$(TIMED) cts $(OPENROAD) -log $(LOGS)/cts.log flow/stages/cts.tcl

# ROUTING
route: $(BUILD)/6_route.odb

$(STAMPS)/global_route.sum: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$(BUILD)/5_cts.odb $(STAMPS)/platform.done flow/scripts/corners.tcl flow/stages/common.tcl flow/scripts/stage_figures.tcl flow/scripts/repair.tcl flow/scripts/split_clock_leaves.tcl flow/stages/global_route.tcl flow/scripts/port_buffers.tcl flow/scripts/scan_enable_nets.tcl constraints/func.sdc,)

$(BUILD)/6_grt.odb: $(STAMPS)/global_route.sum
	rm -f $@
	$(TIMED) global_route $(OPENROAD) -log $(LOGS)/global_route.log flow/stages/global_route.tcl

$(STAMPS)/route.sum: $(BUILD)/6_grt.odb FORCE
	$(call stamp,$(BUILD)/6_grt.odb $(STAMPS)/platform.done flow/scripts/corners.tcl flow/stages/common.tcl flow/scripts/stage_figures.tcl flow/scripts/extract.tcl flow/scripts/clock_trunk_route.tcl flow/scripts/clock_trunk_session.tcl flow/scripts/eco_route.tcl flow/stages/route.tcl,)

$(BUILD)/6_route.odb: $(STAMPS)/route.sum
	rm -f $@
	$(TIMED) route $(OPENROAD) -log $(LOGS)/route.log flow/stages/route.tcl

# ECO
# Timing repair on the extracted routed design, with only the changed nets
# routed again.
eco: $(BUILD)/6_eco.odb

$(STAMPS)/eco.sum: $(BUILD)/6_route.odb FORCE
	$(call stamp,$(BUILD)/6_route.odb flow/scripts/corners.tcl flow/stages/common.tcl flow/scripts/stage_figures.tcl flow/scripts/mend_hold.tcl flow/scripts/extract_session.tcl flow/scripts/split_clock_leaves.tcl flow/scripts/eco_route.tcl flow/scripts/leaf_mend_session.tcl flow/scripts/trunk_mend_session.tcl flow/scripts/clock_trunk_route.tcl flow/stages/eco.tcl constraints/func.sdc,)

$(BUILD)/6_eco.odb: $(STAMPS)/eco.sum
	rm -f $@
	$(TIMED) eco $(OPENROAD) -log $(LOGS)/eco.log flow/stages/eco.tcl

# FINAL
# Fill, the final database and DEF, and the GDS with the platform's layer map.
CONFORMANCE_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

final: $(BUILD)/final.gds

route-image: $(REPORTS)/route.png

$(STAMPS)/final.sum: $(BUILD)/6_eco.odb FORCE
	$(call stamp,$(BUILD)/6_eco.odb flow/scripts/corners.tcl flow/stages/common.tcl flow/scripts/stage_figures.tcl flow/scripts/extract.tcl flow/stages/final.tcl,)

$(BUILD)/7_final.odb: $(STAMPS)/final.sum
	rm -f $@
	$(TIMED) final $(OPENROAD) -log $(LOGS)/final.log flow/stages/final.tcl

$(BUILD)/final.gds: $(BUILD)/7_final.odb flow/scripts/stream_gds.py
	$(TIMED) gds klayout -zz -r flow/scripts/stream_gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) > $(LOGS)/stream_gds.log

$(REPORTS)/conformance.rpt: $(BUILD)/7_final.odb scripts/check_conformance.tcl
	DB=$(BUILD)/7_final.odb PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(CONFORMANCE_LIBS)" \
	  $(OPENROAD) scripts/check_conformance.tcl > $@.new
	mv $@.new $@

# The document is written from the report as it stands, so that no stage is
# rebuilt for it. RUN names the run that wrote the report.
CONFORMANCE_COMMIT ?= $(shell git rev-parse --short HEAD)

conformance-doc:
	python3 scripts/write_conformance_doc.py --report $(REPORTS)/conformance.rpt \
	  --run "$(RUN)" --commit $(CONFORMANCE_COMMIT) --out doc/conformance.rst

$(REPORTS)/route.png: $(BUILD)/7_final.odb flow/stages/route_image.tcl
	xvfb-run -a $(OPENROAD) -log $(LOGS)/route_image.log flow/stages/route_image.tcl

# HAND-OFF VIEWS
# Liberty at SS, FF and TT, each from a session of its own, with the
# abstract LEF, netlist and SPEF from the TT session, then the stand-alone
# constraints of each mode. The views target then checks the abstract's pin
# order and its open reserved tracks, reads the constraints back into a
# fresh timer on the netlist, and times the Liberty models against the port
# budgets. A check writes its report only when it passes, so a failed one
# runs again next time.
VIEWS := $(BUILD)/views
VIEW_INPUTS := $(BUILD)/7_final.odb $(BUILD)/final.gds flow/stages/views.tcl scripts/port_slacks.tcl \
  constraints/func.sdc constraints/shift.sdc
STA := sta -no_init -no_splash -exit

views: $(REPORTS)/pin_order.rpt $(REPORTS)/abstract_tracks.rpt $(REPORTS)/sdc_readback.rpt $(REPORTS)/liberty_readback.rpt

$(STAMPS)/views.done: $(VIEW_INPUTS)
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	rm -f $@
	for corner in ss ff tt; do \
	  VIEW_CORNER=$$corner $(TIMED) views_$$corner $(OPENROAD) -log $(LOGS)/views_$$corner.log flow/stages/views.tcl || exit 1; \
	done
	for mode in func shift; do for corner in ss ff tt; do \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner $(OPENROAD) -log $(LOGS)/views_$${mode}_$$corner.log flow/stages/views.tcl || exit 1; \
	done; done
	touch $@

$(REPORTS)/pin_order.rpt: $(STAMPS)/views.done scripts/check_pin_order.py flow/pins/west_order.txt flow/pins/north_order.txt
	python3 scripts/check_pin_order.py --lef $(VIEWS)/balta_frm.lef > $@.new; status=$$?; cat $@.new; \
	  [ $$status -eq 0 ] && mv $@.new $@

$(REPORTS)/abstract_tracks.rpt: $(STAMPS)/views.done scripts/check_abstract_tracks.py
	python3 scripts/check_abstract_tracks.py --lef $(VIEWS)/balta_frm.lef \
	  --tracks $(PLATFORM_DIR)/restrict/reserved_tracks.tcl > $@.new; status=$$?; cat $@.new; \
	  [ $$status -eq 0 ] && mv $@.new $@

$(REPORTS)/sdc_readback.rpt: $(STAMPS)/views.done scripts/check_sdc_readback.tcl scripts/port_slacks.tcl
	rm -f $@.new
	for view in func_ss func_ff func_tt shift_ss shift_ff shift_tt; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$${view#*_} SDC=$(VIEWS)/balta_frm_$$view.sdc NETLIST=$(VIEWS)/balta_frm.v \
	    SPEF=$(VIEWS)/balta_frm.spef EXPECT=$(REPORTS)/sdc_$${view}_sourced.txt WORK=$(BUILD)/sdc_readback/$$view \
	    $(STA) scripts/check_sdc_readback.tcl > $(LOGS)/sdc_readback_$$view.log 2>&1; \
	  status=$$?; sed -n "s/^sdc_readback: /sdc_readback: $$view: /p" $(LOGS)/sdc_readback_$$view.log >> $@.new; \
	  if [ $$status -ne 0 ] || ! grep -q "^sdc_readback: PASS" $(LOGS)/sdc_readback_$$view.log; then \
	    cat $@.new; echo "sdc_readback: $$view failed, see $(LOGS)/sdc_readback_$$view.log"; exit 1; \
	  fi; \
	done
	cat $@.new
	mv $@.new $@

$(REPORTS)/liberty_readback.rpt: $(STAMPS)/views.done scripts/liberty_readback.py scripts/liberty_readback.tcl \
  signoff/balta_frm.limits.toml signoff/balta_frm.toml
	python3 scripts/liberty_readback.py --views $(VIEWS) --platform $(PLATFORM_DIR) --work $(BUILD)/liberty_readback \
	  > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# SIGN-OFF
# Every stage to the GDS, then the sign-off command in both modes at every
# corner, the project's own checks, the routed picture and the hand-off
# views. The four parts run side by side on the final database (make -k,
# each part's output printed whole when it ends), so the later parts still
# run and report when the command finds a miss, and the target fails when
# any part fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_OUT := build/signoff/balta_frm
SIGNOFF_FLAGS ?=
# The sign-off command takes eight cores. The own checks, the picture and the
# views beside it run on three threads each, so that the machine's 15 cores
# are not oversubscribed: the RTL comparison failed twice in runs
# that shared the machine (full_c16, full3b_c16) and passed alone.
SIDE_THREADS := 3

signoff:
	$(MAKE) final
	$(MAKE) -k -j4 -Otarget THREADS=$(SIDE_THREADS) signoff-run own-checks route-image views

signoff-run:
	signoff run signoff/balta_frm.toml --out $(SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS)

# The project's own checks on the final database, each run whatever the
# others gave; the target fails if any of them fails.
OWN_CHECKS := own-floorplan own-conformance own-slvt own-clock-slew own-clock-skew own-scan-shift own-reset-x

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "own check $$check failed"; status=1; }; done; \
	exit $$status

own-floorplan: $(BUILD)/7_final.odb
	DB=$(BUILD)/7_final.odb START_DB=$(BUILD)/1_floorplan.odb CONFIG=flow/config.mk \
	  PLATFORM_DIR=$(PLATFORM_DIR) PIN_DIR=flow/pins \
	  $(OPENROAD) -log $(LOGS)/own_floorplan.log scripts/check_floorplan.tcl

own-conformance: $(REPORTS)/conformance.rpt

own-slvt: $(BUILD)/7_final.odb
	DB=$(BUILD)/7_final.odb $(OPENROAD) -log $(LOGS)/own_slvt.log scripts/check_slvt.tcl

own-clock-slew: $(BUILD)/7_final.odb
	DB=$(BUILD)/7_final.odb THREADS=$(THREADS) $(OPENROAD) -log $(LOGS)/own_clock_slew.log scripts/check_clock_slew.tcl

own-clock-skew: $(BUILD)/7_final.odb
	DB=$(BUILD)/7_final.odb THREADS=$(THREADS) $(OPENROAD) -log $(LOGS)/own_clock_skew.log scripts/check_clock_skew.tcl

own-scan-shift: $(BUILD)/7_final.odb
	python3 scripts/scan_shift_sim.py --db $(BUILD)/7_final.odb

# The RTL, and the synthesized netlist with the kit's cell models.
own-reset-x: $(BUILD)/synth.v
	python3 scripts/reset_x_sim.py
	python3 scripts/reset_x_sim.py --netlist $(BUILD)/synth.v

# Assertions on registers that no port shows. The bench reaches inside the
# design, which the sign-off bench may not do, so it runs here.
own-inside:
	python3 scripts/inside_sim.py

# Proofs that mutants 91 and 15 of the sign-off mutants check change no
# port. SymbiYosys takes its sources relative to the top of the checkout.
MUTANT_PROOFS := build/own_checks/mutant_proofs

own-mutant-proofs:
	sby -f formal/mutant_91.sby proof -d $(MUTANT_PROOFS)/mutant_91_proof
	sby -f formal/mutant_91.sby reach -d $(MUTANT_PROOFS)/mutant_91_reach
	sby -f formal/mutant_15.sby proof -d $(MUTANT_PROOFS)/mutant_15_proof

# Each own check on its bad input from tests/cases, where it must fail. The
# scan and SLVT cases run on the placed database, the view cases on the
# views. Each view case and each white-box case must also name what it
# broke.
CASES := $(BUILD)/cases

own-cases: $(BUILD)/4_place.odb $(BUILD)/5_cts.odb own-view-cases
	! python3 scripts/scan_shift_sim.py --db $(BUILD)/4_place.odb --case tests/cases/scan_hop_broken.txt
	! python3 scripts/scan_shift_sim.py --db $(BUILD)/4_place.odb --case tests/cases/scan_enable_low.txt
	! python3 scripts/reset_x_sim.py --patch tests/cases/reset_x_hold_valid.patch
	! DB=$(BUILD)/4_place.odb $(OPENROAD) tests/cases/slvt_swapped.tcl
	! DB=$(BUILD)/4_place.odb START_DB=$(BUILD)/1_floorplan.odb CONFIG=flow/config.mk \
	  PLATFORM_DIR=$(PLATFORM_DIR) PIN_DIR=flow/pins $(OPENROAD) tests/cases/chain_unbalanced.tcl
	! DB=$(BUILD)/5_cts.odb THREADS=$(THREADS) $(OPENROAD) tests/cases/clock_slew_leaf_moved.tcl
	! DB=$(BUILD)/5_cts.odb THREADS=$(THREADS) $(OPENROAD) tests/cases/clock_skew_leaf_delayed.tcl
	mkdir -p $(CASES)
	! python3 scripts/inside_sim.py --patch tests/cases/mutant_97_run_count_reset.patch \
	  > $(CASES)/mutant_97_run_count_reset.log
	grep 'lane 2 run_count is 1 after an edge in reset' $(CASES)/mutant_97_run_count_reset.log
	! python3 scripts/inside_sim.py --patch tests/cases/mutant_110_judge_valid_reset.patch \
	  > $(CASES)/mutant_110_judge_valid_reset.log
	grep 'check lookup_flags_reset failed' $(CASES)/mutant_110_judge_valid_reset.log
	! python3 scripts/inside_sim.py --patch tests/cases/mutant_101_prepare_pair_load.patch \
	  > $(CASES)/mutant_101_prepare_pair_load.log
	grep 'prepare_pair went from [0-9]* to [0-9]* at the end of a release cycle' $(CASES)/mutant_101_prepare_pair_load.log
	! python3 scripts/inside_sim.py --patch tests/cases/grant_entry_write_cycle.patch \
	  > $(CASES)/grant_entry_write_cycle.log
	grep 'lookup_entry [01] in a write cycle' $(CASES)/grant_entry_write_cycle.log
	! python3 scripts/inside_sim.py --patch tests/cases/write_cycle_reset_high.patch \
	  > $(CASES)/write_cycle_reset_high.log
	grep 'two write cycles in a row' $(CASES)/write_cycle_reset_high.log
	! sby -f formal/mutant_91.sby fault -d $(CASES)/grant_entry_write_cycle_proof \
	  > $(CASES)/grant_entry_write_cycle_proof.log
	grep 'basecase: .*Assert failed in mutant_91: header_entry_equal' $(CASES)/grant_entry_write_cycle_proof.log
	! sby -f formal/mutant_15.sby fault -d $(CASES)/drop_sum_bit2_stuck \
	  > $(CASES)/drop_sum_bit2_stuck.log
	grep 'basecase: .*Assert failed in mutant_15: drop_sum_equal' $(CASES)/drop_sum_bit2_stuck.log
	DB=$(BUILD)/5_cts.odb PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(CASES)/reserved_track_wire.odb \
	  $(OPENROAD) tests/cases/reserved_track_wire.tcl
	! DB=$(CASES)/reserved_track_wire.odb PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(CONFORMANCE_LIBS)" \
	  $(OPENROAD) scripts/check_conformance.tcl > $(CASES)/reserved_track_wire.log
	grep -x 'reserved_track_shapes: 1 (signal wire 1)' $(CASES)/reserved_track_wire.log
	! DB=$(CASES)/reserved_track_wire.odb START_DB=$(BUILD)/1_floorplan.odb CONFIG=flow/config.mk \
	  PLATFORM_DIR=$(PLATFORM_DIR) PIN_DIR=flow/pins \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CASES)/wire_above_m7.log
	grep 'routed_signal_nets: 1, shapes above M7: 2$$' $(CASES)/wire_above_m7.log
	! $(OPENROAD) tests/cases/trunk_drc_unnamed.tcl > $(CASES)/trunk_drc_unnamed.log 2>&1
	grep 'FLW-0242.*1 of 2 violations name no net' $(CASES)/trunk_drc_unnamed.log

own-view-cases: $(STAMPS)/views.done
	python3 tests/cases/pin_order_swapped.py $(VIEWS)/balta_frm.lef $(CASES)/pin_order_swapped.lef
	! python3 scripts/check_pin_order.py --lef $(CASES)/pin_order_swapped.lef > $(CASES)/pin_order_swapped.log
	grep 'the abstract has txl3_data\[3\] where the order file has txl3_data\[4\]' $(CASES)/pin_order_swapped.log
	python3 tests/cases/abstract_tracks_closed.py $(VIEWS)/balta_frm.lef $(CASES)/abstract_tracks_closed.lef
	! python3 scripts/check_abstract_tracks.py --lef $(CASES)/abstract_tracks_closed.lef \
	  --tracks $(PLATFORM_DIR)/restrict/reserved_tracks.tcl > $(CASES)/abstract_tracks_closed.log
	grep 'M6 obstruction 25.664 to 26.08 um comes within a track spacing of the reserved track at 25.872 um' \
	  $(CASES)/abstract_tracks_closed.log
	python3 tests/cases/liberty_arc_slowed.py $(VIEWS) $(CASES)/liberty_arc_slowed
	! python3 scripts/liberty_readback.py --views $(CASES)/liberty_arc_slowed --platform $(PLATFORM_DIR) \
	  --work $(CASES)/liberty_arc_slowed/work --corners ss --modes func > $(CASES)/liberty_arc_slowed.log
	grep 'func SS txl4_data\[12\]: setup slack .* below its budget' $(CASES)/liberty_arc_slowed.log
	python3 tests/cases/sdc_delay_changed.py $(VIEWS)/balta_frm_func_ss.sdc $(CASES)/sdc_delay_changed.sdc
	! PLATFORM_DIR=$(PLATFORM_DIR) CORNER=ss SDC=$(CASES)/sdc_delay_changed.sdc NETLIST=$(VIEWS)/balta_frm.v \
	  SPEF=$(VIEWS)/balta_frm.spef EXPECT=$(REPORTS)/sdc_func_ss_sourced.txt WORK=$(CASES)/sdc_delay_changed \
	  $(STA) scripts/check_sdc_readback.tcl > $(CASES)/sdc_delay_changed.log 2>&1
	grep 'sourced: port rxl0_data\[0\] .* | stand-alone: port rxl0_data\[0\]' $(CASES)/sdc_delay_changed.log

# CHECKS
model:
	$(MAKE) -C model/murphi

# The bench, its mutants, its coverage and the bench faults; four cores leave
# the flow its eight.
# The own white-box bench follows.
test:
	signoff run signoff/balta_frm.toml --only lock,design,bench,mutants,coverage,faults -j 4
	$(MAKE) own-inside
	$(MAKE) own-mutant-proofs

early: $(BUILD)/4_place.odb
	signoff run signoff/balta_frm.toml --early $(BUILD)/4_place.odb

check: $(BUILD)/4_place.odb
	DB=$(BUILD)/4_place.odb START_DB=$(BUILD)/1_floorplan.odb CONFIG=flow/config.mk \
	  PLATFORM_DIR=$(PLATFORM_DIR) PIN_DIR=flow/pins \
	  $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

ci: test place early check
