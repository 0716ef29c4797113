# tools of each step
SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
THREADS := 8

# synthesis reads the RTL and the functional constraints, which source the sign-off helper
# cells kept out of a resynthesis on top of the usual ones
SYNTH_EXTRA_DONT_USE :=
RUN_SYNTHESIS = SYNTH_EXTRA_DONT_USE='$(SYNTH_EXTRA_DONT_USE)' nice $(SYNTHESIS) tools/synth.tcl
# the logic of a functional ECO on its own, with the block's libraries and cell choice: OUT_DIR TOP FILES
RUN_PATCH_SYNTHESIS = nice $(SYNTHESIS) tools/eco_synth.tcl
# steps that the layout scripts call by name and the layout tool does in its own way
export LAYOUT_HOOKS := tools/layout_hooks.tcl
RUN_LAYOUT = nice $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
RUN_EQUIVALENCE = nice $(EQUIVALENCE_SCRIPT)

# the proof under the checker's own name
.PHONY: eqcheck
eqcheck: equivalence
