# ----------------------------------------------------------------------------
# tools.mk
# Tool commands of the make flow
# ----------------------------------------------------------------------------

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
EQUIVALENCE := eqcheck

# The four-state simulator of the project's own reset and scan checks
FOUR_STATE_SIM ?= poppy sim -nospecify --seed 1 --threads $(CHECK_THREADS)

# Every command that the build and its checks call
REQUIRED_TOOLS := gatesyn laypnr poppy eqcheck signoff verilator openroad klayout

.PHONY: check-tools
check-tools:
	@missing=0; for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; exit $$missing

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) output folder; the netlist is $(1)/carrier_sync.v. The constraints
# go as one word, the speed grade's file ahead of the mode's.
define run_synthesis
	@mkdir -p $(1)
	$(SYNTHESIS) tools/synth.tcl $(1) $(TAPS) $(THREADS) "$(strip $(SYNTH_SDC))" $(RTL) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(1) stage script, $(2) log; the scripts read FLOW_DIR, THREADS, NETLIST
# and the speed grade's constraints, GRADE_SDC
define run_layout
	@mkdir -p $(dir $(2))
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST=$(NETLIST) MODE=$(MODE) GRADE_SDC=$(GRADE_SDC) \
	  $(LAYOUT) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The check runs in a real folder with its inputs one folder below. The
# reference drops the scan outputs, which the RTL ties low, and so does a
# copy of the netlist; scan_en is held low, so scan is proved off. Where the
# reference's findings name x (an array read past its end, say), the job
# takes such an x as free, and the note says so.
EQUIV_DIR := $(realpath $(dir $(FLOW_DIR)))/$(notdir $(FLOW_DIR))/equivalence

# $(1) netlist, $(2) stages folder of its synthesis
define run_equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTHESIS) ref --top carrier_sync -G TAPS_PER_CYCLE=$(TAPS) \
	  --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt \
	  -o $(EQUIV_DIR)/inputs/reference.v $(RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	sed -e 's/^\( *\)output *\[7:0\] *scan_out;/\1wire [7:0] scan_out;/' -e '1,/;/s/\bscan_out *,//' $(1) > $(EQUIV_DIR)/inputs/netlist.v
	cp $(CELL_LIB) $(EQUIV_DIR)/inputs/cells.lib
	cp $(SRAM_LIB) $(EQUIV_DIR)/inputs/sram.lib
	cp -r $(2) $(EQUIV_DIR)/inputs/stages
	cp tools/equivalence.yaml $(EQUIV_DIR)/job.yaml
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/findings.txt; then \
	  sed -i 's/^golden_x: free/golden_x: dont_care/' $(EQUIV_DIR)/job.yaml; \
	  echo "note: the RTL holds x or undriven values ($(EQUIV_DIR)/findings.txt), so an x of the reference lets any value pass"; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/findings.txt; fi
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	  || { tail -30 equivalence.log; exit 1; }
	@tail -5 $(EQUIV_DIR)/equivalence.log
endef
