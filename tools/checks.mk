# Check commands
# Kept apart from tools.mk, whose hash is in every stage stamp, so that a
# change here rebuilds no layout.

EQUIV_THREADS := 4

# Equivalence: $(call equivalence,level,netlist,work folder,black boxes,clocks)
equivalence = EQUIV_THREADS=$(EQUIV_THREADS) tools/equivalence.sh $(1) $(2) $(3) build/$(1)/rtl.f build/$(1)/stages "$(4)" "$(5)"
