# tools of each step
SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
THREADS := 8

# synthesis reads the RTL and the functional constraints, which source the sign-off helper
RUN_SYNTHESIS = nice $(SYNTHESIS) tools/synth.tcl
RUN_LAYOUT = nice $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit
RUN_EQUIVALENCE = nice tools/eqcheck.sh
