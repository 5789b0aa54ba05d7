VIEWS_DIR ?= build/views
export VIEWS_DIR
PYTHON_EXE ?= $(shell command -v python3)
KLAYOUT_CMD ?= klayout

VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift

.PHONY: final gds views lef liberty spef sdc views-readback

# The final database is built from the metal-neutral ECO on the route (FINAL_SOURCE=eco_vt, flow/eco_vt.tcl),
# which swaps threshold-voltage flavours only and leaves every wire as routed. FINAL_SOURCE=route takes the route
# as it is, and FINAL_SOURCE=eco the ECO that resizes and buffers (flow/eco.tcl): that ECO's detailed route,
# started from the routed wires, reroutes nearly every net in its first pass (a small trial changed the length of
# 415 of 425 nets), so it costs about a first route, and on run 21 it ran out of memory at 4 and at 8 threads.
FINAL_SOURCE ?= eco_vt
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/$(FINAL_SOURCE).odb flow/final.tcl flow/netlist_cleanup.tcl
	export FINAL_INPUT=$(FLOW_DIR)/$(FINAL_SOURCE).odb && $(call STAGE,final)

final: $(FLOW_DIR)/final.odb

# GDS
# the reader takes the .lyt's LEF paths from the DEF's folder, so the file is generated for that folder. With
# wrong paths every via from the technology LEF is dropped with a warning only, which the GDS rule turns into an error.
$(FLOW_DIR)/klayout.lyt: flow/config.mk
	mkdir -p $(FLOW_DIR)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS) \
	  --reference-dir $(FLOW_DIR)

# the SRAMs have no layout and stay empty cells, as GDS_ALLOW_EMPTY allows
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(FLOW_DIR)/klayout.lyt
	$(KLAYOUT_CMD) -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds.log 2>&1 || { cat $(FLOW_DIR)/logs/gds.log; false; }
	grep '^\[' $(FLOW_DIR)/logs/gds.log
	! grep -m 5 -e 'Invalid via name' -e 'Cannot determine routing layers' $(FLOW_DIR)/logs/gds.log

gds: $(FLOW_DIR)/final.gds

# hand-off views
$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(FLOW_DIR)/final.odb flow/views_lef.tcl
	mkdir -p $(VIEWS_DIR)
	$(call STAGE,views_lef)

VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)

$(VIEW_SPEF) &: $(FLOW_DIR)/final.odb flow/views_spef.tcl
	mkdir -p $(VIEWS_DIR)
	$(call STAGE,views_spef)

VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(FLOW_DIR)/final.odb flow/views_liberty.tcl \
  flow/views_model.sdc constraints/tsp_resets.sdc
	VIEW_CORNER=$* $(OPENROAD) -log $(FLOW_DIR)/logs/views_liberty_$*.log flow/views_liberty.tcl

# constraints of each mode, written out in full
VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)

$(VIEW_SDC): $(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef $(FLOW_DIR)/final.odb \
  flow/views_sdc.tcl flow/libraries.tcl $(CONSTRAINTS)
	VIEW_MODE=$* $(OPENROAD) -log $(FLOW_DIR)/logs/views_sdc_$*.log flow/views_sdc.tcl

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(FLOW_DIR)/final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(FLOW_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

lef: $(VIEWS_DIR)/$(DESIGN_NAME).lef
spef: $(VIEW_SPEF)
liberty: $(VIEW_LIBERTY)
sdc: $(VIEW_SDC)

views: lef liberty spef sdc $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).gds

# the views read back once as the cluster top reads them, against flat timing of the same ports; a record only
READBACK_DIR = build/views_check/readback
READBACK_CORNER ?= slow

views-readback:
	mkdir -p $(READBACK_DIR)
	READBACK_LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef READBACK_LIB=$(VIEWS_DIR)/$(DESIGN_NAME)_$(READBACK_CORNER).lib \
	  $(OPENROAD) -log $(READBACK_DIR)/model_$(READBACK_CORNER).log tests/cases/views_readback.tcl > /dev/null
	READBACK_CORNER=$(READBACK_CORNER) READBACK_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(READBACK_CORNER).spef \
	  $(OPENROAD) -log $(READBACK_DIR)/flat_$(READBACK_CORNER).log tests/cases/views_readback_flat.tcl > /dev/null
	grep -h -e '^abstract' -e '^pins only' -e '^readback' -e '^flat' $(READBACK_DIR)/model_$(READBACK_CORNER).log \
	  $(READBACK_DIR)/flat_$(READBACK_CORNER).log
	for mode in $(VIEW_MODES); do \
	  for sdc in source $(VIEWS_DIR)/$(DESIGN_NAME)_$$mode.sdc; do \
	    READBACK_CORNER=$(READBACK_CORNER) READBACK_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(READBACK_CORNER).spef \
	      READBACK_MODE=$$mode READBACK_SDC=$$sdc $(OPENROAD) -log $(READBACK_DIR)/sdc.log \
	      tests/cases/views_readback_sdc.tcl | grep -e '^constraints' -e '^worst'; \
	  done; \
	done
