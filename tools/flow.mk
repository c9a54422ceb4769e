# Synthesis and layout runs for the flow targets

RUN_SYNTH = $(SYNTH) tools/synth.tcl
RUN_PNR   = $(PNR) -exit -no_init -no_splash -threads 6
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# Hand-off views, on four threads
VIEW_THREADS ?= 4
RUN_VIEWS = $(PNR) -exit -no_init -no_splash -threads $(VIEW_THREADS)

# Extraction for the views in OpenROAD, which reads the final DEF, because the router's own extraction differs from sign-off's
RUN_EXTRACT = $(OPENROAD) -exit -no_init -no_splash -threads $(VIEW_THREADS)
