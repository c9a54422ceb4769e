# Tool commands for the project's make files

SIM      ?= poppy sim
VERILATE ?= poppy verilate
SYNTH    ?= gatesyn
PNR      ?= laypnr
EQUIV    ?= eqcheck
