# synthesis, layout and equivalence tools, and the steps that call them

THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck

TOOL_VERSIONS = $(shell $(SYNTH) --version | head -1; $(PNR) -version; $(EQUIV) --version | head -1)

# synthesis of one level at the slow corner: $(call synthesize,LEVEL)
define synthesize
	mkdir -p $(BUILD)/$(1)/synth
	LEVEL=$(1) SOURCES="$(call design_files,$(1))" MACROS="$(MACROS_$(1))" BLACKBOXES="$(BLOCKS_$(1))" \
	SDC=constraints/$(1).func.sdc REPORTS=$(BUILD)/$(1)/synth OUTPUT=$(BUILD)/$(1)/synth.v \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(SYNTH) tools/synthesize.tcl 2>&1 | tee $(BUILD)/$(1)/synth/synth.log
endef

# the tree builder spends skew on timing unless a limit bounds it; the limit is the level's setting
export CLOCK_TREE_OPTIONS = -max_skew $(CTS_MAX_SKEW)

# the router's hold repair also pads ends that meet the margin narrowly, over a thousand cells in the
# slice, unless it keeps to the ends that miss
export HOLD_REPAIR_OPTIONS := -hold_missed_only

# one layout stage: $(call layout_stage,SCRIPT,LOG)
define layout_stage
	$(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)
endef

# gate netlist of a layout database: $(call layout_netlist,DATABASE,NETLIST)
define layout_netlist
	DATABASE=$(1) NETLIST=$(2) $(PNR) -exit -no_init -no_splash tools/write_netlist.tcl
endef

# proof of a level's netlist against its RTL: $(call equivalence,LEVEL,NETLIST)
define equivalence
	LEVEL=$(1) SOURCES="$(call design_files,$(1))" MACROS="$(MACROS_$(1))" BLACKBOXES="$(BLOCKS_$(1))" \
	CLOCKS="$(call design_clocks,$(1))" HINTS=$(BUILD)/$(1)/synth/stages PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) tools/equivalence.sh $(2) $(BUILD)/$(1)/equivalence
endef

# the project's own checks: the simulator for the scan shift and reset runs, and a timing session on a
# saved layout for the clock check, each given the rest of its command line by the check's script
SIM := poppy
SIMULATE = $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify
LAYOUT_SCRIPT = $(PNR) -exit -no_init -no_splash -threads $(CHECK_THREADS)

# the top bench built as one program by the simulator's Verilator interface, for its runs outside the
# sign-off's list; the caller adds the top, the work folder, the program name and the files
BENCH_BUILD = $(SIM) verilate --binary --timing --timescale 1ns/1ps -O1 -j $(CHECK_THREADS) -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY

# the four tools and the sign-off command come with the machine, not from a package
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM) signoff; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed on this machine" >&2; exit 1; }; \
	done
