DESIGN := weipa_demod
THREADS ?= 14
BUILD ?= build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

export DESIGN THREADS BUILD REPORTS
export TMPDIR := /tmp

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# kit views
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
export SRAM_LEFS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
export SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES
export FUNC_SDC ?= flow/constraints/func.sdc
export SHIFT_SDC ?= flow/constraints/shift.sdc

# synthesis
export ABC_DELAY_PS ?= 8000
export CLOCK_GATE_MIN_FLOPS ?= 4
export TRACKER_CLOCK_GATE_MIN_FLOPS ?= 3

# floorplan
# the outline fixed at RTL freeze (1.5:1 at 53% of the frozen netlist)
export DIE_WIDTH_UM ?= 2128.80
export DIE_HEIGHT_UM ?= 3186.54

# scan
export SCAN_CHAINS ?= 8

# placement
export PLACE_DENSITY ?= 0.60

# clock tree; the kit's fanout limit of 8 holds for clock nets too
export CTS_CLUSTER_SIZE ?= 8
export CTS_GATE_FANOUT ?= 6
export CTS_GATE_SPREAD ?= 200
# a leaf gate's clone serves up to 64 registers within 600 um, the most that a gated tree of one buffer level
# takes. With 48 within 200 um the channelizer's 62 leaf gates became 516 clones spread over the unit, and the
# tree that fed them from the unit gate ran in every cycle of the partial run (4.42 of its 20.25 mW, release 1.0)
export CTS_GATED_FANOUT ?= 64
export CTS_GATED_SPREAD ?= 600
# a leaf buffer of a gated tree serves registers within 250 um, so that their clock pins slew well inside the limit
export CTS_GATED_LEAF_SPREAD ?= 250
export CTS_TRUNK_STEP ?= 1000
export CTS_TAP_PITCH ?= 350
export CTS_BUFFER_DISTANCE ?= 1200
export CTS_DELAY_STEP ?= 0.13
export CTS_MACRO_LEAD ?= 0.2
# unit gates, which sit at the spine: the clock_gate cells of the rtl, by instance name pattern
export CTS_UNIT_GATES ?= *.gate_cell

# timing repair after the tree
export SETUP_MARGIN_NS ?= 0.0
export HOLD_MARGIN_NS ?= 0.05

# routing; the antenna margin is a percentage of the ratio limits
export ANTENNA_ITERATIONS ?= 5
export ANTENNA_MARGIN_PCT ?= 30
export ANTENNA_ROUNDS ?= 3
export ECO_ROUNDS ?= 2
# rounds of the late ECO stage on the ECO stage's result
export LATE_ECO_ROUNDS ?= 1
# passes after them that mend only outputs over or near their slew and capacitance limits on a fresh extraction
export CLOSING_PASSES ?= 2
# the ECO rounds judge SRAM outputs against their limit less this share, and bring SRAM clock pins within this
# skew of the latest register (the specification's 0.6 ns less room for the rerouting after the mend)
export SRAM_CAP_MARGIN_PCT ?= 5
# standard-cell outputs are held 3% under their capacitance limit, for the gap between the flow's extraction and sign-off's
export CAP_MARGIN_PCT ?= 3
export CLOCK_SKEW_TARGET_NS ?= 0.55
# clock pins after this get larger buffers on their paths, 50 ps inside the specification's insertion limit
# for the rerouting after the mend
export INSERTION_TARGET_NS ?= 2.65
# an output on one of the worst failing setup paths whose stage takes over 0.5 ns into over 40 fF gets a strong
# buffer, since setup repair on routed nets can only resize
export WEAK_DRIVER_DELAY_NS ?= 0.5
export WEAK_DRIVER_CAP_PF ?= 0.04
export WEAK_DRIVER_PATHS ?= 500
export SRAM_CLOCK_LEAD_NS ?= 0.03
# register clock pins over this slew at the slow corner get a buffer of their own in the closing stage. Sign-off's
# limit is 150 ps at the typical corner, which read 1.2 to 1.8 times as much at the slow one on the late ECO
# database of commit 13aa90f
export CLOCK_PIN_SLEW_NS ?= 0.18

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# each stage waits on a digest of its inputs, so it is redone when the content
# of a source, script or setting changes and never for a new date alone
define digest
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_SCRIPTS := flow/scripts/synth.tcl flow/scripts/abc.script
LOAD_SCRIPTS := flow/scripts/load.tcl flow/scripts/layer_rc.tcl $(FUNC_SDC)

.PHONY: all synth scan floorplan pdn gplace stitch place cts grt check clock shift early image design bench ci clean FORCE
all: grt

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/1_2_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
gplace: $(BUILD)/4_1_gplace.odb
stitch: $(BUILD)/4_2_stitch.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_1_grt.odb

.PHONY: fill route final late close gds
fill: $(BUILD)/6_2_fill.odb
route: $(BUILD)/6_3_route.odb
final: $(BUILD)/6_final.odb
late: $(BUILD)/6_late.odb
close: $(BUILD)/6_close.odb
gds: $(BUILD)/6_close.gds

$(BUILD)/digest/synth: FORCE
	$(if $(RTL_FILES),,$(error design.json lists no RTL files))
	$(call digest,$(RTL_FILES) $(SYNTH_SCRIPTS),$(ABC_DELAY_PS) $(CLOCK_GATE_MIN_FLOPS) $(TRACKER_CLOCK_GATE_MIN_FLOPS) $(SLOW_LIBS))

$(BUILD)/1_synth.v: $(BUILD)/digest/synth
	@mkdir -p $(LOGS) $(REPORTS)
	$(YOSYS) -c flow/scripts/synth.tcl -l $(LOGS)/1_synth.log > /dev/null

$(BUILD)/digest/scan: $(BUILD)/1_synth.v FORCE
	$(call digest,$< flow/scripts/scan_replace.tcl $(LOAD_SCRIPTS),)

$(BUILD)/1_2_scan.odb: $(BUILD)/digest/scan
	$(OPENROAD) -log $(LOGS)/1_2_scan.log flow/scripts/scan_replace.tcl > /dev/null

$(BUILD)/digest/floorplan: $(BUILD)/1_2_scan.odb FORCE
	$(call digest,$< flow/scripts/floorplan.tcl flow/scripts/pins.tcl $(LOAD_SCRIPTS),$(DIE_WIDTH_UM) $(DIE_HEIGHT_UM))

$(BUILD)/2_floorplan.odb: $(BUILD)/digest/floorplan
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/scripts/floorplan.tcl > /dev/null

$(BUILD)/digest/pdn: $(BUILD)/2_floorplan.odb FORCE
	$(call digest,$< flow/scripts/pdn.tcl,)

$(BUILD)/3_pdn.odb: $(BUILD)/digest/pdn
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/scripts/pdn.tcl > /dev/null

$(BUILD)/digest/gplace: $(BUILD)/3_pdn.odb FORCE
	$(call digest,$< flow/scripts/global_place.tcl flow/scripts/pins.tcl $(LOAD_SCRIPTS),$(PLACE_DENSITY))

$(BUILD)/4_1_gplace.odb: $(BUILD)/digest/gplace
	$(OPENROAD) -log $(LOGS)/4_1_gplace.log flow/scripts/global_place.tcl > /dev/null

$(BUILD)/digest/stitch: $(BUILD)/4_1_gplace.odb FORCE
	$(call digest,$< flow/scripts/scan_stitch.tcl $(LOAD_SCRIPTS),$(SCAN_CHAINS))

$(BUILD)/4_2_stitch.odb: $(BUILD)/digest/stitch
	$(OPENROAD) -log $(LOGS)/4_2_stitch.log flow/scripts/scan_stitch.tcl > /dev/null

$(BUILD)/digest/place: $(BUILD)/4_2_stitch.odb FORCE
	$(call digest,$< flow/scripts/place.tcl $(LOAD_SCRIPTS),)

$(BUILD)/4_place.odb: $(BUILD)/digest/place
	$(OPENROAD) -log $(LOGS)/4_place.log flow/scripts/place.tcl > /dev/null

$(BUILD)/digest/cts: $(BUILD)/4_place.odb FORCE
	$(call digest,$< flow/scripts/cts.tcl flow/scripts/clock_nets.tcl flow/scripts/constraints.tcl flow/scripts/repair.tcl $(SHIFT_SDC) $(LOAD_SCRIPTS),$(CTS_CLUSTER_SIZE) $(CTS_GATE_FANOUT) $(CTS_GATE_SPREAD) $(CTS_GATED_FANOUT) $(CTS_GATED_SPREAD) $(CTS_GATED_LEAF_SPREAD) $(CTS_TRUNK_STEP) $(CTS_TAP_PITCH) $(CTS_BUFFER_DISTANCE) $(CTS_DELAY_STEP) $(CTS_MACRO_LEAD) $(CTS_UNIT_GATES) $(SETUP_MARGIN_NS) $(HOLD_MARGIN_NS))

$(BUILD)/5_cts.odb: $(BUILD)/digest/cts
	$(OPENROAD) -log $(LOGS)/5_cts.log flow/scripts/cts.tcl > /dev/null

$(BUILD)/digest/grt: $(BUILD)/5_cts.odb FORCE
	$(call digest,$< flow/scripts/global_route.tcl flow/scripts/check_clock.tcl flow/scripts/clock_nets.tcl flow/scripts/constraints.tcl flow/scripts/repair.tcl $(SHIFT_SDC) $(LOAD_SCRIPTS),$(CTS_DELAY_STEP) $(CTS_MACRO_LEAD) $(SETUP_MARGIN_NS) $(HOLD_MARGIN_NS))

$(BUILD)/6_1_grt.odb: $(BUILD)/digest/grt
	$(OPENROAD) -log $(LOGS)/6_1_grt.log flow/scripts/global_route.tcl > /dev/null

ROUTE_SCRIPTS := flow/scripts/routing.tcl flow/scripts/parasitics.tcl flow/scripts/constraints.tcl $(SHIFT_SDC) $(LOAD_SCRIPTS)

$(BUILD)/digest/fill: $(BUILD)/6_1_grt.odb FORCE
	$(call digest,$< flow/scripts/fill.tcl flow/scripts/routing.tcl $(LOAD_SCRIPTS),$(ANTENNA_ITERATIONS) $(ANTENNA_MARGIN_PCT))

$(BUILD)/6_2_fill.odb: $(BUILD)/digest/fill
	$(OPENROAD) -log $(LOGS)/6_2_fill.log flow/scripts/fill.tcl > /dev/null

$(BUILD)/digest/route: $(BUILD)/6_2_fill.odb FORCE
	$(call digest,$< flow/scripts/route.tcl $(ROUTE_SCRIPTS),$(ANTENNA_MARGIN_PCT) $(ANTENNA_ROUNDS))

$(BUILD)/6_3_route.odb: $(BUILD)/digest/route
	$(OPENROAD) -log $(LOGS)/6_3_route.log flow/scripts/route.tcl > /dev/null

$(BUILD)/digest/final: $(BUILD)/6_3_route.odb FORCE
	$(call digest,$< flow/scripts/eco.tcl flow/scripts/mend.tcl flow/scripts/clock_nets.tcl flow/scripts/repair.tcl $(ROUTE_SCRIPTS),$(ANTENNA_MARGIN_PCT) $(ANTENNA_ROUNDS) $(ECO_ROUNDS) $(SETUP_MARGIN_NS) $(HOLD_MARGIN_NS) $(SRAM_CAP_MARGIN_PCT) $(CAP_MARGIN_PCT) $(CLOCK_SKEW_TARGET_NS) $(INSERTION_TARGET_NS) $(SRAM_CLOCK_LEAD_NS) $(CTS_DELAY_STEP) $(SLOW_LIBS))

$(BUILD)/6_final.odb $(BUILD)/6_final.def &: $(BUILD)/digest/final
	$(OPENROAD) -log $(LOGS)/6_4_eco.log flow/scripts/eco.tcl > /dev/null

$(BUILD)/digest/late: $(BUILD)/6_final.odb FORCE
	$(call digest,$< flow/scripts/eco_late.tcl flow/scripts/mend.tcl flow/scripts/mend_late.tcl flow/scripts/clock_nets.tcl flow/scripts/repair.tcl $(ROUTE_SCRIPTS),$(ANTENNA_MARGIN_PCT) $(ANTENNA_ROUNDS) $(LATE_ECO_ROUNDS) $(CLOSING_PASSES) $(SETUP_MARGIN_NS) $(HOLD_MARGIN_NS) $(SRAM_CAP_MARGIN_PCT) $(CAP_MARGIN_PCT) $(CLOCK_SKEW_TARGET_NS) $(INSERTION_TARGET_NS) $(SRAM_CLOCK_LEAD_NS) $(CTS_DELAY_STEP) $(WEAK_DRIVER_DELAY_NS) $(WEAK_DRIVER_CAP_PF) $(WEAK_DRIVER_PATHS) $(SLOW_LIBS))

$(BUILD)/6_late.odb $(BUILD)/6_late.def &: $(BUILD)/digest/late
	$(OPENROAD) -log $(LOGS)/6_5_late.log flow/scripts/eco_late.tcl > /dev/null

$(BUILD)/digest/close: $(BUILD)/6_late.odb FORCE
	$(call digest,$< flow/scripts/eco_close.tcl flow/scripts/routing.tcl flow/scripts/parasitics.tcl $(ROUTE_SCRIPTS),$(CLOCK_PIN_SLEW_NS) $(ANTENNA_MARGIN_PCT) $(ANTENNA_ROUNDS))

$(BUILD)/6_close.odb $(BUILD)/6_close.def &: $(BUILD)/digest/close
	$(OPENROAD) -log $(LOGS)/6_6_close.log flow/scripts/eco_close.tcl > /dev/null

$(BUILD)/digest/gds: $(BUILD)/6_close.def FORCE
	$(call digest,$< flow/scripts/stream.py,$(PLATFORM) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))

$(BUILD)/6_close.gds: $(BUILD)/digest/gds
	klayout -zz -r flow/scripts/stream.py > $(LOGS)/6_7_gds.log

# hand-off views, each timing view in a session with its corner alone
VIEWS := $(BUILD)/views
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v \
	$(foreach corner,slow fast,$(VIEWS)/$(DESIGN)_$(corner).spef $(VIEWS)/$(DESIGN)_$(corner).lib) \
	$(foreach mode,func shift,$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_SCRIPTS := flow/scripts/views.tcl flow/scripts/parasitics.tcl

.PHONY: views signoff
views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_close.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v $(VIEWS)/$(DESIGN)_slow.spef \
		$(VIEWS)/$(DESIGN)_fast.spef &: $(BUILD)/6_close.odb $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW=abstract $(OPENROAD) -log $(LOGS)/views_abstract.log flow/scripts/views.tcl > /dev/null

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(BUILD)/6_close.odb $(VIEW_SCRIPTS) $(FUNC_SDC)
	VIEW=timing VIEW_CORNER=$* $(OPENROAD) -log $(LOGS)/views_$*.log flow/scripts/views.tcl > /dev/null

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_slow.spef $(BUILD)/6_close.odb $(VIEW_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC)
	VIEW=constraints VIEW_MODE=$* $(OPENROAD) -log $(LOGS)/views_$*.log flow/scripts/views.tcl > /dev/null

# the whole build, sign-off and the project's own checks on the final database; hours, and not part of ci.
# Every part runs, so that one failure does not hide the others, and any failure fails the target. The
# sub-make has a line of its own, since make -n runs such lines. With RECORD=1 the sign-off run writes its
# figures to runs/signoff.csv, against which the record check of later runs compares; a release run is made so,
# and the file is committed with its record.
signoff: $(BUILD)/6_close.gds views
	signoff run signoff/$(DESIGN).toml $(if $(filter 1,$(RECORD)),--record) --out build/signoff; \
		echo "signoff $$?" > $(BUILD)/signoff_status.txt
	$(MAKE) -k clock shift check xcheck gating test-enables pointer-bound power power-report service sf12-pair sf12-search \
		threshold-late pending-search pending-slot sf12-grid search-order sync-drop sync-neighbour sync-beside sync-interleave values-pending-four values-commits unit-gates CLOCK_DB=$(BUILD)/6_close.odb \
		CLOCK_SPEF=$(BUILD)/close_rc/slow.spef SHIFT_DB=$(BUILD)/6_close.odb \
		TEST_ENABLE_NETLIST=$(BUILD)/6_close.odb POINTER_DB=$(BUILD)/6_close.odb POINTER_SPEF=$(BUILD)/close_rc/slow.spef; \
		echo "checks $$?" >> $(BUILD)/signoff_status.txt
	@cat $(BUILD)/signoff_status.txt
	@! grep -qv ' 0$$' $(BUILD)/signoff_status.txt

# the synthesized netlist's worst endpoints with ideal clocks and no wires
synth-timing: $(BUILD)/1_synth.v
	$(OPENROAD) -log $(LOGS)/synth_timing.log flow/scripts/synth_timing.tcl > /dev/null
	tail -n 25 $(REPORTS)/synth_timing.txt

# own checks and pictures; the floorplan check holds the scan chains too, so it reads the stitched database
check: $(BUILD)/4_2_stitch.odb
	CHECK_DB=$< $(OPENROAD) -log $(LOGS)/check_floorplan.log flow/scripts/check_floorplan.tcl > /dev/null

# a routed database is checked on its extracted wires (CLOCK_SPEF), others on estimates from placement
CLOCK_DB ?= $(BUILD)/5_cts.odb
CLOCK_SPEF ?=
clock: $(CLOCK_DB) $(CLOCK_SPEF)
	CHECK_DB=$< CHECK_SPEF=$(CLOCK_SPEF) $(OPENROAD) -log $(LOGS)/check_clock.log flow/scripts/check_clock.tcl > /dev/null

# scan shift through every chain of a netlist written from a database
SHIFT_DB ?= $(BUILD)/6_1_grt.odb
SHIFT := $(BUILD)/shift
shift: $(SHIFT_DB) $(BUILD)/scan_chains.txt
	@mkdir -p $(SHIFT)
	CHECK_DB=$< $(OPENROAD) -log $(LOGS)/shift_netlist.log flow/scripts/shift_netlist.tcl > /dev/null
	$(YOSYS) -c flow/scripts/cell_models.tcl -l $(LOGS)/cell_models.log > /dev/null
	iverilog -g2012 -o $(SHIFT)/shift.vvp $(SHIFT)/cells.v $(SHIFT)/srams.v tb/scan/sg13g2_slgcp_1.v \
		$(SHIFT)/netlist.v tb/scan/scan_shift_tb.sv
	vvp -n $(SHIFT)/shift.vvp $$(awk '{printf "+length%s=%s ", $$1, $$2}' $(BUILD)/scan_chains.txt) | tee $(LOGS)/shift.log
	grep -q '^PASS' $(LOGS)/shift.log

$(BUILD)/scan_chains.txt: $(BUILD)/4_2_stitch.odb

image: $(BUILD)/4_place.odb
	@mkdir -p runs
	IMAGE=runs/$(DESIGN)_place.png klayout -zz -r flow/scripts/image.py

image-routed: $(BUILD)/6_close.def
	@mkdir -p runs
	IMAGE=runs/$(DESIGN)_routed.png IMAGE_DEF=6_close.def klayout -zz -r flow/scripts/image.py

# sign-off
early: $(BUILD)/4_1_gplace.odb
	signoff run signoff/$(DESIGN).toml --early $<

design:
	signoff run signoff/$(DESIGN).toml --only lock,design --out build/signoff-design

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff-bench

ci: bench
	$(MAKE) stitch check early test-enables pointer-bound POINTER_DB=$(BUILD)/4_1_gplace.odb

# own checks: four-state start, clock gating, power in three runs and its report
.PHONY: xcheck gating test-enables pointer-bound power power-report image-routed

SRAM_MODELS := $(KIT)/sg13g2_sram/verilog
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog
XCHECK := $(BUILD)/xcheck
XCHECK_MODELS := $(foreach m,$(SRAMS),$(SRAM_MODELS)/$(m).v) \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v

# concurrent assertions are left to the bench, because Icarus cannot parse most of them: the RTL is read from
# copies without them
xcheck:
	@mkdir -p $(XCHECK) $(LOGS)
	python3 flow/scripts/strip_assertions.py $(XCHECK)/rtl $(RTL_FILES)
	iverilog -g2012 -s xcheck_tb -o $(XCHECK)/xcheck.vvp tb/xcheck/xcheck_tb.sv \
		$(addprefix $(XCHECK)/rtl/,$(notdir $(RTL_FILES))) $(XCHECK_MODELS) > $(LOGS)/xcheck_compile.log 2>&1 || \
		{ grep -v ": sorry: " $(LOGS)/xcheck_compile.log; exit 1; }
	timeout 600 vvp -n $(XCHECK)/xcheck.vvp | tee $(LOGS)/xcheck.log
	! grep -q -e 'XCHECK FAIL' -e 'ERROR' -e 'Assertion' $(LOGS)/xcheck.log
	grep -q '^XCHECK PASS$$' $(LOGS)/xcheck.log

# the test enable of every clock gate cell comes from scan_enable through buffers alone
TEST_ENABLE_NETLIST ?= $(BUILD)/1_synth.v
test-enables: $(TEST_ENABLE_NETLIST)
	@mkdir -p $(LOGS) $(REPORTS)
	TEST_ENABLE_NETLIST=$< $(OPENROAD) -log $(LOGS)/test_enables.log flow/scripts/check_test_enables.tcl | tail -n 22

# the bound of every core-launched pointer bit into its first synchronizer stage, as the timer reads each mode's
# constraints, leaves the specification's core clock skew limit and the first stage's setup and hold within a
# core period. The table of every pointer bit's bound and path delay is written for each mode.
POINTER_DB ?= $(BUILD)/4_place.odb
POINTER_SPEF ?=
POINTER_SKEW_NS ?= 0.6
pointer-bound: $(POINTER_DB) $(POINTER_SPEF)
	@mkdir -p $(LOGS) $(REPORTS)
	@failed=0; for sdc in $(FUNC_SDC) $(SHIFT_SDC); do mode=$$(basename $$sdc .sdc); \
		rm -f $(REPORTS)/pointer_bound_$$mode.txt; \
		FUNC_SDC=$$sdc POINTER_MODE=$$mode POINTER_DB=$< POINTER_SPEF=$(POINTER_SPEF) POINTER_SKEW_NS=$(POINTER_SKEW_NS) \
			$(OPENROAD) -log $(LOGS)/pointer_bound_$$mode.log flow/scripts/check_pointer_bound.tcl \
			> $(LOGS)/pointer_bound_$$mode.out 2>&1 || failed=1; \
		cat $(REPORTS)/pointer_bound_$$mode.txt 2> /dev/null; grep -e '^Error' -e "^$$mode:" $(LOGS)/pointer_bound_$$mode.out; echo; \
	done; exit $$failed

GATING_NETLIST ?= $(BUILD)/6_close.odb
gating: $(GATING_NETLIST)
	@mkdir -p $(LOGS) $(REPORTS)
	GATING_NETLIST=$< $(OPENROAD) -log $(LOGS)/gating.log flow/scripts/check_gating.tcl | tail -n 1

# three runs of the bench through the sign-off power check, each in a folder of its own; signoff's verdict
# is left aside, because a pending row turns a failed check into OPEN, and report.json is judged instead
POWER := $(BUILD)/power
POWER_CONFIG ?= signoff/$(DESIGN).toml
POWER_DB ?= $(BUILD)/6_close.odb
POWER_RUNS := workload partial idle
bench_plusargs = $(shell python3 -c 'import json; print(*[p for p in json.load(open("design.json"))["bench"]["plusargs"] if p.split()[0] == "+test=$(1)"], sep="")')

power: $(foreach run,$(POWER_RUNS),$(POWER)/$(run)/report.json)
	python3 flow/scripts/power_ratios.py $(POWER) $(POWER_CONFIG)

# the three runs of make power by unit and cell kind, as a document; the database is read as it stands and is
# not rebuilt, since the runs were made on it
POWER_REPORT_RUN ?=
power-report:
	@mkdir -p $(LOGS)
	POWER_DB=$(POWER_DB) POWER_UNITS=$(POWER)/units.tsv $(OPENROAD) -log $(LOGS)/power_units.log \
		flow/scripts/power_units.tcl > /dev/null
	python3 flow/scripts/power_report.py $(POWER)/units.tsv $(POWER_DB) $(POWER) $(POWER)/power_report.rst \
		$(if $(POWER_REPORT_RUN),--run '$(POWER_REPORT_RUN)')

$(POWER)/%/report.json: $(POWER_DB) FORCE
	$(if $(call bench_plusargs,$*),,$(error design.json has no bench run +test=$*))
	@mkdir -p $(POWER)
	rm -f $(POWER)/$*/report.json
	-signoff run $(POWER_CONFIG) --only power -j $(THREADS) -D 'power_run=$(call bench_plusargs,$*)' --out $(POWER)/$* \
		> $(POWER)/$*.log 2>&1
	tail -n 3 $(POWER)/$*.log

clean:
	rm -rf $(BUILD)

FORCE:

# long bench runs outside the sign-off bench, on a Verilator build of the sign-off bench with the kit's
# SRAM models, the clock gate model of the scan check and the unit gate checks, which the sign-off bench
# cannot hold since they look inside the design. Each run's log is kept under build/sim, and a run fails
# unless its log ends in BENCH PASS.
.PHONY: sim-bench service sf12-pair sf12-search threshold-late pending-search pending-slot pending-pair sf12-grid search-order \
	sync-drop sync-neighbour sync-beside sync-interleave values-twice values-pending values-pending-four values-commits sync-holdoff restart-pending \
	unit-gates
SIM := build/sim
SIM_THREADS ?= 3
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS := $(PLATFORM)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/scan/sg13g2_slgcp_1.v

sim-bench: $(SIM)/obj/bench

GATE_CHECKS := tb/gating/unit_gate_check.sv

$(SIM)/obj/bench: $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) $(GATE_CHECKS)
	@mkdir -p $(SIM)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DLINK_LATE_CAPTURE --x-initial unique --x-assign unique \
		-j $(SIM_THREADS) --top-module weipa_demod_tb --Mdir $(SIM)/obj -o bench \
		$(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(GATE_CHECKS) > $(SIM)/build.log 2>&1 || { tail -n 30 $(SIM)/build.log; exit 1; }

# one run: its plusargs, its log name
define sim_run
	@echo "bench run $(2): $(1)"
	@start=$$(date +%s); $(SIM)/obj/bench $(1) +period_ns=10 > $(SIM)/$(2).log 2>&1; \
		echo "wall time $$(( $$(date +%s) - start )) s" >> $(SIM)/$(2).log
	@grep -e '^FIGURE' -e '^ERROR' -e '%Error' -e '^MISSED_WINDOWS' -e '^wall time' -e '^BENCH' $(SIM)/$(2).log | head -n 24
endef

# four channels searching SF5 to SF12 at 1 Msps while an SF5 packet is demodulated
service: $(SIM)/obj/bench
	$(call sim_run,+test=service +fabric_offset_ns=5.7,service)
	@grep -q '^BENCH PASS$$' $(SIM)/service.log

# the two SF12 packets of the specification, Residual SF12 limit, with data grids 400 and 460 chips apart
sf12-pair: $(SIM)/obj/bench
	$(call sim_run,+test=sf12_pair +case=sf12_pair400 +fabric_offset_ns=2.9,sf12_pair400)
	$(call sim_run,+test=sf12_pair +case=sf12_pair460 +fabric_offset_ns=6.1,sf12_pair460)
	@grep -q '^BENCH PASS$$' $(SIM)/sf12_pair400.log && grep -q '^BENCH PASS$$' $(SIM)/sf12_pair460.log

# the second residual SF12 limit: an SF12 data window of channel 0 ending 18 chips after each SF12 search grid
# point of channel 1, whose search window is lost and counted
sf12-search: $(SIM)/obj/bench
	$(call sim_run,+test=sf12_pair +case=sf12_search18 +fabric_offset_ns=4.7,sf12_search18)
	@grep -q '^BENCH PASS$$' $(SIM)/sf12_search18.log

# the parity case with the threshold raised while the odd window's job is in flight, where the window keeps the
# threshold of its last chip
threshold-late: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=threshold_late +fabric_offset_ns=3.3,threshold_late)
	@grep -q '^BENCH PASS$$' $(SIM)/threshold_late.log

# three SF5 packets on channel 0, which also searches SF12, the third with five search windows pending at once
# behind the first 4,096-point job, at one sample in 40 cycles
pending-search: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=pending_search +fabric_offset_ns=2.7,pending_search)
	@grep -q '^BENCH PASS$$' $(SIM)/pending_search.log

# an sf6 packet on channel 1 whose first two data windows have ended at its tenth sync result, both pending when
# the first is issued behind the sf5 and sf6 search jobs of channels 0 and 2, at one sample in 4 cycles
pending-slot: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=pending_slot +fabric_offset_ns=3.7,pending_slot)
	@grep -q '^BENCH PASS$$' $(SIM)/pending_slot.log

# two SF7 search windows of channel 2 pending at once behind its SF11 job, at one sample in 8 cycles
pending-pair: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=pending_pair +fabric_offset_ns=5.5,pending_pair)
	@grep -q '^BENCH PASS$$' $(SIM)/pending_pair.log

# channels 0 and 1 searching SF12 at 1 Msps from CHIP_START 0 and 1,526, whose SF12 grid points must stay
# about 512 chips apart
sf12-grid: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=sf12_grid +fabric_offset_ns=5.3,sf12_grid)
	@grep -q '^BENCH PASS$$' $(SIM)/sf12_grid.log

# an SF5 search window and an SF11 one created on the same chip, the SF5 one completing a preamble, at one
# sample in 40 cycles
search-order: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=search_order +fabric_offset_ns=7.7,search_order)
	@grep -q '^BENCH PASS$$' $(SIM)/search_order.log

# two sf12 packets on channels 0 and 3 at one sample in 8 cycles, where channel 3's data job drops channel 0's ninth sync window
sync-drop: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=sync_drop +fabric_offset_ns=4.1,sync_drop)
	@grep -q '^BENCH PASS$$' $(SIM)/sync_drop.log

# sf6 frames on channels 0 and 1 at one sample in 8 cycles, where channel 0's down-chirps lie over channel 1's
# last up-chirps one and two symbols ahead
sync-neighbour: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=sync_neighbour +fabric_offset_ns=3.5,sync_neighbour)
	$(call sim_run,+test=partial +case=sync_neighbour_two +fabric_offset_ns=6.5,sync_neighbour_two)
	@grep -q '^BENCH PASS$$' $(SIM)/sync_neighbour.log && grep -q '^BENCH PASS$$' $(SIM)/sync_neighbour_two.log

# sf5 and sf6 frames on channels 1 to 3, where channel 2's tenth sync window is just over 9/4 of its eighth; sf7
# frames on channels 1 and 2, and sf5 frames on channels 2 and 3, where another channel's down-chirps reach into
# the second channel's last up-chirp windows; sf5 frames on channels 0 and 2, where channel 2's frame, 16 times
# the power of channel 0's, has its strongest sync result so far between channel 0's strongest and tenth, and
# channel 0's frame takes slot 2 behind sf5 frames on channels 1 and 3
sync-beside: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=sync_beside +fabric_offset_ns=4.7,sync_beside)
	$(call sim_run,+test=partial +case=sync_beside_early +fabric_offset_ns=2.1,sync_beside_early)
	$(call sim_run,+test=partial +case=sync_beside_late +fabric_offset_ns=8.3,sync_beside_late)
	$(call sim_run,+test=partial +case=sync_beside_strong +fabric_offset_ns=7.9,sync_beside_strong)
	@grep -q '^BENCH PASS$$' $(SIM)/sync_beside.log && grep -q '^BENCH PASS$$' $(SIM)/sync_beside_early.log && \
		grep -q '^BENCH PASS$$' $(SIM)/sync_beside_late.log && grep -q '^BENCH PASS$$' $(SIM)/sync_beside_strong.log

# sf5 frames on channels 0 and 1 at one sample in 8 cycles, where channel 1's first sync result comes between
# the lead and the strongest sync window of channel 0's frame, which takes slot 4 behind four sf7 and sf8 frames
sync-interleave: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=sync_interleave +fabric_offset_ns=5.9,sync_interleave)
	@grep -q '^BENCH PASS$$' $(SIM)/sync_interleave.log

# PAYLOAD_SYMBOLS, and in the second run THRESHOLD, changed twice after the last chip of the sf9 window that completes the preamble
values-twice: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=values_twice_payload +fabric_offset_ns=6.3,values_twice_payload)
	$(call sim_run,+test=partial +case=values_twice_threshold +fabric_offset_ns=8.1,values_twice_threshold)
	@grep -q '^BENCH PASS$$' $(SIM)/values_twice_payload.log && grep -q '^BENCH PASS$$' $(SIM)/values_twice_threshold.log

# PAYLOAD_SYMBOLS changed twice while the sf9 window that completes the preamble waits behind channel 1's sf12 job
values-pending: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=values_pending +fabric_offset_ns=5.9,values_pending)
	@grep -q '^BENCH PASS$$' $(SIM)/values_pending.log

# four PAYLOAD_SYMBOLS changes in the same wait
values-pending-four: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=values_pending_four +fabric_offset_ns=5.9,values_pending_four)
	@grep -q '^BENCH PASS$$' $(SIM)/values_pending_four.log

# four PAYLOAD_SYMBOLS commits, each after the reply of the one before, while the detecting sf9 window waits behind
# the first sf12 job of channel 1, which searches sf12 from the start
values-commits: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=values_commits +fabric_offset_ns=5.9,values_commits)
	@grep -q '^BENCH PASS$$' $(SIM)/values_commits.log

# an sf11 packet on channel 2 whose sync times out, and the first search window after the hold-off
sync-holdoff: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=sync_holdoff +fabric_offset_ns=4.9,sync_holdoff)
	@grep -q '^BENCH PASS$$' $(SIM)/sync_holdoff.log

# channel 0 disabled and enabled again while two of its sf10 windows wait behind channel 1's sf12 job
restart-pending: $(SIM)/obj/bench
	$(call sim_run,+test=partial +case=restart_pending +fabric_offset_ns=6.9,restart_pending)
	@grep -q '^BENCH PASS$$' $(SIM)/restart_pending.log

# the unit gate checks on every run of the sign-off bench
unit-gates: $(SIM)/obj/bench
	@python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")' > $(SIM)/unit_gates.runs
	@failed=0; run=0; while read -r args; do run=$$((run + 1)); \
		$(SIM)/obj/bench $$args +period_ns=10 > $(SIM)/unit_gates_$$run.log 2>&1; \
		if ! grep -q '^BENCH PASS$$' $(SIM)/unit_gates_$$run.log; then failed=1; echo "unit gates: $$args fails"; \
			grep -m 3 -e '%Error' -e '^ERROR' $(SIM)/unit_gates_$$run.log; fi; \
	done < $(SIM)/unit_gates.runs; echo "unit gates: $$run runs, logs in $(SIM)"; exit $$failed
