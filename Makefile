SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

# The standard cells' Liberty files come from the flow's platform under $FLOW_HOME, every other kit
# view from $PDK_ROOT (scripts/check_env --list names each file). A missing variable or file stops
# make here with one line naming the variable, before any target runs.
ENV_PROBLEM := $(shell scripts/check_env || echo "scripts/check_env did not run")
ifneq ($(ENV_PROBLEM),)
$(error $(ENV_PROBLEM))
endif

# checks

.PHONY: xcheck
xcheck:
	scripts/xcheck

PYTHON ?= python3
PYTHON_EXE ?= python3
export PYTHON_EXE
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
SIGNOFF ?= signoff
LANES ?=

# rtl list, shared with sign-off through design.json
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INC = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))')

# content stamps
# A stamp is rewritten only when its file's hash changes, so a stage reruns on a change of
# content and never on a timestamp alone.
STAMPS := build/flow/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/lanes.txt: FORCE
	@mkdir -p $(@D)
	@echo $(LANES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# physical flow
FLOW := build/flow
LOGS := $(FLOW)/logs
FLOW_COMMON := flow/settings.tcl flow/common.tcl
SDC_FILES := constraints/prd_flow.sdc constraints/prd_common.sdc

.PHONY: synth floorplan pdn place cts route eco finish flow
synth: $(FLOW)/prd_synth.v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/place.odb
cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb
finish: $(FLOW)/final.gds
flow: finish

$(FLOW)/prd_synth.v: $(call stamp,design.json $(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/prd.abc) $(STAMPS)/lanes.txt
	@mkdir -p $(LOGS)
	PRD_RTL="$(RTL_FILES)" PRD_INC="$(RTL_INC)" LANES=$(LANES) $(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 \
	    || { tail -20 $(LOGS)/synth.log; exit 1; }
	@cat $(FLOW)/reports/synth_cells.txt

$(FLOW)/floorplan.odb: $(call stamp,$(FLOW)/prd_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES))
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@cat $(FLOW)/reports/floorplan.txt

$(FLOW)/pdn.odb: $(call stamp,$(FLOW)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON))
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || { tail -20 $(LOGS)/pdn.log; exit 1; }

$(FLOW)/place.odb: $(call stamp,$(FLOW)/pdn.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON) $(SDC_FILES))
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	@cat $(FLOW)/reports/place_summary.txt

$(FLOW)/cts.odb: $(call stamp,$(FLOW)/place.odb flow/cts.tcl $(FLOW_COMMON) $(SDC_FILES))
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	@cat $(FLOW)/reports/cts_summary.txt

$(FLOW)/route.odb: $(call stamp,$(FLOW)/cts.odb flow/route.tcl $(FLOW_COMMON) $(SDC_FILES))
	$(OPENROAD) flow/route.tcl > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }

# repairs on the extracted wires of the routed database, then the touched nets routed again
$(FLOW)/eco.odb: $(call stamp,$(FLOW)/route.odb flow/eco_extract.tcl flow/eco.tcl $(FLOW_COMMON) $(SDC_FILES))
	$(OPENROAD) flow/eco_extract.tcl > $(LOGS)/eco_extract.log 2>&1 || { tail -20 $(LOGS)/eco_extract.log; exit 1; }
	$(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -20 $(LOGS)/eco.log; exit 1; }
	@cat $(FLOW)/reports/eco_before_summary.txt $(FLOW)/reports/eco_summary.txt

$(FLOW)/final.gds: $(call stamp,$(FLOW)/eco.odb flow/finish.tcl flow/def2gds.py $(FLOW_COMMON) $(SDC_FILES))
	$(OPENROAD) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || { tail -20 $(LOGS)/finish.log; exit 1; }

# static drop estimate for sizing the straps; sign-off judges the drop with the workload's activity
.PHONY: ir
ir: $(FLOW)/place.odb
	$(OPENROAD) flow/ir.tcl > $(LOGS)/ir.log 2>&1 || { tail -20 $(LOGS)/ir.log; exit 1; }
	@grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(LOGS)/ir.log

# floorplan and scan checks
.PHONY: check-floorplan check-floorplan-test
check-floorplan: $(FLOW)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
	    || { cat $(LOGS)/check_floorplan.log | grep -v INFO; exit 1; }
	@grep -E "^(PASS|FAIL|CHECK)" $(LOGS)/check_floorplan.log

check-floorplan-test: $(FLOW)/place.odb
	if PRD_DAMAGE=tests/cases/floorplan_damage.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_test.log 2>&1; then echo "the damaged floorplan passed"; exit 1; fi
	for check in macro_orientation pin_sides keepouts scan_chains routing_layers; do \
	    grep -q "^FAIL $$check " $(LOGS)/check_floorplan_test.log || { echo "damage to $$check not found"; exit 1; }; \
	done
	@grep "^FAIL" $(LOGS)/check_floorplan_test.log

# scan shift simulation
SCAN_DB ?=

.PHONY: scan-shift scan-shift-test
scan-shift: $(FLOW)/place.odb
	scripts/scan_shift $(SCAN_DB)

scan-shift-test: $(FLOW)/place.odb
	@mkdir -p build/scan
	if scripts/scan_shift --damage tests/cases/scan_damage.tcl --work build/scan/damage $(SCAN_DB) \
	    > build/scan/damage.log 2>&1; then echo "the damaged chains passed"; exit 1; fi
	for failure in "shift 0 X on" "end 0 " "length 1 " "shift 2 .* inverted" "trace 3 " "shift 3 X on"; do \
	    grep -q "^FAIL $$failure" build/scan/damage.log || { echo "damage not found: $$failure"; exit 1; }; \
	done
	@grep "^FAIL" build/scan/damage.log

# the kit's antenna rule on 1.1's GDS, read strictly: a driver or diode counts only from the metal
# step at which it joins, and the metal and gates inside the SRAMs count (scripts/antenna_strict).
# Sign-off's antenna check, check_antennas on the database, sees neither. About half an hour.
ANTENNA_THREADS ?= 4

.PHONY: antenna-strict
antenna-strict:
	@mkdir -p build/antenna
	scripts/antenna_strict $(FLOW)/final.gds --work build/antenna --threads $(ANTENNA_THREADS) | tee build/antenna/antenna.txt

# the strict antenna check on small layouts (tests/antenna/make_cases.py): a gate on a large plate
# fails, with a diode joined on Metal1 it passes, with the diode joined only through Metal2 it still
# fails, and a report that lacks a rule fails
.PHONY: antenna-strict-test
antenna-strict-test:
	rm -rf build/antenna_test
	$(PYTHON_EXE) tests/antenna/make_cases.py build/antenna_test
	scripts/antenna_strict build/antenna_test/diode.gds --top T --work build/antenna_test/diode --threads 2 \
	    > build/antenna_test/diode.log || { cat build/antenna_test/diode.log; echo "the diode case failed"; exit 1; }
	for case in gate late; do \
	    if scripts/antenna_strict build/antenna_test/$$case.gds --top T --work build/antenna_test/$$case --threads 2 \
	        > build/antenna_test/$$case.log; then echo "the $$case case passed"; exit 1; fi; \
	    grep -q "^gate at .* in u_gate (sg13g2_inv_1): Ant.b_Metal1 [0-9]" build/antenna_test/$$case.log \
	        || { cat build/antenna_test/$$case.log; echo "the $$case case does not name the gate's cell and ratio"; exit 1; }; \
	done
	sed '/<name>Ant.g<\/name>/d' build/antenna_test/diode/antenna.lyrdb > build/antenna_test/no_rule.lyrdb
	if scripts/antenna_strict build/antenna_test/diode.gds --top T --work build/antenna_test/no_rule \
	    --report build/antenna_test/no_rule.lyrdb > build/antenna_test/no_rule.log; then echo "a report without Ant.g passed"; exit 1; fi
	grep -q "lacks the rules Ant.g" build/antenna_test/no_rule.log
	@grep -h -E "^(gate at|antenna-strict|FAIL report)" build/antenna_test/*.log

# sign-off
.PHONY: early
early: $(FLOW)/place.odb
	$(SIGNOFF) run signoff/prd.toml --early $(FLOW)/place.odb

# full sign-off from a clean checkout: the flow to 1.1's GDS, the
# project's own checks (floorplan targets on the placed database, scan shift through every chain
# of the newest database, the four-state check, the stall and clock reports), 1.1's hand-off
# views and every check of signoff in both modes for prd, beside them the eight ECOs in turn
# (their log in build/eco8/eco_make.log), and then ECO 8's own checks, views, sign-off and the
# strict antenna check of its GDS, which are release 1.9's, and then make signoff-earlier. prd and
# prd_eco8 record their figures in runs/signoff.csv. One sign-off at -j 8 took up to 23 GB in R16
# (prd), beside the ECO flows' few GB. Every part runs even when an earlier one fails, and the
# target fails if any did.
# make signoff-earlier signs off releases 1.2 to 1.8 on the same build, two at a time
# (prd_eco1 beside prd_eco3, then prd_eco2 beside prd_eco4, then prd_eco5 beside prd_eco6, each
# at -j 5) and then prd_eco7 alone at -j 5, or one at a time with ECO_SIGNOFF_TOGETHER=no. Three sign-offs side by side at -j 5 ran out of the machine's 48 GB in
# R15: the kernel's report at the kill listed about 16 GB under each sign-off (a python3 process
# of about 7 GB, klayout and magic DRC and LVS processes of 1 to 3 GB each, and openroad). Two
# at -j 5 took 36.9 GB at their peak in R16. None of them records its figures, so that no two
# --record runs overlap; their rows of runs/signoff.csv stay those of their releases, whose
# databases this build gives again byte for byte.
SIGNOFF_JOBS ?= 8
ECO_SIGNOFF_JOBS ?= 5
ECO_SIGNOFF_TOGETHER ?= yes
NO_RECORD := ECO1_RECORD= ECO2_RECORD= ECO3_RECORD= ECO4_RECORD= ECO5_RECORD= ECO6_RECORD= ECO7_RECORD=

.PHONY: signoff signoff-earlier
signoff: finish
	status=0; mkdir -p $(ECO8); \
	$(MAKE) eco8 > $(ECO8)/eco_make.log 2>&1 & eco=$$!; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) stall-report clock-report || status=1; \
	$(MAKE) views || status=1; \
	$(SIGNOFF) run signoff/prd.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	wait $$eco || { echo "an ECO failed, see $(ECO8)/eco_make.log"; status=1; }; \
	tail -60 $(ECO8)/eco_make.log; \
	$(MAKE) eco8-antenna > $(ECO8)/antenna_make.log 2>&1 & antenna=$$!; \
	$(MAKE) eco8-signoff-run SIGNOFF_JOBS=$(SIGNOFF_JOBS) || status=1; \
	$(MAKE) views-sdc-test VIEWS_DB=$(ECO8_DB) VIEWS=$(ECO8_VIEWS) || status=1; \
	wait $$antenna || { echo "the strict antenna check of 1.9 failed, see $(ECO8)/antenna.txt"; status=1; }; \
	tail -3 $(ECO8)/antenna.txt; \
	$(MAKE) signoff-earlier || status=1; \
	exit $$status

EARLIER_JOBS = $(if $(filter yes,$(ECO_SIGNOFF_TOGETHER)),$(ECO_SIGNOFF_JOBS),$(SIGNOFF_JOBS))

signoff-earlier: eco8
	status=0; \
	for pair in "eco1 eco3" "eco2 eco4" "eco5 eco6" "eco7"; do \
	    set -- $$pair; \
	    if [ $$# = 1 ]; then \
	        $(MAKE) $$1-signoff-run $(NO_RECORD) SIGNOFF_JOBS=$(EARLIER_JOBS) > build/$$1_signoff.log 2>&1 || status=1; \
	        continue; \
	    fi; \
	    if [ "$(ECO_SIGNOFF_TOGETHER)" = yes ]; then \
	        $(MAKE) $$1-signoff-run $(NO_RECORD) SIGNOFF_JOBS=$(EARLIER_JOBS) > build/$$1_signoff.log 2>&1 & first=$$!; \
	    else \
	        $(MAKE) $$1-signoff-run $(NO_RECORD) SIGNOFF_JOBS=$(EARLIER_JOBS) > build/$$1_signoff.log 2>&1 || status=1; first=; \
	    fi; \
	    $(MAKE) $$2-signoff-run $(NO_RECORD) SIGNOFF_JOBS=$(EARLIER_JOBS) > build/$$2_signoff.log 2>&1 || status=1; \
	    if [ -n "$$first" ]; then wait $$first || status=1; fi; \
	done; \
	cat build/eco1_signoff.log build/eco3_signoff.log build/eco2_signoff.log build/eco4_signoff.log build/eco5_signoff.log build/eco6_signoff.log build/eco7_signoff.log; \
	exit $$status

# continuous integration, through global placement
.PHONY: ci-flow
ci-flow: place check-floorplan check-floorplan-test early

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW)

# test command of CI and the README
.PHONY: ci cases-check rtl-signoff
cases-check:
	$(PYTHON) model/gen_cases.py --check

rtl-signoff:
	$(SIGNOFF) run signoff/prd.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/rtl

ci: env-check-test cases-check rtl-signoff eco1-rtl-signoff eco2-rtl-signoff eco3-rtl-signoff eco4-rtl-signoff eco5-rtl-signoff eco6-rtl-signoff eco7-rtl-signoff eco8-rtl-signoff antenna-strict-test done-slots xcheck ci-flow scan-shift scan-shift-test

# the check of the environment, seen to stop make with each variable unset or wrong
.PHONY: env-check-test
env-check-test:
	@mkdir -p build
	@for case in "-u FLOW_HOME" "FLOW_HOME=/nonexistent" "-u PDK_ROOT" "PDK_ROOT=$(CURDIR)"; do \
	    variable=$${case#-u }; variable=$${variable%%=*}; \
	    if env $$case $(MAKE) --no-print-directory cases-check > build/env_check_test.log 2>&1; then \
	        echo "make ran with $$case"; exit 1; fi; \
	    grep -q "^Makefile:[0-9]*: \*\*\* $$variable" build/env_check_test.log \
	        || { echo "no line naming $$variable with $$case:"; cat build/env_check_test.log; exit 1; }; \
	    echo "env $$case: $$(head -1 build/env_check_test.log)"; \
	done

# hand-off views and the project's timing reports, each in a file of its own
include scripts/reports.mk
include flow/views.mk
include flow/eco.mk

# layout picture for the README, from the newest routed or placed database
.PHONY: picture
picture:
	@mkdir -p build/picture
	db=$$(ls -t $(FLOW)/final.odb $(FLOW)/route.odb $(FLOW)/cts.odb $(FLOW)/place.odb 2>/dev/null | head -1); \
	echo "read_db $$db" > build/picture/def.tcl; \
	echo "write_def build/picture/layout.def" >> build/picture/def.tcl; \
	$(OPENROAD) build/picture/def.tcl > build/picture/def.log 2>&1; \
	$(PYTHON_EXE) flow/picture.py build/picture/layout.def runs/layout.png; \
	echo "runs/layout.png from $$db"

# routing density of the routed database in 20 um bins, against the Metal2 to Metal5 tracks
.PHONY: congestion
congestion:
	@mkdir -p build/picture
	echo "read_db $(FLOW)/final.odb" > build/picture/route_def.tcl; \
	echo "write_def build/picture/route.def" >> build/picture/route_def.tcl; \
	$(OPENROAD) build/picture/route_def.tcl > build/picture/route_def.log 2>&1; \
	$(PYTHON_EXE) flow/congestion.py build/picture/route.def runs/congestion.png
