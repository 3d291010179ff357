# Petrolia-DVS build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Thread count of every stage
# Placement, repair and routing give different results on different thread
# counts, and the keep-or-drop rules of the repair stages then choose
# differently, so the count is fixed here and a value on the command line is
# ignored.
override THREADS := 8
OPENROAD := THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS)

# Synthesis cells barred from mapping
# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. DFFHQx4 has no scan twin, and RVT and SLVT are left to the clock gates
# and to timing repair.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL


.PHONY: test check-floorplan check-shares
.PHONY: all tile tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-early tile-clean bench signoff

all: tile

# Tile
TILE := build/dvs_tile
TILE_SIGNAL_LAYERS := M2-M6
TILE_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/dvs_tile.json"))["files"])')
TILE_ORFS := $(TILE)/orfs/results/asap7/dvs_tile/base
TILE_SCRIPTS := flow/scripts/load.tcl flow/scripts/scan.tcl

tile: tile-place
tile-synth: $(TILE)/synth/dvs_tile.synth.v
tile-floorplan: $(TILE)/floorplan/dvs_tile.odb
tile-scan: $(TILE)/scan/dvs_tile.odb
tile-pdn: $(TILE)/pdn/dvs_tile.odb
tile-place: $(TILE)/place/dvs_tile.odb

$(TILE)/synth/dvs_tile.synth.v: $(TILE_RTL) designs/dvs_tile.json flow/dvs_tile/config.mk constraints/dvs_tile.func.sdc
	rm -rf $(TILE)/orfs
	$(ORFS) DESIGN_CONFIG=flow/dvs_tile/config.mk WORK_HOME=$(TILE)/orfs \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	mkdir -p $(@D)
	cp $(TILE_ORFS)/1_2_yosys.v $@
	cp $(TILE)/orfs/reports/asap7/dvs_tile/base/synth_stat.txt $(@D)/

$(TILE)/floorplan/dvs_tile.odb: $(TILE)/synth/dvs_tile.synth.v flow/scripts/tile_floorplan.tcl $(TILE_SCRIPTS)
	mkdir -p $(@D)
	DESIGN=dvs_tile NETLIST=$< OUTPUT=$@ \
	  $(OPENROAD) flow/scripts/tile_floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(TILE)/scan/dvs_tile.odb: $(TILE)/floorplan/dvs_tile.odb flow/scripts/scan_swap.tcl $(TILE_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/scripts/scan_swap.tcl 2>&1 | tee $(@D)/scan.log

$(TILE)/pdn/dvs_tile.odb: $(TILE)/scan/dvs_tile.odb flow/scripts/tile_pdn.tcl $(TILE_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/scripts/tile_pdn.tcl 2>&1 | tee $(@D)/pdn.log

$(TILE)/place/dvs_tile.odb: $(TILE)/pdn/dvs_tile.odb flow/scripts/place.tcl flow/scripts/spares.tcl constraints/dvs_tile.func.sdc $(TILE_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ SDC=constraints/dvs_tile.func.sdc SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) CLOCK_LAYERS=M4-M6 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(@D)/place.log

# Tile back end
.PHONY: tile-cts tile-route tile-eco tile-final tile-views
TILE_KIT := $(FLOW_HOME)/platforms/asap7
TILE_STAGE := SDC=constraints/dvs_tile.func.sdc SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) CLOCK_LAYERS=M4-M6 \
  CORNERS="slow fast" SETUP_MARGIN=5 HOLD_MARGIN=8
TILE_BACK_SCRIPTS := $(TILE_SCRIPTS) flow/scripts/report_corners.tcl constraints/dvs_tile.func.sdc

tile-cts: $(TILE)/cts/dvs_tile.odb
tile-route: $(TILE)/route/dvs_tile.odb
tile-eco: $(TILE)/eco/dvs_tile.odb
tile-final: $(TILE)/final/dvs_tile.gds
tile-views: top-views

$(TILE)/cts/dvs_tile.odb: $(TILE)/place/dvs_tile.odb flow/scripts/cts.tcl $(TILE_BACK_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(TILE_STAGE) $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(@D)/cts.log

$(TILE)/route/global.odb: $(TILE)/cts/dvs_tile.odb flow/scripts/route_global.tcl $(TILE_BACK_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(TILE_STAGE) $(OPENROAD) flow/scripts/route_global.tcl 2>&1 | tee $(@D)/global.log

$(TILE)/route/dvs_tile.odb: $(TILE)/route/global.odb flow/scripts/route_detail.tcl $(TILE_BACK_SCRIPTS)
	INPUT=$< OUTPUT=$@ $(TILE_STAGE) $(OPENROAD) flow/scripts/route_detail.tcl 2>&1 | tee $(@D)/route.log

$(TILE)/eco/dvs_tile.odb: $(TILE)/route/dvs_tile.odb flow/scripts/eco.tcl flow/scripts/eco_swap.tcl flow/scripts/eco_judge.tcl $(TILE_BACK_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(TILE_STAGE) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(@D)/eco.log

$(TILE)/final/dvs_tile.odb: $(TILE)/eco/dvs_tile.odb flow/scripts/final.tcl $(TILE_BACK_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(TILE_STAGE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(@D)/final.log

# Stream the DEF with the cells' layouts
# The technology file names its LEFs relative to the DEF's folder, so it is
# written beside the DEF. Elsewhere the GDS loses its vias with only a warning.
$(TILE)/final/dvs_tile.gds: $(TILE)/final/dvs_tile.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_KIT)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) \
	  --lef-files $(TILE_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TILE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
	klayout -zz -rd design_name=dvs_tile -rd in_def=$(@D)/dvs_tile.def \
	  -rd in_files="$(foreach vt,L R SL,$(TILE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log

tile-early: $(TILE)/place/dvs_tile.odb
	signoff run signoff/dvs_tile.toml --early $<

tile-clean:
	rm -rf $(TILE)

# Top level stages
-include flow/dvs_top/top.mk

# Hand-off views
-include flow/views.mk

# Checks
bench:
	signoff run signoff/dvs_top.toml --only lock,design,bench

# Hold the placed levels to the floorplan and scan targets
check-floorplan: $(TILE)/place/dvs_tile.odb $(TOP)/place/dvs_top.odb
	LEVEL=dvs_tile INPUT=$(TILE)/place/dvs_tile.odb SIGNAL_TOP=$(lastword $(subst -, ,$(TILE_SIGNAL_LAYERS))) \
	  $(OPENROAD) tools/check_floorplan.tcl
	LEVEL=dvs_top INPUT=$(TOP)/place/dvs_top.odb SIGNAL_TOP=M7 \
	  $(OPENROAD) tools/check_floorplan.tcl

# Clock-gating share of the placed levels, the tiles' flops counted eight times at the top
check-shares: $(TILE)/place/dvs_tile.odb $(TOP)/place/dvs_top.odb
	INPUT=$(TILE)/place/dvs_tile.odb ENABLE_PORT=pipe_en \
	  $(OPENROAD) tools/check_shares.tcl | tee build/tile_shares.txt
	tile=$$(grep "in this level" build/tile_shares.txt | sed -E 's/.*: ([0-9]+) of ([0-9]+) flops.*/\1 \2/'); \
	  INPUT=$(TOP)/place/dvs_top.odb ENABLE_REGISTER="enable_*" \
	  ADD_GATED=$$(( $${tile% *} * 8 )) ADD_FLOPS=$$(( $${tile#* } * 8 )) \
	  $(OPENROAD) tools/check_shares.tcl

# SLVT share of the final levels, the tiles' cells counted eight times at the top,
# then the check on its own bad inputs
.PHONY: check-slvt
check-slvt: $(TILE)/final/dvs_tile.odb $(TOP)/final/dvs_top.odb
	mkdir -p build/checks/slvt
	INPUT=$(TILE)/final/dvs_tile.odb openroad -no_init -no_splash -exit -threads 2 tools/check_slvt.tcl \
	  | tee build/checks/slvt/dvs_tile.txt
	tile=$$(sed -nE 's/^SLVT in this level: ([0-9]+) of ([0-9]+) cells.*/\1 \2/p' build/checks/slvt/dvs_tile.txt); \
	  test -n "$$tile" || { echo "SLVT FAIL: no tile count in build/checks/slvt/dvs_tile.txt"; exit 1; }; \
	  INPUT=$(TOP)/final/dvs_top.odb ADD_SLVT=$$(( $${tile% *} * 8 )) ADD_CELLS=$$(( $${tile#* } * 8 )) \
	  openroad -no_init -no_splash -exit -threads 2 tools/check_slvt.tcl | tee build/checks/slvt/dvs_top.txt
	INPUT=$(TILE)/final/dvs_tile.odb OUT=build/checks/slvt_cases \
	  openroad -no_init -no_splash -exit -threads 2 tests/cases/slvt_bad_inputs.tcl | tee build/checks/slvt/cases.txt

# Continuous integration: function at both levels, the tile through placement,
# the top's synthesis, early sign-off of both levels and the floorplan check.
# The three parts run side by side under make -j3.
# The top's synthesis there reads tile views written from the placed tile.
.PHONY: ci-function-top ci-function-tile ci-flow
test:
	$(MAKE) TILE_VIEW_SOURCE=$(TILE)/place/dvs_tile.odb ci-function-top ci-function-tile ci-flow check-cases

# The project's own comparison scripts on the small and broken inputs of
# tests/cases, each of which must give its expected verdict
.PHONY: check-cases
check-cases:
	@failed=0; for script in tests/cases/*.sh; do echo "== $$script"; \
	  bash $$script || failed=$$((failed + 1)); done; \
	  if [ $$failed -ne 0 ]; then echo "CASES FAIL: $$failed case scripts missed"; exit 1; fi; \
	  echo "CASES PASS: every case script gave its expected verdicts"

ci-function-top:
	signoff run signoff/dvs_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

ci-function-tile:
	signoff run signoff/dvs_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile

ci-flow: $(TILE)/place/dvs_tile.odb $(TOP)/synth/dvs_top.synth.v $(TOP_TILE_TYPICAL)
	signoff run signoff/dvs_tile.toml --early $(TILE)/place/dvs_tile.odb
	signoff run signoff/dvs_top.toml --early $(TOP)/synth/dvs_top.synth.v
	LEVEL=dvs_tile INPUT=$(TILE)/place/dvs_tile.odb SIGNAL_TOP=$(lastword $(subst -, ,$(TILE_SIGNAL_LAYERS))) \
	  $(OPENROAD) tools/check_floorplan.tcl

# Scan shift through every chain of the final netlists, with the SRAMs' contents
# checked after the shift, and the SRAM wrappers' RTL through a shift, in Icarus
.PHONY: check-scan check-reset
check-scan: $(TILE)/final/dvs_tile.odb $(TOP)/final/dvs_top.odb
	python3 tools/scan_shift.py --top dvs_tile --out build/checks/scan_tile
	python3 tools/scan_shift.py --top dvs_top --out build/checks/scan_top
	python3 tools/scan_shift.py --rtl --out build/checks/scan_sram

# Four-state simulation of the RTL through reset, in Icarus
check-reset:
	python3 tools/reset_x.py --out build/checks/reset

# Flat timing of the whole hierarchy in sta, both modes and corners, with
# clock insertion and spread at each level
# The port budgets count from the register that the top's own timing takes
# in functional mode, found in one session a corner
# (tools/port_reference.tcl), since a flat session would take the mean over
# the tiles' registers as well (tools/reference_sdc.tcl).
.PHONY: check-flat check-gating
PORT_REFERENCES := build/checks/port_reference
$(PORT_REFERENCES)/func_%.txt: $(TOP)/final/dvs_top.odb tools/port_reference.tcl constraints/dvs_top.func.sdc \
  $(TOP_TILE_VIEWS)/dvs_tile_slow.lib $(TOP_TILE_VIEWS)/dvs_tile_fast.lib
	mkdir -p $(@D)
	corner=$*; \
	  env INPUT=$< SPEF=$(TOP)/final/dvs_top.spef SDC=constraints/dvs_top.func.sdc CORNERS=$$corner OUTPUT=$@ \
	  MACRO_LIBS_$$(echo $$corner | tr a-z A-Z)="$(TOP_KIT)/lib/NLDM/fakeram7_256x32.lib \
	  $(TOP_KIT)/lib/NLDM/fakeram_256x128.lib $(TOP_TILE_VIEWS)/dvs_tile_$$corner.lib" \
	  $(VIEW_OPENROAD) tools/port_reference.tcl > $(@:.txt=.log) 2>&1 || { tail -n 5 $(@:.txt=.log); exit 1; }; \
	  tail -n 1 $(@:.txt=.log)

check-flat: $(TILE)/final/dvs_tile.odb $(TOP)/final/dvs_top.odb $(PORT_REFERENCES)/func_slow.txt $(PORT_REFERENCES)/func_fast.txt
	FLAT_STA_OUT=build/checks/flat PORT_REFERENCES=$(PORT_REFERENCES) tclsh tools/flat_sta_run.tcl

# Tile boundary paths in the views' timing and in flat timing, side by side
.PHONY: check-boundary
check-boundary: $(TILE)/final/dvs_tile.odb $(TOP)/final/dvs_top.odb \
  $(TOP_TILE_VIEWS)/dvs_tile_slow.lib $(TOP_TILE_VIEWS)/dvs_tile_fast.lib \
  $(PORT_REFERENCES)/func_slow.txt $(PORT_REFERENCES)/func_fast.txt
	BOUNDARY_OUT=build/checks/boundary TILE_VIEWS=$(TOP_TILE_VIEWS) PORT_REFERENCES=$(PORT_REFERENCES) \
	  tclsh tools/boundary_compare_run.tcl

# The transition at each tile's clock pin in the top's final layout, one
# corner a session, loaded as for the port reference
TILE_CLOCK_PINS := build/checks/tile_clock_pins
$(TILE_CLOCK_PINS)/func_%.tsv: $(TOP)/final/dvs_top.odb tools/tile_clock_pins.tcl constraints/dvs_top.func.sdc \
  $(TOP_TILE_VIEWS)/dvs_tile_%.lib
	mkdir -p $(@D)
	corner=$*; \
	  env INPUT=$< SPEF=$(TOP)/final/dvs_top.spef SDC=constraints/dvs_top.func.sdc CORNERS=$$corner OUTPUT=$@ \
	  MACRO_LIBS_$$(echo $$corner | tr a-z A-Z)="$(TOP_KIT)/lib/NLDM/fakeram7_256x32.lib \
	  $(TOP_KIT)/lib/NLDM/fakeram_256x128.lib $(TOP_TILE_VIEWS)/dvs_tile_$$corner.lib" \
	  $(VIEW_OPENROAD) tools/tile_clock_pins.tcl > $(@:.tsv=.log) 2>&1 || { tail -n 5 $(@:.tsv=.log); exit 1; }; \
	  tail -n 1 $(@:.tsv=.log)

# The tile views' clock-to-output arcs against the tile's earliest and latest
# paths under the top's derates, at each corner's clock transition, and that
# transition against the tiles' clock pins in the top's final layout
.PHONY: check-view-arcs
VIEW_ARC_CORNERS := slow typical fast
check-view-arcs: $(TILE)/final/dvs_tile.odb $(foreach c,$(VIEW_ARC_CORNERS),$(TOP_TILE_VIEWS)/dvs_tile_$(c).lib) \
  $(foreach c,$(VIEW_ARC_CORNERS),$(TILE_CLOCK_PINS)/func_$(c).tsv)
	mkdir -p build/checks/view_arcs
	pids=""; $(foreach c,$(VIEW_ARC_CORNERS),CORNER=$(c) CLOCK_TRANSITION=$(TILE_CLOCK_TRANSITION_$(c)) \
	  OUTPUT=build/checks/view_arcs/$(c).paths.tsv sta -no_init -no_splash -threads 1 -exit tools/view_arcs.tcl \
	  > build/checks/view_arcs/$(c).log 2>&1 & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "VIEW ARCS ERROR\|^view arcs" build/checks/view_arcs/*.log; exit $$status
	python3 tools/view_arcs.py --out build/checks/view_arcs --sdc constraints/dvs_top.func.sdc \
	  $(foreach c,$(VIEW_ARC_CORNERS),$(c)=$(TOP_TILE_VIEWS)/dvs_tile_$(c).lib:build/checks/view_arcs/$(c).paths.tsv)
	python3 tools/clock_pin_transition.py \
	  $(foreach c,$(VIEW_ARC_CORNERS),$(c)=$(TILE_CLOCK_TRANSITION_$(c)):$(TILE_CLOCK_PINS)/func_$(c).tsv)

# Well taps of both final layouts, through the tiles' own layouts at the top
.PHONY: check-wells
# The merge check holds the tile cell inside the top's GDS to the tile's own
# layout, every row of both levels to being filled, and every n-well of the
# top's own rows to a tap.
check-wells: $(TILE)/final/dvs_tile.gds $(TOP)/final/dvs_top.gds
	$(PYTHON_EXE) tools/well_taps.py $(TILE)/final/dvs_tile.gds
	$(PYTHON_EXE) tools/well_taps.py $(TOP)/final/dvs_top.gds
	$(PYTHON_EXE) tools/gds_merge_check.py --work build/checks/gds_merge

# Flop cycles gated off on the sustained workload
check-gating: $(TILE)/final/dvs_tile.odb $(TOP)/final/dvs_top.odb
	python3 tools/gated_cycles.py --tile-db $(TILE)/final/dvs_tile.odb --top-db $(TOP)/final/dvs_top.odb

# Spare cells of both final levels against their placed databases, then the
# check on its own bad inputs, every one at the tile and one of each kind at the top
.PHONY: check-spares
check-spares: $(TILE)/final/dvs_tile.odb $(TOP)/final/dvs_top.odb
	mkdir -p build/checks/spares
	LEVEL=dvs_tile INPUT=$(TILE)/final/dvs_tile.odb PLACED=$(TILE)/place/dvs_tile.odb \
	  CLUSTERS=$(TILE)/place/spare_clusters.txt SCAN_CHAINS=$(TILE)/place/scan_chains.txt MAX_DISTANCE=20 \
	  openroad -no_init -no_splash -exit -threads 2 tools/check_spares.tcl | tee build/checks/spares/dvs_tile.txt
	LEVEL=dvs_top INPUT=$(TOP)/final/dvs_top.odb PLACED=$(TOP)/place/dvs_top.odb \
	  CLUSTERS=$(TOP)/place/spare_clusters.txt SCAN_CHAINS=$(TOP)/place/scan_chains.txt MAX_DISTANCE=40 \
	  openroad -no_init -no_splash -exit -threads 2 tools/check_spares.tcl | tee build/checks/spares/dvs_top.txt
	LEVEL=dvs_tile INPUT=$(TILE)/final/dvs_tile.odb PLACED=$(TILE)/place/dvs_tile.odb \
	  CLUSTERS=$(TILE)/place/spare_clusters.txt SCAN_CHAINS=$(TILE)/place/scan_chains.txt MAX_DISTANCE=20 \
	  OUT=build/checks/spares_cases/dvs_tile \
	  openroad -no_init -no_splash -exit -threads 2 tests/cases/spares_bad_inputs.tcl | tee build/checks/spares/dvs_tile_cases.txt
	LEVEL=dvs_top INPUT=$(TOP)/final/dvs_top.odb PLACED=$(TOP)/place/dvs_top.odb \
	  CLUSTERS=$(TOP)/place/spare_clusters.txt SCAN_CHAINS=$(TOP)/place/scan_chains.txt MAX_DISTANCE=40 \
	  OUT=build/checks/spares_cases/dvs_top CASES="wired_output cluster_removed chain_scan_in" \
	  openroad -no_init -no_splash -exit -threads 2 tests/cases/spares_bad_inputs.tcl | tee build/checks/spares/dvs_top_cases.txt

# Every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks. Under make -j the tile's run goes on beside the
# top's build; the top's run follows it, since its levels check reads the
# tile's report. SIGNOFF_ARGS=--record writes the runs' figures to the record.
.PHONY: signoff-tile signoff-top signoff-checks
SIGNOFF_ARGS ?=
signoff: signoff-tile signoff-top signoff-checks views

signoff-tile: $(TILE)/final/dvs_tile.gds
	signoff run signoff/dvs_tile.toml $(SIGNOFF_ARGS)

signoff-top: signoff-tile $(TOP)/final/dvs_top.gds top-views
	signoff run signoff/dvs_top.toml $(SIGNOFF_ARGS)

signoff-checks: $(TILE)/final/dvs_tile.gds $(TOP)/final/dvs_top.gds
	$(MAKE) -k check-floorplan check-shares check-slvt check-scan check-reset check-flat check-boundary check-view-arcs check-gating check-wells check-spares

# Metal-only ECO trial on a copy of the routed tile: one spare inverter pair
# wired into a net with room on setup and hold, the changed nets alone routed
# with every other net held, and the sign-off command's frozen and routing
# groups against the final tile
.PHONY: spare-trial
SPARE_TRIAL := $(TILE)/spare_trial
spare-trial: $(TILE)/final/dvs_tile.odb flow/scripts/spare_eco_trial.tcl flow/scripts/spare_eco_route.py \
  signoff/dvs_tile_spare_trial.toml
	rm -rf $(SPARE_TRIAL)
	mkdir -p $(SPARE_TRIAL)
	INPUT=$< OUTPUT=$(SPARE_TRIAL)/patched.def NETS=$(SPARE_TRIAL)/changed_nets.txt \
	  SPEF=$(TILE)/final/dvs_tile.spef CLUSTER=r1c2 SDC=constraints/dvs_tile.func.sdc CORNERS=slow \
	  $(OPENROAD) flow/scripts/spare_eco_trial.tcl 2>&1 | tee $(SPARE_TRIAL)/trial.log
	SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) CLOCK_LAYERS=M4-M6 THREADS=$(THREADS) \
	  openroad -python -no_init -no_splash -exit -threads $(THREADS) flow/scripts/spare_eco_route.py \
	  $(SPARE_TRIAL)/patched.def $(SPARE_TRIAL)/changed_nets.txt $(SPARE_TRIAL)/routed.def \
	  $(SPARE_TRIAL)/spliced.def $(SPARE_TRIAL)/dvs_tile.odb 2>&1 | tee $(SPARE_TRIAL)/route.log
	signoff run signoff/dvs_tile_spare_trial.toml --only frozen,routing --out build/signoff/spare_trial

# Draw the spare clusters of both final levels over their logic cells
.PHONY: spare-map
spare-map: $(TILE)/final/dvs_tile.odb $(TOP)/final/dvs_top.odb tools/spare_map.tcl tools/spare_map.py
	mkdir -p build/checks/spares
	$(foreach level,dvs_tile dvs_top,INPUT=build/$(level)/final/$(level).odb OUTPUT=build/checks/spares/$(level).boxes \
	  $(VIEW_OPENROAD) tools/spare_map.tcl | tail -n 1; \
	  $(PYTHON_EXE) tools/spare_map.py build/checks/spares/$(level).boxes runs/img/$(level)_spares.png;)
