# timing reports of the stall group and the clock trees
# The database is read where it stands and is never a prerequisite, so that a report never
# starts a flow stage. REPORT_SPEF=none times on wires estimated from placement.
REPORT_DB ?= $(FLOW)/final.odb
REPORT_SPEF ?=
REPORT_DIR := build/reports
REPORT_TIMEOUT ?= 3600
report_rc := $(REPORT_DIR)/$(basename $(notdir $(REPORT_DB)))
REPORT_SPEF_SLOW ?= $(report_rc)_slow.spef
REPORT_SPEF_FAST ?= $(report_rc)_fast.spef

ifeq ($(REPORT_SPEF),none)
report_spef_slow := none
report_spef_fast := none
report_parasitics :=
else
report_spef_slow := $(REPORT_SPEF_SLOW)
report_spef_fast := $(REPORT_SPEF_FAST)
report_parasitics := $(REPORT_SPEF_SLOW) $(REPORT_SPEF_FAST)
endif

report_session = REPORT_CORNER=$(2) REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(report_spef_$(2)) REPORT_DIR=$(REPORT_DIR) \
    timeout $(REPORT_TIMEOUT) $(OPENROAD) scripts/$(1).tcl > $(REPORT_DIR)/$(1)_$(2).log 2>&1 \
    || { grep -v INFO $(REPORT_DIR)/$(1)_$(2).log | tail -20; exit 1; }

# extraction at sign-off's rc corners, once for each database
$(report_rc).sha: FORCE
	@mkdir -p $(@D)
	@test -f $(REPORT_DB) || { echo "no database $(REPORT_DB)"; exit 1; }
	@sha256sum $(REPORT_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(report_rc)_slow.spef $(report_rc)_fast.spef &: $(report_rc).sha scripts/extract_spef.tcl flow/settings.tcl
	REPORT_DB=$(REPORT_DB) REPORT_RC=$(report_rc) timeout $(REPORT_TIMEOUT) $(OPENROAD) scripts/extract_spef.tcl \
	    > $(report_rc)_extract.log 2>&1 || { grep -v INFO $(report_rc)_extract.log | tail -20; exit 1; }

.PHONY: stall-report clock-report stall-report-test clock-report-test
stall-report: $(report_parasitics)
	@mkdir -p $(REPORT_DIR)
	$(call report_session,report_stall,slow)
	$(call report_session,report_stall,fast)
	@grep -h -E "^(estimated )?stall (slow|fast) (net|source|targets|setup_wns_ns|hold_wns_ns) " \
	    $(REPORT_DIR)/report_stall_slow.log $(REPORT_DIR)/report_stall_fast.log
	@grep -E "^(estimated )?stall slow gate " $(REPORT_DIR)/report_stall_slow.log | sed -n 1,10p
	@echo "every clock gate and the worst paths: $(REPORT_DIR)/stall_slow.txt $(REPORT_DIR)/stall_fast.txt"

clock-report: $(report_parasitics)
	@mkdir -p $(REPORT_DIR)
	$(call report_session,report_clocks,slow)
	$(call report_session,report_clocks,fast)
	@grep -h -E "^(estimated )?(clocks|ports) " $(REPORT_DIR)/report_clocks_slow.log $(REPORT_DIR)/report_clocks_fast.log

# each report on bad inputs: a session that must fail, and the line that names the fault
report_test = if REPORT_CORNER=$(2) REPORT_DB=$(3) REPORT_SPEF=$(4) REPORT_DIR=$(REPORT_DIR)/$(1)_test $(5) \
    timeout $(REPORT_TIMEOUT) $(OPENROAD) scripts/$(1).tcl > $(REPORT_DIR)/$(1)_test/$(6).log 2>&1; \
    then echo "$(1) passed on $(6)"; exit 1; fi; \
    grep -q "$(7)" $(REPORT_DIR)/$(1)_test/$(6).log || { echo "$(1) on $(6) failed without: $(7)"; exit 1; }; \
    echo "$(1) fails on $(6): $(7)"

report_test_setup = rm -rf $(REPORT_DIR)/$(1)_test; mkdir -p $(REPORT_DIR)/$(1)_test; \
    test -f $(REPORT_DB) || { echo "no database $(REPORT_DB)"; exit 1; }; \
    head -c 1000000 $(REPORT_DB) > $(REPORT_DIR)/$(1)_test/damaged.odb

stall-report-test:
	@$(call report_test_setup,report_stall)
	@$(call report_test,report_stall,slow,$(REPORT_DB),$(REPORT_DIR)/report_stall_test/missing.spef,,missing_spef,no SPEF for the slow corner)
	@$(call report_test,report_stall,slow,$(REPORT_DIR)/report_stall_test/damaged.odb,none,,damaged_database,is invalid)
	@$(call report_test,report_stall,slow,$(REPORT_DB),none,REPORT_DAMAGE=tests/cases/stall_damage_enable.tcl,cut_enable,no stall source register)
	@$(call report_test,report_stall,slow,$(REPORT_DB),none,REPORT_DAMAGE=tests/cases/stall_damage_group.tcl,empty_group,the stall group holds no setup path)

clock-report-test:
	@$(call report_test_setup,report_clocks)
	@$(call report_test,report_clocks,fast,$(REPORT_DB),$(REPORT_DIR)/report_clocks_test/missing.spef,,missing_spef,no SPEF for the fast corner)
	@$(call report_test,report_clocks,slow,$(REPORT_DIR)/report_clocks_test/damaged.odb,none,,damaged_database,is invalid)
	@$(call report_test,report_clocks,slow,$(REPORT_DB),none,REPORT_DAMAGE=tests/cases/clock_damage.tcl,cut_clock,apb_clk reaches no register)
