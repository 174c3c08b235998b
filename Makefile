FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
WORK_HOME ?= $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/paua_tdn/base
# the flow's own steps run one at a time, even when make ci runs the checks beside them
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) NUM_CORES=$(THREADS)
STAMPS = build/stamps
SIGNOFF = signoff run signoff/paua_tdn.toml

RTL = $(sort $(wildcard rtl/*.sv))
CONSTRAINTS = constraints/paua_tdn.sdc
PLACE_SCRIPTS = $(addprefix flow/,config.mk outline.mk floorplan.py floorplan.tcl macro_place.tcl tapcell.tcl \
  pdn.tcl make_tracks.tcl fastroute.tcl global_place.tcl scan_stitch.tcl detail_place.tcl)
CLOCK_SCRIPTS = $(addprefix flow/,clock.mk clock_trunk.tcl clock_balance.tcl post_cts.tcl)
ROUTE_SCRIPTS = flow/route.mk flow/global_route.tcl flow/global_route_post.tcl
TOOLS = $(shell command -v yosys openroad)

.PHONY: all synth outline floorplan place image routed-image cts grt route gds signoff timing views
.PHONY: ci test-model bench xcheck check-floorplan early function layout FORCE

all: place

# a stage is redone when the content of its inputs changes, not their dates, so a fresh
# checkout reuses results kept under build/
define content_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sha: $(RTL) $(CONSTRAINTS) flow/config.mk $(TOOLS) FORCE
	$(content_stamp)

$(STAMPS)/floorplan.sha: $(CONSTRAINTS) $(PLACE_SCRIPTS) FORCE
	$(content_stamp)

$(STAMPS)/clock.sha: $(CLOCK_SCRIPTS) FORCE
	$(content_stamp)

$(STAMPS)/route.sha: $(ROUTE_SCRIPTS) FORCE
	$(content_stamp)

# synthesis
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

# the outline is sized once from the synthesized area and then kept in flow/outline.mk
outline: $(RESULTS)/1_synth.odb
	openroad -python -exit -no_splash flow/floorplan.py outline $< flow/outline.mk

# floorplan, scan insertion, power grid and placement
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) place

# layout picture for the documents
image: doc/images/placed.png

doc/images/placed.png: $(RESULTS)/3_place.odb flow/placed_image.tcl
	mkdir -p doc/images
	PLACED_ODB=$< PLACED_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/placed_image.tcl

routed-image: doc/images/routed.png

doc/images/routed.png: $(RESULTS)/6_final.gds flow/routed_image.tcl
	mkdir -p doc/images
	ROUTED_ODB=$(RESULTS)/6_final.odb ROUTED_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/routed_image.tcl

# clock tree, routing and GDS with the stock steps and the hooks in flow/
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/clock.sha
	$(ORFS) clean_cts
	$(ORFS) cts

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) clean_route
	$(ORFS) grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) route

# repair on the routed database with extracted parasitics, written to 5_route.odb
# it is kept out of the chain to GDS, since the router left a clock trunk net that it routed again
# open (runs/route_repair.rst)
.PHONY: route-repair
route-repair: $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_route_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) finish

# feed points of the supply nets for the IR-drop check, at the chip's strap pitch
.PHONY: power-sources
power-sources: $(RESULTS)/3_place.odb
	openroad -python -exit -no_splash flow/power_sources.py $< signoff/paua_tdn.power.toml

# complete sign-off, outside CI: the command on the final database, then the project's own checks
.PHONY: signoff-run
signoff:
	$(MAKE) --no-print-directory -k signoff-run clock-report scan-shift xcheck check-floorplan

signoff-run: gds
	$(SIGNOFF) -j $(THREADS) --record

# checks that CI runs on every landing
test-model:
	python3 -m pytest -q tests/test_model.py

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

xcheck:
	bash tests/xcheck.sh

check-floorplan: $(RESULTS)/3_place.odb
	./tests/check_floorplan.py $<
	./tests/check_floorplan.py --self-test $<

early: $(RESULTS)/3_place.odb
	$(SIGNOFF) --early $< -j $(THREADS) --out build/signoff/early

function: test-model xcheck bench

layout: check-floorplan scan-shift early

ci:
	$(MAKE) --no-print-directory -j 2 function place
	$(MAKE) --no-print-directory layout

# timing triage of the newest database, in both sign-off modes
timing:
	mkdir -p build/reports
	for mode in func shift; do \
	  TIMING_ODB=$(lastword $(sort $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb))) TIMING_MODE=$$mode \
	    openroad -exit -no_splash -threads $(THREADS) flow/report_timing.tcl > build/reports/timing_$$mode.txt; \
	  grep -E "^(slow|fast) setup" build/reports/timing_$$mode.txt; \
	done

# clock insertion delay and skew of the newest database after the tree
# CLOCK_BREAK=1 takes one flop off its clock net, and the report must then fail
.PHONY: clock-report
CLOCK_ODB ?= $(lastword $(sort $(wildcard $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb)))

clock-report:
	mkdir -p build/clock
	CLOCK_ODB=$(CLOCK_ODB) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads $(THREADS) flow/clock_report.tcl \
	  > build/clock/report.txt; status=$$?; cat build/clock/report.txt; exit $$status

# scan shift through every chain of the newest database
.PHONY: scan-shift
scan-shift:
	tests/scan_shift.sh $(lastword $(sort $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb)))

# hand-off views of the final database: GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode
VIEWS = build/views

.PHONY: views
views: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/paua_tdn.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/paua_tdn.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/paua_tdn.spef
	for view in layout slow typ fast func shift; do \
	  VIEW=$$view VIEW_DIR=$(VIEWS) VIEW_ODB=$(RESULTS)/6_final.odb openroad -exit -no_splash flow/views.tcl \
	    > $(VIEWS)/$$view.log 2>&1 || { tail -5 $(VIEWS)/$$view.log; exit 1; }; \
	done

