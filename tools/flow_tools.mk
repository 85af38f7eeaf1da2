# Place-and-route tool for the layout flow

export OPENROAD_EXE = /usr/local/bin/laypnr

# Netlist from synthesis
export SYNTH_NETLIST_FILES ?= $(DMC_BUILD)/synth/dmc.synth.v
