# Synthesis and layout runs for the flow targets

RUN_SYNTH = $(SYNTH) tools/synth.tcl
RUN_PNR   = $(PNR) -exit -no_init -no_splash -threads 6
export LAYOUT_HOOKS = tools/layout_hooks.tcl
