# hand-off views of each routed level for chip integration, in build/handoff/LEVEL: the spare report, the GDS
# with every block merged, the abstract, a timing view and extracted parasitics for each corner, the routed netlist, the
# constraints of each mode as the timer reads them, and a manifest of checksums and the commit
HANDOFF ?= $(BUILD)/handoff
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff check-views $(addsuffix -handoff,$(LEVELS))
# each level hands off its routed database
$(addsuffix -handoff,$(LEVELS)): %-handoff: %-final %-gds %-views
	+$(MAKE) --no-print-directory LEVEL=$* handoff_views
handoff: $(addsuffix -handoff,$(LEVELS))

ifdef LEVEL

.PHONY: handoff_views
HANDOFF_DIR := $(HANDOFF)/$(LEVEL)
VIEW_MODES := $(patsubst constraints/views/$(LEVEL).%.sdc,%,$(wildcard constraints/views/$(LEVEL).*.sdc))
HANDOFF_FILES := $(LEVEL).spares.txt $(LEVEL).gds $(LEVEL).lef $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL)_$(corner).lib) $(LEVEL).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(LEVEL).$(mode).sdc) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(LEVEL)_$(mode)_$(corner).lib))
HANDOFF_SOURCE ?= $(RESULTS_DIR)
HANDOFF_DATABASE := $(HANDOFF_SOURCE)/final.odb
export HANDOFF_DIR

# the layout, abstract and timing views as the level above uses them, then the parasitics of each corner, each
# extracted in a session with that corner alone, the constraints of each mode on those parasitics, and a
# timing view of each corner for every mode with view constraints under constraints/views
handoff_views: $(HANDOFF_SOURCE)/final.gds $(HANDOFF_SOURCE)/views/routed/$(LEVEL).lef $(HANDOFF_SOURCE)/final.v spares
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SOURCE)/reports/spares.txt $(HANDOFF_DIR)/$(LEVEL).spares.txt
	cp $(HANDOFF_SOURCE)/final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(HANDOFF_SOURCE)/views/routed/$(LEVEL).lef $(HANDOFF_DIR)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SOURCE)/views/routed/$(LEVEL)_$(corner).lib) $(HANDOFF_DIR)/
	cp $(HANDOFF_SOURCE)/final.v $(HANDOFF_DIR)/$(LEVEL).v
	for corner in $(HANDOFF_CORNERS); do \
	  RESULTS_DIR=$(HANDOFF_SOURCE) CORNERS=$$corner $(call layout_stage,flow/handoff_parasitics.tcl,$(HANDOFF_SOURCE)/handoff_$$corner.log) > /dev/null; \
	done
	for mode in $(HANDOFF_MODES); do \
	  RESULTS_DIR=$(HANDOFF_SOURCE) MODE=$$mode MODE_SDC=constraints/$(LEVEL).$$mode.sdc \
	  $(call layout_stage,flow/handoff_constraints.tcl,$(HANDOFF_SOURCE)/handoff_$$mode.log) > /dev/null; \
	done
	for mode in $(VIEW_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    CORNERS=$$corner MODE=$$mode VIEW_SDC=constraints/views/$(LEVEL).$$mode.sdc VIEW_DATABASE=$(HANDOFF_DATABASE) \
	    $(call layout_stage,flow/views_test_modes.tcl,$(HANDOFF_SOURCE)/handoff_views_$${mode}_$$corner.log) > /dev/null; \
	  done; \
	done
	changes=$$(git status --porcelain | wc -l); \
	{ echo "level $(LEVEL)"; \
	  echo "database $(HANDOFF_DATABASE)"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  if [ $$changes -eq 0 ]; then echo "tree clean"; else echo "tree dirty, $$changes files changed or new"; fi; \
	  echo "constraints written by the timer from constraints/$(LEVEL).MODE.sdc on the routed level"; \
	  $(if $(VIEW_MODES),echo "timing views of $(VIEW_MODES) written from constraints/views/$(LEVEL).MODE.sdc";) \
	  echo; \
	  cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES); } > $(HANDOFF_DIR)/MANIFEST.new
	mv $(HANDOFF_DIR)/MANIFEST.new $(HANDOFF_DIR)/MANIFEST

endif

# each level's views read back in fresh timing sessions, in every mode at every corner, and the top's timing
# view of each mode held against flat timing of the same views at its ports
CHECK_VIEWS_OPTIONS := --kit-lefs $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  --runner "$(LAYOUT_SCRIPT)"
check-views:
	status=0; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/check_views.py --level pa_slice --views $(HANDOFF)/pa_slice \
	  --macros $(MACROS_pa_slice) $(CHECK_VIEWS_OPTIONS) --work $(CHECKS)/pa_slice/views || status=1; \
	PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/check_views.py --level alioth_pa --views $(HANDOFF)/alioth_pa \
	  --macros $(MACROS_alioth_pa) --block pa_slice --block-views $(HANDOFF)/pa_slice \
	  --block-macros $(MACROS_pa_slice) --instances $(SLICES) --compare \
	  --view-modes func $(patsubst constraints/views/alioth_pa.%.sdc,%,$(wildcard constraints/views/alioth_pa.*.sdc)) \
	  $(CHECK_VIEWS_OPTIONS) \
	  --work $(CHECKS)/alioth_pa/views || status=1; \
	exit $$status
