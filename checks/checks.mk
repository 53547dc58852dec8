# ----------------------------------------------------------------------------
# checks.mk
# Project checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------

# Included ahead of the main targets, so it leaves make's default goal alone.
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_DIR    ?= build/checks
CHECK_THREADS ?= 4

# Inputs: the full sign-off run, the routed layout that it judged, and its
# final netlist
SIGNOFF_OUT   ?= build/signoff/full
ROUTED_DEF    ?= $(SIGNOFF_OUT)/layout/final.def
FINAL_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v

# The RTL that the simulations build: the project's, or the patched copy of
# an ECO
SOURCE_ROOT ?= .

# The four-state simulator's command, FOUR_STATE_SIM, comes from the tool
# commands.

OWN_CHECKS := supply_em supply_em_balanced ir_drop_125 clock_trunk insertion_delay utilization_l scan_shift reset_x latency

.PHONY: own-checks own-checks-faults $(OWN_CHECKS) $(OWN_CHECKS:%=%-fault) power-results em-hot-stretches

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# One line each; a check that cannot run prints FAIL too.
own-checks:
	@mkdir -p $(CHECKS_DIR); failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -s $$check > $(CHECKS_DIR)/$$check.txt 2>&1; \
	  line=$$(grep -E "^(PASS|FAIL) $$check:" $(CHECKS_DIR)/$$check.txt | tail -1); \
	  case "$$line" in PASS*) ;; *) failed=$$((failed + 1)) ;; esac; \
	  echo "$${line:-FAIL $$check: no verdict, see $(CHECKS_DIR)/$$check.txt}"; \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]

# Each check must fail on its planted bad input with a finding, not by
# being unable to run (exit 1, not 2).
own-checks-faults:
	@mkdir -p $(CHECKS_DIR); missed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -s $$check-fault > $(CHECKS_DIR)/$$check-fault.txt 2>&1; \
	  line=$$(grep -E "^(caught|MISSED) $$check" $(CHECKS_DIR)/$$check-fault.txt | tail -1); \
	  case "$$line" in caught*) ;; *) missed=$$((missed + 1)) ;; esac; \
	  echo "$${line:-MISSED $$check: no verdict, see $(CHECKS_DIR)/$$check-fault.txt}"; \
	done; \
	echo "own-checks-faults: $$missed of $(words $(OWN_CHECKS)) bad inputs missed"; \
	[ $$missed -eq 0 ]

# $(1) check, $(2) command on the bad input, $(3) optional text that its
# FAIL line must hold, where the design itself fails the check
define expect_failure
	@mkdir -p $(CHECKS_DIR)/$(1)-fault
	@$(2) > $(CHECKS_DIR)/$(1)-fault/result.txt 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/$(1)-fault/result.txt; \
	  line=$$(grep -m1 '^FAIL' $(CHECKS_DIR)/$(1)-fault/result.txt); \
	  if [ $$status -ne 1 ]; then echo "MISSED $(1): exit $$status on the bad input"; exit 1; \
	  elif ! echo "$$line" | grep -qF -- "$(3)"; then echo "MISSED $(1): failed without naming $(3)"; exit 1; \
	  else echo "caught $(1): $$line"; fi
endef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

utilization_l:
	checks/utilization_l.sh $(ROUTED_DEF) $(CHECKS_DIR)/utilization_l

# five more macros in the core
utilization_l-fault:
	@mkdir -p $(CHECKS_DIR)/utilization_l-fault
	awk -f checks/faults/add_macros.awk $(ROUTED_DEF) > $(CHECKS_DIR)/utilization_l-fault/crowded.def
	$(call expect_failure,utilization_l,checks/utilization_l.sh $(CHECKS_DIR)/utilization_l-fault/crowded.def $(CHECKS_DIR)/utilization_l-fault/run)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

latency:
	THREADS=$(CHECK_THREADS) checks/latency.sh $(SOURCE_ROOT) $(CHECKS_DIR)/latency

# one more register stage on the FIFO write bus
latency-fault:
	@rm -rf $(CHECKS_DIR)/latency-fault && mkdir -p $(CHECKS_DIR)/latency-fault
	cp -r rtl $(CHECKS_DIR)/latency-fault/
	patch -s -p1 -d $(CHECKS_DIR)/latency-fault < checks/faults/latency_extra_stage.patch
	$(call expect_failure,latency,THREADS=$(CHECK_THREADS) checks/latency.sh $(CHECKS_DIR)/latency-fault $(CHECKS_DIR)/latency-fault/run)

reset_x:
	SIMULATE="$(FOUR_STATE_SIM)" checks/reset_x.sh $(SOURCE_ROOT) $(FINAL_NETLIST) $(CHECKS_DIR)/reset_x

# transmit carrier tags without reset, in the RTL
reset_x-fault:
	@rm -rf $(CHECKS_DIR)/reset_x-fault && mkdir -p $(CHECKS_DIR)/reset_x-fault
	cp -r rtl $(CHECKS_DIR)/reset_x-fault/
	patch -s -p1 -d $(CHECKS_DIR)/reset_x-fault < checks/faults/reset_x_tuser_reset.patch
	$(call expect_failure,reset_x,SIMULATE="$(FOUR_STATE_SIM)" checks/reset_x.sh $(CHECKS_DIR)/reset_x-fault none $(CHECKS_DIR)/reset_x-fault/run)

scan_shift:
	SIMULATE="$(FOUR_STATE_SIM)" checks/scan_shift.sh $(FINAL_NETLIST) $(CHECKS_DIR)/scan_shift

# one scan flop with its scan enable tied low
scan_shift-fault:
	@mkdir -p $(CHECKS_DIR)/scan_shift-fault
	awk -f checks/faults/cut_scan_enable.awk $(FINAL_NETLIST) > $(CHECKS_DIR)/scan_shift-fault/final.v
	$(call expect_failure,scan_shift,SIMULATE="$(FOUR_STATE_SIM)" checks/scan_shift.sh $(CHECKS_DIR)/scan_shift-fault/final.v $(CHECKS_DIR)/scan_shift-fault/run)

# ----------------------------------------------------------------------------
# Power integrity
# ----------------------------------------------------------------------------

# Technology LEF with the DC limits, and the LEFs the layout was made with
TECH_LEF    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
LAYOUT_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

supply_em:
	TECH_LEF=$(TECH_LEF) LAYOUT_LEFS="$(LAYOUT_LEFS)" checks/supply_em.sh $(ROUTED_DEF) $(SIGNOFF_OUT)/ir $(CHECKS_DIR)/supply_em

# 1 mA on one Metal1 segment of VDD, which the verdict must name
supply_em-fault: PLANTED = $(shell awk -F, '$$1 == "Metal1" && $$4 == "Metal1" { printf "(%.2f, %.2f)", ($$2 + $$5) / 2, ($$3 + $$6) / 2; exit }' $(SIGNOFF_OUT)/ir/VDD.current.csv 2> /dev/null)
supply_em-fault:
	@rm -rf $(CHECKS_DIR)/supply_em-fault && mkdir -p $(CHECKS_DIR)/supply_em-fault/ir
	awk -f checks/faults/overload_rail.awk $(SIGNOFF_OUT)/ir/VDD.current.csv > $(CHECKS_DIR)/supply_em-fault/ir/VDD.current.csv
	cp $(SIGNOFF_OUT)/ir/VSS.current.csv $(CHECKS_DIR)/supply_em-fault/ir/
	$(call expect_failure,supply_em,TECH_LEF=$(TECH_LEF) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  checks/supply_em.sh $(ROUTED_DEF) $(CHECKS_DIR)/supply_em-fault/ir $(CHECKS_DIR)/supply_em-fault/run,at $(PLANTED))

# The sign-off run's currents break Kirchhoff's current law only at the
# nodes where its solver ties in the cells' and macros' terminals, through
# branches that its current file leaves out. This check stands in for
# supply_em: it judges the run's own currents wherever they balance, bounds
# the Metal1 rails from the run's node voltages, or from the Via1 currents of
# their via stacks, and each cell's current, the cells' pin metal from their
# own current, and the macros' supply pins from the currents of the vias on
# them and the macro's own current. It fails above 0.8 of the limit, to
# which the grid is sized.
EM_BALANCED = EM_NAME=supply_em_balanced EM_RAILS=voltages EM_SOURCES="$(FEED_POINTS)" EM_BAR=0.8 \
              TECH_LEF=$(TECH_LEF) LAYOUT_LEFS="$(LAYOUT_LEFS)"

supply_em_balanced:
	$(EM_BALANCED) EM_POWERS=$(SIGNOFF_OUT)/power/instances.tsv \
	  checks/supply_em.sh $(ROUTED_DEF) $(SIGNOFF_OUT)/ir $(CHECKS_DIR)/supply_em_balanced

# Every current, drop and instance power three times the run's, then one
# Metal5 segment of VSS with 1 mA more than its nodes can pass on, and then
# 0.05 mA more on every Via1 segment of VDD at each Metal2 node that has two
# or more of them. The last keeps every node in balance and changes no
# voltage or power, so only the rail stretches bounded by their via stacks'
# currents can show it. Last, the solution scaled so that its worst figure
# comes to 0.9 of the limit, read from the first input's report, which only
# the bar of 0.8 fails.
supply_em_balanced-fault: FAULT_DIR = $(CHECKS_DIR)/supply_em_balanced-fault
supply_em_balanced-fault:
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/scaled $(FAULT_DIR)/unbalanced $(FAULT_DIR)/stacks $(FAULT_DIR)/near
	checks/faults/scale_solution.py 3 $(SIGNOFF_OUT) $(FAULT_DIR)/scaled
	$(call expect_failure,supply_em_balanced,$(EM_BALANCED) EM_POWERS=$(FAULT_DIR)/scaled/instances.tsv \
	  checks/supply_em.sh $(ROUTED_DEF) $(FAULT_DIR)/scaled $(FAULT_DIR)/scaled/run,over 35%)
	awk -F, 'BEGIN { OFS = "," } !done && $$1 == "Metal5" && $$4 == "Metal5" && $$7 > 1e-5 { $$7 = $$7 + 1e-3; done = 1 } 1' \
	  $(SIGNOFF_OUT)/ir/VSS.current.csv > $(FAULT_DIR)/unbalanced/VSS.current.csv
	cp $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/*.voltage.csv $(FAULT_DIR)/unbalanced/
	$(call expect_failure,supply_em_balanced,$(EM_BALANCED) EM_POWERS=$(SIGNOFF_OUT)/power/instances.tsv \
	  checks/supply_em.sh $(ROUTED_DEF) $(FAULT_DIR)/unbalanced $(FAULT_DIR)/unbalanced/run,out of balance)
	awk -F, 'BEGIN { OFS = "," } \
	  NR == FNR { if ($$1 == "Metal1" && $$4 == "Metal2") vias[$$5 "," $$6]++; next } \
	  FNR > 1 && $$1 == "Metal1" && $$4 == "Metal2" && vias[$$5 "," $$6] > 1 { $$7 = sprintf("%.4e", $$7 + 5e-5) } 1' \
	  $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VDD.current.csv > $(FAULT_DIR)/stacks/VDD.current.csv
	cp $(SIGNOFF_OUT)/ir/VSS.current.csv $(SIGNOFF_OUT)/ir/*.voltage.csv $(FAULT_DIR)/stacks/
	$(call expect_failure,supply_em_balanced,$(EM_BALANCED) EM_POWERS=$(SIGNOFF_OUT)/power/instances.tsv \
	  checks/supply_em.sh $(ROUTED_DEF) $(FAULT_DIR)/stacks $(FAULT_DIR)/stacks/run,end stack)
	factor=$$(awk '/ worst / { for (i = 1; i < NF; i++) if ($$i == "worst" && $$(i + 1) > top) top = $$(i + 1) } \
	  END { if (top > 0) printf "%.4f", 0.9 * 3 / top }' $(FAULT_DIR)/scaled/run/supply_em.txt); \
	  test -n "$$factor" && checks/faults/scale_solution.py $$factor $(SIGNOFF_OUT) $(FAULT_DIR)/near
	$(call expect_failure,supply_em_balanced,$(EM_BALANCED) EM_POWERS=$(FAULT_DIR)/near/instances.tsv \
	  checks/supply_em.sh $(ROUTED_DEF) $(FAULT_DIR)/near $(FAULT_DIR)/near/run,above 0.8)

# The layout tool's own solution of the same layout at the sign-off run's
# instance powers and the specification's feed points, judged by the same
# limits with each cell's pin metal from its current. It is a cross-check of
# the sign-off solution for the power-integrity tables, not a sign-off check.
supply_em_solved: SOLVE_DIR = $(CHECKS_DIR)/supply_em_solved/solve
supply_em_solved:
	@mkdir -p $(SOLVE_DIR)
	@$(MAKE) --no-print-directory -s grid-study STUDY_DEF=$(ROUTED_DEF) STUDY_POWERS=$(STUDY_POWERS) \
	  STUDY_DIR=$(SOLVE_DIR) > $(SOLVE_DIR)/solve.txt 2>&1 \
	  || { tail -5 $(SOLVE_DIR)/solve.txt; echo "FAIL supply_em_solved: cannot run: the grid solve failed"; exit 2; }
	EM_NAME=supply_em_solved EM_POWERS=$(STUDY_POWERS) TECH_LEF=$(TECH_LEF) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  checks/supply_em.sh $(ROUTED_DEF) $(SOLVE_DIR)/ir $(CHECKS_DIR)/supply_em_solved

supply_em_solved: STUDY_POWERS = $(SIGNOFF_OUT)/power/instances.tsv

# every instance at three times its power
supply_em_solved-fault: FAULT_DIR = $(CHECKS_DIR)/supply_em_solved-fault
supply_em_solved-fault:
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/solve
	awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 { $$NF = $$NF * 3 } 1' $(SIGNOFF_OUT)/power/instances.tsv > $(FAULT_DIR)/instances.tsv
	@$(MAKE) --no-print-directory -s grid-study STUDY_DEF=$(ROUTED_DEF) STUDY_POWERS=$(FAULT_DIR)/instances.tsv \
	  STUDY_DIR=$(FAULT_DIR)/solve > $(FAULT_DIR)/solve/solve.txt 2>&1 || { tail -5 $(FAULT_DIR)/solve/solve.txt; exit 1; }
	$(call expect_failure,supply_em_solved,EM_NAME=supply_em_solved EM_POWERS=$(FAULT_DIR)/instances.tsv \
	  TECH_LEF=$(TECH_LEF) LAYOUT_LEFS="$(LAYOUT_LEFS)" checks/supply_em.sh $(ROUTED_DEF) $(FAULT_DIR)/solve/ir $(FAULT_DIR)/run,over 35%)

ir_drop_125:
	checks/ir_drop_125.py $(SIGNOFF_OUT)/report.json

# a report with 1.7% of drop on VDD
ir_drop_125-fault:
	@mkdir -p $(CHECKS_DIR)/ir_drop_125-fault
	checks/faults/raise_drop.py $(SIGNOFF_OUT)/report.json $(CHECKS_DIR)/ir_drop_125-fault/report.json
	$(call expect_failure,ir_drop_125,checks/ir_drop_125.py $(CHECKS_DIR)/ir_drop_125-fault/report.json)

# Rail stretches above 0.8 of the supply EM limit in a sign-off run, from
# supply_em_balanced on it, which the spare cells keep clear of. RUN names
# the run in the file's header.
em-hot-stretches:
	@test -n "$(RUN)" || { echo "em-hot-stretches: name the sign-off run, as RUN=\"run NNN\""; exit 1; }
	@if [ ! -s $(CHECKS_DIR)/supply_em_balanced/rails.csv ] \
	  || [ $(SIGNOFF_OUT)/ir/VSS.current.csv -nt $(CHECKS_DIR)/supply_em_balanced/rails.csv ]; then \
	  $(MAKE) --no-print-directory -s supply_em_balanced; fi; true
	$${PYTHON_EXE:-python3} scripts/em_hot_stretches.py --signoff $(SIGNOFF_OUT) \
	  --rails $(CHECKS_DIR)/supply_em_balanced/rails.csv --run "$(RUN)" --out flow/em_hot_stretches.txt
	@cat flow/em_hot_stretches.txt

# Tables and maps of the power integrity section, from the sign-off run and
# the own checks on it. A check runs here when its output is missing, older
# than the run or without a finding. The supply EM of record comes from
# supply_em_balanced, and supply_em (the raw sign-off currents) and
# supply_em_solved (the layout tool's own solution) are set beside it. The
# segments near the EM limit are counted by supply_em_balanced once more
# against a copy of the technology LEF with every DC limit scaled by 0.8. RUN
# and COMMIT name the run in every figure.
power-results: NEAR = $(CHECKS_DIR)/supply_em_balanced_near
power-results:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "power-results: name the sign-off run, as RUN=\"run NNN\" COMMIT=HASH"; exit 1; }
	@for file in report.json activity/run.log power/instances.tsv ir/VDD.current.csv ir/VSS.current.csv \
	  ir/VDD.voltage.csv ir/VSS.voltage.csv; do \
	  test -s $(SIGNOFF_OUT)/$$file || { echo "power-results: no $(SIGNOFF_OUT)/$$file"; exit 1; }; \
	done
	@test -s $(ROUTED_DEF) || { echo "power-results: no $(ROUTED_DEF)"; exit 1; }
	@mkdir -p $(NEAR)
	@for check in supply_em supply_em_balanced supply_em_solved; do \
	  log=$(CHECKS_DIR)/$$check/supply_em.log; \
	  if ! grep -qsE "^(PASS $$check: worst|FAIL $$check: )" $$log || [ $(SIGNOFF_OUT)/report.json -nt $$log ]; then \
	    $(MAKE) --no-print-directory -s $$check; \
	  fi; \
	done; true
	@if ! grep -qsE "^(PASS|FAIL) ir_drop_125: (at|over)" $(CHECKS_DIR)/ir_drop_125.txt \
	  || [ $(SIGNOFF_OUT)/report.json -nt $(CHECKS_DIR)/ir_drop_125.txt ]; then \
	  $(MAKE) --no-print-directory -s ir_drop_125 > $(CHECKS_DIR)/ir_drop_125.txt 2>&1; cat $(CHECKS_DIR)/ir_drop_125.txt; \
	fi; true
	@if ! grep -qsE "^(PASS supply_em_balanced: worst|FAIL supply_em_balanced: )" $(NEAR)/supply_em.log \
	  || [ $(CHECKS_DIR)/supply_em_balanced/supply_em.log -nt $(NEAR)/supply_em.log ]; then \
	  awk '/DCCURRENTDENSITY[ \t]+AVERAGE/ { sub(/AVERAGE[ \t]+[0-9.eE+-]+/, "AVERAGE " $$3 * 0.8) } 1' $(TECH_LEF) \
	    > $(NEAR)/tech_near.lef; \
	  $(EM_BALANCED) EM_BAR=1 TECH_LEF=$(NEAR)/tech_near.lef EM_POWERS=$(SIGNOFF_OUT)/power/instances.tsv \
	    checks/supply_em.sh $(ROUTED_DEF) $(SIGNOFF_OUT)/ir $(NEAR) > $(NEAR)/result.txt 2>&1; \
	fi; true
	$${PYTHON_EXE:-python3} scripts/power_results.py --signoff $(SIGNOFF_OUT) --checks $(CHECKS_DIR) \
	  --def $(ROUTED_DEF) --lefs "$(LAYOUT_LEFS)" --config signoff/carrier_sync.toml --run "$(RUN)" \
	  --commit "$(COMMIT)" --tables doc/power_integrity_tables.rst --images doc/images

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock_trunk:
	@mkdir -p $(CHECKS_DIR)
	DEF=$(ROUTED_DEF) timeout 1200 openroad -no_init -exit checks/clock_trunk.tcl > $(CHECKS_DIR)/clock_trunk.log 2>&1; \
	  status=$$?; grep -E "^(trunk|fault|note)" $(CHECKS_DIR)/clock_trunk.log | head -20; \
	  grep -E "^(PASS|FAIL) clock_trunk" $(CHECKS_DIR)/clock_trunk.log || echo "FAIL clock_trunk: cannot run: no verdict (exit $$status)"; \
	  exit $$status

# one trunk net without its rule
clock_trunk-fault:
	@mkdir -p $(CHECKS_DIR)/clock_trunk-fault
	awk -f checks/faults/drop_trunk_rule.awk $(ROUTED_DEF) > $(CHECKS_DIR)/clock_trunk-fault/route.def
	$(call expect_failure,clock_trunk,DEF=$(CHECKS_DIR)/clock_trunk-fault/route.def timeout 1200 openroad -no_init -exit checks/clock_trunk.tcl)

insertion_delay:
	@mkdir -p $(CHECKS_DIR)
	DEF=$(ROUTED_DEF) SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SDC=constraints/func.sdc \
	  timeout 1800 openroad -no_init -threads $(CHECK_THREADS) -exit checks/insertion_delay.tcl > $(CHECKS_DIR)/insertion_delay.log 2>&1; \
	  status=$$?; grep -E "^(core_clk|apb_clk|note)" $(CHECKS_DIR)/insertion_delay.log; \
	  grep -E "^(PASS|FAIL) insertion_delay" $(CHECKS_DIR)/insertion_delay.log || echo "FAIL insertion_delay: cannot run: no verdict (exit $$status)"; \
	  exit $$status

# forty times the resistance on every clock net
insertion_delay-fault:
	@mkdir -p $(CHECKS_DIR)/insertion_delay-fault
	checks/faults/slow_clock_wires.py $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(CHECKS_DIR)/insertion_delay-fault/slow.spef
	$(call expect_failure,insertion_delay,DEF=$(ROUTED_DEF) SPEF=$(CHECKS_DIR)/insertion_delay-fault/slow.spef SDC=constraints/func.sdc \
	  timeout 1800 openroad -no_init -threads $(CHECK_THREADS) -exit checks/insertion_delay.tcl)

.DEFAULT_GOAL := $(checks_default_goal)
