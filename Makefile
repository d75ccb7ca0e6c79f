# Mopti-HTBC: synthesis and layout

include tools/tools.mk

# Two coders, the smallest count that the specification accepts: at four the block synthesizes
# to about 372,000 cells, more than the sign-off fits on one machine (runs/009_two_coders_to_gds.rst).
NUM_CODERS ?= 2
BUILD = build
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
STAMPS = $(BUILD)/stamps
NETLIST = $(SYNTH_DIR)/mopti_htbc.v
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC = constraints/flow.sdc
SDC_FILES = $(FLOW_SDC) $(addprefix constraints/,clocks.sdc ports.sdc crossings.sdc resets.sdc rules.sdc)
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
    $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PLATFORM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

export FLOW_DIR NETLIST FLOW_SDC THREADS

.PHONY: help synth floorplan pdn place cts grt route eco final gds timing image check signoff-early signoff \
    handoff handoff-check bench-rates eco-modes equiv equiv-final scan-sim scan-capture xcheck reset-bypass hold-area ir-drop own-checks coder-units clean-flow FORCE
.SUFFIXES:

help:
	@echo "make synth      synthesize the RTL into $(NETLIST)"
	@echo "make floorplan  die, SRAMs, pins and scan flops ($(FLOW_DIR)/1_floorplan.odb)"
	@echo "make pdn        supply grid and taps ($(FLOW_DIR)/2_pdn.odb)"
	@echo "make place      placement, scan stitching and repair ($(FLOW_DIR)/3_place.odb)"
	@echo "make timing     placed timing of the four modes at the slow and fast corners"
	@echo "make image      picture of the placed layout (doc/images/placed.png)"
	@echo "make cts        clock trees and hold repair ($(FLOW_DIR)/4_cts.odb)"
	@echo "make grt        SRAM antenna diodes, global route and repair ($(FLOW_DIR)/5_grt.odb)"
	@echo "make route      fill and detailed routing ($(FLOW_DIR)/6_route.odb)"
	@echo "make eco        timing repair on the routed, extracted database ($(FLOW_DIR)/6_eco.odb)"
	@echo "make eco-modes  repairs for the modes' constraints and design-rule margins ($(FLOW_DIR)/6_eco_modes.odb)"
	@echo "make final      final netlist and database ($(FLOW_DIR)/7_final.odb, .def, .v)"
	@echo "make gds        GDS merged with the kit's cells ($(FLOW_DIR)/7_final.gds)"
	@echo "make handoff    GDS, LEF, netlist, SPEF, SDC and Liberty for integration ($(HANDOFF_DIR))"
	@echo "make handoff-check the slow and fast Liberty views' strm_valid arcs against sign-off's parasitics"
	@echo "make bench-rates the testbench's runs at four coders and at high coded rates"
	@echo "make coder-units one coder synthesized alone, its cells by sub-unit ($(CODER_UNITS_DIR)/units.txt)"
	@echo "make check      the floorplan and scan checks on the placed layout"
	@echo "make own-checks equivalence, scan shift, clock gate faults by scan capture, reset X check, reset bypass glitch, hold area and IR drop on the final layout"
	@echo "make signoff    every sign-off check of the final layout, group by group, then the own checks"

# A stage is redone only when the content of one of its inputs changes: each input has a
# stamp holding its checksum, and a stamp is rewritten only when the checksum differs.
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $* 2>/dev/null | cmp -s - $@ || md5sum $* > $@
stamps = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

# One coder synthesized alone with its sub-units' borders kept, and a table of its cells by
# sub-unit. It sizes the coder for work on its count; the flow does not use its netlist.
CODER_UNITS_DIR = $(BUILD)/coder_units
CODER_RTL = $(filter $(addprefix rtl/,cg_gate.sv sync_fifo.sv ht_vlc_table.sv ht_uvlc_code.sv ht_uvlc.sv \
    ht_mel_encoder.sv ht_cleanup.sv ht_refine.sv ht_distortion.sv ht_lane.sv byte_stuffer.sv \
    byte_packer.sv ht_coder.sv),$(RTL))
coder-units: $(CODER_UNITS_DIR)/units.txt
$(CODER_UNITS_DIR)/units.txt: $(call stamps,$(CODER_RTL) tools/synth_coder_units.tcl tools/coder_units.sdc tools/coder_units.py)
	@mkdir -p $(CODER_UNITS_DIR)
	$(call coder_units_run,$(CODER_UNITS_DIR),$(CODER_RTL)) > $(CODER_UNITS_DIR)/synth.log 2>&1
	$(call coder_units_table,$(CODER_UNITS_DIR)) > $@.tmp && mv $@.tmp $@

# the synthesis parameters as a file, rewritten only when they change
$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo "NUM_CODERS=$(NUM_CODERS)" | cmp -s - $@ || echo "NUM_CODERS=$(NUM_CODERS)" > $@

synth: $(NETLIST)
$(NETLIST): $(call stamps,$(RTL) tools/synth.tcl $(SDC_FILES) design.json $(SYNTH_DIR)/parameters)
	@mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(FLOW_SDC),$(SYNTH_DIR),$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1
	python3 scripts/unit_counts.py $(NETLIST) --lib $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $(SYNTH_DIR)/units.txt

STAGE_INPUTS = flow/setup.tcl flow/extraction.tcl $(SDC_FILES)

floorplan: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/1_floorplan.odb: $(call stamps,$(NETLIST) flow/floorplan.tcl flow/scan.tcl $(STAGE_INPUTS))
	@mkdir -p $(FLOW_DIR)
	$(call pnr_run,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

pdn: $(FLOW_DIR)/2_pdn.odb
$(FLOW_DIR)/2_pdn.odb: $(call stamps,$(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl $(STAGE_INPUTS))
	$(call pnr_run,flow/pdn.tcl,$(FLOW_DIR)/2_pdn.log)

place: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/3_place.odb: $(call stamps,$(FLOW_DIR)/2_pdn.odb flow/place.tcl flow/scan.tcl flow/reset_tree.tcl $(STAGE_INPUTS))
	$(call pnr_run,flow/place.tcl,$(FLOW_DIR)/3_place.log)

MODES = func shift capture bist
TIMING_STAGE ?= 3_place
timing:
	@mkdir -p $(FLOW_DIR)/timing
	for mode in $(MODES); do \
	    STAGE=$(TIMING_STAGE) MODE=$$mode REPORT_DIR=$(FLOW_DIR)/timing $(call pnr_run,flow/report.tcl,$(FLOW_DIR)/timing/$(TIMING_STAGE).$$mode.log) || exit 1; \
	done
	cat $(FLOW_DIR)/timing/$(TIMING_STAGE).*.summary

IMAGE_DEF ?= $(FLOW_DIR)/3_place.def
IMAGE ?= doc/images/placed.png
VIEW ?= placed
image:
	DEF=$(IMAGE_DEF) IMAGE=$(IMAGE) VIEW=$(VIEW) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit scripts/layout_image.tcl

CHECK_DEF ?= $(FLOW_DIR)/3_place.def
check:
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --area $(FLOW_DIR)/1_floorplan.area \
	    --chains $(FLOW_DIR)/3_place.chains $(addprefix --lef ,$(LEFS)) \
	    --taps $(FLOW_DIR)/2_pdn.taps --signoff signoff/mopti_htbc.toml --pending signoff/pending

signoff-early:
	signoff run signoff/mopti_htbc.toml --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/early

clean-flow:
	rm -rf $(FLOW_DIR) $(STAMPS)/$(FLOW_DIR)

cts: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/4_cts.odb: $(call stamps,$(FLOW_DIR)/3_place.odb flow/cts.tcl $(STAGE_INPUTS))
	$(call pnr_run,flow/cts.tcl,$(FLOW_DIR)/4_cts.log)

grt: $(FLOW_DIR)/5_grt.odb
$(FLOW_DIR)/5_grt.odb: $(call stamps,$(FLOW_DIR)/4_cts.odb flow/grt.tcl $(STAGE_INPUTS))
	$(call pnr_run,flow/grt.tcl,$(FLOW_DIR)/5_grt.log)

route: $(FLOW_DIR)/6_route.odb
$(FLOW_DIR)/6_route.odb: $(call stamps,$(FLOW_DIR)/5_grt.odb flow/route.tcl $(STAGE_INPUTS))
	$(call pnr_run,flow/route.tcl,$(FLOW_DIR)/6_route.log)

eco: $(FLOW_DIR)/6_eco.odb
$(FLOW_DIR)/6_eco.odb: $(call stamps,$(FLOW_DIR)/6_route.odb flow/eco.tcl flow/clock_eco.tcl $(STAGE_INPUTS))
	$(call pnr_run,flow/eco.tcl,$(FLOW_DIR)/6_eco.log)

eco-modes: $(FLOW_DIR)/6_eco_modes.odb
$(FLOW_DIR)/6_eco_modes.odb: $(call stamps,$(FLOW_DIR)/6_eco.odb flow/eco_modes.tcl constraints/shift.sdc constraints/test_pins.sdc constraints/test_resets.sdc $(STAGE_INPUTS))
	$(call pnr_run,flow/eco_modes.tcl,$(FLOW_DIR)/6_eco_modes.log)

final: $(FLOW_DIR)/7_final.odb
$(FLOW_DIR)/7_final.odb: $(call stamps,$(FLOW_DIR)/6_eco_modes.odb flow/final.tcl $(STAGE_INPUTS))
	$(call pnr_run,flow/final.tcl,$(FLOW_DIR)/7_final.log)

# The GDS merge reads the DEF with absolute LEF paths and takes every cell from the kit's GDS
KIT_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
gds: $(FLOW_DIR)/7_final.gds
$(FLOW_DIR)/7_final.gds: $(call stamps,$(FLOW_DIR)/7_final.odb scripts/def2gds.py)
	python3 scripts/def2gds.py --def $(FLOW_DIR)/7_final.def --map $(PLATFORM)/sg13g2.map \
	    $(addprefix --lef ,$(LEFS)) $(addprefix --gds ,$(KIT_GDS)) --top mopti_htbc --out $@

# Hand-off views: LEF, netlist and SPEF, the SDC of each mode, and Liberty a corner at a time
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_VIEWS = physical sdc_func sdc_shift sdc_capture sdc_bist lib_slow lib_fast
handoff: $(FLOW_DIR)/7_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/7_final.gds $(HANDOFF_DIR)/mopti_htbc.gds
	for view in $(HANDOFF_VIEWS); do \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$$view $(call pnr_run,flow/handoff.tcl,$(HANDOFF_DIR)/$$view.log) || exit 1; \
	done

# The slow Liberty view's clock-to-output arc of strm_valid against the timer, without derates,
# on the parasitics that sign-off's timing group extracted. The view has no driving cell on its
# clock pin, so it is read at the transition that the SDC's driving cell gives the clock port,
# plus that port's arrival, and at the port's load plus the view's pin capacitance, as the chip
# would time it. Arrivals 5% late must fail the comparison. The fast view's earliest arc is
# compared likewise with the fast corner's earliest arrival, which the slow view must fail, so
# that a fast view written with the slow corner's delays cannot hide a hold miss at the top.
SIGNOFF_SPEF ?= $(BUILD)/signoff/timing/parasitics/slow_1p08V_125C.spef
SIGNOFF_FAST_SPEF ?= $(BUILD)/signoff/timing/parasitics/fast_1p32V_m40C.spef
handoff-check:
	@test -f $(SIGNOFF_SPEF) || { echo "handoff check: no sign-off parasitics at $(SIGNOFF_SPEF)"; exit 1; }
	@test -f $(SIGNOFF_FAST_SPEF) || { echo "handoff check: no sign-off parasitics at $(SIGNOFF_FAST_SPEF)"; exit 1; }
	@test -f $(HANDOFF_DIR)/mopti_htbc_slow.lib || { echo "handoff check: no slow view, run make handoff"; exit 1; }
	@test -f $(HANDOFF_DIR)/mopti_htbc_fast.lib || { echo "handoff check: no fast view, run make handoff"; exit 1; }
	ARRIVAL_CORNER=slow ARRIVAL_SPEF=$(SIGNOFF_SPEF) ARRIVAL_PORTS=strm_valid ARRIVAL_OUT=$(HANDOFF_DIR)/arrivals.txt \
	    $(call pnr_run,scripts/port_arrival.tcl,$(HANDOFF_DIR)/arrivals.log)
	python3 scripts/liberty_arc.py $(HANDOFF_DIR)/mopti_htbc_slow.lib $(HANDOFF_DIR)/arrivals.txt
	awk '$$1 == "ARRIVAL" { $$4 = sprintf("%.4f", $$4 * 1.05) } { print }' $(HANDOFF_DIR)/arrivals.txt > $(HANDOFF_DIR)/arrivals_late.txt
	! python3 scripts/liberty_arc.py $(HANDOFF_DIR)/mopti_htbc_slow.lib $(HANDOFF_DIR)/arrivals_late.txt
	@echo "handoff check: the late arrivals failed the comparison"
	ARRIVAL_CORNER=fast ARRIVAL_DELAY=min ARRIVAL_SPEF=$(SIGNOFF_FAST_SPEF) ARRIVAL_PORTS=strm_valid \
	    ARRIVAL_OUT=$(HANDOFF_DIR)/arrivals_fast.txt $(call pnr_run,scripts/port_arrival.tcl,$(HANDOFF_DIR)/arrivals_fast.log)
	python3 scripts/liberty_arc.py --delay min $(HANDOFF_DIR)/mopti_htbc_fast.lib $(HANDOFF_DIR)/arrivals_fast.txt
	! python3 scripts/liberty_arc.py --delay min $(HANDOFF_DIR)/mopti_htbc_slow.lib $(HANDOFF_DIR)/arrivals_fast.txt
	@echo "handoff check: the slow view failed against the fast arrivals"

# The testbench's runs at other coder counts and at high coded rates
bench-rates:
	bash tb/run.sh --runs tb/runs_rates.txt

# Equivalence of the synthesized and the final netlist with the RTL
equiv: $(NETLIST)
	$(call equiv_run,$(NETLIST))
equiv-final: $(FLOW_DIR)/7_final.odb
	$(call equiv_run,$(FLOW_DIR)/7_final.v)

# Scan shift through every chain, and no unknown control output after reset, on the final netlist
scan-sim: $(FLOW_DIR)/7_final.odb
	$(call scan_shift_run,$(FLOW_DIR)/7_final.v,$(FLOW_DIR)/3_place.chains,$(BUILD)/scan_sim)
# Stuck-at faults on the clock gate pins, each detected by scan loads and captures, once from
# the flops' power-on state and once after a flush load; the comparison must fail on a run
# without a fault and on a fault credited to another unit's gate
scan-capture: $(FLOW_DIR)/7_final.odb
	$(call scan_capture_run,$(FLOW_DIR)/7_final.v,$(FLOW_DIR)/3_place.chains,$(BUILD)/scan_capture)
	! python3 scripts/scan_capture.py check $(FLOW_DIR)/3_place.chains $(BUILD)/scan_capture/sites.txt \
	    $(BUILD)/scan_capture/good.txt 0:0:$(BUILD)/scan_capture/good.txt >$(BUILD)/scan_capture/bad_none.txt
	grep -q "FAIL  not detected" $(BUILD)/scan_capture/bad_none.txt
	! python3 scripts/scan_capture.py check $(FLOW_DIR)/3_place.chains $(BUILD)/scan_capture/sites.txt \
	    $(BUILD)/scan_capture/good.txt 2:0:$(BUILD)/scan_capture/site0_sa0.txt >$(BUILD)/scan_capture/bad_coder.txt
	grep -q "FAIL  differences outside the gated unit" $(BUILD)/scan_capture/bad_coder.txt
	$(call scan_capture_run,$(FLOW_DIR)/7_final.v,$(FLOW_DIR)/3_place.chains,$(BUILD)/scan_capture_flush,flush)
	! python3 scripts/scan_capture.py check $(FLOW_DIR)/3_place.chains $(BUILD)/scan_capture_flush/sites.txt \
	    $(BUILD)/scan_capture_flush/good.txt 3:0:$(BUILD)/scan_capture_flush/good.txt >$(BUILD)/scan_capture_flush/bad_none.txt
	grep -q "FAIL  not detected" $(BUILD)/scan_capture_flush/bad_none.txt
	@echo "scan capture: the bad inputs failed the comparison"
xcheck: $(FLOW_DIR)/7_final.odb
	$(call xcheck_run,$(FLOW_DIR)/7_final.v,$(BUILD)/xcheck)

# Transistor-level transient of the reset bypass muxes while test_mode changes, and of a hazardous
# mux, which must fail on its dips; a hundredfold wire capacitance must take a load out of the range
reset-bypass: $(FLOW_DIR)/7_final.odb
	python3 scripts/reset_bypass.py --netlist $(FLOW_DIR)/7_final.v --spef $(FLOW_DIR)/6_eco_modes.slow.spef \
	    --liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --out $(BUILD)/reset_bypass --threads $(THREADS)
	! python3 scripts/reset_bypass.py --cells tests/cases/reset_bypass/nand_mux.sp --master nand_mux2 \
	    --out $(BUILD)/reset_bypass_hazard --threads $(THREADS) >$(BUILD)/reset_bypass_hazard.log
	grep -E "^reset bypass: FAIL, [1-9][0-9]* cases" $(BUILD)/reset_bypass_hazard.log
	sed '0,/^\*C_UNIT /s/^\*C_UNIT .*/*C_UNIT 100 PF/' $(FLOW_DIR)/6_eco_modes.slow.spef > $(BUILD)/reset_bypass_heavy.spef
	! python3 scripts/reset_bypass.py --netlist $(FLOW_DIR)/7_final.v --spef $(BUILD)/reset_bypass_heavy.spef \
	    --liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --out $(BUILD)/reset_bypass_heavy >$(BUILD)/reset_bypass_heavy.log
	grep -E "^reset bypass: FAIL, [1-9][0-9]* extracted loads outside" $(BUILD)/reset_bypass_heavy.log
	rm -f $(BUILD)/reset_bypass_heavy.spef

# Hold-buffer area and the static drop of the shift and BIST loads
POWER_DIR = $(BUILD)/power
CHECK_STAGE ?= 7_final
hold-area:
	@mkdir -p $(POWER_DIR)
	STAGE=$(CHECK_STAGE) REPORT_DIR=$(POWER_DIR) $(call pnr_run,scripts/hold_area.tcl,$(POWER_DIR)/$(CHECK_STAGE).hold_area.log)
ir-drop:
	@mkdir -p $(POWER_DIR)
	status=0; for mode in shift bist; do \
	    STAGE=$(CHECK_STAGE) MODE=$$mode REPORT_DIR=$(POWER_DIR) $(call pnr_run,scripts/ir_drop.tcl,$(POWER_DIR)/$(CHECK_STAGE).$$mode.ir.log) || status=1; \
	done; exit $$status

# Every own check runs, and the target fails if any of them failed
own-checks: $(FLOW_DIR)/7_final.gds
	status=0; for target in check equiv-final scan-sim scan-capture xcheck reset-bypass hold-area ir-drop; do \
	    $(MAKE) --no-print-directory $$target CHECK_DEF=$(FLOW_DIR)/7_final.def || { echo "own check $$target FAILED"; status=1; }; \
	done; exit $$status

# The whole sign-off on the final layout, from whatever stages are out of date. In one run its
# own process grew to 21 GB beside the DRC, LVS and timing sessions and was stopped by the
# out-of-memory handler on a 48 GB machine, and at six cores (-j 6) it again ran out of memory
# (runs/018_whole_signoff_at_six_cores.rst), so the checks run in groups, one group at a time.
# SIGNOFF_GROUPS = whole runs them in one piece where memory allows.
SIGNOFF_GROUPS ?= function,logic drc,lvs placement,macros,grid,routing,antenna,power,ir timing project,bench
signoff: $(FLOW_DIR)/7_final.gds
	status=0; for group in $(SIGNOFF_GROUPS); do \
	    if [ $$group = whole ]; then only=""; else only="--only $$group"; fi; \
	    signoff run signoff/mopti_htbc.toml $$only --out $(BUILD)/signoff/$$(echo $$group | tr , _) || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff handoff-check || status=1; exit $$status
