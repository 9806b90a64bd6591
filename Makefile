FLOW_HOME ?= /opt/orfs/flow
BUILD := build/balta_frm
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
PLATFORM_DIR := build/platform/asap7

# OpenROAD runs on a fixed thread count, so a rerun gives the same database.
THREADS := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all synth platform floorplan pdn scan place image cts route eco final views signoff signoff-run own-checks \
  own-floorplan own-conformance own-slvt own-clock-slew own-clock-skew own-scan-shift own-reset-x own-cases route-image model test early check ci FORCE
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
	TMPDIR=/tmp $(ORFS) synth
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
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/stages/floorplan.tcl

# POWER GRID
pdn: $(BUILD)/2_pdn.odb

$(STAMPS)/pdn.sum: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.odb flow/stages/load.tcl flow/stages/common.tcl flow/stages/pdn.tcl flow/scripts/pdn.tcl,)

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn.sum
	rm -f $@
	$(OPENROAD) -log $(LOGS)/pdn.log flow/stages/pdn.tcl

# SCAN FLOPS
scan: $(BUILD)/3_scan.odb

$(STAMPS)/scan.sum: $(BUILD)/2_pdn.odb FORCE
	$(call stamp,$(BUILD)/2_pdn.odb flow/stages/load.tcl flow/stages/common.tcl flow/stages/scan.tcl,)

$(BUILD)/3_scan.odb: $(STAMPS)/scan.sum
	rm -f $@
	$(OPENROAD) -log $(LOGS)/scan.log flow/stages/scan.tcl

# PLACEMENT
place: $(BUILD)/4_place.odb $(REPORTS)/place.rpt

$(STAMPS)/place.sum: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$(BUILD)/3_scan.odb $(STAMPS)/platform.done flow/stages/load.tcl flow/stages/common.tcl flow/stages/place.tcl flow/scripts/port_buffers.tcl flow/stages/stitch.tcl flow/stages/scan_enable_tree.tcl constraints/func.sdc,)

$(BUILD)/4_place.odb: $(STAMPS)/place.sum
	rm -f $@
	$(OPENROAD) -log $(LOGS)/place.log flow/stages/place.tcl

$(REPORTS)/place.rpt: $(BUILD)/4_place.odb flow/stages/report.tcl
	$(OPENROAD) -log $(LOGS)/report.log flow/stages/report.tcl

image: $(REPORTS)/place.png

$(REPORTS)/place.png: $(BUILD)/4_place.odb flow/stages/image.tcl flow/stages/image.py
	$(OPENROAD) -log $(LOGS)/image.log flow/stages/image.tcl
	klayout -zz -r flow/stages/image.py -rd boxes=$(REPORTS)/place_boxes.txt -rd out=$@

# CLOCK TREE
# The stages from here on pin six threads themselves (flow/scripts/corners.tcl).
cts: $(BUILD)/5_cts.odb

$(STAMPS)/cts.sum: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb $(STAMPS)/platform.done flow/scripts/corners.tcl flow/stages/common.tcl flow/scripts/stage_figures.tcl flow/scripts/repair.tcl flow/stages/cts.tcl flow/scripts/clock_gate_clones.tcl flow/scripts/split_clock_leaves.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_arrivals.tcl flow/scripts/clock_network.tcl constraints/func.sdc,)

$(BUILD)/5_cts.odb: $(STAMPS)/cts.sum
	rm -f $@
	$(OPENROAD) -log $(LOGS)/cts.log flow/stages/cts.tcl

# ROUTING
route: $(BUILD)/6_route.odb

$(STAMPS)/global_route.sum: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$(BUILD)/5_cts.odb flow/scripts/corners.tcl flow/stages/common.tcl flow/scripts/stage_figures.tcl flow/scripts/repair.tcl flow/scripts/split_clock_leaves.tcl flow/stages/global_route.tcl flow/scripts/port_buffers.tcl constraints/func.sdc,)

$(BUILD)/6_grt.odb: $(STAMPS)/global_route.sum
	rm -f $@
	$(OPENROAD) -log $(LOGS)/global_route.log flow/stages/global_route.tcl

$(STAMPS)/route.sum: $(BUILD)/6_grt.odb FORCE
	$(call stamp,$(BUILD)/6_grt.odb flow/scripts/corners.tcl flow/stages/common.tcl flow/scripts/stage_figures.tcl flow/scripts/extract.tcl flow/stages/route.tcl,)

$(BUILD)/6_route.odb: $(STAMPS)/route.sum
	rm -f $@
	$(OPENROAD) -log $(LOGS)/route.log flow/stages/route.tcl

# ECO
# Timing repair on the extracted routed design, with only the changed nets
# routed again.
eco: $(BUILD)/6_eco.odb

$(STAMPS)/eco.sum: $(BUILD)/6_route.odb FORCE
	$(call stamp,$(BUILD)/6_route.odb flow/scripts/corners.tcl flow/stages/common.tcl flow/scripts/stage_figures.tcl flow/scripts/repair.tcl flow/scripts/mend_hold.tcl flow/scripts/extract.tcl flow/scripts/split_clock_leaves.tcl flow/stages/eco.tcl constraints/func.sdc,)

$(BUILD)/6_eco.odb: $(STAMPS)/eco.sum
	rm -f $@
	$(OPENROAD) -log $(LOGS)/eco.log flow/stages/eco.tcl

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
	$(OPENROAD) -log $(LOGS)/final.log flow/stages/final.tcl

$(BUILD)/final.gds: $(BUILD)/7_final.odb flow/scripts/stream_gds.py
	klayout -zz -r flow/scripts/stream_gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ \
	  -rd platform_dir=$(PLATFORM_DIR) > $(LOGS)/stream_gds.log

$(REPORTS)/conformance.rpt: $(BUILD)/7_final.odb scripts/check_conformance.tcl
	DB=$(BUILD)/7_final.odb PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(CONFORMANCE_LIBS)" \
	  $(OPENROAD) scripts/check_conformance.tcl > $@.new
	mv $@.new $@

$(REPORTS)/route.png: $(BUILD)/7_final.odb flow/stages/route_image.tcl
	xvfb-run -a $(OPENROAD) -log $(LOGS)/route_image.log flow/stages/route_image.tcl

# HAND-OFF VIEWS
# Liberty at SS, TT and FF, each from a session of its own, then the
# abstract LEF, netlist, SPEF, GDS and the constraints of both modes.
views: $(BUILD)/views/balta_frm.lef

$(BUILD)/views/balta_frm.lef: $(BUILD)/7_final.odb $(BUILD)/final.gds flow/stages/views.tcl
	for corner in ss ff tt; do \
	  VIEW_CORNER=$$corner $(OPENROAD) -log $(LOGS)/views_$$corner.log flow/stages/views.tcl || exit 1; \
	done

# SIGN-OFF
# Every stage to the GDS, then the sign-off command in both modes at every
# corner, the project's own checks, the routed picture and the hand-off
# views. The four parts run side by side on the final database (make -k,
# each part's output printed whole when it ends), so the later parts still
# run and report when the command finds a miss, and the target fails when
# any part fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_OUT := build/signoff/balta_frm
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) final
	$(MAKE) -k -j4 -Otarget signoff-run own-checks route-image views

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

# Each own check on its bad input from tests/cases, where it must fail. The
# scan and SLVT cases run on the placed database, the clock cases on the tree.
own-cases: $(BUILD)/4_place.odb $(BUILD)/5_cts.odb
	! python3 scripts/scan_shift_sim.py --db $(BUILD)/4_place.odb --case tests/cases/scan_hop_broken.txt
	! python3 scripts/scan_shift_sim.py --db $(BUILD)/4_place.odb --case tests/cases/scan_enable_low.txt
	! python3 scripts/reset_x_sim.py --patch tests/cases/reset_x_hold_valid.patch
	! DB=$(BUILD)/4_place.odb $(OPENROAD) tests/cases/slvt_swapped.tcl
	! DB=$(BUILD)/4_place.odb START_DB=$(BUILD)/1_floorplan.odb CONFIG=flow/config.mk \
	  PLATFORM_DIR=$(PLATFORM_DIR) PIN_DIR=flow/pins $(OPENROAD) tests/cases/chain_unbalanced.tcl
	! DB=$(BUILD)/5_cts.odb THREADS=$(THREADS) $(OPENROAD) tests/cases/clock_slew_leaf_moved.tcl
	! DB=$(BUILD)/5_cts.odb THREADS=$(THREADS) $(OPENROAD) tests/cases/clock_skew_leaf_delayed.tcl

# CHECKS
model:
	$(MAKE) -C model/murphi

# The bench, its mutants and its coverage; four cores leave the flow its eight.
test:
	signoff run signoff/balta_frm.toml --only lock,design,bench,mutants,coverage -j 4

early: $(BUILD)/4_place.odb
	signoff run signoff/balta_frm.toml --early $(BUILD)/4_place.odb

check: $(BUILD)/4_place.odb
	DB=$(BUILD)/4_place.odb START_DB=$(BUILD)/1_floorplan.odb CONFIG=flow/config.mk \
	  PLATFORM_DIR=$(PLATFORM_DIR) PIN_DIR=flow/pins \
	  $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

ci: test place early check
