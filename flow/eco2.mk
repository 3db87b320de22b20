# ECO 2 (release 1.3) on the routed database of release 1.2
# Sources are 1.2's with eco/eco2_rtl.patch and eco/eco2_tb.patch applied after 1.2's patches, and
# the stages are ECO 1's scripts run with PRD_ECO=eco2 from ECO 1's final database.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_FLOW := $(ECO2)/flow
ECO2_PATCHES := $(ECO_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_STAMPS := $(ECO2_FLOW)/stamps
eco2_stamp = $(addprefix $(ECO2_STAMPS)/,$(addsuffix .sha,$(1)))

$(ECO2_STAMPS)/%.sha: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco2-source
eco2-source:
	$(call eco_sources,$(ECO2),$(ECO2_PATCHES))

ECO2_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))' 2>/dev/null)

# synthesis of the patched RTL with the flow's own script
.PHONY: eco2-synth
eco2-synth: eco2-source
	$(MAKE) $(ECO2_FLOW)/prd_synth.v

$(ECO2_FLOW)/prd_synth.v: $(call eco2_stamp,$(ECO2_SRC)/design.json $(ECO2_RTL) flow/synth.tcl flow/settings.tcl flow/prd.abc) $(STAMPS)/lanes.txt
	@mkdir -p $(ECO2_FLOW)/logs
	PRD_BUILD=$(ECO2_FLOW) PRD_RTL="$(ECO2_RTL)" PRD_INC="$(RTL_INC)" LANES=$(LANES) $(YOSYS) -c flow/synth.tcl \
	    > $(ECO2_FLOW)/logs/synth.log 2>&1 || { tail -20 $(ECO2_FLOW)/logs/synth.log; exit 1; }
	@cat $(ECO2_FLOW)/reports/synth_cells.txt

# the changed registers and their cones, planned against the routed netlist of 1.2
$(ECO2_FLOW)/eco2_plan.tcl: $(call eco2_stamp,$(ECO_FLOW)/final.v $(ECO2_FLOW)/prd_synth.v flow/eco_plan.py)
	@mkdir -p $(ECO2_FLOW)/reports
	$(PYTHON) flow/eco_plan.py --prefix eco2 --routed $(ECO_FLOW)/final.v --new $(ECO2_FLOW)/prd_synth.v --liberty $(ECO_LIBERTY) \
	    --tcl $@.new --report $(ECO2_FLOW)/reports/eco2_plan.txt > $(ECO2_FLOW)/logs/eco2_plan.log 2>&1 \
	    || { tail -20 $(ECO2_FLOW)/logs/eco2_plan.log; exit 1; }
	@mv $@.new $@
	@head -5 $(ECO2_FLOW)/reports/eco2_plan.txt

# the cones spliced into the routed database of 1.2, placed and routed with every other cell held
$(ECO2_FLOW)/route.odb: $(call eco2_stamp,$(ECO_FLOW)/final.odb $(ECO2_FLOW)/eco2_plan.tcl flow/eco_splice.tcl $(FLOW_COMMON) $(SDC_FILES))
	PRD_BUILD=$(ECO2_FLOW) PRD_ECO=eco2 PRD_ECO_START=$(ECO_FLOW)/final.odb $(OPENROAD) flow/eco_splice.tcl > $(ECO2_FLOW)/logs/eco2.log 2>&1 \
	    || { tail -20 $(ECO2_FLOW)/logs/eco2.log; exit 1; }
	@cat $(ECO2_FLOW)/reports/eco2_route_summary.txt

# 1.2 is finished first, from its own start
.PHONY: eco2-plan eco2-route
eco2-plan: eco1 eco2-synth
	$(MAKE) $(ECO2_FLOW)/eco2_plan.tcl

eco2-route: eco2-plan
	$(MAKE) $(ECO2_FLOW)/route.odb

# repairs on the extraction of the patched database, fill, and the views of 1.1's finish stage
$(ECO2_FLOW)/eco.odb: $(call eco2_stamp,$(ECO2_FLOW)/route.odb flow/eco_extract.tcl flow/eco_repair.tcl $(FLOW_COMMON) $(SDC_FILES))
	PRD_BUILD=$(ECO2_FLOW) $(OPENROAD) flow/eco_extract.tcl > $(ECO2_FLOW)/logs/eco_extract.log 2>&1 \
	    || { tail -20 $(ECO2_FLOW)/logs/eco_extract.log; exit 1; }
	PRD_BUILD=$(ECO2_FLOW) PRD_ECO=eco2 $(OPENROAD) flow/eco_repair.tcl > $(ECO2_FLOW)/logs/eco2_repair.log 2>&1 \
	    || { tail -20 $(ECO2_FLOW)/logs/eco2_repair.log; exit 1; }
	@cat $(ECO2_FLOW)/reports/eco2_before_summary.txt $(ECO2_FLOW)/reports/eco_summary.txt

$(ECO2_FLOW)/final.gds: $(call eco2_stamp,$(ECO2_FLOW)/eco.odb flow/finish.tcl flow/def2gds.py $(FLOW_COMMON) $(SDC_FILES))
	PRD_BUILD=$(ECO2_FLOW) $(OPENROAD) flow/finish.tcl > $(ECO2_FLOW)/logs/finish.log 2>&1 \
	    || { tail -20 $(ECO2_FLOW)/logs/finish.log; exit 1; }
	@cat $(ECO2_FLOW)/reports/final_summary.txt

.PHONY: eco2-repair eco2
eco2-repair: eco2-route
	$(MAKE) $(ECO2_FLOW)/eco.odb

eco2: eco2-repair
	$(MAKE) $(ECO2_FLOW)/final.gds

# the project's own checks on the ECO's final database; the chains are 1.1's, whose report stands
ECO2_DB := $(ECO2_FLOW)/final.odb
ECO2_VIEWS := $(ECO2)/views

.PHONY: eco2-checks eco2-views eco2-views-commit eco2-signoff eco2-signoff-run eco2-rtl-signoff
eco2-checks:
	@mkdir -p $(ECO2_FLOW)/logs
	status=0; \
	PRD_CHECK_DB=$(ECO2_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(ECO2_FLOW)/logs/check_floorplan.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|CHECK)" $(ECO2_FLOW)/logs/check_floorplan.log || status=1; \
	scripts/scan_shift --work $(ECO2)/scan --report $(FLOW)/reports/scan_chains.txt $(ECO2_DB) || status=1; \
	XCHECK_BUILD=$(ECO2)/xcheck scripts/xcheck --patch eco/rtl.patch --patch eco/eco2_rtl.patch || status=1; \
	$(MAKE) stall-report clock-report REPORT_DB=$(ECO2_DB) REPORT_DIR=$(ECO2)/reports || status=1; \
	$(MAKE) eco2-layers || status=1; \
	exit $$status

# layers whose shapes differ between the GDS of 1.2 and that of 1.3
.PHONY: eco2-layers
eco2-layers:
	@mkdir -p $(ECO2)/reports
	$(PYTHON_EXE) flow/eco_layers.py $(ECO_FLOW)/final.gds $(ECO2_FLOW)/final.gds > $(ECO2)/reports/layers.txt.new
	@mv $(ECO2)/reports/layers.txt.new $(ECO2)/reports/layers.txt
	@grep -v " equal$$" $(ECO2)/reports/layers.txt

# hand-off views of the ECO, compared by prd_eco2's rebuilt check with the copies in views/eco2
eco2-views:
	$(MAKE) views VIEWS_DB=$(ECO2_DB) VIEWS=$(ECO2_VIEWS)

eco2-views-commit: eco2-views
	@grep -q "^extracted" $(ECO2_VIEWS)/parasitics.txt || { echo "views/eco2 takes extracted views only"; exit 1; }
	mkdir -p views/eco2
	cp $(ECO2_VIEWS)/prd.lef $(foreach corner,$(VIEWS_CORNERS),$(ECO2_VIEWS)/prd_$(corner).lib) views/eco2/

eco2-rtl-signoff: eco2-source
	$(SIGNOFF) run signoff/prd_eco2.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/eco2_rtl

# the ECO from 1.2's final database to GDS, its checks and views, and every sign-off check
eco2-signoff: eco2
	$(MAKE) eco2-signoff-run

# the same on the database as it stands, which starts no flow stage
eco2-signoff-run:
	status=0; \
	$(MAKE) eco2-checks || status=1; \
	$(MAKE) eco2-views || status=1; \
	$(SIGNOFF) run signoff/prd_eco2.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status

# close-up of the ECO's cells in the final database: new cells red, the cells of 1.2 grey, fill light
.PHONY: eco2-picture eco2-views-doc
eco2-picture:
	@mkdir -p build/picture
	echo "read_db $(ECO2_DB)" > build/picture/eco2_def.tcl
	echo "write_def build/picture/eco2.def" >> build/picture/eco2_def.tcl
	$(OPENROAD) build/picture/eco2_def.tcl > build/picture/eco2_def.log 2>&1
	$(PYTHON_EXE) flow/eco_picture.py build/picture/eco2.def runs/r14_eco2_cells.png eco2_cell_

# clock table of the ECO's views for the integration notes
eco2-views-doc:
	$(PYTHON) flow/views_clocks.py $(ECO2_VIEWS) $(ECO2_DB) doc/integration_clocks_eco2.inc
