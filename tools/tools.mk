# Command lines of the tools, included by the Makefile

THREADS ?= 8

# synthesis: gatesyn with the script in this folder
SYNTH_VERSION = gatesyn --version
synth_run = THREADS=$(THREADS) SYNTH_SDC=$(1) gatesyn --run-record $(2)/run.json tools/synth.tcl $(2) $(NUM_CODERS) $(3)

# place and route: laypnr reads the OpenROAD scripts of flow/
PNR_VERSION = laypnr --version
pnr_run = laypnr -no_splash -threads $(THREADS) $(if $(PNR_DEADLINE),-deadline $(PNR_DEADLINE)) -log $(2) -exit $(1)

# simulation and equivalence
SIM_VERSION = poppy --version
EQUIV_VERSION = eqcheck --version

# equivalence of a netlist with the RTL, and the simulations of the final netlist
equiv_run = NUM_CODERS=$(NUM_CODERS) EQUIV_THREADS=4 bash tools/equiv.sh $(1)
scan_shift_run = THREADS=4 bash tools/scan_shift.sh $(1) $(2) $(3)
scan_capture_run = THREADS=4 CAPTURE_JOBS=2 bash tools/scan_capture.sh $(1) $(2) $(3) $(4)
xcheck_run = bash tools/xcheck.sh $(1) $(2)

# one coder synthesized alone with its sub-units' borders kept, and its cells by sub-unit
coder_units_run = THREADS=$(THREADS) SYNTH_SDC=tools/coder_units.sdc gatesyn tools/synth_coder_units.tcl $(1) $(2)
coder_units_table = python3 tools/coder_units.py $(1)/cells_by_module.txt
