# ----------------------------------------------------------------------------
# checks.mk
# Project checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------

# Included ahead of the main targets, so it leaves make's default goal alone.
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_DIR    := build/checks
CHECK_THREADS ?= 4

# Inputs: the full sign-off run, the routed layout that it judged, and its
# final netlist
SIGNOFF_OUT   ?= build/signoff/full
ROUTED_DEF    ?= $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/carrier_sync.toml", "rb"))["files"]["def"])' 2> /dev/null)
FINAL_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v

# The four-state simulator's command belongs with the other tool commands.
FOUR_STATE_SIM ?= poppy sim -nospecify --seed 1 --threads $(CHECK_THREADS)

OWN_CHECKS := supply_em ir_drop_125 clock_trunk insertion_delay utilization_l scan_shift reset_x latency

.PHONY: own-checks own-checks-faults $(OWN_CHECKS) $(OWN_CHECKS:%=%-fault)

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

# $(1) check, $(2) command on the bad input
define expect_failure
	@mkdir -p $(CHECKS_DIR)/$(1)-fault
	@$(2) > $(CHECKS_DIR)/$(1)-fault/result.txt 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/$(1)-fault/result.txt; \
	  if [ $$status -eq 1 ]; then echo "caught $(1): $$(grep -m1 '^FAIL' $(CHECKS_DIR)/$(1)-fault/result.txt)"; \
	  else echo "MISSED $(1): exit $$status on the bad input"; exit 1; fi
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
	THREADS=$(CHECK_THREADS) checks/latency.sh . $(CHECKS_DIR)/latency

# one more register stage on the FIFO write bus
latency-fault:
	@rm -rf $(CHECKS_DIR)/latency-fault && mkdir -p $(CHECKS_DIR)/latency-fault
	cp -r rtl $(CHECKS_DIR)/latency-fault/
	patch -s -p1 -d $(CHECKS_DIR)/latency-fault < checks/faults/latency_extra_stage.patch
	$(call expect_failure,latency,THREADS=$(CHECK_THREADS) checks/latency.sh $(CHECKS_DIR)/latency-fault $(CHECKS_DIR)/latency-fault/run)

reset_x:
	SIMULATE="$(FOUR_STATE_SIM)" checks/reset_x.sh . $(FINAL_NETLIST) $(CHECKS_DIR)/reset_x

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

.DEFAULT_GOAL := $(checks_default_goal)
