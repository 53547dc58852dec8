# ----------------------------------------------------------------------------
# eco.mk
# Tool commands of the functional ECO
# ----------------------------------------------------------------------------

# $(1) output folder, $(2) the patched RTL files
define run_eco_synthesis
	@mkdir -p $(1)
	$(SYNTHESIS) tools/synth.tcl $(1) $(TAPS) $(THREADS) constraints/func.sdc $(2) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
endef

# $(1) stage script, $(2) log; the scripts read FLOW_DIR as the ECO's folder
# and START_DB as the start's routed database
define run_eco_layout
	@mkdir -p $(dir $(2))
	FLOW_DIR=$(ECO_DIR) THREADS=$(THREADS) ECO=$(ECO) START_DB=$(ECO_START_DB) PATCH=$(ECO_DIR)/patch.tcl \
	  $(LAYOUT) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# $(1) netlist, $(2) stages folder of its synthesis, $(3) the patched RTL
# files; as run_equivalence, in the ECO's folder
ECO_EQUIV_DIR = $(realpath $(ECO_DIR))/equivalence

define run_eco_equivalence
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/inputs
	$(SYNTHESIS) ref --top carrier_sync -G TAPS_PER_CYCLE=$(TAPS) \
	  --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out --findings $(ECO_EQUIV_DIR)/findings.txt \
	  -o $(ECO_EQUIV_DIR)/inputs/reference.v $(3) > $(ECO_EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(ECO_EQUIV_DIR)/reference.log; exit 1; }
	sed -e 's/^\( *\)output *\[7:0\] *scan_out;/\1wire [7:0] scan_out;/' -e '1,/;/s/\bscan_out *,//' $(1) > $(ECO_EQUIV_DIR)/inputs/netlist.v
	cp $(CELL_LIB) $(ECO_EQUIV_DIR)/inputs/cells.lib
	cp $(SRAM_LIB) $(ECO_EQUIV_DIR)/inputs/sram.lib
	cp -r $(2) $(ECO_EQUIV_DIR)/inputs/stages
	cp tools/equivalence.yaml $(ECO_EQUIV_DIR)/job.yaml
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(ECO_EQUIV_DIR)/findings.txt; then \
	  sed -i 's/^golden_x: free/golden_x: dont_care/' $(ECO_EQUIV_DIR)/job.yaml; \
	  echo "note: the RTL holds x or undriven values ($(ECO_EQUIV_DIR)/findings.txt), so an x of the reference lets any value pass"; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(ECO_EQUIV_DIR)/findings.txt; fi
	cd $(ECO_EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	  || { tail -30 equivalence.log; exit 1; }
	@tail -5 $(ECO_EQUIV_DIR)/equivalence.log
endef

# $(1) output folder, $(2) the patch module's file, $(3) its top; only the
# spare islands' kinds may be used, the flop as sg13g2_dfrbp_1, the scan
# twin of the spare flop
SPARE_KINDS := sg13g2_dfrbp_1 sg13g2_a22oi_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 \
               sg13g2_buf_2 sg13g2_xor2_1 sg13g2_o21ai_1 sg13g2_a21oi_1

define run_spare_synthesis
	@mkdir -p $(1)
	grep -o '^ *cell *( *"*sg13g2_[a-z0-9_]*' $(CELL_LIB) | sed 's/.*( *"*//' | sort -u \
	  | grep -v -x -F $(SPARE_KINDS:%=-e %) > $(1)/dont_use.txt
	$(SYNTHESIS) --top $(3) --lib $(CELL_LIB) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --threads 1 --same-polarity $$(sed 's/^/--dont-use /' $(1)/dont_use.txt) -o $(1)/patch.v $(2) \
	  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(1)/synth.log
endef

# $(1) step, $(2) corner (slow or fast), $(3) mode, $(4) database, $(5)
# parasitics, $(6) list of nets or pins, $(7) report
define run_eco_timing
	@mkdir -p $(ECO_DIR)/logs
	CORNER=$(2) ECO_MODE=$(3) ECO_TIMING_STEP=$(1) ECO_DB=$(4) ECO_SPEF=$(5) ECO_NETS=$(6) ECO_OUT=$(7) \
	  FLOW_DIR=$(ECO_DIR) THREADS=$(THREADS) $(LAYOUT) -exit flow/eco_timing.tcl > $(ECO_DIR)/logs/timing_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/timing_$(1)_$(2)_$(3).log; exit 1; }
	@grep '^eco: least' $(ECO_DIR)/logs/timing_$(1)_$(2)_$(3).log
endef

# A stage script's command line, for recipes that run it in a loop
ECO_LAYOUT = FLOW_DIR=$(ECO_DIR) THREADS=$(THREADS) ECO=$(ECO) START_DB=$(ECO_START_DB) $(LAYOUT) -exit
