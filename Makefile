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

.PHONY: all kit synth floorplan scan pdn place cts route eco finish views \
	signoff ci ci-flow check-floorplan early image image-route clean-flow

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

# Clock tree, with setup and hold repair once port budgets follow the tree
cts: $(BUILD)/cts/$(DESIGN).odb
$(BUILD)/cts/$(DESIGN).odb: flow/cts.tcl $(FLOW_FILES) $(SDC) $(BUILD)/place/$(DESIGN).odb
	mkdir -p $(@D)
	$(RUN) $(@D)/time.txt $(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -40 $(@D)/cts.log; exit 1; }
	cat $(@D)/time.txt

# Global route and its repair come first, so that congestion and timing can
# be judged before the long detailed route
$(BUILD)/route/global.odb: flow/route.tcl $(FLOW_FILES) $(SDC) $(BUILD)/cts/$(DESIGN).odb
	mkdir -p $(@D)
	ROUTE_STEP=global $(RUN) $(@D)/time_global.txt $(OPENROAD) flow/route.tcl > $(@D)/global.log 2>&1 \
	  || { tail -40 $(@D)/global.log; exit 1; }
	cat $(@D)/time_global.txt

route: $(BUILD)/route/$(DESIGN).odb
$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/global.odb
	ROUTE_STEP=detail $(RUN) $(@D)/time.txt $(OPENROAD) flow/route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -40 $(@D)/route.log; exit 1; }
	cat $(@D)/time.txt

eco: $(BUILD)/eco/$(DESIGN).odb
$(BUILD)/eco/$(DESIGN).odb: flow/eco.tcl $(FLOW_FILES) $(SDC) $(BUILD)/route/$(DESIGN).odb
	mkdir -p $(@D)
	$(RUN) $(@D)/time.txt $(OPENROAD) flow/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -40 $(@D)/eco.log; exit 1; }
	cat $(@D)/time.txt

# final database, netlist and parasitics, then the GDS
LEF_FILES = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram_32x46 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS_FILES = $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

finish: $(BUILD)/final/$(DESIGN).gds
$(BUILD)/final/$(DESIGN).odb: flow/finish.tcl $(FLOW_FILES) $(SDC) $(BUILD)/eco/$(DESIGN).odb
	mkdir -p $(@D)
	$(RUN) $(@D)/time.txt $(OPENROAD) flow/finish.tcl > $(@D)/finish.log 2>&1 \
	  || { tail -40 $(@D)/finish.log; exit 1; }
	cat $(@D)/time.txt

$(BUILD)/final/$(DESIGN).gds: flow/stream.py $(BUILD)/final/$(DESIGN).odb
	$(RUN) $(@D)/time_stream.txt $(PYTHON_EXE) flow/stream.py $(BUILD)/final/$(DESIGN).def $@ \
	  --top $(DESIGN) --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(LEF_FILES) --gds $(CELL_GDS_FILES) \
	  > $(@D)/stream.log 2>&1 \
	  || { tail -40 $(@D)/stream.log; exit 1; }
	cat $(@D)/time_stream.txt

# hand-off views: abstract, netlist, parasitics, constraints, macro list and
# a Liberty model for each corner, one session a corner
VIEW_CORNERS := SS TT FF
views: $(BUILD)/views/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib)
$(BUILD)/views/$(DESIGN).lef: flow/views.tcl $(FLOW_FILES) $(SDC) $(BUILD)/final/$(DESIGN).odb
	mkdir -p $(@D)
	$(RUN) $(@D)/time.txt $(OPENROAD) flow/views.tcl > $(@D)/views.log 2>&1 \
	  || { tail -40 $(@D)/views.log; exit 1; }

$(BUILD)/views/$(DESIGN)_%.lib: flow/views.tcl $(FLOW_FILES) $(SDC) $(BUILD)/final/$(DESIGN).odb
	mkdir -p $(@D)
	CORNER=$* $(RUN) $(@D)/time_$*.txt $(OPENROAD) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -40 $(@D)/views_$*.log; exit 1; }

# checks
check-floorplan: $(BUILD)/place/global.odb
	CHECK_DB=$(BUILD)/place/global.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD)/place/check_floorplan.log

early: $(BUILD)/place/global.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/global.odb

image: $(BUILD)/place/$(DESIGN).odb
	$(PYTHON_EXE) flow/image.py $(BUILD)/place/$(DESIGN).def $(BUILD)/place/$(DESIGN).png

image-route: $(BUILD)/route/$(DESIGN).odb
	$(PYTHON_EXE) flow/route_image.py $(BUILD)/route/$(DESIGN).def $(BUILD)/route/$(DESIGN).png \
	  --top $(DESIGN) --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(LEF_FILES)

# CI: the flow through global placement, its own checks, and sign-off's
# early checks of the constraints and taps
ci-flow: check-floorplan early

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants
	$(MAKE) ci-flow

# The whole build to GDS and views, sign-off, and the project's own checks
signoff: finish views
	status=0; \
	signoff run signoff/$(DESIGN).toml || status=1; \
	$(MAKE) check-scan SCAN_DESIGN=$(BUILD)/final/$(DESIGN).odb || status=1; \
	$(MAKE) check-xprop || status=1; \
	$(MAKE) check-vt || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place \
	  $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/views

-include model/model.mk
-include checks/checks.mk
