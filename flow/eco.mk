# patched sources
# The copy is made in a scratch folder and synced by checksum, so a file in $(1)/src is rewritten
# only when its content changes.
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

ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# rules of one ECO
# Arguments: the ECO's name, the prefix of its variables, the stem of its source and synthesis
# targets, the variable that holds the flow folder it starts from, and the ECO built before it.
# The folder, the patch list and the picture are set beforehand in $(2), $(2)_PATCHES and
# $(2)_PICTURE, and endpoints that the plan proves by SAT in $(2)_PROVE. The shared stages are
# 1.1's scripts run with PRD_BUILD set to the ECO's flow folder.
# A continued recipe line ends in $(backslash), because define joins lines at a bare backslash and
# the commands that make echoes into the logs would change.
backslash := \$(empty)

define eco_flow
$(2)_SRC := $$($(2))/src
$(2)_FLOW := $$($(2))/flow
$(2)_STAMPS := $$($(2)_FLOW)/stamps
$(3)_stamp = $$(addprefix $$($(2)_STAMPS)/,$$(addsuffix .sha,$$(1)))

$$($(2)_STAMPS)/%.sha: %
	@mkdir -p $$(@D)
	@sha256sum $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

.PHONY: $(3)-source
$(3)-source:
	$$(call eco_sources,$$($(2)),$$($(2)_PATCHES))

# synthesis
$(2)_RTL = $$(shell $$(PYTHON) -c 'import json; print(" ".join(json.load(open("$$($(2)_SRC)/design.json"))["files"]))' 2>/dev/null)

.PHONY: $(3)-synth
$(3)-synth: $(3)-source
	$$(MAKE) $$($(2)_FLOW)/prd_synth.v

$$($(2)_FLOW)/prd_synth.v: $$(call $(3)_stamp,$$($(2)_SRC)/design.json $$($(2)_RTL) flow/synth.tcl flow/settings.tcl flow/prd.abc) $$(STAMPS)/lanes.txt
	@mkdir -p $$($(2)_FLOW)/logs
	PRD_BUILD=$$($(2)_FLOW) PRD_RTL="$$($(2)_RTL)" PRD_INC="$$(RTL_INC)" LANES=$$(LANES) $$(YOSYS) -c flow/synth.tcl $(backslash)
	    > $$($(2)_FLOW)/logs/synth.log 2>&1 || { tail -20 $$($(2)_FLOW)/logs/synth.log; exit 1; }
	@cat $$($(2)_FLOW)/reports/synth_cells.txt

ifeq ($($(2)_DIODES),)
# plan against the routed netlist of the start
$$($(2)_FLOW)/$(1)_plan.tcl: $$(call $(3)_stamp,$$($(4))/final.v $$($(2)_FLOW)/prd_synth.v flow/eco_plan.py$(if $($(2)_NEIGHBOURS), $(or $($(2)_SCAN_START),$$(FLOW)/reports/scan_chains.txt)))
	@mkdir -p $$($(2)_FLOW)/reports
	$$(PYTHON) flow/eco_plan.py --prefix $(1) --routed $$($(4))/final.v --new $$($(2)_FLOW)/prd_synth.v --liberty $$(ECO_LIBERTY) $(backslash)
	$(if $($(2)_PROVE),    --prove $$($(2)_PROVE) $(backslash)
	)$(if $($(2)_SCAN_TO_BUFFER),    --scan-to-buffer $(backslash)
	)$(if $($(2)_DEFER),    --defer-registers $(backslash)
	)$(foreach neighbour,$($(2)_NEIGHBOURS),    --neighbour '$(neighbour)' $(backslash)
	)$(if $($(2)_NEIGHBOURS),    --scan-report $(or $($(2)_SCAN_START),$$(FLOW)/reports/scan_chains.txt) $$($(2)_SCAN_REPORT) $(backslash)
	)    --tcl $$@.new --report $$($(2)_FLOW)/reports/$(1)_plan.txt > $$($(2)_FLOW)/logs/$(1)_plan.log 2>&1 $(backslash)
	    || { tail -20 $$($(2)_FLOW)/logs/$(1)_plan.log; exit 1; }
	@mv $$@.new $$@
	@head -5 $$($(2)_FLOW)/reports/$(1)_plan.txt

# splice into the start database
$$($(2)_FLOW)/route.odb: $$(call $(3)_stamp,$$($(4))/final.odb $$($(2)_FLOW)/$(1)_plan.tcl flow/eco_splice.tcl $$(FLOW_COMMON) $$(SDC_FILES))
	PRD_BUILD=$$($(2)_FLOW) PRD_ECO=$(1) PRD_ECO_START=$$($(4))/final.odb $$(OPENROAD) flow/eco_splice.tcl > $$($(2)_FLOW)/logs/$(1).log 2>&1 $(backslash)
	    || { tail -20 $$($(2)_FLOW)/logs/$(1).log; exit 1; }
	@cat $$($(2)_FLOW)/reports/$(1)_route_summary.txt
else
# an ECO of antenna diodes ($(2)_DIODES): the plan lists the SRAM inputs and the inputs that SRAM
# outputs drive in the routed database of the start, and the splice puts a diode beside each
$$($(2)_FLOW)/$(1)_plan.tcl: $$(call $(3)_stamp,$$($(4))/final.odb flow/eco_diodes.tcl $$(FLOW_COMMON))
	@mkdir -p $$($(2)_FLOW)/reports $$($(2)_FLOW)/logs
	PRD_BUILD=$$($(2)_FLOW) PRD_ECO=$(1) PRD_ECO_START=$$($(4))/final.odb PRD_ECO_DIODES=plan $$(OPENROAD) flow/eco_diodes.tcl $(backslash)
	    > $$($(2)_FLOW)/logs/$(1)_plan.log 2>&1 || { tail -20 $$($(2)_FLOW)/logs/$(1)_plan.log; exit 1; }
	@head -6 $$($(2)_FLOW)/reports/$(1)_plan.txt

$$($(2)_FLOW)/route.odb: $$(call $(3)_stamp,$$($(4))/final.odb $$($(2)_FLOW)/$(1)_plan.tcl flow/eco_diodes.tcl $$(FLOW_COMMON) $$(SDC_FILES))
	PRD_BUILD=$$($(2)_FLOW) PRD_ECO=$(1) PRD_ECO_START=$$($(4))/final.odb PRD_ECO_DIODES=route $$(OPENROAD) flow/eco_diodes.tcl $(backslash)
	    > $$($(2)_FLOW)/logs/$(1).log 2>&1 || { tail -20 $$($(2)_FLOW)/logs/$(1).log; exit 1; }
	@cat $$($(2)_FLOW)/reports/$(1)_route_summary.txt
endif

.PHONY: $(1)-plan $(1)-route
$(1)-plan: $(5) $(3)-synth
	$$(MAKE) $$($(2)_FLOW)/$(1)_plan.tcl

$(1)-route: $(1)-plan
	$$(MAKE) $$($(2)_FLOW)/route.odb

# repair and finish
$$($(2)_FLOW)/eco.odb: $$(call $(3)_stamp,$$($(2)_FLOW)/route.odb flow/eco_extract.tcl flow/eco_repair.tcl$(if $($(2)_TIMING), flow/eco_timing.tcl) $$(FLOW_COMMON) $$(SDC_FILES))
	PRD_BUILD=$$($(2)_FLOW) $$(OPENROAD) flow/eco_extract.tcl > $$($(2)_FLOW)/logs/eco_extract.log 2>&1 $(backslash)
	    || { tail -20 $$($(2)_FLOW)/logs/eco_extract.log; exit 1; }
	PRD_BUILD=$$($(2)_FLOW) PRD_ECO=$(1) $(if $($(2)_DIODES),PRD_ECO_DIODES=1 )$(if $($(2)_BUFFER),PRD_ECO_BUFFER=1 )$(if $($(2)_WIRE),PRD_ECO_WIRE=$($(2)_WIRE) )$$(OPENROAD) flow/eco_repair.tcl > $$($(2)_FLOW)/logs/$(1)_repair.log 2>&1 $(backslash)
	    || { tail -20 $$($(2)_FLOW)/logs/$(1)_repair.log; exit 1; }
$(if $($(2)_TIMING),	PRD_BUILD=$$($(2)_FLOW) PRD_ECO=$(1) PRD_ECO_TIMING=extract $$(OPENROAD) flow/eco_timing.tcl > $$($(2)_FLOW)/logs/$(1)_timing_extract.log 2>&1 $(backslash)
	    || { tail -20 $$($(2)_FLOW)/logs/$(1)_timing_extract.log; exit 1; }
	PRD_BUILD=$$($(2)_FLOW) PRD_ECO=$(1) PRD_ECO_TIMING=$($(2)_TIMING) $$(OPENROAD) flow/eco_timing.tcl > $$($(2)_FLOW)/logs/$(1)_timing.log 2>&1 $(backslash)
	    || { tail -20 $$($(2)_FLOW)/logs/$(1)_timing.log; exit 1; }
	@grep "^$(1) timing: [0-9]" $$($(2)_FLOW)/logs/$(1)_timing.log
)	@cat $$($(2)_FLOW)/reports/$(1)_before_summary.txt $$($(2)_FLOW)/reports/eco_summary.txt

$$($(2)_FLOW)/final.gds: $$(call $(3)_stamp,$$($(2)_FLOW)/eco.odb flow/finish.tcl flow/def2gds.py $$(FLOW_COMMON) $$(SDC_FILES))
	PRD_BUILD=$$($(2)_FLOW) $$(OPENROAD) flow/finish.tcl > $$($(2)_FLOW)/logs/finish.log 2>&1 $(backslash)
	    || { tail -20 $$($(2)_FLOW)/logs/finish.log; exit 1; }
	@cat $$($(2)_FLOW)/reports/final_summary.txt

.PHONY: $(1)-repair $(1)
$(1)-repair: $(1)-route
	$$(MAKE) $$($(2)_FLOW)/eco.odb

$(1): $(1)-repair
	$$(MAKE) $$($(2)_FLOW)/final.gds

# checks on the final database
# The scan check reads the chain report of 1.1, because an ECO leaves the chains as they are,
# unless it adds registers, whose plan writes the report with them.
$(2)_DB := $$($(2)_FLOW)/final.odb
$(2)_SCAN_REPORT := $(if $($(2)_NEIGHBOURS),$$($(2)_FLOW)/reports/scan_chains.txt,$(or $($(2)_CHAINS),$$(FLOW)/reports/scan_chains.txt))
$(2)_VIEWS := $$($(2))/views

.PHONY: $(1)-checks $(1)-views $(1)-views-commit $(1)-signoff $(1)-signoff-run $(1)-rtl-signoff
$(1)-checks:
	@mkdir -p $$($(2)_FLOW)/logs
	status=0; $(backslash)
	PRD_CHECK_DB=$$($(2)_DB) $$(OPENROAD) scripts/check_floorplan.tcl > $$($(2)_FLOW)/logs/check_floorplan.log 2>&1 || status=1; $(backslash)
	grep -E "^(PASS|FAIL|CHECK)" $$($(2)_FLOW)/logs/check_floorplan.log || status=1; $(backslash)
	scripts/scan_shift --work $$($(2))/scan --report $$($(2)_SCAN_REPORT) $$($(2)_DB) || status=1; $(backslash)
	XCHECK_BUILD=$$($(2))/xcheck scripts/xcheck $(foreach patch,$(filter %rtl.patch,$($(2)_PATCHES)),--patch $(patch)) || status=1; $(backslash)
	$$(MAKE) stall-report clock-report REPORT_DB=$$($(2)_DB) REPORT_DIR=$$($(2))/reports || status=1; $(backslash)
	$(if $(5),$$(MAKE) $(1)-layers || status=1; $(backslash)
	)exit $$$$status

# layers changed against the start GDS
ifneq ($(5),)
.PHONY: $(1)-layers
$(1)-layers:
	@mkdir -p $$($(2))/reports
	$$(PYTHON_EXE) flow/eco_layers.py $$($(4))/final.gds $$($(2)_FLOW)/final.gds > $$($(2))/reports/layers.txt.new
	@mv $$($(2))/reports/layers.txt.new $$($(2))/reports/layers.txt
	@grep -v " equal$$$$" $$($(2))/reports/layers.txt
endif

# the kit's antenna rule on the GDS, read strictly (scripts/antenna_strict), which sign-off's
# antenna check does not judge
.PHONY: $(1)-antenna
$(1)-antenna:
	scripts/antenna_strict $$($(2)_FLOW)/final.gds --work $$($(2))/antenna --threads $$(ANTENNA_THREADS) $(backslash)
	    | tee $$($(2))/antenna.txt

# hand-off views
$(1)-views:
	$$(MAKE) views VIEWS_DB=$$($(2)_DB) VIEWS=$$($(2)_VIEWS)

$(1)-views-commit: $(1)-views
	@grep -q "^extracted" $$($(2)_VIEWS)/parasitics.txt || { echo "views/$(1) takes extracted views only"; exit 1; }
	mkdir -p views/$(1)
	cp $$($(2)_VIEWS)/prd.lef $$(foreach corner,$$(VIEWS_CORNERS),$$($(2)_VIEWS)/prd_$$(corner).lib) views/$(1)/

# sign-off
$(1)-rtl-signoff: $(3)-source
	$$(SIGNOFF) run signoff/prd_$(1).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/$(1)_rtl

$(subst eco,ECO,$(1))_RECORD ?= --record

$(1)-signoff: $(1)
	$$(MAKE) $(1)-signoff-run

$(1)-signoff-run:
	status=0; $(backslash)
	$$(MAKE) $(1)-checks || status=1; $(backslash)
	$$(MAKE) $(1)-views || status=1; $(backslash)
	$$(SIGNOFF) run signoff/prd_$(1).toml -j $$(SIGNOFF_JOBS) $$($(subst eco,ECO,$(1))_RECORD) || status=1; $(backslash)
	exit $$$$status

# picture and clock table
# The picture draws the new cells red, the cells of the start grey and fill light.
.PHONY: $(1)-picture $(1)-views-doc
$(1)-picture:
	@mkdir -p build/picture
	echo "read_db $$($(2)_DB)" > build/picture/$(1)_def.tcl
	echo "write_def build/picture/$(1).def" >> build/picture/$(1)_def.tcl
	$$(OPENROAD) build/picture/$(1)_def.tcl > build/picture/$(1)_def.log 2>&1
	$$(PYTHON_EXE) flow/eco_picture.py build/picture/$(1).def $($(2)_PICTURE) $(or $($(2)_PICTURE_PREFIX),$(1)_cell_)

$(1)-views-doc:
	$$(PYTHON) flow/views_clocks.py $$($(2)_VIEWS) $$($(2)_DB) doc/integration_clocks_$(1).inc
endef

# ECO 1, release 1.2, on the final database of 1.1
# Its sign-off's bench takes eco/eco1_tb_runs.patch after 1.2's patches, and the later ECOs
# start from 1.2's patches without it.
ECO := build/eco
ECO_RELEASE_PATCHES := eco/rtl.patch eco/tb.patch
ECO_PATCHES := $(ECO_RELEASE_PATCHES) eco/eco1_tb_runs.patch
ECO_PICTURE := runs/r12_eco1_cells.png
$(eval $(call eco_flow,eco1,ECO,eco,FLOW,))

# ECO 2, release 1.3, on the final database of 1.2
ECO2 := build/eco2
ECO2_PATCHES := $(ECO_RELEASE_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_PICTURE := runs/r14_eco2_cells.png
$(eval $(call eco_flow,eco2,ECO2,eco2,ECO_FLOW,eco1))

# ECO 3, release 1.4, on the final database of 1.3
ECO3 := build/eco3
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3_rtl.patch eco/eco3_tb.patch
ECO3_PICTURE := runs/r15_eco3_cells.png

# The plan proves every register of the sequencer by SAT, because random words seldom meet an
# exact code of a state register, and a next state that only such a code reaches could look
# unchanged.
ECO3_PROVE := '^register (u_seq\.|(acq_done|arm|run|start|tx_abort|peak_clear|record_last|pass_base|pass_kind|pass_symbol|pass_cycles)(\[[0-9]+\])?/)'
$(eval $(call eco_flow,eco3,ECO3,eco3,ECO2_FLOW,eco2))

# ECO 4, release 1.5, on the final database of 1.4
ECO4 := build/eco4
ECO4_PATCHES := $(ECO3_PATCHES) eco/eco4_rtl.patch eco/eco4_tb.patch
ECO4_PICTURE := runs/r18_eco4_cells.png

# As in ECO 3, every register of the sequencer is proved by SAT, and so is every register of
# the FFT receiver, whose changed terms are met only by an exact exponent.
# u_seq.state[15] has no load to spare, and its new loads through a buffer would still put it
# over the fanout limit, so its scan load moves onto that buffer
ECO4_SCAN_TO_BUFFER := yes
# the new cones join the FFT receiver's head at the west edge to its bin pipeline and the
# sequencer 1.4 mm east, so the repair buffers the spliced nets
ECO4_BUFFER := yes
ECO4_PROVE := '^register (u_seq\.|u_fft_rx\.|(acq_done|arm|run|start|tx_abort|peak_clear|record_last|pass_base|pass_kind|pass_symbol|pass_cycles|rx_frame_end|rx_flush_done|bin_index|power_index)(\[[0-9]+\])?/)'
$(eval $(call eco_flow,eco4,ECO4,eco4,ECO3_FLOW,eco3))

# ECO 5, release 1.6, on the final database of 1.5
ECO5 := build/eco5
ECO5_PATCHES := $(ECO4_PATCHES) eco/eco5_rtl.patch eco/eco5_tb.patch
ECO5_PICTURE := runs/r19_eco5_cells.png
ECO5_PROVE := $(ECO4_PROVE)
ECO5_BUFFER := yes
# flush_owed's cone joins the FFT output pins to the FFT input pins 480 um north and to FFT
# transmit and the sequencer about 1.1 mm east, and placement estimates read R19's repairs up to
# 1.9 ns better than their extraction, so the repair splits spliced wires over 200 um and estimates
# with the layers' full capacitance. At 400 um a nand4_1 drove 110 fF with 1.74 ns of delay on the
# input path of flush_owed. The stamps do not cover this value: remove eco.odb after changing it.
ECO5_WIRE := 200
# The finished database of the first build missed setup by 9 ps on a lane path of the start whose
# wires and clock root the detailed router had moved, so the cells of the paths within 20 ps of
# zero are sized on extracted wires after the repair (flow/eco_timing.tcl).
ECO5_TIMING := 0.02
# The three new registers take the clock and scan enable of a register beside their inputs, and
# follow it on its chain: flush_owed beside the FFT input's port registers, and the synchronizer of
# the APB side's state beside the bridge's own synchronizer in the core domain.
ECO5_NEIGHBOURS := flush_owed=fft_in_tready,u_fft_rx.in_frame,u_fft_rx.port_valid \
    u_cdc.u_apb_up_core.stage1=u_cdc.apb_up_sync,u_cdc.req_sync,u_cdc.u_sync_core.stage1[1],u_cdc.u_sync_core.stage1[0] \
    u_cdc.u_apb_up_core.stage2=u_cdc.apb_up_sync,u_cdc.req_sync,u_cdc.u_sync_core.stage1[1],u_cdc.u_sync_core.stage1[0]
$(eval $(call eco_flow,eco5,ECO5,eco5,ECO4_FLOW,eco4))

# ECO 6, release 1.7, on the final database of 1.6
ECO6 := build/eco6
ECO6_PATCHES := $(ECO5_PATCHES) eco/eco6_rtl.patch eco/eco6_tb.patch
ECO6_PICTURE := runs/r20_eco6_cells.png
ECO6_PROVE := $(ECO4_PROVE)
ECO6_BUFFER := yes
# As in ECO 5, spliced wires over 200 um are split and the paths within 20 ps of zero are sized on
# extracted wires. The stamps do not cover ECO6_WIRE: remove eco.odb after changing it.
ECO6_WIRE := 200
ECO6_TIMING := 0.02
# The fourteen bits of flush_guard follow flush_owed on its chain. Their clocks and scan enables
# are those of registers with a free load (fanout below 8 in 1.6) near the FFT input ports at the
# west edge, whose port register fft_in_tready and flush answer they read. Clocks, all ungated
# leaves (within 250 um of flush_owed there is none but its own): flush_owed's, then those of
# u_fft_rx.port_user[4], port_data[22], port_data[2], port_data[10] and port_data[16], with four,
# four, three, three, two and one free loads. Scan enables: flush_owed's (six free),
# fft_in_tready's (three) and u_fft_rx.port_data[0]'s (five). The plan starts from ECO 5's chain
# report, which holds ECO 5's three registers.
ECO6_SCAN_START := build/eco5/flow/reports/scan_chains.txt
# The bits of flush_guard share the cells of the counter's decrement, which the plan builds once
# only when the registers' inputs are built after the cone that reached them (174 cells without).
ECO6_DEFER := yes
ECO6_GUARD_NEIGHBOURS := flush_owed,u_fft_rx.port_user[4],u_fft_rx.port_data[22],u_fft_rx.port_data[2],u_fft_rx.port_data[10],u_fft_rx.port_data[16],fft_in_tready,u_fft_rx.port_data[0]
ECO6_NEIGHBOURS := $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13,flush_guard[$(bit)]=$(ECO6_GUARD_NEIGHBOURS))
$(eval $(call eco_flow,eco6,ECO6,eco6,ECO5_FLOW,eco5))

# ECO 7, release 1.8, on the final database of 1.7: antenna diodes only, on 1.7's RTL and bench
# The GDS of 1.1 to 1.7 breaks the antenna rule on three address nets of u_hist0's SRAM once the
# metal and gates inside the SRAM and the metal that joins each driver are counted
# (scripts/antenna_strict), which check_antennas does not see. Every SRAM input gets a diode
# beside its pin, and every input that an SRAM output drives one beside its cell
# (flow/eco_diodes.tcl); their nets are routed again. The chains are 1.7's.
ECO7 := build/eco7
ECO7_PATCHES := $(ECO6_PATCHES)
ECO7_PICTURE := runs/r21_eco7_cells.png
# the picture draws the diodes and the repair's buffer, all named eco7_*
ECO7_PICTURE_PREFIX := eco7_
ECO7_DIODES := yes
ECO7_CHAINS := build/eco6/flow/reports/scan_chains.txt
ECO7_TIMING := 0.02
$(eval $(call eco_flow,eco7,ECO7,eco7,ECO6_FLOW,eco6))

# ECO 8, release 1.9, on the final database of 1.8
# Resets of both domains that overlap at the pins for fewer than about eight core_clk edges were
# seen in the core as two resets apart, because the core read the APB reset only through the APB
# side's state (apb_up_core). The APB reset pin now enters a two-stage synchronizer of the core
# domain too, and either one, low with the synchronized core reset, sets flush_owed and loads
# flush_guard.
ECO8 := build/eco8
ECO8_PATCHES := $(ECO7_PATCHES) eco/eco8_rtl.patch eco/eco8_tb.patch
ECO8_PICTURE := runs/r22_eco8_cells.png
# the registers of flush_owed and flush_guard, whose cones change, are proved by SAT besides those
# of ECO 4 to ECO 6
ECO8_PROVE := '^register (u_seq\.|u_fft_rx\.|(flush_owed|flush_guard|acq_done|arm|run|start|tx_abort|peak_clear|record_last|pass_base|pass_kind|pass_symbol|pass_cycles|rx_frame_end|rx_flush_done|bin_index|power_index)(\[[0-9]+\])?/)'
ECO8_BUFFER := yes
# As in ECO 5 and ECO 6, spliced wires over 200 um are split. The timing stage sizes the paths
# within 10 ps of zero on extracted wires: at 20 ps its first build sized place32482 (buf_4 to
# buf_8) on a path at +0.015 ns, whose start bin_current[2] of u_binbuf also drives place32481,
# and with the larger load and the rerouted net of bin_current[2] that branch read -0.013 ns once
# extracted, where the stage's reading on the old wires gave +0.033 ns. The stamps do not cover
# ECO8_WIRE or ECO8_TIMING: remove eco.odb after changing either.
ECO8_WIRE := 200
ECO8_TIMING := 0.01
# The two stages of the new synchronizer share a clock leaf, so that they sit side by side. The
# leaves of the core domain's synchronizers near the APB reset pin (clknet_leaf_35 and leaf_38 of
# core_clk_regs) have no free load in 1.8, and leaf_33 one. The nearest ungated leaf with two,
# clknet_leaf_40_core_clk_regs, clocks bit 11, 13 and 15 of bridge_rdata, 420 um east of the pin,
# whose scan enable net has two free loads too; the stages follow bit 11 on its chain. The chains
# of 1.8 are 1.7's.
ECO8_SCAN_START := build/eco6/flow/reports/scan_chains.txt
ECO8_SYNC_NEIGHBOURS := bridge_rdata[11],bridge_rdata[13],bridge_rdata[15]
ECO8_NEIGHBOURS := u_apb_reset_core.stage1=$(ECO8_SYNC_NEIGHBOURS) u_apb_reset_core.stage2=$(ECO8_SYNC_NEIGHBOURS)
$(eval $(call eco_flow,eco8,ECO8,eco8,ECO7_FLOW,eco7))

# the DONE slot figures of R15
# A copy of ECO 3's sources under build/done_slots takes run done_slots
# (eco/monitor/done_slots_tb.patch) and the monitor eco/monitor/done_slot_monitor.sv, which is
# bound into the bench and reads the sequencer's state, the history's slot and the FIFO. Run
# done_slots repeats R15's cases atsc_work and p1_short with the FFT answer's latency raised by
# 0 to 7 cycles and gives the slot of each DONE cycle in the history's 8-cycle frame. Runs
# overflow and overflow_cont give the cycle and the sequencer's state of each drop in the walks
# against the last record, without and with CONT. The bench that sign-off runs has neither. The
# target fails when a build or a run fails, when run done_slots does not end with BENCH PASS or
# gives other than 16 DONE cycles, and when run overflow or overflow_cont gives no verdict or no
# drop in a walk; the verdicts of those two runs are printed as they are.
VERILATOR ?= verilator
DONE_SLOTS := build/done_slots
DONE_SLOTS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# another monitor may be given to see the target fail
DONE_SLOTS_MONITOR ?= eco/monitor/done_slot_monitor.sv

.PHONY: done-slots
done-slots: eco3-source
	rm -rf $(DONE_SLOTS)
	mkdir -p $(DONE_SLOTS)
	cp -r $(ECO3_SRC) $(DONE_SLOTS)/src
	patch -s -p1 -d $(DONE_SLOTS)/src --no-backup-if-mismatch < eco/monitor/done_slots_tb.patch
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --top-module prd_tb --Mdir $(DONE_SLOTS)/obj -o bench -j 4 --x-initial unique --x-assign unique \
	    -I$(DONE_SLOTS)/src/rtl -I$(DONE_SLOTS)/src/tb \
	    $(DONE_SLOTS_KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(DONE_SLOTS_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    eco/monitor/clock_gate.sv \
	    $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO3_SRC)/design.json"))["files"]))' \
	        | sed 's|$(ECO3_SRC)/|$(DONE_SLOTS)/src/|g') \
	    $(DONE_SLOTS)/src/tb/prd_tb.sv $(DONE_SLOTS_MONITOR) \
	    > $(DONE_SLOTS)/build.log 2>&1 || { tail -20 $(DONE_SLOTS)/build.log; exit 1; }
	for run in done_slots overflow overflow_cont; do \
	    timeout 600 $(DONE_SLOTS)/obj/bench +verilator+seed+1 +test=$$run +period_ns=8.51 > $(DONE_SLOTS)/$$run.log 2>&1 \
	        || grep -q "^BENCH FAIL" $(DONE_SLOTS)/$$run.log || { tail -5 $(DONE_SLOTS)/$$run.log; echo "run $$run did not finish"; exit 1; }; \
	done
	grep -E "^(MON DONE|case )" $(DONE_SLOTS)/done_slots.log | tee $(DONE_SLOTS)/done_slots.txt
	grep -E "^BENCH (PASS|FAIL)" $(DONE_SLOTS)/done_slots.log | tail -1 | tee -a $(DONE_SLOTS)/done_slots.txt
	test "$$(grep -c '^MON DONE' $(DONE_SLOTS)/done_slots.log)" = 16 || { echo "run done_slots: not 16 DONE cycles"; exit 1; }
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(DONE_SLOTS)/done_slots.log | tail -1)" = "BENCH PASS" || { echo "run done_slots did not pass"; exit 1; }
	for run in overflow overflow_cont; do \
	    awk '/^MON /{held = held $$0 "\n"; next} /^sample drop against the last record|^MISS |^BENCH (PASS|FAIL)/{printf "%s", held; print; held = ""; next} {held = ""}' \
	        $(DONE_SLOTS)/$$run.log | tee $(DONE_SLOTS)/$$run.txt; \
	    grep -q "^MON DROP" $(DONE_SLOTS)/$$run.txt || { echo "run $$run: no drop in the walks against the last record"; exit 1; }; \
	    grep -qE "^BENCH (PASS|FAIL)" $(DONE_SLOTS)/$$run.txt || { echo "run $$run gave no verdict"; exit 1; }; \
	done
