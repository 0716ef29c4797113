# the logic of a metal-only ECO mapped onto the spare cell types alone: OUT_DIR TOP SDC FILES
RUN_SPARE_SYNTHESIS = nice $(SYNTHESIS) tools/spare_synth.tcl
