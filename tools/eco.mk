# synthesis of a patched copy of a level with the release's settings: $(call synthesize_patched,LEVEL,DESIGN,RESULTS)
define synthesize_patched
	mkdir -p $(3)/synth
	LEVEL=$(1) SOURCES="$(call design_files,$(2))" MACROS="$(MACROS_$(1))" BLACKBOXES="$(BLOCKS_$(1))" \
	SDC=constraints/$(1).func.sdc REPORTS=$(3)/synth OUTPUT=$(3)/synth.v \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(SYNTH) tools/synthesize.tcl 2>&1 | tee $(3)/synth/synth.log
endef
