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

.PHONY: synth floorplan place cts groute route eco finish views views-eco views-stages signoff-early check-floorplan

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

# The last timing misses are mended on the routed database: setup by
# threshold-voltage swaps, hold by buffers whose nets alone are routed again
# (flow/eco.tcl, flow/eco_apply.tcl).
eco: route
	$(call run_stage,eco,$(RESULTS_DIR)/5_route.odb $(SETUP) flow/eco.tcl flow/eco_apply.tcl flow/extract.tcl $(BLOCK_DIR)/eco.tcl,$(RESULTS_DIR)/5_eco.odb,$(RUN_OPENROAD) flow/eco.tcl)

finish: eco
	$(call run_stage,finish,$(RESULTS_DIR)/5_eco.odb $(SETUP) flow/finish.tcl flow/extract.tcl flow/stream.py flow/picture.py,$(RESULTS_DIR)/6_final.gds,$(RUN_OPENROAD) flow/finish.tcl)

# Hand-off views in build/BLOCK/views: GDS, LEF, netlist, SPEF and a timing
# model for each corner, the constraints of each mode and the scan chains. Each timing model
# is written in a session with its corner alone.
VIEW_INPUTS = $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef $(FUNC_SDC) $(SHIFT_SDC) $(BLOCK_DIR)/setup.tcl flow/views.tcl

views: finish
	$(MAKE) --no-print-directory views-stages

views-eco: eco-kit
	$(MAKE) --no-print-directory views-stages RESULTS_DIR=$(ECO_DIR)

views-stages:
	$(call run_stage,views_SS,$(VIEW_INPUTS),$(RESULTS_DIR)/views/$(BLOCK)_SS.lib,env VIEW_CORNER=SS $(RUN_OPENROAD) flow/views.tcl)
	$(call run_stage,views_TT,$(VIEW_INPUTS),$(RESULTS_DIR)/views/$(BLOCK)_TT.lib,env VIEW_CORNER=TT $(RUN_OPENROAD) flow/views.tcl)
	$(call run_stage,views_FF,$(VIEW_INPUTS),$(RESULTS_DIR)/views/$(BLOCK)_FF.lib,env VIEW_CORNER=FF $(RUN_OPENROAD) flow/views.tcl)
	$(call run_stage,views_shift,$(VIEW_INPUTS) $(RESULTS_DIR)/scan_chains.txt,$(RESULTS_DIR)/views/$(BLOCK)_shift.sdc,env VIEW_CORNER=SS VIEW_MODE=shift $(RUN_OPENROAD) flow/views.tcl)

check-floorplan: place
	CHECK_DB=$(RESULTS_DIR)/2_floorplan.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(RESULTS_DIR)/3_place.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl

signoff-early: place
	signoff run signoff/$(BLOCK).toml --early $(RESULTS_DIR)/3_place.odb

# CHECKS
# The test that CI runs: the bench with mutants and coverage, the kit update's
# files with their banned-cell check, the ECO configuration's lock, the
# functional ECO's patched bench and lock, the flow through placement, the
# early sign-off of the placed database and the floorplan check.
SIGNOFF_OUT = build/signoff

.PHONY: test test-function test-layout

test: test-function test-layout

test-function: kit-update
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function
	signoff run signoff/$(BLOCK)_eco.toml --only lock --out $(SIGNOFF_OUT)/eco_lock
	$(MAKE) reset-sim
	$(MAKE) eco2-src
	signoff run signoff/$(BLOCK)_eco2.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/eco2_function
	$(MAKE) reset-sim-eco2

test-layout: place
	signoff run signoff/$(BLOCK).toml --early $(RESULTS_DIR)/3_place.odb -j 4 --out $(SIGNOFF_OUT)/early
	$(MAKE) check-floorplan

# SIGN-OFF
# Everything is rebuilt to GDS first; the command and our own scripts then
# judge the result.
.PHONY: signoff kit-update trial-r4

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS ?=

# Three levels are judged: the frozen database (rmsc), the kit-update ECO on
# it (rmsc_eco) and the functional ECO on that (rmsc_eco2). Every check runs even when an earlier one fails; make
# fails at the end if any did, and build/signoff/failed lists them.
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed

signoff: finish
	@mkdir -p $(SIGNOFF_OUT); : > $(SIGNOFF_FAILED)
	signoff run signoff/$(BLOCK).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(BLOCK) \
	  | tee $(SIGNOFF_OUT)/$(BLOCK).log || echo "signoff $(BLOCK)" >> $(SIGNOFF_FAILED)
	CHECK_DB=$(RESULTS_DIR)/6_final.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl \
	  || echo "check-floorplan $(BLOCK)" >> $(SIGNOFF_FAILED)
	for target in scan-sim reset-sim clock-report views power; do \
	  $(MAKE) --no-print-directory $$target || echo "$$target $(BLOCK)" >> $(SIGNOFF_FAILED); done
	$(MAKE) --no-print-directory signoff-eco || echo "signoff $(BLOCK)_eco" >> $(SIGNOFF_FAILED)
	for target in eco-kit-timing scan-sim-eco clock-report-eco views-eco power-eco; do \
	  $(MAKE) --no-print-directory $$target || echo "$$target" >> $(SIGNOFF_FAILED); done
	$(MAKE) --no-print-directory signoff-eco2 || echo "signoff $(BLOCK)_eco2" >> $(SIGNOFF_FAILED)
	for target in eco2-timing reset-sim-eco2 scan-sim-eco2 clock-report-eco2 views-eco2 power-eco2; do \
	  $(MAKE) --no-print-directory $$target || echo "$$target" >> $(SIGNOFF_FAILED); done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "FAILED:"; cat $(SIGNOFF_FAILED); exit 1; fi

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
.PHONY: reset-sim scan-sim clock-report

reset-sim:
	scripts/reset_sim.sh

scan-sim: finish
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(RESULTS_DIR)/6_final.v --chains $(RESULTS_DIR)/scan_chains.txt --work $(RESULTS_DIR)/scan_shift

# Clock insertion, skew and clock-pin slew of the finished database at SS, TT
# and FF, against the specification's targets.
clock-report: finish
	THREADS=$(THREADS) scripts/clock_report.sh $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef $(RESULTS_DIR)/clock_report

# The same two checks on the kit-update ECO's database.
.PHONY: scan-sim-eco clock-report-eco

scan-sim-eco: eco-kit
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(ECO_DIR)/6_final.v --chains $(ECO_DIR)/scan_chains.txt --work $(ECO_DIR)/scan_shift

clock-report-eco: eco-kit
	THREADS=$(THREADS) scripts/clock_report.sh $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(ECO_DIR)/clock_report

# KIT-UPDATE ECO
# The kit update is taken as an ECO on the frozen database, which is only
# read: banned cells go to their twins, timing is repaired under the raised
# capacitance and the changed nets are routed again. Its stages run in a
# make of their own with RESULTS_DIR at the ECO's folder, so that their
# stamps and logs stay there. ROUTE_LOCK may name a command that serialises
# detailed routes on a shared machine (flock FILE).
ECO_DIR ?= build/$(BLOCK)_eco
KIT_UPDATE_DIR ?= build/kit_update
FROZEN_DIR ?= $(RESULTS_DIR)
ROUTE_LOCK ?=
ECO_ENV = env FROZEN_DB=$(FROZEN_DIR)/6_final.odb KIT_UPDATE_DIR=$(KIT_UPDATE_DIR)
KIT_FILES = $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/rcx_patterns.rules $(KIT_UPDATE_DIR)/setRC.tcl
TIMING_RUN = $(OPENROAD) -threads 1 -no_init -exit eco/kit_timing.tcl

.PHONY: eco-kit eco-kit-stages eco-kit-timing check-eco signoff-eco

# A second make that asks for the ECO while one builds it waits on the lock
# and then finds the stages up to date.
eco-kit: finish kit-update
	@mkdir -p $(ECO_DIR)
	flock $(ECO_DIR)/.lock $(MAKE) --no-print-directory eco-kit-stages RESULTS_DIR=$(ECO_DIR) FROZEN_DIR=$(RESULTS_DIR)

eco-kit-stages:
	@mkdir -p $(RESULTS_DIR)
	cp $(FROZEN_DIR)/scan_chains.txt $(RESULTS_DIR)/scan_chains.txt
	$(call run_stage,kit_extract,$(FROZEN_DIR)/6_final.odb $(KIT_FILES) $(SETUP) flow/extract.tcl eco/kit_extract.tcl,$(RESULTS_DIR)/kit_frozen.spef,$(ECO_ENV) $(RUN_OPENROAD) eco/kit_extract.tcl)
	$(call run_stage,kit_eco,$(FROZEN_DIR)/6_final.odb $(RESULTS_DIR)/kit_frozen.spef $(KIT_FILES) $(SETUP) $(BLOCK_DIR)/clock.tcl eco/kit_eco.tcl,$(RESULTS_DIR)/5_kit_eco.odb,$(ECO_ENV) $(RUN_OPENROAD) eco/kit_eco.tcl)
	$(call run_stage,kit_route,$(RESULTS_DIR)/5_kit_eco.odb $(SETUP) eco/kit_route.tcl,$(RESULTS_DIR)/5_kit_route.odb,$(ROUTE_LOCK) $(RUN_OPENROAD) eco/kit_route.tcl)
	$(call run_stage,kit_fix,$(RESULTS_DIR)/5_kit_route.odb $(KIT_FILES) $(SETUP) flow/extract.tcl eco/kit_shift.tcl eco/kit_fix.tcl,$(RESULTS_DIR)/kit_fix_swaps.txt,$(ECO_ENV) $(RUN_OPENROAD) eco/kit_fix.tcl)
	$(call run_stage,kit_finish,$(RESULTS_DIR)/5_kit_route.odb $(RESULTS_DIR)/kit_fix_swaps.txt $(KIT_FILES) $(SETUP) flow/extract.tcl eco/kit_finish.tcl flow/stream.py flow/picture.py,$(RESULTS_DIR)/6_final.gds,$(ECO_ENV) $(RUN_OPENROAD) eco/kit_finish.tcl)

# Worst slack for each corner and mode, before the ECO (frozen database,
# raised extraction) and after it, each in a session of its own.
eco-kit-timing: eco-kit
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	@for label in before after; do \
	  if [ $$label = before ]; then db=$(RESULTS_DIR)/6_final.odb; spef=$(ECO_DIR)/kit_frozen.spef; \
	  else db=$(ECO_DIR)/6_final.odb; spef=$(ECO_DIR)/6_final.spef; fi; \
	  for mode in func shift; do for corner in SS TT FF; do \
	    env TIMING_LABEL=$$label TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_DB=$$db TIMING_SPEF=$$spef \
	      TIMING_CHAINS=$(ECO_DIR)/scan_chains.txt TIMING_REPORTS=$(ECO_DIR)/reports \
	      $(TIMING_RUN) > $(ECO_DIR)/logs/timing_$${label}_$${mode}_$${corner}.log 2>&1 || exit 1; \
	    grep "^TIMING" $(ECO_DIR)/logs/timing_$${label}_$${mode}_$${corner}.log || exit 1; \
	  done; done; \
	done | tee $(ECO_DIR)/kit_timing.txt

# Unmoved cells, macros, banned cells and SLVT share of the ECO database.
check-eco: eco-kit
	$(OPENROAD) -python -exit scripts/check_eco.py --frozen $(RESULTS_DIR)/6_final.odb --eco $(ECO_DIR)/6_final.odb \
	  --netlist $(ECO_DIR)/6_final.v --banned $(KIT_UPDATE_DIR)/banned_cells.txt

signoff-eco: eco-kit
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(BLOCK)_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(BLOCK)_eco \
	  | tee $(SIGNOFF_OUT)/$(BLOCK)_eco.log; echo $$? > $(SIGNOFF_OUT)/$(BLOCK)_eco.status
	$(MAKE) check-eco
	@exit $$(cat $(SIGNOFF_OUT)/$(BLOCK)_eco.status)

# FUNCTIONAL ECO (rmsc_eco2)
# Weight memory idle in CNN-off frames, taken as an ECO on the signed-off
# kit-update database. rtl/ and tb/ stay as released: the change is a set of
# patches in eco/ that make applies to a copy in build/rmsc_eco2/src, whose
# bench, mutants and coverage run through eco/rmsc_eco2.json. The patched
# RTL, synthesised by the unchanged synthesis script, is the reference for
# sign-off's equivalence.
ECO2_DIR ?= build/$(BLOCK)_eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(sort $(wildcard eco/$(BLOCK)_eco2_*.patch))

.PHONY: eco2-src eco2-synth

eco2-src:
	rm -rf $(ECO2_SRC); mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests $(ECO2_SRC)/
	for p in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$p || exit 1; done

eco2-synth: eco2-src
	$(MAKE) --no-print-directory synth RESULTS_DIR=$(ECO2_DIR)/synth RTL_FILES="$(addprefix $(ECO2_SRC)/,$(RTL_FILES))"

# The edit runs on the signed-off kit-update database, which is only read.
# It adds cells only and writes the ECO in the name that the kit update's
# route, fix and finish stages read, so that those stages serve unchanged.
ECO2_ENV = env START_DB=$(START_DIR)/6_final.odb START_SPEF=$(START_DIR)/6_final.spef KIT_UPDATE_DIR=$(KIT_UPDATE_DIR)
START_DIR ?= $(ECO_DIR)

.PHONY: eco2 eco2-stages eco2-timing check-eco2 signoff-eco2 reset-sim-eco2 scan-sim-eco2 clock-report-eco2 views-eco2

eco2: eco-kit eco2-synth
	@mkdir -p $(ECO2_DIR)
	flock $(ECO2_DIR)/.lock $(MAKE) --no-print-directory eco2-stages RESULTS_DIR=$(ECO2_DIR) START_DIR=$(ECO_DIR)

eco2-stages:
	@mkdir -p $(RESULTS_DIR)
	cp $(START_DIR)/scan_chains.txt $(RESULTS_DIR)/scan_chains.txt
	$(call run_stage,eco2_edit,$(START_DIR)/6_final.odb $(START_DIR)/6_final.spef $(KIT_FILES) $(SETUP) $(BLOCK_DIR)/clock.tcl eco/kit_shift.tcl eco/eco2_edit.tcl,$(RESULTS_DIR)/5_kit_eco.odb,$(ECO2_ENV) $(RUN_OPENROAD) eco/eco2_edit.tcl)
	$(call run_stage,kit_route,$(RESULTS_DIR)/5_kit_eco.odb $(SETUP) eco/kit_route.tcl,$(RESULTS_DIR)/5_kit_route.odb,$(ROUTE_LOCK) $(RUN_OPENROAD) eco/kit_route.tcl)
	$(call run_stage,kit_fix,$(RESULTS_DIR)/5_kit_route.odb $(KIT_FILES) $(SETUP) flow/extract.tcl eco/kit_shift.tcl eco/kit_fix.tcl,$(RESULTS_DIR)/kit_fix_swaps.txt,$(ECO_ENV) $(RUN_OPENROAD) eco/kit_fix.tcl)
	$(call run_stage,kit_finish,$(RESULTS_DIR)/5_kit_route.odb $(RESULTS_DIR)/kit_fix_swaps.txt $(KIT_FILES) $(SETUP) flow/extract.tcl eco/kit_finish.tcl flow/stream.py flow/picture.py,$(RESULTS_DIR)/6_final.gds,$(ECO_ENV) $(RUN_OPENROAD) eco/kit_finish.tcl)

# Worst slack for each corner and mode, on the kit-update database before
# the change and on the routed and extracted ECO after it.
eco2-timing: eco2
	@mkdir -p $(ECO2_DIR)/reports $(ECO2_DIR)/logs
	@for label in before after; do \
	  if [ $$label = before ]; then db=$(ECO_DIR)/6_final.odb; spef=$(ECO_DIR)/6_final.spef; \
	  else db=$(ECO2_DIR)/6_final.odb; spef=$(ECO2_DIR)/6_final.spef; fi; \
	  for mode in func shift; do for corner in SS TT FF; do \
	    env TIMING_LABEL=$$label TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_DB=$$db TIMING_SPEF=$$spef \
	      TIMING_CHAINS=$(ECO2_DIR)/scan_chains.txt TIMING_REPORTS=$(ECO2_DIR)/reports \
	      $(TIMING_RUN) > $(ECO2_DIR)/logs/timing_$${label}_$${mode}_$${corner}.log 2>&1 || exit 1; \
	    grep "^TIMING" $(ECO2_DIR)/logs/timing_$${label}_$${mode}_$${corner}.log || exit 1; \
	  done; done; \
	done | tee $(ECO2_DIR)/eco2_timing.txt

# Every start cell in place, besides the kit update's checks.
check-eco2: eco2
	$(OPENROAD) -python -exit scripts/check_eco.py --frozen $(ECO_DIR)/6_final.odb --eco $(ECO2_DIR)/6_final.odb \
	  --netlist $(ECO2_DIR)/6_final.v --banned $(KIT_UPDATE_DIR)/banned_cells.txt --kept-min-pct 100

signoff-eco2: eco2
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(BLOCK)_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(BLOCK)_eco2 \
	  | tee $(SIGNOFF_OUT)/$(BLOCK)_eco2.log; echo $$? > $(SIGNOFF_OUT)/$(BLOCK)_eco2.status
	$(MAKE) check-eco2
	@exit $$(cat $(SIGNOFF_OUT)/$(BLOCK)_eco2.status)

# The four-state reset simulation of the patched RTL.
reset-sim-eco2: eco2-src
	RESET_SIM_DIR=$(ECO2_DIR)/reset_sim RTL_FILES="$(shell jq -r '.files | join(" ")' eco/$(BLOCK)_eco2.json)" scripts/reset_sim.sh

scan-sim-eco2: eco2
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(ECO2_DIR)/6_final.v --chains $(ECO2_DIR)/scan_chains.txt --work $(ECO2_DIR)/scan_shift

clock-report-eco2: eco2
	THREADS=$(THREADS) scripts/clock_report.sh $(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.spef $(ECO2_DIR)/clock_report

views-eco2: eco2
	$(MAKE) --no-print-directory views-stages RESULTS_DIR=$(ECO2_DIR)

# POWER ON THE BENCH'S ACTIVITY
# The bench runs on a level's final netlist (scripts/activity_sim.py), and
# its trace of a window of pixel cycles gives the activity for power and
# static drop at SS (flow/power.tcl). The workload (CNN on) comes from the
# level's own bench. The CNN-off run is the functional ECO's eco2_cnn_off
# on every level, so that the levels compare on one stimulus; on the
# released netlists its frame-span check fails, as expected, on the weight
# reads that the ECO removes, and only those errors are accepted. The finish
# stage's own drop figure stays on the default activity.
POWER_THREADS := 4
POWER_SCOPE = TOP/rmsc_tb/dut
BENCH_SOURCE ?= .
CNN_OFF_SOURCE = $(ECO2_SRC)
CNN_OFF_ACCEPT ?= read [0-9]+ times between the sofs on pixel edges [0-9]+ and [0-9]+, expected 0 \(0 pixel, 0 ring\)

# The workload's window is one line of its first frame, with an output and a
# weight read in every cycle; the CNN-off window is two whole frames, from
# the second frame start to the fourth. The CNN-off run loads no weights, so
# its weight macros start with pseudo-random words, and the words that the
# released netlists read carry data as an earlier mode's weights would.
WORKLOAD_WINDOW = --sof 1 --skip 16384 --cycles 4096
CNN_OFF_WINDOW = --sof 2 --cycles 2494 --fill-weights

ACTIVITY_DIR = $(RESULTS_DIR)/activity
ACTIVITY_SIM = $(PYTHON) scripts/activity_sim.py --netlist $(RESULTS_DIR)/6_final.v
bench_files = $(1)/tb/rmsc_tb.sv $(1)/tb/macros/*.sv $(1)/tests/cases/*/*.hex tests/cells/*.sv scripts/activity_sim.py
POWER_INPUTS = $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef $(SETUP) flow/extract.tcl flow/power.tcl
POWER_RUN = THREADS=$(POWER_THREADS) ACTIVITY_SCOPE=$(POWER_SCOPE) $(OPENROAD) -threads $(POWER_THREADS) -no_init -exit flow/power.tcl

.PHONY: power power-eco power-eco2 power-stages

power: finish eco2-src
	$(MAKE) --no-print-directory power-stages

power-eco: eco-kit eco2-src
	$(MAKE) --no-print-directory power-stages RESULTS_DIR=$(ECO_DIR)

power-eco2: eco2
	$(MAKE) --no-print-directory power-stages RESULTS_DIR=$(ECO2_DIR) BENCH_SOURCE=$(ECO2_SRC) CNN_OFF_ACCEPT=

power-stages:
	$(call run_stage,activity_workload,$(RESULTS_DIR)/6_final.v $(call bench_files,$(BENCH_SOURCE)),$(ACTIVITY_DIR)/workload/activity.vcd.gz,$(ACTIVITY_SIM) --source $(BENCH_SOURCE) --test workload $(WORKLOAD_WINDOW) --work $(ACTIVITY_DIR)/workload)
	$(call run_stage,activity_cnn_off,$(RESULTS_DIR)/6_final.v $(call bench_files,$(CNN_OFF_SOURCE)),$(ACTIVITY_DIR)/cnn_off/activity.vcd.gz,$(ACTIVITY_SIM) --source $(CNN_OFF_SOURCE) --test eco2_cnn_off $(CNN_OFF_WINDOW) --accept '$(CNN_OFF_ACCEPT)' --work $(ACTIVITY_DIR)/cnn_off)
	$(call run_stage,power_workload,$(POWER_INPUTS) $(ACTIVITY_DIR)/workload/activity.vcd.gz,$(RESULTS_DIR)/reports/power_workload_summary.rpt,env ACTIVITY=workload ACTIVITY_VCD=$(ACTIVITY_DIR)/workload/activity.vcd.gz $(POWER_RUN))
	$(call run_stage,power_cnn_off,$(POWER_INPUTS) $(ACTIVITY_DIR)/cnn_off/activity.vcd.gz,$(RESULTS_DIR)/reports/power_cnn_off_summary.rpt,env ACTIVITY=cnn_off ACTIVITY_VCD=$(ACTIVITY_DIR)/cnn_off/activity.vcd.gz $(POWER_RUN))
