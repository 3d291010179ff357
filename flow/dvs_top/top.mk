# Top level

.PHONY: top top-views top-synth top-floorplan top-scan top-pdn top-place top-sources top-early

TOP := build/dvs_top
TOP_RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
TOP_ORFS := $(TOP)/orfs/results/asap7/dvs_top/base
TOP_SCRIPTS := flow/scripts/load.tcl flow/scripts/scan.tcl

# Tile views
TOP_TILE_VIEWS ?= build/dvs_tile/views
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/dvs_tile.lef
TOP_TILE_LIBS := $(TOP_TILE_VIEWS)/dvs_tile_slow.lib $(TOP_TILE_VIEWS)/dvs_tile_fast.lib
TOP_TILE_TYPICAL := $(TOP_TILE_VIEWS)/dvs_tile_typical.lib
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_MACROS := MACRO_LEFS="$(TOP_KIT)/lef/fakeram7_256x32.lef $(TOP_KIT)/lef/fakeram_256x128.lef $(TOP_TILE_LEF)" \
  MACRO_LIBS_SLOW="$(TOP_KIT)/lib/NLDM/fakeram7_256x32.lib $(TOP_KIT)/lib/NLDM/fakeram_256x128.lib $(TOP_TILE_VIEWS)/dvs_tile_slow.lib" \
  MACRO_LIBS_FAST="$(TOP_KIT)/lib/NLDM/fakeram7_256x32.lib $(TOP_KIT)/lib/NLDM/fakeram_256x128.lib $(TOP_TILE_VIEWS)/dvs_tile_fast.lib"

top: top-place
top-views: $(TOP_TILE_LEF) $(TOP_TILE_LIBS) $(TOP_TILE_TYPICAL)
top-synth: $(TOP)/synth/dvs_top.synth.v
top-floorplan: $(TOP)/floorplan/dvs_top.odb
top-scan: $(TOP)/scan/dvs_top.odb
top-pdn: $(TOP)/pdn/dvs_top.odb
top-place: $(TOP)/place/dvs_top.odb

# Write the tile's abstract and one timing view a session
# The views come from the routed tile. Continuous integration, which stops the
# tile at placement, writes them from the placed tile instead. The typical
# view is for sign-off's power and drop analysis.
TILE_VIEW_SOURCE ?= build/dvs_tile/final/dvs_tile.odb
$(TOP_TILE_LEF): $(TILE_VIEW_SOURCE) flow/dvs_top/tile_views.tcl constraints/dvs_tile.func.sdc
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ SDC=constraints/dvs_tile.func.sdc CORNERS=slow \
	  $(OPENROAD) flow/dvs_top/tile_views.tcl 2>&1 | tee $@.log

# Tabulate setup and hold against the data input transition
# The model writer gives scalar checks only, and leaves out the tile's own
# derates, so each corner is written once for every table point, with each
# input's slack shift under the derates beside it, and assembled by
# view_tables.py. Inputs are limited to the
# kit's 320 ps pin max_transition, so that repair and sign-off at the top see a
# slow net into a tile. The clock is driven at the mean transition that the
# top's tree gives at the tiles' clock pins in the final layout, with a buffer
# beside each pin (eighth pass: 16.9 ps at slow, 12.1 at typical, 10.0 at
# fast); check-view-arcs fails when a constant lies more than 5 ps from it.
TILE_VIEW_TRANSITIONS := 5 40 80 160 320
TILE_MAX_TRANSITION := 320
TILE_CLOCK_TRANSITION_slow := 17
TILE_CLOCK_TRANSITION_typical := 12
TILE_CLOCK_TRANSITION_fast := 10
# The settings above, in a file rewritten only when they change, so that a
# new clock transition writes the views again and an unchanged one does not
TILE_VIEW_SETTINGS := $(TOP_TILE_VIEWS)/view_settings.txt
.PHONY: tile-view-settings-always
$(TILE_VIEW_SETTINGS): tile-view-settings-always
	mkdir -p $(@D)
	printf '%s\n' "transitions $(TILE_VIEW_TRANSITIONS)" "max_transition $(TILE_MAX_TRANSITION)" \
	  "clock_transition slow $(TILE_CLOCK_TRANSITION_slow) typical $(TILE_CLOCK_TRANSITION_typical) fast $(TILE_CLOCK_TRANSITION_fast)" \
	  > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TOP_TILE_VIEWS)/dvs_tile_%.lib: $(TILE_VIEW_SOURCE) flow/dvs_top/tile_views.tcl flow/dvs_top/view_tables.py constraints/dvs_tile.func.sdc \
  $(TILE_VIEW_SETTINGS)
	mkdir -p $@.points
	for transition in $(TILE_VIEW_TRANSITIONS); do \
	  echo "views: $* at $$transition ps"; \
	  INPUT=$< OUTPUT=$@.points/$$transition.lib SDC=constraints/dvs_tile.func.sdc CORNERS=$* \
	    CLOCK_TRANSITION=$(TILE_CLOCK_TRANSITION_$*) DATA_TRANSITION=$$transition \
	    $(OPENROAD) flow/dvs_top/tile_views.tcl > $@.points/$$transition.log 2>&1; \
	done
	python3 flow/dvs_top/view_tables.py --max-transition $(TILE_MAX_TRANSITION) --output $@ \
	  $(foreach transition,$(TILE_VIEW_TRANSITIONS),$(transition)=$@.points/$(transition).lib) \
	  --derates $(foreach transition,$(TILE_VIEW_TRANSITIONS),$(transition)=$@.points/$(transition).lib.derates) 2>&1 | tee $@.log

$(TOP)/synth/dvs_top.synth.v: $(TOP_RTL) design.json flow/dvs_top/config.mk constraints/dvs_top.func.sdc $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
	$(ORFS) DESIGN_CONFIG=flow/dvs_top/config.mk WORK_HOME=$(TOP)/orfs TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	mkdir -p $(@D)
	cp $(TOP_ORFS)/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/asap7/dvs_top/base/synth_stat.txt $(@D)/

$(TOP)/floorplan/dvs_top.odb: $(TOP)/synth/dvs_top.synth.v flow/dvs_top/floorplan.tcl $(TOP_SCRIPTS) $(TOP_TILE_LEF)
	mkdir -p $(@D)
	NETLIST=$< OUTPUT=$@ $(TOP_MACROS) \
	  $(OPENROAD) flow/dvs_top/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(TOP)/scan/dvs_top.odb: $(TOP)/floorplan/dvs_top.odb flow/scripts/scan_swap.tcl $(TOP_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/scripts/scan_swap.tcl 2>&1 | tee $(@D)/scan.log

$(TOP)/pdn/dvs_top.odb: $(TOP)/scan/dvs_top.odb flow/dvs_top/pdn.tcl $(TOP_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(TOP_MACROS) $(OPENROAD) flow/dvs_top/pdn.tcl 2>&1 | tee $(@D)/pdn.log

$(TOP)/place/dvs_top.odb: $(TOP)/pdn/dvs_top.odb flow/dvs_top/place.tcl flow/scripts/spares.tcl flow/dvs_top/spine_paths.tcl flow/dvs_top/spine_tree.tcl constraints/dvs_top.func.sdc $(TOP_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ SDC=constraints/dvs_top.func.sdc CORNERS="slow fast" $(TOP_MACROS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/dvs_top/place.tcl 2>&1 | tee $(@D)/place.log

# Feed the supply nets at the bumps for the drop analysis
top-sources: $(TOP)/pdn/dvs_top.odb flow/dvs_top/power_sources.tcl
	INPUT=$< CONFIG=signoff/dvs_top.toml $(OPENROAD) flow/dvs_top/power_sources.tcl

top-early: $(TOP)/place/dvs_top.odb $(TOP_TILE_TYPICAL)
	signoff run signoff/dvs_top.toml --early $<

# Top back end
.PHONY: top-cts top-route top-eco top-final
# Long spine nets are routed on the upper layers, whose resistance is lower
# (a 90 um net on the lower ones took 600 ps). The repair at global route is
# skipped and left to the repair after detailed routing, because its buffers
# follow the global routes, and one on a spine net that the router took over
# a tile lay 74 um from its row and could not be legalized (DPL-0036).
TOP_STAGE := SDC=constraints/dvs_top.func.sdc SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
  CORNERS="slow fast" SETUP_MARGIN=15 HOLD_MARGIN=12 $(TOP_MACROS) \
  GLOBAL_ROUTE_ARGS=-resistance_aware SKIP_GLOBAL_REPAIR=1 DPL_MAX_DISPLACEMENT="65 40" \
  ECO_SLEW_MARGIN=20 ECO_SETUP_MARGIN=20 ECO_SCAN_ENABLE=1 SDC_ON_PARASITICS=1
TOP_BACK_SCRIPTS := $(TOP_SCRIPTS) flow/scripts/report_corners.tcl constraints/dvs_top.func.sdc

top-cts: $(TOP)/cts/dvs_top.odb
top-route: $(TOP)/route/dvs_top.odb
top-eco: $(TOP)/vt/dvs_top.odb
top-final: $(TOP)/final/dvs_top.gds

$(TOP)/cts/dvs_top.odb: $(TOP)/place/dvs_top.odb flow/dvs_top/cts.tcl flow/dvs_top/clock_slew.tcl flow/dvs_top/port_balance.tcl $(TOP_BACK_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(TOP_STAGE) $(OPENROAD) flow/dvs_top/cts.tcl 2>&1 | tee $(@D)/cts.log

$(TOP)/route/global.odb: $(TOP)/cts/dvs_top.odb flow/scripts/route_global.tcl $(TOP_BACK_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(TOP_STAGE) $(OPENROAD) flow/scripts/route_global.tcl 2>&1 | tee $(@D)/global.log

$(TOP)/route/dvs_top.odb: $(TOP)/route/global.odb flow/scripts/route_detail.tcl $(TOP_BACK_SCRIPTS)
	INPUT=$< OUTPUT=$@ $(TOP_STAGE) $(OPENROAD) flow/scripts/route_detail.tcl 2>&1 | tee $(@D)/route.log

$(TOP)/eco/dvs_top.odb: $(TOP)/route/dvs_top.odb flow/scripts/eco.tcl flow/scripts/eco_swap.tcl flow/scripts/eco_judge.tcl $(TOP_BACK_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(TOP_STAGE) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(@D)/eco.log

# A second round of the same repair
# The first round's routing lays every signal net again, and some come out
# longer: on the third pass, 70 slew pins and setup -65.4 ps became 15 pins
# (up to 658 ps) and -18.2 ps. The second round starts from those.
$(TOP)/eco2/dvs_top.odb: $(TOP)/eco/dvs_top.odb flow/scripts/eco.tcl flow/scripts/eco_swap.tcl flow/scripts/eco_judge.tcl $(TOP_BACK_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(TOP_STAGE) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(@D)/eco.log

# SLVT for the cells of near-critical paths, RVT for the paths under the
# hold target, without routing
# After both rounds, the flow read setup -18.2 ps on the candidate inputs'
# paths into the sequencer, which sign-off reads about 24 ps worse. On the
# ninth pass, the repair's routing left two scan inputs in the readout ring
# at +1.0 and +4.3 ps of hold at SS. The first was at +15.2 ps before it,
# above the repair's 12 ps margin: the routing took the ring's read clock
# gate 8.1 ps later and the launching register's output load 1.8 fF lighter. With no routing after
# this stage, the flow's hold slack was within 0.1 ps of sign-off's, so
# the 5 ps target is kept at sign-off.
$(TOP)/vt/dvs_top.odb: $(TOP)/eco2/dvs_top.odb flow/scripts/eco_vt.tcl flow/scripts/eco_swap.tcl $(TOP_BACK_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(TOP_STAGE) ECO_HOLD_TARGET=5 $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(@D)/vt.log

$(TOP)/final/dvs_top.odb: $(TOP)/vt/dvs_top.odb flow/scripts/final.tcl $(TOP_BACK_SCRIPTS)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(TOP_STAGE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(@D)/final.log

# Stream the top with the tiles' layouts
# The fakeram SRAMs are abstracts with no layout, so their cells stay empty.
# stream_top.py reads the tile's GDS without adding its copies of the kit's
# cells and vias to the top's own.
$(TOP)/final/dvs_top.gds: $(TOP)/final/dvs_top.odb $(TILE)/final/dvs_tile.gds flow/scripts/stream_top.py
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) \
	  --lef-files $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(TOP_KIT)/lef/fakeram7_256x32.lef $(TOP_KIT)/lef/fakeram_256x128.lef $(TOP_TILE_LEF)
	klayout -zz -rd design_name=dvs_top -rd in_def=$(@D)/dvs_top.def -rd tech_file=$(@D)/klayout.lyt \
	  -rd cell_files="$(foreach vt,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd block_files=$(TILE)/final/dvs_tile.gds -rd allow_empty="fakeram.*" -rd out_file=$@ \
	  -r flow/scripts/stream_top.py 2>&1 | tee $(@D)/gds.log
