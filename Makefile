# Sataran-SME build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
include tools/tools.mk
include tools/checks.mk

LEVELS := sme_lane sataran_sme
# Cores given to each check run of the sign-off command
CHECK_CORES := 4
DESIGN_sme_lane := designs/sme_lane.json
DESIGN_sataran_sme := design.json
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RTL_sme_lane = $(filter rtl/%,$(call design_files,$(DESIGN_sme_lane)))
RTL_sataran_sme = $(filter rtl/%,$(call design_files,$(DESIGN_sataran_sme)))
SDC_sme_lane := constraints/sme_lane.flow.sdc
SDC_sataran_sme := constraints/sataran_sme.flow.sdc
# Files that both levels source
SHARED_CONSTRAINTS := constraints/variation.sdc constraints/registers.sdc constraints/scan.sdc
CONSTRAINTS_sme_lane = $(wildcard constraints/sme_lane.*.sdc) $(SHARED_CONSTRAINTS)
CONSTRAINTS_sataran_sme = $(wildcard constraints/sataran_sme.*.sdc) $(SHARED_CONSTRAINTS)
BLACKBOXES_sme_lane := fakeram_256x128 fakeram_256x64
BLACKBOXES_sataran_sme := fakeram_256x128 fakeram_256x64 sme_lane
STAMP := flow/stamp.sh
COMMON_FLOW := flow/common.tcl flow/stamp.sh

.PHONY: all ci model bench lane-benches signoff families-sataran_sme congestion-sataran_sme FORCE views-sme_lane views-sataran_sme cts-sme_lane route-sme_lane final-sme_lane route-picture-sme_lane cts-sataran_sme route-sataran_sme final-sataran_sme route-picture-sataran_sme $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) picture-$(level) check-$(level) early-$(level) design-$(level) scan-$(level) xcheck-$(level) equiv-$(level)) netlist-sataran_sme expect-failures scan-domains-sataran_sme

all: place-sataran_sme

# Run a stage when the hash of its inputs differs from its stamp
# $(call stage,name,stamp,inputs,commands)
define stage
	@if $(STAMP) check $(2) $(3); then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(2); \
	  $(4); \
	  $(STAMP) write $(2) $(3); \
	  echo "$(1): done"; \
	fi
endef

# Stages of one level
define level_rules

synth-$(1): FORCE
	@mkdir -p build/$(1)
	@printf '%s\n' $$(RTL_$(1)) > build/$(1)/rtl.f.new
	@if cmp -s build/$(1)/rtl.f.new build/$(1)/rtl.f; then rm build/$(1)/rtl.f.new; else mv build/$(1)/rtl.f.new build/$(1)/rtl.f; fi
	$$(call stage,$$@,build/$(1)/synth.stamp,$$(RTL_$(1)) build/$(1)/rtl.f $$(CONSTRAINTS_$(1)) $$(TOOL_INPUTS),\
	  $$(call synthesize,$(1),build/$(1),$$(SDC_$(1)),build/$(1)/rtl.f,$$(BLACKBOXES_$(1))))
	@$$(call synthesis_summary,build/$(1)/synth.log) | sed 's/^/$$@: /'

floorplan-$(1): synth-$(1) $(2)
	$$(call stage,$$@,build/$(1)/floorplan.stamp,build/$(1)/synth.stamp $(3) $$(CONSTRAINTS_$(1)) \
	  $$(COMMON_FLOW) $$(filter-out $$(LATE_FLOW_$(1)),$$(wildcard flow/$(1)/*.tcl)) flow/scan_swap.tcl $$(TOOL_INPUTS),\
	  $$(call layout,$(1),floorplan,flow/$(1)/floorplan.tcl,$$(SDC_$(1))))

place-$(1): floorplan-$(1)
	$$(call stage,$$@,build/$(1)/place.stamp,build/$(1)/floorplan.stamp $$(CONSTRAINTS_$(1)) $$(COMMON_FLOW) \
	  flow/place.tcl flow/scan_stitch.tcl $$(filter-out $$(LATE_FLOW_$(1)),$$(wildcard flow/$(1)/*.tcl)) $$(TOOL_INPUTS),\
	  $$(call layout,$(1),place,flow/place.tcl,$$(SDC_$(1))))
	@grep -h "^place: worst" build/$(1)/place.log | sed 's/^place: /$$@: /'

picture-$(1): place-$(1)
	$$(call stage,$$@,build/$(1)/picture.stamp,build/$(1)/place.stamp flow/picture.tcl,\
	  LEVEL=$(1) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > build/$(1)/picture.log 2>&1 || { tail -n 20 build/$(1)/picture.log; exit 1; })

check-$(1): place-$(1)
	@echo "check-$(1): floorplan and scan targets"
	@LEVEL=$(1) SDC_FILE=$$(SDC_$(1)) openroad -no_init -no_splash -exit flow/check_floorplan.tcl > build/$(1)/check_floorplan.log 2>&1 \
	  || { grep -E "^(check|Error)" build/$(1)/check_floorplan.log; exit 1; }
	@grep -E "^check" build/$(1)/check_floorplan.log

early-$(1): place-$(1)
	signoff run signoff/$(1).toml -j $(CHECK_CORES) --early build/$(1)/place.def --out build/ci/$(1)_early

design-$(1):
	signoff run signoff/$(1).toml -j $(CHECK_CORES) --only lock,design,bench,coverage,mutants --out build/ci/$(1)_design

endef

# Partition clock tree, routing and routed views
LANE_FLOW := flow/sme_lane/corners.tcl flow/sme_lane/settings.tcl $(CONSTRAINTS_sme_lane) $(TOOL_INPUTS)

cts-sme_lane: place-sme_lane
	$(call stage,$@,build/sme_lane/cts.stamp,build/sme_lane/place.stamp flow/sme_lane/cts.tcl flow/sme_lane/shift_repair.tcl $(LANE_FLOW),\
	  $(call layout,sme_lane,cts,flow/sme_lane/cts.tcl,$(SDC_sme_lane)); \
	  $(call layout,sme_lane,shift_repair,flow/sme_lane/shift_repair.tcl,$(SDC_sme_lane)))
	@grep -h "^cts: " build/sme_lane/cts.log | tail -n 2 | sed 's/^cts: /$@: func24 /'
	@grep -h "^shift_repair: " build/sme_lane/shift_repair.log | tail -n 2 | sed 's/^shift_repair: /$@: shift /'

route-sme_lane: cts-sme_lane
	$(call stage,$@,build/sme_lane/route.stamp,build/sme_lane/cts.stamp flow/sme_lane/global_route.tcl flow/sme_lane/antenna.tcl flow/sme_lane/detail_route.tcl $(LANE_FLOW),\
	  $(call layout,sme_lane,global_route,flow/sme_lane/global_route.tcl,$(SDC_sme_lane)); \
	  $(call layout,sme_lane,antenna,flow/sme_lane/antenna.tcl,$(SDC_sme_lane)); \
	  $(call layout,sme_lane,detail_route,flow/sme_lane/detail_route.tcl,$(SDC_sme_lane)))
	@grep -h "^route: \|^detail_route: " build/sme_lane/detail_route.log | sed 's/^[a-z_]*: /$@: /'

final-sme_lane: route-sme_lane
	$(call stage,$@,build/sme_lane/final.stamp,build/sme_lane/route.stamp flow/sme_lane/fill.tcl flow/sme_lane/final.tcl flow/stream.py $(LANE_FLOW),\
	  $(call layout,sme_lane,fill,flow/sme_lane/fill.tcl,$(SDC_sme_lane)); \
	  $(call layout,sme_lane,final,flow/sme_lane/final.tcl,$(SDC_sme_lane)); \
	  LEVEL=sme_lane klayout -zz -r flow/stream.py > build/sme_lane/stream.log 2>&1 || { tail -n 20 build/sme_lane/stream.log; exit 1; })
	@grep -h "^final: \|^stream: wrote" build/sme_lane/final.log build/sme_lane/stream.log | sed 's/^[a-z]*: /$@: /'

# Routed partition picture for the run record
route-picture-sme_lane: final-sme_lane
	@PICTURE=runs/sme_lane_route.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/sme_lane/route_picture.tcl \
	  > build/sme_lane/route_picture.log 2>&1 || { tail -n 20 build/sme_lane/route_picture.log; exit 1; }
	@grep -h "^picture: " build/sme_lane/route_picture.log

# Partition timing views, one session a corner
views-sme_lane: final-sme_lane
	$(call stage,$@,build/sme_lane/views.stamp,build/sme_lane/final.stamp flow/sme_lane/views.tcl $(CONSTRAINTS_sme_lane),\
	  for corner in slow typical fast; do \
	    CORNER=$$corner $(call layout,sme_lane,views_$$corner,flow/sme_lane/views.tcl,$(SDC_sme_lane)); \
	  done)

# The top waits for the partition's abstract and views
$(eval $(call level_rules,sme_lane,,))
$(eval $(call level_rules,sataran_sme,views-sme_lane,build/sme_lane/views.stamp))

# Top clock trees, routing and final views
# The partition's views may come from another build (LANE_DIR), and the
# top's stages after placement stay out of its floorplan and placement stamps.
LANE_DIR ?= build/sme_lane
export LANE_DIR
LATE_FLOW_sataran_sme := $(addprefix flow/sataran_sme/,corners.tcl clock_report.tcl cts.tcl pass_clock.tcl shift_repair.tcl \
  global_route.tcl antenna.tcl detail_route.tcl eco.tcl eco_timing.tcl eco_route.tcl eco_hold.tcl eco_setup.tcl eco_grid.tcl fill.tcl final.tcl final_sdc.tcl route_picture.tcl congestion.tcl \
  handoff_abstract.tcl views.tcl)
# Shift constraints, for the hold repair of the routed top in shift
shift_sdc_sataran_sme := constraints/sataran_sme.shift.sdc
func_sdc_sataran_sme := constraints/sataran_sme.func24.sdc
TOP_FLOW := flow/sataran_sme/corners.tcl flow/sataran_sme/settings.tcl flow/sataran_sme/clock_report.tcl \
  $(LANE_DIR)/sme_lane.lef $(LANE_DIR)/sme_lane_slow.lib $(LANE_DIR)/sme_lane_fast.lib $(CONSTRAINTS_sataran_sme) $(TOOL_INPUTS)
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(LANE_DIR)/sme_lane.lef

cts-sataran_sme: place-sataran_sme
	$(call stage,$@,build/sataran_sme/cts.stamp,build/sataran_sme/place.stamp flow/sataran_sme/cts.tcl flow/sataran_sme/pass_clock.tcl flow/sataran_sme/shift_repair.tcl $(TOP_FLOW),\
	  $(call layout,sataran_sme,cts,flow/sataran_sme/cts.tcl,$(SDC_sataran_sme)); \
	  $(call layout,sataran_sme,shift_repair,flow/sataran_sme/shift_repair.tcl,$(SDC_sataran_sme)))
	@grep -h "^cts: \(slow\|fast\) " build/sataran_sme/cts.log | tail -n 2 | sed 's/^cts: /$@: func24 /'
	@grep -h "^shift_repair: \(slow\|fast\) " build/sataran_sme/shift_repair.log | tail -n 2 | sed 's/^shift_repair: /$@: shift /'

route-sataran_sme: cts-sataran_sme
	$(call stage,$@,build/sataran_sme/route.stamp,build/sataran_sme/cts.stamp flow/sataran_sme/global_route.tcl flow/sataran_sme/antenna.tcl flow/sataran_sme/detail_route.tcl $(TOP_FLOW),\
	  $(call layout,sataran_sme,global_route,flow/sataran_sme/global_route.tcl,$(SDC_sataran_sme)); \
	  $(call layout,sataran_sme,antenna,flow/sataran_sme/antenna.tcl,$(SDC_sataran_sme)); \
	  $(call layout,sataran_sme,detail_route,flow/sataran_sme/detail_route.tcl,$(SDC_sataran_sme)))
	@grep -h "^global_route: \(overflow\|slow\|fast\) " build/sataran_sme/global_route.log | tail -n 3 | sed 's/^global_route: /$@: global /'
	@grep -h "^route: \|^detail_route: " build/sataran_sme/detail_route.log | sed 's/^[a-z_]*: /$@: /'

final-sataran_sme: route-sataran_sme
	$(call stage,$@,build/sataran_sme/final.stamp,build/sataran_sme/route.stamp flow/sataran_sme/eco.tcl flow/sataran_sme/eco_timing.tcl flow/sataran_sme/eco_route.tcl flow/sataran_sme/eco_hold.tcl flow/sataran_sme/eco_setup.tcl flow/sataran_sme/eco_grid.tcl flow/sataran_sme/fill.tcl flow/sataran_sme/final.tcl flow/sataran_sme/final_sdc.tcl flow/stream.py $(LANE_DIR)/final.gds $(TOP_FLOW),\
	  $(call layout,sataran_sme,eco,flow/sataran_sme/eco.tcl,$(SDC_sataran_sme)); \
	  $(call layout,sataran_sme,eco_timing,flow/sataran_sme/eco_timing.tcl,$(SDC_sataran_sme)); \
	  ECO_INPUT=eco_timing ECO_OUTPUT=eco_hold_func $(call layout,sataran_sme,eco_hold_func,flow/sataran_sme/eco_hold.tcl,$(SDC_sataran_sme)); \
	  ECO_INPUT=eco_hold_func ECO_OUTPUT=eco_hold_shift $(call layout,sataran_sme,eco_hold_shift,flow/sataran_sme/eco_hold.tcl,$(shift_sdc_sataran_sme)); \
	  $(call layout,sataran_sme,eco_setup,flow/sataran_sme/eco_setup.tcl,$(func_sdc_sataran_sme)); \
	  $(call layout,sataran_sme,eco_grid,flow/sataran_sme/eco_grid.tcl,$(SDC_sataran_sme)); \
	  $(call layout,sataran_sme,fill,flow/sataran_sme/fill.tcl,$(SDC_sataran_sme)); \
	  $(call layout,sataran_sme,final,flow/sataran_sme/final.tcl,$(SDC_sataran_sme)); \
	  for mode in func24 func12 shift; do \
	    MODE=$$mode $(call layout,sataran_sme,final_$$mode,flow/sataran_sme/final_sdc.tcl,$(SDC_sataran_sme)); \
	  done; \
	  LEVEL=sataran_sme EXTRA_LEFS="$(TOP_LEFS)" EXTRA_GDS=$(LANE_DIR)/final.gds klayout -zz -r flow/stream.py \
	    > build/sataran_sme/stream.log 2>&1 || { tail -n 20 build/sataran_sme/stream.log; exit 1; })
	@grep -h "^eco: " build/sataran_sme/eco.log | sed 's/^eco: /$@: eco /'
	@grep -h "^eco_timing: \(slow\|fast\|delayed\|moved\|rebuilt\)" build/sataran_sme/eco_timing.log | sed 's/^/$@: /'
	@grep -h "^eco_hold_[a-z]*: " build/sataran_sme/eco_hold_func.log build/sataran_sme/eco_hold_shift.log | sed 's/^/$@: /'
	@grep -h "^eco_setup[a-z_]*: " build/sataran_sme/eco_setup.log | sed 's/^/$@: /'
	@grep -h "^eco_grid: " build/sataran_sme/eco_grid.log | sed 's/^/$@: /'
	@grep -h "^final: \|^stream: wrote" build/sataran_sme/final.log build/sataran_sme/final_*.log build/sataran_sme/stream.log | sed 's/^[a-z]*: /$@: /'

# Top hand-off views: the abstract and a timing view of each mode and corner,
# one session each
views-sataran_sme: final-sataran_sme
	$(call stage,$@,build/sataran_sme/views.stamp,build/sataran_sme/final.stamp flow/sataran_sme/handoff_abstract.tcl flow/sataran_sme/views.tcl $(CONSTRAINTS_sataran_sme),\
	  $(call layout,sataran_sme,abstract,flow/sataran_sme/handoff_abstract.tcl,$(SDC_sataran_sme)); \
	  for mode in func24 func12 shift; do \
	    for corner in slow typical fast; do \
	      MODE=$$mode CORNER=$$corner $(call layout,sataran_sme,views_$${mode}_$$corner,flow/sataran_sme/views.tcl,$(SDC_sataran_sme)); \
	    done; \
	  done)
	@grep -h "^abstract: \|^views: " build/sataran_sme/abstract.log build/sataran_sme/views_*.log | sed 's/^[a-z]*: /$@: /'

# Congestion of the placed top after a few rounds of global routing
congestion-sataran_sme: place-sataran_sme
	@$(call layout,sataran_sme,congestion,flow/sataran_sme/congestion.tcl,$(SDC_sataran_sme))
	@python3 flow/sataran_sme/congestion_picture.py build/sataran_sme/place.def build/sataran_sme/congestion_place.rpt \
	  build/sataran_sme/congestion.png
	@grep -h "GRT-9011\|^congestion" build/sataran_sme/congestion.log

# Routed top picture for the run record
route-picture-sataran_sme: final-sataran_sme
	@PICTURE=runs/sataran_sme_route.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/sataran_sme/route_picture.tcl \
	  > build/sataran_sme/route_picture.log 2>&1 || { tail -n 20 build/sataran_sme/route_picture.log; exit 1; }
	@grep -h "^picture: " build/sataran_sme/route_picture.log

# Testbench and models
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
# Logic models of the library cells inside the clock and reset wrappers
SIM_CELLS := tb/cells/sme_sim_cells.sv
# Each run gets the first clock's period last, as in the sign-off's bench check
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Run every plusargs entry of design.json once, each to a log of its own.
# A run passes when the simulator exits cleanly and its last line is
# BENCH PASS, because the watchdog prints BENCH FAIL and then ends normally.
bench:
	@mkdir -p build/bench
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"] + ["$(SIM_CELLS)"]))' > build/bench/bench.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > build/bench/runs.txt
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  log=build/bench/$$name.log; \
	  start=$$SECONDS; \
	  if ( $(call simulate,build/bench/bench.f $$plusargs +period_ns=$(BENCH_PERIOD),$(BENCH_TOP),$$log) ) < /dev/null \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); \
	    echo "bench: $$name passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "bench: $$name FAILED in $$((SECONDS - start)) s, see $$log"; \
	  fi; \
	done < build/bench/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Partition testbenches, tb/lane_*_tb.sv, each on one sme_lane
lane-benches:
	tests/lane/run.sh

model:
	murphi/run.sh

# Netlist checks
# Equivalence judges the routed netlist of each level. The top's scan shift
# reads its placed netlist, whose chains the later stages keep.
design_clocks = $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("$(1)"))["clocks"]))')
CLOCKS_sme_lane = $(call design_clocks,$(DESIGN_sme_lane))
CLOCKS_sataran_sme = $(call design_clocks,$(DESIGN_sataran_sme))
NETLIST_sme_lane := build/sme_lane/final.v
NETLIST_sataran_sme := build/sataran_sme/final.v
LAST_STAGE_sme_lane := final-sme_lane
LAST_STAGE_sataran_sme := final-sataran_sme

netlist-sataran_sme: place-sataran_sme
	$(call stage,$@,build/sataran_sme/netlist.stamp,build/sataran_sme/place.stamp tests/scan/placed_netlist.tcl $(COMMON_FLOW) $(TOOL_INPUTS),\
	  $(call layout,sataran_sme,placed_netlist,tests/scan/placed_netlist.tcl,$(SDC_sataran_sme)))

scan-sme_lane: final-sme_lane
	tests/scan/run.sh sme_lane

scan-sataran_sme: netlist-sataran_sme final-sme_lane
	tests/scan/run.sh sataran_sme

# Four-state reset check, RTL first, then the synthesized netlist
xcheck-sme_lane: synth-sme_lane
	tests/four_state/run.sh sme_lane
	tests/four_state/run.sh sme_lane --netlist

xcheck-sataran_sme: synth-sataran_sme synth-sme_lane
	tests/four_state/run.sh sataran_sme
	tests/four_state/run.sh sataran_sme --netlist

# Equivalence of the last netlist to the RTL
# EQUIV_NETLIST and EQUIV_DIR let another netlist stand in.
define equiv_rule
equiv-$(1): $$(LAST_STAGE_$(1)) synth-$(1)
	@$$(call equivalence,$(1),$$(or $$(EQUIV_NETLIST),$$(NETLIST_$(1))),$$(or $$(EQUIV_DIR),build/equiv/$(1)),$$(BLACKBOXES_$(1)),$$(CLOCKS_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rule,$(level))))

# Scan links of the top stay within ring_clk or core_clk, which the hold
# false path between those clocks relies on in shift
scan-domains-sataran_sme: final-sataran_sme final-sme_lane
	tests/scan/chain_domains.sh --mode func24
	tests/scan/chain_domains.sh --mode shift

# Each check on an input that it must reject
expect-failures: final-sme_lane final-sataran_sme
	tests/scan/expect_failures.sh
	tests/scan/chain_domains_expect_failure.sh
	tests/four_state/expect_failure.sh
	tests/equivalence/expect_failure.sh
	tests/lane/expect_failure.sh

# Continuous integration
# Every step runs even after another fails, so one run reports all misses.
# The routed checks fail on a router violation, an unrouted net or negative
# slack that signoff/pending does not list.
# The top's routed checks come last, once its detailed route has ended, so
# they take eight cores.
ROUTED_CHECKS := routing,antenna,slack
ROUTED_CORES_sme_lane := $(CHECK_CORES)
ROUTED_CORES_sataran_sme := 8
define routed_rule
routed-$(1): $$(ROUTED_STAGE_$(1))
	signoff run signoff/$(1).toml -j $$(ROUTED_CORES_$(1)) --only $$(ROUTED_CHECKS) --out build/ci/$(1)_routed
endef
ROUTED_STAGE_sme_lane := final-sme_lane
ROUTED_STAGE_sataran_sme := final-sataran_sme
$(foreach level,$(LEVELS),$(eval $(call routed_rule,$(level))))
.PHONY: $(foreach level,$(LEVELS),routed-$(level))

# The bench and mutant runs of both levels go beside the layout, three jobs
# at a time, which with four cores a check and eight for the top's detailed
# route or its routed checks keeps within the machine's fifteen.
ci:
	$(MAKE) --no-print-directory -k -j 3 \
	  $(foreach level,$(LEVELS),design-$(level)) lane-benches \
	  place-sme_lane check-sme_lane early-sme_lane picture-sme_lane routed-sme_lane \
	  place-sataran_sme check-sataran_sme early-sataran_sme picture-sataran_sme routed-sataran_sme \
	  equiv-sme_lane equiv-sataran_sme

# Full sign-off of every level, partition first
# Every level is built to GDS first, the routed repair and the hand-off views
# included. Each step runs even after another fails, so one run reports all
# misses, and the target fails if any did.
signoff: views-sme_lane views-sataran_sme
	@failed=0; \
	for level in $(LEVELS); do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml || failed=1; \
	done; \
	$(MAKE) --no-print-directory -k scan-sme_lane scan-sataran_sme xcheck-sme_lane xcheck-sataran_sme \
	  measure-sme_lane measure-sataran_sme measure-flat || failed=1; \
	exit $$failed

# Failing core_clk path families of the placed top in each mode
families-sataran_sme: place-sataran_sme
	@for mode in func24 func12 shift; do \
	  MODE=$$mode $(call layout,sataran_sme,families_$$mode,flow/measure/place_families.tcl,$(SDC_sataran_sme)); \
	  grep -h "^families: $$mode worst" build/sataran_sme/families_$$mode.log; \
	done

# Targets that sign-off does not measure
# These read what the flow and sign-off left and build nothing, so a missing
# input fails the measurement instead of starting a layout run.
MEASURE := build/measure
MEASURE_THREADS := 4
TOP_STAGE = $(lastword place $(if $(wildcard build/sataran_sme/cts.def),cts) $(if $(wildcard build/sataran_sme/final.def),final))
TOP_LAYOUT = build/sataran_sme/$(TOP_STAGE).def
FLAT_NETLIST = $(if $(filter final,$(TOP_STAGE)),build/sataran_sme/final.v,$(MEASURE)/sataran_sme.v)
FLAT_SPEF = $(if $(filter final,$(TOP_STAGE)),build/sataran_sme/final.spef,$(MEASURE)/sataran_sme.spef)
FLAT_MODES := func24 func12 shift
FLAT_CORNERS := slow fast
LANE_SIGNOFF := build/signoff/sme_lane
TOP_SIGNOFF := build/signoff/sataran_sme

# Run one measurement, keep its log and print its figures
# $(call measure_run,log,command)
measure_run = $(2) 2>&1 | tee $(1) | { grep --line-buffered "^measure:" || true; }

.PHONY: measure measure-sme_lane measure-sataran_sme measure-flat measure-tests

measure: measure-sme_lane measure-sataran_sme measure-flat

measure-sme_lane:
	@mkdir -p $(MEASURE)
	@$(call measure_run,$(MEASURE)/sme_lane_area.log,\
	  LEVEL=sme_lane SYNTH_NETLIST=build/sme_lane/synth.v LAYOUT_DEF=build/sme_lane/final.def \
	  openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit flow/measure/area.tcl)

measure-sataran_sme:
	@mkdir -p $(MEASURE)
	@$(call measure_run,$(MEASURE)/sataran_sme_area.log,\
	  LEVEL=sataran_sme SYNTH_NETLIST=build/sataran_sme/synth.v LAYOUT_DEF=$(TOP_LAYOUT) \
	  LANE_LEF=build/sme_lane/sme_lane.lef LANE_NETLIST=build/sme_lane/final.v \
	  openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit flow/measure/area.tcl)

# Flat timing of every mode and corner, one session each, then the IR drop
# of both levels from the last sign-off run of each. Every session runs even
# after another fails, so one run reports all misses. Before the top is
# routed, its wires are estimated from its latest placed DEF.
measure-flat:
	@mkdir -p $(MEASURE)
	@failed=0; \
	echo "measure-flat: top from $(TOP_LAYOUT)"; \
	if [ "$(TOP_STAGE)" != final ]; then \
	  ( $(call measure_run,$(MEASURE)/top_parasitics.log,\
	    LAYOUT_DEF=$(TOP_LAYOUT) LANE_LEF=build/sme_lane/sme_lane.lef NETLIST=$(FLAT_NETLIST) SPEF=$(FLAT_SPEF) \
	    openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit flow/measure/top_parasitics.tcl) ) || failed=1; \
	fi; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    ( $(call measure_run,$(MEASURE)/flat_$${mode}_$${corner}.log,\
	      TOP_STAGE=$(TOP_STAGE) MODE=$$mode CORNER=$$corner TOP_NETLIST=$(FLAT_NETLIST) TOP_SPEF=$(FLAT_SPEF) \
	      LANE_NETLIST=build/sme_lane/final.v LANE_SPEF=build/sme_lane/final.spef \
	      sta -no_init -no_splash -threads $(MEASURE_THREADS) -exit flow/measure/flat.tcl) ) || failed=1; \
	  done; \
	done; \
	( $(call measure_run,$(MEASURE)/ir.log,\
	  LANE_REPORT=$(LANE_SIGNOFF)/report.json TOP_REPORT=$(TOP_SIGNOFF)/report.json \
	  tclsh flow/measure/ir.tcl) ) || failed=1; \
	exit $$failed

# Each measurement on bad inputs, which must fail
measure-tests:
	tests/measure/run.sh

FORCE:
