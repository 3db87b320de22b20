# ECO 1 (release 1.2) on the routed database of release 1.1
# The patches in eco/ apply to a copy of the sources under build/eco/src, whose design.json names
# the copies. The flow of 1.1 stays as it is: its shared stages run here with PRD_BUILD set.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_FLOW := $(ECO)/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_STAMPS := $(ECO_FLOW)/stamps
eco_stamp = $(addprefix $(ECO_STAMPS)/,$(addsuffix .sha,$(1)))

$(ECO_STAMPS)/%.sha: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sources of an ECO (folder, patches). The copy is made afresh each time, in a folder of its own,
# and a file is rewritten only when its content changes.
define eco_sources
	@mkdir -p $(1)/src
	@copy=$$(mktemp -d $(1)/src.XXXXXX); \
	cp -r rtl tb model design.json $$copy/; \
	for file in $(2); do \
	    patch -s -p1 -d $$copy --no-backup-if-mismatch < $$file || { echo "$$file does not apply"; exit 1; }; \
	done; \
	$(PYTHON) -c 'import json, sys; \
	    path, prefix = sys.argv[1:]; design = json.load(open(path)); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["model"] = prefix + design["model"]; \
	    open(path, "w").write(json.dumps(design, indent=2) + "\n")' $$copy/design.json $(1)/src/; \
	rsync -rc --delete $$copy/ $(1)/src/; \
	rm -rf $$copy
	@echo "$(1)/src: sources with $(2)"
endef

.PHONY: eco-source
eco-source:
	$(call eco_sources,$(ECO),$(ECO_PATCHES))

ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)

# synthesis of the patched RTL with the flow's own script
.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) $(ECO_FLOW)/prd_synth.v

$(ECO_FLOW)/prd_synth.v: $(call eco_stamp,$(ECO_SRC)/design.json $(ECO_RTL) flow/synth.tcl flow/settings.tcl flow/prd.abc) $(STAMPS)/lanes.txt
	@mkdir -p $(ECO_FLOW)/logs
	PRD_BUILD=$(ECO_FLOW) PRD_RTL="$(ECO_RTL)" PRD_INC="$(RTL_INC)" LANES=$(LANES) $(YOSYS) -c flow/synth.tcl \
	    > $(ECO_FLOW)/logs/synth.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/synth.log; exit 1; }
	@cat $(ECO_FLOW)/reports/synth_cells.txt

# the changed registers and their cones, planned against the routed netlist of 1.1
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

$(ECO_FLOW)/eco1_plan.tcl: $(call eco_stamp,$(FLOW)/final.v $(ECO_FLOW)/prd_synth.v flow/eco_plan.py)
	@mkdir -p $(ECO_FLOW)/reports
	$(PYTHON) flow/eco_plan.py --prefix eco1 --routed $(FLOW)/final.v --new $(ECO_FLOW)/prd_synth.v --liberty $(ECO_LIBERTY) \
	    --tcl $@.new --report $(ECO_FLOW)/reports/eco1_plan.txt > $(ECO_FLOW)/logs/eco1_plan.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/eco1_plan.log; exit 1; }
	@mv $@.new $@
	@head -5 $(ECO_FLOW)/reports/eco1_plan.txt

# the cones spliced into the routed database of 1.1, placed and routed with every other cell held
$(ECO_FLOW)/route.odb: $(call eco_stamp,$(FLOW)/final.odb $(ECO_FLOW)/eco1_plan.tcl flow/eco_splice.tcl $(FLOW_COMMON) $(SDC_FILES))
	PRD_BUILD=$(ECO_FLOW) PRD_ECO=eco1 PRD_ECO_START=$(FLOW)/final.odb $(OPENROAD) flow/eco_splice.tcl > $(ECO_FLOW)/logs/eco1.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/eco1.log; exit 1; }
	@cat $(ECO_FLOW)/reports/eco1_route_summary.txt

.PHONY: eco1-plan eco1-route
eco1-plan: eco-synth
	$(MAKE) $(ECO_FLOW)/eco1_plan.tcl

eco1-route: eco1-plan
	$(MAKE) $(ECO_FLOW)/route.odb

# repairs on the extraction of the patched database, fill, and the views of 1.1's finish stage
$(ECO_FLOW)/eco.odb: $(call eco_stamp,$(ECO_FLOW)/route.odb flow/eco_extract.tcl flow/eco_repair.tcl $(FLOW_COMMON) $(SDC_FILES))
	PRD_BUILD=$(ECO_FLOW) $(OPENROAD) flow/eco_extract.tcl > $(ECO_FLOW)/logs/eco_extract.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/eco_extract.log; exit 1; }
	PRD_BUILD=$(ECO_FLOW) PRD_ECO=eco1 $(OPENROAD) flow/eco_repair.tcl > $(ECO_FLOW)/logs/eco1_repair.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/eco1_repair.log; exit 1; }
	@cat $(ECO_FLOW)/reports/eco1_before_summary.txt $(ECO_FLOW)/reports/eco_summary.txt

$(ECO_FLOW)/final.gds: $(call eco_stamp,$(ECO_FLOW)/eco.odb flow/finish.tcl flow/def2gds.py $(FLOW_COMMON) $(SDC_FILES))
	PRD_BUILD=$(ECO_FLOW) $(OPENROAD) flow/finish.tcl > $(ECO_FLOW)/logs/finish.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/finish.log; exit 1; }
	@cat $(ECO_FLOW)/reports/final_summary.txt

.PHONY: eco1-repair eco1
eco1-repair: eco1-route
	$(MAKE) $(ECO_FLOW)/eco.odb

eco1: eco1-repair
	$(MAKE) $(ECO_FLOW)/final.gds

# the project's own checks on the ECO's final database; the chains are 1.1's, whose report stands
ECO_DB := $(ECO_FLOW)/final.odb
ECO_VIEWS := $(ECO)/views

.PHONY: eco1-checks eco1-views eco1-views-commit eco1-signoff eco1-signoff-run eco1-rtl-signoff
eco1-checks:
	@mkdir -p $(ECO_FLOW)/logs
	status=0; \
	PRD_CHECK_DB=$(ECO_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(ECO_FLOW)/logs/check_floorplan.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|CHECK)" $(ECO_FLOW)/logs/check_floorplan.log || status=1; \
	scripts/scan_shift --work $(ECO)/scan --report $(FLOW)/reports/scan_chains.txt $(ECO_DB) || status=1; \
	XCHECK_BUILD=$(ECO)/xcheck scripts/xcheck --patch eco/rtl.patch || status=1; \
	$(MAKE) stall-report clock-report REPORT_DB=$(ECO_DB) REPORT_DIR=$(ECO)/reports || status=1; \
	exit $$status

# hand-off views of the ECO, compared by prd_eco1's rebuilt check with the copies in views/eco1
eco1-views:
	$(MAKE) views VIEWS_DB=$(ECO_DB) VIEWS=$(ECO_VIEWS)

eco1-views-commit: eco1-views
	@grep -q "^extracted" $(ECO_VIEWS)/parasitics.txt || { echo "views/eco1 takes extracted views only"; exit 1; }
	mkdir -p views/eco1
	cp $(ECO_VIEWS)/prd.lef $(foreach corner,$(VIEWS_CORNERS),$(ECO_VIEWS)/prd_$(corner).lib) views/eco1/

eco1-rtl-signoff: eco-source
	$(SIGNOFF) run signoff/prd_eco1.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/eco1_rtl

# the ECO from 1.1's final database to GDS, its checks and views, and every sign-off check
ECO1_RECORD ?= --record

eco1-signoff: eco1
	$(MAKE) eco1-signoff-run

# the same on the database as it stands, which starts no flow stage
eco1-signoff-run:
	status=0; \
	$(MAKE) eco1-checks || status=1; \
	$(MAKE) eco1-views || status=1; \
	$(SIGNOFF) run signoff/prd_eco1.toml -j $(SIGNOFF_JOBS) $(ECO1_RECORD) || status=1; \
	exit $$status

# close-up of the ECO's cells in the final database: new cells red, the cells of 1.1 grey, fill light
.PHONY: eco1-picture
eco1-picture:
	@mkdir -p build/picture
	echo "read_db $(ECO_DB)" > build/picture/eco1_def.tcl
	echo "write_def build/picture/eco1.def" >> build/picture/eco1_def.tcl
	$(OPENROAD) build/picture/eco1_def.tcl > build/picture/eco1_def.log 2>&1
	$(PYTHON_EXE) flow/eco_picture.py build/picture/eco1.def runs/r12_eco1_cells.png eco1_cell_

# clock table of the ECO's views for the integration notes
.PHONY: eco1-views-doc
eco1-views-doc:
	$(PYTHON) flow/views_clocks.py $(ECO_VIEWS) $(ECO_DB) doc/integration_clocks_eco1.inc
