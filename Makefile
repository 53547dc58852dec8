# ----------------------------------------------------------------------------
# Makefile
# Build of carrier_sync from RTL to GDS and sign-off
# ----------------------------------------------------------------------------

# A speed grade (GRADE=150) is built in a folder of its own, with its grade
# file read ahead of each mode's constraints; without one the block is built
# for 137.5 MHz.
GRADE    ?=
FLOW_DIR ?= build/flow$(GRADE)
TAPS     ?= 4
THREADS  ?= 8

PACKAGES  := rtl/carrier_sync_pkg.sv rtl/sync_tables_pkg.sv
RTL       := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
GRADE_SDC := $(if $(GRADE),constraints/grade_$(GRADE).sdc)
SDC       := $(filter-out constraints/grade_%.sdc,$(wildcard constraints/*.sdc)) $(GRADE_SDC)
SYNTH_SDC := $(GRADE_SDC) constraints/func.sdc
CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

SYNTH_DIR := $(FLOW_DIR)/synth
NETLIST   := $(SYNTH_DIR)/carrier_sync.v
LOG_DIR   := $(FLOW_DIR)/logs
LAYOUT_SCRIPTS := flow/settings.tcl flow/load.tcl tools/tools.mk $(SDC)

include tools/tools.mk
include tools/eco.mk
include checks/checks.mk

.PHONY: bench-150 bench-8 bench-fault residual-noise reading reading-150 eco-mutants eco-mutants-fault eco-metal-faults eco-timing-compare eco-judge eco-timing-case image-spares eco eco-image eco-views eco-views-fault eco-bench-fault eco-sources eco-equivalence signoff-eco grid-study drc-extra ci all synth floorplan place dplace cts groute route gds views views-fault views-trial-fault views-ports-fault views-parasitics-fault views-parasitics-read release-pins signoff reports image image-routed ci-flow check-mode \
        equivalence early check-floorplan check-floorplan-fault power-breakdown power-breakdown-fault setup-paths reset-report clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: dplace reports image check-floorplan

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates: its
# key file is rewritten only when the hash of the inputs and settings moves.
define content_key
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_DIR)/synth.key: FORCE
	$(call content_key,$(RTL) $(SYNTH_SDC) constraints/carrier_sync.sdc tools/synth.tcl,TAPS=$(TAPS) $(RTL))

$(NETLIST): $(SYNTH_DIR)/synth.key
	$(call run_synthesis,$(SYNTH_DIR))
	@cat $(SYNTH_DIR)/cells_by_unit.txt

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(FLOW_DIR)/floorplan.key: $(NETLIST) FORCE
	$(call content_key,$(NETLIST) $(LAYOUT_SCRIPTS) flow/scan.tcl flow/floorplan.tcl)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key
	$(call run_layout,flow/floorplan.tcl,$(LOG_DIR)/floorplan.log)

$(FLOW_DIR)/place.key: $(FLOW_DIR)/floorplan.odb FORCE
	$(call content_key,$(FLOW_DIR)/floorplan.odb $(LAYOUT_SCRIPTS) flow/scan.tcl flow/fanout.tcl flow/spares.tcl \
	  $(wildcard flow/em_hot_stretches.txt) tools/hooks.tcl flow/place.tcl,$(SPARE_EM_FILE))

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.key
	$(call run_layout,flow/place.tcl,$(LOG_DIR)/place.log)

$(FLOW_DIR)/dplace.key: $(FLOW_DIR)/place.odb FORCE
	$(call content_key,$(FLOW_DIR)/place.odb $(LAYOUT_SCRIPTS) flow/dplace.tcl)

$(FLOW_DIR)/dplace.odb: $(FLOW_DIR)/dplace.key
	$(call run_layout,flow/dplace.tcl,$(LOG_DIR)/dplace.log)

TREE_SCRIPTS := flow/route_settings.tcl flow/stacks.tcl

$(FLOW_DIR)/cts.key: $(FLOW_DIR)/dplace.odb FORCE
	$(call content_key,$(FLOW_DIR)/dplace.odb $(LAYOUT_SCRIPTS) $(TREE_SCRIPTS) tools/hooks.tcl flow/clock.tcl flow/cts.tcl)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.key
	$(call run_layout,flow/cts.tcl,$(LOG_DIR)/cts.log)

$(FLOW_DIR)/groute.key: $(FLOW_DIR)/cts.odb FORCE
	$(call content_key,$(FLOW_DIR)/cts.odb $(LAYOUT_SCRIPTS) $(TREE_SCRIPTS) flow/groute.tcl)

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/groute.key
	$(call run_layout,flow/groute.tcl,$(LOG_DIR)/groute.log)

$(FLOW_DIR)/route.key: $(FLOW_DIR)/groute.odb FORCE
	$(call content_key,$(FLOW_DIR)/groute.odb $(LAYOUT_SCRIPTS) $(TREE_SCRIPTS) flow/route.tcl)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.key
	$(call run_layout,flow/route.tcl,$(LOG_DIR)/route.log)

floorplan: $(FLOW_DIR)/floorplan.odb
place:     $(FLOW_DIR)/place.odb
dplace:    $(FLOW_DIR)/dplace.odb
cts:       $(FLOW_DIR)/cts.odb
groute:    $(FLOW_DIR)/groute.odb
route:     $(FLOW_DIR)/route.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

GDS := $(FLOW_DIR)/carrier_sync.gds

$(GDS): $(FLOW_DIR)/route.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/route.def -rd gds_file=$@ > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/gds.log; exit 1; }

gds: $(GDS)

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------

# A change named by ECO is patched into copies of the RTL, testbench and
# model, which are synthesized, and the difference from the start's
# synthesis is placed and routed into the start's routed database.
ECO          ?=
ECO_KIND     ?= $(if $(wildcard eco/$(ECO)_patch.sv),metal,cells)
ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_RTL      := $(RTL:%=$(ECO_SRC)/%)
ECO_PATCHES  ?= $(sort $(wildcard eco/$(ECO)_*.patch))
ECO_CONES    ?= eco/$(ECO).cones
ECO_CONFIG   ?= signoff/carrier_sync_$(ECO).toml

# The start is the released layout: its routed database and DEF, the
# synthesis that it was built from, its sign-off run, that run's own
# checks, and its abstract. By default it is this build's release.
ECO_START_DB       ?= $(FLOW_DIR)/route.odb
ECO_START_DEF      ?= $(ECO_START_DB:.odb=.def)
ECO_START_NETLIST  ?= $(NETLIST)
ECO_START_SIGNOFF  ?= build/signoff/full
ECO_START_CHECKS   ?= build/checks
ECO_START_ABSTRACT ?= $(ABSTRACT)

ECO_DESIGN   := $(ECO_SRC)/design.json
ECO_NETLIST  := $(ECO_DIR)/synth/carrier_sync.v
ECO_GDS      := $(ECO_DIR)/carrier_sync.gds
ECO_SCRIPTS  := $(LAYOUT_SCRIPTS) $(TREE_SCRIPTS) tools/eco.mk flow/eco_settings.tcl flow/eco_place.tcl
CELL_LEF     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

ifeq ($(ECO),)
ifneq ($(filter eco eco-% signoff-eco,$(MAKECMDGOALS))$(filter ECO,$(DRC_CONFIG)),)
$(error ECO must name the change, as in make eco ECO=NAME)
endif
endif

$(ECO_SRC)/sources.key: FORCE
	$(call content_key,$(RTL) $(wildcard tb/*.sv model/*.sv) design.json $(ECO_PATCHES))

# Patched copies and a design description that names them
$(ECO_DESIGN): $(ECO_SRC)/sources.key
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patches for $(ECO), as eco/$(ECO)_*.patch"; exit 1; }
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = lambda f: sys.argv[1] + "/" + f; \
	  d["files"] = [p(f) for f in d["files"]]; d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; \
	  d["model"] = p(d["model"]); json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

eco-sources: $(ECO_DESIGN)

$(ECO_DIR)/synth/synth.key: $(ECO_DESIGN) FORCE
	$(call content_key,$(ECO_RTL) constraints/func.sdc constraints/carrier_sync.sdc tools/synth.tcl,TAPS=$(TAPS) $(ECO_RTL))

$(ECO_NETLIST): $(ECO_DIR)/synth/synth.key
	@echo "eco: synthesis from $$(date +%T)"
	$(call run_eco_synthesis,$(ECO_DIR)/synth,$(ECO_RTL))
	@cat $(ECO_DIR)/synth/cells_by_unit.txt

# The difference of the two syntheses as patch commands
$(ECO_DIR)/patch.tcl: $(ECO_START_NETLIST) $(ECO_START_DEF) $(ECO_NETLIST) $(ECO_CONES) scripts/eco_patch.py
	@echo "eco: patch from $$(date +%T)"
	python3 scripts/eco_patch.py $(ECO) $(ECO_START_NETLIST) $(ECO_START_DEF) $(ECO_NETLIST) $(ECO_CONES) $(CELL_LIB) $@ $(ECO_DIR)/patch_summary.txt \
	  $(CELL_LEF) $(SRAM_LEF) > $(ECO_DIR)/patch.log 2>&1 || { tail -5 $(ECO_DIR)/patch.log; exit 1; }
	@head -12 $(ECO_DIR)/patch_summary.txt

# What new cells keep away from, read from the start's sign-off report and
# its supply EM check of record. The start's DEF is linked beside it for
# the [frozen] table of the ECO's configuration.
$(ECO_DIR)/eco_keepouts.tcl: $(ECO_START_DEF) $(ECO_START_SIGNOFF)/report.json \
                             $(ECO_START_CHECKS)/supply_em_balanced/rails.csv scripts/eco_keepouts.py
	@mkdir -p $(ECO_DIR)
	ln -sfn $(abspath $(ECO_START_DEF)) $(ECO_DIR)/start.def
	python3 scripts/eco_keepouts.py $(ECO_START_DEF) $(ECO_START_SIGNOFF)/report.json \
	  $(ECO_START_CHECKS)/supply_em_balanced $@

$(ECO_DIR)/eco_insert.key: $(ECO_START_DB) $(ECO_DIR)/patch.tcl $(ECO_DIR)/eco_keepouts.tcl FORCE
	$(call content_key,$(ECO_START_DB) $(ECO_DIR)/patch.tcl $(ECO_DIR)/eco_keepouts.tcl $(ECO_SCRIPTS) flow/scan.tcl \
	  flow/eco_insert.tcl)

$(ECO_DIR)/eco_insert.odb: $(ECO_DIR)/eco_insert.key
	@echo "eco: insert from $$(date +%T)"
	$(call run_eco_layout,flow/eco_insert.tcl,$(ECO_DIR)/logs/eco_insert.log)
	@grep -E "^eco: [0-9]+ cells added|gave way" $(ECO_DIR)/logs/eco_insert.log

# Each stage also reads the lists of cells and nets that the one before
# wrote, and the keep-outs.
$(ECO_DIR)/eco_repair.key: $(ECO_DIR)/eco_insert.odb FORCE
	$(call content_key,$(ECO_DIR)/eco_insert.odb $(ECO_DIR)/eco_cells.txt $(ECO_DIR)/eco_nets.txt \
	  $(ECO_DIR)/eco_keepout_boxes.tcl $(ECO_SCRIPTS) flow/eco_repair.tcl)

$(ECO_DIR)/eco_repair.odb: $(ECO_DIR)/eco_repair.key
	@echo "eco: repair from $$(date +%T)"
	$(call run_eco_layout,flow/eco_repair.tcl,$(ECO_DIR)/logs/eco_repair.log)
	@grep -E "^eco: [0-9]+ cells added by repair|gave way" $(ECO_DIR)/logs/eco_repair.log

ifneq ($(ECO_KIND),metal)
$(ECO_DIR)/eco_route.key: $(ECO_DIR)/eco_repair.odb FORCE
	$(call content_key,$(ECO_DIR)/eco_repair.odb $(ECO_DIR)/eco_repair_cells.txt $(ECO_DIR)/eco_repair_nets.txt \
	  $(ECO_DIR)/eco_keepout_boxes.tcl $(ECO_SCRIPTS) flow/eco_route.tcl scripts/eco_splice.py flow/eco_finish.tcl)

# The patch's nets are routed with every other net held, and the held nets'
# wiring is then spliced back as it was.
$(ECO_DIR)/eco_route.odb: $(ECO_DIR)/eco_route.key
	@echo "eco: route from $$(date +%T)"
	$(call run_eco_layout,flow/eco_route.tcl,$(ECO_DIR)/logs/eco_route.log)
	python3 scripts/eco_splice.py $(ECO_DIR)/eco_repair.def $(ECO_DIR)/eco_route_scratch.def $(ECO_DIR)/eco_held_nets.txt \
	  $(ECO_DIR)/eco_route_spliced.def
	$(call run_eco_layout,flow/eco_finish.tcl,$(ECO_DIR)/logs/eco_finish.log)
	@echo "eco: route done $$(date +%T)"
endif

# ----------------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------------

# With ECO_KIND=metal the change is written as a patch module on the start's
# nets (eco/NAME_patch.sv, joined as eco/NAME.taps lists), synthesized onto
# the spare cells' kinds, mapped onto free spares of the start's routed
# layout and routed on Metal1 to Metal3. No cell is added, removed, moved or
# resized. The start must be the release's routed DEF.
ECO_PATCH_RTL    ?= eco/$(ECO)_patch.sv
ECO_TAPS         ?= eco/$(ECO).taps
ECO_START_SHA256 ?= 8d3c070b21cef9b36bf29cabdf5e383fe9ac25598d55a4c11b5d507b3c2e6497
ECO_START_SPEF    = $(ECO_START_SIGNOFF)/parasitics/$(1).spef
METAL_SCRIPTS    := $(LAYOUT_SCRIPTS) flow/route_settings.tcl flow/eco_settings.tcl tools/eco.mk
CELL_LEF_FILE    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEF_FILE    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# The start's routed DEF, checked before the first stage
$(ECO_DIR)/start.sha256: $(ECO_START_DEF) FORCE
	@mkdir -p $(ECO_DIR)
	@sha=$$(sha256sum $(ECO_START_DEF) | cut -d' ' -f1); \
	  if [ "$$sha" != "$(ECO_START_SHA256)" ]; then \
	    echo "eco: the start $(ECO_START_DEF) is $$sha, not the release's $(ECO_START_SHA256)"; exit 1; fi; \
	  echo "$$sha  $(ECO_START_DEF)" > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@
	ln -sfn $(abspath $(ECO_START_DEF)) $(ECO_DIR)/start.def
	@echo "eco: start is release 1.3's routed DEF ($$(cut -c1-8 $@))"

$(ECO_DIR)/patch/patch.v: $(ECO_PATCH_RTL) tools/eco.mk
	$(call run_spare_synthesis,$(ECO_DIR)/patch,$(ECO_PATCH_RTL),$(ECO)_patch)

# Start slack through each tap, on the start's sign-off parasitics
$(ECO_DIR)/tap_slack.txt: $(ECO_DIR)/start.sha256 $(ECO_TAPS) flow/eco_timing.tcl
	awk '!/^#/ && NF == 3 && ($$2 == "net" || $$2 == "sinks" || $$2 == "sink") { print $$3 }' $(ECO_TAPS) > $(ECO_DIR)/tap_nets.txt
	$(call run_eco_timing,start,slow,func,$(ECO_START_DB),$(call ECO_START_SPEF,slow_1p08V_125C),$(ECO_DIR)/tap_nets.txt,$@.full)
	awk '!/^#/ && NF >= 2 { print $$1, $$2 }' $@.full > $@

$(ECO_DIR)/eco_spares.tcl: $(ECO_DIR)/patch/patch.v $(ECO_TAPS) $(ECO_DIR)/tap_slack.txt scripts/eco_spares.py \
                           $(wildcard $(ECO_DIR)/spares_shut.txt)
	python3 scripts/eco_spares.py $(ECO) $(ECO_DIR)/patch/patch.v $(ECO_TAPS) $(ECO_START_DEF) $(ECO_DIR)/tap_slack.txt \
	  $(ECO_DIR) $(CELL_LEF_FILE) $(SRAM_LEF_FILE)

$(ECO_DIR)/eco_metal.key: $(ECO_DIR)/eco_spares.tcl FORCE
	$(call content_key,$(ECO_START_DB) $(ECO_DIR)/eco_spares.tcl $(METAL_SCRIPTS) flow/eco_metal.tcl scripts/eco_trim.py)

$(ECO_DIR)/eco_metal.def: $(ECO_DIR)/eco_metal.key
	@echo "eco: spares joined from $$(date +%T)"
	$(call run_eco_layout,flow/eco_metal.tcl,$(ECO_DIR)/logs/eco_metal.log)
	python3 scripts/eco_trim.py $(ECO_DIR)/eco_metal_untrimmed.def $(ECO_DIR)/eco_removed_boxes.txt $@

# Timing of the change before routing, at each mode's judging corner: the
# start's sign-off parasitics for every unchanged net and an estimate of the
# changed nets at sign-off's wire resistance and capacitance
ECO_CORNERS      := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_ESTIMATE_DIR := $(ECO_DIR)/estimate
ECO_JUDGE_CASES  := setup:slow:func setup:slow:mbist hold:fast:func hold:fast:mbist hold:fast:shift
ECO_SETUP_BAR    ?= 0.25
ECO_HOLD_BAR     ?= 0.05

$(ECO_ESTIMATE_DIR)/slow_1p08V_125C.spef: $(ECO_DIR)/eco_metal.def scripts/eco_parasitics.py scripts/eco_wire_rc.txt
	@mkdir -p $(ECO_ESTIMATE_DIR)
	python3 scripts/eco_parasitics.py $(ECO_START_DEF) $(ECO_DIR)/eco_pins.tsv \
	  $(foreach corner,$(ECO_CORNERS),$(call ECO_START_SPEF,$(corner)) $(ECO_ESTIMATE_DIR)/$(corner).spef) \
	  -- $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(CELL_LEF_FILE) $(SRAM_LEF_FILE) \
	  > $(ECO_ESTIMATE_DIR)/estimate.log 2>&1 || { tail -5 $(ECO_ESTIMATE_DIR)/estimate.log; exit 1; }

# Fails where a changed net's least slack lies under the goal
eco-judge: $(ECO_DIR)/eco_judge.txt

$(ECO_DIR)/eco_judge.txt: $(ECO_ESTIMATE_DIR)/slow_1p08V_125C.spef
	@for case in $(ECO_JUDGE_CASES); do \
	  set -- $$(echo $$case | tr : ' '); \
	  spef=$(ECO_ESTIMATE_DIR)/$$([ $$2 = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	  $(MAKE) --no-print-directory -s eco-timing-case ECO_STEP=judge ECO_CORNER=$$2 ECO_MODE_NAME=$$3 \
	    ECO_TIMING_DB=$(ECO_DIR)/eco_metal.odb ECO_TIMING_SPEF=$$spef \
	    ECO_TIMING_OUT=$(ECO_ESTIMATE_DIR)/judge_$$1_$$3.txt || exit 1; \
	done
	python3 scripts/eco_judge.py $(ECO_SETUP_BAR) $(ECO_HOLD_BAR) $(ECO_ESTIMATE_DIR)/judge_*.txt > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

eco-timing-case:
	cat $(ECO_DIR)/eco_metal_nets.txt $(ECO_DIR)/eco_released_nets.txt > $(ECO_DIR)/eco_timed_nets.txt
	$(call run_eco_timing,$(ECO_STEP),$(ECO_CORNER),$(ECO_MODE_NAME),$(ECO_TIMING_DB),$(ECO_TIMING_SPEF),$(ECO_DIR)/eco_timed_nets.txt,$(ECO_TIMING_OUT))

# After routing, the stages time the same nets again with the changed nets
# and their neighbours extracted from the routed change as sign-off extracts
# them, and every other net still on the start's sign-off parasitics.
ECO_ROUTED_DIR := $(ECO_DIR)/estimate_routed

# Extracted in OpenROAD from the routed DEF, as sign-off extracts
$(ECO_ROUTED_DIR)/extracted.spef: private LAYOUT = $(VIEW_TIMER)
$(ECO_ROUTED_DIR)/extracted.spef: $(ECO_DIR)/eco_route.odb flow/eco_extract.tcl flow/eco_settings.tcl
	$(call run_eco_layout,flow/eco_extract.tcl,$(ECO_DIR)/logs/eco_extract.log)

$(ECO_ROUTED_DIR)/slow_1p08V_125C.spef: $(ECO_ROUTED_DIR)/extracted.spef scripts/eco_spef_merge.py
	@for corner in $(ECO_CORNERS); do \
	  python3 scripts/eco_spef_merge.py $(call ECO_START_SPEF,$$corner) $(ECO_ROUTED_DIR)/extracted.spef \
	    $(ECO_DIR)/eco_timed_nets.txt $(ECO_ROUTED_DIR)/$$corner.spef || exit 1; \
	done

$(ECO_DIR)/eco_judge_routed.txt: $(ECO_ROUTED_DIR)/slow_1p08V_125C.spef
	@for case in $(ECO_JUDGE_CASES); do \
	  set -- $$(echo $$case | tr : ' '); \
	  spef=$(ECO_ROUTED_DIR)/$$([ $$2 = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	  $(MAKE) --no-print-directory -s eco-timing-case ECO_STEP=routed ECO_CORNER=$$2 ECO_MODE_NAME=$$3 \
	    ECO_TIMING_DB=$(ECO_DIR)/eco_route.odb ECO_TIMING_SPEF=$$spef \
	    ECO_TIMING_OUT=$(ECO_ROUTED_DIR)/judge_$$1_$$3.txt || exit 1; \
	done
	python3 scripts/eco_judge.py $(ECO_SETUP_BAR) $(ECO_HOLD_BAR) $(ECO_ROUTED_DIR)/judge_*.txt > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# The same nets timed on the routed change with the ECO's sign-off
# parasitics, and each slack of the routed stage held to them within 50 ps.
# The estimate before routing is set beside them too, for the record.
ECO_TIMING_LIMIT ?= 0.05

eco-timing-compare: $(ECO_DIR)/eco_judge_routed.txt
	@mkdir -p $(ECO_DIR)/signoff_timing
	@test -s $(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef || { echo "eco-timing-compare: no sign-off parasitics in $(ECO_SIGNOFF_OUT)"; exit 1; }
	@for case in $(ECO_JUDGE_CASES); do \
	  set -- $$(echo $$case | tr : ' '); \
	  spef=$(ECO_SIGNOFF_OUT)/parasitics/$$([ $$2 = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	  $(MAKE) --no-print-directory -s eco-timing-case ECO_STEP=signoff ECO_CORNER=$$2 ECO_MODE_NAME=$$3 \
	    ECO_TIMING_DB=$(ECO_DIR)/eco_route.odb ECO_TIMING_SPEF=$$spef \
	    ECO_TIMING_OUT=$(ECO_DIR)/signoff_timing/judge_$$1_$$3.txt || exit 1; \
	done
	-python3 scripts/eco_timing_compare.py $(ECO_TIMING_LIMIT) $(ECO_ESTIMATE_DIR) $(ECO_DIR)/signoff_timing \
	  > $(ECO_DIR)/timing_compare_placed.txt; tail -2 $(ECO_DIR)/timing_compare_placed.txt
	python3 scripts/eco_timing_compare.py $(ECO_TIMING_LIMIT) $(ECO_ROUTED_DIR) $(ECO_DIR)/signoff_timing \
	  > $(ECO_DIR)/timing_compare.txt; status=$$?; tail -3 $(ECO_DIR)/timing_compare.txt; exit $$status

ifeq ($(ECO_KIND),metal)
ECO_ROUTE_INPUTS := $(ECO_DIR)/eco_metal.def $(ECO_DIR)/eco_metal_nets.txt $(METAL_SCRIPTS) flow/eco_route_metal.tcl \
                    scripts/eco_splice.py flow/eco_finish.tcl

$(ECO_DIR)/eco_route.key: $(ECO_DIR)/eco_metal.def $(ECO_DIR)/eco_judge.txt FORCE
	$(call content_key,$(ECO_ROUTE_INPUTS))

# The router names the first pin that it cannot reach. Where that is a
# spare's, the spare is set aside and the change mapped again. Where the
# spliced layout breaks a rule on a net that took a branch, the branch's
# landing pin is set aside and the route run again. Six routes at most.
$(ECO_DIR)/eco_route.odb: $(ECO_DIR)/eco_route.key
	@rm -f $(ECO_DIR)/eco_anchors_avoid.txt; remap=0; \
	for attempt in 1 2 3 4 5 6; do \
	  if [ $$remap -eq 1 ]; then $(MAKE) --no-print-directory $(ECO_DIR)/eco_judge.txt || exit 1; fi; \
	  remap=0; \
	  echo "eco: route from $$(date +%T)"; \
	  if ! $(ECO_LAYOUT) flow/eco_route_metal.tcl > $(ECO_DIR)/logs/eco_route.log 2>&1; then \
	    spare=$$(grep -o 'No access point for spare_[0-9]*_[a-z0-9]*_[0-9]*' $(ECO_DIR)/logs/eco_route.log | head -1 | cut -d' ' -f5); \
	    if [ -z "$$spare" ] || [ $$attempt -eq 6 ]; then tail -30 $(ECO_DIR)/logs/eco_route.log; exit 1; fi; \
	    echo "eco: $$spare is shut in, mapped again without it"; \
	    echo $$spare >> $(ECO_DIR)/spares_shut.txt; remap=1; continue; \
	  fi; \
	  python3 scripts/eco_splice.py $(ECO_DIR)/eco_metal.def $(ECO_DIR)/eco_route_scratch.def $(ECO_DIR)/eco_held_nets.txt \
	    $(ECO_DIR)/eco_route_spliced.def $(ECO_DIR)/eco_branches.txt || exit 1; \
	  $(ECO_LAYOUT) flow/eco_finish.tcl > $(ECO_DIR)/logs/eco_finish.log 2>&1 || { tail -30 $(ECO_DIR)/logs/eco_finish.log; exit 1; }; \
	  count=$$(grep -c '^violation type' $(ECO_DIR)/reports/eco_final_drc.rpt); \
	  if [ $$count -eq 0 ]; then break; fi; \
	  avoid=$$(grep -o 'net:[^ ]*' $(ECO_DIR)/reports/eco_final_drc.rpt | cut -d: -f2 | sort -u \
	    | awk 'NR == FNR { net[$$1] = 1; next } ($$2 in net) { print $$2, $$3, $$4 }' - $(ECO_DIR)/eco_branches.txt); \
	  if [ -z "$$avoid" ] || [ $$attempt -eq 6 ]; then cat $(ECO_DIR)/reports/eco_final_drc.rpt; \
	    echo "eco: $$count rule violations after the splice"; exit 1; fi; \
	  echo "eco: $$count rule violations at branch landings, routed again without: $$avoid"; \
	  echo "$$avoid" >> $(ECO_DIR)/eco_anchors_avoid.txt; \
	done
	@echo "eco: route done $$(date +%T)"
# A route that mapped the change again keys the layout to its last mapping,
# so that the next make does not route it once more.
	@{ echo ''; sha256sum $(ECO_ROUTE_INPUTS); } | sha256sum > $(ECO_DIR)/eco_route.key.new; \
	  if cmp -s $(ECO_DIR)/eco_route.key.new $(ECO_DIR)/eco_route.key; then rm $(ECO_DIR)/eco_route.key.new; \
	  else mv $(ECO_DIR)/eco_route.key.new $(ECO_DIR)/eco_route.key; fi; \
	  touch $(ECO_DIR)/eco_route.def $@
endif

# Each check of the metal-only stages must fail once on a bad input: the
# judge on a setup bar above every slack, the comparison on one routed
# slack moved by 100 ps, the start check on another DEF's digest, the
# estimate on a table that names a pin on no net, the merge on an
# extraction in other units, and the layer comparison on a DEF without
# nets.
ECO_FAULT_OUT := $(ECO_DIR)/metal_faults

eco-metal-faults: $(ECO_DIR)/eco_judge.txt
	@mkdir -p $(ECO_FAULT_OUT); missed=0; \
	if python3 scripts/eco_judge.py 5.0 $(ECO_HOLD_BAR) $(ECO_ESTIMATE_DIR)/judge_*.txt > $(ECO_FAULT_OUT)/judge.txt 2>&1; \
	  then echo "MISSED eco_judge: passed a setup bar of 5 ns"; missed=1; \
	  else echo "caught eco_judge (bar 5 ns): $$(grep -m1 '^FAIL' $(ECO_FAULT_OUT)/judge.txt)"; fi; \
	if [ -d $(ECO_DIR)/signoff_timing ]; then \
	  rm -rf $(ECO_FAULT_OUT)/routed && mkdir -p $(ECO_FAULT_OUT)/routed && cp $(ECO_ROUTED_DIR)/judge_*.txt $(ECO_FAULT_OUT)/routed/; \
	  awk '!done && !/^#/ && $$2 != "none" { $$2 = sprintf("%.3f", $$2 + 0.1); done = 1 } { print }' \
	    $(ECO_ROUTED_DIR)/judge_setup_func.txt > $(ECO_FAULT_OUT)/routed/judge_setup_func.txt; \
	  if python3 scripts/eco_timing_compare.py $(ECO_TIMING_LIMIT) $(ECO_FAULT_OUT)/routed $(ECO_DIR)/signoff_timing > $(ECO_FAULT_OUT)/compare.txt 2>&1; \
	    then echo "MISSED eco_timing_compare: passed a slack 100 ps off"; missed=1; \
	    else echo "caught eco_timing_compare (a slack 100 ps off): $$(grep -m1 '^FAIL' $(ECO_FAULT_OUT)/compare.txt)"; fi; \
	else echo "MISSED eco_timing_compare: not run, make eco-timing-compare first"; missed=1; fi; \
	if $(MAKE) --no-print-directory -s $(ECO_DIR)/start.sha256 ECO_START_SHA256=$$(printf '0%.0s' $$(seq 64)) \
	  > $(ECO_FAULT_OUT)/start.txt 2>&1; then echo "MISSED start check: passed another digest"; missed=1; \
	  else echo "caught start check (another digest): $$(grep -m1 '^eco: the start' $(ECO_FAULT_OUT)/start.txt | cut -c1-100)"; fi; \
	if python3 scripts/eco_parasitics.py $(ECO_START_DEF) tests/cases/eco_parasitics_no_net.tsv \
	  $(call ECO_START_SPEF,slow_1p08V_125C) $(ECO_FAULT_OUT)/slow.spef \
	  -- $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(CELL_LEF_FILE) $(SRAM_LEF_FILE) > $(ECO_FAULT_OUT)/estimate.txt 2>&1; \
	  then echo "MISSED eco_parasitics: read a pin on no net"; missed=1; \
	  else echo "caught eco_parasitics (pin on no net): $$(grep -m1 '^FAIL' $(ECO_FAULT_OUT)/estimate.txt | cut -c1-120)"; fi; \
	sed 's/^\*R_UNIT 1 OHM/*R_UNIT 1 KOHM/' $(ECO_ROUTED_DIR)/extracted.spef > $(ECO_FAULT_OUT)/kohm.spef; \
	if python3 scripts/eco_spef_merge.py $(call ECO_START_SPEF,slow_1p08V_125C) $(ECO_FAULT_OUT)/kohm.spef \
	  $(ECO_DIR)/eco_timed_nets.txt $(ECO_FAULT_OUT)/merged.spef > $(ECO_FAULT_OUT)/merge.txt 2>&1; \
	  then echo "MISSED eco_spef_merge: merged resistance in kohm"; missed=1; \
	  else echo "caught eco_spef_merge (kohm): $$(grep -m1 '^FAIL' $(ECO_FAULT_OUT)/merge.txt | cut -c1-120)"; fi; \
	sed '/^NETS /,/^END NETS/d' $(ECO_DIR)/eco_route.def > $(ECO_FAULT_OUT)/no_nets.def; \
	if python3 scripts/def_layer_changes.py $(ECO_START_DEF) $(ECO_FAULT_OUT)/no_nets.def > $(ECO_FAULT_OUT)/layers.txt 2>&1; \
	  then echo "MISSED def_layer_changes: read a DEF without nets"; missed=1; \
	  else echo "caught def_layer_changes (no nets): $$(grep -m1 '^FAIL' $(ECO_FAULT_OUT)/layers.txt | cut -c1-120)"; fi; \
	exit $$missed

$(ECO_GDS): $(ECO_DIR)/eco_route.odb flow/gds.py
	@echo "eco: GDS from $$(date +%T)"
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/eco_route.def -rd gds_file=$@ > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

eco: $(ECO_GDS)

# Layout picture with the ECO's cells marked
ECO_IMAGE_MARKS = $(if $(filter metal,$(ECO_KIND)),-rd cells=$(ECO_DIR)/eco_spares_used.txt -rd nets=$(ECO_DIR)/eco_image_nets.txt,\
                  -rd cells=$(ECO_DIR)/eco_route_cells.txt)

$(ECO_DIR)/eco_layout.png: $(ECO_DIR)/eco_route.odb flow/eco_image.py
	cat $(ECO_DIR)/eco_metal_nets.txt $(ECO_DIR)/eco_released_nets.txt > $(ECO_DIR)/eco_image_nets.txt 2> /dev/null || true
	klayout -zz -r flow/eco_image.py -rd def_file=$(ECO_DIR)/eco_route.def $(ECO_IMAGE_MARKS) \
	  -rd image=$@ > $(ECO_DIR)/logs/image.log 2>&1 || { tail -5 $(ECO_DIR)/logs/image.log; exit 1; }
	@cat $(ECO_DIR)/logs/image.log

eco-image: $(ECO_DIR)/eco_layout.png

# Hand-off views of the ECO's database, built by the views' own rules in the
# ECO's folder, and its abstract held to the start's in pins and outline
eco-views: $(ECO_GDS)
	python3 scripts/def_layer_changes.py $(ECO_START_DEF) $(ECO_DIR)/eco_route.def > $(ECO_DIR)/eco_layers.txt
	@cat $(ECO_DIR)/eco_layers.txt
	ln -sf eco_route.odb $(ECO_DIR)/route.odb
	ln -sf eco_route.def $(ECO_DIR)/route.def
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_DIR)
	@test -s $(ECO_START_ABSTRACT) || { echo "eco-views: no start abstract $(ECO_START_ABSTRACT), make views first"; exit 1; }
	python3 scripts/compare_abstracts.py $(ECO_START_ABSTRACT) $(ECO_DIR)/views/carrier_sync.lef

# The comparison must fail on a pin moved along its edge.
eco-views-fault:
	@mkdir -p $(ECO_DIR)/views/work/fault
	awk '/^  PIN frame_strobe\[0\]$$/ { pin = 1 } pin && /^ *RECT/ { $$2 += 10; $$4 += 10; print "        " $$0; pin = 0; next } { print }' \
	  $(ECO_DIR)/views/carrier_sync.lef > $(ECO_DIR)/views/work/fault/moved_pin.lef
	@python3 scripts/compare_abstracts.py $(ECO_START_ABSTRACT) $(ECO_DIR)/views/work/fault/moved_pin.lef \
	  > $(ECO_DIR)/views/work/fault/compare.txt 2>&1; status=$$?; line=$$(head -1 $(ECO_DIR)/views/work/fault/compare.txt); \
	  if [ $$status -ne 1 ] || ! echo "$$line" | grep -q "frame_strobe\[0\]"; then \
	    echo "MISSED compare_abstracts: exit $$status on a moved pin: $$line"; exit 1; fi; \
	  echo "caught compare_abstracts (moved_pin): $$line"

# The patched testbench must fail on the release's RTL, which lacks the
# change, through the ECO configuration's bench check.
ECO_FAULT_DIR := $(ECO_DIR)/bench_fault

eco-bench-fault: $(ECO_DESIGN)
	@rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [f.split(sys.argv[2] + "/", 1)[-1] for f in d["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_DESIGN) $(ECO_SRC) $(ECO_FAULT_DIR)/design.json
	sed 's|^design *=.*|design = "$(ECO_FAULT_DIR)/design.json"|' $(ECO_CONFIG) > $(ECO_FAULT_DIR)/config.toml
	@signoff run $(ECO_FAULT_DIR)/config.toml --only bench --out $(ECO_FAULT_DIR)/out -j $(SIGNOFF_JOBS) \
	  > $(ECO_FAULT_DIR)/bench.log 2>&1; line=$$(grep -m1 '^FAIL  bench' $(ECO_FAULT_DIR)/bench.log); \
	  if [ -z "$$line" ]; then tail -5 $(ECO_FAULT_DIR)/bench.log; echo "MISSED eco bench: passed on the release's RTL"; exit 1; fi; \
	  grep -E '^ +fail ' $(ECO_FAULT_DIR)/bench.log | cut -c1-160; \
	  echo "caught eco bench (release RTL): $$line"

# Written mutants of the change's new lines (eco/NAME.mutants), each run
# through the patched testbench by the ECO configuration's bench check; every
# one must fail it, and the unmutated copies must pass it first.
ECO_MUTANTS      ?= eco/$(ECO).mutants
ECO_MUTANT_DIR   := $(ECO_DIR)/mutants
ECO_MUTANT_FAULT := $(ECO_DIR)/mutants_fault

eco-mutants: $(ECO_DESIGN)
	@test -f $(ECO_MUTANTS) || { echo "eco-mutants: no $(ECO_MUTANTS)"; exit 1; }
	@echo "eco-mutants: $(ECO_MUTANTS) from $$(date +%T)"
	@python3 scripts/eco_mutants.py $(ECO_MUTANTS) $(ECO_SRC) $(ECO_CONFIG) $(ECO_MUTANT_DIR) $(SIGNOFF_JOBS) \
	  > $(ECO_DIR)/mutants.txt 2>&1; status=$$?; cat $(ECO_DIR)/mutants.txt; exit $$status

# Planted faults of eco-mutants, from the first mutant of the list: the same
# text with a space added (no change of logic), which must stay alive and fail
# the check, and an old text that the RTL lacks, which must stop it.
eco-mutants-fault: $(ECO_DESIGN)
	@test -f $(ECO_MUTANTS) || { echo "eco-mutants-fault: no $(ECO_MUTANTS)"; exit 1; }
	@rm -rf $(ECO_MUTANT_FAULT) && mkdir -p $(ECO_MUTANT_FAULT)
	@python3 -c 'import json, sys, tomllib; m = tomllib.load(open(sys.argv[1], "rb"))["mutant"][0]; q = json.dumps; \
	  w = lambda path, old, new: open(path, "w").write("[[mutant]]\nname = \"planted\"\nwhat = \"planted fault\"\nfile = %s\nold = %s\nnew = %s\n" % (q(m["file"]), q(old), q(new))); \
	  w(sys.argv[2], m["old"], m["old"] + " "); w(sys.argv[3], m["old"] + " planted text", m["new"])' \
	  $(ECO_MUTANTS) $(ECO_MUTANT_FAULT)/no_change.toml $(ECO_MUTANT_FAULT)/absent.toml
	@for case in no_change:ALIVE absent:"occurs 0 times"; do \
	  name=$${case%%:*}; want=$${case#*:}; \
	  python3 scripts/eco_mutants.py --no-baseline $(ECO_MUTANT_FAULT)/$$name.toml $(ECO_SRC) $(ECO_CONFIG) \
	    $(ECO_MUTANT_FAULT)/$$name $(SIGNOFF_JOBS) > $(ECO_MUTANT_FAULT)/$$name.txt 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "$$want" $(ECO_MUTANT_FAULT)/$$name.txt; then \
	    cat $(ECO_MUTANT_FAULT)/$$name.txt; echo "MISSED eco_mutants ($$name): exit $$status"; exit 1; fi; \
	  echo "caught eco_mutants ($$name): $$(grep -m1 "$$want" $(ECO_MUTANT_FAULT)/$$name.txt | cut -c1-140)"; \
	done

# The routed ECO netlist against the patched RTL
eco-equivalence: $(ECO_DIR)/eco_route.odb
	$(call run_eco_equivalence,$(ECO_DIR)/eco_route.v,$(ECO_DIR)/synth/stages,$(ECO_RTL))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views are read from the routed layout and its GDS as they stand. These
# are hashed, not made prerequisites, so that asking for the views never
# rebuilds a stage under a sign-off run that is reading it.
VIEWS_DIR     := $(FLOW_DIR)/views
VIEW_CORNERS  := slow typ fast
VIEW_MODES    := func mbist shift
VIEW_CASES    := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))
ABSTRACT      := $(VIEWS_DIR)/carrier_sync.lef
VIEW_NETLIST  := $(VIEWS_DIR)/carrier_sync.v
MODE_VIEWS    := $(VIEW_CASES:%=$(VIEWS_DIR)/carrier_sync_%.sdc)
SPEF_VIEWS    := $(VIEW_CORNERS:%=$(VIEWS_DIR)/carrier_sync_%.spef)
MODEL_VIEWS   := $(VIEW_CASES:%=$(VIEWS_DIR)/carrier_sync_%.lib)
NETLIST_READS := $(VIEW_CASES:%=$(VIEWS_DIR)/work/read_netlist_%.txt)
READ_BACKS    := $(VIEWS_DIR)/work/read_abstract.txt $(VIEWS_DIR)/work/trial_carrier_sync.txt $(NETLIST_READS)
ABSTRACT_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_ABSTRACT = scripts/check_abstract.py $(1) $(ABSTRACT_TECH) $(FLOW_DIR)/route.def $(VIEWS_DIR)/carrier_sync.gds \
                 signoff/carrier_sync.limits.toml

# The sign-off run whose port slack the views must give, and release 1.2's
# pins and outline, which the abstract keeps
VIEWS_SIGNOFF   ?= $(if $(filter $(ECO_DIR),$(FLOW_DIR)),$(ECO_SIGNOFF_OUT),$(SIGNOFF_OUT))
RELEASE_PINS    := tests/cases/abstract_release_1.2.lef
COMPARE_PORTS    = scripts/compare_port_timing.py $(VIEWS_SIGNOFF) $(1) $(FLOW_DIR)/route.def $(2)

# Parasitics, constraints, models and the netlist's read-back run in
# OpenROAD, as sign-off's timing does (tools/README.rst).
VIEW_TIMER    := openroad -no_splash -no_init

$(VIEWS_DIR)/views.key: FORCE
	@test -s $(FLOW_DIR)/route.odb -a -s $(FLOW_DIR)/route.def -a -s $(GDS) || { echo "views: make gds first"; exit 1; }
	$(call content_key,$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.def $(GDS) $(LAYOUT_SCRIPTS) $(TREE_SCRIPTS) flow/views.tcl)

# The GDS as streamed with the cell and macro layouts
$(VIEWS_DIR)/carrier_sync.gds: $(VIEWS_DIR)/views.key
	cp $(GDS) $@

# Netlist and abstract in one session, the parasitics of every corner in
# another, then a session for each mode and corner's constraints and timing
# model
$(VIEW_NETLIST) $(ABSTRACT) &: $(VIEWS_DIR)/views.key
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/work/block.log)

$(SPEF_VIEWS) &: $(VIEWS_DIR)/views.key
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/work/parasitics.log)

$(VIEWS_DIR)/carrier_sync_%.sdc: $(SPEF_VIEWS)
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/work/constraints_$*.log)

$(VIEWS_DIR)/carrier_sync_%.lib: $(VIEWS_DIR)/carrier_sync_%.sdc
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/work/model_$*.log)

# Every view read back in a session of its own, and the abstract placed in
# a trial top that routes to every pin and joins a TopMetal2 grid
$(VIEWS_DIR)/work/read_abstract.txt: $(ABSTRACT) $(MODEL_VIEWS)
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/work/read_abstract.log)

$(VIEWS_DIR)/work/trial_carrier_sync.txt: $(ABSTRACT)
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/work/trial.log)

$(VIEWS_DIR)/work/read_netlist_%.txt: $(VIEW_NETLIST) $(SPEF_VIEWS) $(VIEWS_DIR)/carrier_sync_%.sdc
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/work/read_netlist_$*.log)

$(VIEW_NETLIST) $(ABSTRACT):                 export VIEW_STEP = block
$(VIEW_NETLIST) $(ABSTRACT):                 export CORNER    = none
$(SPEF_VIEWS):                               export VIEW_STEP = parasitics
$(SPEF_VIEWS):                               export CORNER    = none
$(VIEWS_DIR)/carrier_sync_%.sdc:             export VIEW_STEP = constraints
$(VIEWS_DIR)/carrier_sync_%.sdc:             export VIEW_MODE = $(firstword $(subst _, ,$*))
$(VIEWS_DIR)/carrier_sync_%.sdc:             export CORNER    = $(lastword $(subst _, ,$*))
$(VIEWS_DIR)/carrier_sync_%.lib:             export VIEW_STEP = model
$(VIEWS_DIR)/carrier_sync_%.lib:             export VIEW_MODE = $(firstword $(subst _, ,$*))
$(VIEWS_DIR)/carrier_sync_%.lib:             export CORNER    = $(lastword $(subst _, ,$*))
$(VIEWS_DIR)/work/read_abstract.txt:         export VIEW_STEP = read_abstract
$(VIEWS_DIR)/work/read_abstract.txt:         export CORNER    = none
$(VIEWS_DIR)/work/trial_carrier_sync.txt:    export VIEW_STEP = trial
$(VIEWS_DIR)/work/trial_carrier_sync.txt:    export CORNER    = none
$(VIEWS_DIR)/work/read_netlist_%.txt:        export VIEW_STEP = read_netlist
$(VIEWS_DIR)/work/read_netlist_%.txt:        export VIEW_MODE = $(firstword $(subst _, ,$*))
$(VIEWS_DIR)/work/read_netlist_%.txt:        export CORNER    = $(lastword $(subst _, ,$*))

$(SPEF_VIEWS) $(MODE_VIEWS) $(MODEL_VIEWS) $(NETLIST_READS): private LAYOUT = $(VIEW_TIMER)

# Every view non-empty, the abstract held to the layout and to release
# 1.2's pins and outline, the read-back, and every port's slack at each
# mode and corner within 5 ps of the sign-off run's
views: $(VIEWS_DIR)/carrier_sync.gds $(VIEW_NETLIST) $(ABSTRACT) $(MODE_VIEWS) $(SPEF_VIEWS) $(MODEL_VIEWS) $(READ_BACKS)
	@for view in $(filter-out %.txt,$^); do test -s $$view || { echo "views: $$view is empty"; exit 1; }; done
	@$(call CHECK_ABSTRACT,$(ABSTRACT))
	@python3 scripts/compare_abstracts.py $(RELEASE_PINS) $(ABSTRACT)
	@cat $(READ_BACKS)
	@python3 $(call COMPARE_PORTS,$(VIEWS_DIR),$(VIEWS_DIR)/work/ports.tsv)
	@echo "views: $(words $(filter-out %.txt,$^)) views in $(VIEWS_DIR)"

# The abstract check must fail on a pin moved along its edge, on an
# obstruction in the notch and on pins left under the obstruction, and the
# trial top must fail to route to the last. The comparison with release
# 1.2 must fail on the moved pin, the port comparison on the fast corner
# read with the slow corner's constraints, as release 1.2's views were, and
# the netlist's read-back on parasitics that lack one driven net.
VIEWS_FAULT_DIR := $(VIEWS_DIR)/work/fault

views-fault: $(ABSTRACT) $(VIEWS_DIR)/carrier_sync.gds views-ports-fault views-parasitics-fault
	@mkdir -p $(VIEWS_FAULT_DIR)
	awk '/^  PIN frame_strobe\[0\]$$/ { pin = 1 } pin && /^ *RECT/ { $$2 += 10; $$4 += 10; print "        " $$0; pin = 0; next } { print }' \
	  $(ABSTRACT) > $(VIEWS_FAULT_DIR)/moved_pin.lef
	awk '/^  OBS$$/ { obstruction = 1 } obstruction && /^    LAYER Metal3 ;/ { print; print "      RECT 2000 1200 2100 1300 ;"; next } { print }' \
	  $(ABSTRACT) > $(VIEWS_FAULT_DIR)/notch_blocked.lef
	awk '/^    LAYER Metal3 ;/ { print; print "      RECT 0 0 1668 1760 ;"; print "      RECT 1668 0 2780 968 ;"; skip = 1; next } \
	  skip && /^ *RECT/ { next } { skip = 0; print }' $(ABSTRACT) > $(VIEWS_FAULT_DIR)/pins_obstructed.lef
	@for fault in moved_pin:frame_strobe notch_blocked:notch pins_obstructed:under; do \
	  file=$${fault%%:*}; text=$${fault#*:}; \
	  $(call CHECK_ABSTRACT,$(VIEWS_FAULT_DIR)/$$file.lef) > $(VIEWS_FAULT_DIR)/$$file.txt 2>&1; status=$$?; \
	  line=$$(grep -m1 '^FAIL' $(VIEWS_FAULT_DIR)/$$file.txt | cut -c1-200); \
	  if [ $$status -ne 1 ] || ! echo "$$line" | grep -qF "$$text"; then \
	    cat $(VIEWS_FAULT_DIR)/$$file.txt; echo "MISSED check_abstract: exit $$status on $$file.lef"; exit 1; fi; \
	  echo "caught check_abstract ($$file): $$line"; \
	done
	@if $(MAKE) --no-print-directory -s views-trial-fault > $(VIEWS_FAULT_DIR)/trial.txt 2>&1; then \
	  echo "MISSED trial top: routed to pins under the obstruction"; exit 1; fi
	@line=$$(grep -m1 '^trial top:' $(VIEWS_FAULT_DIR)/trial.log); \
	  test -n "$$line" || { tail -5 $(VIEWS_FAULT_DIR)/trial.log; echo "MISSED trial top: failed without a finding"; exit 1; }; \
	  echo "caught trial top (pins_obstructed): $$line"
	@python3 scripts/compare_abstracts.py $(RELEASE_PINS) $(VIEWS_FAULT_DIR)/moved_pin.lef > $(VIEWS_FAULT_DIR)/release.txt 2>&1; \
	  status=$$?; line=$$(head -1 $(VIEWS_FAULT_DIR)/release.txt | cut -c1-200); \
	  if [ $$status -ne 1 ] || ! echo "$$line" | grep -qF "frame_strobe[0]"; then \
	    echo "MISSED compare_abstracts: exit $$status on moved_pin.lef: $$line"; exit 1; fi; \
	  echo "caught compare_abstracts (moved_pin against release 1.2): $$line"

views-trial-fault:
	$(call run_layout,flow/views.tcl,$(VIEWS_FAULT_DIR)/trial.log)

views-ports-fault: $(VIEW_NETLIST) $(SPEF_VIEWS) $(VIEWS_DIR)/carrier_sync_func_slow.sdc
	@mkdir -p $(VIEWS_FAULT_DIR)/slow_constraints/work
	cp $(VIEWS_DIR)/carrier_sync_func_slow.sdc $(VIEWS_FAULT_DIR)/slow_constraints/carrier_sync_func_fast.sdc
	$(call run_layout,flow/views.tcl,$(VIEWS_FAULT_DIR)/slow_constraints/work/read_netlist.log)
	@python3 $(call COMPARE_PORTS,$(VIEWS_FAULT_DIR)/slow_constraints,$(VIEWS_FAULT_DIR)/slow_constraints/work/ports.tsv) \
	  func_fast > $(VIEWS_FAULT_DIR)/slow_constraints/compare.txt 2>&1; \
	  status=$$?; line=$$(head -1 $(VIEWS_FAULT_DIR)/slow_constraints/compare.txt | cut -c1-400); \
	  if [ $$status -ne 1 ] || ! echo "$$line" | grep -qE "FAIL .*: [1-9][0-9]* port budgets differ"; then \
	    echo "MISSED compare_port_timing: exit $$status with the slow constraints at the fast corner: $$line"; exit 1; fi; \
	  echo "caught compare_port_timing (slow constraints at the fast corner): $$line"
	@head -4 $(VIEWS_FAULT_DIR)/slow_constraints/work/ports.tsv

views-parasitics-fault: $(VIEW_NETLIST) $(VIEWS_DIR)/carrier_sync_fast.spef $(VIEWS_DIR)/carrier_sync_func_fast.sdc
	@mkdir -p $(VIEWS_FAULT_DIR)/parasitics/work
	awk '/^\*D_NET / && !done && $$2 ~ /^\*[0-9]+$$/ && substr($$2, 2) + 0 > 500 { skip = 1; done = 1 } \
	  skip { if (/^\*END/) skip = 0; next } { print }' $(VIEWS_DIR)/carrier_sync_fast.spef \
	  > $(VIEWS_FAULT_DIR)/parasitics/carrier_sync_fast.spef
	@if $(MAKE) --no-print-directory -s views-parasitics-read > $(VIEWS_FAULT_DIR)/parasitics/make.txt 2>&1; then \
	  echo "MISSED netlist read-back: passed on parasitics without a driven net"; exit 1; fi
	@line=$$(grep -m1 '^read-back:' $(VIEWS_FAULT_DIR)/parasitics/work/read_netlist.log); \
	  test -n "$$line" || { tail -5 $(VIEWS_FAULT_DIR)/parasitics/work/read_netlist.log; \
	    echo "MISSED netlist read-back: failed without a finding"; exit 1; }; \
	  echo "caught netlist read-back (net removed from the fast parasitics): $$line"

views-parasitics-read:
	$(call run_layout,flow/views.tcl,$(VIEWS_FAULT_DIR)/parasitics/work/read_netlist.log)

views-trial-fault: export VIEW_STEP     = trial
views-trial-fault: export CORNER        = none
views-trial-fault: export VIEW_ABSTRACT = $(VIEWS_FAULT_DIR)/pins_obstructed.lef

views-ports-fault: export VIEW_STEP = read_netlist
views-ports-fault: export VIEW_MODE = func
views-ports-fault: export CORNER    = fast
views-ports-fault: private export VIEW_SDC  = $(VIEWS_FAULT_DIR)/slow_constraints/carrier_sync_func_fast.sdc
views-ports-fault: private export VIEW_OUT  = $(VIEWS_FAULT_DIR)/slow_constraints/work
views-ports-fault: private LAYOUT   = $(VIEW_TIMER)

views-parasitics-read: export VIEW_STEP = read_netlist
views-parasitics-read: export VIEW_MODE = func
views-parasitics-read: export CORNER    = fast
views-parasitics-read: export VIEW_SPEF = $(VIEWS_FAULT_DIR)/parasitics/carrier_sync_fast.spef
views-parasitics-read: export VIEW_OUT  = $(VIEWS_FAULT_DIR)/parasitics/work
views-parasitics-read: LAYOUT           = $(VIEW_TIMER)

# Release 1.2's abstract, built from its own commit in a worktree of this
# repository, reduced to its pins and outline and held to the committed copy
RELEASE_COMMIT := c58a545
RELEASE_DIR    := build/release_1.2

release-pins:
	git worktree remove --force $(RELEASE_DIR)/src 2> /dev/null || rm -rf $(RELEASE_DIR)/src
	mkdir -p $(RELEASE_DIR)/build
	git worktree add --force --detach $(RELEASE_DIR)/src $(RELEASE_COMMIT)
	ln -s ../build $(RELEASE_DIR)/src/build
	$(MAKE) -C $(RELEASE_DIR)/src --no-print-directory gds views eco-views THREADS=$(THREADS)
	python3 scripts/reduce_abstract.py $(RELEASE_DIR)/build/eco/views/carrier_sync.lef $(RELEASE_DIR)/$(notdir $(RELEASE_PINS)) \
	  "release 1.2 (commit $(RELEASE_COMMIT), make eco-views)"
	cmp $(RELEASE_DIR)/$(notdir $(RELEASE_PINS)) $(RELEASE_PINS)
	@echo "release-pins: $(RELEASE_PINS) is release 1.2's abstract reduced to its pins and outline"

# ----------------------------------------------------------------------------
# Grid study
# ----------------------------------------------------------------------------

# Supply currents of a layout at the instance powers of a sign-off run, fed
# at the specification's feed points. It compares grids on a placed layout
# in minutes. STUDY_OHMS (layer and ohms pairs) changes resistances, to find
# where two solvers of one layout differ.
STUDY_OHMS   ?=
STUDY_DEF    ?= $(FLOW_DIR)/dplace.def
STUDY_POWERS ?= build/signoff/full/power/instances.tsv
STUDY_DIR    ?= $(FLOW_DIR)/grid_study
FEED_POINTS   = $(shell python3 scripts/feed_points.py signoff/carrier_sync.limits.toml)

grid-study:
	@test -s $(STUDY_DEF) -a -s $(STUDY_POWERS) || { echo "grid-study: no $(STUDY_DEF) or $(STUDY_POWERS)"; exit 1; }
	@mkdir -p $(STUDY_DIR)/power
	cp $(STUDY_POWERS) $(STUDY_DIR)/power/instances.tsv
	$(call run_layout,flow/grid_study.tcl,$(STUDY_DIR)/grid_study.log)
	@grep -E "^grid_study|Worstcase IR|Percentage drop" $(STUDY_DIR)/grid_study.log

grid-study: export DEF = $(STUDY_DEF)
grid-study: export POWERS = $(STUDY_POWERS)
grid-study: export SOURCES = $(FEED_POINTS)
grid-study: export STUDY_DIR := $(STUDY_DIR)
grid-study: export OHMS = $(STUDY_OHMS)

# ----------------------------------------------------------------------------
# Testbench at 150 MHz, at eight taps and against release 1.5
# ----------------------------------------------------------------------------

# The sign-off command's bench check at 150 MHz, on a configuration and
# design description made from the committed ones with the 150 MHz limits
# and +core_khz=150000 on every run. BENCH_CHECKS=bench,coverage,mutants
# adds the other function checks.
BENCH_150_DIR ?= build/bench_150
BENCH_CHECKS  ?= bench
BENCH_JOBS    ?= 4

bench-150:
	@rm -rf $(BENCH_150_DIR) && mkdir -p $(BENCH_150_DIR)
	python3 scripts/bench_config.py 150000 signoff/carrier_sync_150.limits.toml $(BENCH_150_DIR)
	signoff run $(BENCH_150_DIR)/config.toml --only design,$(BENCH_CHECKS) --out $(BENCH_150_DIR)/out -j $(BENCH_JOBS)

# The bench may not override parameters, so the eight-tap runs take a copy
# of the RTL whose TAPS_PER_CYCLE defaults to 8.
TAPS_DEFAULT_8 := sed -i 's/^\( *parameter int TAPS_PER_CYCLE *= *\)4$$/\18/'
TAPS_FOUND_8   := grep -q '^ *parameter int TAPS_PER_CYCLE *= *8$$'
GRADES         := 137500:signoff/carrier_sync.limits.toml 150000:signoff/carrier_sync_150.limits.toml

# The sign-off command's bench check at eight taps, at both clocks
BENCH_8_DIR ?= build/bench_8

bench-8:
	@rm -rf $(BENCH_8_DIR) && mkdir -p $(BENCH_8_DIR)/rtl
	cp rtl/*.sv $(BENCH_8_DIR)/rtl/
	$(TAPS_DEFAULT_8) $(BENCH_8_DIR)/rtl/carrier_sync.sv
	@$(TAPS_FOUND_8) $(BENCH_8_DIR)/rtl/carrier_sync.sv || { echo "bench-8: no TAPS_PER_CYCLE default of 4 in rtl/carrier_sync.sv"; exit 1; }
	@status=0; for grade in $(GRADES); do \
	  khz=$${grade%%:*}; dir=$(BENCH_8_DIR)/$$khz; mkdir -p $$dir; \
	  python3 scripts/bench_config.py $$khz $${grade#*:} $$dir $(BENCH_8_DIR)/rtl || exit 1; \
	  echo "eight taps, $$khz kHz:"; \
	  signoff run $$dir/config.toml --only design,$(BENCH_CHECKS) --out $$dir/out -j $(BENCH_JOBS) || status=1; \
	done; exit $$status

# The bench must fail on release 1.5's RTL, commit fdc3537's rtl/, at both
# clocks and both tap settings, and each check added for one of its five
# defects must catch it there. A check is known by its message in the run
# logs ('~' stands for a space), and the BIST_EN check is the wrapper's
# assertion.
BENCH_FAULT_DIR ?= build/bench_fault
RELEASE_15      := fdc3537
FAULT_CHECKS    := \
  frequency~loop=away~from~the~offset~of~0~Hz \
  transmit~stall=slots~lost \
  strobe~position=more~than~one~decimated~sample \
  BIST_EN~at~a~core~reset=sram_2p_256x32.sv:[0-9]*:~Assertion~failed \
  access~in~the~memory~clear=first~cycle~of~the~memory~clear~after~BIST~taken

bench-fault:
	@rm -rf $(BENCH_FAULT_DIR) && mkdir -p $(BENCH_FAULT_DIR)/release_4 $(BENCH_FAULT_DIR)/release_8
	git archive $(RELEASE_15) rtl | tar -x -C $(BENCH_FAULT_DIR)/release_4
	git archive $(RELEASE_15) rtl | tar -x -C $(BENCH_FAULT_DIR)/release_8
	$(TAPS_DEFAULT_8) $(BENCH_FAULT_DIR)/release_8/rtl/carrier_sync.sv
	@$(TAPS_FOUND_8) $(BENCH_FAULT_DIR)/release_8/rtl/carrier_sync.sv || { echo "bench-fault: no TAPS_PER_CYCLE default of 4 in release 1.5's RTL"; exit 1; }
	@status=0; for taps in 4 8; do for grade in $(GRADES); do \
	  khz=$${grade%%:*}; dir=$(BENCH_FAULT_DIR)/$$taps/$$khz; mkdir -p $$dir; \
	  python3 scripts/bench_config.py $$khz $${grade#*:} $$dir $(BENCH_FAULT_DIR)/release_$$taps/rtl || exit 1; \
	  signoff run $$dir/config.toml --only design,bench --out $$dir/out -j $(BENCH_JOBS) > $$dir/bench.log 2>&1; \
	  line=$$(grep -m1 '^FAIL  bench' $$dir/bench.log); \
	  if [ -z "$$line" ]; then tail -5 $$dir/bench.log; echo "MISSED bench at $$taps taps, $$khz kHz: passed on release 1.5's RTL"; status=1; continue; fi; \
	  echo "caught bench at $$taps taps, $$khz kHz (release 1.5's RTL): $$line"; \
	  grep -E '^ +fail ' $$dir/bench.log | cut -c1-160; \
	  for check in $(FAULT_CHECKS); do \
	    name=$$(echo "$${check%%=*}" | tr '~' ' '); pattern=$$(echo "$${check#*=}" | tr '~' ' '); \
	    runs=$$(grep -l -e "$$pattern" $$dir/out/bench/run.*.log | sed 's|.*/run\.test=||; s|,.*||; s|\.log$$||' | tr '\n' ' '); \
	    if [ -z "$$runs" ]; then echo "  MISSED by the $$name check"; status=1; \
	    else echo "  caught by the $$name check: $$runs"; fi; \
	  done; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Residual frequency with noise
# ----------------------------------------------------------------------------

# A study, not a sign-off check: the bench's residual_noise run at draws 0
# to RESIDUAL_DRAWS-1, RESIDUAL_PER to a run since the sign-off command
# takes at most 12 runs, at four and at eight taps, with uniform noise of
# +-20 LSB and without noise, by the sign-off command's bench check at
# 137.5 MHz. scripts/residual_report.py tabulates the frequency words read
# (specification, section 3.5.5) and fails on a run that did not pass or
# a log that it cannot read.
RESIDUAL_DIR   ?= build/residual
RESIDUAL_DRAWS ?= 40
RESIDUAL_PER   ?= 4
RESIDUAL_NOISE := 20 0

residual-noise:
	@rm -rf $(RESIDUAL_DIR) && mkdir -p $(RESIDUAL_DIR)/rtl_8
	cp rtl/*.sv $(RESIDUAL_DIR)/rtl_8/
	$(TAPS_DEFAULT_8) $(RESIDUAL_DIR)/rtl_8/carrier_sync.sv
	@$(TAPS_FOUND_8) $(RESIDUAL_DIR)/rtl_8/carrier_sync.sv || { echo "residual-noise: no TAPS_PER_CYCLE default of 4 in rtl/carrier_sync.sv"; exit 1; }
	@status=0; tables=; for taps in 4 8; do for noise in $(RESIDUAL_NOISE); do \
	  dir=$(RESIDUAL_DIR)/$$taps/$$noise; mkdir -p $$dir; rtl=; [ $$taps = 8 ] && rtl=$(RESIDUAL_DIR)/rtl_8; \
	  python3 scripts/bench_config.py --draws residual_noise $(RESIDUAL_DRAWS) $(RESIDUAL_PER) "+noise_lsb=$$noise" 137500 signoff/carrier_sync.limits.toml $$dir $$rtl || exit 1; \
	  signoff run $$dir/config.toml --only design,bench --out $$dir/out -j $(BENCH_JOBS) > $$dir/bench.log 2>&1 || status=1; \
	  echo "$$taps taps, noise +-$$noise LSB: $$(grep -E '^(PASS|FAIL|ERROR) +bench' $$dir/bench.log)"; \
	  tables="$$tables $$taps=$$dir/out/bench"; \
	done; done; \
	python3 scripts/residual_report.py $(RESIDUAL_DRAWS) $$tables > $(RESIDUAL_DIR)/report.md || status=1; \
	cat $(RESIDUAL_DIR)/report.md; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run on the routed layout, then the project's own checks,
# which read that run's final netlist. With ECO set, the change is then
# built on that layout and signed off under its own configuration. Each
# part runs even when one before it fails.
SIGNOFF_OUT     ?= build/signoff/full
ECO_SIGNOFF_OUT ?= build/signoff/$(ECO)
ECO_CHECKS_DIR  ?= build/checks_$(ECO)
SIGNOFF_JOBS    ?= 8

signoff: $(GDS)
	@status=0; \
	signoff run signoff/carrier_sync.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	if [ -n "$(ECO)" ]; then $(MAKE) --no-print-directory signoff-eco || status=1; fi; \
	exit $$status

# The ECO's sign-off, own checks and equivalence alone, and for a change in
# metal alone the stages' timing held to its sign-off's
signoff-eco: $(ECO_GDS) $(ECO_NETLIST)
	@status=0; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  SOURCE_ROOT=$(ECO_SRC) || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	if [ "$(ECO_KIND)" = metal ]; then $(MAKE) --no-print-directory eco-timing-compare || status=1; fi; \
	exit $$status

# The kit's DRC deck with its extra rules, which a whole run leaves out at
# this size, on the GDS of the last layout; DRC_CONFIG=ECO takes the ECO's
# configuration and GDS.
DRC_CONFIG    ?= release
DRC_EXTRA_OUT ?= build/signoff/drc_extra$(if $(filter ECO,$(DRC_CONFIG)),_$(ECO))
DRC_TOML      := $(if $(filter ECO,$(DRC_CONFIG)),$(ECO_CONFIG),signoff/carrier_sync.toml)
DRC_NAME      := $(if $(filter ECO,$(DRC_CONFIG)),carrier_sync_$(ECO),carrier_sync)

drc-extra: $(if $(filter ECO,$(DRC_CONFIG)),$(ECO_GDS),$(GDS))
	@mkdir -p build
	{ echo 'name = "$(DRC_NAME)"'; sed -e 's/^extra_rules = false/extra_rules = true/' -e '/^name *= "carrier_sync/d' $(DRC_TOML); } > build/drc_extra.toml
	@grep -q '^extra_rules = true' build/drc_extra.toml || { echo "drc-extra: no extra_rules line to turn on"; exit 1; }
	signoff run build/drc_extra.toml --only drc --out $(DRC_EXTRA_OUT) -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

# Workload power of a sign-off run by unit and kind, the cells added after
# synthesis and the clock gates; BEFORE names a second sign-off run to set
# beside it.
BREAKDOWN_OUT       ?= $(FLOW_DIR)/power_breakdown.rst
BREAKDOWN_FAULT_DIR ?= $(FLOW_DIR)/power_breakdown_fault
BEFORE              ?=

power-breakdown:
	@test -n "$(RUN)" || { echo "power-breakdown: name the sign-off run, as RUN=\"run NNN\""; exit 1; }
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT) $(FLOW_DIR) $(BREAKDOWN_OUT) --label "$(RUN)" \
	  $(if $(BEFORE),--before $(BEFORE) --before-label "$(BEFORE_RUN)")

# The breakdown must fail on an instance table without its leakage column.
power-breakdown-fault:
	@rm -rf $(BREAKDOWN_FAULT_DIR) && mkdir -p $(BREAKDOWN_FAULT_DIR)/signoff/power
	@for item in $(abspath $(SIGNOFF_OUT))/*; do \
	  [ $$(basename $$item) = power ] || ln -s $$item $(BREAKDOWN_FAULT_DIR)/signoff/; done
	@for item in $(abspath $(SIGNOFF_OUT))/power/*; do \
	  [ $$(basename $$item) = instances.tsv ] || ln -s $$item $(BREAKDOWN_FAULT_DIR)/signoff/power/; done
	cut -f1-4,6 $(SIGNOFF_OUT)/power/instances.tsv > $(BREAKDOWN_FAULT_DIR)/signoff/power/instances.tsv
	@python3 scripts/power_breakdown.py $(BREAKDOWN_FAULT_DIR)/signoff $(FLOW_DIR) $(BREAKDOWN_FAULT_DIR)/breakdown.rst \
	  > $(BREAKDOWN_FAULT_DIR)/breakdown.log 2>&1; status=$$?; \
	  line=$$(grep -m1 "FAIL" $(BREAKDOWN_FAULT_DIR)/breakdown.log | cut -c1-160); \
	  if [ $$status -ne 1 ] || ! echo "$$line" | grep -q "columns of"; then \
	    cat $(BREAKDOWN_FAULT_DIR)/breakdown.log; echo "MISSED power-breakdown: exit $$status without leakage_w"; exit 1; fi; \
	  echo "caught power-breakdown (leakage_w removed): $$line"

# Ten worst setup paths after global placement, before any repair, and the
# setup repair cells of each stage by unit
setup-paths: $(FLOW_DIR)/place.odb
	$(call run_layout,flow/setup_paths.tcl,$(LOG_DIR)/setup_paths.log)

# ----------------------------------------------------------------------------
# Timing by mode after detailed placement
# ----------------------------------------------------------------------------

MODES := func mbist shift

$(FLOW_DIR)/reports/%.key: $(FLOW_DIR)/dplace.odb FORCE
	$(call content_key,$(FLOW_DIR)/dplace.odb $(LAYOUT_SCRIPTS) flow/report.tcl,$*)

$(FLOW_DIR)/reports/%.timing: $(FLOW_DIR)/reports/%.key
	$(call run_layout,flow/report.tcl,$(LOG_DIR)/report_$*.log)

reports: $(MODES:%=$(FLOW_DIR)/reports/%.timing)
	@grep -h "^mode" $^

$(FLOW_DIR)/reports/%.timing: MODE = $*

# Reset trees of the routed layout and their timing by mode. REPORT_DB and
# REPORT_SPEF_DIR (a sign-off run's parasitics folder) name another layout.
$(FLOW_DIR)/reports/reset_%.txt: $(or $(REPORT_DB),$(FLOW_DIR)/route.odb) flow/reset_report.tcl FORCE
	$(call run_layout,flow/reset_report.tcl,$(LOG_DIR)/reset_report_$*.log)

reset-report: $(MODES:%=$(FLOW_DIR)/reports/reset_%.txt)
	@cat $(if $(REPORT_DIR),$(MODES:%=$(REPORT_DIR)/reset_%.txt),$^)

$(FLOW_DIR)/reports/reset_%.txt: MODE = $*

# ----------------------------------------------------------------------------
# Timing reading after placement and after the tree
# ----------------------------------------------------------------------------

# Endpoints by class, the room around them and the worst paths, at
# the slow corner in each mode, after global placement, after detailed
# placement and its repair, and after the clock tree with propagated clocks.
# reading-150 reads the 150 MHz grade with the same reading of the 137.5
# MHz build beside it.
READING_DIR    := $(FLOW_DIR)/reading
READING_STAGES := place dplace cts
READING_CASES  := $(foreach stage,$(READING_STAGES),$(MODES:%=$(stage)_%))

$(READING_DIR)/%.key: $(FLOW_DIR)/cts.odb FORCE
	$(call content_key,$(FLOW_DIR)/$(firstword $(subst _, ,$*)).odb $(LAYOUT_SCRIPTS) flow/route_settings.tcl \
	  flow/reading.tcl,$*)

$(READING_DIR)/%.summary: $(READING_DIR)/%.key
	$(call run_layout,flow/reading.tcl,$(LOG_DIR)/reading_$*.log)

$(READING_DIR)/%.summary: export STAGE = $(firstword $(subst _, ,$*))
$(READING_DIR)/%.summary: MODE = $(lastword $(subst _, ,$*))

$(READING_DIR)/tables.txt: $(READING_CASES:%=$(READING_DIR)/%.summary) scripts/reading_tables.py
	python3 scripts/reading_tables.py $(READING_DIR) > $@.new
	mv $@.new $@

reading: $(READING_DIR)/tables.txt
	@cat $(READING_CASES:%=$(READING_DIR)/%.summary)

reading-150:
	$(MAKE) --no-print-directory reading GRADE=150
	$(MAKE) --no-print-directory reading GRADE=
	python3 scripts/reading_tables.py build/flow150/reading --compare build/flow/reading > build/flow150/reading/compare.txt
	@echo "reading-150: build/flow150/reading/tables.txt and compare.txt"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/dplace.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/dplace.def IMAGE=$@ \
	  openroad -no_init -exit flow/image.tcl > $(LOG_DIR)/image.log 2>&1 || { tail -20 $(LOG_DIR)/image.log; exit 1; }

$(FLOW_DIR)/routed.png: $(FLOW_DIR)/route.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/route.def IMAGE=$@ \
	  openroad -no_init -exit flow/image.tcl > $(LOG_DIR)/image_routed.log 2>&1 || { tail -20 $(LOG_DIR)/image_routed.log; exit 1; }

# Routed layout with the spare islands marked
$(FLOW_DIR)/spares.png: $(FLOW_DIR)/route.odb flow/eco_image.py
	awk '/^COMPONENTS/,/^END COMPONENTS/' $(FLOW_DIR)/route.def | awk '$$1 == "-" && $$2 ~ /^spare_/ { print $$2 }' \
	  > $(FLOW_DIR)/spare_cells.txt
	klayout -zz -r flow/eco_image.py -rd def_file=$(FLOW_DIR)/route.def -rd cells=$(FLOW_DIR)/spare_cells.txt \
	  -rd image=$@ > $(LOG_DIR)/image_spares.log 2>&1 || { tail -5 $(LOG_DIR)/image_spares.log; exit 1; }
	@cat $(LOG_DIR)/image_spares.log

image: $(FLOW_DIR)/placed.png
image-routed: $(FLOW_DIR)/routed.png
image-spares: $(FLOW_DIR)/spares.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Through global placement: every endpoint constrained in every mode, every
# constraint matching, macros legal and every supply pin on the grid
ci-flow: $(FLOW_DIR)/place.odb
	@for mode in $(MODES); do \
	  $(MAKE) --no-print-directory check-mode MODE=$$mode || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FLOW_DIR)/place.def

check-mode:
	$(call run_layout,flow/check.tcl,$(LOG_DIR)/check_$(MODE).log)
	@grep "^check" $(LOG_DIR)/check_$(MODE).log

equivalence: $(FLOW_DIR)/place.odb
	$(call run_equivalence,$(FLOW_DIR)/place.v,$(SYNTH_DIR)/stages)

early: $(FLOW_DIR)/place.odb
	signoff run signoff/carrier_sync.toml --early $(FLOW_DIR)/place.def

CHECK_DEF ?= $(FLOW_DIR)/dplace.def

check-floorplan:
	DEF=$(CHECK_DEF) FEED_POINTS=$(FLOW_DIR)/feed_points.toml openroad -no_init -exit scripts/check_floorplan.tcl

# The floorplan check must fail on a macro turned R180, on a moved feed
# point, on a spare island removed and on a spare flop joined to core_clk.
check-floorplan-fault: $(FLOW_DIR)/place.odb
	sed '/u_corr_buffer_0\.u_macro RM_IHPSG13/s/ N ;/ S ;/; /u_corr_buffer_0\.u_macro RM_IHPSG13/s/ N$$/ S/' \
	  $(FLOW_DIR)/place.def > $(FLOW_DIR)/fault_r180.def
	@if DEF=$(FLOW_DIR)/fault_r180.def openroad -no_init -exit scripts/check_floorplan.tcl > $(LOG_DIR)/fault_r180.log 2>&1; \
	  then echo "check-floorplan passed a macro turned R180"; exit 1; \
	  else grep "FAIL" $(LOG_DIR)/fault_r180.log; echo "check-floorplan caught the macro turned R180"; fi
	sed 's/2740.00, 726.00/2740.00, 736.00/' $(FLOW_DIR)/feed_points.toml > $(FLOW_DIR)/fault_feed_points.toml
	@if DEF=$(FLOW_DIR)/place.def FEED_POINTS=$(FLOW_DIR)/fault_feed_points.toml openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(LOG_DIR)/fault_feed.log 2>&1; then echo "check-floorplan passed a moved feed point"; exit 1; \
	  else grep "FAIL.*feed points" $(LOG_DIR)/fault_feed.log || exit 1; echo "check-floorplan caught the moved feed point"; fi
	awk '/^COMPONENTS/ { section = "c" } /^NETS/ { section = "n" } /^END (COMPONENTS|NETS)/ { section = "" } \
	  section == "c" && /^    - spare_0_/ { next } section == "n" && /^    - spare_0_low_/ { skip = 1 } \
	  skip { if (/;$$/) skip = 0; next } { print }' $(FLOW_DIR)/place.def > $(FLOW_DIR)/fault_island.def
	@if DEF=$(FLOW_DIR)/fault_island.def openroad -no_init -exit scripts/check_floorplan.tcl > $(LOG_DIR)/fault_island.log 2>&1; \
	  then echo "check-floorplan passed with island 0 removed"; exit 1; \
	  else grep "FAIL.*spares" $(LOG_DIR)/fault_island.log || exit 1; echo "check-floorplan caught island 0 removed"; fi
	sed -e 's/ ( spare_1_flop_0 CLK )//' -e 's/^\(    - core_clk ( PIN core_clk )\)/\1 ( spare_1_flop_0 CLK )/' \
	  $(FLOW_DIR)/place.def > $(FLOW_DIR)/fault_spare_clock.def
	@if DEF=$(FLOW_DIR)/fault_spare_clock.def openroad -no_init -exit scripts/check_floorplan.tcl > $(LOG_DIR)/fault_spare_clock.log 2>&1; \
	  then echo "check-floorplan passed a spare flop on core_clk"; exit 1; \
	  else grep "FAIL.*spare_1_flop_0 CLK" $(LOG_DIR)/fault_spare_clock.log || exit 1; echo "check-floorplan caught a spare flop on core_clk"; fi

# Checks of every landing: testbench, mutants, flow through global placement,
# equivalence, early sign-off and the floorplan check's own failure
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(SYNTH_DIR) $(LOG_DIR) $(FLOW_DIR)/reports $(FLOW_DIR)/reading $(FLOW_DIR)/equivalence
	rm -f $(FLOW_DIR)/*.key $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v \
	  $(GDS) $(FLOW_DIR)/placed.png $(FLOW_DIR)/routed.png $(FLOW_DIR)/feed_points.toml

FORCE:
