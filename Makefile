SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

LEVELS := pa_slice alioth_pa
LAYOUT_STEPS := floorplan scan_swap pdn global_place place_spares scan_stitch detail_place clock_tree global_route detail_route eco slew fill final

# macros and hardened blocks of each level
MACROS_pa_slice := fakeram7_64x256
MACROS_alioth_pa := fakeram_256x64 fakeram_256x128
BLOCKS_alioth_pa := pa_slice
BLOCK_LEFS_alioth_pa := $(BUILD)/pa_slice/views/routed/pa_slice.lef
BLOCK_LIBS_alioth_pa := $(BUILD)/pa_slice/views/routed/pa_slice_slow.lib

design_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(1).json)
design_clocks = $(shell python3 -c 'import json, sys; print(*[c["port"] for c in json.load(open(sys.argv[1]))["clocks"]])' designs/$(1).json)

.PHONY: all ci synth FORCE
all: synth

# each step runs again only when the content of its inputs changes: its key holds their hashes and the
# tools' versions, and is rewritten only when these differ, so an input rebuilt alike redoes nothing. The
# new key is written under a name of its own, since makes that run side by side may check one key at once.
%.key: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(TOOL_VERSIONS)'; sha256sum $(sort $(filter-out FORCE,$^)); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# a missing script or setting stops the step that needs it
flow/%:
	@echo "$@ is missing, so the step that needs it cannot run" >&2
	@exit 1

# synthesis
define synthesis_rules
$(BUILD)/$(1)/synth.key: designs/$(1).json $(call design_files,$(1)) tools/synthesize.tcl tools/tools.mk \
  $(filter-out %.shift.sdc %.capture.sdc %.test.sdc,$(wildcard constraints/$(1).*.sdc)) /opt/signoff/sdc.tcl
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	$$(call synthesize,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

ifdef LEVEL

# layout of one level, in a make of its own that exports the level's settings to the scripts
include flow/$(LEVEL).mk

RESULTS_DIR := $(BUILD)/$(LEVEL)
NETLIST := $(RESULTS_DIR)/synth.v
SDC := constraints/$(LEVEL).func.sdc
MACROS := $(MACROS_$(LEVEL))
BLOCK_LEFS := $(BLOCK_LEFS_$(LEVEL))
BLOCK_LIBS := $(BLOCK_LIBS_$(LEVEL))
export LEVEL RESULTS_DIR NETLIST SDC MACROS BLOCK_LEFS BLOCK_LIBS PLATFORM_DIR THREADS

LAYOUT_INPUTS := flow/kit.tcl flow/band.tcl flow/scan_enable.tcl flow/$(LEVEL).mk tools/tools.mk $(wildcard constraints/$(LEVEL).*.sdc) \
  $(BLOCK_LEFS) $(BLOCK_LIBS)

.PHONY: $(LAYOUT_STEPS) netlist targets abstract report picture bumps gds views routed_picture power_estimate

# floorplan: outline, macros and pins planned from the netlist
PLAN_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
$(RESULTS_DIR)/1_floorplan.key: $(NETLIST) flow/plan.py flow/floorplan.tcl $(LAYOUT_INPUTS)
$(RESULTS_DIR)/1_floorplan.odb: $(RESULTS_DIR)/1_floorplan.key
	python3 flow/plan.py $(if $(BLOCK_LEFS),top,slice) --netlist $(NETLIST) --top $(LEVEL) --lef $(PLAN_LEFS) \
	  $(if $(BLOCK_LEFS),--block-lef $(BLOCK_LEFS)) --plan $(RESULTS_DIR)/floorplan_plan.tcl \
	  --figures $(RESULTS_DIR)/floorplan_figures.txt
	$(call layout_stage,flow/floorplan.tcl,$(RESULTS_DIR)/1_floorplan.log)
floorplan: $(RESULTS_DIR)/1_floorplan.odb

# the later steps, each from the database of the one before: step, database, scripts
define layout_rules
$(RESULTS_DIR)/$(2).key: $(RESULTS_DIR)/$(3).odb $(4) $(LAYOUT_INPUTS)
$(RESULTS_DIR)/$(2).odb: $(RESULTS_DIR)/$(2).key
	$$(call layout_stage,flow/$(1).tcl,$(RESULTS_DIR)/$(2).log)
$(1): $(RESULTS_DIR)/$(2).odb
endef
$(eval $(call layout_rules,scan_swap,2_1_scan,1_floorplan,flow/scan_swap.tcl))
$(eval $(call layout_rules,pdn,2_2_power,2_1_scan,flow/pdn.tcl flow/$(LEVEL).pdn.tcl))
$(eval $(call layout_rules,global_place,3_1_global_place,2_2_power,flow/global_place.tcl))
$(eval $(call layout_rules,place_spares,3_1_spares,3_1_global_place,flow/place_spares.tcl))
$(eval $(call layout_rules,scan_stitch,3_2_scan_stitch,3_1_spares,flow/scan_stitch.tcl))
$(eval $(call layout_rules,detail_place,3_3_detail_place,3_2_scan_stitch,flow/detail_place.tcl))

# clock tree and routing, timed at the slow and fast corners
CORNER_SCRIPTS := flow/corners.tcl flow/figures.tcl
$(eval $(call layout_rules,clock_tree,4_1_clock_tree,3_3_detail_place,flow/clock_tree.tcl $(CORNER_SCRIPTS)))
$(eval $(call layout_rules,global_route,5_1_global_route,4_1_clock_tree,flow/global_route.tcl $(CORNER_SCRIPTS)))
$(eval $(call layout_rules,detail_route,5_2_detail_route,5_1_global_route,flow/detail_route.tcl flow/corners.tcl))
$(eval $(call layout_rules,eco,5_2_eco,5_2_detail_route,flow/eco.tcl flow/block_leaves.tcl $(CORNER_SCRIPTS)))
$(eval $(call layout_rules,slew,5_2_slew,5_2_eco,flow/slew.tcl $(CORNER_SCRIPTS)))
$(eval $(call layout_rules,fill,5_3_fill,5_2_slew,flow/fill.tcl flow/corners.tcl))
$(eval $(call layout_rules,final,final,5_3_fill,flow/final.tcl $(CORNER_SCRIPTS)))
$(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.spef: $(RESULTS_DIR)/final.odb ;

# GDS: the routed DEF with the kit's cell layouts; the SRAMs have none in the kit and stay black boxes
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
BLOCK_GDS := $(foreach block,$(BLOCKS_$(LEVEL)),$(BUILD)/$(block)/final.gds)
BLOCK_MACROS := $(foreach block,$(BLOCKS_$(LEVEL)),$(MACROS_$(block)))
$(RESULTS_DIR)/gds.key: $(RESULTS_DIR)/final.def flow/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(CELL_GDS) \
  $(BLOCK_GDS) $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLAN_LEFS)
$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/gds.key
	python3 flow/merge_gds.py --def $(RESULTS_DIR)/final.def --top $(LEVEL) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLAN_LEFS) $(BLOCK_LEFS) --gds $(CELL_GDS) \
	  $(if $(BLOCK_GDS),--block-gds $(BLOCK_GDS)) --black-boxes $(MACROS) $(BLOCK_MACROS) --output $@ 2>&1 \
	  | tee $(RESULTS_DIR)/gds.log
gds: $(RESULTS_DIR)/final.gds

# views of the routed level for the one above: the abstract, and a timing view per corner from a session
# with that corner alone
VIEW_SDC := constraints/$(LEVEL).views.sdc
export VIEW_SDC
$(RESULTS_DIR)/views_routed.key: $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.spef flow/views.tcl flow/corners.tcl $(LAYOUT_INPUTS)
$(RESULTS_DIR)/views/routed/$(LEVEL).lef: $(RESULTS_DIR)/views_routed.key
	CORNERS=slow $(call layout_stage,flow/views.tcl,$(RESULTS_DIR)/views_slow.log)
	CORNERS=typical $(call layout_stage,flow/views.tcl,$(RESULTS_DIR)/views_typical.log)
	CORNERS=fast $(call layout_stage,flow/views.tcl,$(RESULTS_DIR)/views_fast.log)
views: $(RESULTS_DIR)/views/routed/$(LEVEL).lef

# picture of the routed level
$(RESULTS_DIR)/routed_picture.key: $(RESULTS_DIR)/final.def flow/picture.py
$(RESULTS_DIR)/$(LEVEL)_routed.png: $(RESULTS_DIR)/routed_picture.key
	python3 flow/picture.py --def $(RESULTS_DIR)/final.def --output $@ \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLAN_LEFS) $(BLOCK_LEFS)
routed_picture: $(RESULTS_DIR)/$(LEVEL)_routed.png

# gate netlist of the placed and stitched level, for the equivalence check
$(RESULTS_DIR)/3_3_detail_place.v: $(RESULTS_DIR)/3_3_detail_place.odb
	$(call layout_netlist,$<,$@)
netlist: $(RESULTS_DIR)/3_3_detail_place.v

# views of the placed slice for the top: abstract and early slow timing
$(RESULTS_DIR)/views.key: $(RESULTS_DIR)/3_3_detail_place.odb flow/abstract.tcl $(LAYOUT_INPUTS)
$(RESULTS_DIR)/views/$(LEVEL).lef: $(RESULTS_DIR)/views.key
	$(call layout_stage,flow/abstract.tcl,$(RESULTS_DIR)/views.log)
abstract: $(RESULTS_DIR)/views/$(LEVEL).lef

# placed figures: cells, utilization, setup slack with ideal clocks, global-route congestion
$(RESULTS_DIR)/reports.key: $(RESULTS_DIR)/3_3_detail_place.odb flow/report_placement.tcl $(LAYOUT_INPUTS)
$(RESULTS_DIR)/reports/placement.txt: $(RESULTS_DIR)/reports.key
	$(call layout_stage,flow/report_placement.tcl,$(RESULTS_DIR)/reports.log)
report: $(RESULTS_DIR)/reports/placement.txt

# picture of the placed level, about 800 pixels wide
$(RESULTS_DIR)/picture.key: $(RESULTS_DIR)/3_3_detail_place.odb flow/picture.py
$(RESULTS_DIR)/$(LEVEL).png: $(RESULTS_DIR)/picture.key
	python3 flow/picture.py --def $(RESULTS_DIR)/3_3_detail_place.def --output $@ \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLAN_LEFS) $(BLOCK_LEFS)
picture: $(RESULTS_DIR)/$(LEVEL).png

# bump map for the power analysis, kept in flow/ and made again when the top's grid changes
ifneq ($(BLOCK_LEFS),)
bumps: $(RESULTS_DIR)/2_2_power.odb flow/bump_map.py
	python3 flow/bump_map.py --top-def $(RESULTS_DIR)/2_2_power.def \
	  --slice-def $(BUILD)/pa_slice/3_3_detail_place.def \
	  --lef $(foreach macro,$(MACROS_pa_slice),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS) \
	  --output flow/$(LEVEL).bumps.toml
endif

# power and static IR drop estimate of a level: cells at one toggle rate, SRAMs at their estimated figures and
# hardened blocks at their own estimate, fed at the bumps where the level has a bump map, else at its pins
POWER_SPEF := $(if $(filter final,$(POWER_STAGE)),$(RESULTS_DIR)/final.spef)
BLOCK_POWER := $(foreach block,$(BLOCKS_$(LEVEL)),$(BUILD)/$(block)/reports/power_estimate.txt)
export POWER_SPEF BLOCK_POWER
$(RESULTS_DIR)/power.key: $(RESULTS_DIR)/$(POWER_STAGE).odb $(POWER_SPEF) flow/power_estimate.tcl flow/corners.tcl \
  $(BUMP_MAP) $(BLOCK_POWER) $(LAYOUT_INPUTS)
$(RESULTS_DIR)/reports/power_estimate.txt: $(RESULTS_DIR)/power.key
	CORNERS=typical $(call layout_stage,flow/power_estimate.tcl,$(RESULTS_DIR)/power_estimate.log)
power_estimate: $(RESULTS_DIR)/reports/power_estimate.txt

# floorplan and scan targets of the placed level; TARGETS_STAGE names a later one, such as the routed level
TARGETS_STAGE ?= 3_3_detail_place
targets: $(RESULTS_DIR)/$(TARGETS_STAGE).odb flow/check_floorplan.py
	python3 flow/check_floorplan.py $(LEVEL) --floorplan $(RESULTS_DIR)/1_floorplan.def \
	  --placed $(RESULTS_DIR)/$(TARGETS_STAGE).def --settings flow/$(LEVEL).mk --lef $(PLAN_LEFS) $(BLOCK_LEFS) \
	  $(if $(filter-out 3_3_detail_place,$(TARGETS_STAGE)),--stage $(TARGETS_STAGE))

endif

# a level's layout target, such as pa_slice-global_place, runs in a make of its own
LEVEL_TARGETS := $(LAYOUT_STEPS) netlist targets abstract report picture bumps gds views routed_picture power_estimate
$(foreach level,$(LEVELS),$(foreach target,$(LEVEL_TARGETS),\
  $(eval .PHONY: $(level)-$(target))\
  $(eval $(level)-$(target): $(BUILD)/$(level)/synth.v ; +$$(MAKE) --no-print-directory LEVEL=$(level) $(target))))

# the top places the slice through the views of its routed layout, and counts its power estimate
$(addprefix alioth_pa-,$(LEVEL_TARGETS)): pa_slice-views
alioth_pa-power_estimate: pa_slice-power_estimate
alioth_pa-gds: pa_slice-gds

# sign-off of the sources: locked limits, design description, bench, coverage and mutants
.PHONY: $(addprefix signoff-design-,$(LEVELS))
$(addprefix signoff-design-,$(LEVELS)): signoff-design-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/$*/signoff/design

# constraints before routing: on the placed slice, and on the top's netlist, which CI does not place
EARLY_pa_slice := $(BUILD)/pa_slice/3_3_detail_place.def
EARLY_alioth_pa := $(BUILD)/alioth_pa/synth.v
.PHONY: $(addprefix early-,$(LEVELS))
early-pa_slice: pa_slice-detail_place
early-alioth_pa: $(BUILD)/alioth_pa/synth.v
$(addprefix early-,$(LEVELS)): early-%:
	signoff run signoff/$*.toml --early $(EARLY_$*) -j $(THREADS) --out $(BUILD)/$*/signoff/early

# the placed and stitched slice against its RTL
.PHONY: equivalence-pa_slice
equivalence-pa_slice: pa_slice-netlist
	$(call equivalence,pa_slice,$(BUILD)/pa_slice/3_3_detail_place.v)

# CI runs two makes side by side, each with its share of the machine's threads: the top's source groups, whose
# mutants take longest, and the rest in order, which end well before them
CI_THREADS_TOP := 11
CI_THREADS_REST := 4
.PHONY: ci ci-top ci-rest
ci:
	+$(MAKE) --no-print-directory --keep-going -j2 ci-top ci-rest
ci-top:
	+$(MAKE) --no-print-directory signoff-design-alioth_pa THREADS=$(CI_THREADS_TOP)
ci-rest:
	+$(MAKE) --no-print-directory --keep-going signoff-design-pa_slice synth pa_slice-detail_place equivalence-pa_slice \
	  $(addprefix early-,$(LEVELS)) pa_slice-targets proofs spare-cases bench-long THREADS=$(CI_THREADS_REST)

# the spare check on its own cases, one clean and one for each fault that it must find
.PHONY: spare-cases
spare-cases:
	python3 tests/cases/spares/run_cases.py --platform $(PLATFORM_DIR) --work $(BUILD)/checks/spare_cases

# the top bench's run of 2^20 primitives in one frame, too long for the sign-off's list of runs; the
# simulator's own lines follow the verdict, so the verdict is found in the log
BENCH_LONG := $(BUILD)/checks/bench_long
BENCH_CELLS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v \
  INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
bench_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' designs/$(1).json)
.PHONY: bench-long
bench-long:
	rm -rf $(BENCH_LONG)
	mkdir -p $(BENCH_LONG)
	$(BENCH_BUILD) --top-module alioth_pa_tb --Mdir $(BENCH_LONG)/obj -o bench $(BENCH_CELLS) models/*.sv \
	  $(call design_files,alioth_pa) $(call bench_files,alioth_pa) > $(BENCH_LONG)/build.log 2>&1
	$(BENCH_LONG)/obj/bench +test=numbering > $(BENCH_LONG)/numbering.log 2>&1
	! grep "BENCH FAIL" $(BENCH_LONG)/numbering.log
	grep -x "BENCH PASS" $(BENCH_LONG)/numbering.log

# proofs that back the reading of the bench's surviving mutants (tests/proofs)
.PHONY: proofs
proofs:
	python3 tests/proofs/prove.py --work $(BUILD)/checks/proofs

# project checks beyond the sign-off command, each run as LEVEL-CHECK, such as pa_slice-scan: the shift
# simulation, chain balance, four-state reset, clock tree and threshold-voltage share
CHECK_TARGETS := scan chains reset clocks vt spares final_netlist
CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
SLICES := u_slice0 u_slice1 u_slice2 u_slice3

$(foreach level,$(LEVELS),$(foreach target,$(CHECK_TARGETS),\
  $(eval .PHONY: $(level)-$(target))\
  $(eval $(level)-$(target): ; +$$(MAKE) --no-print-directory LEVEL=$(level) $(target))))

# the top's checks take the slice's netlist, chain order and views, and on the final layouts the slice's
# routed netlist
alioth_pa-scan: pa_slice-netlist pa_slice-views $(if $(filter final,$(SCAN_STAGE)),pa_slice-final_netlist)
alioth_pa-chains alioth_pa-clocks alioth_pa-vt: pa_slice-views

# the kit's cell models in every threshold flavour, a run-time copy outside the repository
$(CELL_MODELS): tests/scan/cell_models.py
	python3 tests/scan/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --output $@

ifdef LEVEL

.PHONY: $(CHECK_TARGETS)
MACRO_MODELS := $(foreach macro,$(sort $(MACROS_pa_slice) $(MACROS)),models/$(macro).sv)

# shift simulation of the stitched netlist; SCAN_STAGE names a later one, such as the routed netlist
SCAN_STAGE ?= 3_3_detail_place
SCAN_NETLISTS := $(RESULTS_DIR)/$(SCAN_STAGE).v $(if $(BLOCK_LEFS),$(BUILD)/pa_slice/$(SCAN_STAGE).v)
SCAN_TESTER_pa_slice := --clock clk --phases 1 --period 10 --hold rst_n=1
SCAN_TESTER_alioth_pa := --clock test_clk --phases 4 --period 2.5 --clear-cycles 8 \
  --hold rst_n=1 por_n=1 reg_rst_n=1 \
  --block $(foreach slice,$(SLICES),$(slice)=pa_slice:$(BUILD)/pa_slice/scan_order.txt:$(subst u_slice,,$(slice)))
scan: $(CELL_MODELS) $(if $(filter 3_3_detail_place,$(SCAN_STAGE)),$(RESULTS_DIR)/3_3_detail_place.v)
	python3 tests/scan/shift_test.py --top $(LEVEL) --netlist $(SCAN_NETLISTS) --order $(RESULTS_DIR)/scan_order.txt \
	  $(SCAN_TESTER_$(LEVEL)) --cells $(CELL_MODELS) --model $(MACRO_MODELS) --work $(CHECKS)/$(LEVEL)/scan \
	  --simulate "$(SIMULATE)"

# the routed netlist, for a shift simulation of the final layouts
$(RESULTS_DIR)/final.v: $(RESULTS_DIR)/final.odb
	$(call layout_netlist,$<,$@)
.PHONY: final_netlist
final_netlist: $(RESULTS_DIR)/final.v
scan: $(if $(filter final,$(SCAN_STAGE)),$(RESULTS_DIR)/final.v)

# chain lengths of the level's own flops
chains: $(RESULTS_DIR)/3_2_scan_stitch.odb
	python3 tests/scan/chain_balance.py --level $(LEVEL) --order $(RESULTS_DIR)/scan_order.txt

# four-state reset from all-X, on the RTL and on the synthesized netlist, both run before the verdict
RESET_NETLISTS := $(RESULTS_DIR)/synth.v $(if $(BLOCK_LEFS),$(BUILD)/pa_slice/synth.v)
reset: $(CELL_MODELS) $(RESET_NETLISTS)
	status=0; \
	python3 tests/reset/reset_test.py --name "$(LEVEL) RTL" --bench $(LEVEL)_reset_tb --work $(CHECKS)/$(LEVEL)/reset_rtl \
	  --sources $(CELL_MODELS) $(MACRO_MODELS) $(call design_files,$(LEVEL)) --simulate "$(SIMULATE)" || status=1; \
	python3 tests/reset/reset_test.py --name "$(LEVEL) netlist" --bench $(LEVEL)_reset_tb \
	  --work $(CHECKS)/$(LEVEL)/reset_netlist --sources $(CELL_MODELS) $(MACRO_MODELS) $(RESET_NETLISTS) \
	  --simulate "$(SIMULATE)" || status=1; \
	exit $$status

# insertion delay, skew and shift-phase windows at both corners; the top adds each slice's own figures
# behind its clock pin, so the slice is checked first; CLOCK_SPEF gives extracted parasitics
CLOCK_STAGE ?= 4_1_clock_tree
CLOCK_SPEF ?=
CLOCK_FIGURES := $(CHECKS)/$(LEVEL)/clocks/figures.json
clocks: $(RESULTS_DIR)/$(CLOCK_STAGE).odb
	python3 flow/check_clocks.py --level $(LEVEL) --database $< $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) \
	  $(if $(BLOCK_LEFS),--block-masters pa_slice \
	    --block $(foreach slice,$(SLICES),$(slice)=$(CHECKS)/pa_slice/clocks/figures.json)) \
	  --runner "$(LAYOUT_SCRIPT)" --work $(CHECKS)/$(LEVEL)/clocks --figures $(CLOCK_FIGURES)

# SLVT share of the level's own cells, from the placed DEF unless VT_DESIGN names another netlist or DEF
VT_DESIGN ?= $(RESULTS_DIR)/3_3_detail_place.def
vt: $(if $(filter $(RESULTS_DIR)/3_3_detail_place.def,$(VT_DESIGN)),$(RESULTS_DIR)/3_3_detail_place.odb)
	python3 flow/check_vt.py --level $(LEVEL) $(VT_DESIGN)

# spare cells of the routed level, each group's place and the ties of their inputs, and the spare report that a
# metal-only ECO starts from
SPARE_CLOCK_ROOT_pa_slice := port:clk
SPARE_CLOCK_ROOT_alioth_pa := inst:u_core_clock_mux.u_mux
spares: $(RESULTS_DIR)/final.odb flow/check_spares.py
	python3 flow/check_spares.py $(LEVEL) --def $(RESULTS_DIR)/final.def --lef $(PLAN_LEFS) $(BLOCK_LEFS) \
	  --settings flow/$(LEVEL).mk --order $(RESULTS_DIR)/scan_order.txt \
	  --clock-root $(SPARE_CLOCK_ROOT_$(LEVEL)) $(if $(BLOCKS_$(LEVEL)),--blocks $(BLOCKS_$(LEVEL))) \
	  --report $(RESULTS_DIR)/reports/spares.txt

# setup and hold of the routed level timed flat with its block's netlist and parasitics in every copy, in
# every mode at every corner; FLAT_DATABASE names another layout of the level, such as a clock-tree trial,
# whose wires are estimated from its placement unless FLAT_SPEF gives them
.PHONY: flat
FLAT_DATABASE ?= $(RESULTS_DIR)/final.odb
FLAT_SPEF ?= $(if $(filter $(RESULTS_DIR)/final.odb,$(FLAT_DATABASE)),$(RESULTS_DIR)/final.spef)
FLAT_BLOCK := $(BLOCKS_$(LEVEL))
flat: $(if $(filter $(RESULTS_DIR)/final.odb,$(FLAT_DATABASE)),$(RESULTS_DIR)/final.odb)
	python3 flow/flat_timing.py --level $(LEVEL) --database $(FLAT_DATABASE) $(if $(FLAT_SPEF),--spef $(FLAT_SPEF)) \
	  --macros $(MACROS) --block $(FLAT_BLOCK) --block-database $(BUILD)/$(FLAT_BLOCK)/final.odb \
	  --block-spef $(BUILD)/$(FLAT_BLOCK)/final.spef --block-macros $(MACROS_$(FLAT_BLOCK)) --instances $(SLICES) \
	  --runner "$(LAYOUT_SCRIPT)" --work $(CHECKS)/$(LEVEL)/flat

endif

# the top timed flat over the routed slices
.PHONY: alioth_pa-flat
alioth_pa-flat: pa_slice-views
	+$(MAKE) --no-print-directory LEVEL=alioth_pa flat

# the sign-off command in full on a level, and on its shift workload for power and static drop alone,
# each run by itself, since one full run takes most of the machine's memory; SIGNOFF_OPTIONS=--record
# renews runs/signoff.csv after a change that moves the recorded figures
.PHONY: $(addprefix signoff-full-,$(LEVELS)) $(addprefix signoff-shift-,$(LEVELS))
SIGNOFF_OPTIONS ?=
$(addprefix signoff-full-,$(LEVELS)): signoff-full-%:
	signoff run signoff/$*.toml $(SIGNOFF_OPTIONS) -j $(THREADS) --out $(BUILD)/$*/signoff/full
$(addprefix signoff-shift-,$(LEVELS)): signoff-shift-%:
	signoff run signoff/$*_shift.toml --only power,ir -j $(THREADS) --out $(BUILD)/$*/signoff/shift

# the top's shift workloads count each slice at the power of the slice's own shift run
SHIFT_POWER := $(BUILD)/pa_slice/signoff/shift_power.toml
$(SHIFT_POWER): $(BUILD)/pa_slice/signoff/shift/report.json flow/shift_power.py
	python3 flow/shift_power.py --report $< --block pa_slice --output $@
signoff-shift-alioth_pa: $(SHIFT_POWER)

# every level rebuilt to its GDS, the slice with the views that the top is placed on
.PHONY: signoff-build
signoff-build: pa_slice-final pa_slice-gds pa_slice-views alioth_pa-final alioth_pa-gds

# the whole sign-off: the command on both levels, then the project's own checks on the final layouts, the
# slice's before the top's, since the top's clock check adds the slice's figures. Every step runs whatever an
# earlier one gave, a line for each closes the run, and any failure fails the target.
SIGNOFF_STEPS := signoff-full-pa_slice signoff-full-alioth_pa signoff-shift-pa_slice signoff-shift-alioth_pa \
  $(addprefix pa_slice-,scan reset clocks chains vt targets spares) \
  $(addprefix alioth_pa-,scan reset clocks chains vt targets spares flat)
SIGNOFF_FINAL = SCAN_STAGE=final CLOCK_STAGE=final CLOCK_SPEF=$(BUILD)/$${step%%-*}/final.spef \
  VT_DESIGN=$(BUILD)/$${step%%-*}/final.def TARGETS_STAGE=final
DRY_RUN := $(if $(findstring n,$(firstword -$(MAKEFLAGS))),dry run: )
.PHONY: signoff
signoff: signoff-build
	@status=0; summary=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step $(SIGNOFF_FINAL); then result=PASS; else result=FAIL; status=1; fi; \
	  summary="$${summary}$(DRY_RUN)$$result $$step"$$'\n'; \
	done; \
	printf '%s' "$$summary"; \
	exit $$status

# hand-off views and their check
include flow/handoff.mk
