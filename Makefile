FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
WORK_HOME ?= $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/paua_tdn/base
# the flow's own steps run one at a time, even when make ci runs the checks beside them
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) NUM_CORES=$(THREADS)
STAMPS = build/stamps
SIGNOFF = signoff run signoff/paua_tdn.toml
HALF_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

RTL = $(sort $(wildcard rtl/*.sv))
CONSTRAINTS = constraints/paua_tdn.sdc
PLACE_SCRIPTS = $(addprefix flow/,config.mk outline.mk floorplan.py floorplan.tcl macro_place.tcl tapcell.tcl \
  pdn.tcl make_tracks.tcl fastroute.tcl global_place.tcl scan_stitch.tcl resize.tcl detail_place.tcl \
  spare_cells.tcl spare_plan.py)
CLOCK_SCRIPTS = $(addprefix flow/,clock.mk clock_trunk.tcl clock_balance.tcl scan_order.tcl post_cts.tcl)
ROUTE_SCRIPTS = flow/route.mk flow/global_route.tcl flow/global_route_post.tcl flow/detail_route_post.tcl flow/antennas.tcl
TRIM_SCRIPTS = flow/route_extract.tcl flow/clock_trim.tcl flow/held_nets.tcl flow/antennas.tcl
REPAIR_SCRIPTS = flow/route_repair.tcl flow/held_nets.tcl flow/antennas.tcl
SLOW_RC_SCRIPTS = flow/route_extract_slow_rc.tcl flow/route_repair_slow_rc.tcl flow/held_nets.tcl flow/antennas.tcl
DIODE_SCRIPTS = flow/macro_diodes.tcl flow/held_nets.tcl flow/antennas.tcl
METAL_SCRIPTS = eco/south_pins_metal.tcl eco/metal_only.tcl flow/held_nets.tcl
TOOLS = $(shell command -v yosys openroad)

.PHONY: all synth outline floorplan place image cts grt route gds signoff timing views
.PHONY: ci test-model bench xcheck check-floorplan early function layout FORCE

# a stage that fails after writing its database leaves no result behind
.DELETE_ON_ERROR:

all: place

# a stage is redone when the content of its inputs changes, not their dates, so a fresh
# checkout reuses results kept under build/
define content_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# release 1.4, the 87.5 MHz grade (flow/config.mk, constraints/paua_tdn.sdc)
$(STAMPS)/synth.sha: $(RTL) $(CONSTRAINTS) flow/config.mk $(TOOLS) FORCE
	$(content_stamp)

$(STAMPS)/floorplan.sha: $(CONSTRAINTS) $(PLACE_SCRIPTS) FORCE
	$(content_stamp)

$(STAMPS)/clock.sha: $(CLOCK_SCRIPTS) FORCE
	$(content_stamp)

$(STAMPS)/route.sha: $(ROUTE_SCRIPTS) FORCE
	$(content_stamp)

$(STAMPS)/trim.sha: $(TRIM_SCRIPTS) FORCE
	$(content_stamp)

$(STAMPS)/repair.sha: $(REPAIR_SCRIPTS) FORCE
	$(content_stamp)

$(STAMPS)/slow_rc.sha: $(SLOW_RC_SCRIPTS) FORCE
	$(content_stamp)

$(STAMPS)/diodes.sha: $(DIODE_SCRIPTS) FORCE
	$(content_stamp)

# synthesis
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

# the outline is sized once from the synthesized area and then kept in flow/outline.mk
outline: $(RESULTS)/1_synth.odb
	openroad -python -exit -no_splash flow/floorplan.py outline $< flow/outline.mk

# floorplan, scan insertion, power grid, placement and the spare groups
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) place

# clock tree, routing and GDS with the stock steps and the hooks in flow/
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/clock.sha
	$(ORFS) clean_cts
	$(ORFS) cts

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) clean_route
	$(ORFS) grt

route: $(RESULTS)/5_3_fillcell.odb

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) route

# delay stages in front of the subtrees that the extracted clock reaches earliest, in two passes,
# since stages in front of some subtrees take load off the net that feeds their neighbours, which
# then arrive earlier (0.603 ns of skew after one pass, runs/clock_power.rst)
.PHONY: clock-trim route-repair
clock-trim: $(RESULTS)/5_4_clock_trim.odb

$(RESULTS)/5_4_clock_trim.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/trim.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_route_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_trim.tcl RUN_LOG_NAME_STEM=5_4_clock_trim
	TRIM_INPUT=5_4_clock_trim $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_trim.tcl RUN_LOG_NAME_STEM=5_4_clock_trim_2

# setup, hold, slew and capacitance repair with the parasitics that the trim extracted; its
# database replaces 5_route.odb, which the flow's last stage reads, and is then marked newer
route-repair: $(RESULTS)/5_5_route_repair.odb

$(RESULTS)/5_5_route_repair.odb: $(RESULTS)/5_4_clock_trim.odb $(STAMPS)/repair.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_5_route_repair
	cp $@ $(RESULTS)/5_route.odb
	touch $@

# a second repair at sign-off's slow-corner RC (flow/route_repair_slow_rc.tcl)
$(RESULTS)/5_6_route_repair_slow_rc.odb: $(RESULTS)/5_5_route_repair.odb $(STAMPS)/slow_rc.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract_slow_rc.tcl RUN_LOG_NAME_STEM=5_6_route_extract_slow_rc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair_slow_rc.tcl RUN_LOG_NAME_STEM=5_6_route_repair_slow_rc
	cp $@ $(RESULTS)/5_route.odb
	touch $@

# antenna diodes beside the SRAM pins, whose own wire check_antennas does not see
# (flow/macro_diodes.tcl)
$(RESULTS)/5_8_macro_diodes.odb: $(RESULTS)/5_6_route_repair_slow_rc.odb $(STAMPS)/diodes.sha
	DIODE_INPUT=5_6_route_repair_slow_rc DIODE_STAGE=5_8_macro_diodes \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/macro_diodes.tcl RUN_LOG_NAME_STEM=5_8_macro_diodes
	cp $@ $(RESULTS)/5_route.odb
	touch $@

gds: $(RESULTS)/6_final.gds

# the flow's do- steps, since its own rules judge by dates and would run synthesis again in a
# fresh checkout
$(RESULTS)/6_final.gds: $(RESULTS)/5_8_macro_diodes.odb
	$(ORFS) clean_finish
	$(ORFS) do-finish do-gds

# the south-pin revision, made on the routed base in metal only (eco/south_pins_metal.tcl)
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/paua_tdn/ecometal
ECO_SDC = $(CURDIR)/constraints/paua_tdn_eco.sdc

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(METAL_SCRIPTS) $(ECO_SDC) $(CONSTRAINTS)
	rm -rf $(ECO_RESULTS)
	ECO_BASE=$(RESULTS)/6_final.odb ECO_SDC=$(ECO_SDC) \
	  $(ORFS) FLOW_VARIANT=ecometal SDC_FILE=$(ECO_SDC) run RUN_SCRIPT=$(CURDIR)/eco/south_pins_metal.tcl \
	  RUN_LOG_NAME_STEM=6_0_south_pins_metal

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=ecometal SDC_FILE=$(ECO_SDC) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# pictures of the routed base: with its standard cells, and with the macros and spares alone
.PHONY: image
image: doc/images/routed.png

doc/images/routed.png: $(RESULTS)/6_final.gds flow/spare_image_groups.tcl
	mkdir -p doc/images
	ROUTED_ODB=$(RESULTS)/6_final.odb CELLS_IMAGE=$@ SPARES_IMAGE=doc/images/spares.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/spare_image_groups.tcl

# feed points of the supply nets for the IR-drop check, at the chip's strap pitch
.PHONY: power-sources
power-sources: $(RESULTS)/3_place.odb
	openroad -python -exit -no_splash flow/power_sources.py $< signoff/paua_tdn.power.toml

# release 2.0, the 100 MHz grade (flow/config_100.mk, constraints/paua_tdn_100.sdc), with the
# 2.0 RTL (design_100.json) and setup repair at placement
FLOW100 = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config_100.mk NUM_CORES=$(THREADS)
WORK100 = $(CURDIR)/build/flow100
RESULTS100 = $(WORK100)/results/ihp-sg13g2/paua_tdn/base
SOURCES100 = $(shell python3 -c "import json; print(' '.join(json.load(open('design_100.json'))['files']))")
ORFS100 = $(FLOW100) WORK_HOME=$(WORK100) VERILOG_FILES="$(abspath $(SOURCES100))"
CONSTRAINTS100 = constraints/paua_tdn_100.sdc
PLACE_SCRIPTS100 = $(PLACE_SCRIPTS) flow/config_100.mk flow/place_repair_100.tcl
CLOCK_SCRIPTS100 = $(CLOCK_SCRIPTS) flow/post_cts_100.tcl
UNBUFFER_SCRIPTS100 = flow/route_unbuffer_100.tcl flow/held_nets.tcl flow/antennas.tcl

# stamps of their own, so that the two grades' flows can run side by side
$(STAMPS)/synth100.sha: $(SOURCES100) $(CONSTRAINTS100) flow/config.mk flow/config_100.mk $(TOOLS) FORCE
	$(content_stamp)

$(STAMPS)/floorplan100.sha: $(CONSTRAINTS100) $(PLACE_SCRIPTS100) FORCE
	$(content_stamp)

$(STAMPS)/clock100.sha: $(CLOCK_SCRIPTS100) FORCE
	$(content_stamp)

$(STAMPS)/route100.sha: $(ROUTE_SCRIPTS) FORCE
	$(content_stamp)

$(STAMPS)/trim100.sha: $(TRIM_SCRIPTS) FORCE
	$(content_stamp)

$(STAMPS)/repair100.sha: $(REPAIR_SCRIPTS) FORCE
	$(content_stamp)

$(STAMPS)/slow_rc100.sha: $(SLOW_RC_SCRIPTS) FORCE
	$(content_stamp)

$(STAMPS)/unbuffer100.sha: $(UNBUFFER_SCRIPTS100) FORCE
	$(content_stamp)

$(STAMPS)/diodes100.sha: $(DIODE_SCRIPTS) FORCE
	$(content_stamp)

.PHONY: synth-100 place-100 cts-100 grt-100 route-100 gds-100
synth-100: $(RESULTS100)/1_synth.odb

$(RESULTS100)/1_synth.odb: $(STAMPS)/synth100.sha
	$(ORFS100) clean_synth
	$(ORFS100) synth

$(RESULTS100)/2_floorplan.odb: $(RESULTS100)/1_synth.odb $(STAMPS)/floorplan100.sha
	$(ORFS100) clean_floorplan
	$(ORFS100) floorplan

place-100: $(RESULTS100)/3_place.odb

$(RESULTS100)/3_place.odb: $(RESULTS100)/2_floorplan.odb
	$(ORFS100) clean_place
	$(ORFS100) place

cts-100: $(RESULTS100)/4_cts.odb

$(RESULTS100)/4_cts.odb: $(RESULTS100)/3_place.odb $(STAMPS)/clock100.sha
	$(ORFS100) clean_cts
	$(ORFS100) cts

grt-100: $(RESULTS100)/5_1_grt.odb

$(RESULTS100)/5_1_grt.odb: $(RESULTS100)/4_cts.odb $(STAMPS)/route100.sha
	$(ORFS100) clean_route
	$(ORFS100) grt

route-100: $(RESULTS100)/5_3_fillcell.odb

$(RESULTS100)/5_3_fillcell.odb: $(RESULTS100)/5_1_grt.odb
	$(ORFS100) route

$(RESULTS100)/5_4_clock_trim.odb: $(RESULTS100)/5_3_fillcell.odb $(STAMPS)/trim100.sha
	$(ORFS100) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_route_extract
	$(ORFS100) run RUN_SCRIPT=$(CURDIR)/flow/clock_trim.tcl RUN_LOG_NAME_STEM=5_4_clock_trim
	TRIM_INPUT=5_4_clock_trim $(ORFS100) run RUN_SCRIPT=$(CURDIR)/flow/clock_trim.tcl RUN_LOG_NAME_STEM=5_4_clock_trim_2

$(RESULTS100)/5_5_route_repair.odb: $(RESULTS100)/5_4_clock_trim.odb $(STAMPS)/repair100.sha
	$(ORFS100) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_5_route_repair
	cp $@ $(RESULTS100)/5_route.odb
	touch $@

$(RESULTS100)/5_6_route_repair_slow_rc.odb: $(RESULTS100)/5_5_route_repair.odb $(STAMPS)/slow_rc100.sha
	$(ORFS100) run RUN_SCRIPT=$(CURDIR)/flow/route_extract_slow_rc.tcl RUN_LOG_NAME_STEM=5_6_route_extract_slow_rc
	$(ORFS100) run RUN_SCRIPT=$(CURDIR)/flow/route_repair_slow_rc.tcl RUN_LOG_NAME_STEM=5_6_route_repair_slow_rc
	cp $@ $(RESULTS100)/5_route.odb
	touch $@

# buffers that drive one pin a few um away, taken out of the paths that still fail at sign-off's
# slow-corner RC (flow/route_unbuffer_100.tcl)
$(RESULTS100)/5_7_route_unbuffer.odb: $(RESULTS100)/5_6_route_repair_slow_rc.odb $(STAMPS)/unbuffer100.sha
	$(ORFS100) run RUN_SCRIPT=$(CURDIR)/flow/route_unbuffer_100.tcl RUN_LOG_NAME_STEM=5_7_route_unbuffer
	cp $@ $(RESULTS100)/5_route.odb
	touch $@

$(RESULTS100)/5_8_macro_diodes.odb: $(RESULTS100)/5_7_route_unbuffer.odb $(STAMPS)/diodes100.sha
	DIODE_INPUT=5_7_route_unbuffer DIODE_STAGE=5_8_macro_diodes \
	  $(ORFS100) run RUN_SCRIPT=$(CURDIR)/flow/macro_diodes.tcl RUN_LOG_NAME_STEM=5_8_macro_diodes
	cp $@ $(RESULTS100)/5_route.odb
	touch $@

gds-100: $(RESULTS100)/6_final.gds

$(RESULTS100)/6_final.gds: $(RESULTS100)/5_8_macro_diodes.odb
	$(ORFS100) clean_finish
	$(ORFS100) do-finish do-gds

# the 2.0 south-pin revision, made on the routed 2.0 base in metal only
ECO_RESULTS100 = $(WORK100)/results/ihp-sg13g2/paua_tdn/ecometal
ECO_SDC100 = $(CURDIR)/constraints/paua_tdn_100_eco.sdc

.PHONY: eco-100
eco-100: $(ECO_RESULTS100)/6_final.gds

$(ECO_RESULTS100)/6_1_fill.odb: $(RESULTS100)/6_final.gds $(METAL_SCRIPTS) $(ECO_SDC100) $(CONSTRAINTS100)
	rm -rf $(ECO_RESULTS100)
	ECO_BASE=$(RESULTS100)/6_final.odb ECO_SDC=$(ECO_SDC100) \
	  $(ORFS100) FLOW_VARIANT=ecometal SDC_FILE=$(ECO_SDC100) run RUN_SCRIPT=$(CURDIR)/eco/south_pins_metal.tcl \
	  RUN_LOG_NAME_STEM=6_0_south_pins_metal

$(ECO_RESULTS100)/6_final.gds: $(ECO_RESULTS100)/6_1_fill.odb
	$(ORFS100) FLOW_VARIANT=ecometal SDC_FILE=$(ECO_SDC100) do-6_report do-gds
	cp $(ECO_RESULTS100)/6_1_fill.sdc $(ECO_RESULTS100)/6_final.sdc

# pictures of the routed 2.0 base: with its standard cells, and with the macros and spares alone
.PHONY: image-100
image-100: doc/images/routed_100.png

doc/images/routed_100.png: $(RESULTS100)/6_final.gds flow/spare_image_groups.tcl
	ROUTED_ODB=$(RESULTS100)/6_final.odb CELLS_IMAGE=$@ SPARES_IMAGE=doc/images/spares_100.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/spare_image_groups.tcl

# feed points of the 2.0 grid, which is the 1.4 base's
.PHONY: power-sources-100
power-sources-100: $(RESULTS100)/3_place.odb
	openroad -python -exit -no_splash flow/power_sources.py $< signoff/paua_tdn_100.power.toml

# complete sign-off of both releases, outside CI: both bases to GDS side by side, then their
# sign-off runs beside the metal-only south-pin stages, then the south-pin revisions' sign-off runs
# beside the project's own checks; at most two sign-off runs at a time, each at half the threads
.PHONY: signoff-run eco-signoff-run signoff-100-run eco-signoff-100-run checks
# the strict antenna checks, which take over half an hour each, run beside them on each GDS
signoff:
	$(MAKE) --no-print-directory -j 2 $(RESULTS)/6_final.gds $(RESULTS100)/6_final.gds
	$(MAKE) --no-print-directory -k -j 6 signoff-run signoff-100-run eco eco-100 antenna-14 antenna-100 \
	  THREADS=$(HALF_THREADS); status=$$?; \
	  $(MAKE) --no-print-directory -k -j 5 eco-signoff-run eco-signoff-100-run checks antenna-eco-14 antenna-eco-100 \
	  THREADS=$(HALF_THREADS) ANTENNA14= ANTENNA100= && exit $$status

signoff-run: $(RESULTS)/6_final.gds
	$(SIGNOFF) -j $(THREADS) --record

eco-signoff-run: $(ECO_RESULTS)/6_final.gds
	signoff run signoff/paua_tdn_eco_metal.toml -j $(THREADS) --record

signoff-100-run: $(RESULTS100)/6_final.gds
	signoff run signoff/paua_tdn_100.toml -j $(THREADS) --record

eco-signoff-100-run: $(ECO_RESULTS100)/6_final.gds
	signoff run signoff/paua_tdn_100_eco.toml -j $(THREADS) --record

# the project's own checks on all four revisions, one grade after the other, since the scan shift
# and the order bench of both share build/scan/shift
checks: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS100)/6_final.gds
	$(MAKE) --no-print-directory -k checks-14; status=$$?; \
	  $(MAKE) --no-print-directory -k checks-100 && exit $$status

# each check is a target of its own, so that under -k one that fails does not stop the others
CHECKS14 = spare-report-14 spare-pool-14 clock-14 clock-eco-14 scan-14 order-14 scan-eco-14 order-eco-14 \
  xcheck floorplan-14 floorplan-eco-14 window-bench $(ANTENNA14)
ANTENNA14 = antenna-14 antenna-eco-14
.PHONY: checks-14 $(CHECKS14)

checks-14: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -k $(CHECKS14)

spare-report-14:
	openroad -python -exit -no_splash tests/spare_report.py $(RESULTS)/6_final.odb
	openroad -python -exit -no_splash tests/spare_report.py --self-test $(RESULTS)/6_final.odb

# the south-pin revision uses no spare cell and changes none
spare-pool-14:
	openroad -python -exit -no_splash tests/spare_report.py --pool --base $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb

clock-14:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_TEXT=build/clock/report_14.txt

clock-eco-14:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_TEXT=build/clock/report_eco_14.txt \
	  CLOCK_SDC=$(ECO_SDC)

# the scan shift and the order bench share build/scan/shift, so they run one after the other
scan-14:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(RESULTS)/6_final.odb

order-14: scan-14
	$(MAKE) --no-print-directory order-bench-netlist ORDER_ODB=$(RESULTS)/6_final.odb

scan-eco-14: order-14
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ECO_RESULTS)/6_final.odb

order-eco-14: scan-eco-14
	$(MAKE) --no-print-directory order-bench-netlist ORDER_ODB=$(ECO_RESULTS)/6_final.odb

floorplan-14:
	./tests/check_floorplan.py $(RESULTS)/6_final.odb
	./tests/check_floorplan.py --self-test $(RESULTS)/6_final.odb

# the kit's antenna deck with the macros' own metal and gates, a diode counted from the metal that
# joins it (tests/antenna_strict.py)
ANTENNA = ./tests/antenna_strict.py --threads $(HALF_THREADS)

antenna-14:
	$(ANTENNA) $(RESULTS)/6_final.gds paua_tdn build/antenna/base_14

antenna-eco-14:
	$(ANTENNA) $(ECO_RESULTS)/6_final.gds paua_tdn build/antenna/eco_14

floorplan-eco-14:
	./tests/check_floorplan.py --eco $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb
	./tests/check_floorplan.py --self-test --eco $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb

CHECKS100 = spare-report-100 spare-pool-100 clock-100 clock-eco-100 scan-100 order-100 scan-eco-100 \
  order-eco-100 xcheck-100 floorplan-100 floorplan-eco-100 history-assertion window-bench-100 $(ANTENNA100)
ANTENNA100 = antenna-100 antenna-eco-100
.PHONY: checks-100 $(CHECKS100)

checks-100: $(ECO_RESULTS100)/6_final.gds
	$(MAKE) --no-print-directory -k $(CHECKS100)

spare-report-100:
	openroad -python -exit -no_splash tests/spare_report.py $(RESULTS100)/6_final.odb
	openroad -python -exit -no_splash tests/spare_report.py --self-test $(RESULTS100)/6_final.odb

spare-pool-100:
	openroad -python -exit -no_splash tests/spare_report.py --pool --base $(RESULTS100)/6_final.odb $(ECO_RESULTS100)/6_final.odb

clock-100:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(RESULTS100)/6_final.odb CLOCK_TEXT=build/clock/report_100.txt \
	  CLOCK_SDC=$(CURDIR)/$(CONSTRAINTS100)

clock-eco-100:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(ECO_RESULTS100)/6_final.odb CLOCK_TEXT=build/clock/report_eco_100.txt \
	  CLOCK_SDC=$(ECO_SDC100)

scan-100:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(RESULTS100)/6_final.odb

order-100: scan-100
	$(MAKE) --no-print-directory order-bench-netlist ORDER_ODB=$(RESULTS100)/6_final.odb

scan-eco-100: order-100
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ECO_RESULTS100)/6_final.odb

order-eco-100: scan-eco-100
	$(MAKE) --no-print-directory order-bench-netlist ORDER_ODB=$(ECO_RESULTS100)/6_final.odb

floorplan-100:
	./tests/check_floorplan.py $(RESULTS100)/6_final.odb
	./tests/check_floorplan.py --self-test $(RESULTS100)/6_final.odb

antenna-100:
	$(ANTENNA) $(RESULTS100)/6_final.gds paua_tdn build/antenna/base_100

antenna-eco-100:
	$(ANTENNA) $(ECO_RESULTS100)/6_final.gds paua_tdn build/antenna/eco_100

floorplan-eco-100:
	./tests/check_floorplan.py --eco $(RESULTS100)/6_final.odb $(ECO_RESULTS100)/6_final.odb
	./tests/check_floorplan.py --self-test --eco $(RESULTS100)/6_final.odb $(ECO_RESULTS100)/6_final.odb

# the subframe-order bench on the RTL, and on a final gate netlist (ORDER_ODB) with the netlist and
# cell models that scan-shift writes
.PHONY: order-bench order-bench-netlist order-bench-100
order-bench:
	ORDER_BENCH_BUILD=$(CURDIR)/build/order_bench tests/order_bench.sh

order-bench-100:
	RTL_FILES="$(SOURCES100)" ORDER_BENCH_BUILD=$(CURDIR)/build/order_bench_100 tests/order_bench.sh

SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_1024x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

order-bench-netlist:
	test -n "$(ORDER_ODB)"
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ORDER_ODB)
	RTL_FILES="build/scan/shift/paua_tdn.v build/scan/shift/cells.v" \
	  MODELS="$(SRAM_MODELS) tests/scan_shift_clock_gate.v" \
	  ORDER_BENCH_BUILD=$(CURDIR)/build/order_bench_netlist tests/order_bench.sh

# the case sets of both grades, regenerated under build/cases and compared with tests/cases
.PHONY: cases-check
cases-check:
	python3 tests/check_cases.py --jobs 4

# the RTL at each window size that the specification allows: the cases whose fault shows at that
# size, on the locked bench, the subframe-order bench or the status bench (tests/window_bench.sh)
.PHONY: window-bench window-bench-100
window-bench:
	tests/window_bench.sh 3 status/short_row status/late_line frame_mark_config flagged_read_burst
	tests/window_bench.sh 5 window5/dropped_rows window5/flagged_read_burst window5/timer_slot_write
	tests/window_bench.sh 7 window7/dropped_rows window7/frame_mark_config status/late_line \
	  window7/flagged_read_burst window7/timer_slot_write

window-bench-100:
	tests/window_bench.sh --release-2.0 3 status/short_row status/late_line frame_mark_config_100 \
	  flagged_read_burst_100
	tests/window_bench.sh --release-2.0 5 order/window5/cut_timer_read window5/dropped_rows_100 \
	  window5/flagged_read_burst_100 window5/timer_slot_write_100
	tests/window_bench.sh --release-2.0 7 window7/dropped_rows_100 window7/frame_mark_config_100 status/late_line \
	  window7/flagged_read_burst_100 window7/timer_slot_write_100

# checks that CI runs on every landing
test-model:
	python3 -m pytest -q tests/test_model.py

# release 1.4 function: the locked bench, the subframe-order bench and the status bench with
# coverage and mutants
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

xcheck:
	bash tests/xcheck.sh

PLACED ?= $(RESULTS)/3_place.odb

check-floorplan: $(PLACED)
	./tests/check_floorplan.py $<
	./tests/check_floorplan.py --self-test $<

early: $(PLACED)
	$(SIGNOFF) --early $< -j $(THREADS) --out build/signoff/early

function: test-model xcheck bench order-bench window-bench

layout: check-floorplan scan-shift early

# release 2.0 function: the benches with coverage and mutants on the 2.0 RTL, the subframe-order
# bench on it, the four-state check, and the history read assertion seen firing on a mutant
.PHONY: bench-100 xcheck-100 function-100 layout-100 check-floorplan-100 early-100
bench-100:
	signoff run signoff/paua_tdn_100.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_100

xcheck-100:
	XCHECK_DESIGN=design_100.json bash tests/xcheck.sh

function-100: test-model cases-check bench-100 order-bench-100 xcheck-100 history-assertion subframe-start-mutant \
  window-bench-100

PLACED100 ?= $(RESULTS100)/3_place.odb

check-floorplan-100: $(PLACED100)
	./tests/check_floorplan.py $<
	./tests/check_floorplan.py --self-test $<

early-100: $(PLACED100)
	signoff run signoff/paua_tdn_100.toml --early $< -j $(THREADS) --out build/signoff/early_100

layout-100: check-floorplan-100 early-100
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(PLACED100)

.PHONY: history-assertion
history-assertion:
	tests/history_assertion.sh

# a timer line that makes output row 0 must carry the subframe mark, with both grades' files
.PHONY: subframe-start-mutant
subframe-start-mutant:
	tests/subframe_start_mutant.sh

# release 2.0's function and its flow through placement, and the function of release 1.4 beside
# them; the 1.4 flow is left out because the 2.0 flow runs its scripts unchanged
ci:
	$(MAKE) --no-print-directory -j 2 function-100 bench-14 place-100
	$(MAKE) --no-print-directory layout-100

.PHONY: bench-14
bench-14:
	$(SIGNOFF) --only lock,design,bench -j 2 --out build/signoff/function_14
	bash tests/xcheck.sh
	$(MAKE) --no-print-directory window-bench
	./tests/antenna_strict.py --self-test build/antenna/self_test

# timing triage of the newest database, in both sign-off modes
timing:
	mkdir -p build/reports
	for mode in func shift; do \
	  TIMING_ODB=$(lastword $(sort $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb))) TIMING_MODE=$$mode \
	    openroad -exit -no_splash -threads $(THREADS) flow/report_timing.tcl > build/reports/timing_$$mode.txt; \
	  grep -E "^(slow|fast) setup" build/reports/timing_$$mode.txt; \
	done

# timing of the newest 2.0 database grouped by unit and cause (flow/timing_groups.py)
.PHONY: timing-groups-100
TIMING100_ODB ?= $(lastword $(sort $(wildcard $(RESULTS100)/3_place.odb $(RESULTS100)/4_cts.odb $(RESULTS100)/5_1_grt.odb)))

timing-groups-100:
	mkdir -p build/reports
	TIMING_ODB=$(TIMING100_ODB) TIMING_SDC=$(CONSTRAINTS100) PATHS_OUT=build/reports/paths_100.tsv FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads $(THREADS) flow/timing_paths.tcl
	python3 flow/timing_groups.py build/reports/paths_100.tsv

# clock insertion delay and skew of the newest database after the tree
# CLOCK_BREAK=1 takes one flop off its clock net, and the report must then fail
.PHONY: clock-report
CLOCK_ODB ?= $(lastword $(sort $(wildcard $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb)))

CLOCK_TEXT ?= build/clock/report.txt

clock-report:
	mkdir -p build/clock
	CLOCK_ODB=$(CLOCK_ODB) $(if $(CLOCK_SDC),CLOCK_SDC=$(CLOCK_SDC)) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash \
	  -threads $(THREADS) flow/clock_report.tcl \
	  > $(CLOCK_TEXT); status=$$?; cat $(CLOCK_TEXT); exit $$status

# cell area, clock buffers, delay stages, hold cells by cause and repeaters of the newest database,
# and its power at the typical corner with the flow's default activity
.PHONY: census power-estimate
CENSUS_ODB ?= $(lastword $(sort $(wildcard $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/6_final.odb)))

census:
	openroad -python -exit -no_splash flow/cell_census.py $(CENSUS_ODB)

power-estimate:
	POWER_ODB=$(CENSUS_ODB) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads $(THREADS) flow/report_power.tcl

# scan shift through every chain of the newest database
.PHONY: scan-shift
SCAN_ODB ?= $(lastword $(sort $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb)))

scan-shift:
	tests/scan_shift.sh $(SCAN_ODB)

# hand-off views of each revision's final database: GDS, LEF, Liberty at each corner, netlist,
# SPEF at each extraction corner, the SDC of each mode and the pin plan
VIEWS = build/views

.PHONY: views views-eco views-100 views-eco-100 view-files
views:
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(RESULTS) VIEW_OUT=$(VIEWS)/base VIEW_SDC=$(CURDIR)/$(CONSTRAINTS)

views-eco:
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(ECO_RESULTS) VIEW_OUT=$(VIEWS)/eco VIEW_SDC=$(ECO_SDC)

views-100:
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(RESULTS100) VIEW_OUT=$(VIEWS)/base_100 VIEW_SDC=$(CURDIR)/$(CONSTRAINTS100)

views-eco-100:
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(ECO_RESULTS100) VIEW_OUT=$(VIEWS)/eco_100 VIEW_SDC=$(ECO_SDC100)

view-files:
	rm -rf $(VIEW_OUT)
	mkdir -p $(VIEW_OUT)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_OUT)/paua_tdn.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEW_OUT)/paua_tdn.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEW_OUT)/paua_tdn_typ.spef
	openroad -python -exit -no_splash flow/pin_plan.py $(VIEW_RESULTS)/6_final.odb $(VIEW_OUT)/paua_tdn_pins.csv
	for view in layout spef_max spef_min slow typ fast func shift; do \
	  VIEW=$$view VIEW_DIR=$(VIEW_OUT) VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_SDC=$(VIEW_SDC) FLOW_HOME=$(FLOW_HOME) \
	    RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	    openroad -exit -no_splash flow/views.tcl > $(VIEW_OUT)/$$view.log 2>&1 || { tail -5 $(VIEW_OUT)/$$view.log; exit 1; }; \
	done
