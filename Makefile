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
  pdn.tcl make_tracks.tcl fastroute.tcl global_place.tcl scan_stitch.tcl resize.tcl detail_place.tcl)
CLOCK_SCRIPTS = $(addprefix flow/,clock.mk clock_trunk.tcl clock_balance.tcl scan_order.tcl post_cts.tcl)
ROUTE_SCRIPTS = flow/route.mk flow/global_route.tcl flow/global_route_post.tcl flow/detail_route_post.tcl flow/antennas.tcl
TRIM_SCRIPTS = flow/route_extract.tcl flow/clock_trim.tcl flow/held_nets.tcl flow/antennas.tcl
REPAIR_SCRIPTS = flow/route_repair.tcl flow/held_nets.tcl flow/antennas.tcl
TOOLS = $(shell command -v yosys openroad)

.PHONY: all synth outline floorplan place image routed-image cts grt route gds signoff timing views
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

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_5_route_repair.odb
	$(ORFS) clean_finish
	$(ORFS) finish

# south-pin revision, made on the routed base database in a flow variant of its own
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/paua_tdn/eco
ECO_SDC = $(CURDIR)/constraints/paua_tdn_eco.sdc
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco SDC_FILE=$(ECO_SDC)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds eco/south_pins.tcl flow/antennas.tcl flow/held_nets.tcl $(ECO_SDC) $(CONSTRAINTS)
	rm -rf $(ECO_RESULTS)
	ECO_BASE=$(RESULTS)/6_final.odb ECO_SDC=$(ECO_SDC) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/south_pins.tcl RUN_LOG_NAME_STEM=6_0_south_pins

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# release 1.2: the timer change of eco/frame_timing.patch, applied to a copy of the frozen RTL, made
# on the routed base by eco/timer_fix.tcl, and the south-pin revision made again on the fixed base
FIX_RTL = build/fix/rtl/frame_timing.sv
FIX_SOURCES = $(CURDIR)/rtl/paua_tdn_pkg.sv $(filter-out %/paua_tdn_pkg.sv %/frame_timing.sv,$(abspath $(RTL))) \
  $(CURDIR)/$(FIX_RTL)
FIX_WORK = $(CURDIR)/build/fixsynth
FIX_SYNTH = $(FIX_WORK)/results/ihp-sg13g2/paua_tdn/base/1_2_yosys.v
FIX_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/paua_tdn/fix
ECO_FIX_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/paua_tdn/ecofix

.PHONY: fix-rtl fix-synth fix eco-fix
fix-rtl: $(FIX_RTL)

$(FIX_RTL): rtl/frame_timing.sv eco/frame_timing.patch
	mkdir -p $(dir $@)
	patch -s -o - rtl/frame_timing.sv eco/frame_timing.patch > $@

$(STAMPS)/fix_synth.sha: $(RTL) $(FIX_RTL) $(CONSTRAINTS) flow/config.mk $(TOOLS) FORCE
	$(content_stamp)

# a fresh synthesis of the patched RTL, which the fixed revisions' netlists are proved equal to
fix-synth: $(FIX_SYNTH)

$(FIX_SYNTH): $(STAMPS)/fix_synth.sha
	rm -rf $(FIX_WORK)
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FIX_WORK) \
	  NUM_CORES=$(THREADS) VERILOG_FILES="$(FIX_SOURCES)" synth

fix: $(FIX_RESULTS)/6_final.gds

$(FIX_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds eco/timer_fix.tcl eco/timer_nets.py flow/antennas.tcl flow/held_nets.tcl $(CONSTRAINTS)
	rm -rf $(FIX_RESULTS)
	ECO_BASE=$(RESULTS)/6_final.odb ECO_SDC=$(CURDIR)/$(CONSTRAINTS) \
	  $(ORFS) FLOW_VARIANT=fix run RUN_SCRIPT=$(CURDIR)/eco/timer_fix.tcl RUN_LOG_NAME_STEM=6_0_timer_fix

$(FIX_RESULTS)/6_final.gds: $(FIX_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=fix do-6_report do-gds
	cp $(FIX_RESULTS)/6_1_fill.sdc $(FIX_RESULTS)/6_final.sdc

eco-fix: $(ECO_FIX_RESULTS)/6_final.gds

$(ECO_FIX_RESULTS)/6_1_fill.odb: $(FIX_RESULTS)/6_final.gds eco/south_pins.tcl flow/antennas.tcl flow/held_nets.tcl $(ECO_SDC) $(CONSTRAINTS)
	rm -rf $(ECO_FIX_RESULTS)
	ECO_BASE=$(FIX_RESULTS)/6_final.odb ECO_SDC=$(ECO_SDC) \
	  $(ORFS) FLOW_VARIANT=ecofix SDC_FILE=$(ECO_SDC) run RUN_SCRIPT=$(CURDIR)/eco/south_pins.tcl RUN_LOG_NAME_STEM=6_0_south_pins

$(ECO_FIX_RESULTS)/6_final.gds: $(ECO_FIX_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=ecofix SDC_FILE=$(ECO_SDC) do-6_report do-gds
	cp $(ECO_FIX_RESULTS)/6_1_fill.sdc $(ECO_FIX_RESULTS)/6_final.sdc

# release 1.3: spare groups and the corridor buffers put into the routed base of release 1.1
# (eco/spare_cells.tcl), so that the timer change and the south-pin revision need metal only
SPARE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/paua_tdn/spare

.PHONY: spare
spare: $(SPARE_RESULTS)/6_final.gds

$(SPARE_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds eco/spare_cells.tcl eco/spare_dump.tcl eco/spare_plan.py \
    eco/metal_only.tcl flow/held_nets.tcl $(CONSTRAINTS)
	rm -rf $(SPARE_RESULTS)
	ECO_BASE=$(RESULTS)/6_final.odb ECO_SDC=$(CURDIR)/$(CONSTRAINTS) \
	  $(ORFS) FLOW_VARIANT=spare run RUN_SCRIPT=$(CURDIR)/eco/spare_cells.tcl RUN_LOG_NAME_STEM=6_0_spare_cells

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=spare do-6_report do-gds
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc

# release 1.3 base: the timer change made on the spared base in metal only (eco/timer_metal.tcl),
# and the south-pin revision made on it in metal only (eco/south_pins_metal.tcl)
METAL_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/paua_tdn/metal
ECO_METAL_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/paua_tdn/ecometal
METAL_SCRIPTS = eco/metal_only.tcl flow/held_nets.tcl

.PHONY: metal eco-metal
metal: $(METAL_RESULTS)/6_final.gds

$(METAL_RESULTS)/6_1_fill.odb: $(SPARE_RESULTS)/6_final.gds eco/timer_metal.tcl eco/timer_nets.py $(METAL_SCRIPTS) $(CONSTRAINTS)
	rm -rf $(METAL_RESULTS)
	ECO_BASE=$(SPARE_RESULTS)/6_final.odb ECO_SDC=$(CURDIR)/$(CONSTRAINTS) \
	  $(ORFS) FLOW_VARIANT=metal run RUN_SCRIPT=$(CURDIR)/eco/timer_metal.tcl RUN_LOG_NAME_STEM=6_0_timer_metal

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=metal do-6_report do-gds
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc

eco-metal: $(ECO_METAL_RESULTS)/6_final.gds

$(ECO_METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/6_final.gds eco/south_pins_metal.tcl $(METAL_SCRIPTS) $(ECO_SDC) $(CONSTRAINTS)
	rm -rf $(ECO_METAL_RESULTS)
	ECO_BASE=$(METAL_RESULTS)/6_final.odb ECO_SDC=$(ECO_SDC) \
	  $(ORFS) FLOW_VARIANT=ecometal SDC_FILE=$(ECO_SDC) run RUN_SCRIPT=$(CURDIR)/eco/south_pins_metal.tcl \
	  RUN_LOG_NAME_STEM=6_0_south_pins_metal

$(ECO_METAL_RESULTS)/6_final.gds: $(ECO_METAL_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=ecometal SDC_FILE=$(ECO_SDC) do-6_report do-gds
	cp $(ECO_METAL_RESULTS)/6_1_fill.sdc $(ECO_METAL_RESULTS)/6_final.sdc

# the release 1.3 base, with the spare cells and those that the timer change uses marked
.PHONY: metal-image
metal-image: doc/images/routed_metal.png

doc/images/routed_metal.png: $(METAL_RESULTS)/6_final.gds flow/spare_image.tcl
	ROUTED_ODB=$(METAL_RESULTS)/6_final.odb ROUTED_IMAGE=$@ CLOSE_IMAGE=doc/images/spare_cells_used.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/spare_image.tcl

# the fixed base of release 1.2, with the cells of the timer change marked
.PHONY: fix-image
fix-image: doc/images/routed_fix.png

doc/images/routed_fix.png: $(FIX_RESULTS)/6_final.gds flow/fix_image.tcl
	mkdir -p doc/images
	ROUTED_ODB=$(FIX_RESULTS)/6_final.odb ROUTED_IMAGE=$@ CLOSE_IMAGE=doc/images/timer_fix_cells.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/fix_image.tcl

# the new bench of the timer change, on the patched RTL, and on a final gate netlist (the fixed
# base's unless ORDER_ODB names another) with the netlist and cell models that scan-shift writes
.PHONY: order-bench order-bench-netlist
order-bench: $(FIX_RTL)
	ORDER_BENCH_BUILD=$(CURDIR)/build/order_bench tests/order_bench.sh

ORDER_ODB ?= $(FIX_RESULTS)/6_final.odb
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_1024x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

order-bench-netlist:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ORDER_ODB)
	RTL_FILES="build/scan/shift/paua_tdn.v build/scan/shift/cells.v" \
	  MODELS="$(SRAM_MODELS) tests/scan_shift_clock_gate.v" \
	  ORDER_BENCH_BUILD=$(CURDIR)/build/order_bench_netlist tests/order_bench.sh

# feed points of the supply nets for the IR-drop check, at the chip's strap pitch
.PHONY: power-sources
power-sources: $(RESULTS)/3_place.odb
	openroad -python -exit -no_splash flow/power_sources.py $< signoff/paua_tdn.power.toml

# complete sign-off of release 2.0, outside CI: the 2.0 base to GDS, its sign-off beside the
# metal-only south-pin stage, then the south-pin revision's sign-off beside the project's own
# checks, with runs two at a time; signoff-1.3, signoff-1.2 and signoff-1.1 do the same for the
# earlier releases
.PHONY: signoff-run signoff-1.1 signoff-1.2 signoff-1.3 fix-signoff-run eco-fix-signoff-run fix-checks
.PHONY: metal-stages spare-signoff-run metal-signoff-run eco-metal-signoff-run metal-checks spare-report
signoff:
	$(MAKE) --no-print-directory $(RESULTS100)/6_final.gds
	$(MAKE) --no-print-directory -k -j 2 signoff-100-run eco-100 THREADS=$(HALF_THREADS)
	$(MAKE) --no-print-directory -k -j 2 eco-signoff-100-run checks-100 THREADS=$(HALF_THREADS)

# release 1.3: the flow of release 1.1 and the spare stage, the spared base's sign-off beside the
# metal-only stages, the sign-off of both release 1.3 revisions, two runs at a time, and the
# project's own checks on all three
signoff-1.3:
	$(MAKE) --no-print-directory $(SPARE_RESULTS)/6_final.gds $(FIX_SYNTH)
	$(MAKE) --no-print-directory -k -j 2 spare-signoff-run metal-stages THREADS=$(HALF_THREADS)
	$(MAKE) --no-print-directory -k -j 2 metal-signoff-run eco-metal-signoff-run THREADS=$(HALF_THREADS)
	$(MAKE) --no-print-directory -k metal-checks

metal-stages: $(ECO_METAL_RESULTS)/6_final.gds

spare-signoff-run: $(SPARE_RESULTS)/6_final.gds
	signoff run signoff/paua_tdn_spare.toml -j $(THREADS) --record

metal-signoff-run: $(METAL_RESULTS)/6_final.gds $(FIX_SYNTH)
	signoff run signoff/paua_tdn_metal.toml -j $(THREADS) --record

eco-metal-signoff-run: $(ECO_METAL_RESULTS)/6_final.gds $(FIX_SYNTH)
	signoff run signoff/paua_tdn_eco_metal.toml -j $(THREADS) --record

spare-report: $(SPARE_RESULTS)/6_final.gds
	openroad -python -exit -no_splash tests/spare_report.py --base $(RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.odb
	openroad -python -exit -no_splash tests/spare_report.py --self-test $(SPARE_RESULTS)/6_final.odb

# the reach that a spare flop could have under three clock-attachment rules on the release 1.1
# base (eco/clock_sites.tcl, eco/flop_reach_bound.py; runs/spare_cells.rst, flop reach)
.PHONY: flop-reach-bound
flop-reach-bound: $(RESULTS)/6_final.gds
	mkdir -p build/spare
	ECO_BASE=$(RESULTS)/6_final.odb ECO_SDC=$(CURDIR)/$(CONSTRAINTS) SITES_OUT=$(CURDIR)/build/spare/clock_sites.txt \
	  $(ORFS) FLOW_VARIANT=clock_sites run RUN_SCRIPT=$(CURDIR)/eco/clock_sites.tcl RUN_LOG_NAME_STEM=clock_sites
	python3 eco/flop_reach_bound.py build/spare/clock_sites.txt | tee build/spare/flop_reach_bound.txt

# each check is a target of its own, so that with -k one that fails (the spare report's flop
# reach, listed in signoff/pending) does not stop the others, and make still fails at the end
METAL_CHECKS = spare-report spare-pool clock-spare scan-spare clock-metal clock-eco-metal order-metal order-eco-metal \
  xcheck-fix floorplan-spare floorplan-metal floorplan-eco-metal
.PHONY: $(METAL_CHECKS)

metal-checks: $(ECO_METAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -k $(METAL_CHECKS)

spare-pool:
	openroad -python -exit -no_splash tests/spare_report.py --pool --base $(SPARE_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.odb

clock-spare:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(SPARE_RESULTS)/6_final.odb CLOCK_TEXT=build/clock/report_spare.txt

clock-metal:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(METAL_RESULTS)/6_final.odb CLOCK_TEXT=build/clock/report_metal.txt

clock-eco-metal:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(ECO_METAL_RESULTS)/6_final.odb CLOCK_TEXT=build/clock/report_eco_metal.txt

# the scan shift and the order bench share build/scan/shift, so they run one after the other
scan-spare:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(SPARE_RESULTS)/6_final.odb

order-metal: scan-spare
	$(MAKE) --no-print-directory order-bench-netlist ORDER_ODB=$(METAL_RESULTS)/6_final.odb

order-eco-metal: order-metal
	$(MAKE) --no-print-directory order-bench-netlist ORDER_ODB=$(ECO_METAL_RESULTS)/6_final.odb

xcheck-fix:
	XCHECK_FIX=1 bash tests/xcheck.sh

# floorplan and ECO checks: each revision against the one that it was made from
floorplan-spare:
	./tests/check_floorplan.py --eco $(RESULTS)/6_final.odb --base-pins $(SPARE_RESULTS)/6_final.odb

floorplan-metal:
	./tests/check_floorplan.py --eco $(SPARE_RESULTS)/6_final.odb --base-pins $(METAL_RESULTS)/6_final.odb
	./tests/check_floorplan.py --self-test --eco $(SPARE_RESULTS)/6_final.odb --base-pins $(METAL_RESULTS)/6_final.odb

floorplan-eco-metal:
	./tests/check_floorplan.py --eco $(METAL_RESULTS)/6_final.odb $(ECO_METAL_RESULTS)/6_final.odb
	./tests/check_floorplan.py --self-test --eco $(METAL_RESULTS)/6_final.odb $(ECO_METAL_RESULTS)/6_final.odb

signoff-1.2:
	$(MAKE) --no-print-directory $(ECO_FIX_RESULTS)/6_final.gds $(FIX_SYNTH)
	$(MAKE) --no-print-directory -k -j 2 fix-signoff-run eco-fix-signoff-run THREADS=$(HALF_THREADS)
	$(MAKE) --no-print-directory -k fix-checks

signoff-1.1:
	$(MAKE) --no-print-directory -k signoff-run clock-report scan-shift xcheck check-floorplan eco-signoff-run eco-checks

HALF_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

fix-signoff-run: $(FIX_RESULTS)/6_final.gds $(FIX_SYNTH)
	signoff run signoff/paua_tdn_fix.toml -j $(THREADS) --record

eco-fix-signoff-run: $(ECO_FIX_RESULTS)/6_final.gds $(FIX_SYNTH)
	signoff run signoff/paua_tdn_eco_fix.toml -j $(THREADS) --record

fix-checks: $(ECO_FIX_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -k clock-report scan-shift CLOCK_ODB=$(FIX_RESULTS)/6_final.odb \
	  CLOCK_TEXT=build/clock/report_fix.txt SCAN_ODB=$(FIX_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -k clock-report scan-shift CLOCK_ODB=$(ECO_FIX_RESULTS)/6_final.odb \
	  CLOCK_TEXT=build/clock/report_eco_fix.txt SCAN_ODB=$(ECO_FIX_RESULTS)/6_final.odb
	XCHECK_FIX=1 bash tests/xcheck.sh
	./tests/check_floorplan.py --eco $(FIX_RESULTS)/6_final.odb $(ECO_FIX_RESULTS)/6_final.odb
	./tests/check_floorplan.py --self-test --eco $(FIX_RESULTS)/6_final.odb $(ECO_FIX_RESULTS)/6_final.odb

signoff-run: gds
	$(SIGNOFF) -j $(THREADS) --record

# the south-pin revision: the command with its own configuration, then its clock, scan and floorplan checks
.PHONY: eco-signoff-run eco-checks
eco-signoff-run: $(ECO_RESULTS)/6_final.gds
	signoff run signoff/paua_tdn_eco.toml -j $(THREADS) --record

eco-checks: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -k clock-report scan-shift CLOCK_ODB=$(ECO_RESULTS)/6_final.odb \
	  CLOCK_TEXT=build/clock/report_eco.txt SCAN_ODB=$(ECO_RESULTS)/6_final.odb
	./tests/check_floorplan.py --eco $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb
	./tests/check_floorplan.py --self-test --eco $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb

# the case sets of both grades, regenerated under build/cases and compared with tests/cases (not in CI)
.PHONY: cases-check
cases-check:
	python3 tests/check_cases.py --jobs 4

# checks that CI runs on every landing
test-model:
	python3 -m pytest -q tests/test_model.py

# the locked bench on the frozen RTL, and both benches, coverage and mutants on the patched RTL
bench: $(FIX_RTL)
	$(SIGNOFF) --only lock,design,bench -j 4 --out build/signoff/function
	signoff run signoff/paua_tdn_fix.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_fix

xcheck: $(FIX_RTL)
	bash tests/xcheck.sh
	XCHECK_FIX=1 bash tests/xcheck.sh

PLACED ?= $(RESULTS)/3_place.odb

check-floorplan: $(PLACED)
	./tests/check_floorplan.py $<
	./tests/check_floorplan.py --self-test $<

early: $(PLACED)
	$(SIGNOFF) --early $< -j $(THREADS) --out build/signoff/early

function: test-model xcheck bench order-bench

layout: check-floorplan scan-shift early

# release 2.0's function and its flow through placement, and the locked bench on the function of
# release 1.3; the 1.x flow is left out because the 2.0 flow runs its scripts unchanged
ci:
	$(MAKE) --no-print-directory -j 2 function-100 bench-1.3 place-100
	$(MAKE) --no-print-directory layout-100

.PHONY: bench-1.3
bench-1.3: $(FIX_RTL)
	signoff run signoff/paua_tdn_fix.toml --only lock,design,bench -j 2 --out build/signoff/function_13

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
# SPEF at each extraction corner, the SDC of each mode and the pin plan; make views builds those
# of release 1.3, views-fix and views-eco-fix those of release 1.2, views-base and views-eco those
# of release 1.1
VIEWS = build/views

.PHONY: views views-base views-eco views-fix views-eco-fix views-metal views-eco-metal
views: views-metal views-eco-metal

views-metal: $(METAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(METAL_RESULTS) VIEW_OUT=$(VIEWS)/metal VIEW_SDC=$(CURDIR)/$(CONSTRAINTS)

views-eco-metal: $(ECO_METAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(ECO_METAL_RESULTS) VIEW_OUT=$(VIEWS)/eco_metal VIEW_SDC=$(ECO_SDC)

views-fix: $(FIX_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(FIX_RESULTS) VIEW_OUT=$(VIEWS)/fix VIEW_SDC=$(CURDIR)/$(CONSTRAINTS)

views-eco-fix: $(ECO_FIX_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(ECO_FIX_RESULTS) VIEW_OUT=$(VIEWS)/eco_fix VIEW_SDC=$(ECO_SDC)

views-base: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(RESULTS) VIEW_OUT=$(VIEWS)/base VIEW_SDC=$(CURDIR)/$(CONSTRAINTS)

views-eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(ECO_RESULTS) VIEW_OUT=$(VIEWS)/eco VIEW_SDC=$(ECO_SDC)

.PHONY: view-files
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


# release 2.0, the 100 MHz grade (flow/config_100.mk, constraints/paua_tdn_100.sdc)
FLOW100 = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config_100.mk NUM_CORES=$(THREADS)

# the trial at speed: the function of release 1.2 (the patched RTL, before any change for the
# grade) through synthesis and placement at 10.0 ns, with scan flops, clock gates and 5% OCV
TRIAL_WORK = $(CURDIR)/build/trial100
TRIAL_RESULTS = $(TRIAL_WORK)/results/ihp-sg13g2/paua_tdn/base

.PHONY: trial-100
trial-100: $(FIX_RTL)
	$(FLOW100) WORK_HOME=$(TRIAL_WORK) VERILOG_FILES="$(FIX_SOURCES)" synth
	$(FLOW100) WORK_HOME=$(TRIAL_WORK) VERILOG_FILES="$(FIX_SOURCES)" floorplan
	$(FLOW100) WORK_HOME=$(TRIAL_WORK) VERILOG_FILES="$(FIX_SOURCES)" place

# the 2.0 base: the flow of release 1.1 at 10.0 ns on the 2.0 RTL (design_100.json), with setup
# repair at placement and the spare groups put in before the clock tree
WORK100 = $(CURDIR)/build/flow100
RESULTS100 = $(WORK100)/results/ihp-sg13g2/paua_tdn/base
SOURCES100 = $(shell python3 -c "import json; print(' '.join(json.load(open('design_100.json'))['files']))")
RTL100 = $(filter-out build/%,$(SOURCES100))
ORFS100 = $(FLOW100) WORK_HOME=$(WORK100) VERILOG_FILES="$(abspath $(SOURCES100))"
CONSTRAINTS100 = constraints/paua_tdn_100.sdc
PLACE_SCRIPTS100 = $(PLACE_SCRIPTS) flow/config_100.mk flow/place_repair_100.tcl flow/spare_cells_100.tcl \
  flow/spare_plan_100.py

$(STAMPS)/synth100.sha: $(RTL100) $(FIX_RTL) $(CONSTRAINTS100) flow/config.mk flow/config_100.mk $(TOOLS) FORCE
	$(content_stamp)

$(STAMPS)/floorplan100.sha: $(CONSTRAINTS100) $(PLACE_SCRIPTS100) FORCE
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

$(RESULTS100)/4_cts.odb: $(RESULTS100)/3_place.odb $(STAMPS)/clock.sha
	$(ORFS100) clean_cts
	$(ORFS100) cts

grt-100: $(RESULTS100)/5_1_grt.odb

$(RESULTS100)/5_1_grt.odb: $(RESULTS100)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS100) clean_route
	$(ORFS100) grt

route-100: $(RESULTS100)/5_3_fillcell.odb

$(RESULTS100)/5_3_fillcell.odb: $(RESULTS100)/5_1_grt.odb
	$(ORFS100) route

$(RESULTS100)/5_4_clock_trim.odb: $(RESULTS100)/5_3_fillcell.odb $(STAMPS)/trim.sha
	$(ORFS100) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_route_extract
	$(ORFS100) run RUN_SCRIPT=$(CURDIR)/flow/clock_trim.tcl RUN_LOG_NAME_STEM=5_4_clock_trim
	TRIM_INPUT=5_4_clock_trim $(ORFS100) run RUN_SCRIPT=$(CURDIR)/flow/clock_trim.tcl RUN_LOG_NAME_STEM=5_4_clock_trim_2

$(RESULTS100)/5_5_route_repair.odb: $(RESULTS100)/5_4_clock_trim.odb $(STAMPS)/repair.sha
	$(ORFS100) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_5_route_repair
	cp $@ $(RESULTS100)/5_route.odb
	touch $@

gds-100: $(RESULTS100)/6_final.gds

$(RESULTS100)/6_final.gds: $(RESULTS100)/5_5_route_repair.odb
	$(ORFS100) clean_finish
	$(ORFS100) finish

# timing of the newest 2.0 database grouped by unit and cause (flow/timing_groups.py)
.PHONY: timing-groups-100
TIMING100_ODB ?= $(lastword $(sort $(wildcard $(RESULTS100)/3_place.odb $(RESULTS100)/4_cts.odb $(RESULTS100)/5_1_grt.odb)))

timing-groups-100:
	mkdir -p build/reports
	TIMING_ODB=$(TIMING100_ODB) TIMING_SDC=$(CONSTRAINTS100) PATHS_OUT=build/reports/paths_100.tsv FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads $(THREADS) flow/timing_paths.tcl
	python3 flow/timing_groups.py build/reports/paths_100.tsv

# feed points of the 2.0 grid, which is the base's
.PHONY: power-sources-100
power-sources-100: $(RESULTS100)/3_place.odb
	openroad -python -exit -no_splash flow/power_sources.py $< signoff/paua_tdn_100.power.toml

# release 2.0 function: both benches with coverage and mutants on the 2.0 RTL, the subframe-order
# bench on it, the four-state check, and the history read assertion seen firing on a mutant
.PHONY: bench-100 order-bench-100 xcheck-100 function-100 layout-100 check-floorplan-100 early-100
bench-100: $(FIX_RTL)
	signoff run signoff/paua_tdn_100.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_100

order-bench-100: $(FIX_RTL)
	RTL_FILES="$(SOURCES100)" ORDER_BENCH_BUILD=$(CURDIR)/build/order_bench_100 tests/order_bench.sh

xcheck-100: $(FIX_RTL)
	XCHECK_DESIGN=design_100.json bash tests/xcheck.sh

function-100: test-model cases-check bench-100 order-bench-100 xcheck-100 history-assertion

PLACED100 ?= $(RESULTS100)/3_place.odb

check-floorplan-100: $(PLACED100)
	./tests/check_floorplan.py $<
	./tests/check_floorplan.py --self-test $<

early-100: $(PLACED100)
	signoff run signoff/paua_tdn_100.toml --early $< -j $(THREADS) --out build/signoff/early_100

layout-100: check-floorplan-100 early-100
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(PLACED100)

.PHONY: history-assertion
history-assertion: $(FIX_RTL)
	tests/history_assertion.sh

# the 2.0 south-pin revision, made on the routed 2.0 base in metal only by the method of release 1.3
ECO_RESULTS100 = $(WORK100)/results/ihp-sg13g2/paua_tdn/ecometal
ECO_SDC100 = $(CURDIR)/constraints/paua_tdn_100_eco.sdc

.PHONY: eco-100
eco-100: $(ECO_RESULTS100)/6_final.gds

$(ECO_RESULTS100)/6_1_fill.odb: $(RESULTS100)/6_final.gds eco/south_pins_metal.tcl $(METAL_SCRIPTS) $(ECO_SDC100) $(CONSTRAINTS100)
	rm -rf $(ECO_RESULTS100)
	ECO_BASE=$(RESULTS100)/6_final.odb ECO_SDC=$(ECO_SDC100) \
	  $(ORFS100) FLOW_VARIANT=ecometal SDC_FILE=$(ECO_SDC100) run RUN_SCRIPT=$(CURDIR)/eco/south_pins_metal.tcl \
	  RUN_LOG_NAME_STEM=6_0_south_pins_metal

$(ECO_RESULTS100)/6_final.gds: $(ECO_RESULTS100)/6_1_fill.odb
	$(ORFS100) FLOW_VARIANT=ecometal SDC_FILE=$(ECO_SDC100) do-6_report do-gds
	cp $(ECO_RESULTS100)/6_1_fill.sdc $(ECO_RESULTS100)/6_final.sdc

# the project's own checks on both 2.0 revisions; each is a target of its own, so that under -k one
# that fails does not stop the others
CHECKS100 = spare-report-100 spare-pool-100 clock-100 clock-eco-100 scan-100 order-100 scan-eco-100 \
  order-eco-100 xcheck-100 floorplan-100 floorplan-eco-100 history-assertion
.PHONY: checks-100 $(CHECKS100)

checks-100: $(ECO_RESULTS100)/6_final.gds
	$(MAKE) --no-print-directory -k $(CHECKS100)

spare-report-100:
	openroad -python -exit -no_splash tests/spare_report.py $(RESULTS100)/6_final.odb
	openroad -python -exit -no_splash tests/spare_report.py --self-test $(RESULTS100)/6_final.odb

# the south-pin revision uses no spare cell and changes none (the 1.3 pool check)
spare-pool-100:
	openroad -python -exit -no_splash tests/spare_report.py --pool --base $(RESULTS100)/6_final.odb $(ECO_RESULTS100)/6_final.odb

clock-100:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(RESULTS100)/6_final.odb CLOCK_TEXT=build/clock/report_100.txt \
	  CLOCK_SDC=$(CURDIR)/$(CONSTRAINTS100)

clock-eco-100:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(ECO_RESULTS100)/6_final.odb CLOCK_TEXT=build/clock/report_eco_100.txt \
	  CLOCK_SDC=$(ECO_SDC100)

# the scan shift and the order bench share build/scan/shift, so they run one after the other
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

floorplan-eco-100:
	./tests/check_floorplan.py --eco $(RESULTS100)/6_final.odb $(ECO_RESULTS100)/6_final.odb
	./tests/check_floorplan.py --self-test --eco $(RESULTS100)/6_final.odb $(ECO_RESULTS100)/6_final.odb

.PHONY: signoff-100-run eco-signoff-100-run
signoff-100-run: $(RESULTS100)/6_final.gds
	signoff run signoff/paua_tdn_100.toml -j $(THREADS) --record

eco-signoff-100-run: $(ECO_RESULTS100)/6_final.gds
	signoff run signoff/paua_tdn_100_eco.toml -j $(THREADS) --record

# pictures of the routed 2.0 base: with its standard cells, and with the macros and spares alone
.PHONY: image-100
image-100: doc/images/routed_100.png

doc/images/routed_100.png: $(RESULTS100)/6_final.gds flow/spare_image_100.tcl
	ROUTED_ODB=$(RESULTS100)/6_final.odb CELLS_IMAGE=$@ SPARES_IMAGE=doc/images/spares_100.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/spare_image_100.tcl

# hand-off views of both 2.0 revisions
.PHONY: views-100 views-eco-100
views-100:
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(RESULTS100) VIEW_OUT=$(VIEWS)/base_100 VIEW_SDC=$(CURDIR)/$(CONSTRAINTS100)

views-eco-100:
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(ECO_RESULTS100) VIEW_OUT=$(VIEWS)/eco_100 VIEW_SDC=$(ECO_SDC100)
