SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BLOCK ?= rmsc
BLOCK_DIR ?= blocks/$(BLOCK)
RESULTS_DIR ?= build/$(BLOCK)
NETLIST ?= $(RESULTS_DIR)/1_synth.v
FUNC_SDC ?= constraints/$(BLOCK)_func.sdc
SHIFT_SDC ?= constraints/$(BLOCK)_shift.sdc
SCAN_SWAP ?= flow/scan_swap.tcl
SCAN_STITCH ?= flow/scan_stitch.tcl
RTL_FILES := $(shell jq -r '.files | join(" ")' design.json)

# Every OpenROAD run is pinned to the same thread count, so that runs repeat.
THREADS := 8
OPENROAD ?= openroad
PYTHON ?= python3
YOSYS ?= yosys

# A netlist given from elsewhere skips synthesis.
SYNTH_TARGET ?= $(if $(filter $(RESULTS_DIR)/1_synth.v,$(NETLIST)),synth)

export FLOW_HOME PYTHON_EXE BLOCK_DIR RESULTS_DIR NETLIST FUNC_SDC SHIFT_SDC SCAN_SWAP SCAN_STITCH THREADS RTL_FILES
export SYNTH_DIR = $(RESULTS_DIR)

STAMPS = $(RESULTS_DIR)/stamps
LOGS = $(RESULTS_DIR)/logs
SETUP = flow/common.tcl $(BLOCK_DIR)/setup.tcl $(FUNC_SDC) $(SHIFT_SDC)
RUN_OPENROAD = $(OPENROAD) -threads $(THREADS) -no_init -exit

# STAGE RUNNER
# A stage runs again only when the hash of its command and of its inputs'
# content differs from the one stamped by its last good run.
define run_stage
	@mkdir -p $(STAMPS) $(LOGS)
	@sum=$$( { echo "$(strip $(4))"; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ "$$sum" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running, log in $(LOGS)/$(1).log"; \
	  /usr/bin/time -f "$(1): %e s, peak %M kB" -o $(LOGS)/$(1).time $(4) > $(LOGS)/$(1).log 2>&1 \
	    || { tail -30 $(LOGS)/$(1).log; cat $(LOGS)/$(1).time; exit 1; }; \
	  cat $(LOGS)/$(1).time; \
	  echo "$$sum" > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place cts groute route eco finish views signoff-early check-floorplan

synth:
	$(call run_stage,synth,$(RTL_FILES) flow/synth.tcl,$(RESULTS_DIR)/1_synth.v,$(YOSYS) -c flow/synth.tcl)

floorplan: $(SYNTH_TARGET)
	$(call run_stage,floorplan,$(NETLIST) $(SETUP) $(SCAN_SWAP) flow/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl,$(RESULTS_DIR)/2_floorplan.odb,$(RUN_OPENROAD) flow/floorplan.tcl)

place: floorplan
	$(call run_stage,place,$(RESULTS_DIR)/2_floorplan.odb $(SETUP) $(SCAN_STITCH) flow/place.tcl flow/picture.py,$(RESULTS_DIR)/3_place.odb,$(RUN_OPENROAD) flow/place.tcl)

cts: place
	$(call run_stage,cts,$(RESULTS_DIR)/3_place.odb $(SETUP) flow/cts.tcl $(BLOCK_DIR)/clock.tcl,$(RESULTS_DIR)/4_cts.odb,$(RUN_OPENROAD) flow/cts.tcl)

groute: cts
	$(call run_stage,groute,$(RESULTS_DIR)/4_cts.odb $(SETUP) flow/groute.tcl $(BLOCK_DIR)/clock.tcl,$(RESULTS_DIR)/5_1_grt.odb,$(RUN_OPENROAD) flow/groute.tcl)

route: groute
	$(call run_stage,route,$(RESULTS_DIR)/5_1_grt.odb $(SETUP) flow/route.tcl flow/picture.py,$(RESULTS_DIR)/5_route.odb,$(RUN_OPENROAD) flow/route.tcl)

# The last timing misses are mended on the routed database by threshold-voltage
# swaps, which change no wire (flow/eco.tcl).
eco: route
	$(call run_stage,eco,$(RESULTS_DIR)/5_route.odb $(SETUP) flow/eco.tcl flow/eco_apply.tcl $(BLOCK_DIR)/eco.tcl,$(RESULTS_DIR)/5_eco.odb,$(RUN_OPENROAD) flow/eco.tcl)

finish: eco
	$(call run_stage,finish,$(RESULTS_DIR)/5_eco.odb $(SETUP) flow/finish.tcl flow/stream.py flow/picture.py,$(RESULTS_DIR)/6_final.gds,$(RUN_OPENROAD) flow/finish.tcl)

# Each timing view is written in a session with its corner alone, since with
# both loaded the fast view takes the slow clock-to-output.
views: finish
	$(call run_stage,views_slow,$(RESULTS_DIR)/6_final.odb $(SETUP) flow/views.tcl,$(RESULTS_DIR)/6_final_slow.lib,env CORNERS=slow $(RUN_OPENROAD) flow/views.tcl)
	$(call run_stage,views_fast,$(RESULTS_DIR)/6_final.odb $(SETUP) flow/views.tcl,$(RESULTS_DIR)/6_final_fast.lib,env CORNERS=fast $(RUN_OPENROAD) flow/views.tcl)

check-floorplan: place
	CHECK_DB=$(RESULTS_DIR)/2_floorplan.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(RESULTS_DIR)/3_place.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl

signoff-early: place
	signoff run signoff/$(BLOCK).toml --early $(RESULTS_DIR)/3_place.odb

# CHECKS
# The test that CI runs: the bench with mutants and coverage, the flow through
# placement, the early sign-off of the placed database and the floorplan check.
SIGNOFF_OUT = build/signoff

.PHONY: test test-function test-layout

test: test-function test-layout

test-function:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function
	$(MAKE) reset-sim

test-layout: place
	signoff run signoff/$(BLOCK).toml --early $(RESULTS_DIR)/3_place.odb -j 4 --out $(SIGNOFF_OUT)/early
	$(MAKE) check-floorplan

# SIGN-OFF
# Everything is rebuilt to GDS first; the command and our own scripts then
# judge the result.
.PHONY: signoff kit-update trial-r4

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS ?=

signoff: finish
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(BLOCK).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(BLOCK) \
	  | tee $(SIGNOFF_OUT)/$(BLOCK).log; echo $$? > $(SIGNOFF_OUT)/$(BLOCK).status
	CHECK_DB=$(RESULTS_DIR)/6_final.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) scan-sim reset-sim
	@exit $$(cat $(SIGNOFF_OUT)/$(BLOCK).status)

# KIT UPDATE
# The update is written from the installed kit at build time: M1 to M4
# capacitance raised by 10% in the extraction rules and the wire estimate,
# and the list of banned cells.
kit-update:
	$(PYTHON) eco/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 --out build/kit_update

# The trial for the kit update on the routed database: banned cells swapped
# to their twins and the raised capacitance, timed at SS.
trial-r4: finish kit-update
	env CORNERS=slow TRIAL_DB=6_final.odb KIT_UPDATE_DIR=build/kit_update $(RUN_OPENROAD) eco/trial_r4.tcl \
	  | tee $(LOGS)/trial_r4.log | grep "^TRIAL"

# OWN CHECKS
# The four-state reset simulation of the RTL and the scan shift simulation of
# the final netlist.
.PHONY: reset-sim scan-sim

reset-sim:
	scripts/reset_sim.sh

scan-sim: finish
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(RESULTS_DIR)/6_final.v --chains $(RESULTS_DIR)/scan_chains.txt --work $(RESULTS_DIR)/scan_shift
