SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

include tools/tools.mk

TOP = decode_cluster

# LAYOUTS
# One netlist is laid out twice by the same scripts: the released layout
# (decode_cluster) and the portrait derivative (decode_cluster_portrait),
# each from its own layout file in flow/layouts, into its own build folder,
# and signed off at 900 MHz and 1.0 GHz. make TARGET LAYOUT=NAME picks one.
LAYOUT ?= decode_cluster
LAYOUTS = decode_cluster decode_cluster_portrait
LAYOUT_FILE = flow/layouts/$(LAYOUT).tcl

ifeq ($(LAYOUT),decode_cluster)
LAYOUT_BUILD = build
VIEWS_DIR = views
# Global placement starts from release 2.2's registers (see PLACEMENT SEED)
PLACEMENT_SEED = flow/layouts/decode_cluster_seed.tsv
# Release 1.1's port arcs, which the chip's top was built against
PORT_ARCS = constraints/port_arcs_release_1_1_edges.tsv
else ifeq ($(LAYOUT),decode_cluster_portrait)
LAYOUT_BUILD = build/portrait
VIEWS_DIR = views/portrait
PLACEMENT_SEED =
# The derivative's hand-off contract is its own views
PORT_ARCS = none
else
$(error unknown layout $(LAYOUT), expected one of $(LAYOUTS))
endif

# The 900 MHz grade, and the 1.0 GHz grade at which the layout closes
CONFIG = signoff/$(LAYOUT).toml
LIMITS = signoff/$(LAYOUT).limits.toml
CONFIG_1G = signoff/$(LAYOUT)_1g.toml
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL = $(DESIGN_RTL)
SDC = constraints/decode_cluster.sdc constraints/func.sdc constraints/func_1g.sdc constraints/shift.sdc

# The layout closes at the functional constraints of the 1.0 GHz grade and
# is signed off at both grades.
FLOW_SDC = constraints/func_1g.sdc

SYNTH_DIR = build/synth
PLATFORM_DIR = build/platform
FLOW_DIR = $(LAYOUT_BUILD)/flow
LOG_DIR = $(LAYOUT_BUILD)/logs
VERIF_DIR = $(LAYOUT_BUILD)/verif
EQUIV_DIR = $(LAYOUT_BUILD)/eq

NETLIST = $(SYNTH_DIR)/$(TOP).v

# The stages that give the final layout and its GDS
FINAL_STAGE = final
GDS_STAGE = gds

# Spare cells that an ECO has taken into use, a list of instances
SPARES_USED =

PYTHON_EXE ?= python3
PLATFORM = $(PLATFORM_DIR)/platform.tcl

# The bench checks of CI, with coverage and mutants now that the bench passes.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# STAGES
# A stage runs again only when the content of one of its inputs changes,
# not their dates. The sum of the inputs is kept beside the output.
# stage: output, inputs, command, log
define stage
	@mkdir -p $(dir $(1)) $(LOG_DIR) build/logs
	@sum=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(1) ] && [ "$$(cat $(1).inputs 2>/dev/null)" = "$$sum" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    echo "$(1): running, log in $(4)"; \
	    rm -f $(1).inputs; \
	    if $(3); then \
	        echo "$$sum" > $(1).inputs; \
	    else \
	        tail -n 40 $(4); echo "$(1): FAILED"; exit 1; \
	    fi; \
	fi
endef

FLOW_ENV = DESIGN=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FLOW_DIR) \
    NETLIST=$(NETLIST) SDC_FUNC=$(FLOW_SDC) THREADS=$(PNR_THREADS) \
    ROUTE_THREADS=$(PNR_ROUTE_THREADS) HOLD_REPAIR_OPTIONS="$(PNR_HOLD_REPAIR_OPTIONS)" PORT_ARCS=$(PORT_ARCS) \
    LAYOUT_FILE=$(LAYOUT_FILE)
PORT_ARCS_FILE = $(filter-out none,$(PORT_ARCS))
FLOW_COMMON = flow/setup.tcl $(LAYOUT_FILE) $(PLATFORM) $(SDC) $(PNR_TOOL_FILES)

.PHONY: ci review placement-seed insertion-eco signoff-steps shared-steps compare-views-2.1 reset-known-final synth platform floorplan place cts port-hold route hold-eco final gds power power-groups hold-causes equiv early check-floorplan check-flow equiv-release equiv-release-cases \
    bench-1g scan-shift reset-known check-own-cases check-own views handoff compare-views check-handoff-cases bench \
    signoff signoff-steps release signoff-run signoff-run-1g scan-shift-final cell-report timing-excerpts \
    timing-excerpts-1g compare-views-2.0 power-groups-1g regress regress-ci timing-classes clean \
    gds-only power-baseline power-baseline-1g power-baseline-cases

# SYNTHESIS
synth:
	$(call stage,$(NETLIST),$(RTL) $(SDC) $(SYNTH_TOOL_FILES), \
	    $(call synth_run,$(NETLIST),$(SYNTH_DIR)/reports,$(SYNTH_DIR)/stages,$(FLOW_SDC),$(RTL)) \
	    > build/logs/synth.log 2>&1,build/logs/synth.log)
	@$(call synth_summary,build/logs/synth.log)

# PLATFORM
platform:
	$(call stage,$(PLATFORM),scripts/derive_platform.py, \
	    python3 scripts/derive_platform.py --out $(PLATFORM_DIR) > build/logs/platform.log 2>&1,build/logs/platform.log)

# FLOORPLAN
floorplan: synth platform
	$(call stage,$(FLOW_DIR)/2_1_floorplan.odb,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON), \
	    $(FLOW_ENV) $(call pnr_run,flow/floorplan.tcl,$(LOG_DIR)/2_1_floorplan.log),$(LOG_DIR)/2_1_floorplan.log)
	$(call stage,$(FLOW_DIR)/2_2_pins.odb,$(FLOW_DIR)/2_1_floorplan.odb flow/pins.tcl $(FLOW_COMMON), \
	    $(FLOW_ENV) $(call pnr_run,flow/pins.tcl,$(LOG_DIR)/2_2_pins.log),$(LOG_DIR)/2_2_pins.log)
	$(call stage,$(FLOW_DIR)/2_3_pdn.odb,$(FLOW_DIR)/2_2_pins.odb flow/pdn.tcl $(FLOW_COMMON), \
	    $(FLOW_ENV) $(call pnr_run,flow/pdn.tcl,$(LOG_DIR)/2_3_pdn.log),$(LOG_DIR)/2_3_pdn.log)
	$(call stage,$(FLOW_DIR)/2_floorplan.odb,$(FLOW_DIR)/2_3_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON), \
	    $(FLOW_ENV) $(call pnr_run,flow/scan_swap.tcl,$(LOG_DIR)/2_4_scan_swap.log),$(LOG_DIR)/2_4_scan_swap.log)

# PLACEMENT
# Global placement, spare islands, scan stitching by location, repair and
# legalization.
place: floorplan
	$(call stage,$(FLOW_DIR)/3_place.odb,$(FLOW_DIR)/2_floorplan.odb flow/place.tcl flow/placement_seed.tcl $(PLACEMENT_SEED) flow/spares.tcl flow/scan_stitch.tcl $(FLOW_COMMON), \
	    $(FLOW_ENV) $(call pnr_run,flow/place.tcl,$(LOG_DIR)/3_place.log),$(LOG_DIR)/3_place.log)
	@test -f $(FLOW_DIR)/3_place.def || { echo "$(FLOW_DIR)/3_place.def is missing"; exit 1; }

# PLACEMENT SEED
# The released layout's global placement starts from the registers' places
# in release 2.2's placement: the place stage of commit 5388da8, the last
# before the mends of release 2.3. make placement-seed writes the seed again
# from that commit, built in a worktree of its own under build/.
SEED_COMMIT = 5388da8
SEED_SOURCE = build/seed_source

placement-seed:
	rm -rf $(SEED_SOURCE)
	git worktree prune
	git worktree add --detach $(SEED_SOURCE) $(SEED_COMMIT)
	$(MAKE) -C $(SEED_SOURCE) place
	python3 scripts/placement_seed.py --def $(SEED_SOURCE)/build/flow/3_place.def \
	    --lef $$(cat $(SEED_SOURCE)/build/platform/cell_lef.list) \
	    --source "the place stage of commit $(SEED_COMMIT) (make placement-seed)" \
	    --out flow/layouts/decode_cluster_seed.tsv

# PLACEMENT REVIEW
# A floorplan is judged on its placement: the global route's overflow and
# congestion map, a picture, and the place stage's timing at SS under the
# 1.0 GHz constraints (reports/place.rpt). The small copies of the pictures
# go to the run records.
REVIEW_DIR = $(LAYOUT_BUILD)/review

review: place
	@mkdir -p $(REVIEW_DIR)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_FILE=$(LAYOUT_FILE) REVIEW_DEF=$(FLOW_DIR)/3_place.def REVIEW_OUT=$(REVIEW_DIR) \
	    openroad -gui -exit -no_splash -threads $(PNR_THREADS) flow/review.tcl > $(LOG_DIR)/3_review.log 2>&1 || \
	    { tail -n 20 $(LOG_DIR)/3_review.log; exit 1; }
	convert $(REVIEW_DIR)/placement.png -resize 400x -colors 16 $(REVIEW_DIR)/placement_small.png
	convert $(REVIEW_DIR)/congestion.png -resize 400x -colors 64 $(REVIEW_DIR)/congestion_small.png
	@grep -A 12 "Final congestion report" $(LOG_DIR)/3_review.log
	@sed -n '1,5p' $(FLOW_DIR)/reports/place.rpt

# CLOCK TREE
cts: place
	$(call stage,$(FLOW_DIR)/4_cts.odb,$(FLOW_DIR)/3_place.odb flow/cts.tcl flow/spares.tcl flow/scan_restitch.tcl $(PORT_ARCS_FILE) $(FLOW_COMMON), \
	    $(FLOW_ENV) $(call pnr_run,flow/cts.tcl,$(LOG_DIR)/4_cts.log),$(LOG_DIR)/4_cts.log)

# HOLD OF THE PORTS
# The ports are held to the reference views in two sessions of one corner,
# FF then SS, which the route stage cannot give.
port-hold: cts
	$(call stage,$(FLOW_DIR)/4_1_port_hold.odb,$(FLOW_DIR)/4_cts.odb flow/port_hold.tcl $(PORT_ARCS_FILE) $(FLOW_COMMON), \
	    $(FLOW_ENV) PORT_HOLD_PASS=ff $(call pnr_run,flow/port_hold.tcl,$(LOG_DIR)/4_1_port_hold.log),$(LOG_DIR)/4_1_port_hold.log)
	$(call stage,$(FLOW_DIR)/4_2_port_hold.odb,$(FLOW_DIR)/4_1_port_hold.odb flow/port_hold.tcl $(PORT_ARCS_FILE) $(FLOW_COMMON), \
	    $(FLOW_ENV) PORT_HOLD_PASS=ss $(call pnr_run,flow/port_hold.tcl,$(LOG_DIR)/4_2_port_hold.log),$(LOG_DIR)/4_2_port_hold.log)

# ROUTING
route: port-hold
	$(call stage,$(FLOW_DIR)/5_route.odb,$(FLOW_DIR)/4_2_port_hold.odb flow/route.tcl flow/route_adjustments.tcl $(PORT_ARCS_FILE) $(FLOW_COMMON), \
	    $(FLOW_ENV) $(call pnr_run,flow/route.tcl,$(LOG_DIR)/5_route.log),$(LOG_DIR)/5_route.log)

# INSERTION DELAY ECO
# The released layout's latest register of each clock is held to release
# 1.1's views at SS on the routed database (flow/insertion_eco.tcl). The
# derivative is held to no reference views and goes from routing to the hold
# ECO.
ifeq ($(PORT_ARCS),none)
ROUTED_TARGET = route
ROUTED_STAGE = 5_route
else
ROUTED_TARGET = insertion-eco
ROUTED_STAGE = 5_0_insertion_eco
endif

insertion-eco: route
	$(call stage,$(FLOW_DIR)/5_0_insertion_eco.odb,$(FLOW_DIR)/5_route.odb flow/insertion_eco.tcl flow/views_timing.tcl $(PORT_ARCS_FILE) $(FLOW_COMMON), \
	    $(FLOW_ENV) $(call pnr_run,flow/insertion_eco.tcl,$(LOG_DIR)/5_0_insertion_eco.log),$(LOG_DIR)/5_0_insertion_eco.log)

# HOLD ECO
# Paths below the hold margin on the extracted routed database get their
# buffers, in four rounds (both corners, SS, FF, both corners), and only the
# changed nets are routed again.
hold-eco: $(ROUTED_TARGET)
	$(call stage,$(FLOW_DIR)/5_route_clocks.list,$(FLOW_DIR)/$(ROUTED_STAGE).def flow/clock_parasitics.tcl $(PLATFORM) $(CLOCK_RC_TOOL_FILES), \
	    $(FLOW_ENV) ROUTED_STAGE=$(ROUTED_STAGE) $(call clock_rc_run,flow/clock_parasitics.tcl,$(LOG_DIR)/5_route_clocks.log),$(LOG_DIR)/5_route_clocks.log)
	$(call stage,$(FLOW_DIR)/5_1_hold_eco.odb,$(FLOW_DIR)/$(ROUTED_STAGE).odb $(FLOW_DIR)/5_route_clocks.list flow/hold_eco.tcl $(PORT_ARCS_FILE) $(FLOW_COMMON), \
	    $(FLOW_ENV) ROUTED_STAGE=$(ROUTED_STAGE) HOLD_ECO_ROUND=1 $(call pnr_run,flow/hold_eco.tcl,$(LOG_DIR)/5_1_hold_eco.log),$(LOG_DIR)/5_1_hold_eco.log)
	$(call stage,$(FLOW_DIR)/5_2_hold_eco.odb,$(FLOW_DIR)/5_1_hold_eco.odb flow/hold_eco.tcl $(PORT_ARCS_FILE) $(FLOW_COMMON), \
	    $(FLOW_ENV) HOLD_ECO_ROUND=2 $(call pnr_run,flow/hold_eco.tcl,$(LOG_DIR)/5_2_hold_eco.log),$(LOG_DIR)/5_2_hold_eco.log)
	$(call stage,$(FLOW_DIR)/5_3_hold_eco.odb,$(FLOW_DIR)/5_2_hold_eco.odb flow/hold_eco.tcl $(PORT_ARCS_FILE) $(FLOW_COMMON), \
	    $(FLOW_ENV) HOLD_ECO_ROUND=3 $(call pnr_run,flow/hold_eco.tcl,$(LOG_DIR)/5_3_hold_eco.log),$(LOG_DIR)/5_3_hold_eco.log)
	$(call stage,$(FLOW_DIR)/5_4_hold_eco.odb,$(FLOW_DIR)/5_3_hold_eco.odb flow/hold_eco.tcl $(PORT_ARCS_FILE) $(FLOW_COMMON), \
	    $(FLOW_ENV) HOLD_ECO_ROUND=4 $(call pnr_run,flow/hold_eco.tcl,$(LOG_DIR)/5_4_hold_eco.log),$(LOG_DIR)/5_4_hold_eco.log)

# FINISH
# Filler, the final database, DEF and netlist.
final: hold-eco
	$(call stage,$(FLOW_DIR)/6_final.odb,$(FLOW_DIR)/5_4_hold_eco.odb flow/finish.tcl $(FLOW_COMMON), \
	    $(FLOW_ENV) $(call pnr_run,flow/finish.tcl,$(LOG_DIR)/6_final.log),$(LOG_DIR)/6_final.log)

# GDS AND PICTURE
# KLayout merges the cell layouts into the routed DEF. The SRAM has no
# layout and stays an empty cell.
GDS = $(FLOW_DIR)/6_final.gds
PICTURE = $(FLOW_DIR)/floorplan.png

gds: final gds-only

gds-only:
	$(call stage,$(GDS),$(FLOW_DIR)/6_final.def scripts/stream_gds.py $(PLATFORM), \
	    klayout -zz -r scripts/stream_gds.py -rd design=$(FLOW_DIR)/6_final.def -rd out=$(GDS) \
	        -rd tech=$(PLATFORM_DIR)/asap7_m7.lyt -rd gds="$$(cat $(PLATFORM_DIR)/cell_gds.list)" \
	        -rd empty='fakeram7_.*' > $(LOG_DIR)/6_gds.log 2>&1,$(LOG_DIR)/6_gds.log)
	$(call stage,$(PICTURE),$(FLOW_DIR)/6_final.def scripts/floorplan_picture.py, \
	    QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/floorplan_picture.py -rd def=$(FLOW_DIR)/6_final.def \
	        -rd lefs="$$(cat $(PLATFORM_DIR)/cell_lef.list $(PLATFORM_DIR)/macro_lef.list)" -rd out=$(PICTURE) \
	        > $(LOG_DIR)/6_picture.log 2>&1,$(LOG_DIR)/6_picture.log)

# POWER AND STATIC DROP
# An estimate on the final database from a set input activity, with each
# SRAM at the power that the limits give it. The drop must stay within 3%.
power: $(FINAL_STAGE)
	$(call stage,$(FLOW_DIR)/reports/ir.rpt,$(FLOW_DIR)/6_final.odb flow/power.tcl $(FLOW_COMMON), \
	    $(FLOW_ENV) $(call pnr_run,flow/power.tcl,$(LOG_DIR)/7_power.log),$(LOG_DIR)/7_power.log)

# POWER BY GROUP
# The workload's power on the final database by group of cells, from the
# activity and TT parasitics that the sign-off run leaves.
POWER_ACTIVITY = $(SIGNOFF_DIR)/activity/activity.tcl
POWER_SPEF = $(SIGNOFF_DIR)/parasitics/TT.spef

POWER_REPORTS = $(FLOW_DIR)/reports

power-groups: $(FINAL_STAGE)
	@mkdir -p $(POWER_REPORTS)
	$(FLOW_ENV) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SPEF=$(POWER_SPEF) SPARES_USED=$(SPARES_USED) \
	    POWER_REPORTS=$(POWER_REPORTS) $(call pnr_run,flow/power_groups.tcl,$(LOG_DIR)/7_power_groups.log) || \
	    { tail -n 20 $(LOG_DIR)/7_power_groups.log; exit 1; }

# The same at the 1.0 GHz grade's workload, from its sign-off run
power-groups-1g:
	$(MAKE) --no-print-directory power-groups SIGNOFF_DIR=$(SIGNOFF_DIR_1G) POWER_REPORTS=$(FLOW_DIR)/reports/1g

# POWER BASELINE OF THE CLOCK NETWORK
# From the same activity and parasitics: the registers by unit and group with
# their clock pins' power, gated or not, each clock gate's open share, the
# clock tree by the branch it feeds and the SRAMs' clock and chip enable. The
# tables also go to TSV files beside the report.
POWER_BASELINE_LOG = $(LOG_DIR)/7_power_baseline.log
POWER_REPORTS_1G = $(FLOW_DIR)/reports/1g

power-baseline: $(FINAL_STAGE)
	@mkdir -p $(POWER_REPORTS) $(dir $(POWER_BASELINE_LOG))
	$(FLOW_ENV) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SPEF=$(POWER_SPEF) SPARES_USED=$(SPARES_USED) \
	    POWER_REPORTS=$(POWER_REPORTS) $(call pnr_run,flow/power_baseline.tcl,$(POWER_BASELINE_LOG)) || \
	    { tail -n 20 $(POWER_BASELINE_LOG); exit 1; }

power-baseline-1g:
	$(MAKE) --no-print-directory power-baseline SIGNOFF_DIR=$(SIGNOFF_DIR_1G) POWER_REPORTS=$(POWER_REPORTS_1G) \
	    POWER_BASELINE_LOG=$(LOG_DIR)/7_power_baseline_1g.log

# The baseline must stop on an activity file without the gates' GCLK lines
power-baseline-cases:
	PNR_RUN="$(PNR) -exit -no_splash -threads $(PNR_THREADS)" $(FLOW_ENV) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    POWER_SPEF=$(POWER_SPEF) bash tests/cases/power_baseline_bad_input.sh

# HOLD BUFFERS AND THEIR CAUSES
# The clock arrivals at the two ends of the hold buffers' paths, by class,
# on the final database.
hold-causes: $(FINAL_STAGE)
	$(FLOW_ENV) $(call pnr_run,flow/hold_causes.tcl,$(LOG_DIR)/7_hold_causes.log) || \
	    { tail -n 20 $(LOG_DIR)/7_hold_causes.log; exit 1; }

# EQUIVALENCE
# The last netlist of the flow against the RTL.
equiv: place
	$(call stage,$(FLOW_DIR)/3_place.v,$(FLOW_DIR)/3_place.odb $(EQUIV_TOOL_FILES), \
	    $(call equiv_netlist,$(FLOW_DIR)/3_place.odb,$(FLOW_DIR)/3_place.v),$(FLOW_DIR)/3_place.v.log)
	$(call stage,$(EQUIV_DIR)/report.json,$(FLOW_DIR)/3_place.v $(RTL) $(EQUIV_TOOL_FILES), \
	    $(call equiv_run,$(EQUIV_DIR),$(FLOW_DIR)/3_place.v,$(SYNTH_DIR)/stages,$(RTL)) \
	    > $(LOG_DIR)/equiv.log 2>&1,$(LOG_DIR)/equiv.log)
	@$(call equiv_summary,$(LOG_DIR)/equiv.log)

# EQUIVALENCE WITH THE RELEASED RTL
# The synthesized netlist against the RTL of git revision EQUIV_REFERENCE,
# the last release, whose registers it keeps by name. A clock gate stands for
# the enable of its registers, so an RTL gate whose enable misses a write of
# one of its registers fails the proof. The reference sources are taken from
# git once, into the build folder, with the RTL changes of behaviour made
# since (REFERENCE_CHANGES, the bank order and the selection at byte 14 of
# release 2.3) applied to them.
EQUIV_REFERENCE ?= 58cf428
REFERENCE_CHANGES = 5388da8 1ecf336
EQUIV_RELEASE_DIR = build/eq_release
EQUIV_REFERENCE_RTL = $(addprefix $(EQUIV_RELEASE_DIR)/reference/,$(DESIGN_RTL))

# reference_source: revision, source, target
reference_source = git show $(1):$(2) > $(3).part && git diff $(REFERENCE_CHANGES) -- $(2) > $(3).diff && \
    { [ ! -s $(3).diff ] || patch -s --no-backup-if-mismatch $(3).part $(3).diff; } && mv $(3).part $(3)

$(EQUIV_RELEASE_DIR)/reference/%.v:
	@mkdir -p $(dir $@)
	$(call reference_source,$(EQUIV_REFERENCE),$*.v,$@)

equiv-release: synth $(EQUIV_REFERENCE_RTL)
	$(call stage,$(EQUIV_RELEASE_DIR)/work/report.json,$(NETLIST) $(EQUIV_REFERENCE_RTL) $(EQUIV_TOOL_FILES), \
	    $(call equiv_run,$(EQUIV_RELEASE_DIR)/work,$(NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_REFERENCE_RTL)) \
	    > $(LOG_DIR)/equiv_release.log 2>&1,$(LOG_DIR)/equiv_release.log)
	@$(call equiv_summary,$(LOG_DIR)/equiv_release.log)

# The same proof must fail on the fault patch of the request count gates
equiv-release-cases: equiv-release
	bash tests/cases/equiv_release_bad_input.sh

# CHECKS
early: place
	signoff run $(CONFIG_1G) --early $(FLOW_DIR)/3_place.def --out $(LAYOUT_BUILD)/signoff_early

# The check itself must fail on each bad input in tests/cases.
PLACE_STAGE = place
FLOORPLAN_DEF = $(FLOW_DIR)/3_place.def
FLOORPLAN_REPORTS = $(FLOW_DIR)/reports

check-floorplan: $(PLACE_STAGE)
	$(FLOW_ENV) python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --reports $(FLOORPLAN_REPORTS) \
	    $(if $(SPARES_USED),--spares-used $(SPARES_USED))
	LAYOUT_FILE=$(LAYOUT_FILE) FLOORPLAN_REPORT=$(FLOORPLAN_REPORTS)/floorplan.rpt \
	    bash tests/cases/floorplan_bad_inputs.sh $(FLOW_DIR) $(SPARES_USED)

# Each flow check must stop the flow on its bad input in tests/cases.
check-flow: place
	PNR_RUN="$(PNR) -exit -no_splash -threads $(PNR_THREADS)" $(FLOW_ENV) bash tests/cases/flow_bad_inputs.sh

bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out build/signoff_bench

bench-1g:
	signoff run $(CONFIG_1G) --only $(BENCH_CHECKS) --out build/signoff_bench_1g

# REGRESSION
# Each bench run over a list of seeds in both simulators, at a pinned job
# count, each run under a time-out. The table goes to build/regress. The CI
# slice runs three further seeds in Verilator and then a fault patch, which
# must make the regression fail.
REGRESS_JOBS = 12
REGRESS_FLAGS =

regress:
	python3 tools/regress.py --jobs $(REGRESS_JOBS) $(REGRESS_FLAGS)

regress-ci:
	python3 tools/regress.py --jobs $(REGRESS_JOBS) --work build/regress_ci --verilator-seeds 200-202 --simulator-seeds none
	bash tests/cases/regress_bad_input.sh

# LOCKSTEP
# The RTL of LOCKSTEP_DESIGN beside the RTL of git revision LOCKSTEP_REFERENCE
# (modules renamed ref_*) under the bench: every output port of the two
# compared a quarter period after each core_clk edge by a checker bound into
# decode_cluster (scripts/lockstep.py), over the regression's runs and seeds.
# The table goes to build/lockstep. The CI slice runs a few seeds and then a
# one-cycle delay patch, which must make the lockstep run fail with MISMATCH.
# The reference gets the RTL changes of LOCKSTEP_REFERENCE_DIFF first: the
# bank order and the selection at byte 14 of release 2.3, which change what
# the ports show.
LOCKSTEP_REFERENCE ?= 58cf428
LOCKSTEP_REFERENCE_DIFF ?= $(word 1,$(REFERENCE_CHANGES))..$(word 2,$(REFERENCE_CHANGES))
LOCKSTEP_DESIGN ?= design.json
LOCKSTEP_VERILATOR_SEEDS ?= 0-999
LOCKSTEP_SIMULATOR_SEEDS ?= 0-99
LOCKSTEP_FLAGS ?=

.PHONY: lockstep lockstep-ci

lockstep:
	python3 scripts/lockstep.py --reference $(LOCKSTEP_REFERENCE) --reference-diff $(LOCKSTEP_REFERENCE_DIFF) \
	    --design $(LOCKSTEP_DESIGN) --out build/lockstep/src
	python3 tools/regress.py --design build/lockstep/src/design.json --work build/lockstep --jobs $(REGRESS_JOBS) \
	    --verilator-seeds $(LOCKSTEP_VERILATOR_SEEDS) --simulator-seeds $(LOCKSTEP_SIMULATOR_SEEDS) $(LOCKSTEP_FLAGS)

lockstep-ci:
	python3 scripts/lockstep.py --reference $(LOCKSTEP_REFERENCE) --reference-diff $(LOCKSTEP_REFERENCE_DIFF) \
	    --design $(LOCKSTEP_DESIGN) --out build/lockstep_ci/src
	python3 tools/regress.py --design build/lockstep_ci/src/design.json --work build/lockstep_ci --jobs $(REGRESS_JOBS) \
	    --verilator-seeds 0-2 --simulator-seeds 0-1
	LOCKSTEP_REFERENCE=$(LOCKSTEP_REFERENCE) LOCKSTEP_REFERENCE_DIFF=$(LOCKSTEP_REFERENCE_DIFF) \
	    bash tests/cases/lockstep_bad_input.sh

# ENABLE MONITOR
# The power run's workload at both grades under a monitor bound into
# decode_cluster (scripts/enable_monitor.py), which counts the core_clk cycles
# with each clock-gate enable high and with each register group written. A
# cycle with a new value and its enable low fails. The tables go to
# build/enable_monitor, and the bad inputs in tests/cases must then fail.
# ENABLE_MONITOR_FLAGS can add the regression's seeds (--seeds 0-9).
ENABLE_MONITOR_FLAGS ?=

.PHONY: enable-monitor

enable-monitor:
	python3 scripts/enable_monitor.py --out build/enable_monitor --jobs 4 $(ENABLE_MONITOR_FLAGS)
	bash tests/cases/enable_monitor_bad_input.sh

# OWN CHECKS
# The scan shift and reset simulations, and the checks of the targets that
# the sign-off command does not measure. Each must first fail on its bad
# inputs in tests/cases.
SCAN_NETLIST ?= $(FLOW_DIR)/3_place.v

# The clock tree stage reorders the chains and lists them again in
# scan_chains_cts.list, which goes with the netlists from then on.
SCAN_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.list

scan-shift: equiv
	bash tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

reset-known: synth
	RESET_KNOWN_WORK=$(VERIF_DIR)/reset_known bash tools/reset_known.sh $(NETLIST)

reset-known-final: $(FINAL_STAGE)
	RESET_KNOWN_WORK=$(VERIF_DIR)/reset_known_final bash tools/reset_known.sh $(FLOW_DIR)/6_final.v

check-own-cases:
	bash tests/cases/own_checks_bad_inputs.sh scan reset

check-own: $(GDS_STAGE) check-own-cases
	python3 scripts/check_vt_share.py $(FLOW_DIR)/6_final.def
	python3 scripts/check_straps.py $(FLOW_DIR)/6_final.def
	$(PYTHON_EXE) scripts/check_gds_layers.py $(GDS)

# HAND-OFF VIEWS
# One session a corner writes that corner's parasitics and Liberty view, and
# the SS session also the netlists and the abstract. One session a mode times
# the final database as the final stage does and writes the mode's
# constraints. Every view is then checked, the timed ones in sessions of
# their own. make views does all but the constraints check, which compares
# with the sign-off report and runs in make handoff after the sign-off run.
HANDOFF_DIR = $(LAYOUT_BUILD)/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func func_900mhz shift
HANDOFF_TIMED_CORNERS = ss ff

# The views serve the 1.0 GHz grade, so the minimum period that each states
# must fit its clocks.
VIEWS_CORE_PERIOD_PS = 1000
VIEWS_REG_PERIOD_PS = 2000

# The functional hand-off constraints of each grade (func at 1.0 GHz,
# func_900mhz at 900 MHz) and the shift ones, each compared with the sign-off
# run of its grade
HANDOFF_SIGNOFF_REPORT = $(SIGNOFF_DIR_1G)/report.json
HANDOFF_SIGNOFF_REPORT_900MHZ = $(SIGNOFF_DIR)/report.json
HANDOFF_SIGNOFF = HANDOFF_SIGNOFF_CONFIG=$(CONFIG_1G) HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_REPORT) \
    HANDOFF_SIGNOFF_CONFIG_900MHZ=$(CONFIG) HANDOFF_SIGNOFF_REPORT_900MHZ=$(HANDOFF_SIGNOFF_REPORT_900MHZ)

# handoff_step: step, corner, mode, log name
handoff_step = log=$(LOG_DIR)/7_handoff_$(4).log; echo "handoff $(4): log in $$log"; \
    HANDOFF_STEP=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) HANDOFF_DIR=$(HANDOFF_DIR) \
        $(HANDOFF_SIGNOFF) $(FLOW_ENV) \
        $(call pnr_run,flow/handoff.tcl,$$log) || { tail -n 40 $$log; echo "handoff $(4): FAILED"; exit 1; }

# The sum of the layout and scripts that the views were written from, kept
# once every view has passed its check
VIEWS_INPUTS = $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(GDS) flow/handoff.tcl flow/views_timing.tcl scripts/check_gds_layers.py \
    scripts/check_netlists.py scripts/check_abstract.py $(FLOW_COMMON)
VIEWS_SUM = $(HANDOFF_DIR)/work/views.inputs
views_sum = sha256sum $(VIEWS_INPUTS) | sha256sum | cut -d' ' -f1

views: $(GDS_STAGE)
	@mkdir -p $(HANDOFF_DIR)/reports $(LOG_DIR)
	@rm -f $(HANDOFF_DIR)/reports/*.rpt $(VIEWS_SUM)
	@for corner in $(HANDOFF_CORNERS); do $(call handoff_step,views,$$corner,,views_$$corner); done
	@for mode in $(HANDOFF_MODES); do $(call handoff_step,timing,,$$mode,timing_$$mode); done
	cp $(GDS) $(HANDOFF_DIR)/$(TOP).gds
	python3 scripts/list_spares.py $(FLOW_DIR)/6_final.def $(if $(SPARES_USED),--used $(SPARES_USED)) \
	    --out $(HANDOFF_DIR)/$(TOP)_spares.txt
	$(PYTHON_EXE) scripts/check_gds_layers.py $(HANDOFF_DIR)/$(TOP).gds | tee $(HANDOFF_DIR)/reports/handoff_gds.rpt
	python3 scripts/check_netlists.py --def $(FLOW_DIR)/6_final.def \
	    --lef $$(cat $(PLATFORM_DIR)/cell_lef.list $(PLATFORM_DIR)/macro_lef.list) \
	    --timing $(HANDOFF_DIR)/$(TOP).v --lvs $(HANDOFF_DIR)/$(TOP)_lvs.v | tee $(HANDOFF_DIR)/reports/handoff_netlists.rpt
	$(PYTHON_EXE) scripts/check_abstract.py --lef $(HANDOFF_DIR)/$(TOP).lef --def $(FLOW_DIR)/6_final.def \
	    --gds $(HANDOFF_DIR)/$(TOP).gds --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_m7.lef \
	    --map $(PLATFORM_DIR)/layers.map | tee $(HANDOFF_DIR)/reports/handoff_abstract.rpt
	@for corner in $(HANDOFF_CORNERS); do $(call handoff_step,liberty,$$corner,,liberty_$$corner); done
	python3 scripts/check_view_periods.py $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
	    --limit core_clk=$(VIEWS_CORE_PERIOD_PS) --limit reg_clk=$(VIEWS_REG_PERIOD_PS) | tee $(HANDOFF_DIR)/reports/handoff_periods.rpt
	@$(views_sum) > $(VIEWS_SUM)

# Views of another layout or flow are written again first. Every comparison
# runs, so that one that fails does not hide the others, and the target then
# fails naming them.
handoff: $(GDS_STAGE)
	@if [ "$$(cat $(VIEWS_SUM) 2>/dev/null)" = "$$($(views_sum))" ]; then \
	    echo "$(HANDOFF_DIR): views of this layout, kept"; \
	else \
	    $(MAKE) --no-print-directory views; \
	fi
	@rm -f $(HANDOFF_DIR)/reports/handoff_constraints_*.rpt
	@failed=""; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_TIMED_CORNERS); do \
	        ( $(call handoff_step,constraints,$$corner,$$mode,constraints_$${mode}_$$corner) ) || \
	            failed="$$failed $${mode}_$$corner"; \
	    done; \
	done; \
	cat $(HANDOFF_DIR)/reports/handoff_*.rpt; \
	if [ -n "$$failed" ]; then echo "handoff constraints failed:$$failed"; exit 1; fi

# VIEWS AGAINST THE REFERENCE
# The abstract must keep the reference's outline, pins and straps, no
# hold-side arc of the Liberty views may get worse, and each clock's earliest
# and latest insertion delay at the rising edge must stay within 20 ps of the
# reference's at SS and FF, compared at each input transition. The reference
# is the views/ folder of a commit, and the views compared must be those of
# this layout.
VIEWS_REFERENCE = 887b292
VIEWS_TOLERANCE_PS = 0
VIEWS_INSERTION_BOUND_PS = 20
VIEWS_LISTED_MISSES = views/listed_misses.tsv
VIEWS_COMPARE_OUT = $(HANDOFF_DIR)/reports/views_vs_reference.rpt
VIEWS_COMPARE_FLAGS = --insertion-bound $(VIEWS_INSERTION_BOUND_PS) --insertion-corners ss ff
VIEW_FILES = $(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib)
VIEWS_REFERENCE_DIR = $(HANDOFF_DIR)/work/views_reference

compare-views:
	@test "$$(cat $(VIEWS_SUM) 2>/dev/null)" = "$$($(views_sum))" || \
	    { echo "FAIL inputs: $(HANDOFF_DIR) holds no checked views of this layout, run make views"; exit 1; }
	@rm -rf $(VIEWS_REFERENCE_DIR)
	@mkdir -p $(VIEWS_REFERENCE_DIR)
	@for file in $(VIEW_FILES); do git show $(VIEWS_REFERENCE):views/$$file > $(VIEWS_REFERENCE_DIR)/$$file; done
	{ echo "reference views/ of $(VIEWS_REFERENCE)"; \
	    if cmp -s $(VIEWS_REFERENCE_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).lef; then \
	        echo "abstract equal to the reference byte for byte"; else echo "abstract differs from the reference"; fi; \
	    python3 scripts/compare_views.py --reference $(VIEWS_REFERENCE_DIR) --built $(HANDOFF_DIR) \
	        --corners $(HANDOFF_CORNERS) --tolerance $(VIEWS_TOLERANCE_PS) --allowed $(VIEWS_LISTED_MISSES) \
	        $(VIEWS_COMPARE_FLAGS); } \
	    | tee $(VIEWS_COMPARE_OUT)

# The views against release 2.0's, every difference listed that passes the
# rebuilt tolerance of the sign-off command (1% or 0.5 ps). This one reports
# and judges nothing.
VIEWS_RELEASE_2_0 = c472ddc
compare-views-2.0:
	$(MAKE) --no-print-directory compare-views VIEWS_REFERENCE=$(VIEWS_RELEASE_2_0) VIEWS_TOLERANCE_PS=0.5 \
	    VIEWS_COMPARE_OUT=$(HANDOFF_DIR)/reports/views_vs_release_2_0.rpt VIEWS_LISTED_MISSES=/dev/null \
	    VIEWS_COMPARE_FLAGS="--list-beyond 1,0.5 --report-only"

# The views against release 2.1's, listed the same way. The derivative's
# views are its own contract, so this one too reports and judges nothing.
VIEWS_RELEASE_2_1 = 050414b
compare-views-2.1:
	$(MAKE) --no-print-directory compare-views VIEWS_REFERENCE=$(VIEWS_RELEASE_2_1) VIEWS_TOLERANCE_PS=0.5 \
	    VIEWS_COMPARE_OUT=$(HANDOFF_DIR)/reports/views_vs_release_2_1.rpt VIEWS_LISTED_MISSES=/dev/null \
	    VIEWS_COMPARE_FLAGS="--list-beyond 1,0.5 --report-only"

# Each hand-off check must fail on its bad inputs in tests/cases. Run after
# make handoff, since the cases are made from its views.
check-handoff-cases:
	PNR_RUN="$(PNR) -exit -no_splash -threads $(PNR_THREADS)" $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(HANDOFF_SIGNOFF) bash tests/cases/handoff_bad_inputs.sh

# CI
# Every step runs, so that one failure does not hide the others. A step
# named portrait-TARGET runs TARGET on the derivative's layout.
CI_STEPS = bench bench-1g regress-ci lockstep-ci enable-monitor synth equiv-release-cases equiv-paired-cases \
    platform floorplan place equiv early check-floorplan check-flow reset-known scan-shift check-own-cases \
    portrait-place portrait-check-floorplan portrait-early

portrait-%:
	$(MAKE) --no-print-directory $* LAYOUT=decode_cluster_portrait

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Every stage from synthesis to GDS of both layouts, each redone only where
# its inputs changed, then each layout's steps beside the other's: the
# hand-off views and their comparisons, the full sign-off at both grades and
# the project's own checks, reports and the constraints check of the
# hand-off. The steps of the RTL run once, beside them. The views are
# written before the sign-off run, which compares the committed views with
# them. One sign-off run takes about 20 minutes and 20 GB, so the runs take
# turns under a lock. Every step runs, so that one failure does not hide the
# others, and each layout's steps log to build/logs/signoff_LAYOUT.log. make
# release adds the sign-off command's release bars.
SIGNOFF_CORES = 6
SIGNOFF_DIR = $(LAYOUT_BUILD)/signoff_full
SIGNOFF_DIR_1G = $(LAYOUT_BUILD)/signoff_1g
SIGNOFF_FLAGS =
SIGNOFF_LOCK = build/.signoff.lock
SIGNOFF_STEPS_decode_cluster = views compare-views compare-views-2.0 signoff-run-1g signoff-run check-floorplan \
    reset-known-final check-own power cell-report timing-excerpts-1g timing-excerpts power-groups-1g power-groups \
    power-baseline-1g power-baseline power-baseline-cases scan-shift-final handoff check-handoff-cases
SIGNOFF_STEPS_decode_cluster_portrait = views compare-views-2.1 check-floorplan equiv reset-known-final check-own \
    power cell-report scan-shift-final signoff-run-1g signoff-run timing-excerpts-1g timing-excerpts power-groups-1g \
    power-groups handoff check-handoff-cases
SIGNOFF_STEPS = $(SIGNOFF_STEPS_$(LAYOUT))
SHARED_STEPS = reset-known equiv-release-cases equiv-paired-cases enable-monitor

# run_steps: list of targets
run_steps = passed=0; failed=0; failures=""; \
	for step in $(1); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-steps: $(GDS_STAGE)
	@$(call run_steps,$(SIGNOFF_STEPS))

shared-steps:
	@$(call run_steps,$(SHARED_STEPS))

signoff:
	@for layout in $(LAYOUTS); do $(MAKE) --no-print-directory gds LAYOUT=$$layout || exit 1; done
	@mkdir -p build/logs
	@pids=""; \
	for layout in $(LAYOUTS); do \
	    echo "signoff steps of $$layout: log in build/logs/signoff_$$layout.log"; \
	    $(MAKE) --no-print-directory signoff-steps LAYOUT=$$layout > build/logs/signoff_$$layout.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	echo "steps of the RTL: log in build/logs/signoff_shared.log"; \
	status=0; \
	$(MAKE) --no-print-directory shared-steps > build/logs/signoff_shared.log 2>&1 || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for log in $(LAYOUTS) shared; do \
	    echo "== $$log"; grep -h "^=== \|^failed:\|passed, .* failed$$\|^SIGNOFF " build/logs/signoff_$$log.log; \
	done; \
	exit $$status

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

signoff-run:
	@mkdir -p build
	flock $(SIGNOFF_LOCK) signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)

signoff-run-1g:
	$(MAKE) --no-print-directory signoff-run CONFIG=$(CONFIG_1G) SIGNOFF_DIR=$(SIGNOFF_DIR_1G)

scan-shift-final: $(FINAL_STAGE)
	SCAN_WORK=$(VERIF_DIR)/scan_shift_final bash tools/scan_shift.sh $(FLOW_DIR)/6_final.v \
	    $(FLOW_DIR)/reports/scan_chains_cts.list

# REPORTS
# Cells without a load and the hold buffers by the path that each repairs,
# on the final database.
STAGE_DEFS_DIR = $(FLOW_DIR)

cell-report: $(FINAL_STAGE)
	$(FLOW_ENV) SPARES_USED=$(SPARES_USED) STAGE_DEFS_DIR=$(STAGE_DEFS_DIR) \
	    $(call pnr_run,flow/cell_report.tcl,$(LOG_DIR)/7_cell_report.log) || \
	    { tail -n 20 $(LOG_DIR)/7_cell_report.log; exit 1; }
	@cat $(FLOW_DIR)/reports/dead_cells.rpt $(FLOW_DIR)/reports/hold_buffers.rpt

# The worst path of each class in func, setup at SS and hold at FF, on the
# sign-off run's database and parasitics, one corner a session.
EXCERPTS_SDC = constraints/func.sdc
EXCERPTS_NAME = func

timing-excerpts:
	@for run in "ss max SS" "ff min FF"; do \
	    set -- $$run; \
	    log=$(LOG_DIR)/7_timing_$(EXCERPTS_NAME)_$$1.log; \
	    EXCERPT_LIBS=$(PLATFORM_DIR)/lib_$$1.list EXCERPT_ODB=$(SIGNOFF_DIR)/layout/final.odb \
	    EXCERPT_SPEF=$(SIGNOFF_DIR)/parasitics/$$3.spef EXCERPT_SDC=$(EXCERPTS_SDC) EXCERPT_SIDE=$$2 \
	    EXCERPT_FACTS=$(SIGNOFF_DIR)/timing/func/$$3/sta.tsv EXCERPT_OUT=$(FLOW_DIR)/reports/timing_$(EXCERPTS_NAME)_$$1.rpt \
	        openroad -exit -no_splash -threads $(PNR_THREADS) scripts/timing_excerpts.tcl > $$log 2>&1 || \
	        { tail -n 20 $$log; exit 1; }; \
	    sed -n '1,/^$$/p' $(FLOW_DIR)/reports/timing_$(EXCERPTS_NAME)_$$1.rpt; \
	done

timing-excerpts-1g:
	$(MAKE) --no-print-directory timing-excerpts SIGNOFF_DIR=$(SIGNOFF_DIR_1G) EXCERPTS_SDC=constraints/func_1g.sdc \
	    EXCERPTS_NAME=func_1g

# TIMING CLASSES
# Every endpoint of a sign-off run's database and parasitics timed under a
# mode's constraints and classed as the timing excerpts class them: worst
# slack, failing endpoints and their total negative slack, both modes, setup
# and hold, at each corner, one corner a session, six sessions at a time.
# CLASSES_FUNC_SDC names the functional constraints (the 1.0 GHz grade's by
# default), so that a layout closed at 900 MHz can be timed at 1.0 GHz.
CLASSES_SIGNOFF_DIR = $(SIGNOFF_DIR)
CLASSES_FUNC_SDC = constraints/func_1g.sdc
CLASSES_OUT = build/classes

timing-classes:
	@mkdir -p $(CLASSES_OUT) $(LOG_DIR)
	@for mode in func shift; do for corner in ss tt ff; do for side in max min; do \
	    echo "$$mode $$corner $$side"; done; done; done | \
	xargs -P 6 -L 1 bash -c 'mode=$$0; corner=$$1; side=$$2; CORNER=$${corner^^}; \
	    sdc=$$([ $$mode = func ] && echo $(CLASSES_FUNC_SDC) || echo constraints/$$mode.sdc); \
	    log=$(LOG_DIR)/7_classes_$${mode}_$${corner}_$$side.log; \
	    EXCERPT_LIBS=$(PLATFORM_DIR)/lib_$$corner.list EXCERPT_ODB=$(CLASSES_SIGNOFF_DIR)/layout/final.odb \
	    EXCERPT_SPEF=$(CLASSES_SIGNOFF_DIR)/parasitics/$$CORNER.spef EXCERPT_SDC=$$sdc EXCERPT_SIDE=$$side \
	    EXCERPT_FACTS=none EXCERPT_OUT=$(CLASSES_OUT)/$${mode}_$${corner}_$$side.rpt \
	        openroad -exit -no_splash -threads 2 scripts/timing_excerpts.tcl > $$log 2>&1 || \
	        { tail -n 20 $$log; echo "timing-classes $$mode $$corner $$side: FAILED"; exit 255; }'
	@{ echo "# written by make timing-classes (scripts/timing_excerpts.tcl) from $(CLASSES_SIGNOFF_DIR)," \
	    "func timed with $(CLASSES_FUNC_SDC), slack in ps"; \
	for mode in func shift; do for corner in ss tt ff; do for side in max min; do \
	    echo "== $$mode $$corner $$([ $$side = max ] && echo setup || echo hold)"; \
	    sed -n '3,/^$$/p' $(CLASSES_OUT)/$${mode}_$${corner}_$$side.rpt; done; done; done; } | \
	    tee $(CLASSES_OUT)/classes.rpt

clean:
	rm -rf $(SYNTH_DIR) $(PLATFORM_DIR) $(FLOW_DIR) $(LOG_DIR) $(EQUIV_DIR) build/signoff_*
include tools/equiv_chain.mk
