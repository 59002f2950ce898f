# Tool commands

SYNTH_THREADS := 4
LAYOUT_THREADS := 4
SIM_THREADS := 4

# Synthesis effort of each level
# The top builds at high effort: at medium its netlist came out at 66,611
# logic cells, over the size limit of 66,000, and the result of a build
# varies by some 2% with any change of the text.
SYNTH_EFFORT_sme_lane := medium
SYNTH_EFFORT_sataran_sme := high

# Synthesis draw of each level
# The draw moves the top's logic cells by some 300 either way. With the
# mended parked-burst map the top came to 66,295 to 66,617 logic cells over
# seven draws (seeds 0 and 4 to 9 at high effort), against the size limit of
# 66,000; seed 6 gave the fewest.
SYNTH_SEED_sme_lane := 0
SYNTH_SEED_sataran_sme := 6

# Synthesis: $(call synthesize,top,output folder,sdc,file list,black boxes)
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT_$(1)) SYNTH_SEED=$(SYNTH_SEED_$(1)) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)" \
  > $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }

# Cell count, timing estimate and threshold mix of a synthesis log
synthesis_summary = grep -h "FLOW-040\|^synthesis: .*SLVT" $(1)

# Layout stage: $(call layout,level,stage,script,sdc)
layout = LEVEL=$(1) SDC_FILE=$(4) laypnr -threads $(LAYOUT_THREADS) -no_init -exit $(3) \
  > build/$(1)/$(2).log 2>&1 || { tail -n 30 build/$(1)/$(2).log; exit 1; }

# Simulation: $(call simulate,file list,top,log)
# The unit and precision are those of the sign-off's bench. Without them the
# simulator's 1ns/1ns default rounds the testbench's half periods to zero.
# The build takes every core unless it is capped as well.
simulate = poppy sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps > $(3) 2>&1 \
  || { tail -n 30 $(3); exit 1; }

# Stamp inputs that stand for the tools themselves
TOOL_INPUTS := tools/tools.mk tools/synth.tcl
