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
# files with their banned-cell check and the ECO configuration's lock; the
# patched benches and locks of the functional ECO, the spare cells and the
# two metal-only fixes, with the reset simulations of the patched RTL; the flow
# through placement, the early sign-off of the placed database and the
# floorplan check. The three groups run side by side (make -j 3 test).
SIGNOFF_OUT = build/signoff
# A sign-off beside another level's stages takes fewer jobs, and waits while
# a detailed route holds the lock.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_LOCK = flock -s $(ROUTE_LOCK_FILE)

.PHONY: test test-function test-ecos test-layout

test: test-function test-ecos test-layout

test-function: kit-update
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function
	signoff run signoff/$(BLOCK)_eco.toml --only lock --out $(SIGNOFF_OUT)/eco_lock
	$(MAKE) reset-sim

test-ecos: kit-update
	$(MAKE) eco2-src
	signoff run signoff/$(BLOCK)_eco2.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/eco2_function
	$(MAKE) reset-sim-eco2
	signoff run signoff/$(BLOCK)_spare.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/spare_function
	$(MAKE) metal-src
	signoff run signoff/$(BLOCK)_metal.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/metal_function
	$(MAKE) reset-sim-metal
	$(MAKE) metal2-src
	signoff run signoff/$(BLOCK)_metal2.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/metal2_function
	$(MAKE) reset-sim-metal2

test-layout: place
	signoff run signoff/$(BLOCK).toml --early $(RESULTS_DIR)/3_place.odb -j 4 --out $(SIGNOFF_OUT)/early
	$(MAKE) check-floorplan

# SIGN-OFF
# Everything is rebuilt to GDS first; the command and our own scripts then
# judge the result.
.PHONY: signoff kit-update trial-r4

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS ?=

# Six levels are judged: the frozen database (rmsc), the kit-update ECO on
# it (rmsc_eco), the functional ECO on that (rmsc_eco2), the spare cells on
# that (rmsc_spare, the tape-out database), the metal-only fix on the
# tape-out database (rmsc_metal) and the second metal-only fix on that
# (rmsc_metal2). Each level is judged beside the next
# level's stages, by two jobs of this make, and its sign-off takes fewer
# jobs then. Every check runs even when an earlier one fails; make fails at
# the end if any did, and build/signoff/failed lists them.
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed
SIGNOFF_LEVELS = judge-rmsc judge-eco judge-eco2 judge-spare judge-metal judge-metal2

.PHONY: $(SIGNOFF_LEVELS)

signoff:
	@mkdir -p $(SIGNOFF_OUT); : > $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k -j 2 $(SIGNOFF_LEVELS) SIGNOFF_JOBS=6 \
	  || echo "make: a stage or level target failed" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "FAILED:"; cat $(SIGNOFF_FAILED); exit 1; fi

# One sign-off run and the level's own scripts; each miss is listed.
judge = $(SIGNOFF_LOCK) signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) \
	  > $(SIGNOFF_OUT)/$(1).log 2>&1 || echo "signoff $(1)" >> $(SIGNOFF_FAILED); \
	tail -3 $(SIGNOFF_OUT)/$(1).log; \
	for target in $(2); do \
	  $(MAKE) --no-print-directory $$target || echo "$$target" >> $(SIGNOFF_FAILED); done

judge-rmsc: finish
	@mkdir -p $(SIGNOFF_OUT)
	CHECK_DB=$(RESULTS_DIR)/6_final.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl \
	  || echo "check-floorplan $(BLOCK)" >> $(SIGNOFF_FAILED)
	$(call judge,$(BLOCK),scan-sim reset-sim clock-report views power)

judge-eco: eco-kit
	@mkdir -p $(SIGNOFF_OUT)
	$(call judge,$(BLOCK)_eco,check-eco eco-kit-timing scan-sim-eco clock-report-eco views-eco power-eco)

judge-eco2: eco2
	@mkdir -p $(SIGNOFF_OUT)
	$(call judge,$(BLOCK)_eco2,check-eco2 eco2-timing reset-sim-eco2 scan-sim-eco2 clock-report-eco2 views-eco2 power-eco2)

judge-spare: spare
	@mkdir -p $(SIGNOFF_OUT)
	$(call judge,$(BLOCK)_spare,check-fingerprint check-spare spare-timing scan-sim-spare clock-report-spare views-spare power-spare)

judge-metal: metal
	@mkdir -p $(SIGNOFF_OUT)
	$(call judge,$(BLOCK)_metal,check-fingerprint-metal check-metal check-masks metal-timing reset-sim-metal scan-sim-metal clock-report-metal views-metal power-metal)

judge-metal2: metal2
	@mkdir -p $(SIGNOFF_OUT)
	$(call judge,$(BLOCK)_metal2,check-fingerprint-metal2 check-metal2 check-masks-metal2 metal2-timing reset-sim-metal2 scan-sim-metal2 clock-report-metal2 views-metal2 power-metal2)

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
# stamps and logs stay there. Detailed routes hold ROUTE_LOCK alone, since
# two do not fit in memory and one beside a sign-off runs half as long
# again; sign-offs take it shared (SIGNOFF_LOCK).
ECO_DIR ?= build/$(BLOCK)_eco
KIT_UPDATE_DIR ?= build/kit_update
FROZEN_DIR ?= $(RESULTS_DIR)
ROUTE_LOCK_FILE = build/.route_lock
ROUTE_LOCK ?= flock $(ROUTE_LOCK_FILE)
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

# A copy whose content is unchanged is left in place, so that a sign-off
# or synthesis reading it beside this make is not disturbed.
patched_copy = @copy=$$(mktemp -d $(1).XXXXXX) && cp -r rtl tb model tests $$copy/ \
	  && for p in $(2); do patch -s -p1 -d $$copy < $$p || exit 1; done \
	  && if diff -r -q $$copy $(1) > /dev/null 2>&1; then rm -rf $$copy; \
	  else rm -rf $(1) && mv $$copy $(1) && echo "$(1): written"; fi

eco2-src:
	@mkdir -p $(ECO2_DIR)
	$(call patched_copy,$(ECO2_SRC),$(ECO2_PATCHES))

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

# SPARE CELLS (rmsc_spare)
# The tape-out database: spare clusters added by ECO to the signed-off
# functional ECO, which is only read. The tie nets get guides from an
# incremental global route (eco/spare_groute.tcl) and are routed by the
# incremental detailed route of the earlier ECOs (eco/kit_route.tcl), which
# keeps every other wire unless the router's markers name its net. The
# route that holds every other net's wiring (eco/held_route.py) did not
# converge on this level (doc/eco.rst). Timing is then repaired as in the
# earlier ECOs (eco/kit_fix.tcl) and the database finished
# (eco/kit_finish.tcl).
SPARE_DIR ?= build/$(BLOCK)_spare
SPARE_ENV = env START_DB=$(START_DIR)/6_final.odb KIT_UPDATE_DIR=$(KIT_UPDATE_DIR)
HELD_ROUTE = $(OPENROAD) -threads $(THREADS) -python -exit eco/held_route.py
FINGERPRINT = signoff/$(BLOCK)_spare.fingerprint

.PHONY: spare-picture spare spare-stages spare-timing check-spare check-fingerprint signoff-spare scan-sim-spare clock-report-spare views-spare power-spare

spare: eco2
	@mkdir -p $(SPARE_DIR)
	flock $(SPARE_DIR)/.lock $(MAKE) --no-print-directory spare-stages RESULTS_DIR=$(SPARE_DIR) START_DIR=$(ECO2_DIR)

spare-stages:
	@mkdir -p $(RESULTS_DIR)/reports
	cp $(START_DIR)/scan_chains.txt $(RESULTS_DIR)/scan_chains.txt
	$(call run_stage,spare_edit,$(START_DIR)/6_final.odb $(KIT_FILES) $(SETUP) eco/spare_edit.tcl eco/wire_density.py,$(RESULTS_DIR)/5_spare_edit.odb,$(SPARE_ENV) $(RUN_OPENROAD) eco/spare_edit.tcl)
	$(call run_stage,spare_groute,$(RESULTS_DIR)/5_spare_edit.odb $(SETUP) eco/spare_groute.tcl,$(RESULTS_DIR)/5_kit_eco.odb,$(RUN_OPENROAD) eco/spare_groute.tcl)
	$(call run_stage,kit_route,$(RESULTS_DIR)/5_kit_eco.odb $(SETUP) eco/kit_route.tcl,$(RESULTS_DIR)/5_kit_route.odb,$(ROUTE_LOCK) $(RUN_OPENROAD) eco/kit_route.tcl)
	$(call run_stage,kit_fix,$(RESULTS_DIR)/5_kit_route.odb $(KIT_FILES) $(SETUP) flow/extract.tcl eco/kit_shift.tcl eco/kit_fix.tcl,$(RESULTS_DIR)/kit_fix_swaps.txt,$(ECO_ENV) $(RUN_OPENROAD) eco/kit_fix.tcl)
	$(call run_stage,kit_finish,$(RESULTS_DIR)/5_kit_route.odb $(RESULTS_DIR)/kit_fix_swaps.txt $(KIT_FILES) $(SETUP) flow/extract.tcl eco/kit_finish.tcl flow/stream.py flow/picture.py,$(RESULTS_DIR)/6_final.gds,$(ECO_ENV) $(RUN_OPENROAD) eco/kit_finish.tcl)

# Worst slack for each corner and mode before (the functional ECO's final
# database) and after (the routed and extracted spare database).
level_timing = @mkdir -p $(2)/reports $(2)/logs; \
	for label in before after; do \
	  if [ $$label = before ]; then db=$(1)/6_final.odb; spef=$(1)/6_final.spef; \
	  else db=$(2)/6_final.odb; spef=$(2)/6_final.spef; fi; \
	  for mode in func shift; do for corner in SS TT FF; do \
	    env TIMING_LABEL=$$label TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_DB=$$db TIMING_SPEF=$$spef \
	      TIMING_CHAINS=$(2)/scan_chains.txt TIMING_REPORTS=$(2)/reports \
	      $(TIMING_RUN) > $(2)/logs/timing_$${label}_$${mode}_$${corner}.log 2>&1 || exit 1; \
	    grep "^TIMING" $(2)/logs/timing_$${label}_$${mode}_$${corner}.log || exit 1; \
	  done; done; \
	done | tee $(2)/$(3)

spare-timing: spare
	$(call level_timing,$(ECO2_DIR),$(SPARE_DIR),spare_timing.txt)

check-spare: spare
	$(OPENROAD) -python -exit scripts/check_spares.py --db $(SPARE_DIR)/6_final.odb --map $(SPARE_DIR)/spare_map.tsv \
	  --banned $(KIT_UPDATE_DIR)/banned_cells.txt
	$(OPENROAD) -python -exit scripts/check_eco.py --frozen $(ECO2_DIR)/6_final.odb --eco $(SPARE_DIR)/6_final.odb \
	  --netlist $(SPARE_DIR)/6_final.v --banned $(KIT_UPDATE_DIR)/banned_cells.txt --kept-min-pct 100

# The rebuilt tape-out database against the committed fingerprint of the
# release's base layers. FINGERPRINT_WRITE=1 writes the fingerprint instead,
# from the release database only.
check-fingerprint: spare
	$(OPENROAD) -python -exit scripts/base_fingerprint.py --db $(SPARE_DIR)/6_final.odb \
	  $(if $(FINGERPRINT_WRITE),--write,--check) $(FINGERPRINT)

signoff-spare: spare
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_LOCK) signoff run signoff/$(BLOCK)_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(BLOCK)_spare \
	  | tee $(SIGNOFF_OUT)/$(BLOCK)_spare.log; echo $$? > $(SIGNOFF_OUT)/$(BLOCK)_spare.status
	@exit $$(cat $(SIGNOFF_OUT)/$(BLOCK)_spare.status)

scan-sim-spare: spare
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SPARE_DIR)/6_final.v --chains $(SPARE_DIR)/scan_chains.txt --work $(SPARE_DIR)/scan_shift

clock-report-spare: spare
	THREADS=$(THREADS) scripts/clock_report.sh $(SPARE_DIR)/6_final.odb $(SPARE_DIR)/6_final.spef $(SPARE_DIR)/clock_report

views-spare: spare
	$(MAKE) --no-print-directory views-stages RESULTS_DIR=$(SPARE_DIR)
	cp $(SPARE_DIR)/spare_map.tsv $(SPARE_DIR)/views/$(BLOCK)_spare_map.tsv

# Where the clusters lie, drawn from the finished database and the spare map
# into runs/ (committed with this generator).
spare-picture: spare
	$(PYTHON_EXE) eco/spare_picture.py $(SPARE_DIR)/6_final.def $(SPARE_DIR)/spare_map.tsv runs/$(BLOCK)_spare_clusters.png

power-spare: spare
	$(MAKE) --no-print-directory power-stages RESULTS_DIR=$(SPARE_DIR) BENCH_SOURCE=$(ECO2_SRC) CNN_OFF_ACCEPT=

# METAL-ONLY FIX (rmsc_metal), SOURCES
# The fix's patches follow the functional ECO's on a copy of rtl/ and tb/ in
# build/rmsc_metal/src, whose bench, mutants and coverage run through
# eco/rmsc_metal.json.
METAL_DIR ?= build/$(BLOCK)_metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(sort $(wildcard eco/$(BLOCK)_metal_*.patch))

.PHONY: metal-src metal-synth

metal-src:
	@mkdir -p $(METAL_DIR)
	$(call patched_copy,$(METAL_SRC),$(ECO2_PATCHES) $(METAL_PATCHES))

metal-synth: metal-src
	$(MAKE) --no-print-directory synth RESULTS_DIR=$(METAL_DIR)/synth RTL_FILES="$(addprefix $(METAL_SRC)/,$(RTL_FILES))"

# METAL-ONLY FIX (rmsc_metal), LAYOUT
# The fix wires spare cells near the ring client on the signed-off tape-out
# database, which is only read. No cell is added, removed, moved or given
# another threshold voltage, so there is no repair stage: the held route
# draws the edited nets alone, and the finish stage writes the views. The
# router's checker in the held route's session does not see every rule
# against the held wires (sign-off found four corner-spacing markers
# between the edited nets and held ones), so each round's spliced database
# is checked afresh (eco/held_check.tcl), and a marker that names an edited
# net becomes a keep-out for the next round. Sign-off counts the nets whose
# wires differ and make check-masks the masks.
METAL_ENV = env START_DB=$(START_DIR)/6_final.odb KIT_UPDATE_DIR=$(KIT_UPDATE_DIR)

.PHONY: metal metal-stages metal-timing check-metal check-masks check-fingerprint-metal signoff-metal reset-sim-metal scan-sim-metal clock-report-metal views-metal power-metal

metal: spare metal-synth
	@mkdir -p $(METAL_DIR)
	flock $(METAL_DIR)/.lock $(MAKE) --no-print-directory metal-stages RESULTS_DIR=$(METAL_DIR) START_DIR=$(SPARE_DIR)

metal-stages:
	@mkdir -p $(RESULTS_DIR)/reports
	cp $(START_DIR)/scan_chains.txt $(RESULTS_DIR)/scan_chains.txt
	$(call run_stage,metal_edit,$(START_DIR)/6_final.odb $(SETUP) eco/metal_procs.tcl eco/metal_edit.tcl,$(RESULTS_DIR)/5_metal_edit.odb,$(METAL_ENV) $(RUN_OPENROAD) eco/metal_edit.tcl)
	$(call run_stage,metal_route,$(RESULTS_DIR)/5_metal_edit.odb eco/held_route.py eco/held_check.tcl,$(RESULTS_DIR)/5_kit_route.odb,env HELD_START_DB=$(RESULTS_DIR)/5_metal_edit.odb HELD_DEF=$(RESULTS_DIR)/5_metal_edit.def HELD_NETS=$(RESULTS_DIR)/held_nets.txt HELD_OUT=$(RESULTS_DIR)/5_kit_route.odb HELD_LABEL=metal_route $(HELD_ROUTE))
	$(call run_stage,kit_finish,$(RESULTS_DIR)/5_kit_route.odb $(RESULTS_DIR)/kit_fix_swaps.txt $(KIT_FILES) $(SETUP) flow/extract.tcl eco/kit_finish.tcl flow/stream.py flow/picture.py,$(RESULTS_DIR)/6_final.gds,$(METAL_ENV) $(RUN_OPENROAD) eco/kit_finish.tcl)

metal-timing: metal
	$(call level_timing,$(SPARE_DIR),$(METAL_DIR),metal_timing.txt)

# Spares used and left, and the tie rules for those left.
check-metal: metal
	$(OPENROAD) -python -exit scripts/check_spares.py --db $(METAL_DIR)/6_final.odb --map $(SPARE_DIR)/spare_map.tsv \
	  --banned $(KIT_UPDATE_DIR)/banned_cells.txt --used

# The metal and via layers whose shapes differ from the tape-out GDS: the
# masks that the fix needs. Any other layer, or one that the configuration
# holds, fails it.
METAL_HELD_LAYERS = M6,V6,M7,V7,M8,V8,M9
check-masks: metal
	$(PYTHON_EXE) scripts/mask_diff.py --start $(SPARE_DIR)/6_final.gds --eco $(METAL_DIR)/6_final.gds --top $(BLOCK) \
	  --held $(METAL_HELD_LAYERS) | tee $(METAL_DIR)/masks.txt

# A metal-only fix keeps the released base layers too.
check-fingerprint-metal: metal
	$(OPENROAD) -python -exit scripts/base_fingerprint.py --db $(METAL_DIR)/6_final.odb --check $(FINGERPRINT)

signoff-metal: metal
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_LOCK) signoff run signoff/$(BLOCK)_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(BLOCK)_metal \
	  | tee $(SIGNOFF_OUT)/$(BLOCK)_metal.log; echo $$? > $(SIGNOFF_OUT)/$(BLOCK)_metal.status
	@exit $$(cat $(SIGNOFF_OUT)/$(BLOCK)_metal.status)

reset-sim-metal: metal-src
	RESET_SIM_DIR=$(METAL_DIR)/reset_sim RTL_FILES="$(shell jq -r '.files | join(" ")' eco/$(BLOCK)_metal.json)" scripts/reset_sim.sh

scan-sim-metal: metal
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(METAL_DIR)/6_final.v --chains $(METAL_DIR)/scan_chains.txt --work $(METAL_DIR)/scan_shift

clock-report-metal: metal
	THREADS=$(THREADS) scripts/clock_report.sh $(METAL_DIR)/6_final.odb $(METAL_DIR)/6_final.spef $(METAL_DIR)/clock_report

views-metal: metal
	$(MAKE) --no-print-directory views-stages RESULTS_DIR=$(METAL_DIR)
	cp $(SPARE_DIR)/spare_map.tsv $(METAL_DIR)/views/$(BLOCK)_spare_map.tsv
	cp $(METAL_DIR)/metal_changes.txt $(METAL_DIR)/views/$(BLOCK)_metal_changes.txt

power-metal: metal
	$(MAKE) --no-print-directory power-stages RESULTS_DIR=$(METAL_DIR) BENCH_SOURCE=$(METAL_SRC) CNN_OFF_SOURCE=$(METAL_SRC) CNN_OFF_ACCEPT=

# SECOND METAL-ONLY FIX (rmsc_metal2), SOURCES
# The configuration transfer's fix: COMMIT reads busy while a STATUS clear
# waits, and a transfer of STATUS clears alone leaves a configuration that
# the pixel side holds as it was. Its patches follow
# those of rmsc_eco2 and rmsc_metal on a copy of rtl/ and tb/ in
# build/rmsc_metal2/src, whose bench, mutants and coverage run through
# eco/rmsc_metal2.json.
METAL2_DIR ?= build/$(BLOCK)_metal2
METAL2_SRC = $(METAL2_DIR)/src
METAL2_PATCHES = $(sort $(wildcard eco/$(BLOCK)_metal2_*.patch))

.PHONY: metal2-src metal2-synth

metal2-src:
	@mkdir -p $(METAL2_DIR)
	$(call patched_copy,$(METAL2_SRC),$(ECO2_PATCHES) $(METAL_PATCHES) $(METAL2_PATCHES))

metal2-synth: metal2-src
	$(MAKE) --no-print-directory synth RESULTS_DIR=$(METAL2_DIR)/synth RTL_FILES="$(addprefix $(METAL2_SRC)/,$(RTL_FILES))"

# SECOND METAL-ONLY FIX (rmsc_metal2), LAYOUT
# The fix wires spare cells near the configuration registers on the
# signed-off rmsc_metal database, which is only read, and joins a spare
# flop to the hold register's gated clock. As for rmsc_metal, no cell is
# added, removed, moved or swapped: the held route draws the edited nets
# alone, checks each round afresh, and the finish stage writes the views.
.PHONY: metal2 metal2-stages metal2-timing check-metal2 check-masks-metal2 check-fingerprint-metal2 signoff-metal2 reset-sim-metal2 scan-sim-metal2 clock-report-metal2 views-metal2 power-metal2

metal2: metal metal2-synth
	@mkdir -p $(METAL2_DIR)
	flock $(METAL2_DIR)/.lock $(MAKE) --no-print-directory metal2-stages RESULTS_DIR=$(METAL2_DIR) START_DIR=$(METAL_DIR)

# The fix's nets span up to 50 um, and the router took ~commit_waiting's
# net out of its window, where the session holds no wire (4.2 um beyond its
# pins with windows of 5 um, 8.5 um with 8 um). Here the route is fenced
# into its windows, which are 8 um wide, and a released neighbour that meets
# a net which may not be released takes its start wiring back, since a
# keep-out there blocked the neighbour's own place in run clean_c13.
METAL2_HELD = HELD_MARGIN=8 HELD_FENCE=1 HELD_RESTORE=1

metal2-stages:
	@mkdir -p $(RESULTS_DIR)/reports
	cp $(START_DIR)/scan_chains.txt $(RESULTS_DIR)/scan_chains.txt
	$(call run_stage,metal2_edit,$(START_DIR)/6_final.odb $(SETUP) eco/metal_procs.tcl eco/metal2_edit.tcl,$(RESULTS_DIR)/5_metal2_edit.odb,$(METAL_ENV) $(RUN_OPENROAD) eco/metal2_edit.tcl)
	$(call run_stage,metal2_route,$(RESULTS_DIR)/5_metal2_edit.odb eco/held_route.py eco/held_check.tcl,$(RESULTS_DIR)/5_kit_route.odb,env HELD_START_DB=$(RESULTS_DIR)/5_metal2_edit.odb HELD_DEF=$(RESULTS_DIR)/5_metal2_edit.def HELD_NETS=$(RESULTS_DIR)/held_nets.txt HELD_OUT=$(RESULTS_DIR)/5_kit_route.odb HELD_LABEL=metal2_route $(METAL2_HELD) $(HELD_ROUTE))
	$(call run_stage,kit_finish,$(RESULTS_DIR)/5_kit_route.odb $(RESULTS_DIR)/kit_fix_swaps.txt $(KIT_FILES) $(SETUP) flow/extract.tcl eco/kit_finish.tcl flow/stream.py flow/picture.py,$(RESULTS_DIR)/6_final.gds,$(METAL_ENV) $(RUN_OPENROAD) eco/kit_finish.tcl)

metal2-timing: metal2
	$(call level_timing,$(METAL_DIR),$(METAL2_DIR),metal2_timing.txt)

# Spares used and left, and the tie rules for those left.
check-metal2: metal2
	$(OPENROAD) -python -exit scripts/check_spares.py --db $(METAL2_DIR)/6_final.odb --map $(SPARE_DIR)/spare_map.tsv \
	  --banned $(KIT_UPDATE_DIR)/banned_cells.txt --used

# The masks that the second fix needs, against the first fix's GDS.
check-masks-metal2: metal2
	$(PYTHON_EXE) scripts/mask_diff.py --start $(METAL_DIR)/6_final.gds --eco $(METAL2_DIR)/6_final.gds --top $(BLOCK) \
	  --held $(METAL_HELD_LAYERS) | tee $(METAL2_DIR)/masks.txt

check-fingerprint-metal2: metal2
	$(OPENROAD) -python -exit scripts/base_fingerprint.py --db $(METAL2_DIR)/6_final.odb --check $(FINGERPRINT)

signoff-metal2: metal2
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_LOCK) signoff run signoff/$(BLOCK)_metal2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(BLOCK)_metal2 \
	  | tee $(SIGNOFF_OUT)/$(BLOCK)_metal2.log; echo $$? > $(SIGNOFF_OUT)/$(BLOCK)_metal2.status
	@exit $$(cat $(SIGNOFF_OUT)/$(BLOCK)_metal2.status)

reset-sim-metal2: metal2-src
	RESET_SIM_DIR=$(METAL2_DIR)/reset_sim RTL_FILES="$(shell jq -r '.files | join(" ")' eco/$(BLOCK)_metal2.json)" scripts/reset_sim.sh

scan-sim-metal2: metal2
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(METAL2_DIR)/6_final.v --chains $(METAL2_DIR)/scan_chains.txt --work $(METAL2_DIR)/scan_shift

clock-report-metal2: metal2
	THREADS=$(THREADS) scripts/clock_report.sh $(METAL2_DIR)/6_final.odb $(METAL2_DIR)/6_final.spef $(METAL2_DIR)/clock_report

views-metal2: metal2
	$(MAKE) --no-print-directory views-stages RESULTS_DIR=$(METAL2_DIR)
	cp $(SPARE_DIR)/spare_map.tsv $(METAL2_DIR)/views/$(BLOCK)_spare_map.tsv
	cat $(METAL_DIR)/metal_changes.txt $(METAL2_DIR)/metal_changes.txt > $(METAL2_DIR)/views/$(BLOCK)_metal_changes.txt

power-metal2: metal2
	$(MAKE) --no-print-directory power-stages RESULTS_DIR=$(METAL2_DIR) BENCH_SOURCE=$(METAL2_SRC) CNN_OFF_SOURCE=$(METAL2_SRC) CNN_OFF_ACCEPT=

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
