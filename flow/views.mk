# hand-off views
# the database is read where it stands and is never a prerequisite, so that the views never start
# a flow stage: make finish views. A trial on another database goes to a folder of its own, for
# example make views VIEWS_DB=build/flow/route.odb VIEWS=build/views_dev.
VIEWS_DB ?= $(FLOW)/final.odb
VIEWS ?= build/views
VIEWS_TIMEOUT ?= 7200
STA ?= sta
VIEWS_CORNERS := slow typ fast
HANDOFF_DB := $(FLOW)/final.odb

# the GDS of the database of the same name, which only the hand-off database must have
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
ifeq ($(VIEWS_DB),$(HANDOFF_DB))
views_gds := $(VIEWS)/prd.gds
else
views_gds := $(if $(wildcard $(VIEWS_GDS)),$(VIEWS)/prd.gds)
endif

views_session = PRD_BUILD=$(VIEWS) VIEWS_DB=$(VIEWS_DB) VIEWS=$(VIEWS) $(3) timeout $(VIEWS_TIMEOUT) \
    $(OPENROAD) flow/$(1).tcl > $(VIEWS)/$(2).log 2>&1 || { grep -v INFO $(VIEWS)/$(2).log | tail -20; exit 1; }

$(VIEWS)/source.sha: FORCE
	@mkdir -p $(@D)
	@test -f $(VIEWS_DB) || { echo "no database $(VIEWS_DB)"; exit 1; }
	@echo "$(VIEWS_DB) $$(sha256sum < $(VIEWS_DB) | cut -c1-64)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# extraction as sign-off does it, or no SPEF for a database that is not routed
$(VIEWS)/parasitics.txt: $(VIEWS)/source.sha flow/views_extract.tcl $(FLOW_COMMON)
	$(call views_session,views_extract,extract)
	@cat $@

$(VIEWS)/prd_%.lib: $(VIEWS)/parasitics.txt flow/views_timing.tcl constraints/prd_views.sdc $(FLOW_COMMON)
	$(call views_session,views_timing,timing_$*,VIEWS_CORNER=$*)
	@grep -E "^$*( |:)" $(VIEWS)/timing_$*.log

$(VIEWS)/prd.lef $(VIEWS)/prd.v $(VIEWS)/prd_pg.v &: $(VIEWS)/source.sha flow/views_lef.tcl $(FLOW_COMMON)
	$(call views_session,views_lef,lef)
	@grep "^prd.lef:" $(VIEWS)/lef.log

$(VIEWS)/prd.sdc: constraints/prd_func.sdc constraints/prd_common.sdc flow/views_sdc.tcl flow/settings.tcl
	@mkdir -p $(@D)
	tclsh flow/views_sdc.tcl constraints/prd_func.sdc $@

$(VIEWS)/prd_flat.sdc: constraints/prd_func.sdc constraints/prd_common.sdc flow/views_sdc_flat.tcl
	@mkdir -p $(@D)
	tclsh flow/views_sdc_flat.tcl constraints/prd_func.sdc $@

$(VIEWS)/prd.gds: $(VIEWS)/source.sha
	@test -f $(VIEWS_GDS) || { echo "no GDS $(VIEWS_GDS) beside $(VIEWS_DB)"; exit 1; }
	cp $(VIEWS_GDS) $@

# each view read back by the tools of the chip top, and the corners told apart
views_libs := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/prd_$(corner).lib)
views_files := $(VIEWS)/prd.lef $(VIEWS)/prd.v $(VIEWS)/prd_pg.v $(VIEWS)/prd.sdc $(VIEWS)/prd_flat.sdc $(views_libs) $(views_gds)

# the flat SDC read back on the netlist, and its exceptions compared with the mode's
flat_sdc_check = VIEWS=$(VIEWS) FLAT_SDC=$(1) READBACK=$(2).sdc $(STA) -no_init -no_splash -exit flow/views_check_flat.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }; \
	if grep -i -E "warning|error" $(2).log; then echo "$(1) does not read cleanly"; exit 1; fi; \
	$(PYTHON) flow/views_check_flat.py constraints/prd_func.sdc $(2).sdc

$(VIEWS)/check.txt: $(views_files) flow/views_check.tcl flow/views_check_sdc.tcl flow/views_check.py \
    flow/views_check_flat.tcl flow/views_check_flat.py
	$(call views_session,views_check,check)
	VIEWS=$(VIEWS) $(STA) -no_init -no_splash -exit flow/views_check_sdc.tcl > $(VIEWS)/check_sdc.log 2>&1 \
	    || { tail -20 $(VIEWS)/check_sdc.log; exit 1; }
	@if grep -i -E "warning|error" $(VIEWS)/check_sdc.log; then echo "prd.sdc does not read cleanly"; exit 1; fi
	@grep "^sdc:" $(VIEWS)/check_sdc.log
	$(call flat_sdc_check,$(VIEWS)/prd_flat.sdc,$(VIEWS)/check_flat)
	for lib in $(views_libs); do \
	    $(YOSYS) -q -p "read_liberty -lib $$lib" > $(VIEWS)/check_yosys.log 2>&1 \
	        || { cat $(VIEWS)/check_yosys.log; echo "yosys can't read $$lib"; exit 1; }; \
	done
	$(PYTHON) flow/views_check.py $(VIEWS) > $@.new
	@mv $@.new $@
	@cat $@

.PHONY: views views-commit views-doc
views: $(VIEWS)/check.txt
	@if grep -q "^estimated" $(VIEWS)/parasitics.txt; then \
	    echo "$(VIEWS): timing views from ESTIMATED parasitics of $(VIEWS_DB), no SPEF"; fi
	@test -n "$(views_gds)" || echo "$(VIEWS): no GDS, $(VIEWS_GDS) does not exist"
	@ls -l $(views_files) $(wildcard $(VIEWS)/prd_*.spef)

# the committed copies, which sign-off compares with the views just built
views-commit: views
	@test "$(VIEWS_DB)" = "$(HANDOFF_DB)" || { echo "views/ takes the views of $(HANDOFF_DB) only"; exit 1; }
	@grep -q "^extracted" $(VIEWS)/parasitics.txt || { echo "views/ takes extracted views only"; exit 1; }
	mkdir -p views
	cp $(VIEWS)/prd.lef $(views_libs) views/

# tables of the integration notes
views-doc: $(views_libs)
	$(call views_session,views_doc,doc,PINS_TABLE=doc/integration_pins.inc SCAN_TABLE=doc/integration_scan.inc)
	$(PYTHON) flow/views_clocks.py $(VIEWS) $(HANDOFF_DB) doc/integration_clocks.inc

# the read-back of the flat SDC, seen to fail on copies that each lack one exception
.PHONY: views-sdc-test
views-sdc-test: $(VIEWS)/check.txt
	@mkdir -p $(VIEWS)/sdc_test
	lines=$$(grep -n -E "^(set_max_delay|set_false_path|set_case_analysis) " $(VIEWS)/prd_flat.sdc | cut -d: -f1); \
	test -n "$$lines" || { echo "no exception in $(VIEWS)/prd_flat.sdc"; exit 1; }; \
	for line in $$lines; do \
	    sed "$${line}d" $(VIEWS)/prd_flat.sdc > $(VIEWS)/sdc_test/without_$$line.sdc; \
	    if ( $(call flat_sdc_check,$(VIEWS)/sdc_test/without_$$line.sdc,$(VIEWS)/sdc_test/check_$$line) ) \
	        > $(VIEWS)/sdc_test/result_$$line.txt 2>&1; then \
	        echo "the read-back passed without line $$line: $$(sed -n "$${line}p" $(VIEWS)/prd_flat.sdc)"; exit 1; fi; \
	    grep -q "^FAIL flat sdc missing" $(VIEWS)/sdc_test/result_$$line.txt \
	        || { cat $(VIEWS)/sdc_test/result_$$line.txt; echo "no missing exception named without line $$line"; exit 1; }; \
	    echo "without line $$line: $$(grep -c '^FAIL flat sdc missing' $(VIEWS)/sdc_test/result_$$line.txt) missing"; \
	done
