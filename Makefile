# fhc build: flow stages, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := fhc
BUILD ?= build/$(DESIGN)
export BUILD_DIR := $(abspath $(BUILD))

# Six threads, pinned; choose other cores with CPUS=6-11. A lock on the build
# folder keeps two make runs from writing one stage at the same time.
CPUS ?= 0-5
RUN = flock $(BUILD)/.lock taskset -c $(CPUS) /usr/bin/time -f "%e s elapsed, %M kB peak" -o
YOSYS := yosys -q -c
THREADS ?= 6
export THREADS
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

FLOW_FILES := flow/settings.tcl
RTL_FILES ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES
SDC := constraints/fhc.sdc
PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: all kit synth floorplan scan pdn place cts route eco finish \
	ci ci-flow check-floorplan early image clean-flow

all: place

# kit: unzipped Liberty for yosys and openroad
KIT := $(BUILD)/kit/.unzipped
kit: $(KIT)
$(KIT):
	mkdir -p $(BUILD)/kit
	for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_nldm_*.lib.gz; do \
	  gunzip -c $$file > $(BUILD)/kit/$$(basename $$file .gz); done
	cp $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_220123.lib $(BUILD)/kit/
	touch $@

# stages, each from the database of the one before
synth: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/synth/$(DESIGN).v: flow/synth.tcl $(FLOW_FILES) $(RTL_FILES) design.json $(KIT)
	mkdir -p $(@D)
	$(RUN) $(@D)/time.txt $(YOSYS) flow/synth.tcl -l $(@D)/synth.log > /dev/null
	cat $(@D)/time.txt

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/floorplan/$(DESIGN).odb: flow/floorplan.tcl $(FLOW_FILES) $(SDC) $(BUILD)/synth/$(DESIGN).v
	mkdir -p $(@D)
	$(RUN) $(@D)/time.txt $(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -40 $(@D)/floorplan.log; exit 1; }
	cat $(@D)/time.txt

scan: $(BUILD)/scan/$(DESIGN).odb
$(BUILD)/scan/$(DESIGN).odb: flow/scan.tcl $(FLOW_FILES) $(BUILD)/floorplan/$(DESIGN).odb
	mkdir -p $(@D)
	$(RUN) $(@D)/time.txt $(OPENROAD) flow/scan.tcl > $(@D)/scan.log 2>&1 \
	  || { tail -40 $(@D)/scan.log; exit 1; }
	cat $(@D)/time.txt

pdn: $(BUILD)/pdn/$(DESIGN).odb
$(BUILD)/pdn/$(DESIGN).odb: flow/pdn.tcl $(FLOW_FILES) $(BUILD)/scan/$(DESIGN).odb
	mkdir -p $(@D)
	$(RUN) $(@D)/time.txt $(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 \
	  || { tail -40 $(@D)/pdn.log; exit 1; }
	cat $(@D)/time.txt

# place.tcl stops after global placement and scan stitching when
# PLACE_STOP=global, which is as far as CI goes
place: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/place/$(DESIGN).odb: flow/place.tcl flow/scan.tcl $(FLOW_FILES) $(SDC) $(BUILD)/pdn/$(DESIGN).odb
	mkdir -p $(@D)
	$(RUN) $(@D)/time.txt $(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -40 $(@D)/place.log; exit 1; }
	cat $(@D)/time.txt

$(BUILD)/place/global.odb: flow/place.tcl flow/scan.tcl $(FLOW_FILES) $(SDC) $(BUILD)/pdn/$(DESIGN).odb
	mkdir -p $(@D)
	PLACE_STOP=global $(RUN) $(@D)/time_global.txt $(OPENROAD) flow/place.tcl > $(@D)/global.log 2>&1 \
	  || { tail -40 $(@D)/global.log; exit 1; }
	cat $(@D)/time_global.txt

cts route eco finish:
	$(OPENROAD) flow/$@.tcl

# checks
check-floorplan: $(BUILD)/place/global.odb
	CHECK_DB=$(BUILD)/place/global.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD)/place/check_floorplan.log

early: $(BUILD)/place/global.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/global.odb

image: $(BUILD)/place/$(DESIGN).odb
	$(PYTHON_EXE) flow/image.py $(BUILD)/place/$(DESIGN).def $(BUILD)/place/$(DESIGN).png

# CI: the flow through global placement, its own checks, and sign-off's
# early checks of the constraints and taps
ci-flow: check-floorplan early

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants
	$(MAKE) ci-flow

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place

-include model/model.mk
-include checks/checks.mk
