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
# The detailed router holds about 40 GB at its peak. Its address space is
# capped in the route stage, so that a larger run fails alone instead of
# taking the machine.
ROUTE_MEMORY_GB ?= 46
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

FLOW_FILES := flow/settings.tcl
RTL_FILES ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES
SDC := constraints/fhc.sdc
PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: all kit synth floorplan scan pdn place cts route eco reroute finish views \
	signoff ci ci-flow eco-cells eco-final check-floorplan check-floorplan-final clock-report bench-far-spread supply-points early image image-route clean-flow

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
$(BUILD)/cts/$(DESIGN).odb: flow/cts.tcl flow/ports.tcl flow/skew.tcl $(FLOW_FILES) $(SDC) $(BUILD)/place/$(DESIGN).odb
	mkdir -p $(@D)
	$(RUN) $(@D)/time.txt $(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -40 $(@D)/cts.log; exit 1; }
	cat $(@D)/time.txt

# Global route and its repair come first, so that congestion and timing can
# be judged before the long detailed route
$(BUILD)/route/global.odb: flow/route.tcl flow/ports.tcl flow/skew.tcl $(FLOW_FILES) $(SDC) $(BUILD)/cts/$(DESIGN).odb
	mkdir -p $(@D)
	ROUTE_STEP=global $(RUN) $(@D)/time_global.txt $(OPENROAD) flow/route.tcl > $(@D)/global.log 2>&1 \
	  || { tail -40 $(@D)/global.log; exit 1; }
	cat $(@D)/time_global.txt

route: $(BUILD)/route/$(DESIGN).odb
$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/global.odb
	ROUTE_STEP=detail $(RUN) $(@D)/time.txt prlimit --as=$$(($(ROUTE_MEMORY_GB) << 30)) $(OPENROAD) flow/route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -40 $(@D)/route.log; exit 1; }
	cat $(@D)/time.txt

# Trial, outside make signoff: repair with new cells on the extraction of
# the swap ECO's database; the nets whose pins changed get global routes
# over the other nets' wires, and the detailed router then routes the whole
# block again along the guides (eco-5 to eco-7)
eco-cells: $(BUILD)/eco_cells/$(DESIGN).odb
$(BUILD)/eco_cells/repaired.odb: flow/eco_cells.tcl flow/ports.tcl flow/skew.tcl $(FLOW_FILES) $(SDC) $(BUILD)/eco/$(DESIGN).odb
	mkdir -p $(@D)
	ECO_STEP=repair $(RUN) $(@D)/time_repair.txt $(OPENROAD) flow/eco_cells.tcl > $(@D)/repair.log 2>&1 \
	  || { tail -40 $(@D)/repair.log; exit 1; }
	cat $(@D)/time_repair.txt
$(BUILD)/eco_cells/$(DESIGN).odb: $(BUILD)/eco_cells/repaired.odb
	ECO_STEP=reroute $(RUN) $(@D)/time_reroute.txt prlimit --as=$$(($(ROUTE_MEMORY_GB) << 30)) $(OPENROAD) flow/eco_cells.tcl > $(@D)/reroute.log 2>&1 \
	  || { tail -40 $(@D)/reroute.log; exit 1; }
	cat $(@D)/time_reroute.txt

# Threshold swaps on the extraction of the detailed route
eco: $(BUILD)/eco/$(DESIGN).odb
$(BUILD)/eco/$(DESIGN).odb: flow/eco.tcl $(FLOW_FILES) $(SDC) $(BUILD)/route/$(DESIGN).odb
	mkdir -p $(@D)
	ECO_STEP=swap $(RUN) $(@D)/time.txt $(OPENROAD) flow/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -40 $(@D)/eco.log; exit 1; }
	ECO_STEP=apply $(RUN) $(@D)/time_apply.txt $(OPENROAD) flow/eco.tcl > $(@D)/apply.log 2>&1 \
	  || { tail -40 $(@D)/apply.log; exit 1; }
	cat $(@D)/time.txt $(@D)/time_apply.txt

# Trial, outside make signoff: threshold swaps again, on the route of the
# ECO with new cells (eco-7)
eco-final: $(BUILD)/eco_final/$(DESIGN).odb
$(BUILD)/eco_final/$(DESIGN).odb: flow/eco.tcl $(FLOW_FILES) $(SDC) $(BUILD)/eco_cells/$(DESIGN).odb
	mkdir -p $(@D)
	ECO_SOURCE=eco_cells ECO_DIR=eco_final ECO_STEP=swap $(RUN) $(@D)/time.txt $(OPENROAD) flow/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -40 $(@D)/eco.log; exit 1; }
	ECO_SOURCE=eco_cells ECO_DIR=eco_final ECO_STEP=apply $(RUN) $(@D)/time_apply.txt $(OPENROAD) flow/eco.tcl > $(@D)/apply.log 2>&1 \
	  || { tail -40 $(@D)/apply.log; exit 1; }
	cat $(@D)/time.txt $(@D)/time_apply.txt

# Trial, outside make signoff: the nets of the detailed route's last markers
# and of flow/eco_reroute_nets.txt routed again on the swap ECO's database
# (signoff-10, "Reroute of the marker nets")
reroute: $(BUILD)/reroute/$(DESIGN).odb
$(BUILD)/reroute/$(DESIGN).odb: flow/reroute.tcl flow/eco_reroute_nets.txt $(FLOW_FILES) $(BUILD)/eco/$(DESIGN).odb
	mkdir -p $(@D)
	$(RUN) $(@D)/time.txt prlimit --as=$$(($(ROUTE_MEMORY_GB) << 30)) $(OPENROAD) flow/reroute.tcl > $(@D)/reroute.log 2>&1 \
	  || { tail -40 $(@D)/reroute.log; exit 1; }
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

# Hand-off package: layout views and tables, a Liberty model for each corner
# and the constraints of each mode, one openroad session each, then the scan
# chains and the manifest
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
views: $(VIEWS)/MANIFEST.txt

$(VIEWS)/$(DESIGN).lef: flow/views.tcl $(FLOW_FILES) $(SDC) $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds
	mkdir -p $(@D)/logs
	$(RUN) $(@D)/logs/time.txt $(OPENROAD) flow/views.tcl > $(@D)/logs/views.log 2>&1 \
	  || { tail -40 $(@D)/logs/views.log; exit 1; }

$(VIEWS)/$(DESIGN)_%.lib: flow/views.tcl $(FLOW_FILES) $(SDC) $(KIT) $(BUILD)/final/$(DESIGN).odb
	mkdir -p $(@D)/logs
	CORNER=$* $(RUN) $(@D)/logs/time_$*.txt $(OPENROAD) flow/views.tcl > $(@D)/logs/views_$*.log 2>&1 \
	  || { tail -40 $(@D)/logs/views_$*.log; exit 1; }

$(VIEWS)/$(DESIGN)_%.sdc: flow/views.tcl $(FLOW_FILES) $(SDC) $(KIT) $(BUILD)/final/$(DESIGN).odb
	mkdir -p $(@D)/logs
	VIEW_MODE=$* $(RUN) $(@D)/logs/time_$*.txt $(OPENROAD) flow/views.tcl > $(@D)/logs/views_$*.log 2>&1 \
	  || { tail -40 $(@D)/logs/views_$*.log; exit 1; }

$(VIEWS)/MANIFEST.txt: flow/handoff.py checks/scan_chains.py checks/gate_netlist.py signoff/$(DESIGN).toml \
	  signoff/pending $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
	$(RUN) $(@D)/logs/time_handoff.txt $(PYTHON_EXE) flow/handoff.py $(@D) --database $(BUILD)/final/$(DESIGN).odb \
	  > $(@D)/logs/handoff.log 2>&1 || { tail -40 $(@D)/logs/handoff.log; exit 1; }
	cat $(@D)/logs/handoff.log

# checks
check-floorplan: $(BUILD)/place/global.odb
	CHECK_DB=$(BUILD)/place/global.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD)/place/check_floorplan.log

# The same check on the final database, where it also finds any wire or via
# below M5 in the keep-out
check-floorplan-final: $(BUILD)/final/$(DESIGN).odb
	CHECK_DB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD)/final/check_floorplan.log

# The far stream with read latencies spread over 200 to 400 cycles. The
# sign-off allows twelve bench runs, so this test runs by name on the bench
# that the sign-off's bench check builds.
bench-far-spread:
	signoff run signoff/$(DESIGN).toml --only bench --out $(BUILD)/bench
	$(BUILD)/bench/bench/obj/bench +verilator+seed+1 +test=far_spread +period_ns=0.9375 \
	  | tee $(BUILD)/bench/far_spread.log
	grep -q "BENCH PASS" $(BUILD)/bench/far_spread.log

# Clock arrival at the registers at the end of the tree stage, after its
# repair (which once changed the tree, L11), one corner a session
clock-report: $(BUILD)/cts/$(DESIGN).odb
	for corner in SS TT FF; do \
	  REPORT_DB=$(BUILD)/cts/$(DESIGN).odb CORNER=$$corner $(OPENROAD) flow/clock_report.tcl \
	    > $(BUILD)/cts/clock_$$corner.rpt 2>&1 || { tail -20 $(BUILD)/cts/clock_$$corner.rpt; exit 1; }; \
	  grep -v '^\[INFO' $(BUILD)/cts/clock_$$corner.rpt; \
	done

early: $(BUILD)/place/global.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/global.odb

image: $(BUILD)/place/$(DESIGN).odb
	$(PYTHON_EXE) flow/image.py $(BUILD)/place/$(DESIGN).def $(BUILD)/place/$(DESIGN).png

image-route: $(BUILD)/route/$(DESIGN).odb
	$(PYTHON_EXE) flow/route_image.py $(BUILD)/route/$(DESIGN).def $(BUILD)/route/$(DESIGN).png \
	  --top $(DESIGN) --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(LEF_FILES)

# Supply points of the static drop check, from the grid database, in the
# form of the [power] sources of the sign-off configuration
supply-points: $(BUILD)/pdn/$(DESIGN).odb
	SUPPLY_DB=$(BUILD)/pdn/$(DESIGN).odb $(CHECK_OPENROAD) flow/supply_points.tcl

# CI: the flow through global placement, its own checks, and sign-off's
# early checks of the constraints and taps
ci-flow: check-floorplan early

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants
	$(MAKE) ci-flow

# The whole build to GDS and views, sign-off, and the project's own checks.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run's figures.
SIGNOFF_FLAGS ?=
signoff: finish views
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-scan SCAN_DESIGN=$(BUILD)/final/$(DESIGN).odb || status=1; \
	$(MAKE) check-xprop || status=1; \
	$(MAKE) check-vt || status=1; \
	$(MAKE) check-floorplan-final || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place \
	  $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/eco_cells $(BUILD)/eco_final $(BUILD)/final $(BUILD)/views

-include model/model.mk
-include checks/checks.mk
