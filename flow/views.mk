# Hand-off views

.PHONY: views views-tile views-top check-views-cases

TILE ?= build/dvs_tile
TOP ?= build/dvs_top
TOP_TILE_VIEWS ?= build/dvs_tile/views
TOP_KIT ?= $(FLOW_HOME)/platforms/asap7

VIEW_THREADS := 2
VIEW_OPENROAD := THREADS=$(VIEW_THREADS) openroad -no_init -no_splash -exit -threads $(VIEW_THREADS)
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

TILE_HANDOFF := $(TILE)/handoff
TOP_HANDOFF := $(TOP)/handoff

TILE_HANDOFF_FILES := $(addprefix $(TILE_HANDOFF)/dvs_tile,.gds .lef .v .lvs.v .spef \
  $(VIEW_MODES:%=.%.sdc) $(VIEW_CORNERS:%=_%.lib))
TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/dvs_top,.gds .lef .v .lvs.v .spef \
  $(VIEW_MODES:%=.%.sdc) $(VIEW_CORNERS:%=_%.lib))

# Check each level's set against its routed netlist
# The kit's SRAMs are abstracts with no layout, so their cells are empty in the
# top's GDS.
TILE_SUPPLY_LAYER := M6
TOP_SUPPLY_LAYER := M9
TILE_VIEW_CHECK := --design dvs_tile --pin-layers M5 --pin-edges north --blocked-layers M1-M6 \
  --supply-layer $(TILE_SUPPLY_LAYER)
TOP_VIEW_CHECK := --design dvs_top --pin-layers M4 M5 --pin-edges west east south --blocked-layers M1-M9 \
  --empty-cells "fakeram*" --supply-layer $(TOP_SUPPLY_LAYER)

views: views-tile views-top report-handoff-arcs

views-tile: $(TILE_HANDOFF_FILES) tools/check_views.py
	$(PYTHON_EXE) tools/check_views.py $(TILE_HANDOFF) $(TILE_VIEW_CHECK) 2>&1 | tee $(TILE_HANDOFF)/check.log

views-top: $(TOP_HANDOFF_FILES) tools/check_views.py
	$(PYTHON_EXE) tools/check_views.py $(TOP_HANDOFF) $(TOP_VIEW_CHECK) 2>&1 | tee $(TOP_HANDOFF)/check.log

# Copy the routed layouts with VDD and VSS labelled
# The kit's KLayout layer map puts each metal's text on datatype 2, and a
# parent's LVS names the block's supplies from it. The tile's DEF pins give it
# M6 labels already. The top has no supply pins, so its M9 straps are labelled
# here. The final GDS stays as streamed, and the top's holds the tiles' layouts.
$(TILE_HANDOFF)/dvs_tile.gds: $(TILE)/final/dvs_tile.gds flow/scripts/label_supplies.py
	mkdir -p $(@D)/logs
	$(PYTHON_EXE) flow/scripts/label_supplies.py $< $@ --design dvs_tile --layer $(TILE_SUPPLY_LAYER) \
	  2>&1 | tee $(@D)/logs/gds.log

$(TOP_HANDOFF)/dvs_top.gds: $(TOP)/final/dvs_top.gds flow/scripts/label_supplies.py
	mkdir -p $(@D)/logs
	$(PYTHON_EXE) flow/scripts/label_supplies.py $< $@ --design dvs_top --layer $(TOP_SUPPLY_LAYER) \
	  2>&1 | tee $(@D)/logs/gds.log

# Copy the netlists and parasitics, and the sign-off constraints
# The kit has one extraction model, so each level gets one SPEF, read at every
# corner.
$(TILE_HANDOFF)/dvs_tile.v $(TILE_HANDOFF)/dvs_tile.spef: $(TILE)/final/dvs_tile.odb
	mkdir -p $(@D)
	cp $(TILE)/final/$(@F) $@

$(TOP_HANDOFF)/dvs_top.v $(TOP_HANDOFF)/dvs_top.spef: $(TOP)/final/dvs_top.odb
	mkdir -p $(@D)
	cp $(TOP)/final/$(@F) $@

$(TILE_HANDOFF)/dvs_tile.%.sdc: constraints/dvs_tile.%.sdc
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/dvs_top.%.sdc: constraints/dvs_top.%.sdc
	mkdir -p $(@D)
	cp $< $@

# Take the tile's abstract and timing views as its flow writes them for the top
$(TILE_HANDOFF)/dvs_tile.lef: $(TOP_TILE_VIEWS)/dvs_tile.lef
	mkdir -p $(@D)
	cp $< $@

$(TILE_HANDOFF)/dvs_tile_%.lib: $(TOP_TILE_VIEWS)/dvs_tile_%.lib
	mkdir -p $(@D)
	cp $< $@

# Write the netlists with supply ports, and the top's abstract
$(TILE_HANDOFF)/dvs_tile.lvs.v: $(TILE)/final/dvs_tile.odb flow/scripts/views.tcl
	mkdir -p $(@D)/logs
	INPUT=$< OUTPUT=$@ $(VIEW_OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(@D)/logs/lvs.log

$(TOP_HANDOFF)/dvs_top.lvs.v $(TOP_HANDOFF)/dvs_top.lef: $(TOP)/final/dvs_top.odb flow/scripts/views.tcl
	mkdir -p $(@D)/logs
	INPUT=$< OUTPUT=$@ $(VIEW_OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(@D)/logs/$(notdir $@).log

# Write the top's timing model of one corner a session
# A session with several corners gives every model the slow clock-to-output.
# The SRAMs have a typical view only, used at every corner.
VIEW_MACRO_LIBS = $(TOP_KIT)/lib/NLDM/fakeram7_256x32.lib $(TOP_KIT)/lib/NLDM/fakeram_256x128.lib \
  $(TOP_TILE_VIEWS)/dvs_tile_$*.lib

$(TOP_HANDOFF)/dvs_top_%.lib: $(TOP)/final/dvs_top.odb $(TOP_TILE_VIEWS)/dvs_tile_%.lib \
  flow/scripts/views.tcl flow/scripts/view_limits.py constraints/dvs_top.func.sdc
	mkdir -p $(@D)/logs
	INPUT=$< OUTPUT=$@ SPEF=$(TOP)/final/dvs_top.spef SDC=constraints/dvs_top.func.sdc CORNERS=$* \
	  MACRO_LIBS_$(shell echo $* | tr a-z A-Z)="$(VIEW_MACRO_LIBS)" \
	  $(VIEW_OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(@D)/logs/$(notdir $@).log
	python3 flow/scripts/view_limits.py $@ --corner $*

# Report the derates that the top's clock-to-output arcs need in a parent
# Each view gives an output one arc, at the top's latest path, and a parent
# times it for hold and setup alike. tools/view_arcs_top.tcl times the top's
# earliest and latest paths as its views are written, one corner a session,
# and tools/view_arcs.py reports the cell derates that cover every arc under a
# parent's 0.95 and 1.05 (the integration notes, Known limits).
# Then check the arcs themselves: each, read at 1.44 fF plus its pin's
# capacitance, must lie within HANDOFF_ARC_LIMIT ps of the top's latest path
# at 1.44 fF without derates (tools/port_wires.tcl, tools/port_wire_gaps.py).
# Models written after a timing report in the same session kept the
# constraints' 5 fF port load and lay 5.6 to 15.9 ps above their paths;
# written first, they lie 0.1 to 1.7 ps below.
.PHONY: report-handoff-arcs
HANDOFF_ARC_LIMIT := 3
report-handoff-arcs: $(VIEW_CORNERS:%=$(TOP_HANDOFF)/dvs_top_%.lib) tools/view_arcs_top.tcl tools/view_arcs.py \
  tools/port_wires.tcl tools/port_wire_gaps.py
	mkdir -p $(TOP_HANDOFF)/arcs
	$(foreach c,$(VIEW_CORNERS),INPUT=$(TOP)/final/dvs_top.odb SPEF=$(TOP)/final/dvs_top.spef SDC=constraints/dvs_top.func.sdc \
	  CORNERS=$(c) MACRO_LIBS_$(shell echo $(c) | tr a-z A-Z)="$(TOP_KIT)/lib/NLDM/fakeram7_256x32.lib \
	  $(TOP_KIT)/lib/NLDM/fakeram_256x128.lib $(TOP_TILE_VIEWS)/dvs_tile_$(c).lib" OUTPUT=$(TOP_HANDOFF)/arcs/$(c).paths.tsv \
	  $(VIEW_OPENROAD) tools/view_arcs_top.tcl > $(TOP_HANDOFF)/arcs/$(c).log 2>&1 \
	  || { tail -n 5 $(TOP_HANDOFF)/arcs/$(c).log; exit 1; }; tail -n 1 $(TOP_HANDOFF)/arcs/$(c).log;)
	python3 tools/view_arcs.py --out $(TOP_HANDOFF)/arcs --parent 0.95 1.05 \
	  $(foreach c,$(VIEW_CORNERS),$(c)=$(TOP_HANDOFF)/dvs_top_$(c).lib:$(TOP_HANDOFF)/arcs/$(c).paths.tsv)
	$(foreach c,$(VIEW_CORNERS),INPUT=$(TOP)/final/dvs_top.odb SPEF=$(TOP)/final/dvs_top.spef SDC=constraints/dvs_top.func.sdc \
	  CORNERS=$(c) MACRO_LIBS_$(shell echo $(c) | tr a-z A-Z)="$(TOP_KIT)/lib/NLDM/fakeram7_256x32.lib \
	  $(TOP_KIT)/lib/NLDM/fakeram_256x128.lib $(TOP_TILE_VIEWS)/dvs_tile_$(c).lib" OUTPUT=$(TOP_HANDOFF)/arcs/$(c).wires.tsv \
	  $(VIEW_OPENROAD) tools/port_wires.tcl > $(TOP_HANDOFF)/arcs/$(c).wires.log 2>&1 \
	  || { tail -n 5 $(TOP_HANDOFF)/arcs/$(c).wires.log; exit 1; }; \
	  python3 tools/port_wire_gaps.py --limit $(HANDOFF_ARC_LIMIT) $(TOP_HANDOFF)/arcs/$(c).tsv $(TOP_HANDOFF)/arcs/$(c).wires.tsv \
	  > $(TOP_HANDOFF)/arcs/$(c).gaps.txt || { cat $(TOP_HANDOFF)/arcs/$(c).gaps.txt; exit 1; }; \
	  echo "$(c): `tail -n 1 $(TOP_HANDOFF)/arcs/$(c).gaps.txt`";)

# Run the check on views spoiled on purpose
check-views-cases: views-top
	$(PYTHON_EXE) tests/cases/bad_views.py $(TOP_HANDOFF) -- $(TOP_VIEW_CHECK)

# Redraw the top's pin map for the integration notes
.PHONY: pin-map
pin-map: $(TOP)/final/dvs_top.odb $(TOP_TILE_VIEWS)/dvs_tile.lef
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) tools/pin_map.py $(TOP)/final/dvs_top.def \
	  --lef $(TOP_TILE_VIEWS)/dvs_tile.lef $(TOP_KIT)/lef/fakeram7_256x32.lef $(TOP_KIT)/lef/fakeram_256x128.lef \
	  --output doc/img/dvs_top_pins.png
